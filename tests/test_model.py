import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import check_trace
from flow_counter_model import (
    BYTE_LIMIT,
    BYTE_ONES,
    DEFAULT_BANKS,
    FLOWS,
    PACKET_ONES,
    SOURCE_EVICTION,
    SOURCE_TIMEOUT,
    TYPE_CONFIG,
    TYPE_READ_CLEAR,
    TYPE_RESERVED,
    TYPE_UPDATE,
    Entry,
    FlowCounterModel,
    HostTotals,
    Word,
    byte_overflow,
    clear_bytes,
    clear_packets,
    flow_at,
    flows_in_row,
    idle_timeout,
    locate,
    packet_overflow,
    read_clear_entry,
    status,
    sweep_entry,
    uncorrectable,
    update_entry,
)

CASES = ROOT / "tests" / "cases"
CORE_PS = 889
DMA_PS = 2000
FIFO_DEPTH = 8
WRAP_UPDATES = BYTE_LIMIT // 16383 + 1


def update_word(flow, length):
    return (length << 10) | flow


def config_word(address, value):
    return (address << 32) | value


# TRACE WRITER
class Bench:
    def __init__(self, banks=DEFAULT_BANKS):
        self.model = FlowCounterModel(banks)
        self.time = 0
        self.lines = []
        self.waiting = []
        self.sent = []
        self.corrupt = set()

    def tick(self, picoseconds):
        self.time += picoseconds

    def reset(self, domain, asserted):
        self.lines.append(f"TRACE RESET {self.time} {domain} {int(asserted)}")

    def power_up(self):
        self.reset("core", 1)
        self.reset("dma", 1)
        self.tick(20000)
        self.reset("core", 0)
        self.reset("dma", 0)
        self.tick(140 * CORE_PS)

    def core_reset(self, dropped=0):
        # Words already in the FIFO survive a core reset, the queues do not.
        self.tick(CORE_PS)
        self.reset("core", 1)
        self.waiting = self.waiting[:FIFO_DEPTH]
        self.corrupt = set()
        self.model.core_reset()
        self.drop(dropped)
        self.tick(20000)
        self.reset("core", 0)
        self.tick(140 * CORE_PS)

    def drop(self, count):
        for _ in range(count):
            self.tick(CORE_PS)
            self.lines.append(f"TRACE DROP {self.time} 0 {update_word(1, 64):016x}")
            self.model.drop_word()

    def send(self, match_type, data, uncorrectable_entry=False):
        flow = data & 0x3FF
        if match_type in (TYPE_UPDATE, TYPE_READ_CLEAR) and flow in self.corrupt:
            self.corrupt.discard(flow)
            uncorrectable_entry = True
        self.tick(CORE_PS)
        self.lines.append(f"TRACE IN {self.time} {match_type} {data:016x}")
        for record in self.model.apply(match_type, data, uncorrectable_entry):
            self.waiting.append(self.model.stamp(record, SOURCE_EVICTION))

    def update(self, flow, length):
        self.send(TYPE_UPDATE, update_word(flow, length))

    def read_clear(self, flow):
        self.send(TYPE_READ_CLEAR, flow)

    def config(self, address, value):
        self.send(TYPE_CONFIG, config_word(address, value))

    def sweep(self, granted=None):
        for flow in sorted(self.corrupt):
            if granted is None or granted(flow):
                self.sweep_error(flow)
        for record in self.model.sweep_pass(granted):
            self.waiting.append(self.model.stamp(record, SOURCE_TIMEOUT))

    def sweep_error(self, flow):
        self.corrupt.discard(flow)
        for record in self.model.sweep_error(flow):
            self.waiting.append(self.model.stamp(record, SOURCE_TIMEOUT))

    def preload(self, row, byte_count, packet_count):
        self.lines.append(f"TRACE PRELOAD {self.time} {row} {(packet_count << 32) | byte_count:016x}")
        self.model.preload(row, byte_count, packet_count)

    def inject(self, row, mask):
        self.lines.append(f"TRACE INJECT {self.time} {row} {mask:016x}")
        if bin(mask).count("1") >= 2:
            self.corrupt.update(flows_in_row(row, self.model.banks))

    def drain(self, count=None):
        count = len(self.waiting) if count is None else count
        for word in self.waiting[:count]:
            self.tick(DMA_PS)
            self.lines.append(f"TRACE OUT {self.time} {word.pack():016x}")
            self.sent.append(word)
            if word.source == SOURCE_EVICTION:
                self.model.return_credits()
        self.waiting = self.waiting[count:]

    def end(self):
        self.drain()
        self.tick(DMA_PS)
        self.lines.append(f"TRACE END {self.time}")
        return "\n".join(self.lines) + "\n"


def check(text, banks=DEFAULT_BANKS):
    trace = check_trace.Trace(text, banks).run()
    failed = {name: messages for name, messages in trace.failures.items() if messages}
    return failed


def basic_bench():
    bench = Bench()
    bench.power_up()
    bench.config(0, 5)
    bench.update(3, 100)
    bench.update(3, 200)
    bench.update(700, 64)
    bench.send(TYPE_RESERVED, 0)
    bench.drain()
    bench.read_clear(3)
    bench.read_clear(700)
    bench.config(3, 0)
    return bench


# HASH
def test_hash_is_a_bijection_for_eight_banks():
    places = {locate(flow, 8) for flow in range(FLOWS)}
    assert len(places) == FLOWS
    for flow in range(FLOWS):
        bank, row = locate(flow, 8)
        assert flow_at(bank, row, 8) == flow


def test_ten_banks_address_rows_up_to_102():
    assert DEFAULT_BANKS == 10
    rows = {bank: {locate(flow)[1] for flow in range(FLOWS) if locate(flow)[0] == bank} for bank in range(10)}
    for bank in range(10):
        assert rows[bank] == set(range(103 if bank < 4 else 102))
    assert flows_in_row(102) == [1020, 1021, 1022, 1023]
    assert flows_in_row(127) == []


@pytest.mark.parametrize("banks", [6, 7, 9, 10])
def test_other_bank_counts_drop_high_indices(banks):
    limit = min(FLOWS, 128 * banks)
    for flow in range(FLOWS):
        place = locate(flow, banks)
        if flow >= 128 * banks:
            assert place is None
        else:
            assert place == (flow % banks, flow // banks)
            assert flow_at(*place, banks) == flow
    assert sum(locate(flow, banks) is not None for flow in range(FLOWS)) == limit


# ENTRY AND RECORD LAYOUT
def test_entry_and_word_pack_round_trip():
    entry = Entry(bytes=0xDEADBEEF, packets=0xABCDE, age=5, valid=1, saturate=1)
    assert Entry.unpack(entry.pack()) == entry
    assert entry.pack() >> 56 == 1
    word = Word(stage_id=45, source=1, sequence=200, record=idle_timeout(1000, 3))
    assert Word.unpack(word.pack()) == word
    assert word.pack() >> 58 == 45


def test_status_and_packets_payload_layout():
    record = status(dropped=1, reserved=2, out_of_range=3, refused=4)
    assert record.payload == 0x04030201
    record = clear_packets(9, count=7, saturate=1, valid=1, age=6)
    assert record.payload == 7 | (1 << 20) | (1 << 21) | (6 << 22)


# ENTRY RULES
def test_update_counts_and_keeps_saturate():
    entry, records = update_entry(Entry(saturate=1, age=4), 100, 5, credits=32)
    assert entry == Entry(100, 1, 0, 1, 1)
    assert records == []


@pytest.mark.parametrize(
    "credits, expected_entry, expected_records",
    [
        (2, Entry(99, 0, 0, 1, 0), ["byte", "packet"]),
        (1, Entry(99, PACKET_ONES, 0, 1, 1), ["byte"]),
        (0, Entry(BYTE_ONES, PACKET_ONES, 0, 1, 1), []),
    ],
)
def test_double_wrap_spends_credits_bytes_first(credits, expected_entry, expected_records):
    entry = Entry(BYTE_ONES - 50, PACKET_ONES, 2, 1, 0)
    new, records = update_entry(entry, 150, 7, credits)
    names = {byte_overflow(7): "byte", packet_overflow(7): "packet"}
    assert new == expected_entry
    assert [names[record] for record in records] == expected_records


def test_read_clear_keeps_valid_and_age_or_refuses():
    entry = Entry(300, 2, 3, 1, 1)
    new, records, refused = read_clear_entry(entry, 4, credits=2)
    assert not refused
    assert new == Entry(0, 0, 3, 1, 0)
    assert records == [clear_bytes(4, 300), clear_packets(4, 2, 1, 1, 3)]
    new, records, refused = read_clear_entry(entry, 4, credits=1)
    assert refused and new == entry and records == []


def test_uncorrectable_entry_without_credit_restarts_and_saturates():
    model = FlowCounterModel()
    model.apply(TYPE_UPDATE, update_word(9, 10))
    model.credits = 0
    assert model.apply(TYPE_UPDATE, update_word(9, 40), uncorrectable_entry=True) == []
    assert model.entry(9) == Entry(40, 1, 0, 1, 1)
    model.credits = 1
    assert model.apply(TYPE_READ_CLEAR, 9, uncorrectable_entry=True) == [uncorrectable(9, 1)]
    assert model.entry(9) == Entry()


def test_sweep_ages_times_out_and_retries_when_not_granted():
    entry = Entry(10, 1, 1, 1, 0)
    assert sweep_entry(entry, 0, 3, True) == (entry._replace(age=2), [])
    assert sweep_entry(entry, 3, 3, True) == (entry._replace(age=2), [])
    assert sweep_entry(entry, 2, 3, False) == (entry, [])
    assert sweep_entry(entry, 2, 3, True) == (entry._replace(age=2, valid=0), [idle_timeout(3, 2)])
    assert sweep_entry(entry._replace(age=5), 2, 3, True)[1] == [idle_timeout(3, 6)]


def test_polled_flow_still_times_out():
    model = FlowCounterModel()
    model.apply(TYPE_CONFIG, config_word(2, 2))
    model.apply(TYPE_UPDATE, update_word(11, 64))
    assert model.sweep_pass() == []
    model.apply(TYPE_READ_CLEAR, 11)
    assert model.sweep_pass() == [idle_timeout(11, 2)]


def test_status_counts_clear_when_reported_and_wait_for_credit():
    model = FlowCounterModel(banks=6)
    model.drop_word()
    model.apply(TYPE_RESERVED, 0)
    model.apply(TYPE_UPDATE, update_word(900, 1))
    model.credits = 0
    assert model.apply(TYPE_CONFIG, config_word(0, 1)) == []
    model.credits = 5
    model.apply(TYPE_READ_CLEAR, 5)
    model.credits = 1
    model.apply(TYPE_READ_CLEAR, 5)
    assert model.apply(TYPE_CONFIG, config_word(3, 0)) == [status(1, 1, 1, 1)]
    model.credits = 1
    assert model.apply(TYPE_CONFIG, config_word(3, 0)) == [status(0, 0, 0, 0)]


def test_sweep_period_floor_and_field_widths():
    model = FlowCounterModel()
    model.apply(TYPE_CONFIG, config_word(1, 100))
    model.apply(TYPE_CONFIG, config_word(2, 0xF))
    model.apply(TYPE_CONFIG, config_word(0, 0x7F))
    assert model.config.sweep_period == 2200
    assert model.config.age_limit == 7
    assert model.config.stage_id == 0x3F


def test_host_totals_add_overflow_and_clear_counts():
    host = HostTotals()
    for record in (byte_overflow(2), packet_overflow(2), clear_bytes(2, 5), clear_packets(2, 3, 1, 1, 0)):
        host.add(record)
    assert host.bytes[2] == BYTE_LIMIT + 5
    assert host.packets[2] == (1 << 20) + 3
    assert host.saturated == {2}


# CHECKER ON GOOD TRACES
def test_basic_bench_trace_passes():
    assert check(basic_bench().end()) == {}


@pytest.mark.parametrize("name", ["basic.log", "resets.log", "timeout.log", "injected.log"])
def test_good_cases_pass(name):
    result = subprocess.run(
        [sys.executable, str(ROOT / "model" / "check_trace.py"), "--banks", "8", str(CASES / name)],
        capture_output=True,
        text=True,
    )
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "10 passed, 0 failed"


def test_saturate_flag_in_read_clear_must_come_from_the_trace():
    bench = Bench()
    bench.power_up()
    bench.update(1, 10)
    bench.read_clear(1)
    text = bench.end()
    honest = f"{Word(0, 0, 1, clear_packets(1, 1, 0, 1, 0)).pack():016x}"
    forged = f"{Word(0, 0, 1, clear_packets(1, 1, 1, 1, 0)).pack():016x}"
    assert honest in text
    assert "eviction" in check(text.replace(honest, forged))


def wrap_bench(drained, forced_credits=None):
    bench = Bench()
    bench.power_up()
    for flow in range(16):
        bench.read_clear(100 + flow)
    if drained:
        bench.drain()
    if forced_credits is not None:
        bench.model.credits = forced_credits
    for _ in range(WRAP_UPDATES):
        bench.update(30, 16383)
    if forced_credits is not None:
        bench.model.credits = 32
    bench.drain()
    bench.read_clear(30)
    text = bench.end()
    records = [word.record for word in bench.sent if word.record.flow == 30]
    return bench, text, records


def test_byte_wrap_record_must_appear():
    bench, text, records = wrap_bench(drained=True)
    assert records[0] == byte_overflow(30)
    assert check(text) == {}

    wrap = next(word for word in bench.sent if word.record == byte_overflow(30))
    missing = "\n".join(line for line in text.splitlines() if not line.endswith(f"{wrap.pack():016x}"))
    assert set(check(missing)) == {"sequence", "eviction", "conservation"}


def test_byte_wrap_saturates_only_with_a_full_queue():
    _, text, records = wrap_bench(drained=False)
    assert records[-1] == clear_packets(30, WRAP_UPDATES, 1, 1, 0)
    assert check(text) == {}

    _, text, records = wrap_bench(drained=True, forced_credits=0)
    assert records[-1].payload >> 20 & 1 == 1
    assert set(check(text)) == {"eviction"}


def test_dma_reset_resumes_without_repeat():
    bench = basic_bench()
    bench.drain(2)
    bench.reset("dma", 1)
    bench.tick(10 * DMA_PS)
    bench.reset("dma", 0)
    bench.tick(4 * DMA_PS)
    assert check(bench.end()) == {}


def test_core_reset_restarts_sequence_and_status_counts_drops():
    bench = basic_bench()
    bench.drain(1)
    stale = len(bench.waiting)
    bench.core_reset(dropped=5)
    bench.config(0, 9)
    bench.update(3, 1)
    bench.read_clear(3)
    text = bench.end()
    assert stale > 0
    assert check(text) == {}
    assert bench.sent[-3].record == status(5, 0, 0, 0)
    assert bench.sent[-3].sequence == 0


def test_timeout_needs_age_limit_and_an_update():
    bench = Bench()
    bench.power_up()
    bench.config(2, 1)
    bench.update(40, 64)
    bench.tick(2300 * CORE_PS)
    bench.sweep()
    bench.read_clear(40)
    text = bench.end()
    assert check(text) == {}
    never = text.replace(
        f"{Word(0, 1, 1, idle_timeout(40, 1)).pack():016x}",
        f"{Word(0, 1, 1, idle_timeout(41, 1)).pack():016x}",
    )
    assert never != text
    assert "timeouts" in check(never)


def test_timeout_within_one_pass_of_the_age_limit_fails():
    bench = Bench()
    bench.power_up()
    bench.config(2, 3)
    bench.update(40, 64)
    bench.tick(2300 * CORE_PS)
    for _ in range(3):
        bench.sweep()
    bench.read_clear(40)
    text = bench.end()
    assert idle_timeout(40, 3) in [word.record for word in bench.sent]
    assert check(text) == {}

    bench = Bench()
    bench.power_up()
    bench.config(2, 3)
    bench.update(40, 64)
    bench.tick(1000 * CORE_PS)
    for _ in range(3):
        bench.sweep()
    bench.read_clear(40)
    failed = check(bench.end())
    assert set(failed) == {"timeouts"}
    assert "too soon" in failed["timeouts"][0]


def test_unparsed_trace_line_fails(tmp_path):
    log = tmp_path / "bad.log"
    log.write_text(basic_bench().end().replace("TRACE IN", "TRACE INN", 1))
    result = subprocess.run(
        [sys.executable, str(ROOT / "model" / "check_trace.py"), str(log)],
        capture_output=True,
        text=True,
    )
    assert result.returncode == 1
    assert "FAIL parse" in result.stdout


def test_trace_without_match_words_fails():
    assert set(check("TRACE RESET 0 core 1\nTRACE RESET 100 core 0\nTRACE END 200\n")) == {"parse"}


def test_missing_end_fails():
    text = basic_bench().end()
    text = "\n".join(line for line in text.splitlines() if not line.startswith("TRACE END"))
    failed = check(text)
    assert "parse" in failed and "conservation" in failed


# CHECKER ON BAD CASES
@pytest.mark.parametrize(
    "name, checks",
    [
        ("dropped_record.log", {"sequence", "eviction", "conservation"}),
        ("repeated_sequence.log", {"sequence", "eviction", "conservation"}),
        ("wrong_payload.log", {"eviction", "conservation"}),
    ],
)
def test_bad_cases_fail(name, checks):
    result = subprocess.run(
        [sys.executable, str(ROOT / "model" / "check_trace.py"), "--banks", "8", str(CASES / name)],
        capture_output=True,
        text=True,
    )
    assert result.returncode == 1
    failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL")}
    assert failed == checks


def replace_word(text, old, new):
    old_hex = f"{old.pack():016x}"
    assert old_hex in text
    return text.replace(old_hex, f"{new.pack():016x}")


def test_wrong_stage_id_fails():
    bench = basic_bench()
    text = bench.end()
    word = bench.sent[-1]
    assert set(check(replace_word(text, word, word._replace(stage_id=6)))) == {"header"}


def test_word_accepted_inside_dma_reset_fails():
    bench = basic_bench()
    bench.reset("dma", 1)
    bench.tick(20 * DMA_PS)
    bench.drain(1)
    bench.reset("dma", 0)
    assert set(check(bench.end())) == {"ports"}


def test_status_counts_must_match_the_dropped_words():
    bench = Bench()
    bench.power_up()
    bench.config(0, 5)
    bench.send(TYPE_RESERVED, 0)
    for _ in range(8):
        bench.update(3, 100)
    bench.read_clear(3)
    bench.config(3, 0)
    text = bench.end()
    word = bench.sent[-1]
    assert word.record == status(0, 1, 0, 0)
    assert check(text) == {}
    assert set(check(replace_word(text, word, word._replace(record=status(0, 0, 0, 0))))) == {"eviction"}
    assert set(check(replace_word(text, word, word._replace(record=status(1, 1, 0, 0))))) == {"eviction"}


def test_core_reset_clears_counts_and_restarts_the_blocked_count():
    model = FlowCounterModel(banks=6)
    model.apply(TYPE_RESERVED, 0)
    model.apply(TYPE_UPDATE, update_word(900, 1))
    model.credits = 1
    model.apply(TYPE_READ_CLEAR, 5)
    model.drop_word()
    model.core_reset()
    model.drop_word()
    model.drop_word()
    assert model.apply(TYPE_CONFIG, config_word(0, 1)) == [status(2, 0, 0, 0)]
    model.both_resets()
    assert model.apply(TYPE_CONFIG, config_word(3, 0)) == [status(0, 0, 0, 0)]


def reset_count_bench(overlap):
    bench = Bench()
    bench.power_up()
    bench.config(0, 5)
    bench.send(TYPE_RESERVED, 0)
    bench.drain()
    bench.tick(CORE_PS)
    bench.reset("core", 1)
    bench.model.core_reset()
    bench.drop(3)
    if overlap:
        bench.reset("dma", 1)
        bench.tick(20 * DMA_PS)
        bench.reset("dma", 0)
        bench.model.both_resets()
    bench.tick(10 * DMA_PS)
    bench.drop(4)
    bench.tick(10000)
    bench.reset("core", 0)
    bench.tick(140 * CORE_PS)
    bench.config(0, 6)
    bench.update(3, 100)
    bench.read_clear(3)
    text = bench.end()
    return bench, text


def test_status_after_a_core_reset_counts_only_its_own_drops():
    bench, text = reset_count_bench(overlap=False)
    word = [word for word in bench.sent if word.record.kind == 7][-1]
    assert word.record == status(7, 0, 0, 0)
    assert check(text) == {}
    for forged in (status(7, 1, 0, 0), status(2, 0, 0, 0), status(9, 0, 0, 0)):
        assert set(check(replace_word(text, word, word._replace(record=forged)))) == {"eviction"}


def test_drops_before_the_end_of_a_reset_overlap_may_go_uncounted():
    bench, text = reset_count_bench(overlap=True)
    word = [word for word in bench.sent if word.record.kind == 7][-1]
    assert word.record == status(4, 0, 0, 0)
    assert check(text) == {}
    assert check(replace_word(text, word, word._replace(record=status(7, 0, 0, 0)))) == {}
    for forged in (status(1, 0, 0, 0), status(8, 0, 0, 0)):
        assert set(check(replace_word(text, word, word._replace(record=forged)))) == {"eviction"}


def test_out_of_range_flows_are_counted_with_six_banks():
    bench = Bench(banks=6)
    bench.power_up()
    bench.config(0, 1)
    bench.update(767, 10)
    bench.update(768, 10)
    bench.read_clear(900)
    bench.read_clear(767)
    bench.config(3, 0)
    text = bench.end()
    assert bench.sent[-1].record == status(0, 0, 2, 0)
    assert check(text, banks=6) == {}
    assert "eviction" in check(text, banks=10)


def test_error_record_needs_an_injected_row():
    bench = Bench()
    bench.power_up()
    bench.update(17, 300)
    bench.send(TYPE_UPDATE, update_word(17, 50), uncorrectable_entry=True)
    bench.read_clear(17)
    assert set(check(bench.end())) == {"eviction", "errors"}


def test_one_error_record_per_injection():
    bench = Bench()
    bench.power_up()
    bench.update(17, 300)
    bench.inject(locate(17)[1], 0x3)
    bench.tick(20 * CORE_PS)
    bench.send(TYPE_UPDATE, update_word(17, 50), uncorrectable_entry=True)
    bench.send(TYPE_UPDATE, update_word(17, 60), uncorrectable_entry=True)
    bench.read_clear(17)
    assert set(check(bench.end())) == {"eviction", "errors"}


def test_stale_words_after_core_reset_are_bounded():
    bench = Bench()
    bench.power_up()
    for flow in range(10):
        bench.read_clear(flow)
    bench.tick(CORE_PS)
    bench.reset("core", 1)
    bench.model.core_reset()
    bench.tick(20000)
    bench.reset("core", 0)
    bench.tick(140 * CORE_PS)
    assert len(bench.waiting) == 20
    assert set(check(bench.end())) == {"sequence"}


# PRELOADED COUNTS
def preload_bench():
    bench = Bench()
    bench.power_up()
    bench.preload(locate(40)[1], 0, PACKET_ONES)
    bench.preload(locate(55)[1], BYTE_LIMIT - 64, PACKET_ONES)
    bench.tick(20 * CORE_PS)
    bench.update(40, 100)
    bench.update(55, 16383)
    bench.drain()
    for flow in flows_in_row(locate(40)[1]) + flows_in_row(locate(55)[1]):
        bench.read_clear(flow)
        bench.drain()
    return bench


def test_preload_gives_a_packet_wrap_and_a_double_wrap():
    bench = preload_bench()
    text = bench.end()
    records = [word.record for word in bench.sent]
    assert packet_overflow(40) in records and byte_overflow(40) not in records
    assert records.index(byte_overflow(55)) + 1 == records.index(packet_overflow(55))
    assert check(text) == {}


def test_wraps_without_their_preload_fail():
    text = preload_bench().end()
    text = "\n".join(line for line in text.splitlines() if "PRELOAD" not in line) + "\n"
    assert {"eviction", "conservation"} <= set(check(text))


def test_preload_onto_counts_fails():
    bench = Bench()
    bench.power_up()
    bench.update(40, 10)
    bench.lines.append(f"TRACE PRELOAD {bench.time} {locate(40)[1]} {PACKET_ONES << 32:016x}")
    bench.read_clear(40)
    assert "eviction" in check(bench.end())


def test_preload_beyond_the_counts_is_not_parsed():
    bench = Bench()
    bench.power_up()
    bench.lines.append(f"TRACE PRELOAD {bench.time} 4 {1 << 55:016x}")
    bench.update(40, 10)
    assert "parse" in check(bench.end())


# DROP COUNT HOLD
def test_short_dma_reset_holds_the_drop_count_through_the_clear_handshake():
    # At clk_lo the count restarts about 16.7 ns after a one-cycle DMA reset in
    # a core reset ends. The word 16 ns after it is not counted.
    bench = Bench()
    bench.power_up()
    bench.config(0, 5)
    bench.drain()
    bench.tick(CORE_PS)
    bench.reset("core", 1)
    bench.model.core_reset()
    bench.tick(30000)
    bench.reset("dma", 1)
    bench.tick(DMA_PS)
    bench.reset("dma", 0)
    rise = bench.time
    for _ in range(24):
        bench.tick(1333)
        bench.lines.append(f"TRACE DROP {bench.time} 3 {0:016x}")
        if bench.time >= rise + 16700:
            bench.model.drop_word()
    bench.tick(20000)
    bench.reset("core", 0)
    bench.tick(140 * CORE_PS)
    bench.config(0, 6)
    text = bench.end()
    assert bench.sent[-1].record == status(24 - 12, 0, 0, 0)
    assert check(text) == {}


def test_single_bit_injection_is_silent():
    bench = Bench()
    bench.power_up()
    bench.update(17, 300)
    bench.inject(locate(17)[1], 0x10)
    bench.tick(20 * CORE_PS)
    bench.update(17, 50)
    bench.read_clear(17)
    assert check(bench.end()) == {}


# RANDOM WORKLOADS
def random_bench(seed, steps=3000, sweeps=False):
    generator = random.Random(seed)
    bench = Bench()
    bench.power_up()
    bench.config(0, seed)
    flows = generator.sample(range(FLOWS), 24)
    refused = 0
    for step in range(steps):
        choice = generator.random()
        if choice < 0.7:
            bench.update(generator.choice(flows), generator.randrange(1 << 14))
        elif choice < 0.85:
            before = bench.model.refused
            bench.read_clear(generator.choice(flows))
            refused += bench.model.refused != before
        elif choice < 0.87:
            bench.config(3, 0)
        elif choice < 0.88:
            bench.send(TYPE_RESERVED, step)
        elif choice < 0.98:
            bench.drain(generator.randrange(4))
        elif choice < 0.985:
            bench.reset("dma", 1)
            bench.tick(5 * DMA_PS)
            bench.reset("dma", 0)
            bench.tick(DMA_PS)
        elif choice < 0.987:
            bench.core_reset(dropped=generator.randrange(3))
            bench.config(0, seed + 1)
        elif not sweeps:
            continue
        elif choice < 0.99:
            bench.config(2, generator.randrange(4))
        elif choice < 0.995:
            bench.tick(2300 * CORE_PS)
            bench.sweep(lambda flow: generator.random() < 0.8)
        elif choice < 0.997:
            bench.inject(generator.randrange(128), generator.choice([0x1, 0x3, 0x500]))
    bench.drain()
    for flow in flows:
        bench.read_clear(flow)
        bench.drain()
    bench.config(3, 0)
    return bench, refused


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_workload_passes(seed):
    bench, refused = random_bench(seed)
    assert refused > 0
    assert check(bench.end()) == {}


@pytest.mark.parametrize("seed", [4, 5, 10])
def test_random_workload_with_sweeps_passes(seed):
    bench, _ = random_bench(seed, sweeps=True)
    kinds = {word.record.kind for word in bench.sent}
    assert {3, 6} <= kinds
    assert check(bench.end()) == {}


# INJECTION TIMING
def test_injection_just_after_a_word_can_reach_its_read():
    bench = Bench()
    bench.power_up()
    bench.update(17, 300)
    bench.tick(20 * CORE_PS)
    bench.send(TYPE_READ_CLEAR, 17, uncorrectable_entry=True)
    bench.tick(2 * CORE_PS)
    bench.inject(locate(17)[1], 0x300)
    assert check(bench.end()) == {}


def test_unreported_injection_fails():
    bench = Bench()
    bench.power_up()
    bench.update(17, 300)
    bench.tick(20 * CORE_PS)
    bench.inject(locate(17)[1], 0x300)
    bench.corrupt.clear()
    bench.tick(13 * 2200 * 1334)
    bench.read_clear(17)
    failed = check(bench.end())
    assert set(failed) == {"errors"}
    assert len(failed["errors"]) == len(flows_in_row(locate(17)[1]))
