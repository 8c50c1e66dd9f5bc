# HAVING corners on the RTL

Release 1.1 left three corners of the HAVING filter untested on the RTL: a COUNT of 2^31
or more, the timing of dropped groups while `record_ready` is low, and host aborts at
every record batch of a filtered query. The checks below were written from the
Specification, section "HAVING filter", and the Interface note, sections "End-of-query
frame" and "Register map". The RTL was not changed. The merge unit figures are from
966f070 with seed 1, and the sweep figures from a48a7f5.

## COUNT of 2^31 and more

A real query would need 2^31 rows, so the merge unit testbench builds the partial
aggregates instead. Table slots hold counts near 2^31 and 2^32 - 1, and up to three
spilled rows of the same key, each in another of three runs, add to some of them, so
those totals cross 2^31 or reach 2^32 - 1 only in the combiner. Twenty slot and row
combinations are built twice, among 100 small table slots and 4,526 keys that only
spill (9,192 rows in all). The groups together count more rows than a query may have, which the
unit does not check. The build holds these wide totals:

| Total COUNT | Groups | Of them formed in the combiner |
|---|---|---|
| 2^31 - 2 | 2 | 0 |
| 2^31 - 1 | 4 | 2 |
| 2^31 | 6 | 4 |
| 2^31 + 1 | 8 | 6 |
| 2^31 + 2 | 2 | 2 |
| 2^32 - 3 | 2 | 0 |
| 2^32 - 2 | 8 | 6 |
| 2^32 - 1 | 8 | 6 |

The same build runs once for each of the six operators against each of nine constants:
2^31 - 1, 2^31, 2^31 + 1, 2^32 - 2, 2^32 - 1, 2^32, -1, -2^31 and 2^32 + 2^31. The
expected decision is the signed 64-bit compare of the zero-extended COUNT, and every
record that passes must come out with its exact aggregates, with `groups_filtered`
equal at `done` and after it. All 54 queries passed with 125,982 groups sent and as
many dropped (the operators come in complementary pairs), 1,080 of each with a COUNT of
2^31 - 2 or more.

Two planted faults in a copy of the combiner are caught by this sweep alone:

```
planted fault count_signed caught: FAIL [906973] wide COUNT op 0 2147483647: 4 records, expected 38
planted fault equal_low_word caught: FAIL [1200926] wide COUNT op 1 -1: 4696 records, expected 4704
```

`count_signed` extends COUNT with its sign, so every total of 2^31 or more fails
COUNT >= 2^31 - 1. `equal_low_word` compares only bits 31:0 for equality, so a total
of 2^32 - 1 equals -1 and fails COUNT > -1.

## Dropped groups under backpressure

The specification says that a dropped group leaves the combiner in the cycle in which
it would have been sent and never occupies the output register, so the filter adds no
cycle to the merge. With `record_ready` high this fixes every cycle, and the existing
stall check compares each group's exit with the filter off. Under backpressure the
sentence can be read in two ways. Read as "had it passed, in the same run", it fixes
the cycle exactly: a dropped group waits for a free output register as a sent one
would, and leaves it free in the next cycle. Read as "in the cycle of the run with the
filter off", it cannot hold for every group, because in that run the groups that the
filter would drop hold the output register while `record_ready` is low, and the groups
behind them leave later (up to 11,568 cycles later in the table below). The
specification does not say how a filtered run compares with an unfiltered one under
the same `record_ready`, except that the filter adds no cycle.

We check both the exact reading and the weakest rule. The queries of the stall check
run with a seeded `record_ready` pattern, a function of the cycle from the query start,
so every run of a query sees the same pattern. One in eight stretches of 16 cycles is
held low, and other cycles are ready at 75% (2 runs) or 50% (16 runs). The SRAM, table
and lookup stand-ins run without random stalls. Each query runs:

- with the filter off (the plain run),
- with the filter off and a sink that also takes any record that the filter would drop
  in the cycle after it enters the output register (the reference run),
- with the filter on.

The filtered run must match the reference cycle for cycle: every exit from the group
register by cycle and key, every record taken by cycle, and `done` in the same cycle,
or one earlier when the last group is dropped. Against the plain run, no kept record
may be taken later and `done` may not come later. Every filtered run matched its
reference exactly and gained against the plain run:

| Query | Dropped | Cycles held | `done` filtered | Reference | Plain | Records taken earlier (most cycles) |
|---|---|---|---|---|---|---|
| 2 runs, 300 table elements, filter off | 0 | 2,071 | | | 9,136 | |
| every group dropped | 3,111 | 0 | 7,776 | 7,777 | 9,136 | |
| every other dropped | 1,555 | 1,440 | 8,824 | 8,824 | 9,136 | 1,550 (318) |
| single-row groups dropped | 939 | 1,712 | 8,935 | 8,935 | 9,136 | 2,165 (212) |
| 16 runs, 2,000 table elements, filter off | 0 | 47,840 | | | 108,689 | |
| every group dropped | 34,861 | 0 | 77,954 | 77,955 | 108,689 | |
| every other dropped | 17,430 | 28,154 | 97,123 | 97,123 | 108,689 | 17,418 (11,568) |
| single-row groups dropped | 11,031 | 35,580 | 101,615 | 101,615 | 108,689 | 23,817 (7,108) |

Seeds 2 and 3 (`+having_only`, each with its own pattern) also passed every check with
the same rule for `done`. The planted fault `dropped_stall`, which holds a dropped group
one cycle longer, is caught by this check under both rules:

```
planted fault dropped_stall_backpressure caught: FAIL [2031413] backpressure 2 runs, every group dropped: group 0 (key 000001ee) leaves the combiner in cycle 377, expected key 000001ee in cycle 376
planted fault dropped_stall_backpressure caught: FAIL [2031413] backpressure 2 runs, every group dropped: done in cycle 10558, later than in cycle 9123 with the filter off
```

## Host aborts at every record batch

`make having-abort-sweep` runs the first query of the case `having_abort_sweep` once
for each abort point. That query is the SUM > 0 query of `having_host_abort_merge`
(10,000 rows, partitions full at 16 keys, 27 record batches), and a clean SUM < 0 query
follows it in every run. The script builds the testbench through `tb/run_case`, runs
the committed case, counts the record batches in the model's output, writes a copy of
the case with `host_abort_merge N` for N from 0 to 26, expands it with the model and
runs it, three at a time. Each run is checked as the existing case is: the abort in
the merge state, records sent on a batch end of the acknowledged batches, the received
records a prefix of the exact output, and groups filtered within the model's bounds.
A failed check, a missing result line, a crash or a time-out fails the point. The
sweep takes 88 s with three jobs once the testbench is built (the build adds about
100 s).

```
abort after  1: PASS engine state 4, records sent 0 (0 to 1 batches acknowledged), groups filtered 134 (0 to 2131), 8 s
abort after 13: PASS engine state 4, records sent 973 (12 to 13 batches acknowledged), groups filtered 1179 (1045 to 2131), 12 s
abort after 25: PASS engine state 4, records sent 1954 (24 to 25 batches acknowledged), groups filtered 2062 (1942 to 2131), 10 s
abort after 26: FAIL exit status 1, failed checks 1, first query 0 host ABORT took effect in engine state 5, expected 4 (engine state 5, records sent 2036 (25 to 26 batches acknowledged), groups filtered 2131 (2013 to 2131))
having_abort_sweep: 25 of 27 abort points pass, 2 fail, 88 s
```

At a48a7f5 points 1 to 25 passed. Points 0 and 26 failed only the testbench's check
that the abort landed in the merge, and every bound held at both:

- With N = 0 the host wrote ABORT right after the ARM, so the abort landed in the
  ingest (state 2), with records sent 0 and groups filtered 0.
- With N = 26 the merge had judged its last group before the receiver held the 26th
  batch, so the abort landed in finish (state 5), with records sent 2,036 (25 to 26
  batches acknowledged) and groups filtered 2,131, every dropped group.

Both were the testbench's, not the design's. The testbench now waits for the merge
state before an abort after 0 batches, and accepts finish for the abort after all but
the last record batch, where the merge may have ended before the last batch arrived.
The sweep script takes state 5 only at that last point. The rerun passes every point
(four jobs, beside other runs):

```
abort after  0: PASS engine state 4, records sent 0 (0 to 0 batches acknowledged), groups filtered 0 (0 to 2131), 14 s
abort after 26: PASS engine state 5, records sent 2036 (25 to 26 batches acknowledged), groups filtered 2131 (2013 to 2131), 13 s
having_abort_sweep: 27 of 27 abort points pass, 0 fail, 120 s
```

The sweep fails on a bad input. With `PLANT=groups_filtered_abort`, the testbench fault
that reports one more group filtered than the most the frame may hold, every point
fails, points 1 to 25 on the bound:

```
abort after  2: FAIL exit status 1, failed checks 1, first query 0 end-of-query groups filtered 2132 after the abort, expected 79 to 2131 (engine state 4, records sent 76 (1 to 2 batches acknowledged), groups filtered 2132 (79 to 2131))
having_abort_sweep: 0 of 27 abort points pass, 27 fail, 97 s
```

With `RUN_TIMEOUT=2` every point fails as a time-out (0 of 27 in 31 s).

## Runs

| Command | Result |
|---|---|
| `tb/unit/merge/run` at 966f070 | 232 queries passed and 9 plants caught in 291 s, against 158 queries and 5 plants in 161 s at b2d00c1 |
| `make unit UNIT_JOBS=1` at 27bd207 | every unit passes, merge 396 s, 22 min in all |
| `make lint` | passes |
| `tb/run_case having_host_abort_merge` | 2,703 checks passed, unchanged |
| `make having-abort-sweep` at a48a7f5 | 25 of 27 points pass, 88 s |
| `make having-abort-sweep` with the testbench fix | 27 of 27 points pass, 120 s |

## Not covered

- The sweep runs seed 1 and return phase 1 only, and aborts at batch ends, not at
  chosen cycles of the merge.
- The case `having_abort_sweep` is not among the CI cases. `make sim` and
  `make model-test` were not run again, because the top-level testbench, the model
  and the RTL are unchanged.
- The backpressure check runs on one key layout at a fixed SRAM latency. Random SRAM
  and table stalls would give the three runs of a query different inputs.
- A COUNT of 2^31 or more is still not reached on the top level.
