import math
from collections import Counter

import pytest

from model.groupby_model import PARTITIONS, generate_rows, left_set_of, partition_of

ZIPF_KEYS = 100_000
ZIPF_ROWS = 2_000_000


def zipf_query(seed_keys=ZIPF_KEYS, rows=ZIPF_ROWS, exponent=1.0):
    return {"pools": {"ranks": {"keys": seed_keys}},
            "rows": [{"pool": "ranks", "rows": rows, "order": "zipf", "exponent": exponent}]}


def zipf_keys(seed):
    # rank r is the pool's key r, so a run with one row per rank in cycle order lists them
    query = {"pools": {"ranks": {"keys": ZIPF_KEYS}},
             "rows": [{"pool": "ranks", "rows": ZIPF_KEYS, "order": "cycle"}]}
    return [key for key, _ in generate_rows(query, seed)]


@pytest.fixture(scope="module")
def zipf_rows():
    return generate_rows(zipf_query(), 2901)


# ZIPF RANKS
def test_zipf_rank_frequencies_follow_one_over_rank(zipf_rows):
    keys = zipf_keys(2901)
    counts = Counter(key for key, _ in zipf_rows)
    harmonic = sum(1.0 / rank for rank in range(1, ZIPF_KEYS + 1))

    # every one of the first 100 ranks within 5 standard deviations of n / (k H)
    for rank in range(1, 101):
        share = 1.0 / (rank * harmonic)
        expected = ZIPF_ROWS * share
        deviation = math.sqrt(ZIPF_ROWS * share * (1.0 - share))
        assert abs(counts[keys[rank - 1]] - expected) <= 5 * deviation, rank

    # bands of ranks, each within 5 standard deviations of its share
    for first, last in ((101, 1_000), (1_001, 10_000), (10_001, 100_000)):
        share = sum(1.0 / rank for rank in range(first, last + 1)) / harmonic
        expected = ZIPF_ROWS * share
        deviation = math.sqrt(ZIPF_ROWS * share * (1.0 - share))
        observed = sum(counts[keys[rank - 1]] for rank in range(first, last + 1))
        assert abs(observed - expected) <= 5 * deviation, (first, last)

    # least-squares slope of log count on log rank over ranks 1 to 1,000
    points = [(math.log(rank), math.log(counts[keys[rank - 1]])) for rank in range(1, 1_001)]
    mean_x = sum(x for x, _ in points) / len(points)
    mean_y = sum(y for _, y in points) / len(points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
    assert abs(slope + 1.0) < 0.02


def test_zipf_rows_use_only_pool_keys(zipf_rows):
    keys = set(zipf_keys(2901))
    assert len(zipf_rows) == ZIPF_ROWS
    assert all(key in keys for key, _ in zipf_rows)


# RANK TO KEY MAPPING
def test_zipf_mapping_reproducible_from_seed():
    small = zipf_query(seed_keys=1_000, rows=20_000)
    assert generate_rows(small, 7) == generate_rows(small, 7)
    assert generate_rows(small, 7) != generate_rows(small, 8)
    assert zipf_keys(2901) == zipf_keys(2901)
    assert len(set(zipf_keys(2901))) == ZIPF_KEYS


def test_zipf_ranks_spread_over_partitions_and_sets():
    keys = zipf_keys(2901)[:1_000]
    partitions = Counter(partition_of(key) for key in keys)
    assert all(200 <= partitions[p] <= 300 for p in range(PARTITIONS))
    for p in range(PARTITIONS):
        sets = {left_set_of(key) for key in keys if partition_of(key) == p}
        assert len(sets) >= 95, p


# WEIGHTED KEYS
def test_weighted_shares():
    rows = 1_000_000
    query = {"pools": {"groups": {"keys": 3, "partitions": [0, 1, 2]}},
             "rows": [{"pool": "groups", "rows": rows, "order": "weighted", "weights": [60, 30, 10]}]}
    generated = generate_rows(query, 2801)
    keys = [key for key, _ in generate_rows(dict(query, rows=[{"pool": "groups", "rows": 3, "order": "cycle"}]), 2801)]
    counts = Counter(key for key, _ in generated)
    assert set(counts) == set(keys)
    for key, share in zip(keys, (0.6, 0.3, 0.1)):
        deviation = math.sqrt(rows * share * (1.0 - share))
        assert abs(counts[key] - rows * share) <= 5 * deviation
    assert [partition_of(key) for key in keys] == [0, 1, 2]


def test_weighted_order_rejects_bad_weights():
    for weights in ([1, 1], [1, 1, 1, 1], [1, -1, 1], [0, 0, 0]):
        query = {"pools": {"groups": {"keys": 3}},
                 "rows": [{"pool": "groups", "rows": 10, "order": "weighted", "weights": weights}]}
        with pytest.raises(ValueError):
            generate_rows(query, 1)
