# CI time without place and route

The clean-clone CI run at d33cf50 took 4,788 s, and its fpga stage was all of it:
place and route of 68,000 logic cells on one core. CI now synthesizes the whole design
and packs it for the device instead (`make pack-check`), and sign-off place and route
(`make pnr-seeds`) runs outside CI. Because nothing is placed in CI, the checks stage
compares every frequency, pin, I/O standard, floorplan lock and nextpnr option with the
document it comes from. The unit testbenches now run four side by side, and each planted
fault runs only the checks that can catch it, fastest first, up to the first failure.

## Run Y: `.ci/run` at c6af955

One `.ci/run` in a worktree with an empty build folder, an empty HOME and only the
system paths, on the 15-core machine while other jobs ran on it (load average 15 to 21
throughout). The tree was c6af955 with a prose-only change to the floorplan note's
first paragraph.

| Stage | d33cf50, clean clone | Run Y | Run Z | What dominates runs Y and Z |
|---|---|---|---|---|
| lint | 11 s | 53 s | 21 s | |
| checks | 31 s | 136 s | 75 s | `flow/check_ram_tiling` and the port list, both Yosys |
| model-test | 96 s | 246 s | 249 s | |
| unit | 1,264 s | 798 s | 889 s | the partition testbench and its ten planted faults |
| sim | 319 s | 732 s | 834 s | the testbench build, about 520 s in run Y, then 33 cases of 10 to 100 s on 5 jobs |
| mutations | 1,726 s | 417 s | 618 s | the testbench build of each RTL fault, and in run Z a case that ran into its watchdog |
| fpga | 4,788 s | 981 s | 1,076 s | synthesis, 944 s of wall time for 476 s of CPU in run Y, 1,032 s for 504 s in run Z |
| total | 4,788 s | 981 s | 1,076 s | |

Run Z repeated run Y at dc2c01d, again from an empty build folder with an empty HOME
and the system paths, at a load average of 12 to 22. Its cases were ordered by the
times of run Y. Every stage passed, with the same 68,283 checks. Row 1 was caught by
`usb_reset_keeps_cause` after 477 s and row 4 by the watchdog of
`host_abort_then_query` after 617 s, which shows what a case that hangs under a fault
costs.

```
PASS fpga (981 s)
PASS mutations (417 s)
PASS unit (798 s)
PASS sim (732 s)
PASS model-test (246 s)
PASS lint (53 s)
PASS checks (136 s)
elapsed 981 s on 15 cores
```

Packing took 24 s and the floorplan hook on the packed netlist 19 s:

```
Info:        TRELLIS_IO:     129/    365    35%
Info:            DP16KD:     175/    208    84%
Info:        MULT18X18D:       6/    156     3%
floorplan fit: locked 8 DCCA, 175 DP16KD, 6 MULT18X18D
```

The sim stage passed with 68,283 checks, the same count as at d33cf50. The fault table's
seven rows were caught: the five constraints and flow-settings rows by `make checks` in
1 s each, row 4 by `two_queries` after 236 s and row 1 by `register_map` after 416 s.
The unit testbenches took 78 s (sort) to 798 s (partition).

Synthesis needed half of its wall time waiting for a core. On the idle machine it took
422 to 481 s (`runs/synth_time.md`), so the fpga stage would take about 9 minutes and
the partition testbench would set the total. No run on an idle machine was made.

## Run AA: `.ci/run` at 81506db, Debian 13 machine

The machine was replaced by a Debian 13 image, on which `python3` (3.11) is not the
Python that Debian's `python3-pytest` serves (`/usr/bin/python3`, 3.13). The CI run on
9c083b5 therefore stopped after 6 s with pytest installed but not found. `.ci/run` now
picks the Python that has pytest and hands it to make. One `.ci/run` on a clean clone of
81506db, with an empty build folder, an empty HOME and the system paths (the pyenv shims
first), on the 15-core machine, which was otherwise idle until synthesis of a sign-off
run started in its last minute:

| Stage | Run Y | Run AA | What dominates run AA |
|---|---|---|---|
| lint | 53 s | 4 s | |
| checks | 136 s | 16 s | |
| model-test | 246 s | 59 s | |
| unit | 798 s | 176 s | the partition testbench and its ten planted faults |
| sim | 732 s | 142 s | 35 cases, 73,064 checks |
| mutations | 417 s | 216 s | row 4, caught by the watchdog of `host_abort_then_query` after 214 s |
| fpga | 981 s | 262 s | synthesis |
| total | 981 s | 262 s | |

The whole `.ci/run`, with the Debian package install, took 4 min 25 s. Every stage
passed; the fault table's seven rows were caught, row 9 (a floorplan lock moved) by
`flow/check_floorplan` in 1 s. The CI time is now under the 20-minute aim on this
machine, and the fpga stage sets it.

```
PASS fpga (262 s)
PASS mutations (216 s)
PASS unit (176 s)
PASS sim (142 s)
PASS model-test (59 s)
PASS lint (4 s)
PASS checks (16 s)
elapsed 262 s on 15 cores
7 passed, 0 failed
```

## Run AB: `.ci/run` at 5749270

The same clean-clone run on the commit that records release 1.0 (its netlist is that
of ca31c3d) passed every stage in 310 s, 5 min 10 s in all: fpga 310 s, mutations
274 s, unit 208 s (ten testbenches, the hash and intake ones included), sim 180 s,
model-test 70 s, checks 21 s and lint 7 s.

## Run AC: `make ci` with the HAVING filter

`make ci` in the working checkout at 0c6ccef (the HAVING filter and its tests, 41 cases)
passed every stage in 454 s while four other runs shared the machine. At 112d1b5,
after the USB input delays and the receiver fix were merged as well, the fpga stage
failed (run AC):

```
floorplan: sram_pads.advance_first_register takes its input through a LUT and cannot be locked alone
FAIL: the floorplan does not fit the packed netlist (nextpnr exit 1)
```

The core holds ADV/LD low, so the first ADV/LD stage of `fpga_sram_pads` has a constant
input. nextpnr's packer ties every constant input to one shared ground LUT, and on this
netlist it fed that flop through the LUT's slice input (DI) instead of the bypass input
(M) that it had used on every earlier netlist, with the same synthesized cell. The hook
took DI as a LUT in front of the flop. Commit f29c91b leaves a stage flop whose input is
the constant net to the placer and names it, since no timing path enters it, and
`flow/check_floorplan_fit` then passes with 191 flops locked. The rest of run AC passed:
mutations 279 s, unit 261 s, sim 194 s, model-test 86 s, checks 20 s and lint 5 s, in
308 s.

## Run AD: `.ci/run` at df9671c

The clean-clone run with an empty HOME on the commit that records release 1.1 (its
netlist is that of e2e439c) passed every stage in 330 s, 5 min 30 s in all: unit 330 s
(ten testbenches, the ingress corner run now the longest at about 4.5 minutes), fpga
326 s, mutations 280 s, sim 200 s (41 cases), model-test 88 s (309 tests), checks 21 s
and lint 5 s. The unit stage, not synthesis, now sets the time.

## Run AE: `.ci/run` at b8c5caa

After the case `having_host_abort_merge` and the merge unit's timing check of dropped
groups were added (no RTL change), the clean-clone run passed every stage in 408 s:
unit 408 s, mutations 326 s, sim 244 s (42 cases, 87,369 checks), model-test 103 s
(315 tests), checks 23 s and lint 6 s, with the fpga stage at 382 s beside them.

## Run AF: `make ci` at 90d0053

After the link waits, their ten cases, the lane-slip case, the generated register map
and the router watch, `make ci` in the working checkout (not a clean clone, build
folder kept, HOME set) passed every stage in 422 s: mutations 422 s (eight rows), fpga
336 s, unit 314 s, sim 133 s (53 cases), model-test 133 s (420 tests), checks 74 s (the
router watch on its stand-in routers takes about 55 s of it) and lint 4 s. The clean-clone
figure of this tree comes with the release run.

## Run AG: `make ci` from a clean clone at b4589ad

From a clean clone of b4589ad with an empty build folder and an empty HOME (the tree of
release 1.2 before the Murphi thread fix, which changes no CI stage), `make ci` passed
every stage in 431 s: sim 431 s (53 cases), mutations 401 s, unit 395 s, model-test
141 s, checks 80 s and lint 6 s. The fpga stage's time was not kept: the run's log was
lost when the machine was replaced, and these figures were read from it before then.

## What the packer checks

We planted each fault in the LPF of the whole design and of a three-port test design and
ran `nextpnr-ecp5 --pack-only`:

| Fault | nextpnr 0.11.1 `--pack-only` | Caught by |
|---|---|---|
| LOCATE to a pin that the package lacks (Z99) | error, exit 125 | the packer |
| port without a LOCATE | error, exit 125 | the packer |
| FREQUENCY on a net that does not exist | warning only | `flow/check_pack`, which fails on it |
| unknown IOBUF attribute | warning only | `flow/check_pack` |
| LVCMOS33 on a 2.5 V bank, beside LVCMOS25 | passes | `flow/check_banks` |
| unknown IO_TYPE | passes | `flow/check_banks` |
| LVDS off the A pin of a pair, LVDS output on bank 0 | passes | `flow/check_banks` |
| two ports on one pin | passes | `flow/check_banks` |
| IOBUF without IO_TYPE | passes (LVCMOS33 assumed) | `flow/check_banks` |
| an unknown LPF line | passes silently | `flow/check_banks` and `flow/check_pins` (unparsed line) |

## Checks seen failing

Each check was run on a copy with one fault planted:

| Check | Fault | Output |
|---|---|---|
| `flow/check_clocks` | `clk_sram` at 15 MHz | `NET clk_sram: constrained to 15 MHz, the plan gives 150 MHz` |
| `flow/check_clocks` | `core.clk_monitor` constraint removed | `NET core.clk_monitor: no frequency constraint, the plan gives 12.5 MHz` |
| `flow/check_pins` | `sram_address[19]` from R3 to T3, the free pin of bank 8 | `sram_address[19]: LOCATE at T3, the plan gives R3` |
| `flow/check_pins` | `tx_return` without its termination | `tx_return: DIFFRESISTOR=None in the LPF, the plan gives 100` |
| `flow/check_lpf_source` | `clk_sram` at 15 MHz | `... differs from what flow/make_lpf writes in 2 lines` |
| `flow/check_banks` | bank 3 at 3.3 V in the pin plan | `sram_data[9]: LVCMOS25 (2.5 V) on M17, bank 3 at 3.3 V` |
| `flow/check_floorplan` | partition 2 moved one site right | `EBR_PLAN: item 11 is 7 in fp.py and 6 in floorplan.rst:68` |
| `flow/check_floorplan` | a multiplier moved to X31/Y58/MULT18_0 | `MULTIPLIER_SITES: item 4 is 'X31/Y58/MULT18_0' in fp2.py and 'X26/Y58/MULT18_4' ...` |
| `flow/check_floorplan` | two multiplier sites added | `MULTIPLIER_SITES: 8 items in fp3.py, 6 in the table at floorplan.rst:84` |
| `flow/check_floorplan` | a new constant without a table | `BANK_STAGE_SITES (fp4.py:90): no table captioned ``BANK_STAGE_SITES`` in floorplan.rst` |
| `flow/check_pnr_settings` | `--placer heap` | `flow/pnr: --placer heap, the settings table gives static` |
| `flow/check_pnr_settings` | `--timing-allow-fail` added | `flow/pnr: --timing-allow-fail is not allowed` |
| `flow/check_pnr_settings` | `SEED ?= 2` | `flow/pnr: --seed 2, the settings table gives 3` |
| `flow/check_pnr_settings` | `--pack-only` removed | `flow/check_pack: --pack-only of the settings table is missing` |
| `flow/check_floorplan_fit` | one multiplier site removed | `floorplan: 6 MULT18X18D cells, 5 sites` |

## Not checked

- `SLEWRATE` is compared only through `flow/check_lpf_source`, since the pin plan does not
  list it.
- The documents are the sources, so a fault planted in a document and carried into the
  LPF or the hook is not caught.
- The ordering of cases by word and by time is a guess at what catches a fault first, and
  was measured only on the table's two RTL rows.
