# HAVING filter tests

The model, its tests, the six top-level cases and the merge unit testbench's sweep were
written from the Specification, section "HAVING filter", and the Interface note, and
run against the RTL of the filter as merged at commit 6ba536f and again at a0f7b4d,
which changes only a comment of the combiner. Every run below passed at the first
attempt, so no mismatch between the RTL and the specification was found. The figures
are from commit a0f7b4d, unless stated otherwise.

## Model

`make model-test PYTHON=/usr/bin/python3`: 309 passed in 87 s. `tests/model/test_having.py`
holds 154 of them. Six planted model faults were added to `test_bad_model.py`, and each
makes the suite fail. Run alone on `test_having.py`, they fail these many tests:

| Planted fault | Tests failed |
|---|---|
| `having_unsigned`, unsigned 64-bit compare | 67 |
| `having_count_sign_extended`, COUNT taken as signed 32 bits | 3 |
| `having_operator_off_by_one`, >= judged as > | 13 |
| `having_difference_sign`, sign of the wrapped 64-bit difference | 21 |
| `groups_filtered_lost`, groups filtered reported as 0 | 99 |
| `having_settings_unreported`, frame byte 1 and bytes 40-47 as filter off | 6 |

A COUNT of 2^31 or more needs 2^31 rows, so the sign-extension fault is caught only by
the tests that call `having_passes` on a constructed group. No top-level case or unit
testbench reaches such a count. The merge unit testbench later built such counts from
table slots and spilled rows and catches that fault as `count_signed`
(`runs/having_gaps.md`).

## Merge unit

`tb/unit/merge/run`: 146 queries passed, 0 failed, in 107 s with the four plants. The
HAVING sweep is 120 queries: each operator on COUNT and SUM against a group's value and
one either side, the six constants 0x8000_0000_0000_0000, 0x8000_0000_0000_0001,
0x7FFF_FFFF_FFFF_FFFF, -1, 0xFFFF_FFFF and 0x1_0000_0000, and a random one, 50,617
groups sent and 43,320 dropped. Groups filtered is compared at the cycle of `done`.

```
planted fault operator_decode caught: FAIL [110561] having COUNT op 2 2: 1 records, expected 2
planted fault unsigned_compare caught: FAIL [20464] having COUNT op 0 -9223372036854775808: 0 records, expected 173
planted fault difference_sign caught: FAIL [20464] having COUNT op 0 -9223372036854775808: 0 records, expected 173
planted fault dropped_count caught: FAIL [63785] having COUNT op 1 3: groups filtered 312 at done and 312 after it, expected 507
```

## Top level

`make sim JOBS=3 PYTHON=/usr/bin/python3`: 41 cases, 83,564 checks passed, 0 failed, in
199 s with the testbench build, 90 s without it (at 8e7aa6a). The new cases alone, at
8e7aa6a:

| Case | Checks | Wall time |
|---|---|---|
| `having_count_spill` | 1,896 | 7.3 s |
| `having_sum_signed` | 1,741 | 8.1 s |
| `having_all_filtered` | 1,204 | 7.6 s |
| `having_between_queries` | 2,227 | 10.4 s |
| `having_abort_merge` | 647 | 5.7 s |
| `having_usb_reset` | 1,511 | 5.9 s |

Against the same cases on main (73,065 checks), an existing case gains 14 checks for
each completed query and 15 for each aborted one with a frame (the settings and
`GROUPS_FILTERED` reads and the frame's settings and groups filtered), fewer for a query
ended by an engine reset. `register_map` gains 235 for the new
registers, and the three cases with an engine reset gain the HAVING write after it,
which was refused 7 to 9 times in the crossing's flush and then taken with
`STATUS.ready` still 0.

In `having_abort_merge` the SRAM abort came after 4 acknowledged batches (407 records),
and the frame reported 327 groups filtered between the bounds 255 and 329.

The planted faults of the testbench (run record "Planted faults of the top-level testbench") were run at 8e7aa6a
and each was caught:

```
caught planted groups_filtered fault: FAIL query 0 frame groups filtered 484, expected 485
caught planted having_settings fault: FAIL query 0 frame HAVING settings 01 0000000000000003, expected 01 8000000000000003
caught planted groups_filtered_abort fault: FAIL query 0 end-of-query groups filtered 330 after the abort, expected 255 to 329
caught planted having_register fault: FAIL HAVING_CONTROL write of b4b4b4b8: write 0138 = b4b4b4b8 answered 00000000, error 1, expected 00000000 under mask ffffffff, error 0
```

## Host abort in the merge and the combiner's timing

The model schedules `host_abort` only at an ingest batch boundary, so a host abort in
the merge of a filtered query was not run. The new event `host_abort_merge K` makes the
testbench host write `CONTROL.ABORT` once the egress receiver has committed K record
batches of the query. The model gives HOST_ABORT after a complete ingest and refuses
the event when the query sends K record batches or fewer or has another abort. The
testbench records the engine state that the query control left for the abort state
and requires the merge (4). A query aborted in the merge now lists the exact output as
its expected records, so the received records are checked as a prefix of it, which
`sram_double_abort`, `sram_double_late_abort` and `having_abort_merge` also gain (1, 692
and 408 checks). The records-sent and groups-filtered checks after an abort are those
of the earlier cases.

`having_host_abort_merge` runs three queries with the partitions full at 16 keys.
Seed 1, random initial values, return phase 1:

| Query | Filter | Record batches | Abort after | Records sent | Batches acknowledged in time | Groups filtered | Bounds |
|---|---|---|---|---|---|---|---|
| 0x63 | COUNT >= 2 | 34 | 4 (280 records) | 210 | 3 to 4 | 154 | 90 to 1,114 |
| 0x65 | SUM > 0 | 27 | 18 (1,462 records) | 1,381 | 17 to 18 | 1,556 | 1,427 to 2,131 |
| 0x64 | SUM < 0 | 3 | none | 244 | | 273 | exact |

Both aborts took effect in the merge state, and the case passes with 2,703 checks in
12.0 s. An earlier form of the case, without query 0x65, also passed with seeds 2 to 4
and return phases 0, 2 and 3, with the same figures for query 0x63, and with
`+usb_host` and `+host_poll`, where groups filtered was 157 and 158. These are the
first aborts of the CI cases whose records-sent figure lies between two different
batch counts. On a scratch copy that aborts query 0x63 after 33 of its 34 batches, the
ABORT came after the merge and only the state check failed:

```
577820400000 query 0 host ABORT written after 33 record batches, 2318 records received
587120400000 FAIL query 0 host ABORT took effect in engine state 5, expected 4
```

`tb/run_plants having_host_abort_merge` catches the two new plants and the three
earlier ones that apply:

```
caught planted abort_state fault: FAIL query 0 host ABORT took effect in engine state 4, expected 5
caught planted record_prefix fault: FAIL query 0 record 0: got 001e53c0 00000003 000000004ba7fb65 e7169ca7 473dd81c expected 001e53c0 00000003 000000004ba7fb64 e7169ca7 473dd81c
caught planted groups_filtered_abort fault: FAIL query 0 end-of-query groups filtered 1115 after the abort, expected 90 to 1114
caught planted records_sent fault: FAIL query 0 end-of-query records sent 211, not one of the batch-end totals {210 280} of 3 to 4 batches acknowledged in time for the frame
caught planted records_sent_zero fault: FAIL query 0 end-of-query records sent 0, not one of the batch-end totals {210 280} of 3 to 4 batches acknowledged in time for the frame
```

The plants of the other seven cases of `tb/run_plants` (`host_abort_then_query`,
`sram_double_late_abort`, `having_count_spill`, `having_abort_merge`, `register_map`,
`lane_skew_training` and `trace_switch`) were run again after the change of the expected
records, and each was caught.

The Specification says that a dropped group leaves the combiner in the cycle in which
it would have been sent and never occupies the output register. With `record_ready`
held high a sent group never waits, so every group must leave the group register in the
same cycle with the filter on as with it off, and `done` must come in the same cycle,
or one cycle earlier when the last group is dropped, because no last record then holds
the output register for a cycle. The merge unit testbench now builds one query whose
keys ascend through a list shared by the runs and the table run, with negative values
on odd keys, and runs it with the filter off, with COUNT >= 2^32 (every group dropped)
and with SUM >= 0 (every other group in key order dropped). The SRAM, table and lookup
stand-ins run without random stalls, so the three runs see the same inputs. Every exit
of the group register is compared by cycle and key with the run with the filter off:

| Query | Groups | Dropped | `done` (cycle from start) | Groups leaving in another cycle |
|---|---|---|---|---|
| 2 runs, 300 table elements, filter off | 3,123 | 0 | 7,773 | |
| every group dropped | 3,123 | 3,123 | 7,772 | 0 |
| every other dropped (last sent) | 3,123 | 1,561 | 7,773 | 0 |
| 16 runs, 2,000 table elements, filter off | 34,778 | 0 | 77,955 | |
| every group dropped | 34,778 | 34,778 | 77,954 | 0 |
| every other dropped (last dropped) | 34,778 | 17,389 | 77,954 | 0 |

`tb/unit/merge/run`: 158 passed, 0 failed, in 147 s with five plants. The sweep and these six queries alone (`+having_only`) also passed on seeds 2
and 3, with 3,055 and 3,097 groups in the small query and the same rule for `done`. The
new plant `dropped_stall`, a copy of the combiner that holds a dropped group in the
group register for one cycle more than a sent one, is caught by the cycle check. In that
run `done` of the first query with every group dropped came in cycle 10,593 against
7,772 with the filter off:

```
planted fault dropped_stall caught: FAIL [651791] stall 2 runs, every group dropped: group 0 (key 000001ae) leaves the combiner in cycle 376, key 000001ae in cycle 375 with the filter off
```

`make sim JOBS=6 PYTHON=/usr/bin/python3`: 42 cases, 87,369 checks passed, 0 failed, in
69 s without the testbench build. Against main at cdaefae (41 cases, 83,564 checks)
the new case adds 2,703, the prefix checks of the three SRAM-abort cases add 1,101, and
`poll_across_abort` one more poll.

`make model-test PYTHON=/usr/bin/python3`: 315 passed in 94 s, six of them new for the
event. Two of them were seen to fail once, on a model that lists no records for an
aborted query and on one that accepts K equal to the number of record batches.

## Not covered

- The last group dropped right after a batch of exactly 1,024 bytes is in
  `having_count_spill` (query 0x22) in hash mode only, not in a spilled query.
- The timing of dropped groups is measured with `record_ready` held high only. Under
  backpressure a dropped group waits for a free output register as a sent one does,
  and that is not compared with the filter off.
- The host abort in the merge is written after the receiver has committed a whole
  batch, so it is not swept over the cycles of the merge, and what the combiner holds
  in the abort cycle is not chosen.

The second and third items were later run: dropped groups under a seeded
`record_ready` against two filter-off runs, and a host abort after each record batch
of a filtered query with `make having-abort-sweep` (`runs/having_gaps.md`). The aborts
still fall on batch ends, not on chosen merge cycles.
