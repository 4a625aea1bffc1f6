.. -----------------------------------------------------------------------------
.. interface.rst  Ports, registers and transfer rules
.. -----------------------------------------------------------------------------

===============================
Avezzano-DSC Interface
===============================

1 Top ports
===========

The top ``avezzano_dsc`` has the ports below. Channel c (0 to 7) takes its
converter ports from the south edge and its serializer ports from the north
edge, in channel order from west to east.

=======================  =====  ======  ============================================
Port                     Dir    Edge    Function
=======================  =====  ======  ============================================
adc{c}_sample[55:0]      in     south   four 14-bit samples, sample 0 in [13:0]
adc{c}_valid             in     south   the four samples are valid
adc{c}_dither[15:0]      out    south   four 4-bit dither codes, code 0 in [3:0]
adc_frame                out    south   first cycle of a frame (section 3.3)
clk_south                out    south   forwarded core clock for the converters
ser{c}_data[63:0]        out    north   four 16-bit samples, sample 0 in [15:0]
ser{c}_valid             out    north   the four samples are valid
clk_north                out    north   forwarded core clock for the serializer
pclk                     in     west    APB clock, 100 MHz
presetn                  in     west    APB reset, active low
paddr[11:0]              in     west    byte address
psel, penable, pwrite    in     west    APB control
pwdata[31:0]             in     west    write data
prdata[31:0]             out    west    read data
pready, pslverr          out    west    APB response
rst_n                    in     west    chip reset, active low
scan_clk                 in     west    scan shift clock, 100 MHz
scan_en                  in     west    scan shift enable
test_mode                in     west    selects scan_clk as the core clock
scan_in[35:0]            in     west    scan chain inputs
scan_out[35:0]           out    west    scan chain outputs
ref_clk                  in     east    PLL reference, 62.5 MHz
=======================  =====  ======  ============================================

The converter and serializer ports are timed to the core clock: inputs are
sampled at its rising edge and outputs change after it. In the functional mode
``test_mode`` and ``scan_en`` are low.

2 Channel partition ports
=========================

The partition ``dsc_channel`` has the ports below. The converter and
serializer ports pass through the top with no register.

=======================  =====  ======  ============================================
Port                     Dir    Edge    Function
=======================  =====  ======  ============================================
adc_sample[55:0]         in     south   converter samples
adc_valid                in     south   converter valid
adc_dither[15:0]         out    south   dither codes
ser_data[63:0]           out    north   corrected samples
ser_valid                out    north   valid
clk                      in     west    core clock
rst_n                    in     west    synchronous reset, active low
nco_ref[96*N_SPUR-1:0]   in     west    spur references
reg_req                  in     west    register request, one cycle
reg_write                in     west    write when high
reg_addr[5:0]            in     west    word address
reg_wdata[31:0]          in     west    write data
reg_ack                  out    west    answer, one cycle, two cycles after reg_req
reg_rdata[31:0]          out    west    read data, zero when reg_ack is low
scan_en                  in     west    scan shift enable
scan_in[3:0]             in     west    scan chain inputs
scan_out[3:0]            out    west    scan chain outputs
=======================  =====  ======  ============================================

3 Address map
=============

APB addresses are byte addresses, and every register is 32 bits wide at a
word address. ``paddr[1:0]`` are ignored.

==============  ================  ==========  ===================================
Address         Register          Domain      Access
==============  ================  ==========  ===================================
0x000           ID                pclk        read 0x44534301
0x004           STATUS            pclk        read, write 1 to clear
0x008           DIV               pclk        read, write
0x100 + 4k      FREQ[k]           clk_core    read, write, k < N_SPUR
0x800 + 0x100c  channel c, word   clk_core    see section 4
  + 4a          a (0 to 63)
==============  ================  ==========  ===================================

Any other address, and ``0x100 + 4k`` for k of ``N_SPUR`` or more, answers at
once with ``pslverr`` and has no effect.

The top registers hold the fields below. Fields not listed read as zero.

==========  =======  ===================  =====  ===================================
Register    Bits     Field                Reset  Function
==========  =======  ===================  =====  ===================================
STATUS      0        LOCK                 0      PLL lock, synchronized to pclk
STATUS      1        CORE_RESET_SEEN      1      sticky, the core has been in reset
STATUS      2        CORE_IN_RESET        1      the core is in reset now
DIV         15:0     DIV                  17     PLL feedback divider
FREQ[k]     10:0     FREQ                 0      spur frequency in fs/1088
==========  =======  ===================  =====  ===================================

``CORE_RESET_SEEN`` is set while the core is in reset and cleared by writing 1
to it. ``STATUS`` and ``ID`` ignore other writes. A ``FREQ`` value of 1088 or
more is reduced by 1088 when it is written, and the register reads the reduced
value. ``DIV`` must be at least 2: 0 stops the core clock, and 1 makes it
slower than ``pclk``.

4 Channel registers
===================

The channel registers sit at word addresses ``a`` on the register bus. Words
not listed read as zero and ignore writes. Bits outside the listed fields read
as zero.

====  ==========  =======  ==============  ==========  ===================================
a     Register    Bits     Field           Reset       Function
====  ==========  =======  ==============  ==========  ===================================
0     CONTROL     0        DITHER_ON       0           send LFSR codes, else code 8
0     CONTROL     1        ADAPT_GAIN      0           adapt the dither gain
0     CONTROL     2        ADAPT_SPUR      0           adapt the spur coefficients
1     STEP        4:0      GAIN_SHIFT      31          SG, gain step is 2^-SG
1     STEP        12:8     SPUR_SHIFT      31          SS, spur step is 2^-SS
2     DELAY       5:0      DELAY           0           D, converter latency in samples
3     SEED        22:0     SEED            0x2AAAAA    LFSR seed, loaded at frame start
4     COMMAND     2:0      OP              0           1 LOAD, 2 SAVE, 3 CLEAR,
                                                       4 WORD READ, 5 WORD WRITE
4     COMMAND     14:8     PLAN            0           SRAM word n
5     STATUS      0        BUSY            0           a command is pending or running
5     STATUS      1        OVERRUN         0           sticky, a command was dropped
5     STATUS      2        OUT_SAT         0           sticky, an output saturated
5     STATUS      3        COEF_SAT        0           sticky, an accumulator saturated
6     WDATA_LO    31:0     WDATA           0           word write data [31:0]
7     WDATA_HI    31:0     WDATA           0           word write data [63:32]
8     RDATA_LO    31:0     RDATA           0           word read data [31:0]
9     RDATA_HI    31:0     RDATA           0           word read data [63:32]
16    GAIN        23:0     G               0           gain accumulator, sign-extended
17    SPUR_I0     23:0     A0              0           spur 0 I accumulator
18    SPUR_Q0     23:0     B0              0           spur 0 Q accumulator
====  ==========  =======  ==============  ==========  ===================================

Spur k has ``SPUR_Ik`` at word 17 + 2k and ``SPUR_Qk`` at word 18 + 2k, for
k below ``N_SPUR``. With ``N_SPUR`` = 1 only spur 0 exists. ``GAIN``,
``SPUR_I0``, ``SPUR_Q0`` (and the ``SPUR_Ik`` and ``SPUR_Qk`` of every other
spur), ``RDATA_LO`` and ``RDATA_HI`` are read-only and ignore writes.

``CONTROL``, ``STEP``, ``DELAY`` and ``SEED`` take effect at the next frame
start and read back as written. ``COMMAND`` reads as zero. ``OVERRUN``,
``OUT_SAT`` and ``COEF_SAT`` are cleared by writing 1 to them. ``OUT_SAT`` is
set in every cycle in which a corrected sample is clamped, valid or not, and
``COEF_SAT`` in every cycle in which an accumulator update is clamped. Ops 0,
6 and 7 do nothing and set no bit. The accumulators read as they are in the
cycle of the read, so a read is repeatable only while the loops are frozen.

5 Where requests meet
=====================

The cases below are the places where two requests can meet on one address or
resource. Each gives the outcome.

==================================  ================================================
Case                                Outcome
==================================  ================================================
Command while BUSY                  Dropped, OVERRUN set, the running command
                                    completes.
WORD WRITE against a later SAVE     Cannot meet: the SAVE is dropped while the
to the same word                    write is running, and runs after it
                                    otherwise.
LOAD and an update in one cycle     The LOAD wins.
CLEAR and an update in one cycle    The CLEAR wins.
LOAD or CLEAR and a clamped update  The LOAD or CLEAR wins, and ``COEF_SAT`` is
in one cycle                        set.
Write of 1 to ``OUT_SAT`` or        The clamp wins and the bit stays set. The
``COEF_SAT`` in a cycle that        write clears it only in a cycle with no clamp.
clamps
Write of 1 to ``OVERRUN`` and a     Cannot meet. Both are writes on the channel
dropped command                     register bus, which carries one request at a
                                    time, so they act in different cycles. The
                                    later one decides.
Two writes to a configuration       The last one written before the frame start
register in one frame               takes effect.
FREQ written twice in one frame     The last one takes effect at the frame start.
APB access while the core is        ``pslverr`` at once, no effect.
in reset
Transfer in flight at a core reset  Ends with ``pslverr``, never executed later.
APB access in the first cycle       Held with ``pready`` low until the APB slave
after ``presetn`` rises             leaves reset, then runs normally (section 6.3).
                                    The bridge halves leave reset together with no
                                    toggle edge.
DIV access while ``rst_n`` is low   ``pslverr``, ``DIV`` keeps 17.
or its release is not yet seen
on ``pclk``
``presetn`` alone                   ``DIV`` and the core are undisturbed.
Write of 1 to ``CORE_RESET_SEEN``   The reset wins and the bit stays set, also in
while ``CORE_IN_RESET`` is 1        a read right after the write. A clear sticks
                                    once ``CORE_IN_RESET`` is 0.
==================================  ================================================

6 Transfer timing and resets
============================

6.1 Transfer latency
--------------------

Latency is counted in wait states, the rising edges of ``pclk`` in the access
phase at which ``pready`` is sampled low. The setup phase of a transfer is the
edge S at which ``psel`` is first sampled high. The counts below hold in the
functional mode with ``pclk`` at 100 MHz and ``DIV`` at 16 or 17.

A transfer to ``ID``, ``STATUS``, ``DIV`` or an unmapped address is answered
with no wait state. A transfer to a core-domain register (``FREQ`` or a
channel register) starts on the bridge at S when the bridge is idle and ready,
which is always the case outside the first cycles after a reset. The core half
sees the request toggle at the first ``clk_core`` edge after S, runs the
register bus transfer and inverts its response toggle at most 9 ``clk_core``
cycles after S (8.5 ns at ``DIV`` = 17). That is inside the pclk cycle that
begins at S, so the APB half sees the response at S + 2 and raises ``pready``
at S + 3, where it is sampled low for the third time.

Counting the first ``clk_core`` edge after B, the ``pclk`` edge at which the
bridge starts the transfer (S here, and as section 6.3 gives after a reset),
as edge 0, a ``FREQ`` write acts at edge 4, a channel register write at edge
5, and a channel register read returns the register as it is in the cycle
that edge 4 begins. A synchronizer that resolves late moves them one edge
later.

The table below gives the latency of every transfer that is taken.

========================================  ============  ===================================
Transfer                                  Wait states   Condition
========================================  ============  ===================================
``ID``, ``STATUS``, ``DIV``, unmapped     0             outside the first cycles after
                                                        ``presetn`` (section 6.3)
Core-domain register                      3             bridge idle and ready
Core-domain register                      4 to 7        first transfers after a reset,
                                                        as section 6.3 gives
========================================  ============  ===================================

A core-domain transfer therefore takes 3 to 7 wait states at ``DIV`` = 17. At
``DIV`` = 16 a request synchronizer that resolves one ``clk_core`` edge late
can move the response toggle past S + 1, which adds one wait state. RTL
simulation has no metastability and always gives the counts of the table.
The counts do not depend on the power-up state of the registers without a
reset. Each of them in the bridge is loaded before it is read, or follows a
register that the resets hold and is ignored until they end. With
``test_mode`` high the core half runs on ``scan_clk``, and these counts do not
apply.

6.2 Outputs during reset
------------------------

Every control output is known while a reset is asserted, from the edge given
below, and holds its reset value until the reset ends. Before that edge an
output may still show its state from before the reset, which at power-up is
unknown.

====================  ======  =========================================================
Output                Reset   Known from
====================  ======  =========================================================
``ser{c}_valid``      0       the 4th rising edge of ``clk_core`` after ``rst_n`` falls,
                              or after the PLL's ``lock`` falls
``adc_frame``         0       the same edge
``pready``            0       the 1st rising edge of ``pclk`` after ``presetn`` falls
``pslverr``           0       the same edge
``clk_south``,        none    always known, low until the PLL output starts
``clk_north``
====================  ======  =========================================================

The data outputs (``ser{c}_data``, ``adc{c}_dither``, ``prdata`` and
``scan_out``) are not specified during reset.

6.3 First transfer after a reset
--------------------------------

Each reset is released through a two-stage synchronizer, so its end is
counted in rising edges of ``pclk``. Edge 1 is the first rising edge that
comes at least one flip-flop recovery or setup time after the end of the
reset. When the end falls inside that window the count starts one edge later.
The ends are counted as follows:

- P1, P2 and so on from the rise of ``presetn``.
- D1, D2 and so on from the rise of ``rst_n``.
- Q1, Q2 and so on from the end of the core reset, which is the rising edge of
  ``clk_core`` two cycles before the cycle in which ``adc_frame`` first rises
  (channel cycle 0).

The rules below give the first edge at which each kind of transfer is taken.

=========================  ================================================================
Transfer                   Rule
=========================  ================================================================
Any                        The APB slave samples ``psel`` first at P3. A transfer whose
                           setup phase comes earlier is held with ``pready`` low and is
                           taken at P3.
``DIV``                    Answered with ``pslverr`` and no wait state when taken at D2
                           or earlier, and normally from D3 on.
Core-domain register       Answered with ``pslverr`` and no wait state when taken at Q2
                           or earlier. From Q3 on it is taken, and the bridge starts it
                           no earlier than P5 or Q5, whichever is later.
=========================  ================================================================

A core-domain transfer with setup phase S that is taken at edge A starts on
the bridge at B, the latest of A, P5 and Q5, and has B + 3 - S wait states.
If ``presetn`` falls less than two ``clk_core`` cycles before P1, P3 takes
the place of P5 in this rule, and from two to three cycles before P1 either
can. A local register taken at A has A - S wait states. The table below
gives the cases that the testbench runs, and it checks each of them.

=============================================  ===========  =============================
Transfer and setup phase                       ``pslverr``  Wait states
=============================================  ===========  =============================
Local register, setup at P1                    no           2
Core-domain register, setup at P1              no           7
``DIV``, setup at D1 or D2                     yes          0
``DIV``, setup at D3                           no           0
Core-domain register, setup at Q2              yes          0
Core-domain register, setup at Q3              no           5
Core-domain register, setup at Q4              no           4
Core-domain register, setup at Q5 or later     no           3
=============================================  ===========  =============================
