.. -----------------------------------------------------------------------------
.. make_signoff_04.rst  Release 1.1: make signoff with ECO-1 at both levels
.. -----------------------------------------------------------------------------

=====================================================
make_signoff_04: release 1.0 and ECO-1 in one command
=====================================================

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=make_signoff_04`` ran
once, on a clean clone of commit f824ac6, from 03:38 to 06:00 UTC (2 hours
22 minutes), on a machine with 15 cores and 47 GB. The build folder held
the stages of run make_signoff_01 (release 1.0's databases) and no ECO-1
result: the folder ``build/eco`` was moved away before the run. Every stage
hash of release 1.0's two levels was compared with a saved copy before the
run and was unchanged, so no stage of release 1.0 ran again. The command
exited 0.

What ran
========

=====================================  =========================================
Step                                   Result
=====================================  =========================================
Partition sign-off, release 1.0        SIGNOFF PASS, 28 passed
Top sign-off, release 1.0              SIGNOFF PASS, 29 passed
Patched copy and its vectors           ``eco/out_sat_valid.patch`` applied with
                                       no fuzz; vectors with ``out_sat_valid``
                                       and ``out_sat_edges``
Synthesis of the patched partition     20,909 cells, the equivalence check's
                                       reference
Layout ECO of the partition            one cell added, 48 nets rerouted,
                                       0 violations, 36 minutes
Top with the changed partition         partition views (SS, TT, FF, one
                                       session each), GDS assembled again
Partition ECO-1 sign-off               SIGNOFF PASS, 29 passed, frozen 5 of 5,
                                       goals 12 of 12
Top ECO-1 sign-off                     SIGNOFF PASS, 30 passed, frozen 6 of 6,
                                       levels from ``dsc_channel-eco``
Own checks, release 1.0                every one passed, each bad case failed
                                       as it must
Own checks, ECO-1                      shift runs 4 of 4 and 36 of 36, targets,
                                       four-state reset on the patched RTL,
                                       flat timing with no miss, the changed
                                       partition inside the top's GDS equal to
                                       its own GDS and release 1.0's partition
                                       GDS failing the same check
``make views``                         release 1.1's views written, checked and
                                       read back; each bad case failed
=====================================  =========================================

.. code-block:: text

   SIGNOFF PASS dsc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avezzano_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dsc_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avezzano_dsc-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  scan_shift       dsc_channel: 4 of 4 chains pass, 1976 of 1976 scan flops on chains
   PASS  scan_shift       avezzano_dsc: 36 of 36 chains pass, 17805 of 17805 scan flops on chains
   PASS  slvt_total         15.7% (30071 of 191190 cells), at most 28.0%
   PASS  dsc_channel: 190 cells and 32 layers compared, 0 findings, 26.5 s
   FAIL  dsc_channel: 190 cells and 32 layers compared, 18 findings, 31.4 s   (release 1.0's partition GDS, must fail)
   flat-timing: PASS, report /work/release/build/eco/flat_timing/report.txt, budget table /work/release/build/eco/flat_timing/budgets.rst

The layout ECO's own lines, from ``6_0_eco.log`` (equal to those of run
channel_eco_01):

.. code-block:: text

   [INFO FLW-0902] OUT_SAT u_regs.out_sat$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L), D on _03785_
   [INFO FLW-0903] Valid u_subtractor.valid$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L), output _00127_
   [INFO FLW-0904] D cone of OUT_SAT: 183 cells, 19 of them private
   [INFO FLW-0913] eco_out_sat_valid (OA21x2_ASAP7_75t_R): A1 _15314_, A2 _03811_, B _03785_, Y eco_out_sat_next to u_regs.out_sat$_SDFF_PN0_/D
   [INFO FLW-0914] eco_out_sat_valid at (26.514, 32.67), 0.41 um from OUT_SAT/D
   [INFO DRT-0199]   Number of violations = 72.   (then 67, 67, 3, 3, 0)
   Took 2141 seconds: detailed_route ...
   [INFO FLW-0920] Cells added 1, removed 0, resized 0, moved 0; fill cells changed 3; nets rerouted 48; 2187 s

Detailed routing took 2,141 s here against 1,254 s in run channel_eco_01,
with the release sign-offs running beside it; the violations and the result
are the same.

Figures
=======

The table below compares release 1.0's partition and top with ECO-1's,
both from this run's sign-off reports.

=====================================  ================  ================
Figure                                 Release 1.0       ECO-1
=====================================  ================  ================
Partition setup slack, func, SS        +15.908 ps        +16.003 ps
Partition setup slack, func, TT        +105.694 ps       +105.918 ps
Partition hold slack, FF               +8.524 ps         +8.535 ps
Partition static drop, VSS             0.49443%          0.49457%
Partition power, workload, TT          15.2299 mW        15.2299 mW
Partition placed cells                 22,089            22,090
Partition cell area                    2,869.48 um2      2,869.58 um2
Partition wire length                  88,884 um         88,908 um
Partition vias                         203,767           203,789
Partition clock latency, SS            205.35 ps         205.44 ps
Top setup slack, func, SS              +83.637 ps        +83.637 ps
Top setup slack, func, FF              +265.510 ps       +265.598 ps
Top hold slack, worst                  +5.760 ps         +5.760 ps
Top static drop, VDD                   0.7063%           0.7063%
Top power, workload, TT                136.866 mW        136.866 mW
Flat setup slack, func, SS             +21.5 ps          +21.6 ps
Flat hold slack, func, SS              +28.0 ps          +27.7 ps
Clock offsets, SS                      -2.6 to +4.0 ps   -2.6 to +4.1 ps
=====================================  ================  ================

``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure of
the four configurations equals its committed row. The hand-off SDC of
release 1.1 read back within 0.69 ps of sign-off's setup and 0.04 ps of its
hold at every corner and mode (Avezzano-DSC Hand-off Views, section 9).

After the run, ``signoff run --release`` passed on both ECO-1
configurations in the same checkout: ``dsc_channel-eco`` (run
release_channel_eco_01, 30 passed, record 22 of 22) and
``avezzano_dsc-eco`` (run release_top_eco_01, 31 passed, record 20 of 20,
45 minutes).

Left unchecked
==============

- Release 1.0's stages came from the build folder, not from an empty one;
  run make_signoff_01 is their build from an empty folder. ECO-1's results
  were built in this run.
- ``make eco-mutants`` did not exist at commit f824ac6 and did not run
  here. It ran on its own at commit 139304a (run eco_mutants_01).
- The top bench's ``sticky_clear`` run cannot tell whether a clamp or a
  write of 1 wins in one cycle; the partition bench's ``out_sat_edges`` and
  ``sticky_edges`` runs do, in sign-off's coverage, and are not run on the
  netlists.
- The build folder still holds release 1.0's two SPEF view files
  (``LEVEL_slow.spef`` and ``LEVEL_fast.spef``), which ``make views`` no
  longer writes or removes.

make_signoff_05: the same command with the named mutants
========================================================

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_RUN=make_signoff_05`` ran
once more in the same checkout, updated to commit 139304a, from 06:00 to
07:54 UTC (1 hour 54 minutes). Commit 139304a adds ``make eco-mutants`` to
ECO-1's own checks; no stage input changed, so no stage ran again. The
command exited 0, with the same four verdicts and ``runs/signoff.csv``
unchanged:

.. code-block:: text

   dsc_channel: PASS
   avezzano_dsc: PASS
   dsc_channel_eco: PASS
   avezzano_dsc_eco: PASS
   eco-mutants: the unchanged copy passes its bench
   eco-mutants: no_valid caught by out_sat_valid
   eco-mutants: previous_valid caught by out_sat_valid
   eco-mutants: next_valid caught by out_sat_valid

Every other own check and bad case passed as in run make_signoff_04, and
the views were checked and read back again. ``signoff run --release`` was
not repeated for this run.
