from collections import defaultdict
from typing import NamedTuple

# SIZES
FLOWS = 1024
ROWS = 128
DEFAULT_BANKS = 10
LEGAL_BANKS = range(6, 11)
BYTE_LIMIT = 1 << 32
PACKET_LIMIT = 1 << 20
BYTE_ONES = BYTE_LIMIT - 1
PACKET_ONES = PACKET_LIMIT - 1
AGE_MAX = 7
QUEUE_DEPTH = 32
COUNT_MAX = 255
SEQUENCE_LIMIT = 256
MIN_SWEEP_PERIOD = 2200

# MATCH TYPES
TYPE_UPDATE = 0
TYPE_CONFIG = 1
TYPE_READ_CLEAR = 2
TYPE_RESERVED = 3

# RECORD KINDS
BYTE_OVERFLOW = 1
PACKET_OVERFLOW = 2
IDLE_TIMEOUT = 3
CLEAR_BYTES = 4
CLEAR_PACKETS = 5
UNCORRECTABLE = 6
STATUS = 7
KIND_NAMES = {
    BYTE_OVERFLOW: "byte overflow",
    PACKET_OVERFLOW: "packet overflow",
    IDLE_TIMEOUT: "idle timeout",
    CLEAR_BYTES: "read-and-clear bytes",
    CLEAR_PACKETS: "read-and-clear packets",
    UNCORRECTABLE: "uncorrectable entry",
    STATUS: "status",
}

# FINDERS AND SOURCES
FINDER_UPDATE = 0
FINDER_READ_CLEAR = 1
FINDER_SWEEPER = 2
SOURCE_EVICTION = 0
SOURCE_TIMEOUT = 1

# CONFIGURATION ADDRESSES
ADDR_STAGE_ID = 0
ADDR_SWEEP_PERIOD = 1
ADDR_AGE_LIMIT = 2
ADDR_STATUS_REQUEST = 3


# HASH
def check_banks(banks):
    if banks not in LEGAL_BANKS:
        raise ValueError(f"NUM_BANKS {banks} is outside 6 to 10")


def flow_limit(banks):
    return min(FLOWS, ROWS * banks)


def locate(flow, banks=DEFAULT_BANKS):
    if banks == 8:
        bank = (flow & 7) ^ ((flow >> 3) & 7) ^ ((flow >> 6) & 7)
        return bank, flow >> 3
    if flow >= flow_limit(banks):
        return None
    return flow % banks, flow // banks


def flow_at(bank, row, banks=DEFAULT_BANKS):
    if banks == 8:
        low = bank ^ (row & 7) ^ ((row >> 3) & 7)
        return (row << 3) | low
    return row * banks + bank


def flows_in_row(row, banks=DEFAULT_BANKS):
    flows = []
    for bank in range(banks):
        flow = flow_at(bank, row, banks)
        if flow < flow_limit(banks):
            flows.append(flow)
    return flows


# ENTRY
class Entry(NamedTuple):
    bytes: int = 0
    packets: int = 0
    age: int = 0
    valid: int = 0
    saturate: int = 0

    def pack(self):
        word = self.bytes
        word |= self.packets << 32
        word |= self.age << 52
        word |= self.valid << 55
        word |= self.saturate << 56
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            bytes=word & BYTE_ONES,
            packets=(word >> 32) & PACKET_ONES,
            age=(word >> 52) & 7,
            valid=(word >> 55) & 1,
            saturate=(word >> 56) & 1,
        )


EMPTY_ENTRY = Entry()


# RECORDS
class Record(NamedTuple):
    kind: int
    flow: int
    payload: int

    def pack(self):
        return (self.kind << 44) | (self.flow << 34) | self.payload

    @classmethod
    def unpack(cls, value):
        return cls(
            kind=(value >> 44) & 0xF,
            flow=(value >> 34) & 0x3FF,
            payload=value & ((1 << 34) - 1),
        )

    def describe(self):
        name = KIND_NAMES.get(self.kind, f"kind {self.kind}")
        return f"{name} flow {self.flow} payload 0x{self.payload:x}"


class Word(NamedTuple):
    stage_id: int
    source: int
    sequence: int
    record: Record

    def pack(self):
        header = (self.stage_id << 58) | (self.source << 56) | (self.sequence << 48)
        return header | self.record.pack()

    @classmethod
    def unpack(cls, value):
        return cls(
            stage_id=(value >> 58) & 0x3F,
            source=(value >> 56) & 3,
            sequence=(value >> 48) & 0xFF,
            record=Record.unpack(value & ((1 << 48) - 1)),
        )


def byte_overflow(flow):
    return Record(BYTE_OVERFLOW, flow, 0)


def packet_overflow(flow):
    return Record(PACKET_OVERFLOW, flow, 0)


def idle_timeout(flow, age):
    return Record(IDLE_TIMEOUT, flow, age)


def clear_bytes(flow, count):
    return Record(CLEAR_BYTES, flow, count)


def clear_packets(flow, count, saturate, valid, age):
    payload = count | (saturate << 20) | (valid << 21) | (age << 22)
    return Record(CLEAR_PACKETS, flow, payload)


def uncorrectable(flow, finder):
    return Record(UNCORRECTABLE, flow, finder)


def status(dropped, reserved, out_of_range, refused):
    payload = dropped | (reserved << 8) | (out_of_range << 16) | (refused << 24)
    return Record(STATUS, 0, payload)


def format_error(record):
    kind = record.kind
    payload = record.payload
    if kind not in KIND_NAMES:
        return f"kind {kind} is not defined"
    if kind in (BYTE_OVERFLOW, PACKET_OVERFLOW) and payload != 0:
        return "overflow payload is not zero"
    if kind == IDLE_TIMEOUT:
        if payload >> 3:
            return "timeout payload above bit 2 is not zero"
        if payload == 0:
            return "timeout age is zero"
    if kind == CLEAR_BYTES and payload >> 32:
        return "read-and-clear bytes payload above bit 31 is not zero"
    if kind == CLEAR_PACKETS and payload >> 25:
        return "read-and-clear packets payload above bit 24 is not zero"
    if kind == UNCORRECTABLE:
        if payload >> 2:
            return "uncorrectable payload above bit 1 is not zero"
        if payload == 3:
            return "uncorrectable finder 3 is not defined"
    if kind == STATUS:
        if record.flow != 0:
            return "status flow field is not zero"
        if payload >> 32:
            return "status payload above bit 31 is not zero"
    return None


def source_of(record):
    if record.kind == IDLE_TIMEOUT:
        return SOURCE_TIMEOUT
    if record.kind == UNCORRECTABLE and record.payload == FINDER_SWEEPER:
        return SOURCE_TIMEOUT
    return SOURCE_EVICTION


# ENTRY RULES
# Each rule takes the free eviction credits and returns the new entry and
# the records queued. Callers that do not know the credit count try 2, 1
# and 0 and keep the outcomes that the record stream shows.
def records_needed_by_update(entry, length):
    wraps = 0
    if entry.bytes + length >= BYTE_LIMIT:
        wraps += 1
    if entry.packets + 1 >= PACKET_LIMIT:
        wraps += 1
    return wraps


def update_entry(entry, length, flow, credits):
    byte_sum = entry.bytes + length
    packet_sum = entry.packets + 1
    byte_wrap = byte_sum >= BYTE_LIMIT
    packet_wrap = packet_sum >= PACKET_LIMIT
    saturate = entry.saturate
    records = []

    if byte_wrap and credits > 0:
        records.append(byte_overflow(flow))
        credits -= 1
        byte_sum -= BYTE_LIMIT
    elif byte_wrap:
        byte_sum = BYTE_ONES
        saturate = 1

    if packet_wrap and credits > 0:
        records.append(packet_overflow(flow))
        packet_sum -= PACKET_LIMIT
    elif packet_wrap:
        packet_sum = PACKET_ONES
        saturate = 1

    new_entry = Entry(byte_sum, packet_sum, 0, 1, saturate)
    return new_entry, records


def read_clear_entry(entry, flow, credits):
    if credits < 2:
        return entry, [], True
    records = [
        clear_bytes(flow, entry.bytes),
        clear_packets(flow, entry.packets, entry.saturate, entry.valid, entry.age),
    ]
    new_entry = Entry(0, 0, entry.age, entry.valid, 0)
    return new_entry, records, False


def uncorrectable_update(length, flow, credits):
    if credits > 0:
        return Entry(length, 1, 0, 1, 0), [uncorrectable(flow, FINDER_UPDATE)]
    return Entry(length, 1, 0, 1, 1), []


def uncorrectable_read_clear(flow, credits):
    if credits > 0:
        return EMPTY_ENTRY, [uncorrectable(flow, FINDER_READ_CLEAR)]
    return Entry(saturate=1), []


def sweep_entry(entry, age_limit, flow, granted):
    # A record that is not granted leaves the whole entry unchanged, age
    # included, so the next pass raises the same timeout again.
    if not entry.valid:
        return entry, []
    new_age = min(entry.age + 1, AGE_MAX)
    if age_limit == 0 or new_age < age_limit:
        return entry._replace(age=new_age), []
    if not granted:
        return entry, []
    return entry._replace(age=new_age, valid=0), [idle_timeout(flow, new_age)]


def sweep_uncorrectable(entry, flow, granted):
    if not granted:
        return entry, []
    return EMPTY_ENTRY, [uncorrectable(flow, FINDER_SWEEPER)]


# CONFIGURATION
def decode_config(data):
    return (data >> 32) & 0xFF, data & 0xFFFFFFFF


class Config:
    def __init__(self):
        self.stage_id = 0
        self.sweep_period = MIN_SWEEP_PERIOD
        self.age_limit = 0

    def write(self, address, value):
        if address == ADDR_STAGE_ID:
            self.stage_id = value & 0x3F
        elif address == ADDR_SWEEP_PERIOD:
            self.sweep_period = max(value & 0xFFFF, MIN_SWEEP_PERIOD)
        elif address == ADDR_AGE_LIMIT:
            self.age_limit = value & 7


def saturating_add(count, amount=1):
    return min(count + amount, COUNT_MAX)


# BLOCK
class FlowCounterModel:
    def __init__(self, banks=DEFAULT_BANKS):
        check_banks(banks)
        self.banks = banks
        self.core_reset()

    def core_reset(self):
        # The blocked-word count restarts here and then counts the words
        # dropped through the reset and the table clear, so the first status
        # record after the reset reports them.
        self.table = {}
        self.config = Config()
        self.credits = QUEUE_DEPTH
        self.sequence = 0
        self.first_config = True
        self.dropped = 0
        self.reserved = 0
        self.out_of_range = 0
        self.refused = 0

    def both_resets(self):
        # Both domains in reset hold the blocked-word count at zero.
        self.dropped = 0

    def entry(self, flow):
        return self.table.get(flow, EMPTY_ENTRY)

    def return_credits(self, count=1):
        self.credits = min(self.credits + count, QUEUE_DEPTH)

    def drop_word(self):
        self.dropped = saturating_add(self.dropped)

    def preload(self, row, byte_count, packet_count):
        # Counts set through the macro land in every bank's entry of the row, on
        # zero counts, so the host is owed them as if they had been sent.
        for flow in flows_in_row(row, self.banks):
            entry = self.entry(flow)
            if entry.bytes or entry.packets:
                raise ValueError(f"preload of flow {flow}, whose counts are not zero")
            self.table[flow] = entry._replace(bytes=byte_count, packets=packet_count)

    def _take(self, records):
        self.credits -= len(records)
        return records

    def apply(self, match_type, data, uncorrectable_entry=False):
        if match_type == TYPE_RESERVED:
            self.reserved = saturating_add(self.reserved)
            return []
        if match_type == TYPE_CONFIG:
            return self._config(data)

        flow = data & 0x3FF
        if locate(flow, self.banks) is None:
            self.out_of_range = saturating_add(self.out_of_range)
            return []
        entry = self.entry(flow)

        if match_type == TYPE_UPDATE:
            length = (data >> 10) & 0x3FFF
            if uncorrectable_entry:
                entry, records = uncorrectable_update(length, flow, self.credits)
            else:
                entry, records = update_entry(entry, length, flow, self.credits)
        elif uncorrectable_entry:
            entry, records = uncorrectable_read_clear(flow, self.credits)
        else:
            entry, records, refused = read_clear_entry(entry, flow, self.credits)
            if refused:
                self.refused = saturating_add(self.refused)

        self.table[flow] = entry
        return self._take(records)

    def _config(self, data):
        address, value = decode_config(data)
        self.config.write(address, value)
        wanted = address == ADDR_STATUS_REQUEST or self.first_config
        self.first_config = False
        if not wanted or self.credits == 0:
            return []
        record = status(self.dropped, self.reserved, self.out_of_range, self.refused)
        self.dropped = 0
        self.reserved = 0
        self.out_of_range = 0
        self.refused = 0
        return self._take([record])

    def sweep_pass(self, granted=None):
        records = []
        for row in range(ROWS):
            for bank in range(self.banks):
                flow = flow_at(bank, row, self.banks)
                if flow not in self.table:
                    continue
                grant = granted(flow) if granted else True
                entry, found = sweep_entry(self.table[flow], self.config.age_limit, flow, grant)
                self.table[flow] = entry
                records.extend(found)
        return records

    def sweep_error(self, flow, granted=True):
        entry, records = sweep_uncorrectable(self.entry(flow), flow, granted)
        self.table[flow] = entry
        return records

    def stamp(self, record, source):
        word = Word(self.config.stage_id, source, self.sequence, record)
        self.sequence = (self.sequence + 1) % SEQUENCE_LIMIT
        return word


# HOST TOTALS
class HostTotals:
    def __init__(self):
        self.bytes = defaultdict(int)
        self.packets = defaultdict(int)
        self.saturated = set()
        self.errors = set()

    def add(self, record):
        flow = record.flow
        if record.kind == BYTE_OVERFLOW:
            self.bytes[flow] += BYTE_LIMIT
        elif record.kind == PACKET_OVERFLOW:
            self.packets[flow] += PACKET_LIMIT
        elif record.kind == CLEAR_BYTES:
            self.bytes[flow] += record.payload & BYTE_ONES
        elif record.kind == CLEAR_PACKETS:
            self.packets[flow] += record.payload & PACKET_ONES
            if (record.payload >> 20) & 1:
                self.saturated.add(flow)
        elif record.kind == UNCORRECTABLE:
            self.errors.add(flow)
