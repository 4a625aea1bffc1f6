.. -----------------------------------------------------------------------------
.. flat_04.rst  Flat timing of the trimmed top and the frozen partition
.. -----------------------------------------------------------------------------

==============================================================
flat_04: flat timing of the trimmed top and the frozen partition
==============================================================

``make flat-timing`` at commit c5bf90b timed the routed top of run
top_route_07 with its partitions' clock pins trimmed (top_eco_06), and the
partition of run channel_16, each level with its own extracted parasitics
and the PLL's arcs, at SS and FF in the modes func and shift (output folder
``build/flat_timing_eco``; 30 minutes). Run flat_03 timed the same top
before the trim.

The worst setup and hold path of each run, as the target prints them:

.. code-block:: text

   ss_func   PASS  setup   21.5  ps, u_ch6/u_coef_bank.spur_i_acc[15]$_SDFF_PP0_/QN to u_ch6/u_term_gen.g_phase[0].i_low[0][15]$_SDFF_PN0_/D
   ss_func   PASS  hold    28.0  ps, u_ch6/u_correlator.spur_q_increment[15]$_SDFF_PN0_/QN to u_ch6/u_spur_list.ram_write_data[16]$_SDFF_PN0_/SI
   ss_shift  PASS  setup 1825.1  ps, scan_en to u_ch5/u_dither_gen.stage[0][63]$_SDFF_PN1_/SE
   ss_shift  MISS  hold  -23.2  ps, scan_in[35] to u_apb_slave.state[3]$_DFF_P_/SI
   ff_func   PASS  setup  250.1  ps, u_ch6/u_subtractor.ser_data[62]$_SDFF_PN0_/QN to ser6_data[62]
   ff_func   PASS  hold     6.5  ps, u_bridge.launch_wdata[21]$_DFFE_PP_/QN to g_stage[7].u_stage/reg_wdata[21]$_DFF_P_/D
   ff_shift  PASS  setup 3108.5  ps, scan_en to u_ch5/u_dither_gen.stage[0][63]$_SDFF_PN1_/SE
   ff_shift  MISS  hold  -16.7  ps, scan_in[35] to u_apb_slave.state[3]$_DFF_P_/SI

The table gives the figures of both runs. Offsets are each placement's mean
register arrival less the top's, in ps; they are the same in both modes.

===============================  ====================  ====================
Figure                           flat_03 (untrimmed)   flat_04 (trimmed)
===============================  ====================  ====================
Offsets u_ch0 to u_ch7, SS       -10.7 to +7.2         -2.7 to +2.2
Offsets u_ch0 to u_ch7, FF       -10.4 to +1.3         -7.8 to -0.3
Mean top register arrival, SS    523.0 (func)          523.0 (func)
``clk_south``, ``clk_north``     +0.9, -12.3 (SS)      +1.3, -11.9 (SS);
against their port registers                           -2.3, -9.6 (FF)
Setup WNS, func, SS              +21.6                 +21.5
Hold WNS, func, FF               +6.5                  +6.5
Hold WNS, shift, SS and FF       -23.2, -16.7          -23.2, -16.7
Untimed registers                0                     0
PLL arcs                         all met               all met
===============================  ====================  ====================

The PLL arcs in flat_04: ``div`` setup +9140.2 ps and hold +230.2 ps at
SS (+83.9 ps hold at FF); ``lock`` hold +36.4 ps and ``frame_sync`` hold
+56.2 ps at SS (+33.0 and +46.3 ps at FF). Every partition port group holds
setup and hold at every placement (specification 7.1, generated from this
run).

The trim brings every placement within the 10 ps target at both corners;
u_ch7 missed it by 0.7 ps at SS and 0.4 ps at FF before. The one miss left
is the shift-mode hold at the APB chain's first flop, which sign-off lists
too, and which the full ECO stage repairs (top_eco_05).
