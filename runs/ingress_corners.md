# Ingress receiver corner cases

The ingress unit testbench has a second run, `+corners`, for the cycles that the
receiver pipelining left untested: a link or forwarded-clock loss while payload rows
are being written, an arm or disarm in the cycles of a batch's trailer, CHECK and
DECIDE states, and deskew queues filled to their depth. `tb/unit/ingress/run` runs it
after the main sequence. Engine-side events are timed from the receiver's frame
states, and every outcome is judged at the unit's ports and on the return pair.

## Fault found

The first run failed in the disarm sweep:

```
ERROR 2035300000: disarm without flush, trial 9, 2 cycles after the trailer: 12 entries delivered, 2 batches committed with 6 entries
```

A disarm that reached the receiver in DECIDE (two cycles after the trailer column)
still moved the committed pointer, so the engine read the batch's rows, while the
query state took the disarm in place of the commit (no commit event, expected not
advanced). In the core every disarm is followed by a flush within one engine cycle,
which discards those rows before the engine reads them, so only the unit's ports
show it. It was the README's known issue of the pipelining.

Two fixes were placed out of context with the commands of the links record
(Ingress link, section "Commands"), `clk_rx_word` at 200 MHz, one seed at a time:

| Netlist | Change | LUT4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| main at 6500f3d | none | 5,823 | 221.98 | 209.03 | 205.13 |
| fix A | pointers and marker write gated with no arm or disarm in DECIDE | 5,827 | 198.37 | 197.08 | |
| fix B | query state takes the commit ahead of a disarm in DECIDE | 5,842 | 193.27 | 195.01 | |
| fix C | query state takes a disarm in DECIDE a cycle later | 5,843 | 209.21 | 212.63 | 209.12 |

Figures are routed `clk_rx_word` Fmax in MHz. Main's seed 2 path runs from the
sequence compare through the receiver's commit enables (4.78 ns, 1.48 ns of logic).
Fix A has the same path at 5.04 ns with more route, and fix B at 5.17 ns with one LUT
level more (1.65 ns of logic). Both missed 200 MHz on both seeds. C passes on three
seeds and was kept.
With C, a batch whose commit meets a disarm is committed and counted whole. An arm
never meets a commit in the core, because query control arms only a disarmed receiver.
A simulation check in the receiver now fails on an arm taken while armed.

## Whole design

`make pnr-seeds SEEDS="3 1"` placed the netlist of 51a7630 (the RTL of 3f7c050) side by
side with no other runs. Synthesis gave 51,223 LUT4, 3,193 carry cells, 1,746 LUT RAM
cells, 34,631 flops and 175 block RAMs. Both seeds meet every clock, every crossing
bound and hold with the sink skew (0.398 ns), router1 1,907 and 1,941 s. Frequencies in
MHz, against release run R2 of the same seeds:

| Seed | engine | rx word | tx word | SRAM | USB | monitor |
|---|---|---|---|---|---|---|
| 3 | 59.43 | 164.12 | 192.01 | 208.68 | 127.91 | 183.59 |
| 1 | 61.54 | 165.65 | 187.69 | 224.47 | 129.12 | 187.37 |
| R2 seed 3 | 61.97 | 177.05 | 186.36 | 220.31 | 130.02 | 196.58 |
| R2 seed 1 | 59.07 | 174.98 | 186.43 | 222.77 | 132.56 | 196.58 |

The rx word clock lost 11 to 13 MHz against R2 and keeps 14 MHz over its 150 MHz.
Both of its worst paths are routes from the middle of the die into the receiver (seed 3
from the batch buffer crossing's clear to the visible pointer, 6.09 ns with 4.80 ns of
route; seed 1 from the delay training's running level to the NAK toggle's enable,
6.04 ns with 4.74 ns of route), and neither passes the changed disarm logic. Seeds 2
and 4 were not run.

## Results at 3f7c050 and after

```
clock loss: 40 uncommitted rows at the loss, epoch 1 then 2, next query committed 3 batches
loss of lane 5: 59 uncommitted rows at the loss, then 5 batches committed, CRC errors 1, NAKs 1, board replays 4
loss of every lane, aborted: 60 uncommitted rows at the loss, then 3 batches committed, CRC errors 0, NAKs 0, board replays 8
end of query: hits at offsets -2 to 4: 3 5 7 5 3 2 2
arm: hits at offsets -2 to 4: 3 3 4 2 4 4 2
abort: hits at offsets -2 to 4: 4 6 2 4 4 2 3
disarm without flush: hits at offsets -2 to 4: 6 2 6 5 2 6 2
deskew: largest skew passed 65 bits, largest that fills a queue to its depth only once locked 55 bits, 11 steps with symbols refused and the link down
deskew: lane 0 lost at 55 bits: 60 uncommitted rows, link lost 1, inside the payload 1
deskew: after the lane loss 5 batches committed, CRC errors 0, NAKs 0
```

Each sweep must hit every offset from two cycles before the trailer column to two
after DECIDE at least twice, and aims its delay at the least-hit one. Lane 0 early by
up to 65 bits passes with its queue at its depth of 8 from 55 bits on. From 70 bits
the queue fills while hunting, the deskew clears and the link never comes up, so no
batch is committed and none fails its CRC. The depth case differs between builds of
the same sources (55 bits in the unit run, 60 in a build that listed the files in
another order).

The seven new planted faults of the unit run were each caught at the error line of
their own check (for example `deskew: 65 bits of skew gave a slipped column` with a
full queue while hunting ignored, and `lane 1 full flag 1 with 7 entries` with the
full flag one entry early). `make lint`, the ingress unit run (wrap query included),
`make unit UNIT_JOBS=3` (every unit) and `make sim JOBS=3` (35 cases, 73,065 checks)
pass.

## Not covered

- With one clock for every lane, a queue holds at most one entry more once locked
  than while hunting, so a queue beyond its depth is reached only while hunting. The
  overflow flag of a locked deskew was never set, and its planted removal would not
  be caught. This was later found wrong for skews of 61 to 69 bits, which the sweep's
  5-bit steps passed over: a lock decided with a queue at seven entries overflows two
  cycles after it is taken (`runs/deskew_overflow.md`, case `lane_slip_overflow`).
- A lane losing sync sends its bad symbols ahead of the lock loss, so the silent-lane
  cases end the batch as malformed (one CRC error each). The link falls inside a
  payload only in the deskew case, where the lane's bad symbols are still queued.
- The arm sweep meets an old-epoch batch. The header check's armed term refuses it in
  every swept cycle, so a fault of the epoch compares alone passes this sweep, and
  only the clock-loss case, which arms before the old batch arrives, catches the epoch
  cleared by an rx reset.
- A skew beyond the queues leaves the link down with no abort cause, because
  RX_LINK_LOST is raised only when a link that was up falls.

## After the deskew's filling term

The deskew no longer plans a lock in a cycle that fills a queue (d756269,
`runs/deskew_overflow.md`), so a lock decided with a queue at seven entries is taken
only when that lane delivers nothing in the decision cycle. At seed 1, the seed of
`tb/unit/ingress/run` and CI, the deskew lines of the corner run changed from those
above to:

```
deskew: largest skew passed 60 bits, largest that fills a queue to its depth only once locked 55 bits, 12 steps with symbols refused and the link down
deskew: lane 0 lost at 55 bits: 60 uncommitted rows, link lost 1, inside the payload 1
deskew: after the lane loss 5 batches committed, CRC errors 0, NAKs 0
```

| Seed 1 | Largest skew passed | Depth case | Steps refused, link down |
|---|---|---|---|
| before, at 3f7c050 | 65 bits | 55 bits | 11 |
| after, at e63cc93 | 60 bits | 55 bits | 12 |

`BUILD=build tb/unit/ingress/run` at e63cc93 passes (6 minutes). Its fourteen planted
faults are caught, `deskew_full_while_hunting_ignored` at
`deskew: 65 bits of skew gave a slipped column`, and the wrap query passes.

We ran the corner run (`+corners`) at testbench seeds 1 to 8, each built as the run
script builds it, with `-GSEED=n` added, in a scratch folder, on the RTL of e63cc93:

| Seed | Result | Largest skew passed | Depth case | Steps refused, link down | Lane loss |
|---|---|---|---|---|---|
| 1 | pass | 60 bits | 55 bits | 12 | 60 uncommitted rows, 0 NAKs after |
| 2 | pass | 60 bits | 55 bits | 12 | 60 rows, 0 NAKs |
| 3 | pass | 60 bits | 60 bits | 11 | 60 rows, 0 NAKs |
| 4 | pass | 60 bits | 60 bits | 11 | 59 rows, 1 NAK |
| 5 | pass | 60 bits | 55 bits | 12 | 59 rows, 0 NAKs |
| 6 | pass | 60 bits | 55 bits | 12 | 60 rows, 0 NAKs |
| 7 | pass | 60 bits | 55 bits | 11 | 60 rows, 0 NAKs |
| 8 | fail | 60 bits | 60 bits | 10 | 0 rows, 3 NAKs |

No seed gave a slipped column, and every seed left the link down from 65 bits with
nothing committed. At 60 bits seeds 1, 2 and 5 to 7 saw a queue at its depth while
hunting and locked only on a later start column, so 55 bits is their depth case.

Seed 8 fails in the lane loss at its depth case of 60 bits:

```
deskew: lane 0 lost at 60 bits: 0 uncommitted rows, link lost 1, inside the payload 1
ERROR 2712380000: deskew: the link did not fall during a payload write
```

The sweep step at 60 bits had locked on its first start column, but the lane-loss step
starts another query at the same skew with other idle gaps. There the decision on the
start column of batch 0 found lane 0's queue filling, so no lock was planned. The
queue then filled, the hunt cleared, and the deskew locked on batch 1's start column.
The receiver still expected sequence 0, so batches 1 and 2 were not storable. When
lane 0 fell silent 60 rows into batch 2, the target batch, no row of it had been
written, so the check found 0 uncommitted rows although the link fell inside its
payload. After three gap NAKs the board sent again from batch 0 and all five batches
were committed. A scratch copy of the deskew and of the testbench with `$display`
lines (not committed) showed the sequence:

```
2704195723 DESKEW lock refused by filling
2707642045 DESKEW lock taken, counts 7 1 1 1 1 1 1 1
2707678708 PROBE header sequence 1 query 8c epoch 152, receiver expects 0, watching 1
2711118364 PROBE header sequence 2 query 8c epoch 152, receiver expects 0, watching 1
2712140000 PROBE lane loss starts: frame state 2, rows 60, storable 0, expected 0, uncommitted 0
2712254917 DESKEW lock dropped: all_sync 0 overflow 0 mismatch 0 ...
```

At seed 3 the same step locked on batch 0 and found 60 uncommitted rows. The link
behaves as specified at seed 8, beyond the specified skew, and loses no row. The
check assumes that the lane-loss step locks on its first start column, which at
60 bits now depends on the phase. It is left as it is, and seed 8 stays a listed miss.

The planted faults and the wrap query were run at seed 1 only.
