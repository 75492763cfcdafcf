#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import anc
import delay_line
import embedder
import sdi
import tdm

failures = []
corrupt = set()


def check(name, condition, detail=""):
    print(f"  {'ok  ' if condition else 'FAIL'} {name}" + (f" ({detail})" if detail and not condition else ""))
    if not condition:
        failures.append(name)


def section(title):
    print(title)


def sample_set(seed):
    rng = random.Random(seed)
    return [anc.sample_word(rng.getrandbits(24), v=rng.getrandbits(1), u=rng.getrandbits(1),
                            c=rng.getrandbits(1), z=int(seed % 192 == 0)) for _ in range(4)]


# CRC against plain polynomial division

def crc_by_division(words):
    bits = [(word >> k) & 1 for word in words for k in range(10)]
    poly = (1 << 18) | (1 << 5) | (1 << 4) | 1
    remainder = 0
    for bit in bits + [0] * 18:
        remainder = (remainder << 1) | bit
        if remainder >> 18:
            remainder ^= poly
    # Reflect: register bit j holds the coefficient of x^(17-j).
    return sum(((remainder >> (17 - j)) & 1) << j for j in range(18))


def test_crc():
    section("line CRC")
    rng = random.Random(1)
    agree = all(sdi.crc18(words) == crc_by_division(words)
                for words in ([rng.getrandbits(10) for _ in range(rng.randint(1, 40))] for _ in range(200)))
    check("CRC-18 register equals polynomial division", agree)

    check("CR0/CR1 packing", sdi.crc_words(0x2A5A5) == (0x1A5, 0x152) and sdi.crc_words(0x000FF) == (0x2FF, 0x200))

    for name in ("1080i59.94", "1080p59.94", "720p24", "1080p24"):
        fmt = sdi.FORMATS[name]
        lines = sdi.generate_lines(fmt, 4, first_number=40)
        if "crc" in corrupt and name == "1080i59.94":
            sdi.corrupt_crc(lines[2], "c", 3)
        check(f"{name} generated lines pass the CRC check", sdi.check_crc(lines) == [],
              str(sdi.check_crc(lines)))
        sdi.flip_bit(lines[1], "y", fmt.sav_index + 14, 0)
        errors = sdi.check_crc(lines)
        check(f"{name} one flipped picture bit gives one Y error", errors == [(2, "y")], str(errors))


def test_trs():
    section("TRS and line numbers")
    expected = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2AC, (0, 1, 1): 0x2D8,
                (1, 0, 0): 0x31C, (1, 0, 1): 0x368, (1, 1, 0): 0x3B0, (1, 1, 1): 0x3C4}
    check("XYZ words with protection bits", all(sdi.trs_xyz(*key) == value for key, value in expected.items()))
    good = True
    for number in range(1, 1126):
        ln0, ln1 = sdi.line_number_words(number)
        good &= sdi.decode_line_number(ln0, ln1) == number
        good &= (ln0 >> 9) != (ln0 >> 8 & 1) and (ln1 >> 9) != (ln1 >> 8 & 1)
    check("line numbers 1..1125 round trip, b9 = not b8", good)
    hanc = {name: sdi.FORMATS[name].sav_index - sdi.HANC_START for name in ("1080i59.94", "1080p24", "720p59.94")}
    check("HANC words 268, 818, 358", hanc == {"1080i59.94": 268, "1080p24": 818, "720p59.94": 358}, str(hanc))


def test_packing():
    section("rx_data packing and phase")
    fmt = sdi.FORMATS["720p24"]
    lines = sdi.generate_lines(fmt, 5)
    eavs = sdi.find_eavs(sdi.pack_cycles(lines))
    phases = [phase for _, phase, _ in eavs]
    spacing = {2 * b[0] + b[1] - 2 * a[0] - a[1] for a, b in zip(eavs, eavs[1:])}
    check("720p24 phase alternates", phases == [0, 1, 0, 1, 0], str(phases))
    check("720p24 EAV spacing 4125 words", spacing == {4125}, str(spacing))

    fmt = sdi.FORMATS["1080p59.94"]
    lines = sdi.generate_lines(fmt, 3)
    cycles = sdi.pack_cycles(lines, phase=1)
    eavs = sdi.find_eavs(cycles)
    check("1080p phase 1 held", [phase for _, phase, _ in eavs] == [1, 1, 1])
    y, c = sdi.unpack_cycles(cycles)
    check("unpack restores both streams", y[1:1 + 2200] == lines[0].y and c[1:1 + 2200] == lines[0].c)
    first = cycles[0]
    check("slot layout Y0 19:10, C0 9:0, Y1 39:30, C1 29:20",
          sdi.unpack_cycle(first)[1] == (0x3FF, 0x3FF) and (first >> 30) & 0x3FF == 0x3FF
          and (first >> 10) & 0x3FF == sdi.BLANK_Y)


def test_packets():
    section("ANC packets")
    samples = sample_set(3)
    packet = anc.build_audio_packet(2, 17, samples, 1234, 1)
    fields = anc.audio_fields(packet)
    check("audio data packet is 31 words, DID 1E6h, DC 218h",
          len(packet) == 31 and packet[3] == 0x1E6 and packet[5] == anc.DATA_DC)
    check("audio fields round trip", fields == {"group": 2, "dbn": 17, "clock": 1234, "mpf": 1,
                                                "samples": samples}, str(fields))
    check("every header, UDW and ECC word has parity", all(anc.parity_ok(word) for word in packet[3:30]))
    check("checksum over DID..ECC5", packet[30] == anc.checksum(packet[3:30]))
    found = anc.find_packets([0x200] * 8 + packet + [0x200] * 20, 8 + 31 + 20)
    check("parser finds one complete packet at 8",
          len(found) == 1 and found[0].start == 8 and found[0].length == 31 and found[0].checksum_ok())

    control = anc.build_control_packet(4, 3)
    check("control packet is 18 words, DID 1E0h, DC 10Bh, ACT 0Fh",
          len(control) == 18 and control[3] == 0x1E0 and control[5] == anc.CONTROL_DC
          and control[8] & 0xFF == 0x0F and control[-1] == anc.checksum(control[3:-1]))
    deleted = anc.mark_deleted(sdi.flip_packet_bits(packet, [(30, 2), (12, 1)]))
    check("deleted packet has DID 180h and a good checksum",
          deleted[3] == anc.DELETED_DID and deleted[-1] == anc.checksum(deleted[3:-1]))
    check("P bit is even parity over audio, V, U, C",
          all((bin(word & 0xFFFFFFF).count("1") & 1) == 0 for word in samples))


def test_bch():
    section("BCH(31,25)")
    table = anc.SYNDROMES
    distinct = len(set(table)) == 30
    nonzero = 0 not in table
    print(f"  syndrome table: {len(set(table))} distinct of 30, zero present: {not nonzero}")
    check("single-error syndromes distinct and nonzero", distinct and nonzero)
    check("single-error syndromes all have odd weight", all(bin(s).count("1") % 2 for s in table))

    packet = anc.build_audio_packet(1, 1, sample_set(5), 77)
    check("clean packet decodes clean", anc.decode_audio_packet(packet).status == "clean")
    good = True
    for position in range(30):
        errors = [((position + 7 * plane) % 30, plane) for plane in range(8)]
        decoded = anc.decode_audio_packet(sdi.flip_packet_bits(packet, errors))
        good &= decoded.status == "corrected" and decoded.words == packet and decoded.corrected_planes == list(range(8))
    check("one error in every plane at once is corrected, all 30 positions", good)

    uncorrectable = 0
    pairs = 0
    for first in range(30):
        for second in range(first + 1, 30):
            pairs += 1
            status = anc.decode_audio_packet(sdi.flip_packet_bits(packet, [(first, 4), (second, 4)])).status
            uncorrectable += status == "uncorrectable"
    check("every double error in one plane is uncorrectable", uncorrectable == pairs, f"{uncorrectable}/{pairs}")
    check("error in b8 gives a checksum error",
          anc.decode_audio_packet(sdi.flip_packet_bits(packet, [(10, 8)])).status == "checksum")
    check("error in the checksum word gives a checksum error",
          anc.decode_audio_packet(sdi.flip_packet_bits(packet, [(30, 0)])).status == "checksum")


def hanc_line(fmt, number, c_packets=(), y_packets=()):
    line = sdi.blank_line(fmt, number)
    sdi.insert_packets(line, "c", list(c_packets))
    sdi.insert_packets(line, "y", list(y_packets))
    return line


def test_placement():
    section("placement policy")
    fmt = sdi.FORMATS["1080i59.94"]

    # 2-sample line, four groups present and all owned
    old = [anc.build_audio_packet(group, 9, sample_set(group), 10) for group in (1, 2, 3, 4) for _ in range(2)]
    line = hanc_line(fmt, 100, old)
    unit = embedder.Embedder([1, 2, 3, 4])
    for group in (1, 2, 3, 4):
        for index in range(2):
            unit.push(group, sample_set(100 + 10 * group + index), 300)
    out, report = unit.process_line(line)
    check("eight owned packets are overwritten in place",
          report.data_positions == [8 + 31 * k for k in range(8)] and report.data_deleted == [], str(report))
    check("group order g1 g2 g3 g4 g1 g2 g3 g4", report.sent == [1, 2, 3, 4, 1, 2, 3, 4], str(report.sent))

    # unused slots are deleted, others are untouched
    foreign = anc.build_audio_packet(2, 4, sample_set(8), 10)
    bad = list(anc.build_audio_packet(1, 5, sample_set(9), 10))
    bad[30] ^= 1
    deleted = anc.mark_deleted(anc.build_audio_packet(3, 5, sample_set(9), 10))
    line = hanc_line(fmt, 101, [bad, foreign, deleted])
    unit = embedder.Embedder([1, 3])
    unit.push(1, sample_set(20))
    out, report = unit.process_line(line)
    check("owned packet with bad checksum is replaced", report.data_positions == [8], str(report))
    check("foreign group is kept", out.c[39:70] == foreign)
    check("unused 180h slot is marked again with a good checksum",
          report.data_deleted == [70] and out.c[73] == anc.DELETED_DID and out.c[100] == anc.checksum(out.c[73:100]))

    # appending and the HANC limit
    unit = embedder.Embedder([1, 2, 3, 4])
    for group in (1, 2, 3, 4):
        for index in range(3):
            unit.push(group, sample_set(40 + index))
    out, report = unit.process_line(hanc_line(fmt, 102))
    check("appended while 31 words fit: 8 packets in 268 words",
          report.data_positions == [8 + 31 * k for k in range(8)], str(report.data_positions))
    check("four samples left waiting", sum(len(unit.fifo[g]) for g in (1, 2, 3, 4)) == 4)

    # truncated packet at the HANC end
    truncated = anc.build_audio_packet(1, 3, sample_set(1), 10)
    line = hanc_line(fmt, 103, [(250, truncated)])
    original = list(line.c)
    unit = embedder.Embedder([1])
    out, report = unit.process_line(line)
    records = embedder.parse_stream(line.c, "c", fmt.sav_index, [1])
    check("truncated packet is neither replaced nor marked",
          records.slots == [] and records.truncated == 1 and out.c[250:] == original[250:])

    # DID parity and DC rules
    wrong_dc = list(anc.build_audio_packet(1, 3, sample_set(1), 10))
    wrong_dc[5] = anc.with_parity(0x19)
    wrong_parity = list(anc.build_audio_packet(1, 3, sample_set(1), 10))
    wrong_parity[3] ^= 0x100
    records = embedder.parse_stream(hanc_line(fmt, 104, [wrong_parity, (60, wrong_dc)]).c, "c", fmt.sav_index, [1])
    check("bad DID parity or unexpected DC is not replaceable", records.slots == [], str(records.slots))

    # record limit
    fmt720 = sdi.FORMATS["720p24"]
    many = [anc.mark_deleted(anc.build_audio_packet(1, 1, sample_set(1), 1)) for _ in range(17)]
    records = embedder.parse_stream(hanc_line(fmt720, 104, many).c, "c", fmt720.sav_index, [1])
    check("at most 15 records a stream", len(records.slots) == 15 and records.append == 8 + 17 * 31)

    # look-ahead cutoff in 1080p24
    fmt24 = sdi.FORMATS["1080p24"]
    late = anc.build_audio_packet(2, 1, sample_set(2), 1)
    line = hanc_line(fmt24, 104, [(770, late)])
    unit = embedder.Embedder([1, 2, 3, 4])
    for group in (1, 2, 3, 4):
        for index in range(3):
            unit.push(group, sample_set(index))
    out, report = unit.process_line(line)
    last = max(report.data_positions) + 31
    check("1080p24 appends stay below word 728 and keep the packet at 770",
          last <= 728 and out.c[770:801] == late, f"last word {last - 1}")

    # control packets
    old_control = [anc.build_control_packet(1, 0), anc.build_control_packet(2, 0)]
    unit = embedder.Embedder([1, 3], ctl_line=9)
    out, report = unit.process_line(hanc_line(fmt, 9, y_packets=old_control))
    check("control line: owned Y slot overwritten, second one appended",
          report.control_positions == [8, 44] and out.y[26:44] == old_control[1], str(report))
    out, report = unit.process_line(hanc_line(fmt, 10, y_packets=old_control))
    check("other lines: owned control packet marked deleted",
          report.control_deleted == [8] and out.y[11] == anc.DELETED_DID and out.y[26:44] == old_control[1])


def test_round_trip():
    for name in ("1080i59.94", "720p24", "1080p59.94"):
        round_trip(name)


def round_trip(name):
    section(f"round trip {name}")
    fmt = sdi.FORMATS[name]
    rng = random.Random(7)

    def content(number):
        c = [anc.build_audio_packet(1, 1, sample_set(number), 5), anc.build_audio_packet(2, 1, sample_set(number), 5)]
        if number % 2:
            c.append(anc.build_audio_packet(3, 1, sample_set(number), 5))
        y = [anc.build_control_packet(1, 0), anc.build_control_packet(2, 0)] if number == 9 else []
        return {"c": c, "y": y}

    lines = sdi.generate_lines(fmt, 12, first_number=4, content=content)
    unit = embedder.Embedder([1, 3], ctl_line=9)
    sent = {1: [], 3: []}
    outputs = []
    for line in lines:
        for group in (1, 3):
            for _ in range(rng.choice((1, 2))):
                samples = sample_set(rng.getrandbits(16))
                unit.push(group, samples, clock=rng.randint(0, 2199))
                sent[group].append(samples)
        out, _ = unit.process_line(line)
        outputs.append(out)

    # pass the output through rx_data packing and cut it into lines again
    cycles = [data for data, _, _ in sdi.rx_cycles(outputs, phase=1)]
    recovered = sdi.split_lines(cycles, fmt)
    check("packed output splits into the same lines",
          [(line.number, line.y, line.c) for line in recovered] == [(line.number, line.y, line.c) for line in outputs[:-1]])
    check("output lines pass the CRC check", sdi.check_crc(outputs[1:], previous=outputs[0]) == [])
    received = {1: [], 2: [], 3: []}
    statuses = set()
    dbns = {1: [], 3: []}
    for out in outputs:
        for _, decoded in embedder.deembed_line(out):
            statuses.add(decoded.status)
            received[decoded.fields["group"]].append(decoded.fields["samples"])
            if decoded.fields["group"] in dbns:
                dbns[decoded.fields["group"]].append(decoded.fields["dbn"])
    check("every de-embedded packet decodes clean", statuses == {"clean"}, str(statuses))
    expected = {group: sent[group][:len(received[group])] for group in (1, 3)}
    check("owned groups carry the pushed samples in order",
          received[1] == expected[1] and received[3] == expected[3] and len(received[1]) > 0)
    check("foreign group 2 passes unchanged", received[2] == [sample_set(line.number) for line in lines])
    check("every pushed sample was sent or still waits",
          all(len(received[group]) + len(unit.fifo[group]) == len(sent[group]) for group in (1, 3)))
    check("DBN counts from 1", dbns[1] == list(range(1, len(dbns[1]) + 1)))
    check("TRS words untouched", all(out.y[:6] == line.y[:6] and out.c[:6] == line.c[:6]
                                     and out.y[fmt.sav_index:fmt.sav_index + 4] == line.y[fmt.sav_index:fmt.sav_index + 4]
                                     for out, line in zip(outputs, lines)))
    packets_y = anc.find_packets(outputs[5].y, fmt.sav_index)
    check("control packets on line 9: group 1 new, group 2 kept, group 3 appended",
          outputs[5].number == 9 and [p.did for p in packets_y] == [0x1E3, 0x2E2, 0x2E1])


def test_delay_line():
    section("delay line")
    line = delay_line.DelayLine()
    line.ram = [delay_line.pack_word(video=0xABC, valid=1, format=2, locked=1)] * line.depth
    outputs = [line.clock(delay_line.pack_word(video=index, valid=1, format=1, pair=index))
               for index in range(1, 1001)]
    masked = [delay_line.unpack_word(word) for word in outputs[:line.depth]]
    check(f"first {line.depth} words masked after reset",
          all(w["valid"] == 0 and w["format"] == 0 and w["locked"] == 0 for w in masked))
    check("stale RAM video still visible while masked", masked[0]["video"] == 0xABC)
    check(f"latency {delay_line.DELAY_DEPTH} stages",
          all(delay_line.unpack_word(outputs[k])["video"] == k + 1 - line.depth for k in range(line.depth, 1000)))

    pipe = delay_line.PortPipe()
    latencies = set()
    for cycle in range(3000):
        if cycle == 1500:
            pipe.reset()
            since = cycle
        data, valid, _ = pipe.clock(cycle + 1, 1, 2)
        if valid:
            latencies.add(cycle + 1 - data)
        if cycle >= 1500 and cycle - since < delay_line.LATENCY:
            if valid:
                latencies.add("valid during fill")
    check("port to port 400 cycles, valid low for 400 cycles after reset", latencies == {400}, str(latencies))


def test_tdm():
    section("TDM8 framing")
    samples = [sample_set(k)[k % 4] & ~(1 << 27) for k in range(16)]
    cycles = tdm.transmit_frame(samples)
    check("512 cycles, bclk low in even cycles", len(cycles) == 512 and all(c[0] == k & 1 for k, c in enumerate(cycles)))
    check("fsync high for the first bit of slot 0 only",
          [k for k, c in enumerate(cycles) if c[1]] == [0, 1])
    check("first bit is audio MSB of channel 0 and 8",
          cycles[0][2] == ((samples[0] >> 23) & 1) | (((samples[8] >> 23) & 1) << 1))
    check("receive restores 16 samples with P = 0", tdm.receive_frame(cycles) == samples)


def main():
    parser = argparse.ArgumentParser(description="Reference model self-test")
    parser.add_argument("--corrupt", action="append", default=[], choices=["crc"],
                        help="flip one CRC bit of a generated line, to see the check fail")
    args = parser.parse_args()
    corrupt.update(args.corrupt)

    for test in (test_crc, test_trs, test_packing, test_packets, test_bch, test_placement,
                 test_round_trip, test_delay_line, test_tdm):
        try:
            test()
        except Exception as error:
            check(f"{test.__name__} ran", False, repr(error))
    if failures:
        print(f"MODEL FAIL ({len(failures)} failed)")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
