.. -----------------------------------------------------------------------------
.. integration.rst  Chip integration of the block
.. -----------------------------------------------------------------------------

============================
Avezzano-DSC Integration
============================

1 Block
=======

Avezzano-DSC is placed on the chip as one hard block, ``avezzano_dsc``, between
the eight converters at its south edge and the serializer at its north edge.
It contains eight placements of the channel partition ``dsc_channel``, the
clock PLL ``dsc_pll`` and the top's own logic. The die is 332.64 x 276.48 um
and its core 328.32 x 272.16 um (Avezzano-DSC Floorplan, section 2.1).
Coordinates in this document are in the block's own frame, from the lower left
corner of its die, with the block in orientation R0.

The chip provides the core supply and ground through the bump array of
section 2, the PLL's own supply and ground through dedicated bumps, the
reference, APB and test clocks of section 3, and the converter and serializer
connections of section 4. The block drives the converters and the serializer
with its own forwarded core clock.

The table below lists what is handed over and where it comes from.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Place
     - Made by
   * - Layout, abstract, timing models, netlist, parasitics and constraints
       of both levels
     - ``build/views/avezzano_dsc/`` and ``build/views/dsc_channel/``
     - ``make views``
   * - PLL abstract, timing views and simulation model
     - ``views/dsc_pll.lef``, ``views/dsc_pll_*.lib``,
       ``views/dsc_pll_model.sv``
     - committed
   * - Partition budgets
     - ``build/flat_timing/budgets.rst``, copied into the specification,
       section 7.1
     - ``make flat-timing``
   * - Flat timing report, release 1.0
     - ``build/flat_timing/report.txt``
     - ``make flat-timing``
   * - Flat timing report, release 1.1
     - ``build/eco/flat_timing/report.txt``
     - ``make flat-timing-eco``
   * - Interface of release 1.1
     - ``build/eco/source/doc/interface.rst``
     - ``make eco-source``

The views are described in Avezzano-DSC Hand-off Views, and the PLL's views
and pin order in Avezzano-DSC PLL Views. The GDS holds the SRAM
``fakeram7_128x64`` and the PLL as empty cells, which chip integration must
fill (Avezzano-DSC Hand-off Views, section 3).

``make views`` writes the views of release 1.1. Release 1.1 is release 1.0
with ECO-1 in the channel partition: the sticky ``STATUS.OUT_SAT`` bit of
each channel is set only by a clamped sample that arrived with
``adc_valid`` high. Ports, pins, outline, placement, clock tree, the top's
layout and every other register bit are those of release 1.0, and so are
the figures of section 9 except where that section says otherwise. The
interface text of release 1.1 is release 1.0's with ECO-1's change, written
by ``make eco-source`` from ``eco/out_sat_valid.patch``; Avezzano-DSC
Interface, sections 4 and 5, in that copy give the new rule and where a
write of 1 meets a clamp.

2 Supplies
==========

2.1 Supply nets
---------------

The block has two supplies. The core runs on ``VDD`` and ``VSS``, and the PLL
on its own ``VDD_PLL`` and ``VSS_PLL`` (Avezzano-DSC Specification, section
4.7). The block never joins ``VSS_PLL`` to ``VSS``. The table below lists the
nets.

===========  ============  ==================================  ===========================
Net          Use           Pins                                Fed from
===========  ============  ==================================  ===========================
``VDD``      core supply   M9 straps over the core             core bump array
``VSS``      core ground   M9 straps over the core             core bump array
``VDD_PLL``  PLL supply    the PLL's two M9 straps             dedicated bumps
``VSS_PLL``  PLL ground    the PLL's two M9 straps             dedicated bumps
===========  ============  ==================================  ===========================

Both supplies are 0.70 V nominal. The block is timed at 0.63 V at the slow
corner and 0.77 V at the fast corner, and the PLL's views take ``VDD_PLL`` at
the core's voltage at each corner, so the two supplies must track each other.

2.2 Core bump array
-------------------

``VDD`` and ``VSS`` bumps alternate on one array aligned with the partitions.
The column pitch is a third of the partition column pitch of 67.824 um, and
the row pitch a sixth of the 149.04 um between the two rows of partition
centres (y = 63.72 and 212.76 um), so both rows of centres are bump rows.
Each partition's centre lies midway between two bump columns on its centre
row, so a ``VDD`` and a ``VSS`` bump flank it. Sites whose pad would reach
into the PLL keep-out, from (275.12, 0) to (332.64, 52.16) um, are left out.
The table below gives the array.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Pad                                    16 x 16 um
Column pitch                           22.608 um
Row pitch                              24.84 um
Origin, centre of the first bump       (30.6, 14.04) um, a ``VDD`` bump
Columns                                14, x = 30.6 to 324.504 um
Rows                                   11, y = 14.04 to 262.44 um
Sites                                  154
Left out over the PLL keep-out         6, columns 11 to 13 on rows 0 and 1
``VDD`` bumps                          74
``VSS`` bumps                          74
Rail of a site                         ``VDD`` where its column and row numbers
                                       add to an even number, ``VSS`` where odd
=====================================  =========================================

Columns and rows are numbered from 0 at the origin. Under each pad run two or
three M9 straps of each rail, which are 2.0 um wide, repeat every 6.0 um and
alternate ``VDD`` and ``VSS`` 3.0 um apart. A bump must connect to the straps
of its own rail only. Sign-off feeds each bump into every strap of its rail
under the pad, at five points 4 um apart along the strap, which gives 1,010
feed points on ``VDD`` and 945 on ``VSS``.

``flow/avezzano_dsc/bump_sources.tcl`` derives the array from the placed
partitions and the keep-out, and writes the feed points into the sign-off
configuration. ``make top-bump-sources`` writes them again from the current
floorplan and fails when the configuration does not hold them.

2.3 PLL supply
--------------

``VDD_PLL`` and ``VSS_PLL`` each have a port on the PLL's own M9 pins, where
their dedicated bumps land. The core grid on M8 and M9 stays out of the
keep-out, so a pad inside it meets only the PLL's straps. The table below
gives the straps in the block's frame.

===========  ====================  ====================
Net          x (um)                y (um)
===========  ====================  ====================
``VDD_PLL``  291.12 to 293.12      2.16 to 42.16
``VDD_PLL``  311.12 to 313.12      2.16 to 42.16
``VSS_PLL``  301.12 to 303.12      2.16 to 42.16
``VSS_PLL``  321.12 to 323.12      2.16 to 42.16
===========  ====================  ====================

The count and place of the PLL's bumps are the chip's. Straps of opposite
nets are 10 um apart, centre to centre, so a 16 um pad centred on one strap
clears the next by 1 um, and pads on neighbouring straps must be staggered
along the 40 um straps. Sign-off feeds each net over its whole M9 pin shapes.

2.4 Static drop
---------------

The specification shares the static drop limit of 2% of the supply on each
rail as 0.5% in the partition and 1.5% at the top, because the drops of the
two levels add, and takes each SRAM as 1.5 mW (Avezzano-DSC Specification,
section 7.3). The table below gives the limits at the nominal 0.70 V.

=====================  ============  =========  ====================================
Level                  Limit         At 0.70 V  Rails
=====================  ============  =========  ====================================
Partition              0.5%          3.5 mV     ``VDD``, ``VSS``
Top                    1.5%          10.5 mV    ``VDD``, ``VSS``, ``VDD_PLL``,
                                                ``VSS_PLL``
Block, both levels     2%            14 mV      ``VDD``, ``VSS``
=====================  ============  =========  ====================================

The drop is counted from the bumps, which sign-off takes as ideal sources at
their feed points, at the power of the workload run at the typical corner.
The drop in the package, the bumps and the chip's own distribution is not part
of these limits. The measured drops and power are given in section 9.

3 Clocks and resets
===================

3.1 Clocks
----------

The chip drives three clocks, and the PLL makes the core clock from
``ref_clk`` (Avezzano-DSC Specification, section 4.5, and Avezzano-DSC
Interface, section 1). The table below lists them.

============  ==========================  ===========  ========  ===========
Clock         Source                      Frequency    Period    Modes
============  ==========================  ===========  ========  ===========
``ref_clk``   port, east edge             62.5 MHz     16 ns     func
``pclk``      port, west edge             100 MHz      10 ns     func, shift
``scan_clk``  port, west edge             100 MHz      10 ns     shift
``clk_core``  PLL ``clk_out``, test mux   1.0625 GHz   941 ps    func
============  ==========================  ===========  ========  ===========

``clk_core`` is ``ref_clk`` times ``DIV``, which is 17 after reset. ``pclk``
and ``clk_core`` are asynchronous. ``ref_clk`` reaches only the PLL, which has
no timing arc from it, so no port of the block is timed against ``ref_clk``.

3.2 Start-up
------------

The steps below bring the block from power-up to its first frame. Each
reset is asserted asynchronously and released through a synchronizer inside
the block, so the chip may release ``rst_n`` and ``presetn`` in any order,
``presetn`` at any time and ``rst_n`` as step 2 gives.

1. With the supplies up, hold ``rst_n``, ``presetn``, ``test_mode`` and
   ``scan_en`` low, and run ``ref_clk`` and ``pclk``. While ``rst_n`` is low
   the PLL control reset holds ``DIV`` at 17 (Avezzano-DSC Specification,
   section 4.6). The control outputs take their reset values from the edges
   that Avezzano-DSC Interface, section 6.2, gives, and ``clk_south`` and
   ``clk_north`` stay low until the PLL output starts.
2. Release ``presetn``. Hold ``rst_n`` low until ``clk_south`` has made four
   rising edges, then release it. The PLL runs at ``ref_clk`` times ``DIV``
   and locks. Its lock time is the analog team's, and the simulation
   model raises ``lock`` at the fifth ``ref_clk`` edge after start-up
   (Avezzano-DSC PLL Views, section 4). ``STATUS.LOCK`` shows ``lock`` in the
   ``pclk`` domain.
3. The core reset is released at the first ``frame_sync`` that comes at least
   32 core cycles after ``rst_n`` and ``lock`` are both high, so the core stays
   in reset for at least 32 cycles and at most one frame of 272 cycles more
   (Avezzano-DSC Specification, section 4.6). The first cycle after the
   reset is the first of a frame, and ``adc_frame`` marks it (section 4.2).
4. The APB slave takes its first transfer at the third ``pclk`` edge after
   ``presetn`` rises, ``DIV`` from the third edge after ``rst_n`` rises and
   core-domain registers from the third edge after the core reset ends
   (Avezzano-DSC Interface, section 6.3). Earlier core-domain transfers end
   with ``pslverr``. Software can wait for ``STATUS.CORE_IN_RESET`` to read 0
   before its first core-domain access.

3.3 Divider
-----------

``DIV`` (address 0x008, 16 bits, reset value 17) sets the PLL's ratio
(Avezzano-DSC Interface, section 3). The PLL captures it at the rising edge of
``pclk`` with 200 ps of setup and 50 ps of hold (Avezzano-DSC Specification,
section 4.7). Writing a new value relocks the PLL, so ``lock`` falls, the core
is reset, and the core restarts on a frame boundary as in step 3. Writing the
value that ``DIV`` already holds does nothing, and ``presetn`` never changes
it. ``CORE_RESET_SEEN`` records the reset.

The block is timed with ``clk_core`` at 941 ps, which is ``DIV`` = 17. A
larger value gives a shorter period than the one timed. ``DIV`` must be at
least 2: 0 stops the core clock, and 1 makes it slower than ``pclk``. The APB wait states of
Avezzano-DSC Interface, section 6.1, hold with ``DIV`` at 16 or 17. After a
relock the converters restart their interleaving on ``adc_frame``
(Avezzano-DSC Specification, section 4.4).

3.4 Reset of one domain
-----------------------

A reset of one domain alone has the effects below (Avezzano-DSC
Specification, section 4.6).

=====================  =======================================================
Event                  Effect
=====================  =======================================================
``presetn`` low        APB slave and the APB half of the bridge. ``DIV``, the
                       PLL and the core run on.
``rst_n`` low          Core and ``DIV``. Core-domain transfers, and ``DIV``
                       until its reset release is seen on ``pclk``, end with
                       ``pslverr``.
``lock`` low           Core alone, for at least 32 cycles, released on a frame
                       boundary.
=====================  =======================================================

4 Converter and serializer ports
================================

4.1 Forwarded clocks
--------------------

The block forwards its core clock on ``clk_south`` to the converters and on
``clk_north`` to the serializer, so that the converter and serializer ports
have the clock that their data is timed to. The port buffer of each is
joined to the clock tree's leaf net at the register nearest it (Avezzano-DSC
Floorplan, section 2.10).
``clk_south`` and ``adc_frame`` leave on the south edge between the last
column of partitions and the PLL keep-out, and ``clk_north`` on the north
edge over the east region (Avezzano-DSC Floorplan, section 2.5).

Each forwarded clock must leave within 30 ps of the mean clock arrival at the
registers behind the data ports of its own edge, at every corner
(Avezzano-DSC Specification, section 4.5). The converters and the serializer
time their share of the port budgets from the forwarded clock at the pin,
while the block times its own share from the mean arrival at its registers.
The output rows of the budgets leave 41 ps of the period, and the offset
between the levels takes up to 10 ps of it, which sets the bound. In the
shift mode both ports carry ``scan_clk``.

4.2 Frame mark
--------------

``adc_frame`` is high in channel cycles 0, 272, 544 and so on, in the same
cycle as the dither codes of frame position 0 (Avezzano-DSC Specification,
section 4.4). A frame is 1,088 samples, 272 core cycles and 16 ``ref_clk``
periods. The converters restart their interleaving sequence on it, so the
frame keeps its place in the sample stream across a PLL relock.
``adc_frame`` is timed with the dither codes and is 0 from the fourth rising
edge of ``clk_core`` after ``rst_n`` or ``lock`` falls until the core leaves
reset (Avezzano-DSC Interface, section 6.2).

4.3 Port timing
---------------

Inputs are sampled at the rising edge of the forwarded clock and outputs
change after it. The table below gives the share outside the block in the
functional mode, as the functional constraints set it (Avezzano-DSC
Specification, section 7.1).

==========================================  =====  ==============  =========  =========
Ports                                       Dir    Clock           Max (ps)   Min (ps)
==========================================  =====  ==============  =========  =========
``adc{c}_sample``, ``adc{c}_valid``         in     ``clk_south``   360        0
``adc{c}_dither``, ``adc_frame``            out    ``clk_south``   250        0
``ser{c}_data``, ``ser{c}_valid``           out    ``clk_north``   420        0
==========================================  =====  ==============  =========  =========

For an input, the maximum is the latest arrival of new data at the pin after
the clock edge, and the minimum the earliest. For an output, the maximum is
the time that the receiver and its wire need before the next edge, and a
minimum of 0 ps means that the receiver may need no hold time after the edge.
The core period is 941 ps, and 30 ps of setup and 8 ps of hold uncertainty
are already counted inside the block.

5 Test
======

5.1 Scan chains
---------------

Every flip-flop of the block other than the six of the reset synchronizers is
a scan flip-flop on one of 36 chains (Avezzano-DSC Specification, section 5).
In the shift mode ``test_mode`` and ``scan_en`` are 1, ``scan_clk`` shifts
every core-domain chain through the test clock mux and ``pclk`` shifts the
APB chain. The table below lists the chains by their bit of ``scan_in`` and
``scan_out``.

==============  ==============================================  ============  ==========  =========
Ports           Chain                                           Shift clock   Flip-flops  Output
==============  ==============================================  ============  ==========  =========
4c + i          chain i (0 to 3) of partition ``u_ch{c}``       ``scan_clk``  494 each    true
                (c = 0 to 7)
32, 33          top's core-clock registers                      ``scan_clk``  629 each    inverted
34              top's core-clock registers                      ``scan_clk``  630         true
35              top's APB registers                             ``pclk``      109         inverted
==============  ==============================================  ============  ==========  =========

The 36 chains hold 17,805 scan flip-flops. The longest chain is 630 long, so a
full load takes 630 shift cycles, 6.3 us at 100 MHz. The scan flip-flops have
only an inverting output, so every stage inverts and a chain of odd length
delivers the complement of what was shifted in (Avezzano-DSC Floorplan,
section 1.8). The lengths are those that ``make scan-shift-channel`` and
``make scan-shift-top`` reported in run make_signoff_02, on the partition of
run channel_17 and the top of run top_route_08, with all 36 chains
shifted. The flow's stitch step logs
each chain of the top in its global placement log (``FLW-0982``) and each
chain of the partition in the partition's (``FLW-0932``), and
``make scan-shift-top`` writes the length of every chain to
``build/scan_shift/top/report.txt``.

5.2 Shift conditions
--------------------

The tester switches ``scan_en`` on ``scan_clk``. The shift simulation holds
``rst_n`` and ``presetn`` high. The shift mode's constraints leave
``scan_en`` free, so capture cycles on ``scan_clk`` at 10 ns are timed in that
mode. No capture at the core clock's speed is constrained. Section 6.2 gives
the scan ports' timing.

6 Constraints
=============

6.1 Files by mode
-----------------

The block is timed in two modes, each with its own constraint file. The
hand-off files in the views are written from the final database as plain SDC
(Avezzano-DSC Hand-off Views, section 7), from the committed files in
``constraints/`` of the same names. The table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 10 28 42 20

   * - Mode
     - File
     - Clocks
     - Case analysis
   * - func
     - ``avezzano_dsc.func.sdc``
     - ``clk_core`` 941 ps on ``u_pll/clk_out``, ``pclk`` 10 ns,
       ``ref_clk`` 16 ns, ``clk_south`` and ``clk_north`` generated from
       ``clk_core``
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``avezzano_dsc.shift.sdc``
     - ``scan_clk`` 10 ns, ``pclk`` 10 ns, ``clk_core`` 941 ps (the PLL runs
       on), ``clk_south`` and ``clk_north`` generated from ``scan_clk``
     - ``test_mode`` 1

Both files assume the environment below at the block's ports.

- Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output, the
  forwarded clocks included, drives 10 fF. A weaker driver or a larger load
  on the chip needs the block timed again.
- Port delays count from the clock arrival at one register of the block,
  named by ``-reference_pin``, the one nearest the mean arrival of all the
  block's registers at SS, TT and FF together (Avezzano-DSC Hand-off Views,
  section 7).
- Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
  are derated by 5% early and late, and the PLL's delays by 10%, since its
  views give the same figures at every corner.
- Every pin is held to a 320 ps transition.
- The hand-off files create the forwarded clocks, and read with the
  hand-off netlist, SPEF and Liberty alone. The committed files create them
  only when the Tcl variable ``clock_tree_built`` is 1 and source
  ``/opt/signoff/sdc.tcl``, so they serve the block's own flow and sign-off.
- The block has one SPEF for every corner, because the kit has one
  extraction rule set. Its fast-corner timing, in sign-off as in the
  hand-off files, therefore uses the slow corner's resistance and
  capacitance, and the spread of the interconnect between corners is
  covered only by the 5% net derate.

``constraints/avezzano_dsc.flow.sdc`` serves only the block's own repair
and is not used at the chip level.

6.2 Port budgets
----------------

The table below gives the remaining ports' delays outside the block, from
the rising edge of the clock named. Section 4.3 gives the converter and
serializer ports in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - func, max / min (ps)
     - shift, max / min (ps)
   * - ``adc*`` and ``ser*`` data, valid and dither, ``adc_frame``
     - section 4.3
     - 5000 / 0, ``scan_clk``
   * - APB inputs and outputs
     - 5000 / 0, ``pclk``
     - 5000 / 0, ``pclk``
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - 200 / 0, ``clk_core``
     - 5000 / 0, ``scan_clk``
   * - ``scan_in[35]``, ``scan_out[35]``
     - 200 / 0, ``clk_core``
     - 5000 / 0, ``pclk``
   * - ``scan_en``
     - held at 0
     - 5000 / 0, ``scan_clk`` and ``pclk``
   * - ``test_mode``
     - held at 0
     - held at 1
   * - ``rst_n``, ``presetn``
     - at most 941 to the synchronizers, no hold check
     - at most 10,000 to the synchronizers, no hold check

Paths between ``pclk`` and ``clk_core`` are bounded to 941 ps in the
functional mode. In the shift mode the paths between ``pclk`` and
``scan_clk``, and from the PLL's ``lock`` and ``frame_sync`` into them, are
bounded to 10 ns. None of them has a hold check.

6.3 Timing models
-----------------

The block's Liberty models carry the converter, serializer and forwarded
clock ports against ``scan_clk`` only, because ``clk_core`` starts inside the
block (Avezzano-DSC Hand-off Views, section 5.3). They hold for the shift
mode. The functional timing of those ports at the chip level comes from the
budgets of section 4.3, or from flat timing on the block's netlists and
parasitics with the files above. The models carry no driving cell, port
delay, uncertainty or derate, so the chip adds the 5% on-chip variation and
the uncertainty of the specification.

7 Routing and blockages
=======================

7.1 Pins
--------

Signal pins lie on the edge that faces their source or load (Avezzano-DSC
Floorplan, section 2.5). The table below summarizes them.

=======  =====  ==================================================  ===========
Edge     Layer  Ports                                               Pitch (um)
=======  =====  ==================================================  ===========
South    M5     ``adc{c}_*`` under column c, ``adc_frame``,         0.384
                ``clk_south``
North    M5     ``ser{c}_*`` over column c, ``clk_north``           0.384
West     M4     APB and test ports, 159 pins centred on the band    0.288
East     M4     ``ref_clk``, 1 um north of the PLL keep-out         single
=======  =====  ==================================================  ===========

7.2 Layers over the block
-------------------------

The top routes signals on M2 to M7, and only on M6 and M7 over the
partitions, which route M1 to M5. Over the PLL and its keep-out M1 to M6 are
blocked and no core strap enters, so only M7 signals cross it (Avezzano-DSC
Specification, section 6.2). The table below gives the use of each layer.

=======  =====================  ==========================================  =================
Layer    Top signals            Core grid                                   Over the keep-out
=======  =====================  ==========================================  =================
M1       none                   rails on every row of the top               blocked
M2       yes                    rails on every row of the top               blocked
M3, M4   yes                    none                                        blocked
M5       yes, not over the      0.12 um pairs every 2.7 um over the top's   blocked
         partitions             rows, and the partitions' own straps
M6       yes                    0.576 um pairs every 5.52 um, two pairs     blocked
                                straddling each row of partition centres
M7       yes                    0.576 um pairs every 2.7 um                 signals only
M8       none                   2.0 um pairs every 6.0 um                   none
M9       none                   2.0 um pairs every 6.0 um, the supply pins  the PLL's pins
=======  =====================  ==========================================  =================

The block's abstract blocks every layer from M1 to M9 over its whole area,
so the chip routes no signal across it. The chip connects to the block only
at the signal pins of section 7.1 and, through its bumps, at the M9 supply
pins of section 2.

7.3 PLL keep-out beyond the die
-------------------------------

The PLL's keep-out reaches 10 um beyond the PLL on every side (Avezzano-DSC
Specification, section 6.2). The PLL lies at (285.12, 2.16) to
(330.12, 42.16) um, 2.16 um from the south edge and 2.52 um from the east
edge, so the block holds the keep-out only inside its die, from
(275.12, 0) to (332.64, 52.16) um: 10 um to the west and north, 2.16 um to
the south and 2.52 um to the east. The rest, 7.84 um to the south and 7.48 um
to the east, lies outside the block, and the chip keeps it.

Rule for the chip, in block coordinates: no cell, core strap or signal wire
other than on M7 may lie from y = -7.84 to 0 um for x = 275.12 to
340.12 um, or from x = 332.64 to 340.12 um for y = -7.84 to 52.16 um.

The block's abstract covers its die alone and shows no part of this strip;
the rule stands here only. The block's own checks of the keep-out
(``make top-check`` and ``make check-targets``) read the part inside the die
and name the part beyond it that the chip keeps.

8 Known limits and open items
=============================

8.1 Limits
----------

The items below limit what the views and the sign-off figures show.

- The block holds the PLL keep-out only inside its die: 2.16 um to the south
  and 2.52 um to the east. The chip keeps the rest (section 7.3), and no
  check of the block reads it.

- The PLL's views are written from the specification's figures. Its input
  capacitance, output transition, maximum load and area are placeholders,
  and it has no arc from ``ref_clk`` to ``clk_out`` and no power data
  (Avezzano-DSC PLL Views, section 3.3). Paths through the PLL are estimates,
  and the static drop on ``VDD_PLL`` and ``VSS_PLL`` counts no PLL current.
- The SRAM has only a typical timing view, so every figure through it is an
  estimate.
- The kit has one extraction rule set, so the slow and fast parasitics are
  the same extraction (Avezzano-DSC Hand-off Views, section 6).
- The kit has no LVS deck and no antenna rules. Sign-off traces the metal
  to the cells' pins without device extraction, and its DRC runs on a sample
  of the die's windows.
- The block is timed at ``DIV`` = 17 and in the func and shift modes alone.

8.2 Open items
--------------

``signoff/pending`` is empty: no item of either level is open on the
layout of release 1.1 or of release 1.0 (run make_signoff_04). The known limits
of section 8.1 stay, and so does partition mutant 2, which differs only at a
frame position that the counter never reaches.

9 Figures of the released layout
================================

The table below gives the figures that the layout of release 1.1 shows,
each from the sign-off item or the project's own check named: release 1.0's
routed top of run top_route_08, with its partitions' clock pins trimmed by
the top's ECO stage, around ECO-1's partition, all signed off with every
own check in run make_signoff_04 (commit f824ac6), whose flat timing ran
with the changed partition in all eight placements. Release 1.0's figures
(runs make_signoff_02 and flat_05) differ from these by 0.3 ps at most: flat
setup +21.5 ps, SS offsets -2.6 to +4.0 ps and ``clk_north`` -13.4 ps at SS
in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 13 13

   * - Figure
     - Limit
     - Source
     - Value
     - Run
   * - Static drop, top, ``VDD``
     - 1.5%
     - ``avezzano_dsc-eco:ir:drop/VDD``
     - 0.71%
     - make_signoff_04
   * - Static drop, top, ``VSS``
     - 1.5%
     - ``avezzano_dsc-eco:ir:drop/VSS``
     - 0.63%
     - make_signoff_04
   * - Static drop, top, ``VDD_PLL``
     - 1.5%
     - ``avezzano_dsc-eco:ir:drop/VDD_PLL``
     - 0% (the PLL views carry no power)
     - make_signoff_04
   * - Static drop, top, ``VSS_PLL``
     - 1.5%
     - ``avezzano_dsc-eco:ir:drop/VSS_PLL``
     - 0% (the PLL views carry no power)
     - make_signoff_04
   * - Static drop, partition, ``VDD`` and ``VSS``
     - 0.5%
     - ``dsc_channel-eco:ir:drop/VDD``, ``drop/VSS``
     - 0.28% VDD, 0.49% VSS
     - make_signoff_04
   * - Power, workload, TT
     - none
     - ``avezzano_dsc-eco:power:total``
     - 136.9 mW
     - make_signoff_04
   * - Setup slack, func, SS
     - 0 ps
     - ``avezzano_dsc-eco:slack:setup/func/SS``
     - +83.6 ps
     - make_signoff_04
   * - Hold slack, func, FF
     - 0 ps
     - ``avezzano_dsc-eco:slack:hold/func/FF``
     - +8.7 ps
     - make_signoff_04
   * - Setup slack, shift, SS
     - 0 ps
     - ``avezzano_dsc-eco:slack:setup/shift/SS``
     - +2068.7 ps
     - make_signoff_04
   * - Hold slack, shift, worst corner
     - 0 ps
     - ``avezzano_dsc-eco:slack:hold/shift/*``
     - +5.8 ps at FF
     - make_signoff_04
   * - Flat setup slack, func and shift, SS
     - 0 ps
     - ``make flat-timing-eco``, ``setup``
     - +21.6 ps func, +1869.5 ps shift
     - make_signoff_04
   * - Flat hold slack, func and shift, FF
     - 0 ps
     - ``make flat-timing-eco``, ``hold``
     - +8.7 ps func, +5.8 ps shift
     - make_signoff_04
   * - Clock offset between levels, SS, ``u_ch0`` to ``u_ch7``
     - 10 ps
     - ``make flat-timing-eco``, ``offset/u_ch*``
     - -2.6 to +4.1 ps
     - make_signoff_04
   * - Clock offset between levels, FF, ``u_ch0`` to ``u_ch7``
     - 10 ps
     - ``make flat-timing-eco``, ``offset/u_ch*``
     - -6.7 to -1.7 ps
     - make_signoff_04
   * - ``clk_south`` against its port registers, SS and FF
     - 30 ps
     - ``make flat-timing-eco``, ``skew/clk_south``
     - -0.1 ps SS, -3.1 ps FF
     - make_signoff_04
   * - ``clk_north`` against its port registers, SS and FF
     - 30 ps
     - ``make flat-timing-eco``, ``skew/clk_north``
     - -13.3 ps SS, -10.5 ps FF
     - make_signoff_04
   * - PLL ``div`` setup and hold slack to ``pclk``
     - 0 ps
     - ``make flat-timing-eco``, ``pll/div/setup``, ``pll/div/hold``
     - setup +9160.8 ps, hold +74.9 ps
     - make_signoff_04
   * - PLL ``lock`` and ``frame_sync`` slack
     - 0 ps
     - ``make flat-timing-eco``, ``pll/lock/*``, ``pll/frame_sync/*``
     - hold +32.4 ps at worst
     - make_signoff_04
   * - Pins over the slew limit
     - 0
     - ``avezzano_dsc-eco:electrical:slew/*``
     - 0, worst 308.1 ps
     - make_signoff_04
   * - DRC markers beyond a stock block's
     - 0
     - ``avezzano_dsc-eco:drc``
     - none beyond a stock block's
     - make_signoff_04
   * - Scan chains shifted, with their lengths
     - 36 of 36
     - ``make scan-shift-eco``
     - 36 of 36, 629, 629, 630, 109 flops and 32 of 494
     - make_signoff_04
