.. -----------------------------------------------------------------------------
.. top_eco_02.rst  Sign-off of the routed top
.. -----------------------------------------------------------------------------

======================================
top_eco_02: sign-off of the routed top
======================================

The ECO stage renamed the eight scan port buffers of the routed top of run
top_route_04 and left its wires as they were. The full sign-off run, with
``--record``, then read every net's parasitics, and power and drop ran.

.. code-block:: text

   [INFO FLW-0980] Instances renamed: 8
   SIGNOFF FAIL avezzano_dsc (not signed off): 24 passed; failed: ir, drc;
     open: slack, clocks, electrical

The table below gives the figures. ``runs/excerpts/avezzano_dsc.txt`` holds
the worst paths, the congestion and the violation counts.

================================  ==================================
Figure                            Sign-off
================================  ==================================
Setup WNS, func, SS / FF          +53.7 ps / +188.0 ps
Hold WNS, func, SS / FF           +24.1 ps / -2.6 ps
Hold WNS, shift, SS / FF          -23.6 ps / -19.1 ps
Slew over 320 ps, SS              85 pins, worst 454 ps
Clock pin slew, TT                64.0 ps at one flop
Static IR drop, VDD / VSS         4.14% / 2.77%
DRC (191 of 952 windows)          650 markers of M6.W.2
Routing violations, LVS           0, pass
Power, workload, TT               134.9 mW
Coverage, lines and branches      100%, 100%
Mutants, all and control          29 of 30, 19 of 20
================================  ==================================

The hold misses at the fast corner are a partition input fed from the
reference fan-out and scan inputs into the partitions. Drop and DRC failed,
since they were not yet in the pending list. The worst drop lies at the
centre of a partition, where sign-off takes the partition's current at one
node, and the top's own cells see up to 1.87%. The M6 width markers lie
where the top's grid steps from M5 to its 1.6 um M8 straps. Both need the
top's grid rebuilt, and with the offset between the levels' clocks and the
slew and hold misses they are for the next top run.
