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
Parasitics, slow   ``LEVEL_slow.spef``     OpenRCX on the final database         slow extraction, max RC
Parasitics, fast   ``LEVEL_fast.spef``     OpenRCX on the final database         fast extraction, min RC
Constraints        ``LEVEL.func.sdc``      copy of ``constraints/``              functional mode
Constraints        ``LEVEL.shift.sdc``     copy of ``constraints/``              scan shift mode
=================  ======================  ====================================  =========================

2 Sources
=========

Each level's views come from the final results that its sign-off
configuration names. The top's results are those of its ECO, which repairs
the routed database. The table below gives the folder of each level.

================  ===========================================================
Level             Final results
================  ===========================================================
``dsc_channel``   ``build/dsc_channel/results/asap7/dsc_channel/base/``
``avezzano_dsc``  ``build/avezzano_dsc/results/asap7/avezzano_dsc/eco/``
================  ===========================================================

The top's timing models also read the partition views that the top's own flow
was built with, in ``build/avezzano_dsc/channel_views/``, and the PLL views in
``views/``.

3 Layout
========

The GDS is copied byte for byte from ``6_final.gds``, the file that the
sign-off DRC and LVS read. It is never streamed again, so the hand-off layout
is exactly the one that was checked.

The top's GDS is assembled by its own flow, which merges the partition's GDS
into it. The kit has no layout of the SRAM ``fakeram7_128x64`` and the
analog team none yet of the PLL ``dsc_pll``, so both are empty cells in the
GDS and must be filled in by chip integration. Read with KLayout,
the top's GDS from run top_route_08 holds the cell ``dsc_channel`` with
192,522 shapes of its own and 10,549,373 with its children, placed eight
times in orientation R0; the partition's own GDS of run channel_17 holds the
same 192,522 shapes of its own and 5,661,277 with its children. Both GDS
files were built in one ``make`` (run make_signoff_01), so the top holds the
partition layout that was signed off. A partition that is routed again
reaches the top's GDS only when the top is finished again.

4 Abstracts
===========

The abstracts are written by ``write_abstract_lef -bloat_occupied_layers``
from the final database. They are of class BLOCK and carry the signal and
supply pins with obstructions over every layer that the level uses.

5 Timing models
===============

5.1 Corners
-----------

Each model is written in an OpenROAD session of its own, in which only the
libraries of its corner are loaded: the kit's cells, and the macros' views of
the same corner. With several corners loaded, the fast model would take the
slow corner's clock-to-output and hide hold misses at the next level. The
kit's libraries are read first, so the model takes their units and nominal
conditions. The table below gives the library of each corner and the
extraction that it reads.

======  ======================  ===========  ===========  ==========
Corner  Library                 Voltage      Temperature  Extraction
======  ======================  ===========  ===========  ==========
SS      ``LEVEL_ss``            0.63 V       100 C        slow
TT      ``LEVEL_tt``            0.70 V       25 C         slow
FF      ``LEVEL_ff``            0.77 V       0 C          fast
======  ======================  ===========  ===========  ==========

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
density model), and sign-off extracts both its slow corner (max RC) and its
fast corner (min RC) with it. The slow and the fast SPEF of a level are
therefore the same extraction, written twice so that each corner has its own
file. The extraction reads the via resistances that the flow stored in the
database and is the one that the flow and sign-off make of the same
database. The SPEF uses ``/`` as its hierarchy divider.

7 Netlists and constraints
==========================

The netlist is the flow's ``6_final.v``, written from the final database
without physical-only cells (fill, decap and taps). The constraints are the
committed functional and shift mode files of the level, copied unchanged.
They source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so that file
must be present where they are read.

8 Rebuild and checks
====================

A view is written again when the content of its inputs changes, not their
dates. Each input set is hashed into ``build/views/work/LEVEL/``, and the
sessions' logs are kept under the same folder. The flows' results are read by
the hashes alone and are never make prerequisites, so ``make views`` never
starts a flow stage. A missing final result stops it with an error.

Once a level's views are written, ``flow/views/check_views.sh`` checks that
each exists and is not empty, and that each timing model names its own
corner's library and nominal voltage. It prints a PASS or MISS line for each
view and fails on any miss.

9 Runs
======

The views were written by ``make views``, the last step of ``make -j2
signoff`` in run make_signoff_02, from the databases of runs top_route_08
and channel_17, which run make_signoff_01 built in the same checkout. Every
check of ``flow/views/check_views.sh`` passed on both levels. When the
check was written, on a folder with a missing GDS, an empty LEF, an SS model
under the FF name and a TT model at 0.63 V, it printed a MISS line for each
and failed; ``make views`` does not run that bad case, and it was not run
again on these views. Each GDS compares equal byte for byte to the file that
sign-off reads, and each SPEF is the flow's own extraction of the same
database, equal to it but for the date in its header (``cmp`` and ``diff``
on the files of run make_signoff_02). The table below gives the abstracts
of those runs.

================  ===================  ==============================
Level             Abstract (um)        Database
================  ===================  ==============================
``dsc_channel``   56.16 x 114.48       run channel_17
``avezzano_dsc``  332.64 x 276.48      run top_route_08
================  ===================  ==============================

The top was built on the partition of the same run, so the two levels'
views agree. No chip-level flow has read the views yet.
