# Whole-design place and route

The whole FPGA design routes and packs. Run H took the netlist of commit a3d7523
(`make synth`, Yosys `read_slang` and `synth_ecp5 -nowidelut`, 831 s) through
nextpnr-ecp5 0.11.1 with `--85k --package CABGA381 --speed 8 --placer static --seed 1
--timing-allow-fail`, every clock constrained in `constraints/groupby_fpga_top.lpf`, and
packed it with ecppack (`make pack-check`). The six hash multipliers are locked to DSP
sites by `flow/place_multipliers.py` before placement. No tuning for closure was done.

## Result of run H

| Clock | Routed Fmax | Target | |
|---|---|---|---|
| clk_engine | 60.52 MHz | 50 MHz | met |
| clk_rx_word | 91.37 MHz | 150 MHz | missed |
| clk_tx_word | 185.63 MHz | 150 MHz | met |
| clk_sram | 115.73 MHz | 150 MHz | missed |
| usb_clock | 190.69 MHz | 100 MHz | met |
| clk_oscillator | 334.56 MHz | 25 MHz | met |

The two 300 MHz edge clocks drive only the IDDRX2F and ODDRX2F gearing and have no
register-to-register path, so nextpnr gives no figure for them. nextpnr 0.11.1 does
not analyse hold, so hold is not checked by this run.

Placement took about 3 minutes for the static placer and 384 to 457 s of annealing
refinement, router1 took 1,328 to 1,472 s, and the whole run 31 to 37 minutes,
depending on the load of the machine. Two runs of the same inputs gave the same
figures. ecppack wrote a 1.47 MB bitstream in 2 s. Seed 2 of the same netlist also routed (router1 1,665 s) with the
same two clocks missed on the same reset paths:

| Seed | clk_engine | clk_rx_word | clk_tx_word | clk_sram | usb_clock |
|---|---|---|---|---|---|
| 1 | 60.52 | 91.37 | 185.63 | 115.73 | 190.69 |
| 2 | 67.30 | 130.96 | 174.43 | 110.55 | 173.31 |

Router2 on the seed 1 placement was still at 9,400 overused wires after 21 iterations
and was stopped, so the flow keeps router1.

Both missed clocks fail on their reset, not on logic. The rx word clock's worst path
runs from the rx reset synchronizer in `reset_control`, across the die to the inverter
that drives the reset pins, and back to 1,537 flops of the ingress link:

```
Info:   clk-to-q  0.40  0.40 Source core.u_domain_reset_sync.data_in_LUT4_Z_1_D_TRELLIS_FF_Q.Q
Info:    routing  5.46  5.86 Net core.u_domain_reset_sync.data_in_LUT4_Z_1_D (85,8) -> (6,57)
Info:      logic  0.18  6.03 Source core.u_domain_reset_sync.data_in_LUT4_Z_1.F
Info:    routing  4.62  10.66 Net core.u_domain_reset_sync.data_in[0] (6,57) -> (75,20)
Info:      setup  0.29  10.94 Source core.u_ingress_link.control_to_rx.stage_TRELLIS_FF_Q_2.LSR
Info: 0.86 ns logic, 10.08 ns routing
```

The SRAM clock's worst path is the same pattern (8.64 ns, ending at an address
register of the bus sequencer). The engine clock's worst path is the run generator's
advance enable. It leaves a flop at (108,50), crosses to (73,21) and back to (113,42),
and then passes seven levels of read-port logic of stage 11 (16.52 ns, 2.73 ns of it
logic).

## Crossings

`flow/timing_summary` compares the worst routed path of every pair of clocks with the
period of the faster clock (the bound rule of the clock and reset plan). One pair
misses:

| From | To | Worst path | Bound | |
|---|---|---|---|---|
| clk_rx_word | usb_clock | 10.54 ns | 6.67 ns | missed |
| usb_clock | clk_engine | 9.64 ns | 10.00 ns | met |
| clk_rx_word | clk_engine | 6.15 ns | 6.67 ns | met |
| clk_engine | clk_rx_word | 5.97 ns | 6.67 ns | met |
| every other pair | | 0.95 to 4.91 ns | 6.67 or 10.00 ns | met |

The missed pair is the rx reset level, sampled as data by the sticky status bits of
the register bridge, and it starts at the same far-placed synchronizer flop. On seed 2
the same pair misses by less (6.86 ns).

## Resources

| Resource | Used | Of | Plan |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and LUT-RAM halves) | 55,610 | 83,640 (66%) | 48,500 LUTs |
| TRELLIS_FF | 23,265 | 83,640 (28%) | |
| TRELLIS_RAMW (LUT-RAM write ports) | 959 | 10,455 | |
| DP16KD | 136 | 208 (65%) | 156 |
| MULT18X18D | 6 | 156 | 8 |
| TRELLIS_IO | 129 | 365 | about 160 pins |
| IOLOGIC, SIOLOGIC | 64, 12 | 224, 141 | |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 2, 2, 2 | 4, 4, 10 | |

The block RAMs are 80 in the partitions, 32 in the run generator, 16 in the merge and
4 in each link. Trace capture (16 in the plan) is not built. The plan's 48,500 LUTs
include 5,000 for trace capture, so the built units are about 12,000 cells over their
estimates (see the out-of-context records).

![Placement of run H](fpga_placement.png)

The picture (`flow/placement_png` on the routed netlist) shows partitions 0 to 3 in
red, orange, yellow and light green, the run generator in green, the merge in cyan, the
SRAM controller in blue, the ingress link in purple, the egress link in magenta, hash
and dispatch in maroon, the rest of the core in light grey and the FPGA top in dark
grey. Row 0 is at the top.

## How it came to route

The first attempts used the HeAP placer, because the static placer had left one
MULT18X18D overlapping. None of them finished routing:

| Run | Placer | Router | Result |
|---|---|---|---|
| A, B | static, seeds 1 and 2 | | one multiplier still overlapping after 15 and 40 min, stopped |
| C | HeAP, seed 1 | router1 | 199,441 of 243,446 arcs left after 1,889 s, stopped |
| D | HeAP, seed 3 | router2 | 39,918 overused wires after 8 iterations, no longer falling |
| F | HeAP, `--placer-heap-beta 0.7` | router2 | 59,903 overused wires after 3 iterations, stopped |
| G | HeAP, seed 3, `--parallel-refine` | router2 | heatmap run, 63,730 overused wires after 2 iterations |
| H | static, multipliers locked | router1 | routed in 1,328 s |

A router2 heatmap of run G put the congestion over the four partitions, mostly on the
slice-local and length-2 wires. The HeAP placements had a wirelength of about 556,000
after refinement, against 355,000 for the static placement of run H, so the same
netlist asked for a third less wire. The static placer's only fault was the multiplier,
and locking the six multipliers to sites in the DSP row at Y58, between the ingress link
and the partitions, removed it. CI now places, routes and packs the design with these
settings.

## Not checked

- Hold, which nextpnr 0.11.1 does not analyse.
- Seeds 3 and 4, and sign-off (`make pnr`) with timing judged, which fails on the
  misses above.
- The bitstream was packed but not loaded into a device.
- Routed delays of paths to and from pads, which the I/O budgets cover with assumed
  figures.
