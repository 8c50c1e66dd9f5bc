import random

from model.groupby_model import Query, run_query
from rules import (NONE, OK, SPILL_FULL, SPILL_ROWS_MAX, batches_of, colliding_keys,
                   exact_records, expectation, is_prefix)


def test_equally_frequent_keys_stay_in_the_tables():
    # 4,096 random keys of equal frequency at threshold 1,024: only the threshold refuses
    generator = random.Random(2024)
    keys = set()
    while len(keys) < 4096:
        keys.add(generator.getrandbits(32))
    keys = sorted(keys)
    rows = [(key, repeat) for repeat in range(4) for key in keys]
    result = run_query(Query(8, [1024] * 4, batches_of(rows), []))
    assert result.status == OK
    partitions, spilled = expectation([1024] * 4, rows)
    assert result.rows_spilled == spilled
    for index, part in enumerate(result.partitions):
        assert part.switch_row == partitions[index].switch_row
        assert part.refused_threshold == partitions[index].refused_threshold
        assert part.refused_set_full == partitions[index].refused_set_full == 0
        assert (NONE if part.first_set_full is None else part.first_set_full) == partitions[index].first_set_full
    assert [tuple(record) for record in result.records] == exact_records(rows)


def test_colliding_keys_can_fill_the_spill_memory():
    # 32 keys share each pair of sets: 12 kept in the sets, 4 in the stash of the
    # whole partition, and 636 of 1,024 refused set-full in each round
    keys = []
    for partition in range(4):
        for group in range(32):
            keys += colliding_keys(partition, group, 127 - group, 32)
    spilled_per_round = 4 * (32 * 32 - 32 * 12 - 4)
    rounds = SPILL_ROWS_MAX // spilled_per_round + 1
    rows = [(key, round_index) for round_index in range(rounds) for key in keys]
    result = run_query(Query(8, [1024] * 4, batches_of(rows), []))
    assert result.status == SPILL_FULL
    for part in result.partitions:
        assert part.switch_row == NONE and part.refused_threshold == 0
        assert part.first_set_full != NONE and part.first_set_full is not None
        assert part.occupancy == 32 * 12 + 4
    assert is_prefix([tuple(record) for record in result.records], exact_records(rows))
