Floorplan
=========

The floorplan of the prototype is the set of block RAM and multiplier sites and of SRAM
stage flops that ``flow/floorplan.py`` locks before placement. nextpnr runs it as its pre-place hook
(``flow/pnr``), so every place-and-route run places on the same plan, and CI runs it on
the packed netlist without placing. The placer keeps the locked cells where they are
and builds each unit's logic around its own memories; nothing else is constrained. The script fails, and with it place and
route, if a unit has more or fewer block RAMs than the plan gives it, if a block RAM
belongs to no unit of the plan, if a site is planned twice, or if the device's block
RAM rows are not where the plan expects them.

Device
------

The LFE5U-85F has tile columns 0 to 126 and tile rows 0 to 95, row 0 at the top. Its
208 block RAMs (DP16KD) stand in four rows of 52 sites, at the tile rows and columns of
the two tables below, which the script compares with the device before it locks
anything. Its multipliers stand in three DSP rows, at tile rows 10, 34 and 58. Logic
tiles fill the bands between them: rows 1 to 21, 23 to 45, 47 to 69, 71 to 81 and 83
to 94.

.. table:: Block RAM tile rows (``EBR_ROWS``)

   =============  ========
   Block RAM row  Tile row
   =============  ========
   top            22
   upper middle   46
   lower middle   70
   bottom         82
   =============  ========

.. table:: Block RAM tile columns, the same in every row (``EBR_X``)

   ========  ==================================================
   Sites     Tile columns
   ========  ==================================================
   0 to 12   4 6 8 10 13 15 17 19 22 24 26 28 31
   13 to 25  33 35 37 40 42 44 46 49 51 53 55 58 60
   26 to 38  62 64 69 71 73 75 78 80 82 84 87 89 91
   39 to 51  93 96 98 100 102 105 107 109 111 114 116 118 120
   ========  ==================================================

The I/O of the design, from the Pin and bank plan, is

* the ingress lanes on the left edge, rows 47 to 92, and the forwarded clock and return
  pair on the left edge, rows 11 and 14,
* the egress lanes, forwarded clock and return pair on the right edge, rows 14 to 38,
* the SRAM clock, controls, address bits 7:0 and 20 and the data on the right edge,
  rows 11 to 89, and address bits 19:8 on the bottom edge, columns 4 to 15,
* the USB FIFO, the oscillator, board reset, LEDs and trigger on the top edge.

Plan
----

Block RAM sites are counted 0 to 51 from the left edge in each row. Each unit's block
RAMs fill its sites from left to right in the natural order of their cell names, so
that the tiles of one RAM word stand side by side.

.. table:: Block RAM plan (``EBR_PLAN``)

   ======================  ===========================  ===  ==========  =========
   Unit                    Cell prefix                  Row  First site  Last site
   ======================  ===========================  ===  ==========  =========
   partition 0             ``core.g_partition[0].``     22   0           22
   partition 1             ``core.g_partition[1].``     46   0           22
   partition 2             ``core.g_partition[2].``     70   6           28
   partition 3             ``core.g_partition[3].``     82   6           28
   trace capture           ``core.g_trace.``            46   23          38
   egress replay buffer    ``core.u_egress_link.``      22   48          51
   merge leaf banks        ``core.u_merge_unit.``       22   32          47
   run generator           ``core.u_run_generator.``    70   29          51
                                                        82   29          48
   ingress batch buffer    ``core.u_ingress_link.``     70   0           3
   ======================  ===========================  ===  ==========  =========

The eight multipliers of the two hash lanes sit in DSP row 58, on the eight sites of
columns 17 to 32, between the ingress link and the partitions. They are bound in the
natural order of their cell names, so the two lanes' copies of one product stand side
by side. The script fails if the design has another number of multipliers, if one of
them lies outside ``hash_dispatch``, or if a planned site is not a multiplier site of
the device.

.. table:: Multiplier cells and sites (``MULTIPLIER_PREFIX``, ``MULTIPLIER_SITES``)

   ==================  ==========================
   Item                Value
   ==================  ==========================
   cell prefix         ``core.u_hash_dispatch.``
   first multiplier    ``X17/Y58/MULT18_4``
   second multiplier   ``X18/Y58/MULT18_5``
   third multiplier    ``X22/Y58/MULT18_0``
   fourth multiplier   ``X23/Y58/MULT18_1``
   fifth multiplier    ``X26/Y58/MULT18_4``
   sixth multiplier    ``X27/Y58/MULT18_5``
   seventh multiplier  ``X31/Y58/MULT18_0``
   eighth multiplier   ``X32/Y58/MULT18_1``
   ==================  ==========================

The reasons, by unit:

* Each partition has 23 block RAMs (six key RAM tiles, fifteen payload RAM tiles and two
  spill FIFO tiles) and takes the left half of one row, so that its probe-update loop
  stays within one region. Rows are 12 to 24 tile rows apart, so a partition's logic has
  the bands above and below its row. Partitions 2 and 3 start at site 6, which leaves the
  left edge of the lower half to the ingress link.
* The ingress link's batch buffer sits at the left edge of row 70, among its lanes, and
  the hash multipliers sit between the ingress link and the four partitions.
* The run generator writes its runs to the SRAM, so its 43 block RAMs take the right
  halves of rows 70 and 82, towards the SRAM data pins on the right edge.
* The merge reads runs from the SRAM and feeds the egress link, so its leaf banks and the
  egress replay buffer take the right end of row 22, next to the egress lanes.
* Trace capture probes signals of every unit, so its 16 block RAMs take the middle of
  row 46, at the centre of the die.

The run generator takes the spill and drain streams of all four partitions, and this
plan puts them up to 60 tile rows apart. On run W its two-of-four arbiter answered all
four partitions with a combinational ready, and the path from a partition's drain or
spill logic through the arbiter back into a partition was the engine clock's worst path
on every seed, meeting 50 MHz by 0.17 to 1.0 ns (``runs/fpga_pnr.md``, run W). The run
generator's intake now ends each partition's stream in a skid slice of its own with a
registered ready, and an arrival-order queue takes a row from every slice in the same
cycle (``doc/units.rst``), so no combinational path crosses between two partitions
there. On run Y the engine clock reaches 55.55 to 59.52 MHz on the four seeds, and its
worst paths stay inside one partition. A plan with the four partitions side by side in the two middle rows shortened
that path but had to move the ingress batch buffer to the bottom row, and the rx word
clock then missed on every seed (runs V and X).

The placement that results is drawn by ``flow/placement_png`` from the routed netlist,
one colour per unit (``runs/fpga_placement.png``). The runs made on this plan and on the
plans tried before it are recorded in ``runs/fpga_pnr.md``.

SRAM bank stages
----------------

Every output of the SRAM bus leaves from the output register of its I/O cell and passes
two fabric stages before it, the first stage and the bank stage (``fpga_sram_pads``). A
data pad has an output-enable stage beside each of them. ``flow/floorplan.py`` locks the 192
stage flops by cell name, so the placer never chooses where a stage sits. The one
exception is a stage whose input the packer ties to a constant net. The core holds ADV/LD
low, so the first ADV/LD stage is such a flop, and the packer may put it in the slice of
the shared constant LUT, where it cannot be locked alone. It has no timing path into it,
so the script leaves it to the placer and names it (191 flops locked on the netlist
of the HAVING filter, where it first happened). Read data
goes from the input register of the I/O cell straight to the sequencer, which sits
near the right edge with the data pins.

We need the second stage because of the bottom bank. The sequencer is placed by the
right edge, near tile (116,44) in run W, and address bits 19:8 leave from bank 8 at the
bottom left, pads at columns 4 to 15 of row 95, about 160 tiles away. The SRAM clock's
routed nets of run W (four seeds, 144 nets between 30 and 150 tiles long) fit a delay
of 1.32 ns plus 0.035 ns per tile of Manhattan distance, with up to 0.84 ns more on
single nets. One hop of 160 tiles is about 6.9 ns of routing, more than the 6.67 ns
period before the clock-to-out and setup times are counted, so no single stage beside
bank 8 can work. With the first stage at tiles (60,69) and (61,69), each of the two
hops is about 80 tiles, 4.1 ns of routing by the fit and 5.0 ns at its worst, about
4.6 ns from register to register. The sequencer's own output register is free to move
along the first hop. The right-edge pads are at most about 55 tiles from the
sequencer (3.2 ns), and their stages could sit anywhere on the way. We lock them next
to the pad all the same, so that every output passes the same cells and the placement
does not depend on the seed. With the stages locked, ``clk_sram`` reaches 202.14 to
224.57 MHz on the four seeds of run Y, against 142 to 155 MHz on run W.

The second stage costs a cycle on the way out. The read path no longer has a fabric
stage, because every data pin is on the right edge, and its one route, from the input
register to the sequencer's capture registers, is about as long as that of a
right-edge output. The read latency therefore stays at 8 cycles
(``SRAM_READ_LATENCY``, ``doc/io_timing.rst``). We also considered locking the
sequencer's own address register midway, which would have kept the latency without a
new stage. It was not taken because it would tie the timing of the FPGA bus to the
placement of a register of the tape-out RTL.

.. table:: SRAM stages: pad tile, cell prefixes of its pads in ``fpga_sram_pads``, bank-stage tile and first-stage tile (``SRAM_STAGE_PLAN``)

   ============  ===============================================================  ============  ============
   Pad tile      Cell prefixes of the pads                                        Bank stages   First stages
   ============  ===============================================================  ============  ============
   ``X126/Y11``  ``write_`` ``advance_`` ``enable_``                              ``X124/Y11``  ``X123/Y11``
   ``X126/Y14``  ``g_address[0].`` ``g_address[1].``                              ``X124/Y14``  ``X123/Y14``
   ``X126/Y17``  ``g_address[2].`` ``g_address[3].``                              ``X124/Y17``  ``X123/Y17``
   ``X126/Y20``  ``g_address[4].`` ``g_address[5].``                              ``X124/Y20``  ``X123/Y20``
   ``X126/Y35``  ``g_address[6].`` ``g_address[7].``                              ``X124/Y35``  ``X123/Y35``
   ``X126/Y38``  ``g_data[35].`` ``g_data[34].``                                  ``X124/Y38``  ``X123/Y38``
   ``X126/Y41``  ``g_data[33].`` ``g_data[32].`` ``g_data[31].`` ``g_data[30].``  ``X124/Y41``  ``X123/Y41``
   ``X126/Y44``  ``g_data[29].`` ``g_data[28].`` ``g_data[27].`` ``g_data[26].``  ``X124/Y44``  ``X123/Y44``
   ``X126/Y47``  ``g_data[0].`` ``g_data[1].`` ``g_data[2].`` ``g_data[3].``      ``X124/Y47``  ``X123/Y47``
   ``X126/Y50``  ``g_data[4].`` ``g_data[5].`` ``g_data[6].`` ``g_data[7].``      ``X124/Y50``  ``X123/Y50``
   ``X126/Y53``  ``g_data[8].`` ``g_data[9].`` ``g_data[10].`` ``g_data[11].``    ``X124/Y53``  ``X123/Y53``
   ``X126/Y56``  ``g_data[12].`` ``g_data[13].`` ``g_data[14].`` ``g_data[15].``  ``X124/Y56``  ``X123/Y56``
   ``X126/Y77``  ``g_data[16].``                                                  ``X124/Y77``  ``X123/Y77``
   ``X126/Y83``  ``g_data[17].`` ``g_data[18].`` ``g_data[19].`` ``g_data[20].``  ``X124/Y83``  ``X123/Y83``
   ``X126/Y86``  ``g_data[21].`` ``g_data[22].`` ``g_data[23].`` ``g_data[24].``  ``X124/Y86``  ``X123/Y86``
   ``X126/Y89``  ``g_data[25].`` ``g_address[20].``                               ``X124/Y89``  ``X123/Y89``
   ``X4/Y95``    ``g_address[8].`` ``g_address[9].``                              ``X4/Y93``    ``X60/Y69``
   ``X6/Y95``    ``g_address[10].`` ``g_address[11].``                            ``X6/Y93``    ``X60/Y69``
   ``X9/Y95``    ``g_address[12].`` ``g_address[13].``                            ``X9/Y93``    ``X60/Y69``
   ``X11/Y95``   ``g_address[14].`` ``g_address[15].``                            ``X11/Y93``   ``X61/Y69``
   ``X13/Y95``   ``g_address[16].`` ``g_address[17].``                            ``X13/Y93``   ``X61/Y69``
   ``X15/Y95``   ``g_address[18].`` ``g_address[19].``                            ``X15/Y93``   ``X61/Y69``
   ============  ===============================================================  ============  ============

.. table:: Instance of the SRAM pad wrapper (``SRAM_PADS``)

   =============  =============
   Item           Value
   =============  =============
   instance name  ``sram_pads``
   =============  =============

.. table:: Order in which planned flops fill a tile (``FLOP_SITES``)

   =====  ==============
   Order  Site
   =====  ==============
   first  ``SLICEA.FF0``
   then   ``SLICEA.FF1``
   then   ``SLICEB.FF0``
   then   ``SLICEB.FF1``
   then   ``SLICEC.FF0``
   then   ``SLICEC.FF1``
   then   ``SLICED.FF0``
   last   ``SLICED.FF1``
   =====  ==============

The cells planned into one tile fill its eight flop sites in the order SLICEA.FF0,
SLICEA.FF1, SLICEB.FF0 and so on, pad by pad in the order of the table, each pad's
register stage before its enable stage. A data row of four pads fills its two tiles,
and the six rows of bank 8 share the two midway tiles. The forwarded SRAM clock leaves
from an ODDRX1F in the I/O cell at X126/Y11 and has no fabric stage.

The script fails, and with it place and route, if a planned stage flop is missing from
the netlist, if a fabric flop of ``fpga_sram_pads`` has no site in the plan, if a stage
flop takes its input through a LUT, if a bank stage does not drive the output or
tristate register of an I/O cell in the pad tile of its row (a pin moved in the
constraints), if a tile has no flop site left, or if a site is not a free flop site.
The LUT case matters because nextpnr packs a LUT that feeds a flop's data input
together with the flop and moves the pair as one piece. A first build inverted the
output enable in front of the first stages, and its placement stopped on an assertion
of nextpnr in the annealer's first iteration. The enable is now inverted in front of
the tristate register, and that netlist stops in the script instead.
``tb/unit/sram/floorplan_plants`` packs the synthesized netlist, runs the script, and
runs seven copies of it with one of these faults planted each, in the plan or in the
packed netlist. The clean script locks the 192 flops in 40 tiles, and every copy stops
with its own message.

Place-and-route settings
------------------------

Every run of nextpnr on the whole device uses exactly the options below, apart from
those that name the run's netlist, log, reports and outputs. The out-of-context run of
the merge unit (``flow/ooc_merge``, ``make merge-ooc``) places the unit alone with
``--out-of-context --freq 66.7`` and is not compared with this table. CI packs the synthesized design with the pin
constraints (``flow/check_pack``), packs it once more to run the floorplan hook on
it (``flow/check_floorplan_fit``) and once more to check the input cells of the USB
pins (``flow/check_usb_inputs``), but does not place it. Sign-off place and route
(``flow/pnr``) runs on the committed seed with ``make pnr`` and on seeds 1 to 4 with
``make pnr-seeds``.

===============  ============================  ======================================  ==================================
Setting          Option                        Value                                   Runs
===============  ============================  ======================================  ==================================
device           ``--85k``                                                             pack, floorplan fit, USB input check, place and route
package          ``--package``                 ``CABGA381``                            pack, floorplan fit, USB input check, place and route
speed grade      ``--speed``                   ``8``                                   pack, floorplan fit, USB input check, place and route
pin constraints  ``--lpf``                     ``constraints/groupby_fpga_top.lpf``    pack, floorplan fit, USB input check, place and route
stop after pack  ``--pack-only``                                                       pack
pack and lock    ``--run``                     ``flow/floorplan_fit.py``               floorplan fit
pack and check   ``--run``                     ``flow/usb_input_cells.py``             USB input check
placer           ``--placer``                  ``static``                              place and route
router           ``--router``                  ``router1``                             place and route
committed seed   ``--seed``                    ``3``                                   place and route
pre-place hook   ``--pre-place``               ``flow/floorplan.py``                   place and route
timing report    ``--detailed-timing-report``                                          place and route
===============  ============================  ======================================  ==================================

The static placer is used because the HeAP placements of the same netlist asked for
about a third more wire and none of them routed (``runs/fpga_pnr.md``, "How it came to
route"). Router2 was tried twice and stopped with its overused wires no longer falling,
so the flow keeps router1. The router is named although it is nextpnr's default, so
that a change of the default cannot change the flow unseen. No run may carry
``--timing-allow-fail``, ``--lpf-allow-unconstrained`` or an option that loosens the
timing analysis.

Checks
------

CI compares the plan and the settings with their sources without placing the design:

* ``flow/check_floorplan`` reads every constant in capitals of ``flow/floorplan.py``
  without nextpnr and fails unless this note has a table whose caption names the
  constant as an inline literal, as the tables above do. Read line by line and left to
  right, the numbers and ``literals`` of the table's data cells must be the constant's
  values in order, nested lists and tuples flattened and a dictionary taken as key,
  value, key, value. A caption that names several constants gives their values one
  after the other. A cell that holds anything besides numbers and ``literals`` is a
  remark. A data cell may continue on the next line only if no data cell follows it in
  its row, and text in the margin between two columns fails the check. A constant that
  cannot be evaluated without nextpnr fails it as well.
* ``flow/check_pnr_settings`` reads the one ``nextpnr-ecp5`` command of each run's
  script and fails unless it carries exactly the options of its run in the table
  above, with their values. The seed is taken from ``SEED`` in the Makefile.
* The fpga stage runs the hook on the packed netlist (``flow/check_floorplan_fit``), so
  a unit whose block RAM or multiplier count no longer matches the plan fails there.
