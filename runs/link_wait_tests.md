# Link-wait tests

The model, its tests, the traffic-board and far-end features and the ten top-level
cases of the sixth review were written from the Specification, sections "Aborts",
"Link waits", "Link supervision", "Ingress delay training" and "Exactly-once delivery",
and the Interface note, and run against the RTL of the link waits of f139b8e as it
stands on main at cf37766 with the generated register decode. Eight cases passed there.
Two failed on one departure of the RTL, given below. Commit 2a83501 discards a frame
given up on, and all ten pass since (section "After the fix").

## Finding: a given-up frame is replayed after the query has ended

When an abort ends by the frame rule of step 4 because its frame was sent and never
acknowledged, the egress sender still holds the frame and replays it one replay timeout
later, after the query has ended. A far end that takes batches again then receives an
end-of-query frame with the cause. The Interface note, section "Egress link port", says
that such a query ends without its frame and that its cause is then seen only in
`STATUS` and `STICKY_STATUS`.

```
FAIL query 0: its end-of-query frame (status 13) reached the far end 109.6 us after the query had ended without it
FAIL query 0: its end-of-query frame (status 1) reached the far end 109.6 us after the query had ended without it
FAIL query 1: its end-of-query frame (status 1) reached the far end 109.6 us after the query had ended without it
```

The first line is `link_wait_tx_dead_receiver`, the other two are the host aborts of
`link_wait_tx_host_abort` at `LINK_WAIT` 20,000 and 0. The far end takes batches again
2 us after the end, so a frame already on the wire then is not counted. `egress_flush`
is raised only when an abort begins, and the sweep's `flush` does not reach the egress
link, so the frame stays in the replay buffer. In a first version of the testbench the
far end came back only with the next query, and the stale frame of query 0x71 arrived
103 us after its end, during the ingest of query 0x72, and was taken as that query's
frame (`FAIL egress batch 0000 of query 71 while query 72 is armed`).

## Model

`make model-test PYTHON=/usr/bin/python3`: 408 passed in 106 s. `tests/model/test_link_wait.py`
holds 89 of them: the order of causes when an expiry meets any other cause in one
cycle, a host abort against the tx expiry, a wait of 0, the outcome window of 8 cycles
around the expiry, the abort figures, the stimulus and status lines, and the status and
records of every query of the ten cases. Four planted model faults were added to
`test_bad_model.py`, and each makes the suite fail. Run alone on `test_link_wait.py`:

| Planted fault | Tests failed |
|---|---|
| `link_wait_cause_order`, the waits recorded ahead of every other cause | 23 |
| `host_abort_lost_to_tx_wait`, a host abort during a tx wait reported as TX_LINK_WAIT | 4 |
| `rx_wait_abort_commits`, an rx-wait abort reporting the first batch's rows | 8 |
| `rx_wait_no_allowance`, no synchronizer allowance around the expiry | 2 |

## Top level

`make sim JOBS=3 PYTHON=/usr/bin/python3` after main was merged with its generated
register map: 52 cases, 96,322 checks passed and 3 failed (the finding above), in 165 s
without the testbench build (358 s with it). Every other case passes,
`register_map` with 2,402 checks. The new cases, run four side by side before the last
merge, with the same checks after it:

| Case | `LINK_WAIT` | Checks | Wall time | What was seen |
|---|---|---|---|---|
| `link_wait_rx_skew` | 100,000 | 665 | 29.4 s | RX_LINK_WAIT 100,001 cycles after the ARM, rx link never up |
| `link_wait_rx_silent` | 100,000, 10,000 | 809 | 30.5 s | 100,001 and 10,001 cycles after the ARM |
| `link_wait_failed_lane` | 10,000 | 968 | 9.5 s | lane 3 failed (code 64), RX_LINK_WAIT at 10,001 |
| `link_wait_clock_stop_training` | 100,000 | 1,004 | 7.3 s | RX_CLOCK_LOST 2,047 cycles after the ARM, frame 2.5 us after the stop |
| `link_wait_rx_late` | 10,000 | 545 | 5.3 s | rx link up 9,027 cycles after the ARM, 27 after the board started |
| `link_wait_rx_edge` | 10,000 | 1,076 | 6.8 s | rx link up 9,993 cycles after the ARM, exact |
| `link_wait_tx_dead_receiver` | 10,000 | 830, 1 failed | 28.7 s | TX_LINK_WAIT 10,001 cycles after the first batch's start column at the far end, end 65,567 cycles after the abort |
| `link_wait_tx_xoff` | 10,000 | 998 | 8.8 s | XOFF held 15,000 cycles, no batch taken during it, exact |
| `link_wait_tx_host_abort` | 20,000, 0 | 982, 2 failed | 47.6 s | HOST_ABORT kept, both aborts end 65,567 cycles after they began |
| `link_wait_off_late_board` | 0 | 1,051 | 35.1 s | rx link up 120,027 cycles after the ARM, exact |

The windows checked are `LINK_WAIT` - 1 to `LINK_WAIT` + 8 cycles from the ARM for the rx
wait, `LINK_WAIT` - 16 to `LINK_WAIT` + 24 cycles from the first batch's start column at the
far end for the tx wait (16 cycles for the lanes and the far end's framer), and 65,536 to
66,536 cycles from the abort to the end for the frame rule (1,000 cycles for the abort's
flush, a batch on the wire and the frame). The tx wait starts with the first send of a
batch, as the Specification now says, 217 cycles before the far end has the whole batch.

The edge case's link comes up 7 cycles before the expiry, and the query ended exact. An
earlier draft started its board 10 cycles later, the link came up 10 cycles after the
expiry, and the query aborted with RX_LINK_WAIT and zero figures, which the same checks
passed.

`link_wait_tx_xoff` first ran with `LINK_WAIT` 5,000 and aborted with RX_LINK_WAIT,
because its query was armed during the training after power-up, which keeps a healthy
link down for up to 6,667 cycles. The model now refuses a wait of 1 to 6,875 cycles,
and the case uses 10,000.

## Planted faults

`tb/run_plants` caught every planted fault of the eight passing cases (15 plants, last
run after the final merge):

```
caught planted rx_wait_window fault: FAIL query 0: RX_LINK_WAIT 100001 engine cycles after the ARM, expected 100015 to 100024 for LINK_WAIT 100000
caught planted abort_figures fault: FAIL query 0 abort figures in the frame: rows 0 spilled 0 runs 0 records 0 filtered 0, expected 1 0 0 0 0
caught planted link_wait_register fault: FAIL LINK_WAIT before the ARM (0148) = 000186a0, expected 000186a1
caught planted failed_lane fault: FAIL query 0: RX_TRAINING_STATUS 00f7f701 after the training with lane 3 failing, expected passed 11101111
caught planted training_running fault: FAIL query 0: RX_TRAINING_STATUS 00ff0002 before the clock stop, expected the training running
caught planted late_link_up fault: FAIL query 0: rx link up 9027 cycles after the ARM, not inside LINK_WAIT 10000 by the allowance
caught planted late_link_up fault: FAIL query 0: rx link up 120027 cycles after the ARM, not after the reset wait of 100000
caught planted edge_outcome fault: FAIL query 0 end-of-query status 0, expected 1
caught planted xoff_hold fault: FAIL query 0: 0 batches taken during the XOFF hold, at most -1
```

`tb/run_plants` needs a clean run first, so the plants of the two failing cases were run
on the binary by hand, and each added a failure of its own check to the clean run's:

```
caught planted tx_wait_window fault on link_wait_tx_dead_receiver: FAIL query 0: TX_LINK_WAIT 10001 engine cycles after the first batch's start column at the far end, expected 10048 to 10088
caught planted frame_rule_end fault on link_wait_tx_dead_receiver: FAIL query 0: the abort ended 65567 engine cycles after it began, expected 67536 to 68536 by the frame rule
caught planted abort_figures fault on link_wait_tx_dead_receiver: FAIL ROWS_COMMITTED after the abort (0120) = 00000400, expected 00000401
caught planted cause_kept fault on link_wait_tx_host_abort: FAIL query 0 STICKY_STATUS 00000002: link-wait bits 13:12 00 with status 1
caught planted frame_rule_end fault on link_wait_tx_host_abort: FAIL query 0: the abort ended 65567 engine cycles after it began, expected 67536 to 68536 by the frame rule
```

The `cause_kept` plant first passed: its compare lacked parentheses, so `==` bound
before the planted XOR and the check saw a one-bit value. The `xoff_hold` plant first
allowed 0 batches, which the run also took. Both were fixed and caught.

## Planted-fault table

Row 11 is drawn with `tests/mutations/draw.py --seed S --rtl 1 --constraints 0 --file
rtl/core/query_control.sv` (the `--file` option is new), taking the first seed from 1 up
whose line lies in the link-wait logic. A first draw (seed 14) turned `&&` into `||` in
the access error of `LINK_WAIT`, and was caught by `register_map` in 293 s and again in
326 s after main's link-wait merge. Main's generated register decode then moved that
line, whose text is repeated for other registers, so the row was gone and left the
table. It was drawn again on the merged file, now also keeping only a line whose text is
unique, and seed 22 gave:

```
11,rtl,rtl/core/query_control.sv,328,negate,      if (egress_acknowledge_advanced || !egress_query_sent_waiting), ...
```

The tx wait then counts while no batch waits, so any query that runs `LINK_WAIT` cycles
aborts with TX_LINK_WAIT. Run alone through the mutation stage's functions (lint, then
the CI cases in its order) without the two failing cases, it passed lint and every case
before the link-wait ones and was caught in 342 s:

```
caught: case link_wait_rx_late: FAIL query 0 STICKY_STATUS 00002000: link-wait bits 13:12 10 with status 0
```

While the two cases fail clean, `make mutations` would take their failure for a catch of
any fault that passes the cases before them, so that stage proves nothing for such a row
until the finding is fixed.

## Not checked

- The tx side of the allowance, an acknowledgement within 8 cycles of the expiry, has
  no case.
- The edge case's abort outcome was seen only in the earlier draft, outside the
  8-cycle window.
- The bounds that the model takes for a late board's start (200 cycles) and a clock
  loss (100) are ours, against 27 and 47 measured. The one for a host write (200) was
  not measured.
- Coverage, the ECP5 gate-level netlist and the full pin-level stage were not run with
  the new testbench. After the final merge `hash_mode` was run on the generic gate-level
  netlist (668 passed, 0 failed), since the testbench now observes `rx_link_up` there,
  and at the pins with `tb/fpga/run cases hash_mode` (676 passed, 0 failed).
- No link_wait case was run at the pins or on a netlist.

## After the fix

Commit 2a83501 raises `egress_flush` when an abort or a completed query ends by the
65,536-cycle rule with its frame unacknowledged, and holds it until the sweep's flush
ends, so the replay buffer is cleared and the frame is never sent afterwards. The
Specification's step 4 and the Interface note's egress paragraph say so. On main at
2a83501, with the lane-slip case merged and the board drawing its random choices from
its own generator:

| Run | Result |
|---|---|
| `make sim JOBS=6` | 53 cases, 97,424 checks passed, 0 failed, 5 min 17 s with the build |
| `link_wait_tx_dead_receiver` | 812 checks, the abort ends 65,567 cycles after it began, no frame reaches the far end afterwards |
| `link_wait_tx_host_abort` | 944 checks, HOST_ABORT kept, both aborts end by the frame rule, no frame afterwards |
| `tb/run_plants link_wait_tx_dead_receiver` | clean run passes, tx_wait_window, frame_rule_end and abort_figures caught |
| `tb/run_plants link_wait_tx_host_abort` | clean run passes, cause_kept and frame_rule_end caught |

The two cases count fewer checks than before because the stale frame and its checks
are gone.

