#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import defaultdict
from pathlib import Path
from typing import NamedTuple

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flow_counter_model import (
    ADDR_STATUS_REQUEST,
    BYTE_ONES,
    BYTE_OVERFLOW,
    CLEAR_BYTES,
    CLEAR_PACKETS,
    COUNT_MAX,
    DEFAULT_BANKS,
    FINDER_SWEEPER,
    IDLE_TIMEOUT,
    MIN_SWEEP_PERIOD,
    PACKET_ONES,
    PACKET_OVERFLOW,
    QUEUE_DEPTH,
    SEQUENCE_LIMIT,
    SOURCE_EVICTION,
    SOURCE_TIMEOUT,
    STATUS,
    TYPE_CONFIG,
    TYPE_READ_CLEAR,
    TYPE_RESERVED,
    TYPE_UPDATE,
    UNCORRECTABLE,
    Entry,
    HostTotals,
    Word,
    check_banks,
    decode_config,
    flow_limit,
    flows_in_row,
    format_error,
    locate,
    read_clear_entry,
    records_needed_by_update,
    source_of,
    uncorrectable_read_clear,
    uncorrectable_update,
    update_entry,
)

# TIMING
CORE_PERIOD_PS = 888.9
DMA_PERIOD_PS = 2000
CLEAR_CYCLES = 130
# A match word reads its row up to three core cycles after the bench drives
# it, so an injection this soon after the word can still reach its read. Any
# such word rewrites the row, so applying the injection early is safe.
INJECT_LEAD_PS = 4 * 1333.3
# Two synchronizer flops and the registered tvalid let a transfer complete
# on up to three clk_dma edges after rst_dma_n falls. One more period
# covers the phase of the assertion.
DMA_RESET_EDGES = 4

# SLACK
# FIFO depth 8 plus the words the arbiter can still write in the three core
# cycles before core_reset rises.
STALE_WORDS_MAX = 11
# Drop counts may be taken a few stages away from the status snapshot, so a
# report can include or miss this many match words on either side.
COUNT_SKEW_OPS = 6
# Words driven in the first three core cycles after rst_core_n falls can be
# taken before the synchronizer closes the port, and are lost without a
# count. So can words near the end of the table clear, which are either
# counted or taken. The first window is timed at the slow core clock and the
# second at the fast one, so that both hold at either rate.
RESET_EDGE_PS = 4 * 1333.3
CLEAR_END_PS = (CLEAR_CYCLES - 1) * CORE_PERIOD_PS
# While both domains are in reset the blocked-word count is held at zero. The
# hold ends when the core side sees the clear request fall, up to three
# clk_dma and three slow core cycles after the overlap, plus margin. A DMA
# reset shorter than the clear handshake holds it longer: the request rises
# up to two core and three clk_dma edges after the overlap began, the
# acknowledge three core edges later, and the request falls three clk_dma
# edges after that, and the core side sees it two core edges on.
OVERLAP_SLACK_PS = 5 * DMA_PERIOD_PS + 4 * 1333.3
HANDSHAKE_PS = 7 * DMA_PERIOD_PS + 7 * 1333.3
# A sweeper record can wait about ten passes behind a full timeout queue.
REPORT_PASSES = 12
SLOW_PERIOD_PS = 1333.3
STATE_LIMIT = 4096
OPERATION_NAMES = {TYPE_UPDATE: "update", TYPE_READ_CLEAR: "read-and-clear"}
MESSAGES_SHOWN = 10

CHECKS = (
    "parse",
    "ports",
    "sequence",
    "header",
    "format",
    "flows",
    "eviction",
    "timeouts",
    "errors",
    "conservation",
)


# TRACE LINES
HEX16 = re.compile(r"[0-9a-fA-F]{16}")
DECIMAL = re.compile(r"[0-9]+")


class MatchLine(NamedTuple):
    time: int
    match_type: int
    data: int
    line: int


class OutLine(NamedTuple):
    time: int
    word: Word
    line: int


class ResetLine(NamedTuple):
    time: int
    domain: str
    asserted: bool
    line: int


class InjectLine(NamedTuple):
    time: int
    row: int
    mask: int
    line: int


# A preload sets counts through the macro with a codeword, in every bank's entry of
# the row, so it is no error. Its delta covers entry bits 51:0, the two counts.
class PreloadLine(NamedTuple):
    time: int
    row: int
    bytes: int
    packets: int
    line: int


COUNT_BITS = (1 << 52) - 1


def parse_hex16(text):
    if not HEX16.fullmatch(text):
        raise ValueError(f"'{text}' is not 16 hex digits")
    return int(text, 16)


def parse_time(text):
    if not DECIMAL.fullmatch(text):
        raise ValueError(f"'{text}' is not a time in ps")
    return int(text)


def parse_number(text):
    if not DECIMAL.fullmatch(text):
        raise ValueError(f"'{text}' is not a decimal number")
    return int(text)


def parse_line(fields, number):
    tag = fields[1] if len(fields) > 1 else ""
    if tag in ("IN", "DROP") and len(fields) == 5:
        match_type = parse_number(fields[3])
        if match_type not in range(4):
            raise ValueError(f"match type {match_type}")
        return tag, MatchLine(parse_time(fields[2]), match_type, parse_hex16(fields[4]), number)
    if tag == "OUT" and len(fields) == 4:
        word = Word.unpack(parse_hex16(fields[3]))
        return tag, OutLine(parse_time(fields[2]), word, number)
    if tag == "RESET" and len(fields) == 5:
        if fields[3] not in ("core", "dma") or fields[4] not in ("0", "1"):
            raise ValueError("reset needs core|dma and 0|1")
        return tag, ResetLine(parse_time(fields[2]), fields[3], fields[4] == "1", number)
    if tag == "INJECT" and len(fields) == 5:
        row = parse_number(fields[3])
        if row not in range(128):
            raise ValueError(f"row {row}")
        return tag, InjectLine(parse_time(fields[2]), row, parse_hex16(fields[4]), number)
    if tag == "PRELOAD" and len(fields) == 5:
        row = parse_number(fields[3])
        if row not in range(128):
            raise ValueError(f"row {row}")
        delta = parse_hex16(fields[4])
        if delta & ~COUNT_BITS:
            raise ValueError(f"preload {delta:016x} sets bits beyond the counts")
        return tag, PreloadLine(parse_time(fields[2]), row, delta & BYTE_ONES, delta >> 32, number)
    if tag == "END" and len(fields) == 3:
        return tag, parse_time(fields[2])
    raise ValueError("unknown TRACE line")


# EPOCHS
# An epoch runs from one core reset to the next and owns at most one run of
# sequence numbers.
class Epoch:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.events = []
        self.stage_history = [(start, 0)]
        self.age_history = [(start, 0)]
        self.touched = defaultdict(list)
        self.updates = defaultdict(list)
        self.injections = defaultdict(list)
        self.words = []
        self.hold_until = None
        self.clear_end = math.inf

    def age_limits_between(self, start, end):
        times = [time for time, _ in self.age_history]
        first = max(bisect.bisect_right(times, start) - 1, 0)
        last = bisect.bisect_right(times, end)
        return [value for _, value in self.age_history[first:last]]


class Trace:
    def __init__(self, text, banks=DEFAULT_BANKS):
        check_banks(banks)
        self.banks = banks
        self.failures = {name: [] for name in CHECKS}
        self.lines = defaultdict(list)
        self.end_time = None
        self._parse(text)
        self._build_epochs()

    def fail(self, check, message):
        self.failures[check].append(message)

    def _parse(self, text):
        self.ordered = []
        last_time = 0
        for number, raw in enumerate(text.splitlines(), start=1):
            fields = raw.split()
            if not fields or fields[0] != "TRACE":
                continue
            try:
                tag, item = parse_line(fields, number)
            except ValueError as error:
                self.fail("parse", f"line {number}: {error}: {raw.strip()}")
                continue
            if self.end_time is not None:
                self.fail("parse", f"line {number}: TRACE line after TRACE END")
                continue
            time = item if tag == "END" else item.time
            if time < last_time:
                self.fail("parse", f"line {number}: time {time} ps is earlier than {last_time} ps")
            last_time = max(last_time, time)
            if tag == "END":
                self.end_time = item
                continue
            self.lines[tag].append(item)
            self.ordered.append((tag, item))
        if self.end_time is None:
            self.fail("parse", "no TRACE END line")
        if not self.lines["IN"]:
            self.fail("parse", "no TRACE IN line, so nothing was checked")

    def _build_epochs(self):
        self.epochs = [Epoch(0, 0)]
        self.core_resets = []
        self.dma_resets = []
        core_low = None
        dma_low = None
        output_seen = False
        for tag, item in self.ordered:
            epoch = self.epochs[-1]
            output_seen = output_seen or tag == "OUT"
            if tag == "RESET" and item.domain == "core":
                if item.asserted and core_low is None:
                    core_low = item.time
                    if epoch.index > 0 or epoch.events or output_seen:
                        self.epochs.append(Epoch(len(self.epochs), item.time))
                    else:
                        self.epochs[0] = Epoch(0, item.time)
                elif not item.asserted and core_low is not None:
                    self.core_resets.append((core_low, item.time))
                    core_low = None
            elif tag == "RESET":
                if item.asserted and dma_low is None:
                    dma_low = item.time
                elif not item.asserted and dma_low is not None:
                    self.dma_resets.append((dma_low, item.time))
                    dma_low = None
            elif tag == "IN":
                self._add_match(epoch, item)
            elif tag in ("DROP", "INJECT", "PRELOAD"):
                epoch.events.append((tag, item))
                if tag == "INJECT":
                    epoch.injections[item.row].append(item.time)
        if core_low is not None:
            self.core_resets.append((core_low, None))
        if dma_low is not None:
            self.dma_resets.append((dma_low, None))
        self._count_windows()

    def _count_windows(self):
        for core_start, core_end in self.core_resets:
            epoch = self.epoch_at(core_start)
            if core_end is not None:
                epoch.clear_end = core_end + CLEAR_END_PS
            for dma_start, dma_end in self.dma_resets:
                start = max(core_start, dma_start)
                ends = [end for end in (core_end, dma_end) if end is not None]
                end = min(ends) if ends else math.inf
                if start >= end:
                    continue
                hold = max(end + OVERLAP_SLACK_PS, start + HANDSHAKE_PS)
                epoch.hold_until = hold if epoch.hold_until is None else max(epoch.hold_until, hold)

    def _add_match(self, epoch, item):
        epoch.events.append(("IN", item))
        flow = item.data & 0x3FF
        if item.match_type == TYPE_CONFIG:
            address, value = decode_config(item.data)
            if address == 0:
                epoch.stage_history.append((item.time, value & 0x3F))
            elif address == 2:
                epoch.age_history.append((item.time, value & 7))
        elif item.match_type in (TYPE_UPDATE, TYPE_READ_CLEAR):
            if locate(flow, self.banks) is None:
                return
            epoch.touched[flow].append(item.time)
            if item.match_type == TYPE_UPDATE:
                epoch.updates[flow].append(item.time)

    def epoch_at(self, time):
        starts = [epoch.start for epoch in self.epochs]
        return self.epochs[max(bisect.bisect_right(starts, time) - 1, 0)]

    # CHECKS
    def run(self):
        self.check_ports()
        self.check_sequence()
        self.check_header()
        self.check_format()
        self.check_flows()
        for epoch in self.epochs:
            Replay(self, epoch, epoch.words).run()
        self.check_timeouts()
        self.check_errors()
        self.check_conservation()
        return self

    def check_ports(self):
        for start, end in self.core_resets:
            for item in self.lines["IN"]:
                if item.time >= start and (end is None or item.time <= end):
                    self.fail("ports", f"{item.time} ps: match word taken during core reset")
                elif end is not None and end < item.time < end + CLEAR_CYCLES * CORE_PERIOD_PS:
                    self.fail("ports", f"{item.time} ps: match word taken during the table clear")
        for start, end in self.dma_resets:
            quiet = start + DMA_RESET_EDGES * DMA_PERIOD_PS
            for item in self.lines["OUT"]:
                if item.time > quiet and (end is None or item.time <= end):
                    self.fail("ports", f"{item.time} ps: stream word accepted during DMA reset")

    def check_sequence(self):
        runs = []
        previous = None
        for item in self.lines["OUT"]:
            sequence = item.word.sequence
            started = sum(epoch.start < item.time for epoch in self.epochs)
            if previous is None:
                if sequence != 0:
                    self.fail("sequence", f"{item.time} ps: first word has sequence {sequence}")
                runs.append([])
            elif sequence == (previous + 1) % SEQUENCE_LIMIT:
                pass
            elif sequence == 0 and started > len(runs):
                runs.append([])
            else:
                self.fail("sequence", f"{item.time} ps: sequence {sequence} follows {previous}")
            previous = sequence
            runs[-1].append(item)

        self.assign_runs(runs)
        for epoch in self.epochs[:-1]:
            following = self.epochs[epoch.index + 1].start
            stale = [item for item in epoch.words if item.time > following]
            if len(stale) > STALE_WORDS_MAX:
                self.fail("sequence", f"{stale[-1].time} ps: {len(stale)} words of an earlier sequence after a core reset")

    def assign_runs(self, runs):
        # Each sequence run belongs to one epoch, in order, but an epoch can
        # lose all its words when a core reset clears the queues behind a
        # full FIFO. A run goes to the earliest epoch whose replay accepts it,
        # and the last run prefers the last epoch.
        floor = 0
        for number, run in enumerate(runs):
            ceiling = len(self.epochs) - (len(runs) - number - 1)
            candidates = [epoch for epoch in self.epochs[floor:ceiling] if epoch.start < run[0].time]
            if not candidates:
                candidates = [self.epochs[min(floor, len(self.epochs) - 1)]]
            if number == len(runs) - 1 and candidates[-1] is self.epochs[-1]:
                candidates.insert(0, candidates.pop())
            choice = candidates[0]
            if len(candidates) > 1:
                fitting = [epoch for epoch in candidates if Replay(self, epoch, run).fits()]
                choice = fitting[0] if fitting else candidates[-1]
            choice.words = run
            floor = choice.index + 1

    def check_header(self):
        for epoch in self.epochs:
            pointer = 0
            history = epoch.stage_history
            for item in epoch.words:
                word = item.word
                if word.source not in (SOURCE_EVICTION, SOURCE_TIMEOUT):
                    self.fail("header", f"{item.time} ps: source {word.source}")
                index = pointer
                while index < len(history):
                    time, value = history[index]
                    if time >= item.time:
                        index = len(history)
                    elif value == word.stage_id:
                        break
                    else:
                        index += 1
                if index == len(history):
                    self.fail("header", f"{item.time} ps: stage_id {word.stage_id} was not in force since the previous word")
                else:
                    pointer = index

    def check_format(self):
        for item in self.lines["OUT"]:
            record = item.word.record
            problem = format_error(record)
            if problem:
                self.fail("format", f"{item.time} ps: {problem} ({record.describe()})")
            elif item.word.source != source_of(record):
                self.fail("format", f"{item.time} ps: {record.describe()} came from source {item.word.source}")

    def check_flows(self):
        limit = flow_limit(self.banks)
        for epoch in self.epochs:
            for item in epoch.words:
                record = item.word.record
                if record.kind == STATUS:
                    continue
                if record.flow >= limit:
                    self.fail("flows", f"{item.time} ps: {record.describe()} for a flow beyond {limit - 1}")
                elif record.kind in (BYTE_OVERFLOW, PACKET_OVERFLOW, CLEAR_BYTES, CLEAR_PACKETS):
                    times = epoch.touched.get(record.flow, [])
                    if not times or times[0] >= item.time:
                        self.fail("flows", f"{item.time} ps: {record.describe()} for a flow never touched")

    def check_timeouts(self):
        for epoch in self.epochs:
            counts = defaultdict(int)
            for item in epoch.words:
                record = item.word.record
                if record.kind != IDLE_TIMEOUT or format_error(record):
                    continue
                flow = record.flow
                age = record.payload
                updates = [time for time in epoch.updates.get(flow, []) if time < item.time]
                counts[flow] += 1
                where = f"{item.time} ps: timeout of flow {flow} age {age}"
                if not updates:
                    self.fail("timeouts", f"{where}: flow never updated")
                    continue
                if counts[flow] > len(updates):
                    self.fail("timeouts", f"{where}: more timeouts than updates")
                limits = epoch.age_limits_between(updates[0], item.time)
                if not any(1 <= limit <= age for limit in limits):
                    self.fail("timeouts", f"{where}: AGE_LIMIT was {sorted(set(limits))}")
                # A visit late in a slow pass and one early in the next can be
                # little more than a period less the pass length apart.
                earliest = updates[0] + max(age - 2, 0) * MIN_SWEEP_PERIOD * CORE_PERIOD_PS
                if item.time < earliest:
                    self.fail("timeouts", f"{where}: too soon after the first update at {updates[0]} ps")

    def check_errors(self):
        for epoch in self.epochs:
            counts = defaultdict(int)
            for item in epoch.words:
                record = item.word.record
                if record.kind != UNCORRECTABLE:
                    continue
                place = locate(record.flow, self.banks)
                if place is None:
                    continue
                injected = [time for time in epoch.injections.get(place[1], []) if time < item.time]
                counts[record.flow] += 1
                if not injected:
                    self.fail("errors", f"{item.time} ps: {record.describe()} for row {place[1]}, which was not injected")
                elif counts[record.flow] > len(injected):
                    self.fail("errors", f"{item.time} ps: {record.describe()} is more than one per injection")
            self.check_errors_reported(epoch)

    def check_errors_reported(self, epoch):
        # Only two-bit injections must be reported, since three or more bits
        # can be miscorrected as one.
        following = self.epochs[epoch.index + 1].start if epoch.index + 1 < len(self.epochs) else None
        horizon = following or self.end_time or (self.ordered[-1][1].time if self.ordered else 0)
        periods = [MIN_SWEEP_PERIOD]
        for tag, item in epoch.events:
            if tag == "IN" and item.match_type == TYPE_CONFIG:
                address, value = decode_config(item.data)
                if address == 1:
                    periods.append(value & 0xFFFF)
        patience = REPORT_PASSES * max(periods) * SLOW_PERIOD_PS
        found = defaultdict(list)
        for item in epoch.words:
            if item.word.record.kind == UNCORRECTABLE:
                found[item.word.record.flow].append(item.time)
        for tag, item in epoch.events:
            if tag != "INJECT" or bin(item.mask).count("1") != 2:
                continue
            deadline = item.time + patience
            if following is not None or horizon < deadline:
                continue
            start = item.time - INJECT_LEAD_PS
            for flow in flows_in_row(item.row, self.banks):
                reported = any(start < time <= deadline for time in found[flow])
                rewritten = any(start < time <= deadline for time in epoch.touched.get(flow, []))
                if not reported and not rewritten:
                    self.fail("errors", f"{item.time} ps: two-bit injection in row {item.row} not reported for flow {flow} within {REPORT_PASSES} passes")

    def check_conservation(self):
        if self.end_time is None:
            self.fail("conservation", "no TRACE END, so totals were not compared")
            return
        host = HostTotals()
        for item in self.lines["OUT"]:
            host.add(item.word.record)
        sent_bytes = defaultdict(int)
        sent_packets = defaultdict(int)
        last_bytes = defaultdict(int)
        last_packets = defaultdict(int)
        last = self.epochs[-1]
        for epoch in self.epochs:
            for tag, item in epoch.events:
                if tag == "PRELOAD":
                    for flow in flows_in_row(item.row, self.banks):
                        sent_bytes[flow] += item.bytes
                        sent_packets[flow] += item.packets
                        if epoch is last:
                            last_bytes[flow] += item.bytes
                            last_packets[flow] += item.packets
                    continue
                if tag != "IN" or item.match_type != TYPE_UPDATE:
                    continue
                flow = item.data & 0x3FF
                if locate(flow, self.banks) is None:
                    continue
                length = (item.data >> 10) & 0x3FFF
                sent_bytes[flow] += length
                sent_packets[flow] += 1
                if epoch is last:
                    last_bytes[flow] += length
                    last_packets[flow] += 1
        self.flows_checked = set(sent_packets) | set(host.bytes) | set(host.packets)
        for flow in sorted(self.flows_checked):
            lossy = flow in host.saturated or flow in host.errors
            for name, total, high, low in (
                ("bytes", host.bytes[flow], sent_bytes[flow], last_bytes[flow]),
                ("packets", host.packets[flow], sent_packets[flow], last_packets[flow]),
            ):
                if total > high or (not lossy and total < low):
                    since = "" if low == high else f", {low} since the last core reset"
                    self.fail("conservation", f"flow {flow}: host {name} {total}, bench sent {high}{since}")

    def summary(self, name):
        failed = [check for check in CHECKS if self.failures[check]]
        lines = []
        for check in failed:
            messages = self.failures[check]
            for message in messages[:MESSAGES_SHOWN]:
                lines.append(f"FAIL {check}: {message}")
            if len(messages) > MESSAGES_SHOWN:
                lines.append(f"FAIL {check}: {len(messages) - MESSAGES_SHOWN} more")
        counts = (
            f"{len(self.lines['IN'])} match words, {len(self.lines['DROP'])} dropped, "
            f"{len(self.lines['OUT'])} stream words, {len(self.core_resets)} core resets, "
            f"{len(self.dma_resets)} DMA resets, {len(getattr(self, 'flows_checked', ()))} flows"
        )
        verdict = "FAIL" if failed else "PASS"
        lines.append(f"check_trace: {name}: {counts}: {verdict}")
        lines.append(f"{len(CHECKS) - len(failed)} passed, {len(failed)} failed")
        return "\n".join(lines), not failed


# EVICTION REPLAY
# A slot holds what the model knows of one entry: the counts, whether an
# update made it valid since it was last cleared, the bits injected since
# its last write and the sweeper error records already used for it.
class Slot(NamedTuple):
    bytes: int = 0
    packets: int = 0
    saturate: int = 0
    live: int = 0
    flipped: int = 0
    sweeper_used: int = 0

    def entry(self):
        return Entry(self.bytes, self.packets, 0, self.live, self.saturate)


EMPTY_SLOT = Slot()

# COUNTER PAIRS, LOW AND HIGH BOUND
DROPPED = 0
RESERVED = 2
OUT_OF_RANGE = 4
REFUSED = 6


class ReplayState:
    __slots__ = ("position", "slots", "counters", "first_config", "digest")

    def __init__(self, counters):
        self.position = 0
        self.slots = {}
        self.counters = list(counters)
        self.first_config = True
        self.digest = 0

    def copy(self):
        other = ReplayState(self.counters)
        other.position = self.position
        other.slots = dict(self.slots)
        other.first_config = self.first_config
        other.digest = self.digest
        return other

    def slot(self, flow):
        return self.slots.get(flow, EMPTY_SLOT)

    def set(self, flow, slot):
        old = self.slots.get(flow)
        if old is not None:
            self.digest ^= hash((flow, old))
        self.slots[flow] = slot
        self.digest ^= hash((flow, slot))

    def key(self):
        return (self.position, self.digest, tuple(self.counters), self.first_config)


class Replay:
    def __init__(self, trace, epoch, words):
        self.trace = trace
        self.epoch = epoch
        self.final = epoch is trace.epochs[-1]
        self.trial = False
        self.passed = True
        self.banks = trace.banks
        self.records = [item for item in words if item.word.source == SOURCE_EVICTION]
        self.out_times = [item.time for item in self.records]
        self.sweeper_errors = defaultdict(int)
        for item in words:
            record = item.word.record
            if record.kind == UNCORRECTABLE and record.payload == FINDER_SWEEPER:
                self.sweeper_errors[record.flow] += 1
        self.last_update = {}
        order = {id(event): index for index, event in enumerate(epoch.events)}
        self.events = sorted(epoch.events, key=lambda event: (self.event_time(event), order[id(event)]))
        self._windows()

    def injected_soon(self, item, flow):
        row = locate(flow, self.banks)[1]
        return any(item.time <= time <= item.time + INJECT_LEAD_PS for time in self.epoch.injections.get(row, []))

    @staticmethod
    def event_time(event):
        tag, item = event
        return item.time - INJECT_LEAD_PS if tag == "INJECT" else item.time

    def _windows(self):
        matches = [item for tag, item in self.epoch.events if tag == "IN"]
        self.match_index = {item.line: index for index, item in enumerate(matches)}
        reserved = [0]
        out_of_range = [0]
        clears = [0]
        for item in matches:
            flow = item.data & 0x3FF
            ranged = item.match_type in (TYPE_UPDATE, TYPE_READ_CLEAR)
            missing = ranged and locate(flow, self.banks) is None
            reserved.append(reserved[-1] + (item.match_type == TYPE_RESERVED))
            out_of_range.append(out_of_range[-1] + missing)
            clears.append(clears[-1] + (item.match_type == TYPE_READ_CLEAR and not missing))
        self.prefix = {RESERVED: reserved, OUT_OF_RANGE: out_of_range, REFUSED: clears}

    def skew(self, counter, index):
        prefix = self.prefix[counter]
        count = len(prefix) - 1
        before = prefix[index] - prefix[max(index - COUNT_SKEW_OPS, 0)]
        after = prefix[min(index + 1 + COUNT_SKEW_OPS, count)] - prefix[index + 1]
        return before, after

    def lost(self, state):
        return not self.final and state.position >= len(self.records)

    def in_flight(self, state, time):
        return state.position - bisect.bisect_right(self.out_times, time)

    def consume(self, state, expected):
        position = state.position
        for matcher in expected:
            if position >= len(self.records):
                if self.final:
                    return None
                return len(self.records)
            if not matcher(self.records[position].word.record):
                return None
            position += 1
        return position

    def fail(self, message):
        if not self.trial:
            self.trace.fail("eviction", message)
        self.passed = False

    def fits(self):
        self.trial = True
        self.run()
        return self.passed

    def run(self):
        # A core reset clears every drop count, so each epoch starts from zero.
        # A word dropped before a reset overlap ends may have been wiped by
        # the hold, and a word at either end of the closed port may have
        # been taken, so these raise only the upper bound.
        states = [ReplayState([0] * 8)]
        hold_until = self.epoch.hold_until
        for tag, item in self.events:
            if tag == "DROP":
                held = hold_until is not None and item.time <= hold_until
                early = item.time <= self.epoch.start + RESET_EDGE_PS
                uncertain = early or item.time >= self.epoch.clear_end
                for state in states:
                    if held:
                        state.counters[DROPPED] = 0
                    elif not uncertain:
                        state.counters[DROPPED] += 1
                    state.counters[DROPPED + 1] += 1
                continue
            if tag == "INJECT":
                self.inject(states, item)
                continue
            if tag == "PRELOAD":
                self.preload(states, item)
                continue
            following = self.step(states, item)
            if not following:
                self.report_dead(max(states, key=lambda state: state.position), item)
                return
            if len(following) > 1:
                unique = {}
                for state in following:
                    unique.setdefault(state.key(), state)
                following = list(unique.values())
            if len(following) > STATE_LIMIT:
                self.fail(f"{item.time} ps: more than {STATE_LIMIT} readings of the record stream remain")
                following = following[:STATE_LIMIT]
            states = following
        if not any(state.position == len(self.records) for state in states):
            state = max(states, key=lambda candidate: candidate.position)
            extra = self.records[state.position]
            self.fail(f"{extra.time} ps: {extra.word.record.describe()} matches no match word ({len(self.records) - state.position} left)")

    def report_dead(self, state, item):
        flow = item.data & 0x3FF
        entry = state.slot(flow)
        if state.position < len(self.records):
            actual = self.records[state.position]
            found = f"next eviction record is {actual.word.record.describe()} at {actual.time} ps"
        else:
            found = "no eviction record is left"
        if item.match_type == TYPE_CONFIG:
            operation = f"configuration write {item.data:016x}"
        else:
            operation = f"{OPERATION_NAMES[item.match_type]} of flow {flow} "
            operation += f"(model holds {entry.bytes} bytes, {entry.packets} packets, saturate {entry.saturate})"
        self.fail(f"{item.time} ps: {operation} has no allowed outcome, {found}")

    def preload(self, states, item):
        for flow in flows_in_row(item.row, self.banks):
            for state in states:
                slot = state.slot(flow)
                if slot.bytes & item.bytes or slot.packets & item.packets:
                    self.fail(f"{item.time} ps: preload of row {item.row} over the counts of flow {flow}")
                state.set(flow, slot._replace(bytes=slot.bytes | item.bytes, packets=slot.packets | item.packets))

    def inject(self, states, item):
        bits = bin(item.mask).count("1")
        for flow in flows_in_row(item.row, self.banks):
            for state in states:
                slot = state.slot(flow)
                state.set(flow, slot._replace(flipped=slot.flipped + bits))

    def step(self, states, item):
        if item.match_type == TYPE_RESERVED:
            for state in states:
                state.counters[RESERVED] += 1
                state.counters[RESERVED + 1] += 1
            return states
        if item.match_type == TYPE_CONFIG:
            return [new for state in states for new in self.config(state, item)]
        flow = item.data & 0x3FF
        if locate(flow, self.banks) is None:
            for state in states:
                state.counters[OUT_OF_RANGE] += 1
                state.counters[OUT_OF_RANGE + 1] += 1
            return states
        following = [new for state in states for new in self.entry_op(state, item, flow)]
        if item.match_type == TYPE_UPDATE:
            self.last_update[flow] = item.time
        return following

    # OUTCOMES
    def branch(self, state, outcomes):
        for index, outcome in enumerate(outcomes):
            new = state if index == len(outcomes) - 1 else state.copy()
            yield new, outcome

    def entry_op(self, state, item, flow):
        slot = state.slot(flow)
        starts = [slot]
        corrupt = slot.flipped >= 2
        if corrupt and slot.sweeper_used < self.sweeper_errors[flow] and not self.lost(state):
            starts.append(EMPTY_SLOT._replace(sweeper_used=slot.sweeper_used + 1))
        outcomes = []
        for start in starts:
            if item.match_type == TYPE_UPDATE:
                options = self.update_options(item, flow, start)
            else:
                options = self.clear_options(item, flow, start)
            for credits, new_slot, expected, refused in options:
                position = self.take(state, item, credits, expected)
                if position is not None:
                    # A refused read-and-clear may not write the row, and a
                    # word just before an injection may write it first.
                    kept = start.flipped if refused or self.injected_soon(item, flow) else 0
                    new_slot = new_slot._replace(flipped=kept, sweeper_used=start.sweeper_used)
                    outcomes.append((position, new_slot, refused))
        for new, (position, new_slot, refused) in self.branch(state, outcomes):
            new.position = position
            new.set(flow, new_slot)
            if refused:
                new.counters[REFUSED] += 1
                new.counters[REFUSED + 1] += 1
            yield new

    def update_options(self, item, flow, slot):
        length = (item.data >> 10) & 0x3FFF
        entry = slot.entry()
        need = records_needed_by_update(entry, length)
        options = []
        for credits in range(need, -1, -1):
            new, records = update_entry(entry, length, flow, credits)
            new_slot = slot._replace(bytes=new.bytes, packets=new.packets, saturate=new.saturate, live=1)
            options.append((credits if credits < need else None, new_slot, exact(records), False))
        if slot.flipped >= 2:
            for credits in (1, 0):
                new, records = uncorrectable_update(length, flow, credits)
                new_slot = Slot(new.bytes, new.packets, new.saturate, 1)
                options.append((credits if credits < 1 else None, new_slot, exact(records), False))
        return options

    def clear_options(self, item, flow, slot):
        entry = slot.entry()
        options = []
        new, records, _ = read_clear_entry(entry, flow, 2)
        packets = self.packets_matcher(flow, slot, item.time)
        expected = exact(records[:1]) + [packets]
        options.append((None, slot._replace(bytes=0, packets=0, saturate=0), expected, False))
        options.append((1, slot, [], True))
        if slot.flipped >= 2:
            for credits in (1, 0):
                new, records = uncorrectable_read_clear(flow, credits)
                new_slot = Slot(0, 0, new.saturate, 0)
                options.append((credits if credits < 1 else None, new_slot, exact(records), False))
        return options

    def take(self, state, item, credits, expected):
        # Outcomes short of credit are kept only when the records created and
        # not yet seen on the stream could fill the queue. Records leave the
        # queue before the sink takes them, so the bound is loose but safe.
        if self.lost(state):
            return len(self.records) if credits is None else None
        if credits is not None and self.in_flight(state, item.time) < QUEUE_DEPTH - credits:
            return None
        return self.consume(state, expected)

    def packets_matcher(self, flow, slot, time):
        def fits(record):
            if record.kind != CLEAR_PACKETS or record.flow != flow:
                return False
            payload = record.payload
            if payload & PACKET_ONES != slot.packets or (payload >> 20) & 1 != slot.saturate:
                return False
            if payload >> 25:
                return False
            valid = (payload >> 21) & 1
            age = (payload >> 22) & 7
            if not slot.live:
                return valid == 0 and age == 0
            if valid:
                return True
            limits = self.epoch.age_limits_between(self.last_update.get(flow, self.epoch.start), time)
            return any(limits)

        return fits

    def config(self, state, item):
        address, _ = decode_config(item.data)
        wanted = address == ADDR_STATUS_REQUEST or state.first_config
        state.first_config = False
        if not wanted or self.lost(state):
            yield state
            return
        outcomes = []
        if self.in_flight(state, item.time) >= QUEUE_DEPTH:
            outcomes.append(None)
        if state.position < len(self.records):
            record = self.records[state.position].word.record
            reading = self.status_fits(state, record, item)
            if reading is not None:
                outcomes.append(reading)
        for new, reading in self.branch(state, outcomes):
            if reading is not None:
                new.position += 1
                self.clear_counts(new, reading)
            yield new

    def clear_counts(self, state, reading):
        for counter, value in reading.items():
            low = state.counters[counter]
            if counter == DROPPED:
                low = 0
            elif value == COUNT_MAX:
                low = min(low - value, 0)
            else:
                low -= value
            state.counters[counter] = low
            state.counters[counter + 1] -= value

    def status_fits(self, state, record, item):
        if record.kind != STATUS or record.flow != 0 or record.payload >> 32:
            return None
        index = self.match_index[item.line]
        reading = {}
        for counter, shift in ((DROPPED, 0), (RESERVED, 8), (OUT_OF_RANGE, 16), (REFUSED, 24)):
            value = (record.payload >> shift) & 0xFF
            low, high = state.counters[counter], state.counters[counter + 1]
            if counter != DROPPED:
                before, after = self.skew(counter, index)
                low -= before
                high += after
            if not min(max(low, 0), COUNT_MAX) <= value <= min(high, COUNT_MAX):
                return None
            reading[counter] = value
        return reading


def exact(records):
    return [lambda record, wanted=wanted: record == wanted for wanted in records]


# COMMAND LINE
def check_text(text, banks=DEFAULT_BANKS, name="trace"):
    trace = Trace(text, banks).run()
    return trace.summary(name)


def main(arguments=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--banks", type=int, default=DEFAULT_BANKS)
    options = parser.parse_args(arguments)
    try:
        text = Path(options.log).read_text()
        check_banks(options.banks)
    except (OSError, ValueError) as error:
        print(f"FAIL parse: {error}")
        print(f"check_trace: {options.log}: not checked: FAIL")
        print(f"0 passed, {len(CHECKS)} failed")
        return 1
    report, passed = check_text(text, options.banks, options.log)
    print(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
