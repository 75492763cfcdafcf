# Embedder placement and de-embedder model

from collections import deque
from dataclasses import dataclass, field

import anc
import sdi

MAX_RECORDS = 15
CLOCK_LIMIT = 8191


@dataclass
class StreamRecords:
    slots: list
    append: int
    hanc_end: int
    packets: list
    truncated: int


def parse_stream(words, stream, sav_index, own_groups, enabled=True, locked=True,
                 cutoff=sdi.HANC_CUTOFF):
    # Find the line's packets and its replaceable slots as the parser reports them.
    hanc_end = min(sav_index, cutoff)
    packets = anc.find_packets(words, sav_index)
    if stream == "c":
        owned = {anc.DATA_DID[group] for group in own_groups}
        expected_dc = anc.DATA_DC
    else:
        owned = {anc.CONTROL_DID[group] for group in own_groups}
        expected_dc = anc.CONTROL_DC
    owned.add(anc.DELETED_DID)

    slots = []
    append = sdi.HANC_START
    for packet in packets:
        if packet.start >= hanc_end:
            break
        append = max(append, packet.end)
        if not (enabled and locked) or len(slots) >= MAX_RECORDS:
            continue
        if packet.truncated or packet.start < sdi.HANC_START or packet.end > hanc_end:
            continue
        if not anc.parity_ok(packet.did) or packet.did not in owned:
            continue
        if packet.dc != expected_dc:
            continue
        slots.append(packet.start)
    truncated = sum(1 for packet in packets if packet.truncated)
    return StreamRecords(slots, append, hanc_end, packets, truncated)


def capacity(records, length):
    return len(records.slots) + max(0, (records.hanc_end - records.append) // length)


def place(words, records, packets, length):
    # Overwrite replaceable slots in order, append the rest while they fit and mark
    # the unused slots deleted. Return the positions used and the slots deleted.
    positions = []
    append = records.append
    for index, packet in enumerate(packets):
        if index < len(records.slots):
            at = records.slots[index]
        elif records.hanc_end - append >= length:
            at = append
            append += length
        else:
            break
        words[at:at + length] = packet
        positions.append(at)
    deleted = records.slots[len(positions):]
    for at in deleted:
        words[at:at + length] = anc.mark_deleted(words[at:at + length])
    return positions, deleted


def clock_phase(head_time, eav_time, rate_3g):
    cycles = (head_time - eav_time) & 0xFFFF
    return min(CLOCK_LIMIT, cycles if rate_3g else 2 * cycles)


def next_dbn(dbn):
    return dbn % 255 + 1


@dataclass
class Sample:
    samples: list
    clock: int
    line: int


@dataclass
class LineReport:
    data_positions: list = field(default_factory=list)
    data_deleted: list = field(default_factory=list)
    control_positions: list = field(default_factory=list)
    control_deleted: list = field(default_factory=list)
    sent: list = field(default_factory=list)
    truncated: int = 0


class Embedder:
    def __init__(self, own_groups, ctl_line=9, enabled=True):
        self.own_groups = sorted(own_groups)
        self.ctl_line = ctl_line
        self.enabled = enabled
        self.fifo = {group: deque() for group in range(1, 5)}
        self.dbn = {group: 0 for group in range(1, 5)}
        self.frame = 0
        self.line_index = 0
        self.previous = None

    def push(self, group, samples, clock=0, line=None):
        self.fifo[group].append(Sample(list(samples), clock, self.line_index if line is None else line))

    def schedule(self, room):
        # Interleave groups in group order, at most three samples each a line.
        order = []
        for turn in range(3):
            for group in self.own_groups:
                if len(self.fifo[group]) > turn:
                    order.append(group)
        return order[:room]

    def build_data(self, groups):
        packets = []
        for group in groups:
            entry = self.fifo[group].popleft()
            self.dbn[group] = next_dbn(self.dbn[group])
            mpf = int(self.line_index > entry.line + 1)
            clock = min(CLOCK_LIMIT, entry.clock)
            packets.append(anc.build_audio_packet(group, self.dbn[group], entry.samples, clock, mpf))
        return packets

    def process_line(self, line, locked=True):
        out = line.copy()
        report = LineReport()
        sav = line.fmt.sav_index
        if locked:
            records_c = parse_stream(out.c, "c", sav, self.own_groups, self.enabled, locked)
            records_y = parse_stream(out.y, "y", sav, self.own_groups, self.enabled, locked)
            report.truncated = records_c.truncated + records_y.truncated

            # data packets in C
            groups = []
            if self.enabled:
                groups = self.schedule(capacity(records_c, anc.DATA_LENGTH))
            packets = self.build_data(groups)
            report.data_positions, report.data_deleted = place(out.c, records_c, packets, anc.DATA_LENGTH)
            report.sent = groups

            # control packets in Y
            control = []
            if self.enabled and line.number == self.ctl_line:
                control = [anc.build_control_packet(group, self.frame) for group in self.own_groups]
                self.frame = (self.frame + 1) & 0xFF
            report.control_positions, report.control_deleted = place(
                out.y, records_y, control, anc.CONTROL_LENGTH)

            if self.previous is not None:
                regenerate_crc(self.previous, out)
        self.previous = out
        self.line_index += 1
        return out, report


def regenerate_crc(previous, line, start=None):
    first = sdi.crc_first_word(line.fmt, start)
    for name in ("y", "c"):
        crc = sdi.line_crc(previous.stream(name), line.stream(name), first)
        line.stream(name)[6:8] = sdi.crc_words(crc)


def deembed_line(line):
    # Decode every C-stream audio data packet of any group, in word order.
    results = []
    for packet in anc.find_packets(line.c, line.fmt.sav_index):
        if anc.group_of(packet.did, anc.DATA_DID) is None or packet.truncated:
            continue
        results.append((packet.start, anc.decode_audio_packet(packet.words[:anc.DATA_LENGTH])))
    return results
