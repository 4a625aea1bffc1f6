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
requirements added cases R2-1 to R2-4. The table below gives each failing case,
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
