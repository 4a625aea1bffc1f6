.. -----------------------------------------------------------------------------
.. top_eco_05.rst  ECO stage on top_route_07: clock trim and repairs, route stopped
.. -----------------------------------------------------------------------------

==========================================================================
top_eco_05: ECO stage on top_route_07, clock trim and repairs, route stopped
==========================================================================

``make top-eco`` on the routed top of run top_route_07, with the clock pin
trim added as the stage's first step and the drivers of the held PLL nets
resized in the functional repair (both in commit c5bf90b). A first attempt
(top_eco_04) stopped in the functional repair: ``insert_buffer`` refused
the load pin ``u_pll/div[13]`` (RSZ-3017), since the flow holds the nets on
the PLL's pins, and a resize placed ahead of ``repair_design`` made the
estimator refuse the repair (EST-0104). The resize now comes after the hold
repair.

.. code-block:: text

   [INFO FLW-0962] u_ch2/clk: clock_partition_10_cell BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   ...
   [INFO FLW-0962] u_ch7/clk: clock_partition_23_cell BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
   FIGURE trim slow spread_before 17.8
   FIGURE trim slow spread_after  4.8
   FIGURE trim fast spread_before 11.7
   FIGURE trim fast spread_after  7.1
   FIGURE eco func before slew_pins 25
   FIGURE eco func before hold_ps  fast 6.5
   [INFO FLW-0972] net4862 (u_pll/div[13]): place4864 BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   [INFO FLW-0972] net4884 (u_pll/div[2]): place4886 BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
   [INFO FLW-0978] Mode func: 28 cells added, resized or moved, 0 removed, 47 nets changed (26 new, 21 with their wires torn up)
   FIGURE eco func repaired slew_pins 0
   FIGURE eco shift before hold_ps  slow -23.3
   [INFO RSZ-0032] Inserted 2 hold buffers.
   FIGURE eco shift repaired hold_ps  slow 28.6
   FIGURE eco shift repaired hold_ps  fast 6.4
   [INFO FLW-0984] Nets to route: 51

The table gives the eight partitions' clock pins on the extracted wires,
before and after the trim (mean of early and late arrival, ps).

=========  ===========  ==========  ===========  ==========
Pin        SS before    SS after    FF before    FF after
=========  ===========  ==========  ===========  ==========
u_ch0/clk  358.0        358.0       219.4        219.4
u_ch1/clk  356.9        356.9       218.6        218.6
u_ch2/clk  365.3        360.4       224.4        222.4
u_ch3/clk  362.5        357.7       222.2        220.3
u_ch4/clk  365.3        360.0       223.8        221.8
u_ch5/clk  361.7        357.0       221.6        219.8
u_ch6/clk  350.3        358.1       214.7        217.6
u_ch7/clk  347.5        355.5       212.7        215.4
Spread     17.8         4.8         11.7         7.1
=========  ===========  ==========  ===========  ==========

The repairs took the estimated slew misses to 0 and hold to +28.6 ps (SS)
and +6.4 ps (FF) in shift. Detailed routing of the 51 changed nets then ran
the router's passes over the whole die: the first pass took 42 minutes and
left 470 violations, and the second had brought them to 210 after a further
29 minutes. At that pace the routing and the stage's later steps would not
have ended within the session, so the run was stopped. The stage then ran
with ``TOP_ECO_REPAIR=0`` (top_eco_06): the same trim, no repair and no
routing, in 15 minutes, and that database is the one signed off.

What follows for the next build: the ECO stage is affordable only with
nothing to route, so the flow must leave the routed top free of slew and
hold misses itself. The three causes seen here each have a place in the
flow before routing: a slew margin on the global route's repair for the
routed detours, the drivers of the PLL nets sized before those nets are
held, and no hold offset on ``pclk`` for ``scan_in[35]``, which the
functional setup of that port cannot give. The clock pin trim needs no
routing and stays.
