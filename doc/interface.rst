Interface
=========

This note gives what is seen at the ports of ``groupby_core`` and at its registers,
fully enough to verify the core from outside. The formats carried on the links (columns,
headers, trailers, records, return-pair messages) and the rules of the algorithm are in
the Specification, sections "Link framing" and "Aggregation partition", and are not
repeated here. Wherever two requests can meet on one address or resource, the outcome
is stated below, or the order is stated to be free.

The core has five reset domains, one per clock: engine (``clk_engine`` 50 MHz, with the
monitor clock derived from it), rx (``clk_rx_word`` 150 MHz), tx (``clk_tx_word``
150 MHz), sram (``clk_sram`` 150 MHz) and usb (``clk_usb`` 100 MHz).

Ports
-----

=======================  =====  ============  ==============================================
Port                     Dir    Clock         Meaning
=======================  =====  ============  ==============================================
board_reset_n            in     async         every domain in reset while low
engine_pll_locked        in     async         engine and sram domains in reset while low
rx_pll_locked            in     async         rx domain in reset while low
tx_pll_locked            in     async         tx domain in reset while low
rx_lane_word[8][4]       in     clk_rx_word   ingress lanes, bit 0 first on the wire
rx_return_bit            out    clk_rx_word   ingress return pair, 150 Mb/s
tx_lane_word[4][4]       out    clk_tx_word   egress lanes, bit 0 first on the wire
tx_return_samples[4]     in     clk_tx_word   egress return pair, four samples a bit
sram_address[21]         out    clk_sram      beat address, row * 2 + beat
sram_data_out[36]        out    clk_sram
sram_data_enable         out    clk_sram      drive ``sram_data_out`` onto the bus
sram_write_n             out    clk_sram
sram_advance_n           out    clk_sram      held low, every access is a single beat
sram_enable_n            out    clk_sram      low for a bus cycle, high when idle
sram_data_in[36]         in     clk_sram
request_valid            in     clk_usb
request_ready            out    clk_usb
request_write            in     clk_usb
request_address[16]      in     clk_usb       byte address, bits 1:0 must be 0
request_data[32]         in     clk_usb       write data
response_valid           out    clk_usb       one cycle per response
response_data[32]        out    clk_usb
response_error           out    clk_usb
engine_ready             out    clk_engine    same as ``STATUS.ready``
query_active             out    clk_engine    same as ``STATUS.active``
trigger_out              out    clk_engine    trace trigger, low until trace capture is built
=======================  =====  ============  ==============================================

A domain's reset is asserted asynchronously and released synchronously to its own
clock, 16 cycles after the second synchronizer flop. The domain is also held in reset
while its bit of ``DOMAIN_RESET`` is 1 (engine, rx, tx, sram) and, for rx, while the
forwarded clock is detected as stopped. The usb domain is reset by ``board_reset_n``
alone. The sources of every reset are listed in the Clock and reset plan.

Register map
------------

Registers are 32 bits wide at byte addresses on the register bus. USB-domain registers
are answered by the bridge without the engine. Engine-domain registers are reached
through the register crossing, and every access to them while the engine domain is in
reset is answered with ``response_error`` = 1 and data 0.

USB-domain registers:

=======  ===============  ====  =============================================================
Address  Name             Type  Contents
=======  ===============  ====  =============================================================
0x000    BRIDGE_ID        RO    0x4742_5931
0x004    STICKY_STATUS    RW1C  bit n (1 to 11) set when a query ended with status code n;
                                bit 16 engine, 17 rx, 18 tx, 19 sram domain reset seen
0x008    DOMAIN_RESET     RW    bit 0 engine, 1 rx, 2 tx, 3 sram: the domain is held in
                                reset while its bit is 1
=======  ===============  ====  =============================================================

Engine-domain registers:

=================  =====================  ====  ================================================
Address            Name                   Type  Contents
=================  =====================  ====  ================================================
0x100              ENGINE_ID              RO    0x0001_0000
0x104              CONTROL                WO    bit 0 ARM, bit 1 ABORT
0x108              QUERY_ID               RW    [7:0]
0x10C              STATUS                 RO    [3:0] state, [4] ready, [15:8] last status
                                                code, [16] active
0x110 + 4p         THRESHOLD p            RW    [10:0], 0 to 1,024
0x120              ROWS_COMMITTED         RO
0x124              ROWS_SPILLED           RO
0x128              RUNS                   RO
0x12C              RECORDS_SENT           RO
0x130              MONITOR_CONTROL        RW    bit 0 enable of the monitor clock, 1 after
                                                reset
0x200 + 0x20p      SWITCH_ROW p           RO    0xFFFF_FFFF when none
0x204 + 0x20p      FIRST_SET_FULL_ROW p   RO    0xFFFF_FFFF when none
0x208 + 0x20p      HITS p                 RO
0x20C + 0x20p      INSERTS p              RO
0x210 + 0x20p      REFUSED_THRESHOLD p    RO
0x214 + 0x20p      REFUSED_SET_FULL p     RO
0x218 + 0x20p      OCCUPANCY p            RO
0x21C + 0x20p      CORRECTED p            RO    single-bit corrections in the table of p
0x280 + 0x20p      WINDOW_HITS p          RO    [10:0] hits of the last completed window
0x284 + 0x20p      WINDOW_RANGE p         RO    [10:0] least, [26:16] greatest hits of a
                                                completed window
0x288 + 0x20p      WINDOWS p              RO    [15:0] completed windows, stops at 0xFFFF
0x28C + 0x20p      MONITOR_OCCUPANCY p    RO    [10:0] occupancy at the last monitor sample
0x290 + 0x20p      QUARTER_ROW p          RO    partition row count at which occupancy
                                                reached a quarter of the threshold,
                                                0xFFFF_FFFF when never
0x294 + 0x20p      HALF_ROW p             RO    the same for half of the threshold
0x298 + 0x20p      THREE_QUARTER_ROW p    RO    the same for three quarters
0x29C + 0x20p      FULL_ROW p             RO    the same for all of the threshold
0x300              RX_BATCHES             RO    committed batches
0x304              RX_CRC_ERRORS          RO
0x308              RX_NAKS                RO
0x30C              RX_DUPLICATES          RO
0x310              TX_BATCHES             RO
0x314              TX_REPLAYS             RO
0x318              SRAM_CORRECTED         RO
0x31C              LINK_STATUS            RO    [0] rx link up, [1] rx clock present,
                                                [2] tx link up, [3] rx xoff (sent),
                                                [4] tx xoff (from the far end)
=================  =====================  ====  ================================================

The state field of ``STATUS`` counts 0 sweep, 1 idle, 2 ingest, 3 drain, 4 merge,
5 finish and 6 abort. ``ready`` is 1 only in idle after the sweep, and only while the
rx, tx and sram domains are out of reset. ``active`` is 1 from
an accepted ARM until the query has ended. The last status code is that of the last
query to end, and 0 after an engine reset.

Reset values are 0 except ``THRESHOLD`` p (1,024), ``MONITOR_CONTROL`` (1),
``SWITCH_ROW`` p, ``FIRST_SET_FULL_ROW`` p and the four crossing rows of each partition
(0xFFFF_FFFF). Counters and statistics behave as follows:

* ``ROWS_COMMITTED``, ``ROWS_SPILLED``, ``RUNS`` and ``RECORDS_SENT`` are cleared by an
  accepted ARM and read live during ingest, drain and merge. From the end of the merge,
  or from the abort, they hold the figures of the end-of-query frame until the next
  ARM. After an abort these are the figures of the cycle before the abort.
* The statistics of each partition (0x200 to 0x27C) and ``RX_BATCHES`` to
  ``RX_DUPLICATES`` are cleared by an accepted ARM and hold their final values until
  the next ARM.
* ``TX_BATCHES`` and ``TX_REPLAYS`` are cleared when the end-of-query frame of a query
  is acknowledged, so they read 0 after a query has ended normally, and count the
  batches of the next query from there.
* ``SRAM_CORRECTED`` is cleared only by an engine reset and counts across queries.
* The monitor registers (0x280 to 0x2FF) are defined in the Specification, section
  "Clocks and monitors". They are cleared by an accepted ARM while
  ``MONITOR_CONTROL.enable`` is 1, hold their values after the query until the next
  ARM, and hold them, ARM included, while the enable is 0. The window figures and
  ``MONITOR_OCCUPANCY`` are read from a copy taken once per monitor cycle (every four
  engine cycles) and reach it at most 11 engine cycles after the partition counted the
  row. The crossing rows are engine registers and are current in the cycle after the
  row. Two reads may therefore return figures of different monitor cycles.
* ``MONITOR_CONTROL`` can be written at any time. The monitor clock starts or stops at
  the next monitor cycle boundary, within 8 engine cycles.

The addresses 0x400 to 0x4FF are reserved for trace capture, which is not built yet,
so they behave as unmapped.

Access rules:

* An unmapped address reads 0 with ``response_error`` = 1, and a write to it is
  ignored with ``response_error`` = 1.
* A write to an RO register is ignored with ``response_error`` = 1, and a read of
  ``CONTROL`` returns 0 with ``response_error`` = 1.
* A write of ``THRESHOLD`` p above 1,024 stores 1,024 and is answered without error.
* A write of ``QUERY_ID`` or ``THRESHOLD`` p while ``STATUS.active`` = 1 is ignored with
  ``response_error`` = 1.
* ARM is accepted only while ``STATUS.ready`` = 1; otherwise the write has no effect and
  is answered with ``response_error`` = 1.
* ABORT while ``STATUS.active`` = 1 aborts the query with HOST_ABORT. ABORT while no
  query is active has no effect and is answered without error.
* A ``CONTROL`` write with ARM set while ``STATUS.ready`` = 0 is refused as a whole with
  ``response_error`` = 1, so an ABORT in the same write has no effect. While ready, the
  ARM is accepted and an ABORT beside it has no effect.
* A counter is read as one 32-bit snapshot. A read in the cycle that the counter
  changes returns the value before or after the change, never a mix of the two.
* ``STICKY_STATUS`` bits are cleared by writing 1. A bit that is set in the same cycle
  as a write clears it stays set. Bits 16 to 19 (engine, rx, tx, sram) are set when the USB
  domain sees that domain's reset asserted while a query is active, so the resets of
  power-up and of an idle engine leave them 0.

Register bus
------------

A request is accepted on a rising edge of ``clk_usb`` where ``request_valid`` and
``request_ready`` are both high. Every accepted request gets exactly one response, a
single cycle of ``response_valid`` with ``response_data`` (read data, 0 for a write)
and ``response_error``. There is no backpressure on responses. At most one request is
outstanding, so ``request_ready`` is low from the cycle after an acceptance until the
cycle after its response. A USB-domain register, or an engine-domain register while
the engine domain is in reset, answers in the cycle after the acceptance. The latency
of an engine-domain register includes two crossings and is not fixed.

``request_ready`` is low while the usb domain is in reset. If the engine domain enters
reset while a request is in the crossing, the USB side completes that request with
``response_error`` = 1 and data 0 and does not wait for the engine. A write that had
reached the engine before its reset may or may not have taken effect, which is
harmless because the engine reset returns every engine register to its reset value.
The register crossing is never flushed by a query abort, so an abort never loses a
response.

Query sequence
--------------

Seen from the host:

1. Read ``STATUS`` until ``ready`` = 1.
2. Write ``QUERY_ID`` and ``THRESHOLD`` 0 to 3.
3. Write ``CONTROL`` with ARM. The response comes without error once the engine has
   taken the ARM, and ``STATUS`` then shows ingest and ``active`` = 1. The ingress
   receiver is armed through the crossing a few ``clk_rx_word`` cycles later.
4. The ingress return pair sends RESTART with the new epoch until the first batch of
   that epoch arrives with a good CRC, then ACK, NAK and STATUS messages. The traffic
   board sends the query's batches from sequence 0, the last one flagged LAST. A query
   of no rows is a single LAST batch with count 0.
5. After the last row has passed the partitions, ``STATUS`` shows drain, then merge,
   and records leave on the egress link in ascending key order, 64 to a batch, the
   first batch of the query flagged RESTART in a new egress epoch.
6. After the last record batch the end-of-query frame is sent with status 0 and the
   state is finish. The query ends when every egress batch, the frame included, has
   been acknowledged: ``active`` falls, the last status code is set, the tables are
   swept (state sweep, ``ready`` = 0) and the engine returns to idle with ``ready`` = 1.

A query that ends with status n, from 1 to 11, also sets bit n of ``STICKY_STATUS``.

Ingress link port
-----------------

The eight lanes carry 8b/10b symbols at 600 Mb/s, four bits per lane per
``clk_rx_word`` cycle, so a symbol takes 2.5 cycles. The receiver aligns every lane on
K28.5 and deskews the lanes on the start and end columns. ``LINK_STATUS.rx link up`` is
1 while every lane is aligned and deskewed. A batch is committed only when it passes
the checks given in the Specification, section "Exactly-once delivery", and only then
are its rows seen by the engine. Rows enter the partitions in commit order.

The return bit is one bit per ``clk_rx_word`` cycle (150 Mb/s). Messages follow each
other without gaps, each one starting with K28.5, and a slot with nothing else to say
carries STATUS. The return pair sends:

=========================================  =============================================
Receiver state                             Return pair sends
=========================================  =============================================
rx domain in reset                         a constant 0 (no valid symbols)
out of reset, not armed                    STATUS with XOFF = 1
armed, first batch of the epoch not seen   RESTART(epoch) in every message slot
armed, running                             NAK when one is pending, else
                                           ACK(expected - 1) once a batch is committed,
                                           else STATUS(expected)
=========================================  =============================================

XOFF is a level repeated in every message. It is 1 while fewer than 384 entries of the
batch buffer are free (derived in the Specification, section "Backpressure"), while the
receiver is not armed, while the tables are swept, in idle and while an abort is in
progress. The far end is assumed to finish a batch it has started when XOFF arrives
and to react within 0.15 us, and the threshold leaves room for that batch. A batch that
still finds no room is answered with NAK(expected).

Egress link port
----------------

The four lanes carry 8b/10b symbols at 600 Mb/s each. Between batches every lane sends
K28.5. A batch is never split by idles once its start column has been sent. The return
pair is sampled four times per bit and decoded as in the ingress direction. When it
shows XOFF = 1 the sender finishes the batch it is sending and then sends idles until
XOFF = 0. Only messages of the sender's open epoch count, so the first batch of a new
epoch is sent whatever XOFF the far end showed before. ``LINK_STATUS.tx link up`` is 1
while the selected sampling phase of the return pair is in comma sync (Specification,
section "Link supervision").

The sender holds up to 5 batches that have not been acknowledged. A NAK(s) of a held,
sent batch replays from s and acknowledges nothing. A NAK of a batch behind the oldest
held one, or more than one past the last batch sent, aborts the query with
TX_PROTOCOL, and a NAK of the batch right after the last one sent is ignored. An ACK of
a batch not sent or no longer held, and any message whose epoch bits differ from the
sender's epoch, are ignored. When no ACK has advanced for 2^14 ``clk_tx_word`` cycles
while a sent batch is unacknowledged, the sender replays from the oldest held batch.

A query aborts with TX_LINK_LOST when ``tx link up`` falls while it is active and a
batch is outstanding, and with RX_LINK_LOST when ``rx link up`` falls while it is
armed. The end-of-query frame of an aborted query is sent once the egress link is up. If the link has been down for 65,536
engine cycles (1.31 ms) in a row before the frame is acknowledged, the query ends
without it, and its cause is then seen only in ``STATUS`` and ``STICKY_STATUS``. The
same limit applies to the frame of a query that completes.

SRAM port
---------

The port drives one 2M x 36 NoBL pipelined SRAM. Every bus cycle is one beat: a row
is two beats at beat addresses ``row * 2`` (codeword bits 35:0) and ``row * 2 + 1``
(bits 71:36). ``sram_advance_n`` is always low. At the core boundary the write data of a
write appears on ``sram_data_out`` with ``sram_data_enable`` high two cycles after its
address (``SRAM_WRITE_DATA_DELAY``). The core samples a read beat on the sixth rising
edge after the edge that launched its address (``SRAM_READ_LATENCY``), which counts the
output register, the two-stage SRAM pipeline, the half cycle of the inverted forwarded
clock and the input register. When idle, ``sram_enable_n`` and ``sram_write_n`` are
high and ``sram_data_enable`` is low.

Writes happen only while a query ingests, and reads only during its merge. A merge
starts only after every write of the query has left the core, so a read never meets a
write to the same row, and the bus turns around once per query. The core reads only
rows that the same query has written, so the SRAM's contents at power-up and after an
aborted query are never used.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two rows of one new key back to back in one partition, in one ingress cycle or
       in adjacent ones
     - The first inserts, and the second hits the new slot through the forwarding path.
       The result is that of processing the rows one at a time in commit order.
   * - Two new keys of one set back to back, with one free way
     - The first in commit order inserts, and the second is refused SET_FULL.
   * - Register write during a query
     - QUERY_ID and THRESHOLD writes are refused with an error, CONTROL.ARM is refused,
       ABORT aborts, and DOMAIN_RESET takes effect at once.
   * - Host read of a counter while it updates
     - The value before or after the update.
   * - Host read of STATUS while the state changes
     - The old or the new word, never a mix.
   * - ARM while not ready (sweep, active query, engine reset, or rx, tx or sram domain
       in reset)
     - Refused with an error, no effect.
   * - ARM in the engine cycle in which STATUS.ready rises
     - ARM is judged in the engine cycle in which it is executed, against the ready of
       that cycle.
   * - ABORT while idle or during the sweep
     - No effect, no error.
   * - ABORT during drain, merge or finish
     - The query ends with HOST_ABORT. Records in acknowledged batches stay delivered,
       unacknowledged batches are discarded, and the end-of-query frame carries
       HOST_ABORT as the RESTART batch of a new egress epoch.
   * - ABORT in the cycle in which the query ends normally
     - If the ABORT comes first in the engine's order the query aborts, otherwise it
       has no effect.
   * - Two abort causes in one engine cycle
     - The first in the order HOST_ABORT, RX_CLOCK_LOST, DOMAIN_RESET, then ascending
       code, is recorded. Causes after the first are ignored until the query has ended.
   * - A STICKY_STATUS bit set in the cycle of a write that clears it
     - The bit stays set.
   * - Batch in the first cycle after a reset ends
     - After an rx reset the lanes are not aligned yet, and after an engine reset, or a
       tx or sram reset that aborted the query, the receiver is not armed. Either way
       the batch is not committed and not answered, and the board sends it again after
       the next RESTART. The usb domain is never reset alone.
   * - Batch with a good CRC of an old epoch
     - Dropped without answer.
   * - Duplicate batch (same epoch, sequence behind expected)
     - Dropped, and answered by the standing ACK(expected - 1).
   * - Batch that finds no room in the batch buffer
     - Dropped and answered as a failed check, NAK(expected).
   * - NAK for a batch no longer held by the egress sender
     - Abort with TX_PROTOCOL.
   * - Batch with a good CRC in the current epoch, the expected sequence number, and a
       count mismatch or another query identifier
     - Abort with RX_PROTOCOL, not a NAK (Specification, section "Exactly-once
       delivery").
   * - XOFF arriving mid-batch, either direction
     - The sender finishes the batch it has started, then pauses.
   * - Host access while the engine domain is in reset
     - USB-domain registers answer normally, engine-domain ones with an error.
   * - Loss of the forwarded clock together with the rx reset that it causes
     - RX_CLOCK_LOST. The detector's flag reaches query control no later than the
       synchronized rx reset, and comes first in the order of causes.

Per-domain resets
-----------------

A reset of one domain alone flushes every crossing that domain has, and the other side
of each crossing treats that reset as having entered the flush, so no stale entry
survives on either side. No port accepts a transfer while the logic behind it is in
reset: ``request_ready`` is low during a usb reset, a batch is never committed while
the rx or engine domain is in reset, the egress lanes send no batch during a tx reset,
and the SRAM port is idle during an sram or engine reset.

=======  ==============================================  =========================================
Domain   During the reset                                After it ends
=======  ==============================================  =========================================
engine   The query, if any, ends with no end-of-query    State sweep for 512 cycles with XOFF
         frame. Every crossing is flushed and the        held and ARM refused, then idle with
         ingress receiver is disarmed (STATUS,           ready = 1. Every engine register has
         XOFF = 1). Engine registers answer with an      its reset value, last status 0.
         error, USB registers normally. Egress           Table contents from before the reset
         lanes send idles, SRAM port idle.               are never seen.
         ``STICKY_STATUS`` bit 16 is set if a
         query was active.
rx       Return bit constant 0, lanes ignored. A         Lanes realign on commas. The receiver
         query in progress aborts with DOMAIN_RESET      is unarmed (STATUS, XOFF = 1). Its
         (RX_CLOCK_LOST if the forwarded clock           epoch counter is kept, so the next ARM
         stopped) and sends its end-of-query frame.      sends RESTART with a new epoch. The
         Registers answer. Bit 17 is set if a query      board has lost sync and accepts it.
         was active.
tx       Egress lanes constant 0 (no commas), so the     Lanes send K28.5. The egress epoch
         far end loses sync. A query in progress         restarts from 0. An aborted query's
         aborts with DOMAIN_RESET. Registers answer.     end-of-query frame is sent as a
         Bit 18 is set if a query was active.            RESTART batch once the far end is in
                                                         sync again, within the 65,536-cycle
                                                         limit of the egress link port.
sram     SRAM port idle, every crossing to it            A query is armed as usual. The SRAM
         flushed. A query in progress aborts with        contents written before are never read.
         DOMAIN_RESET and sends its end-of-query
         frame. Bit 19 is set if a query was active.
usb      Only with the board reset, which resets         ``DOMAIN_RESET`` and ``STICKY_STATUS``
         every domain, so it is never alone.             are 0, and every other domain leaves
         ``request_ready`` low, no responses.            its own reset as after power-up.
=======  ==============================================  =========================================

An rx reset caused by the loss of the forwarded clock lasts until the clock is back
and ``rx_pll_locked`` is high. The abort completes meanwhile, because the clock-loss
flag counts as the rx side having entered the flush, and only the rx-to-engine
crossing stays not ready until the rx domain has been reset with its clock running.

