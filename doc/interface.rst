Interface
=========

This note gives what is seen at the ports of ``groupby_core`` and at its registers,
fully enough to verify the core from outside. The egress batch, the group record and
the end-of-query frame are specified below, in section "Egress batches and group
records". The other formats carried on the links (columns, ingress batches,
return-pair messages) and the rules of the algorithm are in the Specification,
sections "Link framing" and "Aggregation partition", and are not repeated here. Wherever two requests can meet on one address or resource, the outcome
is stated below, or the order is stated to be free.

The core has five reset domains, one per clock: engine (``clk_engine`` 50 MHz, with the
monitor clock derived from it), rx (``clk_rx_word`` 150 MHz), tx (``clk_tx_word``
150 MHz), sram (``clk_sram`` 150 MHz) and usb (``clk_usb`` 100 MHz).

Ports
-----

=======================  =====  ============  ==============================================
Port                     Dir    Clock         Meaning
=======================  =====  ============  ==============================================
clk_engine               in                   50 MHz
clk_rx_word              in                   150 MHz, from the forwarded clock
clk_tx_word              in                   150 MHz
clk_sram                 in                   150 MHz
clk_usb                  in                   100 MHz, from the USB FIFO chip
board_reset_n            in     async         every domain in reset while low
engine_pll_locked        in     async         engine and sram domains in reset while low
rx_pll_locked            in     async         rx domain in reset while low
tx_pll_locked            in     async         tx domain in reset while low
rx_lane_word[8][4]       in     clk_rx_word   ingress lanes, bit 0 first on the wire
rx_return_bit            out    clk_rx_word   ingress return pair, 150 Mb/s
rx_lane_delay[8][7]      out    clk_rx_word   input delay code per ingress lane, 0 least,
                                              127 most, 0 in rx reset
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
usb_domain_reset_n       out    clk_usb       low while the usb domain is in reset, for the
                                              host-side logic outside the core
engine_ready             out    clk_engine    same as ``STATUS.ready``
query_active             out    clk_engine    same as ``STATUS.active``
trigger_out              out    clk_engine    trace trigger, high for one cycle
=======================  =====  ============  ==============================================

A domain's reset is asserted asynchronously and released synchronously to its own
clock, 16 cycles after the second synchronizer flop. The domain is also held in reset
while its bit of ``DOMAIN_RESET`` is 1 (engine, rx, tx, sram) and, for rx, while the
forwarded clock is detected as stopped. The usb domain is reset by ``board_reset_n``
and while ``clk_usb`` is detected as stopped, never by a register. The sources of
every reset are listed in the Clock and reset plan.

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
0x004    STICKY_STATUS    RW1C  bit n (1 to 13) set when a query ended with status code n;
                                bit 16 engine, 17 rx, 18 tx, 19 sram domain reset seen
                                during a query; also set by each bit that rises in
                                ``CAUSE``
0x008    DOMAIN_RESET     RW    bit 0 engine, 1 rx, 2 tx, 3 sram: the domain is held in
                                reset while its bit is 1
0x00C    VERSION          RO    0x0105_0000: [31:24] 1, [23:16] 5 (register map revision 5),
                                [15:0] 0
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
0x130              CAUSE                  RO    causes that the host has not read yet in
                                                ``STICKY_STATUS``, same bits
0x134              MONITOR_CONTROL        RW    bit 0 enable of the monitor clock, 1 after
                                                reset
0x138              HAVING_CONTROL         RW    [0] enable, [1] field (0 COUNT, 1 SUM),
                                                [4:2] operator (0 >=, 1 >, 2 <=, 3 <, 4 =,
                                                5 <>)
0x13C              HAVING_VALUE_LOW       RW    constant of the HAVING filter, [31:0]
0x140              HAVING_VALUE_HIGH      RW    constant of the HAVING filter, [63:32]
0x144              GROUPS_FILTERED        RO    groups dropped by the HAVING filter
0x148              LINK_WAIT              RW    [23:0] engine cycles of the rx and tx link
                                                waits, 0 turns both off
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
0x320              RX_TRAINING_STATUS     RO    [0] done, [1] running, [15:8] lane l
                                                passed (bit 8 + l), [23:16] lane l in
                                                sync now (bit 16 + l)
0x324              RX_TRAINING_CONTROL    WO    bit 0 start a delay training
0x340 + 4l         RX_LANE_DELAY l        RO    [6:0] code in use, [14:8] first passing
                                                code, [22:16] last passing code,
                                                [24] passed
=================  =====================  ====  ================================================

The state field of ``STATUS`` counts 0 sweep, 1 idle, 2 ingest, 3 drain, 4 merge,
5 finish and 6 abort. ``ready`` is 1 only in idle after the sweep, and only while the
rx, tx and sram domains are out of reset. ``active`` is 1 from
an accepted ARM until the query has ended. The last status code is that of the last
query to end, and 0 after an engine reset.

Reset values are 0 except ``THRESHOLD`` p (1,024), ``MONITOR_CONTROL`` (1),
``LINK_WAIT`` (100,000, 2 ms),
``SWITCH_ROW`` p, ``FIRST_SET_FULL_ROW`` p and the four crossing rows of each partition
(0xFFFF_FFFF). Counters and statistics behave as follows:

* ``ROWS_COMMITTED``, ``ROWS_SPILLED``, ``RUNS``, ``RECORDS_SENT`` and
  ``GROUPS_FILTERED`` are cleared by an accepted ARM and read live during ingest, drain
  and merge. From the end of the merge, or from the abort, they hold the figures of the
  end-of-query frame until the next ARM. After an abort these are the figures of the
  cycle before the abort, except ``RECORDS_SENT``, which then holds the records of the
  acknowledged batches, as the frame reports them.
* The statistics of each partition (0x200 to 0x27C) and ``RX_BATCHES`` to
  ``RX_DUPLICATES`` are cleared by an accepted ARM and hold their final values until
  the next ARM.
* ``TX_BATCHES`` and ``TX_REPLAYS`` are cleared when the end-of-query frame of a query
  is acknowledged, so they read 0 after a query has ended normally, and count the
  batches of the next query from there.
* ``SRAM_CORRECTED`` is cleared only by an engine reset and counts across queries.
* ``CAUSE`` is cleared only by ``board_reset_n`` and keeps its bits through engine and
  usb resets (section "Per-domain resets").
* The monitor registers (0x280 to 0x2FF) are defined in the Specification, section
  "Clocks and monitors". They are cleared by an accepted ARM while
  ``MONITOR_CONTROL.enable`` is 1, hold their values after the query until the next
  ARM, and hold them, ARM included, while the enable is 0. The window figures and
  ``MONITOR_OCCUPANCY`` are read from a copy taken once per monitor cycle (every four
  engine cycles) and reach it at most 11 engine cycles after the partition counted the
  row. The crossing rows are engine registers and are current in the cycle after the
  row. Two reads may therefore return figures of different monitor cycles.
* The ingress delay training is defined in the Specification, section "Ingress delay
  training". ``RX_TRAINING_STATUS.running`` is 1 while a training runs and ``done`` is
  1 from its end until the next training starts or the rx domain is reset. Both reach
  the register about three engine cycles after the rx domain changes them, and they
  are never 1 together.
* ``RX_LANE_DELAY`` l and the passed bits of ``RX_TRAINING_STATUS`` hold the results of
  the last training that completed. They are taken from the rx domain while the
  synchronized ``done`` is 1, keep their values while a training runs, and read 0 after
  an engine reset until ``done`` is seen again. The first and last passing codes are
  sweep points (multiples of 4). A lane that passed no point reads code 64, first and
  last 0 and passed 0.
* The in-sync bits of ``RX_TRAINING_STATUS`` show each lane's sync at the time of the
  read, a few cycles late, and are meant for bring-up only.

Trace capture registers, engine domain (the probe groups and the sample timing are
defined in the Specification, section "Trace capture"). The core's parameter
``TRACE_CAPTURE`` (1 by default) can leave trace capture out. Without it the block
0x400 to 0x4FF is unmapped and ``trigger_out`` stays low. The FPGA prototype is built
with it.

=================  =====================  ====  ================================================
Address            Name                   Type  Contents
=================  =====================  ====  ================================================
0x400              TRACE_CONTROL          RW    [2:0] probe select, [3] arm, [5:4] trigger
                                                source (0 match, 1 abort, 2 switch row of any
                                                partition, 3 first set-full row of any
                                                partition), [26:16] post-trigger count 0 to
                                                2,047
0x404              TRACE_STATUS           RO    [0] armed, [1] triggered, [2] done, [3] filled
                                                (2,048 samples written since the arm),
                                                [26:16] trigger position
0x408 + 4w         TRACE_MASK w           RW    mask bits 32w+31 to 32w, w = 0 to 4, word 4
                                                uses [15:0]
0x420 + 4w         TRACE_VALUE w          RW    value bits, laid out as ``TRACE_MASK``
0x434              TRACE_READ_ADDRESS     RW    [10:0] sample address
0x440 + 4w         TRACE_DATA w           RO    bits 32w+31 to 32w of the sample at
                                                ``TRACE_READ_ADDRESS``, word 4 uses [15:0]
=================  =====================  ====  ================================================

The trace registers reset to 0 with the engine domain. The sample RAM is not reset and
keeps its contents through an engine reset. Capture works as follows:

* A write of ``TRACE_CONTROL`` with bit 3 = 1 arms. It clears the status, and the
  sample of the write's own access cycle is written at address 0, the next one at
  address 1 and so on, one sample every engine cycle, wrapping from 2,047 to 0.
  ``TRACE_CONTROL`` reads back as written, bit 3 included.
* The first sample for which the selected trigger fires is the trigger sample. Its
  address is the trigger position, and ``triggered`` is set. Exactly post-trigger count
  further samples are then written, after which capture stops with ``done`` = 1 and
  ``armed`` = 0. With a count of 0 the trigger sample is the last one.
* ``trigger_out`` is high for the one engine cycle in which the trigger sample is
  written into the RAM, which is cycle n+4 for the sample of cycle n.
* A write of ``TRACE_CONTROL`` with bit 3 = 0 disarms. The sample of its access cycle
  is not written, the status is kept, and ``done`` stays 0. A write with bit 3 = 1
  while armed arms again from address 0.
* A write of ``TRACE_MASK``, ``TRACE_VALUE`` or the probe select applies to the sample
  of its own access cycle and every later one, also while armed. The probe select and
  the trigger source can only be written together with bit 3, so they change only
  with an arm or a disarm.
* ``TRACE_STATUS`` shows the effect of the sample of cycle n from cycle n+4 on, and
  ``TRACE_DATA`` shows the contents at a newly written ``TRACE_READ_ADDRESS`` from the
  second cycle after the write. Accesses through the register crossing reach the
  engine at least six engine cycles apart, because its request synchronizer alone has
  four stages, so the host always reads the state after its own last write.
* After ``done`` the k-th sample before the trigger is at address
  (trigger position - k) mod 2,048. The oldest sample of the capture is at address 0
  while ``filled`` = 0, and at (trigger position + post-trigger count + 1) mod 2,048
  once ``filled`` = 1. After a disarm the address of the last written sample is not
  reported.
* While armed, ``TRACE_DATA`` returns RAM contents of undefined age, in any order with
  the writes.
* Writes of ``TRACE_STATUS`` and ``TRACE_DATA`` w are ignored with ``response_error``
  = 1, and every other address from 0x400 to 0x4FF is unmapped.

Access rules:

* An unmapped address reads 0 with ``response_error`` = 1, and a write to it is
  ignored with ``response_error`` = 1. An address whose bits 1:0 are not 0 is unmapped.
* Bits outside a register's fields read 0, and writes to them are ignored.
* A write to an RO register is ignored with ``response_error`` = 1, and a read of
  ``CONTROL`` or ``RX_TRAINING_CONTROL`` returns 0 with ``response_error`` = 1.
* A write of ``RX_TRAINING_CONTROL`` with bit 0 set while ``STATUS.active`` = 1 is
  ignored with ``response_error`` = 1. While no query is active it starts a training,
  or starts the one in progress again from the first point, and is answered without
  error. A write with bit 0 clear has no effect.
* A write of ``THRESHOLD`` p above 1,024 stores 1,024 and is answered without error.
* A write of ``QUERY_ID``, ``THRESHOLD`` p, ``HAVING_CONTROL``, ``HAVING_VALUE_LOW``,
  ``HAVING_VALUE_HIGH`` or ``LINK_WAIT`` while ``STATUS.active`` = 1 is ignored with
  ``response_error`` = 1.
* A write of ``HAVING_CONTROL`` with operator 6 or 7 is ignored as a whole with
  ``response_error`` = 1.
* ARM is accepted only while ``STATUS.ready`` = 1; otherwise the write has no effect and
  is answered with ``response_error`` = 1.
* ABORT while ``STATUS.active`` = 1 aborts the query with HOST_ABORT. ABORT while no
  query is active has no effect and is answered without error.
* ``STICKY_STATUS`` bits are cleared by writing 1. Bits 16 to 19 (engine, rx, tx,
  sram) are set when the USB domain sees that domain's reset asserted while a query is
  active, so the resets of power-up and of an idle engine leave them 0.
* A read of ``STICKY_STATUS`` that returns a bit set, or a write that clears a set
  bit, acknowledges that bit's cause, and the bit of ``CAUSE`` falls a few cycles later.
  Reading ``CAUSE`` acknowledges nothing.

Register bus
------------

A request is accepted on a rising edge of ``clk_usb`` where ``request_valid`` and
``request_ready`` are both high. Every accepted request gets exactly one response, a
single cycle of ``response_valid`` with ``response_data`` (read data, 0 for a write)
and ``response_error``. There is no backpressure on responses. At most one request is
outstanding, so ``request_ready`` is low from the cycle after an acceptance until the
cycle after its response. A USB-domain register, or an engine-domain register while
the register crossing flushes, answers in the cycle after the acceptance. The latency
of an engine-domain register includes two crossings and is not fixed.

``request_ready`` is low while the usb domain is in reset and for the first four
``clk_usb`` cycles after it. The register crossing is flushed by a reset of the engine
or the usb domain and by nothing else. While it flushes, which lasts from the reset
until a few cycles after it ends, an engine-domain register answers in the cycle after
the acceptance with ``response_error`` = 1 and data 0. If the engine domain enters
reset while a request is in the crossing, the USB side completes that request with
``response_error`` = 1 and data 0 and does not wait for the engine. A write that had
reached the engine before its reset may or may not have taken effect, which is
harmless because the engine reset returns every engine register to its reset value.
The register crossing is never flushed by a query abort, so an abort never loses a
response.

Requests that meet on one register
----------------------------------

The register bus holds at most one request, so two host requests never meet: they are
performed in the order in which the bridge reads their commands, and each is answered
before the next is taken. Every other meeting on a register is listed here. An engine
register is read or written in exactly one engine cycle, the cycle in which the
request leaves the register crossing, and it meets engine events in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Register
     - Requests
     - Outcome
   * - Any engine register
     - host access vs engine reset, or vs the register crossing's flush
     - Answered with ``response_error`` = 1 and data 0, and a write that reached the
       engine just before its reset is lost with it (section "Register bus").
   * - Any engine register
     - host request in the register crossing vs usb reset
     - The engine performs it once or not at all, never with other address or data, and
       its response is lost with the reset.
   * - ``QUERY_ID``, ``THRESHOLD`` p, ``HAVING_CONTROL``, ``HAVING_VALUE_LOW``,
       ``HAVING_VALUE_HIGH``, ``MONITOR_CONTROL``, ``DOMAIN_RESET``,
       ``TRACE_MASK`` w, ``TRACE_VALUE`` w, ``TRACE_READ_ADDRESS``
     - host write vs engine update
     - The engine never writes these registers, so only host writes and the resets of
       their domains change them.
   * - ``QUERY_ID``, ``THRESHOLD`` p, ``HAVING_CONTROL``, ``HAVING_VALUE_LOW``,
       ``HAVING_VALUE_HIGH``
     - host write vs ARM
     - Ordered by the bus. A write answered before the ARM was sent applies to the
       query. A write sent after the ARM's response is refused while ``STATUS.active``
       = 1 (section "Register map", Access rules).
   * - ``CONTROL``
     - ARM vs ``STATUS.ready`` rising or falling
     - The ARM is judged against the ready of the engine cycle in which it is executed.
   * - ``CONTROL``
     - ARM and ABORT in one write
     - While ready, the ARM is accepted and the ABORT has no effect. While not ready,
       the write is refused as a whole with ``response_error`` = 1, so the ABORT has no
       effect either.
   * - ``CONTROL``
     - ABORT vs the end of the query
     - In the engine cycle in which the query ends normally, the ABORT aborts it if it
       comes first in the engine's order, and otherwise has no effect.
   * - ``CONTROL``
     - ABORT vs an abort cause of the engine in the same cycle
     - The order of causes of the Specification, section "Aborts", decides
       (HOST_ABORT first).
   * - ``STATUS``, ``CAUSE``
     - host read vs change
     - The old or the new word, never a mix.
   * - ``LINK_STATUS``, ``RX_TRAINING_STATUS`` bits 23:16
     - host read vs change
     - The bits come from different domains one by one, so each bit is read old or new,
       and two bits that change together may be read one old and one new.
   * - Counters and statistics (0x120 to 0x12C, 0x144, 0x200 to 0x27C, 0x300 to 0x318)
     - host read vs increment, clear by ARM, or hold at the end of the query
     - Each is read as one 32-bit snapshot, the value before or after the change, never
       a mix of the two.
   * - Monitor registers (0x280 to 0x2FF)
     - host read vs monitor cycle
     - Read from the copy of the last monitor cycle, so two reads may return figures of
       different monitor cycles (section "Register map").
   * - ``MONITOR_CONTROL``
     - host write vs monitor cycle
     - The write can come at any time. The monitor clock starts or stops at the next
       monitor cycle boundary, within 8 engine cycles.
   * - ``STICKY_STATUS``
     - write-1-to-clear vs a bit set in the same cycle
     - The bit stays set.
   * - ``STICKY_STATUS``, ``CAUSE``
     - read or clear of a bit vs a new cause of the same bit
     - If the engine has not taken the acknowledge yet, the cause joins the one read.
       Otherwise it is posted again once the acknowledge has fallen, and the bit of
       ``STICKY_STATUS`` is set once more.
   * - ``STICKY_STATUS``
     - host read or write vs usb reset
     - After the reset it holds exactly the bits of ``CAUSE`` before the bus takes its
       first request (section "Per-domain resets").
   * - ``DOMAIN_RESET``
     - host write during a query
     - Takes effect at once. A reset of the engine, rx, tx or sram domain aborts the
       query.
   * - ``DOMAIN_RESET``
     - host write vs usb reset
     - The usb reset clears the register (section "Per-domain resets"). A write that
       the bridge has not answered is performed before the reset or lost.
   * - ``TRACE_CONTROL``
     - arming write vs a capture in progress
     - The capture restarts: status cleared, sample address 0.
   * - ``TRACE_CONTROL``
     - disarming write vs trigger in the same engine cycle
     - The order is free. Either the trigger is recorded (triggered = 1 with its
       position) and capture stops, or capture stops with triggered = 0.
   * - ``TRACE_CONTROL`` probe select, ``TRACE_MASK``, ``TRACE_VALUE``
     - host write while armed
     - Takes effect from the next sample.
   * - ``TRACE_DATA``
     - host read vs ``TRACE_READ_ADDRESS`` write
     - Ordered by the bus: a read answered after the write's response returns the sample
       at the new address. While armed, the read returns RAM contents of undefined age.
   * - ``RX_TRAINING_CONTROL``
     - start vs ``STATUS.active`` = 1
     - Refused with ``response_error`` = 1, no training.
   * - ``RX_TRAINING_CONTROL``
     - start vs a training that runs
     - Answered without error. The order is free: the training either starts over or
       runs to its end, and ``done`` then shows the codes of a complete sweep.
   * - ``RX_TRAINING_STATUS``, ``RX_LANE_DELAY`` l
     - host read vs training or rx reset
     - The codes are stable while ``done`` = 1. An rx reset ends any training, and a new
       one runs after the release. While a training runs, and from an rx reset until
       the training after it is done, ``done`` is 0 and a code may be read old or new.

Query sequence
--------------

Seen from the host:

1. Read ``STATUS`` until ``ready`` = 1.
2. Write ``QUERY_ID`` and ``THRESHOLD`` 0 to 3.
3. Write ``CONTROL`` with ARM. The response comes without error once the engine has
   taken the ARM, and ``STATUS`` then shows ingest and ``active`` = 1. The ingress
   receiver is armed through the crossing a few ``clk_rx_word`` cycles later.
4. The ingress return pair sends RESTART with the new epoch until the first batch of
   that epoch arrives with a good CRC, then ACK, NAK and STATUS messages. An ARM taken
   while a delay training runs (after power-up or an rx reset) is accepted, and the
   first RESTART is then sent when the training ends, at most 133 us later. The traffic
   board sends the query's batches from sequence 0, the last one flagged LAST. A query
   of no rows is a single LAST batch with count 0.
5. After the last row has passed the partitions, ``STATUS`` shows drain, then merge,
   and records leave on the egress link in ascending key order, in batches of up to
   1,024 payload bytes, the first batch of the query flagged RESTART in a new egress
   epoch.
6. After the last record batch the end-of-query frame is sent with status 0 and the
   state is finish. The query ends when every egress batch, the frame included, has
   been acknowledged: ``active`` falls, the last status code is set, the tables are
   swept (state sweep, ``ready`` = 0) and the engine returns to idle with ``ready`` = 1.

A query that ends with status n, from 1 to 13, also sets bit n of ``STICKY_STATUS``.

A link that never comes up ends the query through the link waits (Specification, section
"Link waits"). If ``rx link up`` is still 0 ``LINK_WAIT`` engine cycles after the ARM, the
query aborts with RX_LINK_WAIT, and if a sent egress batch has had no acknowledgement
advance for ``LINK_WAIT`` cycles, with TX_LINK_WAIT. A lane that failed its delay
training keeps the rx link down, so every query aborts with RX_LINK_WAIT until the host
writes ``RX_TRAINING_CONTROL`` and a training passes every lane.

Ingress link port
-----------------

The eight lanes carry 8b/10b symbols at 600 Mb/s, four bits per lane per
``clk_rx_word`` cycle, so a symbol takes 2.5 cycles. The receiver aligns every lane on
K28.5 and deskews the lanes on the start and end columns. ``LINK_STATUS.rx link up`` is
1 while every lane is aligned and deskewed and no delay training runs. Each lane's
sampling point is set by its input delay, which ``rx_lane_delay`` drives and the delay
training sets (Specification, section "Ingress delay training"). A batch is committed only when it passes
the checks given in the Specification, section "Exactly-once delivery", and only then
are its rows seen by the engine. Rows enter the partitions in commit order.

The return bit is one bit per ``clk_rx_word`` cycle (150 Mb/s). Messages follow each
other without gaps, each one starting with K28.5, and a slot with nothing else to say
carries STATUS. The return pair sends:

=========================================  =============================================
Receiver state                             Return pair sends
=========================================  =============================================
rx domain in reset                         a constant 0 (no valid symbols)
delay training running, armed or not       STATUS with XOFF = 1, never RESTART
out of reset, not armed                    STATUS with XOFF = 1
armed, first batch of the epoch not seen   RESTART(epoch) in every message slot
armed, running                             NAK when one is pending, else
                                           ACK(expected - 1) once a batch is committed,
                                           else STATUS(expected)
=========================================  =============================================

XOFF is a level repeated in every message. It is 1 while fewer than 384 entries of the
batch buffer are free (derived in the Specification, section "Backpressure"), while the
receiver is not armed, while a delay training runs, while the tables are swept, in idle and while an abort is in
progress. The far end is assumed to finish a batch it has started when XOFF arrives
and to react within 1 us, and the threshold leaves room for that batch. A batch that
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

The sender holds up to 8 batches that have not been acknowledged. A NAK(s) of a held,
sent batch replays from s and acknowledges nothing. A NAK of a batch behind the oldest
held one, or more than one past the last batch sent, aborts the query with
TX_PROTOCOL, and a NAK of the batch right after the last one sent is ignored. An ACK of
a batch not sent or no longer held, and any message whose epoch bits differ from the
sender's epoch, are ignored. When no ACK has advanced for 2^14 ``clk_tx_word`` cycles
while a sent batch is unacknowledged, the sender replays from the oldest held batch.

A query aborts with TX_LINK_LOST when ``tx link up`` falls while it is active and an
egress epoch is open or a batch is held, and with RX_LINK_LOST when ``rx link up`` falls while it is
armed. The end-of-query frame of an aborted query is sent once the egress link is up. If
65,536 engine cycles (1.31 ms) pass in a row in which the frame is not acknowledged and
either the link is down or the frame has been sent and waits for its acknowledgement,
the query ends without it, and its cause is then seen only in ``STATUS`` and
``STICKY_STATUS``. For the frame of a query that completes the same limit counts only
the cycles of a link that is down, and the tx link wait covers a frame that is sent and
never acknowledged.

Egress batches and group records
--------------------------------

An egress batch carries a byte stream of whole group records. Its columns are a start
column, two header columns, the payload columns, an end column and two trailer
columns. Byte i of the header, the payload or the trailer is sent on lane i mod 4 in
column i div 4 of its part, so byte 0 is on lane 0.

=========  ======================  =============================================
Part       Columns                 Contents
=========  ======================  =============================================
start      1                       K27.7 on every lane
header     2                       header bytes 0-3, then 4-7
payload    ceil(n / 4), 1 to 256   payload bytes 0 to n - 1, then 0x00 up to the
                                   end of the last column
end        1                       K29.7 on every lane
trailer    2                       trailer bytes 0-3, then 4-7
=========  ======================  =============================================

Here n is the byte count, 1 to 1,024. A full batch is 262 columns, so framing costs 6
columns in 262. The padding bytes of the last payload column are 0x00, are covered by
the CRC and carry no record.

=====  ======================================  =====  ==========================
Byte   Header field                            Byte   Trailer field
=====  ======================================  =====  ==========================
0-1    sequence number, little-endian          0-1    byte count n, little-endian
2      query identifier (``QUERY_ID``)         2-5    CRC-32, little-endian
3      flags: bit 1 EOQ, bit 2 RESTART         6-7    0x00
4-5    byte count n, little-endian
6      epoch
7      0x00
=====  ======================================  =====  ==========================

Flag bits other than EOQ and RESTART are 0. RESTART is set on sequence number 0 of
every epoch, which is the first batch of a query or the end-of-query frame after an
abort. The epoch counter is cleared only by the board reset. After it the sender
starts no batch until a return message with a good CRC has arrived, and it then loads
the counter with that message's epoch bits (upper bits 0), so the first epoch it opens
is one past the far end's in the low three bits. The CRC-32 is the one of the Specification, section "Link framing" (the zlib
``crc32``), over the 8 header bytes and then the ``4 * ceil(n / 4)`` payload bytes in
wire order, padding included. A receiver takes the byte count from the header,
checks that the trailer repeats it, and ignores the padding.

Batch boundaries
~~~~~~~~~~~~~~~~

Records of a query are put into batches in output order. A batch holds only whole
records and at most 1,024 payload bytes. The sender closes the open batch when the
next record, coded as the next record of that batch, would take it past 1,024 bytes,
and after the last record of the query. There is no close on a timer, so the batch
boundaries and every byte of every batch follow from the record sequence alone, and
the reference model predicts them exactly. The next record is then coded again as the
first record of a new batch (full key), at most 3 bytes longer, and it always fits.
A query with no records sends no record batch, so a record batch is never empty.

A replayed batch is sent again byte for byte: the same sequence number, flags, epoch,
byte count, payload and CRC. Because the first record of every batch carries its full
key, each batch decodes without the batches before it.

End-of-query frame
~~~~~~~~~~~~~~~~~~

The end-of-query frame is a batch with flag EOQ and byte count 48, sent after the last
record batch of the query, or after an abort as the first batch (sequence 0, flags EOQ
and RESTART) of a new epoch. Its payload is the status block, every field
little-endian:

=====  ==============================================================================
Bytes  Field
=====  ==============================================================================
0      status code (0 when the query completed)
1      HAVING settings of the query, bits 4:0 as ``HAVING_CONTROL``
2-3    0x00
4-7    rows committed
8-11   records sent
12-15  rows spilled
16-17  runs
18-19  0x00
20-35  switch rows of partitions 0 to 3, four bytes each, 0xFFFF_FFFF for none
36-39  groups filtered
40-47  HAVING constant of the query, bits 63:0
=====  ==============================================================================

Records sent is the number of records of the query when it completed. After an abort
it is the number of records in the batches of the query that the sender saw
acknowledged before it built the frame. The far end therefore holds at least that
many records, and the records it holds are a prefix of the exact output.

Groups filtered is the number of groups that the HAVING filter dropped (Specification,
section "HAVING filter"), 0 while the filter is off. For a completed query, records sent
plus groups filtered is the number of groups of the query. After an abort it is the
figure of the cycle before the abort, like rows committed, so it lies between the
number of dropped groups whose key is below the last key of the acknowledged batches and
the number of dropped groups of the whole query. Byte 1 and bytes 40-47 repeat the
HAVING settings that the query ran with, so the far end can see that the filter it
asked for was applied, also when an engine reset has returned the settings to their
reset values (filter off) between their writing and the ARM.

Group record
~~~~~~~~~~~~

A group record is a header byte and then the fields that the header announces, with
no gap between records. All fields are little-endian.

======  ====================================================================
Bits    Header byte
======  ====================================================================
1:0     key field length - 1 (1 to 4 bytes)
3:2     count class: 0 COUNT = 1, 1 COUNT = 2, 2 COUNT = 3, 3 COUNT of 4
        or more, sent in a count field
5:4     count field length - 1 (1 to 4 bytes) in class 3, 0 otherwise
7:6     REST field length in classes 2 and 3 (0: 4 bytes, 1: 5, 2: 6, 3: 8),
        0 otherwise
======  ====================================================================

The fields follow in this order:

=================  ===========  =================================================
Field              Length       Contents
=================  ===========  =================================================
key                1 to 4       key minus the key of the record before it in the
                                same batch, unsigned modulo 2^32, or the key
                                itself in the first record of a batch
count              0 or 1 to 4  COUNT, unsigned, in class 3 only
value              4            class 0: VALUE = SUM = MIN = MAX, signed
min, max           4 + 4        classes 1, 2 and 3: MIN, then MAX, signed
rest               4, 5, 6, 8   classes 2 and 3: REST = SUM - MIN - MAX, signed
                                two's complement
=================  ===========  =================================================

Every length is the least that holds the value, and the key and count fields take at
least one byte. An unsigned value v takes n bytes when v < 256^n. REST takes the least
n of 4, 5, 6 and 8 with -2^(8n-1) <= REST < 2^(8n-1), so a REST that needs 7 bytes is
sent in 8. A record is therefore 1 + key + count + 4, 8 or 8 + rest bytes, from 5 to
25 bytes. Keys leave in ascending order, so a key field is never the wrap of a
negative difference, although the rule above would still decode one.

The receiver rebuilds the five fields as follows:

=======  =======================  ===================  ===============================
Class    COUNT                    SUM                  MIN, MAX
=======  =======================  ===================  ===============================
0        1                        VALUE                VALUE, VALUE
1        2                        MIN + MAX            as sent
2        3                        MIN + MAX + REST     as sent
3        count field              MIN + MAX + REST     as sent
=======  =======================  ===================  ===============================

SUM is a signed 64-bit value, rebuilt without overflow because a query holds fewer
than 2^32 rows.

Worked examples
~~~~~~~~~~~~~~~

The records below are the whole output of one query, in one batch of sequence 0 in
epoch 3, query identifier 0x2A. Bytes are in wire order, in hexadecimal.

===  ===========  =====  ================  ============  =====  ==================================
No.  Key          COUNT  SUM, MIN, MAX     Key field     Bytes  Record bytes
===  ===========  =====  ================  ============  =====  ==================================
1    0x0000_0100  1      -5, -5, -5        0x100, first  7      01 00 01 FB FF FF FF
2    0x0000_0105  2      5, -7, 12         5             10     04 05 F9 FF FF FF 0C 00 00 00
3    0x0000_0200  3      30, -50, 100      0xFB          14     08 FB CE FF FF FF 64 00 00 00
                                                                EC FF FF FF
4    0x0000_0300  300    12,345, -1,       0x100         17     1D 00 01 2C 01 FF FF FF FF E8 03
                         1,000                                  00 00 52 2C 00 00
5    0x0300_0400  4      -2^33, -2^31,     0x0300_0100   19     4F 00 01 00 03 04 00 00 00 80 00
                         -2^31                                  00 00 80 00 00 00 00 FF
===  ===========  =====  ================  ============  =====  ==================================

* Record 1 is the first of its batch, so its key field is the key itself, in two
  bytes. COUNT 1 is class 0 and carries the value alone (-5).
* Record 2 (COUNT 2, class 1) sends MIN and MAX, and the receiver takes SUM = -7 + 12.
* Record 3 (COUNT 3, class 2) has REST = 30 + 50 - 100 = -20, which is negative and
  fits in 4 bytes (EC FF FF FF).
* Record 4 (class 3) sends COUNT 300 in two bytes (header bits 5:4 = 1), and REST =
  12,345 + 1 - 1,000 = 11,346 in 4 bytes. Its header is 0x1D.
* Record 5 follows a key gap of 0x0300_0100, above 2^24, so its key field takes 4
  bytes. REST = -2^33 + 2^31 + 2^31 = -2^32 needs 5 bytes (00 00 00 00 FF, header
  bits 7:6 = 1), and its header is 0x4F.

The batch has n = 67, so the payload takes 17 columns and the last one carries one
padding byte. The CRC-32 over the 8 header bytes and the 68 payload bytes is
0x2F44_8618.

=======  ===============  ====================
Column   Lanes 0 to 3     Note
=======  ===============  ====================
0        FB FB FB FB      start
1        00 00 2A 04      sequence 0, 0x2A, RESTART
2        43 00 03 00      n = 67, epoch 3
3        01 00 01 FB      record 1
4        FF FF FF 04      record 2 begins on lane 3
...      ...              columns 5 to 18
19       00 00 FF 00      end of record 5, one padding byte
20       FD FD FD FD      end
21       43 00 18 86      n = 67, CRC bytes 0-1
22       44 2F 00 00      CRC bytes 2-3
=======  ===============  ====================

The end-of-query frame of this query is batch 1 of epoch 3, flags EOQ (header 01 00 2A
02 30 00 03 00), with a status block of status 0, 310 rows committed (36 01 00 00), 5
records sent (05 00 00 00), no spilled rows or runs and four switch rows of
0xFFFF_FFFF. Its CRC-32 is 0xAE2B_FAB7 and its trailer 30 00 B7 FA 2B AE 00 00.

First record of a batch and the 1,024-byte rule. Suppose instead that records 1 to 5
ended at byte 1,020 of a batch, and that the next record has key 0x0300_0401, COUNT 1
and value 77. Coded as the next record of the same batch it would be 00 01 4D 00 00 00
(6 bytes, key field 1), which would take the batch to 1,026 bytes. The sender closes
the batch at n = 1,020, and the record becomes the first of the next batch, coded with
its full key as 03 01 04 00 03 4D 00 00 00 (9 bytes). A key of 0 as the first record of
a batch has the key field 00, so COUNT 1 with value 0 is 00 00 00 00 00 00.

A batch after a replay. Suppose that batch 7 of an epoch is NAKed after batches 7 and
8 were sent. The sender sends batch 7 and then batch 8 again, each exactly as the
first time. A receiver that lost batch 7 decodes batch 8 from its own first record,
whose key field is the full key, so no state is carried from one batch to the next.

A REST that needs 7 bytes: key 0x11 after 0x10, COUNT 70,000, MIN = MAX = 0 and SUM =
2^50 give the header 0xEC (key 1 byte, class 3, count 3 bytes, REST 8 bytes) and the
record EC 01 70 11 01 00 00 00 00 00 00 00 00 00 00 00 00 00 00 04 00 (21 bytes).

SRAM port
---------

The port drives one 2M x 36 NoBL pipelined SRAM. Every bus cycle is one beat: a row
is two beats at beat addresses ``row * 2`` (codeword bits 35:0) and ``row * 2 + 1``
(bits 71:36). ``sram_advance_n`` is always low. At the core boundary the write data of a
write appears on ``sram_data_out`` with ``sram_data_enable`` high two cycles after its
address (``SRAM_WRITE_DATA_DELAY``). The core samples a read beat on the eighth rising
edge after the edge that launched its address (``SRAM_READ_LATENCY``). The eight cycles
are these stages:

* two fabric registers in ``fpga_sram_pads``, the first stage and the bank stage,
* the output register in the I/O cell,
* the two-stage NoBL pipeline of the SRAM,
* the half cycle of the inverted forwarded clock, rounded up to a cycle,
* the input register in the I/O cell, from which the core takes the beat.

Address, controls and write data pass the same stages, so the write data delay is
unchanged by them. When idle, ``sram_enable_n`` and ``sram_write_n`` are
high and ``sram_data_enable`` is low.

Writes happen only while a query ingests, and reads only during its merge. A merge
starts only after every write of the query has left the core, so a read never meets a
write to the same row, and the bus turns around once per query. The core reads only
rows that the same query has written, so the SRAM's contents at power-up and after an
aborted query are never used.

Where requests meet
-------------------

Requests that meet on a register are listed in section "Requests that meet on one
register". Those that meet on the links, the tables and the SRAM are listed here.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two rows of one new key back to back in one partition, in one ingress cycle or
       in adjacent ones
     - The first inserts, and the second hits the new slot through the forwarding path.
       The result is that of processing the rows one at a time in commit order.
   * - Two new keys back to back in one partition with the same left and right sets,
       one free way left in the two sets and no free stash entry
     - The first in commit order inserts, and the second is refused SET_FULL.
   * - ABORT during drain, merge or finish
     - The query ends with HOST_ABORT. Records in acknowledged batches stay delivered,
       unacknowledged batches are discarded, and the end-of-query frame carries
       HOST_ABORT as the RESTART batch of a new egress epoch.
   * - Two abort causes in one engine cycle
     - The first in the order HOST_ABORT, RX_CLOCK_LOST, DOMAIN_RESET, then ascending
       code, is recorded. Causes after the first are ignored until the query has ended.
   * - Batch in the first cycle after a reset ends
     - After an rx reset the delay training holds the link down, and after an engine
       reset, or a tx or sram reset that aborted the query, the receiver is not armed.
       Either way the batch is not committed and not answered, and the board sends it
       again after the next RESTART. A usb reset does not touch the links.
   * - ``RX_TRAINING_CONTROL`` start while ``STATUS.active`` = 1
     - Refused with an error, no effect.
   * - ``RX_TRAINING_CONTROL`` start while a training runs
     - The training starts again from code 0. The results of the interrupted one are
       never shown.
   * - ARM while a delay training runs
     - Accepted. The return pair holds XOFF and sends no RESTART until the training
       ends, so the first batch is sent after it.
   * - rx reset during a delay training
     - The training stops with the reset and starts from code 0 when it ends.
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
   * - Loss of the forwarded clock together with the rx reset that it causes
     - RX_CLOCK_LOST. The detector's flag reaches query control no later than the
       synchronized rx reset, and comes first in the order of causes.

Per-domain resets
-----------------

A reset of one domain alone flushes the crossings that touch that domain, and the other
side of each crossing treats that reset as having entered the flush, so no stale entry
survives on either side. The usb domain touches only the register crossing, so a usb
reset leaves a query running. No port accepts a transfer while the logic behind it is
in reset: ``request_ready`` is low during a usb reset, a batch is never committed while
the rx or engine domain is in reset, the egress lanes send no batch during a tx reset,
and the SRAM port is idle during an sram or engine reset.

=======  ==============================================  =========================================
Domain   During the reset                                After it ends
=======  ==============================================  =========================================
engine   The query, if any, ends with no end-of-query    State sweep for about 275 cycles (a
         frame. Every crossing is flushed and the        16-cycle flush, then the 256-cycle
         ingress receiver is disarmed (STATUS,           table sweep) with XOFF held and ARM
         XOFF = 1). Engine registers answer with an      refused, then idle with ready = 1.
         error, USB registers normally. Egress           Every engine register has its reset
         lanes send idles, SRAM port idle.               value, last status 0. Table contents
                                                         from before the reset are never seen.
         ``STICKY_STATUS`` bit 16 is set if a
         query was active.
rx       Return bit constant 0, lanes ignored,           The delay training runs (19,042 cycles,
         ``rx_lane_delay`` 0. A query in progress        127 us) with the link down, then the
         aborts with DOMAIN_RESET (RX_CLOCK_LOST if      lanes realign on the trained codes.
         the forwarded clock stopped) and sends its      The receiver is unarmed (STATUS,
         end-of-query frame. Registers answer. Bit 17    XOFF = 1). Its epoch counter is kept,
         is set if a query was active.                   so the next ARM sends RESTART with a
                                                         new epoch once the training has
                                                         ended. The board has lost sync and
                                                         accepts it.
tx       Egress lanes constant 0 (no commas), so the     Lanes send K28.5. The egress epoch
         far end loses sync. A query in progress         counter is kept (only the board reset
         aborts with DOMAIN_RESET. Registers answer.     clears it). An aborted query's
         Bit 18 is set if a query was active.            end-of-query frame is sent as the
                                                         RESTART batch of the next epoch once
                                                         the far end is in sync again, within
                                                         the 65,536-cycle limit of the egress
                                                         link port.
sram     SRAM port idle, every crossing to it            A query is armed as usual. The SRAM
         flushed. A query in progress aborts with        contents written before are never read.
         DOMAIN_RESET and sends its end-of-query
         frame. Bit 19 is set if a query was active.
usb      ``request_ready`` low, no responses. The        ``request_ready`` rises in the fifth
         register crossing is flushed, and a request     ``clk_usb`` cycle. ``STICKY_STATUS``
         in it is performed once or not at all.          holds exactly the bits of ``CAUSE``
         ``DOMAIN_RESET`` is 0, which releases every     and ``DOMAIN_RESET`` is 0. Engine
         domain that the host held in reset. A query     registers answer with an error until
         runs on to exact records and its frame, and     the crossing has left its flush, a few
         its cause, if any, is set in ``CAUSE``.         engine cycles, then normally.
=======  ==============================================  =========================================

The usb domain is reset by ``board_reset_n`` and by the loss of ``clk_usb``, which the
FIFO chip stops when the host detaches. No register can reset it, because the host
would cut off its own access. The engine domain sees the loss when a divide-by-16 of
``clk_usb`` has not changed for 128 engine cycles (2.56 us), and ends it after eight
further changes (0.64 us). The usb reset is released 18 ``clk_usb`` cycles after that.
A stop shorter than 2.56 us may pass without a reset.

The cause of an abort, and of a domain reset during a query, is kept on both sides of
the register crossing:

* The engine sets the bit in ``CAUSE`` when the query ends with that status, or when
  it sees the domain's reset during a query. For its own reset it sets bit 16 once the
  reset is seen. ``CAUSE`` takes ``board_reset_n`` alone, so it keeps its bits through
  an engine reset.
* Every bit that rises in ``CAUSE`` sets the same bit of ``STICKY_STATUS``, and the USB
  side sets bits 16 to 19 also from the reset levels it sees, so ``STICKY_STATUS``
  keeps a cause through an engine reset.
* The engine holds the bit in ``CAUSE`` until the host has read it set in
  ``STICKY_STATUS``, or cleared it there. The acknowledge travels back through the
  crossing as a level per bit, and the bit of ``CAUSE`` falls.
* After a usb reset, every bit still set in ``CAUSE`` is set again in
  ``STICKY_STATUS`` before the bus takes its first request.

A cause is therefore lost only with ``board_reset_n``. A cause that the host has read
is not posted again after a usb reset, although ``STICKY_STATUS`` loses it then,
unless the read came so late that its acknowledge had not reached the engine, in which
case the cause is reported twice.

An rx reset caused by the loss of the forwarded clock lasts until the clock is back
and ``rx_pll_locked`` is high. The abort completes meanwhile, because the clock-loss
flag counts as the rx side having entered the flush, and only the rx-to-engine
crossing stays not ready until the rx domain has been reset with its clock running.

