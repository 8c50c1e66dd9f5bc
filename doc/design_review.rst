Design review
=============

The plan was reviewed before design work by working concrete cases through it, and
the architecture was reviewed again after the first fixes. Every finding below has a
failing case. A test or run named in the last columns is "open" until it exists and
passes. Status is as of the present RTL:

* top-level cases are ``tests/cases/NAME.json``, run by the top-level testbench with
  ``make sim`` (all 69 cases of ``CI_CASES`` pass at commit b219afa in release run R12,
  118,006 checks),
* unit testbenches are ``tb/unit/UNIT/run``, and all ten pass at b219afa,
* model tests are in ``tests/model`` and pass with ``make model-test`` (437 tests at
  b219afa),
* the Murphi models run with ``make model`` (run record "Murphi model runs" in
  ``runs/model_check.md``).

The full-length rate runs are recorded in ``runs/rate_runs.md`` (``make rate-runs``) and
the place-and-route runs in ``runs/fpga_pnr.md`` and ``runs/release.md``. Release run
R12 at b219afa (release 1.4) made the rate runs and the place-and-route figures of the
present RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 1
     - With 2 ways of 512 sets a partition keeps only 747 of 1,024 random keys, and
       set conflicts refuse keys from about 110 keys on, long before any useful
       threshold, while the model predicted only one switch row.
     - serious
     - 3 ways of 512 sets (912 of 1,024 kept), threshold 0 to 1,024, two refusal
       causes (THRESHOLD checked first, then SET_FULL), each reported with its first
       row. Capacity curve derived in the Specification.
     - top-level ``set_full_below_threshold``; model tests in
       ``tests/model/test_two_choice.py``
     - pass. The 3-way table was later replaced by two-choice tables (findings 11
       and 16).
   * - 2
     - Draining when the last batch is committed loses the rows still in the batch
       buffer: a late row inserts into a set that was already drained, or misses the
       closed last run.
     - serious
     - End-of-query marker behind the last row through dispatch, every partition
       pipeline and spill FIFO. Drain after it retires, last run closed on all four
       markers, merge after every SRAM write is issued.
     - top-level ``last_row_first_drained_set`` and ``last_rows_spill``; unit
       ``tb/unit/sort`` (last partial run closed on the four markers)
     - pass
   * - 3
     - An unchecked return message corrupted from ACK(N) to ACK(N+2) frees a batch
       that was never committed, which is then lost.
     - serious
     - CRC-8 on every message, cumulative ACK, out-of-window ACK ignored, XOFF as a
       repeated level, NAK of a batch no longer held aborts.
     - top-level ``crc_replay`` (corrupted return messages, CRC failure, lost
       batch); units ``tb/unit/ingress`` and ``tb/unit/egress``; link replay model
       with lost messages
     - pass
   * - 4
     - A reset of one side of a gray-pointer FIFO leaves stale entries that the next
       query reads as rows, and a USB reset can replay a register write.
     - serious
     - Flush handshake on every crossing that either side can request, a reset
       counting as a request. Abort and every domain reset flush the engine's
       crossings.
     - top-level ``engine_reset_then_query``, ``rx_reset_epoch_reuse``,
       ``tx_reset_then_query`` and ``sram_reset_then_query`` (each domain reset alone
       in mid-traffic); unit ``tb/unit/cdc`` (400 random flushes and one-sided
       resets); unit ``tb/unit/sram`` (sram and engine reset alone, access in the first
       cycle after each)
     - pass, with ``first_access_after_resets`` (a register read, a stale batch, the
       return pair and the next spill each right after their domain's reset ends).
       The usb domain is reset alone by a stopped ``usb_clock`` and flushes only the
       register crossing (finding 18).
   * - 5
     - An engine reset keeps the table RAM contents, so the next query adds to stale
       groups; RAMs initialised to zero in simulation hide it.
     - serious
     - Table sweep after every engine reset and every query before ready, XOFF held
       and ARM refused meanwhile, sticky cause in the USB domain, behavioural RAMs
       start random.
     - top-level ``engine_reset_then_query`` (tables filled by the first query, random
       power-up contents in the behavioural RAMs); unit ``tb/unit/partition``
       (first sweep)
     - pass
   * - 6
     - An abort during the merge with block reads queued lets read data of the old
       query arrive after the flush, where the next merge reads it.
     - serious
     - The SRAM side completes its issued bus cycles and waits out the read latency
       inside the flush.
     - unit ``tb/unit/sram`` (flush with reads in flight), unit ``tb/unit/merge``
       (flush in merge with reads in flight, then a full query); top-level
       ``sram_double_abort`` (abort in the merge)
     - unit tests pass. Open at top level: an abort during the merge followed by a
       further query.
   * - 7
     - With the SRAM clock forwarded at 0 degrees, neither capture edge falls in the
       window where read data is stable, and write hold is short.
     - serious
     - Clock forwarded inverted, one more cycle of read latency, assumed SRAM and
       board figures marked in the budget.
     - SRAM I/O timing budget with routed delays; the pin-level SRAM testbench
       ``tb_sram_pads`` and ``make fpga-sim``
     - open in part. nextpnr reports no delay from an I/O register to its pin, so no
       figure of the budget comes from a routed run, and the skew between I/O cells
       and the SRAM figures are assumed. The budget of the External interface timing
       note, section "SRAM", takes its pad delays from the speed-8 timing database
       and leaves at least 0.73 ns (write setup) after skew and jitter. In ``make
       fpga-sim`` (``runs/fpga_sim.md``, run G) the read latency of 8 holds at the
       pins for t_clock + t_in from 1.34 to 5.63 ns, against 3.31 to 3.39 ns in the
       database.
   * - 8
     - A single-bit write-back of a way that the row took from the forwarding path puts
       the stale corrected RAM word over a newer update.
     - minor
     - Write back the word that the row used.
     - partition pipeline model (with the planted write-back fault failing); unit
       ``tb/unit/partition`` (single-bit error behind a same-set update); top-level
       ``same_set_write_back`` (stimulus only, no table error at top level)
     - model and unit pass. As built, no corrected word is written back unless the
       row updates it, which avoids the case and leaves errors unscrubbed.
   * - 9
     - The egress header and trailer do not fit one 32-bit column.
     - minor
     - Two columns each, 390 columns for a batch of 64 records.
     - unit ``tb/unit/egress``; the egress receiver model of the top-level
       testbench in every case
     - pass
   * - 10
     - The all-spill rate was derived with the link's ingest time, although XOFF
       holds ingest to the run generator's rate, and table records were left out.
     - minor
     - All-spill bound 18.6 M rows/s, 25 M rows/s up to about 66% spilled rows for
       1,000,000 rows with 4,096 groups, derived in the Specification.
     - model tests ``test_all_spill_rate`` and ``test_egress_framing_and_record_time``
       (arithmetic); full-length rate runs of an all-spill query and of a mixed one
     - pass. The 18.6 M rows/s bound was for 24-byte records and was lifted by
       finding 12. ``rate_all_spill`` gives 26.98 M rows/s and ``rate_mixed`` (half of
       its 1,000,000 rows spilled, 4,096 table groups) 36.22 M rows/s
       (``runs/rate_runs.md``, commit 72f0bd9). No run has the 66% share itself.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 11
     - Set-full refusals spill keys far below the threshold, so a query whose groups
       fit the tables fills the spill SRAM and aborts: 4,096 equally frequent keys at
       threshold 1,024 spill about 10.9% of their rows and fill the SRAM after about
       9.6 M rows.
     - serious
     - Two hashes per key, a left and a right half of 128 sets of 6 ways, a new key
       into the less occupied of its two sets, and a stash of four slots (finding 16).
       Both refusal causes stay, each predicted by the model with its first row.
     - refusal study (``make refusal-study``, ``runs/refusal_study.md``); model test
       ``test_equally_frequent_keys_stay_in_the_tables``; rate run
       ``rate_equal_keys`` (2,048,000 rows of 4,096 keys at threshold 1,024);
       ``rate_spill_full`` (SPILL_FULL at the top level)
     - pass: no row spilled in ``rate_equal_keys``. With the finished hashes no key set
       of 10,000 in any of nine families (random, consecutive, strided, multiples of
       1,000, grids, dates, two-field keys) was refused below the threshold at stash 4.
       The first build's h1 refused 5.2% of random strides.
   * - 12
     - The 25 M rows/s spill bar is missed for all-spill queries with three rows per
       key, because the 24-byte record, our own choice, bounds the egress at
       18.6 M rows/s.
     - serious
     - Compact delta-coded records (15 bytes for a key of three random rows), a run
       generator and SRAM path at two rows per engine cycle, and a merge without
       bubbles.
     - full-length rate runs ``rate_all_spill`` and ``rate_mixed``
     - pass: 26.98 M rows/s all-spill and 36.22 M rows/s mixed (``runs/rate_runs.md``)
   * - 13
     - After an abort or a reset, sender and receiver of a link have no common
       sequence number, so the next query's first batch is taken as a duplicate or
       answered with a NAK that aborts.
     - serious
     - Epochs on every batch and message, a new epoch per query, and the RESTART
       handshake in both directions.
     - link replay model; top-level ``host_abort_then_query``,
       ``rx_reset_epoch_reuse``, ``tx_reset_then_query`` and ``two_queries``
     - pass. The egress direction is model-checked too (``link_egress``), and its
       counterexamples set the egress epoch rules.
   * - 14
     - An abort flushes the register crossing and drops a host request in flight, so
       the host waits for a response that never comes.
     - serious
     - The register crossing is not flushed by an abort; an engine reset with a
       request outstanding completes it with an error response.
     - top-level ``poll_across_abort`` (STATUS polled back to back across a host
       abort and an SRAM double-bit abort) and ``poll_across_engine_reset`` (polls
       across an engine reset, one of them completed with an error from inside the
       crossing, no write replayed)
     - pass
   * - 15
     - With the forwarded clock stopped, the rx side of a crossing never enters the
       flush, so the abort never completes.
     - serious
     - A side's reset and a clock-loss flag for the other side count as having
       entered the flush; only that crossing stays not ready until the clock returns.
     - top-level ``rx_clock_loss_then_query`` (forwarded clock stopped for 200 us,
       frame with RX_CLOCK_LOST while it is stopped, ready only after it returns,
       then a clean query); unit ``tb/unit/ingress`` and ``tb/unit/cdc`` (each clock
       stopped with ``*_peer_lost``)
     - pass

Third review
------------

The first build showed that a single-hash 3-way table refuses set-full keys far below
the threshold (finding 11) and that 24-byte records with one row per cycle into the run
generator hold an all-spill query at 18.6 M rows/s (finding 12). The plan was changed to
two-choice tables with a stash, compact delta-coded records, a run generator and SRAM
path at two rows per engine cycle, ingress delay training and a USB-domain reset of its
own, and the change was reviewed against the requirements by working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 16
     - Two halves of 256 sets of 6 ways give 3,072 slots against a payload RAM of
       1,536 words. The first key inserted into a right-half set beyond the RAM (set
       40, way 0, slot 1,776 in one numbering) lands on a left-half slot, and two
       groups merge. In a random query this happens near the 19th key.
     - serious
     - Two halves of 128 sets of 6 ways (1,536 slots), slot = way x 256 + half x 128
       + set, and a stash of four slots numbered 1,536 to 1,539.
     - unit ``tb/unit/partition`` (every way of both halves inserted, drained and
       looked up, with planted slot-numbering faults); top-level
       ``partition_every_way``, whose drained slots are checked against the model's
       slot map, as in every case
     - pass
   * - 17
     - A 512 x 36 EBR has one read port, so the planned 7 key EBRs cannot read the
       left and right 240-bit key words in one cycle. Reading both at once needs 14
       EBRs a partition, which leaves the run generator no room.
     - serious
     - One key RAM of 6 EBRs (207-bit word with one SECDED code). The probe reads the
       left set and then the right set in successive cycles, so a partition takes one
       row every two cycles, 0.5 rows a cycle against the 0.30 that even keys bring
       at the link rate.
     - rate run ``rate_hash_mode``; block RAMs per unit in the place-and-route record
     - pass: 57.07 M rows/s from the first row to the last record and no XOFF.
       Block RAMs per unit are in ``runs/fpga_pnr.md``.
   * - 18
     - If any domain reset flushes every engine crossing, a USB-domain reset on host
       detach drops rows in the engine-to-SRAM FIFO during ingest (six rows lost,
       three keys wrong, no abort) and bytes in the engine-to-tx FIFO during the merge.
       Taken as an abort instead, the same reset erases the USB-side copy of the cause.
     - serious
     - A domain reset flushes only the crossings that touch its domain. A USB-domain
       reset flushes only the register crossing and the query runs on. The abort
       cause is kept on both sides of the register crossing and posted again after a
       USB-domain reset.
     - top-level ``usb_reset_during_ingest``, ``usb_reset_during_merge`` and
       ``usb_reset_keeps_cause``
     - pass
   * - 19
     - Egress framing is 6 of 262 columns (2.3%), not under 2%, so a 15-byte record
       takes 64.0 ns and the all-spill query 38.4 ms.
     - minor
     - Arithmetic corrected: 16.9 + 21.3 + 0.2 = 38.4 ms, 26.0 M rows/s, a margin of 4%.
     - rate run ``rate_all_spill``
     - pass: 26.98 M rows/s

Fourth review
-------------

Run W met every clock on three of its four seeds, with the engine clock only 0.17 to
1.0 ns inside its period. Keys in arithmetic sequences were refused below the threshold
under the multiplicative first hash, the pads and gearing of the FPGA top were
simulated nowhere, and CI took 80 minutes because it placed and routed the whole
design. The plan was changed to finish both hashes with a multiplication after the
CRC, to put registers between the partitions and the run generator, to take the SRAM
registers into the I/O cells, to leave place and route out of CI and to simulate the
FPGA top, and the change was reviewed against the requirements by working cases
through it. The first form of the change used CRC-32 alone as the first hash, and
findings 20 and 21 are against that form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 20
     - A first hash that is linear over GF(2) ignores some key bits in its partition
       field. Bits 31:30 of CRC-32 do not depend on key bits 8 to 13, 16, 17, 23 and
       26 to 29, so 64 keys (id << 8) all land in one partition, which holds hash mode
       at 25 M rows/s against the link's 59.1. With (id << 8) | type and types 0 to 3,
       two partitions take 50% of the rows each, above the 42% that a partition can
       take at the link rate.
     - serious
     - Each CRC is finished by a multiplication. h1 = CRC-32(key) x 0x9E3779B1 mod 2^32
       gives the partition (bits 31:30) and the left set (bits 29:23). With c =
       CRC-32C(key), h2 = (c[31:16] xor c[15:0]) x 0x9E37 mod 2^16 gives the right set
       (bits 15:9). A lane uses three multipliers for h1 and one for h2, eight in all.
       The busiest partition then takes 39% and 28% of the rows in the two cases.
     - refusal study with two-field and small strided key families, the busiest
       partition's share reported against random keys of the same count; top-level
       ``hash_id_type_keys``; model tests ``tests/model/test_hash.py``
     - pass. The finished hashes are fixed in the Specification, section "Hash and
       partitions", with check values, and the model tests compare them with bitwise
       CRCs. In the refusal study (``runs/refusal_study.md``) 64 ids of one type at
       s = 8 put 39.1% of their keys in the busiest partition and 64 ids of four types
       27.7%, against 100% and 50% for a CRC alone, and no (id << s) | type set of 256
       keys with ids from 0 puts more than 33.2% there. ``hash_id_type_keys`` (ids 0
       to 63, types 0 to 3) passes at 81506db with no row spilled. The hash unit
       testbench (``runs/unit_hash_intake.md``) checks every row's partition and
       sets against its own CRCs and products. A small key set can still put more than
       42% of its keys in one partition, as random keys can (known issue in the
       README).
   * - 21
     - Two linear hashes lose rank together on keys made of two bit fields. With
       (a << 13) | b and a, b in 0 to 63, the keys of a partition reach only 64 left
       and 64 right sets, and 252 keys a partition are refused at threshold 1,024.
       241 of 2,541 layouts of two bit ranges lose rank in one half of the table.
     - serious
     - The multiplicative finish of finding 20. A simulation of 93 two-field layouts
       refused no key with it.
     - refusal study family of two-field layouts; a hash unit test of the sets reached
       over two-field layouts; top-level ``hash_stride_first_build_refused``
     - pass in the refusal study: no key of the 231 two-field layouts (a << s) | b was
       refused at stash 4 in 10,000 key sets, against 243 refusing sets of 2,000 for
       the CRCs alone. ``hash_stride_first_build_refused`` (3,600 keys at a stride of
       205,544, of which the first build's h1 refused 336) inserts every key at
       81506db. The hash unit testbench counts the left and right sets of every
       partition for each of the 231 layouts against a bar of 125 of 128 sets, which
       random keys miss with a probability of about 2e-4 over all counts, and fails on
       a planted linear h1 (``runs/unit_hash_intake.md``). Open: for (a << 7) | b with
       an 11-bit a and a 1-bit b the CRC-32C fold has rank 9 on the 12 key bits, and
       h2 reaches 124 right sets in partitions 0 and 2. The testbench lists that layout
       as a known miss, which the README lists too.
   * - 22
     - Without place and route in CI, a fault planted in the constraints or flow
       settings passes every CI check and its row stays in the fault table:
       ``FREQUENCY`` of ``clk_sram`` changed from 150 to 15 MHz, a ``LOCATE`` moved to
       a free pin of the same bank, a moved block RAM lock or a changed placer option.
     - serious
     - CI compares every frequency, pin, I/O standard and floorplan lock and the
       nextpnr options with their committed sources (the clock table, the pin and bank
       plan, the floorplan and the place-and-route settings).
     - the constraints and flow-settings operators of the fault table, each caught in
       CI and one seen failing
     - pass. ``make checks`` runs ``flow/check_lpf_source``, ``check_clocks``,
       ``check_pins``, ``check_banks``, ``check_floorplan`` and ``check_pnr_settings``
       (README, section "Build and test"). Each was seen failing on a planted fault of
       the finding's kinds, among them ``clk_sram`` at 15 MHz, a LOCATE moved to the
       free pin of bank 8, a moved block RAM span and another placer
       (``runs/ci_time.md``, section "Checks seen failing"). In ``make mutations`` at
       81506db the fault table's rows 3, 5, 6, 8 and 9 (an I/O standard, the engine
       frequency, a LOCATE moved within bank 0, the speed grade of ``flow/pnr`` and a
       bank stage lock) were each caught by ``make checks`` within a second. The three
       LPF rows stop at ``flow/check_lpf_source``, which runs first.
   * - 23
     - A simulation of the FPGA top with primitive models of our own passes when the
       models and the RTL share a misreading, such as gearing that puts the newest bit
       on Q0 instead of the oldest, or a top without the edge clock stop and divider
       reset sequence. On the board K28.5 is then never found and every query aborts
       as a lost link.
     - serious
     - Each model cites the documented behaviour it follows by title and section,
       drives X outside the documented start-up sequence and lists what it assumes.
       The run is stated as consistency with those models, not as a board result.
     - unit tests of the primitive models; a planted bit-order fault caught; the
       assumptions in the known issues
     - pass, as consistency with the models and not as a board result. ``make
       fpga-sim`` (``runs/fpga_sim.md``, run G at 2b84b53) runs the top at its pins on
       models that cite their documents and drive X outside the start-up sequence
       (Pin-level simulation note). The unit test of the models catches its five
       planted model faults, ``iddr_order`` (newest sample on Q0) among them, and the
       top's planted ``gearing_order`` and ``start_order`` faults are caught at the
       pins. The assumptions are listed in the Pin-level simulation note, section
       "Assumptions", and in the README's known issues.
   * - 24
     - The hash and dispatch line of the unit table gave no multiplier while the unit
       kept eight.
     - minor
     - With the finished hashes the unit uses eight multipliers, three for h1 and one
       for h2 in each lane.
     - resource record of the next place-and-route run
     - pass: run Y (``runs/fpga_pnr.md``) has 8 multipliers, all in hash and
       dispatch, on the eight sites of the floorplan.
   * - 25
     - Nothing keeps the fabric register stage of the bottom bank beside that bank, so
       the placer can again put it about 6.5 ns of routing from its pads, as on seed 2
       of run W, which leaves under 0.2 ns at 150 MHz.
     - minor
     - The bank stages are locked to sites beside their banks by the floorplan.
     - ``clk_sram`` met on all four seeds
     - pass. ``flow/floorplan.py`` locks all 192 stage flops (Floorplan note, section
       "SRAM bank stages"), and ``clk_sram`` reaches 202.14 to 224.57 MHz on the four
       seeds of run Y, against 142 to 155 MHz on run W. Fault table row 9 moves one
       lock and is caught by ``flow/check_floorplan``.
   * - 26
     - If the arrival-order queue takes rows from at most two of the four slices in a
       cycle, its grant still runs from a slice through the arbiter and back across
       the die, which is the path that limits the engine clock on run W.
     - minor
     - The queue takes a row from every slice in each cycle and answers each slice with
       a registered ready that promises room, so no combinational ready or grant
       crosses between a partition and the run generator.
     - the engine clock's worst path inside one unit in the place-and-route record
     - pass. On run Y the engine clock reaches 55.55 to 59.52 MHz on the four seeds,
       against 50.42 to 52.55 MHz on run W, and its worst paths stay inside one
       partition. The queue's order is checked by the run generator's unit testbench
       and by no top-level case.

These cases were worked through the change and gave no fault:

* 4,096-key families (random, consecutive, strides up to 2^20, multiples of 1,000,
  grids and dates) under the finished hashes, and the bijectivity of the CRC,
* exactly-once delivery, order and end-of-query markers through the slices under a
  spill stall, an abort and an engine reset, and two rows a cycle with two-entry
  slices,
* the SRAM read capture budget with input registers in the I/O cells, and the abort
  flush at the longer read latency,
* about 1,500 more LUTs with the block RAM count unchanged, and CI at about 8 minutes
  of synthesis and packing.

Fifth review
------------

After release 1.0 the requirements ask for a HAVING filter on COUNT or SUM in the merge
unit. The plan put one comparison at the combiner's output register, with the settings
in engine registers that are written only while no query runs, and groups filtered in
the end-of-query frame. That plan was reviewed against the requirements and the
architecture by working cases through it before the RTL was written, and each finding
was fixed in the Specification, section "HAVING filter", before design work began.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 27
     - A compare that takes the sign of the 64-bit difference wraps near the ends of
       the range. COUNT 1 >= -2^63 gives 1 + 2^63, whose sign says "less", so the
       group is dropped although every COUNT is above a negative constant, and SUM -5
       < 2^63 - 1 is dropped as well. Constants next to the groups' own values never
       reach the wrap, so the planned boundary tests would not find it.
     - serious
     - The Specification requires the exact signed order over the whole range. The
       combiner forms one signed less-than and one equality and derives the six
       operators from them.
     - model tests and the merge unit sweep with the constants 0x8000_0000_0000_0000,
       0x8000_0000_0000_0001, 0x7FFF_FFFF_FFFF_FFFF, -1, 0xFFFF_FFFF and
       0x1_0000_0000, each with a planted sign-of-the-difference fault
     - pass. The model tests fail 21 tests on the planted model fault and the merge
       unit testbench fails at COUNT >= -2^63 on the planted RTL fault
       (``runs/having_tests.md``).
   * - 28
     - The settings return to their reset value (filter off) on an engine reset. A PLL
       that drops lock between the host's writes and the ARM lets the query run
       unfiltered, and neither the host nor the far end can tell it from a query in
       which every group passed.
     - serious
     - The end-of-query frame repeats the settings that the query ran with (byte 1
       and bytes 40 to 47), and the Specification states that an engine reset clears
       them and a usb reset keeps them.
     - frame bytes checked against the model in every case; ``having_between_queries``
       (settings cleared by an engine reset), ``having_usb_reset``; a planted
       settings fault in the testbench
     - pass (``runs/having_tests.md``)
   * - 29
     - If the end of the records travelled as a flag on the last record, a dropped
       last group would lose it. The open batch would never close, the end-of-query
       frame would never be sent and the engine would not return to idle.
     - serious
     - The end of the records is signalled apart from them, once the last group has
       been judged, and groups filtered is taken after the last drop. The combiner's
       finished level already does this.
     - ``having_count_spill`` (a batch of exactly 1,024 bytes followed by a dropped
       last group), ``having_all_filtered``, first and last groups dropped in the
       merge unit sweep
     - pass (``runs/having_tests.md``)
   * - 30
     - A key is either in a table or in the runs, never both, so the planned case of
       "groups that combine table entries and runs" cannot judge a partial group. The
       risk is a spilled key whose rows lie in two runs, such as SUM +5 in run 0 and
       -10 in run 1 under SUM > 0, which is dropped only when judged whole.
     - minor
     - The case puts one spilled key's rows into two runs so that the partial and the
       whole aggregate fall on opposite sides of the constant, beside table keys at
       the same constant.
     - ``having_count_spill``, model tests of partial aggregates in two runs
     - pass
   * - 31
     - After an abort, groups filtered is the figure of the cycle before the abort,
       which depends on egress backpressure and ACK timing that the model does not
       have, so an exact check would either fail or be skipped.
     - minor
     - The Interface note bounds it: at least the dropped groups whose key is below
       the last key of the acknowledged batches, at most every dropped group of the
       query. The testbench checks the bounds and that ``GROUPS_FILTERED`` equals the
       frame's figure.
     - ``having_abort_merge``, ``having_host_abort_merge`` (host aborts in the merge);
       a planted fault one above the upper bound
     - pass. The SRAM abort came after 4 acknowledged batches and the frame reported
       327 between the bounds 255 and 329. The host aborts reported 154 between 90 and
       1,114 and 1,556 between 1,427 and 2,131.

These cases were worked through the change and gave no fault:

* the range of SUM over at most 2^32 - 1 rows of 32-bit values, which 64 bits hold,
  and COUNT extended with zeros against negative constants and constants of 2^32 or
  more,
* the width of groups filtered (at most 4 x 1,024 table groups and 1,048,576 spilled
  keys) and the 69 setting flops,
* about 100 LUT4 and 34 carry cells for the compare, within 20 ns at 50 MHz,
* key differences and batch boundaries behind the filter, and egress bytes that fall
  by at least 2 for every dropped record, so a filter never lengthens the egress
  phase,
* the spill-mode budget of 38.4 ms for 1,000,000 spilled rows with the filter off,
* settings writes against an ARM on the single register bus, a read of
  ``GROUPS_FILTERED`` during the merge, a usb reset during a filtered query, an abort
  after the merge and before the last ACK, and the refused operator codes 6 and 7.

Sixth review
------------

After release 1.1 an rx link that never came up after the ARM (lane skew beyond the
deskew queues, a lane that failed its training) held the query armed with no cause.
The plan gained a programmed wait for each direction. It was reviewed against the
requirements and the architecture by working cases through it before the RTL was
written, and each finding was fixed in the Specification, section "Link waits".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 32
     - The plan said that the wait covers a restart of the far end. A forwarded clock
       that is absent at the ARM or stops during the training aborts at once with
       RX_CLOCK_LOST, so the wait never decides there.
     - serious
     - The wait covers only a link that never comes up while the forwarded clock
       runs. Clock loss stays immediate, and the Specification says so.
     - ``link_wait_rx_silent`` (clock running, lanes silent),
       ``link_wait_clock_stop_training`` (clock stopped in the training after the ARM)
     - pass. ``link_wait_rx_silent`` aborts with RX_LINK_WAIT 100,001 cycles
       after the ARM, ``link_wait_clock_stop_training`` with RX_CLOCK_LOST
       (``runs/link_wait_tests.md``).
   * - 33
     - An egress far end whose return pair is in sync but whose receiver never takes
       our batches sends no ACK or NAK. The sender replays after every timeout of
       109 us without limit, and the query never ends.
     - serious
     - The tx wait counts while a sent batch of a running query has had no
       acknowledgement advance. XOFF alone does not start it, since the far end still
       acknowledges what it has.
     - ``link_wait_tx_dead_receiver``, ``link_wait_tx_xoff`` (XOFF held longer than
       the wait, no abort)
     - pass. The dead receiver aborts with TX_LINK_WAIT, and XOFF held past the
       wait ends exact (``runs/link_wait_tests.md``).
   * - 34
     - A host abort in the merge with the egress down waits for its end-of-query
       frame. An egress wait that still counted the frame would replace the real cause
       at expiry, and with a wait of 0 the abort would never end.
     - serious
     - The waits apply only to a query that has not aborted, the first cause is kept,
       and an abort ends by its own frame rule.
     - ``link_wait_tx_host_abort`` (cause and end checked)
     - pass. HOST_ABORT is kept at ``LINK_WAIT`` 20,000 and 0, and both aborts
       end by the frame rule (``runs/link_wait_tests.md``).
   * - 35
     - 2 ms was argued from a restart of the far end, which the wait does not cover
       after finding 32.
     - minor
     - The reset value covers a training and a far end that starts sending after the
       ARM, and the figure is derived in the Specification.
     - ``link_wait_rx_skew`` and ``link_wait_rx_silent`` at the reset value
     - pass (``runs/link_wait_tests.md``)
   * - 36
     - A training that failed a lane is not retried, so every later query aborts until
       the host restarts the training.
     - minor
     - The host restarts the training through ``RX_TRAINING_CONTROL``, which the
       register map already allows. The programming guide says so.
     - ``link_wait_failed_lane`` (failed lane, host restart, passing query)
     - pass (``runs/link_wait_tests.md``)
   * - 37
     - The link state crosses a synchronizer, so a test that expects one outcome for a
       link coming up next to the expiry fails as the clocks drift.
     - minor
     - A link that comes up within 8 engine cycles of the expiry may end the query
       either way, exact or aborted.
     - ``link_wait_rx_edge`` (both outcomes accepted, either checked exactly),
       ``link_wait_rx_late`` (just inside the wait, exact)
     - pass. The link came up 7 cycles before the expiry and the query ended
       exact. The aborted outcome inside the allowance was not seen
       (``runs/link_wait_tests.md``).
   * - 38
     - A paused traffic board either keeps the link up or drops it, which is a loss and
       aborts at once, so a wait of 0 serves only a board that has not started.
     - minor
     - The Specification says so.
     - ``link_wait_off_late_board``
     - pass (``runs/link_wait_tests.md``)

Writing the Specification from this plan showed one more gap. The frame of an abort
ended without its acknowledgement only after the egress link had been down for 65,536
cycles. After TX_LINK_WAIT, or a host abort during a tx wait, the far end's receiver
still takes nothing while the return pair stays in sync, so that frame would be
replayed without end. Step 4 of the Specification's section "Aborts" now counts the
cycles in which the link is down or the sent frame waits for its acknowledgement.
``link_wait_tx_dead_receiver`` and ``link_wait_tx_host_abort`` end this way. These two
cases then showed that the sender kept the frame given up on and replayed it after the
query had ended, so the end of an abort by this rule now also discards the frame
(``runs/link_wait_tests.md``).

These cases were worked through the plan and gave no fault: a lane skew that the
deskew cannot absorb, an egress link down only during ingest, expiry as the rx link
comes up, expiry during an engine, tx or sram reset or a host abort, a usb reset during
the wait, an ARM in the first cycle after an engine reset, and the counter range (2 ms
is 100,000 engine cycles).
