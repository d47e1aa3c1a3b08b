Bench runs after the δ change of R23
====================================

A restarted channel starts its update from P = δI. With δ = 7 x 2^27
(14336.0, release 1.0) the first update of a channel with a steady
impedance level above about 14,709 in magnitude and small EOG regressors
could store a negative P33. The next update then reset P, and the channel
looped between δI and a reset (review row R23 of the *zapateado_dec design
review*, cause in the run record *P resets in the midframe run*). The model
and the RTL now use δ = 2^27 (2048.0). This record covers the testbench
side of the change: the cases generated again, a run for R23 itself, the P
resets that the ports can still reach, the release 1.0 behaviour planted as
a fault, a probe of the internal events that the runs depend on, and the
sign-off figures.

Cases
-----

Every case was generated again from the model with the new δ, and
``python3 model/make_cases.py --check`` passes. The resets, stalls, errors
and sine runs are unchanged. The workload run differs in one sample by one
LSB. The impedance and midframe runs differ in their samples after the
first updates and in their STATUS and P_RESETS reads, because their P
resets are gone.

The pmax run could no longer reach P_MAX. An unexcited diagonal grows by
1/λ per update, so from δ = 2048 it needs about 133 updates at m = 6, one a
frame, which is 3.4 million cycles or about 44 s of the bench. The P_MAX
limit is now covered by the canceller's unit testbench. The run keeps what it can still show
and is renamed steps: steady impedance at m = 6, two impedance steps on the
even channels in frames 4 and 6, and the one-cycle ``rst_n`` pulse in
channel 100's update of P entry 14 in frame 8, followed by the same ten
frames as before. Its check in the generator no longer counts channels at
P_MAX. It requires that the pulse follows channel 100's update with a t of
entry 14 that is not 0, that the step diagonals have grown above δ before
the first step, that at least 64 samples depend on the steps, and that a
model whose first update after the pulse starts from that stale t gives a
different sample. The check gives::

   125 channels with step diagonals above delta, 295 samples depend on the
   steps, pulse in channel 100's update (t of entry 14 477628), a stale
   entry 14 changes 1 samples from cycle 483845

Two runs were added, levels and fullscale (below). The P reset counts in
the table come from the model on each run's present stimulus, once with
each δ.

==========  ==========  ==========  ===================  ===================
Run         Cycles      Cycles      P resets,            P resets,
            before      now         δ 14336              δ 2048
==========  ==========  ==========  ===================  ===================
workload    82,831      82,831      0 of 271             0 of 271
resets      26,059      26,059      0                    0
stalls      9,231       9,231       0                    0
impedance   118,131     118,131     3 of 444             0 of 444
midframe    214,031     214,031     18 of 876            0 of 876
steps       664,109     484,909     0 of 978             0 of 978
levels                  185,231     103 of 649           0 of 649
fullscale               185,231     10 of 500            8 of 500
errors      9,190       9,190       0                    0
sine        406,031     406,031     0                    0
total       1,529,613   1,720,875
==========  ==========  ==========  ===================  ===================

The number of updates follows "of". The steps row before is the old pmax
run.

The levels run
--------------

The levels run is the R23 case itself. 120 channels get one impedance word
each in frame 0, from 14,720 to 32,767 in magnitude with alternating signs,
and two of them get -32,768 and 32,767. The new EOG selection is channels
64, 65 and 66, which carry sines of 0.005 of full scale. The decimator's
outputs are still rising in frames 2 to 6, so the EOG regressors of the
updates stay within ±745 LSB. The other channels below 72 carry no signal,
and those from 72 up carry noise with the EOG sources mixed in. LAMBDA_M = 6,
EOG_SEL and ENABLE are written in frame 0, wait for the switch and take
effect together at the end of frame 1, so frame 2 restarts every channel
from δI. Every channel is then updated five times at m = 6. P_RESETS is read
in frame 3, and P_RESETS, STATUS and LAMBDA_M at the end.

The generator's check runs the same stimulus with both values of δ:

==========================================  ==============  ==============
Figure                                      δ 14336         δ 2048
==========================================  ==============  ==============
P resets (all from the diagonal check)      103             0
channels that reset                         50              0
P_RESETS read in frame 3                    19              0
first sample that differs from δ 2048       cycle 91,567
==========================================  ==============  ==============

Channels 0 to 71 get only the decimator's start-up transient, so their
gains stay small, and with the old δ their samples still agree until after
the read in frame 3. The check requires this, so that the read is the first
line that fails. The bench passes the run on the RTL in 2.7 s.

P resets at the new δ
---------------------

The midframe run gave 18 P resets at the old δ, and the bench used them to
catch mutants of the P-reset event and of the P_RESETS counter (review row
R17). At δ = 2048 it gives none, so a search was made in the model for a
port stimulus that still resets P within a bench run, that is within about
ten updates of a channel after a restart. It ran ``rls_update`` directly on
regressor sequences that the ports can give: the EOG regressors are shared
by every channel and change once a frame, and x3 to x5 follow from one
impedance word per channel and frame.

=============================================  ================================
Sequence, m from 6 to 15                       P resets at δ 2048
=============================================  ================================
steady level at full scale, EOG at 0           none
one step from 0 to ±full scale                 none
alternating ±30,000 or smaller, EOG at 0       none
alternating 32,767 and -32,768, EOG at 0       q < 0 on every second update
random full-scale words, EOG at 0              q < 0 or a diagonal at or below
                                               zero, after 2 to 5 updates
steady full-scale level with three EOG         q < 0 in the second update
regressors near 6.6 million LSB
=============================================  ================================

The last row needs EOG regressors near the largest value that the filter
can give (about 79 % of full scale), so the run uses impedance words only.
A full-scale word alternating with its opposite gives x = ±(2^23, 2^23,
-2^23) in x3 to x5. After the update from δI the remaining eigenvalue along
that direction is about 1/3 of 1.0, below the rounding error of k π (about
0.5), so P comes out indefinite and the next update, with the same
direction, has q < 0. The search found sequences in which P33, P44 or P55
alone ends at or below zero, with q >= 0 in the update that follows, so
that only the diagonal check catches it.

The fullscale run puts these sequences on eight channels, with the EOG
channels 0 to 2 silent so that x0 to x2 stay 0. The canceller runs in
frames 2 to 5 at m = 6 and is off in frame 6.

=========  ===================================================================
Channels   Words and effect
=========  ===================================================================
40, 90     alternating full scale: q < 0 resets in frames 3 and 5
127        alternating until frame 3: q < 0 reset at the end of frame 3, just
           before the bypassed channels 0 to 2
20, 70,    P33, P44 or P55 alone at or below zero in frame 3, reset by the
110        diagonal check in frame 4
30, 100    a bad diagonal stored in frame 5, held while bypassed in frame 6
=========  ===================================================================

P_RESETS reads 3 after frame 3, is cleared together with STATUS.P_RESET,
reads 3 in frame 5 and 5 in frames 6 and 7. The mutant of the P-reset event
(``s0_update`` stuck at 1 in ``s0_p_reset_event``) counts the bypassed slots
of channels 0 to 2 and of channels 30 and 100. The mutant
``diagonal_bad[5]`` stuck at 0 survived the first draw of this record, when
the fullscale run had no channel with P55 alone. With channel 110 added the
run fails on it, in a build made by hand with the four-state simulator::

   BENCH FAIL cycle 131079 APB transfer 9 (stim line 2783, cycle 131055, read 0x01c) prdata expected 0x00000003 actual 0x00000002 (mask 0xffffffff)

The release 1.0 fault
---------------------

``tests/faults/r23_release_1_0_delta.patch`` sets ``P_DELTA`` back to
``32'h3800_0000`` in ``rtl/rls_canceller.sv`` and ``rtl/mem_init.sv`` and
applies with ``patch -p1`` from the repository root. The sign-off
configuration needs this block to plant it:

.. code-block:: toml

   # The release 1.0 delta, which loops channels with a large steady impedance level through P resets (review row R23)
   [[fault]]
   patch = "tests/faults/r23_release_1_0_delta.patch"
   fails = "bench"

It was tried with a copy of the configuration that adds the block, run from
the repository root with ``signoff run ... --only faults``. Both faults were
caught (2 of 2 items). Six runs fail with the patch, five on a sample and
levels on its P_RESETS read:

==========  =====================================================================
Run         First failing line with the patch
==========  =====================================================================
workload    cycle 72967 m_axis_tdata expected 0x6700020f actual 0x6700020e
impedance   cycle 67167 m_axis_tdata expected 0x4affff13 actual 0x4affff12
midframe    cycle 78567 m_axis_tdata expected 0x83fff2af actual 0x83fff2b4
steps       cycle 83967 m_axis_tdata expected 0x1efff38c actual 0x1efff38f
levels      cycle 91077 APB transfer 5 (stim line 1939, cycle 91055, read 0x01c)
            prdata expected 0x00000000 actual 0x00000013
fullscale   cycle 78967 m_axis_tdata expected 0x50020d9 actual 0x50020d8
==========  =====================================================================

The resets, stalls, errors and sine runs pass with the patch, because their
canceller is off or never updates.

Probe of internal events
------------------------

The bench sees the ports only, and the steps pulse is timed from a trace of
the RTL. The probe ``tests/probes/zapateado_probe.sv`` instantiates the
bench as it stands and watches the events of five runs in the design
(*zapateado_dec testbench*, section Internal events). ``make probe-events``
runs it in the four-state simulator in about 45 s and prints, for the steps
run::

   probe: steps: rst_n pulse in channel 100's update at cycle 226040: slot cycle 77
   probe: steps: lane 2 holds entry 14 after the pulse at cycle 227068: kind 5, result 477628
   probe: steps: first update after the pulse loads entry 14 with lane 2 still on it at cycle 458247: channel 3
   probe: PASS steps: 3 events seen

Lane 2 holds t of entry 14 (kind 5), 477,628, the value that the generator's
check takes from the model. The fullscale run shows three resets from the
diagonal check, five from q < 0, three bypassed slots after a q < 0 reset
and two bypassed slots with a bad diagonal. The resets run shows three
held transfers with their request up at the ``rst_n`` fall, two stale
requests acknowledged with ``drop`` and one withdrawn while initializing.
The impedance run writes the word accepted at the cutoff edge before its
read in frames 2, 3 and 4. The levels run shows 125 restarted updates after
the EOG switch and 649 updates at m = 6.

The bad input, ``make fault-probe-events``, generates the steps case with
the pulse at pass cycle 206. The bench passes that case, and the probe
fails::

   probe: FAIL steps: lane 2 holds entry 17 (kind 5) after the pulse, not entry 14
   fault-probe-events: the check failed as it must

The generator's own checks have a bad input as well,
``python3 model/make_cases.py --bad``, which moves the steps pulse a pass
later, scales the levels words below 14,709 and takes the full-scale words
out of the fullscale run. All three checks fail there as they must.

Figures
-------

From the sign-off run ``hB_design`` (``signoff run
signoff/zapateado_dec.toml --only design,bench,coverage,mutants``), in
which every run passed:

=====================  ==============  ==============  ==========
Item                   mutB1           hB_design       Bar
=====================  ==============  ==============  ==========
rtl_simulation_s       15.2 s          21.3 s          40 s
lines                  99.8 %          99.6 %          90 %
branches               98.9 %          98.7 %          90 %
mutants, all           28 of 30        28 of 30        26 of 30
mutants, control       20 of 20        20 of 20        14 of 20
=====================  ==============  ==============  ==========

The longest runs are steps (8.6 s) and sine (7.6 s). The new uncovered
point is the half scaling of step 7 (``rls_canceller.sv`` line 865), which
needs one diagonal at P_MAX. The two survivors are the ones that the run
record of the bench's mutants argues: ``A_REN`` held at 1 in ``u_p_mem1``
(``rtl/sram_1p_1024x64.sv`` line 19) and the FIR's negative limit
(``rtl/hb_fir_engine.sv`` line 791). The steps run catches the lane loads of
entries 4 and 14, and the fullscale run the P-reset event and
``diagonal_bad[5]``.

What was not checked
--------------------

- No top-level run reaches P_MAX or the half scaling of step 7. The
  canceller's unit testbench covers them, and it was not run for this
  record.
- The stale entry 14 changes a single sample of the steps run in the
  model, in the last frame. The mutant of the lane load was caught in
  ``hB_design``, but the margin is one sample.
- The probe was run in the four-state simulator only, and it is written for
  three lanes.
- The full-scale sequences were found with the EOG regressors at 0. Their
  P resets with live EOG regressors were not studied.
- The long canceller checks of the model were not run again with the new δ.
