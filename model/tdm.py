# TDM8 audio framing

FRAME_CYCLES = 512
SLOTS = 8
SLOT_BITS = 32


def slot_value(sample):
    audio = sample & 0xFFFFFF
    v, u, c, z = (sample >> 24) & 1, (sample >> 25) & 1, (sample >> 26) & 1, (sample >> 28) & 1
    return (audio << 8) | (v << 7) | (u << 6) | (c << 5) | (z << 4)


def sample_from_slot(value):
    # P is left 0, since the packet builder computes it.
    audio = value >> 8
    v, u, c, z = (value >> 7) & 1, (value >> 6) & 1, (value >> 5) & 1, (value >> 4) & 1
    return audio | (v << 24) | (u << 25) | (c << 26) | (z << 28)


def transmit_frame(samples):
    # Return (bclk, fsync, dout) for frame_count 0..511. Channels 0-7 go on
    # dout[0] and 8-15 on dout[1], MSB first, one bit for each bclk period.
    streams = [[slot_value(samples[8 * stream + slot]) for slot in range(SLOTS)] for stream in range(2)]
    cycles = []
    for count in range(FRAME_CYCLES):
        bit = count >> 1
        slot, position = divmod(bit, SLOT_BITS)
        dout = 0
        for stream in range(2):
            dout |= ((streams[stream][slot] >> (SLOT_BITS - 1 - position)) & 1) << stream
        cycles.append((count & 1, int(bit == 0), dout))
    return cycles


def receive_frame(cycles):
    # Sample at the rising bclk, which is the odd cycle of each bit.
    values = [[0] * SLOTS for _ in range(2)]
    for count, (bclk, _fsync, din) in enumerate(cycles):
        if count & 1 == 0:
            continue
        slot = (count >> 1) // SLOT_BITS
        for stream in range(2):
            values[stream][slot] = (values[stream][slot] << 1) | ((din >> stream) & 1)
    return [sample_from_slot(values[channel // 8][channel % 8]) for channel in range(16)]


def stream_hex(cycles, stream):
    bits = 0
    for count in range(0, FRAME_CYCLES, 2):
        bits = (bits << 1) | ((cycles[count][2] >> stream) & 1)
    return f"{bits:064x}"
