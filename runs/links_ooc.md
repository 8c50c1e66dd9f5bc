# Ingress and egress links, out-of-context timing

`ingress_link` and `egress_link` were each synthesized alone with the ECP5 wrappers of
`rtl/tech/ecp5` as they stood in the work tree, and placed and routed out of context
on the LFE5U-85F-8 CABGA381. Both word clocks were constrained to 200 MHz, a third
above their 150 MHz, and `clk_engine` to 66.7 MHz, a third above 50 MHz.

Neither word clock meets its 200 MHz target, and neither reaches its real 150 MHz
yet. The engine side of both units passes with margin.

## Commands

```
yosys -p "read_slang rtl/core/groupby_pkg.sv rtl/core/lib/*.sv rtl/core/ingress/*.sv \
    rtl/tech/ecp5/*.sv flow/ecp5_cells.sv --top ingress_link; \
  synth_ecp5 -nowidelut -top ingress_link -json ingress_link.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json ingress_link.json --pre-pack clocks.py --placer static --seed 1
```

`clocks.py` holds `ctx.addClock("clk_rx_word", 200)` and `ctx.addClock("clk_engine",
66.7)`. The egress run is the same with `rtl/core/egress`, `--top egress_link` and
`clk_tx_word` in place of `clk_rx_word`. Only seed 1 was run. Each run took about two
to four minutes on one core.

## Results

Resources are from the `stat` of the last synthesis of each unit, and Fmax is the
routed figure that nextpnr reports last.

| Unit | Word clock Fmax | Engine Fmax | LUT4 | FF | EBR | Other |
|---|---|---|---|---|---|---|
| ingress_link | 121.3 MHz (fail at 200) | 101.4 MHz (pass at 66.7) | 5,350 | 2,888 | 4 | 200 CCU2C |
| egress_link | 140.9 MHz (fail at 200) | 114.9 MHz (pass at 66.7) | 2,915 | 1,493 | 4 | 158 CCU2C, 9 DPR16X4 |

The plan budgets 3,500 LUTs for the ingress link and 2,500 for the egress link. The
ingress link is 1,850 LUTs over. Most of it is the eight lanes (gearbox, comma
search and decoder each), the deskew queues read through 8-to-1 multiplexers, and
the CRC-32 over 64 bits. The egress link is 415 over. Neither was reduced. The first
egress build also held three MULT18X18D for constant multiplications of slot and
record counts, which are now shifts and adds.

## What limited the word clocks, and the fixes

The first runs were limited by logic that had never been timed. Each run below
changed only what its predecessor's critical path showed.

| Run | Change | Ingress rx word | Egress tx word |
|---|---|---|---|
| 1 | first build | 81.5 MHz | 73.4 MHz |
| 2 | CRC-32 as one parity mask per bit instead of the bit-serial loop | 84.4 MHz | 94.5 MHz |
| 3 | egress: replay-buffer word registered off the block RAM, CRC a cycle behind the pushes, symbol encoded a load ahead; ingress: decoder in two stages, comma search on the incoming word, symbol registered ahead of the decoder | 91.2 MHz | 99.7 MHz |
| 4 | ingress: start and end flags found as symbols enter the deskew queues, delimiter mismatch checked on the column already sent | 106.9 MHz | |
| 5 | ingress: column flags registered in the deskew, commit checks registered a cycle before they act; egress: column registered ahead of the encoder, word count without a multiplier | 111.2 MHz | 120.8 MHz |
| 6 | ingress: free space and XOFF registered; egress: symbol formed for both disparities with the flop only selecting | 109.5 MHz | 130.8 MHz |
| 7 | ingress: deskew overflow and lane sync registered; egress: two-stage encoder fed from the column queue | 121.3 MHz | 128.9 MHz |
| 8 | egress: column registered again in front of the two-stage encoder | | 140.9 MHz |

Run 1 of the ingress link had a CRC path of about 20 LUT levels, because the
bit-serial `for` loop was mapped as written. Run 1 of the egress link went from the
block RAM output (4.26 ns clock to output without the output register) through the
column multiplexer into the CRC.

The remaining ingress path runs from the deskew queue heads and counts through the
lock and pop decisions to the queue pointers (11 LUT levels, 8.2 ns). The remaining
egress path runs from the return-pair phase selection through message assembly and
the acknowledge window compare to the protocol-error toggle (7.1 ns). Both need a
further register stage in those decisions.

## Not done

- Only seed 1 was placed. No hold report was taken.
- The crossings were not bounded in the routed delays. The unit runs have no
  constraint between the two clocks of a unit.
- The LUT budgets of the plan are not met and no reduction was tried.

# Ingress and egress links, out-of-context timing, second round

The same out-of-context runs were repeated on seeds 1 and 2 with the commands above
(`clk_rx_word` or `clk_tx_word` at 200 MHz, `clk_engine` at 66.7 MHz). The first row
of the table below is the work tree as the first round left it. Its ingress figure is
lower than the 121.3 MHz of that round because the receiver had changed since.

Both word clocks now clear their real 150 MHz out of context on both seeds, by 23% on
the ingress side and 15% on the egress side, but neither reaches the 200 MHz target.
The engine side of both units still passes with margin.

## Causes and fixes

Each run changed what the critical paths of the previous run showed. The paths were
all logic depth, six to eleven LUT levels with about 0.7 ns of routing each, so the
fixes register a decision a cycle earlier or turn a search into a table.

- Ingress return pair (run 1). The CRC-8 over the three message bytes, the byte
  multiplexer and the 8b/10b encoder formed one path of eleven levels into the shift
  register. The CRC is now registered (the fields are latched 40 bit times before it
  is sent), the byte is registered in the first bit time of its symbol, and the
  return pair uses the staged encoder.
- Deskew lock and pop (run 1). The queue heads and counts fed the lock and pop
  decisions and the pointers in the same cycle. The decisions are now registered and
  carried out in the next cycle, so a queue pops at most every other cycle. That is
  above the 0.4 symbols a cycle that a lane delivers, and it makes the two-cycle
  spacing of columns, which the framer already relied on, hold by construction. The
  testbench now fails if two columns leave in a row, which we saw it do on a deskew
  that plans a pop every cycle while locked. The heads are one-hot and the
  delimiter mismatch check uses K27.7 and K29.7 flags kept with each symbol instead
  of comparing 72 column bits.
- Framer (run 1). The header checks are registered in two steps (free space is now
  compared as `free > count`), the row limit is registered, the CRC register is
  preset on the start column so the CRC has no multiplexer in front of it, and the
  duplicate test is a single adder.
- Egress return and window (runs 1, 4 to 7, 9). The path ran from the message
  through a 16-bit subtraction and compare into the window. The offset from the
  oldest held batch is now formed a cycle before the message is valid, the message is
  registered with its kind, checked against the window in the next cycle, and the
  window moves in the cycle after. Both outcomes of the window compare are registered
  with the message, for the window as it is and grown by a batch started in the same
  cycle. The oldest sequence is kept at zero while no epoch is open, so the offset
  never needs the epoch-opening case. The CRC-8 of the message and the selected
  phase's symbol are registered, and the phase choice runs on a four-cycle round from
  registered phase status.
- 8b/10b decoder (run 2). The 6b lookup was a priority search over 32 codes followed
  by a second search on its result. Every 6b class now comes from one table of all 64
  values built at elaboration, so each flag is a single 6-input function.
- Staged 8b/10b encoder (runs 2 and 4). Stage one looked up a byte that an illegal
  control byte could still replace, nine levels in all. A stage zero now reads the 5b
  part from a 64-entry table and stage one makes the K28.5 substitution, so the
  encoder hands out the symbol three advances after the byte. The reset contents of
  the stages are balanced, so the first byte still meets negative disparity (the
  egress testbench caught a positive start in run 3).
- Ingress lane gearbox (runs 3 to 5). The first comma of the incoming word is
  registered, the end offset is kept in one-hot form as well, and the symbol is
  picked by a one-hot select.
- Egress framer (runs 4, 6, 7, 11). The restart flag and the last word index are
  formed in the START state from registered values, the CRC register is preset there
  instead of through a multiplexer, and the published batch count is decoded into a
  register in the transmit domain.

A payload write armed a cycle ahead of each column was tried in run 7 and withdrawn.
Its ingress figure fell to 179.0 and 169.3 MHz with the critical paths elsewhere, so
we kept the run 5 receiver. Run 10 placed the work tree again, whose netlist differs
from run 5 only in source-line attributes, and gave the same 187.02 and 184.40 MHz.

## Results

| Run | Ingress `clk_rx_word` seed 1 / 2 | Egress `clk_tx_word` seed 1 / 2 |
|---|---|---|
| 0, start | 115.5 / 112.7 MHz | 140.9 / 137.7 MHz |
| 1 | 155.9 / 146.8 MHz | 150.2 / 149.5 MHz |
| 2 | 170.7 / 163.6 MHz | 154.6 / 159.3 MHz |
| 3 | 155.6 / 159.5 MHz | not placed (testbench failure) |
| 4 | 178.8 / 182.4 MHz | 160.4 / 161.9 MHz |
| 5 | 187.0 / 184.4 MHz | 167.0 / 174.2 MHz |
| 6 | | 174.2 / 177.6 MHz |
| 7 | 179.0 / 169.3 MHz (withdrawn) | 170.5 / 173.0 MHz |
| 9 | | 182.3 / 174.3 MHz |
| 10 | 187.0 / 184.4 MHz (work tree) | |
| 11 | | 179.4 / 172.0 MHz (work tree) |

Run 11 removed the CRC path that limited seed 1 of run 9, and its critical paths moved
to the column queue and the framer state. Its figures are slightly below run 9, within
what the placement moves from run to run, and we kept the change.

| Unit | Clock | Before, seed 1 / 2 | After, seed 1 / 2 |
|---|---|---|---|
| ingress_link | `clk_rx_word` | 115.5 / 112.7 MHz | 187.0 / 184.4 MHz (run 5) |
| ingress_link | `clk_engine` | 106.5 / 104.5 MHz | 103.4 / 106.0 MHz |
| egress_link | `clk_tx_word` | 140.9 / 137.7 MHz | 179.4 / 172.0 MHz (run 11) |
| egress_link | `clk_engine` | 114.9 / 118.4 MHz | 113.9 / 108.8 MHz |

Resources after the changes: ingress_link 5,181 LUT4, 3,153 FF, 196 CCU2C, 4 EBR
(before 5,312, 2,888, 204, 4); egress_link 2,864 LUT4, 1,622 FF, 142 CCU2C, 9
DPR16X4, 4 EBR (before 2,915, 1,493, 158).

Report lines of the kept runs:

```
ingress seed 1  Max frequency for clock 'clk_rx_word': 187.02 MHz (FAIL at 200.00 MHz)
                Max delay posedge clk_engine  -> posedge clk_rx_word: 1.13 ns
                Max delay posedge clk_rx_word -> posedge clk_engine : 0.96 ns
ingress seed 2  Max frequency for clock 'clk_rx_word': 184.40 MHz (FAIL at 200.00 MHz)
egress seed 1   Max frequency for clock 'clk_tx_word': 179.37 MHz (FAIL at 200.00 MHz)
                Max delay posedge clk_engine  -> posedge clk_tx_word: 3.01 ns
                Max delay posedge clk_tx_word -> posedge clk_engine : 2.47 ns
egress seed 2   Max frequency for clock 'clk_tx_word': 172.03 MHz (FAIL at 200.00 MHz)
```

The remaining ingress paths run from the deskew queue state to the lock register and
from the framer state to the write pointer enable, five LUT levels with 1.2 ns nets
between lanes. The remaining egress paths are six levels each in the framer, from the
column queue pointers to the push decision (5.57 ns on seed 1) and through the start
decision (5.81 ns on seed 2).

## Unit testbenches at default optimization

The ingress testbench passed only with Verilator -O0 because of the testbench, not the
RTL. Its return-pair receiver passed the static `return_rd` straight to the `inout`
disparity argument of `decode`, so the variable was read only inside the call. At the
default optimization, Verilator's variable localization kept it as a temporary of
the process, and it lost its value between symbols. The receiver then took nearly
every symbol as illegal. `-fno-localize` alone made it pass, and so did reading the
variable through a copy, which is the fix now in the testbench. Both link
testbenches are built at the default optimization again, and the egress testbench
passed there unchanged.

The line code testbench now also drives the staged encoder with 20,000 random bytes,
gaps between advances and 897 illegal control bytes, and checks every symbol and the
negative start disparity. On the final work tree `tb/unit/ingress/run` (including the
65,600-batch wrap query), `tb/unit/egress/run` and `tb/unit/cdc/run` pass, and so do
the top-level cases `crc_replay` and `rx_reset_epoch_reuse` through `tb/run_case`. The
other top-level cases were not run.

## Not done

- 200 MHz is not met on either word clock. The egress read of the replay buffer goes
  from a block RAM without its output register (4.25 ns clock to output at speed 8 in
  the Trellis timing data) to a flop, which leaves under 0.8 ns at 200 MHz. Reaching
  200 MHz there needs the output register of the ECP5 RAM wrapper.
- No hold report was taken. The runs bound the crossings only through the maximum
  delays that nextpnr prints between the two clocks of a unit.
- The LUT budgets of the plan are still not met (ingress 5,181 against 3,500, egress
  2,864 against 2,500).

# Ingress and egress links, one line sync for both

The HUNT, CHECK and SYNC state machine was written twice, in `ingress_lane` and in
`egress_return_phase`. Both now instantiate `line_sync` from `rtl/core/lib`. The two
copies did not behave the same, and each keeps its own behaviour through the
parameters given in Unit interfaces, section Line sync:

- A lane leaves HUNT only on the symbol on which its gearbox realigned and then counts
  four further commas, any symbol whose first seven bits are a comma. A phase leaves
  HUNT on its first decoded K28.5 and counts three further K28.5 (`COMMA_ENDS_HUNT`,
  `SYNC_COMMAS`).
- A lane takes a point off its score for every 64 good symbols, a phase for every 8.
- The phase counted good symbols with saturation, because its `clean` output reads the
  count, and the lane let the count wrap. The shared count saturates. No lane output
  changes, because the count restarts whenever the score leaves zero. The lane score
  register is one bit narrower.

We checked this by simulation, not by a proof. A scratch Verilator testbench, not kept
in the repository, ran the old and the new `ingress_lane` and `egress_return_phase`
side by side on 8b/10b streams with bit errors, bit slips, random bits and resets, and
compared every output in every cycle. Over 30,000,000 cycles no output differed. The
lanes gained sync 49,242 times and lost it 49,241 times with 78,279 score decrements,
and the phases 9,770, 9,770 and 41,726 times. The same testbench failed on each of
four planted changes (`COMMA_ENDS_HUNT` inverted on either unit, `GOOD_RUN` 16 or
`SYNC_COMMAS` 4 on the phase).

## Timing

The runs used the commands of the first round on seeds 1 to 6, for the work tree before
the change and after it. On seeds 1 and 2, the earlier tree gave exactly the figures
of runs 10 and 11.

| Unit | Clock | Before, seeds 1 to 6 (MHz) | After, seeds 1 to 6 (MHz) | Mean before / after |
|---|---|---|---|---|
| ingress_link | `clk_rx_word` | 187.0 184.4 172.4 180.4 184.1 173.5 | 180.4 182.0 176.3 184.6 176.0 178.0 | 180.3 / 179.5 |
| ingress_link | `clk_engine` | 103.4 106.0 104.8 109.2 106.4 105.2 | 103.5 106.5 110.1 109.7 100.0 109.5 | 105.8 / 106.6 |
| egress_link | `clk_tx_word` | 179.4 172.0 181.6 183.9 191.2 178.4 | 170.8 176.2 183.4 183.2 181.5 184.0 | 181.1 / 179.8 |
| egress_link | `clk_engine` | 113.9 108.8 110.7 119.2 114.1 112.8 | 120.2 115.4 123.3 109.6 107.1 122.1 | 113.2 / 116.3 |

No critical path of the new netlists passes through a lane or a phase. On all six
seeds the ingress paths run in the deskew and the receiver (`ingress_deskew`,
`ingress_receiver`, six LUT levels), and the egress paths in the framer
(`egress_transmit`, six or seven levels). The word-clock means moved by 0.4% and 0.7%,
well inside the spread between seeds before the change, 8.5% on the ingress link and
11% on the egress link. The worst ingress seed improved from 172.4 to 176.0 MHz, and
the worst egress seed fell from 172.0 to 170.8 MHz. Seed 1 alone would show both links
slower (187.0 to 180.4 MHz and 179.4 to 170.8 MHz), so we compare all six seeds and
not only one. We read the change as no loss beyond placement noise. It is not a proven
gain.

```
ingress seed 1 after  Max frequency for clock 'clk_rx_word': 180.41 MHz (FAIL at 200.00 MHz)
                      Max delay posedge clk_engine  -> posedge clk_rx_word: 1.10 ns
                      Max delay posedge clk_rx_word -> posedge clk_engine : 1.38 ns
egress seed 1 after   Max frequency for clock 'clk_tx_word': 170.77 MHz (FAIL at 200.00 MHz)
                      Max delay posedge clk_engine  -> posedge clk_tx_word: 2.91 ns
                      Max delay posedge clk_tx_word -> posedge clk_engine : 2.53 ns
```

To see the changed logic itself, we also placed `ingress_lane` and
`egress_return_phase` alone with `clk` at 200 MHz and otherwise the same commands, on
seeds 1 to 4.

| Unit | Before (MHz) | After (MHz) | LUT4 before / after | FF before / after |
|---|---|---|---|---|
| ingress_lane | 279.4 286.4 280.4 271.4 | 277.0 261.4 256.0 244.2 | 210 / 217 | 103 / 102 |
| egress_return_phase | 251.8 217.2 249.9 242.4 | 269.1 257.4 254.9 252.0 | 159 / 157 | 76 / 76 |

Seven of the eight critical paths of the lane run from the symbol register into the
decoder, and the eighth (before, seed 1) from the gearbox through the realignment into
the symbol register. Each has four LUTs and 1.12 ns of logic. The lane is slower after
the change only in routing (2.38 to 2.57 ns before, 2.49 to 2.98 ns after). A lane built
with the old wrapping count and wider score inside `line_sync` gave 268.1, 246.1, 253.0
and 271.5 MHz, so the loss follows the new netlist structure and not the saturating
count. Both units stay above 240 MHz, well clear of the 200 MHz target.

Resources of the links: ingress_link 5,205 to 5,214 LUT4 and 3,153 to 3,145 FF,
egress_link 2,864 to 2,869 LUT4 and 1,622 FF before and after.

## Not done

- No hold report was taken, and the crossings are bounded only by the maximum delays
  that nextpnr prints.
- The old and new receivers were compared by random simulation only. No equivalence
  proof was run.
- Specification, section Link supervision, asked a lane for four K28.5 in a row, while
  the lane needs five commas in all (the one it realigned on and four more) and also
  counts K28.1 and K28.7. The behaviour was kept and the specification now states it.

# Egress link with compact records

The egress link now codes every group record in 5 to 25 bytes and sends batches of up
to 1,024 payload bytes (Interface note, section "Egress batches and group records").
A three-stage coder forms the field lengths and fields, a packer decides the batch
boundaries by the 1,024-byte rule and packs the byte stream into 8-byte words of the
replay buffer, and the buffer holds 8 batches instead of 5. The transmit side reads a
byte count instead of a record count, sends the query identifier and stops on the last
column. The egress epoch moved to the board reset.

The commands were those of the first round, with the two new files in
`rtl/core/egress`, `clk_tx_word` at 200 MHz and `clk_engine` at 66.7 MHz. The figures
before the change are run 1 below on the tree before it, seed 1, which repeats the
170.8 and 120.2 MHz that the section above gives for seed 1. Seeds 1 to 3 were run
after it.

## Results

| Run | Tree | LUT4 | FF | CCU2C | EBR | `clk_tx_word` seeds 1 / 2 / 3 (MHz) | `clk_engine` (MHz) |
|---|---|---|---|---|---|---|---|
| 1 | before the change | 2,869 | 1,622 | 142 | 4 | 170.8 / 176.2 / 183.4 | 120.2 / 115.4 / 123.3 |
| 2 | first build | 5,123 | 2,974 | 206 | 4 | 161.7 / 164.6 / - | 91.4 / 97.7 / - |
| 3 | fields joined once | 4,750 | 2,975 | 207 | 4 | 161.4 / 165.2 / - | 73.4 / 75.6 / - |
| 4 | fit test and counters off the ready path | 4,780 | 2,992 | 217 | 4 | 175.8 / 170.7 / 172.3 | 106.2 / 97.4 / 103.5 |
| 5 | column queue level as a thermometer, load registered (withdrawn) | 4,844 | 2,994 | | 4 | 169.8 / 160.6 / 174.3 | 104.2 / 104.6 / 106.3 |
| 6 | run 5 and the send distance as a register (withdrawn) | 4,837 | 2,998 | | 4 | 153.2 / 144.0 / 146.2 | 114.5 / 112.9 / 106.6 |
| 7 | run 4, reserved status bytes sent as constant zero | 4,651 | 2,856 | 218 | 4 | 167.6 / 161.2 / 168.8 | 98.7 / 103.0 / 101.4 |
| 8 | run 7, window tests as equalities (work tree) | 4,660 | 2,856 | 219 | 4 | 170.8 / 163.3 / 169.8 | 104.1 / 109.0 / 107.3 |
| 9 | run 8, acknowledge compares a cycle early (withdrawn) | 4,647 | 2,862 | | 4 | 162.7 / 158.4 / 152.5 | 105.6 / 112.9 / 110.4 |

Runs 7 and 8 were also placed on seeds 4 to 6, which gives all six seeds of each tree:

| Tree | `clk_tx_word` seeds 1 to 6 (MHz) | Mean | `clk_engine` seeds 1 to 6 (MHz) |
|---|---|---|---|
| before the change (section above) | 170.8 176.2 183.4 183.2 181.5 184.0 | 179.8 | 120.2 115.4 123.3 109.6 107.1 122.1 |
| run 7 | 167.6 161.2 168.8 172.6 170.1 162.0 | 167.1 | 98.7 103.0 101.4 100.2 110.0 108.7 |
| run 8 (work tree) | 170.8 163.3 169.8 164.9 173.2 170.2 | 168.7 | 104.1 109.0 107.3 105.8 107.9 110.4 |

Seeds 2 and 3 of run 1 are the figures of the section above, on the same tree. Runs 2
and 3 placed seeds 1 and 2 only. All runs keep 4 EBR and 11 (before 9) DPR16X4.

```
run 8 seed 1  Max frequency for clock 'clk_tx_word': 170.82 MHz (FAIL at 200.00 MHz)
              Max frequency for clock  'clk_engine': 104.14 MHz (PASS at 66.70 MHz)
              Max delay posedge clk_engine  -> posedge clk_tx_word: 2.89 ns
              Max delay posedge clk_tx_word -> posedge clk_engine : 2.05 ns
run 8 seed 2  Max frequency for clock 'clk_tx_word': 163.32 MHz (FAIL at 200.00 MHz)
              Max frequency for clock  'clk_engine': 108.98 MHz (PASS at 66.70 MHz)
```

The units alone, synthesized with the same script, take:

| Unit | LUT4 | FF |
|---|---|---|
| `egress_record_coder` | 307 | 700 |
| `egress_record_packer` | 1,808 | 526 |
| `egress_transmit` | 1,300 | 611 |
| `egress_return` | 764 | 401 |
| rest of `egress_link` (frame, descriptors, counters) | about 480 | |

## Size

The link is 4,660 LUT4 against the plan's 2,500, and it was already 2,869 before the
change. Nearly all of the growth is byte steering. A record lands at any of 8 byte
offsets of the word being packed, so its 25 bytes pass a three-level byte shifter
(about 680 LUT4), and its value fields pass another one behind the key and count
fields, whose lengths vary (about 550 LUT4). The 32-byte packing buffer adds one LUT4
a bit. Run 2 also shifted the count and value fields once in the coder and again in
the packer. Run 3 joins them once, behind the key field, and lets the packing stage
hold a record only in the cycle in which it is taken, so the buffer merge needs no
accept gate. That saved 373 LUT4. Run 7 sends the reserved bytes of the status block
as constant zero instead of copying them, which shrinks the frame's word multiplexer
and saved 129 LUT4 and 136 FF.

A narrower packer does not keep the rate. Taking at most 8 bytes of a record a cycle
gives 4.5 bytes a cycle on 9-byte records against the link's 4.69, and a byte-serial
coder in the tx domain would need the replay buffer to hold uncoded records. We kept
the 8-byte packer and did not reach the budget.

## Timing

The engine side of run 2 passed with 91 MHz, and run 3 dropped to 73.4 and 75.6 MHz.
Its path ran from the coded record lengths through the length sum, the fit compare
and the take decision, back through the coder's ready chain to `record_ready`, and on
into the 32-bit record counters, 13.2 ns in all. Run 4 forms both record lengths in
the coder, keeps the space left in the batch beside its byte count so that the fit
test is one compare, and counts a taken record a cycle later. The engine side then
passes on every seed, by at least 46% over 66.7 MHz in run 4 and 56% in run 8.

The tx word clock is unchanged in kind. Its paths are those of the earlier rounds:
the column queue count through the push decision into the queue pointers, and the
return message through the window into `next_send`, seven to nine LUT levels each.
From run 7 on, every seed is limited by the window path. Over six seeds the mean fell
from 179.8 to 168.7 MHz, 6%, more than the spread between seeds. The window indices
grew from 3 to 4 bits for the 8-slot buffer, and the descriptor read by the framer
from 11 to 20 bits. Run 8 tests for held batches with equalities (`sent_limit !=
oldest`) instead of a subtraction and a zero test, which gained 1.6 MHz on the mean.
No seed meets 200 MHz, and every seed clears the real 150 MHz by at least 7%.

Two changes to those paths were tried and withdrawn. Run 5 kept the queue level as a
thermometer code and registered the gearbox's load flag, so the push decision reads
flops only. The queue paths left the top of every report, but the window path into
`next_send` remained at seven levels and the seeds came out at 160.6 to 174.3 MHz, no
better than run 4. Run 6 also kept `next_send - oldest` as a register, so that the
acknowledge compare needs no subtraction. Its update (an add, two subtractions and
the compare that selects between them) then formed a ten-level path from the held
message offset, and the clock fell to 144.0 to 153.2 MHz. The scratch testbench
checked the register against `next_send - oldest` in every cycle and passed, and
failed on a planted off-by-one, so the loss is timing, not function. Both were taken
out again before run 7.

Run 9 was the third attempt on the window. It made the two acknowledge compares a
cycle early, in the message check stage, for the distance to the next batch as it
stood then, grown by one and by two, and picked the result in the acknowledge cycle
by whether a batch had started or the timer had expired in between. A scratch
assertion compared the result with the direct compare on every acknowledge of six
seeds (about 160 each) and passed, but none of those acknowledges met a batch start
or a timeout in the check cycle, so those two cases rest on the derivation alone. The
critical paths still ran from `next_send` back into `next_send` (and on one seed from
the replay-buffer read enable), nine LUT levels, and the clock fell to 152.5 to 162.7
MHz. The change was withdrawn. The loop that remains is the start decision itself:
`next_send != created`, the queue level and the frame state select whether
`next_send` counts up, and an acknowledge or NAK of the same cycle can override it.
Cutting it needs the start decision registered a cycle ahead, which moves every
batch start by a cycle and was not tried. A further attempt would register the acknowledge outcome a cycle earlier, in
the message check stage, for every way that `next_send` can move in that cycle.

## Rate

A scratch copy of the egress unit testbench, not kept in the repository, decoded
every batch, compared each one byte for byte with the batches that the 1,024-byte
rule gives for the records sent, and measured the link from the first start column
to the last record batch's trailer with a record offered every engine cycle (engine
50 MHz, word clock 150 MHz). It also failed, as it should, on a coder whose 4-byte
REST test was one bit short. It passed on seeds 1 to 6 once two of its scenarios no
longer depended on the number of batches: the timeout case drops the end-of-query
frame itself instead of the third batch to arrive, which with 70 compact records is
not always there, and the corrupted return messages skip NAKs, because a lost NAK is
recovered only by the 2^14-cycle timeout, which the NAK-to-replay bound of the
testbench does not allow. The link lost its return pair once, on seed 2, when three
corrupted messages came 3 messages apart, which is the specified behaviour.

| Records | Records | Batches | Columns sent | Word-clock cycles | Link busy |
|---|---|---|---|---|---|
| mixed, 5 to 25 bytes, 15 on average | 5,000 | 75 | 19,283 | 48,205 | 100.0% |
| 5 bytes (COUNT 1, key gap 1) | 5,000 | 30 | 7,710 | 19,273 | 100.0% |
| 9 bytes (COUNT 1, key gap 2^24) | 250 | 3 | 582 | 1,452 | 100.0% |

The link thus sends without a gap between batches at both ends of the record length,
because the coder takes one record and writes up to 8 bytes an engine cycle against
the 4.69 bytes that the link takes.

## Not done

- 200 MHz is not met on `clk_tx_word`. No change was made to the column queue or the
  window for it.
- The LUT budget of 2,500 is not met (4,660).
- No hold report was taken. The crossings are bounded only by the maximum delays that
  nextpnr prints.
- The unit testbench in `tb/unit/egress` does not build against this link (it lacks
  the `query_id` and `rst_tx_board_n` ports) and checks the 24-byte record, so it fails
  until it is rewritten for the compact record. The top-level receiver model decodes
  the 24-byte record too, and no top-level case was run.

# Egress link follow-up: return-pair phase, epoch rules, word-clock paths

## Return-pair phase

The egress unit testbench failed on seeds 4 and 5. The selected sampling phase of the
return pair flipped between 1 and 3 and back within four cycles, three times in the
first queries, while all four phases were in sync. Each flip drops the message in
progress, and a lost NAK comes back only through the 2^14-cycle timeout. A debug print
of the selection round showed the cause. A corrupted return message makes every phase
take a symbol error at once, so every phase leaves its clean state together and
returns to it at slightly different times. The selection, which moved whenever the
selected phase was not clean, then took whichever phase was clean first.

The selection now keeps a phase that is in sync, and moves it to the middle of the bit
only when the edge comes next to it, the middle is clean and no message is in
progress. Only a selected phase out of sync is replaced at once. On seeds 1, 4 and 5
the phase now moves three times, all in the drifting case, about 12 us apart.

| Seed | Phase moves before | Phase moves after | Messages accepted of those sent (before / after) |
|---|---|---|---|
| 1 | not recorded | 3 | 2,132 / 2,138 of 2,169 |
| 4 | 9 | 3 | 2,132 / 2,137 of 2,166 |
| 5 | 9 | 3 | 2,135 / 2,141 of 2,171 |

`tb/unit/egress/run` then passed on seeds 1 to 7 with both planted faults caught
(commit 3a850b4). The `key_not_reset` fault was re-targeted to the packer's key-field
select, so that the first record of a batch is coded as a difference, and it is caught
as a record running past the byte count.

## Epoch rules

The epoch rules that the egress Murphi model forced are built: the epoch counter is
cleared only by the board reset, the sender starts no batch after the board reset
until a good return message has given it the far end's epoch bits, and a lost return
pair raises TX_LINK_LOST while an epoch is open. Both far-end models keep their epoch
through a loss of lane sync. Two unit testbench cases check the new rules, and each
failed on the tree without its rule:

- `board_reset` resets every domain while the far end is in epoch 1 and the return pair
  is silent. Without the rule, the sender opened epoch 1 again, the far end took its
  batches for replays (`batch 0 sent again with other bytes`) and a batch left before
  any return message.
- `far_end_reset` resets the traffic board while no batch is held. Without the rule,
  `link_lost` never rose (`far_end_reset: no link_lost with an epoch open`).

The new cases shift the random sequence, and seed 3 then failed on the known behaviour
that three corrupted return messages three apart can take every phase out of sync. The
NAK case now corrupts every sixth message. The top-level cases two_queries,
host_abort_then_query, tx_reset_then_query, rx_clock_loss_then_query, crc_replay,
xoff_drift, sram_double_late_abort, first_access_after_resets, hash_mode and
engine_reset_then_query passed (6,859 checks) on commit 0e5d806.

## Word clock

The commands were those of the first round on seeds 1 to 6, with `clk_tx_word` at 200
MHz and `clk_engine` at 66.7 MHz. Run 10 is the tree with the two changes above, whose
transmit logic is that of run 8.

| Run | Change | LUT4 | FF | `clk_tx_word` seeds 1 to 6 (MHz) | Mean | Worst |
|---|---|---|---|---|---|---|
| 10 | phase and epoch rules | 4,662 | 2,856 | 180.0 167.0 168.9 161.1 163.9 158.9 | 166.6 | 158.9 |
| 11 | start decision registered a cycle ahead | 4,654 | 2,857 | 178.5 163.9 157.9 | | |
| 12 | run 11, framer advances on queue room | 4,682 | 2,857 | 173.2 180.3 170.2 | | |
| 13 | run 12, next_send moves a cycle after an acknowledge | 4,651 | 2,862 | 166.3 178.0 177.0 174.2 166.4 176.5 | 173.1 | 166.3 |
| 14 | run 13, in-flight count registered for the message check | 4,692 | 2,873 | 177.2 188.2 181.4 181.2 187.6 171.2 | 181.1 | 171.2 |
| 15 | run 14, gearbox load and replay timeout registered | 4,752 | 2,875 | 189.8 183.2 184.5 183.7 192.6 185.2 | 186.5 | 183.2 |

The engine clock stayed between 98.5 and 114.4 MHz on every run. Runs 11 and 12 were
placed on three seeds only.

Run 11 registers the batch-start decision a cycle ahead, as the section above
proposed. Only an acknowledge can move `next_send` onto `created` in between, so it
cancels the decision, and a NAK or a timeout moves `next_send` to a batch already sent.
It gained nothing alone. The path moved to the framer state through `push` into the
next state. Run 12 lets the framer states advance on queue room instead of on `push`,
which is the same condition in those states, and writes room as `!queue_count[2] ||
load`. Run 10's seed 1 path went from `next_send` back into `next_send`, and run 13
breaks that loop: an acknowledge registers whether it passes `next_send` and the
target, and `next_send` moves in the next cycle, while the pending move cancels the
start decision once more. Runs 13 and 14 were then limited by the message check, from
`sent_limit` and `oldest` through a subtraction and a compare into the window flags.
Run 14 registers the batches in flight a cycle earlier, as they are and one and two
higher, and a batch first sent in that cycle selects among them. An acknowledge moves
`oldest` at least 40 cycles before the next message is checked, so only a batch start
can change the count in between. A scratch check in the unit testbench compared the
registered count with the current one in every cycle that follows no acknowledge and
no flush (117,842 and 131,241 cycles on seeds 2 and 3, about 100 of them right after a
first send) and found no difference. Run 15 keeps the gearbox load flag as a flop
beside `fill` and compares the replay timer a cycle ahead, so the timeout reaches
`next_send` from a flop.

```
run 15 seed 1  Max frequency for clock 'clk_tx_word': 189.75 MHz (FAIL at 200.00 MHz)
               Max frequency for clock  'clk_engine': 104.55 MHz (PASS at 66.70 MHz)
run 15 seed 5  Max frequency for clock 'clk_tx_word': 192.57 MHz (FAIL at 200.00 MHz)
               clk-to-q  4.26  4.26 Source replay_buffer.array.g_row[0].g_column[0].tile.ebr.DOB13
               routing  0.93  5.19 Net read_data[13]
```

The worst seed rose from 158.9 to 183.2 MHz and the mean from 166.6 to 186.5 MHz, more
than the spread between seeds. The remaining paths are the column queue (`push` into
`queue_tail`) on seeds 2, 3 and 6, and on seed 5 the replay-buffer read itself: 4.26
ns from the block RAM without its output register plus 0.93 ns of routing, which caps
the clock near 193 MHz on any placement. 200 MHz needs the output register of the
ECP5 RAM wrapper and a framer that reads a word ahead.

The link rate is unchanged. A scratch count in the unit testbench of the columns
loaded into the gearbox while a batch waited gave the same 27,024 columns, 1,872 of
them idle, on the tree before run 11 and on run 15 (seed 2), and a hash of the lane
output over all 118,202 word-clock cycles of that run was the same for both. Every
batch start and every column thus left on the same cycle. The unit testbench passed on
seeds 1 to 7 with both planted faults caught on run 15 (commit 9443f2f).

## Size

The link is 4,752 LUT4 against the plan's 2,500. Runs 11 to 15 add about 90 LUT4 of
registered decisions. We found no reduction that keeps the rate. The packer's byte
steering (a record at any of 8 byte offsets, value fields behind key and count fields
of varying length) is most of it, and the arithmetic in the section above still holds:
a packer taking 8 bytes a cycle falls below the link on 9-byte records.

## Not done

- 200 MHz is not met on `clk_tx_word` (worst seed 183.2 MHz). The replay-buffer read
  bounds every seed near 193 MHz until the RAM output register is used.
- The LUT budget of 2,500 is not met (4,752).
- No hold report was taken, and the crossings are bounded only by the maximum delays
  that nextpnr prints.
- The top-level long case (`spill_64_runs`) and the rate runs were not run. The 21
  short cases and `sram_double_late_abort` passed on commit 9443f2f (15,388 checks).
  The next commit only drops a status bit that the phase selection no longer reads,
  which the core lint had flagged. On it, `make lint`, the unit testbench on seeds 1, 4
  and 5 and the cases crc_replay, two_queries, tx_reset_then_query and xoff_drift
  passed. It was not placed again.

# Ingress link: receiver column checks pipelined for the rx word clock

Run Y of the whole design (Whole-design place and route, section "Run Y") missed `clk_rx_word` on seeds 1 and 4,
from the column register in front of the receiver into its trailer checks, seven LUT
levels behind a route of up to 2.1 ns. Out of context that register sits beside the
receiver, so the route is short there and the path does not limit the unit. We
therefore judged the changes both by the routed Fmax out of context and by the LUT
depth behind the column register in the synthesized netlist, which a scratch script
(not kept) measured from the yosys JSON output.

## Commands

The commands of the first round, with `rtl/core/reset_branch.sv` added to the sources,
because the link now instantiates it:

```
yosys -p "read_slang rtl/core/groupby_pkg.sv rtl/core/lib/*.sv rtl/core/reset_branch.sv \
    rtl/core/ingress/*.sv rtl/tech/ecp5/*.sv flow/ecp5_cells.sv --top ingress_link; \
  synth_ecp5 -nowidelut -top ingress_link -json ingress_link.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json ingress_link.json --pre-pack clocks.py --placer static --seed N
```

`clocks.py` constrains `clk_rx_word` to 200 MHz and `clk_engine` to 66.7 MHz. Seeds 1, 2
and 3 were placed side by side, about 70 s each, and seeds 4 to 6 of the base and the
final run afterwards.

## Causes and fixes

The column register fed four groups of logic in the receiver. The trailer compares
(CRC, count and reserved bytes into one flag each) had six LUT levels, the CRC term of
the column six, and the header compares four, partly because the frame state's enable
had been merged into their LUTs. The baseline's critical paths were the lane decoder
(seed 1), the header register through the sequence and trailer checks (seed 2, 5.18
ns) and the delay training (seed 3). The changes:

- The trailer column is compared lane by lane against the expected bytes (count,
  `~crc`, zero), one registered flag per lane, and the flags are combined in CHECK.
- The header compares run on every column without an enable, byte by byte, and the
  room test is split into the nibbles of the low count byte (a count of 256 needs
  free > 256, a larger one is never storable). `storable` takes them in the cycle
  after the header. A scratch check of the new room test against `free > count` over
  every free value and 1,227 counts found no difference, and it found 256 with a
  planted `>=`.
- The CRC term is formed from four lane-pair parities, registered, and XORed in the
  next cycle, so the CRC register is updated three cycles after its column instead
  of two. The trailer comes at least four cycles after the last CRC column, and a
  preset on a start column still wins over a late update of a broken batch.
- A payload write moves the write pointer a cycle later, from a register. Run 2 below
  had the write decision into the pointer's clock enable as its seed 2 path (5.11 ns).
- The deskew keeps each queue's full state as a flag beside the count (checked
  against the count in simulation), so its overflow and push decisions start from
  flops. Run 2 had the queue count into the overflow flag as its seed 3 path (5.05 ns).
- An arm or disarm in the CHECK cycle now also makes the batch not current. Before,
  only the trailer cycle was covered, and a batch checked while an arm was taken
  could commit into the new query.

| Run | Change | LUT levels behind the column register | Seeds 1 to 6 (MHz) | Worst | Mean |
|---|---|---|---|---|---|
| base | commit 81506db | 6 | 202.59 193.09 199.40 178.73 177.49 210.48 | 177.49 | 193.63 |
| 2 | lane-wise trailer, header compares without enable, CRC from a local copy | 4 | 200.56 195.85 198.02 | | |
| 4 | CRC term in two steps, write pointer a cycle later, deskew full flag, room by nibbles | 4 | 206.70 208.72 202.76 201.33 201.09 204.25 | 201.09 | 204.14 |
| 5 | run 4, a payload write without link not counted | 4 | 215.15 214.00 213.77 211.15 212.59 207.86 | 207.86 | 212.42 |

Figures are `clk_rx_word`, routed. Run 1 (lane-wise trailer only) and run 3 were
synthesized for the depth count and not placed. Base seeds 2 and 5 failed on the
header register through the sequence and trailer checks (5.18 and 5.63 ns). Every seed
of runs 4 and 5 meets 200 MHz. Run 5 differs from run 4 by one gate input (below), so
its further 8 MHz is placement noise and not a gain of the design, and we take run 4's
201.1 MHz as the fair worst figure. `clk_engine` stayed between 104.5 and 115.0 MHz on
every run (66.7 required), and the largest delay between the two clocks was 1.61 ns.

Run 5 corrects a fault of run 4 found by reading it, which no test had shown. A
payload write in a cycle in which the link drops sends the write pointer back to the
committed pointer, and the delayed increment of run 4 then moved it one entry past it
in the next cycle, so the next committed batch would have carried one stale entry.
The delayed increment now also needs the link. A simulation check in the receiver now
fails when the write pointer differs from the committed pointer between batches. It
caught a planted fault that keeps the rows of a rejected batch (`write pointer 153 left
past the committed pointer 25`), but not the run 4 fault itself, because no case drops
the link during a payload write.

```
base seed 2  Max frequency for clock 'clk_rx_word': 193.09 MHz (FAIL at 200.00 MHz)
             clk-to-q 0.40  receiver header register (ingress_receiver.sv:183)
             setup    5.18  receiver trailer flags (ingress_receiver.sv:136), 1.65 ns logic, 3.52 ns routing
run 4 seed 3 Max frequency for clock 'clk_rx_word': 202.76 MHz (PASS at 200.00 MHz)
             clk-to-q 0.40  control_to_rx synchronizer (arm request)
             setup    4.93  receiver commit decision in CHECK, 1.48 ns logic, 3.46 ns routing
run 4 seed 1 Max frequency for clock 'clk_rx_word': 206.70 MHz (PASS at 200.00 MHz)
             lane[7] decoder, emit to value_1, 4.84 ns
run 5 seed 6 Max frequency for clock 'clk_rx_word': 207.86 MHz (PASS at 200.00 MHz)
             training_start_to_rx synchronizer to rx_lane_delay, 1.12 ns logic, 3.70 ns routing
```

Resources of run 5: 5,829 LUT4, 4,457 FF and 256 CCU2C against 5,806, 4,306 and 268 at
the base. The 151 added flops are mostly the CRC lane-pair parities (128), then the
trailer and header flags and the deskew's full flags.

The remaining paths of runs 4 and 5 are the lane decoder (4.68 to 4.97 ns, inside
`ingress_lane`), the delay training into `rx_lane_delay`, the frame state, the arm
request into the commit decision through the new CHECK-cycle arm test and the
synchronized fetch count into the free space. None runs from the column register.

## Simulation

On runs 4 and 5 `make lint` passed, `tb/unit/ingress/run` passed with the 65,600-batch
wrap query and every planted fault caught, and `make sim JOBS=3` passed all 35 cases
with 73,064 checks each time, and again with the pointer check below added (commit
4472056, whose netlist has the cell counts of run 5). The unit run has two new planted
faults, the rejected rows above and the deskew's full flag set at three entries, which
the new flag check catches (`lane 0 full flag 1 with 3 entries`). A flag set one entry
early (at seven) was not caught, because no case of the testbench fills a queue, so the
full flag at eight entries rests on its derivation and was never simulated. No
testbench case takes an ARM in the CHECK cycle of a batch, so that change rests on its
derivation.

## Latency

The write pointer, and with it the free count, moves a cycle later, so the far end
holds the XOFF message up to 134 rx cycles after the free space fell instead of 133
(Specification, section "Backpressure"). The threshold arithmetic is unchanged at 114
rows of arrivals, 372 entries against 384. The free count is still at most one entry stale,
because payload writes are at least two cycles apart. Commit, ACK and NAK timing and
the CRC replay behaviour are unchanged.

## Not done

- The whole design was not placed with these changes, so the miss of run Y on seeds 1
  and 4 is not yet shown to be gone. The column register now has four LUT levels
  behind it where it had six, which with run Y's 2.1 ns route leaves about 1.7 ns at
  150 MHz by the same delays per level.
- No hold report was taken, and the crossings are bounded only by the maximum delays
  that nextpnr prints (0.96 to 1.62 ns on runs 4 and 5).
- `make equiv` was not run. It proves the library moves between two fixed commits and
  does not read the changed receiver.
- The LUT budget of 3,500 for the ingress link is still not met (5,829).

## Link mends

Both links were timed again out of context after the link mends (d4c133f) and at the
commit before them (be42270), with the commands of the first round, `groupby_registers_pkg.sv`
added to the ingress sources, on seeds 1 to 6 side by side on one machine.

| Unit | Clock | be42270, seeds 1 to 6 (MHz) | d4c133f, seeds 1 to 6 (MHz) | Worst before / after |
|---|---|---|---|---|
| ingress_link | `clk_rx_word` | 209.2 212.6 209.1 205.9 215.3 208.9 | 186.7 186.6 207.8 186.3 197.2 176.1 | 205.9 / 176.1 |
| ingress_link | `clk_engine` | 108.8 114.4 116.0 109.6 116.9 114.0 | 111.3 114.5 115.7 111.6 116.2 114.3 | 108.8 / 111.3 |
| egress_link | `clk_tx_word` | 178.0 178.4 177.1 185.2 174.9 177.5 | 170.9 173.6 161.7 186.6 188.6 180.5 | 174.9 / 161.7 |
| egress_link | `clk_engine` | 100.8 100.4 110.5 99.1 100.4 102.2 | 106.6 104.3 103.1 104.3 107.3 111.6 | 99.1 / 103.1 |

Sizes: ingress 5,843 against 5,845 LUT4, egress 4,870 against 4,820 LUT4.

The ingress word clock met 200 MHz on every seed before the mends and misses it on five
of six after them. On every seed the critical path is now the first stage of a lane
decoder, from the registered symbol to `value_1`, seven LUTs deep, through the 3b
decode `y`. The decoder alone maps to the same depth at both commits (`ltp -noff`, 10
cells), and `y` did not change. `abc9` maps against one delay target, the deepest path
of any clock, so a word-clock cone may be mapped as deep as the engine's (`runs/sram_ooc.md`),
and we take this as the likely cause. It was not mended. The egress word clock moved by
placement, its worst seed from 174.9 to 161.7 MHz while seeds 4 to 6 rose; seed 3's
critical path runs through the framer's state into the column queue's write data. In the
full design of release run R9 both word clocks meet 150 MHz on every seed (rx 166.53 to
182.05, tx 163.83 to 179.82 MHz).

The decoder's 3b lookup was then written as a 4-input case whose K.28 codes are its
inversion (`y_plain ^ {3{y_flip}}`), in place of a case on the four bits that tested the
6b block on four of its arms. The same run at 6af0874:

| Unit | Clock | 6af0874, seeds 1 to 6 (MHz) | Worst |
|---|---|---|---|
| ingress_link | `clk_rx_word` | 197.3 204.3 190.0 199.8 201.9 204.3 | 190.0 |
| ingress_link | `clk_engine` | 115.0 113.5 111.0 116.0 109.8 104.4 | 104.4 |

The critical paths of seeds 3 and 4 now end in the buffer read address's carry chain,
from the receiver and the deskew, and that of seed 1 starts in a lane. Three seeds stay
below 200 MHz. The line code unit testbench checks the decoder against the encoder
tables and passes.

## Ingress word clock after the link mends

`make ingress-ooc` (`flow/ooc_ingress`) now runs the ingress link out of context with the
commands of the first round: synthesis of `ingress_link` with `synth_ecp5 -nowidelut`,
then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`
on seeds 1 to 6, six side by side, `clk_rx_word` at 200 MHz and `clk_engine` at 66.7
MHz. It fails when a seed misses either. Every figure below is the routed `clk_rx_word`
of that run on the work tree of the row.

### Cause

At 51f5557, the RTL of R10, three seeds missed 200 MHz. The critical paths were 6 or
7 LUTs deep: the lane decoder's first stage (seed 1), the deskew's column register (seed
4) and the receiver's header checks (seed 3). Two findings set the order of the fixes:

- The deep cones are not deep in their logic. A lane synthesized alone maps its decoder
  at most four LUTs deep, but inside `ingress_link` the same first stage, a function
  of 6 symbol bits, was mapped as a chain of 7 LUTs, several with two constant inputs.
  ABC maps every cone of the unit against one delay, the deepest path of any clock
  (`Del` in the ABC log: 4,542 ps at 51f5557), and recovers area on every cone up to it.
  The deepest path was the engine side's fetch decision in `ingress_buffer_read` (gray
  decode, subtraction, compare, fetch count and the fetched count's adder). A scratch
  run that cut that path alone dropped `Del` to 3,156 ps and took the decoder's cones
  from 7 to 6 LUTs. Scratch runs that deleted one unit's cells before ABC found the
  next limit in the reader's output path (`Del` 3,152 ps with it, 2,511 ps without).
- The mends had added inputs to the rx cones: the balanced sub-block classes in the
  decoder, the majority and partial-column terms in the deskew, and the trailer and
  query checks in the receiver's commit decision. Wider cones are mapped deeper.

### Changes

| Run | Change | Seeds 1 to 6 (MHz) | Worst |
|---|---|---|---|
| base | 51f5557 | 197.32 204.33 189.97 199.84 201.94 204.25 | 189.97 |
| 1 | receiver: header compared with the row count and the query state in two registered steps; reader: the committed count decoded into a register, fetches decided from flags of the distance registered a cycle before, the fetched count chosen among sums formed ahead | 198.69 193.01 206.65 192.57 195.73 209.42 | 192.57 |
| 2 | run 1, and the decoder inverts the K.28 3b code in its second stage, from a 4-input lookup and a flag of 110000 | 197.12 206.78 202.63 202.59 200.76 196.31 | 196.31 |
| 3 | run 2, and the receiver forms the commit and NAK terms that do not depend on the trailer in the second step; the deskew combines the column flags from registered halves of four lanes | 193.39 201.94 204.16 201.01 211.69 207.00 | 193.39 |
| 4 | run 3, and the training's end of a window is a register | 212.09 205.89 203.58 202.10 185.87 220.75 | 185.87 |
| 6 | run 4, and the decoder looks the 6b table up for the four values of the first two bits into registers (`SPLIT`), a lane a cycle longer | 213.27 225.53 219.88 204.37 211.55 216.50 | 204.37 |
| 8 | run 6 with the lane's output register removed, so the lane is as long as before, its error the OR of three decoder flops; the receiver takes the header's sequence inverted beside the header | 195.62 198.69 222.27 210.70 209.34 205.59 | 195.62 |
| 10 | run 8, the misplaced-comma flag carried through the decoder into one registered error, the window end in the training's state machine, and the training's first and last points written without the launch | 214.00 212.72 215.47 209.07 208.99 217.86 | 208.99 |

Run 10 is the committed RTL. `clk_engine` on seeds 1 to 6 went from 115.04 113.48
111.02 116.02 109.79 104.44 MHz at the base to 145.99 153.59 154.06 138.10 157.73 126.52
(66.7 required). Runs 5 and 7 were scratch changes synthesized for the ABC delay and
not placed; run 5 (the reader's output flags registered) raised `Del` to 3,420 ps and
was dropped. Run 9 (run 8 with the combined error) gave 197.47 MHz on seed 1 through the
training's launch into its run registers, which run 10 takes off.

Run 6 met every seed, but its lane was a cycle longer. Every lane then moved against
the deskew's two-cycle decision, and the ingress unit testbench no longer caught the
planted fault `receiver_link_loss_rows_kept` with the check it names (a NAK'd batch
after the loss reset the pointer first). Run 8 restored the lane's length, and its
ingress unit log equals that of run 4 line for line but for the line code testbench's
new lines, so every lane output keeps its cycle.

Each change keeps the behaviour at the unit's ports or states what moved:

- Receiver: the checks read the header at least five cycles and the last row at least
  four cycles before CHECK, and the query state changes between batches only in DECIDE
  or on an arm or disarm. An arm or disarm in CHECK or either of the two cycles before
  makes the batch not current. A simulation check compares, in CHECK with no arm or
  disarm in the three cycles, every two-step result with the same check formed directly.
- Reader: the committed count reaches the fetch decision two engine cycles later than
  before, which only delays a fetch. Simulation checks that no fetch passes the visible
  count and that the second head is the head plus one.
- Deskew: a column is planned only with an entry in every queue, so no front changes in
  the decision cycle or the next. A simulation check compares every column's flags with
  those of its fronts.
- Decoder: the line code testbench runs a split decoder beside the plain one and
  compares every output a cycle later over 67,629 symbols, and checks the combined error
  against the code, disparity and flag of each symbol (2,555 flagged).
- Training: a simulation check compares the registered window end with the state and
  count every cycle. The first and last points are read only under a length above zero,
  and the first pass after a launch writes them.

Resources of run 10 out of context: 5,751 LUT4, 4,790 FF, 249 CCU2C, 4 EBR (base 5,850,
4,465, 254, 4). Most of the 325 added FFs are the decoders' registered cofactors.

Report lines of run 10:

```
seed 5  Max frequency for clock 'clk_rx_word': 208.99 MHz (PASS at 200.00 MHz)
        training.centre_load -> rx_lane_delay, through the centre adder
seed 1  Max frequency for clock 'clk_rx_word': 214.00 MHz (PASS at 200.00 MHz)
        Max frequency for clock  'clk_engine': 145.99 MHz (PASS at 66.70 MHz)
PASS: 6 seeds meet 200.0 MHz, the worst 208.99 MHz on seed 5
```

### In the whole design

Release run R12 at b219afa (release 1.4, `runs/release.md`) placed and routed this RTL,
with the simulation checks judged only after a reset, on seeds 1 to 4: every clock,
crossing bound and hold is met, `clk_rx_word` 162.26 to 174.73 MHz against 150 (R10:
161.50 to 172.92). In the whole design the worst rx path, 6.16 ns on seed 2 with 4.51 ns
of routing, runs from a deskew front through six LUTs into the deskew's column decision.
The five simulation checks of these changes each fail at their own message on a planted
fault in the ingress unit run (8da9d55), and judge only cycles after a reset since
b219afa, after they stopped R11's pin-level simulation before the first reset.

### Not done

- ABC's delay for the whole unit stays at 3,152 ps, set by the reader's output path, so
  the rx cones can still be mapped up to about 6 LUTs. The worst seed keeps 0.22 ns.
