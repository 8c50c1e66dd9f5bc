Full-length rate runs
=====================

Written by `tb/rate_runs` (`make rate-runs`) at commit 58fdd8c. Every record of each run is checked
against the model by the top-level testbench, and the traffic board sends batches back
to back (`+full_rate`).

| Case | Testbench | Figure | Bar | Met | Run time |
|---|---|---|---|---|---|
| `rate_hash_mode` | pass (4787 checks, 0 failed) | 57.07 M rows/s, XOFF 0 columns (0.0 us) | no XOFF at the link rate (59.1 M rows/s) | yes | 291 s |
| `rate_all_spill` | pass (343525 checks, 0 failed) | 26.98 M rows/s, XOFF 0 columns (0.0 us) | at least 25 M rows/s, first row to last record | yes | 384 s |
| `rate_mixed` | pass (176446 checks, 0 failed) | 36.22 M rows/s, XOFF 0 columns (0.0 us) | at least 25 M rows/s, first row to last record | yes | 285 s |
| `rate_equal_keys` | pass (4912 checks, 0 failed) | 58.06 M rows/s, XOFF 0 columns (0.0 us), 0 rows spilled (model) | no row spills | yes | 354 s |
| `rate_spill_exact` | pass (360525 checks, 0 failed) | 26.99 M rows/s, XOFF 0 columns (0.0 us), status 0, 256 runs (model) | completes with 256 runs | yes | 403 s |
| `rate_spill_full` | pass (109 checks, 0 failed) | status 4 (model), 1048576 rows spilled | aborts with SPILL_FULL (4) | yes | 188 s |
| `rate_one_key` | pass (336 checks, 0 failed) | 24.94 M rows/s, XOFF 2051120 columns (34185.3 us), spilled rows 0, records 1 | measured, no bar | recorded | 505 s |
| `rate_three_groups` | pass (336 checks, 0 failed) | 41.47 M rows/s, XOFF 768260 columns (12804.3 us), spilled rows 0, records 3 | measured, no bar | recorded | 323 s |
| `rate_zipf` | pass (102825 checks, 0 failed) | 41.12 M rows/s, XOFF 0 columns (0.0 us), spilled rows 703980, records 94035 | measured, no bar | recorded | 549 s |

Measured runs carry the activity counters of `tb/rate_probe.sv` (`PROBE=1`), which only read
the core. Ingest counts from the first row at dispatch until the end marker has passed every
partition. With no XOFF the link limits it, and otherwise the partition whose in_ready (row
FIFO full) or spill_ready was low longest. The tail is limited by the egress link when
record_ready was low in more than 5% of its cycles, and otherwise by the merge. An SRAM write
transfer carries up to two rows into the SRAM crossing. Counts are engine cycles of 20 ns.

- `rate_one_key`: ingest 40.00 ms (100%), limited by partition 1 (100.0% of the rows, 0.500 rows a cycle, in_ready low in 50% of the cycles); drain, merge and egress 0.09 ms (0%), limited by fixed costs (drain, table sort and end-of-query frame).
  Ingest 1999999 cycles, 1000000 rows, dispatch starved 11 and stalled 1499987 cycles, SRAM write transfers 0, held 0. Partitions (rows, in_ready low, spilled, spill_ready low): 0 0 0 0; 1000000 999995 0 0; 0 0 0 0; 0 0 0 0. Drain, merge and egress 4598 cycles, 1 records, record_ready low 0, no record 4597, read requests held 0, tx XOFF 0 cycles. Merge state 368 cycles, 1 rows into the combiner, no tree row 362.
- `rate_three_groups`: ingest 24.02 ms (100%), limited by partition 0 (60.0% of the rows, 0.499 rows a cycle, in_ready low in 44% of the cycles); drain, merge and egress 0.09 ms (0%), limited by fixed costs (drain, table sort and end-of-query frame).
  Ingest 1200964 cycles, 1000000 rows, dispatch starved 9 and stalled 700954 cycles, SRAM write transfers 0, held 0. Partitions (rows, in_ready low, spilled, spill_ready low): 599509 524468 0 0; 299884 12356 0 0; 100607 12 0 0; 0 0 0 0. Drain, merge and egress 4620 cycles, 3 records, record_ready low 0, no record 4617, read requests held 0, tx XOFF 0 cycles. Merge state 380 cycles, 3 rows into the combiner, no tree row 362.
- `rate_zipf`: ingest 33.85 ms (70%), limited by the ingress link at the line rate (1.182 rows a cycle, no XOFF); drain, merge and egress 14.78 ms (30%), limited by the merge (0.969 rows a cycle into the combiner, no tree row in 0.3% of the merge state, record_ready low in 0.01% of the cycles).
  Ingest 1692661 cycles, 2000000 rows, dispatch starved 255531 and stalled 434527 cycles, SRAM write transfers 351990, held 115839. Partitions (rows, in_ready low, spilled, spill_ready low): 623068 132445 176252 0; 355348 3187 175934 0; 378677 5023 170493 0; 642907 159652 181301 0. Drain, merge and egress 738952 cycles, 94035 records, record_ready low 77, no record 644840, read requests held 648, tx XOFF 0 cycles. Merge state 730852 cycles, 708076 rows into the combiner, no tree row 2287.

Switch rows of the mixed query (model, checked against the registers): 0000100b, 00001003, 00001000, 00001002.
