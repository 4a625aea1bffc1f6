.. -----------------------------------------------------------------------------
.. eco_01.rst  ECO-1 on release 1.0's partition and top
.. -----------------------------------------------------------------------------

=====================================================
eco_01: ECO-1, OUT_SAT set by valid samples only
=====================================================

ECO-1 qualifies the channel's clamp flag with the valid bit of the same
sample, so that only a valid sample sets ``STATUS.OUT_SAT``. The RTL, model,
vector generator, benches and interface text change in
``eco/out_sat_valid.patch``, which make applies to a copy under
``build/eco/source``. Release 1.0's files and stage hashes stay as they are.
The runs below were made in the checkout of run make_signoff_03, on its
databases: channel_eco_01 at commit f678cc6, flat_eco_01 at 3892e51,
signoff_channel_eco_02 at 673780a, and the top's sign-offs
signoff_top_eco_01 to _03 at 673780a, c944305 and 59881c6.

Layout ECO of the partition
===========================

``make channel-eco`` (run channel_eco_01) runs ``eco/dsc_channel_eco.tcl`` on
release 1.0's routed partition. The script finds by query the register
``u_regs.out_sat``, the subtractor's ``valid`` register and the six nets
where the four phases' clip terms join OUT_SAT's private logic, then adds one
OA21 cell that gates OUT_SAT's next state with the valid sample (reset
included) unless the bit holds its value. The new cell alone is legalized,
0.41 um from the register's D pin, and the changed nets are routed
incrementally. The script's own lines:

.. code-block:: text

   [INFO FLW-0902] OUT_SAT u_regs.out_sat$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L), D on _03785_
   [INFO FLW-0904] D cone of OUT_SAT: 183 cells, 19 of them private
   [INFO FLW-0913] eco_out_sat_valid (OA21x2_ASAP7_75t_R): A1 _15314_, A2 _03811_, B _03785_, Y eco_out_sat_next to u_regs.out_sat$_SDFF_PN0_/D
   [INFO DRT-0199]   Number of violations = 72.   (then 67, 67, 3, 3, 0)
   Took 1254 seconds: detailed_route ...
   [INFO FLW-0920] Cells added 1, removed 0, resized 0, moved 0; fill cells changed 3; nets rerouted 48; 1285 s

Four of the 48 rerouted nets are the edited ones. The router rewired the
other 44, among them the roots of the clock tree, of its own accord: it does
the same on the unedited database (51 nets in 28 minutes), so detailed
routing takes as long as on the whole block. No DRT-1231 occurred, so the
script's retry for it did not run. Three fill cells in the new cell's row
changed, and the frozen check counts no placed cell as moved or removed.

Sign-off
========

The first sign-off of the partition's ECO (signoff_channel_eco_01) failed
bench, gatesim, coverage and mutants: the benches read release 1.0's
vectors from ``build/vectors``, which lack the new runs. The patched benches
now read ``build/eco/vectors``. Run signoff_channel_eco_02 then gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS dsc_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below compares release 1.0's partition with the ECO, both from
sign-off.

===============================  ===============  ===============
Figure                           Release 1.0      ECO-1
===============================  ===============  ===============
Setup slack, func, SS            +15.908 ps       +16.003 ps
Hold slack, FF                   +8.524 ps        +8.535 ps
Static drop                      0.4944%          0.4946%
Power, workload, TT              15.230 mW        15.230 mW
Placed cells                     22,089           22,090
Utilization                      53.85%           53.85%
Cells added, removed, resized    none             1, 0, 0
Nets rerouted                    none             48
Mutants caught                   29 of 30         29 of 30
===============================  ===============  ===============

Flat timing across both levels with the changed partition (run
flat_eco_01, ``make flat-timing-eco``) found no miss at SS and FF in func
and shift. The offsets moved by 0.1 ps at most (u_ch6 -1.1, u_ch7 +4.1 ps
at SS), and flat setup went from +21.5 to +21.6 ps.

Top
===

The top keeps release 1.0's netlist, placement, tree and wires. ``make
top-eco-variant`` writes the changed partition's timing views as the top's
flow writes them (about 1,040 lines of each model differ from release
1.0's, since the router rewired the partition's clock roots), with an
abstract equal to release 1.0's, and assembles the top's GDS again around
the changed partition. Only ``dsc_channel`` differs between the two top
GDS files (192,558 shapes and 264,975 instances of its own, against 192,522
and 264,951).

Three sign-offs of the top's ECO were started:

- signoff_top_eco_01 stopped at once on ``frozen``, ``frozen.start is the
  final layout itself``: the top's database is the same file as release
  1.0's. The start is now release 1.0's final top as its DEF.
- signoff_top_eco_02 failed LVS: ``295963 wires, vias or pins of the
  database are missing from the GDS`` and 15,938 nets open. The assembly had
  read a copy of the top's DEF from another folder, where the technology
  file found no LEF, so every wire and via was lost with warnings alone.
  It was stopped, and the assembly now reads the DEF where the flow wrote
  it.
- signoff_top_eco_03, on the GDS assembled again, passed, 30 checks in 47
  minutes, with the partition's level taken from signoff_channel_eco_02.
  The top's setup (+83.6 ps), hold (+5.8 ps), drop (0.71%) and power
  (136.9 mW) equal release 1.0's.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 609 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS avezzano_dsc-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Left unchecked
==============

When these runs were made, ``make signoff`` did not yet run the ECO and the
hand-off views were still release 1.0's; both came later (run
make_signoff_04, which built and signed off ECO-1 again from an empty
``build/eco``, with the same results). ``make eco-gds-check`` found the
changed partition inside the final top's GDS equal to its own GDS (190
cells, 32 layers, 0 findings); its bad case, ``make eco-gds-check-bad``,
came later too. The runs above were made one by one, not by one command.
The equivalence of the ECO netlist with the patched RTL rests on
sign-off's equiv and rtl checks.
