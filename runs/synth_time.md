# Synthesis time

Synthesis of the whole FPGA design (`make synth`, which runs `read_slang` and
`synth_ecp5 -nowidelut` in `flow/synth.tcl`) took 2,008 s of wall time at commit c6da728, and Yosys gave
72% of it to one call of `abc9_exe`. Nearly all of that time is not LUT mapping. Yosys
0.69 appends ABC's own equivalence check, `&verify`, to the abc9 script by default, and
on this design the check takes 870 to 1,280 s, while the mapping script before it takes
about 110 s. We turn the check off with `scratchpad -set abc9.verify 0` in
`flow/synth.tcl`. The netlist is unchanged, byte for byte, and synthesis takes 481 s
instead of 1,347 s when the two run side by side.

Every run below synthesized the RTL of commit c6da728 with Yosys 0.69, while
place-and-route jobs held about nine of the fifteen cores (load average 7 to 15). Runs
A, B, C and E used a copy of `flow/synth.tcl` that takes its settings from the
environment, and runs D and F ran `make synth` on the new `flow/synth.tcl` (source hash
7e35814acb6c152f, against 819ba6db2080f967 before). Wall times therefore vary by about a
third between runs of the same netlist: the reference run and run A made the same
netlist in 2,008 s and 1,384 s.

## Where abc9's time goes

The ABC script that `abc9_exe` writes is

```
&read input.xaig; &ps; &scorr; &sweep; &dc2; &dch -f -r; &ps; &if -W 300 -v;
&write -n output.aig; &mfs; &ps -l; &write -n output.aig; &verify; time
```

The mapped network is written before `&verify` runs, so the check cannot change the
netlist. Its input is one flat AIG of 188,517 AND nodes with 44,369 inputs, 36,539
outputs and 13,488 boxes (carry cells, LUT RAM and flip-flop bypasses), 421 levels deep.

We kept the temporary files of run B (`scratchpad -set abc9.nocleanup 1`) and ran its
script again with `yosys-abc`, with `time` after each command:

| Command | Time (s) | Result |
|---|---|---|
| `&read`, `&ps` | 0.1 | 188,517 AND nodes, 421 levels |
| `&scorr` | 0.0 | no flip-flops reach ABC, so nothing to do ("The network is combinational") |
| `&sweep` | 9.1 | |
| `&dc2` | 25.2 | |
| `&dch -f -r` | 51.7 | 315,706 AND nodes with 43,006 choices, 37 levels |
| `&if -W 300 -v` | 8.1 | 49,665 LUTs (area estimate) |
| `&mfs` | 26.7 | 49,408 LUTs, 18 LUT levels (46 with boxes) |
| `&verify -v` | 967.2 | equivalent |
| total | 1,088.1 | |

The mapping itself takes 121 s, of which `&dch` is the largest part. `&mfs` on the
whole network takes 27 s and is not a cause.

`&verify` builds a miter of the input AIG and the mapped network with the boxes
restored, 394,975 nodes, and reduces it by SAT sweeping. Of its 966 s, 959 s are SAT
(38,945 SAT calls in 35 rounds). In each of the first 14 rounds about 160 SAT calls end
at the conflict limit of 1,000 without an answer. The engine then raises the limit to
10,000 (34 s) and 100,000 (232 s), and spends 13 more rounds of 28 to 62 s each in its
reduced mode. The new CEC engine ends undecided, and the old engine then proves the
remaining 10,214-node miter in about 1 s. Which logic the unanswered SAT calls belong to
was not traced. In the flow the same check took 1,277 s (reference run) and 912 s (run A).

The check guards nothing in the flow. `yosys-abc` exits with 0 when `&verify` fails (two
different three-input AIGs gave "Networks are NOT EQUIVALENT" and exit status 0), and
the installed Yosys binary contains none of ABC's failure messages, so a failed check
would only be printed in the log, which nothing reads.

## Variants

Each variant is one whole synthesis, at most two at a time. Wall time is that of the
Yosys process (of `make synth` for D and F), and abc9 is the `abc9_exe` time from
`yosys -d`. Cells are from `stat` of
the flat netlist.

| Run | Change | Wall (s) | abc9 (s) | `&verify` (s) | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| reference | flow at c6da728 (earlier run, its own log) | 2,008 | 1,400 | 1,277 | 49,815 | 3,204 | 32,335 | 1,746 | 175 |
| A | flow at c6da728 again | 1,384 | 1,027 | 912 | 49,815 | 3,204 | 32,335 | 1,746 | 175 |
| B | `abc9.verify` off | 422 | 113 | none | 49,815 | 3,204 | 32,335 | 1,746 | 175 |
| C | as B, the four partitions kept as hierarchy levels | 409 | 99 | none | 49,927 | 3,220 | 32,416 | 1,746 | 175 |
| D | `make synth` with the new `flow/synth.tcl` | 502 | 136 | none | 49,815 | 3,204 | 32,335 | 1,746 | 175 |
| E | as A, started together with F | 1,347 | 963 | 869 | 49,815 | 3,204 | 32,335 | 1,746 | 175 |
| F | as D, started together with E | 481 | 103 | none | 49,815 | 3,204 | 32,335 | 1,746 | 175 |

The netlists of runs D and F are byte for byte the reference netlist. Those of runs A, B
and E are too, once the source paths in their `src` attributes are made relative to the
checkout as in the flow (these runs were started in their own folders). Run D ran while
the load average rose to 15 and took 80 s more than run B. For runs D and F the abc9
time is the one in Yosys's closing summary.

Run C read the design with `read_slang --keep-hierarchy`, set `keep_hierarchy` on the
four `partition` modules and flattened the mapped netlist afterwards (the attribute has
to be removed first, or `flatten` keeps the levels). abc9 maps each kept module on its
own and this works. It does not map the partition once, because the four instances are
not identical: `partition` takes its index as the `PARTITION` parameter (it is written
into every drained element), and `read_slang` makes one module for every instance in any
case. The four partitions took 64 s of abc9 time and the rest of the design 34 s, against
113 s flat, and the whole run gained 13 s. The mapping loses the optimization across the
partition ports, so the netlist grows by 112 LUT4 (0.2%) and the engine clock's logic
becomes six levels deeper.

Longest logic depth per clock domain, counted on the flat JSON netlist. A LUT4, an entry
into a CCU2C, a LUT RAM read and a combinational MULT18X18D count one level, the carry
ripple counts none. Paths run from flip-flop, block RAM and pad outputs to the inputs of
clocked cells and are grouped by the clock of the end cell.

| Clock domain | Reference, A, B, D, E, F | C |
|---|---|---|
| `clk_engine` | 19 | 25 |
| `usb_clock` | 8 | 7 |
| `clk_tx_word` | 7 | 8 |
| `clk_rx_word` | 7 | 7 |
| `core.clk_monitor` | 7 | 7 |
| `clk_sram` | 4 | 5 |
| `clk_oscillator` | 2 | 2 |

## Where the rest goes

Of run B's 420 s, `yosys -d` gives 113 s to `abc9_exe`, 58 s to `memory_libmap`, 55 s
to `opt_expr` (56 calls), 54 s to `opt_clean` (33 calls), 33 s to `techmap`, 32 s to
`clean` and 12 s to `read_aiger`, and no other pass takes more than 10 s. We know of no
setting that shortens these passes and keeps the netlist, and none was tried.

## Recommendation

Turn `&verify` off (run B, committed and run as D and F). Started side by side, the flow
takes 481 s instead of 1,347 s (runs F and E), 64% less, and against the reference run's
2,008 s it takes 75% less. The netlist is the same, and so are its LUT count and depth.
Keeping the partitions as hierarchy levels (run C) is not worth it.

Turning the check off removes an equivalence proof of the LUT mapping that the flow did
not act on. If that proof is wanted, it can run beside place and route on the kept ABC
files and fail on any verdict other than "Networks are equivalent", because it needs
only the input and output AIGs of abc9 and one core for about 16 minutes. This is not
built.

## Not tried

- An abc9 script without `&dch` or `&dc2`, which would save up to 77 s but change the
  netlist. Its LUT count and depth were not measured.
- `abc9 -dff`, which would hand the flip-flops to ABC and make `&scorr` do work.
- The gate-level smoke test synthesizes `groupby_core` with `synth_ecp5` in
  `tb/gate/synth_ecp5.tcl`. Commit 17c38df turns `&verify` off there as well, and that
  synthesis has not been rerun or timed since.
- The depth counts come from a script run outside the repository, and no place and route
  was run on any of these netlists.
