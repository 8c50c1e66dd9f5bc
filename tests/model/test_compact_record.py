import random

import pytest

import model.groupby_model as groupby_model
from record_coding import BATCH_BYTES_MAX, decode, encode, split

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# (record, previous key, bytes on the wire)
WORKED_EXAMPLES = [
    # COUNT 1, first record of a batch
    ((0x0000_0005, 1, -2, -2, -2), 0, "00 05 fe ff ff ff"),
    # key 0 as the first record of a batch
    ((0x0000_0000, 1, 7, 7, 7), 0, "00 00 07 00 00 00"),
    # COUNT 2, key gap of two bytes
    ((0x0000_1234, 2, 2, -5, 7), 0x1000, "05 34 02 fb ff ff ff 07 00 00 00"),
    # COUNT 3, the 15-byte record
    ((0x0001_1234, 3, 1_999_999_800, -300, 2_000_000_000), 0x0001_0000,
     "09 34 12 d4 fe ff ff 00 94 35 77 64 00 00 00"),
    # COUNT 3, negative SUM - MIN - MAX, key gap of exactly 2^24
    ((0x0100_0010, 3, 2, -2, 5), 0x0000_0010,
     "0b 00 00 00 01 fe ff ff ff 05 00 00 00 ff ff ff ff"),
    # COUNT above 3, key gap above 2^24, REST in 6 bytes
    ((0x0223_4567, 1000, 1_995_999_999_999, INT32_MIN, INT32_MAX), 0x0100_0000,
     "9f 67 45 23 01 e8 03 00 00 00 80 ff ff ff 7f 00 f8 de ba d0 01"),
    # COUNT 4 with a one-byte count field, REST in 5 bytes
    ((0x0000_0101, 4, (1 << 31) + 10, 0, 10), 0x0000_0100,
     "4c 01 04 00 00 00 00 0a 00 00 00 00 00 00 80 00"),
    # largest count, negative REST in 8 bytes
    ((0x0000_00ab, 0xFFFF_FFFF, -(0xFFFF_FFFF << 31), INT32_MIN, INT32_MIN), 0,
     "fc ab ff ff ff ff 00 00 00 80 00 00 00 80 00 00 00 80 01 00 00 80"),
    # REST that needs 7 bytes goes in 8
    ((0x0000_0001, 1 << 20, (1 << 30) + (1 << 48), 0, 1 << 30), 0,
     "ec 01 00 00 10 00 00 00 00 00 00 00 40 00 00 00 00 00 00 01 00"),
]


def model_encode(record, previous_key):
    return bytes(groupby_model.encode_record(record, previous_key))


def model_decode(data, previous_key):
    # the model decodes a whole payload from key 0
    records = [tuple(record) for record in groupby_model.decode_records(bytes(data))]
    assert len(records) == 1
    key, *fields = records[0]
    return (key + previous_key, *fields)


@pytest.mark.parametrize("record, previous, wire", WORKED_EXAMPLES)
def test_worked_example_bytes(record, previous, wire):
    expected = bytes.fromhex(wire)
    assert encode(record, previous) == expected
    assert model_encode(record, previous) == expected
    assert model_decode(expected, previous) == record


def test_fifteen_byte_record():
    # three rows of random 32-bit values and a key gap from 256 to 65,535
    generator = random.Random(15)
    for _ in range(2000):
        values = [generator.randrange(INT32_MIN, INT32_MAX + 1) for _ in range(3)]
        gap = generator.randrange(256, 65536)
        record = (0x10_0000 + gap, 3, sum(values), min(values), max(values))
        assert len(model_encode(record, 0x10_0000)) == 15


def test_record_length_limits():
    # header, one key byte and the value: the field rules give 6 bytes at least
    shortest = model_encode((9, 1, 0, 0, 0), 8)
    longest = model_encode((0xFFFF_FFFF, 0xFFFF_FFFF, -(0xFFFF_FFFF << 31), INT32_MIN, INT32_MIN), 0)
    assert (len(shortest), len(longest)) == (6, 25)


@pytest.mark.parametrize("gap, length", [(0, 1), (255, 1), (256, 2), (65535, 2), (65536, 3),
                                         ((1 << 24) - 1, 3), (1 << 24, 4), (0xFFFF_FFFF, 4)])
def test_key_field_length(gap, length):
    coded = model_encode((gap, 1, 0, 0, 0), 0)
    assert coded[0] & 3 == length - 1 and len(coded) == 1 + length + 4


@pytest.mark.parametrize("count, length", [(4, 1), (255, 1), (256, 2), (65535, 2), (65536, 3),
                                           ((1 << 24) - 1, 3), (1 << 24, 4), (0xFFFF_FFFF, 4)])
def test_count_field_length(count, length):
    coded = model_encode((1, count, 0, 0, 0), 0)
    assert (coded[0] >> 2) & 3 == 3 and (coded[0] >> 4) & 3 == length - 1
    assert coded[2:2 + length] == count.to_bytes(length, "little")


@pytest.mark.parametrize("rest, code", [(0, 0), (INT32_MAX, 0), (INT32_MIN, 0), (1 << 31, 1),
                                        (INT32_MIN - 1, 1), ((1 << 39) - 1, 1), (1 << 39, 2),
                                        (-(1 << 47), 2), (1 << 47, 3), (-(1 << 47) - 1, 3),
                                        ((1 << 63) - 1, 3), (-(1 << 63), 3)])
def test_rest_field_length(rest, code):
    record = (1, 5, rest + 3, 1, 2)
    coded = model_encode(record, 0)
    assert coded[0] >> 6 == code
    assert len(coded) == 1 + 1 + 1 + 8 + (4, 5, 6, 8)[code]
    assert model_decode(coded, 0) == record


def random_records(generator, count, key=0):
    records = []
    for _ in range(count):
        key += generator.choice([1, generator.randrange(1, 256), generator.randrange(256, 1 << 16),
                                 generator.randrange(1 << 16, 1 << 24), generator.randrange(1 << 24, 1 << 26)])
        if key > 0xFFFF_FFFF:
            break
        rows = generator.choice([1, 2, 3, 4, generator.randrange(5, 300), generator.randrange(300, 1 << 32)])
        low = generator.randrange(INT32_MIN, INT32_MAX + 1)
        high = generator.randrange(low, INT32_MAX + 1)
        if rows == 1:
            records.append((key, 1, low, low, low))
            continue
        middle = (rows - 2) * generator.randrange(low, high + 1)
        records.append((key, rows, low + high + middle, low, high))
    return records


def test_random_round_trip():
    generator = random.Random(3)
    records = random_records(generator, 3000)
    previous = 0
    for record in records:
        coded = model_encode(record, previous)
        assert coded == encode(record, previous)
        assert model_decode(coded, previous) == record
        previous = record[0]


@pytest.mark.parametrize("data, why", [
    ("10 01 00 00 00 00", "count length bits in a COUNT 1 record"),
    ("40 01 00 00 00 00", "rest length bits in a COUNT 1 record"),
    ("84 01 00 00 00 00 00 00 00 00", "rest length bits in a COUNT 2 record"),
    ("00 01 00 00 00", "value runs past the end"),
    ("0c 01 04 00 00 00 00 00 00 00 00 00 00 00", "rest runs past the end"),
])
def test_malformed_records_are_rejected(data, why):
    with pytest.raises(ValueError):
        groupby_model.decode_records(bytes.fromhex(data))


# BATCHES
def model_batches(records):
    batches = groupby_model.egress_batches(records)
    return [bytes(payload) for payload, _count in batches]


def decode_batch(payload):
    records = [tuple(record) for record in groupby_model.decode_records(payload)]
    offset, previous = 0, 0
    for record in records:
        assert decode(payload, offset, previous)[0] == record
        offset = decode(payload, offset, previous)[1]
        previous = record[0]
    assert offset == len(payload)
    return records


def test_fifteen_byte_records_close_a_batch_at_1020_bytes():
    records = [(0x100 + 0x1000 * i, 3, 6, 1, 3) for i in range(200)]
    batches = model_batches(records)
    assert batches == split(records)
    assert [len(batch) for batch in batches] == [1020, 1021, 961]
    assert batches[1][:4] == bytes.fromhex("0a 00 41 04")
    assert decode_batch(batches[1]) == records[68:136]


def test_records_filling_exactly_1024_bytes():
    # 16-byte records: two key bytes, a count byte and a four-byte REST
    records = [(0x100 * (i + 1), 10, 100, 1, 2) for i in range(128)]
    batches = model_batches(records)
    assert [len(batch) for batch in batches] == [1024, 1024]
    assert all(len(encode(record, 0)) == 16 for record in records)


def test_batches_hold_whole_records_and_decode_alone():
    generator = random.Random(4)
    records = random_records(generator, 5000)
    batches = model_batches(records)
    assert batches == split(records)
    decoded = []
    for index, batch in enumerate(batches):
        assert 0 < len(batch) <= BATCH_BYTES_MAX
        # a batch after a replay decodes without the batches before it
        alone = decode_batch(batch)
        first_key = alone[0][0]
        assert batch[1:1 + (batch[0] & 3) + 1] == first_key.to_bytes((batch[0] & 3) + 1, "little")
        if index + 1 < len(batches):
            following = records[len(decoded) + len(alone)]
            assert len(batch) + len(encode(following, alone[-1][0])) > BATCH_BYTES_MAX
        decoded += alone
    assert decoded == records


def test_no_records_give_no_batch():
    assert model_batches([]) == []


def test_one_record_gives_one_batch():
    assert model_batches([(7, 1, -1, -1, -1)]) == [bytes.fromhex("00 07 ff ff ff ff")]


# END OF QUERY
def test_records_sent_counts_acknowledged_batches():
    records = [(0x100 + 0x1000 * i, 3, 6, 1, 3) for i in range(200)]
    batches = groupby_model.egress_batches(records)
    assert [count for _payload, count in batches] == [68, 68, 64]
    assert [groupby_model.records_sent(batches, n) for n in range(4)] == [0, 68, 136, 200]


def test_status_block_layout():
    from model.groupby_model import Query, run_query
    rows = [(0x10, 1), (0x20, 2), (0x10, 3)]
    result = run_query(Query(3, [1024, 1024, 0, 1024], [rows], []))
    block = groupby_model.status_block(result, 1)
    assert len(block) == 48
    assert block[0] == result.status
    assert int.from_bytes(block[4:8], "little") == 3
    assert int.from_bytes(block[8:12], "little") == 1
    assert int.from_bytes(block[12:16], "little") == result.rows_spilled
    assert int.from_bytes(block[16:18], "little") == result.runs
    for p in range(4):
        assert int.from_bytes(block[20 + 4 * p:24 + 4 * p], "little") == result.partitions[p].switch_row
    assert bytes(groupby_model.status_block(result)[8:12]) == (2).to_bytes(4, "little")


# WORKED EXAMPLE OF THE INTERFACE SPECIFICATION
INTERFACE_RECORDS = [
    (0x0000_0100, 1, -5, -5, -5),
    (0x0000_0105, 2, 5, -7, 12),
    (0x0000_0200, 3, 30, -50, 100),
    (0x0000_0300, 300, 12_345, -1, 1_000),
    (0x0300_0400, 4, -(1 << 33), INT32_MIN, INT32_MIN),
]
INTERFACE_PAYLOAD = ("01 00 01 fb ff ff ff 04 05 f9 ff ff ff 0c 00 00 00 08 fb ce ff ff ff 64 00 00 00 "
                     "ec ff ff ff 1d 00 01 2c 01 ff ff ff ff e8 03 00 00 52 2c 00 00 4f 00 01 00 03 04 "
                     "00 00 00 80 00 00 00 80 00 00 00 00 ff")


def frame_crc(header, payload):
    import zlib
    return zlib.crc32(bytes(header) + bytes(payload) + bytes(-len(payload) % 4))


def test_interface_worked_batch():
    batches = model_batches(INTERFACE_RECORDS)
    assert batches == [bytes.fromhex(INTERFACE_PAYLOAD)]
    assert decode_batch(batches[0]) == INTERFACE_RECORDS
    header = bytes.fromhex("00 00 2a 04 43 00 03 00")
    assert frame_crc(header, batches[0]) == 0x2F44_8618


def test_interface_worked_end_of_query_frame():
    from model.groupby_model import PartitionStatistics, Result
    result = Result(records=INTERFACE_RECORDS, partitions=[PartitionStatistics() for _ in range(4)],
                    status=0, rows_committed=310, rows_spilled=0, runs=0)
    block = groupby_model.status_block(result)
    assert block[4:12] == bytes.fromhex("36 01 00 00 05 00 00 00")
    assert frame_crc(bytes.fromhex("01 00 2a 02 30 00 03 00"), block) == 0xAE2B_FAB7


def test_interface_first_record_of_a_batch():
    record = (0x0300_0401, 1, 77, 77, 77)
    assert model_encode(record, 0x0300_0400) == bytes.fromhex("00 01 4d 00 00 00")
    assert model_encode(record, 0) == bytes.fromhex("03 01 04 00 03 4d 00 00 00")
    assert model_encode((0, 1, 0, 0, 0), 0) == bytes(6)
