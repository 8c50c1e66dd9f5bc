USB clock margin
================

Release 1.1 met `usb_clock` at 100 MHz on every seed, at 120.35 to 128.24 MHz (run R4 of
runs/release.md), but not the 133 MHz that keeps a third of margin. On every R4 seed the
worst path ran from the input register of `usb_txe_n` in its I/O cell, through the
bridge's next-state logic, to the output or tristate register of a data pad:

```
clk-to-q  0.50  0.50 Source usb_txe_n$tr_io$IOL.INFF
routing   3.08  3.58 Net usb_bridge.data_out_next_LUT4_Z_11_D[0] (9,0) -> (74,2)
...
routing   2.95  8.21 Net usb_data_out_next[31] (63,2) -> (4,0)
setup     0.10  8.31 Source usb_pads.g_data[31].buffer$IOL.TXDATA0
1.14 ns logic, 7.17 ns routing                                      (R4 seed 3, 120.35 MHz)
```

The bridge loaded the next data word and raised the drive only in the cycle in which
the registered `usb_txe_n` said the chip could take a word. The flag's pad therefore fed
all 32 data and tristate registers along the top edge, the placer put the shared logic
in the middle of the edge, and the path crossed it twice.

The data lines are sampled by the chip only at an edge where `usb_wr_n` is low, and the
bridge drives them only in its write states, while `usb_oe_n` is high. In
`usb_fifo_bridge` the write state now loads the word and raises the drive whatever the
flag says, and only the strobe and the state wait for it. After the last word the drive
falls whether or not the word moved, and a repeated strobe raises it again, while
`usb_wr_n` is high. At the pins only the data and drive of cycles with `usb_wr_n` high
change, so no transfer moves at another edge, and a read still keeps the bridge busy for
the 12 cycles of the Specification.

| Run | Commit | Result |
|---|---|---|
| `tb/run_case` register_map, usb_reset_during_ingest, usb_reset_keeps_cause (USB host mode) | f597443 | 2,377, 1,197 and 699 checks, as before |
| `make fpga-sim` | f597443 | passes: 676, 784 and 549 checks at the pins as in R4, every SRAM and USB window point, six model and seven top plants caught |
| `make pnr SEED=3` | f597443 | every clock, crossing bound and hold met; `usb_clock` 153.42 MHz |

| Seed 3 | R4 (e2e439c) | f597443 |
|---|---|---|
| engine | 67.54 | 65.94 |
| rx word | 177.46 | 165.29 |
| tx word | 168.69 | 171.85 |
| SRAM | 218.48 | 221.19 |
| USB | 120.35 | 153.42 |
| monitor | 187.23 | 182.52 |
| smallest hold margin less sink skew, ns | 0.398 | 0.398 |

The worst `usb_clock` path is now the pad reset, from its flop through one LUT in the
middle of the edge to the set/reset input of a byte-enable I/O cell, 6.52 ns with 5.84
ns of routing. Commit f597443 is the router watch (025d2c8) and this change,
before the link waits. Only seed 3 was placed. The four seeds of the release run
measure the change on the netlist with the link waits.
