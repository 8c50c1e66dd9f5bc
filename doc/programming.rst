Programming guide
=================

The host drives the prototype through the USB FIFO bridge of the FPGA top. Every
register access is one command to the bridge and one response from it, and the bridge
turns each command into one request on the core's register bus. The rules behind the
sequences below are in the Specification and the Interface note, which this guide cites
by section. The guide gives the sequences that the firmware needs and names the
top-level case (``tests/cases``) that runs each one in the testbench
(``tb/top/tb_groupby_core.sv``), so that a driver can be compared with a sequence that
is known to work against the RTL and the model.

All values are for register map revision 5 (Interface note, section "Register map").
The C header ``sw/include/groupby_registers.h`` gives every address, field mask and shift,
the status codes, the HAVING operator codes and the command and response fields with the
prefix ``GROUPBY_``. It is written by ``registers/generate`` from the one table of the
register map (``registers/register_map.toml``), which also writes the RTL's address
package, the model's constants and the Interface note's register tables, and
``sw/test/command_words.c`` builds the command words of one write and one read with it.
A driver should take its values from the header rather than from this guide.

Command words
-------------

The host sends whole 32-bit words, byte 0 first (Specification, section "Command and
response words"). A read is one command word, and a write is a command word followed by
its data word. Every command is answered by a header word and a data word, in command
order.

===============  ============================================  =========================
Word             Contents                                      Example
===============  ============================================  =========================
read command     [31] 0, [15:0] byte address                   0x0000_010C, read STATUS
write command    [31] 1, [15:0] byte address                   0x8000_0104, write CONTROL
write data       the register value                            0x0000_0001, ARM
response header  [31:24] 0xA5, [16] error, [15:0] address      0xA500_0104
response data    read data, 0 for a write and for an error     0x0000_0000
===============  ============================================  =========================

The bridge takes the next command only after it has written both words of the response,
so a driver may queue several commands and match the responses by order. A header
without 0xA5 or with another address means that the driver has lost its place in the
stream. It must then read and discard words until the chip is empty and send its
commands again, which is also what it does after a detach.

In the testbench the host either drives the core's register bus directly or sends the
same accesses as command words through a model of the FIFO chip and the bridge
(``+usb_host``, or a ``usb_host`` event). The register sequences are the same in both
modes. In CI only ``register_map`` runs through the bridge (``runs/usb_host.md``).

Bring-up after configuration
----------------------------

After the bitstream is loaded, the board PLL locks on the 25 MHz oscillator and the rx
PLL on the forwarded clock of the traffic board. The engine and sram domains stay in
reset until the board PLL has locked, the tx domain until the egress gearing has started
behind it, and the rx domain until the rx PLL has locked and its gearing has started
(Clock and reset plan, section "Resets"). The host cannot read the lock signals, but the
board LEDs show them:

=======  ==========================================================
LED      Meaning
=======  ==========================================================
0        ``engine_ready``, the same as ``STATUS.ready``
1        ``query_active``, the same as ``STATUS.active``
2        rx PLL locked and the ingress gearing started
3        board PLL locked
=======  ==========================================================

The USB-domain registers answer as soon as ``usb_clock`` runs. An engine register
answers with the error bit set while the engine domain is in reset, so the host polls
``STATUS`` and retries on an error. When the rx domain leaves reset, the ingress delay
training runs for 127 us (Specification, section "Ingress delay training"). It needs the
forwarded clock and idle columns from the traffic board.

=============================  =======  =================  ======================================
Register                       Access   Value              Notes
=============================  =======  =================  ======================================
``BRIDGE_ID``                  read     0x4742_5931        USB domain, answers first ("GBY1")
``VERSION``                    read     0x0105_0000        [31:24] 1, [23:16] register map
                                                           revision 5
unmapped address 0x0F0         read     0, error           the error path works
``STATUS``                     poll     ready = 1,         mask 0x0001_0010, expect 0x10,
                                        active = 0         errors retried, 0x0000_0011 after
                                                           reset
``ENGINE_ID``                  read     0x0001_0000
``RX_TRAINING_STATUS``         poll     done = 1,          mask 0x3, expect 0x1
                                        running = 0
``RX_TRAINING_STATUS``         read     [15:8] = 0xFF,     every lane passed and in sync
                                        [23:16] = 0xFF
``RX_LANE_DELAY`` 0 to 7       read     [24] = 1           code in use [6:0], the centre of the
                                                           first [14:8] and last [22:16]
                                                           passing codes
``LINK_STATUS``                read     0x0000_000E        rx clock present, tx link up once
                                                           the egress far end is in sync, XOFF
                                                           sent while not armed
=============================  =======  =================  ======================================

A different ``BRIDGE_ID`` means that the stream is out of step or that another bitstream
is loaded. A ``VERSION`` with another revision in bits 23:16 has another register map,
which a driver written for revision 5 does not know. The ``ENGINE_ID`` value is
fixed, and 0 with the error bit set means that the engine domain is still in reset or
its register crossing still flushes.

``LINK_STATUS.rx link up`` (bit 0) stays 0 at bring-up even on a healthy link, because
the deskew locks on the first start column, which the traffic board sends only with the
first batch of a query. Bring-up therefore judges the ingress lanes by the training
results alone. A lane whose passed bit is 0 reads code 64 with first and last code 0,
and it keeps the rx link down until a later training passes every lane. The host then
checks the board and starts a training as in section "Delay training" before it arms a
query. With a lane failed, every query ends with RX_LINK_WAIT (section "Link waits").

Every case begins with the reads of ``BRIDGE_ID``, the unmapped address, ``STATUS`` and
``ENGINE_ID``. ``register_map`` waits for the training after power-up and then reads
every register at its reset value, ``VERSION`` included, through the bridge. On the
testbench's board, whose lanes have no skew, every lane then reads 0x017C_003E (code 62,
first 0, last 124, passed) and ``RX_TRAINING_STATUS`` 0x00FF_FF01.
``lane_skew_training`` checks the training results on lanes skewed by 20 to 2,260 ps,
with three lanes that fail at code 0.

Delay training
~~~~~~~~~~~~~~

A training runs after every release of the rx reset. The host can start one while no
query is active, for example after the traffic board has been repaired or its skew has
changed. Its codes are stable only while ``done`` = 1 (Interface note, section "Requests
that meet on one register").

=========================  =======  =============  =====================================
Register                   Access   Value          Notes
=========================  =======  =============  =====================================
``RX_TRAINING_CONTROL``    write    0x0000_0001    error while ``STATUS.active`` = 1
``RX_TRAINING_STATUS``     read     running = 1    [1:0] = 2, done = 0
``LINK_STATUS``            read     bit 0 = 0      rx link down while the training runs
``RX_TRAINING_STATUS``     poll     done = 1       mask 0x3, expect 0x1, within 133 us
``RX_TRAINING_STATUS``     read     [15:8] = 0xFF  every lane passed
``RX_LANE_DELAY`` l        read     [24] = 1       code of each lane
=========================  =======  =============  =====================================

``lane_skew_training`` runs this sequence before its first query, and ``register_map``
after its second query. A write during a training starts it again from code 0. An ARM
taken while a training runs is accepted, and the first batch follows the training.

One query
---------

The host sets the query, arms it, waits for its end and reads its figures. The steps and
what the far end sees are in the Interface note, section "Query sequence". Every case
runs this sequence for each of its queries (task ``run_query``), and ``hash_mode`` is
the shortest with one query. ``two_queries`` runs two queries back to back with other
thresholds.

Settings and ARM
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 24 40

   * - Register
     - Access
     - Value
     - Notes
   * - ``STATUS``
     - poll
     - ready = 1, active = 0
     - mask 0x0001_0010, expect 0x10
   * - ``QUERY_ID``
     - write
     - [7:0]
     - in every batch of both links
   * - ``THRESHOLD`` 0 to 3
     - write
     - 0 to 1,024
     - a larger value is stored as 1,024
   * - ``THRESHOLD`` 0 to 3
     - read
     - as stored
     - optional
   * - ``HAVING_CONTROL``, ``HAVING_VALUE_LOW``, ``HAVING_VALUE_HIGH``
     - write
     - section "HAVING filter"
     - only where they change, since they are kept between queries
   * - ``LINK_WAIT``
     - write
     - section "Link waits"
     - only where it changes
   * - ``CONTROL``
     - write
     - 0x0000_0001 (ARM)
     - error unless ``STATUS.ready`` = 1

The traffic board must send the armed ``QUERY_ID`` in its batches, because a batch with
another identifier aborts the query with RX_PROTOCOL. Every setting must be written, and
its response received, before the ARM is sent, because a write answered before the ARM
applies to the query and any setting written after it is refused with an error while the
query is active (Interface note, section "Requests that meet on one register").
``register_map`` writes ``QUERY_ID``, ``THRESHOLD`` 0, the three HAVING registers and
``LINK_WAIT`` after the ARM and checks each refusal and the unchanged value. An ARM
written while ``STATUS.ready`` = 0 is refused with an error and has no effect.

While the query runs
~~~~~~~~~~~~~~~~~~~~

After the ARM, ``STATUS`` shows ingest (state 2) and active = 1, and the ingress return
pair sends RESTART with the query's epoch until the traffic board sends the first batch
of that epoch. The board then sends the query's batches from sequence 0, the last one
flagged LAST. ``ROWS_COMMITTED`` and the other counters read live. After the last row
``STATUS`` shows drain (3), then merge (4), while the group records leave on the egress
link in ascending key order, in batches of up to 1,024 payload bytes. The first egress
batch of the query carries RESTART in a new epoch. The end-of-query frame (flag EOQ, 48
bytes) follows the last record batch, with the status, the counts and the HAVING
settings of the query (Interface note, section "End-of-query frame"), and ``STATUS``
shows finish (5) until every egress batch has been acknowledged.

The host may poll ``STATUS`` at any rate. Every accepted command gets exactly one
response, also across an abort or a domain reset. Apart from the access rules, an engine
register answers with the error bit only while its domain is in reset or the register
crossing flushes. ``poll_across_abort`` and ``poll_across_engine_reset`` read ``STATUS``
back to back through a host abort, an SRAM abort and an engine reset.

End of the query
~~~~~~~~~~~~~~~~

The query has ended when ``STATUS.active`` falls. The engine then sweeps the tables
(state 0, ready = 0, 256 engine cycles) and returns to idle with ready = 1. The last
status code, ``STATUS`` bits 15:8, is 0 for a completed query.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Register
     - Access
     - Notes
   * - ``STATUS``
     - poll
     - ready = 1 and active = 0, then bits 15:8
   * - ``ROWS_COMMITTED``, ``ROWS_SPILLED``, ``RUNS``, ``RECORDS_SENT``, ``GROUPS_FILTERED``
     - read
     - the figures of the end-of-query frame, held until the next ARM
   * - ``RX_BATCHES``, ``RX_CRC_ERRORS``, ``RX_NAKS``
     - read
     - each batch counted once, CRC errors and NAKs of the ingress link
   * - ``SRAM_CORRECTED``
     - read
     - single-bit SRAM corrections since the engine reset
   * - ``LINK_STATUS``
     - read
     - bits 0 and 2 set: rx and tx link up
   * - partition statistics, 0x200 + 0x20p
     - read
     - switch row, first set-full row, hits, inserts, refusals, occupancy, corrections
   * - monitor figures, 0x280 + 0x20p
     - read
     - Specification, section "Clocks and monitors"

The testbench checks each of these against the model after every completed query (task
``check_query``). ``monitor_windows`` checks the monitor figures over two queries, and
``trace_switch`` the switch rows against the trace.

Aborts
------

A query that aborts ends with its cause in ``STATUS`` bits 15:8, in ``CAUSE`` and in
``STICKY_STATUS`` bit n. The egress finishes the batch on its lanes, and the
end-of-query frame then carries the cause as the RESTART batch of a new egress epoch.
The records that the far end holds are a prefix of the exact output, at least as many as
the frame's records sent. The engine sweeps its tables and is ready for the next query
without a reload (Specification, section "Aborts"). The host reads the cause and clears
it:

==================  =======  ===================  =========================================
Register            Access   Value                Notes
==================  =======  ===================  =========================================
``STATUS``          poll     ready = 1,           the last status code n in bits 15:8
                             active = 0
``CAUSE``           read     bit n                optional, a read acknowledges nothing
``STICKY_STATUS``   read     bit n, and bit 17,   the read acknowledges the cause, and
                             18 or 19 after a     ``CAUSE`` bit n falls a few cycles later
                             domain reset
``STICKY_STATUS``   write    the value read       write 1 to clear
``STICKY_STATUS``   read     0
==================  =======  ===================  =========================================

``register_map`` runs the whole sequence after a host abort, with a read of ``CAUSE``
before and after the read of ``STICKY_STATUS`` and writes of 0 and of the other bits,
which clear nothing. Every case with an aborted query reads, clears and rereads
``STICKY_STATUS``. The host then runs the next query, or the same query again from its
first batch when it needs the exact output.

What the host does next depends on the cause:

.. list-table::
   :header-rows: 1
   :widths: 6 20 46 28

   * - Code
     - Cause
     - Next step of the host
     - Run by
   * - 1
     - HOST_ABORT
     - none, the host asked for it (``CONTROL`` = 0x0000_0002 while active)
     - ``host_abort_then_query``, ``having_host_abort_merge``,
       ``link_wait_tx_host_abort``
   * - 2
     - RX_LINK_LOST
     - check the traffic board, ``LINK_STATUS`` and the in-sync bits of
       ``RX_TRAINING_STATUS``, and start a training when the board's skew may have
       changed
     - the ingress unit testbench
   * - 3
     - RX_CLOCK_LOST
     - wait until ``LINK_STATUS`` bit 1 shows the forwarded clock again and
       ``STATUS.ready`` is 1, then check the training that follows the rx reset. On the
       FPGA top the rx PLL drops its lock before the clock watchdog decides, so a
       stopped forwarded clock ends the query with DOMAIN_RESET and ``STICKY_STATUS``
       bit 17 instead (Interface note, section "Where requests meet")
     - ``rx_clock_loss_then_query``, ``link_wait_clock_stop_training``
   * - 4
     - SPILL_FULL
     - the query spilled more rows than the SRAM holds (1,048,576), so run it in parts
       with the filter off and combine their groups
     - ``rate_spill_full`` (``make rate-runs``)
   * - 5
     - SRAM_UNCORRECTABLE
     - run the query again; a rising ``SRAM_CORRECTED`` points at the SRAM
     - ``sram_double_abort``, ``sram_double_late_abort``, ``having_abort_merge``
   * - 6
     - TABLE_UNCORRECTABLE
     - run the query again; ``CORRECTED`` p names the partition
     - no top-level case, the partition unit testbench raises the error
   * - 7
     - ROW_LIMIT
     - the query reached 2^32 - 1 rows, so run it in parts
     - no top-level case, the row-limit run of the hash unit testbench (outside
       ``make unit``)
   * - 8
     - RX_PROTOCOL
     - the board sent a batch with a good CRC and trailer that breaks the framing
       rules: a header count above 256 or unequal to its rows, another query
       identifier, a reserved header byte not 0, or the expected sequence after the
       LAST batch. Fix the board and run again. A wrong trailer count or reserved
       trailer byte is answered with a NAK and counted in ``RX_CRC_ERRORS`` instead
     - no top-level case, the ingress unit testbench
   * - 9
     - TX_PROTOCOL
     - the far end NAKed a batch no longer held; fix the far end and run again
     - no top-level case, the egress unit testbench
   * - 10
     - TX_LINK_LOST
     - check the egress far end and ``LINK_STATUS`` bit 2, and run again
     - no top-level case, the egress unit testbench
   * - 11
     - DOMAIN_RESET
     - a domain was reset by ``DOMAIN_RESET`` or a lost PLL lock, and ``STICKY_STATUS``
       bits 17 to 19 name it; release ``DOMAIN_RESET`` and wait for ready
     - ``rx_reset_epoch_reuse``, ``tx_reset_then_query``, ``sram_reset_then_query``
   * - 12
     - RX_LINK_WAIT
     - section "Link waits"
     - ``link_wait_rx_skew``, ``link_wait_rx_silent``, ``link_wait_failed_lane``
   * - 13
     - TX_LINK_WAIT
     - section "Link waits"
     - ``link_wait_tx_dead_receiver``

An abort in the merge keeps the records of the acknowledged batches at the far end.
``having_host_abort_merge`` writes ``CONTROL`` = 0x0000_0002 once 4 and once 18 record
batches have been received, and checks that the far end holds a prefix of the exact
output and that records sent and groups filtered lie within their bounds. A frame that
is not acknowledged within 65,536 engine cycles (1.31 ms) in a row while the egress link
is down, or while the sent frame waits for its acknowledgement, is given up, and the
cause is then seen only in ``STATUS`` and ``STICKY_STATUS``. The egress discards a frame
given up on, so no sending of it starts after the query has ended.

An engine reset is not an abort. It ends a query with no frame, ``STATUS`` then shows
the last status code 0, and only ``STICKY_STATUS`` bit 16 records it (section "Domain
resets").

Domain resets
-------------

The host resets the engine, rx, tx and sram domains through ``DOMAIN_RESET`` (bits 0 to
3). A domain stays in reset while its bit is 1 and leaves it 18 cycles of its own clock
after the bit is cleared. The usb domain has no register, and the FIFO chip resets it
when it stops ``usb_clock``. What each reset does to a running query, and what every
port shows during and after it, is in the Interface note, section "Per-domain resets".
The sequence of the testbench (task ``pulse_domain_reset``) is:

===================  =======  ===============  ============================================
Register             Access   Value            Notes
===================  =======  ===============  ============================================
``DOMAIN_RESET``     write    1 << d           d = 0 engine, 1 rx, 2 tx, 3 sram
(wait)                                         2 us
``ENGINE_ID``        read     0, error         only during an engine reset
``DOMAIN_RESET``     write    0
``ENGINE_ID``        read     0x0001_0000      or an error while the crossing still flushes
                              or error
``STATUS``           poll     ready = 1        errors retried
===================  =======  ===============  ============================================

The next query needs every setting written again after an engine reset, because the
engine registers return to their reset values. A write sent just after the release can
be refused with an error while the register crossing flushes, so the host repeats a
refused write until it is answered without error. The engine resets of
``engine_reset_then_query``, ``poll_across_engine_reset`` and ``having_between_queries``
are followed by writes of ``HAVING_VALUE_HIGH`` made this way, and the testbench checks
that every read before the accepted write shows the reset value. ``register_map`` sets
all four bits in one write, reads ``ENGINE_ID`` and ``STATUS`` with the error bit and
``BRIDGE_ID`` and ``VERSION`` without it, and reads the whole map at its reset values
after the release.

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 24

   * - Domain
     - Effect on a running query
     - Kept through the reset
     - Cases
   * - engine
     - ends with no frame, last status 0, ``STICKY_STATUS`` bit 16
     - ``CAUSE``, ``STICKY_STATUS``, ``DOMAIN_RESET``, the trace sample RAM and the
       training results, which read 0 until the engine sees ``done`` again. Every
       engine register returns to its reset value (``QUERY_ID`` 0, ``THRESHOLD``
       1,024, filter off, ``LINK_WAIT`` 100,000).
     - ``engine_reset_then_query``, ``poll_across_engine_reset``,
       ``having_between_queries``, ``first_access_after_resets``
   * - rx
     - DOMAIN_RESET with its frame, bit 17
     - the ingress epoch counter and every register; a training runs after the release
     - ``rx_reset_epoch_reuse``, ``lane_skew_training``, ``first_access_after_resets``
   * - tx
     - DOMAIN_RESET with its frame, bit 18
     - the egress epoch counter and every register
     - ``tx_reset_then_query``, ``first_access_after_resets``
   * - sram
     - DOMAIN_RESET with its frame, bit 19
     - every register; the SRAM contents are never read again
     - ``sram_reset_then_query``, ``first_access_after_resets``
   * - usb
     - none, the query runs on to exact records and its frame
     - every engine register, the HAVING settings and ``CAUSE``. ``DOMAIN_RESET``
       returns to 0, and ``STICKY_STATUS`` is rebuilt from ``CAUSE``.
     - ``usb_reset_during_ingest``, ``usb_reset_during_merge``,
       ``usb_reset_keeps_cause``, ``having_usb_reset``

A usb reset releases every domain that the host held in reset through ``DOMAIN_RESET``.
After it the driver discards what it reads until the chip is empty, and its first read
of ``STICKY_STATUS`` shows exactly the causes that ``CAUSE`` still held, so a cause that
the host had not read is not lost. A cause read just before the usb reset may be
reported twice. The usb cases check that first read and that engine registers answer
again after a few error answers.

Trace capture
-------------

Trace capture records 144 bits of one probe group every engine cycle into 2,048 samples
and stops a set number of samples after its trigger. The probe groups and the triggers
are in the Specification, section "Trace capture", and the host's view in the Interface
note, section "Register map". ``trace_switch`` runs the sequence below with probe group
1 and then 2, the switch-row trigger and a post-trigger count of 1,000:

========================  ===========  =============  ===========================================
Register                  Access       Value          Notes
========================  ===========  =============  ===========================================
``TRACE_MASK`` 0 to 4     write        0              used by the match trigger only
``TRACE_VALUE`` 0 to 4    write        0              used by the match trigger only
``TRACE_STATUS``          read         0              before the first arm only
``TRACE_CONTROL``         write        0x03E8_0029    probe group 1 [2:0], arm [3], trigger
                                                      source 2 (switch row) [5:4], post-trigger
                                                      count 1,000 [26:16]
(query)
``TRACE_STATUS``          poll         done = 1       mask 0x4, then triggered = 1, armed = 0,
                                                      trigger position [26:16], filled [3]
``TRACE_READ_ADDRESS``    write        a              for each sample address a
``TRACE_DATA`` 0 to 4     read                        bits 143:0 of sample a, word 4 in [15:0]
========================  ===========  =============  ===========================================

The last sample is at (trigger position + post-trigger count) mod 2,048. With filled = 0
the samples are at addresses 0 to that one, and with filled = 1 the whole buffer holds
samples, the oldest one address after the last. The testbench reads every written
sample, newest first, and compares it with its own record of the probe group.
``register_map`` arms with a mask of 0, which triggers on the first sample, so
``TRACE_STATUS`` reads 0x0000_0006 (triggered and done), and a write of 0 to
``TRACE_CONTROL`` disarms and keeps the status. Reads of ``TRACE_DATA`` while armed
return contents of undefined age, and the sample RAM keeps its contents through an
engine reset. The other probe groups, the match, abort and set-full triggers and writes
while armed are checked only in the unit testbench.

HAVING filter
-------------

The filter drops every group whose COUNT or SUM fails one signed 64-bit compare with a
constant (Specification, section "HAVING filter"). It is set by three registers, which
keep their values for later queries until the host writes them or an engine reset
returns them to 0 (filter off). A usb reset keeps them.

======================  =====  =================================================
Register                Bits   Contents
======================  =====  =================================================
``HAVING_CONTROL``      0      enable
                        1      field, 0 COUNT, 1 SUM
                        4:2    operator: 0 >=, 1 >, 2 <=, 3 <, 4 =, 5 <>
``HAVING_VALUE_LOW``    31:0   constant, bits 31:0
``HAVING_VALUE_HIGH``   31:0   constant, bits 63:32, two's complement
``GROUPS_FILTERED``     31:0   groups dropped by the query, read only
======================  =====  =================================================

A write of ``HAVING_CONTROL`` with operator 6 or 7 is refused as a whole with an error
and leaves the register unchanged. COUNT is compared as a zero-extended 64-bit value, so
COUNT >= c holds for every negative c. The testbench writes only the registers whose
value differs from what they hold (task ``write_having``) and reads all three back
before the ARM. Settings of the cases:

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 13 13 12

   * - Case
     - Filter
     - ``HAVING_CONTROL``
     - ``HAVING_VALUE_LOW``
     - ``HAVING_VALUE_HIGH``
     - ``QUERY_ID``
   * - ``having_count_spill``
     - COUNT >= 3
     - 0x01
     - 0x0000_0003
     - 0x0000_0000
     - 0x21
   * - ``having_count_spill``
     - COUNT <> 3
     - 0x15
     - 0x0000_0003
     - 0x0000_0000
     - 0x22
   * - ``having_sum_signed``
     - SUM < -6,442,450,944
     - 0x0F
     - 0x8000_0000
     - 0xFFFF_FFFE
     - 0x31
   * - ``having_all_filtered``
     - COUNT >= 2^32
     - 0x01
     - 0x0000_0000
     - 0x0000_0001
     - 0x41
   * - ``having_all_filtered``
     - filter off, settings kept
     - 0x0C
     - 0x0000_0000
     - 0x0000_0001
     - 0x43
   * - ``having_between_queries``
     - SUM > 0
     - 0x07
     - 0x0000_0000
     - 0x0000_0000
     - 0x51

A query whose groups all fail sends no record batch, only its end-of-query frame. Bytes
1 and 40 to 47 of the frame repeat the settings that the query ran with, and bytes 36 to
39 the groups filtered, so the far end can see that the filter it asked for was applied.
For a completed query ``RECORDS_SENT`` plus ``GROUPS_FILTERED`` is its number of groups.
``having_between_queries`` ends its third query with an engine reset and runs the fourth
on the reset values, ``having_usb_reset`` stops ``usb_clock`` in the merge and runs the
next query on the kept settings without writing them, ``having_abort_merge`` and
``having_host_abort_merge`` check groups filtered after an abort, and ``register_map``
writes every ``HAVING_CONTROL`` code.

Link waits
----------

A link that never comes up after the ARM raises no other cause, so each direction has a
wait of ``LINK_WAIT`` engine cycles (Specification, section "Link waits"):

================  =======  ===========  ==============================================
Register          Address  Bits         Contents
================  =======  ===========  ==============================================
``LINK_WAIT``     0x148    23:0         engine cycles of the rx and tx waits, 0 turns
                                        both off, reset value 100,000 (2 ms)
================  =======  ===========  ==============================================

The rx wait counts from the ARM while the rx link is down and ends the query with
RX_LINK_WAIT (12) when it reaches ``LINK_WAIT``. The tx wait counts while a sent egress
batch has had no acknowledgement advance and ends the query with TX_LINK_WAIT (13). XOFF
from the far end does not start the tx wait as long as the far end acknowledges what it
has received. ``LINK_WAIT`` is written with the other settings before the ARM and is
refused with an error while a query is active. It stays set for later queries, and an
engine reset returns it to 100,000. The testbench writes it only when the query's value
differs from what the register holds, and reads it back before the ARM of a query
with a link event or a wait of its own.

The reset value lets the traffic board start sending up to about 1.8 ms after the ARM. A
board that starts later needs a longer wait (at most 2^24 - 1 cycles, 335 ms), and a
board whose start is not known needs a wait of 0. With a wait of 0 a link that never
comes up holds the query until the host aborts it. A healthy rx link stays down after
the ARM for as long as a delay training taken with it, up to 133 us (6,667 cycles), so a
shorter wait can end a healthy query with RX_LINK_WAIT. A link that comes up within 8
engine cycles of the expiry may end the query either way, and so may an acknowledgement
that arrives within 8 cycles of the tx wait's expiry.

After RX_LINK_WAIT the host looks for the reason the rx link stayed down. The training
results show a failed lane (``RX_TRAINING_STATUS`` bits 15:8 not 0xFF, the lane's
``RX_LANE_DELAY`` bit 24 = 0). A failed lane is trained again only by a training that
the host starts or by an rx reset, so every later query aborts the same way until a
training passes every lane (Design review, sixth review, finding 36):

=========================  =======  =====================  ================================
Register                   Access   Value                  Notes
=========================  =======  =====================  ================================
``STATUS``                 poll     ready = 1, active = 0  last status code 12
``STICKY_STATUS``          read,    bit 12                 as in section "Aborts"
                           write
``RX_TRAINING_STATUS``     read     [15:8] not 0xFF        the failed lanes
``RX_LANE_DELAY`` l        read     0x0000_0040            a failed lane, code 64
(repair the board)
``RX_TRAINING_CONTROL``    write    0x0000_0001            allowed while no query is active
``RX_TRAINING_STATUS``     poll     done = 1               mask 0x3, expect 0x1, within
                                                           133 us
``RX_TRAINING_STATUS``     read     [15:8] = 0xFF          every lane passed
``RX_LANE_DELAY`` 0 to 7   read     [24] = 1               code of each lane
(next query)                                               section "One query"
=========================  =======  =====================  ================================

``link_wait_failed_lane`` reads the training results before its ARM, after a training
that it starts with lane 3 failing (``RX_TRAINING_STATUS`` 0x00F7_F701), and runs the
rest of the sequence after the abort.

With every lane passed, an rx link that stays down comes from the board: lanes skewed
beyond the deskew queues or lanes that send no commas. A late lane realigns on the idle
commas, so the in-sync bits of ``RX_TRAINING_STATUS`` read 0xFF and only the board shows
such a lag. Between 59 and 65 bits of lag the deskew locks on some start columns and not
on others, depending on their phase, and a batch whose start column found no lock is
sent again after the next batch's NAK, so such a query can still end exact. From 66 bits
no start column locks, and the query ends with RX_LINK_WAIT (``lane_slip_overflow``,
68 bits, and Verification note, section "Lane skew beyond the deskew queues"). A
forwarded clock that is missing or stops ends the query at once, not with the wait: with
RX_CLOCK_LOST while ``rx_pll_locked`` stays high, and with DOMAIN_RESET and
``STICKY_STATUS`` bit 17 when the rx PLL drops its lock first, as on the FPGA top.

After TX_LINK_WAIT the egress far end's return pair was in sync but its receiver took
none of our batches. The frame of the abort is then not acknowledged either, so the
abort ends without it after 65,536 engine cycles (1.31 ms) and the egress discards it.
The host reads the cause from ``STATUS`` and ``STICKY_STATUS`` and checks the far end
before the next query.

The link-wait cases exercise these sequences. ``LINK_WAIT`` is given for each query in
turn:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - ``LINK_WAIT``
     - Sequence
   * - ``link_wait_rx_skew``
     - 100,000, 100,000
     - lane 5 late by 70 bits, RX_LINK_WAIT 2 ms after the ARM, then a query with the
       lag removed
   * - ``link_wait_rx_silent``
     - 100,000, 10,000, 10,000
     - every lane sends random data symbols and no comma while the forwarded clock
       runs, RX_LINK_WAIT, then lanes 2 and 5 at constant 0, RX_LINK_WAIT, then a query
       on live lanes
   * - ``link_wait_failed_lane``
     - 10,000, 10,000
     - a training that the host starts fails lane 3, RX_LINK_WAIT, the lane repaired on
       the board, ``RX_TRAINING_CONTROL``, every lane passed, then a query
   * - ``link_wait_clock_stop_training``
     - 100,000, 100,000
     - ``RX_TRAINING_CONTROL`` just before the ARM, the forwarded clock stopped for
       200 us, 40 us after the ARM, while that training runs, RX_CLOCK_LOST with its
       frame, then a query once the clock is back
   * - ``link_wait_rx_late``
     - 10,000
     - the board off at the ARM and started 9,000 cycles after it, exact results
   * - ``link_wait_rx_edge``
     - 10,000, 10,000
     - the board started 9,963 cycles after the ARM, so the rx link comes up next to
       the expiry, either outcome accepted and checked, then a query
   * - ``link_wait_tx_dead_receiver``
     - 10,000, 10,000
     - an egress receiver that takes nothing while its return pair is in sync,
       TX_LINK_WAIT, the abort ended without its frame, then a query with the receiver
       alive
   * - ``link_wait_tx_xoff``
     - 10,000
     - XOFF from the first record batch on, held 300 us (15,000 cycles) while the far
       end acknowledges, exact results
   * - ``link_wait_tx_host_abort``
     - 20,000, 0, 100,000
     - with the receiver dead, ``CONTROL`` = 0x0000_0002 5,000 cycles after the first
       egress batch reached the far end, HOST_ABORT kept and the abort ended by its
       frame rule, the same with a wait of 0, then a query with the receiver alive
   * - ``link_wait_off_late_board``
     - 0, 100,000
     - the board started 120,000 cycles (2.4 ms) after the ARM, exact results, then a
       query at the reset value

For a query whose rx link never comes up the testbench also writes ``LINK_WAIT`` while
the query is active and checks the error and the unchanged value. After a query with a
link event or a wait of its own it reads ``LINK_WAIT`` back and checks
``STICKY_STATUS`` bits 13:12 before it clears the cause.
