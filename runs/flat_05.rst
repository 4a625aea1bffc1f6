.. -----------------------------------------------------------------------------
.. flat_05.rst  Flat timing of the released layout
.. -----------------------------------------------------------------------------

=================================================
flat_05: flat timing of the released layout
=================================================

``make flat-timing``, run by ``make -j2 signoff`` in run make_signoff_02 at
commit 7c77fea, timed the routed top of run top_route_08 with its
partitions' clock pins trimmed by the ECO stage, and the partition of run
channel_17, each level with its own extracted parasitics and the PLL's
arcs, at SS and FF in the modes func and shift (output folder
``build/flat_timing``; 21 minutes, 18:16 to 18:37). The
same target had run once before on the same files in a folder of its own
and printed the same report. ``make flat-timing-bad`` then failed as it must
on its two bad inputs: a partition clock pin delayed by four buffers
(``offset/u_ch3``) and ``scan_en`` held at 1 (untimed registers).

The worst setup and hold path of each run, as the target prints them:

.. code-block:: text

   ss_func   PASS  setup    21.5  ps, u_ch6/u_coef_bank.spur_i_acc[15]$_SDFF_PP0_/QN to u_ch6/u_term_gen.g_phase[0].i_low[0][15]$_SDFF_PN0_/D
   ss_func   PASS  hold     28.0  ps, u_ch6/u_correlator.spur_q_increment[15]$_SDFF_PN0_/QN to u_ch6/u_spur_list.ram_write_data[16]$_SDFF_PN0_/SI
   ss_shift  PASS  setup  1869.5  ps, scan_en to u_ch5/u_dither_gen.stage[0][63]$_SDFF_PN1_/SE
   ss_shift  PASS  hold     25.7  ps, scan_in[35] to u_apb_slave.state[3]$_DFF_P_/SI
   ff_func   PASS  setup   259.8  ps, u_ch6/u_subtractor.ser_data[17]$_SDFF_PN0_/QN to ser6_data[17]
   ff_func   PASS  hold      8.7  ps, u_nco_bank.g_spur[0].u_nco.reference[41]$_DFF_P_/QN to g_stage[4].u_stage/nco_ref[41]$_DFF_P_/D
   ff_shift  PASS  setup  3138.1  ps, scan_en to u_ch5/u_dither_gen.stage[0][63]$_SDFF_PN1_/SE
   ff_shift  PASS  hold      5.8  ps, scan_in[35] to u_apb_slave.state[3]$_DFF_P_/SI

The report's own tables, from ``build/flat_timing/report.txt`` (clock
offsets are each placement's mean register arrival less the top's, in ps;
the forwarded clocks are against the mean arrival of their port
registers):

.. code-block:: text

   Clock offset between levels
   item                     ss_func        ss_shift       ff_func        ff_shift
   arrival/top              523.9          835.3          324.4          503.5
   offset/u_ch0             -2.6           -2.6           -3.5           -3.5
   offset/u_ch1             -2.2           -2.2           -5.1           -5.1
   offset/u_ch2             -0.1           -0.1           -1.7           -1.7
   offset/u_ch3             -1.6           -1.6           -3.0           -3.0
   offset/u_ch4             -0.0           -0.0           -2.2           -2.2
   offset/u_ch5             -2.2           -2.2           -3.5           -3.5
   offset/u_ch6             -1.2           -1.2           -6.7           -6.7
   offset/u_ch7             4.0            4.0            -6.3           -6.3

   Forwarded clocks
   item                     ss_func        ss_shift       ff_func        ff_shift
   skew/clk_south           -0.1           -0.0           -3.1           -3.1
   skew/clk_north           -13.4          -13.4          -10.5          -10.4

   PLL arcs
   item                     ss_func        ss_shift       ff_func        ff_shift
   pll/div/setup            9160.8         9160.8         9391.2         9391.2
   pll/div/hold             218.4          218.4          74.9           74.9
   pll/lock/setup           253.4          9223.4         491.7          9510.3
   pll/lock/hold            34.7           -              32.4           -
   pll/frame_sync/setup     648.2          9252.5         734.6          9525.5
   pll/frame_sync/hold      52.8           -              44.6           -

   Verdict
   item                     ss_func        ss_shift       ff_func        ff_shift
   misses                   0              0              0              0
   finished                 yes            yes            yes            yes

===============================  ======================  ======================
Figure                           flat_04 (top_eco_06)    flat_05 (top_route_08)
===============================  ======================  ======================
Offsets u_ch0 to u_ch7, SS       -2.7 to +2.2            -2.6 to +4.0
Offsets u_ch0 to u_ch7, FF       -7.8 to -0.3            -6.7 to -1.7
Mean top register arrival, SS    523.0 (func)            523.9 (func)
``clk_south``, ``clk_north``     +1.3, -11.9 (SS);       -0.1, -13.4 (SS);
against their port registers     -2.3, -9.6 (FF)         -3.1, -10.5 (FF)
Setup WNS, func, SS              +21.5                   +21.5
Hold WNS, func, FF               +6.5                    +8.7
Hold WNS, shift, SS and FF       -23.2, -16.7            +25.7, +5.8
Untimed registers                0                       0
PLL arcs                         all met                 all met
===============================  ======================  ======================

Every item of every run passes: no setup or hold miss at SS or FF in
either mode, no register of the 2,004 in the top and 15,816 in the
partitions without both clock edges, every placement's offset within the
10 ps target and both forwarded clocks within their 30 ps bound. Every
partition port group holds setup and hold at every placement
(specification 7.1, generated from this run). The shift-mode hold at
``scan_in[35]`` that flat_04 missed is met, since the flow now repairs it
against the input that the shift mode gives the port on ``pclk``.
