.. -----------------------------------------------------------------------------
.. top_route_08.rst  Top built from an empty cache with the three causes fixed
.. -----------------------------------------------------------------------------

==========================================================================
top_route_08: top built from an empty cache with the three causes fixed
==========================================================================

``make -j2 signoff SIGNOFF_ARGS=--record`` built both levels from an empty
build folder on a clean checkout of commit 5e18ac0 (run make_signoff_01).
The partition is run channel_17. The top has three changes since run
top_route_07, one for each miss that top_eco_06 left:

* the flow constraints hold ``scan_in[35]`` and ``scan_en`` on ``pclk``
  against the input that the shift mode gives them, not 35 ps earlier, so
  that hold repair no longer asks that port for more delay than its
  functional setup allows;
* a script before global routing gives the sixteen ``div`` drivers of the
  PLL the strongest buffer of their kind (``BUFx2`` to ``BUFx6f``) before
  the flow holds those nets, and legalizes them;
* the repair after global routing aims 30% under the slew limit, since the
  routed wires come out longer than their global routes.

The top's stages ran from 14:34 to 17:26 on 8 threads, waiting for the
partition's views in between: global placement 6.2 minutes, clock tree
5.2, global routing with repair 10.9, detailed routing 82.2, final report
8.0, and the ECO stage's clock pin trim with no routing 13 minutes.

.. code-block:: text

   [INFO FLW-0913] Partition registers after the top's at slow, after balance: -6.4 ps
   [INFO FLW-0913] Partition registers after the top's at fast, after balance: -5.8 ps
   [INFO FLW-0915] output681 delayed by ..., early by slow -1.4 fast 2.2 ps       (clk_south)
   [INFO FLW-0915] output680 delayed by ..., early by slow 5.1 fast 5.3 ps        (clk_north)
   [INFO RSZ-0032] Inserted 1786 hold buffers.                                    (clock tree)
   worst slack max 30.5
   worst slack min 6.1
   [INFO FLW-0966] Drivers of PLL input nets resized: 16
   [INFO FLW-0975] PLL nets held through repair: 18
   [INFO RSZ-0034] Found 199 slew violations.
   [INFO RSZ-0038] Inserted 356 buffers in 199 nets.
   [INFO RSZ-0032] Inserted 364 hold buffers.                                     (global route)
   Total          5784753        582578           10.07%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   FIGURE trim slow spread_before 17.7
   FIGURE trim slow spread_after  5.9
   FIGURE trim fast spread_before 11.5
   FIGURE trim fast spread_after  4.6

===========================  =========  =========  ========  =========
Stage                        WNS (ps)   Hold (ps)  Overflow  DRC
===========================  =========  =========  ========  =========
Clock tree, repaired         +30.5      +6.1
Global route, repaired       +10.4      +7.4       0
Detailed route, final        +79.6      +5.5                 0
===========================  =========  =========  ========  =========

The flow's figures are its own, on its estimated and extracted parasitics;
sign-off's follow. On top_route_07 the clock tree's hold repair left -57.5
ps at ``u_apb_slave.state[3]`` behind ``scan_in[35]``; here it leaves +6.1
ps, and the global route's repair left +7.4 ps where it left -57.1 ps.

Sign-off
========

In the same ``make``, ``signoff run signoff/avezzano_dsc.toml --record``
on this database failed two checks, each on one row of ``signoff/pending``
alone::

   FAIL  electrical   13 of 14 items passed, 96 s
           fail pending/slew/*: nothing fails under the pending row avezzano_dsc:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 99 s
           fail pending/hold/*: nothing fails under the pending row avezzano_dsc:slack:hold/*: remove the row

Both misses were gone, so the rows came out (commit 7c77fea), that run was
stopped, and ``make -j2 signoff SIGNOFF_ARGS=--record`` ran again in the
same checkout. It redid no stage, since no stage's inputs had changed, and
gave::

   SIGNOFF PASS dsc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avezzano_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ============  ============
Figure                             top_eco_06    top_route_08
=================================  ============  ============
Setup slack, func, SS              +134.2 ps     +83.6 ps
Hold slack, func, FF               +6.5 ps       +8.7 ps
Hold slack, shift, SS              -23.2 ps      +25.7 ps
Hold slack, shift, FF              -16.7 ps      +5.8 ps
Pins over the slew limit, SS       25            0
Worst slew, SS                     404 ps        308.1 ps
Static drop, VDD and VSS           0.71%, 0.63%  0.71%, 0.63%
Power, workload, TT                136.8 mW      136.9 mW
Placed cells                       14,177        14,470
Wire length                        331,668 um    331,152 um
=================================  ============  ============

The worst slew is now ``u_pll/div[11]`` at 308.1 ps, 12 ps under the limit,
on a net that the flow holds through repair behind its ``BUFx6f`` driver.
The worst setup path in func at SS is now ``scan_in[35]`` into
``u_apb_slave.state[3]``, ``SI``, at +83.6 ps: the functional constraints
time that port on ``clk_core``, and the path carries the delay that hold in
shift needs. The same endpoint is the worst hold in shift, +25.7 ps at SS
and +5.8 ps at FF. The worst hold in func at FF is +8.7 ps, from the NCO
bank's reference register into ``g_stage[4]``.
