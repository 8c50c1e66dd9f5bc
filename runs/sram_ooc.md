# SRAM controller, out-of-context timing

We synthesized `sram_controller` alone with `read_slang` and `synth_ecp5 -nowidelut`,
with the technology wrappers of `rtl/tech/ecp5` and the cell declarations of
`flow/ecp5_cells.sv`, and placed and routed it out of context on the LFE5U-85F-8
CABGA381. `clk_sram` was constrained to 200 MHz and `clk_engine` to 66.7 MHz, a third
above their 150 MHz and 50 MHz.

The first build missed 200 MHz on every seed and the 150 MHz clock itself on seed 2.
The final RTL routes at 236 to 246 MHz on `clk_sram` on four seeds, and the engine side
passes with more than twice its target.

## Commands

```
yosys -p "read_slang rtl/core/groupby_pkg.sv rtl/core/lib/*_pkg.sv <rtl/core/lib/*.sv except *_pkg.sv> \
    rtl/core/sram/*.sv rtl/tech/ecp5/*.sv flow/ecp5_cells.sv --top sram_controller; \
  synth_ecp5 -nowidelut -top sram_controller -json sram_controller.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json sram_controller.json --pre-pack clocks.py --placer static --seed N
```

`clocks.py` holds `ctx.addClock("clk_sram", 200)` and `ctx.addClock("clk_engine",
66.7)`. Seeds 1 to 3 of every run were placed side by side, and the final netlist on
seed 4 as well. A run takes about 15 seconds. Fmax is the routed figure that nextpnr
reports last.

## Result

| Seed | `clk_sram` | `clk_engine` | engine to sram | sram to engine |
|---|---|---|---|---|
| 1 | 238.3 MHz | 166.3 MHz | 1.12 ns | 1.14 ns |
| 2 | 236.4 MHz | 172.6 MHz | 1.11 ns | 1.12 ns |
| 3 | 238.7 MHz | 196.2 MHz | 1.11 ns | 1.35 ns |
| 4 | 246.4 MHz | 164.9 MHz | 1.13 ns | 1.15 ns |

The last two columns are the maximum routed delays between the clocks that nextpnr
prints. The worst path in each direction runs from a Gray pointer, handshake or
write-count flop into the first synchronizer stage.

```
seed 3  Max frequency for clock   'clk_sram': 238.66 MHz (PASS at 200.00 MHz)
        Max frequency for clock 'clk_engine': 196.19 MHz (PASS at 66.70 MHz)
  clk-to-q  0.40  0.40 Source sequencer.check_codeword_TRELLIS_FF_Q_8.Q
     logic  0.18  3.52 Source sequencer.check_syndrome_LUT4_Z_4.F
     setup  0.00  4.19 Source sequencer.return_entry.0.17$DPRAM_COMB3.WD
  1.12 ns logic, 3.08 ns routing
seed 1  clk-to-q  0.40  0.40 Source sequencer.operation_row_TRELLIS_FF_Q_15.Q
           setup  0.00  4.20 Source sequencer.operation_row_TRELLIS_FF_Q.DI
  1.89 ns logic, 2.31 ns routing
```

On seeds 2 and 3 the critical path is the beat 1 half of the syndrome, four LUT levels
from the check register into the return buffer. On seed 1 it is the row address
increment and its load multiplexer, and on seed 4 the read side of the write crossing.
The engine clock is limited by the return crossing's read through the correction, into
the `corrected_count` enable on seeds 1, 2 and 4 and into `read_row` on seed 3 (5.1 to
6.1 ns).

| Resource | First build | Final | Plan |
|---|---|---|---|
| LUT4 | 567 | 573 | |
| CCU2C | 34 | 34 | |
| TRELLIS_DPR16X4 (crossings and return buffer) | 71 | 71 | |
| TRELLIS_COMB, as placed | 1,079 | 1,085 | 2,500 LUTs |
| TRELLIS_FF | 760 | 822 | |
| DP16KD | 0 | 0 | 2 |

The crossings are 4 and 8 entries deep and stay in distributed RAM, so the two block
RAMs of the plan are not used.

## What limited `clk_sram`, and the fixes

| Run | Change | `clk_sram`, seeds 1 / 2 / 3 |
|---|---|---|
| 0 | first build | 157.6 / 144.0 / 154.9 MHz |
| 1 | return buffer's valid from a flop | 175.2 / 170.5 / 190.2 MHz |
| 2 | read credit, start permission and last-row flag registered | 204.6 / 190.6 / 193.1 MHz |
| 3 | RUN and DRAIN decoded into flops, buffer count formed for both outcomes of the pop | 205.1 / 173.8 / 189.7 MHz |
| 4 | pop only recorded, entry removed in the next cycle | 190.2 / 184.0 / 180.7 MHz |
| 5 | syndrome formed on the SRAM side, engine side only corrects | 243.5 / 214.6 / 205.6 MHz |
| 6 | crossing back to 80 bits (syndrome in place of the check bits) | 211.8 / 222.2 / 222.4 MHz |
| 7 | last beat registered with beat 0, syndrome split by beat | 217.3 / 228.4 / 220.6 MHz |
| 8 | empty-pipeline flag registered | 248.1 / 259.2 / 207.6 MHz |
| 9, final | start condition registered from the next state, beat 0 write data from the holding register | 238.3 / 236.4 / 238.7 MHz |

Run 0 was limited by a loop through the return crossing. The buffer count formed
`return_valid`, the crossing combined it with its full flag into its push, and the pop
came back into the count, eight LUT levels in all. Runs 1 to 4 took each decision on
that path and on the start path out of the cycle that used it. The read credit is now
one cycle old, which is safe because the cycle before a read row's first beat never
starts another read row, so the lag can only hide pops. The buffer takes a pop as a
flag and removes the entry in the next cycle, when `return_valid` is low. That still
moves a row every other cycle, the most the bus delivers.

Runs 3 and 4 got no faster, and their new critical paths were as deep as the ones they
replaced. The cause is the LUT mapping. `abc9` maps the whole flattened netlist against
one delay target, the deepest path of either clock, and its area recovery may deepen
any shallower path up to that target. Here the target came from the engine side's
SECDED decode of the crossing's output (nine levels, 4,376 ps in the mapper's model), so
the 150 MHz logic could be mapped as deep as that decode. Two diagnostic runs on
the run 4 sequencer confirmed it. With the decode replaced by wires, `clk_sram` routed
at 250.4, 232.1 and 251.0 MHz. With `read_slang --keep-hierarchy` and `keep_hierarchy`
on the sequencer and the three crossings, which maps each at its own depth, it routed
at 201.7, 205.5 and 207.9 MHz. Neither is the project flow.

Run 5 moved the decode's depth out of the engine domain. The captured row is
registered in a check stage on the SRAM side, its syndrome is formed there, and the
crossing carries the syndrome in place of the check bits. The engine side keeps only
`secded_correct`. The mapper's target fell to 2,607 ps (2,473 ps in the final run), and
runs 6 to 9 then removed the remaining start and syndrome depth.

The ports, the pad timing and the order of returned rows are unchanged. Inside, a read
row reaches the crossing one `clk_sram` cycle later through the check stage, and DRAIN
ends a cycle later. The unit testbench reports the same rates before and after: writes
at 50.0 M rows/s with the bus 66.6% busy, and reads at 49.8 M rows/s.

## Checks

- `tb/unit/sram/run` passes (3,576 rows read). The testbench now also compares the
  sequencer's registered credit, last-beat and start flags with what they stand for on
  every SRAM cycle (25,548 cycles), and fails if a return row is offered outside RUN.
  Four faults planted in a copy of the sequencer were each caught: a credit of nine
  slots (over-commit), a last beat without the row count (flag mismatch and wrong
  tags), `return_valid` in the cycle after a pop (wrong rows) and a start without the
  bus state (start mismatch).
- `make lint` passes.
- `tb/run_cases 2` with all 21 short cases passes, 21,285 checks.

## Not checked

- Only out of context. The whole design was synthesized once from this work tree
  (`make synth`) but not placed. Its mapper target was 7,467 ps (14 levels), and 105 of
  the controller's `clk_sram` flops and RAM write ports got five or six LUT levels,
  against one at five in the final unit run. The mapping alone will make the whole
  device slower here than the unit runs show, and likewise in the other fast-clock
  units. Keeping the hierarchy of the fast-clock modules through `read_slang`, as in
  the diagnostic run, is a possible remedy. The project flow was not changed.
- No hold report was taken, and the crossings are bounded only by the maximum delays
  above. The pad paths are unconstrained out of context. Their registers are in
  `groupby_fpga_top`, and their budget is in the I/O timing note.
- The long case `spill_64_runs` and the top-level rates were not run.

# Two rows per engine cycle, with the merge unit

The controller's ports now carry two rows per engine cycle. The write crossing holds a
row or a pair of rows an entry (165 bits), the return crossing up to two rows of one
read request with their syndromes (153 bits), and the sequencer pairs the rows of a
request after its check stage. The merge unit takes the two rows of a cycle into even
and odd slot banks, refills its leaves in blocks of 2 rows, and its leaf level serves
one node in every cycle. Both units were placed and routed out of context as above:
the controller with `clk_sram` at 200 MHz and `clk_engine` at 66.7 MHz, the merge
unit with `--freq 66.7`, three seeds side by side.

```
yosys -p "read_slang rtl/core/groupby_pkg.sv rtl/core/lib/*_pkg.sv rtl/core/sram/sram_pkg.sv \
    <rtl/core/lib/*.sv except *_pkg.sv> rtl/core/sram/sram_bus_sequencer.sv \
    rtl/core/sram/sram_controller.sv rtl/tech/ecp5/*.sv flow/ecp5_cells.sv --top sram_controller; \
  synth_ecp5 -nowidelut -top sram_controller -json sram_controller.json; stat"
yosys -p "read_slang rtl/core/groupby_pkg.sv rtl/core/merge/merge_pkg.sv <rtl/core/merge/*.sv> \
    rtl/tech/ecp5/tech_ram_1r1w.sv rtl/tech/ecp5/ecp5_ram_array.sv rtl/tech/ecp5/ecp5_ebr_tile.sv \
    flow/ecp5_cells.sv --top merge_unit; \
  synth_ecp5 -nowidelut -top merge_unit -json merge_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed N \
    --json <unit>.json (--pre-pack clocks.py | --freq 66.7)
```

## Result

| Seed | `clk_sram` | controller `clk_engine` | engine to sram | sram to engine | merge `clk` |
|---|---|---|---|---|---|
| 1 | 217.2 MHz | 132.0 MHz | 1.12 ns | 1.12 ns | 72.1 MHz |
| 2 | 209.8 MHz | 129.9 MHz | 1.02 ns | 1.21 ns | 68.2 MHz |
| 3 | 236.8 MHz | 123.7 MHz | 1.17 ns | 1.13 ns | 70.6 MHz |

Every seed meets its target. The controller's `clk_sram` paths end in the read
pipeline's valid and credit logic (seeds 1 and 2, 4.6 to 4.8 ns) and in the write
holding register's enable (seed 3). Its engine side is limited by the return
crossing's read through the two correctors into `corrected_count` (7.6 to 8.1 ns). The
merge unit is limited by the freed-block queue's read into the leaf state file and the
outstanding queue (seeds 1 and 2, 13.9 and 14.7 ns) and by a level 2 entry write
(seed 3), with 9.8 to 11.4 ns of it routing.

| Resource | Controller | Plan | Merge unit | Plan |
|---|---|---|---|---|
| LUT4 | 815 | | 4,470 | |
| CCU2C | 34 | | 641 | |
| TRELLIS_DPR16X4 | 128 | | 578 | |
| TRELLIS_COMB, as placed | 1,669 | 2,500 LUTs | 9,468 | 7,000 LUTs |
| TRELLIS_FF | 1,182 | | 1,438 | |
| DP16KD | 0 | 2 | 16 | 16 |

The controller stays inside its budget, and its crossings remain in distributed RAM,
so the plan's two block RAMs are not used. The merge unit is 2,468 placed LUTs (35%)
over its 7,000, against 7,138 before this change. The growth is the price of the
rate: level 3 holds four elements per node (136 more DPR16X4, and a four-input head
multiplexer of 66 bits in each of its four banks), the state file keeps two more
counts (32 DPR16X4), and the leaf level carries two rows per leaf through stages B and
C with their next states. This is a miss against the plan's estimate. The whole
design was synthesized once from this work tree (`make synth`, 16.5 minutes) and not
placed.

## Testbench figures

| Measure | Before | After |
|---|---|---|
| write stream, beats per `clk_sram` cycle | 0.666 (engine-limited, one row a cycle) | 1.000, pairs offered every cycle |
| read stream, blocks of 8 | 0.664, 49.8 M rows/s | 1.000, 74.5 M rows/s |
| read stream, blocks of 2 | | 1.000 |
| lone block, request to first row | | 9 engine cycles |
| merge, 256 random runs | 0.953 rows/cycle | 0.997 |
| merge, 16 random runs | 0.603 | 0.994 |
| merge, 256 key-ordered runs | 0.332 (16 runs) | 0.997 |
| merge, 256 runs and 4,096 table records | 0.932 | 0.974 |
| merge behind the controller, 64 key-ordered runs | | 0.996 |
| merge behind the controller, 64 random runs | | 0.996 |

The "before" merge figures come from the old RTL with its own stand-in for the
controller: 20 to 60 cycles of latency on 256 runs, and 13 cycles on 16 runs, one row a
cycle. The "after" figures use the new stand-in, with the controller's 9 cycles and
three rows in two cycles, except the last two, which come from a second testbench
(`tb_merge_sram`) in which the runs are written through the SRAM controller into a
NoBL SRAM model and merged back through it.

## What limited the rate and the clocks, and the fixes

| Run | Unit | Change | Result (seeds 1 / 2 / 3) |
|---|---|---|---|
| 1 | controller | two-row crossings, pairing with a multiplexer in front of the return buffer | 219.8 / 211.7 / 234.9 MHz |
| 2 | controller | even rows through the pairing register | 199.2 / 170.0 / 194.0 MHz |
| 3 | controller | push decided a cycle ahead | 212.6 / 219.9 / 225.1 MHz |
| 4 | controller | in-flight count decided a cycle ahead | 221.0 / 241.2 / 203.0 MHz |
| 5, final | controller | read latency 8 (bank stage) | 217.2 / 209.8 / 236.8 MHz |
| 1 | merge | same-node forwarding, correction at the compare input | 58.6 / 57.4 / 59.2 MHz |
| 2 | merge | correction in the B to C registers, precomputed next states | 65.4 / 65.8 / 65.7 MHz |
| 3 | merge | readiness by equality compares, `freed_room` a flop | 61.7 / 63.5 / 65.1 MHz |
| 4, final | merge | skid register between level 2 and the leaf level | 72.1 / 68.2 / 70.6 MHz |

Controller run 2 was made on a misreading: the script printed the last six Fmax lines
of three logs, which mixed the placer's estimates with the routed figures, and run 1's
seed 2 was taken for a 186.5 MHz failure. Its routed figure was 211.7 MHz. The change
put three flops on the push and in-flight paths, and runs 3 and 4 took the depth back
out by deciding both a cycle ahead. The script now prints each log's last figure.

The old leaf level waited while stage B or C held the requested node, so one node was
served at most every third cycle, which held a key-ordered merge, where one leaf is
consumed whole, to 0.332 rows a cycle. Serving a node every cycle needs the winner of
the operation in stage C before the next one reads its rows. Merge run 1 forwarded it
from stage C's compare through the head pointer adder into the block RAM addresses,
17 ns. Run 2 moved the correction of a following operation into the B to C registers
and had stage C select precomputed next states and slot pairs, which left the
readiness test, a 5-bit subtraction and compare after the state file's read, in front
of the stall of the three upper levels. Run 3 replaced it with equality compares
against counts kept in the state file and was no faster, because the readiness still
ran into the upper levels' stall. Run 4 added the skid register, so level 2 stops only
on a registered flag.

With the leaf level at one node a cycle, key-ordered input was limited by refill
time. A leaf buffers 16 rows, and from the cycle a block is freed to the cycle its
refill's first row is taken, 14 cycles pass. With the plan's blocks of 8 rows the
testbench measured 0.666 rows a cycle, 0.726 after the freed block was requested in
the cycle it arrives and the read rows were written in the cycle they arrive, 0.887
with blocks of 4 and 0.997 with blocks of 2. The unit keeps blocks of 2, so a leaf
buffer holds eight blocks, and the block RAM count is unchanged.

## Checks

- `tb/unit/sram/run` passes (5,897 rows read, 24,646 sequencer cycles checked). Three
  faults planted in copies of the RTL were caught: the even row of a pair replaced by
  the odd one (wrong read data), the write count taking a pair as one row
  (`write_idle` never reached) and a paired even row leaving the in-flight count twice
  (the credit invariant, 15 rows in flight).
- `tb/unit/merge/run` passes, 25 queries. Three faults planted in copies were caught:
  no correction of an operation that follows one on the same node (duplicated and
  lost rows), readiness without the margin for operations in flight (rows read before
  they arrived) and a freed block both requested and queued (blocks read twice). Each
  failed the first query with rows. The even row of a pair replaced by the odd one in
  the controller failed `tb_merge_sram` (131,072 records of 262,140).
- `tb_sram_pads` (in `tb/unit/sram/run`) writes and reads 512 rows through
  `fpga_sram_pads` with the I/O timing note's assumed delays and a NoBL SRAM model at
  the pins. It passes with `SRAM_READ_LATENCY` = 8 at t_out of 3.5, 4.0 and 4.5 ns,
  and fails (961 and 974 errors) with 7 and 9, which shows that the bank stage adds
  two cycles to a read, not one.
- `make lint` passes with `groupby_core` connected to the new ports.
- `make sim` passes, 21 short top-level cases with 21,174 checks, with the old run
  generator writing one row at a time into the new write port.

## Not checked

- Only out of context. The key-ordered merge rate depends on the controller's latency
  as measured in its unit testbench; with twice that latency the merge unit testbench
  measured 0.639 rows a cycle. The full device may add registers between the two
  units, which would take rate from key-ordered queries.
- The merge rates behind the real controller cover 64 runs without a table run. The
  other figures come from the stand-in, and no top-level rate run was made.
- The bank stage's placement near each bank is left to the placer, and no placement
  constraint holds it there.
- No hold report was taken.
