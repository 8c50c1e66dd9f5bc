Unit interfaces
===============

This note fixes the ports between the units of ``groupby_core`` so that they can be
written and tested separately. Types and constants are in ``groupby_pkg``. Every
engine-side stream is a valid/ready pair, and a transfer happens on a rising edge of
``clk_engine`` where both are high. The SRAM read data is the one stream without
backpressure. Every unit has an active-low asynchronous reset, released synchronously,
and every unit of the query path has an engine-side ``flush`` input that clears its
pipelines and FIFOs in one cycle without touching table contents. The run generator's stage
counters are cleared synchronously while the reset is held, which needs the clock to
run during the reset. The engine reset stays asserted for 16 cycles of a running clock
after its last request ends, so this holds.

Directory layout
----------------

========================  ===================================================
Directory                 Contents
========================  ===================================================
``rtl/core``              package, ``groupby_core``, query control, register bridge,
                          hash and dispatch, reset control and reset branches
``rtl/core/lib``          synchronizers, flush handshake, gray FIFOs, SECDED, 8b/10b,
                          line sync, CRC
``rtl/core/ingress``      ingress link, lanes, deskew, receiver, return pair and batch
                          buffer
``rtl/core/egress``       egress link, record coder, record packer, transmitter, return
                          pair and replay buffer
``rtl/core/partition``    aggregation partition, its row FIFO and spill FIFO
``rtl/core/sort``         run generator and its merge stage
``rtl/core/merge``        fetch, merge tree, table intake and combiner
``rtl/core/sram``         SRAM controller and SRAM-side bus sequencer
``rtl/core/monitor``      occupancy and hit-rate monitors
``rtl/core/trace``        trace capture
``rtl/tech/behavioural``  macro models used in simulation
``rtl/tech/ecp5``         the same wrappers on ECP5 primitives
``rtl/fpga``              ``groupby_fpga_top``, clocks, pads, SRAM bank stage and USB
                          FIFO bridge
========================  ===================================================

Files named ``*_pkg.sv`` are compiled first. Every other ``.sv`` file in these
directories is part of the design, so there is no hand-kept file list.

Technology wrappers
-------------------

``tech_ram_1r1w #(WIDTH, DEPTH)`` has ``clk``, ``write_enable``, ``write_address``,
``write_data``, ``read_enable``, ``read_address`` and ``read_data``. Read data appears
one cycle after ``read_enable`` and holds until the next read. A read of the address
written in the same cycle returns an undefined word, so callers forward around it.
``tech_ram_2clk`` is the same with ``write_clk`` and ``read_clk``. The behavioural
models start with random contents, and ``tech_ram_1r1w`` has a ``flip_bit(address,
bit)`` function for error injection from a testbench.

``tech_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and ``gated_clk``.
``tech_clock_divider #(DIVIDE)`` has ``clk``, ``rst_n``, ``divided_clk`` and ``phase``,
which is high in the ``clk`` cycle after each rising edge of ``divided_clk``. Both are
used once, for ``clk_monitor``. On ECP5 the divider is a fabric flop on a DCCA, and the
gate is a DCCA whose enable is re-timed on the falling edge of its input clock.

On ECP5 both RAM wrappers are built by ``ecp5_ram_array`` from ``ecp5_ebr_tile``, one
block RAM as a simple dual-port tile from 512 x 36 down to 16K x 1. The array takes
the tile shape that needs the fewest tiles, and the deeper shape on a tie.

=====================  ====================  ==============================================
Wrapper                Size                  User
=====================  ====================  ==============================================
``tech_ram_1r1w``      256 x 207             partition key RAM, one word per set
``tech_ram_1r1w``      1,536 x 169           partition payload RAM, one word per slot
``tech_ram_1r1w``      512 x 65              partition spill FIFO
``tech_ram_1r1w``      L x 129               run generator merge stage for input
                                             sequences of L = 32 to 2,048, seven stages
``tech_ram_1r1w``      2 x 4 x 512 x 65      merge leaf buffers, even and odd slots of
                                             four banks
``tech_ram_2clk``      2 x 512 x 72          ingress batch buffer
``tech_ram_2clk``      1,024 x 64            egress replay buffer
=====================  ====================  ==============================================

``cdc_fifo`` also takes ``tech_ram_2clk`` for a depth of 64 or more. Every FIFO of the
core is shallower and keeps its entries in registers.

Clock domain crossings (``rtl/core/lib``)
-----------------------------------------

``cdc_sync #(WIDTH, STAGES=2)`` is a plain flop synchronizer for levels and gray codes.

``clock_loss_detector #(LIMIT)`` watches a clock that can stop (``clk_monitored``) from
a running one (``clk``). A 4-bit divider on the watched clock, reset by
``rst_monitored_n``, sends its top bit through a 2-flop synchronizer, and
``clock_lost`` is set when that bit has not changed for LIMIT + 1 cycles of ``clk``.
It clears after eight further changes with no time-out between them. ``ingress_link``
watches the forwarded clock with LIMIT = ``LOST_LIMIT`` (32), and ``reset_control``
watches ``clk_usb`` with LIMIT = 127.

``cdc_fifo #(WIDTH, DEPTH)`` is a gray-pointer FIFO with a flush handshake:

================  =====  ==============================================================
Port              Dir    Meaning
================  =====  ==============================================================
write_clk         in
write_rst_n       in     write-side reset, counts as a flush request
write_flush       in     write-side flush request, a level
write_valid       in
write_ready       out    low while either side is in reset or flushing
write_data        in
write_flushing    out    write side is in its flush
read_clk          in
read_rst_n        in     read-side reset, counts as a flush request
read_flush        in     read-side flush request, a level
read_valid        out    low while either side is in reset or flushing
read_ready        in
read_data         out
read_flushing     out
write_peer_lost   in     read clock is known stopped, treat the read side as flushed
read_peer_lost    in     write clock is known stopped, treat the write side as flushed
================  =====  ==============================================================

A side that sees its own request, its own reset or the other side's flushing state
enters the flush and clears its pointer. It leaves only when it has seen the other side
enter, and both ports stay not ready until both sides have left. The flushing state of
each side resets to 1, so a reset of one side alone always completes a flush on both.
A ``*_peer_lost`` input lets the live side finish its flush alone while the other
clock is stopped, and that FIFO stays not ready until the stopped side has been reset
and has completed the handshake.

``cdc_flush`` is that handshake without storage, for the crossings that keep their own
pointers and RAM (ingress batch buffer, egress replay buffer, register crossing). Each
side has ``*_rst_n``, ``*_flush`` and ``*_peer_lost`` inputs as above and three outputs:
``*_running`` (the side may transfer in this cycle), ``*_clear`` (hold pointers and
queues at their empty state) and ``*_flushing``.

8b/10b encoder (``line_encoder_8b10b``)
---------------------------------------

``line_encoder_8b10b`` is used only by the ingress unit testbench. Its ``symbol``
follows ``data`` and ``control`` in the same cycle, bit 0 being bit a. The running
disparity is a flop, negative after reset and advanced only while ``enable`` is 1. A
control byte with no K code raises ``code_error`` and is sent as K28.5.

Line sync (``line_sync``)
-------------------------

Every ingress lane (``ingress_lane``) and every sampling phase of the egress return
pair (``egress_return_phase``) runs one ``line_sync`` behind its decoder. It sees each
decoded symbol with an error flag (code, disparity or misplaced comma), a comma flag and
a flag that the gearbox took a new alignment on that symbol. It has three states.
HUNT ends on a realigned symbol, or also on a comma when ``COMMA_ENDS_HUNT`` is set, and
leads to CHECK. CHECK returns to HUNT on an error and moves to SYNC after
``SYNC_COMMAS`` further commas. In SYNC every error adds a point to the score, every
``GOOD_RUN`` good symbols in a row take one off, and a score of ``ERROR_LIMIT`` drops
back to HUNT. A realigned symbol moves to CHECK from any state and its errors are not
counted, because it was decoded with a guessed disparity.

================  =======  =======  ===================================================
Parameter         Lane     Phase    Meaning
================  =======  =======  ===================================================
SYNC_COMMAS       4        3        commas in CHECK after the one that ended HUNT
ERROR_LIMIT       4        4        score that drops sync
GOOD_RUN          64       8        good symbols that take a point off the score
COMMA_ENDS_HUNT   0        1        a comma ends HUNT without a realignment
================  =======  =======  ===================================================

The two users keep their own comma rules. A lane counts any symbol whose first seven
bits are a comma (K28.1, K28.5, K28.7) and ends HUNT only on the symbol on which its
gearbox realigned, so it needs five commas in all. A phase counts decoded K28.5 only
and ends HUNT on the first one, so it needs four.

================  ====  ===========================================================
Port              Dir   Meaning
================  ====  ===========================================================
symbol_valid      in    one decoded symbol
symbol_error      in
symbol_comma      in    comma on the symbol boundary
symbol_realigned  in    the gearbox took a new alignment on this symbol
hunting           out   in HUNT, so the gearbox may realign on any comma
in_sync           out   in SYNC
clean             out   in SYNC with ``GOOD_RUN`` - 1 good symbols since the score
                        last changed (used by the return-pair phase selection)
================  ====  ===========================================================

Ingress link (``ingress_link``)
-------------------------------

Receive side, on ``clk_rx_word``:

==================  ====  ==========================================================
Port                Dir   Meaning
==================  ====  ==========================================================
rst_rx_n            in    rx domain reset
rst_rx_board_n      in    board reset alone, clears the epoch counter and the training results
rx_lane_word[8]     in    4 bits per lane per cycle, bit 0 first on the wire
rx_return_bit       out   ingress return pair, one bit per cycle (150 Mb/s)
rx_lane_delay[8]    out   7-bit delay code per lane, from the delay training
==================  ====  ==========================================================

Engine side, on ``clk_engine``:

=====================  ====  ======================================================
Port                   Dir   Meaning
=====================  ====  ======================================================
arm                    in    one-cycle pulse, opens query ``arm_query_id``
arm_query_id[8]        in
arm_done               out   pulse when the receive side has taken the arm
disarm                 in    level, refuse new batches (abort, idle)
hold_xoff              in    level, XOFF forced (table sweep, abort)
flush                  in    level, clear the batch buffer on both sides
out_valid[2]           out   entries 0 and 1 valid, 1 only with 0
out_entry[2]           out   ``ingress_entry_t``, a marker is always alone in entry 0
out_ready              in    takes every valid entry
link_up                out   lanes aligned and deskewed
link_lost              out   pulse, lane sync or deskew lost while armed
clock_lost             out   level, forwarded clock stopped (toggle detector)
protocol_error         out   pulse, see the specification
counters               out   batches committed, CRC errors, NAKs sent, duplicates
training_start         in    one-cycle pulse, start a delay training
training_running       out   level, a delay training runs
training_done          out   level, the results below are those of the last training
lanes_in_sync[8]       out   lane sync of each lane, a few cycles late
trained_code[8]        out   7-bit centre code of each lane (64 when the lane failed)
trained_first[8],      out   7-bit first and last passing codes of the longest run
trained_last[8]
trained_passed[8]      out   the lane passed at least one point
=====================  ====  ======================================================

``link_up`` is 0 while a training runs and after a training that failed a lane.

The batch buffer (1,024 rows, two banks of 512 x 72 on ``tech_ram_2clk``) is written on
the receive side and read on the engine side, so it is the speed bridge. A batch is
written as it arrives and made visible only by moving the committed pointer when its
trailer checks, its sequence number is the expected one and its query is armed. The
commit of a batch with the last flag also writes one marker entry behind its rows. A
disarm that reaches the receiver in the cycle of that commit takes effect a cycle
later, so the batch is committed and counted whole. Query control flushes the buffer
behind every disarm, so the rows of such a batch are never read in the core. Query
control arms only a disarmed receiver, and a simulation check in the receiver fails on
an arm taken while armed.

The receive side spans from the lanes at the edge of the die to the crossings near its
middle, so it takes ``rst_rx_n`` through thirteen branch registers of its own, one per
lane and one each for the deskew, the receiver, the return pair, the crossings and the
delay training. All
of them are one register from the unit's ``rst_rx_n``, which is itself the core's
branch ``u_ingress_rx_reset``, so they release in the same cycle, two registers behind
the domain reset.

Delay training (``ingress_training``, ``ingress_training_registers``)
---------------------------------------------------------------------

``ingress_training`` runs in the rx domain inside ``ingress_link``. It starts by itself
in the first cycle after its reset and again on ``start``, sweeps ``lane_delay`` as the
Specification gives in section "Ingress delay training", judges each lane on
``lane_sync`` and ``symbol_error`` of ``ingress_lane``, and holds ``running`` high
meanwhile. The receiver takes ``running`` to hold XOFF and withhold RESTART, and the
deskew sees every lane out of sync while it is high or a lane has failed.
``ingress_training_registers`` in the engine domain decodes ``RX_TRAINING_STATUS``,
``RX_TRAINING_CONTROL`` and ``RX_LANE_DELAY`` l with the same access port as the
monitor unit (``access_selected``, read data and error in the access cycle), and
raises ``training_start`` a cycle after an accepted write.

Hash and dispatch (``hash_dispatch``)
-------------------------------------

Takes the two ingress entries per cycle, numbers the rows in commit order, hashes
each row on its own lane of four multipliers and writes them to the four partition
inputs as ``partition_entry_t``:

==========  ====  =========================================================
Field       Bits  Meaning
==========  ====  =========================================================
marker      1     end of query, no row
index       32    query row index in commit order
left_set    7     h1 bits 29:23
right_set   7     h2 bits 15:9
row         64    ``row_t``
==========  ====  =========================================================

The partition is h1 bits 31:30. The hashes are those of the specification, section
"Hash and partitions". A row spends one cycle in the input register, one in the CRC
register, where CRC-32 and the folded CRC-32C are constant XOR matrices of the key bits,
and one in the hash register behind the multipliers (three 16 x 16 products for h1 and
one for h2), so a row reaches dispatch three cycles after it was taken. Rows of one
partition keep their order, and two rows for one
partition in one cycle go out in two cycles. A marker waits for all four partitions
and is written to every one of them in the same cycle, behind every row of the query.
``rows_dispatched`` counts the rows, ``marker_passed`` is set once the marker has
reached every partition, and ``row_limit`` pulses when row 2^32 - 1 has been
dispatched and another arrives. ``in_ready`` is low while the reset is asserted and in
the first cycle after it, and in every cycle of ``flush`` or ``query_start``, because
those cycles clear the input register and an entry taken there would be lost.

Aggregation partition (``partition``)
-------------------------------------

==================  ====  ===========================================================
Port                Dir   Meaning
==================  ====  ===========================================================
in_valid/ready      in    ``partition_entry_t`` from dispatch
threshold[11]       in    0 to 1,024, stable during a query
query_start         in    pulse, clears the statistics
spill_valid/ready   out   ``row_t`` refused rows, ``spill_marker`` with the marker
spill_marker        out   marker has left the spill FIFO, nothing follows
drain_valid/ready   out   ``table_element_t`` {partition, slot, key} of every valid
                          way and stash entry after the marker, in any order
drain_done          out   level, every slot has been offered
lookup_valid        in    merge phase, read slot ``lookup_slot``
lookup_slot[11]     in    0 to 1,539
lookup_record       out   ``record_t`` {key, count, sum, min, max} of that slot,
                          ``LOOKUP_LATENCY`` (3) cycles later
lookup_error        out   uncorrectable slot, with ``lookup_record``
sweep               in    pulse, write the 256 key words empty and clear the stash
sweep_busy          out   high for the 256 cycles of the sweep
uncorrectable       out   pulse, uncorrectable slot in the probe pipeline
statistics          out   switch row, first set-full row, hits, inserts, refusals by
                          cause, occupancy, corrected errors
==================  ====  ===========================================================

A partition takes at most one row every two cycles, because a row reads its left set
and then its right set from the key RAM. ``in_ready`` is low while the reset is
asserted and in the first cycle after it, during the sweep and in every cycle of
``flush``. The table has two halves of 128 sets with 6
ways each, 1,536 slots, and a stash of 4 register slots:

================  ============================================================
Item              Layout
================  ============================================================
key RAM address   half x 128 + set (left half 0 to 127, right half 128 to 255)
slot number       way x 256 + key RAM address, stash entry s at 1,536 + s
key word          207 bits, way w in bits 33w+32:33w as {key, valid}, Hsiao
                  check bits in 206:198
payload word      169 bits, count 31:0, sum 95:32, min 127:96, max 159:128,
                  Hsiao check bits in 168:160
================  ============================================================

The all-zero key word is a valid empty set, so the sweep writes zeros. The probe rule
and the pipeline are in the Specification, sections "Aggregation partition" and
"Probe-update pipeline". Rows refused by the table wait in a spill FIFO of 512 entries
on block RAM, and a full spill FIFO stops every stage of the pipeline at once.

Run generator (``run_generator``)
---------------------------------

Takes up to two rows per engine cycle from the four spill streams (any order between
partitions), sorts them into runs of 4,096 and writes each run to SRAM rows
``run * 4096 + position``. Each stream enters a two-entry skid slice whose ready is a
flop (``run_intake``) gated only by ``flush``. Both readies are therefore low while the
reset is asserted and in every flush cycle, so no element is taken in a cycle that
clears the slices. An arrival-order queue takes the head of every slice each cycle
into a two-entry bank of its partition, answers each slice with a credit flop and
gives the sorter its two oldest elements, so rows of one partition keep their order.
A compare-and-swap register sorts each pair, and eleven ``sort_merge_stage`` instances,
each taking and giving two elements a cycle, double the sorted sequences up to 4,096.
The last partial run and the table run are filled up to 4,096 elements with pads of
the largest key, which leave behind the rows and are filtered out before the write
port and the table port. The generator closes the last run when it holds all four
markers and reports ``run_count`` (0 to 256) and ``last_run_rows``. A spilled row
beyond 1,048,576 raises ``spill_full``. It then takes the four drain streams, one
element a cycle, sorts the table run (at most 4,096 elements) with the same stages and
holds it until the merge pulls it.

=====================  ====  ========================================================
Port                   Dir   Meaning
=====================  ====  ========================================================
spill_valid/ready[4]   in    ``row_t`` from each partition, ``spill_marker`` with the
                             marker
write_valid/ready      out   SRAM write port
write_address[20]      out   row of ``write_rows[0]``
write_pair             out   1: ``write_rows[1]`` goes to ``write_address`` + 1
write_rows[2]          out   ``row_t``, [0] first
spill_full             out   pulse, a row beyond the limit was refused
spill_done             out   level, every run is written
run_count[9]           out   0 to 256
last_run_rows[13]      out   1 to 4,096
rows_spilled[32]       out
drain_valid/ready[4]   in    ``table_element_t`` from each partition, with
                             ``drain_done``
table_valid/ready      out   ``table_element_t`` of the sorted table run
table_last             out   with the last element
table_count[13]        out   0 to 4,096 elements
table_held             out   level, the table run is sorted
=====================  ====  ========================================================

SRAM controller (``sram_controller``)
-------------------------------------

Engine side:

=======================  ====  ========================================================
Port                     Dir   Meaning
=======================  ====  ========================================================
write_valid/ready        in    one row, or a pair for consecutive rows
write_address[20]        in    row of ``write_rows[0]``
write_pair               in    ``write_rows[1]`` goes to ``write_address`` + 1
write_rows[2]            in    ``row_t``, [0] first
write_idle               out   write FIFO empty and every row's last beat on the bus
read_request_valid       in    block read of ``read_request_count`` rows (1 to 8)
read_request_ready       out
read_request_address     in    first row address
read_request_tag[8]      in    leaf number, returned with the data
read_valid[2]            out   2'b01 one row, 2'b11 two rows of one request, in request
                               order, no backpressure
read_rows[2]             out   ``row_t``, [0] first
read_tag[8]              out
read_uncorrectable       out   with ``read_valid``, either row has a double-bit error
corrected_count          out   single-bit corrections
flush                    in    level, complete issued cycles, drain read latency, clear
flush_busy               out
=======================  ====  ========================================================

The rows of a request come back two per engine cycle from its first row, so an odd
last row comes alone. The engine side encodes the write rows, the SRAM side computes
the syndromes, and the engine side corrects the returned rows in a registered stage.
Three ``cdc_fifo`` instances with register storage carry the crossing: the write FIFO
(8 entries of 165 bits: address, pair flag and two codewords), the request FIFO (4 of
32 bits) and the return FIFO (8 of 153 bits: pair flag, tag, two rows with their
syndromes). ``sram_bus_sequencer`` on ``clk_sram`` turns them into beats and issues a
beat on every cycle of a stream in one direction.

Pad side, on ``clk_sram``: ``sram_address[21]`` (beat address, row * 2 + beat),
``sram_data_out[36]``, ``sram_data_enable``, ``sram_write_n``, ``sram_advance_n``,
``sram_enable_n`` and ``sram_data_in[36]``. Beat 0 carries codeword bits 35:0 and beat
1 bits 71:36. The codeword is data in 63:0 and check bits in 71:64. The pad registers
and the two fabric stages of every output are in ``fpga_sram_pads`` in the FPGA top,
and the read latency is given in section "Core boundary".

Merge and combiner (``merge_unit``)
-----------------------------------

Starts on ``start`` with ``run_count``, ``last_run_rows`` and ``table_count``. Each of
the 256 leaves buffers 16 rows of its run and is refilled in blocks of 2 rows
(one request each, the last block of a run may be shorter, the leaf number as tag),
with up to 16 blocks outstanding. Two rows that arrive in one cycle belong to one block and are written to
the even and odd slots of their leaf in that cycle. A 4-ary tree of four levels merges
the leaves, the root merges the tree stream with the table run in key order, each table
element's slot is read through the partition ``lookup_*`` ports, and the combiner folds
equal keys. The unit emits ``record_t`` on ``record_valid/ready`` in ascending key
order, one per engine cycle while the leaves refill, and pulses ``done`` after the last
record. ``error`` pulses on an uncorrectable row or slot, with ``error_table`` when the
slot lookup failed, and the merge then offers no more records.

The HAVING filter sits at the combiner's output register. ``having`` (``having_t``, held
for the whole query) selects COUNT, extended with zeros, or SUM, and the combiner
compares it as a signed 64-bit value with the constant as the group leaves the group
register. A group that fails does not raise ``record_valid`` and frees the group
register in the same cycle as a sent one, and ``groups_filtered[32]`` counts it. The
count is cleared by ``flush`` and by ``start``, and a group judged after the merge
has halted is not counted, as it is not offered. ``done`` follows the last group
whether it was sent or dropped.

Egress link (``egress_link``)
-----------------------------

Engine side, on ``clk_engine``:

=====================  ====  ==========================================================
Port                   Dir   Meaning
=====================  ====  ==========================================================
flush                  in    level, discard unacknowledged batches, clear the crossing
query_start            in    pulse at the ARM, batches published from here on are the
                             query's
record_valid/ready     in    ``record_t`` from the merge
records_end            in    pulse after the last record, close the partial batch
eoq_valid/ready        in    end-of-query frame request
eoq_status             in    ``eoq_status_t``, held while ``eoq_valid``
query_id[8]            in    written into every batch header, held while a query is
                             active
all_acknowledged       out   every published batch is acknowledged and nothing is
                             being packed
link_up                out   return pair in sync
link_lost              out   pulse, return pair lost while a batch is unacknowledged
                             or waiting to be sent
protocol_error         out   pulse, see the specification
xoff                   out   level, XOFF from the far end
sent_waiting           out   level, a batch sent at least once is not acknowledged
query_sent_waiting     out   the same, once a batch of the query has been sent
acknowledge_advanced   out   pulse, an acknowledge advanced the held batches
records_sent[32]       out   records taken, less those of batches that a flush
                             discarded unacknowledged
batches_sent[32]       out   first sends
replays[32]            out
=====================  ====  ==========================================================

Transmit side, on ``clk_tx_word``: ``rst_tx_n``, ``rst_tx_board_n`` (board reset
alone, which alone clears the epoch counter), ``tx_lane_word[4]`` (4 bits, bit 0 first)
and ``tx_return_samples[4]`` (four samples of the return pair per cycle, sample 0
first).

``egress_record_coder`` computes the field lengths and contents of each compact group
record, and ``egress_record_packer`` decides the batch boundaries and writes the byte
stream of a batch into the replay buffer in 8-byte words. The replay buffer
(``tech_ram_2clk``, 1,024 x 64) is written on the engine side and read on the transmit
side. It has eight slots of 128 words, one batch of up to 1,024 payload bytes each, and
batch j uses slot j mod 8. ``egress_transmit`` frames, encodes, replays and keeps the
epoch, and ``egress_return`` with ``egress_return_phase`` receives the return pair. On a
flush the transmit side holds the crossing in its flush until the framer has finished
the batch it is sending, and it hands a freed slot back only after the framer is done
with it. An engine reset, seen through the synchronized ``engine_up`` level, cuts the
batch at once.
The record format and the batch rules are in the Interface note, section "Egress
batches and group records".

Monitors (``monitor_unit``)
---------------------------

=======================  ====  =======================================================
Port                     Dir   Meaning
=======================  ====  =======================================================
clk_engine, rst_n        in    engine reset branch ``u_monitor_reset``
clk_monitor              in    ``clk_engine`` / 4, gated by ``monitor_enable``
monitor_phase            in    engine cycle after each edge of the divided clock
monitor_enable           out   to ``tech_clock_gate``, ``MONITOR_CONTROL.enable``
query_start              in
threshold[4]             in
hits_low[4]              in    bit 0 of each partition's hit count
inserts[4][11]           in    low bits of each partition's insert count
refused_threshold_low    in    bit 0 of each refusal count
refused_set_full_low     in
occupancy[4][11]         in
access, access_write     in    engine register access from the register bridge
access_address[16]       in
access_data[32]          in
access_selected          out   the address is a monitor register
access_read_data[32]     out   same cycle as ``access``
access_error             out
=======================  ====  =======================================================

Each partition has a ``monitor_sampler`` on the engine side, which counts rows and
windows and keeps the four crossing rows as engine registers, and a
``monitor_partition`` on ``clk_monitor``, which keeps the window figures and the
occupancy sample. The engine side reads the figures only from a snapshot taken two
engine edges after each monitor edge. The figures and registers are defined in the
Specification, section "Clocks and monitors".

Trace capture (``trace_capture``)
---------------------------------

=======================  ====  =======================================================
Port                     Dir   Meaning
=======================  ====  =======================================================
clk, rst_n               in    ``clk_engine``, engine reset branch ``u_trace_reset``
probe[8][144]            in    the eight probe groups
aborting                 in    ``query_state`` is 6 (abort)
switched[4]              in    ``SWITCH_ROW`` p is not 0xFFFF_FFFF
set_full[4]              in    ``FIRST_SET_FULL_ROW`` p is not 0xFFFF_FFFF
trigger_out              out   the core's ``trigger_out``
access, access_write     in    engine register access from the register bridge
access_address[16]       in
access_data[32]          in
access_selected          out   the address is in 0x400 to 0x4FF
access_read_data[32]     out   same cycle as ``access``
access_error             out
=======================  ====  =======================================================

The probe groups are built in ``groupby_core`` from the signals that the
Specification, section "Trace capture", lists, and ``query_control`` has a
``query_state`` output for them. The register read select of the core takes the
monitors first, then trace capture, then query control.

Query control (``query_control``)
---------------------------------

Runs the query states of the Specification, answers the engine registers other than
the monitor ones in the cycle of the access, and keeps ``CAUSE``. It drives
``query_start``, the thresholds, the HAVING settings (``having``), ``sweep``, ``flush``
and ``egress_flush``, and builds the end-of-query status. ``having`` holds the contents
of ``HAVING_CONTROL`` and ``HAVING_VALUE_*``, which are written only while no query is
active, so the merge unit and the frame see the settings the query ran with.
``groups_filtered`` from the merge unit is read live while the query counts and held
from the end of the merge until the next ARM, as ``records_sent`` is. After an abort
the held figure is that of the cycle before the abort, as for rows committed.
``flush`` clears the pipelines of every unit before each sweep and on an abort.
``egress_flush`` reaches the egress link on an abort, so the end-of-query frame of a
completed query is still acknowledged while the tables are swept. It is raised again
when a query ends by the 65,536-cycle rule with its frame unacknowledged, and held until
the sweep's flush ends, so the sender discards that frame and never replays it after
the query. ``CAUSE`` and its
acknowledge synchronizer take ``rst_engine_board_n``, so they keep their state through
an engine reset.

The two link waits of the Specification, section "Link waits", are counted here. The rx
count takes the synchronized ``rx_link_up`` from the ingress link, and the tx count takes
``query_sent_waiting`` and ``acknowledge_advanced`` from the egress link, whose
``query_start`` input keeps a frame left from an aborted query, replayed into the next
one, from starting the next query's wait. The frame rule of an abort counts the cycles in
which the egress link is down or ``sent_waiting`` is 1.

Register bridge (``register_bridge``)
-------------------------------------

=======================  ====  =======================================================
Port                     Dir   Meaning
=======================  ====  =======================================================
clk_usb, rst_usb_n       in
request_*, response_*    both  register bus, section "Register bus"
host_reset[4]            out   ``DOMAIN_RESET``: engine, rx, tx, sram
rst_engine_n             in    control branch of the engine reset, asynchronous level
rst_rx_n, rst_tx_n,      in    status branches of the rx, tx and SRAM resets,
rst_sram_n                     asynchronous levels
clk_engine               in
usb_clock_lost           in    engine domain, the usb side counts as flushed
engine_access            out   one engine cycle, from engine registers
engine_write             out
engine_address[16]       out
engine_data[32]          out
engine_read_data[32]     in    same cycle as ``engine_access``
engine_error             in
cause_record[20]         in    ``CAUSE``, bits as ``STICKY_STATUS``
cause_acknowledge[20]    out   the host has read or cleared the bit
query_active             in    engine domain
=======================  ====  =======================================================

The bridge answers ``BRIDGE_ID``, ``STICKY_STATUS`` and ``DOMAIN_RESET`` itself and
passes every other address to the engine. The request is held in usb registers without
a reset and announced by a toggle. When the engine side sees a new toggle, it takes the
held request into engine registers, and ``engine_access`` is raised from those in the
next cycle, so the crossing ends at a register. The engine answers in that cycle, and
the response returns with a toggle. Only a reset of either side flushes the register
crossing (``cdc_flush``), and a request pending across it is dropped.

Reset control (``reset_control``)
---------------------------------

======================  ====  =======================================================
Port                    Dir   Meaning
======================  ====  =======================================================
rst_engine_n            out   engine domain
rst_engine_board_n      out   board reset alone on ``clk_engine``, for ``CAUSE`` and
                              the usb clock detector
rst_rx_n                out   rx domain
rst_rx_board_n          out   board reset alone on ``clk_rx_word``, for the ingress
                              epoch counter
rst_tx_n                out   tx domain
rst_tx_board_n          out   board reset alone on ``clk_tx_word``, for the egress
                              epoch counter
rst_sram_n              out   SRAM domain
rst_usb_n               out   usb domain, also ``usb_domain_reset_n`` of the core
usb_clock_lost          out   engine domain, ``clk_usb`` stopped
rx_clock_lost           in    engine domain, forwarded clock stopped
host_reset[4]           in    usb domain, ``DOMAIN_RESET``
======================  ====  =======================================================

The sources of each reset are listed in the Clock and reset plan. ``groupby_core``
gives every unit its domain reset through a ``reset_branch`` register of its own.

Register bus
------------

On ``clk_usb``: ``request_valid``, ``request_ready``, ``request_write``,
``request_address[16]`` (byte address), ``request_data[32]``, ``response_valid``,
``response_data[32]`` and ``response_error``. Every accepted request gets exactly one
response, including across an abort or a reset of the engine domain.

Test files
----------

``model/groupby_model.py`` expands a case description ``tests/cases/NAME.json`` into a
folder of plain text files that the testbench reads (``model/README.md`` gives the case
format). Numbers are hexadecimal without a prefix.

``stimulus.txt``, one item a line, ``#`` starts a comment:

* ``Q query_id threshold0 threshold1 threshold2 threshold3``
* ``H enable field operator value``, right after each ``Q`` line: the query's HAVING
  settings as in ``HAVING_CONTROL``, and the constant in 16 digits, two's complement
* ``B sequence flags count`` followed by ``count`` lines ``R key value``
* ``E name argument``, an injected event (see the specification)
* ``L skew0 ... skew7 unsafe``, before the first query and only in a case with lane
  timing: the sub-bit arrival skew of each ingress lane and the width of the unsafe zone
  around a data edge, both in ps

Every expected file has one block per query, which starts with a line ``Q query_id``.

=========================  ===================================================================
File                       Lines
=========================  ===================================================================
expected_records.txt       ``key count sum min max`` (8, 8, 16, 8, 8 digits), in output order
expected_partitions.txt    ``P partition switch_row first_set_full hits inserts
                           refused_threshold refused_set_full occupancy``, ``ffffffff`` for
                           none
expected_status.txt        ``S status rows_committed rows_spilled runs records
                           groups_filtered``, the last one the most after an abort
expected_batches.txt       ``B sequence bytes records total filtered`` per egress batch (4,
                           3, 3, 8, 8 digits), ``total`` counting the records of this and
                           every earlier batch, ``filtered`` the dropped groups below its
                           last key, then ``D`` lines of the payload bytes, 32 a line, no
                           padding, and ``F block`` with the 48-byte status block of a
                           completed query
expected_slots.txt         ``T partition slot key`` (1, 3, 8 digits) for every key in the
                           tables after a query whose ingest completed, by partition and slot
expected_monitors.txt      ``M partition last least greatest windows occupancy quarter half
                           three_quarters full`` (1, 3, 3, 3, 4, 3 and 4 x 8 digits) for each
                           query that ends without an abort
=========================  ===================================================================

A query that aborts in the merge has no ``F`` line, and the batches it sends must be a
prefix of its list. The conventions for aborted queries and injected events are in
``model/README.md``.

Scripts that drive the tests:

==================================  =========================================================
Script                              Use
==================================  =========================================================
``tb/run_case NAME``                expands a case, builds ``tb_groupby_core`` once and runs
                                    the case
``tb/run_cases JOBS NAME...``       runs cases side by side after one build, fails unless
                                    every case passes
``tb/run_plants [NAME]``            runs a case clean, then once for each planted fault of the
                                    testbench, each of which must fail on its own check
``tb/rate_runs``                    full-length rate cases, each judged against its bar
                                    (``make rate-runs``)
``tests/cases/partition_cases.py``  writes the four ``partition_*.json`` cases whose keys are
                                    placed on chosen sets, ways and stash entries
``model/refusal_study.py``          set-full refusals below the threshold by key family and
                                    stash size (``make refusal-study``), with a replay of its
                                    first and worst queries through the model
==================================  =========================================================

Core boundary (``groupby_core``)
--------------------------------

==========================  =====  =========================================================
Port                        Dir    Meaning
==========================  =====  =========================================================
clk_engine                  in     50 MHz
clk_rx_word                 in     150 MHz, from the forwarded clock
clk_tx_word                 in     150 MHz
clk_sram                    in     150 MHz
clk_usb                     in     100 MHz
board_reset_n               in     asynchronous, every domain
engine_pll_locked           in     engine and SRAM domains held in reset while low
rx_pll_locked               in     receive domain held in reset while low
tx_pll_locked               in     transmit domain held in reset while low
rx_lane_word[8][4]          in     ``clk_rx_word``
rx_return_bit               out    ``clk_rx_word``
rx_lane_delay[8][7]         out    ``clk_rx_word``, input delay code per lane
tx_lane_word[4][4]          out    ``clk_tx_word``
tx_return_samples[4]        in     ``clk_tx_word``
sram_*                      both   ``clk_sram``, see the SRAM controller
request_*, response_*       both   ``clk_usb``, register bus
usb_domain_reset_n          out    ``clk_usb``, ``rst_usb_n`` for the host-side logic
                                   outside the core
engine_ready                out    ``clk_engine``, idle and swept
query_active                out    ``clk_engine``
trigger_out                 out    ``clk_engine``
==========================  =====  =========================================================

At the core boundary a write's data is on ``sram_data_out`` ``SRAM_WRITE_DATA_DELAY``
(2) cycles after its address, and the core samples a read beat on the
``SRAM_READ_LATENCY`` (8) th rising edge after the edge E that launched its address.
The two fabric stages in ``fpga_sram_pads`` take the address at E + 1 and E + 2, the
output register launches it at E + 3, and the input register captures the beat at
E + 7, after the NoBL pipeline of two SRAM clocks and the half cycle of the inverted
forwarded clock rounded up. The core samples it from the input register at E + 8.
Address, controls and write data pass both stages alike, so the write data delay is
unchanged.
