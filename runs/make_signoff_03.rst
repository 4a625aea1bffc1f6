.. -----------------------------------------------------------------------------
.. make_signoff_03.rst  Release 1.0.1: make signoff on the release databases
.. -----------------------------------------------------------------------------

=============================================
make_signoff_03: the release 1.0.1 run
=============================================

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=make_signoff_03`` ran
once, on a clean clone of commit 87d9f35, from 22:57 to 00:10 UTC (73
minutes), on a machine with 15 cores and 47 GB. The build folder held the
stages of run make_signoff_01, and no stage hash of either level had
changed, so no stage up to the top's ECO ran again. The command exited 0.

Release 1.0.1 changes no RTL and no database. It adds the top's GDS
assembly as a stage of its own, writes the hand-off SDC from the final
databases and reads it back, checks the partition inside the top's GDS,
adds the bench runs ``sticky_clear`` (both levels) and ``sticky_edges`` (the
partition's own bench), and names the run in the flat timing report.

What ran
========

================================  ==============================================
Step                              Result
================================  ==============================================
Testbench vectors                 made again, since the generator has the new
                                  runs; the earlier runs' vectors are unchanged
Top GDS assembly                  229 cells, ``dsc_pll`` and
                                  ``fakeram7_128x64`` empty as allowed
Partition sign-off                SIGNOFF PASS, 28 passed
Top sign-off                      SIGNOFF PASS, 29 passed, DRC and LVS on the
                                  new GDS
Own checks and their bad cases    every one passed
``make views``                    every view written, checked and read back;
                                  each bad case failed as it must
================================  ==============================================

.. code-block:: text

   SIGNOFF PASS dsc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avezzano_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  scan_shift       avezzano_dsc: 36 of 36 chains pass, 17805 of 17805 scan flops on chains
   PASS  dsc_channel: 190 cells and 32 layers compared, 0 findings, 30.4 s
   PASS  avezzano_dsc func: 0 misses
   Flat timing of run make_signoff_03

Figures
=======

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure
of both levels equals that of run make_signoff_02. The flat timing report
and budget table are equal to those of run flat_05 but for the run's name.
The table below gives the figures that moved.

===========================================  ====================  ====================
Figure                                       make_signoff_02       make_signoff_03
===========================================  ====================  ====================
Bench runs, top / partition                  14 / 12               15 / 13
Top GDS size                                 66.5 MB               65.1 MB
Standard cells and vias with doubled shapes  186                   0
===========================================  ====================  ====================

The hand-off SDC read back within 0.7 ps of sign-off's setup and 0.04 ps
of its hold in each mode at each corner (Avezzano-DSC Hand-off Views,
section 9).

Left unchecked
==============

The build folder also holds the two SPEF files of release 1.0's views
(``LEVEL_slow.spef`` and ``LEVEL_fast.spef``), which ``make views`` no
longer writes and does not remove. The run started from built stages, not
from an empty folder; run make_signoff_01 is the build from an empty folder
of the same databases.
