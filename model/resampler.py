#!/usr/bin/env python3
"""Fixed-point model of the resampler's phase loop and polyphase interpolator.

The arithmetic follows rtl/phase_loop.sv and rtl/polyphase_interpolator.sv bit
for bit. Run it to execute the self-test.
"""

import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import interp_coefficients  # noqa: E402

PHASES = interp_coefficients.PHASES
HISTORY = 64

# Positions: samples with 20 fraction bits, modulo the history
POSITION_BITS = 26
FRACTION_BITS = 20
POSITION_MASK = (1 << POSITION_BITS) - 1
ONE_SAMPLE = 1 << FRACTION_BITS
TARGET = 32 << FRACTION_BITS
SLIP_LIMIT = 4 << FRACTION_BITS
LOCK_LIMIT = 1 << 14
LOCK_COUNT = 63

# round(2^24 / 1546.875), vclk cycles to samples in 3G
RECIPROCAL = 10846

INTEGRAL_BITS = 24
INTEGRAL_MAX = (1 << (INTEGRAL_BITS - 1)) - 1
INTEGRAL_MIN = -(1 << (INTEGRAL_BITS - 1))

ROUNDING = 1 << 16
AUDIO_MAX = (1 << 23) - 1
AUDIO_MIN = -(1 << 23)
SILENCE = 0x0000008

VCLK_PER_SAMPLE_3G = 1546.875


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class GroupState:
    position: int = 0
    integral: int = 0
    count: int = 0
    running: bool = False


@dataclass
class GroupResult:
    read_position: int      # 11 bits: integer slot and phase
    audible: bool
    locked: bool
    error: int              # phase error, units of 2^-20 sample
    restart: bool
    position: int           # full 26-bit read position


@dataclass
class PhaseLoop:
    taps: int
    groups: list = field(default_factory=lambda: [GroupState() for _ in range(4)])

    def update(self, group, strobe_time, wr_index, wr_time, fresh, present, rate_3g):
        state = self.groups[group]
        newest = (wr_index - 1) & (HISTORY - 1)
        age = signed(strobe_time - wr_time, 16)
        age_samples = age * RECIPROCAL
        offset = age_samples >> 4 if rate_3g else age_samples >> 3
        input_position = ((newest << FRACTION_BITS) + offset) & POSITION_MASK

        error = signed(input_position - state.position - ONE_SAMPLE - TARGET, POSITION_BITS)
        magnitude = abs(error)
        slip = magnitude >= SLIP_LIMIT
        settled = magnitude < LOCK_LIMIT
        integral_new = min(max(state.integral + (error >> 4), INTEGRAL_MIN), INTEGRAL_MAX)

        usable = bool(present) and fresh >= self.taps
        restart = not usable or not state.running or slip
        if restart:
            state.position = (input_position - TARGET) & POSITION_MASK
            state.integral = 0
            state.count = 0
        else:
            state.position = (state.position + ONE_SAMPLE + (integral_new >> 8) + (error >> 5)) & POSITION_MASK
            state.integral = integral_new
            state.count = min(state.count + 1, LOCK_COUNT) if settled else 0
        state.running = usable

        oldest_distance = (newest - (state.position >> FRACTION_BITS) + (self.taps - 1) // 2) & (HISTORY - 1)
        return GroupResult(
            read_position=state.position >> 15,
            audible=usable and fresh > oldest_distance and oldest_distance >= self.taps - 1,
            locked=state.running and state.count == LOCK_COUNT,
            error=error,
            restart=restart,
            position=state.position,
        )


class Interpolator:
    def __init__(self, taps):
        self.taps = taps
        self.table = interp_coefficients.table(taps)

    def tap_slots(self, read_position):
        base = read_position >> 5
        first = base - (self.taps - 1) // 2
        return [(first + k) & (HISTORY - 1) for k in range(self.taps)]

    def channel(self, read_position, audible, words):
        """words: the 32-bit sample words at the slots of tap_slots()."""
        if not audible:
            return SILENCE
        phase = read_position & (PHASES - 1)
        accumulator = ROUNDING
        for word, coefficient in zip(words, self.table[phase]):
            accumulator += signed(word, 24) * coefficient
        audio = min(max(accumulator >> 17, AUDIO_MIN), AUDIO_MAX) & 0xFFFFFF
        nearest = words[(self.taps - 1) // 2 + (phase >> 4)]
        flags = (((nearest >> 24) & 1) << 3) | (((nearest >> 25) & 1) << 2) \
            | (((nearest >> 26) & 1) << 1) | ((nearest >> 28) & 1)
        return (audio << 4) | flags


# Self-test ------------------------------------------------------------------

class Source:
    """Samples of one group arriving at a given rate, visible at line starts."""

    def __init__(self, period, line, delay, content):
        self.period = period
        self.line = line
        self.delay = delay
        self.content = content
        self.count = 0
        self.memory = [[0] * HISTORY for _ in range(4)]
        self.wr_time = 0

    def advance(self, now):
        # Write every sample whose line has started by now.
        while True:
            arrival = self.count * self.period
            visible = (math.floor((arrival + self.delay) / self.line) + 1) * self.line
            if visible > now:
                return
            for channel in range(4):
                self.memory[channel][self.count % HISTORY] = self.content(channel, self.count)
            self.wr_time = math.floor(arrival) & 0xFFFF
            self.count += 1

    def inputs(self):
        return self.count % HISTORY, self.wr_time, min(self.count, 127)

    def newest_number(self):
        return self.count - 1


def run_group(taps, rate_ppm, strobes, content, rate_3g=True, present=True):
    period = VCLK_PER_SAMPLE_3G if rate_3g else VCLK_PER_SAMPLE_3G / 2
    source = Source(period * (1.0 - rate_ppm * 1e-6), 1100.0, 150.0, content)
    loop = PhaseLoop(taps)
    interpolator = Interpolator(taps)
    records = []
    for strobe in range(strobes):
        now = 5000.0 + strobe * period
        source.advance(now)
        wr_index, wr_time, fresh = source.inputs()
        result = loop.update(0, math.floor(now) & 0xFFFF, wr_index, wr_time, fresh, present, rate_3g)
        slots = interpolator.tap_slots(result.read_position)
        outputs = []
        for channel in range(4):
            words = [source.memory[channel][slot] for slot in slots]
            outputs.append(interpolator.channel(result.read_position, result.audible, words))
        # Sample number of the read position, from the newest sample's number
        newest_slot = (wr_index - 1) % HISTORY
        back = (newest_slot - (result.position >> FRACTION_BITS)) % HISTORY
        number = source.newest_number() - back + (result.position & (ONE_SAMPLE - 1)) / ONE_SAMPLE
        records.append((result, outputs, number))
    return records


def sine_content(frequency, amplitude):
    def content(channel, number):
        value = round(amplitude * math.sin(2 * math.pi * frequency * (channel + 1) * number / 48000.0))
        return (value & 0xFFFFFF) | (int(number % 5 == 0) << 24) | (int(number % 192 == 0) << 28)
    return content


def audio_of(word):
    return signed(word >> 4, 24)


def self_test():
    checks = []

    def check(name, passed, detail):
        checks.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    print("resampler model self-test")

    # Coefficients
    for taps in (8, 16, 32):
        sums = {sum(row) for row in interp_coefficients.table(taps)}
        check(f"coefficients at {taps} taps", sums == {1 << 17}, f"phase sums {sorted(sums)}")

    # Lock at an offset rate, both rates
    for rate_3g, ppm in ((True, 300.0), (True, -500.0), (False, 150.0)):
        records = run_group(16, ppm, 600, sine_content(1000.0, 2 ** 22), rate_3g=rate_3g)
        first_lock = next((i for i, (r, _, _) in enumerate(records) if r.locked), None)
        late_errors = [abs(r.error) / ONE_SAMPLE for r, _, _ in records[300:]]
        stays = all(r.locked for r, _, _ in records[300:])
        mode = "3G" if rate_3g else "HD"
        check(f"lock {mode} {ppm:+.0f} ppm", first_lock is not None and first_lock < 300 and stays,
              f"locked at strobe {first_lock}, largest later error {max(late_errors):.5f} sample")

    # Interpolated sine against the exact value at the read position
    for taps in (8, 16, 32):
        amplitude = 2 ** 22
        records = run_group(taps, 200.0, 500, sine_content(1000.0, amplitude))
        noise = 0.0
        power = 0.0
        for result, outputs, number in records[200:]:
            ideal = amplitude * math.sin(2 * math.pi * 1000.0 * (number - 0.5 / PHASES) / 48000.0)
            noise += (audio_of(outputs[0]) - ideal) ** 2
            power += ideal ** 2
        snr = 10 * math.log10(power / noise)
        check(f"1 kHz sine at {taps} taps", snr > 50.0, f"SNR {snr:.1f} dB")

    # Flags follow the nearest sample
    records = run_group(16, 0.0, 300, sine_content(1000.0, 2 ** 22))
    flagged = sum(1 for _, outputs, _ in records[200:] if outputs[0] & 0x8)
    check("V from nearest sample", 15 <= flagged <= 25, f"{flagged} of 100 outputs with V, 1 in 5 expected")

    # Ramp through unity DC gain
    def ramp(channel, number):
        return (number * 512 + channel) & 0xFFFFFF

    records = run_group(16, 100.0, 400, ramp)
    worst = max(abs(audio_of(outputs[0]) - 512 * (number - 0.5 / PHASES)) for _, outputs, number in records[200:])
    check("ramp", worst < 512 / PHASES + 2, f"largest deviation {worst:.1f} LSB")

    # Absent and starting groups are silent with V
    records = run_group(16, 0.0, 100, sine_content(1000.0, 2 ** 22), present=False)
    silent = all(o == SILENCE for _, outputs, _ in records for o in outputs)
    check("absent group silent", silent, "audio 0, V = 1 on every output")
    records = run_group(16, 0.0, 60, sine_content(1000.0, 2 ** 22))
    first_audible = next(i for i, (r, _, _) in enumerate(records) if r.audible)
    early = all(o == SILENCE for _, outputs, _ in records[:first_audible] for o in outputs)
    check("silent until the history fills", early and first_audible > 16,
          f"first audible at strobe {first_audible}")

    failed = checks.count(False)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(self_test())
