# Murphi model runs

Both protocol models were run with `model/murphi/run.sh build/model/murphi` (rumur
v2025.02.02, `cc -O2 -mcx16 -pthread`, 3 verifier threads, 300 s limit a run). The script
also runs five planted faults, each of which must fail with its own message.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| link_replay (6 batches, window 2, 2-bit seq and epoch, 3 queries, 3 in flight each way) | 1,343,622 | 8,063,190 | 15 s | no error, liveness proved |
| link_epoch_reset (epoch counter cleared by rx reset) | 1,703 | 6,117 | 0 s | fails: batch of a stale epoch committed |
| link_window_3 (window 3 on 2-bit sequence numbers) | 2,103 | 8,042 | 0 s | fails: ACK of a batch never sent |

The partition rows of this table were for the three-way pipeline and are replaced by
section "Two-choice partition pipeline" below. Its sections "Freeze of the forwarding
registers" and the pipeline items of "Not checked" describe that earlier model.

## Two-choice partition pipeline

The model was rewritten for the two-choice pipeline before its RTL: both RAMs, the
stash, the two-entry key-word history of each half and the result register, cycle by
cycle, on 2 x 2 sets of one way with one stash entry. Runs of `model/murphi/run.sh`
with 3 verifier threads:

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| partition_pipeline (4 keys, threshold 2 or 4, 4 rows, values 0) | 3,571,376 | 7,353,958 | 187 s | no error, liveness proved, every cover reached |
| partition_pipeline_sums (3 keys, 3 rows, values 0 and 1) | 2,044,966 | 3,888,368 | 79 s | no error, liveness proved |
| pipeline_corrected_write_back (write back the corrected RAM word when the history supplied the word) | 59,682 | 91,884 | 1 s | fails: outcome differs from the reference |
| pipeline_history_depth_1 (one history entry a half) | 12,163 | 19,029 | 0 s | fails: outcome differs from the reference |
| pipeline_history_at_write (history loaded at the RAM write) | 1,115 | 1,990 | 0 s | fails: outcome differs from the reference |
| pipeline_no_payload_bypass (no result-register forwarding) | 9,187 | 14,474 | 0 s | fails: row used a payload before its insert was written |

The first version had five rows and sums at four rows with three keys. The main run
needed four keys to reach a set-full refusal, and at five rows it was still proving
liveness at the 300 s limit (13.8 M states). We cut it to four rows, where a set-full
refusal is still reachable (four new keys in one pair of sets), and the sums run to
three rows after it ran past 300 s at four.

With one history entry the model fails on rows A, B, A of new keys two cycles apart,
A and B in different left sets: B's history entry hides A's, whose left word reaches
the RAM one cycle after the third row read it. With the history loaded at the RAM
write it fails on two rows of one new key two cycles apart. In the same runs,
`link_epoch_reset` once failed with "query identifier differs inside the armed epoch"
instead of its expected message, because three threads found a different
counterexample first, and passed on the next full run. That model was not changed
here, so its check of the message is still open to the thread order.

## Epoch counter cleared by a receive-domain reset

The first link run, with the epoch counter reset to 0 by an rx reset, failed after 171
states. Query 1 is armed in epoch 1 and the board adopts it and sends two batches. The rx
domain is reset, the board loses sync only after those batches left it, the receiver
comes out of reset with epoch 0 and the next arm gives epoch 1 again. The stale batch of
query 1 then arrives with the expected epoch and sequence number:

```
Assertion failed: link_replay.m:151.5-85: query identifier differs inside the armed epoch
```

With equal query identifiers the batch would have been committed into the wrong query.
Making the rx reset last until the board has lost sync does not close it, because batches
sent before the board noticed are still on the wire (`batch of a stale epoch committed`
after 124 states). Fix: the epoch counter is reset only by the board reset, not by a
reset of the rx domain alone, so the next arm always gives a new epoch. The model then
passes without any timing assumption on the reset length. Case
`rx_reset_epoch_reuse` covers it.

## Return messages in flight across a board reset

With the fix above, the run failed after 1,572 states. The board was reset while a
RESTART and an ACK of the old epoch were in flight. It adopted the stale RESTART, since
its own epoch was invalid, and then took the stale ACK for a batch it had not sent. The
specification lets the sender ignore an out-of-window ACK, so no data was lost, but the
state did not expect the message. Fix: the board's return-pair receiver is in reset with
the board and drops every message in flight, as a real reset of the traffic board does.
The testbench board model must do the same. The event list has no board reset, so no
case was written.

## Freeze of the forwarding registers

With one set, as first written, the fault that lets the forwarding registers move during
a spill stall was not found (5,863,584 states, no error). The stalled row sits in the
write stage and always carries the newest words of the only set, so the older registers
are never selected. The model was widened to two sets, after which the fault fails in
1 s. At six rows the model needs values of 0 to stay under the time limit with its
liveness proof, so sums are checked by a second run at four rows with values 0 and 1,
where the freeze fault is not reached (four rows pass with the fault). Case
`pipeline_two_set_stall` covers the stall with two sets.

## Not checked

- Five rows with values 0 and 1 explored 6.8 M states with no safety error in 57 s, but
  the liveness proof did not finish in 5 minutes.
- MIN and MAX are not in the pipeline model. They use the same operand path as COUNT and
  SUM.
- The egress direction (sender-started epochs, RESTART batches, end-of-query frame
  replacing the unacknowledged batches on an abort) is not modelled.
- XOFF is not modelled, since it only delays sending.
- Table errors are injected at most once a run, and uncorrectable words are not modelled.
- The corrected write-back fault has no case that provokes it from stimulus alone,
  because the event list has no table error. `same_set_write_back` gives the same-set
  traffic for a testbench that flips a table bit.
