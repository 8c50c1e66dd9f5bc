Clock and reset plan
====================

The core runs on five clocks from outside, each with its own reset domain, and on
``clk_monitor``, which it divides from ``clk_engine``. Every path between two
domains starts at a flop and crosses through a synchronizer, a gray pointer, the flush
handshake of ``rtl/core/lib`` or a register held stable under a handshake. This note
lists the clocks, the resets and every crossing in ``rtl/core`` and in the FPGA top as
built, and the routed delay of each pair of clocks.

Clocks
------

===================  =========  ===================================================  ==========================================
Clock                Frequency  Source (``groupby_fpga_top``)                        Domain contents
===================  =========  ===================================================  ==========================================
``clk_engine``       50 MHz     board PLL (``fpga_clocks``) from the 25 MHz          query control, engine registers, dispatch,
                                oscillator, CLKOS2                                   partitions, run generator, merge, engine
                                                                                     sides of the links, the SRAM controller,
                                                                                     the register bridge and the monitors,
                                                                                     forwarded-clock and usb clock detectors
``clk_rx_word``      150 MHz    forwarded 300 MHz clock, rx PLL shifted by 90        ingress lanes, deskew, receiver, ingress
                                degrees, ECLKSYNCB, CLKDIVF / 2                      return pair, batch buffer write port
``clk_tx_word``      150 MHz    board PLL CLKOP 300 MHz, ECLKSYNCB, CLKDIVF / 2      record replay window, framer, encoders,
                                                                                     egress return pair, replay buffer read
                                                                                     port, egress epoch counter
``clk_sram``         150 MHz    board PLL, CLKOS                                     SRAM bus sequencer, SRAM sides of the three
                                                                                     SRAM FIFOs, SRAM pads and bank stage
``clk_usb``          100 MHz    USB FIFO chip clock pin                              register bridge usb side, ``STICKY_STATUS``,
                                                                                     ``DOMAIN_RESET``, usb clock divider
``clk_monitor``      12.5 MHz   ``clk_engine`` / 4 in the core, by                   monitor side of the occupancy and hit-rate
                                ``tech_clock_divider`` and ``tech_clock_gate``       monitors (``monitor_partition``)
``clk_oscillator``   25 MHz     board oscillator (assumed), pin A19                  reference of the board PLL, start-up
                                                                                     sequence of each link's edge clock in the
                                                                                     FPGA top (``fpga_gearing_start``)
``rx_clock``         300 MHz    forwarded clock pair of the ingress link, pin A4     none, reference of the rx PLL
===================  =========  ===================================================  ==========================================

The board PLL runs its VCO at 600 MHz (feedback divider 12 on the 300 MHz CLKOP), so
``clk_sram`` is VCO / 4 and ``clk_engine`` VCO / 12.

``clk_monitor`` (12.5 MHz) is made inside the core: ``tech_clock_divider`` divides
``clk_engine`` by 4 and ``tech_clock_gate`` passes it while ``MONITOR_CONTROL.enable`` is
1. It clocks only the monitor side of the occupancy and hit-rate monitors. On the FPGA
the divider is a fabric flop driving a DCCA, and the gate is a second DCCA whose enable
is re-timed on the falling edge of the divided clock, so it changes only while that
clock is low. A trial place and route of the divider, the gate and one counter (nextpnr,
full device) routed the two DCCAs in series on two global networks. The monitor domain
has no reset of its own. It takes a branch of the engine reset, which is also the
divider's reset, so ``clk_monitor`` is held low while the domain is in reset.

``clk_engine``, ``clk_sram`` and ``clk_tx_word`` come from one PLL but are treated as
unrelated, so no crossing depends on their phase. ``clk_rx_word`` follows the far end's
oscillator and drifts against all the others.

Frequency constraints
---------------------

The LPF constrains the three clock inputs as ports and every clock net by name, so that
a clock whose derivation nextpnr misses is still constrained. Each constraint takes the
frequency of its clock in the table above. ``flow/check_clocks`` fails unless the LPF
holds exactly these constraints at those frequencies.

=====  ==========================  ======================
Kind   Name                        Clock
=====  ==========================  ======================
port   ``clk_oscillator``          ``clk_oscillator``
port   ``rx_clock``                ``rx_clock``
port   ``usb_clock``               ``clk_usb``
net    ``clk_engine``              ``clk_engine``
net    ``clk_sram``                ``clk_sram``
net    ``clk_rx_word``             ``clk_rx_word``
net    ``clk_tx_word``             ``clk_tx_word``
net    ``core.monitor_divided``    ``clk_monitor``
net    ``core.clk_monitor``        ``clk_monitor``
=====  ==========================  ======================

``core.monitor_divided`` is the divider's output ahead of the gate.

Resets
------

Every domain reset is made by a ``reset_sync`` in ``reset_control``. It is asserted
asynchronously by any of its sources and released two flops plus 16 cycles after the
last source is released, on the domain's own clock. A domain whose clock is stopped is
therefore held in reset until the clock runs again.

Each unit takes its domain reset through a ``reset_branch`` of its own in
``groupby_core``, a register that is set asynchronously by the domain reset and
released one cycle after it. The engine reset has thirteen branches (control and
register bridge, hash, each partition, run generator, merge, monitors, delay training
registers, and the engine sides of the ingress link, SRAM controller and egress link), the rx, tx and SRAM resets
one for their unit and one status branch each. The ingress link spreads its rx branch
over thirteen further branch registers of its own (each lane, the deskew, the receiver,
the return pair, the crossings and the delay training), so its receive side is two registers deep and
leaves reset one ``clk_rx_word`` cycle after the rx status branch. The ingress link also
takes ``rst_rx_board_n`` through a shared branch register and then one branch beside
the epoch counter and one beside the training results, because a single branch between
them put 6.1 to 6.2 ns of route on the release in the first release run (three seeds
missed ``clk_rx_word``). These two leave reset two ``clk_rx_word`` cycles after
``rst_rx_board_n``, while the link is still held down by the delay training. The SRAM controller's bus sequencer, which is placed by the right-side
pads, takes a second branch behind the controller's, so it leaves reset one ``clk_sram``
cycle after the rest of the SRAM side. The crossings that feed it are empty when they
leave reset and need at least two SRAM cycles to show an entry, so the sequencer cannot
miss one. Every other consumer is one branch deep, so the units of the engine and tx
domains leave reset in the same cycle, and the release reaches each unit over a short
register-to-register path instead of one net across the die. The domain-reset synchronizer of the engine and the
sticky status bits sample the status branches of the rx, tx and SRAM resets. For the
tx domain this branch leaves reset in the same cycle as the units, so it sees exactly
the reset the units see. For the SRAM domain it sees the sequencer's release one SRAM
cycle (6.7 ns) early, and for the rx domain it sees the release of the receive side one
rx cycle (6.7 ns) early. Both synchronizers behind them take at least one cycle of their own
clock, 10 ns or more, so no consumer acts on the release before the rx units and the
sequencer have left reset. A branch
holds the reset asserted high, so it drives the flops' reset pins without an inverter,
and the branch registers carry ``keep`` because synthesis would otherwise merge them.

======================  =======================================================  ==================================================
Reset                   Sources (any one asserts it)                             What it clears
======================  =======================================================  ==================================================
``rst_engine_n``        ``board_reset_n``, ``engine_pll_locked`` low,            query control and every engine register, dispatch,
                        ``DOMAIN_RESET`` bit 0                                   partition pipelines and statistics, run generator,
                                                                                 merge, monitors (the divider holds
                                                                                 ``clk_monitor`` low), engine sides of every
                                                                                 crossing, the forwarded-clock detector. Table RAM
                                                                                 contents are kept and swept after release.
``rst_engine_board_n``  ``board_reset_n`` only, on ``clk_engine``                ``CAUSE``, its acknowledge synchronizer and the
                                                                                 usb clock detector
``rst_rx_n``            ``board_reset_n``, ``rx_pll_locked`` low (rx PLL lock    lanes, deskew, receiver framing and protocol state,
                        and gearing started), ``DOMAIN_RESET`` bit 1,            return pair, rx side of the batch buffer crossing.
                        forwarded-clock loss (``clock_lost`` of the engine-      Not the epoch counter.
                        domain detector)
``rst_rx_board_n``      ``board_reset_n`` only, on ``clk_rx_word``               the ingress epoch counter and the delay training
                                                                                 results
``rst_tx_n``            ``board_reset_n``, ``tx_pll_locked`` low (board PLL      egress window, framer, encoders, return-pair
                        lock and gearing started), ``DOMAIN_RESET`` bit 2        receiver, tx side of the replay crossing. Not the
                                                                                 epoch counter.
``rst_tx_board_n``      ``board_reset_n`` only, on ``clk_tx_word``               the egress epoch counter only
``rst_sram_n``          ``board_reset_n``, ``engine_pll_locked`` low,            bus sequencer and the SRAM sides of the three FIFOs
                        ``DOMAIN_RESET`` bit 3
``rst_usb_n``           ``board_reset_n``, loss of ``clk_usb``                   register bridge, ``DOMAIN_RESET``,
                        (``usb_clock_lost`` of the engine-domain detector)       ``STICKY_STATUS``, and in the FPGA top the
                                                                                 USB FIFO bridge (``usb_domain_reset_n``)
``rst_usb_board_n``     ``board_reset_n`` only, on ``clk_usb``, inside           the usb clock divider only
                        ``reset_control``
======================  =======================================================  ==================================================

The ingress epoch counter is kept in a flop reset only by ``rst_rx_board_n``, so a
reset of the rx domain alone, including one caused by forwarded-clock loss, never
reuses an epoch (Specification, section "Link replay"). It still counts on the rx
clock and advances only while ``rst_rx_n`` is high. The egress epoch counter follows
the same rule on the tx side with ``rst_tx_board_n``, so a reset of the tx domain alone
never reopens the epoch of an aborted query.

No register reaches ``rst_usb_n``, because the host would cut off its own access. The
usb clock detector in ``reset_control`` counts ``clk_usb`` in a 4-bit divider reset by
a board-only copy of the usb reset, so it keeps running through the usb reset that it
causes. The divider's top bit reaches the engine through a 2-flop synchronizer, and
after 128 engine cycles (2.56 us) without a change ``usb_clock_lost`` is set, which
resets the usb domain. It clears after 8 further changes. The detector and ``CAUSE``
take ``rst_engine_board_n``, so they also work through an engine reset. ``CAUSE`` is
set only from registered pulses of the engine reset domain, which an engine reset can
only lower, and sees the engine reset itself through a 2-flop synchronizer.

The forwarded-clock detector counts ``clk_rx_word`` in a 4-bit divider that is reset by
``rst_engine_n``, not by ``rst_rx_n``, so it keeps running through an rx reset. Its top
bit changes every 8 rx cycles and reaches the engine through a 2-flop synchronizer.
After 33 engine cycles without a change, ``clock_lost`` is set. It holds the rx domain
in reset and tells the ingress batch-buffer crossing that its rx side is gone. It
clears after 8 further changes of the divider bit.

What each reset does to a running query, and what the ports show, is specified in the
Interface note, section "Per-domain resets".

Crossings
---------

Mechanisms:

* 2-flop level: ``cdc_sync`` with two stages. The source is a flop, and the
  destination sees the old or the new level.
* Toggle: a source flop changes once per event and the destination compares the
  synchronized level with its last value. Events of one kind are at least 10 source
  cycles apart. The event toggles of the links pass four flops, two more than the
  flush request, so a toggle cleared by a reset of the source side arrives while the
  crossing is clearing and is not counted.
* Gray pointer: a count that moves by at most one per source cycle, sent in gray code through
  ``cdc_sync``. Storage behind it is read only up to the synchronized pointer.
* Held data: a word written in the source domain no later than the control signal
  that announces it, and kept unchanged until the destination has answered or the
  next event, at least two destination cycles after the destination sees the control.
* Flush handshake: ``cdc_flush``, the four-phase handshake described in the Unit
  interfaces note, by which either side clears its pointers and a side's reset or
  a clock-loss flag for the other side counts as having entered the flush.
* Asynchronous reset: a reset request from another domain asserts the destination's
  ``reset_sync`` at once and is released synchronously.
* Phase hold: between ``clk_engine`` and the divided ``clk_monitor`` only. The source
  register changes only at one fixed engine edge of each monitor cycle, at least one
  engine cycle away from every monitor edge, and the destination samples it at least
  two engine cycles after that change (Specification, section "Clocks and monitors").
  It needs no synchronizer, because both clocks come from the same edge of
  ``clk_engine``. The monitor testbench asserts the rule at every monitor edge.

The source rule of the 2-flop level is checked on the elaborated RTL.
``flow/check_cdc_sources`` in ``make checks`` keeps every ``cdc_sync`` instance of
``groupby_core`` as a cell and traces each bit of its ``data_in`` back to its driver. A
bit passes when a flop or a constant drives it, directly or through inverters, because a
gate of one input cannot glitch. Any other driver fails the check, which prints the
instance, the bit and the driving cell. The check applies to every ``cdc_sync``,
including those inside the gray-pointer FIFOs and the flush handshakes.

Bound rule. Every net that crosses between two clocks must have a routed delay, and a
gray bus a skew between its bits, below the period of the faster of the two clocks:
6.67 ns between a 150 MHz domain and any other, and 10 ns between ``clk_usb`` and
``clk_engine``. For a gray bus this keeps the destination to the old or the new count.
Held data and FIFO storage are launched no later than their control and used at the
earliest two destination edges after it, so the same bound leaves at least one
destination cycle for the data. The asynchronous resets have no bound on assertion.

nextpnr reports the worst routed path of every ordered pair of clocks but does not
judge it, and its ``set_false_path`` has no effect. ``flow/timing_summary`` therefore
compares each of these worst paths with the bound above, and the sign-off target
``make pnr`` fails when one exceeds it. Because only the worst path of a pair is
reported, a pair that meets the bound meets it for every crossing between the two
clocks. Paths to or from a pad or an asynchronous input are left to the I/O budgets.
The results of each run are in the run records. The phase-hold crossings leave two
engine cycles for the data and one for the insertion delay of ``clk_monitor``, so the
bound of their pair is one engine period (20 ns) like any pair with ``clk_engine``.
nextpnr does not report that insertion delay. ``flow/clock_skew`` measures it on the
routed design, as the section "Clock skew and hold" below describes.

.. list-table::
   :header-rows: 1
   :widths: 5 13 30 24 28

   * - No.
     - From, to
     - Signals
     - Mechanism
     - Place
   * - 1
     - usb, engine
     - ``request_toggle``
     - toggle, four flops
     - ``register_bridge`` ``u_request_sync``
   * - 2
     - usb, engine
     - ``held_write``, ``held_address``, ``held_data`` (49 bits)
     - held data, stable while ``outstanding``, no reset, so a usb reset leaves it
       stable. Taken into the engine registers ``engine_write``, ``engine_address`` and
       ``engine_data`` in the cycle after the toggle of entry 1 is seen, and decoded
       from those a cycle later.
     - ``register_bridge``
   * - 3
     - engine, usb
     - ``ack_toggle``, ``active_held`` (``query_active`` registered)
     - toggle and level, four flops
     - ``register_bridge`` ``u_engine_sync``
   * - 4
     - engine, usb
     - ``engine_response_data``, ``engine_response_error`` (33 bits)
     - held data, written in the edge that flips ``ack_toggle``, stable until the next
       request
     - ``register_bridge``
   * - 5
     - engine, usb
     - ``cause_record`` (20 bits, ``CAUSE``)
     - 2-flop level per bit, four-phase with entry 34
     - ``register_bridge`` ``u_cause_sync``
   * - 6
     - engine, rx, tx, sram to usb
     - the control branch and the rx, tx and SRAM status branches as data
     - 2-flop level
     - ``register_bridge`` ``u_reset_sync``
   * - 7
     - rx, tx, sram to engine
     - the rx, tx and SRAM status branches as data
     - 2-flop level
     - ``groupby_core`` ``u_domain_reset_sync``
   * - 8
     - usb to engine, rx, tx, sram
     - ``host_reset`` [3:0] (``DOMAIN_RESET``)
     - asynchronous reset
     - ``reset_control``
   * - 9
     - engine, rx
     - ``clock_lost``
     - asynchronous reset
     - ``reset_control``
   * - 10
     - engine, rx
     - ``rst_engine_n`` to the forwarded-clock divider
     - asynchronous reset, released without synchronization, harmless on a free-running
       divider
     - ``ingress_link``
   * - 11
     - rx, engine
     - forwarded-clock ``divider[3]``
     - 2-flop level, watched for changes
     - ``ingress_link`` ``forwarded_clock_detector.divider_sync``
   * - 12
     - rx, engine
     - batch buffer flush request and handshake
     - flush handshake, ``read_peer_lost`` = ``clock_lost``
     - ``ingress_link`` ``buffer_flush``
   * - 13
     - engine, rx
     - ``arm_request``, ``disarm_held``, ``hold_xoff_held`` (reset values 0, 1, 1), the
       last two being ``ingress_disarm`` and ``hold_xoff`` of query control registered
     - 2-flop level
     - ``ingress_link`` ``control_to_rx``
   * - 14
     - engine, rx
     - ``arm_query_held`` (8 bits)
     - held data, stable while ``arm_request`` is high
     - ``ingress_link``, read by ``ingress_receiver``
   * - 15
     - rx, engine
     - ``arm_acknowledge``
     - 2-flop level, four-phase with ``arm_request``
     - ``ingress_link`` ``status_to_engine``
   * - 16
     - rx, engine
     - ``visible_gray`` (11 bits, committed entries)
     - gray pointer, one step per rx cycle
     - ``ingress_link`` ``status_to_engine``
   * - 17
     - engine, rx
     - ``fetched_pairs_gray`` (10 bits, entries fetched / 2)
     - gray pointer
     - ``ingress_link`` ``fetched_to_rx``
   * - 18
     - rx, engine
     - batch buffer, 2 x 512 x 72 on ``tech_ram_2clk``
     - storage behind pointer 16
     - ``ingress_link``
   * - 19
     - rx, engine
     - commit, CRC error, NAK, duplicate, protocol error, link lost
     - toggle, four flops
     - ``ingress_link`` ``events_to_engine``
   * - 20
     - rx, engine
     - ``link_up_held`` (a registered copy of ``rx_link_up``)
     - 2-flop level, masked on the engine side while entry 40 shows the training running
     - ``ingress_link`` ``link_to_engine``
   * - 21
     - engine, tx
     - replay buffer flush request and handshake
     - flush handshake, held on the tx side while the framer finishes its batch
     - ``egress_link`` ``buffer_flush``
   * - 22
     - engine, tx
     - ``created_gray`` (4 bits, batches published, modulo 16)
     - gray pointer, decoded into a register on the tx side
     - ``egress_link`` ``created_to_tx``
   * - 23
     - engine, tx
     - ``descriptor`` [8] (20 bits each: query identifier, payload bytes, end of
       query)
     - held data, written in the edge that moves pointer 22
     - ``egress_link``, read by ``egress_transmit``
   * - 24
     - engine, tx
     - replay buffer, 1,024 x 64 on ``tech_ram_2clk``, eight slots of 128 words
     - storage behind pointer 22
     - ``egress_link``
   * - 25
     - tx, engine
     - ``freed_gray`` (4 bits, batches acknowledged), ``tx_xoff``, ``tx_return_up``
       (the registered sync of the selected return-pair phase), ``tx_sent_waiting``,
       ``tx_acknowledge_toggle``
     - gray pointer through four flops, two more than the flush request, so a count
       cleared by a tx reset reaches the engine side only after it is clear; 2-flop
       levels, and a 2-flop toggle whose every change restarts the tx link wait
     - ``egress_link`` ``freed_to_engine``, ``status_to_engine``
   * - 26
     - tx, engine
     - first send, replay, protocol error, link lost
     - toggle, four flops
     - ``egress_link`` ``events_to_engine``
   * - 27
     - engine, sram
     - write FIFO, 8 x 165 bits (row address, pair flag and two codewords, one or two
       rows an entry)
     - ``cdc_fifo``: gray pointers, register storage, flush handshake
     - ``sram_controller`` ``write_fifo``
   * - 28
     - engine, sram
     - read request FIFO, 4 x 32 bits (address, count, tag)
     - ``cdc_fifo``
     - ``sram_controller`` ``request_fifo``
   * - 29
     - sram, engine
     - read return FIFO, 8 x 153 bits (pair flag, tag and two rows with their
       syndromes, one or two rows an entry)
     - ``cdc_fifo``
     - ``sram_controller`` ``return_fifo``
   * - 30
     - sram, engine
     - ``writes_done_gray`` (8 bits, rows whose last beat is on the bus)
     - gray pointer
     - ``sram_controller`` ``writes_done_sync``
   * - 31
     - usb, engine
     - register crossing flush request and handshake
     - flush handshake, ``read_peer_lost`` = ``usb_clock_lost``
     - ``register_bridge`` ``u_flush``
   * - 32
     - usb, engine
     - usb clock ``divider[3]``
     - 2-flop level, watched for changes
     - ``reset_control`` ``usb_clock_detector.divider_sync``
   * - 33
     - engine, usb
     - ``usb_clock_lost``
     - asynchronous reset
     - ``reset_control``
   * - 34
     - usb, engine
     - ``cause_acknowledge`` (20 bits)
     - 2-flop level per bit, four-phase with entry 5
     - ``query_control`` ``u_acknowledge_sync``
   * - 35
     - engine, monitor
     - ``sample`` of each partition (24 bits: window hits and toggle, occupancy, clear)
     - phase hold: loaded only at the edge that ends the ``phase`` cycle, sampled three
       engine cycles later
     - ``monitor_unit`` ``monitor_sampler``
   * - 36
     - engine, monitor
     - ``monitor_enable``
     - phase hold, as 35, then re-timed on the falling edge of the divided clock in the
       ECP5 gate
     - ``monitor_unit``, ``tech_clock_gate``
   * - 37
     - monitor, engine
     - ``figures`` of each partition (60 bits: window figures and occupancy)
     - phase hold: copied into ``snapshot`` at the engine edge two cycles after the
       monitor edge, read only from the snapshot
     - ``monitor_unit``
   * - 38
     - engine, monitor
     - ``rst_monitor_n`` (engine reset branch)
     - asynchronous reset, released while the divider, in the same reset, holds
       ``clk_monitor`` low, one engine cycle before its first edge
     - ``groupby_core`` ``u_monitor_reset``
   * - 39
     - engine, rx
     - delay training start (``RX_TRAINING_CONTROL``)
     - toggle, ``cdc_pulse``. A reset of either side alone can show as one spurious
       start, which only runs a training again while no query is active.
     - ``ingress_link`` ``training_start_to_rx``
   * - 40
     - rx, engine
     - training ``running`` and ``done``, lane sync of each lane (10 bits)
     - 2-flop level per bit. The engine shows ``done`` a cycle after it sees it, and
       masks it while it sees ``running``.
     - ``ingress_link`` ``training_to_engine``
   * - 41
     - rx, engine
     - training results: centre, first and last code (7 bits each) and passed, per
       lane (176 bits)
     - held data behind ``done`` of entry 40: copied in every engine cycle that sees
       ``done``, and stable on the rx side from before ``done`` rises until 18,688
       rx cycles after it falls. ``ingress_training`` checks the stability in
       simulation, and the ingress unit testbenches check it on both sides.
     - ``ingress_link``, from ``ingress_training``
   * - 42
     - engine, tx
     - ``engine_up`` (low while the egress engine side is in reset)
     - 2-flop level. The transmit side cuts its batch at once on an engine reset and
       finishes it on any other flush.
     - ``egress_link`` ``engine_up_to_tx``

The FPGA top adds the crossings of the edge clock start-up. Each link's
``fpga_gearing_start`` runs on ``clk_oscillator``, takes its PLL's lock as an
asynchronous reset, and releases the gearing and the edge clock in order. The SRAM pads
and the USB FIFO bridge each run on one clock of the core and add no crossing.

.. list-table::
   :header-rows: 1
   :widths: 5 13 30 24 28

   * - No.
     - From, to
     - Signals
     - Mechanism
     - Place
   * - 43
     - rx PLL, board PLL to oscillator
     - ``locked``
     - asynchronous reset, released through the two flops of ``locked_sync``, behind
       which the count and the outputs move
     - ``fpga_gearing_start`` in ``fpga_ingress_pads`` and ``fpga_egress_pads``
   * - 44
     - oscillator, rx
     - ``ready`` of the ingress start-up
     - asynchronous reset of each lane's ``fpga_delay_stepper``, released through its
       two ``start`` flops while its other flops wait for ``loadn``; and
       ``rx_pll_locked`` of the core, a source of ``rst_rx_n``
     - ``fpga_ingress_pads``
   * - 45
     - oscillator, tx
     - ``ready`` of the egress start-up
     - ``tx_pll_locked`` of the core, a source of ``rst_tx_n``
     - ``fpga_egress_pads``
   * - 46
     - oscillator to the edge clocks
     - ``gearing_reset``, ``edge_clock_stop``
     - start-up sequence: the divider and the gearing are released 8 reference
       cycles after lock while the edge clock is stopped, and the edge clock starts 8
       cycles later (Pin-level simulation note, section "Start-up sequence and X")
     - ``fpga_gearing_start``

Routed delays
-------------

``flow/timing_summary`` compares the worst routed path of every ordered pair of clocks
with the bound above. The table gives the largest of the four seeds of run Y repeated on
commit 81506db, which gave the same frequencies as run Y on every seed
(``runs/fpga_pnr.md``, run Y). Every pair meets its bound on every seed. A flush
handshake has flags in both directions, so its entry is under both pairs. Run Y's
netlist predates entry 42 and the source registers of entries 3, 13 and 25, so the
figures of the pairs engine to usb, engine to rx, engine to tx and tx to engine are
those of the RTL before them, and entry 42 has no routed figure yet.

==========================  =======================================  =======  ==========
From, to                    Entries                                  Bound    Worst path
==========================  =======================================  =======  ==========
usb, engine                 1, 2, 8, 31, 32, 34                      10 ns    2.28 ns
engine, usb                 3 to 6, 31, 33                           10 ns    5.14 ns
rx, usb                     6                                        6.67 ns  1.58 ns
tx, usb                     6                                        6.67 ns  1.92 ns
sram, usb                   6                                        6.67 ns  1.11 ns
usb, rx                     8                                        6.67 ns  2.25 ns
usb, tx                     8                                        6.67 ns  2.00 ns
usb, sram                   8                                        6.67 ns  1.90 ns
engine, rx                  9, 10, 12 to 14, 17, 39                  6.67 ns  3.33 ns
rx, engine                  7, 11, 12, 15, 16, 18 to 20, 40, 41      6.67 ns  1.81 ns
engine, tx                  21 to 24                                 6.67 ns  3.02 ns
tx, engine                  7, 21, 25, 26                            6.67 ns  3.53 ns
engine, sram                27 to 29                                 6.67 ns  1.66 ns
sram, engine                7, 27 to 30                              6.67 ns  1.69 ns
engine, monitor             35, 38                                   20 ns    5.19 ns
engine, divided clock fall  36                                       20 ns    2.13 ns
monitor, engine             37                                       20 ns    1.42 ns
oscillator, rx              44                                       6.67 ns  4.99 ns
oscillator, tx              45                                       6.67 ns  2.58 ns
==========================  =======================================  =======  ==========

nextpnr reports the paths that start at a pad or end at one apart, and they are not
judged here. On this run they are the board reset, which asserts the reset synchronizers
and branches asynchronously and passes on to ``usb_reset_n``, the status levels to the
LED pins, entry 46 into the edge clock buffer, and the USB pads, which the External
interface timing note budgets.

Clock skew and hold
-------------------

Every clock reaches its registers through a global network behind a DCCA, and nextpnr
counts 0 ps on every global net of the ECP5, so its hold check and the margins that
``flow/timing_summary`` prints leave clock skew out. ``flow/clock_skew`` puts it back
from the routed netlist. For every register clock pin it sums the routed pip delays from
the clock's root (a PLL output, a pad or a CLKDIVF), through the DCCAs and, for the
monitor clocks, the divider flop. It then makes two checks.

* Same-clock hold. Launch and capture share every delay before their own global net,
  so the skew charged to an endpoint is the capture pin's latest delay on that net less
  the launch pin's earliest. The launch pin is the driver of the endpoint's net when
  that is a register of the clock, and otherwise the earliest register pin of the clock.
  Paths from a pad or its delay line are left to the I/O budgets.
* Engine and monitor crossings. The whole insertion counts, from the PLL output that
  both clocks share. Each crossing of entries 35 to 38 has the engine cycles that the
  phase-hold rule leaves between its launching and its capturing edge, and any other
  path between the two clocks fails the check.

=================================================  ============  ===========
Crossing                                           Setup cycles  Hold cycles
=================================================  ============  ===========
engine to monitor (35)                             3             1
monitor reset branch (38), release                 1             none
gate enable (36) to the falling divided clock      1             3
monitor to engine (37)                             2             2
=================================================  ============  ===========

With T = 20 ns, the arrival a from nextpnr's report and the insertion delays L of the
launch pin and C of the capture pin, each as a minimum and a maximum:

* setup margin = setup cycles x T - a(max) - setup time - (L(max) - C(min))
* hold margin = hold cycles x T + a(min) - hold time - (C(max) - L(min))

These relations are looser than the wording of the Specification, section "Monitor
clock and the phase strobe", on the engine-to-monitor side, and add the limit that the
monitor-to-engine side needs: the insertion delay of ``clk_monitor`` behind
``clk_engine`` plus the longest monitor-to-engine path must stay below two engine
cycles.

The chip database has no timing class for any pip of the global networks, so each
takes nextpnr's default delay of 50 ps whatever its length, and a DCCA counts 0 ps. The
database skew inside one network therefore comes from the kind of sink only (84 ps
between a block RAM and a slice flop), and the delay differences along spines and
branches are not bounded. ``flow/pnr`` runs the check after the timing summary on every
routed seed, a seed that misses a frequency included. On run Y repeated on commit
81506db it met every clock on all four seeds, on seeds 2 and 3 with the same figures as
on run Y and on seeds 1 and 4, which missed ``clk_rx_word``, with the same hold margin
(``runs/fpga_pnr.md``). On run W it met every clock on all four seeds
(``runs/clock_skew.md``).

* Every clock keeps at least 0.398 ns of hold margin after the database skew, which is
  what the network's own delay differences may use. ``clk_monitor`` keeps 1.145 ns.
* ``clk_monitor`` reaches its flops 3.2 to 4.2 ns after ``clk_engine`` reaches the
  engine's, most of it on the fabric route from the divider flop to its DCCA. The
  smallest margin of the monitor crossings is 16.3 ns (engine to monitor, hold, seed 2),
  which bounds what the two DCCAs may add.
