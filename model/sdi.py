# SDI video line model

from dataclasses import dataclass, field

HANC_START = 8
HANC_CUTOFF = 728
BLANK_Y = 0x040
BLANK_C = 0x200
RX_FORMAT = {"none": 0b00, "hd": 0b01, "3g": 0b10}

# CRC-18, x^18 + x^5 + x^4 + 1, LSB of each word first.
# The register is kept reflected (bit 0 leaves first), so the taps sit at 17, 13 and 12.
CRC_TAPS = (1 << 17) | (1 << 13) | (1 << 12)

# First word of the previous line that the line CRC covers: the first active
# word after SAV, as SMPTE 292 defines it. "hanc" (word 8 on) is kept for tests
# that show a check tells the two ranges apart.
CRC_START = "active"


@dataclass(frozen=True)
class VideoFormat:
    name: str
    words: int
    active: int
    lines: int
    interlaced: bool
    rate: str

    @property
    def sav_index(self):
        return self.words - self.active - 4

    @property
    def hanc_end(self):
        return min(self.sav_index, HANC_CUTOFF)

    def field_bits(self, number):
        if self.lines == 1125 and self.interlaced:
            field_two = 564 <= number <= 1125
            vertical = number <= 20 or 561 <= number <= 583 or number >= 1124
        elif self.lines == 1125:
            field_two = False
            vertical = number <= 41 or number >= 1122
        else:
            field_two = False
            vertical = number <= 25 or number >= 746
        return int(field_two), int(vertical)

    def next_line(self, number):
        return 1 if number >= self.lines else number + 1

    def previous_line(self, number):
        return self.lines if number <= 1 else number - 1


def _format(name, words, active, lines, interlaced, rate):
    return name, VideoFormat(name, words, active, lines, interlaced, rate)


FORMATS = dict([
    _format("1080i59.94", 2200, 1920, 1125, True, "hd"),
    _format("1080i50", 2640, 1920, 1125, True, "hd"),
    _format("1080p59.94", 2200, 1920, 1125, False, "3g"),
    _format("1080p50", 2640, 1920, 1125, False, "3g"),
    _format("1080p29.97", 2200, 1920, 1125, False, "hd"),
    _format("1080p25", 2640, 1920, 1125, False, "hd"),
    _format("1080p24", 2750, 1920, 1125, False, "hd"),
    _format("720p59.94", 1650, 1280, 750, False, "hd"),
    _format("720p50", 1980, 1280, 750, False, "hd"),
    _format("720p29.97", 3300, 1280, 750, False, "hd"),
    _format("720p25", 3960, 1280, 750, False, "hd"),
    _format("720p24", 4125, 1280, 750, False, "hd"),
])
for _alias, _base in (("1080i60", "1080i59.94"), ("1080p60", "1080p59.94"),
                      ("1080p30", "1080p29.97"), ("1080p23.98", "1080p24"),
                      ("720p60", "720p59.94"), ("720p30", "720p29.97"),
                      ("720p23.98", "720p24")):
    FORMATS[_alias] = FORMATS[_base]


# TRS and line number words

def trs_xyz(f, v, h):
    protection = ((v ^ h) << 3) | ((f ^ h) << 2) | ((f ^ v) << 1) | (f ^ v ^ h)
    return 0x200 | (f << 8) | (v << 7) | (h << 6) | (protection << 2)


def trs_words(f, v, h):
    return [0x3FF, 0x000, 0x000, trs_xyz(f, v, h)]


def line_number_words(number):
    low = number & 0x7F
    high = (number >> 7) & 0xF
    ln0 = (low << 2) | ((~low >> 6 & 1) << 9)
    ln1 = (high << 2) | (1 << 9)
    return ln0, ln1


def decode_line_number(ln0, ln1):
    return ((ln0 >> 2) & 0x7F) | (((ln1 >> 2) & 0xF) << 7)


# Line CRC

def crc18_word(crc, word):
    for bit in range(10):
        feedback = (crc ^ (word >> bit)) & 1
        crc >>= 1
        if feedback:
            crc ^= CRC_TAPS
    return crc


def crc18(words, crc=0):
    for word in words:
        crc = crc18_word(crc, word)
    return crc


def crc_words(crc):
    cr0 = (crc & 0x1FF) | ((~crc >> 8 & 1) << 9)
    cr1 = ((crc >> 9) & 0x1FF) | ((~crc >> 17 & 1) << 9)
    return cr0, cr1


def crc_first_word(fmt, start=None):
    start = start or CRC_START
    return HANC_START if start == "hanc" else fmt.sav_index + 4


def line_crc(previous_words, words, first):
    return crc18(list(previous_words[first:]) + list(words[0:6]))


# Lines

@dataclass
class Line:
    fmt: VideoFormat
    number: int
    y: list = field(default_factory=list)
    c: list = field(default_factory=list)

    def stream(self, name):
        return self.y if name == "y" else self.c

    def copy(self):
        return Line(self.fmt, self.number, list(self.y), list(self.c))


def picture_word(stream, number, index):
    # Keep picture words inside 004h..3FBh so no TRS or ADF can appear.
    if stream == "y":
        return 0x040 + (index * 3 + number * 5) % 0x380
    return 0x080 + (index * 7 + number * 11) % 0x300


def blank_line(fmt, number, pattern="ramp"):
    f, v = fmt.field_bits(number)
    ln0, ln1 = line_number_words(number)
    line = Line(fmt, number)
    sav = fmt.sav_index
    for name, blank in (("y", BLANK_Y), ("c", BLANK_C)):
        words = trs_words(f, v, 1) + [ln0, ln1, 0x200, 0x200]
        words += [blank] * (sav - HANC_START)
        words += trs_words(f, v, 0)
        if pattern == "ramp" and not v:
            words += [picture_word(name, number, i) for i in range(fmt.active)]
        else:
            words += [blank] * fmt.active
        line.stream(name).extend(words)
    return line


def insert_packets(line, stream, packets, start=HANC_START):
    # Place each packet at its own position, or right after the previous one when
    # its position is None. Words that would reach the SAV are cut off there.
    words = line.stream(stream)
    position = start
    placed = []
    for item in packets:
        at, packet = item if isinstance(item, tuple) else (None, item)
        if at is None:
            at = position
        kept = packet[:max(0, line.fmt.sav_index - at)]
        words[at:at + len(kept)] = kept
        placed.append(at)
        position = at + len(packet)
    return placed


def fill_crc(lines, previous=None, start=None):
    # Write CR0 and CR1 of both streams. Without a given previous line, the line
    # before the first one is taken as a blank line of the same format.
    if previous is None and lines:
        first = lines[0]
        previous = blank_line(first.fmt, first.fmt.previous_line(first.number))
    for line in lines:
        first = crc_first_word(line.fmt, start)
        for name in ("y", "c"):
            crc = line_crc(previous.stream(name), line.stream(name), first)
            line.stream(name)[6:8] = crc_words(crc)
        previous = line
    return lines


def check_crc(lines, previous=None, start=None):
    # Return (line index, stream) for every line whose CR0/CR1 disagree.
    errors = []
    for index, line in enumerate(lines):
        if previous is not None:
            first = crc_first_word(line.fmt, start)
            for name in ("y", "c"):
                crc = line_crc(previous.stream(name), line.stream(name), first)
                if list(line.stream(name)[6:8]) != list(crc_words(crc)):
                    errors.append((index, name))
        previous = line
    return errors


def generate_lines(fmt, count, first_number=1, content=None, pattern="ramp"):
    # content(number) returns {"y": packets, "c": packets} for insert_packets.
    lines = []
    number = first_number
    for _ in range(count):
        line = blank_line(fmt, number, pattern)
        if content is not None:
            for name, packets in content(number).items():
                insert_packets(line, name, packets)
        lines.append(line)
        number = fmt.next_line(number)
    return fill_crc(lines)


# Word packing as rx_data

def pack_pair(y, c):
    return ((y & 0x3FF) << 10) | (c & 0x3FF)


def pack_cycles(lines, phase=0, lead=(BLANK_Y, BLANK_C)):
    # With phase 1 one word of the previous line comes first, so EAV's 3FF of the
    # first line is in slot 1. Lines of odd length alternate the phase by themselves.
    y = [lead[0]] * phase
    c = [lead[1]] * phase
    for line in lines:
        y.extend(line.y)
        c.extend(line.c)
    if len(y) % 2:
        y.append(BLANK_Y)
        c.append(BLANK_C)
    cycles = []
    for index in range(0, len(y), 2):
        cycles.append(pack_pair(y[index], c[index]) | (pack_pair(y[index + 1], c[index + 1]) << 20))
    return cycles


def unpack_cycle(data):
    return [((data >> 10) & 0x3FF, data & 0x3FF), ((data >> 30) & 0x3FF, (data >> 20) & 0x3FF)]


def unpack_cycles(cycles):
    y, c = [], []
    for data in cycles:
        for word_y, word_c in unpack_cycle(data):
            y.append(word_y)
            c.append(word_c)
    return y, c


def find_eavs(cycles):
    # Return (cycle, phase, xyz) of every EAV, TRS in both streams at once.
    y, c = unpack_cycles(cycles)
    found = []
    for index in range(len(y) - 3):
        if y[index:index + 3] == [0x3FF, 0, 0] and c[index:index + 3] == [0x3FF, 0, 0]:
            if y[index + 3] & 0x40:
                found.append((index // 2, index % 2, y[index + 3]))
    return found


def split_lines(cycles, fmt):
    # Cut packed cycles into whole lines from one EAV to the next.
    y, c = unpack_cycles(cycles)
    starts = [2 * cycle + phase for cycle, phase, _ in find_eavs(cycles)]
    lines = []
    for start, end in zip(starts, starts[1:]):
        number = decode_line_number(y[start + 4], y[start + 5])
        lines.append(Line(fmt, number, y[start:end], c[start:end]))
    return lines


def rx_cycles(lines, phase=0, valid=None):
    # Return (rx_data, rx_valid, rx_format) for each cycle.
    cycles = pack_cycles(lines, phase)
    valid = valid or [1] * len(cycles)
    code = RX_FORMAT[lines[0].fmt.rate]
    return [(data, flag, code) for data, flag in zip(cycles, valid)]


def word_index(pair, slot, phase):
    return 2 * pair + slot - phase


# Error injection

def flip_bit(line, stream, index, bit):
    line.stream(stream)[index] ^= 1 << bit


def corrupt_crc(line, stream="y", bit=0):
    flip_bit(line, stream, 6, bit)


def flip_packet_bits(packet, errors):
    # errors is a list of (position, bit) pairs.
    packet = list(packet)
    for position, bit in errors:
        packet[position] ^= 1 << bit
    return packet


def drop_valid(valid, start, length):
    valid = list(valid)
    for index in range(start, min(len(valid), start + length)):
        valid[index] = 0
    return valid
