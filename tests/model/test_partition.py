import random

from model.groupby_model import Query, run_query
from rules import (NONE, OK, THRESHOLD_MAX, batches_of, colliding_keys, exact_records,
                   expectation, key_for, hash_of)


def run(thresholds, rows, events=(), query_id=1):
    result = run_query(Query(query_id, list(thresholds), batches_of(rows), list(events)))
    return result


def records_of(result):
    return [tuple(record) for record in result.records]


def statistics(partition):
    return (partition.switch_row, NONE if partition.first_set_full is None else partition.first_set_full,
            partition.hits, partition.inserts, partition.refused_threshold,
            partition.refused_set_full, partition.occupancy)


def expected_statistics(partition):
    return (partition.switch_row, partition.first_set_full, partition.hits, partition.inserts,
            partition.refused_threshold, partition.refused_set_full, partition.occupancy)


def test_one_key_inserts_then_hits():
    key = key_for(1, 40, 3)
    rows = [(key, v) for v in (5, -7, 12, 0, 3)]
    result = run([1024] * 4, rows)
    assert result.status == OK
    assert records_of(result) == [(key, 5, 13, -7, 12)]
    part = result.partitions[1]
    assert (part.hits, part.inserts, part.occupancy) == (4, 1, 1)
    assert part.refused_threshold == 0 and part.refused_set_full == 0
    assert part.switch_row == NONE and part.first_set_full is None
    assert result.rows_committed == 5 and result.rows_spilled == 0 and result.runs == 0


def test_two_rows_of_a_new_key_back_to_back():
    # the second row must see the slot inserted by the first
    key = key_for(2, 9)
    result = run([1024] * 4, [(key, 1), (key, 2)])
    part = result.partitions[2]
    assert (part.inserts, part.hits, part.occupancy) == (1, 1, 1)
    assert records_of(result) == [(key, 2, 3, 1, 2)]


def test_threshold_zero_spills_every_row():
    generator = random.Random(3)
    rows = [(generator.getrandbits(32), generator.randrange(-50, 50)) for _ in range(3000)]
    rows += rows[:500]
    result = run([0] * 4, rows)
    assert result.status == OK
    assert result.rows_spilled == len(rows)
    assert result.runs == 1
    first_row = {}
    counts = [0] * 4
    for index, (key, _value) in enumerate(rows):
        partition = hash_of(key) >> 30
        first_row.setdefault(partition, index)
        counts[partition] += 1
    for partition in range(4):
        part = result.partitions[partition]
        assert part.switch_row == first_row[partition]
        assert part.refused_threshold == counts[partition]
        assert part.inserts == 0 and part.hits == 0 and part.occupancy == 0
        assert part.refused_set_full == 0 and part.first_set_full is None
    assert records_of(result) == exact_records(rows)


def keys_filling_partition(partition, count):
    # eight keys per left set spread over the right half, so no set-full refusal
    return [key_for(partition, index % 128, 1 + index // 128) for index in range(count)]


def test_threshold_1024_admits_exactly_1024_keys():
    keys = keys_filling_partition(2, 1025)
    rows = [(key, 1) for key in keys] + [(keys[0], 2), (keys[1024], 3), (keys[1023], 4)]
    result = run([1024] * 4, rows)
    assert result.status == OK
    part = result.partitions[2]
    assert part.occupancy == 1024 and part.inserts == 1024
    assert part.switch_row == 1024
    assert part.refused_threshold == 2
    assert part.refused_set_full == 0 and part.first_set_full is None
    assert part.hits == 2
    assert result.rows_spilled == 2
    assert records_of(result) == exact_records(rows)


def test_threshold_1024_with_1024_keys_never_switches():
    keys = keys_filling_partition(3, 1024)
    rows = [(key, -1) for key in keys]
    result = run([1024] * 4, rows)
    part = result.partitions[3]
    assert part.occupancy == 1024 and part.switch_row == NONE
    assert result.rows_spilled == 0


def test_threshold_above_1024_acts_as_1024():
    keys = keys_filling_partition(0, 1030)
    rows = [(key, 1) for key in keys]
    result = run([5000, 1024, 1024, 1024], rows)
    part = result.partitions[0]
    assert part.occupancy == 1024
    assert part.switch_row == 1024
    assert part.refused_threshold == 6


def test_key_straddling_the_switch():
    early = [key_for(0, s, 9) for s in (10, 20, 30)]
    late = key_for(0, 40, 9)
    neighbour = key_for(1, 40, 9)
    rows = [(early[0], 5), (early[1], 6), (neighbour, 0), (early[2], 7),
            (late, -3), (early[0], 8), (late, 100), (neighbour, 1), (early[0], -9), (late, 4)]
    result = run([3, 1024, 1024, 1024], rows)
    assert result.status == OK
    part = result.partitions[0]
    assert part.switch_row == 4
    assert part.hits == 2 and part.inserts == 3
    assert part.refused_threshold == 3 and part.occupancy == 3
    assert result.rows_spilled == 3
    records = dict((record[0], record[1:]) for record in records_of(result))
    assert records[early[0]] == (3, 4, -9, 8)
    assert records[late] == (3, 101, -3, 100)
    assert records[neighbour] == (2, 1, 0, 1)
    assert result.partitions[1].switch_row == NONE


def test_row_index_counts_every_partition_in_commit_order():
    filler = [(key_for(3, s % 128, 1 + s // 128), s) for s in range(300)]
    keys = colliding_keys(2, 77, 78, 17)
    rows = filler + [(key, 0) for key in keys]
    result = run([1024] * 4, rows)
    assert result.partitions[2].first_set_full == 316
    assert result.rows_committed == 317


def test_rows_are_accounted_in_every_partition():
    generator = random.Random(5)
    pool = [generator.getrandbits(32) for _ in range(2500)]
    rows = [(generator.choice(pool), generator.randrange(-(1 << 31), 1 << 31)) for _ in range(20000)]
    thresholds = [0, 300, 700, 1024]
    result = run(thresholds, rows)
    assert result.status == OK
    counts = [0] * 4
    for key, _value in rows:
        counts[hash_of(key) >> 30] += 1
    partitions, spilled = expectation(thresholds, rows)
    for index, part in enumerate(result.partitions):
        total = part.hits + part.inserts + part.refused_threshold + part.refused_set_full
        assert total == counts[index]
        assert part.occupancy == part.inserts <= min(thresholds[index], THRESHOLD_MAX)
        assert statistics(part) == expected_statistics(partitions[index])
    assert result.rows_spilled == spilled
    assert result.rows_committed == len(rows)
    assert records_of(result) == exact_records(rows)
