# Locked deskew overflow

`ingress_deskew` drops its lock when a queue overflows while locked
(`clear = !all_sync || (locked ? overflow || mismatch : any_full)`). No test reached
that term, and the ingress corner record concluded that a queue goes beyond its depth
only while hunting. We first asked whether a lane whose skew changes after the lock
can overflow its queue before the start or end column mismatch catches it.

## A slip after the lock

It cannot. A lane in sync never realigns (`ingress_lane` realigns only while hunting),
so its gearbox takes one symbol for every 10 bits, in two cycles of every five at a
phase of its own, whatever the lane carries. A queue holds the symbols in minus the
columns out, and a column leaves every queue at once, so while all lanes stay in sync
two queues move apart by at most one symbol from where the lock left them.

- A slip by whole symbols keeps the lane in sync and only shifts its bytes against the
  other lanes. The mismatch on the next end or start column drops the lock.
- A slip by part of a symbol gives code errors, and the lane leaves sync within a few
  symbols, which clears the deskew.

## Where the overflow is reachable

At the lock itself. The lock is decided in one cycle and taken in the next, and the
first pop comes two cycles after the decision. If the decision finds a queue at seven
entries and that lane delivers a symbol in the decision cycle and another two cycles
later, the second one meets a full queue with no pop. The overflow then drops the lock
before the start column has left.

Seven entries at the decision are the first lane's start column and six symbols
behind it. Symbols come 2 and 3 cycles apart, so that takes at least 15 cycles, and the
last lane's start column must arrive at least 14 cycles (5.6 symbol times) after the
first lane's. The specification's queues absorb 4 symbol times, so within it the
overflow never fires. Beyond it the overflow is what keeps a lock with a dropped symbol
from delivering slipped columns, so we keep the term and reach it with a case.

## Proof and sweep

`tb/deskew/run` checks `ingress_deskew` alone.

- `deskew_lock.sby` drives two lanes that deliver a symbol every 10 bits at a phase of
  their own while in sync, and at any time while out of sync, with free symbol
  contents. Task `reach` finds a locked overflow from reset at step 25. Task `prove` (ABC PDR) proves that a locked overflow
  comes only in the first two cycles of a lock, and only after a decision that saw a
  queue at seven entries. Both pass, `prove` in 117 and 148 s in two runs.
- The sweep runs the deskew with eight lanes at the traffic board's skews (0 to 3
  bits), lane 0 later by 0 to 80 bits, each in 80 phases (20 bit phases of the stream,
  two phases of the decision cycle, two start columns).

Sweep results (`tb/deskew/run` at 3377e46 and again at 992ce2f, the same figures):

| Lane 0 late by | Never locked | Locked, dropped by an overflow | Held | Locked queue peak |
|---|---|---|---|---|
| 0 bits | 0 | 0 | 80 | 3 |
| 40 bits (4 symbol times) | 0 | 0 | 80 | 6 |
| 51 to 60 bits | 0 | 0 | 80 | 8 |
| 61 bits | 0 | 12 | 68 | 8 |
| 64 bits | 18 | 22 | 40 | 8 |
| 68 bits | 58 | 22 | 0 | 8 |
| 69 bits | 70 | 10 | 0 | 8 |
| 70 to 80 bits | 80 | 0 | 0 | 0 |

No slipped column left the deskew at any point. The run fails if one does, if a lock
within 40 bits is not taken and held in every phase, or if at 68 bits a lock holds or
none is dropped by an overflow, because the case below relies on that.

Each check was seen to fail on a planted fault in a copy of the deskew. With the
overflow left out of the lock the sweep reports slipped columns from 61 bits on:

```
ERROR lane 0 late by 61 bits: 396 slipped columns left the deskew
ERROR lane 0 late by 62 bits: 1386 slipped columns left the deskew
```

With the full flag set at seven entries `prove` fails its second assertion at step 25.
An eight-lane `prove` was stopped after about 10 minutes without a result, so the proof
stands for two lanes only.

## Case `lane_slip_overflow`

Between the first and the second query the traffic board puts 68 zero bits into lane 0
(`lane_slip` event). The lane loses sync and realigns on the idle commas, and the link
stays down because no start column comes before the ARM. The testbench checks that
every lane is back in sync and the rx link is down 20 us after the slip. Each start
column of the second query then either fills a queue while hunting or is locked and
dropped by the overflow, and the two-cycle lock ends the armed query with RX_LINK_LOST.
The model gives that status and no committed row for a query with a `lane_slip` event.
After the query the testbench checks ROWS_COMMITTED against the model and RX_BATCHES,
RX_CRC_ERRORS and RX_NAKS at 0, takes the 68 bits out again and checks the lanes in
sync, and the third query must be exact.

| Run | Result |
|---|---|
| RTL, `make sim JOBS=3` at cdf7d22 | 1,160 passed, 0 failed |
| ECP5 netlist, gate-level smoke test run O | 1,160 passed, 0 failed, the same lines as the RTL |
| `tb/run_plants lane_slip_overflow` | every plant caught, see below |

With the overflow left out of the lock (a copy of the core built by `tb/run_plants`),
the query still ends with RX_LINK_LOST, because the end column mismatch drops the lock
later, but the slipped batch reaches the receiver:

```
FAIL query 1, lane 0 slipped by 68 bits: RX_CRC_ERRORS, a slipped column reached the receiver (0304) = 00000001, expected 00000000
```

The six testbench plants of the default list (record, status, partition, slot, batch,
records sent) are caught on the case as well.

## Not covered

- The specification gives the deskew's behaviour only up to 4 symbol times of skew.
  The case fixes what the RTL does at 68 bits. Whether a two-cycle lock should end an
  armed query with RX_LINK_LOST, rather than leave it to the rx link wait for a link
  that never comes up, is not decided here.
- From 61 to 67 bits some locks hold with a queue at its depth, and whether a lock is
  dropped depends on the cycle in which the start column arrives. No case runs there.
- That the second query's lock was taken and dropped is not seen at the core's ports.
  It follows from RX_LINK_LOST with no batch at the receiver, since no lock holds at
  68 bits in the sweep.
- The ingress corner sweep steps lane 0 by 5 bits and misses 61 to 69 bits, so its
  record's statement that a queue goes beyond its depth only while hunting does not
  hold there.

## Lock refused in a filling cycle

The deskew no longer plans a lock in a cycle in which a queue at seven entries takes a
symbol (the `filling` term of the lock decision, d756269). That cycle was the two-cycle
lock above, so a locked overflow should now be unreachable, and `tb/deskew/run` was
changed to show it (0c23ef2).

- `prove` asserts that no queue overflows while locked and in sync.
- `reach` covers, from reset, a lock that the `filling` term refuses, a lock decided
  with a queue at seven entries, such a lock held for 15 cycles after a queue reached
  its depth, and a full queue that takes a symbol while locked because the pop of the
  same cycle makes room. They show that the lane timing of the proof still reaches the
  deepest lock and the cycle beside an overflow.
- The sweep fails on any lock dropped by an overflow and on any lock taken at 68 bits,
  which `lane_slip_overflow` now relies on. A lock lost for another reason is counted
  apart from a held one.

`BUILD=build tb/deskew/run` at e63cc93 passes. The covers are reached at steps 21
(refused), 21 (seven entries), 23 (full queue takes a symbol) and 37 (held), `reach`
in 11 s, and `prove` passes in 224 s (527 s in an earlier run of the same harness
beside other jobs). `tb/deskew/run filling_removed` runs every check on a copy of the
deskew without the term, and each one fails:

```
Assert failed in deskew_lock: no_locked_overflow
FAIL deskew_lock prove, 10 s, as the plant must
Unreached cover statement at deskew_lock: lock_refused_filling
ERROR lane 0 late by 61 bits: 12 locks dropped by a queue overflow
ERROR lane 0 late by 68 bits: 22 of 80 runs locked, the case needs none
PASS every check caught plant filling_removed
```

The counterexample of `prove` on the copy is 25 steps long, as before. The copy's sweep
gives the figures of the first table at every row that table has, so the "before"
column below is taken from it. Runs out of 80:

| Lane 0 late by | Before: never locked, dropped by an overflow, held | After: never locked, dropped by an overflow, held |
|---|---|---|
| 0 to 58 bits | 0, 0, 80 | 0, 0, 80 |
| 59 bits | 0, 0, 80 | 10, 0, 70 |
| 60 bits | 0, 0, 80 | 22, 0, 58 |
| 61 bits | 0, 12, 68 | 34, 0, 46 |
| 63 bits | 10, 22, 48 | 54, 0, 26 |
| 65 bits | 26, 22, 32 | 70, 0, 10 |
| 66 bits | 36, 22, 22 | 80, 0, 0 |
| 67 bits | 46, 22, 12 | 80, 0, 0 |
| 68 bits | 58, 22, 0 | 80, 0, 0 |
| 69 bits | 70, 10, 0 | 80, 0, 0 |
| 70 to 80 bits | 80, 0, 0 | 80, 0, 0 |

No slipped column left the deskew, and no lock was lost for another reason. The term
costs locks as well. Every phase locks up to 58 bits where it did up to 60, and the
largest skew at which any phase locks falls from 67 to 65 bits. Within the specified
40 bits nothing changed. In the link a refused start column costs its batch, which the
far end sends again after the next batch's gap NAK (`runs/ingress_corners.md`, seed 8).

With no lock at 68 bits the second query of `lane_slip_overflow` now ends with
RX_LINK_WAIT after `LINK_WAIT` cycles, and the model, its tests and the case were
changed to that. The planted fault of the case was a lock kept on an overflow, which
no longer reaches its path. `tb/run_plants` now plants the lock without the `filling`
term in a copy of the core instead (e63cc93), so the two-cycle lock returns and the
query ends with RX_LINK_LOST:

```
caught planted deskew_lock_while_filling fault: FAIL query 1 end-of-query status 2, expected 12
PASS every planted fault caught on lane_slip_overflow
```

`tb/run_plants lane_slip_overflow` at e63cc93 took 14 minutes, and its clean run of the
case passed with 1,161 checks and 0 failed. On the copy the case
fails three checks (end-of-query status, `STATUS` last code 2 and `STICKY_STATUS`
without bit 12) and passes the other 1,157, so no slipped column reached the receiver.
The six testbench plants of the default list are caught as before.

## Not covered after the change

- The proof still covers two lanes. The same harness with `-G LANES=8` and `-G LANES=4`
  on `read_slang`, run by hand with `timeout`, was stopped undecided after 2,400 s (PDR
  at frame 19) and 1,800 s (frame 38), so neither is a result. These two runs are not
  part of `tb/deskew/run`.
- The proof's lanes deliver one symbol every 10 bits while in sync. A lane that keeps
  its sync and still shifts its symbol timing is outside it.
- That the old plant is no longer caught follows from the proof and the sweep. It was
  not run again.
- The Specification gives the deskew's behaviour only up to 4 symbol times of skew.
  Whether the locks lost at 59 to 65 bits matter is not decided here.
