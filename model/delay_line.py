# Video delay line and port latency

LATENCY = 400
FRONT_DEPTH = 6
EMBED_DEPTH = 12
DELAY_DEPTH = LATENCY - FRONT_DEPTH - EMBED_DEPTH

# dl_word_t fields as (low bit, width)
FIELDS = {
    "video": (0, 40),
    "valid": (40, 1),
    "format": (41, 2),
    "phase": (43, 1),
    "pair": (44, 12),
    "line_start": (56, 1),
    "locked": (57, 1),
}
FILL_MASKED = ("valid", "format", "phase", "locked", "line_start")


def field_mask(name):
    low, width = FIELDS[name]
    return ((1 << width) - 1) << low


FILL_MASK = sum(field_mask(name) for name in FILL_MASKED)


def pack_word(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_word(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


class DelayLine:
    # The RAM keeps its rows through a reset, so masked words still carry stale
    # video bits. Only the masked flags are defined until the line has filled.
    def __init__(self, depth=DELAY_DEPTH):
        self.depth = depth
        self.ram = [0] * depth
        self.pointer = 0
        self.fill = 0

    def reset(self):
        self.pointer = 0
        self.fill = 0

    def clock(self, word):
        out = self.ram[self.pointer]
        self.ram[self.pointer] = word
        self.pointer = (self.pointer + 1) % self.depth
        if self.fill < self.depth:
            self.fill += 1
            out &= ~FILL_MASK
        return out


class RegisterStages:
    def __init__(self, depth):
        self.stages = [0] * depth

    def reset(self):
        self.stages = [0] * len(self.stages)

    def clock(self, word):
        self.stages.insert(0, word)
        return self.stages.pop()


class PortPipe:
    # Front-end stages, delay line and embedder stages in series, video unchanged.
    def __init__(self):
        self.front = RegisterStages(FRONT_DEPTH)
        self.delay = DelayLine()
        self.embed = RegisterStages(EMBED_DEPTH)

    def reset(self):
        self.front.reset()
        self.delay.reset()
        self.embed.reset()

    def clock(self, data, valid, fmt):
        word = pack_word(video=data, valid=valid, format=fmt)
        word = self.embed.clock(self.delay.clock(self.front.clock(word)))
        fields = unpack_word(word)
        return fields["video"], fields["valid"], fields["format"]
