.. -----------------------------------------------------------------------------
.. views.rst  Hand-off views of the partition and the top
.. -----------------------------------------------------------------------------

===========================
Avezzano-DSC Hand-off Views
===========================

1 Views
=======

Avezzano-DSC is handed to chip integration as two levels. The channel
partition ``dsc_channel`` is hardened once and placed eight times, and the top
``avezzano_dsc`` contains the eight placements, the PLL and the rest of the
core. ``make views`` writes the views of both levels from their final
databases into ``build/views/LEVEL/``, where LEVEL is ``dsc_channel`` or
``avezzano_dsc``. ``make views-channel`` and ``make views-top`` write one
level each. The views are build products and are not kept in the repository.

The table below lists the views of one level. Every file name starts with the
level's name.

=================  ======================  ====================================  =========================
View               File                    Made by                               Corner or mode
=================  ======================  ====================================  =========================
Layout             ``LEVEL.gds``           copy of the GDS that sign-off reads   none
Abstract           ``LEVEL.lef``           ``write_abstract_lef``                none
Timing model, SS   ``LEVEL_ss.lib``        ``write_timing_model``                SS, 0.63 V, 100 C
Timing model, TT   ``LEVEL_tt.lib``        ``write_timing_model``                TT, 0.70 V, 25 C
Timing model, FF   ``LEVEL_ff.lib``        ``write_timing_model``                FF, 0.77 V, 0 C
Netlist            ``LEVEL.v``             copy of the flow's ``6_final.v``      none
Parasitics         ``LEVEL.spef``          OpenRCX on the final database         every corner
Constraints        ``LEVEL.func.sdc``      ``write_sdc`` on the final database   functional mode
Constraints        ``LEVEL.shift.sdc``     ``write_sdc`` on the final database   scan shift mode
=================  ======================  ====================================  =========================

2 Sources
=========

Each level's views come from the final results that its sign-off
configuration names. ``make views`` writes the views of release 1.1, whose
partition is that of ECO-1 (the channel's ``STATUS.OUT_SAT`` set by valid
samples only) and whose top is release 1.0's layout with the changed
partition inside. ``make views VIEWS_RELEASE=1.0`` writes release 1.0's
views instead. The table below gives the folder of each level.

================  ==============  ===========================================================
Level             Release         Final results
================  ==============  ===========================================================
``dsc_channel``   1.1             ``build/eco/dsc_channel/results/asap7/dsc_channel/eco/``
``avezzano_dsc``  1.1             ``build/eco/avezzano_dsc/results/``
``dsc_channel``   1.0, 1.0.1      ``build/dsc_channel/results/asap7/dsc_channel/base/``
``avezzano_dsc``  1.0, 1.0.1      ``build/avezzano_dsc/results/asap7/avezzano_dsc/eco/``
================  ==============  ===========================================================

The partition's results of release 1.1 are those of the layout ECO on
release 1.0's routed partition. The top's results of release 1.1 are copies
of release 1.0's final database, netlist, DEF and SPEF, with the GDS
assembled again around the changed partition; the top's own ECO stage of
release 1.0, which repairs its routed database, made them.

The top's timing models also read the partition views that the top is timed
with: for release 1.1 those written from the changed partition in
``build/eco/avezzano_dsc/channel_views/``, for release 1.0 those that the
top's own flow was built with in ``build/avezzano_dsc/channel_views/``. Both
read the PLL views in ``views/``. The read-back of the hand-off SDC (section
8) compares with the sign-off report of the same release's configuration:
``dsc_channel-eco`` and ``avezzano_dsc-eco`` for release 1.1.

3 Layout
========

The GDS is copied byte for byte from ``6_final.gds``, the file that the
sign-off DRC and LVS read. It is never streamed again, so the hand-off layout
is exactly the one that was checked.

The partition's GDS is written by its own flow. The top's GDS is assembled
from the ECO's DEF by ``flow/avezzano_dsc/gds_assemble.py``, in a stage of
its own after the ECO, from the kit's cell GDS files and the partition's own
GDS. Each cell keeps the first layout that a file gives it. The flow's stock
merge adds every cell of a later file to the cell of the same name, and the
partition's GDS holds again each standard cell and via that it uses, so
with the stock merge every one of those cells held each of its shapes twice
(186 cells in the top of run top_route_08). The duplicates lay exactly on
each other, so DRC, LVS and XOR passed over them, but the layout was not the
partition's as written.

``make views`` compares the cell ``dsc_channel`` of the top's GDS with the
partition's own GDS (``tests/gds_partition/check_gds_partition.py``). The
two must hold the same cells under ``dsc_channel``, the same number of
shapes on each layer of each of those cells, and no XOR difference on any
layer of the flattened cell. The kit has no layout of the SRAM
``fakeram7_128x64``, and the analog team none yet of the PLL ``dsc_pll``, so
both are empty cells in the GDS and must be filled in by chip integration.

4 Abstracts
===========

The abstracts are written by ``write_abstract_lef -bloat_occupied_layers``
from the final database. They are of class BLOCK and carry the signal and
supply pins with obstructions over every layer that the level uses. The top's
abstract covers its die alone: the part of the PLL keep-out beyond the south
and east edges is not in it, and Avezzano-DSC Integration, section 7.3, gives
it as a rule for the chip.

5 Timing models
===============

5.1 Corners
-----------

Each model is written in an OpenROAD session of its own, in which only the
libraries of its corner are loaded: the kit's cells, and the macros' views of
the same corner. With several corners loaded, the fast model would take the
slow corner's clock-to-output and hide hold misses at the next level. The
kit's libraries are read first, so the model takes their units and nominal
conditions. Every model reads the one SPEF of section 6. The table below
gives the library of each corner.

======  ======================  ===========  ===========
Corner  Library                 Voltage      Temperature
======  ======================  ===========  ===========
SS      ``LEVEL_ss``            0.63 V       100 C
TT      ``LEVEL_tt``            0.70 V       25 C
FF      ``LEVEL_ff``            0.77 V       0 C
======  ======================  ===========  ===========

The partition's models read the SRAM's only view at every corner, so their
paths through the SRAM are estimates. The top's models read the partition's
and the PLL's views of the same corner.

5.2 Constraints
---------------

The models carry each level's own delays alone. They are written from
constraints that create the clocks and nothing else, with no driving cell,
load, port delay, uncertainty or derate, because ``write_timing_model`` adds
the clock port's driving cell to every arc. Clocks are propagated on the
extracted parasitics, and source latency is set to zero. The integrator adds
the 5% on-chip variation and the uncertainty of the specification.

The partition's models take the same clock file as the views that the top is
built with (``flow/avezzano_dsc/channel_view.sdc``), with ``clk_core`` on
``clk`` and ``scan_en`` free, so the shift arcs are kept. The top's models
take ``flow/views/avezzano_dsc_view.sdc``, which creates ``scan_clk``,
``pclk``, ``ref_clk`` and ``clk_core`` and leaves ``test_mode`` and
``scan_en`` free.

5.3 Limits of the top's models
------------------------------

``clk_core`` starts at the PLL output inside the top, and a Liberty model can
refer an arc only to one of its own ports. The top's core registers also take
``scan_clk`` through the test clock mux, so the converter, serializer and
forwarded clock ports carry their arcs against ``scan_clk``. These arcs hold
for the shift mode. The functional timing of those ports against
``clk_core`` is not in the model, and is given by the functional constraints
and the flat timing across both levels. The APB ports carry arcs against
``pclk``. The table below lists the arcs of the top's models by port group.

=====================================  ===================================================
Ports                                  Arcs
=====================================  ===================================================
``adc*_sample``, ``adc*_valid``        setup and hold to ``scan_clk``
``adc*_dither``, ``adc_frame``         clock to output from ``scan_clk``
``ser*_data``, ``ser*_valid``          clock to output from ``scan_clk``
``clk_south``, ``clk_north``           clock to output from ``scan_clk``, and
                                       combinational from ``test_mode``
APB inputs and ``presetn``             setup and hold to ``pclk``
APB outputs                            clock to output from ``pclk``
``rst_n``, ``scan_en``, ``scan_in``    setup and hold to ``scan_clk`` and ``pclk``
``scan_out``                           clock to output from ``scan_clk`` and ``pclk``
``ref_clk``                            none, since the PLL has no arc from its reference
=====================================  ===================================================

Supply ports appear in both levels' models as plain input pins without
timing, as ``write_timing_model`` writes them.

6 Parasitics
============

The ASAP7 kit has one extraction rule set (``rcx_patterns.rules``, with one
density model), so one SPEF serves every corner. The extraction reads the
via resistances that the flow stored in the database and is the one that
the flow and sign-off make of the same database. The SPEF uses ``/`` as its
hierarchy divider.

Note that the fast corner is timed with the same resistance and capacitance
as the slow one, in this block's sign-off as in the hand-off files. The
spread of the interconnect between a max-RC and a min-RC extraction is
therefore not modeled, beyond the 5% derate on every net. Hold at FF on
paths whose delay is mostly wire, and setup at SS on the same paths, are the
figures that such a spread would move. A chip team that has corner rule sets
for this process must extract the block again with them.

7 Netlists and constraints
==========================

The netlist is the flow's ``6_final.v``, written from the final database
without physical-only cells (fill, decap and taps).

The committed constraint files of each level (``constraints/``) are not
handed over as they are. They source a script of the sign-off installation
that places each port budget against the registers' mean clock arrival, and
the top creates ``clk_south`` and ``clk_north`` only when the Tcl variable
``clock_tree_built`` is set. ``flow/views/handoff_sdc.tcl`` therefore reads
each mode's file on the final database with the tree built, its parasitics
and the libraries of SS, TT and FF, as sign-off reads it, and writes the
result with ``write_sdc``. ``flow/views/sdc_plain.tcl`` then makes each
macro derate name its cell in any library (``*/dsc_pll``,
``*/fakeram7_128x64``), drops the repeats of those lines, and states the
units (ps and fF). Each file holds standard SDC commands alone: every clock
and generated clock, case analysis, port delay with its reference pin,
exception, derate, uncertainty, driving cell, load and transition limit of
the mode.

A port delay counts from the clock arrival at one reference register, the
one nearest the registers' mean arrival. Sign-off chooses that register in
each corner's session, and the hand-off file names the one nearest the mean
at all three corners at once. Port paths can therefore differ from sign-off
by the spread of that register's arrival about the mean, at most 0.7 ps in
the release runs (section 9).

8 Rebuild and checks
====================

A view is written again when the content of its inputs changes, not their
dates. Each input set is hashed into ``build/views/work/LEVEL/``, and the
sessions' logs are kept under the same folder. The flows' results are read by
the hashes alone and are never make prerequisites, so ``make views`` never
starts a flow stage. A missing final result stops it with an error.

``make views`` runs the checks below once the views are written, and each
check also on broken inputs, on which it must fail. The table below gives
them.

========================  ==============================================  ==============================================
Check                     Passes when                                     Broken inputs that must fail
========================  ==============================================  ==============================================
``views-channel``,        each view exists and is not empty, and each     a missing GDS, an empty LEF, an SS model
``views-top``             model names its corner's library and voltage    under the FF name, a TT model at 0.63 V
``views-readback``        each SDC holds SDC commands alone, reads with   the top's functional SDC with a sourced
                          no warning, creates every clock of the mode,    script, and the same file without
                          and gives sign-off's worst setup and hold of    ``clk_south``
                          the same run within 1 ps at SS, TT and FF
``views-gds``             the partition inside the top's GDS equals the   a standard cell's shapes doubled, and one
                          partition's own GDS                             shape added in ``dsc_channel``
========================  ==============================================  ==============================================

The read-back (``flow/views/sdc_readback.py``) uses a plain OpenSTA session
for each corner, which reads the kit's libraries of the corner, the macro
views that a chip team would read (the partition's hand-off models and the
PLL's views at the top), the hand-off netlist, SPEF and SDC, and nothing
else. Its results go to ``build/views/readback/``, with the worst setup slack
of each path group at SS.

9 Runs
======

9.1 Release 1.1
---------------

Release 1.1's views were written by ``make views``, the last step of ``make
-j2 signoff`` in run make_signoff_04 at commit f824ac6, from ECO-1's
partition (built in that run from release 1.0's routed partition) and
release 1.0's top with the changed partition's views and its GDS assembled
around it. Every check of section 8 passed on both levels, and each of its
broken inputs failed for the reason that it was built for. The partition's
GDS, netlist and the top's GDS in ``build/views`` are byte for byte the
files that the ECO configurations' sign-off read, and the partition's
netlist holds the ECO's cell ``eco_out_sat_valid``. The partition inside
the top's GDS compared equal to the partition's own GDS (190 cells, 32
layers, no finding).

The table below gives the read-back of each hand-off SDC against the
figures of ``dsc_channel-eco`` and ``avezzano_dsc-eco`` in the same run
(``build/views/readback/``).

================  =====  ======================  ======================
Level             Mode   Setup, SS / TT / FF     Hold, SS / TT / FF
                         (ps from sign-off)      (ps from sign-off)
================  =====  ======================  ======================
``dsc_channel``   func   0.00 / -0.14 / -0.04    0.00 / 0.00 / 0.00
``dsc_channel``   shift  +0.07 / +0.14 / +0.04   0.00 / 0.00 / 0.00
``avezzano_dsc``  func   +0.51 / +0.69 / -0.57   0.00 / 0.00 / 0.00
``avezzano_dsc``  shift  +0.51 / -0.69 / +0.57   -0.01 / +0.04 / -0.01
================  =====  ======================  ======================

The partition's TT and FF setup read back 0.14 and 0.04 ps from sign-off,
against 0.02 and 0.00 ps for release 1.0's partition, still within the
1 ps of the check. Its cause was not looked into.

9.2 Release 1.0.1
-----------------

The views were written by ``make views``, the last step of ``make -j2
signoff`` in run make_signoff_03 at commit 87d9f35, from the databases of
runs top_route_08 and channel_17 and the top's GDS assembled again in that
run. Every check of section 8 passed on both levels, and each of its broken
inputs failed for the reason that it was built for.

The partition inside the top's GDS compared equal to the partition's own
GDS: 190 cells and 32 layers, with no difference in any shape count and no
XOR difference (30 s). Before, the top's GDS of release 1.0 failed the same
check on 186 cells, 179 standard cells and 7 vias, each with every shape
twice. The same assembly made from the same files before the run, whose
cells hold the same shapes and instances on every layer as the run's, showed
no XOR difference against the top's GDS of release 1.0 on any of its 43
layers, so only the duplicates went. The
top's GDS is 65.1 MB, against 66.5 MB before.

The table below gives the read-back of each hand-off SDC against sign-off's
figures of the same run (``build/views/readback/``). Every other difference
is below 0.1 ps. The top's setup differences come from the port path
``scan_in[35]`` to ``u_apb_slave.state[3]``, whose reference register is
not the one that sign-off chose at that corner (section 7).

================  =====  ======================  ======================
Level             Mode   Setup, SS / TT / FF     Hold, SS / TT / FF
                         (ps from sign-off)      (ps from sign-off)
================  =====  ======================  ======================
``dsc_channel``   func   0.00 / -0.02 / -0.00    0.00 / 0.00 / 0.00
``dsc_channel``   shift  +0.08 / +0.02 / +0.00   0.00 / 0.00 / 0.00
``avezzano_dsc``  func   +0.51 / +0.69 / -0.57   0.00 / 0.00 / 0.00
``avezzano_dsc``  shift  +0.51 / -0.69 / +0.57   -0.01 / +0.04 / -0.01
================  =====  ======================  ======================

The table below gives the abstracts of those runs.

================  ===================  ==============================
Level             Abstract (um)        Database
================  ===================  ==============================
``dsc_channel``   56.16 x 114.48       run channel_17
``avezzano_dsc``  332.64 x 276.48      run top_route_08
================  ===================  ==============================

The top was built on the partition of the same run, so the two levels'
views agree. No chip-level flow other than the read-back has read the
views.
