# Set-full refusal study

The study decides the stash size of the two-choice tables and measures how often keys
are refused as SET_FULL below the threshold. It was run with

```
python3 -m model.refusal_study --trials 10000 --seed 1 --jobs 3
```

in 36 s on three cores (numpy 2.4.6, Python 3.11.7). Each query has 4,096 distinct keys,
one row a key in generation order, threshold 1,024 in every partition. The script runs
the probe rule without threshold or stash over all queries of a chunk at once, which
gives the same set contents as the real rule up to the row at which the threshold is
reached, and then counts refusals for each stash size from the positions of the keys
that found both sets full.

## Results

| Family, stash | Queries refusing | Partitions refusing | Mean refused keys a query | Most in one query |
|---|---|---|---|---|
| random, 0 | 14 | 14 / 40,000 | 0.0014 | 1 |
| random, 1 to 4 | 0 | 0 | 0 | 0 |
| consecutive, 0 to 4 | 0 | 0 | 0 | 0 |
| power-of-two stride, 0 | 33 | 34 / 40,000 | 0.0036 | 3 |
| power-of-two stride, 1 | 2 | 2 / 40,000 | 0.0002 | 1 |
| power-of-two stride, 2 to 4 | 0 | 0 | 0 | 0 |
| random stride, 0 | 730 | 2,497 / 40,000 | 11.84 | 2,049 |
| random stride, 1 | 626 | 2,208 / 40,000 | 11.59 | 2,047 |
| random stride, 4 | 513 | 1,827 / 40,000 | 10.96 | 2,041 |

The random-stride queries were then grouped by the smallest q for which q times the h1
step comes within 2^20 of a multiple of 2^32:

```
| strided | 1 to 16 | 42 | 39 | 34 | 405.62 | 256.0 |
| strided | 17 to 64 | 148 | 139 | 117 | 263.64 | 124.2 |
| strided | 65 to 256 | 581 | 455 | 344 | 91.86 | 54.4 |
| strided | 257 to 512 | 758 | 78 | 18 | 0.24 | 15.2 |
| strided | 513 to 4096 | 8471 | 19 | 0 | 0.00 | 8.0 |
```

(columns: q, queries, refusing at stash 0, refusing at stash 4, mean refused keys at
stash 4, most admitted keys per reached left set in any partition). By partition, every
one of the 199 partitions with more than 32 keys per reached left set refused at
stash 4, and 16 of the 37,518 partitions with at most 9 did.

## What it decided

- A stash of 4 entries. Random and consecutive keys need none or one entry in every
  query run, power-of-two strides need two, and the measured mean of 3.5 x 10^-4
  both-full keys a partition matches the fluid estimate of 3.9 x 10^-4 in the
  specification, which puts the refusal rate at stash 4 near 2 x 10^-19 a query.
- The strided family is not repaired by the stash or by the right hash, because h1
  itself gathers the keys in a few left sets. It stays an open issue with its figures.

## Check of the check

The script replays its first 8 and its 8 worst queries of every chunk through the
model's `PartitionTable` at stash 0 and 4 (445 queries in the run above, no
difference). With the tie rule of the vectorised table changed to `a < b`, in a copy
of the script, `--quick --jobs 1 --chunk 200` reported 17 mismatches in 41 queries,
printed `FAIL the study's table disagrees with the model` and exited with status 1.

## Not covered

Keys arrive once each and in generation order. Repeated keys only hit, so they do not
change the refusals, but other arrival orders of the same key set were not tried.
Thresholds below 1,024 and queries with more than 4,096 keys were not run.
