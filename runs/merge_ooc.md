# Merge unit, out-of-context timing

The merge unit (`merge_unit` and the files beside it in `rtl/core/merge`) was
synthesized alone and placed and routed out of context at the plan's unit target of
66.7 MHz, a third above the 50 MHz engine clock. The ECP5 wrappers of `tech_ram_1r1w`
in `rtl/tech/ecp5` were used as they stood in the work tree.

The tree is 4-ary with four levels over the 256 leaves. Levels 1 to 3 keep two
elements per node in register files, which Yosys maps to distributed RAM. The leaf
level reads four leaf buffers (four block RAMs each) and registers the rows before its
compare.

## Commands

```
yosys -p "read_slang rtl/core/groupby_pkg.sv rtl/core/merge/merge_pkg.sv \
    rtl/core/merge/merge_register_file.sv rtl/core/merge/merge_min4.sv \
    rtl/core/merge/merge_node_buffer.sv rtl/core/merge/merge_tree.sv \
    rtl/core/merge/merge_fetch.sv rtl/core/merge/merge_table.sv \
    rtl/core/merge/merge_combiner.sv rtl/core/merge/merge_unit.sv \
    rtl/tech/ecp5/tech_ram_1r1w.sv rtl/tech/ecp5/ecp5_ram_array.sv \
    rtl/tech/ecp5/ecp5_ebr_tile.sv flow/ecp5_cells.sv --top merge_unit; \
  synth_ecp5 -nowidelut -top merge_unit -json merge_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 66.7 \
    --json merge_unit.json --placer static --seed N
```

Seeds were run side by side, one core each, about three minutes each.

## Results

| Seed | Fmax (MHz) | Critical path | Logic / routing (ns) |
|---|---|---|---|
| 1 | 72.43 | level 2 request through the level 3 heads and compare to the level 2 entry write | 2.56 / 11.25 |
| 2 | 76.06 | freed-block queue read pointer to the SRAM request register | 4.50 / 8.65 |
| 3 | 73.00 | leaf stage A state read through the upper-level stall to a level 1 entry write enable | 2.82 / 10.88 |

Every seed meets 66.7 MHz, the worst with 1.2 ns of slack.

| Resource | Count | Note |
|---|---|---|
| LUT4, logic | 3,294 | Yosys `stat` |
| CCU2C | 592 | 1,184 LUTs in carry mode, mostly the 24 key comparators |
| TRELLIS_DPR16X4 | 410 | register files, 1,640 LUTs in RAM mode |
| TRELLIS_COMB, placed | 7,138 | nextpnr, everything above plus feed-through LUTs |
| TRELLIS_FF | 1,486 | |
| DP16KD | 16 | leaf buffers, four banks of 1,024 x 65 |

The block RAM count is the plan's 16. The placed LUT count is 138 above the plan's
estimate of 7,000 for the unit.

## What decided the structure

The first version kept the node pointers of every level in flip-flops and gave each
node entry its own register file. The per-node pointer increments and the 16-to-1
pointer multiplexers of level 3 alone took about 960 LUTs, and the unit placed at
9,417 LUTs. We moved the pointers into register files that are written during the
64-cycle priming at start, kept the split entry files only at level 3, took the block
numbers from the leaf state instead of a separate table, and looked up one table
record at a time instead of queueing eight. That brought it to 7,049.

Both early versions failed timing on the leaf level. The block RAM clock-to-output
time (4.26 ns) sat in front of the 33-bit compare, the winner multiplexer and the
level 3 entry write. Precomputing each leaf's next state in stage A and registering
the freed-block event took the fetch path off it, and registering the four leaf rows
before the compare took the block RAM off it. The extra stage costs about 3% of the
merge rate (see the unit testbench), because a node consumed twice in a row now waits
a little longer for its refill.

| Version | Seed 1 | Seed 2 | Seed 3 | Placed LUTs | FF |
|---|---|---|---|---|---|
| pointers in flip-flops | 53.78 | | | 9,417 | 1,263 |
| pointers in register files | 56.41 | | | 7,049 | 1,054 |
| leaf next state precomputed | 69.45 | 69.54 | 66.46 | 7,177 | 1,118 |
| leaf rows registered (kept) | 72.43 | 76.06 | 73.00 | 7,138 | 1,486 |

## Not checked

- Only the unit was placed. The whole device will take some of the margin back.
- Hold time is not reported by an out-of-context run.

## With the HAVING filter, `make merge-ooc`

The merge unit's out-of-context run is now a make target. `flow/ooc_merge` synthesizes
the unit with the commands above, redoing synthesis only when a source's content
changes, places and routes seeds 1 to 6 with the same nextpnr options, `OOC_JOBS` side
by side (3 by default), and hands the seed folders to `flow/ooc_summary`. That prints
one line per seed with the Fmax of the report, the first net and the end point of the
critical path and its logic and routing time, and fails when a seed misses 66.7 MHz,
when nextpnr stops with any error but the missed frequency, or when a report is
missing, cannot be read or disagrees with the log's last Fmax line. The target is not
part of CI.

`flow/check_pnr_settings` does not read the new script. It compares the device runs
(pack, floorplan fit, USB input check, sign-off place and route) with the settings
table of the floorplan note, and its list of options ruled out for sign-off includes
`--freq`, which the unit run needs in place of a constraints file. The unit run's
options are the ones given under "Commands" above.

### Checks of the summary

Before the RTL changes, the target failed on the real input with
`FAIL: seeds 1, 3, 6 miss 66.7 MHz`. On copies of those reports it also failed on each
planted fault below, and passed on seeds 2, 4 and 5 as they were.

| Plant | Result |
|---|---|
| report of seed 2 removed | `seed 2  FAIL  report.json missing` |
| report of seed 4 cut after 5,000 characters | `seed 4  FAIL  report.json not parsed (JSONDecodeError)` |
| seed 5 with exit 1 and a placer error | `seed 5  FAIL  nextpnr exit 1: ERROR: Unable to place cell 'x'` |
| status file of seed 2 removed | `seed 2  FAIL  nextpnr did not finish` |
| achieved frequency in the report of seed 2 edited | `seed 2  FAIL  log gives 70.29 MHz for clk, report.json 71.51 MHz for clk` |
| target raised to 68.5 MHz | `FAIL: seed 5 misses 68.5 MHz` |

A source that Yosys refused during the work (a name used before its declaration)
stopped the script with `FAIL: synthesis of merge_unit`.

### Cause of the misses

At 97e1486, where these changes start, three of six seeds missed, as in the HAVING
record. The detailed
timing reports show two paths.

- Tree, seeds 1 and 3. The level 2 request (`request2_node`) addresses the level 3
  register files. The read pointer read at the request selected one of the four
  entries read at the same address, and their keys went through the level 2 compare
  and the winner pick into the level 2 entry write. Each bit of the request drives about 290 read address inputs in the
  netlist, and the path crossed the die (columns 42 to 90 on seed 1).
- Fetch, seed 6. The freed-block queue's read pointer addressed the queue file, whose
  entry was picked as the candidate, compared with the run count and subtracted from
  the run length before the request, the pop and the queue count, ending at
  `freed_room` and the leaf read enables.

```
seed 1: Info: 2.73 ns logic, 12.86 ns routing
        Sink tree.level2.g_bank[1].g_shared.entries.memory.0.7$DPRAM_COMB3.WD
        ERROR: Max frequency for clock 'clk': 64.11 MHz (FAIL at 66.70 MHz)
```

### Changes

Each change is meant to keep the unit cycle-exact at its ports. After each one the
merge unit testbench printed the same log as at 97e1486, every cycle count and rate
line included, apart from the simulator's run times.

- Fetch (4bcf67a). The queue head is kept in flops and loaded from the entry behind it
  on a pop, or from the pushed entry when the queue is empty or its single entry
  leaves. Each source (opening pass, queue head, freed block) has its block sized on
  its own flops, and the source is picked afterwards.
- Tree (7777dff). Each node buffer keeps the read pointers of the parent being read in
  flops. The pointer file is read at the four parents that can come next, beside the
  compare that picks one, and the one-hot winner picks the read. A parent read twice in
  a row counts on in its flops. At level 3 the value bits are picked by a pointer file
  of their own, so the flops drive only the key bits.
- Fetch (84e13aa). The queue count, its empty and single flags and `freed_room` are
  worked out for a push and for a pop from the flops, and push and pop only pick.

Simulation checks compare the pointer flops with the pointer file on every consume,
and the queue head and flags with the queue. Each was seen to stop the merge unit
testbench on a planted fault: flops reloaded from the file when the parent repeats
(`read pointer flops differ from the pointer file`), a push behind a single popped
entry not taken as the head (`freed-block queue head flops differ from the queue`) and
the single flag stuck low (`freed-block queue flags differ from its count`).

### Results

| Attempt | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| 97e1486 | 64.11 miss | 70.29 | 64.80 miss | 68.91 | 68.03 | 64.09 miss |
| 1: fetch changes, pointer flops picked by the winner's index | 71.50 | 67.21 | 64.43 miss | 70.82 | 70.18 | 69.62 |
| 2: one-hot pick, value pointer file (7777dff) | 69.65 | 72.28 | 69.88 | 72.29 | 69.66 | 70.70 |
| 3: as 2, flag pick and a request copy for each level 3 bank | 72.74 | 74.64 | 68.19 | 70.25 | 69.51 | 68.01 |
| 4: as 2, flag pick (84e13aa, kept) | 76.71 | 67.79 | 70.51 | 68.94 | 73.22 | 68.67 |

| Attempt | Worst path, worst seed | Logic / routing (ns) |
|---|---|---|
| 97e1486 | seed 6, freed-block queue read pointer to `freed_room` | 4.36 / 11.25 |
| 1 | seed 3, level 2 request to a level 3 pointer flop, through the level 2 compare | 2.92 / 12.61 |
| 2 | seed 1, level 2 request to a level 2 entry write | 2.74 / 11.62 |
| 3 | seed 6, level 3 request copy to a level 3 pointer flop enable | 2.38 / 12.33 |
| 4 | seed 2, level 2 request to a level 3 pointer flop, through the level 2 compare | 2.56 / 12.20 |

Attempt 1 took the pointer file read off the tree path, but the winners' indices and
their decode sat between the compares and the new pointer flops: the level 1 compare
picks the next parent's pointers (seed 2) and the level 2 compare counts on (seed 3,
a miss). Attempt 2 picked with the one-hot winner and left the
value bits to a pointer file, and every seed met. Its seed 5 still ended in the fetch,
from `freed_leaf` through the block sizing and the queue count to a flag (4.43 ns of
logic). Attempt 3 added the flag pick and gave each level 3 bank its own copy of the
request, kept apart with `(* keep *)`. The entry write paths gained (seeds 1 and 2),
but the worst seed ended at the pointer flops and fell to 68.01 MHz, so the copies were
not kept. In attempts 3 and 4 no seed's worst path is in the fetch.

The kept RTL meets 66.7 MHz on all six seeds, the worst 67.79 MHz (14.75 ns, 0.24 ns
of slack). Attempt 2's worst seed was 69.65 MHz on the same tree RTL, and the spread
between seeds (67.8 to 76.7 MHz in attempt 4) is larger than the difference between
attempts 2 and 4. Every worst path left starts at the level 2 request and runs through
a level 3 entry file, the head pick and the 34-bit compare of level 2. Taking more off
it needs another register stage in the upper levels, which was not tried.

`make merge-ooc` at f6a1e4d, from an empty build folder, gave the same six figures and
paths as attempt 4 and passed in about 7 minutes with three seeds side by side.

```
attempt 4, seed 2: Info: 2.56 ns logic, 12.20 ns routing
                   Sink tree.level3.read_pointer[0]_TRELLIS_FF_Q.DI
                   Info: Max frequency for clock 'clk': 67.79 MHz (PASS at 66.70 MHz)
```

| Resource | 97e1486 | Kept | Note |
|---|---|---|---|
| LUT4 | 4,649 | 4,895 | Yosys `stat` |
| CCU2C | 689 | 728 | three block sizings in the fetch |
| TRELLIS_DPR16X4 | 578 | 606 | pointer files read at the next parents |
| TRELLIS_FF | 1,471 | 1,512 | pointer flops, queue head |
| DP16KD | 16 | 16 | |
| TRELLIS_COMB, placed | 9,753 | 10,277 | nextpnr |

### Tests on the kept RTL (84e13aa)

| Test | Result |
|---|---|
| `tb/unit/merge/run` | pass, log the same as at 97e1486 apart from run times |
| merge unit testbench of main at 6ca1779, with its HAVING tests, on this RTL | pass, log the same as with the RTL of 6ca1779 apart from run times |
| `make lint` | clean |
| `make sim JOBS=3` | 42 cases pass, 87,369 checks, 0 failed, each case's count as at 97e1486 |
| `tb/run_case rate_all_spill +full_rate +query_timeout_us=200000` | pass, 343,525 checks, 26.98 M rows/s (26.98 at release 1.1) |
| `tb/run_case rate_mixed +full_rate +query_timeout_us=200000` | pass, 176,446 checks, 36.22 M rows/s (36.22 at release 1.1) |

The case counts were compared with `make sim` on main at 6ca1779, which differs only
in `register_map` (2,402 checks there, from its newer register map). At 97e1486
`register_map` gives 2,377, as here. Both rate runs meet the spill bar of 25 M rows/s.

### Not checked

- The whole device was neither synthesized nor placed with these changes.
- Hold time is not reported by an out-of-context run, and the settings from query
  control are ports here.
- The pointer flop check runs only in a cycle with a consume. A planted fault that gave
  level 3 the wrong next parents stalled the tree and was caught by the testbench's
  data checks, not by this check.
- No equivalence check against the RTL at 97e1486 was run. The evidence that the unit is
  cycle-exact is the unit testbench's log and the check counts of the CI cases.
- The other rate runs, coverage and the planted faults of `make mutations` were not run.
