.. -----------------------------------------------------------------------------
.. floorplan.rst  Partition and top floorplans
.. -----------------------------------------------------------------------------

==============================
Avezzano-DSC Floorplan
==============================

1 Channel partition
===================

The channel partition ``dsc_channel`` is a 56.16 x 123.12 um block, placed
eight times in orientation R0. Converter pins are on the south edge,
serializer pins on the north edge, and the clock, reset, references, register
bus and scan pins on the west edge. The spur list SRAM sits at the east edge
with its pins facing the logic. The partition routes on M1 to M5 and brings
its supply out on M5 straps. The flow settings and scripts are in
``flow/dsc_channel`` and the make targets in ``flow/dsc_channel.mk``. Runs
are named as in ``runs/runs.csv``.

Figures in this section come from placement at the slow corner (SS, 0.63 V,
100 C) with ideal clocks and placement parasitics. The SRAM has only a
typical Liberty view, so every figure that passes through it is an estimate.

1.1 Sizing
----------

``N_SPUR`` is set to the value whose placed cell count comes nearest 26,000.
The count is taken after detailed placement and leaves out fill, decap and
tap cells. Each value was synthesized from the same RTL with only ``N_SPUR``
changed. The table below gives the counts.

=======  ===========  ==========  ======  ===========  ===========
N_SPUR   Synthesized  Synthesis   Flops   Placed       Placed area
         cells        area (um2)          cells        (um2)
=======  ===========  ==========  ======  ===========  ===========
1        21,235       2,633       1,976   20,895       2,756
2        34,802       4,286       2,860   36,603       4,667
3        48,655       5,980       3,744   not placed   not placed
=======  ===========  ==========  ======  ===========  ===========

Areas are standard cells without the SRAM and taps. ``N_SPUR`` = 1 comes
nearest 26,000, 5,105 below it, against 10,603 above it for ``N_SPUR`` = 2,
so the RTL is built with ``N_SPUR`` = 1. Both were placed with the flow of
this section, ``N_SPUR`` = 2 on its own outline of 70.416 x 155.52 um (runs
channel_11 and channel_12). ``N_SPUR`` = 3 lies further off on synthesis
alone and was not placed.

1.2 Outline
-----------

The outline is sized for 54% utilization after routing. Utilization is the
area of placed cells (buffers, clock tree and taps included) and the SRAM over
the core area. Synthesis gives 21,235 cells of 2,633 um2, 0.124 um2 a cell.
Scan flops add about 5% (0.0729 um2 on each of 1,976 flops), and the clock tree
and repair were first allowed 16% more. The table below derives the core area,
first from synthesis and then from the first placement.

==========================================  ==============  ==============
Part                                        From synthesis  From placement
                                            (um2)           (um2)
==========================================  ==============  ==============
Cells                                       2,633           2,760 placed
With scan (x 1.05)                          2,765           included
With clock tree and repair                  3,207 (x 1.16)  3,091 (x 1.12)
Taps                                        54              39
SRAM (16.72 x 21.6 um)                      361             361
Routed cells and SRAM                       3,622           3,491
Core area at 54%                            6,708           6,465
==========================================  ==============  ==============

The first outline (run channel_09), 56.592 x 125.28 um, placed at 47.2%
with 34 ps of setup slack, and placement added no cell area over the scan
netlist. Repair after the tree is therefore expected to stay small, and 12%
covers the tree, the hold buffers (about 3%) and repair. The core keeps a
height to width ratio of 2.25, which gives 53.6 x 120.6 um. Widths are whole
multiples of 0.432 um, which holds whole sites (0.054 um) and M5 pitches
(0.048 um). Heights are whole multiples of 2.16 um, which holds whole rows
(0.27 um) and M4 pitches (0.048 um). A margin of 1.08 um (four rows)
surrounds the core and holds the pins. The table below gives the outline.

==================  ==============================  ==============
Box                 Corners (um)                    Area (um2)
==================  ==============================  ==============
Die                 0, 0 to 56.16, 123.12           6,914
Core                1.08, 1.08 to 55.08, 122.04     6,532
==================  ==============================  ==============

1.3 Utilization
---------------

Placement (run channel_12) puts 20,895 cells of 2,756 um2 on the core, which
with 1,304 tap cells (38 um2) and the SRAM is 48.3% utilization. Routing
reaches 54% if the clock tree, hold buffers and post-tree repair add 13.5% to
the placed cells. The outline stands until the first routed partition sets
it.

The clock tree and hold buffers alone add about 3% of cell area between
placement and routing, and setup repair at most the 16% first allowed. A
placed utilization between 47% and 52.5% therefore ends near 54% after
routing, and the floorplan check holds placement to that window.

1.4 Pins
--------

Pins sit on routing tracks, spaced evenly and centred on their edge. Every
pin is 0.024 um wide and reaches 0.192 um into the die. The table below gives
the pin plan.

=======  =====  ======================================  =====  ===========
Edge     Layer  Ports, in order                         Pins   Pitch (um)
=======  =====  ======================================  =====  ===========
South    M5     ``adc_sample[55:0]``, ``adc_valid``,    73     0.672
                ``adc_dither[15:0]``, west to east
North    M5     ``ser_data[63:0]``, ``ser_valid``,      65     0.672
                west to east
West     M4     ``reg_req``, ``reg_write``,             180    0.480
                ``reg_addr``, ``reg_wdata``,
                ``reg_ack``, ``reg_rdata``,
                ``nco_ref``, south to north, with
                ``clk``, ``rst_n`` and ``scan_en`` at
                mid-height
=======  =====  ======================================  =====  ===========

The clock pin is at mid-height, so the clock tree starts near the centre of
its sinks. The pins of scan chain i (``scan_in[i]`` and ``scan_out[i]``) are
inserted in the middle of the i-th quarter of the west edge, beside the band
of flops that the chain passes through. Bus bits are in
ascending order, so sample 0 of ``adc_sample`` and ``ser_data`` is at the
west end of its edge.

1.5 SRAM
--------

The kit's ``fakeram7_128x64`` is 16.72 x 21.6 um. Its LEF puts all 140
signal pins on M4 along its left edge, at x = 0, and its supply pins as
horizontal M4 stripes across the macro. It blocks M1 to M4 over its whole
area and leaves M5 free. Placed in R0, the pin edge faces west towards the
logic.

The SRAM is placed flush with the core's east edge on the site grid, at
(38.34, 51.84) um, with its bottom at a multiple of 2.16 um from the die
origin. That puts its bottom on a row edge and every pin on an M4 track. It
sits at mid-height, between the input registers in the south and the output
registers in the north, and is fixed before the taps are inserted. The rows
are cut 2.16 um east and west of it and 1.08 um north and south, so no cell
is placed in that keep-out. The west side of the keep-out is the strip in
front of its pins, where hold buffers for its inputs will go.

1.6 Power grid and taps
-----------------------

M1 and M2 rails (0.018 um) follow every row. VDD and VSS straps on M5,
0.12 um wide and 0.072 um apart, repeat every 5.4 um from x = 1.2 um, and
join the rails through M2 to M5 via stacks. The straps run over the SRAM and
join its M4 supply stripes there. The M5 straps are the partition's supply
pins, which the top joins from above. Nothing of the partition lies above M5.

Tap cells (``TAPCELL_ASAP7_75t_L``) close every row at both ends and repeat
every 25 um along it, 1,304 cells of 38 um2 in all.

1.7 Placement
-------------

Global placement is timing driven and routability driven at a target density
of 0.60. Before it, every port register is fixed on a free site beside its
pin: converter registers within 2.16 um of the south edge, serializer
registers within 2.16 um of the north edge, and reference, register bus and
reset registers in the row of their pin, as near the west edge as it is free.
A port register is a flop within two gates, buffers aside, of a port. They
are freed again before repair and legalization, so that repair can size them.
The table below gives the counts.

=======  ==========================================  =========
Edge     Registers                                   Registers
=======  ==========================================  =========
South    converter samples and valid, dither codes   73
North    serializer data and valid                   65
West     references, register bus, reset             170
=======  ==========================================  =========

Left free, the placer put the serializer registers 38 to 127 um from the
north edge, and the serializer pins had no slack left (run channel_04).
Holding the north end alone drew the sample registers up to 117 um from the
south edge, because one cycle of subtraction joins the two (channel_06).
Placement regions along the edges held both ends, but global placement keeps
every other cell out of a region, and on the smaller outline it diverged
(channel_08).

Setup is then repaired on the global placement, and the cells are legalized.
The stock flow repairs setup only after the clock tree, and the first product
stages missed by 62 ps without this step (channel_03).

1.8 Scan chains
---------------

Every flop is mapped to ``DFFHQNx*`` in synthesis, because ``DFFHQx4`` has no
scan twin and is barred. After the floorplan, each flop is rebuilt as the
``SDFHx*`` of the same drive and threshold flavour, with its scan enable on
``scan_en``. Both cells have only a QN output, so the logic is unchanged and
each chain inverts at every stage. The clock gates take ``scan_en`` on their
test enable in the RTL.

After global placement the flops are sorted from south to north and split
into four equal bands, one for each chain. Each chain snakes through its band
in an even number of strips of about 60 flops, east and back west, so it
starts and ends near its pins. A buffer at each scan pin drives the chain,
and the RTL's constant on ``scan_out`` is removed. The channel has no
synchronizer, so no chain can end on one. Each of the four chains runs from
``scan_in[i]`` to ``scan_out[i]`` through 494 flops, 1,976 in all.

1.9 Timing after placement
--------------------------

The table below gives the placed partition of run channel_12 against the
targets.

==================================  ============  ==============
Figure                              Target        Placed
==================================  ============  ==============
Setup WNS, slow corner              -47 ps        +35.6 ps
Setup TNS, slow corner                            0 ps
Converter inputs, worst slack                     +169.0 ps
Serializer outputs, worst slack                   +35.6 ps
Cells (fill, decap, taps aside)                   20,895
SLVT share of cells                 28% at most   16.6%
Utilization                         47 to 52.5%   48.3%
==================================  ============  ==============

The worst path is the serializer pin ``ser_data[0]``, from its register at the
north edge through an inverter and the port buffer. Next come the term
generator's first product stages (43.6 ps), from a spur coefficient
accumulator through two buffers into a 12 by 7 bit product. Hold is not
judged before the clock tree. The SRAM's write data then misses its 50 ps
hold time by up to 12 ps, which the hold buffers in front of its pins will
take.

1.10 Checks
-----------

``tests/check_floorplan.tcl`` holds the placed database and the flow's
settings to the targets of this section, and ``make
channel-check-floorplan`` runs it. It fails on any of the items below, and
on a database or setting that it cannot read.

=============  ==============================================================
Item           Target
=============  ==============================================================
utilization    placed cells, taps and SRAM between 47% and 52.5% of the core
sram_pins      every SRAM signal pin on the macro's west edge
sram_place     one ``fakeram7_128x64``, fixed and flush with the core's east
               edge
sram_keepout   no row and no cell within 2.16 um east and west or 1.08 um
               north and south of the SRAM
pins           ``adc*`` south on M5, ``ser*`` north on M5, other signal
               ports west on M4, supply pins on M5
layers         flow routes M2 to M5, and no pin or grid shape above M5
scan_flops     every flop an ``SDFH`` cell
scan_enable    every scan flop and clock gate on ``scan_en``
chains         four chains from ``scan_in[i]`` to ``scan_out[i]`` that hold
               every scan flop once and end on no synchronizer's first stage
=============  ==============================================================

``tests/cases/floorplan_bad.def`` is a small database that breaks most of
these items: the SRAM is mirrored at the west edge, a plain flop sits in its
keep-out, a converter pin is on the north edge and there are no scan ports.
``make channel-check-floorplan-bad`` passes only when the check fails on each
of them.

1.11 Clock tree and routing
---------------------------

The clock tree is built of ``BUFx12``, ``BUFx8`` and ``BUFx6f`` on M4 and M5,
in clusters of up to 20 sinks within 40 um. The SRAM's clock pin is held out
of the tree and then joined to the leaf net of the nearest register whose
path to the clock port holds buffers alone, so that the SRAM is clocked with
the registers and never behind a clock gate. The constraints are read again
once the tree stands, so that the port budgets count from the registers'
mean clock arrival, and timing is then repaired at both corners with 10 ps
of setup and 12 ps of hold margin.

Global routing takes 45% of M2, 30% of M3 and 20% of M4 and M5 as reserve.
Antennas are repaired after global and after detailed routing. The table
below gives the routed partition of run channel_14.

==================================  ============  ==============
Figure                              Target        Routed
==================================  ============  ==============
Setup WNS, func, slow corner        0 ps          +27.0 ps
Hold WNS, func, fast corner         0 ps          +8.7 ps
Mean register clock arrival, SS                   207 ps
Mean register clock arrival, FF                   117 ps
Clock skew                                        21.8 ps
Routing and DRC violations          0             0
Static IR drop, VDD                 0.5%          0.26%
Utilization                         54%           50.1%
SLVT share of cells                 28% at most   15.9%
==================================  ============  ==============

The tree and repair grew the placed area by 3.6%, a third of the 12% the
outline allowed, so the routed utilization stays at 50.1%. A core of 54.0 x
112.32 um in a die of 56.16 x 114.48 um would hold the same cells at about
54%.

2 Top
=====

The top places the eight channel partitions in four columns of two, all in
orientation R0, with the PLL in the south-east corner. Converter data enters
at the south edge and serializer data leaves at the north edge, so column c
holds channel 2c in the lower row and channel 2c+1 in the upper row. The top's
own logic uses the rows left between the partitions: the band between the two
rows, the channels between the columns, the margins along the die edges and the
east region above the PLL. The flow settings and scripts are in
``flow/avezzano_dsc`` and the make targets in ``flow/avezzano_dsc.mk``.

2.1 Outline
-----------

The outline follows from the partition outline of 56.16 x 123.12 um
(run channel_12). Every x offset of a partition is a multiple of 0.432 um,
the least common multiple of the site width (0.054 um) and the M3 and M5
pitches (0.036 and 0.048 um), so that the partitions' pins lie on the top's tracks. Every y offset is a
multiple of 2.16 um, which holds whole rows (0.27 um) and M4 tracks
(0.048 um). The plain channel between columns is 11.664 um, 27 steps of
0.432 um and the widest such width under the 12 um limit.

The table below derives the die width from west to east.

==========================================  ===========
Part                                        Width (um)
==========================================  ===========
Core margin                                 2.160
West channel, beside column 0's pins        11.664
Four partitions                             224.640
Three channels                              34.992
East region beside the PLL keep-out         1.664
PLL keep-out                                10.000
PLL                                         45.000
Rest of the 1.728 um step of the PLL        0.360
Core margin                                 2.160
Die                                         332.640
==========================================  ===========

The table below derives the die height from south to north.

==========================================  ===========
Part                                        Height (um)
==========================================  ===========
Core margin                                 2.16
Rows below the lower partitions             4.32
Lower partitions                            114.48
Band between the rows                       34.56
Upper partitions                            114.48
Rows above the upper partitions             4.32
Core margin                                 2.16
Die                                         276.48
==========================================  ===========

The die is 332.64 x 276.48 um, 1.203:1 with the long side south, and its
core is 328.32 x 272.16 um. The partitions cover 51,433 um2 of it. The rows
below and above the partitions hold the port buffers and the jogs from the
converter and serializer pins to the partition pins. At exactly 1.2:1 the die
would be 331.776 um wide, and the keep-out of the PLL, which sits on its
1.728 um step, would then overlap column 3, so the die is one step of 0.864 um
wider. The east region is 57.024 um wide above the PLL keep-out and 1.664 um
beside it.

The partitions were frozen at 56.16 x 114.48 um, 8.64 um shorter than the
outline that first sized the die. The die keeps its width, which the four
columns, three channels, the PLL and its keep-out fix, and its height, which
the 1.2:1 outline then fixes. The 17.28 um freed in the two rows goes to the
band, which is 34.56 um high and holds the top's logic and the repeaters
of the nets that cross a row.

The east region above the PLL keep-out, 57 x 222 um, is about an eighth of
the die and holds only the clock root. It stays because the die's width
follows from the channel order on the south edge and the PLL's place at its
east end, and the 1.2:1 outline then sets the height, so no column can move
east and no row can use the region. The units that the plan puts there sit in
the band (2.2), where their loads are. The region carries the grid and the
M7 wires to the PLL.

2.2 Placement of the top's units
--------------------------------

The test clock mux, the clock root, is fixed before global placement in the
first full row north of the keep-out, under the PLL's ``clk_out`` pin. Left
free, it follows ``scan_clk`` and ``test_mode`` to the west edge, because
placement weighs the clock net little. The other units are placed freely.
Placement regions that held each unit where the plan puts it made global
placement diverge, so they are not used. The table below gives where the
units go.

=======================  ==========================================================
Unit                     Place
=======================  ==========================================================
Test clock mux           fixed at (315.846, 52.38) um, beside the PLL
APB slave, bridge        west end of the band, by the APB pins
Register fan-out         band, between the bridge and the stages
Channel stages           channels west of each column, along the partitions' pins
NCO bank                 middle of the band, where its reference reaches all eight
                         stages with the least wire
Reset synchronizers      west end of the band, by ``rst_n`` and ``presetn``
=======================  ==========================================================

The plan puts the NCO bank and the reset synchronizers in the east region,
which placement does not follow. The east region holds the clock root alone.
``test_mode`` reaches the clock root from the west edge, so it gets a port
buffer after global placement and is repaired like any other net, with its
case analysis lifted for that step.

2.3 Partitions
--------------

Each partition is placed in R0 and fixed, with rows kept 1.08 um clear of it,
which leaves 9.5 um of rows in each channel. The table below gives the lower
left corner of each partition.

=========  ========  ==========  ==========
Channel    Column    x (um)      y (um)
=========  ========  ==========  ==========
0          0         13.824      6.480
1          0         13.824      155.520
2          1         81.648      6.480
3          1         81.648      155.520
4          2         149.472     6.480
5          2         149.472     155.520
6          3         217.296     6.480
7          3         217.296     155.520
=========  ========  ==========  ==========

The placement script takes the partition's size from its abstract and stops
the flow if the upper row or the last column does not fit the core, so a new
partition outline needs new figures in this section and in the flow settings.
It also stops when an input of a partition is open or tied to a constant,
which means that the partition's views and the top's RTL were built with
different sizes, such as another ``N_SPUR``.

2.4 PLL and keep-out
--------------------

The PLL is placed in R0 at (285.12, 2.16) um, on a 1.728 um step that keeps
its M7 pins on the top's M7 tracks and its edge on the site grid. Its keep-out
reaches 10 um beyond it to the west and north and runs to the die edges, from
(275.12, 0) to (332.64, 52.16) um: 2.16 um to the south and 2.52 um to the
east. The 7.84 um to the south and 7.48 um to the east that lie beyond the
die are kept by the chip (Avezzano-DSC Integration, section 7.3).

The keep-out is held by the means below.

* A hard placement blockage covers it, and the rows are cut back to its
  west edge, so no cell, tap or endcap lies in it.
* Routing blockages on M1 to M6 cover it, so the only signals that cross are
  on M7. The PLL's signal pins are on M7 at its north edge.
* Routing blockages on M8 and M9, which no signal uses, keep the core grid's
  straps out of it. M7 is blocked there only while the grid is built, so
  that no M7 strap enters it and M7 signals still cross.

The PLL's supply ``VDD_PLL`` and ground ``VSS_PLL`` are nets of their own.
Each has a port on the PLL's own M9 pin, where its bumps will land.

2.5 Pins
--------

Every signal port lies on the edge that faces its source or load. The table
below gives the pin plan.

==================================  ======  =====  ==========================================
Ports                               Edge    Layer  Place
==================================  ======  =====  ==========================================
``adc{c}_*`` for channel 2c         south   M5     under the west half of column c
``adc{c}_*`` for channel 2c+1       south   M5     under the east half of column c
``adc_frame``, ``clk_south``        south   M5     between the last column and the keep-out
``ser{c}_*`` for channel 2c         north   M5     over the west half of column c
``ser{c}_*`` for channel 2c+1       north   M5     over the east half of column c
``clk_north``                       north   M5     over the east region
APB and test ports                  west    M4     centred on the band
``ref_clk``                         east    M4     1 um north of the keep-out
==================================  ======  =====  ==========================================

Converter and serializer pins are one every 8 M5 tracks (0.384 um), in the
partition's own bit order, so that each channel's 73 converter pins span
27.6 um and its 65 serializer pins 24.6 um. The converter wires of the upper
row and the serializer wires of the lower row cross the other partition of
their column on M7. The 159 APB and test pins are one every 6 M4 tracks
(0.288 um), from ``scan_in`` at the south through the reset, test and APB
ports to ``scan_out`` at the north. The ``ref_clk`` wire reaches the PLL's
pin on M7 across the keep-out.

2.6 Power grid
--------------

The top's rows have rails on M1 and M2 and straps on M5. M6 and M7 pairs run
over the whole core, partitions included, and M8 and M9 carry the current
to the bumps. The partitions' M5 straps are their supply pins and join the
M6 straps. No core strap enters the PLL keep-out. The table below gives the
straps.

=======  ===========  ===========  ==========  ====================================
Layer    Width (um)   Pitch (um)   Direction   Extent
=======  ===========  ===========  ==========  ====================================
M1, M2   0.018        0.54         rails       top's rows
M5       0.12         2.7          vertical    top's rows
M6       0.576        5.52         horizontal  core, plus one outer pair a centre row
M7       0.576        2.7          vertical    core
M8       2.0          6.0          horizontal  core
M9       2.0          6.0          vertical    core
=======  ===========  ===========  ==========  ====================================

Each pitch is that of a VDD and VSS pair. M6 and M7 keep every shape within
their 640 nm maximum width, so the partitions' M5 pins reach M8 through
straps rather than through stacked vias, whose M6 landings took the M8
strap's width. The M8 and M9 straps are as wide as the deck allows, with the
1 um spacing that it requires beside them. M6 to M8 use a cut pitch of
0.08 um and M8 to M9 one of 0.114 um, which keep the cut arrays as far apart
as the deck requires. The M9 straps are the supply pins.

The drop is derived from the currents that sign-off draws. Each partition
takes its sign-off power (15.23 mW in run channel_16, the SRAM's 1.5 mW
included), 21.8 mA a rail at 0.7 V, drawn on each of its ten M5 straps at
the partition's centre row. The top's own cells take about 13 mW. The table
below sums the drop of the worst partition on one rail.

=================================================  ==========  ==========
Step                                               Ohm         mV
=================================================  ==========  ==========
M5 from the centre row to the nearest M6 strap     1.25        2.8
  (0.324 um, 2.7 squares), in parallel with the
  next one (0.972 um), 2.2 mA a strap
V5 array of 16 cuts at 11.8 ohm                    0.74        included
M6 along the row to the M7 straps, 2.7 um apart    about 0.9   about 1.0
V6 (49 cuts), V7 (175 cuts), V8 (306 cuts)         below 0.2   below 0.5
M8 and M9 from the partition to the bumps          see text    about 3
Sum                                                            about 7
=================================================  ==========  ==========

Two M6 pairs straddle each row of partition centres, VSS and VDD next to the
row and VDD and VSS outside them, so that each rail meets the current
within 0.324 um of where it is drawn. The M6 pitch of 5.52 um divides the
149.04 um between the two rows, so both rows are met the same way. M8 and
M9, each a third covered by each rail, act as a sheet of about 1.2 ohm a
square a rail. The bumps that flank each partition's centre 11.3 um away take
its current. The sum, about 7 mV or 1.0%, is inside the specification's
1.5% a rail. Grids solved with OpenROAD's analyze_power_grid on the previous
layout gave 0.89% on VDD and 0.77% on VSS for this arrangement (run
top_grid_01). M5 at 2.7 um keeps the rails short at the ends of the rows
beside the partitions, where the clock leaf buffers draw most.

The core supply comes from bumps of 16 um on one array aligned with the
partitions. Three columns of bumps stand to a column of partitions, 22.608 um
apart, and six rows to the 149.04 um between the rows of partition centres,
24.84 um apart, with a row on each row of centres. VDD and VSS alternate
along both directions, so each partition's centre has a VDD bump on one side
and a VSS bump on the other. Bumps whose pads would reach the PLL keep-out
are left out, which leaves 74 VDD and 74 VSS bumps. Each bump feeds every
M9 strap of its net that runs under its pad, at five points 4 um apart along
the strap. ``flow/avezzano_dsc/bump_sources.tcl`` writes these feed points
from the floorplan into the sign-off configuration, and the PLL's
``VDD_PLL`` and ``VSS_PLL`` are fed over their own M9 pins from the PLL's
dedicated bumps.

2.7 Routing layers
------------------

Signals route on M2 to M7. The partitions' abstracts block M1 to M5 over
their outlines, so only M6 and M7 cross them, beside the grid's M6 and M7
pairs. M8 and M9 carry only the grid.

2.8 Scan chains of the top
--------------------------

The top's own flip-flops are swapped for scan flip-flops after the floorplan
and chained by location after global placement. Chains 32 to 34 hold the
registers on the core clock, chain 35 those on ``pclk``, so that no chain
crosses between the shift clocks. Ports 0 to 31 carry the partitions' chains
straight through. The reset synchronizers keep their asynchronous flops, which
have no scan twin in the kit, and no chain ends on a synchronizer's first
stage.

2.9 Checks
----------

``tests/check_floorplan_top.py`` holds the placed top and its flow settings
to the targets above and exits non-zero on any miss or unreadable input. The
table below lists its items.

===============  ===================================================================
Item             Target
===============  ===================================================================
signal_layers    the flow routes signals on M2 to M7
outline          1.2:1 within 0.05, long side south
placed           every instance placed
partitions       eight partitions in R0, fixed, column c holding channels 2c and 2c+1
channels         channels between columns of 12 um at most
pll_place        PLL within 5 um of the south-east corner, fixed
pll_keepout      a hard blockage over the PLL and 10 um round it inside the die, with no
                 cell or row; the line gives the reach on each side and the part beyond
                 the die that the chip keeps
pll_blockages    M1 to M6 blocked over the keep-out inside the die, M7 open
pll_straps       no core strap or via in the keep-out inside the die
power_layers     core straps on M1, M2, M5, M8 and M9 only, M8 and M9 present
pll_supply       the PLL's supply pins on their own nets, each with a port
pins             edges as in section 2.5, in channel order, ``ref_clk`` beside the PLL
signal_wires     no signal wire above M7
===============  ===================================================================

The bad case in ``tests/cases/floorplan_top_bad`` is a square die with a
turned partition, wide channels, the PLL in the north-west corner, no
keep-out and pins on the wrong edges. The check reports ten misses on it and
exits with 1.

2.10 Clock tree and routing
---------------------------

The core clock's register tree starts at the test clock mux beside the PLL
and is built of ``BUFx12``, ``BUFx8`` and ``BUFx6f`` on M4 to M7. The eight
partitions' clock pins and the port buffers of ``clk_south`` and
``clk_north`` are cut off the root before the tree builder runs, and are
joined afterwards by paths of their own, so that the data flow sets their
arrival rather than the tree builder.

* The partitions' pins get an H-tree of ``BUFx12`` from the end of the trunk,
  built from the pins' positions with a repeater every 40 um and one buffer
  a pin, so that the eight pins see the clock within about 1 ps of each
  other on estimated wires.
* Each partition's insertion delay, from its clock pin to the mean of its
  registers, is measured on the partition's final database and parasitics
  at each corner, one corner a session, at pin slews of 0 to 90 ps, and
  taken at the slew that the H-tree gives. The timing view's figure assumes
  an ideal edge and reads about 40 ps high at the slew of a tree builder's
  leaf.
* No net of the register tree is early enough to feed the partitions'
  branch, so the register tree is delayed to it: a chain of six buffers of
  mixed threshold voltage ahead of the register tree, fitted at SS and FF
  together, because each cell's delay scales differently between corners.
* Each forwarded clock is fed from the trunk end through repeaters and a
  fitted delay chain, so that it leaves with the mean arrival of the
  registers behind the data ports of its own edge (specification 4.5).
* The H-tree is balanced on estimated wires. Its buffers stand where the
  partitions leave room, so its routed wires differ in length, and once
  extracted the eight pins part by up to 20 ps at SS. The ECO stage's first
  step therefore measures the pins on the extracted wires and gives each
  branch buffer that drives a single partition the threshold voltage (L, R
  or SL) that brings that partition's pin nearest the mean of the eight at
  SS and FF together. The flavours of a cell share footprint and pins, so
  the routing and the parasitics stay as they are.

The nets on the PLL's signal pins are held through repair, since incremental
global routing could not route a buffered one through the keep-out's
blockages. Before they are held, the drivers of the sixteen ``div`` nets,
buffers that placement stands about 75 um from the PLL, take the strongest
size of their kind (``BUFx2`` to ``BUFx6f``): behind ``BUFx2`` two of them
broke the slew limit at the PLL's pins once routed (run top_route_07). The
repair after global routing aims 30% under the slew limit, since routed
wires come out longer than their global routes: 23 pins on the top's scan
and data nets read 322 to 404 ps at SS on top_route_07, whose repair aimed
at the limit itself. Each net that crosses a partition has a ``BUFx6f`` repeater in the
band beside the row that it crosses, and the port buffer that drives such a
crossing is a ``BUFx6f``, so that no driver sees more than a partition's
height of wire. The partitions' GDS is merged into the top's, and the PLL and
the SRAMs stand as black boxes.

The picture below shows the placed top of run top_route_08 as a map of
its standard cells' density, written by flow/layout_picture.tcl from the
placed database: the band between the rows and the channels hold the top's
cells, and the region above the PLL stays empty (section 2.1). The placed
top of run top_route_07 gave the same picture, since the changes between
the two runs act after placement.

.. image:: images/avezzano_dsc_placed.png
   :width: 480
   :alt: Placed top level of run top_route_08, standard cell density

The table below gives the routed top of run top_route_08 with its clock
pins trimmed by the ECO stage, signed off in run make_signoff_02, and flat
timing on it (flat_05).

=======================================  =============  ==================
Figure                                   Target         Routed
=======================================  =============  ==================
Routing violations                       0              0
Top cells (fill and taps aside)                         14,470
SLVT share, top and in total             28% at most    13.9%, 15.7%
Partition clock pins' spread, SS, FF                    17.7, 11.5 ps
before the trim
Partition clock pins' spread, SS, FF                    5.9, 4.6 ps
after the trim
Mean register clock arrival, top, SS                    523.9 ps
Partition registers after top, SS        10 ps          -2.6 to +4.0 ps
Partition registers after top, FF        10 ps          -6.7 to -1.7 ps
``clk_south``, ``clk_north`` against     30 ps          -0.1, -13.4 ps
their port registers, SS
Worst slew, SS                           320 ps         308.1 ps
Flat setup WNS, func, SS                 0 ps           +21.5 ps
Flat hold WNS, func, FF                  0 ps           +8.7 ps
Flat hold WNS, shift, SS and FF          0 ps           +25.7, +5.8 ps
=======================================  =============  ==================

The worst hold in shift is the APB chain's first flop behind
``scan_in[35]``, which top_route_07 missed by 23.2 ps at SS: the flow now
repairs it against the input that the shift mode gives the port on
``pclk``, and the worst setup path of the functional mode, +83.6 ps at SS,
is the same path with that delay in it.
