Verification
============

The RTL is checked against a bit-exact Python model (``model/groupby_model.py``) that
was written from the Specification. Every top-level case is a JSON description in
``tests/cases``, which the model expands into the stimulus and the expected records,
egress batch bytes, drained table slots, partition statistics, switch rows and
end-of-query frames. The top-level testbench (``tb/top/tb_groupby_core.sv``) drives
``groupby_core`` with a traffic board, an egress far end, an SRAM model and a host, and
compares everything it sees with those files. Each unit has its own testbench under
``tb/unit``. Planted faults show that the checks fail when they should, and model
checking, equivalence proofs, a gate-level smoke test, a four-state run, line coverage,
a pin-level simulation of the FPGA top and sign-off place and route check what
simulation of the RTL cannot.

The figures below come from release run R12 at b219afa (release 1.4,
``runs/release.md``) unless a paragraph names another run. The run records in ``runs/`` hold the details.

Design under test
-----------------

Every unit of the requirements' table is in the core at full size:

* the ingress link with gearbox, comma alignment, 8b/10b, deskew, framing, CRC-32,
  exactly-once commit with epochs, return pair, 1,024-row batch buffer and a delay
  training of every lane,
* hash and dispatch with two CRC hashes, each finished by a multiplication, on eight
  multipliers,
* four two-choice partitions of 2 x 128 sets of 6 ways and a 4-slot stash, with a
  207-bit SECDED key RAM, a 169-bit SECDED payload RAM and a probe-update pipeline at
  one row every two cycles,
* the run generator at two rows per cycle,
* the SRAM controller with SECDED(72,64) and pair ports,
* the 256-leaf merge at one row per cycle and the combiner with the HAVING filter,
* the egress link with compact delta-coded records, byte-stream batches and an 8-batch
  replay buffer,
* occupancy and hit-rate monitors on the divided, gated monitor clock,
* trace capture of 144 bits by 2,048 samples in 16 block RAMs with eight probe groups,
  match and event triggers, a post-trigger count, ``trigger_out`` and readout through
  the registers,
* query control with the rx and tx link waits, the whole register map, a version
  register and the USB-domain reset alone.

The FPGA top adds LVDS, a DELAYF per ingress lane walked to the core's delay code,
IDDRX2F/ODDRX2F gearing, PLLs, SRAM I/O with a bank register stage and the USB FIFO
bridge with a fixed input delay in front of every input register.

Top-level testbench
-------------------

For every query the testbench checks every record, every egress batch byte, every
drained table slot, the partition statistics and switch rows, the monitor registers and
the end-of-query frame against the model. After an abort it checks that the received
records are a prefix of the exact output, that records sent lies between the bounds
given below and that groups filtered lies within its bounds. The host sequences that it
runs are those of the Programming guide.

In R4 the 41 short cases of that commit pass with 83,564 checks and 0 failed. The count
follows the number of register polls, which moves with timing. The case
``having_host_abort_merge``, added after R4, aborts two filtered spill queries by host
request in the merge, after 4 of 34 and after 18 of 27 record batches. It checks that
the abort found the merge state, that records sent lies between the acknowledged-batch
bounds, that groups filtered lies within its bounds and equals ``GROUPS_FILTERED``, and
that the received records are a prefix of the exact output, which the SRAM abort cases
now check as well. With it the 42 CI cases pass with 87,369 checks in clean-clone CI at
b8c5caa (run AE of ``runs/ci_time.md``).

``lane_slip_overflow`` and the ten link-wait cases joined the CI cases after that run.
At 2a83501 the 53 CI cases pass with 97,424 checks and 0 failed (``make sim JOBS=6``,
``runs/link_wait_tests.md``), and in R8 they pass with the same 97,424 checks.

The eight line-error cases, the seven egress cases and ``host_arm_abort_while_active``
joined the CI cases after R8, which makes 69. At e63cc93 these 16 pass with 20,247
checks and 0 failed (``tb/run_cases 2`` with the 16 names), and ``lane_slip_overflow``
with 1,161. In R12 the 69 cases pass with 118,006 checks.

The egress far end compares every complete sending of a batch, whether committed,
NAKed or dropped as a duplicate, with the first sending of its epoch and sequence
number, and names the first byte that differs. Once it has seen a start column, any
column other than data before the end column and trailer fails the run, and so does a
loss of lane sync inside a batch, except while a ``DOMAIN_RESET`` write of the engine or
tx bit is in force, because only those resets may cut a batch. Two checks show that
these cases reach their point: ``egress_resend_ack_overlap`` must see at least one ACK
reach the sender during a third or later sending, and an ``abort_on_lanes`` event must
find a batch on the lanes with at least 16 columns to go. For a ``line_error`` event
the traffic board inverts the chosen bits of one lane's symbol on the batch's first
sending, and fails the run when the symbol does not decode as the intended kind at the
lane's running disparity or the error never reaches the wire. Line errors count with
CRC errors in the lower bounds of ``RX_CRC_ERRORS`` and ``RX_NAKS``, and one in a start
column counts toward the NAK bound only, since its batch is hidden and answered by the
next batch's gap NAK.

Cases
~~~~~

Together the cases exercise hash mode, spill in every partition, set-full refusals with
the stash, every way of both halves, the partition model's counterexamples, the last row
in the first drained set, last rows that spill, CRC replays, host and SRAM aborts (one
late in the merge), a reset of every domain in mid-traffic followed by a clean query, a
USB-domain reset alone during ingest and during the merge, a cause kept across a USB
reset, a forwarded clock stopped for 200 us, register polls across aborts and an engine
reset, an access in the first cycle after each reset, the HAVING filter on COUNT and SUM
with every operator, boundary constants and sums beyond 32 bits, a query whose groups
are all dropped, a dropped last group behind a batch of exactly 1,024 bytes, settings
changed between queries and cleared by an engine reset, an SRAM abort in a filtered
merge, a usb reset that keeps the settings, a lane that slips beyond the deskew queues
between queries, both link waits with the board and far-end conditions that decide
them, single line errors on the ingress lanes, aborts and resets that meet an egress
batch on the lanes, resends that overlap an ACK and an ARM with ABORT written while a
query runs. Each case file states its purpose in its ``description``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it exercises
   * - ``hash_mode``
     - 300 keys spread over the four partitions at threshold 1,024, nothing spills
   * - ``spill_all_partitions``
     - every partition passes a threshold of 40 and switches to spill
   * - ``set_full_below_threshold``
     - SET_FULL refusals with the stash full, far below the threshold
   * - ``last_row_first_drained_set``
     - the last row inserts into the set that the drain reads first
   * - ``last_rows_spill``
     - the last 24 rows spill behind everything else and land in the last run
   * - ``crc_replay``
     - a CRC failure, a lost batch and a corrupted return message, replayed
   * - ``straddle_switch``
     - a switch row inside a batch, table keys keep every row
   * - ``two_queries``
     - back-to-back queries with other thresholds on swept tables
   * - ``host_abort_then_query``
     - a host abort after batch 2, then a clean query
   * - ``host_arm_abort_while_active``
     - ``CONTROL`` = 0x3 written during ingest, refused with ``response_error`` = 1, and
       the query ends exact with no cause (665 checks)
   * - ``sram_double_abort``, ``sram_double_late_abort``
     - an SRAM double-bit error early in the merge, and late, after acknowledged
       batches, where records sent must count only their records
   * - ``rx_reset_epoch_reuse``
     - an rx reset mid-query and the next query with the same identifier
   * - ``pipeline_two_set_stall``
     - spill stalls while the forwarding registers hold writes of two sets
   * - ``same_set_write_back``
     - back-to-back rows of one set, the stimulus of the partition unit's write-back
       check
   * - ``engine_reset_then_query``, ``sram_reset_then_query``, ``tx_reset_then_query``
     - a reset of that domain mid-query, then a clean query
   * - ``xoff_drift``
     - egress XOFF for part of the time and a forwarded clock off nominal by 150 ppm
   * - ``rx_clock_loss_then_query``
     - the forwarded clock stopped for 200 us with ``rx_pll_locked`` high
   * - ``poll_across_abort``, ``poll_across_engine_reset``
     - ``STATUS`` read back to back through aborts and an engine reset
   * - ``first_access_after_resets``
     - an access in the first cycles after each domain reset ends
   * - ``usb_reset_during_ingest``, ``usb_reset_during_merge``, ``usb_reset_keeps_cause``
     - ``usb_clock`` stopped during ingest, during the merge and after a host abort
   * - ``partition_every_way``, ``partition_stash_set_full``,
       ``partition_stash_same_key``, ``partition_new_key_repeats``
     - generated by ``tests/cases/partition_cases.py``: every way of two key words,
       the stash, stash payload forwarding and the two counterexamples of the
       partition pipeline model
   * - ``hash_stride_first_build_refused``, ``hash_id_type_keys``
     - generated by ``tests/cases/hash_cases.py``: key sets that defeated earlier
       hashes
   * - ``monitor_windows``
     - monitor windows and crossing rows over two queries
   * - ``register_map``, ``lane_skew_training``, ``trace_switch``
     - below
   * - ``having_count_spill``, ``having_sum_signed``, ``having_all_filtered``,
       ``having_between_queries``, ``having_abort_merge``, ``having_usb_reset``,
       ``having_host_abort_merge``
     - the HAVING filter (section "HAVING filter")
   * - ``lane_slip_overflow``
     - lane 0 made 68 bits later between queries, no start column locks, RX_LINK_WAIT
       (section "Lane skew beyond the deskew queues")
   * - ``link_wait_rx_skew``, ``link_wait_rx_silent``, ``link_wait_failed_lane``,
       ``link_wait_clock_stop_training``, ``link_wait_rx_late``, ``link_wait_rx_edge``,
       ``link_wait_tx_dead_receiver``, ``link_wait_tx_xoff``,
       ``link_wait_tx_host_abort``, ``link_wait_off_late_board``
     - the rx and tx link waits (section "Link waits")
   * - ``line_error_d22_3_disparity``, ``line_error_d19_3_disparity``
     - one bit of a lane 5 symbol inverted in runs of D22.3 or D19.3, so the decoder's
       running disparity is wrong for a symbol, the lane stays in sync and the batch is
       NAKed and sent again (773 and 666 checks)
   * - ``line_error_k27_7_payload``, ``line_error_k29_7_payload``
     - K27.7 or K29.7 made on lane 1 in a payload column, the lock is kept and the
       batch is NAKed as malformed (768 and 765 checks)
   * - ``line_error_start_column``, ``line_error_end_column``
     - a start or end column with seven of eight delimiters, taken as a line error
       and not as a slipped lane (660 and 656 checks)
   * - ``line_error_trailer_count``, ``line_error_trailer_reserved``
     - a trailer count or reserved byte changed behind a good CRC, answered like a
       failed CRC (771 and 767 checks)
   * - ``egress_resend_ack_overlap``
     - the far end NAKs the first sending of every record batch, so a third sending
       meets the ACK of the second (5,168 checks)
   * - ``egress_abort_host``, ``egress_abort_return_lost``, ``egress_abort_rx_reset``,
       ``egress_abort_sram_reset``
     - an abort right after the far end sees a start column, which must finish that
       batch before the end-of-query frame (1,430, 1,570, 1,434 and 1,435 checks)
   * - ``egress_cut_engine_reset``, ``egress_cut_tx_reset``
     - an engine or tx reset at the same point, the only resets that may cut the
       batch (1,371 and 1,348 checks)

Three cases need more words:

* ``register_map`` reads and writes every register of the map through the FIFO chip
  model and the USB FIFO bridge: reset values, read-back, the THRESHOLD clamp, errors on
  RO writes, CONTROL reads and unmapped addresses, refusals while active, STICKY_STATUS
  write-1-to-clear, DOMAIN_RESET, a training restart, a trace arm, the four HAVING
  registers with every HAVING_CONTROL code, and ``LINK_WAIT`` (reset 100,000, refused
  while active and read back after). Its register names and reset values come from the
  package that ``registers/generate`` writes, and its command words of a ``QUERY_ID``
  write and read are compared with the C test's.
* ``lane_skew_training`` skews the eight lanes by 20 to 2,260 ps against the forwarded
  clock with a 600 ps unsafe zone around every data edge, so three lanes fail at code 0.
  The training sets every lane within 6 codes of the centre of its safe range, its
  passing points equal the safe sweep points, and queries after a host restart and after
  an rx reset in mid-query pass.
* ``trace_switch`` arms trace capture on a switch row, reads all 2,048 samples back and
  compares each with the testbench's own record of the same signals, the trigger
  position with the switch the testbench saw, and ``trigger_out`` with one cycle.

The long case ``spill_64_runs`` (270,000 spilled rows in 66 runs, ``make sim-long``)
passes with 93,296 checks. The rate cases are in section "Rates", and
``having_abort_sweep``, which only ``make having-abort-sweep`` runs, in section "HAVING
filter".

Running cases
~~~~~~~~~~~~~

One case alone is ``tb/run_case NAME`` (see the script for the seed, initial-value and
return-phase options). With ``+usb_host``, or a ``usb_host`` event in the case, every
register access of the testbench host is sent as command words through the FIFO chip
model (``tb/top/tb_usb_fifo_chip.sv``, with random RXF# and TXE# gaps) and the USB FIFO
bridge of the FPGA top, instead of on the core's register bus. Any case can run on
skewed ingress lanes with ``+lane_skew_ps=S0,...,S7`` and ``+unsafe_ps=W`` (ps), and
``+force_lane_delay=N`` holds every lane's delay line at code N
(``runs/training_trace_cases.md``). ``+check_names`` lists every passing check with its
time, so that two runs of a case can be compared line by line.

The traffic board draws its idle gaps and its samples near a data edge from a generator
of its own, seeded from ``+verilator+seed``. Verilator serves ``$urandom`` to every
process from one stream, from which the behavioural RAMs also draw their start
contents, so a board that drew from it sent other gaps on the gate-level netlist than on
the RTL (``runs/gate_smoke.md``, section "The check missing in run L").

Findings of the top-level runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``first_access_after_resets`` failed on 7 of 12 Verilator seeds, because after a tx
  reset the egress freed count could reach the engine one cycle before the flush and
  count an unwritten replay slot as acknowledged, so the end-of-query frame reported
  records that were never sent. The count now takes two more stages than the flush
  request (Clock and reset plan, section "Crossings", crossing 25), and the case passes
  on seeds 1 to 12 and every CI case on seed 2 (68,290 checks).
* With random initial values every CI case passes on Verilator seeds 1 to 4 (73,065 to
  73,068 checks, commit after a78a8ae). Seeds 2 and 3 used to stop every case at 5 ns,
  because the self-checks of ``ingress_deskew`` and ``ingress_training`` judged state
  that no reset had reached. On seed 3 ``register_map`` read one monitor window after
  reset, because a reset synchronizer that started low gave no reset edge, and Verilator
  applies an asynchronous reset only at an edge, so the monitor flops, whose clock is
  stopped in reset, kept their start values. The check enables, the reset synchronizers
  and the reset branches now start released in simulation only, so the board reset is an
  edge.
* In USB host mode 26 of the 30 earlier CI cases pass. The other four
  (``first_access_after_resets`` and the three ``usb_reset_*`` cases) miss only checks
  that time the first access after a reset on the core's register bus (within 2 and 8
  ``clk_usb`` cycles), which the bridge's command and response words lengthen to 22 to
  45 cycles. Direct mode therefore stays the default, and only ``register_map`` runs
  through the bridge in CI (``runs/usb_host.md``). The FIFO chip model is written from
  the Specification, section "Host interface", not from a chip's data sheet, and the
  byte order and the data-line timing after OE# are assumed.
* ``link_wait_tx_dead_receiver`` and ``link_wait_tx_host_abort`` found that a frame
  given up on by the 65,536-cycle rule stayed in the replay buffer, and the sender
  replayed it 109.6 us after the query had ended without it. In a first version of the
  testbench that stale frame arrived during the next query and was taken as its frame.
  Query control now flushes the egress from the end of such a query until the sweep's
  flush ends, so the frame is discarded, as the Specification, section "Aborts", now
  says. Both cases pass, with the far end watched for 250 us after the end
  (``runs/link_wait_tests.md``, commit 2a83501).

Records sent after an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After an abort the records-sent figure is bounded from below by the batches whose ACK
was built at least 750 ns before the sender discarded its unacknowledged batches (the
Specification's return path, rounded up), and the planted fault ``records_sent_zero`` is
caught (``runs/testbench_plants.md``). Only ``sram_double_late_abort``,
``having_host_abort_merge`` and the points of ``make having-abort-sweep`` abort after
acknowledged batches, so only there is the bound above zero. In
``sram_double_late_abort`` the two bounds are equal, and in the host aborts of the merge
they differ by one batch, whose ACK may still be on the return pair. The moment of the
discard is read from inside the core.

HAVING filter
-------------

The filter (Specification, section "HAVING filter") compares the COUNT or SUM of each
complete group with a signed 64-bit constant under one of six operators and drops the
groups that fail before the record coder. Its settings are in ``HAVING_CONTROL``,
``HAVING_VALUE_LOW`` and ``HAVING_VALUE_HIGH``, the dropped groups are counted in
``GROUPS_FILTERED``, and the end-of-query frame carries that count and the settings that
the query ran with (added in register map revision 4).

Its plan was reviewed before the RTL. The five findings (an exact signed order at both
ends of the range, the settings echoed in the frame against an engine reset between
their writing and the ARM, an end of records apart from the last record, a spilled key
split over two runs, bounds after an abort) are fixed, and each has its test (Design
review, fifth review). These pass (``runs/having_tests.md``):

* the model, with 160 model tests and six planted model faults,
* a merge unit sweep of 120 queries against the testbench's own reference, with five
  planted RTL faults, among them a compare by the sign of the difference and a dropped
  group held one cycle (``dropped_stall``),
* seven top-level cases,
* the whole design at 50 MHz (R4).

With ``record_ready`` held high every group leaves the combiner in the same cycle with
the filter off, with every group dropped and with every other group dropped, and
``done`` comes in the same cycle or, when the last group is dropped, one cycle earlier.
The filter added 450 LUT4 and 44 carry cells to the synthesized design (R4 against R2).

Three corners that release 1.1 left untested on the RTL are now run, with the RTL
unchanged (``runs/having_gaps.md``):

* COUNT totals of 2^31 to 2^32 - 1. The merge unit testbench builds them from table
  slots near 2^31 and 2^32 - 1 and spilled rows of the same key in other runs, so that
  some totals cross 2^31 only in the combiner. Each of the six operators judges them
  against nine constants (54 queries), with exact records and groups filtered. The
  planted faults ``count_signed`` (COUNT extended by its sign) and ``equal_low_word``
  (equality on bits 31:0 only) are caught.
* Dropped groups under backpressure. The stall check runs with a seeded
  ``record_ready`` pattern. The Specification does not say how a filtered run compares
  with an unfiltered one under the same ``record_ready``, so both readings are checked.
  The filtered run must match, cycle for cycle, a filter-off run whose sink takes each
  record that the filter would drop at once, and no kept record or ``done`` may come
  later than in a plain filter-off run. Every query matched, on seeds 1 to 3, and
  ``dropped_stall`` is caught under both rules. The merge unit testbench now runs 232
  queries and plants eight faults of the filter (``tb/unit/merge/run``).
* Host aborts at every record batch. ``make having-abort-sweep`` (outside CI, a stage
  of ``make release``, about 2 minutes) aborts the filtered spill query of
  ``having_abort_sweep`` after each of 0 to 26 record batches and checks each run as
  ``having_host_abort_merge`` is checked. All 27 points pass. The first run failed
  points 0 and 26 only on the testbench's premise that the abort lands in the merge,
  which does not hold right after the ARM or once the merge has judged its last group,
  so the testbench now waits for the merge before the first point and accepts the
  finish state at the last. The sweep fails on a planted fault that reports one group
  filtered too many, and on a time-out.

Link waits
----------

Each direction has a wait of ``LINK_WAIT`` engine cycles for a link that never comes up
(Specification, section "Link waits"). The model's link events, its tests, the board and
far-end features and the ten cases were written from the Specification and the Interface
note and then run against the RTL (``runs/link_wait_tests.md``). The traffic board can
lag a lane by whole bits, make lanes send constant 0 or random data symbols with no
comma, give a lane an unsafe zone at every delay code, and stay off until a set time
after the ARM. The egress far end can keep its return pair in sync while its receiver
takes no batch, and hold XOFF while it still acknowledges.

For a query with a link event or its own ``LINK_WAIT`` the testbench times the decision
in engine cycles and checks:

* RX_LINK_WAIT within ``LINK_WAIT`` - 1 to ``LINK_WAIT`` + 8 cycles of the ARM, and none
  when the rx link came up more than 8 cycles before the expiry,
* TX_LINK_WAIT within ``LINK_WAIT`` - 16 to ``LINK_WAIT`` + 24 cycles of the first
  batch's start column at the far end, 16 cycles being allowed for the tx lanes and the
  far end's framer,
* the end of an abort by the frame rule 65,536 to 66,536 cycles after the abort, and no
  frame at the far end in the 250 us after the query has ended,
* the abort figures in the frame and the registers, ``STICKY_STATUS`` bits 13:12, and
  ``LINK_WAIT`` read back before the ARM and after the query, and refused while active
  where the rx link never comes up,
* for a link that comes up next to the expiry, whichever outcome the query reports,
  exact or aborted, in full.

All ten cases pass at 2a83501. The decisions below are those of the record's runs:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - ``LINK_WAIT`` of each query
     - What was seen
   * - ``link_wait_rx_skew``
     - 100,000, 100,000
     - lane 5 late by 70 bits, RX_LINK_WAIT 100,001 cycles after the ARM
   * - ``link_wait_rx_silent``
     - 100,000, 10,000, 10,000
     - random data symbols on every lane, then lanes 2 and 5 at constant 0,
       RX_LINK_WAIT 100,001 and 10,001 cycles after the ARM
   * - ``link_wait_failed_lane``
     - 10,000, 10,000
     - lane 3 failed (code 64), RX_LINK_WAIT 10,001 cycles after the ARM, exact after
       a training that the host starts
   * - ``link_wait_clock_stop_training``
     - 100,000, 100,000
     - RX_CLOCK_LOST 2,047 cycles after the ARM, the frame 2.5 us after the stop
   * - ``link_wait_rx_late``
     - 10,000
     - rx link up 9,027 cycles after the ARM, exact
   * - ``link_wait_rx_edge``
     - 10,000, 10,000
     - rx link up 9,993 cycles after the ARM, 7 before the expiry, exact
   * - ``link_wait_tx_dead_receiver``
     - 10,000, 10,000
     - TX_LINK_WAIT 10,001 cycles after the first batch's start column at the far end,
       the abort ended 65,567 cycles after it began, no frame afterwards
   * - ``link_wait_tx_xoff``
     - 10,000
     - XOFF held 15,000 cycles, no batch taken during it, exact
   * - ``link_wait_tx_host_abort``
     - 20,000, 0, 100,000
     - HOST_ABORT kept, both aborts ended 65,567 cycles after they began, no frame
       afterwards
   * - ``link_wait_off_late_board``
     - 0, 100,000
     - rx link up 120,027 cycles after the ARM, exact

The tx wait starts with the first send of a batch, 217 cycles before the far end holds
the whole batch, as the Specification now says. ``link_wait_tx_xoff`` first ran with a
wait of 5,000 and aborted with RX_LINK_WAIT, because a query armed during the training
after power-up keeps a healthy link down for up to 6,667 cycles. The model therefore
refuses a wait of 1 to 6,875 cycles. The findings of the sixth review each have their
case (Design review, sixth review).

Lane skew beyond the deskew queues
----------------------------------

``ingress_deskew`` drops its lock on a lane out of sync, on a queue overflow while
locked, and on two delimiter columns in a row that each carry K27.7 or K29.7 on five or
more of the eight lanes but not on all. A single such column is taken as a line error,
and the framer answers its batch as malformed (``line_error_start_column`` and
``line_error_end_column``). A slipped lane misses every delimiter after it, so the
second of its partial columns drops the lock.

A lane that slips after the lock cannot overflow its queue, because a lane in sync
never realigns, so two queues move apart by at most one symbol. At the lock itself an
overflow was reachable: a lock decided with a queue at seven entries, whose lane
delivered a symbol in the decision cycle, overflowed two cycles later. The deskew now
plans no lock in a cycle in which a queue at seven entries takes a symbol, and the hunt
clears on the full queue instead. A queue at seven entries at the decision needs the
last lane's start column at least 14 cycles (5.6 symbol times) behind the first lane's,
beyond the 4 symbol times that the Specification's queues absorb
(``runs/deskew_overflow.md``).

``tb/deskew/run`` checks the deskew alone, outside CI and ``make release``:

* ``deskew_lock.sby`` drives two lanes with free symbol contents. Task ``prove`` (PDR)
  proves that no queue overflows while locked (224 s at e63cc93). Task ``reach`` shows
  from reset that the proof is not vacuous. It reaches a lock refused by the new term, a
  lock decided with a queue at seven entries, such a lock held for 15 cycles after a
  queue reached its depth, and a full queue that takes a symbol while locked, at steps
  21 to 37 (11 s).
* A sweep runs eight lanes at the board's skews with lane 0 later by 0 to 80 bits, in 80
  phases each. No slipped column leaves the deskew and no lock is dropped. Every phase
  locks and holds up to 58 bits, some phases lock up to 65 bits, and from 66 bits none
  does.

The run fails on a slipped column, on a lock within 40 bits that is not taken and held
in every phase, on a lock dropped by an overflow and on any lock at 68 bits.
``tb/deskew/run filling_removed`` runs the same checks on a copy of the deskew without
the new term. There ``prove`` fails at step 25, the refused lock is not reached, and the
sweep reports locks dropped by an overflow from 61 to 69 bits and 22 locks at 68 bits,
the figures of the deskew before the change.

``lane_slip_overflow`` makes lane 0 68 bits later between its first and second query.
The lane realigns on the idle commas, and every start column of the second query either
fills a queue while the deskew hunts or would fill one in the cycle of its lock, so the
link never comes up. The query ends with RX_LINK_WAIT after ``LINK_WAIT`` cycles with no
batch committed, failed or NAKed. The lag is then taken out and the third query must be
exact. At e63cc93 the case passes with 1,161 checks. On a copy of the core whose deskew
plans a lock in a filling cycle, the two-cycle lock returns, the query ends with
RX_LINK_LOST and the case fails on its end-of-query status. The runs with 1,160 checks
on the RTL and the ECP5 netlist (run O of ``runs/gate_smoke.md``) were made on the
deskew before the change.

Unit testbenches
----------------

Every unit testbench passes and catches its planted faults: the partition's eleven (in
forwarding, set choice, stash, slot numbering and the ready in reset), the merge unit's
eight of the HAVING filter, the ingress link's nineteen, the egress coder's two, trace
capture's eight, the delay training's four, and those of the SRAM, merge, run generator
and monitor testbenches. ``make unit`` runs them four side by side, each with its log in
``build/unit_logs`` and a line in its summary.

* The ingress unit testbench's corner run (``runs/ingress_corners.md``) drops the link
  and the forwarded clock during payload writes, sweeps an arm, an end-of-query disarm,
  an abort and a disarm without flush over every cycle from two before a batch's trailer
  column to two after DECIDE, and fills a deskew queue to its depth. At seed 1, the
  seed of the run script and CI, lane skew up to 60 bits passes, and from 65 bits the
  link stays down with nothing committed. Seeds 1 to 7 pass. Seed 8 is a listed miss:
  its lane-loss step at 60 bits locks only on the second batch, because the deskew
  refuses a lock in a filling cycle, so the target batch is out of sequence, no row of
  it is written, and the check that the link falls with at least 40 uncommitted rows
  fails. The link itself loses no row there (``runs/ingress_corners.md``). The run
  found that a disarm in DECIDE moved the committed pointer while the query state
  skipped the commit, which only the unit's ports show, because the core flushes after
  every disarm. The query state now takes such a disarm a cycle later, so the batch is
  committed and counted. The run catches nineteen planted faults. Five of them show
  the simulation checks of the registered ingress decisions failing, each at its own
  message: the receiver's two-step checks (a sequence compare without its low byte),
  the deskew's column flags (a start flag formed from the finish halves), the reader's
  fetch bound (a pending fetch not taken off) and second head (one short after a pop of
  two), and the training's window end (a cycle early).
* The line code unit testbench inverts every bit of one symbol at six positions of
  D22.3, D19.3, D7.y and mixed D.x.3 and D.7.y streams, at both running disparities (480
  single-bit errors). The decoder may flag at most the corrupted symbol and the next,
  and every later byte and the final running disparity must be right. At e63cc93 at
  most two symbols are flagged after one error (one in the D22.3 and D19.3 streams). On
  the decoder of f1c4805, which did not yet set its running disparity after the
  balanced sub-blocks, the check failed with up to 22 symbols flagged after one error,
  as that commit records. It was not run again here.
* The ingress unit testbench instantiates ``ingress_link`` at its default parameters and
  checks the XOFF level of every message against the free count of the cycle before,
  whenever nothing else holds XOFF. XOFF must be set below 384 free entries and clear
  from 384 up, and query B must check both 383 and 384. At be42270 the unit defaulted
  to 320, and the check failed from 383 entries free (``runs/control_crossing_xoff.md``).
* Independent unit testbenches of hash dispatch and the run generator's intake, written
  from the Specification at their ports, check every row's partition and sets against
  the specified hashes, order under stalls, two rows a cycle and that nothing is taken
  in reset, flush or query start. They catch a planted linear h1, a stale known-miss
  entry and a swapped intake order (``runs/unit_hash_intake.md``). They found that
  ``hash_dispatch`` held ``in_ready`` high in reset and in the ``query_start`` and flush
  cycles, and that the run generator's intake took a transfer in the flush cycle. Both
  units now hold ready low then, and both testbenches failed on the old RTL
  (``runs/unit_hash_intake.md``, ``runs/clearing_ready.md``). The ready fix was placed
  only in its first form and on seed 3 (every clock met, engine 57.47 MHz).
* ``partition`` held ``in_ready`` high in its own reset. It now holds it low there and
  in the first cycle after, and its unit testbench checks both cycles and catches the
  planted fault ``ready_in_reset``.
* The hash unit testbench lists the key layout (a << 7) | b with an 11-bit a and a 1-bit
  b as a known miss of the specified h2: it prints KNOWN MISS there, and fails on a miss
  of any other layout or when the listed one meets the bar
  (``runs/unit_hash_intake.md``). Its row-limit run (2^32 - 1 rows, about 40 minutes) is
  not part of ``make unit``.
* In the unit testbenches the SRAM controller issues a beat on every SRAM cycle of a
  write or read stream (1.000), the merge emits 0.996 rows a cycle behind the real
  controller, and the run generator takes and writes 2.000 rows a cycle
  (``runs/sram_ooc.md``, ``runs/sort_ooc.md``).
* The merge tree keeps the read pointers of the parent being read in flops, and the
  fetch keeps its freed-block queue head, count flags and ``freed_room`` in flops, for
  timing (section "Sign-off place and route"). Simulation checks in the merge unit
  compare the pointer flops with the pointer file on every consume and the queue head
  and flags with the queue, and each stopped the merge unit testbench on a planted
  fault (``runs/merge_ooc.md``).

Four unit testbenches were not written independently of their units: those of the run
generator (changed together with the two-rows-a-cycle sorter), the egress record coder
(its encoder and decoder checks come from the same reading of the record format), trace
capture and the delay training. The worked examples of the Interface note and the
top-level cases, which were written separately, are their cross-check.

Model
-----

The model tests pass (309 in R4, 315 at b8c5caa, 420 at d5213bc and in R8 with
``make model-test``) and catch their planted model faults. Of them, 89 check the link
waits: the order of causes when an expiry meets another cause in one cycle, a host abort
against the tx expiry, a wait of 0, the outcome window of 8 cycles around the expiry,
the abort figures and every query of the ten link-wait cases. Four planted model faults
of the link waits each fail the suite (``runs/link_wait_tests.md``). Five tests cover
the ``lane_slip`` event (7 passed at e63cc93), one of them that the event is refused
with a ``LINK_WAIT`` of 0, under which its query would wait for a host abort. Others
cover the weighted and Zipf row orders of the skewed-key rate runs over 2,000,000 rows.
The refusal study (``make refusal-study``, ``runs/refusal_study.md``) found no refusal
below the threshold in 10,000 random and 10,000 consecutive key sets with the stash of
four.

The Murphi models pass (``make model``, about 8 minutes in R4, 1,132 s in R8 on slower
cores). They have not changed since the commit that ``runs/model_check.md`` names;
since 28aaa54 each planted variant runs on one thread, so that the counterexample
reported first does not depend on thread timing, which failed release run R5. They model the ingress and egress
directions of the link protocol and the two-choice partition pipeline, their ten planted
faults fail, and their counterexamples are top-level cases.

Planted faults
--------------

``tb/run_plants`` shows that each scoreboard check of the top-level testbench fails on a
planted fault (``runs/testbench_plants.md``): the record, status, partition, slot, batch
and records-sent checks, and the training and trace checks, rerun on the core of
145ff09, and the four checks of the HAVING filter. The link-wait checks have eleven
planted faults of their own over the ten cases (the rx and tx windows, the end by the
frame rule, the abort figures, ``LINK_WAIT`` read back, the failed lane, the running
training, a late link, the edge outcome, the kept cause and the XOFF hold), and each is
caught (``runs/link_wait_tests.md``). Two of them first passed: the kept-cause compare
lacked parentheses and the XOFF hold allowed no batch, and both were fixed.
``tb/run_plants lane_slip_overflow`` also builds a copy of the core whose deskew plans a
lock in a cycle that fills a queue, and the case catches the RX_LINK_LOST that follows
(``runs/deskew_overflow.md``). The checks of the egress far end have three planted
faults of their own: ``resend_overlap`` ignores every ACK in the count of ACKs that meet
a resend (``egress_resend_ack_overlap``), ``lanes_abort_margin`` asks the abort to find
more columns to go than any batch has (the ``egress_abort_*`` and ``egress_cut_*``
cases), and ``reset_cut`` hides the engine and tx resets from the far end, so that the
cut batch is not excused (``egress_cut_*``). At e63cc93 ``tb/run_plants`` catches each
of them on ``egress_resend_ack_overlap``, ``egress_abort_host``,
``egress_abort_return_lost``, ``egress_cut_engine_reset`` and ``egress_cut_tx_reset``
(``reset_cut`` with batch 4 cut at column 10 by idles and at column 4 by code errors).
The other two ``egress_abort_*`` cases were not run with their plants.

The fault table of CI (``tests/mutations/table.csv``, ``make mutations``) held seven
planted faults in run AE, five of them in the constraints and flow settings (rows 3, 5,
6, 8 and 9), and every one was caught. A planted fault runs only the checks that can
catch it, fastest first, and stops at the first that fails. A fault in the constraints
or flow settings runs ``make checks``. A fault in the RTL runs lint, then the unit
testbenches whose scripts name its file or its unit's folder, then the CI cases that
share a word with the file or its unit ahead of the rest, two at a time. A fault counts
as caught only when a check fails. A build error, a unit's own planted faults no longer
applying to the changed copy, or a timeout leaves it undecided, and the stage fails. New
rows are drawn by ``tests/mutations/draw.py``, which adds rows and never changes one.
Row 7 moved a multiplier site on a line of ``flow/floorplan.py`` that the
eight-multiplier plan rewrote, so it was removed, and row 9 was drawn with the same
operator. Row 8 changed an option on the ``timeout`` line of ``flow/pnr``, which the
router watch replaced (``runs/pnr_watch.md``), so it was removed, and row 10 was drawn
with the same operator. Row 11 is drawn on ``rtl/core/query_control.sv`` alone
(``draw.py --file``), taking the first seed whose line lies in the link-wait logic. Its
first draw changed the access error of ``LINK_WAIT``, a line that the generated register
decode later moved and whose text it repeats, so that row left the table and row 11
was drawn again with seed 22 on a line whose text is unique. It negates the tx wait's
reset condition, so a query that runs ``LINK_WAIT`` cycles aborts with TX_LINK_WAIT, and
``link_wait_rx_late`` catches it in 342 s (``runs/link_wait_tests.md``). The table now
holds eight rows (1, 3, 4, 5, 6, 9, 10 and 11).

Continuous integration
----------------------

``make ci`` runs its stages side by side (README, section "Build and test").
``tests/run_ci.sh`` sets the jobs of the sim, unit and mutations stages from the number
of cores and stops a stage after 60 minutes. From a clean clone with an empty HOME, CI
took 408 s on the replaced 15-core machine (run AE of ``runs/ci_time.md``, commit
b8c5caa), where the unit stage sets it. On the earlier machine it took 981 s. ``make
ci`` at 90d0053, run in a work tree and not from a clean clone, passed every stage in
422 s with the 53 cases, 420 model tests and the eight rows of the fault table. No run
record holds that run.

The checks stage also regenerates the register map's outputs from
``registers/register_map.toml`` (``registers/generate --check``) and builds the
firmware's C header with ``gcc -std=c99 -Wall -Wextra -Werror -pedantic``. After the
cases, ``make command-words`` compares the command words of a ``QUERY_ID`` write and
read that the C test builds from the header with those that ``register_map`` sends
through the FIFO chip model (``runs/register_map.md``).

CI does not place or route the design. Its fpga stage (``make pack-check``) runs the
synthesis of the whole FPGA design, nextpnr's packer with the pin constraints
(``--pack-only``), the floorplan hook on the packed netlist, and a pack that requires
every USB input's delay and input register in its I/O cell (``flow/check_usb_inputs``).
The stage fails when a port has no LOCATE, when its pin is not in the package, when
nextpnr warns about a constraint (a clock on a missing net, an unknown IOBUF attribute),
or when a unit's block RAM or multiplier count no longer matches the floorplan.
nextpnr's packer does not compare I/O standards with bank supplies, check LVDS pairs or
find a pin used twice, and ``flow/check_banks`` does that in the checks stage.

Since nothing is placed in CI, the checks stage compares every constraint and flow
setting with the document that it comes from:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Artefact
     - Source
   * - ``flow/check_lpf_source``
     - ``constraints/groupby_fpga_top.lpf``
     - what ``flow/make_lpf`` writes from the Trellis database
   * - ``flow/check_clocks``
     - every FREQUENCY of the LPF
     - the clock table and the frequency constraints of the Clock and reset plan
   * - ``flow/check_pins``
     - every LOCATE and I/O standard of the LPF, every port of the top
     - the Interfaces table of the Pin and bank plan
   * - ``flow/check_banks``
     - every pin's standard
     - the bank supplies of the Pin and bank plan and the package database
   * - ``flow/check_floorplan``
     - every plan constant of ``flow/floorplan.py``
     - its table in the Floorplan
   * - ``flow/check_pnr_settings``
     - the nextpnr command of ``flow/check_pack``, ``flow/check_floorplan_fit``,
       ``flow/check_usb_inputs`` and ``flow/pnr``
     - the place-and-route settings table of the Floorplan, the seed in the Makefile
   * - ``registers/generate --check``
     - the RTL's address package, the C header, the model's constants and the register
       tables of the Interface note
     - ``registers/register_map.toml``, and the status codes and HAVING operators of
       ``groupby_pkg``
   * - ``flow/check_pnr_watch``
     - the router watch of ``flow/pnr``
     - three stand-in routers: one that stalls, one that never leaves placement, one
       that converges
   * - ``flow/check_cdc_sources``
     - every ``cdc_sync`` of ``groupby_core``, kept as a cell
     - each ``data_in`` bit traced to a flop, a constant or inverters after a flop

Each of them was seen to fail on a planted fault of its kind: ``clk_sram`` constrained
to 15 MHz, a LOCATE moved to a free pin of the same bank, a removed termination, a block
RAM span and a multiplier site moved in the floorplan, an extra multiplier site, another
placer, ``--timing-allow-fail``, another seed and a missing ``--pack-only``. Lint is
clean, no ECP5 primitive is named under the core, every port has a pin and an I/O
standard that matches its bank, and all nine clocks have their frequency constraints.
The register map check was seen to fail on an edited generated address, overlapping
fields, an address collision, an unknown key, an unparsed line, status codes of
``groupby_pkg`` that differ from the table, an unmapped testbench address that is a
register and a C header with the write bit moved (``runs/register_map.md``), and the
router watch's check on a copy of ``flow/pnr`` without its stall test
(``runs/pnr_watch.md``). ``flow/check_cdc_sources`` was seen to fail on the RTL of
be42270, where it named the four synchronizer inputs that query control and the egress
return pair drove from decodes, on a copy of the RTL with a syntax error and on a copy
without any ``cdc_sync`` (``runs/control_crossing_xoff.md``).

Release runs
------------

``make release`` (``flow/release``) runs every result from committed files, one line per
target: CI, the Murphi models, the refusal study, the long case, the HAVING abort
sweep, the rate runs, coverage, the four-state run, the gate-level smoke test, the
equivalence checks, the pin-level simulation and the merge unit out of context, with
sign-off on four seeds beside them and the committed seed's bitstream. R4 passed every
target from a clean clone with an empty build folder. The HAVING abort sweep and the
merge unit run joined ``make release`` after R4, R8 (release 1.2) passed every
target with them, and so did R9 and R10 (release 1.3) after the link mends and R12
(release 1.4) after the ingress word clock changes. R7 failed the pin-level simulation
on a simulation check that judged the merge fetch before its first reset, and R11 on
the checks of the new registered ingress decisions, which judged the batch reader
before its first reset (``runs/release.md``). Since 3e98a52
``flow/release`` runs its targets in two lanes, and since bd4b7d7 it installs rumur, gcc, pytest and NumPy
when they are missing and stops at once when it cannot.

Coverage and four-state run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CI cases cover 98.3% of the procedural lines of ``rtl/core`` (3,942 of 4,011, ``make
coverage``, R12; 98.2% in R10) against the 90% bar. Line coverage is measured on procedural code only,
since Verilator puts no line point on most continuous assignments
(``runs/coverage.md``). The four-state run (``make four-state``, R4) checks every
control output of ``groupby_core`` for x or z, and the data outputs while they are
qualified. It finds no unknown control output, ``rx_lane_delay`` included, in 7,000 idle
cycles after the board reset, which hold a whole delay training. Icarus cannot parse the
core, so the four-state run simulates its Yosys elaboration, and only an idle core after
one board reset.

Gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~

The top-level testbench's smoke test (``make gate-smoke``, about 21 minutes) passes on
the ``synth_ecp5`` netlist of ``groupby_core`` (86,387 cells, trace capture in):
``hash_mode`` and ``spill_all_partitions`` pass with the same 656 and 753 checks as the
RTL, and so does ``trace_switch`` (39,126). ``lane_skew_training`` counted one check
fewer than the RTL there (1,883). Run O traced that difference to the traffic board's
idle gaps, which it drew from Verilator's shared ``$urandom`` stream, from which the
behavioural RAMs draw their start contents and the netlist's RAM models draw nothing, so
the board sent other gaps on the netlist. With the board's own generator
``lane_skew_training`` and ``lane_slip_overflow`` give 1,931 and 1,160 checks on the ECP5
netlist, line for line and at the same times as on the RTL (runs O and P, run P on the
core of 3d4a7df). The installed library
has no MULT18X18D, DP16KD or DCCA model, so these three are our own, each with a unit
test against a plain multiply or array that catches a planted fault. A wrong expected
record and an inverted flop in the netlist are each caught (runs H to M of
``runs/gate_smoke.md``, core of commit 145ff09, run M as one command from an empty build
folder). On the core of commit dbae079 (run N, 21 minutes from an empty build folder)
``hash_mode`` and ``spill_all_partitions`` pass with 657 and 753 checks, the same as the
RTL at that commit. In R2 (ca31c3d) they pass with 654 and 762 checks, and in R4
(e2e439c), R8 (3e98a52), R10 (6af0874) and R12 (b219afa) with 668 and 776, as the RTL does. On R7's core netlist, which
equals R8's but for source locations,
``lane_skew_training`` and ``lane_slip_overflow`` pass with 1,931 and 1,160 checks, the
counts of the RTL in R7's CI (run Q of ``runs/gate_smoke.md``). The other cases and the planted faults were
not rerun there. After the link waits ``hash_mode`` passes on the generic gate netlist
with 668 checks, since the testbench now observes ``rx_link_up`` there
(``runs/link_wait_tests.md``). ``GATE_CASES`` sets the cases, and
``GATE_NETLIST=generic`` takes the generic gate netlist.

The smoke test simulates the ``synth_ecp5`` netlist of the core, not the whole FPGA top
as nextpnr packs it. It has no delays, runs two-state, starts flops at their reset
values, and has run five of the 53 CI cases, each on the core of its own commit. Our
MULT18X18D, DP16KD and DCCA models are
part of what is under test, and the DP16KD model and the RAM wrapper were written from
the same reading of the primitive.

Pin-level simulation
~~~~~~~~~~~~~~~~~~~~

``make fpga-sim`` (outside CI, in ``make release``, about 25 minutes) runs the FPGA top
at its pins on behavioural ECP5 models of our own (``runs/fpga_sim.md``, run G, and
``runs/usb_hold.md``). It passes ``hash_mode``, ``spill_all_partitions`` and
``rx_reset_epoch_reuse`` (R4), and catches planted faults in the gearing bit order, the
start-up order, the SRAM tristate source, SRAM bus contention, a lane's sampling margin,
a late USB read strobe and a USB input delay too short for hold. It shows the top
consistent with those models only, not on a board. The gearing word order, the DELAYF
step and range, the DELAYG tap count and step, the PLL lock time, the IDDRX2F window,
the flops' start states and the SRAM figures are assumed, as listed in the Pin-level
simulation of the FPGA top.

Equivalence
~~~~~~~~~~~

``make equiv`` proves the shared library units equal to the RTL they replaced, at the
commits of ``runs/equivalence.md``: the shared clock-loss detector, SECDED predecode and
registered decoder, with Yosys's induction. The proofs of the clock-loss detector,
SECDED decoder and SRAM testbench harness pair registers by name and treat the RAM and
clock macros as black boxes. They compare two fixed commits, so ``make equiv`` shows
only that those proofs still run, not anything about later changes.

ABC's equivalence check of the mapped netlist (``&verify``, which Yosys 0.69 adds to the
abc9 script) is turned off in both synthesis scripts. It took 870 to 1,280 s of the FPGA
synthesis, and its verdict never stopped the flow, because ``yosys-abc`` exits with 0
when the check fails (``runs/synth_time.md``). No other equivalence check of the mapped
netlist is run.

Rates
~~~~~

The full-length rate runs (``make rate-runs``, ``runs/rate_runs.md``, R4 at e2e439c,
with the filter off and the same figures as R2) meet every bar: hash mode 57.07 M rows/s
without XOFF, all-spill 26.98 M rows/s and mixed 36.22 M rows/s against 25, no spilled
row for 4,096 equal keys over 2,048,000 rows, and a query that fills the spill SRAM
exactly completes while one row more aborts with SPILL_FULL. Every record of every run
was checked against the model. ``runs/rate_runs.md`` now holds the run at 58fdd8c, with
the same figures for these six cases, and R8 gives the same figures for all nine.

Three runs on skewed keys are measured with no bar, and each fails only on a failed
testbench, a missing rate line or a row or record missing against the model.
``tb/rate_probe.sv`` (``PROBE=1``) binds activity counters into the core that only read
it, and ``tb/rate_runs`` names the unit that holds each phase back. At 58fdd8c, with the
same figures as at 5dfe044 and 56bd7ae:

.. list-table::
   :header-rows: 1
   :widths: 20 24 16 14 26

   * - Case
     - Rows
     - Rate
     - XOFF
     - Limited by
   * - ``rate_one_key``
     - 1,000,000 of one key
     - 24.94 M rows/s
     - 34.2 ms
     - partition 1 at 0.500 rows a cycle
   * - ``rate_three_groups``
     - 1,000,000 of three keys, 60, 30 and 10%
     - 41.47 M rows/s
     - 12.8 ms
     - partition 0 at 0.499 rows a cycle
   * - ``rate_zipf``
     - 2,000,000, Zipf, 703,980 spilled
     - 41.12 M rows/s
     - none
     - the ingress link in ingest (33.85 ms), the merge at 0.969 rows a cycle after it
       (14.78 ms)

A partition takes one row every two cycles, so a query whose rows go to one partition
runs at half the engine clock, 25 M rows/s at most.

Sign-off place and route
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off place and route is ``make pnr-seeds`` (seeds 1 to 4 side by side, with a
summary) or ``make pnr`` (the committed seed, with a placement picture). It runs outside
CI, after every change of the netlist that lands and at a release, and fails when a
clock misses its frequency, a crossing its bound or hold its margin. ``flow/pnr`` stops
a run whose router has found no new least count of arcs left for 15 minutes, whose
placement passes 60 minutes, or that reaches the 300-minute backstop, and
``flow/check_pnr_watch`` in ``make checks`` tries that watch on stand-in routers
(``runs/pnr_watch.md``).

The whole design, trace capture, the HAVING filter and the link waits included, places
and routes, and every seed of R12 meets every clock, every crossing bound and hold, also
with the clock skew that ``flow/clock_skew`` adds (0.398 ns of hold margin at least), so
the aim of every clock on all four seeds with the engine at 55 MHz or better is met. On
the committed seed 3 the engine reaches 67.39 MHz against 50, rx word 174.40, tx word
172.68 and SRAM 202.84 against 150, and USB 145.94 against 100 (R12; on the four seeds
rx word 162.26 to 174.73 MHz, against 161.50 to 172.92 in R10). R8 took 71,005 logic
cells (84%), 175 of 208 block RAMs and 8 multipliers, and each seed's router1 took 71 to
80 minutes on cores about 2.2 times slower than R4's, 96 to 107 minutes from nextpnr's
start, beyond the 75-minute limit that R4's flow had. R7, on the same netlist, gave the
same figures. R2 (release 1.0), R3 and R4 (release 1.1) also met every clock on all
four seeds.

After R4 the USB bridge's data and drive were taken off ``usb_txe_n``, whose pad fed all
32 data pads across the top edge and set the ``usb_clock`` limit. ``make pnr SEED=3`` at
f597443 then met every clock, crossing bound and hold, with ``usb_clock`` at 153.42 MHz
against the 133 MHz that keeps a third of margin (``runs/usb_clock.md``). Only seed 3 was
placed, on the netlist before the link waits.

``make merge-ooc`` (outside CI, a stage of ``make release``, about 7 minutes) places the
merge unit alone on seeds 1 to 6 at 66.7 MHz, a third above the engine clock. It fails
on a missed seed, a missing, unreadable or inconsistent report or a failed nextpnr, and
each was seen failing on a planted report. With the tree's parent pointers and the
fetch's queue head and flags in flops every seed meets it, at 67.79 to 76.71 MHz
(``runs/merge_ooc.md``, f6a1e4d). The merge unit testbench printed the same cycle counts
before and after these changes, and the CI cases and both spill rate runs gave the same
figures.

The floorplan (Floorplan note) locks every block RAM and multiplier to a site of its
unit before placement (``flow/floorplan.py``): each partition takes the left half of one
block RAM row, the run generator the right of the two lower rows, and the merge and
egress replay buffer the top right. With it, and with the plan that was tried beside it,
each of the sixteen seeds routed in 37 to 50 minutes of router1.

Open items
----------

These are the limits of what was run or built, each with its record. The README lists
them briefly.

* USB FIFO timing. The budget (External interface timing, section "USB FIFO") now meets
  input hold with 1.135 ns and setup with 2.235 ns, where it missed hold by 0.34 ns,
  because a DELAYG in SCLK_ZEROHOLD sits in front of every input register. nextpnr-ecp5
  0.11.1 gives that mode 59 taps, and the 25 ps tap, the chip's clock-to-output
  (1.0 ns at least) and the clock insertion (2.0 ns) are assumed. Hold is met up to
  3.135 ns of insertion and for any tap from 5.8 to 62.9 ps, and the tap count that the
  vendor's tools would give the mode is not known here. ``make pack-check`` requires
  the 59 taps and the input register in all 34 I/O cells. The pin-level run exercises
  hold and both sides of its limit by lagging ``usb_clock`` (``runs/usb_hold.md``), but
  puts no pad delays on the USB pins and does not simulate setup on the chip's longest
  clock-to-output. The bridge keeps fabric copies of the strobes and of ``drive`` beside
  the pad registers, and only simulation shows that the two stay equal. ``usb_clock``
  meets the 133 MHz that keeps a third of margin only on seed 3 of the netlist before
  the link waits (section "Sign-off place and route").
* Hash h2. The specified h2 loses rank on keys (a << 7) | b with an 11-bit a and a
  1-bit b: the CRC-32C fold has rank 9 on those key bits, and partitions 0 and 2 reach
  only 124 right sets against 125 that random keys reach. The refusal study found no
  refusal for such sets, but their spread is below that of random keys. The hash unit
  testbench lists the layout as a known miss (section "Unit testbenches").
* Clock network skew. The physical skew along each global clock network is not
  bounded: the chip database gives every global pip one default delay, so
  ``flow/clock_skew`` charges only the sink types' differences, and the hold margin
  left (0.398 ns at least on every seed of R4 and R8) is what the network's own differences
  may use.
* Arrival-order queue. Its order is checked by the run generator's unit testbench,
  which catches a planted order fault, but by no top-level case, because the records
  of a group do not depend on the order of its rows.
* Pin-level simulation. It shows the FPGA top consistent with our own ECP5 models
  only, with the assumed figures listed in section "Pin-level simulation".
* Size against the plan's budgets, out of context. A partition takes 5,651 LUT4
  against 4,500 (``runs/partition_ooc.md``), the run generator 9,735 LUT sites against
  5,000 (``runs/sort_ooc.md``), the merge 9,468 placed LUTs against 7,000
  (``runs/sram_ooc.md``), 9,753 with the HAVING filter (``runs/having_rtl.md``) and
  10,277 after the tree and fetch timing changes (``runs/merge_ooc.md``), the
  egress link 4,752 LUT4 against 2,500 and the ingress link 5,751 against 3,500
  (``runs/links_ooc.md``, run 10 of section "Ingress word clock after the link mends"). The monitors, which have no line of their own, take about
  1,775 LUT sites (``runs/monitor.md``). The whole FPGA design synthesizes to 51,983
  LUT4 and 3,297 carry cells (R12), over the 48,500 LUTs that the plan gives it, and
  takes 175 block RAMs against the plan's 156.
* Egress word clock out of context. Against the 200 MHz that keeps a third of margin,
  the egress word clock reaches 161.7 MHz on the worst of six seeds at d4c133f (174.9 at
  be42270 in the same run). The ingress word clock meets 200 MHz on all six seeds of
  ``make ingress-ooc``, 208.99 MHz on the worst (``runs/links_ooc.md``, section "Ingress
  word clock after the link mends").
* Lane skew beyond the deskew queues. Between 59 and 65 bits of lag whether a start
  column locks depends on its phase, because no lock is planned in a cycle that fills a
  queue. The Specification gives the deskew's behaviour only up to 4 symbol times of
  skew, and whether the locks lost there matter is not decided. No top-level case runs
  between 59 and 65 bits. The lock proof holds for two lanes only, because four- and
  eight-lane ``prove`` runs were stopped undecided after 30 and 40 minutes, and
  ``tb/deskew/run`` is run by hand, outside CI and ``make release``
  (``runs/deskew_overflow.md``). The ingress unit testbench's corner run fails at seed
  8 on its lane-loss check, because that step at 60 bits locks only on its second
  batch (``runs/ingress_corners.md``). In the silent-lane corner cases the lane's bad
  symbols reach the receiver before its lock drops, so only the deep-queue case drops
  the link inside a payload (``runs/ingress_corners.md``). The
  far end sees XOFF 134 rx cycles after the free space falls, one more than before the
  receiver pipelining, within the same thresholds.
* Key sets that load one partition. A small key set can put more than 42% of its keys
  in one partition, as random keys do (0.78% of random sets of 64 keys, and 64 ids of
  one type shifted by 12 put 42.2% there), and such a query is held below the link rate
  (``runs/refusal_study.md``). With one key the query runs at the partition's 0.5 rows a
  cycle, 24.94 M rows/s in ``rate_one_key``.
* HAVING corners. A COUNT of 2^31 or more is reached only in the merge unit testbench,
  not at the top level. The host-abort sweep runs seed 1 and return phase 1 only,
  aborts at batch ends rather than at chosen merge cycles, and is not among the CI
  cases. The backpressure check runs one key layout at a fixed SRAM latency
  (``runs/having_gaps.md``).
* Merge unit margin out of context. The worst of six seeds, seed 2, meets 66.7 MHz with
  0.24 ns of slack (67.79 MHz) on a path from the level 2 request through a level 3
  entry file and the level 2 compare. Taking more off it needs another register stage
  in the upper levels, which was not tried. The whole device was neither synthesized
  nor placed with these changes, and an out-of-context run reports no hold
  (``runs/merge_ooc.md``).
* Link waits. No case covers an acknowledgement within 8 cycles of the tx wait's
  expiry, and the aborted outcome of ``link_wait_rx_edge`` was seen only in an earlier
  draft of the case, outside the 8-cycle window. The model's bounds for a late board's
  start (200 cycles) and a clock loss (100) are ours, against 27 and 47 measured, and
  the one for a host write (200) was not measured. Coverage, the ECP5 gate-level
  netlist and the pin-level stage were not run with the link-wait testbench, and no
  link-wait case ran at the pins or on a netlist (``runs/link_wait_tests.md``).
* Shared random stream. The egress far end's XOFF draws, the SRAM model's power-up
  words and the DP16KD model's word read during its own write still come from
  Verilator's shared ``$urandom`` stream, so a change in what else draws from it can
  move them (``runs/gate_smoke.md``).
* Router watch. It has stopped only stand-in routers, not a real nextpnr run, and it
  reads the progress lines of the installed nextpnr-ecp5 (``runs/pnr_watch.md``).
* LUT mapping. The LUT mapper (``abc9``) maps the flattened design against one delay
  target, set by the deepest path of any clock, so logic of the 150 MHz domains may be
  mapped as deep as the engine's. This is not changed in the flow.
* Mapped-netlist equivalence. ABC's check is turned off and no other check of the
  mapped netlist is run (section "Equivalence").
* USB-domain reset. A stop of ``usb_clock`` shorter than 2.56 us causes no reset, a
  cause read just before a USB reset can be reported twice, and a USB reset clears
  ``DOMAIN_RESET`` and so releases any domain the host was holding
  (``runs/usb_reset.md``).
* USB host mode. Four of the 30 earlier cases miss timing checks through the bridge,
  and the FIFO chip model rests on assumptions (section "Findings of the top-level
  runs").
* Egress return path. A lost egress return message is recovered only by the
  16,384-cycle replay timeout. After the board reset the egress sender learns only the
  low three bits of the far end's epoch, as the Specification states.
* Merge leaf blocks. The merge reads leaf blocks of 2 rows, not the plan's 8, because
  8-row blocks leave too few rows to cover the 14-cycle refill. Its rate on key-ordered
  input depends on the controller's read latency (0.639 rows a cycle at twice the
  latency). The SRAM read latency is 8 core edges because the bank stage registers both
  directions.
* Table scrubbing. A corrected table word that only the drain or a lookup reads is not
  written back, so table single-bit errors are not scrubbed.
* Rx reset release order. The ingress receive units are two reset registers behind
  ``rst_rx_n`` and the rx status branch one, so the status synchronizers see the rx
  release one rx cycle before the units. The Specification argues that this is
  harmless, and it is not checked.
* Assumed I/O figures. The SRAM and link I/O budgets use assumed SRAM, board and skew
  figures, and the SRAM pad delays come from the timing database (External interface
  timing). For the ingress lanes the DELAYF tap (25 ps) and the timing of its MOVE and
  DIRECTION inputs are assumed, not confirmed from the data sheet, and the drift after
  a delay training is not budgeted. The training has been simulated, not run on the
  board, and the traffic board's lane sampler has no jitter or skew drift, an ideal
  delay line of 25 ps a code, and one set of skews (``runs/training_trace_cases.md``).
* Stale batches after an rx reset. Behind an rx reset the delay training holds the link
  down for 127 us, so the stale batches that ``first_access_after_resets`` sends in the
  first microseconds after the rx reset are dropped before framing, and that case no
  longer exercises the receiver's epoch check there.
* Training on a finishing batch. A delay training judges its first points on data
  columns without commas when the far end is finishing a batch begun before the
  training, so a lane that lost its alignment then fails those points (about one point
  for a full batch). A failed lane is shown only by a run with ``+force_lane_delay=0``,
  not by a CI case.
* Trace capture at the top level. It is checked only for partition probe groups with the
  switch-row trigger (``trace_switch``). The other probe groups, the match, abort and
  set-full triggers, mask and value, and writes while armed are left to the unit
  testbench. After a disarm the address of the last written sample is not reported.
* Gate-level smoke test and four-state run. Their limits are given in sections
  "Gate-level smoke test" and "Coverage and four-state run" (``runs/gate_smoke.md``).
* Line coverage counts procedural code only (``runs/coverage.md``).
* Monitor figures. They are not predicted for an aborted query or when the monitor
  clock is switched off during a query, and rows counted while it is off are lost
  (``runs/monitor.md``).
* Records sent after an abort. The lower bound is above zero only in
  ``sram_double_late_abort``, ``having_host_abort_merge`` and the host-abort sweep
  (section "Records sent after an abort").
* Unit testbenches not written independently. Four of them, listed in section "Unit
  testbenches".
* Equivalence proofs. They compare two fixed commits (section "Equivalence").

These items of release 1.1 are closed:

* ``usb_clock`` margin. R4 reached 120.35 to 128.24 MHz against 133, and with the
  bridge's data and drive off ``usb_txe_n`` seed 3 reached 153.42 MHz
  (``runs/usb_clock.md``), the four seeds of R10 reached 147.60 to 155.23 MHz and
  those of R12 reach 141.60 to 153.09 MHz.
* Merge timing with the filter, out of context. Seeds 1, 3 and 6 of six missed
  66.7 MHz (worst 64.09 MHz), and after the tree and fetch changes every seed meets it
  (``runs/merge_ooc.md``).
* HAVING corners. COUNT of 2^31 or more, dropped groups under backpressure and host
  aborts at every record batch, once left to the model or to one timing, now run on the
  RTL (``runs/having_gaps.md``).
* Gate-level difference. The check that ``lane_skew_training`` missed on the netlist
  came from the board's idle gaps drawn from the shared random stream, and with the
  board's own generator both runs match line for line (``runs/gate_smoke.md``).
* Lane skew beyond the deskew queues with no cause, and the locked overflow that no test
  reached. Such a query now ends with RX_LINK_WAIT (``runs/link_wait_tests.md``), and a
  locked overflow is no longer reachable (``runs/deskew_overflow.md``).
