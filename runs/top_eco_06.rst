.. -----------------------------------------------------------------------------
.. top_eco_06.rst  Clock pin trim alone on top_route_07, and its sign-off
.. -----------------------------------------------------------------------------

==================================================================
top_eco_06: clock pin trim alone on top_route_07, and its sign-off
==================================================================

``make top-eco TOP_ECO_REPAIR=0`` at commit c5bf90b ran the ECO stage on
the routed top of run top_route_07 with the clock pin trim alone: extraction,
the trim (six branch buffers swapped, the same as in top_eco_05), no repair,
no routing, then the flow's final report and GDS, in 15 minutes.

.. code-block:: text

   FIGURE trim slow spread_before 17.8
   FIGURE trim slow spread_after  4.8
   FIGURE trim fast spread_before 11.7
   FIGURE trim fast spread_after  7.1
   [INFO FLW-0987] Every net is routed, detailed routing skipped
   FIGURE eco func routed slew_pins 25
   FIGURE eco func routed hold_ps  fast 6.5
   FIGURE eco shift routed hold_ps  slow -23.3

``signoff run signoff/avezzano_dsc.toml --record -j 4`` on this database
(the configuration's default variant, eco):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  placement    4 of 4 items passed, 335 s
   PASS  crossings    14 of 14 items passed, 338 s
   PASS  grid         11 of 11 items passed, 440 s
   PASS  bench        14 of 14 items passed, 578 s
   PASS  parasitics   3 of 3 items passed, 630 s
   OPEN  electrical   9 of 13 items passed, 630 s
   OPEN  slack        33 of 36 items passed, 632 s
   PASS  corners      11 of 11 items passed, 632 s
   PASS  macros       11 of 11 items passed, 746 s
   PASS  lvs          7 of 7 items passed, 813 s
   PASS  power        4 of 4 items passed, 814 s
   PASS  coverage     5 of 5 items passed, 1271 s
   PASS  routing      6 of 6 items passed, 1708 s
   PASS  gatesim      18 of 18 items passed, 1958 s
   PASS  exceptions   3 of 3 items passed, 1973 s
   PASS  clocks       16 of 16 items passed, 1973 s
   PASS  constrained  19 of 19 items passed, 1973 s
   PASS  sdc          22 of 22 items passed, 1977 s
   PASS  ir           4 of 4 items passed, 2217 s
   PASS  rtl          6 of 6 items passed, 2293 s
   PASS  mutants      2 of 2 items passed, 3917 s
   PASS  drc          3 of 3 items passed, 5752 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_output_gsps=34 bench_latency_cycles=2 bench_window_from_ns=4699.3 bench_window_to_ns=6747.3 ben
   SIGNOFF OPEN avezzano_dsc (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenn

Flat timing on it is run flat_04, and the own checks passed on it:
``make check-targets`` (and its bad case), ``make scan-shift-top`` (36 of 36
chains, 17,805 flops), ``make scan-shift-channel`` and ``scan-shift-bad``,
``make top-check``, ``make reset-xstate`` and ``reset-xstate-bad``, and
``make flat-timing-bad``.
