R23 δ study
===========

After a restart or a P reset a channel starts its update from P = δI. With
a steady impedance level its first update should leave P33 = δ / (λ + δ
x3²), about 1/x3², as a small remainder of δ minus k3 π3. The reciprocal r
is rounded to 2^-22, and that rounding moves k3 π3 by up to 2^-23 δ² x3².
With δ = 14336 this is 24.5 at full scale, so P33 is stored negative
for 13,621 of the 65,536 impedance words at m = 6, the next update resets
P, and a channel with small EOG regressors loops between δI and a reset.
This is row R23 of the *zapateado_dec design review*, analysed in *P
resets in the midframe run*.

δ = 2^27 (2048.0) is the fix. The rounding term falls with δ² to 0.5 at
full scale, half of the remainder, and no impedance word leaves P33 at or
below 0 at m = 6, 10 or 15. The same change removes the P resets from
q < 0 that the long-check signals gave after a restart. The earlier record
took these to come from the rounding of k. The instrumented update below
shows that they come from its limit instead. With P = δI the gain can
reach ½ sqrt(δ/λ), which is 60.3 for δ = 14336 and 22.8 for δ = 2048,
while k is saturated at ±32. A clipped gain leaves P indefinite, and the
next update finds q < 0.

What was run
------------

Every figure below comes from the model of release 1.1, whose only change
from release 1.0 is ``DELTA = 1 << 27``, with DELTA set by the script:
``model/delta_study.py`` sets ``zm.DELTA`` for each run. ``p_identity`` reads DELTA at call time and
``Core`` writes it at reset. The script checks both before each run, and
checks that its own copy of the update, used for the variants of r and k,
gives the model's results in 300 random trials. Python 3.11.7 and NumPy
2.4.6 were used, with 4 processes, from the top of the repository.

=========================================================  =======  ======================
Command                                                    Time     Result
=========================================================  =======  ======================
``python3 model/delta_study.py``                           238 s    ``PASS``
``python3 model/delta_study.py --quick``                   6 s      ``PASS``
``python3 model/delta_study.py --bad``                     14 s     ``FAIL``, exit 1
``python3 model/long_checks.py``                           87 s     ``PASS``
the same with ``zm.DELTA = 7 << 27``, see below            82 s     ``PASS``
``python3 model/test_model.py``                            4 s      11 passed, 0 failed
=========================================================  =======  ======================

The long checks with the old δ were run from ``model/`` as::

   python3 -c "import sys, zapateado_model as zm; zm.DELTA = 7 << 27;
   import long_checks; sys.argv = ['long_checks.py']; sys.exit(long_checks.main())"

The study compares these updates. The 24-bit r gives r 24 significant bits,
``r = floor((2^(39+s) + γ) / (2γ))`` with ``s`` chosen from γ, and forms
``k = sat24(rnd(r π, 20 + s))``.

=================  ===========  ==========================
Name               δ            r
=================  ===========  ==========================
δ 14336            7 x 2^27     as specified (before)
δ 2048             2^27         as specified (the fix)
δ 4096             2^28         as specified
δ 2896             2896 x 2^16  as specified
δ 1024             2^26         as specified
r24, δ 14336       7 x 2^27     24 significant bits
r24, δ 4096        2^28         24 significant bits
r24, δ 2048        2^27         24 significant bits
=================  ===========  ==========================

Results before and after
------------------------

The long-check runs drive channel 40 through ``Canceller`` of
``long_checks.py`` for 4 s after a restart, with the long-check EOG of
seeds 1, 2 and 3 and the gains 0.25, -0.2 and 0.15. The error is the RMS of
e minus the EEG after the first second, as a fraction of full scale, and
the reduction is the median over half seconds after the first second, as
check (b) computes it. Resets are summed over the three seeds, and errors
are the mean of the three. The restart run is described below. Every
figure is from the full run of ``delta_study.py``, except the last two
rows, which are from the two runs of ``long_checks.py``.

=============================================  ================  ================
Figure                                         δ 14336           δ 2048
=============================================  ================  ================
sweep, words with P33 <= 0, m 6                13621             0
sweep, words with P33 <= 0, m 10               13555             0
sweep, words with P33 <= 0, m 15               13551             0
sweep, smallest abs(z0) with P33 <= 0, m 6     14709             none
sweep, largest P33 error, m 6                  24.8265           0.5029
sweep, largest P33 error, m 10                 24.4477           0.4998
sweep, largest P33 error, m 15                 24.4237           0.5003
sweep, smallest P33, m 6                       -23.5704          0.5079
long checks, resets, m 6, z0 12000             113               0
long checks, resets, m 6, z0 18000             253               0
long checks, resets, m 10, z0 12000            19                0
long checks, resets, m 10, z0 18000            95                2
long checks, updates with k at its limit       918               0
long checks, error, m 6, z0 12000              0.02004           0.02004
long checks, error, m 10, z0 12000             0.00630           0.00628
long checks, error, m 10, z0 18000             0.00857           0.00756
long checks, reduction, m 10, z0 12000         16.6 dB           16.6 dB
long checks, reduction, m 10, z0 18000         15.1 dB           15.2 dB
restart at z0 19830, resets in 8000 updates    4000              0
restart at z0 19830, first P33 (exact 2.73)    -2.026            2.688
restart at z0 19830, error from update 1000    0.03566           0.01325
updates from δ to P_MAX, m 6                   9                 133
updates from δ to P_MAX, m 10                  137               2129
updates from δ to P_MAX, m 15                  4376              68141
``long_checks.py`` (b), reduction after 1 s    18.5 dB           18.5 dB
``long_checks.py`` (d), P resets               5                 1
=============================================  ================  ================

The largest P33 error is taken over abs(z0) >= 8192. At m = 6 every reset
of the long-check runs falls in the first second, so the error after it
does not change. The error at m = 6 is mostly EEG that the short memory
fits, and it is the same for every update compared. ``long_checks.py``
gives the updates to P_MAX counted from 0, so it prints 8 and 136 before
and 132 and 2128 after. Both of its runs end with ``PASS``.

Restart with a steady level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run starts at m = 6 from δI with a steady impedance word z0, 8000
updates. The EOG regressors are either 0 or the long-check EOG of seed 1
divided by 128 (about 0.003 of full scale at most), and d holds the EEG,
the EOG artifact scaled alike and 0.05 x3 of impedance coupling. The error
is the RMS of e minus the EEG over updates 1000 to 7999, as a fraction of
full scale. The table gives the runs with the EOG at 0.

=======  =======  ================  ========  =======  ================  ========
z0       δ 14336                              δ 2048
         resets   P33 (exact)       error     resets   P33 (exact)       error
=======  =======  ================  ========  =======  ================  ========
14709    4000     -0.031 (4.961)    0.03566   0        4.908 (4.951)     0.01316
16000    0        1.571 (4.193)     0.01318   0        4.100 (4.186)     0.01318
18168    4000     -4.012 (3.252)    0.03567   0        3.176 (3.248)     0.01320
19830    4000     -2.026 (2.730)    0.03566   0        2.688 (2.727)     0.01325
24000    0        10.496 (1.864)    0.01330   0        2.040 (1.862)     0.01330
28000    4000     -11.043 (1.369)   0.03568   0        1.393 (1.369)     0.01334
32767    4000     -20.444 (1.000)   0.03570   0        1.143 (1.000)     0.01341
-32768   4000     -21.333 (1.000)   0.03570   0        1.016 (1.000)     0.01341
=======  =======  ================  ========  =======  ================  ========

P33 is the value after the first update, and the exact value in brackets
is that update in floating point. With the EOG at 1/128 every level gives
the same resets, except 14709, where the EOG lets the channel out of the
loop after 34 resets. A channel in the loop learns on every second update
only, and its error stays at about 0.0357, almost three times the 0.0133 of
a channel that converges. At z0 = 19830 the error over updates 100 to 999
is 0.03476 before and 0.01282 after.

The instrumented update
~~~~~~~~~~~~~~~~~~~~~~~

The first reset from q < 0 with δ = 14336, m = 6, z0 = 12000 and seed 1 over
2 s (the case of *P resets in the midframe run*) is at update 4. The script
repeats update 3 from the same P and x as specified, with k not saturated,
and with k not rounded (kept to 2^-38), and forms q of update 4 from each::

   update 3, x [11299, 274339, -20879, 3072000, 0, 0], next x [6223, 251722, -20993, 3072000, 0, 0]
   as specified  gamma 1.6173 r 2593359 k limited True, k [-9.528, 32.0, -8.138, -3.086, 0.0, 0.0], gain wanted [-9.528, 46.291, -8.138, -3.086, 0.0, 0.0]
                 next q -0.3729, new diagonal [13307.916, 9283.287, 12873.682, 46.193, 15268.124, 15268.124]
   k unlimited   gamma 1.6173 r 2593359 k limited False, k [-9.528, 46.291, -8.138, -3.086, 0.0, 0.0], gain wanted [-9.528, 46.291, -8.138, -3.086, 0.0, 0.0]
                 next q +0.2119, new diagonal [13307.916, 8196.338, 12873.682, 46.193, 15268.124, 15268.124]
   k unrounded   gamma 1.6173 r 2593359 k limited True, k [-9.528, 32.0, -8.138, -3.086, 0.0, 0.0], gain wanted [-9.528, 46.291, -8.138, -3.086, 0.0, 0.0]
                 next q -0.3729, new diagonal [13307.916, 9283.287, 12873.682, 46.193, 15268.124, 15268.124]

The EOG regressor g1 is only 0.03 of full scale, so after three updates P
is still large along it and π1 = 74.9. The wanted k1 of 46.3 is saturated
to 32, and P11 keeps 1087 too much. Only the entries of row 1 use k1, so
the stored P is no longer the symmetric update and turns indefinite.
Without the limit, q of update 4 is +0.212, and without the rounding of k
it is still -0.373. The whole runs agree. With k not saturated the 12 runs
give 0 resets at m 6 and 3 at m 10, z0 18000 (the late resets below). With
k not rounded they give exactly the resets of the specified update.

Every impedance word
~~~~~~~~~~~~~~~~~~~~

The sweep runs the first update from δI with x = (0, 0, 0, z0 x 2^8, 0, 0)
for all 65,536 words. The worst word is the first in word order on a tie.

========  ==  ========  =========  =========  =======================  ===============
Update    m   P33 <= 0  smallest   max error  worst word               smallest P33
                        abs(z0)               (P33, exact)
========  ==  ========  =========  =========  =======================  ===============
δ 14336   6   13621     14709      24.8265    7fcb (25.8297, 1.0032)   7f5c (-23.5704)
δ 14336   10  13555     14916      24.4477    7fcb (25.4509, 1.0032)   7f5c (-23.2247)
δ 14336   15  13551     14953      24.4237    7fcb (25.4268, 1.0032)   7f5c (-23.2028)
δ 2048    6   0         none       0.5029     7f6d (1.5114, 1.0085)    7ffc (0.5079)
δ 2048    10  0         none       0.4998     7fec (0.5009, 1.0007)    7ffc (0.5005)
δ 2048    15  0         none       0.5003     7fec (0.5005, 1.0007)    7ffc (0.5000)
========  ==  ========  =========  =========  =======================  ===============

The max error is taken over abs(z0) >= 8192. The worst word after the fix
at m = 6, for the canceller's unit testbench, is 0x7f6d (z0 = 32621). Its
P33 is 1.5114 against an exact 1.0085, an error of +0.5029. The smallest
P33 is at 0x7ffc (z0 = 32764), 0.5079 against 0.9998.

The bound
~~~~~~~~~

Take x = (0, 0, 0, x3, 0, 0) from δI, with x3 in units of full scale.
π3 = δ x3 and q are then exact, because δ is a whole number of units
(a multiple of 2^16 LSB) and x3 = z0 x 2^8 LSB, so the sum of step 2 is a
multiple of 2^23. The stored P33 differs from δ / γ, with γ = λ + δ x3²,
by at most::

   E(x3) = c (2^-23 δ² x3² + 2^-19 δ |x3| + 2^-17 + 2^-17 (δ x3 / γ)²)
           + 2^-17 + |c - 1/λ| δ λ / γ,        c = 1 + C_full[m] / 2^24

The terms are the rounding of r (half an LSB of 2^-22 times π3²), the
rounding of k (half an LSB of 2^-18 times π3), the rounding of k π, the
rounding of γ, the rounding of the scaling and the difference between
C_full[m] / 2^24 and 1/λ - 1. The bound holds while k3 is not saturated.
The gain from δI is at most ½ sqrt(δ/λ), so this needs δ < 4096 λ.

The r term dominates. It stays below the remainder 1/x3² while δ² x3⁴ <
2^23, so δ must be below 2^11.5 = 2896 for the words at full scale
(abs(x3) = 1, z0 = -32768). With δ = 2048 the check of the full run gives::

   m  6: bound at full scale 0.5119, remainder 0.9995, margin +0.4876, largest gain 22.81 of 32, 65536 words, over their bound 0, P33 <= 0 0
   m 10: bound at full scale 0.5044, remainder 0.9995, margin +0.4951, largest gain 22.64 of 32, 65536 words, over their bound 0, P33 <= 0 0
   m 15: bound at full scale 0.5039, remainder 0.9995, margin +0.4956, largest gain 22.63 of 32, 65536 words, over their bound 0, P33 <= 0 0

The script fails if a word exceeds its E(x3), if a P33 is at or below 0, if
E(1) reaches the remainder or if the gain reaches 32. ``--bad`` runs the same
check on δ = 14336, and it fails as it should::

   m  6: bound at full scale 24.9167, remainder 0.9999, margin -23.9168, largest gain 60.34 of 32, 65536 words, over their bound 1738, P33 <= 0 13621
   m  6: words over their bound have abs(z0) 78 to 946
   FAIL bound m=6, bound m=10, bound m=15 (bound checked with the old delta)

The 1738 words over their bound are those where k3 is saturated. For a
regressor in any direction the r term gives δ² abs(x)⁴ < 2^23, or
abs(x)² < √2 with δ = 2048. A scan of x = (g, g, g, z0 x 2^8, 0, 0) at
z0 = -32768 and 32767, m = 6, found the first reset on the second update
from δI at abs(x)² = 1.446.

The alternatives
----------------

============  ========  =========  ======  =========  ==========  =========  ==============
Update        sweep,    max        gain    abs(x)²    long-       restart    updates to
              P33 <= 0  error      limit   at the     check       runs       P_MAX,
              (m 6)     (m 6)              first      resets      with       m 6 / 10 / 15
                                           reset      (12 runs)   resets
============  ========  =========  ======  =========  ==========  =========  ==============
δ 14336       13621     24.8265    60.34   1.000      480         12 of 16   9 / 137 / 4376
δ 2048        0         0.5029     22.81   1.446      2           0          133 / 2129 /
                                                                             68141
δ 4096        1571      2.0154     32.25   1.000      2           2 of 16    89 / 1419 /
                                                                             45427
δ 2896        0         1.0079     27.12   1.018      2           0          111 / 1774 /
                                                                             56787
δ 1024        0         0.1273     16.13   2.905      2           0          177 / 2838 /
                                                                             90854
r24, δ 14336  0         0.0281     60.34   2.288      860         0          as δ 14336
r24, δ 4096   0         0.0080     32.25   none       2           0          as δ 4096
r24, δ 2048   0         0.0040     22.81   none       2           0          as δ 2048
============  ========  =========  ======  =========  ==========  =========  ==============

The max error is for abs(z0) >= 8192. The gain limit is sqrt(δ/λ) / 2 at
m 6. A first reset at abs(x)² = 1.000 means that the scan found one
already with g = 0. Every update with δ 4096 or less gives the long-check
errors of δ 2048 within 0.00005 of full scale. The two with δ 14336 are up
to 0.001 worse at m 10 and z0 18000, where their late resets run on. Every
long-check reduction is within 0.1 dB of δ 2048.

- δ 4096 leaves P33 at or below 0 from abs(z0) = 27,518 at m 6 and loops
  at z0 = -32768. Its gain limit is above 32.
- δ 2896 has no margin. Its smallest P33 is 0.0076 (word 0x7f5b at m 6).
- δ 1024 does better than δ 2048 on the sweep, with a largest error of
  0.127 against 0.503 and a smallest P33 of 0.88 against 0.51 at m 6, and
  with a first reset at abs(x)² = 2.9 against 1.45. It is equal on the
  long-check and restart figures. Its P_MAX run is a third longer (177
  against 133 updates at m 6, 2838 against 2129 at m 10).
- The 24-bit r with δ 14336 removes the sweep failures and the restart
  loops, but k is still saturated after a restart, and the long-check runs
  give 860 resets against 480.
- The 24-bit r with δ 2048 lowers the sweep error to 0.004 and is equal to
  δ 2048 on every other figure. It needs a wider divider and a shift in
  step 6 whose cycle cost was not checked.

δ = 2^27 is chosen. It keeps the specified arithmetic, and its bound holds
for every impedance word with a margin of 0.49 against a remainder of 1.0.
Its gain of 22.8 stays inside the range of k. δ 1024 adds margin to a
bound that already holds, at the cost of a longer P_MAX run, which row R23
already names as the cost of this fix. The 24-bit r adds margin only on the
sweep and changes the divider.

Resets that remain
------------------

With δ = 2048 three kinds of P reset were still seen.

- After long operation P can come close to singular, and a rounding then
  makes it indefinite. In the long-check runs at m 10 and z0 18000, seed 1
  resets at update 11,945 (P33 at or below 0) and seed 3 at update 12,981
  (q < 0), with k not saturated. Every update compared gives these two
  resets, seed 1 between updates 11,000 and 11,952. P33 has then settled
  near 2^-m / x3², 0.0031 or about 200 LSB. With δ 14336 the δI after such
  a reset starts a run of resets through the limit of k (58 after the first
  second for seed 1, against 1). The impedance step of ``long_checks.py``
  (d) gives 1 reset (5 with δ 14336).
- A direction that x excites only weakly, off the axes of P, grows until
  the gain reaches the limit of k. With x = (0.3, 0, 0, 12000 x 2^8, 0, 0)
  held steady at m 6, 11 of 2000 updates reset, the first at update 167
  (44 with δ 14336, from update 44). None reset at m 10 in 2000 updates.
  This is the weakness of correlated regressors listed in *Model checks*.
- After δI, a regressor with abs(x)² above about √2 can leave P indefinite.

None of these repeats on every second update. The update after a reset
starts from δI, where the gain is at most 22.8 and P33 stays positive for
every impedance word, so a steady impedance cannot bring the channel back
into the loop of R23.

What was not checked
--------------------

- No RTL was simulated. ``rtl/mem_init.sv`` and ``rtl/rls_canceller.sv``
  in the work tree hold P_DELTA = 0x0800_0000, and the RTL was taken to
  match the model.
- The testbench cases (midframe, pmax and the others) were not regenerated
  or run with the new δ in this study, so the 18 resets of the midframe run
  were not counted after the fix.
- The sweep was run at m 6, 10 and 15 only. The bound E(x3) covers every m.
- General regressors were checked only by the scan of (g, g, g, z0 x 2^8)
  at z0 = -32768 and 32767, m 6, and by the restart runs with EOG at 1/128.
- The restart runs were made at m 6 only.
- Whether a 24-bit r fits the slot's cycle budget.
- The late resets near update 12,000 were not analysed beyond the diagonal
  of P at the reset.
- ``long_checks.py --quick`` fails check (a) at m 10 with both δ, because
  the growth of P00 over the 749 quiet updates of its 1500 is 0.32 of
  1/λ, below the 0.5 that the check asks for. With δ 2048 it
  also fails because the diagonals reach P_MAX only at update 2128. The
  full run passes, and ``long_checks.py`` was not changed.
- As in the long checks, the decimator and the modulator noise were not run.
