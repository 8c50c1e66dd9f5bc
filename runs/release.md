# Release runs

`make release` runs every release result from committed files (`flow/release`): it
synthesizes the whole design, starts `make pnr-seeds` on seeds 1 to 4 in the
background, runs CI, the Murphi models, the refusal study, the long case, the HAVING
abort sweep, the rate runs, coverage, the four-state run, the gate-level smoke test, the
equivalence checks, the pin-level simulation and the merge unit out of context (one
after the other up to R7, in two lanes since R8), and then packs the bitstream of the
committed seed 3 and draws its placement. Each run below started from a clean clone
with an empty build folder on a 15-core machine, with `PYTHON=/usr/bin/python3`
(the Python that has pytest and NumPy). R1 and R2 ran alone on the machine. R3 and R4
ran side by side with an empty HOME, while a place-and-route run of the receiver fix still
routed two seeds during their first half hour.

## Release run R1 at e4ce0ce

R1 failed two bars. The sign-off rule needs the committed seed and at least one of
three others to meet every clock, and seeds 2, 3 and 4 missed `clk_rx_word`, so only
seed 1 met it. The gate-level smoke test did not build.

| Target | Result | Time |
|---|---|---|
| synthesis | pass, 51,247 LUT4 | 258 s |
| CI | pass, every stage; 35 cases, 73,065 checks; seven fault rows caught | 241 s |
| Murphi models | pass, four models and ten planted faults | 521 s |
| refusal study | pass, no key refused below the threshold at stash 4 in 9 families | 65 s |
| long case | pass, `spill_64_runs` 93,282 checks | 112 s |
| rate runs | every bar met, the same figures as at 72f0bd9 | 606 s |
| coverage | pass, 97.6% of the lines of `rtl/core` | 193 s |
| four-state | pass, no unknown output in 7,000 idle cycles, two forced faults caught | 165 s |
| gate-level smoke test | fail, testbench build | 256 s |
| equivalence | pass | 113 s |
| place and route | fail, `clk_rx_word` missed on seeds 2, 3 and 4 | 2,837 s |
| pin-level simulation | pass, three cases and every plant | 776 s |
| bitstream of seed 3 | packs | 2 s |

Frequencies in MHz and the smallest hold margin with the sink skew:

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns |
|---|---|---|---|---|---|---|---|
| 1 | 57.52 | 150.20 | 179.82 | 211.46 | 125.61 | 196.62 | 0.398 |
| 2 | 56.61 | 144.43 miss | 167.39 | 205.76 | 126.50 | 189.25 | 0.398 |
| 3 | 57.75 | 147.93 miss | 187.30 | 224.11 | 117.00 | 198.49 | 0.398 |
| 4 | 55.42 | 148.41 miss | 164.39 | 219.97 | 116.51 | 193.39 | 0.398 |

Every missed path was the same net, the one branch register of the ingress link's board
reset into the delay training's result flops:

```
seed 2, clk_rx_word, 6.92 ns:
  clk-to-q  0.40  core.u_ingress_link.board_reset.held_TRELLIS_FF_Q  [5, 3]
  routing   6.24  core.u_ingress_link.board_reset.held (5,3) -> (92,60)
  setup     0.29  core.u_ingress_link.training.first_code_TRELLIS_FF_Q_19.LSR
seed 4: the same register at (7,7), 6.06 ns of route to training.passed at (95,59)
```

That branch also feeds the receiver's epoch counter, and run Z, whose only differences
are the USB pads, placed it between the two. With the USB registers in the I/O cells
the placer moved it to the top left corner. Commit ca31c3d gives the board reset a
shared branch and then one branch beside each of its two loads, so no release net
crosses the die alone.

The gate-level smoke test stopped at the testbench build: the top-level testbench now
times the egress discard from `u_core.egress_flush` and `u_core.rst_egress_tx_n`, which
the flattened netlist did not have. Commit e37230e makes both observed outputs of the
netlist. `make gate-smoke` at that commit (the RTL of e4ce0ce), from a clean clone,
passed `hash_mode` (654 checks) and `spill_all_partitions` (762), as the RTL does.

## Release run R12 at b219afa: release 1.4

R12 is release 1.4: the ingress word clock changes (`runs/links_ooc.md`, section
"Ingress word clock after the link mends") with the fix of R11's failure. It ran from a
clean clone with an empty build folder and an empty HOME. Place and route of R11 still
ran on four cores during its first half hour, and every target passed. `make release`
took 1 hour 28 minutes.

| Target | Result | Time |
|---|---|---|
| synthesis | pass, 51,983 LUT4, 3,297 CCU2C, 175 DP16KD, 8 MULT18X18D, 35,331 FF | 336 s |
| CI | pass, every stage; 69 cases, 118,006 checks; eight fault rows caught | 842 s |
| Murphi models | pass | 652 s |
| refusal study | pass | 76 s |
| long case | pass, `spill_64_runs` 93,295 checks | 157 s |
| HAVING abort sweep | pass | 111 s |
| rate runs | every bar met, the figures of R10 | 1,290 s |
| pin-level simulation | pass, three cases (676, 783 and 549 checks; 784 in R10, see below) and every plant | 3,629 s |
| coverage | 98.3% (3,942 of 4,011 lines) | 631 s |
| four-state | pass | 276 s |
| gate-level smoke test | `hash_mode` 668 and `spill_all_partitions` 776 checks | 926 s |
| equivalence | pass | 132 s |
| merge unit out of context | six seeds meet 66.7 MHz, 67.79 to 76.71 MHz | 230 s |
| place and route | all four seeds meet every clock | 4,788 s |
| bitstream of seed 3 | packs | 3 s |

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns |
|---|---|---|---|---|---|---|---|
| 1 | 69.67 | 174.73 | 179.69 | 206.61 | 141.60 | 199.76 | 0.398 |
| 2 | 68.83 | 162.26 | 166.97 | 206.57 | 147.89 | 198.49 | 0.398 |
| 3 | 67.39 | 174.40 | 172.68 | 202.84 | 145.94 | 208.94 | 0.398 |
| 4 | 70.14 | 164.64 | 168.58 | 217.25 | 153.09 | 186.57 | 0.398 |

Every routed crossing is within its bound on every seed. The closest to its bound is the
oscillator-to-rx-word crossing, 5.42 ns against 6.67 ns, and the engine-to-rx and
engine-to-tx crossings reach 3.60 ns at most. The netlist has the same cells and
connections as R11's, since the fix lies outside SYNTHESIS, and nextpnr gave the same
figures on every seed. Against R10 the rx word clock moves from 161.50 to 172.92 MHz to
162.26 to 174.73 MHz: the worst rx path, 6.16 ns on seed 2 with 4.51 ns of routing, runs
from a deskew front through six LUTs into the deskew's column decision, so in the whole
design placement sets the figure as much as the logic. The USB clock's worst seed falls
from 147.60 to 141.60 MHz, against 100. At the pins `spill_all_partitions` makes one register request fewer than
in R10 (111 against 112), with its last record 60 ns later, so it runs one check fewer. Seed 3's placement picture is
`runs/fpga_placement.png`.

## Release run R11 at 0efd363: failed, pin-level simulation

R11 ran the ingress word clock changes (`runs/links_ooc.md`, section "Ingress word clock
after the link mends") from a clean clone with an empty build folder and an empty HOME.
Synthesis (51,983 LUT4, 3,297 CCU2C, 175 DP16KD), CI (767 s), the Murphi models, the
refusal study, the long case and the HAVING abort sweep passed. The pin-level simulation
failed every case at its start: in `hash_mode` the batch reader's new check that the
second head is the head plus one stopped the run at 22 us with head 0 and second head 5.
A reset branch starts released at power-up, so that the first reset is an edge, and at
the pins the engine clock runs before that first reset, while both registers still hold
their random start values. The checks added with the word clock changes judged every
cycle with the reset released, as the pin-level simulation of R7 had shown an earlier
check should not. The other lanes were stopped after the failure, and place and route
ran to its end:

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns |
|---|---|---|---|---|---|---|---|
| 1 | 69.67 | 174.73 | 179.69 | 206.61 | 141.60 | 199.76 | 0.398 |
| 2 | 68.83 | 162.26 | 166.97 | 206.57 | 147.89 | 198.49 | 0.398 |
| 3 | 67.39 | 174.40 | 172.68 | 202.84 | 145.94 | 208.94 | 0.398 |
| 4 | 70.14 | 164.64 | 168.58 | 217.25 | 153.09 | 186.57 | 0.398 |

Every seed met every clock, crossing bound and hold (5,202 s). The worst rx word path,
6.16 ns on seed 2 with 4.51 ns of it routing, runs from a deskew front through six LUTs
into the deskew's column decision.

Fix (b219afa): the five checks (receiver two-step, deskew column flags, reader fetch
bound and second head, training window end) judge only cycles after their domain's reset
has been seen low, a flag that starts at 0 in simulation. The pin-level `hash_mode`
then passed with 676 checks, and the planted faults of those checks are still caught.
Synthesis is unchanged, because the checks sit outside SYNTHESIS.

## Release run R10 at 6af0874: release 1.3

R10 is release 1.3: the link mends of R9 and the decoder's 3b lookup rewritten as a
4-input case with the K.28 codes as its inversion (`runs/links_ooc.md`). It ran from a
clean clone with an empty build folder and an empty HOME, alone on R9's machine, and
every target passed. `make release` took 1 hour 47 minutes, because seed 4's router1
took 4,533 s (3,068 to 3,352 s on the other seeds).

| Target | Result | Time |
|---|---|---|
| synthesis | pass, 51,977 LUT4, 3,309 CCU2C, 175 DP16KD, 8 MULT18X18D | 377 s |
| CI | pass, every stage; 69 cases, 117,980 checks; eight fault rows caught | 865 s |
| Murphi models | pass | 691 s |
| refusal study | pass | 80 s |
| long case | pass, `spill_64_runs` 93,295 checks | 126 s |
| HAVING abort sweep | pass | 108 s |
| rate runs | every bar met, the figures of R8 and R9 | 1,224 s |
| pin-level simulation | pass, three cases (676, 784 and 549 checks) and every plant | 3,698 s |
| coverage | 98.2% (3,834 of 3,903 lines) | 662 s |
| four-state | pass | 253 s |
| gate-level smoke test | `hash_mode` 668 and `spill_all_partitions` 776 checks | 997 s |
| equivalence | pass | 169 s |
| merge unit out of context | six seeds meet 66.7 MHz, 67.79 to 76.71 MHz | 296 s |
| place and route | all four seeds meet every clock | 5,797 s |
| bitstream of seed 3 | packs | 3 s |

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns |
|---|---|---|---|---|---|---|---|
| 1 | 67.64 | 172.92 | 170.47 | 221.19 | 153.68 | 198.37 | 0.398 |
| 2 | 67.09 | 164.69 | 172.98 | 200.32 | 155.23 | 185.56 | 0.398 |
| 3 | 71.34 | 161.50 | 166.53 | 209.69 | 147.60 | 202.76 | 0.398 |
| 4 | 67.11 | 163.96 | 174.37 | 198.61 | 152.46 | 186.67 | 0.398 |

Every routed crossing is within its bound on every seed, the engine-to-tx crossings at
3.02 ns at most against 6.67 ns. The rx word clock, 166.53 to 182.05 MHz in R9, is
161.50 to 172.92 MHz here, although the ingress link alone rose out of context, so the
full design's rx figure is set by placement as much as by the decoder. Seed 3's
placement picture is `runs/fpga_placement.png`.

## Release run R9 at d4c133f

R9 ran the link mends (39e62f9, d756269, e56207e) with their 16 new cases and checks,
from a clean clone with an empty build folder and an empty HOME, and every target
passed. The machine was new and faster than R8's: synthesis took 368 s (598 s in R8),
router1 2,260 to 2,774 s (4,268 to 4,774 s), and `make release` 1 hour 22 minutes
(2 hours 41 minutes). For its first 20 minutes a CI run of the same commit ran beside
it.

| Target | Result | Time |
|---|---|---|
| synthesis | pass, 51,968 LUT4, 3,307 CCU2C, 175 DP16KD, 8 MULT18X18D | 368 s |
| CI | pass, every stage; 69 cases, 117,980 checks; 437 model tests; eight fault rows caught | 747 s |
| Murphi models | pass | 629 s |
| refusal study | pass | 69 s |
| long case | pass, `spill_64_runs` 93,295 checks | 114 s |
| HAVING abort sweep | 27 of 27 abort points pass | 97 s |
| rate runs | every bar met, the figures of R8 | 1,084 s |
| pin-level simulation | pass, three cases (676, 784 and 549 checks) and every plant | 3,088 s |
| coverage | 98.2% (3,832 of 3,901 lines) | 548 s |
| four-state | pass, forced fault caught | 248 s |
| gate-level smoke test | `hash_mode` 668 and `spill_all_partitions` 776 checks | 945 s |
| place and route | all four seeds meet every clock | 4,062 s |
| equivalence | pass | 167 s |
| merge unit out of context | six seeds meet 66.7 MHz, 67.79 to 76.71 MHz | 290 s |
| bitstream of seed 3 | packs | 3 s |

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns |
|---|---|---|---|---|---|---|---|
| 1 | 67.75 | 174.55 | 174.98 | 195.89 | 158.45 | 185.19 | 0.398 |
| 2 | 65.85 | 182.05 | 169.09 | 196.81 | 148.92 | 187.90 | 0.398 |
| 3 | 69.78 | 181.03 | 163.83 | 208.90 | 147.49 | 198.41 | 0.398 |
| 4 | 67.16 | 166.53 | 179.82 | 197.90 | 155.16 | 178.38 | 0.398 |

Every routed crossing is within its bound on every seed. The new level
`engine_up_to_tx` is one of the engine-to-tx crossings, whose worst routed path is 3.06
ns (seed 3) against its 6.67 ns bound. The hold column is the smallest same-clock margin less its sink skew, on
`clk_rx_word` on every seed. Against R8 the engine moved from 67.19-69.46 to
65.85-69.78 MHz and the design shrank by 207 LUT4.

After R9 the links were timed out of context (`runs/links_ooc.md`), and the ingress
word clock's worst seed had fallen from 205.9 to 176.1 MHz through a lane decoder's
first stage, so the decoder's 3b lookup was rewritten (6af0874) and the release run
again as R10, above.

## Release run R8 at 3e98a52: release 1.2

R8 is release 1.2: the link waits (register map revision 5), the generated register
map, the USB bridge's data and drive taken off `usb_txe_n`, the merge tree's and
fetch's timing changes, and the frame of a query given up by the 65,536-cycle rule
discarded by the flush. It differs from R7 by the start of three simulation checks,
outside synthesis, and by `flow/release` running its targets in two lanes beside place
and route. The synthesized netlist equals R7's in every cell, net and attribute but the
source locations (`src`), which moved with the lines of `merge_fetch.sv`. R8 ran from a
clean clone with an empty build folder and an empty HOME, alone on R7's machine, whose
cores are about 2.2 times slower than those of R4 (synthesis 598 s against 273 s, the
router1 4,268 to 4,774 s against 2,111 to 2,797 s, with the two lanes beside it), and `make release` took 2 hours 41 minutes.
Every target passed and every bar that the requirements set for a release is met.

| Target | Result | Time |
|---|---|---|
| synthesis | 52,175 LUT4, 3,305 CCU2C, 175 block RAMs, 8 multipliers | 598 s |
| CI | pass, every stage; 53 cases, 97,424 checks; 420 model tests; eight fault rows caught | 1,311 s |
| Murphi models | pass, four models; every planted fault fails as it must, one thread each | 1,132 s |
| refusal study | no key refused below the threshold at stash 4 in 9 families, 10,000 key sets each | 182 s |
| long case | `spill_64_runs`, 93,295 checks, 0 failed | 346 s |
| HAVING abort sweep | 27 of 27 abort points within the interface's bounds | 267 s |
| rate runs | every bar met; the three skewed-key runs measured (below) | 2,996 s |
| place and route | every clock, crossing bound and hold met on seeds 1 to 4, each figure as in R7 | 6,619 s |
| coverage | 98.1% of the lines of `rtl/core` (3,797 of 3,871) | 1,134 s |
| four-state | no unknown output in 7,000 idle cycles after reset; forced x on `trigger_out` and `rx_lane_delay` caught | 585 s |
| gate-level smoke test | `hash_mode` 668 and `spill_all_partitions` 776 checks on the `synth_ecp5` netlist, as on the RTL | 1,650 s |
| equivalence | pass | 335 s |
| pin-level simulation | pass: `hash_mode` 676, `spill_all_partitions` 784 and `rx_reset_epoch_reuse` 549 checks at the pins, as in R4; the SRAM and USB window points, six model plants and seven top plants caught | 6,510 s |
| merge unit out of context | every seed meets 66.7 MHz: 67.79 to 76.71 MHz on seeds 1 to 6 | 556 s |
| bitstream of seed 3 | packs (1.81 MB, not committed) | 8 s |

R8's long case counts one check fewer than R4 (93,295 against 93,296). Each read of a
checked register poll is a check (`poll_register` in the top-level testbench), and the
number of reads before a poll matches follows the RTL's timing, which the link waits
and the merge changes moved; the case's records and figures are checked as before.

Bars of the requirements against R8:

| Bar | Figure | Met |
|---|---|---|
| every clock and hold on the committed seed and at least one of three others, all four reported, no allow-fail option | all four seeds meet every clock and hold, `flow/pnr` without `--timing-allow-fail` | yes |
| every crossing listed, synchronized and bounded in the routed delays | every routed crossing group within its bound on every seed | yes |
| every port with its pin and I/O standard | `make checks` (`flow/check_pins`, `flow/check_banks`) and the packer | yes |
| hash mode at the link rate without backpressure | 57.07 M rows/s, no XOFF | yes |
| spill at 25 M rows/s or more, three rows a spilled key | all-spill 26.98, mixed 36.22 M rows/s | yes |
| output equal to the model record for record | 53 CI cases, the long case and the rate runs | yes |
| the switch row of every partition predicted | checked in every CI case | yes |
| 90% of the RTL's lines covered | 98.1% | yes |
| smoke test passing on the synthesized netlist | two cases, same checks as the RTL | yes |
| no unknown control output after reset (four-state) | none in 7,000 cycles | yes |
| the bitstream packs | `ecppack` on seed 3 | yes |

Frequencies in MHz, the smallest hold margin less the sink skew that
`flow/clock_skew` charges, and router1's time:

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns | router1 |
|---|---|---|---|---|---|---|---|---|
| 1 | 69.46 | 175.56 | 168.55 | 191.42 | 153.14 | 184.23 | 0.398 | 4,268 s |
| 2 | 67.35 | 169.26 | 169.55 | 223.66 | 145.37 | 190.62 | 0.398 | 4,303 s |
| 3 | 68.97 | 168.72 | 180.34 | 184.54 | 158.73 | 192.09 | 0.398 | 4,589 s |
| 4 | 67.19 | 184.71 | 165.10 | 178.76 | 160.46 | 191.79 | 0.398 | 4,774 s |
| target | 50 | 150 | 150 | 150 | 100 | 12.5 | 0 | |

R7 gave every figure of this table on the same netlist, with router1 at 3,420 to 3,745
s while its other targets ran one after the other. The router watch
(`runs/pnr_watch.md`) stopped no seed in either run. Each nextpnr run took 81 to 87
minutes in R7 and 96 to 107 minutes in R8, from its start to its end. R4's fixed
75-minute `PNR_LIMIT` would have stopped all four seeds of both runs, converging routers
among them, so the release would have failed on the machine's speed alone; the watch
stops a run only when its router finds no new least count of arcs left for 15 minutes,
with 300 minutes as the backstop.

Rate runs of R8 (`make rate-runs`), the last three measured with no bar:

```
rate_hash_mode: met: 57.07 M rows/s, XOFF 0 columns (0.0 us); 4787 checks, 0 failed
rate_all_spill: met: 26.98 M rows/s, XOFF 0 columns (0.0 us); 343525 checks, 0 failed
rate_mixed: met: 36.22 M rows/s, XOFF 0 columns (0.0 us); 176446 checks, 0 failed
rate_equal_keys: met: 58.06 M rows/s, XOFF 0 columns (0.0 us), 0 rows spilled (model); 4912 checks, 0 failed
rate_spill_exact: met: 26.99 M rows/s, XOFF 0 columns (0.0 us), status 0, 256 runs (model); 360525 checks, 0 failed
rate_spill_full: met: status 4 (model), 1048576 rows spilled; 109 checks, 0 failed
rate_one_key: recorded: 24.94 M rows/s, XOFF 2051120 columns (34185.3 us), spilled rows 0, records 1; 336 checks, 0 failed
rate_three_groups: recorded: 41.47 M rows/s, XOFF 768260 columns (12804.3 us), spilled rows 0, records 3; 336 checks, 0 failed
rate_zipf: recorded: 41.12 M rows/s, XOFF 0 columns (0.0 us), spilled rows 703980, records 94035; 102825 checks, 0 failed
```

The unit that limits each skewed-key run is in `runs/rate_runs.md`: for `rate_one_key`
and `rate_three_groups` the partition of the largest key, which takes a row every two
cycles; for `rate_zipf` the ingress link at the line rate during the ingest, and the
merge during the drain.

```
release at 3e98a52
PASS synth (598 s)
PASS ci (1311 s)
PASS model (1132 s)
PASS refusal-study (182 s)
PASS sim-long (346 s)
PASS having-abort-sweep (267 s)
PASS rate-runs (2996 s)
PASS fpga-sim (6510 s)
PASS pnr-seeds (6619 s)
PASS coverage (1134 s)
PASS four-state (585 s)
PASS gate-smoke (1650 s)
PASS equiv (335 s)
PASS merge-ooc (556 s)
PASS pack (8 s)
PASS placement (9 s)
```

![Placement of R8, seed 3](fpga_placement.png)

The picture (`flow/placement_png` on the routed netlist of R8, seed 3, row 0 at the top)
uses the colours of run W in `runs/fpga_pnr.md`.

Packed, the design takes 71,005 TRELLIS_COMB (84%), 34,759 TRELLIS_FF, 175 of 208
block RAMs and 8 of 156 multipliers (seed 3). Per unit of the synthesized netlist
(`flow/unit_resources`):

| Unit | Block RAMs | Multipliers | LUT equivalents | Flops |
|---|---|---|---|---|
| partition 0 | 23 | 0 | 6,012 | 3,155 |
| partition 1 | 23 | 0 | 5,986 | 3,155 |
| partition 2 | 23 | 0 | 6,466 | 3,155 |
| partition 3 | 23 | 0 | 5,966 | 3,182 |
| run generator | 43 | 0 | 9,479 | 5,071 |
| merge and combiner | 16 | 0 | 7,000 | 1,490 |
| SRAM controller | 0 | 0 | 1,209 | 1,132 |
| ingress link | 4 | 0 | 5,277 | 4,137 |
| egress link | 4 | 0 | 5,189 | 2,838 |
| hash and dispatch | 0 | 8 | 580 | 747 |
| trace capture | 16 | 0 | 2,445 | 2,904 |
| rest of the core | 0 | 0 | 6,125 | 3,232 |
| FPGA top | 0 | 0 | 599 | 803 |
| total | 175 | 8 | 62,333 | 35,001 |

As in R4, ABC maps the flattened design as a whole, so a unit's LUT equivalents move
between netlists whose unit did not change (trace capture 4,119 in R4, 2,445 here, and
the rest of the core 3,968 against 6,125). The whole design grew by 421 LUT4 and 64
carry cells.

### Against release 1.1

| Figure | R4 (release 1.1) | R8 (release 1.2) |
|---|---|---|
| seeds meeting every clock, crossing bound and hold | 1 to 4 | 1 to 4 |
| engine clock, worst to best seed | 62.65 to 67.54 MHz | 67.19 to 69.46 MHz |
| rx word clock, worst to best seed | 176.03 to 180.70 MHz | 168.72 to 184.71 MHz |
| tx word clock, worst to best seed | 168.69 to 185.60 MHz | 165.10 to 180.34 MHz |
| SRAM clock, worst to best seed | 215.56 to 218.48 MHz | 178.76 to 223.66 MHz |
| USB clock, worst to best seed | 120.35 to 128.24 MHz | 145.37 to 160.46 MHz |
| hold margin less the sink skew | 0.398 ns | 0.398 ns |
| merge unit out of context, worst to best of six seeds | 64.09 to 70.29 MHz, three seeds missing (`runs/merge_ooc.md`, at 97e1486) | 67.79 to 76.71 MHz |
| LUT4 after synthesis | 51,754 | 52,175 |
| logic cells packed | 70,254 (83%) | 71,005 (84%) |
| CI cases | 41 | 53 |
| model tests | 309 | 420 |
| fault rows caught | seven | eight |
| coverage of `rtl/core` | 97.8% | 98.1% |
| router1, longest seed | 2,797 s | 4,774 s (3,745 s in R7), on cores about 2.2 times slower |

The USB clock gained 25 MHz on its worst seed from the bridge change: `usb_txe_n`'s pad
now feeds only the write strobe and the state, not the 32 data pads (`runs/usb_clock.md`).
It now keeps more than a third of margin over 100 MHz on every seed (133 MHz needed).
The rx word, tx word and SRAM clocks lost some of their spread on the new placements
and keep 12% of margin at least (165.10 MHz against 150).

### Not run or not checked

- The bitstream was packed, not loaded on a board. Nothing here ran on the device.
- The gate-level smoke test ran its two cases, not its planted faults (`runs/gate_smoke.md`).
- The equivalence checks compare the fixed commits of `runs/equivalence.md`, not this
  netlist.
- The SRAM, link and USB budgets rest on assumed figures (External interface timing),
  the USB input delay on nextpnr's tap count for its mode.
- The CI stage times of R8 (sim 1,311 s, mutations 1,187, unit 1,116, model-test 557,
  fpga 192, checks 181, lint 22) ran beside place and route and the other lane; the
  clean-clone CI figure alone is run AG of `runs/ci_time.md`.

## Release run R7 at bd4b7d7: failed, pin-level simulation

R7 ran from a clean clone with an empty build folder and an empty HOME, alone on a
machine whose cores are about 2.2 times slower than those of R4 (synthesis 569 s
against 273 s). Its RTL is that of 28aaa54; bd4b7d7 adds the install of rumur and the
other tools to `flow/release`, which this machine, new and without them, needed.

Every target up to the equivalence checks passed: synthesis (52,175 LUT4, 569 s), CI
(1,142 s, 53 cases with 97,424 checks), the Murphi models (870 s), the refusal study
(136 s), the long case (223 s), the HAVING abort sweep (185 s), the rate runs (2,212 s),
coverage (98.1%, 929 s), the four-state run (441 s), the gate-level smoke test (1,346 s)
and the equivalence checks (327 s). Place and route met every clock, crossing bound and
hold on all four seeds (5,395 s), with the figures of R8 below, seed for seed.

`make fpga-sim` failed: every one of its 15 runs of the FPGA top stopped 22 ns after
time zero on the simulation check of the merge fetch's freed-block queue, "freed-block
queue flags differ from its count", which came with the fetch's timing change after R4.
No release run had reached the pin-level simulation since then. The check judged the
queue's flops whenever the fetch's reset was high, and in the first nanoseconds of the
FPGA top it is high before any reset has acted: the reset registers are released at
power-up in simulation (`reset_sync`, `reset_branch`), and a reset whose asynchronous
input is low from time zero, with no edge, is asserted only at its clock's first edge.
This is read from the RTL and the time of the stop, not traced in a waveform. The
core's testbench asserts its resets by an edge after time zero, before the clocks run,
which is why CI never saw it. Commit 3e98a52 starts the fetch's two checks at the first
reset and the node buffer's pointer check at the first prime, before which its pointers
are undefined in the design too; the checks are outside synthesis. R7 was stopped during
its pin-level simulation, and the merge unit run and the bitstream were not reached.
R8's netlist is R7's, so R8's place and route, which gives the same figures, stands for
both.

The serial targets took 3.2 hours on this machine against 1.5 for place and route, so
3e98a52 also runs them in two lanes beside place and route (`flow/release`).

## Release run R6 at 28aaa54: lost

R6 ran from a clean clone with an empty HOME. Synthesis (209 s), CI (403 s), the Murphi
models (479 s) and the refusal study (52 s) passed, and its four seeds were routing
when the machine was replaced. Its logs went with the machine.

## Release run R5 at d5213bc: failed, model stage

R5 ran from a clean clone with an empty HOME on the tree of release 1.2 before the fix
below. Synthesis (257 s), CI (473 s, every stage), the refusal study (58 s), the long
case (106 s) and the HAVING abort sweep (82 s) passed. `make model` failed after 595 s:
the planted variant `link_epoch_reset` of the unchanged Murphi model stopped on the
assertion "query identifier differs inside the armed epoch" instead of the expected
"batch of a stale epoch committed". Both are counterexamples of the same planted fault,
and with three threads the one found first depends on their timing, which the loaded
machine changed. Commit 28aaa54 runs every planted variant on one thread
(`runs/model_check.md`). R5 was stopped during its rate runs and place and route, and
R6 ran from the fixed commit.

## Release run R4 at e2e439c: release 1.1

R4 is release 1.1, the design with the HAVING filter closed again, as the requirements
ask after the first release. Beside the filter, its netlist differs from release 1.0 by
the DELAYG in front of every USB input register (`runs/usb_hold.md`), the receiver's
DECIDE disarm fix (`runs/ingress_corners.md`), and a flop that holds each partition's
`in_ready` low in reset and in the cycle after it. Every target passed and every bar
that the requirements set for a release is met. R3 ran beside it on the same machine,
which slowed both, and `make release` took 83 minutes; place and route took 64
minutes after synthesis.

| Target | Result | Time |
|---|---|---|
| synthesis | 51,754 LUT4, 3,241 CCU2C, 175 block RAMs, 8 multipliers | 273 s |
| CI | pass, every stage; 41 cases, 83,564 checks; 309 model tests; seven fault rows caught | 604 s |
| Murphi models | pass, four models; ten planted faults fail as they must | 478 s |
| refusal study | no key refused below the threshold at stash 4 in 9 families, 10,000 key sets each | 60 s |
| long case | `spill_64_runs`, 93,296 checks, 0 failed | 109 s |
| rate runs | every bar met (below) | 591 s |
| coverage | 97.8% of the lines of `rtl/core` (3,676 of 3,760) | 219 s |
| four-state | no unknown output in 7,000 idle cycles after reset; forced x on `trigger_out` and `rx_lane_delay` caught | 171 s |
| gate-level smoke test | `hash_mode` 668 and `spill_all_partitions` 776 checks on the `synth_ecp5` netlist, as on the RTL | 744 s |
| equivalence | pass | 115 s |
| place and route | every clock, crossing bound and hold met on seeds 1 to 4 | 3,811 s |
| pin-level simulation | pass: `hash_mode` 676, `spill_all_partitions` 784 and `rx_reset_epoch_reuse` 549 checks at the pins, the SRAM and USB window points, six model plants and seven top plants caught | 1,599 s |
| bitstream of seed 3 | packs (1.80 MB, not committed) | 2 s |

Bars of the requirements against R4:

| Bar | Figure | Met |
|---|---|---|
| every clock and hold on the committed seed and at least one of three others, all four reported, no allow-fail option | all four seeds meet every clock and hold, `flow/pnr` without `--timing-allow-fail` | yes |
| every crossing listed, synchronized and bounded in the routed delays | every routed crossing group within its bound on every seed; the engine-monitor crossings with skew | yes |
| every port with its pin and I/O standard | `make checks` (`flow/check_pins`, `flow/check_banks`) and the packer | yes |
| hash mode at the link rate without backpressure | 57.07 M rows/s, no XOFF | yes |
| spill at 25 M rows/s or more, three rows a spilled key | all-spill 26.98, mixed 36.22 M rows/s | yes |
| output equal to the model record for record | 41 CI cases, the long case and the rate runs | yes |
| the switch row of every partition predicted | checked in every CI case | yes |
| 90% of the RTL's lines covered | 97.8% | yes |
| smoke test passing on the synthesized netlist | two cases, same checks as the RTL | yes |
| no unknown control output after reset (four-state) | none in 7,000 cycles | yes |
| the bitstream packs | `ecppack` on seed 3 | yes |

Frequencies in MHz, and the smallest hold margin less the sink skew that
`flow/clock_skew` charges:

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns | router1 |
|---|---|---|---|---|---|---|---|---|
| 1 | 66.67 | 176.03 | 178.32 | 215.56 | 128.24 | 189.04 | 0.398 | 2,797 s |
| 2 | 62.65 | 178.73 | 182.52 | 218.48 | 127.24 | 182.28 | 0.398 | 2,111 s |
| 3 | 67.54 | 177.46 | 168.69 | 218.48 | 120.35 | 187.23 | 0.398 | 2,113 s |
| 4 | 65.75 | 180.70 | 185.60 | 217.63 | 122.73 | 194.93 | 0.398 | 2,541 s |
| target | 50 | 150 | 150 | 150 | 100 | 12.5 | 0 | |

The router ran 30 to 45 minutes a seed, against 26 to 30 in R2, because eight seeds of
R3 and R4 shared the machine with the other targets.

```
release at e2e439c
PASS synth (273 s)
PASS ci (604 s)
PASS model (478 s)
PASS refusal-study (60 s)
PASS sim-long (109 s)
PASS rate-runs (591 s)
PASS coverage (219 s)
PASS four-state (171 s)
PASS gate-smoke (744 s)
PASS equiv (115 s)
PASS pnr-seeds (3811 s)
PASS fpga-sim (1599 s)
PASS pack (2 s)
PASS placement (3 s)
rate_hash_mode: met: 57.07 M rows/s, XOFF 0 columns (0.0 us); 4787 checks, 0 failed
rate_all_spill: met: 26.98 M rows/s, XOFF 0 columns (0.0 us); 343525 checks, 0 failed
rate_mixed: met: 36.22 M rows/s, XOFF 0 columns (0.0 us); 176446 checks, 0 failed
rate_spill_full: met: status 4 (model), 1048576 rows spilled; 109 checks, 0 failed
PASS line coverage 97.8% of rtl/core meets the 90% bar
PASS hash_mode (ecp5 netlist, 39 s, 668 passed, 0 failed)
PASS spill_all_partitions (ecp5 netlist, 51 s, 776 passed, 0 failed)
```

![Placement of R4, seed 3](fpga_placement.png)

The picture (`flow/placement_png` on the routed netlist of R4, seed 3, row 0 at the top)
uses the colours of run W in `runs/fpga_pnr.md`.

Packed, the design takes 70,254 TRELLIS_COMB (83%), 34,628 TRELLIS_FF, 175 of 208
block RAMs and 8 of 156 multipliers. Per unit of the synthesized netlist
(`flow/unit_resources`):

| Unit | Block RAMs | Multipliers | LUT equivalents | Flops |
|---|---|---|---|---|
| partition 0 | 23 | 0 | 6,447 | 3,155 |
| partition 1 | 23 | 0 | 6,051 | 3,155 |
| partition 2 | 23 | 0 | 6,067 | 3,156 |
| partition 3 | 23 | 0 | 6,050 | 3,181 |
| run generator | 43 | 0 | 9,476 | 5,071 |
| merge and combiner | 16 | 0 | 6,332 | 1,448 |
| SRAM controller | 0 | 0 | 1,273 | 1,160 |
| ingress link | 4 | 0 | 5,299 | 4,141 |
| egress link | 4 | 0 | 5,471 | 2,866 |
| hash and dispatch | 0 | 8 | 578 | 747 |
| trace capture | 16 | 0 | 4,119 | 3,330 |
| rest of the core | 0 | 0 | 3,968 | 2,656 |
| FPGA top | 0 | 0 | 597 | 804 |
| total | 175 | 8 | 61,728 | 34,870 |

The LUT equivalents of a unit move by several hundred between netlists whose unit did
not change (trace capture 3,030 in R2, 4,119 here), because ABC maps the flattened
design as a whole. The whole design grew by 450 LUT4 and 44 carry cells.

### Against release 1.0

| Figure | R2 (release 1.0) | R4 (release 1.1) |
|---|---|---|
| seeds meeting every clock, crossing bound and hold | 1 to 4 | 1 to 4 |
| engine clock, worst to best seed | 58.59 to 61.97 MHz | 62.65 to 67.54 MHz |
| rx word clock, worst to best seed | 174.76 to 180.51 MHz | 176.03 to 180.70 MHz |
| tx word clock, worst to best seed | 167.17 to 186.43 MHz | 168.69 to 185.60 MHz |
| SRAM clock, worst to best seed | 220.31 to 225.48 MHz | 215.56 to 218.48 MHz |
| USB clock, worst to best seed | 119.75 to 132.56 MHz | 120.35 to 128.24 MHz |
| hold margin less the sink skew | 0.398 ns | 0.398 ns |
| LUT4 after synthesis | 51,304 | 51,754 |
| logic cells packed | 69,708 (83%) | 70,254 (83%) |
| CI cases, checks | 35, 73,065 | 41, 83,564 |
| coverage of `rtl/core` | 97.6% | 97.8% |

### Not run or not checked

- The bitstream was packed, not loaded on a board. Nothing here ran on the device.
- The gate-level smoke test ran its two cases, not its planted faults (`runs/gate_smoke.md`).
- The equivalence checks compare the fixed commits of `runs/equivalence.md`, not this
  netlist.
- The SRAM, link and USB budgets rest on assumed figures (External interface timing),
  the USB input delay on nextpnr's tap count for its mode.

## Release run R3 at f29c91b

R3 is the same run on the commit before the partition's `in_ready` flop, started 23
minutes ahead of R4 as a fallback. Every target passed in 85 minutes: CI (41 cases,
83,564 checks), the Murphi models, the refusal study, the long case (93,296 checks), the
rate runs with the figures of R4, coverage 97.8%, the four-state run, the gate-level
smoke test (668 and 776 checks), the equivalence checks, the pin-level simulation (676,
784 and 549 checks at the pins, every window point and plant) and the bitstream of
seed 3. Synthesis gave 51,565 LUT4 and the packed design 70,051 logic cells.

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns | router1 |
|---|---|---|---|---|---|---|---|---|
| 1 | 62.94 | 169.98 | 185.05 | 210.97 | 128.14 | 178.41 | 0.398 | 2,910 s |
| 2 | 63.78 | 162.07 | 190.44 | 223.06 | 115.21 | 168.01 | 0.398 | 2,650 s |
| 3 | 64.91 | 160.62 | 179.40 | 210.66 | 124.02 | 183.22 | 0.398 | 2,351 s |
| 4 | 63.54 | 168.75 | 182.22 | 210.88 | 126.82 | 167.00 | 0.398 | 2,978 s |

Before R3, `make ci` at 112d1b5 failed its fpga stage on the floorplan hook, which took
the constant input of the first ADV/LD stage for a LUT (run AC of `runs/ci_time.md`).
Commit f29c91b leaves such a flop to the placer.

## Release run R2 at ca31c3d: release 1.0

R2 is release 1.0. Every target passed, and every bar that the requirements set for a
release is met. `make release` took 66 minutes; the four place-and-route seeds, which
ran beside the other targets, took 44 minutes after synthesis.

| Target | Result | Time |
|---|---|---|
| synthesis | 51,304 LUT4, 175 block RAMs, 8 multipliers | 266 s |
| CI | pass, every stage; 35 cases, 73,065 checks; 149 model tests; seven fault rows caught | 257 s |
| Murphi models | pass, four models; ten planted faults fail as they must | 505 s |
| refusal study | no key refused below the threshold at stash 4 in 9 families, 10,000 key sets each | 69 s |
| long case | `spill_64_runs`, 93,282 checks, 0 failed | 120 s |
| rate runs | every bar met (below) | 611 s |
| coverage | 97.6% of the lines of `rtl/core` (3,629 of 3,717) | 183 s |
| four-state | no unknown output in 7,000 idle cycles after reset; forced x on `trigger_out` and `rx_lane_delay` caught | 154 s |
| gate-level smoke test | `hash_mode` 654 and `spill_all_partitions` 762 checks on the `synth_ecp5` netlist, as on the RTL | 835 s |
| equivalence | pass | 142 s |
| place and route | every clock, crossing bound and hold met on seeds 1 to 4 | 2,654 s |
| pin-level simulation | pass: `hash_mode` 662, `spill_all_partitions` 770 and `rx_reset_epoch_reuse` 520 checks at the pins, the SRAM window points, six planted faults caught | 826 s |
| bitstream of seed 3 | packs (1.79 MB, not committed) | 4 s |

Bars of the requirements against R2:

| Bar | Figure | Met |
|---|---|---|
| every clock and hold on the committed seed and at least one of three others, all four reported, no allow-fail option | all four seeds meet every clock and hold, `flow/pnr` without `--timing-allow-fail` | yes |
| every crossing listed, synchronized and bounded in the routed delays | 19 routed crossing groups a seed within their bounds on every seed; the engine-monitor crossings with skew | yes |
| every port with its pin and I/O standard | `make checks` (`flow/check_pins`, `flow/check_banks`) and the packer | yes |
| hash mode at the link rate without backpressure | 57.07 M rows/s, no XOFF | yes |
| spill at 25 M rows/s or more, three rows a spilled key | all-spill 26.98, mixed 36.22 M rows/s | yes |
| output equal to the model record for record | 35 CI cases, the long case and the rate runs | yes |
| the switch row of every partition predicted | checked in every CI case | yes |
| 90% of the RTL's lines covered | 97.6% | yes |
| smoke test passing on the synthesized netlist | two cases, same checks as the RTL | yes |
| no unknown control output after reset (four-state) | none in 7,000 cycles | yes |
| the bitstream packs | `ecppack` on seed 3 | yes |

Frequencies in MHz, and the smallest hold margin less the sink skew that
`flow/clock_skew` charges:

| Seed | engine | rx word | tx word | SRAM | USB | monitor | hold, ns | router1 |
|---|---|---|---|---|---|---|---|---|
| 1 | 59.07 | 174.98 | 186.43 | 222.77 | 132.56 | 196.58 | 0.398 | 1,572 s |
| 2 | 60.71 | 174.76 | 176.68 | 224.37 | 119.75 | 191.20 | 0.398 | 1,645 s |
| 3 | 61.97 | 177.05 | 186.36 | 220.31 | 130.02 | 196.58 | 0.398 | 1,619 s |
| 4 | 58.59 | 180.51 | 167.17 | 225.48 | 123.49 | 190.66 | 0.398 | 1,770 s |
| target | 50 | 150 | 150 | 150 | 100 | 12.5 | 0 | |

```
PASS fpga (35 s)
PASS mutations (246 s)
PASS unit (257 s)
PASS sim (229 s)
PASS model-test (85 s)
PASS lint (7 s)
PASS checks (26 s)
rate_hash_mode: met: 57.07 M rows/s, XOFF 0 columns (0.0 us); 4773 checks, 0 failed
rate_all_spill: met: 26.98 M rows/s, XOFF 0 columns (0.0 us); 343511 checks, 0 failed
rate_mixed: met: 36.22 M rows/s, XOFF 0 columns (0.0 us); 176432 checks, 0 failed
rate_equal_keys: met: 58.06 M rows/s, XOFF 0 columns (0.0 us), 0 rows spilled (model); 4898 checks, 0 failed
rate_spill_exact: met: 26.99 M rows/s, XOFF 0 columns (0.0 us), status 0, 256 runs (model); 360511 checks, 0 failed
rate_spill_full: met: status 4 (model), 1048576 rows spilled; 94 checks, 0 failed
PASS line coverage 97.6% of rtl/core meets the 90% bar
PASS four-state idle run, no unknown output
PASS hash_mode (ecp5 netlist, 45 s, 654 passed, 0 failed)
PASS spill_all_partitions (ecp5 netlist, 55 s, 762 passed, 0 failed)
release at ca31c3d
PASS synth (266 s)
PASS ci (257 s)
PASS model (505 s)
PASS refusal-study (69 s)
PASS sim-long (120 s)
PASS rate-runs (611 s)
PASS coverage (183 s)
PASS four-state (154 s)
PASS pnr-seeds (2654 s)
PASS gate-smoke (835 s)
PASS equiv (142 s)
PASS fpga-sim (826 s)
PASS pack (4 s)
PASS placement (3 s)
```

![Placement of R2, seed 3](fpga_placement.png)

The picture (`flow/placement_png` on the routed netlist of R2, seed 3, row 0 at the top)
uses the colours of run W in `runs/fpga_pnr.md`.

Packed, the design takes 69,708 TRELLIS_COMB (83%), 34,389 TRELLIS_FF, 175 of 208
block RAMs and 8 of 156 multipliers. Per unit of the synthesized netlist
(`flow/unit_resources`):

| Unit | Block RAMs | Multipliers | LUT equivalents | Flops |
|---|---|---|---|---|
| partition 0 | 23 | 0 | 6,460 | 3,155 |
| partition 1 | 23 | 0 | 5,988 | 3,154 |
| partition 2 | 23 | 0 | 5,991 | 3,154 |
| partition 3 | 23 | 0 | 6,025 | 3,181 |
| run generator | 43 | 0 | 9,492 | 5,071 |
| merge and combiner | 16 | 0 | 6,382 | 1,458 |
| SRAM controller | 0 | 0 | 1,295 | 1,188 |
| ingress link | 4 | 0 | 5,300 | 4,137 |
| egress link | 4 | 0 | 5,218 | 2,778 |
| hash and dispatch | 0 | 8 | 579 | 745 |
| trace capture | 16 | 0 | 3,030 | 3,082 |
| rest of the core | 0 | 0 | 4,827 | 2,725 |
| FPGA top | 0 | 0 | 603 | 803 |
| total | 175 | 8 | 61,190 | 34,631 |

### Against run W

Run W (commit 0672f02, `runs/fpga_pnr.md`) was the last place-and-route run before the
intake slices and arrival-order queue, the SRAM I/O-cell registers, the finished
hashes, the receiver pipelining and the USB I/O-cell registers.

| Figure | Run W | R2 |
|---|---|---|
| seeds meeting every clock, crossing bound and hold | 1, 3 and 4 | 1 to 4 |
| engine clock, worst to best seed | 50.42 to 52.55 MHz | 58.59 to 61.97 MHz |
| rx word clock, committed seed 3 | 163.51 MHz | 177.05 MHz |
| tx word clock, committed seed 3 | 177.43 MHz | 186.36 MHz |
| SRAM clock, committed seed 3 | 155.30 MHz (seed 2 missed) | 220.31 MHz |
| USB clock, committed seed 3 | 176.71 MHz | 130.02 MHz |
| hold margin | 0.33 ns without skew | 0.398 ns less the sink skew |
| logic cells packed | 68,316 (81%) | 69,708 (83%) |
| multipliers | 6 | 8 |
| block RAMs | 175 | 175 |

The USB clock lost margin because every USB register now sits in its I/O cell at both
ends of the top edge and the bridge between them (`runs/usb_pads.md`); it stays above
100 MHz on every seed but below the 133 MHz that keeps a third of margin.

### Not run or not checked

- The bitstream was packed, not loaded on a board. Nothing here ran on the device.
- The gate-level smoke test ran its two cases, not its planted faults (`runs/gate_smoke.md`).
- The equivalence checks compare the fixed commits of `runs/equivalence.md`, not this
  netlist.
- The USB FIFO budget misses input hold by 0.34 ns on assumed figures (External
  interface timing, section "USB FIFO"); the other budgets rest on assumed figures too.
