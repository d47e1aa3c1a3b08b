Testbench, coverage and mutants on the RTL
==========================================

The testbench ran on the three-lane RTL under the sign-off command. The
figures below come from the run ``mutB1`` at commit 44a8cf0, which holds
the APB bridge of commit 1316ecb::

   signoff run signoff/zapateado_dec.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/mutB1

Every run passed. The eight runs took 15.2 s of simulation
(``rtl_simulation_s``), against 13.6 s in the run ``apb_fix1`` at 1316ecb,
before the pmax run grew.

==========  =======  ===============  ==============  ==========
Run         Cycles   latency_cycles   frame_cycles    Wall time
==========  =======  ===============  ==============  ==========
workload    82,831   4                25,600          0.9 s
resets      26,059   4                                0.3 s
stalls      9,231    4                                0.1 s
impedance   118,131  4                25,700          1.6 s
midframe    214,031  4                25,600          2.8 s
pmax        664,109  4                25,600          4.9 s
errors      9,190    4                                0.2 s
sine        406,031  4                25,600          4.6 s
==========  =======  ===============  ==============  ==========

The impedance run has one frame of 25,700 cycles because a vector in it is
sent 100 cycles late on purpose.

First run and fix
-----------------

The first bench runs in Verilator failed four cases (first mismatch in the
workload run at cycle 78,167, ``m_axis_tdata`` 0x03fffd50 expected,
0x03fffd47 seen), while the same cases passed in the four-state
simulator. Verilator starts every register at 0, so the reset
synchronizer's output never fell and registers behind a closed clock gate
never saw their reset; reg_file's EOG selections and m stayed 0 instead of
their reset values. Every clock gate now opens while its domain is in
reset. After the change all eight runs pass in both simulators.

pclk stopped across rst_n
-------------------------

The resets run now stops pclk four times, each time across an ``rst_n``
pulse. A LAMBDA_M write and an ID read are held open, with their request
up and the acknowledge not yet back, while initialization ends with pclk
stopped. Both must end with ``pslverr`` by the fourth pclk rising edge
after the restart, the register must read back its reset value 0xA, and
the read must leave ``prdata`` at 0xA. A third stop has no transfer open,
and a write that starts at the first pclk edge after the restart must
complete normally (it reads back 9). In the fourth, pclk restarts before
initialization ends, and the held write ends through the ready flag.

On the fixed bridge all four held or first transfers end as stated, each
held one at pclk edge 4 after the restart. To see the new check fail, the
bridge before the fix (``git show 1316ecb^:rtl/apb_bridge.sv``) was put in
place of ``rtl/apb_bridge.sv`` in a Verilator build made by hand from the
files of ``design.json``, the kit's SRAM models and a behavioural model of
the clock-gate cell, and the resets run failed::

   cycle 19659: pclk stopped
   cycle 20958: pclk runs again
   BENCH FAIL cycle 20970 APB transfer 55 (stim line 476, cycle 19648, write 0x00c) held open while pclk stopped: pready still 0 at pclk edge 4 after the restart

The ``prdata`` check was seen to fail the same way on a bridge whose read
data register ignores ``drop``::

   BENCH FAIL cycle 22678 APB transfer 57 (stim line 483, cycle 21305, read 0x000) ended with pslverr but changed prdata from 0x0000000a to 0x5a7d0001

==============  ==============================  ==============================
Bridge          First held write (resets run)   Held read (resets run)
==============  ==============================  ==============================
before 1316ecb  pready still 0 at edge 4, fail  not reached
1316ecb         pslverr 1 at edge 4             pslverr 1 at edge 4, prdata
                                                kept at 0xA
==============  ==============================  ==============================

Coverage and mutants
--------------------

The figures before come from ``mut1`` (coverage) and ``mut2`` (mutants),
which ran on the bridge before 1316ecb. The draw of ``mutB1`` differs from
theirs in the APB bridge, whose new expressions moved it.

=====================  ===============  ===============  ==========
Item                   Before           mutB1            Bar
=====================  ===============  ===============  ==========
lines                  99.6 %           99.8 %           90 %
branches               98.7 %           98.9 %           90 %
mutants, all           27 of 30         28 of 30         26 of 30
mutants, control       18 of 20         20 of 20         14 of 20
=====================  ===============  ===============  ==========

The uncovered points of ``mutB1`` are the FIR output's negative saturation
(hb_fir_engine, lines 790 and 791), the saturation of a 16-bit counter
(reg_file, line 283), a default case of reg_file (line 327), the test-mode
branch of reset_sync (the bench never sets ``test_mode``), a SEL2 equal to
another selection (rls_canceller, line 375), and one idle branch of the
canceller's sequencer (line 606). Of the mutants, one was set aside by the
sign-off command's rule (the reset term of a clock gate) and two survived:

- ``rtl/sram_1p_1024x64.sv:19``, ``~write`` with ``write`` stuck at 0 in
  u_p_mem1, so ``A_REN`` is held at 1.
- ``rtl/hb_fir_engine.sv:791``, the negative limit 0x800000 given as
  0x800001.

The survivors of ``mut1`` were answered as follows.

===============================  ==========================================
Survivor of mut1                 Answer
===============================  ==========================================
u_apb.armed, line 163            Caught in mutB1 by the resets run
A_REN held at 1 in u_p_mem1      No port sequence in functional mode tells
                                 it apart (below)
FIR negative limit 0x800001      No modulator stream reaches the limit
                                 (below)
entry 4 lane term                Caught by the pmax run in mut2 and mutB1
entry 14 lane write enable       Caught in mutB1 by the pmax run
P-reset event and s0_update      Caught by the midframe run in a build made
                                 by hand; not drawn in mutB1
===============================  ==========================================

u_apb.armed
~~~~~~~~~~~

The earlier record took this mutant for armed's reset value. Its text in
``mutB1`` (line 170, ``the value after 'armed <= 1'b0;' inverted in 'armed
<= 1'b1;'``) and the mutated netlist show that it inverts the value that
armed takes while ``req_seen`` is high, that is, the clear-or-hold branch.
With it, armed is set again during initialization while a held request is
still up, and the request is carried out once the clk domain is ready. In
a normal transfer it only repeats the register access while ``req_seen``
stays high, which the earlier runs did not tell apart. The resets run
catches it at the first held write::

   BENCH FAIL cycle 20970 APB transfer 55 (stim line 476, cycle 19648, write 0x00c) pslverr expected 1 actual 0

A mutant of the reset value itself would be equivalent. armed, ``ack``,
``drop``, both flip-flops of ``u_sync_req`` and ``init_done`` (the bridge's
``clk_ready``) share the synchronized clk reset. While it is asserted,
``strobe`` and ``stale`` are 0 because ``req_seen`` and ``clk_ready`` are
held at 0. At the first clk edge after its release, ``req_seen`` is still
0, because the second flip-flop of ``u_sync_req`` only takes the first one's
value at that edge, so armed is loaded with 1 whatever its reset value.
From then on both designs hold the same state, and ``clk_ready`` stays 0 for
another 1,025 edges, so no ``strobe`` or ``stale`` falls in between. This
holds with ``test_mode`` set as well, where the pin drives the same reset.

A_REN held at 1 in u_p_mem1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``A_REN`` at 1 during a write, the kit's model writes the new word
through to ``A_DOUT``; otherwise ``A_DOUT`` keeps the last read word. The
canceller loads its P capture register only in the cycle after a read edge
(``s0_p_read_pending``), and the port does one access per edge, so every
capture sees the word of the read one edge earlier in both designs. The
*zapateado_dec specification* states this order under Memories. A
difference needs ``scan_en`` at 1, which opens every
clock gate, so that the capture register loads the held ``A_DOUT`` in a
cycle after a write. The specification defines ``scan_en`` = 1 only for the
shift mode, in which the flip-flops carry scan data, so the bench does not
drive it.

FIR negative limit
~~~~~~~~~~~~~~~~~~

``d`` is loaded only when a complete FIR sum is done (``fir_done``), and no
modulator stream makes a complete sum reach either 24-bit limit. Because
HB1 is exact and HB2 does not saturate (shown below), ``d`` is, up to
rounding, one linear filter of the modulator values v = ±1 (0 before the
first vector). Its 2,318 coefficients are the convolution of the CIC
(a 16-sample boxcar, three times), 4·h1 at a spacing of 16 bits, h2 / 2^16
at 32 and h3 / 2^14 at 64, from ``model/filters.py``. They were computed
with NumPy in a short script that is not kept:

===============================================  ==============
Figure                                           Value
===============================================  ==============
DC gain (d for v = +1 throughout)                4,217,600
sum of the positive coefficients                 5,415,046.9
sum of the negative coefficients                 -1,197,446.9
sum of magnitudes, the largest abs(d)            6,612,493.8
same for y2, the largest abs(y2)                 708,245.8
largest abs(y1), exact                           583,808
step from v = +1 to v = -1, lowest d             -4,889,297.7
negative limit of d                              -8,388,608
===============================================  ==============

The largest abs(y2) lies below the 21-bit limit of 1,048,575, so HB2
never saturates. The rounding of y2 adds at most 0.5 × 206,116 / 2^14 =
6.3 to ``d`` and its own rounding 0.5, so abs(d) stays below 6,612,501,
which is 78.8 % of the limit (2.1 dB below it). Driving channel 0 of the
model's decimator with the worst pattern (each bit of the opposite sign to
its coefficient) gave d = -6,612,490. A bound taken stage by stage (sum of
abs(h3) = 206,116 times the largest abs(y2), over 2^14) gives 8.91 × 10^6
and would not decide it, which is why the whole chain was taken.

``mutB1`` counted the positive branch of line 790 as reached, which
``mut1`` did not. The saturation is combinational and also runs on partial
sums. A trace of every run from a random start state found the 24-bit
limit exceeded only before reset and in the cycles after the one-cycle
pulse of the pmax run, both with ``fir_done`` at 0. With ``scan_en`` at 1
the output register could load a partial sum, as for A_REN above.

P entry 14 and the P-reset event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane term of entry 14 only reloads the value that lane 2 still holds,
except after a reset in the middle of an update. The clock gates open
during reset and shift the lane's pipeline, so a one-cycle ``rst_n`` pulse
that falls while the lane's first stage holds entry 14's update leaves that
result at the lane's output until its next product. The pmax run now gives
such a pulse in channel 100's update (pass cycle 205, read from a trace of
the rtl), then runs ten more frames with the canceller on from frame 9 and
channel 3's impedance stepping. ``mutB1`` catches the mutant (number
93). Only after about seven frames are the regressors large enough for
the changed first update to show, because the reset also empties the
decimator's delay lines::

   BENCH FAIL cycle 663045 m_axis_tdata expected 0x3e73ed5 actual 0x3e74096 (case)

The P-reset event shows for a bypassed channel whose slot has ``p_reset``
set. The top-level bench reaches this through a diagonal of P at or below
zero. In the model the midframe run has 18 step-8 resets and the
impedance run 3, all from a stored diagonal at or below zero and none from
``q < 0``. The midframe run now disables the canceller for its last frame
while channels 12 and 28 hold such a P, and reads P_RESETS before and after
it (18 both times). The mutant was not drawn in ``mutB1``. With the
expression edited by hand (``s0_update`` replaced by 1) in a Verilator build
made by hand, the midframe run failed::

   BENCH FAIL cycle 213097 APB transfer 34 (stim line 4408, cycle 213075, read 0x01c) prdata expected 0x00000012 actual 0x00000014 (mask 0xffffffff)

The other path, a ``q < 0`` reset followed by a bypassed channel while
``s6_q_negative`` is still set, is not reached by any run, because no case
gives ``q < 0``.

After the δ change of R23
-------------------------

The run ``hB_design`` drew the mutants again on the RTL with δ = 2^27, with
the bench described in *Bench runs after the δ change of R23*. There the
pmax run is renamed steps, and the levels and fullscale runs are new::

   signoff run signoff/zapateado_dec.toml --only design,bench,coverage,mutants --out build/signoff/hB_design

It caught 28 of 30 mutants in all and 20 of 20 in control logic. The two
survivors are those of ``mutB1``, ``A_REN`` held at 1 in ``u_p_mem1`` and the
FIR's negative limit, which the sections above answer.

==================================  ============================  ==========
Mutant (number in hB_design)        Caught before                 hB_design
==================================  ============================  ==========
entry 4 lane term (90)              pmax, mutB1                   steps
entry 14 lane write enable (93)     pmax, mutB1                   steps
P-reset event, ``s0_update`` (102)  midframe, build made by hand  fullscale
``diagonal_bad[5]`` at 0 (18)       impedance, mutB1              fullscale
==================================  ============================  ==========

With δ = 2048 the midframe and impedance runs have no P reset. The
fullscale run takes over the P-reset event and the diagonal check with
full-scale impedance words that make P indefinite. ``diagonal_bad[5]``
survived a first draw of ``hB_design``, in which no channel of the
fullscale run had P55 alone at or below zero. A channel with such a
sequence was added, and the second draw caught the mutant. The fullscale
run also reaches the path that was left open above, a bypassed channel
right after a q < 0 reset (channels 0 to 2 after channel 127).

What was not checked
--------------------

- The entry 14 test depends on the canceller's schedule at three lanes. If
  the schedule moves, the pulse misses the update and the run still
  passes, so the constant in ``model/make_cases.py`` must be read again
  from a trace. The probe of internal events (``make probe-events``) now
  fails in that case.
- The new bench checks were seen to fail on the bridge before 1316ecb and on
  an edited bridge in builds made by hand. No fault file was added for
  them, because that needs an entry in the sign-off configuration.
- The A_REN and FIR arguments hold with ``scan_en`` at 0. Scan mode was not
  simulated.
