# Link mends: line errors, resends, aborts on the lanes and three small faults

Eight faults of the links and of query control were mended in 39e62f9, d756269 and
e56207e. Each has a case or a check that failed on be42270 and passes on the mends. The
cases were written from the Specification and the Interface note apart from the RTL
change, and the RTL change was written apart from them.

| Fault | Mend | Case or check | be42270 | After |
|---|---|---|---|---|
| One line error leaves the 8b/10b decoder with the wrong running disparity through D.x.3 and D.7.y, and the lane drops sync | the balanced sub-blocks 000111, 0011 set the disparity positive and 111000, 1100 negative (`line_decoder_8b10b.sv`) | `line_error_d22_3_disparity` (three errors), `line_error_d19_3_disparity`; every single-bit error of 480 in `tb_line_code.sv` | status 2; up to 22 symbols flagged after one error | exact, RX_CRC_ERRORS 3 and 1; at most 2 flagged |
| A line error in the trailer's count or reserved bytes ends the query with RX_PROTOCOL | answered like a failed CRC (`ingress_receiver.sv`) | `line_error_trailer_reserved`, `line_error_trailer_count` | status 8 | exact, RX_CRC_ERRORS 1 |
| A line error that makes K29.7 or K27.7 on one lane drops the deskew lock | a delimiter on four lanes or fewer is a column other than data (`ingress_deskew.sv`) | `line_error_k29_7_payload`, `line_error_k27_7_payload` | status 2 | exact, RX_CRC_ERRORS 1 |
| A line error that takes the delimiter off one lane of a start or end column drops the lock | the lock drops only on two partial delimiter columns in a row (e56207e) | `line_error_start_column`, `line_error_end_column` | status 2 | exact |
| An acknowledge during a resend frees the slot the framer reads, and the next batch overwrites it | the slot of the batch being framed is handed back after its trailer (`egress_transmit.sv`) | far-end check that every sending equals the first; `egress_resend_ack_overlap` | payload byte 976 of batch 0x20's third sending 0x68, first 0x07 | 23 acknowledges during a third or later sending, every sending equal |
| An abort cuts the egress batch on the lanes with idles | the flush waits for the framer to finish the batch; only an engine reset cuts it (`egress_link.sv`, new crossing `engine_up_to_tx`) | far-end cut check; `egress_abort_host`, `egress_abort_return_lost`, `egress_abort_rx_reset`, `egress_abort_sram_reset`, and `egress_cut_engine_reset`, `egress_cut_tx_reset` for the resets that must still cut | cut at column 17, 33, 12 and 12 | every batch finished |
| A refused `CONTROL` = 0x3 still aborts the query | no ARM or ABORT from a refused write (`query_control.sv`) | `host_arm_abort_while_active` | status 1, CAUSE 0x2 | exact, no cause |
| Three level synchronizers fed from state decodes and one from a multiplexer | registered in the source domain (`ingress_link.sv`, `register_bridge.sv`, `egress_return.sv`) | `flow/check_cdc_sources` in `make checks` | 4 of 165 bits fail | 166 bits of 39 instances pass |
| `XOFF_FREE` defaults to 320 in the ingress units | 384 | XOFF threshold check in the ingress unit testbench | XOFF = 0 with 383 entries free | pass |

The checks and their plants are in `runs/control_crossing_xoff.md` and the Verification
note.

## Deskew race found on the way

The arm request now leaves the engine a cycle later, behind the registered disarm, and
that moved the phase of the ingress unit testbench's deskew corner. At 65 bits of skew
its seed 1 then failed with `deskew: 65 bits of skew gave a slipped column`, which the
testbench of be42270 also gives at seed 8. Traced in a copy with the queue counts
printed:

```
2086516000 decide, counts 7 1 1 1 1 1 1 1, push 00000001, full 00000000
2086523000 lock planned, counts 8 1 1 1 1 1 1 1, full 00000001
2086536000 overflow while locked
```

The lock was decided in the cycle in which lane 0's queue took its eighth symbol. The
full flag is registered, so the hunt would have cleared a cycle after the lock, and the
first pop of the lock came too late for the next symbol. d756269 plans no lock in a
cycle that fills a queue. Hunting then clears on the full queue as before, and the
largest skew the corner passes is 60 bits (65 before, by the lock that overflowed).

With that lock gone, `lane_slip_overflow` (lane 0 68 bits late) no longer gets the
two-cycle lock that ended its second query with RX_LINK_LOST. The deskew never locks,
and the query ends with RX_LINK_WAIT after `LINK_WAIT` cycles, still with no batch
committed, failed or answered with a NAK. The case, the model and its test say so now.

The one-column delimiter rule of the first mend kept `line_error_start_column` and
`line_error_end_column` failing: seven of eight lanes with the delimiter drop the lock,
as a slipped lane would. A slipped lane misses every delimiter after it, so e56207e
drops the lock only on the second partial delimiter column in a row, and both cases
pass. `lane_slip_overflow`, `lane_skew_training` and `link_wait_rx_skew` pass on it.

## CI at d4c133f

`make ci` at d4c133f, the mends with every new case and check, passed every stage:
69 cases with 117,980 checks, the unit testbenches, 437 model tests, the eight fault
rows and the fpga stage. The checks stage was stopped once when its stand-in router
processes were killed with an earlier place-and-route run, and passed when run again
alone. The stages ran beside the start of release
run R9, so their times (sim 706 s, mutations 573 s, unit 509 s, fpga 481 s) are not
comparable with run AG.

## Not covered

- Two line errors within about 64 symbols of one lane can still add 4 to its score and
  drop sync.
- A line error in an idle column between batches is not injected, so the rule that a
  partial delimiter there is ignored is not run.
- The ingress corner's seed 8 fails `deskew: the link did not fall during a payload
  write` at 60 bits, a skew beyond the specified 4 symbol times. Only seed 1 runs in CI.
- The overlap of an acknowledge with a resend is judged at the far end with an
  estimated 1 us lag, not seen at the sender.
