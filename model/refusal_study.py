"""Set-full refusals of the two-choice tables below the threshold, by key family and stash size."""

import argparse
import math
import multiprocessing
import sys

import numpy as np

from model import groupby_model as model

KEYS = 4096
THRESHOLD = 1024
STASH_SIZES = range(model.STASH_SLOTS + 1)
LOAD_BINS = ((0, 9), (9, 10), (10, 12), (12, 16), (16, 32), (32, 1024))
DENOMINATOR_BINS = ((1, 16), (17, 64), (65, 256), (257, 512), (513, 4096), (4097, 4097))
CROSS_CHECKS = 8


# KEY FAMILIES
def random_keys(rng, trials):
    keys = rng.integers(0, 1 << 32, size=(trials, KEYS), dtype=np.uint64)
    for t in range(trials):
        while len(np.unique(keys[t])) < KEYS:
            keys[t] = rng.integers(0, 1 << 32, size=KEYS, dtype=np.uint64)
    return keys, np.zeros(trials, dtype=np.uint64)


def strided_keys(rng, strides):
    bases = rng.integers(0, 1 << 32, size=len(strides), dtype=np.uint64)
    index = np.arange(KEYS, dtype=np.uint64)
    keys = (bases[:, None] + index[None, :] * strides[:, None]) & np.uint64(0xFFFFFFFF)
    return keys, strides


def family_keys(family, rng, trials):
    if family == "random":
        return random_keys(rng, trials)
    if family == "sequential":
        return strided_keys(rng, np.ones(trials, dtype=np.uint64))
    if family == "strided":
        return strided_keys(rng, rng.integers(1, (1 << 20) + 1, size=trials, dtype=np.uint64))
    if family == "power_of_two":
        return strided_keys(rng, np.uint64(1) << (np.arange(trials, dtype=np.uint64) % np.uint64(21)))
    raise ValueError(f"unknown family {family}")


# HASHES
CRC_TABLE = np.array(model.CRC32C_TABLE, dtype=np.uint64)


def hashes(keys):
    h1 = (keys * np.uint64(model.HASH_MULTIPLIER)) & np.uint64(0xFFFFFFFF)
    crc = np.zeros_like(keys)
    for shift in (0, 8, 16, 24):
        crc = (crc >> np.uint64(8)) ^ CRC_TABLE[(crc ^ (keys >> np.uint64(shift))) & np.uint64(0xFF)]
    partition = (h1 >> np.uint64(30)).astype(np.int64)
    left = ((h1 >> np.uint64(23)) & np.uint64(127)).astype(np.int64)
    right = (crc & np.uint64(127)).astype(np.int64)
    return partition, left, right


# TABLE
def place(partition, left, right):
    """Run the probe rule without threshold or stash over every trial at once.

    Returns, per key, whether it went into a set and whether it found both sets full.
    Keys of one query are distinct, so every key misses. The set contents are the same
    for every stash size and up to the row at which the threshold is reached.
    """
    trials = partition.shape[0]
    fill = np.zeros(trials * model.PARTITIONS * 2 * model.HALF_SETS, dtype=np.int8)
    base = (np.arange(trials)[:, None] * model.PARTITIONS + partition) * 2 * model.HALF_SETS
    left_index = base + left
    right_index = base + model.HALF_SETS + right
    inserted = np.zeros(partition.shape, dtype=bool)
    full = np.zeros(partition.shape, dtype=bool)
    for k in range(KEYS):
        a = fill[left_index[:, k]]
        b = fill[right_index[:, k]]
        go_left = (a <= b) & (a < model.WAYS)
        go_right = ~go_left & (b < model.WAYS)
        fill[left_index[go_left, k]] += 1
        fill[right_index[go_right, k]] += 1
        inserted[:, k] = go_left | go_right
        full[:, k] = ~inserted[:, k]
    return inserted, full


def refusals(partition, inserted, full, stash):
    """SET_FULL refusals per trial and partition with a stash of the given size."""
    counts = np.zeros((partition.shape[0], model.PARTITIONS), dtype=np.int64)
    for p in range(model.PARTITIONS):
        mine = partition == p
        placed = (inserted & mine).astype(np.int32)
        both_full = (full & mine).astype(np.int32)
        placed_before = np.cumsum(placed, axis=1) - placed
        full_before = np.cumsum(both_full, axis=1) - both_full
        occupancy = placed_before + np.minimum(full_before, stash)
        refused = (both_full == 1) & (occupancy < THRESHOLD) & (full_before >= stash)
        counts[:, p] = refused.sum(axis=1)
    return counts


def left_load(partition, left):
    """Keys per reached left set among the keys that each partition can admit.

    Only the first THRESHOLD keys of a partition count, because later ones meet the
    threshold. A partition without keys gets 0.
    """
    trials = partition.shape[0]
    load = np.zeros((trials, model.PARTITIONS))
    for p in range(model.PARTITIONS):
        mine = partition == p
        admitted = mine & (np.cumsum(mine, axis=1) <= THRESHOLD)
        seen = np.zeros((trials, model.HALF_SETS), dtype=bool)
        rows, columns = np.nonzero(admitted)
        seen[rows, left[rows, columns]] = True
        reached = seen.sum(axis=1)
        load[:, p] = np.where(reached > 0, admitted.sum(axis=1) / np.maximum(reached, 1), 0)
    return load


def denominators(strides):
    """Smallest q with q x step within 2^-12 of a whole turn, step = stride x multiplier / 2^32.

    The keys base + i x stride then lie near q points of the h1 circle, so a small q
    means few left sets. 4097 stands for none up to 4,096.
    """
    step = ((strides * np.uint64(model.HASH_MULTIPLIER)) & np.uint64(0xFFFFFFFF)).astype(np.float64) / 2**32
    result = np.full(len(strides), 4097)
    for q in range(4096, 0, -1):
        turn = (q * step) % 1.0
        result[np.minimum(turn, 1.0 - turn) < 2.0**-12] = q
    return result


def model_refusals(keys, stash):
    """The same figure from the bit-exact model's table, one key at a time."""
    tables = [model.PartitionTable(THRESHOLD, stash) for _ in range(model.PARTITIONS)]
    counts = [0] * model.PARTITIONS
    for key in keys:
        p = model.partition_of(key)
        if tables[p].probe(key) == "set_full":
            counts[p] += 1
    return counts


# ESTIMATES
def fluid_estimate(keys=THRESHOLD, steps=100):
    """Shares of full left and right sets and expected both-full keys of one partition.

    x[i] and y[i] are the shares of left and right sets holding at least i keys, and
    the equations are integrated in `steps` sub-steps a key.
    """
    x = np.zeros(model.WAYS + 1)
    y = np.zeros(model.WAYS + 1)
    x[0] = y[0] = 1.0
    both_full = 0.0
    for _ in range(keys):
        both_full += x[model.WAYS] * y[model.WAYS]
        for _ in range(steps):
            dx = np.zeros_like(x)
            dy = np.zeros_like(y)
            dx[1:] = (x[:-1] - x[1:]) * y[:-1] / model.HALF_SETS
            dy[1:] = (y[:-1] - y[1:]) * x[1:] / model.HALF_SETS
            x += dx / steps
            y += dy / steps
    return x[model.WAYS], y[model.WAYS], both_full


def single_hash_kept(keys=THRESHOLD):
    """Keys kept by one hash into 256 sets of 6 ways, Poisson approximation."""
    mean = keys / (2 * model.HALF_SETS)
    probability = [math.exp(-mean) * mean ** k / math.factorial(k) for k in range(model.WAYS)]
    kept = sum(k * p for k, p in enumerate(probability)) + model.WAYS * (1 - sum(probability))
    return 2 * model.HALF_SETS * kept


# STUDY
def run_chunk(arguments):
    family, seed, trials = arguments
    rng = np.random.default_rng(seed)
    keys, strides = family_keys(family, rng, trials)
    partition, left, right = hashes(keys)
    inserted, full = place(partition, left, right)
    counts = np.stack([refusals(partition, inserted, full, s) for s in STASH_SIZES])
    population = np.stack([(partition == p).sum(axis=1) for p in range(model.PARTITIONS)], axis=1)

    # compare the first trials and the worst ones with the model
    worst = np.argsort(-counts[0].sum(axis=1), kind="stable")[:CROSS_CHECKS]
    mismatches = []
    for t in sorted(set(range(min(CROSS_CHECKS, trials))) | set(worst.tolist())):
        for s in (0, model.STASH_SLOTS):
            expected = model_refusals([int(k) for k in keys[t]], s)
            if expected != counts[s, t].tolist():
                mismatches.append((family, seed, t, s, expected, counts[s, t].tolist()))
    return dict(family=family, counts=counts, left_load=left_load(partition, left),
                population=population, strides=strides, denominators=denominators(strides),
                mismatches=mismatches, checked=len(set(range(min(CROSS_CHECKS, trials))) | set(worst.tolist())))


def merge(parts):
    merged = {}
    for part in parts:
        entry = merged.setdefault(part["family"], dict(counts=[], left_load=[], population=[], strides=[],
                                                        denominators=[], mismatches=[], checked=0))
        for name in ("counts", "left_load", "population", "strides", "denominators"):
            entry[name].append(part[name])
        entry["mismatches"] += part["mismatches"]
        entry["checked"] += part["checked"]
    for entry in merged.values():
        entry["counts"] = np.concatenate(entry["counts"], axis=1)
        for name in ("left_load", "population", "strides", "denominators"):
            entry[name] = np.concatenate(entry[name])
    return merged


# REPORT
def histogram_row(label, counts):
    per_query = counts.sum(axis=1)
    queries = len(per_query)
    partitions = counts.size
    cells = [label, str(queries),
             f"{(per_query > 0).sum()}",
             f"{(counts > 0).sum()} / {partitions}",
             f"{per_query.mean():.4f}",
             f"{int(per_query.max())}",
             " ".join(f"{(per_query == n).sum()}" for n in (0, 1, 2)) + f" {((per_query >= 3) & (per_query <= 10)).sum()}"
             f" {(per_query > 10).sum()}"]
    return "| " + " | ".join(cells) + " |"


def report(merged, arguments):
    lines = [f"refusal study: {KEYS} distinct keys a query, threshold {THRESHOLD}, seed {arguments.seed}, "
             f"{arguments.trials} trials a family", ""]
    header = ("| family, stash | queries | queries refusing | partitions refusing | mean per query | "
              "max per query | queries with 0 / 1 / 2 / 3-10 / >10 |")
    lines += [header, "|" + "---|" * 7]
    for family, entry in merged.items():
        for s in STASH_SIZES:
            lines.append(histogram_row(f"{family}, {s}", entry["counts"][s]))
    lines.append("")

    lines.append("Keys a partition gets (all families): min "
                 + ", ".join(f"{f} {int(e['population'].min())}" for f, e in merged.items())
                 + "; max " + ", ".join(f"{f} {int(e['population'].max())}" for f, e in merged.items()))
    lines.append("")

    lines.append("Partitions by keys per reached left set among the keys they can admit:")
    lines += ["", "| family | keys per left set | partitions | refusing, stash 0 | refusing, stash 4 | "
              "mean refusals, stash 4 |", "|" + "---|" * 6]
    for family, entry in merged.items():
        load = entry["left_load"]
        for low, high in LOAD_BINS:
            chosen = (load > low) & (load <= high)
            if not chosen.any():
                continue
            stash0 = entry["counts"][0][chosen]
            stash4 = entry["counts"][model.STASH_SLOTS][chosen]
            lines.append(f"| {family} | {low} to {high} | {chosen.sum()} | {(stash0 > 0).sum()} | "
                         f"{(stash4 > 0).sum()} | {stash4.mean():.2f} |")
    lines.append("")

    lines.append("Queries by the denominator q of the stride's step on the h1 circle:")
    lines += ["", "| family | q | queries | refusing, stash 0 | refusing, stash 4 | "
              "mean refusals, stash 4 | most keys per left set |", "|" + "---|" * 7]
    for family in ("sequential", "strided", "power_of_two"):
        entry = merged.get(family)
        if entry is None:
            continue
        for low, high in DENOMINATOR_BINS:
            chosen = (entry["denominators"] >= low) & (entry["denominators"] <= high)
            if not chosen.any():
                continue
            stash0 = entry["counts"][0][chosen].sum(axis=1)
            stash4 = entry["counts"][model.STASH_SLOTS][chosen].sum(axis=1)
            label = "none to 4096" if low > 4096 else f"{low} to {high}"
            lines.append(f"| {family} | {label} | {chosen.sum()} | {(stash0 > 0).sum()} | "
                         f"{(stash4 > 0).sum()} | {stash4.mean():.2f} | "
                         f"{entry['left_load'][chosen].max():.1f} |")
    lines.append("")

    left_full, right_full, both_full = fluid_estimate()
    lines.append(f"fluid estimate at {THRESHOLD} keys: left sets full {100 * left_full:.2f}%, right sets full "
                 f"{100 * right_full:.3f}%, both-full keys {both_full:.2e} a partition; one hash into "
                 f"{2 * model.HALF_SETS} sets would keep {single_hash_kept():.1f} keys")
    for stash in STASH_SIZES:
        measured = merged["random"]["counts"][0].mean() if "random" in merged else float("nan")
        lines.append(f"  stash {stash}: P(refusal) a partition ~ m^{stash + 1} / {stash + 1}! = "
                     f"{measured ** (stash + 1) / math.factorial(stash + 1):.1e} with the measured random m = "
                     f"{measured:.2e}")
    lines.append("")

    checked = sum(e["checked"] for e in merged.values())
    mismatches = [m for e in merged.values() for m in e["mismatches"]]
    lines.append(f"cross-check with the model's table: {checked} queries at stash 0 and "
                 f"{model.STASH_SLOTS}, {len(mismatches)} mismatches")
    for m in mismatches[:10]:
        lines.append(f"  MISMATCH family {m[0]} seed {m[1]} trial {m[2]} stash {m[3]}: "
                     f"model {m[4]}, study {m[5]}")
    return lines, mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.refusal_study")
    parser.add_argument("--trials", type=int, default=10000, help="queries per family")
    parser.add_argument("--quick", action="store_true", help="200 queries per family")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--chunk", type=int, default=1000)
    arguments = parser.parse_args(argv)
    if arguments.quick:
        arguments.trials = 200
    if arguments.trials < 1 or arguments.chunk < 1 or arguments.jobs < 1:
        parser.error("trials, chunk and jobs must be positive")

    families = ("random", "sequential", "strided", "power_of_two")
    work = []
    for number, family in enumerate(families):
        done = 0
        while done < arguments.trials:
            size = min(arguments.chunk, arguments.trials - done)
            work.append((family, arguments.seed * 1_000_003 + number * 10_007 + done, size))
            done += size
    with multiprocessing.Pool(arguments.jobs) as pool:
        parts = pool.map(run_chunk, work)

    lines, mismatches = report(merge(parts), arguments)
    print("\n".join(lines))
    if mismatches:
        print("FAIL the study's table disagrees with the model")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
