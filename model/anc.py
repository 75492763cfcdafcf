# ANC packets and SMPTE 299 audio

from dataclasses import dataclass

ADF = [0x000, 0x3FF, 0x3FF]
DELETED_DID = 0x180
DATA_DC = 0x218
CONTROL_DC = 0x10B
DATA_LENGTH = 31
CONTROL_LENGTH = 18
DATA_DID = {1: 0x2E7, 2: 0x1E6, 3: 0x1E5, 4: 0x2E4}
CONTROL_DID = {1: 0x1E3, 2: 0x2E2, 3: 0x2E1, 4: 0x1E0}
CONTROL_DBN = 0x200
ECC_FIRST = 24
CHECKSUM_POSITION = 30


# Parity words

def even_parity(value):
    return bin(value & 0xFF).count("1") & 1


def with_parity(value):
    b8 = even_parity(value)
    return (value & 0xFF) | (b8 << 8) | ((b8 ^ 1) << 9)


def parity_ok(word):
    return word == with_parity(word)


def checksum(words):
    total = sum(word & 0x1FF for word in words) & 0x1FF
    return total | ((~total >> 8 & 1) << 9)


# Generic packets

def build_packet(did, dbn, user_words):
    body = [did, dbn, with_parity(len(user_words))] + list(user_words)
    return ADF + body + [checksum(body)]


@dataclass
class Packet:
    start: int
    words: list
    length: int
    truncated: bool

    @property
    def did(self):
        return self.words[3]

    @property
    def dc(self):
        return self.words[5]

    @property
    def end(self):
        return self.start + self.length

    def checksum_ok(self):
        if self.truncated:
            return False
        return self.words[-1] == checksum(self.words[3:-1])


def find_packets(words, limit, first=8):
    # Search for ADFs from word first; a packet's words are skipped once found.
    # A packet whose last word is not below limit is truncated.
    packets = []
    index = first
    while index + 2 < limit:
        if words[index:index + 3] != ADF:
            index += 1
            continue
        if index + 5 >= limit:
            packets.append(Packet(index, list(words[index:limit]), 6, True))
            break
        length = (words[index + 5] & 0xFF) + 7
        truncated = index + length > limit
        packets.append(Packet(index, list(words[index:index + length]), length, truncated))
        index += length
    return packets


def group_of(did, table):
    for group, value in table.items():
        if value == did:
            return group
    return None


# Sample words

def aes_parity(audio, v, u, c):
    return (bin(audio & 0xFFFFFF).count("1") + v + u + c) & 1


def sample_word(audio, v=0, u=0, c=0, z=0, p=None):
    if p is None:
        p = aes_parity(audio, v, u, c)
    return (audio & 0xFFFFFF) | (v << 24) | (u << 25) | (c << 26) | (p << 27) | (z << 28)


def sample_fields(word):
    return {"audio": word & 0xFFFFFF, "v": word >> 24 & 1, "u": word >> 25 & 1,
            "c": word >> 26 & 1, "p": word >> 27 & 1, "z": word >> 28 & 1}


# Audio data packets

def audio_user_words(samples, clock, mpf):
    values = [clock & 0xFF, ((clock >> 8) & 0xF) | (mpf << 4) | ((clock >> 12 & 1) << 5)]
    for word in samples:
        audio = word & 0xFFFFFF
        values.append(((audio & 0xF) << 4) | (word >> 28 & 1))
        values.append((audio >> 4) & 0xFF)
        values.append((audio >> 12) & 0xFF)
        values.append((audio >> 20) | ((word >> 24 & 0xF) << 4))
    return [with_parity(value) for value in values]


def build_audio_packet(group, dbn, samples, clock, mpf=0):
    head = ADF + [DATA_DID[group], with_parity(dbn), DATA_DC] + audio_user_words(samples, clock, mpf)
    packet = head + bch_ecc_words(head)
    return packet + [checksum(packet[3:])]


def audio_fields(packet):
    udw = packet[6:24]
    clock = (udw[0] & 0xFF) | ((udw[1] & 0xF) << 8) | ((udw[1] >> 5 & 1) << 12)
    mpf = udw[1] >> 4 & 1
    samples = []
    for channel in range(4):
        w0, w1, w2, w3 = (word & 0xFF for word in udw[2 + 4 * channel:6 + 4 * channel])
        audio = (w0 >> 4) | (w1 << 4) | (w2 << 12) | ((w3 & 0xF) << 20)
        samples.append(audio | ((w3 >> 4) << 24) | ((w0 & 1) << 28))
    return {"group": group_of(packet[3], DATA_DID), "dbn": packet[4] & 0xFF,
            "clock": clock, "mpf": mpf, "samples": samples}


# Audio control packets

def build_control_packet(group, frame, rate=0, active=0x0F, delays=(0,) * 8, dbn=CONTROL_DBN):
    values = [frame & 0xFF, rate & 0xFF, active & 0xFF] + [value & 0xFF for value in delays]
    return build_packet(CONTROL_DID[group], dbn, [with_parity(value) for value in values])


def mark_deleted(packet):
    # Rewrite the DID to 180h and recompute the checksum over the words as they are.
    packet = list(packet)
    packet[3] = DELETED_DID
    packet[-1] = checksum(packet[3:-1])
    return packet


# BCH(31,25) per bit plane

def bch_step(state, bit):
    feedback = (state & 1) ^ bit
    bits = [(state >> k) & 1 for k in range(6)]
    result = [bits[1] ^ feedback, bits[2], bits[3] ^ feedback, bits[4] ^ feedback,
              bits[5] ^ feedback, feedback]
    return sum(value << k for k, value in enumerate(result))


def bch_plane(words, plane):
    state = 0
    for word in words:
        state = bch_step(state, (word >> plane) & 1)
    return state


def bch_ecc_values(words):
    # Return ECC0..ECC5 as 8-bit values, bit b from plane b.
    states = [bch_plane(words[:ECC_FIRST], plane) for plane in range(8)]
    return [sum(((states[plane] >> k) & 1) << plane for plane in range(8)) for k in range(6)]


def bch_ecc_words(words):
    return [with_parity(value) for value in bch_ecc_values(words)]


def single_error_syndromes():
    # Syndrome of one flipped bit at each of the 30 positions (ADF0 .. ECC5).
    table = []
    for position in range(ECC_FIRST):
        impulse = [0] * ECC_FIRST
        impulse[position] = 1
        state = 0
        for bit in impulse:
            state = bch_step(state, bit)
        table.append(state)
    for k in range(6):
        table.append(1 << k)
    return table


SYNDROMES = single_error_syndromes()
SYNDROME_POSITION = {syndrome: position for position, syndrome in enumerate(SYNDROMES)}


def syndrome_table_sound():
    return len(set(SYNDROMES)) == len(SYNDROMES) and 0 not in SYNDROMES


def bch_syndromes(words):
    ecc = bch_ecc_values(words)
    syndromes = []
    for plane in range(8):
        recomputed = sum(((ecc[k] >> plane) & 1) << k for k in range(6))
        received = sum(((words[ECC_FIRST + k] >> plane) & 1) << k for k in range(6))
        syndromes.append(recomputed ^ received)
    return syndromes


@dataclass
class Decoded:
    status: str
    words: list
    corrected_planes: list
    fields: dict


def decode_audio_packet(packet):
    # Correct one error per plane, then check the checksum, then DC.
    # status is one of clean, corrected, uncorrectable, checksum, dc.
    words = list(packet)
    corrected = []
    for plane, syndrome in enumerate(bch_syndromes(words)):
        if syndrome == 0:
            continue
        position = SYNDROME_POSITION.get(syndrome)
        if position is None:
            return Decoded("uncorrectable", list(packet), [], {})
        words[position] ^= 1 << plane
        corrected.append(plane)
    if words[CHECKSUM_POSITION] != checksum(words[3:CHECKSUM_POSITION]):
        return Decoded("checksum", words, corrected, {})
    if words[5] != DATA_DC:
        return Decoded("dc", words, corrected, {})
    status = "corrected" if corrected else "clean"
    return Decoded(status, words, corrected, audio_fields(words))
