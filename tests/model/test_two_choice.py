import random

import pytest

import model.groupby_model as groupby_model
from model.groupby_model import Query, run_query
from rules import (NONE, OK, STASH_SLOTS, TABLE_SLOTS, WAYS, batches_of, colliding_keys,
                   exact_records, expectation, key_for, left_set, right_set, slot_number)


def run(thresholds, rows):
    return run_query(Query(1, list(thresholds), batches_of(rows), []))


def records_of(result):
    return [tuple(record) for record in result.records]


def slots_of(result, partition):
    return dict(result.slot_maps[partition])


# SLOT NUMBERING
def test_slot_numbers_cover_both_halves_once():
    numbers = set()
    for way in range(WAYS):
        for half in range(2):
            for set_index in range(128):
                number = groupby_model.slot_number(way, half, set_index)
                assert number == slot_number(way, half, set_index)
                assert number >> 8 == way and (number >> 7) & 1 == half and number & 0x7F == set_index
                numbers.add(number)
    assert numbers == set(range(TABLE_SLOTS))
    assert groupby_model.TABLE_SLOTS == TABLE_SLOTS and groupby_model.STASH_SLOTS == STASH_SLOTS
    assert TABLE_SLOTS + STASH_SLOTS - 1 < 1 << 11


def test_slot_number_examples():
    assert slot_number(0, 0, 0) == 0
    assert slot_number(0, 1, 40) == 168
    assert slot_number(5, 1, 127) == 1535
    assert slot_number(2, 0, 3) == 515


# SET CHOICE
def test_new_keys_alternate_between_the_two_sets():
    # equal occupancy goes left, so keys sharing both sets alternate left, right
    keys = colliding_keys(2, 17, 90, 12)
    result = run([1024] * 4, [(key, 1) for key in keys])
    assert result.status == OK
    slots = slots_of(result, 2)
    for index, key in enumerate(keys):
        way, half = index // 2, index % 2
        assert slots[key] == slot_number(way, half, 17 if half == 0 else 90)
    part = result.partitions[2]
    assert part.inserts == 12 and part.occupancy == 12 and part.refused_set_full == 0


def test_key_goes_to_the_less_occupied_set():
    # left set 5 ends with two ways and right set 9 with one
    pair = colliding_keys(1, 5, 9, 3)
    right_empty = colliding_keys(1, 5, 10, 1, start=5000)[0]
    left_empty = colliding_keys(1, 6, 9, 1, start=5000)[0]
    rows = [(key, 1) for key in pair] + [(right_empty, 2), (left_empty, 3)]
    result = run([1024] * 4, rows)
    slots = slots_of(result, 1)
    assert slots[pair[0]] == slot_number(0, 0, 5)
    assert slots[pair[1]] == slot_number(0, 1, 9)
    assert slots[pair[2]] == slot_number(1, 0, 5)
    assert slots[right_empty] == slot_number(0, 1, 10)
    assert slots[left_empty] == slot_number(0, 0, 6)


def test_lowest_free_way_within_a_set():
    keys = colliding_keys(0, 33, 44, 6)
    rows = [(key, index) for index, key in enumerate(keys)]
    result = run([1024] * 4, rows)
    slots = slots_of(result, 0)
    assert sorted(slots[key] for key in keys[0::2]) == [slot_number(w, 0, 33) for w in range(3)]
    assert sorted(slots[key] for key in keys[1::2]) == [slot_number(w, 1, 44) for w in range(3)]


# STASH
def test_stash_takes_keys_when_both_sets_are_full():
    keys = colliding_keys(3, 100, 7, 12 + STASH_SLOTS)
    rows = [(key, -index) for index, key in enumerate(keys)] + [(keys[12], 5), (keys[15], 6)]
    result = run([1024] * 4, rows)
    assert result.status == OK
    slots = slots_of(result, 3)
    assert [slots[key] for key in keys[12:]] == [TABLE_SLOTS + s for s in range(STASH_SLOTS)]
    part = result.partitions[3]
    assert part.inserts == 16 and part.occupancy == 16 and part.hits == 2
    assert part.refused_set_full == 0 and part.first_set_full is None
    assert result.rows_spilled == 0
    assert records_of(result) == exact_records(rows)


def test_set_full_refusal_after_the_stash():
    keys = colliding_keys(0, 5, 77, 12 + STASH_SLOTS + 2)
    other = key_for(3, 5, 1)
    rows = [(other, 100)] + [(key, index) for index, key in enumerate(keys)]
    rows += [(keys[0], 5), (keys[17], -6), (keys[16], 7), (keys[12], 8)]
    result = run([1024] * 4, rows)
    assert result.status == OK
    part = result.partitions[0]
    assert part.first_set_full == 17
    assert part.switch_row == NONE and part.refused_threshold == 0
    assert part.refused_set_full == 4
    assert part.inserts == 16 and part.occupancy == 16 and part.hits == 2
    assert result.rows_spilled == 4 and result.runs == 1
    assert records_of(result) == exact_records(rows)
    assert keys[16] not in slots_of(result, 0) and keys[17] not in slots_of(result, 0)


# REFUSAL CAUSES
def test_threshold_checked_before_set_full():
    keys = colliding_keys(1, 7, 8, 17)
    rows = [(key, 10) for key in keys]
    result = run([1024, 16, 1024, 1024], rows)
    part = result.partitions[1]
    assert part.refused_threshold == 1 and part.switch_row == 16
    assert part.refused_set_full == 0 and part.first_set_full is None


def test_refusal_cause_is_decided_per_row():
    keys = colliding_keys(0, 1, 2, 17)
    spare = key_for(0, 2, 1)
    rows = [(key, 1) for key in keys] + [(spare, 1), (keys[16], 2)]
    result = run([17, 1024, 1024, 1024], rows)
    part = result.partitions[0]
    assert part.first_set_full == 16 and part.refused_set_full == 1
    assert part.switch_row == 18 and part.refused_threshold == 1
    assert part.inserts == 17 and part.occupancy == 17
    result = run([16, 1024, 1024, 1024], rows)
    part = result.partitions[0]
    assert part.first_set_full is None and part.switch_row == 16
    assert part.refused_threshold == 3 and part.occupancy == 16


def test_random_keys_against_the_probe_rule():
    generator = random.Random(12)
    pool = [generator.getrandbits(32) for _ in range(5000)]
    pool += colliding_keys(2, 60, 61, 24)
    rows = [(generator.choice(pool), generator.randrange(-1000, 1000)) for _ in range(20000)]
    thresholds = [0, 300, 1024, 900]
    partitions, spilled = expectation(thresholds, rows)
    result = run(thresholds, rows)
    assert result.status == OK
    assert partitions[2].refused_set_full > 0
    for index, part in enumerate(result.partitions):
        expected = partitions[index]
        first = NONE if part.first_set_full is None else part.first_set_full
        assert (part.switch_row, first, part.hits, part.inserts, part.refused_threshold,
                part.refused_set_full, part.occupancy) == (
            expected.switch_row, expected.first_set_full, expected.hits, expected.inserts,
            expected.refused_threshold, expected.refused_set_full, expected.occupancy)
        assert slots_of(result, index) == expected.slots
    assert result.rows_spilled == spilled
    assert records_of(result) == exact_records(rows)


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_no_refusal_below_threshold_with_random_keys(seed):
    # 1,024 random keys per partition fill two thirds of the table
    generator = random.Random(seed)
    keys = set()
    while len(keys) < 4096:
        keys.add(generator.getrandbits(32))
    rows = [(key, 1) for key in sorted(keys)]
    partitions, _spilled = expectation([1024] * 4, rows)
    assert all(part.refused_set_full == 0 for part in partitions)
    result = run([1024] * 4, rows)
    for index, part in enumerate(result.partitions):
        assert part.refused_set_full == 0 and part.first_set_full is None
        assert part.occupancy == partitions[index].occupancy
