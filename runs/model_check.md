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

## Egress direction of the link (link_egress)

The egress model was added with `model/murphi/run.sh build/murphi` on the same tools
(rumur v2025.02.02, 3 verifier threads). It has our sender with a replay buffer of two
batches, the far-end receiver, queries of four record batches, an empty query, and in
the first query up to two of a host abort, a tx reset, a reset of our board and a reset
of the traffic board.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| link_egress (4 batches a query, window 2, 2-bit seq and epoch, 3 queries, 3 in flight each way, 2 faults) | 9,498,776 | 57,290,366 | 104 s | no error, liveness proved |
| egress_epoch_reset (epoch counter cleared by the tx reset) | 6,170 | 23,506 | 0 s | fails: sender freed a batch that was not committed |
| egress_epoch_reuse (epoch counter not taken from the far end after the board reset) | 1,905 | 6,909 | 0 s | fails: same message |
| egress_far_end_forgets (far end drops its epoch on a sync loss) | 1,220 | 3,687 | 0 s | fails: record batch delivered twice or out of order |
| egress_lost_outstanding (lost return pair aborts only with a batch held) | 9,499,548 | 57,295,330 | 89 s | fails: liveness of the last query violated |

The fault runs stop at their first error, and their state counts vary from run to run
with the thread schedule. Smaller sizes were run first, before the traffic-board reset was added: 2 batches a
query, 2 in flight and one fault passed in 1 s (154,520 states), 2 faults with 3 in
flight in 21 s (2,300,096 states), and 4 batches in 78 s (6,246,604 states). The
committed size wraps the sequence numbers once per query.

### Stale reply after the board reset

The first run followed the specification as then written: the far end drops its epoch
when its lanes lose sync, and the board reset clears our epoch counter. It failed after
2,121 states. The far end committed batch 0 of query 1 in epoch 1, and its ACK(0) was
still waiting for a message slot when our board was reset. The next query opened epoch
1 again, and the old ACK freed its first batch before the far end had it:

```
Assertion failed: link_egress.m:255.7-97: sender freed a batch that was not committed
```

A board reset long enough for the far end to send its last replies into our reset
return pair closes this case, and the model then passed.

### Double delivery after a far-end sync loss

We then let the far end lose sync on line errors alone, as the testbench receiver
does. The run failed after 134 states. The far end committed batch 0, whose ACK was
lost, then lost sync and dropped its epoch. The replay of batch 0 carried RESTART, so
the far end took it as a new epoch and committed it a second time:

```
Assertion failed: e_sync.m:154.5-98: record batch delivered twice or out of order
```

The far end therefore keeps its epoch and expected sequence number through a sync loss.
That brings back the reuse of its epoch after our board reset, now with no timing to
rule it out, so the sender takes its epoch counter from the first return message after
the board reset and opens the next epoch. The model passes with both rules and no
assumption on the length of the board reset, and each rule, taken away alone, is one of
the planted faults above.

### Epoch counter cleared by the tx reset

With the counter cleared by a tx reset, the abort frame after the reset reopens the
aborted query's epoch. The far end keeps its epoch when the reset is shorter than its
sync loss, and its ACK(0) for the aborted query's first batch frees the frame. The
counter is therefore cleared only by the board reset.

### Traffic-board reset between two batches

A reset of the far end loses its epoch. Our return pair drops out of sync, and the
egress link raised TX_LINK_LOST only while a batch was outstanding. With the reset
between two batches, after batch 0 was acknowledged, the query went on, and the far
end dropped every later batch because none carries RESTART. The sender replayed them
after each timeout, and the last query never started:

```
liveness property "the last query completes at both ends" violated
```

Fix: the lost return pair aborts the query while its epoch is open. The abort frame
opens a new epoch with RESTART, which the far end takes. The frame may then report
records that the far end lost in its reset, so that check is left out for a query in
which the far end was reset.

### NAK of the batch after the last one sent

A variant that treats this NAK as an error fails after 132 states at the small size: the
end-of-query frame is sent, replayed after a timeout, the first copy is committed and
the replay is corrupted, so the far end sends NAK(1) with only batch 0 sent. The sender
must ignore it, as specified, and not abort with TX_PROTOCOL. The variant is not kept
in `run.sh`.

### Not checked

- At this run the RTL and the testbench follow none of the four rules: the transmit
  epoch register is reset by the tx reset, the sender does not take its epoch from the
  far end after the board reset, TX_LINK_LOST needs a batch outstanding, and the
  testbench far end drops its epoch on a sync loss. No case covers the counterexamples
  yet, and the event list has no far-end sync loss, board reset or traffic-board reset.
- The engine-to-tx crossing and XOFF are not modelled, and an abort gives up its frame
  only while the tx domain is in reset, not after 1.31 ms of any lost return pair.
- Batches and messages carry the same 2-bit epoch. The real messages carry the low
  three bits of an 8-bit epoch, so a message eight epochs old would match; no message
  lives that long, and this is argued, not checked.

## Planted variants on one thread

Release run R5 at d5213bc failed its `make model` stage on an unchanged model: the
variant `link_epoch_reset` stopped on the assertion "query identifier differs inside the
armed epoch" (126 states) instead of "batch of a stale epoch committed". Both are
counterexamples of the planted fault, a receive-domain reset that clears the epoch
counter, and with three threads the one reported first depends on their timing, which
a loaded machine changed. `run.sh` now runs every planted variant on one thread, so its
search order and its first counterexample are fixed, and the models that must pass keep
`MURPHI_THREADS` (3). Rerun on the loaded machine beside the release run, every model
passes and every variant fails with its own message, in 9 min 6 s:

```
PASS: link_epoch_reset fails as it must (batch of a stale epoch committed), 260 states, 558 rules, 0 s
PASS: egress_lost_outstanding fails as it must (the last query completes at both ends), 9499548 states, 57295330 rules, 141 s
```

`egress_lost_outstanding` explores the whole egress model on one thread, 141 s against
the 300 s limit of a run.
