zapateado_dec interface
=======================

This document gives every port and register of zapateado_dec and the
outcome wherever two requests meet on one address or resource. Timing
constants (pass cycles, slot cycles, T_INIT) are those of the
specification's schedule table.

Ports
-----

==================  =====  ======  ==========================================
Port                Dir    Width   Function
==================  =====  ======  ==========================================
clk                 in     1       main clock, 102.4 MHz
rst_n               in     1       clk-domain reset, active low, asynchronous
pclk                in     1       APB clock, 25 MHz, asynchronous to clk
presetn             in     1       pclk-domain reset, active low, asynchronous
test_mode           in     1       1 in scan modes: bypasses reset synchronizers
scan_en             in     1       scan shift enable
scan_in             in     8       scan chain inputs
scan_out            out    8       scan chain outputs (0 until scan is stitched)
fe_bits             in     32      modulator bits of one beat
fe_bits_valid       in     1       beat valid
fe_bits_beat        in     2       beat index 0..3
fe_imp_data         in     16      impedance word, two's complement
fe_imp_chan         in     7       channel of the impedance word
fe_imp_valid        in     1       impedance word valid
fe_imp_ready        out    1       impedance FIFO ready (registered)
m_axis_tdata        out    32      {chip id, channel[6:0], e[23:0]}
m_axis_tvalid       out    1       sample valid
m_axis_tlast        out    1       marks channel 127
m_axis_tready       in     1       host ready
paddr               in     12      APB byte address; bits 1:0 are ignored
psel                in     1       APB select
penable             in     1       APB enable
pwrite              in     1       APB write
pwdata              in     32      APB write data
prdata              out    32      APB read data
pready              out    1       APB ready
pslverr             out    1       APB error
==================  =====  ======  ==========================================

Every output comes from a register next to its pin, and the beat inputs
are registered there too. ``m_axis_tready`` drives the output register's
load directly, and ``fe_imp_valid`` with its data goes straight into the
impedance FIFO.

Front-end beats
~~~~~~~~~~~~~~~

The front end sends four beats per vector, nominally one vector every 200
clk cycles. Beats may come on any cycles, with gaps. The beat protocol,
the pass start rule and the early-vector rule are given in the
specification under *Frame passes*.

Sample port
~~~~~~~~~~~

AXI4-Stream master without backpressure on the data path: the block
produces one sample per pass. A word is transferred at every edge where
``m_axis_tvalid`` and ``m_axis_tready`` are both 1, and the next queued
word, if any, is presented from the same edge on. ``m_axis_tdata`` and
``m_axis_tlast`` never change while ``m_axis_tvalid`` is 1 and
``m_axis_tready`` is 0.

APB
~~~

APB slave (AMBA 3 APB, 32-bit data). A transfer has a setup cycle
(``psel`` = 1, ``penable`` = 0) and one or more access cycles (``psel`` =
``penable`` = 1); ``pready`` is 1 in the last access cycle and ``pslverr``
is valid there. A transfer to a mapped register while the clk domain is
ready completes in 4 to 12 pclk cycles, the exact count depending on the
phase of the two clocks. A transfer ends at once with ``pslverr`` = 1 and
no effect when the address is not mapped or the clk domain is not ready.
For a short time after ``presetn`` ends (three pclk cycles, while the
synchronizers settle) a transfer waits with ``pready`` = 0 before it is
judged.

Registers
---------

Offsets are byte addresses on ``paddr``. Fields not listed read 0 and
ignore writes.

========  =============  ====  =======================================================
Offset    Name           Type  Fields (reset value)
========  =============  ====  =======================================================
0x000     ID             RO    31:0 0x5A7D_0001
0x004     CTRL           RW    0 ENABLE (0); 1 RESTART, write 1 to request, reads 1
                               until applied, not cleared by a write of 0 (0);
                               2 CHIP_ID (0); 3 DIFF, regress half the difference
                               of the SEL1 and SEL0 channels (0)
0x008     EOG_SEL        RW    6:0 SEL0 (0); 14:8 SEL1 (1); 22:16 SEL2 (2)
0x00C     LAMBDA_M       RW    3:0 M, legal 6..15 (10)
0x010     STATUS         W1C   0 BEAT_ERR; 1 EARLY_VEC; 2 VEC_DROP; 3 SAMPLE_DROP;
                               4 SAMPLE_HELD; 5 P_RESET; 6 CFG_ERR; 7 SEL_DUP;
                               16 SEL_PENDING (RO) (all 0)
0x014     BEAT_ERRORS    RC    15:0 count of beat errors, saturating (0)
0x018     SAMPLE_DROPS   RC    15:0 count of dropped samples, saturating (0)
0x01C     P_RESETS       RC    15:0 count of P reset events, saturating (0)
0x020     PASS           RO    10:0 number f of the newest pass (0)
========  =============  ====  =======================================================

RW registers read back the staged value, not the frame setting in force.
RC counters are cleared by any write. SEL_PENDING is 1 while the staged,
following and active EOG selections are not all equal.

An APB access reads or writes at one clk edge inside its transfer, and a
write sets CFG_ERR or SEL_DUP at that edge. BEAT_ERR, EARLY_VEC, VEC_DROP
and BEAT_ERRORS change at edge E + 2 for the beat sampled at edge E,
SAMPLE_DROP and SAMPLE_DROPS at S + 132 and SAMPLE_HELD at S + 133 of the
sample's pass, and P_RESET and P_RESETS at S + 318, the start of slot cycle
190 of the channel's slot.

Where requests meet
-------------------

================================================  =============================================
Case                                              Outcome
================================================  =============================================
Impedance word accepted while the canceller       The word waits in the FIFO; it is written in
holds the WZ port                                 the next free cycle, in order.
Impedance word for channel c accepted near        Accepted at or before edge S + 120 of the pass
channel c's impedance read                        in which channel c - 1 has its output: counts
                                                  for c's next prediction. Later: counts a frame
                                                  later. ``fe_imp_ready`` is low in pass cycles
                                                  120..133 to make this exact.
u_imp write and canceller tap write on the same   Cannot meet: the port is the canceller's in
word                                              slot cycle 7. Each writes its own bits under
                                                  the bit mask.
Two impedance words for one channel in a frame    The later one replaces the earlier.
FIFO full                                         ``fe_imp_ready`` is low while one entry or
                                                  none is free; no word is ever lost.
APB write of a staged register and the frame      A write the clk side completes before the
boundary                                          boundary edge counts at that boundary; at the
                                                  boundary edge or later, at the next one.
APB write to STATUS and a status event in the     The event wins: the bit stays 1.
same cycle
APB write to a counter and a counted event in     The counter reads 1 afterwards.
the same cycle
Two APB writes to one staged register within a    The later value is applied; only one
frame                                             restart happens.
EOG_SEL written while a selection is pending      A selection already followed for a frame
                                                  still switches at the next boundary, and the
                                                  new value is followed from there and switches
                                                  a frame later. A value written and written
                                                  back within one frame is never followed.
Restart or other setting staged while a           Held until the switch boundary and applied
selection is pending                              with it.
Vector completed while another waits              The new vector is dropped (STATUS.VEC_DROP).
Beat out of order                                 Beat error; partial vector discarded.
Output queue full                                 The newest sample is dropped and counted; the
                                                  queued words keep their order.
``rst_n`` alone in mid-traffic                    The clk domain restarts from nothing: queue
                                                  emptied, ``m_axis_tvalid`` and
                                                  ``fe_imp_ready`` low, memories initialized
                                                  again, f restarts at 0, settings and counters
                                                  to reset values. Beats and impedance words are
                                                  ignored until T_INIT. The pclk side sees the
                                                  ready flag fall, withdraws an open request and
                                                  ends accesses with PSLVERR until
                                                  initialization has ended and the flag has
                                                  crossed. A read that the clk side answered
                                                  before ``rst_n`` fell ends with the value read
                                                  or with PSLVERR.
``presetn`` alone in mid-traffic                  The pclk side returns to idle with ``pready``
                                                  and ``pslverr`` low. A write whose request the
                                                  clk side has seen completes in full with the
                                                  held values; otherwise it is left out. Never a
                                                  partial or mixed write. The clk domain runs
                                                  on unaffected.
pclk stopped across an ``rst_n`` pulse with a     When pclk runs again, a transfer whose request
transfer open (the pclk side never sees the       was up ends with PSLVERR and no effect, or
ready flag fall)                                  normally if the clk side answered it before
                                                  the pulse, and a write is then lost with the
                                                  reset. The master samples ``pready`` = 1 at
                                                  the fourth pclk rising edge after the restart,
                                                  or at the fifth if pclk restarts within one
                                                  clk cycle after edge T_INIT. A transfer whose
                                                  request was not yet up is judged at the
                                                  restart as a new one.
APB access in the first pclk cycle after pclk     Judged as any other: completes normally once
restarts, no transfer open                        the clk domain is ready, else PSLVERR and no
                                                  effect. After an ``rst_n`` pulse that pclk
                                                  missed, the ready flag seen in the first two
                                                  pclk cycles can be stale, so an access near
                                                  edge T_INIT ends either normally or with
                                                  PSLVERR and no effect.
APB access in the first pclk cycle after          Waits three pclk cycles for the synchronizers,
``presetn`` ends                                  then completes normally.
APB access in the first pclk cycle after          Ends with PSLVERR, no effect (clk domain still
``rst_n`` ends                                    initializing).
Beat in the first cycle after ``rst_n`` ends      Ignored (initializing). The first beat sampled
                                                  is at edge T_INIT or later.
Impedance word in the first cycle after           Not accepted: ``fe_imp_ready`` is low until
``rst_n`` ends                                    edge T_INIT.
================================================  =============================================
