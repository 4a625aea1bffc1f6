.. -----------------------------------------------------------------------------
.. top_route_04.rst  First routed top and its sign-off
.. -----------------------------------------------------------------------------

=============================================
top_route_04: first routed top and its sign-off
=============================================

The top was placed on views of the routed partition (channel_14) and taken
through the clock tree, global and detailed routing, fill and GDS on 8
threads. Three runs before it stopped early.

top_route_01 ran the stock clock tree step, because the top's flow settings
did not yet include the tree and routing settings. The tree builder met the
port buffer of ``clk_south`` on the core clock's root net and skipped the net,
so the core clock got no tree at all.

.. code-block:: text

   [INFO CTS-0122] Clock net "pll_clk" is skipped for CTS because it is not connected to any output instance pin or input block terminal.
   [WARNING CTS-0105] Net "net679" already has clock buffer output681. Skipping...
   [ERROR RSZ-0060] Max buffer count reached.

The tree is now built from the test clock mux's output net, named to the
tree builder, with the two forwarded clock buffers held out and joined to the
nearest ungated register leaves afterwards. top_route_02 stopped in its own
clock report (a scene name taken for an object). top_route_03 stopped in
global routing after hold repair had buffered a PLL output.

.. code-block:: text

   [ERROR GRT-0183] Net pll_frame_sync: heap underflow during 3D maze routing.

The PLL's signal pins lie on M7 inside the keep-out, where M1 to M6 are
blocked. The nets on the PLL's pins are now held through repair.

In top_route_04 the tree put the partitions' clock pins 327 to 395 ps after
the root at the slow corner and the top's registers at a mean of 461 ps, and
3,158 hold buffers went in after the tree, most at the partitions' inputs.
Global routing had no overflow, at 9% of the capacity, and detailed routing
ended with no violation after 80 minutes. The table below gives the flow's
figures and those of the sign-off run on the routed top.

================================  ==============  ==================
Figure                            Flow            Sign-off
================================  ==============  ==================
Setup WNS, func, slow             +47.3 ps        met
Hold WNS, func, fast              -23.2 ps        -18.5 ps
Slew over 320 ps, slow            85 pins         85 pins, 454 ps
Clock pin slew, typical                           64.0 ps at one flop
Routing violations                0
Cells (fill, taps aside)          14,361
================================  ==============  ==================

The hold misses are the scan inputs of the top's own chains, whose port
buffers drive the first scan flop directly. The slew misses are repeaters
on long nets to the partitions' converter pins. Both go to the ECO of run
top_eco_01. Sixteen nets had no parasitics, and power and drop could not
run, because the scan port buffers were named after their ports with bare
brackets, which the SPEF writes escaped and the timer cannot find again.

Flat timing on this layout, at the slow corner in the functional mode, met
setup by 18.6 ps and hold by 15.9 ps across both levels, but the registers
inside the partitions see the clock 52 to 120 ps after the top's registers,
against a target of 10 ps.
