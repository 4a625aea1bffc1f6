.. -----------------------------------------------------------------------------
.. make_signoff_06.rst  Both releases built again on a new machine
.. -----------------------------------------------------------------------------

==============================================================
make_signoff_06: both releases from an empty build folder
==============================================================

The machine had been replaced, and every build folder was empty. A clean
clone of the repository with an empty build folder built release 1.0 and
ECO-1 again and signed off all four configurations, on 15 cores and 47 GB,
each flow stage on 8 threads.

- From 19:05 to 19:26 UTC, ``make -j2`` of the partition's GDS and the
  top's GDS ran on commit 9bb2ec4. It was stopped during the partition's
  detailed routing, once the partition's synthesis, floorplan, placement,
  clock tree and global route and the top's synthesis were built.
- The checkout was updated to commit 1162536, whose changes from 9bb2ec4
  are documents, the two floorplan checks' lines (``make top-check``,
  ``make check-targets``) and the interface text of ECO-1's patch. No stage
  input of release 1.0 changed, so those stages were kept; the patch's
  new content made ECO-1's copy and synthesis anew.
- ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=make_signoff_06``
  then ran once, from 19:27 to 23:52 UTC (4 hours 25 minutes), and exited 0.

What ran
========

=====================================  ==============  ==========================================
Step                                   Time (UTC)      Result
=====================================  ==============  ==========================================
Partition, detailed route to GDS       19:27 to 19:56  0 violations
Partition sign-off, release 1.0        to 20:09        SIGNOFF PASS, 28 passed
Patched copy and its vectors           19:27 to 19:28  ``eco/out_sat_valid.patch`` applied with no
                                                       fuzz
Layout ECO of the partition            19:57 to 20:28  one cell added, 48 nets rerouted, 0
                                                       violations, 1,844 s
Partition ECO-1 sign-off               to 20:40        SIGNOFF PASS, 29 passed, frozen 5 of 5,
                                                       goals 12 of 12
Top, floorplan to placement            to 20:21
Top, clock tree and global route       20:21 to 20:38
Top, detailed route                    20:38 to 22:03  0 violations
Top, final report, ECO stage, GDS      22:03 to 22:20
Top sign-off, release 1.0              22:21 to 22:53  SIGNOFF PASS, 29 passed
Top ECO-1 sign-off                     to 22:53        SIGNOFF PASS, 30 passed, frozen 6 of 6
Own checks of both releases, views     22:53 to 23:52  every own check passed, each bad case
                                                       failed as it must; views written and
                                                       read back
=====================================  ==============  ==========================================

.. code-block:: text

   SIGNOFF PASS dsc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avezzano_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS avezzano_dsc-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure of
the four configurations, built here from an empty folder on another
machine, equals its committed row, so the figures of the README's targets
tables stand for this run too.

PLL keep-out lines
==================

The floorplan checks now say what they read: the keep-out inside the die,
and the part beyond it that the chip keeps (Avezzano-DSC Integration,
section 7.3). Their lines in this run:

.. code-block:: text

   make top-check (placed top, 0 misses):
   PASS  pll_keepout      the keep-out of u_pll inside the die holds no cell and no row (10.0 um west and north; south 2.160 um to the die edge, the chip keeping 7.840 um beyond it; east 2.520 um to the die edge, the chip keeping 7.480 um beyond it)
   PASS  pll_blockages    M1, M2, M3, M4, M5, M6 blocked over the PLL and the keep-out inside the die, M7 open
   PASS  pll_straps       no core strap or via in the PLL keep-out inside the die

   make check-targets (final top):
   PASS  pll_cells          no cell but u_pll in the keep-out inside the die, (275.120, 0.000) to (332.640, 52.160), the chip keeping south 7.840 um and east 7.480 um beyond the die
   PASS  pll_straps         no shape of VDD, VSS in the keep-out inside the die
   PASS  pll_wires          21 signal nets cross the keep-out inside the die, all on M7

The bad cases still fail: ``make check-targets-bad`` (``keepout_cell``,
``keepout_wire``, ``keepout_strap`` among its cases) and the top check's
bad case, which reports its misses and exits 1.

Own checks and views
====================

Every own check of release 1.0 and of ECO-1 passed, and each bad case
failed for its stated reason. Lines from the run's log:

.. code-block:: text

   PASS  scan_shift       dsc_channel: 4 of 4 chains pass, 1976 of 1976 scan flops on chains
   PASS  scan_shift       avezzano_dsc: 36 of 36 chains pass, 17805 of 17805 scan flops on chains
   reset-xstate: PASS
   reset-xstate-bad: PASS, the check fails on every bad copy
   PASS  slvt_total         15.7% (30071 of 191182 cells), at most 28.0%
   flat timing ss func: 0 misses  (and ss shift, ff func, ff shift: 0 misses)
   flat-timing: PASS, report /work/release/build/eco/flat_timing/report.txt, budget table /work/release/build/eco/flat_timing/budgets.rst
   eco-mutants: the unchanged copy passes its bench
   eco-mutants: no_valid caught by out_sat_valid
   eco-mutants: previous_valid caught by out_sat_valid
   eco-mutants: next_valid caught by out_sat_valid
   PASS  dsc_channel: 190 cells and 32 layers compared, 0 findings, 27.8 s   (ECO-1's partition in ECO-1's top GDS)
   INSTS    dsc_channel has 264975 instances in the top, 264951 in its own GDS   (release 1.0's partition GDS, must fail)

The slvt_total line above is release 1.0's (each placement of the partition
with 22,089 cells); run make_signoff_04's excerpt, 191,190 cells, is
``make check-targets-eco``'s, with ECO-1's one added cell in each of the
eight placements.

``make views`` wrote release 1.1's views and read the hand-off SDC back in
plain timing sessions: every mode and corner within -0.685 to +0.686 ps of
sign-off's setup and hold, as in run make_signoff_04.

The layout ECO of the partition rerouted the same 48 nets and added the
same cell as in runs channel_eco_01 and make_signoff_04. Its detailed
routing took 1,803 s here (2,141 s in make_signoff_04, 1,254 s alone in
channel_eco_01), with the top's global and detailed routing beside it.
