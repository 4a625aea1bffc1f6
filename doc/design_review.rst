.. -----------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their coverage
.. -----------------------------------------------------------------------------

==============================
Avezzano-DSC Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. A second reading of the plan and the
requirements added cases R2-1 to R2-4, and a reading of the first routed
levels added cases R-1 to R-10. The table below gives each failing case,
its severity, the fix taken, and the test or run that covers it. Test names are
the testbench runs (``+test=NAME``) and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A binary NCO accumulator drifts against spurs locked to the reference,
       and a frequency word applied on an arbitrary cycle rotates the phase, so
       a plan reloaded later can double the spur.
     - The phase of sample n of a frame is FREQ n mod 1088 from a modulo
       counter. Words apply at a frame start, and after a core reset the core
       restarts on a frame boundary (specification 4.3, 4.6).
     - Run ``plan_reload``: converge, save, run on, core reset, reload, with
       k = 136 (fs/8) and k = 16 (62.5 MHz).
   * - DR-2
     - high
     - Boundary budget rows summed to 940 of 941 ps, so any offset between
       the levels' mean clock arrivals failed flat timing.
     - Each row leaves at least 40 ps. The top tree reaches each partition's
       clock pin early by its insertion delay.
     - Flat timing script (``make flat-timing``) at SS and FF in both
       modes. On the routed top (run top_route_04) the partitions'
       registers see the clock 52 to 120 ps late at SS, and hold into a
       partition misses by 28 ps at FF. Open.
   * - DR-3
     - high
     - Bridge toggles reset by different resets replayed or invented
       transfers, and a write in flight at a core reset completed with OKAY.
     - Each bridge half is held while either reset is active, its last-seen
       toggle following the other half. A transfer in flight at a core reset
       ends with ``pslverr`` (specification 4.2).
     - Run ``resets``: each reset alone in mid-traffic after an odd and an
       even number of transfers, and an access in the first cycle after each
       reset ends.
   * - DR-4
     - high
     - The partition sized from synthesized area reached 61 to 70% routed
       utilization against 54%.
     - The partition is sized for routed area, and ``N_SPUR`` is chosen
       against placed cells.
     - Floorplan target script on the placed partition, and the target
       check (``make check-targets``) on the routed one: 50.1% (run
       channel_14), a miss. A die of 56.16 x 114.48 um routed at 53.8%
       (run channel_15).
   * - DR-5
     - medium
     - A one-cycle ``lock`` drop reset the core for about 4 ns, which the
       ``pclk`` domain could miss and which did not flush the pipelines.
     - The core reset is stretched to at least 32 cycles and released on a
       frame boundary. ``CORE_RESET_SEEN`` records it.
     - Run ``lock_drop``: a one-cycle drop in mid-traffic.
   * - DR-6
     - medium
     - ``DIV`` under ``presetn`` let an APB reset alone relock the PLL and
       reset every channel.
     - ``DIV`` is reset by ``rst_n`` only, to 17.
     - Run ``resets``: ``presetn`` alone with ``DIV`` at another value.
   * - DR-7
     - medium
     - Without a bit mask a save could not keep unused bits, and +511.6
       rounded to +512 and wrapped to -512.
     - A save writes unused bits as zero, rounding saturates to -512 to 511,
       and the accumulators saturate.
     - Run ``spur_list``: save at both coefficient limits, and a word write,
       save and word read.
   * - R2-1
     - high
     - No port gave the converters or the serializer the core clock that
       their data is timed to, so a converter could launch a phase late.
     - The core clock is forwarded on ``clk_south`` and ``clk_north``.
     - Testbench drives and samples on ``clk_south``. Flat timing on the
       routed top (run top_route_04): ``clk_south`` leads its 585 port
       registers by 45 ps at SS and 29 ps at FF, ``clk_north`` trails its
       520 by 19 ps and 17 ps. The script's own 30 ps bound is not in the
       specification.
   * - R2-2
     - high
     - After a PLL relock the frame could restart one ``ref_clk`` period
       later against the converters, so a saved fs/8 plan loaded 180 degrees
       off.
     - ``adc_frame`` marks the frame at the south edge, and the converters
       restart their interleaving on it (specification 4.4).
     - Run ``relock``: relock, restart on ``adc_frame``, reload a saved plan.
   * - R2-3
     - medium
     - The effect of ``adc_valid`` was undefined, so coefficients adapted on
       invalid samples and the dither delay could slip.
     - The generator, delay, tap and NCO advance every cycle, and only valid
       samples update coefficients (specification 3.6).
     - Run ``valid_gaps``.
   * - R2-4
     - medium
     - A ``DIV`` write while ``rst_n`` held the PLL control reset completed
       without error and was lost.
     - A ``DIV`` access during the PLL control reset, or before its release
       is seen on ``pclk``, answers with ``pslverr`` (interface 5).
     - Run ``resets``: ``DIV`` write during ``rst_n`` and in the first cycles
       after it rises.
   * - R-1
     - high
     - The top's GDS settings and the renaming of its scan port buffers were
       applied by hand to the routed database, and one hash covered the top's
       synthesis for every later change.
     - Every stage of both levels is a make target whose hash covers its own
       scripts, settings and SDC and the hash of the stage before it. The
       top's ECO is a scripted stage. Port buffers are named without brackets
       when they are made.
     - Runs channel_16 and top_route_06, both built from committed files by
       make; runs channel_17 and top_route_08, built by ``make -j2 signoff``
       on a clean checkout with an empty build folder (run make_signoff_01).
       The partition of channel_17 gave every recorded figure of
       channel_16 again.
   * - R-2
     - high
     - The partitions' registers saw the core clock 52 to 120 ps after the
       top's at SS, against 10 ps, because the tree builder allowed for the
       partitions' insertion only in part.
     - The partitions' clock pins get their own H-tree, and the register
       tree is delayed to the partitions' insertion, measured on the
       partition's final database at each pin's slew. The ECO stage then
       trims the eight pins on the extracted wires by threshold-voltage
       swaps of the branch buffers, which need no routing (floorplan 2.10).
     - Flat timing, offset per placement: -10.7 to +9.8 ps at SS and -6.5
       to +6.9 ps at FF on top_route_06 (flat_02), and again -10.7 ps at
       u_ch7 on the untrimmed top_route_07 (flat_03), against 52 to 120 ps
       before (flat_01). The trim took the pins' spread from 17.8 to 4.8 ps
       at SS and from 11.7 to 7.1 ps at FF (top_eco_05), and flat timing of
       the trimmed top reads -2.7 to +2.2 ps at SS and -7.8 to -0.3 ps at
       FF (flat_04): met at every placement. On the release's top
       (top_route_08), built from an empty folder, the trim took the spread
       from 17.7 to 5.9 ps at SS and from 11.5 to 4.6 ps at FF, and flat
       timing reads -2.6 to +4.0 ps at SS and -6.7 to -1.7 ps at FF
       (flat_05).
   * - R-3
     - high
     - The top's static drop read 4.14% and 2.77% against 1.5%, and the M5
       to M8 stacks broke the M6 maximum width 650 times.
     - M6 and M7 pairs join the partitions' pins to wide M8 and M9 straps,
       two M6 pairs straddle each row of partition centres, and the bumps
       flank each partition's centre (floorplan 2.6).
     - Grid estimates top_grid_01. Sign-off on a copy of run top_route_06 with the
       clock buffers named apart: 0.71% on VDD and 0.63% on VSS. DRC of run
       top_route_06: no M6.W.2 marker and no class beyond a stock block's.
       Sign-off of top_route_08 (run make_signoff_02): 0.71% on VDD and
       0.63% on VSS, DRC none beyond a stock block's.
   * - R-4
     - high
     - 85 pins on nets that cross a partition broke the 320 ps slew limit,
       and a repair on the routed top diverged.
     - Port buffers are held at their pins, and each crossing gets a
       ``BUFx6f`` repeater in the band and an upsized port buffer. The
       routed ECO reads the routing settings and extracts in a session of
       its own, which was the cause of the divergence. The repair after
       global routing aims 30% under the slew limit, for routed wires
       longer than their global routes, and the PLL's ``div`` nets get
       ``BUFx6f`` drivers before the flow holds them (floorplan 2.10).
     - Sign-off electrical: 52 pins over at SS on the upper row's
       converter outputs on top_route_06; none on top_route_07, whose
       repeaters cover them; 25 over at SS (worst 404 ps) on top_route_07
       on routed wires far longer than their estimate and on two held PLL
       nets. On top_route_08, with the slew margin and the ``div`` drivers,
       none over at any corner, worst 308.1 ps at ``u_pll/div[11]``
       (sign-off in run make_signoff_02), with no routed ECO.
   * - R-5
     - high
     - Hold missed at func FF and at the scan inputs in shift.
     - Hold is repaired after the tree at SS and FF with ``scan_en``'s hold
       included, and against inputs 35 ps earlier at the ports that the
       shift mode times on ``scan_clk``, whose longer insertion through the
       test clock mux costs them hold in shift. On ``pclk``, which reaches
       the APB chain without the mux, ``scan_in[35]`` and ``scan_en`` are
       held as the shift mode holds them, since an input 35 ps earlier
       asked for more delay than the port's functional setup allows. The
       ECO repairs each mode in a session of its own.
     - Sign-off slack on top_route_07: every functional path met, and in
       shift one endpoint misses, ``u_apb_slave.state[3]`` behind
       ``scan_in[35]`` at -23.2 ps (SS), which the flow could not repair
       within that port's functional setup. On top_route_08, with the
       ``pclk`` input as the shift mode gives it: hold met in every mode and
       corner, +8.7 ps in func at FF and +25.7 ps (SS) and +5.8 ps (FF) in
       shift at the same endpoint (sign-off in run make_signoff_02; flat
       timing flat_05 gives the same figures).
   * - R-6
     - medium
     - Flat timing in shift left 2,600 partition registers untimed, and
       ``scan_en``'s own network was timed in no mode.
     - ``scan_en`` is a west-edge input on ``scan_clk`` in the shift mode of
       both levels (specification 7.1).
     - ``make flat-timing``: untimed registers 0 in both modes (runs
       flat_01, flat_02 and flat_05).
   * - R-7
     - medium
     - The four-state reset simulation did not fail on a missing reset of
       ``ser_valid``.
     - Every control output is sampled while each reset is asserted and in
       the first cycle after it.
     - ``make reset-xstate-bad``: the planted missing reset fails.
   * - R-8
     - medium
     - Mutants 18 and 110 of the top survived, because the first accepted
       cycle after a reset and the bridge's latency were not stated.
     - Interface 6 states both, and the bench checks them exactly.
     - Top mutants 30 of 30 and 20 of 20 (run h1_top).
   * - R-9
     - low
     - The region above the PLL, about an eighth of the die, is empty.
     - Floorplan 2.1 says why the die keeps it.
     - Not applicable.
   * - R-10
     - medium
     - The partition held 50.1% of its core against 54%.
     - The outline is frozen at 56.16 x 114.48 um.
     - Runs channel_16 and channel_17: 53.8% (``make check-targets``,
       sign-off figure utilisation_pct).
   * - A-1
     - high
     - The partition's ``rst_n`` port reached about 2,900 flip-flops and
       the clock-gate enables inside the 330 ps pin-to-register budget, and
       a placement estimate missed it by 575 ps.
     - The channel registers ``rst_n`` once and resets everything else from
       that flop. Cycle 0 moves one cycle after the port rises, and the top
       releases the port one cycle before the frame start (specification
       3.1).
     - Every testbench run aligns the channels on ``adc_frame`` and compares
       every output with the model. Partition placement timing in the runs
       table.
   * - A-2
     - medium
     - With two spur cancellers a channel synthesized to 34,802 cells and
       placed to 36,396 in its first placement (run channel_03), 40% over the
       planned 26,000, so the die would grow by about the same share.
     - ``N_SPUR`` is 1, whose count comes nearest 26,000 (specification 8).
       ``nco_ref`` is 96 bits. DR-1's two frequencies are saved and reloaded
       one after the other.
     - Run ``plan_reload`` with k = 136, then k = 16. Cell counts in the
       runs table.
