.. -----------------------------------------------------------------------------
.. top_route_07.rst  Top rebuilt with the named tree, repeaters and port hold
.. -----------------------------------------------------------------------------

==========================================================================
top_route_07: top rebuilt with the named tree, repeaters and port hold
==========================================================================

``make top-eco`` rebuilt the top from synthesis at commit 6128c91, on the
partition of run channel_16, with three changes since run top_route_06:

* the clock tree script names its buffers apart from the nets they drive
  (commit 59c5a7d);
* the crossing repeater script covers every pin whose port lies beyond the
  other row (commit 59c5a7d);
* the flow constraints repair hold at ``scan_in``, ``scan_en`` and the
  converter inputs against an input 35 ps earlier, since the shift mode's
  clock enters through the test clock mux from its own port and the
  derates take a tenth of the longer insertion from their hold, and the
  flow's hold margin is 20 ps (commit 6128c91).

Synthesis to GDS took 125 minutes on 8 threads, 84 of them in detailed
routing, with a CI rehearsal beside it for 20 minutes.

.. code-block:: text

   [INFO FLW-0963] Crossing repeaters: 185 partition inputs and 317 partition outputs, band 120.96 to 155.52 um.
   [INFO FLW-0913] Partition registers after the top's at slow, after balance: -6.4 ps
   [INFO FLW-0913] Partition registers after the top's at fast, after balance: -5.8 ps
   [INFO RSZ-0032] Inserted 1786 hold buffers.
   worst slack max 82.2
   worst slack min -57.5
   [INFO RSZ-0038] Inserted 74 buffers in 49 nets.          (global route)
   [INFO RSZ-0032] Inserted 355 hold buffers.                (global route)
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 129.23                                   (final report)

===========================  =========  =========  ========  =========
Stage                        WNS (ps)   Hold (ps)  Overflow  DRC
===========================  =========  =========  ========  =========
Clock tree, repaired         +82.2      -57.5
Global route                 +64.4      -57.1      0
Detailed route, final        +129.2                          0
===========================  =========  =========  ========  =========

The one hold miss that the flow left is ``scan_in[35]`` into the APB
chain's first flop (``u_apb_slave.state[3]``, ``SI``), which the flow
constraints now time against ``pclk``. Repair could not add the delay it
wanted: the functional constraints time the same port on ``clk_core`` with
200 ps outside and a 941 ps bound into ``pclk`` counted from the reference
register's clock arrival, which leaves 52.9 ps of setup on that path. The
35 ps taken off the ``pclk`` input for hold has no cause on ``pclk``, whose
tree is the same in both modes; it is for the next build to drop.

Sign-off of the routed database before the ECO stage (``signoff run ... -D
top_variant=base --only`` every check but the bench, coverage, mutants,
routing, DRC and LVS; folder top_base_07) passed parasitics, gatesim,
equivalence, RTL, structure, crossings, power (136.8 mW), IR drop (0.71% on
VDD and 0.63% on VSS against 1.5%), grid, macros, clocks and every timing
constraint check. It left two misses for the ECO stage:

* 25 pins over the 320 ps slew limit at SS, worst 404 ps, on routed wires
  far longer than their estimate: scan inputs of a few top registers, and
  ``u_pll/div[13]`` and ``div[2]``, whose nets the flow holds through
  repair and whose drivers are ``BUFx2`` cells about 78 um from the PLL;
* hold in shift at ``u_apb_slave.state[3]``, ``SI``, -23.2 ps at SS.

The 52 slew pins of run top_route_06 on the upper row's converter outputs
are gone, and so are the hold misses at the converter inputs in shift.
