# Gate-level smoke test

`make gate-smoke` (`flow/gate_smoke`) synthesizes `groupby_core` alone with
`synth_ecp5 -nowidelut`, as `flow/synth.tcl` synthesizes the FPGA top, and writes one
flat Verilog netlist of ECP5 cells (`tb/gate/synth_ecp5.tcl`). It then builds the
top-level testbench on that netlist with Verilator 5.046 and runs `hash_mode` and
`spill_all_partitions` with the same checks, seed 1, random initial values and return
phase 1 as `tb/run_case`. The testbench source is the RTL run's, unchanged. With
`GATE_NETLIST=generic` the flow runs the earlier form, a netlist of generic gates with
the RAM and clock wrappers behavioural (runs A to E below). Yosys is 0.69 throughout.

## Netlist

The core is read with the ECP5 wrappers of `rtl/tech/ecp5` and the primitive
declarations of `flow/ecp5_cells.sv`, as the FPGA build reads them, so the wrappers'
block RAM tiles become DP16KD and their clock buffers DCCA, inferred memories become
TRELLIS_DPR16X4 or flops, and the hash multiplies become MULT18X18D. The core keeps its
default `TRACE_CAPTURE = 1`, which the testbench needs. At commit 145ff09 the FPGA top
built the core without trace capture, with 16 fewer block RAMs.

Cell counts of the netlist (run F):

| Cell | Count | Simulation model |
|---|---|---|
| LUT4 | 49,492 | installed library |
| CCU2C | 3,104 | installed library |
| TRELLIS_FF | 31,862 | installed library |
| TRELLIS_DPR16X4 | 1,746 | installed library |
| DP16KD | 175 | ours, `tb/gate/ecp5_dp16kd.sv` |
| MULT18X18D | 6 | ours, `tb/gate/ecp5_mult18x18d.sv` |
| DCCA | 2 | ours, `tb/gate/ecp5_dcca.sv` |
| all cells | 86,387 | |

Of the inferred memories, 109 became LUT RAM and 112 flops. The netlist file is
57 MB. The flow fails when the netlist has a cell type outside this table.

The installed models are read from `yosys-config --datdir` at run time:
`lattice/common_sim.vh` (LUT4, TRELLIS_FF, TRELLIS_DPR16X4) and `lattice/ccu2c_sim.vh`
(CCU2C). These are the files that `lattice/cells_sim_ecp5.v` includes and that
`synth_ecp5` itself reads. That file is not read, because its DP16KD is a black box, and
MULT18X18D and DCCA appear only as black boxes in `lattice/cells_bb_ecp5.v`.

The testbench reads some signals inside the core by their RTL names. The synthesis
script (`tb/gate/observed.tcl`, shared by both forms) makes each of them an output of
the netlist named `observed_` and the RTL name, so that it survives, and a shell module
(`tb/gate/groupby_core_shell.svh`, given the RTL port list by the flow) takes the
core's name and puts them back under those names. Every check of the testbench
therefore runs on the netlist.

| RTL signal | Used by |
|---|---|
| `engine_access`, `engine_address` | register crossing monitor |
| `drain_valid`, `drain_ready`, `drain_element` | table-drain (slot) check |
| `u_register_bridge.usb_running` | register crossing monitor |
| `u_register_bridge.request_toggle` | usb clock stop cases |
| `u_query_control.state` | a message of the usb clock stop cases |
| `rst_rx_n` | lane training timing checks |
| `partition_valid`, `partition_entry`, `partition_ready`, `spill_*`, `drain_done`, `occupancy`, `lookup_valid`, `lookup_error`, `table_uncorrectable`, `sweep_busy`, `partition_statistics` | expected trace samples |

Unpacked arrays leave synthesis with element 0 in the top bits, so the shell declares
them as packed arrays with ascending ranges. Because the query control state drives an
output, synthesis does not re-encode that state machine. The USB FIFO bridge that the
testbench uses for its USB host mode is RTL from `rtl/fpga` and is not part of the
netlist.

## Our cell models

Each model covers only the settings that the netlist uses and stops the run with
`$fatal` on any other. Our models are part of what is under test: a misreading of a
primitive that the ECP5 wrapper shares would pass here.

| Model | Modelled | Refused |
|---|---|---|
| MULT18X18D | the product of A and B, each two's complement when its SIGNED input is high and unsigned otherwise, low 36 bits on P; SIGNEDP as SIGNEDA or SIGNEDB; the RO and SRO outputs follow the operands, and the flow fails if the netlist uses them or SIGNEDP | any REG_*_CLK other than NONE, HIGHSPEED_CLK, CAS_MATCH_REG, SOURCEB_MODE or MULT_BYPASS off their defaults, SOURCEA or SOURCEB high |
| DP16KD | equal port widths of 1, 2, 4, 9, 18 and 36 bits; word address above the low address bits, which carry the 9-bit byte enables at 18 and 36 bits; at 36 bits port A writes DIA (low half) and DIB, and port B reads DOA (low half) and DOB; NORMAL write mode, so a port's output holds during its own write; outputs and array start at zero; a read of the word that the other port writes at the same instant returns a random word | unequal widths, REGMODE other than NOREG, WRITEMODE other than NORMAL, ASYNC reset, CSDECODE other than 0b000, inverted clocks, INITVAL parameters, RST or CS pins driven, a read on port A or a write on port B at 36 bits |
| DCCA | CLKO is CLKI while CE is high and low otherwise | none |

Yosys maps a multiply to MULT18X18D through `lattice/dsp_map_18x18.v` with every
parameter at its default, so the six multipliers of the netlist are unregistered. All
six are in the hash of `hash_dispatch`, with SIGNEDA and SIGNEDB low and only A, B, C
and P connected. The DP16KD settings are those of `ecp5_ebr_tile`, the only source of
DP16KD in the core. The GSR setting is free in both models because the netlist has no
GSR cell.

`tb/gate/run_model_tests` checks the two larger models on their own, and
`flow/gate_smoke` runs it before synthesis. The MULT18X18D test compares the model with
a 64-bit multiply over all pairs of ten corner operands (0, 1, 2, 0x1FFFF, 0x20000,
0x20001, 0x3FFFE, 0x3FFFF, 0x2AAAA, 0x15555) and 25,000 random pairs, in each of the four
signedness combinations, and checks that REG_OUTPUT_CLK = CLK0 stops the run. The
DP16KD test writes 4,000 random words with random byte enables on port A at each of the
six widths and checks every read of port B against a plain array, and below 36 bits
also that port A's read output holds through its next write.

| Test | Result |
|---|---|
| MULT18X18D against the multiply | 100,400 passed, 0 failed |
| MULT18X18D with REG_OUTPUT_CLK = CLK0 | stopped: `registered mode not modelled` |
| DP16KD against the array | 44,000 passed, 0 failed |
| MULT18X18D planted fault, B always unsigned (`run_model_tests multiplier`) | caught, 75,396 passed, 25,004 failed: `00001 unsigned x 20000 signed: got 000020000 1, expected ffffe0000 1` |
| DP16KD planted fault, byte enables ignored (`run_model_tests ram`) | caught, 36,321 passed, 7,679 failed: `width 36 word 132: got 585addf9f, expected 585adde00` |

## Runs

| Run | Netlist | Synthesis | Testbench build | Result |
|---|---|---|---|---|
| A | generic, memories mapped to flops (plain `synth`), 370,204 cells | 450 s | stopped after about 11 minutes | not run |
| B | generic, memories kept as arrays, 124,075 cells | 268 s | 458 s | both cases fail in the register crossing monitor |
| C | as B, engine access monitor changed | reused | 392 s | `hash_mode` 657 passed, 0 failed; `spill_all_partitions` 753 passed, 0 failed |
| D | as B, both monitors changed, from an empty build folder | 282 s | 377 s | both pass, 3 s each; 665 s in all |
| E | D's build, all 30 CI cases of that time | reused | reused | 29 pass, `first_access_after_resets` fails 2 checks |
| F | ECP5, 86,387 cells, C++ at `-Os` in two units | 1,982 s | Verilator 8 minutes, C++ stopped after 59 minutes with one unit unfinished | not run |
| G | as F, C++ at `-O0` in eight units, built by hand | reused | 970 s | `hash_mode` 656 passed, 0 failed, 96 s; `spill_all_partitions` 753 passed, 0 failed, 129 s |
| H | as G, `flow/gate_smoke` | reused | 721 s | `hash_mode` 656 passed, 0 failed, 98 s; `spill_all_partitions` 753 passed, 0 failed, 125 s; 980 s in all |
| K | generic, 132,272 cells, `GATE_NETLIST=generic` | 346 s | 798 s | `hash_mode` 656 passed, 0 failed, 5 s; `spill_all_partitions` 753 passed, 0 failed, 7 s |
| L | H's build, `trace_switch` and `lane_skew_training` | reused | reused | `trace_switch` 39,126 passed, 0 failed, 1,507 s; `lane_skew_training` 1,883 passed, 0 failed, 392 s |
| N | ECP5, commit dbae079, ABC's equivalence check off, from an empty build folder | 464 s | 619 s | `hash_mode` 657 passed, 0 failed, 64 s; `spill_all_partitions` 753 passed, 0 failed, 81 s; 1,260 s in all |
| O | ECP5, the core of b2d00c1 (51,457 LUT4, 34,193 flops), testbench of 3377e46 with the board's own generator, `GATE_CASES="lane_skew_training lane_slip_overflow"` | 253 s, reused | 407 s | `lane_skew_training` 1,931 passed, 0 failed, 98 s; `lane_slip_overflow` 1,160 passed, 0 failed, 66 s; 590 s in all; both print the same lines at the same times as the RTL with `+check_names` |
| P | ECP5, the core of main at 3d4a7df (51,760 LUT4, 34,324 flops) merged with this testbench at d8feb59, new build folder | 278 s | 414 s | `lane_skew_training` 1,931 passed, 0 failed, 97 s; `lane_slip_overflow` 1,160 passed, 0 failed, 62 s; 868 s in all; 0 of 1,975 and 0 of 1,166 timed lines differ from the RTL with `+check_names` |
| Q | ECP5, the core netlist of release 1.2 (bd4b7d7, 51,848 LUT4, 34,324 flops) that `make gate-smoke` built in release run R7, reused in a copy of its folder | reused | reused | `lane_skew_training` 1,931 passed, 0 failed, 230 s; `lane_slip_overflow` 1,160 passed, 0 failed, 153 s; the RTL counts of R7's CI are 1,931 and 1,160 |

Runs A to E simulated the generic gate netlist of commit b12a6e3 and are described in
that commit's version of this record. Run A showed that memories mapped to flops make
the C++ too large to compile in useful time, so the generic form keeps them as arrays.
Runs B and C found that the two bus monitors counted a power-up access or response
before the board reset had acted, and both monitors now count from its release. Run
E's miss was the egress fault that the RTL had too.

Runs F to H are on the RTL of commit 145ff09. The ECP5 synthesis of runs F to H took
1,982 s and 1.8 GB on one core, while the machine ran place and route and other
simulations at a load of about ten. It ran from a
copy of `tb/gate/synth_ecp5.tcl` with the source and build folders written in, and its
netlist was then given the content hash that the flow computes, so the flow reused it.
An earlier synthesis of the same script without the trace and training signals among
the outputs gave 49,483 LUT4 and took 1,556 s.

In run F, Verilator wrote 235 MB of C++, which Verilator groups into two fast units by
default at `-j 2`. One of them took 15 minutes at `-Os` and the other was still in the
compiler after 59 minutes with 3 GB resident, when we stopped it. Run G compiled the
same C++ without optimization (`OPT_FAST`, `OPT_SLOW` and `OPT_GLOBAL` at `-O0`) in eight
units (`--output-groups 8`), one job at a time. Each unit then took 20 to 30 s and the
build 16 minutes, of which about eight were Verilator itself. The simulation runs at
about 3.1 us of simulated time a second. Run H is `flow/gate_smoke` with those settings
and two jobs.

`make gate-smoke` therefore takes about 50 minutes from an empty build folder on this
machine: 33 for synthesis, 12 for the testbench build and 4 for the two cases. Run M
is that one command from an empty build folder on commit 5ef5918, with the machine
placing and routing five seeds at once: both model tests pass (100,400 and 44,000
checks), `hash_mode` passes with 656 checks in 88 s and `spill_all_partitions` with 753
in 114 s, 46 minutes in all. It is
outside CI and part of `make release`. `GATE_NETLIST=generic` gives the generic form
in about 20 minutes (run K, on the same RTL). Both forms now share the list of exposed
signals and the shell. The earlier form lacked the signals of the newer trace and
training checks and did not give the testbench the USB FIFO bridge, and it was not
run on this RTL before the change.

Run N is `make gate-smoke` from an empty build folder on commit dbae079, whose core
adds the reset branches of the ingress board reset and the SRAM sequencer and the
ingress receiver's column register, and whose `tb/gate/synth_ecp5.tcl` turns off ABC's
equivalence check as the FPGA synthesis does (`runs/synth_time.md`). Synthesis took
464 s instead of about 33 minutes, the netlist has 49,483 LUT4, 31,933 flops and 175
block RAMs, both model tests pass, and the whole target took 21 minutes. `hash_mode`
counts 657 checks here, as the RTL run of the 33 CI cases at the same commit does; the
count follows the number of register polls.

The RTL run of the same commit and testbench, built as `tb/run_case` builds it but with
two jobs, counts the same checks as run H: `hash_mode` 656 passed, 0 failed in 7 s, and
`spill_all_partitions` 753 passed, 0 failed in 9 s. The ECP5 netlist therefore runs the
two cases about 14 times slower than the RTL.

Run L ran the two CI cases whose checks read the trace and training signals, to see
that the shell lays those arrays out as synthesis does. Both pass. `trace_switch` counts the same
39,126 checks as the RTL run of the same commit (109 s), and `lane_skew_training` one
check fewer than its 1,884 (24 s). Run O traced that check below. The other 29 CI
cases were not run on the ECP5 netlist.

## The check missing in run L

At b2d00c1 the difference was still there: `lane_skew_training` counted 1,931 checks on
the RTL and 1,930 on the ECP5 netlist. With `+check_names`, which lists every passing
check with its time, the two lists differ in one line, `exactly one response to
register read 010c`. The poll of STATUS for a ready engine after query 2 took 10 reads
in 6.3 us on the RTL and 9 in 5.6 us on the netlist, and each read of a poll counts a
check. With `+link_trace` the runs first part at 276.5 us in query 0, where the RTL's
return message acknowledges batch 7 and the netlist's batch 6. The netlist run gives
the same return messages and count with zero start values (`+verilator+rand+reset+0`)
as with random ones, while the RTL run with zero start values counts 1,930 and parts
from its random-start run at 413.5 us.

The cause was the traffic board's idle gap of 1 to 3 columns after each batch.
Verilator 5.046 serves `$urandom` for every process from one generator per thread. The
behavioural RAM models draw their random start contents from it at time 0, and the
netlist's block RAM models start at zero and draw nothing, so the board drew other gaps
on the netlist than on the RTL. Verilator takes at least some random start values from
the same generator (`VL_RAND_RESET_I`), which is why the RTL run changed with them. Batches arrived at other times, one commit fell on the
other side of a message, and the engine was ready a little earlier after query 2. The
board now draws its gaps, and its random samples near a data edge, from a generator of
its own seeded from `+verilator+seed`. With it the RTL and netlist runs of
`lane_skew_training` print the same lines at the same times, 1,931 checks each (run O,
run P on the core of the later main, and run Q on the netlist of release 1.2), and the RTL run also gives the same lines
with zero and with random start values. The merged tree of run P passes `make sim JOBS=3`
with 43 cases and 88,552 checks.

The shared stream still feeds the egress receiver's XOFF draws (only `xoff_drift` asks
for XOFF), the SRAM model's power-up words and the DP16KD model's word read during its
own write, none of which moved the board here. With the new gaps 7 of the 42 CI cases
count one check more or fewer than at b2d00c1 (87,369 checks), and all pass (88,528
checks with `lane_slip_overflow` at cdf7d22, `make sim JOBS=3`). At 992ce2f `make
mutations` still catches all 7 faults of the table, and `tb/run_plants` every planted
fault of the nine cases that have them (`lane_slip_overflow` at cdf7d22).

## Planted faults

`GATE_PLANT=record flow/gate_smoke` runs both cases with the testbench's wrong expected
record (`+tb_plant=record`), and `GATE_PLANT=netlist` builds a second testbench on a
netlist in which the flop input of bit 0 of COUNT, where the egress coder takes a
record from the merge, is inverted. In the ECP5 netlist that is the DI pin of the
TRELLIS_FF whose Q is `u_egress_link.coder.a_record[32]`. Either plant passes only
when every case fails in the record check without a time-out.

| Run | Plant | Case | Result |
|---|---|---|---|
| I | record | `hash_mode` | caught, 655 passed, 1 failed: `query 0 record 150: got ... ffffffff21e3d6d1 ... expected ... ffffffff21e3d6d0`, 99 s |
| I | record | `spill_all_partitions` | caught, 752 passed, 1 failed: `query 0 record 200`, 132 s |
| J | netlist | `hash_mode` | caught, 348 passed, 252 failed: `query 0 record 0: got 009b9e4b 00000007 ... expected 009b9e4b 00000006 ...`, the batch bytes and the records-sent count, 87 s |
| J | netlist | `spill_all_partitions` | caught, 359 passed, 401 failed, 109 s |

Run I reused run H's build. Run J built its own testbench on the planted netlist in
730 s, and the flow printed the one changed line:

    >     .DI(~\u_merge_unit.combiner.record [32]),

On the generic netlist of commit b12a6e3 the same netlist plant left 349 and 358
checks passing.

## Not checked

- Timing. The netlist has no delays, no SDF is read and the installed models' specify
  blocks are ignored by Verilator.
- Unknown values. Verilator is a two-state simulator. TRELLIS_FF starts at its reset
  value, DP16KD and TRELLIS_DPR16X4 at zero, as configuration leaves them, where the
  RTL run and the generic form start random.
- Our three models against the silicon. In particular the DP16KD data and byte-enable
  order at 36 bits and its read of a word being written are taken from our reading of
  the primitive and agree with the wrapper, which was written from the same reading.
- Settings the netlist does not use, which the models refuse.
- The placed netlist. It is the FPGA top, synthesized as a whole, and nextpnr packs it
  into slices, so neither the pads, PHYs and PLLs nor the packing are in this
  simulation.
- The exposed signals keep some logic that synthesis of the FPGA top may remove, and
  one state machine stays in its RTL encoding.
- The shell takes its port list from the text of `rtl/core/groupby_core.sv`, from the
  `module groupby_core` line to the first line that is exactly `);`.
- Responses and engine accesses while the board reset is asserted are not checked by
  the two bus monitors (runs B to D).
