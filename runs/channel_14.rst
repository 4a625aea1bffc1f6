.. -----------------------------------------------------------------------------
.. channel_14.rst  First routed partition and its sign-off
.. -----------------------------------------------------------------------------

=====================================================
channel_14: first routed partition and its sign-off
=====================================================

The placed partition of channel_12 was taken through the clock tree, timing
repair, global and detailed routing, fill and GDS on 8 threads. The first
attempt, channel_13, stopped in the clock tree step, because the script that
joins the SRAM's clock pin to the register tree looked registers up by the
timer's escaped names and got no database instance.

.. code-block:: text

   Error: cts.tcl, 90 invalid command name "NULL"

The script now walks the database's flops and takes the nearest leaf net that
reaches the clock port through buffers alone, so that the SRAM is never put
behind a clock gate.

.. code-block:: text

   [INFO FLW-0921] u_spur_list.u_ram.u_macro clk joins clknet_leaf_48_clk_regs, 4.094 um away
   [INFO RSZ-0032] Inserted 982 hold buffers.
   worst slack max 10.7
   worst slack min 12.0

The 982 hold buffers serve the shift paths from each scan flop to the next,
which the flow times at the core clock with ``scan_en`` free, and the SRAM's
50 ps hold on its inputs. Global routing had no overflow, with M2 at 39% and
M3 at 37% of their capacity. Repair at global routing took setup from
-21.3 ps back to +10.2 ps by resizing 43 cells. Detailed routing ended with no
violation after five iterations and 32 minutes.

The table below gives the flow's figures and those of the sign-off run on the
final layout.

================================  ==============  ==================
Figure                            Flow            Sign-off
================================  ==============  ==================
Setup WNS, func, slow             +27.0 ps        +27.0 ps
Setup WNS, func, fast                             +135.3 ps
Hold WNS, func, fast              +7.3 ps         +8.7 ps
Hold WNS, func, slow                              +24.4 ps
Mean register clock arrival       SS / TT / FF    207 / 149 / 117 ps
Clock skew                                        21.8 ps
Port register skew                                7.9 ps
Routing violations                0               0
DRC violations                                    0
IR drop (VDD over its M5 pins)                    0.26%
Power (workload, TT)                              15.25 mW
Utilization                       50.1%           50.1%
Cells (fill, decap, taps aside)   22,110          22,110
================================  ==============  ==================

Every sign-off group passed except ``record``, which needs the first recorded
run: the next run was made with ``--record``. The routed utilization is 50.1%
against the 54% the outline was sized for, because the tree and repair added
3.6% to the placed area where 12% was allowed. A core of 54.0 x 112.32 um, a die of
56.16 x 114.48 um, would give about 54%.
