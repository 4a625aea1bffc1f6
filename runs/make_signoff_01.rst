.. -----------------------------------------------------------------------------
.. make_signoff_01.rst  Release 1.0: make signoff from an empty build folder
.. -----------------------------------------------------------------------------

===============================================================
make_signoff_01 and make_signoff_02: the release runs
===============================================================

Release 1.0 comes from two runs of the same command in one checkout,
``make -j2 signoff SIGNOFF_ARGS=--record``, on a machine with 15 cores and
47 GB, each flow stage on 8 threads.

make_signoff_01, commit 5e18ac0
===============================

A clean clone of commit 5e18ac0 with an empty build folder, so that every
stage hash was empty, from 14:19 to 17:29 UTC.

================================  ==============  ==============================
Step                              Time            Result
================================  ==============  ==============================
Partition, synthesis to GDS       14:19 to 15:10  run channel_17, 0 violations,
                                                  detailed routing 27 minutes
Partition sign-off                15:12 to 15:22  SIGNOFF PASS, 28 passed
Top, synthesis to the ECO stage   14:34 to 17:26  run top_route_08, 0 violations,
                                                  detailed routing 82 minutes
Top sign-off                      17:26 to 17:29  failed electrical and slack,
                                                  stopped
================================  ==============  ==============================

The top's synthesis starts on the partition's placed views, and its clock
tree waits for the partition's final views. The partition's sign-off with
``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure of
the partition was equal to that of run channel_16.

The top's sign-off failed two checks, each only because a row of
``signoff/pending`` had nothing left failing under it::

   FAIL  electrical   13 of 14 items passed, 96 s
           fail pending/slew/*: nothing fails under the pending row avezzano_dsc:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 99 s
           fail pending/hold/*: nothing fails under the pending row avezzano_dsc:slack:hold/*: remove the row

Since its verdict could not change, the run was stopped, and both rows were
dropped (commit 7c77fea).

make_signoff_02, commit 7c77fea
===============================

The same command in the same checkout, from 17:29 to 18:44 UTC. No stage's
inputs had changed, so no stage ran again, and the command went straight to
the two sign-offs, then the own checks and the views. It exited 0.

.. code-block:: text

   SIGNOFF PASS dsc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS avezzano_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   dsc_channel: PASS
   avezzano_dsc: PASS

======================  ========================================================
Own check               Result
======================  ========================================================
scan-shift-channel      4 of 4 chains, 1,976 of 1,976 scan flops
scan-shift-top          36 of 36 chains, 17,805 of 17,805 scan flops
scan-shift-bad          fails as it must: 3 chains cut or swapped
reset-xstate            PASS: no control output unknown in 2,243 core cycles
reset-xstate-bad        fails as it must on both planted faults
check-targets           15 of 15 items, utilization 53.8%, SLVT 15.9%, 13.9%
                        and 15.7%, channels 11.664 um, outline 1.203:1
check-targets-bad       fails as it must
top-check               0 misses on the placed top; its bad floorplan fails
flat-timing             0 misses at SS and FF in func and shift (run flat_05)
flat-timing-bad         fails as it must: ``offset/u_ch3`` on a delayed clock
                        pin, untimed registers with ``scan_en`` held at 1
views                   every view of both levels written and checked
======================  ========================================================

The sign-offs took 16 minutes for the partition and 46 minutes for the top,
side by side; the own checks and the views took 29 minutes after them. The
top's sign-off wrote its figures to ``runs/signoff.csv`` (commit daced4c).
Its main figures: setup +83.6 ps at SS, hold +5.8 ps at worst (shift, FF),
no pin over the slew limit, static drop 0.71% on VDD and 0.63% on VSS,
136.9 mW at TT, DRC none beyond a stock block's.

Release runs
============

``signoff run --release``, with its own output folder, passed on each
level:

* ``dsc_channel`` at commit 5e18ac0 (run release_channel_01): SIGNOFF PASS,
  29 passed, the record check 19 of 19 figures within 2% of
  ``runs/signoff.csv``;
* ``avezzano_dsc`` at commit daced4c (run release_top_01): SIGNOFF PASS,
  30 passed, the record check 20 of 20 figures within 2%, in 70 minutes at
  -j 6.

``signoff/pending`` is empty at commit daced4c, which is Release 1.0.
