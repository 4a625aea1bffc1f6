.. -----------------------------------------------------------------------------
.. top_eco_01.rst  Repair on the routed top
.. -----------------------------------------------------------------------------

=======================================
top_eco_01: repair on the routed top
=======================================

The routed top of run top_route_04 missed the slew limit on 85 pins and hold
at the first flops of its own scan chains, and its scan port buffers carried
bracketed names that left 16 nets without parasitics. A script on the routed
database renamed the buffers, extracted the routed wires, removed the fill,
ran slew and hold repair, legalized the new and resized cells alone, tore up
the wires of every net whose pins changed or moved and routed again.

.. code-block:: text

   [INFO FLW-0980] Instances renamed: 8
   [INFO RSZ-0038] Inserted 71 buffers in 68 nets.
   [INFO RSZ-0032] Inserted 91 hold buffers.
   [INFO FLW-0981] Nets rerouted: 313
       Completing 10% with 0 violations.
       Completing 20% with 180805 violations.

Detailed routing then reported 180,805 violations at a fifth of its first
pass and was stopped. The cause was not traced. The script read no routing
layer settings before routing, unlike the flow's own steps, which is the
first thing to check in the next attempt.
The repair was dropped, and the ECO stage now renames the buffers alone and
leaves the routing as it is (top_eco_02). The slew and hold misses stand in
the pending list, for a new top run in which the port buffers carry plain
names from the start and repair sees them before routing.
