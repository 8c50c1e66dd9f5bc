"""Bit-exact reference model of the group-by engine."""

import argparse
import bisect
import itertools
import json
import os
import random
import sys
from dataclasses import dataclass, field

from model.registers import (
    HAVING_EQ, HAVING_GE, HAVING_GT, HAVING_LE, HAVING_LT, HAVING_NE, HAVING_OPERATORS, LINK_WAIT_CYCLES_MASK,
    LINK_WAIT_RESET, STATUS_DOMAIN_RESET, STATUS_HOST_ABORT, STATUS_OK, STATUS_ROW_LIMIT, STATUS_RX_CLOCK_LOST,
    STATUS_RX_LINK_LOST, STATUS_RX_LINK_WAIT, STATUS_RX_PROTOCOL, STATUS_SPILL_FULL, STATUS_SRAM_UNCORRECTABLE,
    STATUS_TABLE_UNCORRECTABLE, STATUS_TX_LINK_LOST, STATUS_TX_LINK_WAIT, STATUS_TX_PROTOCOL)

# SIZES
PARTITIONS = 4
WAYS = 6
HALF_SETS = 128
TABLE_SLOTS = 2 * HALF_SETS * WAYS
STASH_SLOTS = 4
THRESHOLD_MAX = 1024
BATCH_ROWS_MAX = 256
RUN_ROWS = 4096
SPILL_ROWS_MAX = 256 * RUN_ROWS
ROW_LIMIT = 2**32 - 1
HASH_MULTIPLIER = 0x9E3779B1
HASH_INVERSE = pow(HASH_MULTIPLIER, -1, 2**32)
FOLD_MULTIPLIER = 0x9E37
CRC32_POLYNOMIAL = 0xEDB88320
CRC32C_POLYNOMIAL = 0x82F63B78
NONE_ROW = 0xFFFFFFFF
FLAG_LAST = 1
EGRESS_PAYLOAD_MAX = 1024
STATUS_BLOCK_BYTES = 48

# Several causes in one engine cycle: these three first, then the others by ascending code
CAUSE_ORDER = (STATUS_HOST_ABORT, STATUS_RX_CLOCK_LOST, STATUS_DOMAIN_RESET, STATUS_RX_LINK_LOST,
               STATUS_SPILL_FULL, STATUS_SRAM_UNCORRECTABLE, STATUS_TABLE_UNCORRECTABLE, STATUS_ROW_LIMIT,
               STATUS_RX_PROTOCOL, STATUS_TX_PROTOCOL, STATUS_TX_LINK_LOST, STATUS_RX_LINK_WAIT,
               STATUS_TX_LINK_WAIT)

# LINK WAITS
LINK_WAIT_MAX = LINK_WAIT_CYCLES_MASK
LINK_SYNC_ALLOWANCE = 8                 # a link up or an ACK this close to the expiry may go either way
HEALTHY_LINK_CYCLES = 6_667             # a training taken with the ARM, 20,000 clk_rx_word cycles
RX_SKEW_BEYOND_BITS = 48                # one lane late by more than the deskew's 4 symbols and the board's 3 bits
BOARD_START_CYCLES = 200                # from a late board's first column to the rx link up in the engine
CLOCK_LOSS_CYCLES = 100                 # from a stop of the forwarded clock to RX_CLOCK_LOST
TRAINING_MICROSECONDS = 127             # 19,042 clk_rx_word cycles
HOST_WRITE_CYCLES = 200                 # from the start of a host write to its effect in the engine
ENGINE_CYCLES_PER_MICROSECOND = 50

# HAVING SETTINGS
HAVING_FIELDS = {"count": 0, "sum": 1}
HAVING_OFF = (0, 0, 0, 0)

TRANSPORT_EVENTS = {"crc_error", "drop_batch", "return_error", "xoff", "drift", "far_end_nak_first"}
HOST_EVENTS = {"host_poll", "first_access", "usb_host", "register_map"}
RX_DOWN_EVENTS = {"rx_lane_skew", "rx_lanes_silent", "rx_lane_failed"}
LINK_EVENTS_ONE = {"rx_lane_failed", "rx_board_late", "tx_receiver_dead", "host_abort_tx_wait"}
LINK_EVENTS_TWO = {"rx_lane_skew", "rx_lanes_silent", "rx_clock_stop_training", "tx_xoff_hold"}
RESET_DOMAINS = {"engine", "rx", "tx", "sram", "usb"}
LINE_ERROR_KINDS = {"data", "K28.5", "K27.7", "K29.7", "error"}
# Causes of an abort started with a record batch on the egress lanes: a host abort, the
# egress return pair held at constant 0, or a DOMAIN_RESET of one domain (an engine
# reset ends the query with no frame and is given DOMAIN_RESET as in "reset")
LANES_ABORT_STATUS = {"host": STATUS_HOST_ABORT, "return": STATUS_TX_LINK_LOST,
                      "engine": STATUS_DOMAIN_RESET, "rx": STATUS_DOMAIN_RESET, "tx": STATUS_DOMAIN_RESET,
                      "sram": STATUS_DOMAIN_RESET}


# HASH
def _crc_table(polynomial):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (polynomial if crc & 1 else 0)
        table.append(crc)
    return table


CRC32_TABLE = _crc_table(CRC32_POLYNOMIAL)
CRC32C_TABLE = _crc_table(CRC32C_POLYNOMIAL)


def _crc_key(table, key):
    """Reflected CRC of the key's four bytes, least significant first, register from 0, no final XOR."""
    crc = 0
    for shift in (0, 8, 16, 24):
        crc = (crc >> 8) ^ table[(crc ^ (key >> shift)) & 0xFF]
    return crc


def crc32_key(key):
    return _crc_key(CRC32_TABLE, key)


def crc32c_key(key):
    return _crc_key(CRC32C_TABLE, key)


def hash_key(key):
    """h1 = CRC-32(key) x 0x9E3779B1 mod 2^32."""
    return (crc32_key(key) * HASH_MULTIPLIER) & 0xFFFFFFFF


def fold_hash(key):
    """h2 = (CRC-32C(key)[31:16] xor CRC-32C(key)[15:0]) x 0x9E37 mod 2^16."""
    c = crc32c_key(key)
    return (((c >> 16) ^ (c & 0xFFFF)) * FOLD_MULTIPLIER) & 0xFFFF


def partition_of(key):
    return hash_key(key) >> 30


def left_set_of(key):
    return (hash_key(key) >> 23) & (HALF_SETS - 1)


def right_set_of(key):
    return fold_hash(key) >> 9


def _crc32_inverse_columns():
    # CRC-32 from a zero register over exactly 32 bits is an invertible linear map of
    # the key, so its inverse is found once by Gauss-Jordan elimination over GF(2).
    rows = [(crc32_key(1 << bit), 1 << bit) for bit in range(32)]
    for bit in range(32):
        pivot = next(i for i in range(bit, 32) if rows[i][0] >> bit & 1)
        rows[bit], rows[pivot] = rows[pivot], rows[bit]
        for i in range(32):
            if i != bit and rows[i][0] >> bit & 1:
                rows[i] = (rows[i][0] ^ rows[bit][0], rows[i][1] ^ rows[bit][1])
    return [key for _crc, key in rows]


CRC32_INVERSE_COLUMNS = _crc32_inverse_columns()


def crc32_inverse(value):
    """The key whose CRC-32 is value."""
    key = 0
    for bit in range(32):
        if value >> bit & 1:
            key ^= CRC32_INVERSE_COLUMNS[bit]
    return key


def key_for_hash(h1):
    """The key whose h1 is the given value."""
    return crc32_inverse((h1 * HASH_INVERSE) & 0xFFFFFFFF)


def key_for(partition, left_set, low_bits=0, right_set=None):
    """Key whose h1 has the given partition and left set, and optionally the given right set.

    Without a right set, the low 23 bits of h1 are low_bits. With one, h1's low bits are
    searched upwards from low_bits until h2 gives that right set (about 128 tries).
    """
    if not 0 <= partition < PARTITIONS or not 0 <= left_set < HALF_SETS:
        raise ValueError(f"no partition {partition} or left set {left_set}")
    if right_set is not None and not 0 <= right_set < HALF_SETS:
        raise ValueError(f"no right set {right_set}")
    for step in range(1 << 23):
        key = key_for_hash((partition << 30) | (left_set << 23) | ((low_bits + step) & 0x7FFFFF))
        if right_set is None or right_set_of(key) == right_set:
            return key
    raise ValueError(f"no key in partition {partition} with sets {left_set} and {right_set}")


def slot_number(way, half, set_index):
    return way * 2 * HALF_SETS + half * HALF_SETS + set_index


def slot_fields(slot):
    """(way, half, set) of a table slot, or ('stash', entry) of a stash slot."""
    if slot >= TABLE_SLOTS:
        return ("stash", slot - TABLE_SLOTS)
    return (slot >> 8, (slot >> 7) & 1, slot & (HALF_SETS - 1))


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# QUERY AND RESULT
@dataclass
class Query:
    query_id: int
    thresholds: list
    batches: list
    events: list = field(default_factory=list)
    having: tuple = HAVING_OFF          # enable, field (0 COUNT, 1 SUM), operator, signed constant
    link_wait: int = LINK_WAIT_RESET    # LINK_WAIT written before the ARM


@dataclass
class PartitionStatistics:
    switch_row: int = NONE_ROW
    first_set_full: object = None
    hits: int = 0
    inserts: int = 0
    refused_threshold: int = 0
    refused_set_full: int = 0
    occupancy: int = 0
    corrected: int = 0
    stash: int = 0


class PartitionTable:
    """Two-choice table of one partition: left and right halves of 6-way sets and a stash."""

    def __init__(self, threshold, stash_slots=STASH_SLOTS):
        self.threshold = min(threshold, THRESHOLD_MAX)
        self.stash_slots = stash_slots
        self.fill = [[0] * HALF_SETS, [0] * HALF_SETS]    # valid ways per set, by half
        self.stash = 0
        self.occupancy = 0
        self.slots = {}                                     # key -> slot number

    def probe(self, key):
        """Apply the probe rule to one row: 'hit', 'insert', 'threshold' or 'set_full'."""
        if key in self.slots:
            return "hit"
        if self.occupancy >= self.threshold:
            return "threshold"
        left = left_set_of(key)
        right = right_set_of(key)
        a = self.fill[0][left]
        b = self.fill[1][right]
        if a <= b and a < WAYS:
            slot = slot_number(a, 0, left)
            self.fill[0][left] = a + 1
        elif b < WAYS:
            slot = slot_number(b, 1, right)
            self.fill[1][right] = b + 1
        elif self.stash < self.stash_slots:
            slot = TABLE_SLOTS + self.stash
            self.stash += 1
        else:
            return "set_full"
        self.slots[key] = slot
        self.occupancy += 1
        return "insert"


class PartitionMonitor:
    """Hit-rate and occupancy monitors of one partition, counted in the partition's rows."""

    WINDOW_ROWS = 1024
    LEVELS = 4

    def __init__(self, threshold):
        self.threshold = threshold
        self.rows = 0
        self.window_hits = 0
        self.last_hits = 0
        self.least_hits = 0
        self.most_hits = 0
        self.windows = 0
        self.occupancy = 0
        self.crossing_rows = [NONE_ROW] * self.LEVELS
        self._levels()

    def _levels(self):
        for k in range(self.LEVELS):
            if self.crossing_rows[k] == NONE_ROW and 4 * self.occupancy >= (k + 1) * self.threshold:
                self.crossing_rows[k] = self.rows

    def row(self, outcome):
        """Count one row of the partition: 'hit', 'insert', 'threshold' or 'set_full'."""
        self.rows += 1
        if outcome == "hit":
            self.window_hits += 1
        elif outcome == "insert":
            self.occupancy += 1
        self._levels()
        if self.rows % self.WINDOW_ROWS == 0:
            hits = self.window_hits
            if self.windows == 0:
                self.least_hits = self.most_hits = hits
            else:
                self.least_hits = min(self.least_hits, hits)
                self.most_hits = max(self.most_hits, hits)
            self.last_hits = hits
            self.windows = min(self.windows + 1, 0xFFFF)
            self.window_hits = 0


@dataclass
class Result:
    records: list
    partitions: list
    status: int
    rows_committed: int
    rows_spilled: int
    runs: int
    slot_maps: list = field(default_factory=list)
    monitors: list = field(default_factory=list)
    ingest_complete: bool = False
    merge_records: list = field(default_factory=list)       # exact output once ingest has completed
    having: tuple = HAVING_OFF
    groups_filtered: int = 0            # every dropped group once ingest has completed, else 0
    dropped_keys: list = field(default_factory=list)
    alternative: tuple = None           # the other legal status line of a link up next to the expiry


def check_having(having):
    enable, field_code, operator, value = having
    if enable not in (0, 1) or field_code not in (0, 1) or not 0 <= operator <= 5 \
            or not -2**63 <= value < 2**63:
        raise ValueError(f"HAVING settings out of range: {having!r}")


def having_passes(record, having):
    """The HAVING filter on one complete group (key, count, sum, min, max)."""
    enable, field_code, operator, value = having
    if not enable:
        return True
    subject = record[2] if field_code else record[1]
    if operator == HAVING_GE:
        return subject >= value
    if operator == HAVING_GT:
        return subject > value
    if operator == HAVING_LE:
        return subject <= value
    if operator == HAVING_LT:
        return subject < value
    if operator == HAVING_EQ:
        return subject == value
    if operator == HAVING_NE:
        return subject != value
    raise ValueError(f"HAVING operator {operator} is not defined")


def having_control(having):
    enable, field_code, operator, _value = having
    return enable | field_code << 1 | operator << 2


def parse_event(event):
    """Normalize an event tuple to (name, args...) and reject unknown ones."""
    if isinstance(event, str):
        event = tuple(event.split())
    event = tuple(event)
    if not event:
        raise ValueError("empty event")
    name = event[0]
    if name in TRANSPORT_EVENTS or name in HOST_EVENTS or name in ("sram_double", "host_abort", "host_abort_merge", "host_arm_abort"):
        if len(event) != 2:
            raise ValueError(f"event {name} takes one argument: {event!r}")
        return (name, int(event[1], 16) if isinstance(event[1], str) else int(event[1]))
    if name in ("rx_clock_stop", "usb_clock_stop"):
        if len(event) != 3:
            raise ValueError(f"{name} takes a batch and a time in microseconds: {event!r}")
        batch, microseconds = (int(a, 16) if isinstance(a, str) else int(a) for a in event[1:])
        if microseconds <= 0:
            raise ValueError(f"{name} needs a positive time: {event!r}")
        return (name, batch, microseconds)
    if name == "trace":
        if len(event) != 4:
            raise ValueError(f"trace takes a probe group, a trigger source and a post-trigger count: {event!r}")
        probe, source, post = (int(a, 16) if isinstance(a, str) else int(a) for a in event[1:])
        if not (0 <= probe < 8 and 0 <= source < 4 and 0 <= post < 2048):
            raise ValueError(f"trace setting out of range: {event!r}")
        return (name, probe, source, post)
    if name == "lane_slip":
        if len(event) != 3:
            raise ValueError(f"lane_slip takes a lane and a number of bits: {event!r}")
        lane, bits = (int(a, 16) if isinstance(a, str) else int(a) for a in event[1:])
        if not (0 <= lane < 8 and bits > 0):
            raise ValueError(f"lane_slip needs a lane of 0 to 7 and a positive number of bits: {event!r}")
        return (name, lane, bits)
    if name == "line_error":
        return parse_line_error(event)
    if name in LINK_EVENTS_ONE or name in LINK_EVENTS_TWO:
        return parse_link_event(event)
    if name == "abort_on_lanes":
        if len(event) != 3 or event[1] not in LANES_ABORT_STATUS:
            raise ValueError(f"abort_on_lanes takes a cause ({', '.join(sorted(LANES_ABORT_STATUS))}) and a batch count: {event!r}")
        batches = int(event[2], 16) if isinstance(event[2], str) else int(event[2])
        return (name, event[1], batches)
    if name == "reset":
        if len(event) != 3 or event[1] not in RESET_DOMAINS:
            raise ValueError(f"reset takes a domain and a batch: {event!r}")
        batch = int(event[2], 16) if isinstance(event[2], str) else int(event[2])
        return (name, event[1], batch)
    raise ValueError(f"unknown event {name!r}")


def parse_line_error(event):
    """(line_error, batch, column, lane, mask, kind): the bits of mask inverted in the
    10-bit symbol of one lane at a column of the batch (0 is the start column), on its
    first sending only, where the corrupted symbol must decode as kind."""
    if len(event) != 6:
        raise ValueError(f"line_error takes a batch, a column, a lane, a bit mask and a kind: {event!r}")
    batch, column, lane, mask = (int(a, 16) if isinstance(a, str) else int(a) for a in event[1:5])
    kind = event[5]
    if not (batch >= 0 and 0 <= column <= BATCH_ROWS_MAX + 3 and 0 <= lane < 8 and 0 < mask < 1 << 10):
        raise ValueError(f"line_error needs a batch, a column of 0 to 259, a lane of 0 to 7 and a mask of 10 bits: {event!r}")
    if kind not in LINE_ERROR_KINDS:
        raise ValueError(f"line_error kind {kind!r} is not one of {sorted(LINE_ERROR_KINDS)}")
    return ("line_error", batch, column, lane, mask, kind)


def check_line_errors(q):
    """A line error must fall in a column of its batch, and its batch must be sent."""
    events = [parse_event(event) for event in q.events]
    for event in events:
        if event[0] != "line_error":
            continue
        batch, column = event[1], event[2]
        if batch >= len(q.batches) or column > len(q.batches[batch]) + 3:
            raise ValueError(f"line_error outside its batch: {event!r}")
        if any(other[0] in ("crc_error", "drop_batch") and other[1] == batch for other in events):
            raise ValueError(f"line_error in a batch with a crc_error or drop_batch on its first sending: {event!r}")


def parse_link_event(event):
    name = event[0]
    arguments = 1 if name in LINK_EVENTS_ONE else 2
    if len(event) != 1 + arguments:
        raise ValueError(f"event {name} takes {arguments} argument{'s' if arguments > 1 else ''}: {event!r}")
    values = tuple(int(a, 16) if isinstance(a, str) else int(a) for a in event[1:])
    first = values[0]
    second = values[1] if arguments > 1 else None
    if name == "rx_lane_skew" and not (0 <= first < 8 and RX_SKEW_BEYOND_BITS <= second <= 200):
        raise ValueError(f"rx_lane_skew takes a lane and {RX_SKEW_BEYOND_BITS} to 200 bits: {event!r}")
    if name == "rx_lanes_silent" and not (0 < first < 256 and second in (0, 1)):
        raise ValueError(f"rx_lanes_silent takes a lane mask and mode 0 (constant) or 1 (random data): {event!r}")
    if name == "rx_lane_failed" and not 0 <= first < 8:
        raise ValueError(f"rx_lane_failed takes a lane: {event!r}")
    if name == "rx_clock_stop_training" and not (0 < first < TRAINING_MICROSECONDS - 27 and second > 0):
        raise ValueError(f"rx_clock_stop_training takes a stop within the training and a time: {event!r}")
    if name == "tx_xoff_hold" and not (first >= 0 and second > 0):
        raise ValueError(f"tx_xoff_hold takes a batch count and a time: {event!r}")
    if name == "tx_receiver_dead" and first != 1:
        raise ValueError(f"tx_receiver_dead takes 1: {event!r}")
    if name in ("rx_board_late", "host_abort_tx_wait") and first <= 0:
        raise ValueError(f"{name} takes a positive number of engine cycles: {event!r}")
    return (name,) + values


def first_cause(causes):
    """The cause recorded when the given causes are seen in one engine cycle."""
    causes = [cause for cause in causes if cause != STATUS_OK]
    return min(causes, key=CAUSE_ORDER.index) if causes else STATUS_OK


def rx_wait_outcome(link_wait, up_first=None, up_last=None):
    """'exact', 'abort' or 'either' for an rx link first up between engine cycles
    up_first and up_last after the ARM, None when it never comes up."""
    if link_wait == 0:
        if up_first is None:
            raise ValueError("the rx link never comes up and LINK_WAIT is 0, so the query never ends")
        return "exact"
    if up_first is None or up_first > link_wait + LINK_SYNC_ALLOWANCE:
        return "abort"
    if up_last + LINK_SYNC_ALLOWANCE < link_wait:
        return "exact"
    return "either"


def rx_link_cause(q):
    """Cause of the rx-side link events before the first commit, and the alternative
    outcome of a link up next to the expiry: (status, alternative status)."""
    events = [parse_event(event) for event in q.events]
    names = {event[0] for event in events}
    down = names & RX_DOWN_EVENTS
    late = [event for event in events if event[0] == "rx_board_late"]
    stops = [event for event in events if event[0] == "rx_clock_stop_training"]
    if len(late) > 1 or len(stops) > 1 or bool(down) + bool(late) + bool(stops) > 1:
        raise ValueError("one kind of rx link event a query, once")
    if not (down or late or stops):
        return STATUS_OK, None
    if names & {"host_abort", "reset", "rx_clock_stop", "host_abort_merge", "sram_double", "usb_clock_stop",
                "tx_receiver_dead", "tx_xoff_hold", "crc_error", "drop_batch", "line_error", "abort_on_lanes"}:
        raise ValueError("an rx link event cannot be combined with an event that needs the rx link up")
    if down:
        return (STATUS_RX_LINK_WAIT if rx_wait_outcome(q.link_wait) == "abort" else STATUS_OK), None
    if late:
        start = late[0][1]
        first_rows = len(q.batches[0]) if q.batches else 0
        outcome = rx_wait_outcome(q.link_wait, start, start + BOARD_START_CYCLES)
        # a batch of 16 rows or more is not committed within the allowance of the link up
        if outcome != "exact" and first_rows < 16:
            raise ValueError("a late board next to or after the expiry needs a first batch of 16 rows or more")
        if outcome == "either":
            return STATUS_OK, STATUS_RX_LINK_WAIT
        return (STATUS_RX_LINK_WAIT if outcome == "abort" else STATUS_OK), None
    # The link is down through the training, but every wait that is not 0 outlasts a
    # training, so the clock stops first.
    stop = stops[0][1] * ENGINE_CYCLES_PER_MICROSECOND
    if q.link_wait and q.link_wait <= stop + CLOCK_LOSS_CYCLES + LINK_SYNC_ALLOWANCE:
        raise ValueError("rx_clock_stop_training after the expiry of the rx wait")
    return STATUS_RX_CLOCK_LOST, None


def tx_link_cause(q):
    """Cause of the egress link events once ingest has completed."""
    events = [parse_event(event) for event in q.events]
    names = [event[0] for event in events]
    dead = "tx_receiver_dead" in names
    aborts = [event[1] for event in events if event[0] == "host_abort_tx_wait"]
    holds = [event for event in events if event[0] == "tx_xoff_hold"]
    if len(aborts) > 1 or names.count("tx_receiver_dead") > 1 or len(holds) > 1:
        raise ValueError("each egress link event once a query")
    if dead and ({"sram_double", "host_abort_merge", "abort_on_lanes"} & set(names) or holds):
        raise ValueError("tx_receiver_dead leaves no merge event to test")
    if aborts and not dead:
        raise ValueError("host_abort_tx_wait needs a running tx wait, so tx_receiver_dead")
    if not dead:
        return STATUS_OK
    if aborts:
        if q.link_wait == 0 or aborts[0] + HOST_WRITE_CYCLES + LINK_SYNC_ALLOWANCE < q.link_wait:
            return STATUS_HOST_ABORT
        if aborts[0] > q.link_wait + LINK_SYNC_ALLOWANCE:
            return STATUS_TX_LINK_WAIT
        raise ValueError("host_abort_tx_wait next to the expiry of the tx wait")
    if q.link_wait == 0:
        raise ValueError("the far end takes no batch and LINK_WAIT is 0, so the query never ends")
    return STATUS_TX_LINK_WAIT


def run_query(q, row_limit=ROW_LIMIT, spill_capacity=SPILL_ROWS_MAX):
    if len(q.thresholds) != PARTITIONS:
        raise ValueError("four thresholds are needed")
    thresholds = []
    for threshold in q.thresholds:
        if threshold < 0:
            raise ValueError(f"negative threshold {threshold}")
        thresholds.append(min(threshold, THRESHOLD_MAX))

    if not 0 <= q.link_wait <= LINK_WAIT_MAX:
        raise ValueError(f"LINK_WAIT {q.link_wait} out of range")
    # A shorter wait may expire on a healthy link that trains after the ARM.
    if 0 < q.link_wait <= HEALTHY_LINK_CYCLES + BOARD_START_CYCLES + LINK_SYNC_ALLOWANCE:
        raise ValueError(f"LINK_WAIT {q.link_wait} is too short for a healthy link to come up after a training")
    rx_cause, alternative = rx_link_cause(q)
    check_line_errors(q)

    # Aborts at a batch boundary, host or domain reset, earliest first
    boundary_abort = None
    sram_errors = []
    merge_abort = None
    for event in q.events:
        event = parse_event(event)
        name = event[0]
        if name == "host_abort_merge":
            if merge_abort is not None:
                raise ValueError("one host_abort_merge or abort_on_lanes a query")
            merge_abort = event[1]
            merge_abort_status = STATUS_HOST_ABORT
            continue
        if name == "abort_on_lanes":
            if merge_abort is not None:
                raise ValueError("one host_abort_merge or abort_on_lanes a query")
            merge_abort = event[2]
            merge_abort_status = LANES_ABORT_STATUS[event[1]]
            continue
        if name == "host_abort":
            candidate = (event[1], STATUS_HOST_ABORT)
        elif name == "reset":
            if event[1] == "usb":
                continue
            candidate = (event[2], STATUS_DOMAIN_RESET)
        elif name == "rx_clock_stop":
            candidate = (event[1], STATUS_RX_CLOCK_LOST)
        elif name == "lane_slip":
            # The lane is slipped beyond the deskew queues from before the ARM, so the
            # deskew never locks and the rx wait ends the query with no batch committed.
            rx_wait_outcome(q.link_wait)
            candidate = (-1, STATUS_RX_LINK_WAIT)
        elif name == "usb_clock_stop":
            continue                    # a usb reset leaves the query running
        elif name == "sram_double":
            sram_errors.append(event[1])
            continue
        else:
            continue
        if candidate[0] < len(q.batches) and (boundary_abort is None or candidate[0] < boundary_abort[0]):
            boundary_abort = candidate

    tables = [dict() for _ in range(PARTITIONS)]         # key -> [count, sum, min, max]
    partition_tables = [PartitionTable(t) for t in thresholds]
    monitors = [PartitionMonitor(t) for t in thresholds]
    spilled = {}
    statistics = [PartitionStatistics() for _ in range(PARTITIONS)]
    partition_cache = {}
    row_index = 0
    rows_spilled = 0
    status = rx_cause

    # INGEST
    if status == STATUS_OK and boundary_abort is not None and boundary_abort[0] < 0:
        status = boundary_abort[1]
    for batch_index, batch in enumerate(q.batches if status == STATUS_OK else []):
        for key, value in batch:
            if row_index >= row_limit:
                status = STATUS_ROW_LIMIT
                break
            value = to_signed32(value)
            p = partition_cache.get(key)
            if p is None:
                p = partition_cache[key] = partition_of(key)
            table = tables[p]
            entry = table.get(key)
            if entry is not None:
                entry[0] += 1
                entry[1] += value
                if value < entry[2]:
                    entry[2] = value
                if value > entry[3]:
                    entry[3] = value
                statistics[p].hits += 1
                monitors[p].row("hit")
                row_index += 1
                continue

            stats = statistics[p]
            outcome = partition_tables[p].probe(key)
            if outcome == "insert":
                table[key] = [1, value, value, value]
                stats.inserts += 1
                monitors[p].row("insert")
                row_index += 1
                continue

            # The row that finds the spill memory full is neither counted nor spilled
            if rows_spilled >= spill_capacity:
                status = STATUS_SPILL_FULL
                break
            if outcome == "threshold":
                stats.refused_threshold += 1
                if stats.switch_row == NONE_ROW:
                    stats.switch_row = row_index
            else:
                stats.refused_set_full += 1
                if stats.first_set_full is None:
                    stats.first_set_full = row_index
            monitors[p].row(outcome)
            rows_spilled += 1
            entry = spilled.get(key)
            if entry is None:
                spilled[key] = [1, value, value, value]
            else:
                entry[0] += 1
                entry[1] += value
                if value < entry[2]:
                    entry[2] = value
                if value > entry[3]:
                    entry[3] = value
            row_index += 1
        if status != STATUS_OK:
            break
        if boundary_abort is not None and batch_index == boundary_abort[0]:
            status = boundary_abort[1]
            break
    ingest_complete = status == STATUS_OK

    for p in range(PARTITIONS):
        statistics[p].occupancy = partition_tables[p].occupancy
        statistics[p].stash = partition_tables[p].stash
    runs = (rows_spilled + RUN_ROWS - 1) // RUN_ROWS

    # MERGE
    if status == STATUS_OK and any(address < rows_spilled for address in sram_errors):
        status = STATUS_SRAM_UNCORRECTABLE
    check_having(q.having)
    # The host abort in the merge must find the merge running, so it needs an ingest
    # that completes, no other abort to race with and more record batches than it waits for.
    if merge_abort is not None and (status != STATUS_OK or boundary_abort is not None):
        raise ValueError("host_abort_merge and abort_on_lanes need a query that reaches the merge with no other abort")
    merge_records = []
    dropped_keys = []
    if ingest_complete:
        combined = dict(spilled)
        for table in tables:
            combined.update(table)
        for key in sorted(combined):
            count, total, low, high = combined[key]
            record = (key, count, total, low, high)
            if having_passes(record, q.having):
                merge_records.append(record)
            else:
                dropped_keys.append(key)
    if status == STATUS_OK:
        status = tx_link_cause(q)
    for event in map(parse_event, q.events):
        if event[0] == "tx_xoff_hold" and event[1] >= len(egress_batches(merge_records)):
            raise ValueError(f"tx_xoff_hold after {event[1]} record batches, which the query does not exceed")
    if merge_abort is not None:
        if merge_abort >= len(egress_batches(merge_records)):
            raise ValueError(f"an abort after {merge_abort} record batches waits for more record batches than the query sends")
        status = merge_abort_status
    records = merge_records if status == STATUS_OK else []

    return Result(records=records, partitions=statistics, status=status,
                  rows_committed=row_index, rows_spilled=rows_spilled, runs=runs,
                  slot_maps=[dict(t.slots) for t in partition_tables], monitors=monitors,
                  ingest_complete=ingest_complete,
                  merge_records=merge_records, having=tuple(q.having),
                  groups_filtered=len(dropped_keys), dropped_keys=dropped_keys,
                  alternative=None if alternative is None else (alternative, 0, 0, 0, 0, 0))


# COMPACT RECORDS
REST_LENGTHS = (4, 5, 6, 8)


def unsigned_length(value):
    length = 1
    while value >= 1 << (8 * length):
        length += 1
    return length


def signed_length(value):
    length = 1
    while not -(1 << (8 * length - 1)) <= value < 1 << (8 * length - 1):
        length += 1
    return length


def encode_record(record, previous_key=0):
    """Header byte and fields of one group record, the key sent as a difference."""
    key, count, total, low, high = record
    delta = key - previous_key
    if delta < 0 or not 1 <= count < 1 << 32:
        raise ValueError(f"record {record!r} cannot follow key {previous_key:#x}")
    key_length = unsigned_length(delta)
    count_class = min(count, 4) - 1
    header = (key_length - 1) | count_class << 2
    fields = delta.to_bytes(key_length, "little")
    if count_class == 3:
        count_length = unsigned_length(count)
        header |= (count_length - 1) << 4
        fields += count.to_bytes(count_length, "little")
    if count_class == 0:
        if not total == low == high:
            raise ValueError(f"record {record!r} of one row has unequal values")
        fields += low.to_bytes(4, "little", signed=True)
    else:
        fields += low.to_bytes(4, "little", signed=True) + high.to_bytes(4, "little", signed=True)
    if count_class == 1 and total != low + high:
        raise ValueError(f"record {record!r} of two rows has a sum other than min + max")
    if count_class >= 2:
        rest = total - low - high
        code = next(c for c, n in enumerate(REST_LENGTHS) if n >= max(4, signed_length(rest)))
        header |= code << 6
        fields += rest.to_bytes(REST_LENGTHS[code], "little", signed=True)
    return bytes([header]) + fields


def decode_records(payload):
    """Records (key, count, sum, min, max) of the payload bytes that a batch header counts.

    Raises ValueError on a cut record or one whose fields are longer than needed.
    """
    records = []
    position = 0
    key = 0

    def take(length, signed=False):
        nonlocal position
        if position + length > len(payload):
            raise ValueError(f"record cut short at byte {position} of {len(payload)}")
        value = int.from_bytes(payload[position:position + length], "little", signed=signed)
        position += length
        return value

    while position < len(payload):
        start = position
        previous = key
        header = take(1)
        key_length = (header & 3) + 1
        count_class = (header >> 2) & 3
        count_code = (header >> 4) & 3
        rest_code = header >> 6
        if (count_class != 3 and count_code) or (count_class < 2 and rest_code):
            raise ValueError(f"header {header:#04x} has a field length its class does not use")
        key += take(key_length)
        count = take(count_code + 1) if count_class == 3 else count_class + 1
        if count_class == 0:
            low = high = total = take(4, signed=True)
        else:
            low = take(4, signed=True)
            high = take(4, signed=True)
            total = low + high
            if count_class >= 2:
                total += take(REST_LENGTHS[rest_code], signed=True)
        record = (key, count, total, low, high)

        # Every field must have its shortest length, so re-encoding gives the same bytes
        if encode_record(record, previous) != bytes(payload[start:position]):
            raise ValueError(f"record at byte {start} is not in its shortest form")
        records.append(record)
    return records


def egress_batches(records):
    """Payload bytes and record count of each egress batch of a query, in sending order."""
    batches = []
    payload = b""
    count = 0
    previous = 0
    for record in records:
        encoded = encode_record(record, previous)
        if count and len(payload) + len(encoded) > EGRESS_PAYLOAD_MAX:
            batches.append((payload, count))
            encoded = encode_record(record, 0)
            payload, count = b"", 0
        payload += encoded
        count += 1
        previous = record[0]
    if count:
        batches.append((payload, count))
    return batches


def records_sent(batches, acknowledged):
    """Records sent in the end-of-query frame when the first `acknowledged` batches were acknowledged."""
    return sum(count for _payload, count in batches[:acknowledged])


def filtered_below(result, key):
    """Dropped groups whose key is below the given key."""
    return sum(1 for dropped in result.dropped_keys if dropped < key)


def status_block(result, sent=None, filtered=None):
    """The 48-byte status block of the end-of-query frame."""
    if sent is None:
        sent = len(result.records)
    if filtered is None:
        filtered = result.groups_filtered
    block = bytearray(STATUS_BLOCK_BYTES)
    block[0] = result.status
    block[1] = having_control(result.having)
    block[4:8] = result.rows_committed.to_bytes(4, "little")
    block[8:12] = sent.to_bytes(4, "little")
    block[12:16] = result.rows_spilled.to_bytes(4, "little")
    block[16:18] = result.runs.to_bytes(2, "little")
    for p, statistics in enumerate(result.partitions):
        block[20 + 4 * p:24 + 4 * p] = statistics.switch_row.to_bytes(4, "little")
    block[36:40] = filtered.to_bytes(4, "little")
    block[40:48] = result.having[3].to_bytes(8, "little", signed=True)
    return bytes(block)


# CASE EXPANSION
def parse_int(text):
    return int(text, 0) if isinstance(text, str) else int(text)


class KeyPool:
    """Distinct keys, optionally forced into chosen partitions, left sets and right sets."""

    def __init__(self, spec, rng, used):
        self.rng = rng
        self.used = used
        self.partitions = [parse_int(p) for p in spec.get("partitions", [])]
        if "partition" in spec:
            self.partitions = [parse_int(spec["partition"])]
        self.sets = [parse_int(s) for s in spec.get("sets", [])]
        self.right_sets = [parse_int(s) for s in spec.get("right_sets", [])]
        for p in self.partitions:
            if not 0 <= p < PARTITIONS:
                raise ValueError(f"partition {p} out of range")
        for s in self.sets + self.right_sets:
            if not 0 <= s < HALF_SETS:
                raise ValueError(f"set {s} out of range 0 to {HALF_SETS - 1}")
        self.placed = 0
        if "explicit" in spec:
            self.keys = [parse_int(k) for k in spec["explicit"]]
            used.update(self.keys)
        else:
            self.keys = [self.fresh() for _ in range(parse_int(spec.get("keys", 1)))]

    def fresh(self):
        while True:
            if self.partitions or self.sets or self.right_sets:
                p = self.partitions[self.placed % len(self.partitions)] if self.partitions \
                    else self.rng.randrange(PARTITIONS)
                group = self.placed // max(1, len(self.partitions))
                s = self.sets[group % len(self.sets)] if self.sets else self.rng.randrange(HALF_SETS)
                r = self.right_sets[group % len(self.right_sets)] if self.right_sets else None
                key = key_for(p, s, self.rng.getrandbits(23), r)
            else:
                key = self.rng.getrandbits(32)
            if key not in self.used:
                self.used.add(key)
                self.placed += 1
                return key


def key_weights(generator, key_count):
    """Cumulative weights of the pool's keys in pool order for a weighted or zipf order."""
    order = generator.get("order", "cycle")
    if order == "weighted":
        weights = [float(w) for w in generator["weights"]]
        if len(weights) != key_count or min(weights) < 0 or sum(weights) <= 0:
            raise ValueError(f"weights {weights!r} do not fit a pool of {key_count} keys")
    elif order == "zipf":
        exponent = float(generator.get("exponent", 1.0))
        weights = [rank ** -exponent for rank in range(1, key_count + 1)]
    else:
        return None
    return list(itertools.accumulate(weights))


def generate_rows(query_spec, seed):
    rng = random.Random(seed)
    used = set()
    pools = {}
    for name, spec in query_spec.get("pools", {}).items():
        pools[name] = KeyPool(spec, rng, used)

    rows = []
    for generator in query_spec["rows"]:
        if "explicit" in generator:
            for key, value in generator["explicit"]:
                key = parse_int(key)
                used.add(key)
                rows.append((key, to_signed32(parse_int(value))))
            continue
        pool = generator["pool"]
        pool = pools[pool] if isinstance(pool, str) else KeyPool(pool, rng, used)
        count = parse_int(generator["rows"])
        order = generator.get("order", "cycle")
        new_fraction = float(generator.get("new_key_fraction", 0.0))
        low, high = generator.get("values", [-2**31, 2**31 - 1])
        low, high = parse_int(low), parse_int(high)
        cumulative = key_weights(generator, len(pool.keys))
        for i in range(count):
            if new_fraction and rng.random() < new_fraction:
                key = pool.fresh()
            elif order == "cycle":
                key = pool.keys[i % len(pool.keys)]
            elif order == "random":
                key = pool.keys[rng.randrange(len(pool.keys))]
            elif cumulative:
                rank = bisect.bisect_right(cumulative, rng.random() * cumulative[-1])
                key = pool.keys[min(rank, len(pool.keys) - 1)]
            else:
                raise ValueError(f"unknown order {order!r}")
            rows.append((key, rng.randint(low, high)))
    return rows


def having_from_case(spec):
    having = spec.get("having")
    if having is None:
        return HAVING_OFF
    unknown = set(having) - {"field", "operator", "value", "enable"}
    if unknown or having.get("field") not in HAVING_FIELDS or having.get("operator") not in HAVING_OPERATORS:
        raise ValueError(f"bad having {having!r}")
    settings = (int(bool(having.get("enable", True))), HAVING_FIELDS[having["field"]],
                HAVING_OPERATORS[having["operator"]], parse_int(having["value"]))
    check_having(settings)
    return settings


def queries_from_case(case):
    queries = []
    for index, spec in enumerate(case["queries"]):
        seed = parse_int(spec.get("seed", parse_int(case.get("seed", 1)) + index))
        rows = generate_rows(spec, seed)
        batch_rows = parse_int(spec.get("batch_rows", BATCH_ROWS_MAX))
        if not 1 <= batch_rows <= BATCH_ROWS_MAX:
            raise ValueError(f"batch_rows {batch_rows} out of range")
        batches = [rows[i:i + batch_rows] for i in range(0, len(rows), batch_rows)]
        events = [parse_event(event) for event in spec.get("events", [])]
        link_wait = parse_int(spec.get("link_wait", LINK_WAIT_RESET))
        if not 0 <= link_wait <= LINK_WAIT_MAX:
            raise ValueError(f"link_wait {link_wait} out of range 0 to {LINK_WAIT_MAX}")
        queries.append(Query(parse_int(spec["query_id"]), [parse_int(t) for t in spec["thresholds"]],
                             batches, events, having_from_case(spec), link_wait))
    return queries


def event_line(event):
    if event[0] in ("reset", "abort_on_lanes"):
        return f"E {event[0]} {event[1]} {event[2]:x}"
    if event[0] in ("rx_clock_stop", "usb_clock_stop", "lane_slip") or event[0] in LINK_EVENTS_TWO:
        return f"E {event[0]} {event[1]:x} {event[2]:x}"
    if event[0] == "trace":
        return f"E trace {event[1]:x} {event[2]:x} {event[3]:x}"
    if event[0] == "line_error":
        return "E line_error %x %x %x %x %s" % event[1:]
    return f"E {event[0]} {event[1]:x}"


# Sub-bit arrival skew of each ingress lane and the unsafe zone around a data edge, in
# ps, for the traffic board's sampler. The model's results do not depend on them.
def lane_timing(case):
    lanes = case.get("lanes")
    if lanes is None:
        return None
    skew = [parse_int(s) for s in lanes["skew_ps"]]
    unsafe = parse_int(lanes["unsafe_ps"])
    if len(skew) != 8 or not all(0 <= s <= 5000 for s in skew) or not 0 <= unsafe < 1667:
        raise ValueError(f"lanes needs eight skews of 0 to 5,000 ps and an unsafe zone below one bit: {lanes!r}")
    return skew, unsafe


def write_stimulus(path, queries, lanes=None):
    with open(path, "w") as f:
        if lanes is not None:
            f.write("L %s %x\n" % (" ".join("%x" % s for s in lanes[0]), lanes[1]))
        for q in queries:
            f.write("Q %02x %s\n" % (q.query_id, " ".join("%03x" % t for t in q.thresholds)))
            enable, field_code, operator, value = q.having
            f.write("H %x %x %x %016x\n" % (enable, field_code, operator, value & 0xFFFFFFFFFFFFFFFF))
            f.write("W %06x\n" % q.link_wait)
            for event in q.events:
                f.write(event_line(parse_event(event)) + "\n")
            for sequence, batch in enumerate(q.batches):
                flags = FLAG_LAST if sequence == len(q.batches) - 1 else 0
                f.write("B %04x %02x %03x\n" % (sequence & 0xFFFF, flags, len(batch)))
                for key, value in batch:
                    f.write("R %08x %08x\n" % (key, value & 0xFFFFFFFF))


def format_expected(queries, results):
    records, partitions, status = [], [], []
    for q, r in zip(queries, results):
        for lines in (records, partitions, status):
            lines.append("Q %02x" % q.query_id)
        # an abort in the merge lists the exact output, of which the far end holds a prefix
        for key, count, total, low, high in r.records if r.status == STATUS_OK else r.merge_records:
            records.append("%08x %08x %016x %08x %08x" % (
                key, count, total & 0xFFFFFFFFFFFFFFFF, low & 0xFFFFFFFF, high & 0xFFFFFFFF))
        for p, s in enumerate(r.partitions):
            first = NONE_ROW if s.first_set_full is None else s.first_set_full
            partitions.append("P %x %08x %08x %08x %08x %08x %08x %08x" % (
                p, s.switch_row, first, s.hits, s.inserts, s.refused_threshold,
                s.refused_set_full, s.occupancy))
        # groups filtered: exact for a completed query, the most it can reach after an abort
        status.append("S %02x %08x %08x %08x %08x %08x" % (
            r.status, r.rows_committed, r.rows_spilled, r.runs, len(r.records), r.groups_filtered))
        # a link up next to the expiry may also end the query with this status line
        if r.alternative is not None:
            status.append("A %02x %08x %08x %08x %08x %08x" % r.alternative)
    return records, partitions, status


def format_egress(queries, results):
    """Lines of expected_batches.txt and expected_slots.txt."""
    batches, slots = [], []
    for q, r in zip(queries, results):
        batches.append("Q %02x" % q.query_id)
        slots.append("Q %02x" % q.query_id)
        # A query that aborts in the merge sends a prefix of these batches
        total = 0
        for sequence, (payload, count) in enumerate(egress_batches(r.merge_records)):
            if decode_records(payload) != r.merge_records[total:total + count]:
                raise ValueError(f"query {q.query_id:#04x}: batch {sequence} does not decode to its records")
            total += count
            # and the dropped groups below the batch's last key, the least that an abort
            # after its acknowledgement can report
            batches.append("B %04x %03x %03x %08x %08x" % (
                sequence, len(payload), count, total, filtered_below(r, r.merge_records[total - 1][0])))
            batches.extend("D " + payload[i:i + 32].hex() for i in range(0, len(payload), 32))
        if r.status == STATUS_OK:
            batches.append("F " + status_block(r).hex())
        if r.ingest_complete:
            for p, slot_map in enumerate(r.slot_maps):
                for key, slot in sorted(slot_map.items(), key=lambda item: item[1]):
                    slots.append("T %x %03x %08x" % (p, slot, key))
    return batches, slots


def format_monitors(queries, results):
    """Lines of expected_monitors.txt, for queries that end without an abort."""
    lines = []
    for q, r in zip(queries, results):
        lines.append("Q %02x" % q.query_id)
        if r.status != STATUS_OK:
            continue
        for p, m in enumerate(r.monitors):
            lines.append("M %x %03x %03x %03x %04x %03x %s" % (
                p, m.last_hits, m.least_hits, m.most_hits, m.windows, m.occupancy,
                " ".join("%08x" % row for row in m.crossing_rows)))
    return (lines,)


EXPECTED_FILES = ("expected_records.txt", "expected_partitions.txt", "expected_status.txt",
                  "expected_batches.txt", "expected_slots.txt", "expected_monitors.txt")


def expected_lines(queries, results):
    return format_expected(queries, results) + format_egress(queries, results) + format_monitors(queries, results)


def expand(case_path, out_dir):
    with open(case_path) as f:
        case = json.load(f)
    queries = queries_from_case(case)
    results = [run_query(q) for q in queries]
    os.makedirs(out_dir, exist_ok=True)
    write_stimulus(os.path.join(out_dir, "stimulus.txt"), queries, lane_timing(case))
    for name, lines in zip(EXPECTED_FILES, expected_lines(queries, results)):
        with open(os.path.join(out_dir, name), "w") as f:
            f.write("".join(line + "\n" for line in lines))
    return queries, results


# CHECK
def read_stimulus(path):
    queries = []
    current = None
    pending = 0
    expected_sequence = 0
    ended = False
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            where = f"{path}:{number}"
            if text[0] == "L" and len(text) == 10 and current is None:
                continue
            if text[0] == "Q" and len(text) == 6 and pending == 0:
                if current is not None and not ended:
                    raise ValueError(f"{where}: query without a last batch")
                ended = False
                current = Query(int(text[1], 16), [int(t, 16) for t in text[2:]], [], [], None)
                link_wait_read = False
                queries.append(current)
                expected_sequence = 0
            elif text[0] == "H" and len(text) == 5 and current is not None and current.having is None:
                value = int(text[4], 16)
                current.having = (int(text[1], 16), int(text[2], 16), int(text[3], 16),
                                  value - (1 << 64) if value >> 63 else value)
                check_having(current.having)
            elif text[0] == "W" and len(text) == 2 and current is not None and current.having is not None \
                    and not link_wait_read and not current.events and not current.batches:
                current.link_wait = int(text[1], 16)
                link_wait_read = True
            elif text[0] == "E" and current is not None and pending == 0 and len(text) >= 3:
                current.events.append(parse_event(tuple(text[1:])))
            elif text[0] == "B" and len(text) == 4 and current is not None and current.having is not None \
                    and pending == 0:
                sequence, flags, count = (int(t, 16) for t in text[1:])
                if sequence != expected_sequence or not 1 <= count <= BATCH_ROWS_MAX:
                    raise ValueError(f"{where}: bad batch line")
                if ended:
                    raise ValueError(f"{where}: batch after the last batch of the query")
                ended = bool(flags & FLAG_LAST)
                current.batches.append([])
                expected_sequence += 1
                pending = count
            elif text[0] == "R" and len(text) == 3 and pending > 0:
                current.batches[-1].append((int(text[1], 16), to_signed32(int(text[2], 16))))
                pending -= 1
            else:
                raise ValueError(f"{where}: unparsed line {line.rstrip()!r}")
    if pending or (current is not None and not ended):
        raise ValueError(f"{path}: stimulus ends inside a query")
    return queries


def check(out_dir):
    """Re-run the model on a stimulus file and compare with the expected files."""
    queries = read_stimulus(os.path.join(out_dir, "stimulus.txt"))
    if not queries:
        raise ValueError("no query in the stimulus")
    results = [run_query(q) for q in queries]
    failures = 0
    for name, lines in zip(EXPECTED_FILES, expected_lines(queries, results)):
        with open(os.path.join(out_dir, name)) as f:
            found = [line.rstrip("\n") for line in f]
        if found != lines:
            mismatch = next((i for i, (a, b) in enumerate(zip(found, lines)) if a != b),
                            min(len(found), len(lines)))
            print(f"{name}: differs from the model at line {mismatch + 1}")
            failures += 1
    for q, r in zip(queries, results):
        rows = sum(len(b) for b in q.batches)
        switches = " ".join("-" if s.switch_row == NONE_ROW else str(s.switch_row) for s in r.partitions)
        set_full = " ".join("-" if s.first_set_full is None else str(s.first_set_full) for s in r.partitions)
        print(f"query {q.query_id:#04x}: {len(q.batches)} batches, {rows} rows, status {r.status}, "
              f"{r.rows_committed} committed, {r.rows_spilled} spilled, {r.runs} runs, "
              f"{len(r.records)} records, {r.groups_filtered} filtered, switch rows {switches}, "
              f"first set-full rows {set_full}, "
              f"events {len(q.events)}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.groupby_model")
    commands = parser.add_subparsers(dest="command", required=True)
    expand_parser = commands.add_parser("expand", help="write the test files of a case")
    expand_parser.add_argument("case")
    expand_parser.add_argument("out_dir")
    check_parser = commands.add_parser("check", help="re-run the model on a test folder")
    check_parser.add_argument("out_dir")
    args = parser.parse_args(argv)

    try:
        if args.command == "expand":
            expand(args.case, args.out_dir)
            return 1 if check(args.out_dir) else 0
        return 1 if check(args.out_dir) else 0
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
