Unit interfaces
===============

This note fixes the ports between the units of ``groupby_core`` so that they can be
written and tested separately. Types and constants are in ``groupby_pkg``. Every
engine-side stream is a valid/ready pair, and a transfer happens on a rising edge of
``clk_engine`` where both are high. Every unit has an active-low asynchronous reset,
released synchronously, and an engine-side ``flush`` input that clears its pipelines
and FIFOs in one cycle without touching table contents. The run generator's stage
counters are cleared synchronously while the reset is held, which needs the clock to
run during the reset. The engine reset stays asserted for 16 cycles of a running clock
after its last request ends, so this holds.

Directory layout
----------------

========================  ===================================================
Directory                 Contents
========================  ===================================================
``rtl/core``              package, ``groupby_core``, query control, registers,
                          hash and dispatch, reset control
``rtl/core/lib``          synchronizers, gray FIFOs, SECDED, 8b/10b, line sync, CRC
``rtl/core/ingress``      ingress link and batch buffer
``rtl/core/egress``       egress link and replay buffer
``rtl/core/partition``    aggregation partition
``rtl/core/sort``         run generator
``rtl/core/merge``        merge tree and combiner
``rtl/core/sram``         SRAM controller
``rtl/tech/behavioural``  macro models used in simulation
``rtl/tech/ecp5``         the same wrappers on ECP5 primitives
``rtl/fpga``              ``groupby_fpga_top`` and its pad-side blocks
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
which is high in the ``clk`` cycle after each rising edge of ``divided_clk``.

Clock domain crossings (``rtl/core/lib``)
-----------------------------------------

``cdc_sync #(WIDTH, STAGES=2)`` is a plain flop synchronizer for levels and gray codes.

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
rx_lane_word[8]     in    4 bits per lane per cycle, bit 0 first on the wire
rx_return_bit       out   ingress return pair, one bit per cycle (150 Mb/s)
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
=====================  ====  ======================================================

The batch buffer (1,024 rows, two banks of 512 x 72 on ``tech_ram_2clk``) is written on
the receive side and read on the engine side, so it is the speed bridge. A batch is
written as it arrives and made visible only by moving the committed pointer when its
trailer checks, its sequence number is the expected one and its query is armed. The
commit of a batch with the last flag also writes one marker entry behind its rows.

Hash and dispatch (``hash_dispatch``)
-------------------------------------

Takes the two ingress entries per cycle, hashes each row on its own multiplier lane,
numbers the rows in commit order and writes them to the four partition inputs as
``partition_entry_t``. Rows of one partition keep their order. Two rows for one
partition in one cycle take two cycles. A marker is copied to all four partitions
behind every row of the query. The row counter raises ``row_limit`` when row
2^32 - 1 has been dispatched and another arrives.

Aggregation partition (``partition``)
-------------------------------------

==================  ====  ===========================================================
Port                Dir   Meaning
==================  ====  ===========================================================
in_valid/ready      in    ``partition_entry_t`` from dispatch
threshold[11]       in    0 to 1,024, stable during a query
spill_valid/ready   out   ``row_t`` refused rows, ``spill_marker`` with the marker
spill_marker        out   marker has left the spill FIFO, nothing follows
drain_valid/ready   out   ``table_element_t`` of every valid slot after the marker
drain_done          out   level, every slot has been offered
lookup_valid        in    merge phase, read slot ``lookup_slot``
lookup_slot[11]     in
lookup_record       out   ``record_t`` of that slot, ``LOOKUP_LATENCY`` cycles later
lookup_error        out   uncorrectable slot, with ``lookup_record``
sweep               in    pulse, clear all slots (512 cycles)
sweep_busy          out
uncorrectable       out   pulse, uncorrectable slot in the probe pipeline
statistics          out   switch row, first set-full row, hits, inserts, refusals by
                          cause, occupancy, corrected errors
==================  ====  ===========================================================

Run generator (``run_generator``)
---------------------------------

Takes the four spill streams (any order between partitions), sorts runs of 4,096 rows,
and writes them to SRAM rows ``run * 4096 + position``. It closes the last run when it
holds all four markers and reports ``run_count`` (0 to 256) and ``last_run_rows``.
A spilled row beyond 1,048,576 raises ``spill_full``. It then takes the four drain
streams, sorts the table run (at most 4,096 elements) and holds it until the merge
pulls it on ``table_valid/ready`` (``table_element_t``) with ``table_last``.

SRAM controller (``sram_controller``)
-------------------------------------

Engine side:

====================  ====  ========================================================
Port                  Dir   Meaning
====================  ====  ========================================================
write_valid/ready     in    ``row_t`` with ``write_address[20]`` (row address)
write_idle            out   write FIFO empty and every write issued on the bus
read_request_valid    in    block read of ``read_request_count`` rows (1 to 8)
read_request_ready    out
read_request_address  in    first row address
read_request_tag[8]   in    leaf number, returned with the data
read_valid            out   one row per beat pair, in request order, no backpressure
read_row              out   ``row_t``
read_tag              out
read_uncorrectable    out   with ``read_valid``, the row has a double-bit error
corrected_count       out   single-bit corrections
flush                 in    level, complete issued cycles, drain read latency, clear
flush_busy            out
====================  ====  ========================================================

Pad side, on ``clk_sram`` (registers in the FPGA top): ``sram_address[21]`` (beat
address, row * 2 + beat), ``sram_data_out[36]``, ``sram_data_enable``,
``sram_write_n``, ``sram_advance_n``, ``sram_enable_n`` and ``sram_data_in[36]``. Beat 0
carries codeword bits 35:0 and beat 1 bits 71:36. The codeword is data in 63:0 and
check bits in 71:64. ``READ_LATENCY`` counts the extra cycle of the inverted forwarded
clock.

Merge and combiner (``merge_unit``)
-----------------------------------

Starts on ``start`` with ``run_count`` and ``last_run_rows``. Prefetches blocks of 8 rows
per leaf from the SRAM controller, merges the 256 leaves and the table stream in key
order, reads each table element's slot through the partition ``lookup_*`` ports and
combines equal keys. Emits ``record_t`` on ``record_valid/ready`` in ascending key order
and raises ``done`` after the last record.

Egress link (``egress_link``)
-----------------------------

Engine side: ``record_valid/ready`` (``record_t``), ``records_end`` (close the partial
batch), ``eoq_valid/ready`` with ``eoq_status`` (``eoq_status_t``), ``all_acknowledged``,
``link_up``, ``link_lost``, ``protocol_error``, ``xoff``, ``flush`` and counters. Transmit
side, on ``clk_tx_word``: ``tx_lane_word[4]`` (4 bits, bit 0 first) and
``tx_return_samples[4]`` (four samples of the return pair per cycle, sample 0 first).
The replay buffer (``tech_ram_2clk``) is written on the engine side and read on the
transmit side.

Register bus
------------

On ``clk_usb``: ``request_valid``, ``request_ready``, ``request_write``,
``request_address[16]`` (byte address), ``request_data[32]``, ``response_valid``,
``response_data[32]`` and ``response_error``. Every accepted request gets exactly one
response, including across an abort or a reset of the engine domain.

Test files
----------

``model/groupby_model.py`` expands a case description ``tests/cases/NAME.json`` into a
folder of plain text files that the testbench reads. Numbers are hexadecimal without a
prefix.

``stimulus.txt``, one item a line, ``#`` starts a comment:

* ``Q query_id threshold0 threshold1 threshold2 threshold3``
* ``B sequence flags count`` followed by ``count`` lines ``R key value``
* ``E name argument``, an injected event (see the specification)

``expected_records.txt``: ``key count sum min max`` (8, 8, 16, 8, 8 digits), in output
order.

``expected_partitions.txt``: ``P partition switch_row first_set_full hits inserts
refused_threshold refused_set_full occupancy``, where ``ffffffff`` means none.

``expected_status.txt``: ``S status rows_committed rows_spilled runs records``.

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
tx_lane_word[4][4]          out    ``clk_tx_word``
tx_return_samples[4]        in     ``clk_tx_word``
sram_*                      both   ``clk_sram``, see the SRAM controller
request_*, response_*       both   ``clk_usb``, register bus
engine_ready                out    ``clk_engine``, idle and swept
query_active                out    ``clk_engine``
trigger_out                 out    ``clk_engine``
==========================  =====  =========================================================

At the core boundary a write's data is on ``sram_data_out`` ``SRAM_WRITE_DATA_DELAY``
(2) cycles after its address, and the core samples a read beat on the
``SRAM_READ_LATENCY`` (6) th rising edge after the edge that launched its address. The
six cycles are the output register, the NoBL pipeline of two SRAM clocks, the half
cycle of the inverted forwarded clock rounded up, and the input register in
``groupby_fpga_top``.
