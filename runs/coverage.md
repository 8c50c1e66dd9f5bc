# Line coverage and the four-state reset run

The figures below the first section use the RTL and the top-level testbench of commit
509f2fb. The first section is the rerun at commit 0449e40, with the delay training,
trace capture and the 33 CI cases. Neither target is a CI stage.

## Rerun at commit 0449e40

`make coverage` ran the 33 CI cases, which all passed, and `make four-state` passed on
the same commit.

| Unit | Lines | Covered | Line coverage |
|---|---|---|---|
| `rtl/core` (top files) | 449 | 432 | 96.2% |
| `egress` | 577 | 547 | 94.8% |
| `ingress` | 582 | 570 | 97.9% |
| `lib` | 300 | 288 | 96.0% |
| `merge` | 368 | 365 | 99.2% |
| `monitor` | 102 | 102 | 100.0% |
| `partition` | 451 | 448 | 99.3% |
| `sort` | 256 | 251 | 98.0% |
| `sram` | 241 | 240 | 99.6% |
| `trace` | 154 | 154 | 100.0% |
| all of `rtl/core` | 3,480 | 3,397 | 97.6% |

Without the rule for elaboration-only functions the figure is 3,397 of 3,529 lines,
96.3%. The least-covered files are `lib/cdc_flush.sv` (84.6%), `egress/egress_return.sv`
(87.8%), `lib/line_sync.sv` (87.9%) and `egress/egress_record_coder.sv` (90.0%), for the
reasons given below.

## Line coverage (`make coverage`)

`tb/coverage/run` builds the top-level testbench with Verilator 5.046 and
`--coverage-line`, with the sources and options of `tb/run_case` otherwise, in
`build/coverage`. It runs the 30 CI cases three at a time (seed 1, random initial
values, return phase 1), merges the 30 data files with `verilator_coverage --write`
and passes the merged file to `tb/coverage/summary.py`. The run took 55 s, and every
case passed.

A line counts when Verilator places a line or branch point on it, and it is covered
when any point on it, in any instance, has a hit. Verilator places no point on
continuous assignments, declarations or port connections (22 of the core's 362
`assign` lines carry a point), so the figure measures procedural code. Files under
`rtl/core` with no point at all are the five packages and five modules made only of
continuous assignments or instances (`cdc_pulse`, `line_encoder_8b10b`,
`secded_decode`, `secded_syndrome`, `merge_min4`).

One rule leaves lines out. Functions that run only while a `localparam` table is
built are listed in `tb/coverage/elaboration_functions.txt` (`serial` and `mask` of
`crc32`, `classify_six` and `six_classes` of `line_decoder_8b10b`, `five_classes` of
`line_encoder_8b10b_staged`, `right_masks` of `hash_dispatch`). Their 49 lines can
never be hit at run time. A listed function with a hit fails the run, and the figure
without the rule is printed too.

| Unit | Lines | Covered | Line coverage |
|---|---|---|---|
| `rtl/core` (top files) | 456 | 436 | 95.6% |
| `egress` | 577 | 547 | 94.8% |
| `ingress` | 447 | 439 | 98.2% |
| `lib` | 265 | 248 | 93.6% |
| `merge` | 368 | 365 | 99.2% |
| `monitor` | 102 | 100 | 98.0% |
| `partition` | 463 | 460 | 99.4% |
| `sort` | 256 | 251 | 98.0% |
| `sram` | 241 | 240 | 99.6% |
| all of `rtl/core` | 3,175 | 3,086 | 97.2% |

Without the rule the figure is 3,086 of 3,224 lines, 95.7%. Both meet the 90% bar.

The least-covered files and what their missed lines do:

| File | Covered | Missed lines |
|---|---|---|
| `lib/line_sync.sv` | 72.7% | symbol errors on a lane already in CHECK or SYNC, and the error score's decay |
| `lib/cdc_flush.sv` | 84.6% | the peer-lost paths of both handshake state machines |
| `egress/egress_return.sv` | 87.8% | return-pair phase moves to a neighbouring sample (`around[1..3]`) |
| `egress/egress_record_coder.sv` | 90.0% | the branches of `unsigned_length` and the 5- and 6-byte REST lengths |
| `partition/partition_spill_fifo.sv` | 93.0% | the refill of both output registers when a read returns while the second is full |
| `query_control.sv` | 93.6% | the abort causes RX_LINK_LOST, SPILL_FULL, ROW_LIMIT, both protocol errors and TX_LINK_LOST, the end-of-query frame given up by the link, access errors of two register ranges |
| `hash_dispatch.sv` | 94.3% | the 2^32 row limit, which no case of CI size reaches |

The branches of `unsigned_length` (lines 30 to 33 of the record coder) show no hit
although the function's first line shows 447,031. The body is an if-else chain that
ends in a plain `else`, so one of those lines runs whenever the function does, and the
zero counts are a fault of the measurement, most likely the `return` in each branch
leaving before the branch's counter. It costs 4 lines, which are counted as missed.

The check was seen to fail: with `--bar 98` the summary prints `FAIL line coverage
97.2% of rtl/core is below the 98% bar` and exits 1, a listed function that runs
(`unsigned_length`) fails with its hit count, and a data file with an unparsed line
fails with the line number.

## Four-state run (`make four-state`)

Icarus 13 cannot compile the core. With `iverilog -g2012` it stops at parsing, and
these constructs fail:

| Construct | Where (first of each) |
|---|---|
| assignment patterns with member names or `default` (`'{key: ..., valid: ...}`, `'{default: '0}`) | `partition.sv` 98, 452, 453, 816, `egress_transmit.sv` 115, `query_control.sv` 397, `ingress_deskew.sv` 132, `ingress_receiver.sv` 225, `merge_combiner.sv` 52, `merge_fetch.sv` 222, 255, 256, `merge_node_buffer.sv` 53, `merge_tree.sv` 338 |
| `inside` expressions ("sorry: not supported yet") | `cdc_flush.sv` 75, 81, 123, 130, `line_decoder_8b10b.sv` 66 to 68, `line_encoder_8b10b.sv` 20, 41, 42, `line_encoder_8b10b_staged.sv` 22, 43, 44, `partition.sv` 918, `query_control.sv` 122, 273, 355, 449, `egress_transmit.sv` 230 |
| packed array parameters ("sorry") | `line_decoder_8b10b.sv` 78, `line_encoder_8b10b_staged.sv` 54 |
| a part-select of a function result | `ingress_link.sv` 114 |

Icarus stops after the parse errors, so later elaboration limits are not known.

`tb/fourstate/run` therefore elaborates the core with Yosys (`read_slang`, then `proc`
and `bwmuxmap` only, with no optimisation that could treat x as a don't-care) and
writes one flat Verilog module. The behavioural RAM wrappers use `$urandom`, which
Yosys does not elaborate, so they stay black boxes there, and Icarus reads them from
their own files. The clock divider and clock gate models are elaborated with the core.
The testbench `tb/fourstate/tb_fourstate.sv` runs the five clocks at the periods of
the top-level testbench, holds board reset and the PLL locks low for 200 ns, raises
the locks, releases board reset 300 ns later and runs 7,000 engine cycles (140 us)
idle. The links carry constant 0, the register bus is idle and the SRAM data bus reads
0. The run holds the whole delay training that the release of the rx reset starts
(19,040 `clk_rx_word` cycles, 6,347 engine cycles), so the code that the training
writes at its end is judged as well. Elaboration and compilation are skipped when the
content of their inputs is unchanged.

From the first engine cycle after the release on, on every edge of `clk_sram`, every
control output must be 0 or 1: `rx_return_bit`, each lane's code on `rx_lane_delay`,
the four `tx_lane_word` lanes, `sram_data_enable`, `sram_write_n`, `sram_advance_n`,
`sram_enable_n`, `request_ready`, `response_valid`, `response_error`,
`usb_domain_reset_n`, `engine_ready`, `query_active` and `trigger_out`. That is every
output of `groupby_core` but three, which we judge as data, only while qualified:

| Output | Judged while | Reason |
|---|---|---|
| `sram_address` | `sram_enable_n` is low | the SRAM ignores the address on a deselected cycle |
| `sram_data_out` | `sram_data_enable` is high | the data pads drive it only then |
| `response_data` | `response_valid` is high | the host takes it only with `response_valid` |

`response_error` is judged on every edge, although it also means nothing without
`response_valid`. `rx_lane_delay` was left out of the run until commit e6dc110, when it
was added with the longer idle time.

Result at commit 509f2fb, and the same at 0449e40 (4,000 cycles, without
`rx_lane_delay`): no unknown sample from cycle 0 to 4,000, and `engine_ready` is 1 at
the end. `sram_data_out` stays x while the data bus is not driven, which the qualified
check allows. The target then reruns 400 cycles with `trigger_out` forced to x for four
cycles, which must fail, and it does: `FAIL trigger_out unknown in 24 samples, first at
engine cycle 200 after reset`. Forcing `sram_enable_n` to z fails in the same way.

### Rerun with `rx_lane_delay` (commit e6dc110)

The core is that of commit 145ff09. `make four-state` passed:

```
last unknown output bit, idle data buses included, at engine cycle 6999 after reset, checked from cycle 0 to 7000
outputs: engine_ready=1 query_active=0 usb_domain_reset_n=1 sram_enable_n=1 request_ready=1
rx_lane_delay codes, lane 7 first: 64 64 64 64 64 64 64 64
PASS four-state idle run, no unknown output
forced x on trigger_out is caught: FAIL trigger_out unknown in 24 samples, first at engine cycle 200 after reset
forced x on rx_lane_delay is caught: FAIL rx_lane_delay[3] unknown in 24 samples, first at engine cycle 200 after reset
```

No lane passes a point on idle lanes, so every lane ends on the failed-lane code 64,
which the training writes only at the end of its sweep. The target now forces bit 2 of
lane 3's code to x for four cycles as a second bad input, and fails on it as it must.
Elaboration took about a minute, the Icarus compile 9 minutes and the idle run
8 minutes, on two cores shared with other simulations.

Two X sources were planted in scratch copies of the delay training, and the target was
run on each copy, with the testbench and script of e6dc110:

| Planted in `ingress_training.sv` | Result |
|---|---|
| `lane_delay` reset to x instead of 0 | failed: every lane's code unknown in 43 samples from engine cycle 0, until the rx reset's release starts the training |
| the failed-lane code x instead of 64 | failed: every lane's code unknown in 4,581 samples from engine cycle 6,236, when the sweep ends |

The second plant shows up only after cycle 6,236, so the 4,000-cycle run of before
would have missed it.

Weaknesses of this run:

- It simulates the Yosys elaboration, not the source text. Multiplexers built from
  `if` and `case` propagate x where simulated RTL would take the `else` branch, so the
  run is stricter than an RTL four-state run, but a fault in the elaboration itself
  would go unseen.
- The behavioural RAMs power up with random contents, never x, so unknown RAM contents
  are not exercised.
- Only the idle core after one board reset is run. No query, no host reset of a single
  domain and no live link traffic.
- The delay training sees idle lanes, so it reaches only the failed-lane code. The
  codes of a passing training are checked two-state, in `lane_skew_training`.

### Rerun at commit d33cf50

The core now has the reset branches of the ingress board reset and the SRAM sequencer
and the ingress receiver's column register, and the testbench checks the eight
`rx_lane_delay` lanes in one loop. `make four-state` passed with the same figures
(last unknown output bit at engine cycle 6999, every lane's code 64), and the forced x
on `trigger_out` and on bit 23 of `rx_lane_delay` each failed as before, the second
now named `rx_lane_delay[3]`.

## Gate-level smoke test

The top-level testbench now also runs on a generic gate netlist of `groupby_core`,
recorded in `runs/gate_smoke.md`. It does not use the ECP5 cells, since MULT18X18D has
no model in the installed library.
