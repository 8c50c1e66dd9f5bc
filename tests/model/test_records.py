import random

from model.groupby_model import Query, run_query
from rules import OK, batches_of, colliding_keys, exact_records, key_for

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def records_of(rows, thresholds):
    result = run_query(Query(4, list(thresholds), batches_of(rows), []))
    assert result.status == OK
    return [tuple(record) for record in result.records]


def test_key_order_is_unsigned():
    keys = [0xFFFF_FFFF, 0x8000_0000, 0x7FFF_FFFF, 1, 0, 0x8000_0001]
    rows = [(key, 1) for key in keys]
    for thresholds in ([1024] * 4, [0] * 4, [0, 1024, 0, 1024]):
        records = records_of(rows, thresholds)
        assert [record[0] for record in records] == sorted(keys)


def test_sum_is_64_bit_signed_and_extremes_are_signed():
    big = key_for(0, 3, 1)
    small = key_for(1, 3, 1)
    mixed = key_for(2, 3, 1)
    rows = [(big, INT32_MAX)] * 40 + [(small, INT32_MIN)] * 40
    rows += [(mixed, -1), (mixed, 1), (mixed, INT32_MIN), (mixed, INT32_MAX), (mixed, 0)]
    expected = sorted([
        (big, 40, 40 * INT32_MAX, INT32_MAX, INT32_MAX),
        (small, 40, 40 * INT32_MIN, INT32_MIN, INT32_MIN),
        (mixed, 5, -1, INT32_MIN, INT32_MAX),
    ])
    assert records_of(rows, [1024] * 4) == expected
    assert records_of(rows, [0] * 4) == expected
    assert records_of(rows, [0, 1024, 0, 1024]) == expected


def test_negative_sum_in_table_and_spill():
    key = key_for(3, 100, 5)
    rows = [(key, -5), (key, -7), (key, 3)]
    assert records_of(rows, [1024] * 4) == [(key, 3, -9, -7, 3)]
    assert records_of(rows, [0] * 4) == [(key, 3, -9, -7, 3)]


def test_table_and_spilled_keys_merge_in_order():
    generator = random.Random(21)
    pool = [generator.getrandbits(32) for _ in range(6000)]
    rows = [(generator.choice(pool), generator.randrange(INT32_MIN, INT32_MAX + 1)) for _ in range(30000)]
    records = records_of(rows, [200, 400, 600, 1024])
    assert records == exact_records(rows)


def test_query_without_rows():
    result = run_query(Query(9, [1024] * 4, [[]], []))
    assert result.status == OK
    assert list(result.records) == []
    assert result.rows_committed == 0 and result.rows_spilled == 0 and result.runs == 0


def test_every_row_of_a_spilled_key_is_combined():
    # one key refused by its full sets and stash, rows before and after other traffic
    keys = colliding_keys(0, 44, 45, 17)
    rows = []
    for round_index in range(50):
        for key in keys:
            rows.append((key, round_index - 25))
        rows.append((key_for(1, round_index, 0), round_index))
    records = dict((record[0], record[1:]) for record in records_of(rows, [1024] * 4))
    assert records[keys[16]] == (50, sum(range(-25, 25)), -25, 24)
