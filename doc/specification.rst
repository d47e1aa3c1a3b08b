zapateado_dec specification
===========================

zapateado_dec is a hard macro for IHP SG13G2. It takes the 1-bit streams of
128 second-order sigma-delta modulators at 512 kHz, decimates each by 128 to
4 kS/s, removes EOG and motion artifacts from every channel with a
per-channel RLS canceller, and sends 24-bit samples to the host on
AXI4-Stream. The main clock ``clk`` runs at 102.4 MHz (period 9.765625 ns),
200 times the modulator rate. Configuration is over APB on ``pclk``
(25 MHz), which is asynchronous to ``clk``. Two macros serve a 256-channel
cap; each carries a chip id in its output words.

This document is the plan of the block: data flow, schedule, memory maps,
arithmetic, configuration, clocking, floorplan and power grid. The ports and
registers, with the outcome of every collision between requests, are in
*zapateado_dec interface*. The reference model (``model/``) implements this
document bit-exactly and cycle-exactly at the ports.

Conventions
-----------

All values are two's complement integers. Two operators are used throughout.

``rnd(v, s)``
   Division by 2^s, rounded to nearest with ties away from zero:
   ``(v + 2^(s-1) - [v < 0]) >> s``, where ``>>`` is an arithmetic shift
   (floor) and ``[v < 0]`` is 1 for a negative ``v``.

``satN(v)``
   ``v`` clamped to the range of an N-bit signed number,
   -2^(N-1) to 2^(N-1) - 1.

Every sum is formed exactly and rounded once. Clock edges of ``clk`` are
numbered. An input is *sampled* at an edge when its value in the cycle
before that edge is taken by a register at that edge. Cycle ``n`` is the
time from edge ``n`` to edge ``n + 1``. A registered output *rises at edge
n* when it is 1 in cycle ``n``.

Frame passes
------------

A *vector* is the 128 modulator bits of one 512 kHz period, delivered in
four 32-bit beats. Beat ``b`` carries channels 32b to 32b + 31 on
``fe_bits[0]`` to ``fe_bits[31]``. A bit of 1 stands for +1 and a bit of 0
for -1.

Each complete vector starts a *frame pass*, which does one vector's work in
200 cycles. Passes are numbered ``f`` from 0, the first pass after memory
initialization, and ``f`` is kept modulo 2048. The pass number also gives
the write position of every delay line, so no per-channel pointer is stored.

Beat acceptance
~~~~~~~~~~~~~~~

A beat is sampled at every edge with ``fe_bits_valid`` = 1 once
initialization has ended. The block expects beat 0, 1, 2 and 3 in order.
An expected beat is stored in the assembly buffer. An unexpected beat is a
*beat error*: STATUS.BEAT_ERR is set, BEAT_ERRORS counts it and the partial
vector is discarded. If the unexpected beat has index 0 it starts a new
vector, otherwise the block waits for the next beat 0. Beats 1 to 3 sampled
while it waits are beat errors too.

Pass start
~~~~~~~~~~

Let beat 3 of a vector be sampled at edge ``E`` and let the previous pass
have started at edge ``S_prev``. The new pass starts at edge
``S = max(E + 1, S_prev + 200)``. A vector that has to wait
(``E + 1 < S_prev + 200``) is *early*: it sets STATUS.EARLY_VEC and waits in
the vector buffer until the edge ``S`` at which its pass starts. A vector
completed while another one waits is dropped and sets only STATUS.VEC_DROP.
A vector completed at the edge at which the waiting one's pass starts is
therefore early, and one completed at the edge before is dropped. The first
pass after initialization starts at ``E + 1``.

Pass cycle ``t`` of a pass is cycle ``S + t``, t = 0 to 199. A pass that
finds no new vector at t = 199 leaves the block idle until the next one.

Decimation schedule
~~~~~~~~~~~~~~~~~~~

The decimation phases of the channels are staggered so that every pass does
the same work. In pass ``f`` the integrator sweep starts at channel
``s = f mod 128`` and visits s, s + 1, ... s + 127 (mod 128). A channel at
sweep offset ``o = (c - s) mod 128`` produces:

============================  ==============  ==================
Stage                         When            Channels per pass
============================  ==============  ==================
comb output (÷16)             o mod 16 = 0    8
HB1 output (÷2)               o mod 32 = 0    4
HB2 output (÷2)               o mod 64 = 0    2
FIR output (÷2)               o = 0           1 (channel s)
============================  ==============  ==================

Channel ``s`` therefore gets its FIR output ``d`` in every pass, and the
channels leave in order 0 to 127, one per pass, 25,600 cycles a frame.

Schedule constants
~~~~~~~~~~~~~~~~~~

All are counted from the pass start edge ``S`` (pass cycles) or from the
slot start ``S + K_fir`` (slot cycles ``u``). The canceller's slot for
channel ``s`` runs from slot cycle 0 to 199 on its own counter, so a late
vector delays the next slot but never cuts the current one short.

=================  ========  ===============================================
Constant           Value     Meaning
=================  ========  ===============================================
T_PASS             200       cycles per pass at the nominal vector rate
K_fir              128       pass cycle in which ``d`` of channel s is
                             held in the FIR output register
L                  4         edges from ``d`` to the sample on the port:
                             ``m_axis_tvalid`` rises at edge S + 132 for a
                             sample presented with the queue empty
K_queue            131       edge (S + 131) at which the sample enters the
                             output queue
K_boundary         1         slot cycle of slot 127 at which staged
                             settings are applied (frame boundary)
Z_BLACKOUT         120..133  pass cycles in which ``fe_imp_ready`` is low
                             (slot cycles -8 to 5)
WZ_PREDICT         2..5      slot cycles of the canceller's WZ reads for
                             channel s + 1 (weights 0..2, impedance word)
WZ_TAPS            7         slot cycle of the masked tap write for s + 1
WZ_UPDATE          190..192  slot cycles of the weight writes for s
T_INIT             1026      edges after the first edge at which ``rst_n``
                             is sampled high until initialization ends
=================  ========  ===============================================

The decimator's own work (CIC sweep, HB1, HB2 and FIR multiply-accumulates,
delay-line reads and writes) is free to use any cycles of the pass as long
as ``d`` is registered at pass cycle 128 and every write of pass ``f``
completes before pass ``f + 1`` reads the same word. The rtl's schedule for
that work is described in the comments of ``hb_fir_engine``. DL0 is
single-port and takes 12 writes (8 comb outputs, 4 HB1 outputs) and 22 or
24 reads a pass, about 35 of the 200 cycles.

Decimation arithmetic
---------------------

CIC decimator
~~~~~~~~~~~~~

A third-order comb, differential delay 1, decimation 16, with 14-bit
modular state (every addition wraps at 14 bits). For every channel in every
pass, with ``v`` = +1 or -1:

::

   I1 = I1 + v
   I2 = I2 + I1
   I3 = I3 + I2

When o mod 16 = 0, after the integrator update of that pass:

::

   c1 = I3 - D1      D1 = I3
   c2 = c1 - D2      D2 = c1
   y0 = c2 - D3      D3 = c2

``y0`` read as a 14-bit signed number is the CIC output, range ±4096
(gain 16^3).

Block update
^^^^^^^^^^^^

The rules above give the function. The block does not read and write
every channel's integrators in every pass, because each pass moves them by
one step only. Channel ``c`` is read, advanced by eight steps and written
back in the passes with o mod 8 = 0, that is f mod 8 = c mod 8, so a pass
updates 16 channels. The comb of o mod 16 = 0 always falls in such a pass
and runs after the update, so ``y0`` keeps its value and its pass.

The bits of the last eight passes are kept in eight banks of 128 bits. The
vector of pass ``f`` is written into bank f mod 8 at the first edge of the
pass (S + 1). An update in pass ``f`` takes the pass's own bit from the pass
vector, which that bank copies, and the seven older bits from the other
banks, so no update reads a bank before it holds its pass. With ``x_k`` the
input of pass f - 7 + k (k = 0 the oldest, 7 the newest), the update is::

   I1 = I1 + sum_k x_k
   I2 = I2 + 8 I1 + sum_k (8 - k) x_k
   I3 = I3 + 8 I2 + 36 I1 + sum_k t_k x_k     t = 36, 28, 21, 15, 10, 6, 3, 1

modulo 2^14, with the old I1 and I2 on the right. It equals eight single
steps with inputs ``x_k`` in {-1, 0, +1}, where a step with x = 0 still adds
I1 to I2 and I2 to I3. Every bank has a valid flag, cleared by ``rst_n`` and
set when the bank is written. A bit from a bank whose flag is set gives
x = +1 or -1, a bit from a bank whose flag is clear gives x = 0. The flags
decide this, not ``f``.

=======================  ====================================================
Event                    Effect on the banks and the update
=======================  ====================================================
``rst_n``                The flags clear, and the banks keep vectors from
                         before the reset, which are not used. Memory
                         initialization zeroes the state and ``f`` restarts
                         at 0, so channel ``c`` first updates in pass
                         c mod 8, with x = 0 for the passes before pass 0.
                         Steps with x = 0 leave a zero state at zero, so this
                         update equals the c mod 8 + 1 single steps from
                         zero.
Wrap of ``f`` at 2048    2048 is a multiple of 8, so banks and update passes
                         run on without a break. Pass 2048 (f = 0) uses the
                         bits of passes 2041 to 2047, whose flags are set.
Beat error               The partial vector starts no pass and is written
                         into no bank.
Early vector             Written into its bank when its pass starts.
Dropped vector           Starts no pass and is written into no bank.
Idle time                No pass runs, so no bank is written and no state
                         moves.
``presetn``              No effect.
Scan shift               The banks and flags are scan flip-flops and lose
                         their contents, like every register, while the
                         memories hold theirs.
=======================  ====================================================

Half-band and FIR stages
~~~~~~~~~~~~~~~~~~~~~~~~

Each stage's input sequence for one channel is its predecessor's output
sequence; ``x[n]`` is the newest input (the one produced in this pass) and
``x[n - k]`` the one produced ``k`` inputs earlier, 0 before the first.

HB1, 7 taps, at 32 kS/s::

   h1 = [-1, 0, 9, 16, 9, 0, -1]
   y1 = sat21( sum_{k=0..6} h1[k] * y0[n-k] * 4 )

HB2, 15 taps, at 16 kS/s::

   h2 = [-222, 0, 1292, 0, -4674, 0, 19988, 32768,
         19988, 0, -4674, 0, 1292, 0, -222]
   y2 = sat21( rnd( sum_{k=0..14} h2[k] * y1[n-k], 16 ) )

FIR, 28 taps, at 8 kS/s in, 4 kS/s out, correcting the CIC droop so that
the whole chain stays within 0.12 dB of its DC gain up to 1 kHz::

   h3 = [172, 542, 578, -369, -1674, -1255, 1739, 4164, 1257, -6242,
         -9039, 2684, 26659, 46684, 46684, 26659, 2684, -9039, -6242,
         1257, 4164, 1739, -1255, -1674, -369, 578, 542, 172]
   d  = sat24( rnd( sum_{k=0..27} h3[k] * y2[n-k], 14 ) )

Full scale at the modulator gives y0 = ±4096, y1 and y2 about ±2^19 and
``d`` about ±2^22, one bit of headroom at every stage. HB1's sum is exact
and cannot saturate. The coefficients were designed in
``model/filters.py``, which also prints the response.

Delay lines
~~~~~~~~~~~

Each stage keeps its inputs in a circular delay line with a power-of-two
length. An input produced in pass ``f`` is written at position:

==========  =======  ===================  ==================================
Line        Length   Position             Holds
==========  =======  ===================  ==================================
HB1         8        (f >> 4) mod 8       y0, the CIC outputs
HB2         16       (f >> 5) mod 16      y1
FIR even    16       (f >> 7) mod 16      y2 produced when o = 0
FIR odd     16       (f >> 7) mod 16      y2 produced when o = 64
==========  =======  ===================  ==================================

The FIR output in the pass where o = 0 uses the newest y2 (even line) and
the y2 from 64 passes earlier (odd line, written at position
``((f - 64) >> 7) mod 16``) as ``x[n]`` and ``x[n - 1]``, with older taps
at decreasing positions. Samples are stored as 21-bit fields; y0 is stored
sign-extended.

Canceller
---------

Each channel ``c`` has a regressor ``x = (x0 .. x5)`` of six 24-bit values,
weights ``w`` (six 24-bit values) and a symmetric 6 x 6 matrix ``P`` of
32-bit entries, of which the 21 entries with i <= j are stored.

==========  ======  ==========  =============================================
Value       Width   Fraction    Note
==========  ======  ==========  =============================================
d, e, ŷ     24      23          sample units, full scale ±1
x0, x2      24      23          EOG regressors g0 and g2
x1          24      23          g1, or half the difference g1 - g0
                                when CTRL.DIFF is 1
x3          24      23          impedance level z0, shifted left by 8
x4, x5      24      22          impedance steps z0 - z1 and z1 - z2,
                                shifted left by 7
w           24      20          range ±8
P           32      16          δ = 2^27 (2048.0), P_MAX = 3 x 2^26 (3072.0)
ρ           16      32          remainder of each stored entry of P
π           32      16
γ           32      16          λ = 2^16 - 2^(16-m)
r           24      22          1/γ
k           24      18
==========  ======  ==========  =============================================

Regressors
~~~~~~~~~~

``g0``, ``g1`` and ``g2`` are the newest FIR outputs ``d`` of the three
channels named in EOG_SEL, as held in the active regressor registers when
channel ``c`` is predicted. Each regressor register takes ``d`` at the edge
that registers ``d`` for its channel (pass cycle 128). The EOG regressors
are ``x0 = g0``, ``x2 = g2`` and, with the frame setting DIFF of CTRL::

   x1 = g1                              (DIFF = 0)
   x1 = sat24( rnd( g1 - g0, 1 ) )      (DIFF = 1)

A selection equal to an earlier one in the register (SEL1 = SEL0, or SEL2
= SEL0 or SEL1) gives that regressor 0 whatever DIFF, so no input is
regressed twice.

Two frontal EOG channels carry the same vertical EOG, so when SEL0 and
SEL1 name them their difference holds little but their own noise. With
DIFF = 1 that weakly excited direction lies on the axis of x1, where the
per-index limit of the update stops it alone, as it stops the impedance
steps, and the direction common to the pair keeps its forgetting while
the EOG excites it. The three regressors span the same space as g0, g1 and
g2, so the canceller removes the same artifact. Half the difference keeps
it inside 24 bits (only g1 - g0 = 2^24 - 1 saturates). w1 then carries
twice the coupling of g1 and w0 the sum of both couplings, so a coupling
of g1 beyond 4 saturates w1.

DIFF suits a pair of about equal gain. For g1 = a g0 plus noise, the
weakly excited direction lies atan((1 - a) / 2) off the axis of x1 (5.7°
at a = 0.8). Below a = 1/3, and for a quiet or unrelated SEL1 channel,
x1 = g1 lies closer to it, so leave DIFF at 0 there.

``z0`` is the newest impedance word that ``u_imp`` has written for channel
``c`` (field ``newest`` of its WZ word 3), and ``z1``, ``z2`` are the values
of ``newest`` at the channel's two previous predictions (fields ``tap1`` and
``tap2``). The regressor holds the level and the two steps::

   x3 = z0 * 2^8      x4 = (z0 - z1) * 2^7      x5 = (z1 - z2) * 2^7

Steady impedance therefore gives x4 = x5 = 0, so the directions that
steady impedance leaves unexcited lie on the axes of P. The per-index limit
below then stops exactly those directions, and the level keeps its
forgetting factor. With the three taps as regressors instead, an impedance
step was followed by weight drift to the 24-bit limit in the model.

Prediction
~~~~~~~~~~

Channel ``c`` is predicted in the slot of channel ``c - 1``, once ``d`` of
that channel has updated the regressor registers. At slot cycles 2 to 5 the
canceller reads channel ``c``'s weights and impedance word, at slot cycle 7
it writes ``tap1 = newest`` and ``tap2 = tap1`` under the bit mask, and
then forms::

   ŷ = sat24( rnd( sum_i w[i] * x[i], 20 ) )

``ŷ`` is forced to 0 when the channel is *bypassed* or *restarted* (below).
With the prediction, the channel takes its *carried settings*: the bypass
and restart flags, ``m`` and the chip id, all from the frame settings in
force at that moment, and its ``x`` and ``w``. They stay with the channel
until its update, so one channel's prediction and update never mix
settings.

A channel is bypassed while the canceller is disabled (CTRL.ENABLE = 0) and
while it is one of the channels named in the active EOG selection.

Output
~~~~~~

In channel ``c``'s own slot, ``d`` arrives at slot cycle 0 and::

   e = sat24( d - ŷ )

``e`` is the cleaned sample. Because ŷ is ready before ``d`` arrives, the
error path is a subtraction, a saturation, the queue and the output
register, L = 4 edges on every channel and setting.

Update
~~~~~~

The update of channel ``c`` runs in its own slot, after the output, and
writes ``w`` back at slot cycles 190 to 192. A bypassed channel is not
updated and nothing of it is written except its impedance taps. A
restarted channel starts its update from P = δI, ρ = 0 and w = 0,
whatever the memories hold. Otherwise, with ``P`` and ``ρ`` as read and
``w`` as carried:

1. *Check.* If any diagonal entry ``P[i][i]`` is 0 or negative, go to
   step 8.
2. ``π[i] = sat32( rnd( sum_j P[i][j] * x[j], 23 ) )`` for i = 0..5, with
   ``P[i][j] = P[j][i]`` for i > j.
3. ``q = sum_i x[i] * π[i]`` (exact). If ``q < 0``, go to step 8.
4. ``γ = sat32( λ + rnd(q, 23) )``, so γ >= λ.
5. ``r = floor( (2^39 + γ) / (2γ) )``, which is 2^38 / γ rounded to
   nearest (ties up). r lies in 128 .. 4,260,880. The rtl computes it with
   a restoring divider, one quotient bit a cycle.
6. ``k[i] = sat24( rnd( r * π[i], 20 ) )`` and
   ``w[i] = sat24( w[i] + rnd( k[i] * e, 21 ) )``.
7. For every stored entry, i <= j, with its exact value
   ``E = P[i][j] * 2^16 + ρ[i][j]`` (32 fraction bits)::

      T        = sat48( E - rnd( k[i] * π[j], 2 ) )
      E'       = sat48( T + rnd( T * C, 24 ) )
      P[i][j]  = sat32( floor( (E' + 2^15) / 2^16 ) )
      ρ[i][j]  = E' mod 2^16, read as a signed 16-bit value

   where ``C`` is ``C_full[m]`` if both ``P[i][i]`` and ``P[j][j]`` (as
   read) are below P_MAX, ``C_half[m]`` if exactly one is, and 0 if
   neither is. Unless P[i][j] saturates, ``E' = P[i][j] * 2^16 + ρ[i][j]``
   and ρ lies in -2^15 .. 2^15 - 1. The split rounds half up, and not
   ties away from zero as every other rounding does, so that ρ always
   fits 16 bits; it loses nothing, since ρ keeps the exact value. Then
   write ``P``, ``ρ`` and ``w`` back. End.
8. *P reset.* Write ``P = δI`` and ``ρ = 0``, leave ``w`` unchanged, set
   STATUS.P_RESET and count the event in P_RESETS.

Steps 1 to 6 and the limit P_MAX see only the 32-bit entries ``P``. The
remainder ρ carries what the rounding of step 7 leaves below the LSB of P
into the next update, so the subtraction and the scaling act on P with 32
fraction bits and a small entry keeps its forgetting. Up to release 1.4
step 7 was ``t = sat32(P - rnd(k π, 18))`` and ``P = sat32(t + rnd(t C,
24))``: the scaling term was 0 for every entry below about 2^(m-1) LSB,
which stopped the forgetting of the well excited directions at large m
(section Correlated EOG regressors).

The scaling divides entry (i, j) by ``sqrt(λ)`` for each of its two
indices whose diagonal is below P_MAX. Entries of directions that the
regressors do not excite (steady impedance makes x4 = x5 = 0) stop growing
at P_MAX, while the EOG entries and the impedance level keep their
forgetting factor. An unexcited diagonal grows from δ to P_MAX in about
2^m ln 1.5 updates (26 at m = 6). Scaling by a diagonal matrix on both
sides keeps ``P`` positive definite. Step 8 catches the case where rounding
has made ``P`` indefinite, so the gain never takes the wrong sign.

P_MAX also bounds the gain. For a positive definite ``P`` and
``s = xᵀ P x``, each gain obeys ``abs(k[i]) <= sqrt(P[i][i] s) / (λ + s)
<= sqrt(P[i][i] / λ) / 2``. A diagonal below P_MAX grows by at most 1/λ
in one update and one at or above it does not grow, so ``P[i][i] < P_MAX
/ λ`` and ``abs(k[i]) < sqrt(P_MAX) / (2λ)``, which is 28.2 at m = 6. That
leaves 12 % of the range of k (±32) for the roundings of π, r and k, so k
never saturates. With a limit of 2^30 the bound was 65: a weakly excited
direction then grew past 4096, k saturated along it,
the update left ``P`` indefinite and the channel reset, 72 to 106 times in
40 s of signal at m = 6 whatever the correlation of the EOG regressors.

``C_full[m] = round(2^24 / (2^m - 1))`` and
``C_half[m] = round(2^24 * (1/sqrt(1 - 2^-m) - 1))``:

====  =========  =========  =========
m     λ          C_full     C_half
====  =========  =========  =========
6     64512      266305     132628
7     65024      132104     65923
8     65280      65793      32864
9     65408      32832      16408
10    65472      16400      8198
11    65504      8196       4098
12    65520      4097       2048
13    65528      2048       1024
14    65532      1024       512
15    65534      512        256
====  =========  =========  =========

The first update from δI limits the choice of δ. Its gain is at most
``sqrt(δ/λ) / 2`` = 22.8, inside the range of k (±32). With a steady
impedance level the update should leave ``P[3][3] = δ / (λ + δ x3²)``,
about 1/x3² with x3 in units of full scale. Rounding r by half an LSB of
2^-22 moves it by up to ``2^-23 δ² x3²``, which stays below 1/x3² while
``δ² x3⁴ < 2^23``. At full scale (abs(x3) = 1) the error, with the other
roundings, is at most 0.512 against an exact value of 0.9995, so
``P[3][3]`` stays positive with a margin of 0.49 for every impedance word
and every m.

A steady impedance therefore cannot make a channel loop between δI and a
P reset. For a regressor in any direction the same bound reads abs(x)²
below about √2, which covers every impedance word with EOG regressors
whose squares sum to less than 0.41. A P reset can still happen after δI
for a regressor beyond that bound.

In long operation the scaling term ``rnd(T * C, 24)`` rounds to 0 for an
exact value E below 2^23 / C, about 2^(m-1) LSB of 2^-32 for C_full and
2^m for C_half. With a steady level, ``P[3][3]`` settles near 2^-m / x3²,
which is 2^(32-m) / x3² LSB of E and stays above that bound while x3² <
2^(33-2m). At m = 15 the bound is x3² < 8, and abs(x3) is at most 1 for
every impedance word (exactly 1 at -32,768), so with a steady word the
level keeps its forgetting at every m, and ``P`` follows the exact update
to within the roundings of π and k. For a word so small that 2^-m / x3²
lies above P_MAX (abs(word) below about 74 at m = 6, 19 at m = 10 and 4
at m = 15), P[3][3] reaches P_MAX and the per-index limit holds it there,
as it holds an unexcited direction. Without ρ, the bound was x3² <
2^(17-2m): at m = 10 every word above 11,585 lost its forgetting, P
became indefinite about once a minute, and at m = 15 the canceller
stopped following.

Correlated EOG regressors
~~~~~~~~~~~~~~~~~~~~~~~~~

The EOG channels of a cap often see the same eye movements. Two frontal
electrodes above the eyes carry the same vertical EOG and differ mostly by
their own noise, so in normal use two of them can be correlated up to
about 0.999, while a lateral electrode carries the horizontal EOG. The
difference of the two frontal channels is then excited only by that
noise. With CTRL.DIFF = 1 the regressor x1 puts it on an axis of P
(section Regressors), so the frontal pair goes into SEL0 and SEL1.

The canceller is held to a reference: an exponentially weighted RLS in
double precision that takes the same x and d, starts from P = δI and
w = 0, uses the same λ and the a priori error, and has no limit on P, k or
w. Its update is ``P = (P - k πᵀ) / λ`` followed by ``P = (P + Pᵀ) / 2``,
since without the second step rounding makes P lose its symmetry and the
reference diverges at m = 10. A regressor that stays 0 through a run is
left out of the reference, since its row of P would grow until it
overflows and never meets the data. Each run lets two bypassed
predictions fill the impedance taps with the first word before the
canceller is enabled, so a steady word gives x4 = x5 = 0 from the first
update. The canceller must meet these figures:

================  ==========================================================
Figure            Limit
================  ==========================================================
Artifact left     at most 1 dB above the reference's, or at least 30 dB
                  below the channel's own EEG, before and after a step in
                  the channel's coupling gains
Follow time       at most twice the reference's, after that step
P resets          none, in every run and in one hour of signal at m = 10
                  and one at m = 15
================  ==========================================================

They are judged on these signals, at a sample rate of 4 kS/s, for every
combination of m from 6 to 15, a correlation of 0.9, 0.99 or 0.999, a
steady or a slowly varying impedance and a strong or a weak EOG. Up to
release 1.4 they were judged at m = 6, 10 and 15 and in the hour at m =
10 only. Every figure holds in both hours too.

==================  =======================================================
Signal              Value
==================  =======================================================
Vertical EOG        blinks of 0.3 s (sin² pulses) at intervals of 0.8 to
                    2.0 s, peak 0.2 of full scale (strong) or 0.02 (weak)
Horizontal EOG      gaze jumps with 10 ms edges to a position drawn from
                    ±0.6 of that peak at intervals of 0.3 to 0.9 s
Regressors          g0 = vertical + noise, g1 = 0.8 x vertical + noise,
                    two equal white noises sized for the correlation over
                    the run; g2 = horizontal + white noise of 0.0015 of
                    full scale rms; DIFF = 1 from release 1.4 on
Channel EEG         white noise of 0.015 of full scale rms averaged over
                    two samples, plus sines of 0.012 at 10 Hz and 0.006 at
                    21 Hz
Artifact            coupling gains (0.3, 0.2, 0.15) on the clean EOG of g0,
                    g1 and g2, stepping to (-0.1, -0.2, 0.3) half way
Impedance           word 12,000, steady or 12,000 + 1,500 sin(2π t / 40 s)
                    rounded to a whole word each update, coupled into d
                    as 0.5 x3
Length              two parts of max(80,000, 2^m (ln 8 + 10)) updates
                    each, one seed a case
==================  =======================================================

The *artifact left* is the power of ``e`` minus the channel's own EEG over
the later half of each part. It also holds the EEG that the update
removes through its misadjustment, since the level x3 and the EOG
regressors follow the EEG's slow part; the reference removes the same, so
the figure compares like with like. One step of m changes the reference's
misadjustment by about 3 dB, so 1 dB keeps the loss of the fixed-point
canceller within a third of the setting's own step. An artifact 30 dB
below the EEG is out of the user's sight whatever the reference does.

The *follow time* is the number of updates after the step until the
excess error ``(w - w_opt)ᵀ R (w - w_opt)`` first falls to a tenth of the
step's own ``(w_before - w_opt)ᵀ R (w_before - w_opt)``, where ``w_opt``
and ``w_before`` are the least-squares weights over the data after and
before the step and ``R`` is the second moment of x after the step. If
the forgetting stopped along an excited direction, the canceller would
follow like an RLS with a growing window, whose follow time grows with the
time since its start, so a factor of two separates the two cases. The
follow time is judged only where the step stands clear of the weights' own
wander, that is where the reference's mean excess error over the later
half of the part after the step is below a tenth of the step's own. At
m = 6 with blinks it is not, because the weights follow each blink within
a few 2^m updates and wander between blinks, so the artifact left after
the step stands alone there.

A P reset restarts a channel from δI, and the artifact comes back for
about 2^m updates. One hour is a usual length of a recording, so a
channel must not reset in that time. Each hour runs the strong EOG at a
correlation of 0.999 with the slowly varying impedance.

Products and lanes
~~~~~~~~~~~~~~~~~~

A slot takes 123 products of at most 32 by 24 bits: 6 for the prediction,
36 for π, 6 for q, 6 for k, 6 for w and 63 for the P update. The scaling
product ``T * C`` of step 7 takes two of them in the same lane, one cycle
apart: first the lower 16 bits of T (unsigned) times C, whose rounding
share (``(low + 2^23 - s) / 2^16``, s the sign of T C, rounded down) the
lane keeps as a carry, then the upper 32 bits of T (an arithmetic shift
right by 16) times C, to which it adds that carry before the shift by 8.
The ``MUL_LANES`` parameter (1 to 3) sets the number of multiplier lanes,
each pipelined in two stages. The update's dependency chain (P read, π, q,
γ, r, k, w and P, write-back) fits in the slot at every lane count, and
the results do not depend on the lane count; the canceller's unit bench
runs at 1, 2 and 3 lanes. The last write-back of P falls at slot cycle 191
with one lane, 134 with two and 113 with three (``make probe-chain``),
against the slot's last cycle of 199.

The block is built with two lanes from release 1.6. The lane count is the
one whose netlist comes nearest the 30,000-cell estimate, within the 1 to
3 that the requirements accept. With the RTL of release 1.5, synthesis
gives 24,928 cells without buffers at one lane, 31,902 at two and 38,304
at three, and two lanes also bring the starting utilization in the frozen
outline from 58.7% down to the 56% that the outline was sized for
(section Floorplan). Three lanes had been chosen at the first synthesis,
when they came nearest the estimate, before the CIC bit banks, the
difference regressor and the remainder added about 6,000 cells.
Registers that fan out across the canceller (r, the
channel and the memory addresses) are cloned, one copy per lane or macro,
and kept by synthesis. Canceller registers are named by pipeline stage
(``s1_``, ``s2_`` ...), so the table of worst paths per stage can be taken
from the routed database.

Configuration and frame boundary
--------------------------------

APB writes land in *staged* registers (CTRL, EOG_SEL, LAMBDA_M). The frame
boundary is the prediction of channel 0: at slot cycle 1 of the slot of
channel 127 the block applies the staged values to its *frame settings*,
in this order:

1. If a new EOG selection has been followed for a whole frame (the
   following selection differs from the active one and was taken at the
   previous boundary), it becomes active: the second regressor set is
   copied into the active one and every channel restarts in this frame.
2. If the staged EOG_SEL differs from the following selection, the second
   regressor set starts following the staged one.
3. If no selection is pending (following equals active), the staged
   ENABLE, LAMBDA_M, CHIP_ID, DIFF and any restart request are applied. A
   restart request, ENABLE changing from 0 to 1 or DIFF changing restarts
   every channel in this frame. While a selection is pending these settings wait, so a
   restart written with a new EOG_SEL takes effect with the switch.

The second regressor set follows its selection exactly like the active
set, so after one whole frame it holds every selected channel's newest
output and the switch never uses stale or zero regressors. A write that
the clk side completes at the boundary edge or later counts for the next
boundary.

A restart gives every channel predicted in that frame ŷ = 0, and makes its
update start from P = δI and w = 0. A channel that stops being bypassed
always starts from a restart, because both ways out of bypass (ENABLE
rising and an EOG switch) restart every channel.

Legal values
~~~~~~~~~~~~

``m`` is legal from 6 to 15 (λ from 0.984 to 0.99997). A write of 0 to 5
stores 6 and sets STATUS.CFG_ERR. At m = 4 and 5 the canceller's memory
(16 and 32 samples) is shorter than the EOG artifacts, P becomes nearly
singular and rounding triggered the P reset of step 8 in up to one update
in ten in the model. An EOG_SEL write with two equal channel
numbers is accepted, sets STATUS.SEL_DUP, and gives the duplicate regressor
0 as above.

Memories
--------

The wrappers tie A_DLY (and B_DLY) to 1 and the BIST inputs to 0, and hold
every memory enable low while ``scan_en`` is 1, so a scan shift leaves the
contents unchanged. Every address is channel x words + word. Read data is
available in the cycle after the read edge and goes straight into a
capture register.

A memory enable is raised only in a cycle that writes or whose read data
is used. The wrappers raise a macro's write enable (WEN) only together
with its memory enable in a write cycle, and its read enable (REN) only
together with its memory enable in a read cycle, so that an idle macro has
every enable low. A 256x32 macro takes 38 pJ for a write with REN high and
33 pJ without it.

Accesses a pass, counted over the workload run (``make macro-energy``),
before and after the power recovery of release 1.2:

==============  ============  =============  ============  =============
Instance        Reads (1.1)   Writes (1.1)   Reads (1.2)   Writes (1.2)
==============  ============  =============  ============  =============
u_cic_mem0/1    136           136            24            24
u_dl_mem0       38            12             22 or 24      12
u_dl_mem1/2     14            1              6             1
u_p_mem0/1      6             4              6             4
u_wz_mem        4             3.3            4             3.3
==============  ============  =============  ============  =============

Release 1.5 reads and writes words 6 and 7 of P too: u_p_mem0/1 take 8
reads and 5.3 writes a pass over the workload run (an update reads and
writes 8 words, and a bypassed channel writes none).

==============  =================================  ========================
Instance        Macro                              Use
==============  =================================  ========================
u_cic_mem0/1    RM_IHPSG13_2P_256x32_c2_bm_bist    CIC state, 64-bit words
u_dl_mem0       RM_IHPSG13_1P_1024x64_c2_bm_bist   HB1 and HB2 delay lines
u_dl_mem1       RM_IHPSG13_1P_1024x64_c2_bm_bist   FIR even branch
u_dl_mem2       RM_IHPSG13_1P_1024x64_c2_bm_bist   FIR odd branch
u_p_mem0/1      RM_IHPSG13_1P_1024x64_c2_bm_bist   P, 128-bit words
u_wz_mem        RM_IHPSG13_1P_512x64_c2_bm_bist    weights and impedance
==============  =================================  ========================

CIC state
~~~~~~~~~

A 64-bit word is split over the pair: bits 31:0 in u_cic_mem0 and bits
63:32 in u_cic_mem1, at the same address.

=========  ==================================================
Address    Bits 13:0, 27:14, 41:28 (63:42 are 0)
=========  ==================================================
c          I1, I2, I3
128 + c    D1, D2, D3
=========  ==================================================

Delay lines
~~~~~~~~~~~

Three 21-bit slots share a 64-bit word: slot ``q`` lies in word ``q / 3``,
bits ``21 (q mod 3) + 20`` down to ``21 (q mod 3)``; bit 63 is 0. Every
sample is written under the bit mask of its own field.

A filter job reads each word of its line once and takes every tap that the
word holds from the capture register. The taps of a half-band job are
stepped in order of falling slot, starting with the tap after the newest
position, so taps that share a word come in adjacent steps. A word is read
for the first tap that it holds and kept for the others, and no write falls
inside a job, so a kept word is never stale. FIR taps alternate between
DL1 and DL2, and each line keeps its own last word.

==========  =========  =======================================
Macro       Address    Slots
==========  =========  =======================================
u_dl_mem0   8c + k     0..7 HB1 position p at slot p,
                       8..23 HB2 position p at slot 8 + p
u_dl_mem1   8c + k     FIR even position p at slot p (k 0..5)
u_dl_mem2   8c + k     FIR odd position p at slot p (k 0..5)
==========  =========  =======================================

P
~

The stored entries are numbered row by row, (0,0), (0,1) ... (0,5),
(1,1) ... (5,5), as 0 to 20. Word ``k`` (0 to 5) of channel ``c``, at
address ``8c + k`` of both macros, holds entries 4k and 4k + 1 in
u_p_mem0 (bits 31:0 and 63:32) and 4k + 2 and 4k + 3 in u_p_mem1.

The remainders ρ of entries 0 to 20 fill the rest in 16-bit fields. Field
``f`` (0 to 7) of a word lies in bits ``16f + 15 .. 16f`` of u_p_mem0 for
f < 4 and in bits ``16(f - 4) + 15 .. 16(f - 4)`` of u_p_mem1 for f >= 4:

==========  ===============  ================================
Word        Fields           Contents
==========  ===============  ================================
0 to 4      0 to 7           entries 4k to 4k + 3
5           0, 1             entry 20
5           2 to 6           ρ of entries 16 to 20
5           7                unused, 0
6           0 to 7           ρ of entries 0 to 7
7           0 to 7           ρ of entries 8 to 15
==========  ===============  ================================

An update reads words 0 to 7 of its channel and writes all eight back.
Up to release 1.4 only words 0 to 5 were read and written.

WZ
~~

==============  ====================================================
Address         Bits
==============  ====================================================
4c + 0          w0 in 23:0, w1 in 47:24
4c + 1          w2, w3
4c + 2          w4, w5
4c + 3          newest in 15:0, tap1 in 31:16, tap2 in 47:32
==============  ====================================================

``u_imp`` writes only bits 15:0 of word 3, and the canceller only bits
47:16 of word 3 and whole weight words, each under the bit mask, so neither
overwrites the other.

Initial contents
~~~~~~~~~~~~~~~~

After every ``rst_n``, ``mem_init`` writes all eight macros in parallel,
one address a cycle, 1024 cycles: every word 0, except P, whose diagonal
entries (numbers 0, 6, 11, 15, 18 and 20) are δ = 2^27, so every ρ starts
at 0. Initialization ends
at edge T_INIT = 1026 after the first edge at which ``rst_n`` is sampled
high: two edges for the reset synchronizer, 1024 for the memories.

Impedance words
---------------

``u_imp`` accepts a word at every edge where ``fe_imp_valid`` and
``fe_imp_ready`` are 1, into a 4-entry FIFO. In every cycle in which the
FIFO is not empty and the canceller does not hold the WZ port (slot cycles
2 to 5, 7 and 190 to 192), the oldest word is written into its channel's
``newest`` field at the end of that cycle. The canceller holds the port in
those cycles in every slot, whether the channel is updated, bypassed or has
its P reset.

``fe_imp_ready`` is a register. It is 1 in a cycle when initialization has
ended, the cycle is not in pass cycles 120 to 133, and at most 2 FIFO
entries are taken after the edge that starts the cycle. It is therefore
low whenever only one entry or none is free, and a word accepted at the
edge where it falls always fits.

The cutoff follows from this. The read of channel ``c``'s impedance word
is at slot cycle 5 of channel ``c - 1`` (pass cycle 133). A word accepted at
or before edge S + 120 of that pass is always written by then, because at
most four words wait and at least nine free cycles follow; it counts for
channel ``c``'s next prediction. A word accepted later counts a frame
later. A newer word for the same channel replaces an older one.

Output queue
------------

At edge S + 131 the sample enters a 4-word queue. The output register
(``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``) loads the oldest
queue word at every edge where the queue is not empty and the register is
empty or ``m_axis_tready`` is 1; ``m_axis_tready`` drives that load
directly. A sample presented with the queue empty therefore appears at
edge S + 132. A sample that finds four words in the queue, none of which
leaves at that edge, is dropped, counted in SAMPLE_DROPS and flagged in
STATUS.SAMPLE_DROP. A sample that is queued but not loaded at edge S + 132
sets STATUS.SAMPLE_HELD; it keeps its order. While ``m_axis_tvalid`` is 0
the output register keeps its last word, so ``m_axis_tlast`` stays as it
was.

``m_axis_tdata`` is {chip id, channel[6:0], e[23:0]}, and ``m_axis_tlast``
marks channel 127.

Clocks, resets and modes
------------------------

=======  =======  ============  =====================================
Clock    Port     Period        Domain
=======  =======  ============  =====================================
clk      clk      9.765625 ns   everything but the APB slave
pclk     pclk     40 ns         u_apb's pclk side
=======  =======  ============  =====================================

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through a ``reset_sync`` (two
flip-flops). The two resets are independent. While the clk domain is in
reset or initializing, ``fe_imp_ready`` and ``m_axis_tvalid`` are low and
beats are ignored.

A ready flag, cleared by ``rst_n`` and set when initialization ends,
crosses to pclk through a ``sync_2ff``. While it is low, ``u_apb`` ends
every new access with PSLVERR, without effect. The APB handshake to clk is
four-phase on a level request (``req`` from pclk, ``ack`` from clk, each
through a ``sync_2ff``), and only one side decides what becomes of a
request.

The clk side carries out a request only if it has seen ``req`` low after
being ready for 8 cycles, so from edge T_INIT + 8 on. A request that is up
and was not seen low in that time is acknowledged with a ``drop`` flag set
and carried out nowhere. This ends a request that was open when ``rst_n``
fell while pclk was stopped, so that the pclk side never saw the ready flag
fall (review row R15).

The pclk side withdraws an open request and ends the access with PSLVERR
when the ready flag is low, but only on a flag sampled at or after the
request's launch edge. A flag sampled earlier may be stale by a whole
``rst_n`` pulse if pclk was stopped. A low flag sampled after the launch
means that the clk side became ready after the request rose, so it never
carries out the request (review row R98). After a withdraw the pclk side
waits three pclk cycles before the next launch, so that an ``ack`` that
the clk side raised for the withdrawn request has fallen before ``ack`` is
sampled for the next one. This needs two pclk periods to exceed five clk
periods, which holds at 40 ns.

The holding registers for address, write data and direction take no reset
and load only at a launch, while ``req`` and ``ack`` are both low, so a
``presetn`` in mid-handshake either completes the write in full with the
held values or leaves it out. The read data and ``drop`` take no reset and
change only where ``ack`` rises, and the pclk side reads them only while
the synchronized ``ack`` is high. A read answered before ``rst_n`` falls
therefore ends with the value read, or with PSLVERR (review row R99). A
transfer acknowledged with ``drop`` ends with PSLVERR and leaves ``prdata``
unchanged.

Modes are ``func`` and ``shift``. In shift, ``test_mode`` and ``scan_en``
are 1 and both clock ports run at 20 MHz (50 ns). ``test_mode`` bypasses
the reset synchronizers so the resets are controlled from the pins. Full
scan has 8 chains, balanced within one flip-flop and stitched by placement;
the pclk flip-flops form one segment behind a lockup latch
(sg13g2_dllrq_1). Clock gates (``clock_gate``, a wrapper of
sg13g2_slgcp_1) are instantiated for every register group with an enable,
with ``scan_en`` on their test input. Each gate opens while its domain's
reset is asserted, except those of the APB bridge's holding registers and
read data, which another domain reads and which must not change then.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, with the core
sized for 56% starting utilization (cells and macros over the core) from
the synthesized netlist. At three lanes the netlist has 544,948 um2 of
cells and the eight memories take 1,662,366 um2, so the core needs
2,207,314 / 0.56 = 3,941,632 um2. With a 10 um margin on every side, the
die height ``H`` solves (1.5 H - 20)(H - 20) = 3,941,632, and the core is
then rounded up to whole rows (3.78 um) and sites (0.48 um). The outline
was frozen with the RTL and is given to the floorplan as it stands, so a
later netlist changes only the starting utilization: 56.1% after the APB
fix of review row R15 (548,023 um2), 57.6% with the CIC bit banks of
release 1.2 (609,432 um2 of cells, 36,492 cells with buffers), 58.7% in
release 1.5 (653,256 um2 at three lanes), 56.3% in release 1.6
(558,155 um2 at two lanes, section Products and lanes), and 56.4% in
release 1.9 (561,429 um2). The outline
check (``make check-outline``) holds the die to the frozen outline and the
start between 55% and 60%.

==========  ==================  ====================
Outline     Width x height      Area
==========  ==================  ====================
core        2436.96 x 1617.84   3.943 mm2
die         2457.12 x 1640.52   4.031 mm2, 1.498:1
==========  ==================  ====================

The delay-line memories form the north strip, 4.72 um below the north edge
and 10 um apart, pins facing the logic band. The strip is 3 x 784.48 + 2 x 10
= 2,373.44 um wide, so it fits a core of 2436.96 um with 63 um to spare.
The comb-state pair sits at the band's west end facing each other (R0 above
MX, about 120 um apart) around the CIC and the front-end pins. The P memories form the south
strip, flush with the south-east corner (MX, pins up), and the multiplier
lanes are placed above their seam. ``u_wz_mem`` sits in the band's east end
119.4 um above the P strip, pins facing down toward the canceller and P1; the
channel carries the pin wires of both macros, and 80 um left router
markers at its mouth (see *Channel mouths* below). The
output queue, registers and APB slave sit above it at the east edge. Every
macro has a 20 um hard keep-out on its pin side only, so neighbours in a
strip can stand 10 um apart. Rows end 5 um short of every macro, because
wells that end closer to a memory break the kit's NWell and nBuLay spacing
rules. The row left above the north strip is removed for the same reason.

Each memory's pin edge lies 0.8 um inside the memory from a line of the
global router's grid (7.2 um cells from the die origin), where the core
allows it, so the pins fall in a cell that lies almost wholly outside the
memory. A cell that held the pins but lay mostly inside the memory had a
capacity of two tracks across its edge, and the first layouts overflowed
there by one track at ``u_wz_mem`` and ``u_dl_mem2``. The P strip keeps its
place on the south edge (its pin edge is 2.2 um past a line), since moving
it would leave the core.

Pins follow the data flow. The front-end pins are on the west edge in the
front end's channel order, ``fe_bits[0]`` at the north end and the
impedance port below the bits. The sample port and APB are on the east
edge. Clock, resets and test pins are on the south edge west of
``u_p_mem0``. Signal pins use Metal3 on the west and east edges (3.36 um
apart) and Metal2 on the south edge. Nothing above Metal5 carries a
signal.

Channel mouths
~~~~~~~~~~~~~~

The channel between ``u_p_mem1`` and ``u_wz_mem`` is 119.4 um tall and
ends at the core's east edge, so every wire between the channel and the
rest of the block leaves through its west end (the mouth), or through the
10 um die margin east of ``u_wz_mem`` and then north. Wires to the logic
above ``u_wz_mem`` turn north at the mouth and pass its north-west corner.
In release 1.2 the global route took 383 horizontal tracks across the
mouth's 17 gcell rows, whose capacity after the router's reserve is 22 or
23 tracks each, and left 9 gcell edges one track over, on the line of the
two memories' west edges from the mouth to 60 um above ``u_wz_mem``. Of the
387 nets that crossed the mouth, 43 had every pin within 57.6 um (eight
gcells) of it on both sides. They belonged to cells that the placer had put
in the mouth itself, and take about one tenth of its capacity.

Cells are therefore kept out of a hard placement blockage from 57.6 um west
to 57.6 um east of that line, from the top edge of ``u_p_mem1`` to 57.6 um
above ``u_wz_mem``. The comb-state pair on the west edge forms the same
shape: the comb gap, which holds the front-end pins, and the band above
``u_cic_mem0`` open only at the pair's east end, so a second blockage of
the same depth stands on both sides of that end, from 57.6 um below
``u_cic_mem1`` to the halo of the north strip. The two blockages take
67,351 um2 of rows, 3.0 % of the rows' area. The flip-flops in the channel
between ``u_p_mem1`` and ``u_wz_mem`` are stitched into the scan chains as
one loop that leaves and returns at the mouth, so that no chain link passes
``u_wz_mem`` through the die margin.

The rest of each channel keeps the memories' pin cells: the tie cells of
their unused pins and the registers that capture their read data or hold
their write data. The trial layouts that led to these rules, and the
overflow of each, are in runs/channel_mouth_r13.rst.

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix found after the base layers are made go in
as a change of the metal and via layers alone. They are placed in small
groups before global placement, with a fixed placement, so that the
placer and the legalizer work around them. Every spare cell is named
``spare_gNN_rR_TYPE_K`` (group, row, cell type, position), so that a
script, or the ``[frozen]`` table of a later change, finds them by the
prefix ``spare_``. They carry no function of the block, and the list of
every spare cell with its place is a hand-off view
(``views/zapateado_dec_spares.txt``).

A group holds the cells that the likely fixes of this block need, in the
types that the netlist already uses:

==================  =====  ====================================================
Cell                Count  Fix it serves
==================  =====  ====================================================
sg13g2_inv_1        4      Invert a control bit. Two, at D and Q, change a
                           register's reset value, because every register
                           resets to 0.
sg13g2_nand2_1      2      Gate a control bit, with an inverter for AND or OR
sg13g2_nor2_1       2      Gate a control bit, with an inverter for AND or OR
sg13g2_a21oi_1      1      Gate a bit with a second term
sg13g2_o21ai_1      1      Gate a bit with a second term
sg13g2_a22oi_1      1      Select between two terms (the netlist's commonest
                           gate after the flip-flop)
sg13g2_mux2_1       1      Put a mux on a data bit
sg13g2_xnor2_1      1      Compare or flip a bit of a count or an address
sg13g2_sdfrbpq_1    2      Add a register bit. The scan twin lets the change
                           join it to a chain.
sg13g2_antennanp    2      Protect a long new wire, one diode a row
sg13g2_tielo        6      Hold the inputs low
==================  =====  ====================================================

The group is two abutted rows, each 38.88 um long: the flip-flops with
two tie cells, and the gates with four, each row with its diode. It takes
293.9 um2, of which 239.5 um2 are spare gates and flip-flops. Each tie
cell drives the inputs of its row's cells next to it, at most seven (the
Liberty fanout limit is 8), on wires of a few microns, 27 fF at most.
Outputs are left open. A spare flip-flop has CLK, D, SCD, SCE and RESET_B
tied low, so it is held in reset, is never clocked and puts no load on a
clock tree. Its clock pin holds a constant, which the sign-off's
constraint check accepts as no missing clock, and its D pin, with no
arrival, is no endpoint. The scan stitching skips ``spare_*``, so the
spare flip-flops stay out of the chains, and the scan checks count them
out by name. Every spare cell and tie net is marked ``dont_touch``, so
that no repair resizes, moves or removes them.

Groups stand on a diamond lattice: rows of groups 190 um apart, groups
380 um apart in a row, and alternate rows shifted by 190 um, so that no
point lies more than 190 um (Manhattan) from a lattice point. A point that
falls in a keep-out moves to the nearest legal place within 95 um, or is
dropped. Where a dropped point leaves a row point more than 200 um from a
group, a group is added there. The keep-outs are the macros, the halos and
strip gaps, the channel mouths, and the narrow macro channels: gaps under
100 um between two macros over the same columns or rows, or between a
macro and the core edge (the strip gaps, the band between ``u_cic_mem0``
and the north strip, and the core margins beside the north strip). The
two 120 um gaps, the comb gap and the channel between ``u_p_mem1`` and
``u_wz_mem``, hold about 3,300 logic cells (the CIC beside the front-end
pins, and the memories' pin cells), so they take groups outside their
mouths, since a fix there would otherwise have no group within 600 um.
The lattice gives 40 groups and 17 are added, 57 in all: 1,311 cells and
16,754 um2. The spare gates and flip-flops (13,652 um2) are 1.7 % of the
other cells' area in the routed block of release 1.3 (785,744 um2), and
the groups with their ties and diodes 2.1 %. With the spares the starting
utilization rises from 57.6 % to 58.0 %.

The distance to a group is set by the delay that a fix may add at the
slow corner. A fix taps a net, runs a wire to the spare and a second wire
from the spare back to the load. ``scripts/spare_reach.py`` (``make
spare-reach``) takes the slow Liberty and the flow's signal wire (2.07
Ohm and 0.173 fF a micron), with every pair of the mix's x1 gates as the
tapped net's driver and the spare, an input slew of 0.2 ns, the wire's
load at the far end and its Elmore delay, and gives the worst added delay:

=============  ======  ======  ======  ======  ======
Distance (um)  50      100     150     200     250
=============  ======  ======  ======  ======  ======
Added (ns)     0.505   0.648   0.836   1.027   1.220
=============  ======  ======  ======  ======  ======

The smallest setup slack of release 1.2 is 1.585 ns at the slow corner,
and the smallest of a canceller stage 1.609 ns (``s2_``, in the stage
table). With 0.5 ns kept for the change's own routing, the budget is
1.085 ns, which the worst pair meets up to 215 um. So every logic cell
outside the narrow channels must have a group centre within 200 um, which
the floorplan check holds. A spare at the far end of its group adds 19 um,
and a tapped net whose driver is already far from its loads slows more,
by up to 0.2 ns, so the reserve covers these cases only in part. The other
loads of the tapped net also slow, by up to 0.4 ns with 200 um of new
wire. The reach is a planning figure; every change is timed by its own
sign-off. In a stage with more slack the reach is longer. With release
1.3's own figures (smallest setup slack 1.452 ns, in stage ``s1_``, and
its stage table) the same rule gives 180 um at the worst path and 195 to
475 um by stage (``make spare-reach``). A fix at 200 um on the worst path
then leaves 0.42 ns of slack, a little under the reserve. Release 1.6's
smallest setup slack, 1.661 ns (stage ``s5_``), gives 230 um at the worst
path and 220 to 505 um by stage, and its spare gates and flip-flops
(13,652 um2) are 1.8 % of the other cells' area in the routed block
(756,113 um2). Release 1.7 is filled, and a change's new wires are
filled around with the clock wires' clearance (section Fill), so the rule
takes a wire at 1.10 times the kit's capacitance. With release 1.7's
smallest setup slack, 1.629 ns, it gives 205 um at the worst path and 200
to 435 um by stage. Release 1.9's new layout has 1.541 ns, which gives 185
um at the worst path and 175 to 490 um by stage, so a fix at 200 um on
that path may have to take a closer group or a stronger cell.

The groups follow the rows, not the units, because the placer decides
where each unit lies. The spare list names, for each group, the unit of
most of the logic cells to which it is the nearest group. In release 1.3,
31 groups lie nearest mostly to the canceller's lanes and control, 8 to the
CIC, 7 to the filter engine, 5 to the output queue, registers and APB
slave, 4 to the front end, and 2 to no logic at all. The 475 logic cells
that stand within a macro halo of a narrow channel can lie up to 332 um
from a group.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps run vertically, 4 um wide at
an 80 um pitch; they are the block's VDD and VSS pins, and the rails drop to
them through stacked vias two cuts wide. Vias as wide as the strap closed
every vertical Metal2 and Metal4 track under the strap at each row, which
took a tenth of the vertical routing capacity. Over every memory, Metal5 straps (2.2 um wide,
20 um pitch) run across the memory's Metal4 supply pins (VDD!, VDDARRAY!
and VSS!, with VDDARRAY! on VDD) and join the TopMetal1 straps above, so
every macro supply pin reaches the grid. TopMetal2 is left to the chip.

Clock trees
-----------

Both trees are built from the south pins. IHP's fanout limit of 8 holds
on the clock nets too, so sinks are clustered by 8 at most. The trees use
sg13g2_buf_4 and sg13g2_buf_8: the part of the clk tree that switches in
every cycle draws about a fifth less than with sg13g2_buf_16 among the
buffers. Up to release 1.5 a sg13g2_buf_16 headed each tree; from release
1.6 a sg13g2_buf_8 does, which took 0.3 mW off the two-lane layout, since
the head cell also heads the tree behind each clock gate. The tree builder
holds its own estimate of the skew to 150 ps. The sign-off reads the
spread of the registers' clock arrivals on the routed wires, which is about
twice that at the slow corner (0.287 ns in release 1.6, 0.275 ns in
release 1.7 and 0.221 ns in release 1.9, about 0.16 ns at the typical
corner), and holds the port
registers to their own bars. Almost
every register group has its own clock gate, and the CIC and the filter
engine each take their clock through one more gate near the root, open in
pass cycles 0 to 31 and 0 to 135, so their branches stop for the rest of
the pass. The SRAM clock pins are taken off clk before the
tree is built and hung on it afterwards, each through two buffers of its
own, at the tap whose measured arrival is about 0.8 ns ahead of the
registers (0.79 to 0.84 ns at the slow corner in the routed block). This
gives the hold margin into the SRAM address, data and mask pins (1.05 ns
needed at the slow corner) and leaves more of the period to the read path.
The sign-off measures the skew at the port registers.

Fill
----

The block is handed over filled. Metal fill stands inside the outline on
Metal2 to Metal5 and TopMetal1, and the rows' gaps hold decap fillers,
whose diffusion, poly and Metal1 bring those layers to the kit's density.
TopMetal2 is the chip's and carries nothing of the block. The kit's
density rules are written for a whole die, and TM2.c can be met only by
the chip. The block's own sign-off therefore leaves them out, and a
variant of it runs them on the filled GDS, with every rule of the layers
that the block draws held to pass.

Densities
~~~~~~~~~

The kit's rules hold each layer's density over the whole layout and, for
Activ and Metal1 to Metal5, over every 800 x 800 um window, stepped by
400 um. The table gives release 1.6's unfilled GDS as measured by
``scripts/density_report.py`` (the global figures equal the kit's deck to
0.01 %), and the fill each layer needs.

==========  ===============  =============  ===========  ===========  ====================
Layer       Global (rule)    Window (rule)  Release 1.6  Worst        Needed
                                            global       window
==========  ===============  =============  ===========  ===========  ====================
Activ       35 to 55 %       25 to 65 %     31.65 %      29.96 %      3.4 points globally
            (AFil.g, g1)     (AFil.g2, g3)
GatPoly     15 % or more     none           22.60 %      17.57 %      none
            (GFil.g)
Metal1      35 to 60 %       25 to 75 %     27.90 %      19.40 %      7.1 points globally
            (M1.j, k)        (M1Fil.h, k)
Metal2      35 to 60 %       25 to 75 %     19.24 %      3.89 %       15.8 points globally
            (M2.j, k)        (M2Fil.h, k)
Metal3      35 to 60 %       25 to 75 %     22.99 %      6.04 %       12.0 points globally
Metal4      35 to 60 %       25 to 75 %     23.33 %      3.51 %       11.7 points globally
Metal5      35 to 60 %       25 to 75 %     13.90 %      3.68 %       21.1 points globally
TopMetal1   25 to 70 %       none           9.93 %       10.00 %      15.1 points globally
            (TM1.c, d)
TopMetal2   25 to 70 %       none           0.00 %       0.00 %       the chip's
            (TM2.c, d)
==========  ===============  =============  ===========  ===========  ====================

The memories cover 41 % of the die and block Metal1 to Metal4 above them.
Their own metal is dense (39 to 48 % on Metal2 to Metal4), so the fill
on those layers goes into the 59 % of the die outside them, where the
routing covers only 5 to 10 %. Metal5 and TopMetal1 are filled over the
memories too.

Decap fillers
~~~~~~~~~~~~~

Only 150,076 um2 of the die lies outside the rows and the memories, too
little for Activ fill to add 3.4 points. The rows' gaps, 1.44 mm2 of
filler cells in release 1.6, are filled with sg13g2_decap_8 and
sg13g2_decap_4 where they fit and sg13g2_fill_2 and sg13g2_fill_1
elsewhere. A decap_8 carries 6.36 um2 of Activ and 7.26 um2 of Metal1,
where a fill_8 carries 5.33 and 3.38. On release 1.6's layout this gives
Activ 35.74 % (worst window 31.67 %), GatPoly 23.84 % and Metal1 38.21 %
(worst window 33.72 %), so no Activ, GatPoly or Metal1 fill shapes are
drawn. The decaps add about 0.08 mW of leakage at the typical corner
(791 pW for each decap_8 in the kit's Liberty). They are placed after
routing, where the router's Metal1 is only via landings on the cells'
pins.

Fill shapes
~~~~~~~~~~~

The shapes are squares, placed by the router's density fill from the
project's rules file (``flow/fill_rules.json``). The sizes and spacings come
from the kit's filler rules.

==========  ==================  ===================  =====================  ==========================
Layer       Width (rule)        Between fill (rule)  To other metal (rule)  Chosen
==========  ==================  ===================  =====================  ==========================
Metal2 to   1 to 5 um           0.42 um (MnFil.b)    0.42 um (MnFil.c)      5, 3, 1.5 and 1 um;
Metal5      (MnFil.a1, a2)                                                  0.42 um and 0.42 um
TopMetal1   5 to 10 um          3 um (TM1Fil.b)      3 um (TM1Fil.c)        10 and 5 um; 3 um and 3 um
            (TM1Fil.a, a1)
==========  ==================  ===================  =====================  ==========================

Every shape keeps 1 um from the die edge (3 um on TopMetal1), so the
chip's own fill around the block keeps its spacing.

Spacing to signal wires
~~~~~~~~~~~~~~~~~~~~~~~

A fill shape beside a 0.45 um thick wire adds about 0.037 fF/um of
lateral coupling at 0.42 um, 0.016 fF/um at 1 um and 0.008 fF/um at 2 um
(parallel plates in oxide, each side), against an average of 0.15 fF/um
on release 1.6's wires at the nominal scale. Fill above or below a wire adds about 0.02 fF/um
whatever its lateral spacing. On release 1.6's layout, fill of Metal1 to
Metal5 and TopMetal1 measured as follows with the sign-off's extraction
rules at their nominal scale.

===============  ============  ===================  ==============  ==========
Spacing to       Added net     Worst window         Setup, slow     Hold, fast
other metal      capacitance   (Metal2, Metal3)     (release 1.6:   (release
                                                    +1.661 ns)      1.6: +0.064)
===============  ============  ===================  ==============  ==========
2.0 um           +3.6 %        not measured         not timed       not timed
1.0 um           +5.1 %        17.44 %, 19.59 %     +1.632 ns       +0.076 ns
0.42 um          +8.9 %        27.56 %, 26.83 %     +1.626 ns       +0.085 ns
===============  ============  ===================  ==============  ==========

The worst window lies over the canceller (x 800 to 1,600 um, y 400 to
1,200 um), whose routing leaves few gaps wider than 1 um plus twice the
spacing. Only the kit's minimum of 0.42 um brings it over 25 %, and its
cost in setup slack is 35 ps, so 0.42 um is used on every signal layer.
Filled alone at 0.42 um, each layer added this share to the nets'
capacitance: Metal2 1.2 %, Metal3 2.6 %, Metal4 2.8 %, Metal5 2.6 % and
TopMetal1 1.8 %.

Keep-outs
~~~~~~~~~

The fill keeps wider clearances from three kinds of shapes:

==================  ==========  =====================  ==========================================
Shapes              Clearance   Layers                 Reason
==================  ==========  =====================  ==========================================
Clock wires         2.0 um      the wire's own and     Less load on the trees, whose skew and the
                                the ones above and     memories' 0.8 ns clock advance were set
                                below                  unfilled
Memory signal pins  3.0 um      Metal2 to Metal5       The read paths bind, and a change can reach
                                                       the pins without removing fill
Spare cells         2.0 um      Metal2 to Metal5       A metal-only change lands on their pins
                                                       without removing fill
==================  ==========  =====================  ==========================================

On release 1.6's layout, a clearance on the clock wires' own layer alone
left the clock nets 13.1 % more capacitance, because fill above and below
them coupled as much as fill beside them. With the layers above and below
cleared too, they gain 1.8 %, and all nets together 7.7 % in place of
10.4 %. Every window still meets 25 %.

Where the fill lives
~~~~~~~~~~~~~~~~~~~~

The metal fill is held in the database as special wiring of the net
``FILL``, of ground type, with the DEF shape type FILLWIRE. It connects to
nothing and floats in silicon. The router's extraction skips the
database's fill objects (the DEF FILLS section): on release 1.6's layout,
6,833 Metal3 fill shapes kept as fill objects changed the capacitance of
none of its 43,034 nets, and the same shapes as special wiring changed
2,624. Held as special wiring, the fill is seen by the flow's final
extraction and by the sign-off's, which reads the same DEF. Both take the
fill as grounded, which overstates the capacitance of floating fill, so
the filled setup figures are pessimistic. The true hold figures lie
between the unfilled and the filled readings, and both must pass.

The GDS carries the fill on each metal's drawing datatype, because the
sign-off holds the GDS's metal to the database's special wiring. The
density rules count drawing and fill datatypes alike.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change takes out every fill shape that overlaps the box
around a touched net's pins, widened by 10 um, and routes the change in
the room that this leaves. The fill stage then fills the holes by the same
rules and keeps the rest of the fill as it was. *zapateado_dec
integration notes*, section Metal fill, gives the steps.

TopMetal2
~~~~~~~~~

The block draws nothing on TopMetal2 (requirements, Layers), so the
kit's TM2.c (at least 25 % globally) reads 0 % on the block alone and
fails at block level. This is the layer plan's, not the layout's. The
density rules therefore run in the sign-off's variant ``density``, where
TM2.c stands open in signoff/pending with a row narrowed to that variant,
and the block's own variant ``block`` leaves them out. Any other density
rule that fails fails the density run, and with it ``make signoff``.
TM2.d (at most 70 %) passes, and ``make check-topmetal2`` holds the GDS to
no TopMetal2 shape. The chip
meets TM2.c by filling TopMetal2 over the whole die, the block's outline
included, with squares of 5 to 10 um at 3 um (TM2Fil.a, TM2Fil.a1,
TM2Fil.b) that keep 3 um from its own TopMetal2 (TM2Fil.c). No block pin
or wire lies on TopMetal2, so the chip's fill over the block needs no
keep-out.

The slit rules (Slt.i) apply to plates wider than 35 um. The block's
widest plate is the 4 um TopMetal1 strap, and no fill shape is wider
than 10 um.

Fill measurements
~~~~~~~~~~~~~~~~~

Release 1.7's GDS, measured by ``make density-report``, meets every
global and window figure of the kit but TM2.c. The tightest margins are
Activ's global minimum (0.74 points, about 30,000 um2) and the Metal3 and
Metal4 windows over the canceller. Should a later layout lose Activ, the
150,076 um2 outside the rows and memories can take Activ fill worth about
one point.

==========  ========  ===========  ===========  ==============
Layer       Global    Window min   Window max   Tightest margin
==========  ========  ===========  ===========  ==============
Activ       35.74 %   31.67 %      42.14 %      0.74 (AFil.g)
GatPoly     23.84 %   17.83 %      31.94 %      8.84 (GFil.g)
Metal1      38.21 %   33.72 %      42.63 %      3.21 (M1.j)
Metal2      42.11 %   30.92 %      54.41 %      5.92 (M2Fil.h)
Metal3      40.57 %   26.12 %      49.30 %      1.12 (M3Fil.h)
Metal4      44.05 %   27.17 %      50.53 %      2.17 (M4Fil.h)
Metal5      54.04 %   27.20 %      62.28 %      2.20 (M5Fil.h)
TopMetal1   39.99 %   28.88 %      43.88 %      14.99 (TM1.c)
TopMetal2   0.00 %    0.00 %       0.00 %       open (TM2.c)
==========  ========  ===========  ===========  ==============

The picture shows the fill of Metal2 to TopMetal1 in the shipped GDS, a
panel a layer, brighter where denser (``make picture``).

.. image:: fill.png
   :width: 600

Against release 1.6 on the same logic cells and wires, the sign-off's
extraction gives the nets 7.2 % more capacitance at the typical corner
(502.1 to 538.2 pF), the signal nets 7.4 % and the clock nets 1.8 %.
The decap fillers add 0.076 mW of leakage and the wires 0.07 mW of
switching power in the sign-off's workload. A metal-only change's new
wires are filled around with the clock wires' clearance, so the spare
reach takes a wire at 1.10 times the kit's unfilled capacitance, the
99th percentile of the cleared clock nets (205 um at the worst path).

RTL freeze
----------

The RTL was frozen at commit f011886 (three multiplier lanes), with the die
outline of 2457.12 x 1640.52 um derived under *Floorplan*. Since then six
changes were made. The first, for the APB transfer that never ended
(review row R15), at commit 1316ecb, is the RTL of release 1.0. The second
lowers δ to 2^27 (review row R23), at commit 4e51fb1, and is the RTL of
release 1.1. It entered the routed layout of release 1.0 as a functional
ECO, so the floorplan, pins, clock tree and placement of release 1.0 stand
in release 1.1. The third is the power recovery of release 1.2 (the CIC
block update, the delay-line reads, the memory enables and the unit clock
gates, commits a1596f0, dc4b54d and 52f9b9e), which is laid out afresh in the same
outline, macro places, pins and pin order. Release 1.3 lays the same RTL out
again, with spare cells and the channel-mouth blockages. The fourth change,
for release 1.4, lowers P_MAX to 3 x 2^26 and regresses half the
difference of the first two EOG channels (section Correlated EOG
regressors), and is laid out afresh in the same outline, macro places,
pins and pin order. An RTL change needs a reason from
a report, a review or a failing test, named in its commit, and the outline
stays as it is.

The fifth change, for release 1.5, carries the remainder ρ of each entry
of P below its LSB through the update (section Update), so that the
canceller keeps its forgetting at every legal m. It adds words 6 and 7 of
each channel to the P memories' reads and writes and is laid out afresh
in the same outline, macro places, pins and pin order.

The sixth change, for release 1.6, changes no function. It builds two
lanes where the first synthesis had chosen three (section Products and
lanes), which no output depends on, takes out registers and logic that
did no function work, and is laid out afresh in the same outline, macro
places, pins and pin order. Every output of the testbench's runs, the
halfscale run and the canceller's unit cases is bit-exact to release 1.5.

Level
-----

The design is one flat level, ``zapateado_dec``, whose limits are the
specification's in ``signoff/zapateado_dec.limits.toml``. Flat timing
across a hierarchy does not apply, because there is no hardened block
inside.
