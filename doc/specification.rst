.. -----------------------------------------------------------------------------
.. specification.rst  Avezzano-DSC design specification
.. -----------------------------------------------------------------------------

==============================
Avezzano-DSC Specification
==============================

1 Design
========

Avezzano-DSC is the dither-subtraction and spur-cancellation back end of an
eight-channel RF-sampling ADC. Each converter samples at 4.25 GS/s and delivers
four 14-bit samples per 1.0625 GHz core cycle. The converter adds a multi-level
dither whose code sequence comes from this block. The back end delays that
sequence to match the converter's latency, subtracts it scaled by an
LMS-estimated gain, and then subtracts the references of ``N_SPUR`` clock spurs,
each weighted by LMS-estimated I and Q coefficients. All loops of a channel
adapt on one error, the corrected output. Each channel sends four 16-bit samples
per cycle to the serializer, 34 GS/s for the eight channels.

The design is built in ASAP7 and has two levels. The channel partition
``dsc_channel`` is hardened once and placed eight times as ``u_ch0`` to
``u_ch7``. The top ``avezzano_dsc`` holds the APB registers, the clock PLL, the
NCO bank, the reference and register fan-out, and the clock, reset and test
logic.

The table below lists the levels.

=====================  ==============  ============  ==================
Level                  Module          Placements    Cells (planned)
=====================  ==============  ============  ==================
Channel partition      dsc_channel     u_ch0..u_ch7  26,000 each
Top                    avezzano_dsc    1             16,000 own
=====================  ==============  ============  ==================

``N_SPUR`` is a constant of ``dsc_pkg`` and is never overridden at an
instantiation. It is 1, the value whose cell count comes nearest the planned
26,000 cells a channel (section 8).

2 Number formats
================

All samples and coefficients are two's complement. The formats below are used
throughout. A format m.f has m integer bits including the sign and f fraction
bits.

==================  ======  ========  ============================================
Quantity            Bits    Format    Range and unit
==================  ======  ========  ============================================
Input sample x      14      14.0      -8192 to 8191 converter LSB
Output sample y     16      14.2      -8192 to 8191.75 converter LSB
Dither code d       4       unsigned  0 to 15, level L = d - 8 (-8 to 7)
Reference c, s      12      1.11      -2047 to 2047 over 2048
Coefficient (acc)   24      10.14     -512 to 512 - 2^-14 converter LSB
Coefficient (term)  12      10.2      acc[23:12]
Stored coefficient  10      10.0      -512 to 511
Error e             16      14.2      the tapped output sample
==================  ======  ========  ============================================

Saturation means clamping to the most negative or most positive value of the
target width. Floor means rounding towards minus infinity, which is an
arithmetic right shift.

3 Channel partition
===================

3.1 Timeline
------------

The channel has one clock, ``clk``, and a synchronous active-low reset,
``rst_n``. The channel registers ``rst_n`` once at its west edge, and that
reset register resets every other register of the channel, so that the reset
has a whole cycle to reach about 3,000 flip-flops. Cycle numbers count clock
periods from the first period in which the reset register is high, which is
the period after the first one in which ``rst_n`` is high. In cycle 0 every
register still holds its reset value. The top releases ``rst_n`` of all eight
channels in the same cycle, one cycle before a frame start, so that cycle 0 is
the first of a frame (section 4.4). The frame position of cycle t is
``t mod 272``.

A port value "in cycle t" is the value sampled at the rising edge that ends
cycle t. A register value "in cycle t" is the value that the register holds
during cycle t.

3.2 Sample path
---------------

The input register captures ``adc_sample`` and ``adc_valid``. Sample p of a
cycle (p = 0 to 3) is ``adc_sample[14p+13:14p]``, and sample 0 is the oldest.
The sample index of sample p in input register cycle t is 4t + p.

The output register holds, for each sample,

    y = sat16(4 x - T)

where T is the term of section 3.5, and ``ser_valid`` is the input valid
delayed with it. Sample p of a cycle is ``ser_data[16p+15:16p]``. A sample on
``adc_sample`` in cycle t appears on ``ser_data`` in cycle t + 2, so the
latency from pin to pin is two cycles.

3.3 Dither generator and delay
------------------------------

The generator is a 23-bit Fibonacci LFSR with feedback ``s[22] ^ s[17]``. It
shifts left, and the feedback enters at bit 0. It makes 16 steps per cycle.
After the 16 steps, the code for sample p is bits [4p+3:4p] of the new state.
With dither disabled (``DITHER_ON`` = 0) every code is 8, whose level is zero.
The reset state and the reset value of ``SEED`` are ``23'h2AAAAA``. A write to
``SEED`` loads the LFSR with the seed at the next frame start (section 3.8). An
all-zero seed gives code 0 on every sample.

The codes leave through four register stages, so that the codes computed in
cycle t are on ``adc_dither`` in cycle t + 4. Code p of a cycle is
``adc_dither[4p+3:4p]``, and its dither position is 4u + p, where u is the
cycle in which it is on the pins. ``DITHER_ON`` acts on the codes computed
while it is active, so a change reaches ``adc_dither`` at frame position 4.

``DELAY`` (D, 0 to 63) is the converter's latency in samples from the dither
pins to the sample pins. The sample on ``adc_sample`` at sample position
4u + p, in cycle u, is taken to carry the code that was on ``adc_dither`` at
dither position 4u + p - D. The delay is a history of the last 17 cycles of
codes, 68 codes in all, and a 64-way selection for each sample. Before cycle 0
the history holds code 8. The sample of input register cycle t uses the
``DELAY`` active in cycle t - 4.

3.4 Reference register
----------------------

The reference register captures ``nco_ref`` every cycle. For spur k and sample
p, the cosine is ``nco_ref[96k+24p+11:96k+24p]`` and the sine is
``nco_ref[96k+24p+23:96k+24p+12]``. The references that meet the sample in
input register cycle t are those on ``nco_ref`` in cycle t - 4. This offset is
fixed, so the I and Q coefficients absorb it.

3.5 Term generator and subtractor
---------------------------------

The term does not depend on the sample, so it is computed in the three cycles
before the sample arrives. For the sample of input register cycle t, sample p,
with coefficients g, a_k and b_k taken as the accumulators hold them in cycle
t - 3,

    P  = (gq L) 2^11 + sum over k of (aq_k c_k + bq_k s_k)

    T  = floor((P + 1024) / 2^11)

where gq, aq_k and bq_k are bits [23:12] of the accumulators, L is the level of
the delayed code for that sample (section 3.3), and c_k and s_k are the
references of section 3.4. P has frame 2^-13 LSB and fits in 27 bits. T has
17 bits.

3.6 Error and correlators
-------------------------

One output sample in four is the error. The output register of cycle u gives
the error from sample ``u mod 4``, so the tap visits every phase in turn and
the phase follows the frame. The error e carries the valid bit of its sample.

For each error the correlators form

    Gg   = floor(e L 2^12 / 2^SG)

    Ga_k = floor(2 e c_k / 2^SS)

    Gb_k = floor(2 e s_k / 2^SS)

with the level and references that the term of the same sample used. SG and SS
are the step shifts of the ``STEP`` register (0 to 31). Each accumulator then
adds its increment with saturation to 24 bits, when the error's sample was
valid and adaptation of that loop is enabled (``ADAPT_GAIN``, ``ADAPT_SPUR``).
The step shifts and enables are those active in cycle t + 3, when the shifted
increments are registered.
An invalid sample leaves every coefficient as it is. The dither generator, the
delay, the tap and the references advance every cycle, whatever
``adc_valid`` is.

3.7 LMS loop
------------

The table below gives the loop's registers for the sample in input register
cycle t. The loop from a coefficient register back to itself is 8 cycles long,
against the limit of 9.

=======  ==============================================================
Cycle    Registers
=======  ==============================================================
t - 3    coefficient accumulators, reference register, delayed codes
t - 2    first product stage
t - 1    products
t        term T, input register x
t + 1    output register y
t + 2    error register e, with its level and references
t + 3    first correlation product stage
t + 4    shifted increments
t + 5    accumulators hold the update
=======  ==============================================================

Between the coefficient and the next update that uses it lie the eight
registers from cycle t - 3 to t + 4.

3.8 Frame-aligned commands and configuration
--------------------------------------------

Configuration written over the register bus goes into a written copy at once
and reaches the active copy at the next frame start, so that all channels
change on the same sample. The active copy loads at the rising edge that ends
frame position 271. ``CONTROL``, ``STEP``, ``DELAY`` and ``SEED`` work this
way. A read returns the written copy.

The spur list and coefficient commands also act at a frame start.

=============  ===============================================================
Command        Action
=============  ===============================================================
LOAD plan n    The SRAM is read at frame position 270. The I and Q
               accumulators of each spur hold the stored values, shifted
               left by 14, from frame position 0. The gain is untouched.
SAVE plan n    The accumulators as they are at frame position 0 are rounded,
               saturated and written to word n at frame position 1.
CLEAR          All accumulators hold zero from frame position 0.
WORD READ n    Word n is read at once into ``RDATA_LO`` and ``RDATA_HI``.
WORD WRITE n   ``WDATA_HI`` and ``WDATA_LO`` are written to word n at once.
=============  ===============================================================

A LOAD, SAVE or CLEAR whose write acts at the edge that ends frame position
269 or later waits for the following frame. A stored coefficient is floor((acc + 2^13) / 2^14)
saturated to -512 to 511. Spur k's I coefficient is at word bits
[20k+9:20k] and its Q coefficient at [20k+19:20k+10]. A SAVE writes the
unused bits as zero, because the SRAM has no bit mask. A LOAD overrides an
update of the same cycle.

The SRAM is not initialized, and neither reset changes it. A LOAD or WORD
READ of a word that has not been written since power-up returns an undefined
value.

The controller runs one command at a time. ``BUSY`` is set from the command's
write until the command has acted: a LOAD or CLEAR clears it at frame position
0, a SAVE at position 2, and a WORD READ or WORD WRITE within two cycles. A
command written while ``BUSY`` is set is dropped and sets the sticky
``OVERRUN`` bit.

3.9 Register bus
----------------

The top sends one request at a time. ``reg_req`` is high for one cycle with
``reg_write``, ``reg_addr`` and ``reg_wdata``. The channel answers two cycles
later with ``reg_ack`` high for one cycle and ``reg_rdata``, which is zero in
every other cycle. A write acts at the rising edge that ends the cycle before
the answer.

4 Top
=====

4.1 APB slave
-------------

The APB slave follows AMBA APB with ``pready`` and ``pslverr``. Its own
registers answer with no wait state. A transfer to a core-domain register goes
through the bridge and waits for its response. An address that no register
holds answers at once with ``pslverr`` and has no effect.

4.2 Bridge
----------

The bridge is a toggle handshake between ``pclk`` and ``clk_core``. The APB
half holds the address, write flag and write data stable and inverts its
request toggle. The core half sees the toggle through a two-stage
synchronizer, runs one register bus transfer, captures the read data and
inverts its response toggle. The APB half sees that toggle through a two-stage
synchronizer and completes the transfer.

Each half is held in reset while either reset is active, and during reset its
last-seen toggle follows the other half's synchronized toggle, so a release
makes no edge and nothing is replayed. While the core domain is in reset the
bridge answers at once with ``pslverr``. A transfer in flight when the core
reset arrives ends with ``pslverr`` and is never executed later.

4.3 NCO bank
------------

Each spur k has a frequency word ``FREQ[k]`` in units of fs/1088 (3.906 MHz).
The phase of sample n of a frame is ``FREQ[k] n mod 1088``, from a modulo
counter, so the phase repeats every frame and a plan saved in one frame meets
the same phase in any later one. A frame is 1,088 samples, 272 core cycles and
16 ``ref_clk`` periods. A written frequency word takes effect at the next
frame start. The word that a frame uses is the one that ``FREQ[k]`` holds at
the end of channel frame position 255 of the frame before, which leaves the
NCO pipeline 16 cycles to start the new phase.

The sine is taken from a quarter-wave table of 273 entries,
Q(m) = round(2047 sin(2 pi m / 1088)) for m = 0 to 272, with halves rounded
away from zero. For a phase f,

====================  =================
Phase f               sin(f)
====================  =================
0 to 272              Q(f)
273 to 543            Q(544 - f)
544 to 815            -Q(f - 544)
816 to 1087           -Q(1088 - f)
====================  =================

and cos(f) = sin((f + 272) mod 1088). The table is generated by
``model/sine_table.py``.

4.4 Reference distribution and frame
------------------------------------

The references reach every channel through the same number of register
stages. In channel cycle t, ``nco_ref`` carries, for spur k and sample p, the
cosine and sine of phase ``FREQ[k] (4t + p) mod 1088``, where ``FREQ[k]`` is
the word active in that frame. Before the first frame after reset every
frequency word is zero, so the cosine is 2047 and the sine is 0.

The top output ``adc_frame`` is high in channel cycles 0, 272, 544 and so on,
in the same cycle as the dither codes of frame position 0. The converters
restart their interleaving sequence on it, so the frame keeps its place in
the sample stream across a PLL relock.

4.5 Clocks
----------

The table below lists the clocks as the constraints name them.

===========  ===================================  ========  ==========
Clock        Source                               Period    Modes
===========  ===================================  ========  ==========
clk_core     PLL pin u_pll/clk_out, test mux      941 ps    func
scan_clk     port scan_clk, test mux              10 ns     shift
pclk         port pclk                            10 ns     func, shift
ref_clk      port ref_clk                         16 ns     func
===========  ===================================  ========  ==========

``clk_core`` is 62.5 MHz times 17 from the PLL. ``pclk`` and ``clk_core`` are
asynchronous. The core clock is forwarded on ``clk_south`` to the converters
and on ``clk_north`` to the serializer, so that the converter and serializer
ports have the clock that their data is timed to.

Each forwarded clock must leave within 30 ps of the mean clock arrival at
the registers behind the data ports of its own edge, at every corner. The
converters and the serializer time their share of the port budgets (section
7.1) from the forwarded clock, while each level times its own share from its
mean clock arrival. The output rows leave 941 - 900 = 41 ps of the period,
and the offset between the levels (section 7.2) takes up to 10 ps of it, so a
forwarded clock may lead its port registers by 31 ps at most. A trailing
clock costs the converter inputs setup and the outputs hold, and is held to
the same bound, rounded down to 30 ps.

4.6 Resets
----------

Resets are asserted asynchronously at the pins and released synchronously
through reset synchronizers, which hold the only asynchronous-reset flip-flops
of the design. The core reset is the exception: it is a register on
``clk_core``, set at the rising edge of ``clk_core`` that finds ``rst_n``'s
synchronizer or ``lock`` low, so it takes effect only at a rising edge of
``clk_core``, and the ``pclk`` side sees it only through that register.

==================  ====================================  ===================================
Reset               Asserted by                           Resets
==================  ====================================  ===================================
Core reset          ``rst_n`` low or PLL ``lock`` low     channels, NCO bank, core registers,
                                                          core half of the bridge
APB reset           ``presetn`` low                       APB slave, APB half of the bridge
PLL control reset   ``rst_n`` low                         ``DIV`` (to 17)
==================  ====================================  ===================================

The core reset is released at the first ``frame_sync`` that comes at least
32 core cycles after ``rst_n`` and ``lock`` are both high, so a one-cycle drop
of ``lock`` resets the core for at least 32 cycles and the core restarts on a
frame boundary. The 32 cycles count from the ``clk_core`` edge at which the
``rst_n`` synchronizer releases, the second after ``rst_n`` rises, or at which
the PLL raises ``lock``. The core reset ends at the ``clk_core`` edge that
samples that ``frame_sync``. It reaches every channel through the same number
of registers. The sticky ``CORE_RESET_SEEN`` bit records it in the APB domain.

A reset of each domain alone has the effects below. No port accepts a transfer
while the logic behind it is in reset.

- ``presetn`` alone resets the APB slave and the APB half of the bridge. An
  APB transfer cannot be in progress. ``DIV``, the PLL and the core run on.
- ``rst_n`` alone resets the core and ``DIV``. The APB slave answers every
  core-domain transfer with ``pslverr``, and answers ``DIV`` with ``pslverr``
  until the PLL control reset has been released in the ``pclk`` domain.
- A ``lock`` drop resets the core alone.

Writing a new value to ``DIV`` relocks the PLL, so ``lock`` falls and the core
is reset. Writing the value that ``DIV`` already holds does nothing.

4.7 PLL
-------

The PLL ``dsc_pll`` is a 45 x 40 um hard macro from the analog team.
``clk_out`` runs at ``ref_clk`` times ``div``. ``lock`` and ``frame_sync`` are
valid 180 ps after the rising edge of ``clk_out``. ``frame_sync`` is high for
one cycle in every 272, the first time in the cycle in which ``lock`` rises.
``div`` is captured at the rising edge of ``pclk`` with 200 ps of setup and 50
ps of hold. A new value on ``div`` drops ``lock``. Its supply ``VDD_PLL`` and
ground ``VSS_PLL`` (0.7 V) come from dedicated bumps. Its views are in
``views/``.

5 Test
======

Every core-domain and APB-domain flip-flop other than the reset synchronizers
is a scan flip-flop. In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1,
``scan_clk`` drives every core-domain register through the test clock mux, and
``pclk`` shifts the APB-domain chains. Each channel has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top's 36 scan ports carry chain
4c + i of channel c on bit 4c + i, and the top's own four chains on bits 32 to
35. Clock gates take ``scan_en`` on their test enable.

6 Floorplan
===========

6.1 Partition
-------------

The partition is a rectangle with its converter pins on the south edge and
its serializer pins on the north edge, both on M5. The clock, reset,
reference, register bus and scan pins are on the west edge on M4. Input
registers lie along the south edge, output registers along the north edge,
and the reference and register bus registers along the west edge. The SRAM is
placed at the east edge in orientation R0 and its pins face the logic. The
partition routes on M1 to M5 and carries its power grid on M1 to M5.

The partition is sized for 54% utilization on the routed database, where
utilization is the area of placed cells (buffers, clock tree and taps
included) and the SRAM over the core area. The outline and its derivation
from the first synthesis and placement are given in the floorplan document,
section 1.

6.2 Top
-------

The die is a rectangle of about 1.2:1 with the long side south. The eight
placements stand in two rows of four, all in orientation R0. Column c holds
channel 2c in the lower row and channel 2c + 1 in the upper row, so that each
takes its converter pins from the south edge and its serializer pins from the
north edge. The channels between partitions are at most 12 um wide and hold
only repeaters. A band between the rows holds the APB slave at its west end,
the bridge, and the reference and register fan-out. The PLL sits at the east
end of the south edge with a 10 um keep-out, and the east region above it
holds the clock root, the test clock mux, the reset synchronizers and the NCO
bank.

The top routes signals on M2 to M7, and only on M6 and M7 over the
partitions. Its power grid carries the current on M8 and M9 and joins the
partitions' M5 straps through M6 and M7 straps, which share those layers
with the signals and keep each shape within the 640 nm maximum width of M6
and M7. Over the PLL and its keep-out there are routing blockages on M1 to
M6 and no core straps, so only M7 signals cross. ``VDD_PLL`` and ``VSS_PLL``
come from their own bumps on M9.

7 Budgets
=========

7.1 Partition ports
-------------------

Every partition port is registered inside the partition, apart from the
converter and serializer wires that the top passes through. One budget set
holds for all eight placements and is written for the farthest one. Each row
leaves at least 40 ps for the offset between the mean clock arrivals of the
two levels, because each level is timed from its own mean arrival. The 30 ps
setup uncertainty comes off each full path.

The table below gives the budgets in ps. Each total includes the 30 ps of
setup uncertainty.

==================================  =======  ===============  ===============  =====
Path                                Outside  Top              Partition        Total
==================================  =======  ===============  ===============  =====
``adc*`` input, pin to register     360      220 of wire      250 to reg       860
``adc*_dither`` output              250      280 of wire      340 clk to pin   900
``ser*`` output                     420      230 of wire      220 clk to pin   900
top register to partition register  0        540 clk to pin   330 to reg       900
partition register to top register  0        530 to reg       340 clk to pin   900
==================================  =======  ===============  ===============  =====

The partition constraints give each input the delay 941 - 30 - (its share),
so the converter inputs have 661 ps, the reference and register bus inputs
581 ps, the dither outputs 571 ps, the serializer outputs 691 ps and the
register bus outputs 571 ps, all counted from the mean clock arrival at the
partition's registers.

In the functional mode the scan ports take the register bus budgets, 581 ps
for ``scan_en`` and ``scan_in`` and 571 ps for ``scan_out``. In the shift
mode every partition port, ``scan_en`` included, has 5,500 ps from the mean
``scan_clk`` arrival, which is the west edge's 5 ns and about 500 ps of wire
across the top, so the partition keeps 4,470 ps. At the top ``scan_en`` is a
west-edge input with 5 ns outside, on ``scan_clk`` and on ``pclk``. It is
timed in the shift mode instead of being held at 1, so that the scan-enable
tree and the registers behind the clock gates are timed.

.. Generated by tests/flat_timing/budgets.awk (make flat-timing) from the
.. flat timing logs of run flat_05. Do not edit.

The table below gives the partition's budget for each port group and the
worst slack that flat timing measured through those ports at each placement
in run flat_05. Each cell gives the setup slack at SS and the hold slack at
FF in ps. The shift mode gives every port the same budget, so one row
covers it.

==========================  ======  =========  =========  =========  =========  =========  =========  =========  =========
Port group                  Budget  u_ch0      u_ch1      u_ch2      u_ch3      u_ch4      u_ch5      u_ch6      u_ch7
==========================  ======  =========  =========  =========  =========  =========  =========  =========  =========
converter inputs            250     193/45     146/50     199/43     163/41     197/43     145/40     197/48     156/45
dither outputs              340     420/84     278/142    417/86     281/120    422/83     280/123    419/80     262/137
serializer outputs          220     174/101    281/61     167/104    280/63     180/101    288/62     144/95     280/60
top register to partition   330     506/22     457/22     575/9      508/45     549/42     554/23     448/63     441/28
partition to top register   340     598/29     648/21     619/27     617/25     641/20     642/21     610/25     514/19
scan inputs                 330     377/45     350/57     340/61     304/65     340/68     248/76     231/125    302/104
scan outputs                340     412/97     470/64     414/128    376/110    314/161    353/138    299/185    257/165
every port, shift mode      4470    3245/22    3235/21    2740/9     2757/20    1951/20    1870/19    2095/25    2005/19
==========================  ======  =========  =========  =========  =========  =========  =========  =========  =========

Setup and hold are met with margin at every port group in every placement,
so one constraint set serves all eight.

7.2 Clock arrival between levels
--------------------------------

The top clock tree reaches each partition's ``clk`` pin early by the
partition's insertion delay, taken from its final timing view, so that the
mean register arrivals of the two levels agree within 10 ps at every corner.
The tree is balanced on estimated wires, and the routed top's clock pins are
trimmed on its extracted wires by threshold-voltage swaps of the branch
buffers (floorplan 2.10). The partition keeps 6 ps of hold margin of its own, because hold inside a
partition reads a few ps worse in flat timing than in the partition alone.

7.3 Power
---------

The static IR drop limit of 2% of the supply on each rail is shared as 0.5%
in the partition and 1.5% at the top, because the drops of the two levels add.
Each SRAM is taken as 1.5 mW. SLVT cells are at most 28% of the cells at each
level and in total.

8 Size
======

The plan sized the channel at about 26,000 placed cells with two spur
cancellers and accepted one to three. ``N_SPUR`` was set from the cell counts
of the full channel, synthesized by the project's flow at the slow corner,
and of its placement without fill, decap and tap cells. The table below gives
the counts for each value tried, with the runs of the runs table that made
them.

======  =================  =======================
N_SPUR  Synthesized cells  Placed cells
======  =================  =======================
1       21,235             20,895 (channel_12)
2       34,802             36,603 (channel_11)
3       48,655             not placed
======  =================  =======================

Each spur canceller adds about 13,700 synthesized cells. One canceller comes
nearest 26,000 cells, so ``N_SPUR`` is 1 and ``nco_ref`` is 96 bits wide.
