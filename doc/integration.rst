zapateado_dec integration notes
===============================

These notes are for the engineer who places zapateado_dec in the EEG
amplifier chip. The block is a hard macro with its supply pins on
TopMetal1 and every signal pin on Metal2 to Metal5 along its west, east
and south edges. TopMetal2 above the block is yours.

Start-up
--------

1. Hold ``rst_n`` and ``presetn`` low while both clocks start.
2. Release both resets. Each is synchronized inside the block, so the
   release may come at any time.
3. The block initializes its eight memories for 1,024 clk cycles. During
   that time beats and impedance words are ignored and APB transfers end
   with PSLVERR. Poll ID until it reads 0x5A7D_0001 without an error.
4. Write EOG_SEL, LAMBDA_M and CHIP_ID, then CTRL.ENABLE = 1. The
   settings take effect at the next frame boundary, and the canceller
   starts from a restart of every channel.
5. Start the front end. The first sample leaves the sample port about 132
   cycles after the first complete vector.

Front end
---------

Send one vector of four beats every 200 clk cycles, beat 0 first. The
block registers ``fe_bits``, ``fe_bits_valid`` and ``fe_bits_beat`` next
to the west pins, so a 3.9 ns input delay from clk is allowed. A vector
that arrives early is delayed to keep 200 cycles between passes, and a
second early vector is dropped; both are flagged in STATUS. Impedance words
may be sent at any time ``fe_imp_ready`` is high. A word that must count
for channel ``c`` in the coming frame has to be accepted before pass cycle
120 of the pass in which channel ``c - 1`` is output.

Host link
---------

Samples leave in channel order, one every 200 cycles, 25,600 cycles a
frame. ``m_axis_tlast`` marks channel 127. Each sample appears exactly
132 cycles after the pass start of its vector, that is L = 4 cycles after
the last FIR stage, as long as the host keeps ``m_axis_tready`` high.
Host software aligns event markers to this figure. If the host stalls, up
to four samples wait in the queue and the output register holds a fifth;
after that the newest sample is dropped and counted in SAMPLE_DROPS.

Timing budgets
--------------

===================  ============  ================================
Interface            Clock         Budget inside the block
===================  ============  ================================
fe_* inputs          clk           9.765625 - 3.9 ns
fe_imp_ready         clk           9.765625 - 3.9 ns
m_axis_* outputs     clk           9.765625 - 4.9 ns
m_axis_tready        clk           9.765625 - 4.9 ns
APB                  pclk          40 - 18 ns
test ports           clk or pclk   80% of the period
===================  ============  ================================

Budgets count from the mean clock arrival at the block's registers. Every
port is driven by the equivalent of sg13g2_buf_4 and sees 10 fF.

Power
-----

The grid is fed on the TopMetal1 straps, which are the block's VDD and
VSS pins. Connect each strap. The static IR drop inside the block is held
to the specification's 3% per rail. The share between this level and the
chip's grid is the chip's to budget.

Test
----

``test_mode`` = 1 bypasses both reset synchronizers. For scan shift, set
``test_mode`` and ``scan_en`` to 1 and run ``clk`` and ``pclk`` at 20 MHz
at most. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``; the
pclk flip-flops form one segment behind a lockup latch. Memory enables
are held low during shift, so the memories keep their contents.

Hand-off views
--------------

``make views`` builds the GDS, the LEF, Liberty models at the slow and fast
corners, the netlist, the SPEF and the SDC of the routed block under
``build/views``. The SRAM timing in the Liberty models comes from the
kit's SRAM views.
