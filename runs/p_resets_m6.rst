P resets in the midframe run
============================

After a restart every channel starts its update from P = δI with δ =
14336.0. Its first update with a steady impedance subtracts the product k π
from that large diagonal and should leave P33 near 1/x3², below 5 for the
impedance levels concerned. The reciprocal r that forms k is rounded to an
integer in units of 2^-22. For a large γ it has only about ten significant
bits, so its rounding error times δ is larger than the value that should
remain, and the stored P33 comes out negative whenever r was rounded up far
enough. The next update of that channel finds the negative diagonal in step
1 and resets P (*zapateado_dec specification*, section Update). This is the
cause of row R23 of the *zapateado_dec design review*. It follows from the
specified arithmetic and does not depend on m.

What was run
------------

Every result below comes from the reference model in ``model/``, which was
not changed. The probe scripts wrap ``rls_update`` to log x, e, w and the
diagonal of P for every update and are kept in ``build/probeE`` (not
committed). Each was run from that folder with Python 3.11 and NumPy 2.4.

=======================  ===================================================
Script                   Run
=======================  ===================================================
``probe.py midframe``    the midframe case as ``make_cases.py`` builds it,
                         nominal APB landings
``across_m.py``          the midframe and workload cases with every
                         LAMBDA_M write of 6 or less replaced by m = 6..10
``sweep.py``             first update from δI with x = (0, 0, 0, z0 x 2^8,
                         0, 0) for all 65536 impedance words
``realistic.py``,        channel 40 of the long checks (two seconds of EOG
``live.py``              with seed 1), steady impedance, live or zero EOG
``compare.py``,          the same probes with a changed update, see
``sweep_error.py``       Proposed fix
=======================  ===================================================

Findings in the midframe run
----------------------------

The run makes 876 updates, 751 of them at m = 6. It gives 18 P resets, every
one from the diagonal check and none from q < 0. Nine channels reset twice
each, which is more than the two named in R23::

   Counter({(12, 'diag'): 2, (28, 'diag'): 2, (55, 'diag'): 2, (61, 'diag'): 2,
            (76, 'diag'): 2, (92, 'diag'): 2, (98, 'diag'): 2, (112, 'diag'): 2,
            (113, 'diag'): 2})

In all 34 updates that store a diagonal at or below zero, the diagonal is
P33, the impedance level. The collapsing updates all start from δI with x4 =
x5 = 0, because the impedance words of this case are written once in pass 3,
and with EOG regressors of at most 26364 LSB (0.0031 of full scale). The
case restarts every channel at each EOG switch, so channel 12 runs δI, P33 <
0, reset, δI, P33 < 0, reset and so on, which is the every-other-frame
pattern of R23. Channel 12, for example::

   m=6 why=     e=       14 x=[17, 17, -7, 4651008, 0, 0]
        diag=[939524096, 939524096, 939524096, 939524096, 939524096, 939524096]
     -> new=[954437176, 954437176, 954437176, -262962, 954437176, 954437176]
   m=6 why=diag e=      667 x=[4096, 3408, 48, 4651008, 0, 0]
        diag=[954437176, 954437176, 954437176, -262962, 954437176, 954437176]

Channels 13 and 74 have a steady impedance of similar size and never reset.
In their case r was rounded down, so P33 is positive but still wrong by a
factor of 2 to 2.5. P33 is given in units of 1.0 (2^16 LSB), and the exact
value is δ / (λ + δ x3²) in floating point.

=======  =======  ======  =======  ====  =========  ==========
Channel  z0       γ       r exact  r     P33 exact  P33 stored
=======  =======  ======  =======  ====  =========  ==========
12       18168    4408.0  951.53   952   3.25       -4.01
28       -19457   5055.5  829.65   830   2.84       -3.30
13       -16691   3720.6  1127.33  1127  3.85       8.14
74       -20000   5341.6  785.22   785   2.68       6.77
=======  =======  ======  =======  ====  =========  ==========

Why a large impedance level
---------------------------

With P = δI and x mostly along x3, γ is close to δ x3² and r = 2^22 / γ.
The rounding of r by up to half an LSB moves k3 π3 by up to δ / (2 r),
which is about δ² x3² / 2^23, while the exact remainder is about 1 / x3².
The stored P33 can therefore turn negative once δ² x3⁴ > 2^23. With
δ = 14336 that is abs(x3) > 0.45 of full scale, or abs(z0) above about
14,720. The sweep agrees:

==  ===========================================  ================
m   words of 65536 that leave P33 at or below 0  smallest abs(z0)
==  ===========================================  ================
6   13621                                        14709
7   13585                                        14916
8   13569                                        14916
10  13555                                        14916
15  13551                                        14953
==  ===========================================  ================

m enters only through λ in γ, so it makes almost no difference. The
midframe run with LAMBDA_M forced to 7, 8, 9 or 10 gives the same 18
resets on the same nine channels. Review row M1 looked at resets from
q < 0 when P becomes nearly singular at m = 4 and 5. That is a different
path and did not cover this one. In the midframe run 41 channels start from
δI at m = 6 with abs(z0) above 14709. Nine of them had r rounded up far
enough.

Other signals
-------------

======================================  ====  ============  ======================
Run                                     m     P resets      Cause
======================================  ====  ============  ======================
midframe                                6     18 (876)      P33 after δI
midframe, LAMBDA_M forced               7-10  18 (876)      P33 after δI
workload, LAMBDA_M before enable        6-10  0 (271)       none
sine (canceller off)                    10    0 (0)         none
impedance                               10    3 (444)       P44, P55 after a step
long-check EOG, z0 12000                6     135 (8000)    132 q < 0, 3 diagonal
long-check EOG, z0 12000                10    16 (8000)     q < 0
long-check EOG, z0 18000                6     253 (8000)    247 q < 0, 6 diagonal
EOG at zero, z0 19830                   6     4000 (8000)   P33 after δI
EOG at zero, z0 12000                   6     0 (8000)      none
======================================  ====  ============  ======================

The number of updates is shown in brackets. The workload case does not hit
the problem because none of its first updates from δI combines a steady
impedance with abs(z0) above 14709. In the impedance case (m = 10) the same
cancellation shows in P44 and P55 after a step. With z0 = 19830 and the EOG
held at zero, channel 40 resets on every second update for the whole two
seconds and never leaves the loop, because the same x gives the same γ and
the same r each time. At this level an EOG regressor of 200,000 LSB (0.024
of full scale) kept P33 positive and one of 70,000 LSB did not.

The long-check signals over two seconds also give resets from q < 0 at
m = 6 and m = 10, all within the first 900 updates (z0 12000) or 1300
updates (z0 18000) after the restart. The model check (a) in *Model checks*
reported 0 resets at m = 6 over 1.5 s with the same seed, and this probe
also gives 0 over 1.5 s. The 2 s run draws a different blink and saccade
sequence. Rounding r to more bits cuts these resets at m = 6 with
z0 = 12000 but not the others (see below). They come from the same large δ
through another rounding (k in units of 2^-18 times π near δ), which was
not analysed further.

Consequence
-----------

The outputs are as specified and the RTL matches the model. A channel in
the loop learns on every second update only, and every second update starts
again from δI with full gain, so its cancellation is poor for as long as the
impedance stays steady and the EOG regressors stay small. Real signals can
hit this. Impedance words above about 14,700 in magnitude are legal, and a
restart happens at every EOG switch, restart request and enable. P_RESETS
counts the loop, so you can see it, but nothing in the block leaves it.

Proposed fix
------------

Lower δ to 2^27 (2048.0). The error term grows as δ², and below
δ ≈ 2896 it stays under 1/x3² even at full scale. A second option
keeps δ and gives r 24 significant bits, with a shift into k that follows
the size of γ. That is a design change of the divider and of step 6, and it
does not remove the q < 0 resets. A floor on the diagonals removes the resets
from the diagonal check only by storing a P33 that is wrong by up to 24.

============================  ============  =========  =========  ==========  ==========
Update                        sweep, P33    max error  midframe   long-check  EOG at 0
                              at or         of P33,    resets     EOG, z0     z0 19830,
                              below 0       abs(z0)               12000,      m 6
                              (of 21846)    >= 8192               m 6 / m 10
============================  ============  =========  =========  ==========  ==========
as specified, δ 14336         4525          24.48      18         135 / 16    4000
as specified, δ 8192          2750          8.11       not run    not run     not run
r with 24 significant bits    0             0.028      0          15 / 91     0
diagonal floor of 1.0         0             24.25      0          16 / 16     0
δ 2048                        0             0.503      0          0 / 0       0
δ 512                         not run       not run    0          0 / 0       0
============================  ============  =========  =========  ==========  ==========

The sweep here takes every third word at m = 6. With δ = 2048 the RMS error
after the first second in the long-check runs is unchanged (0.0320 of full
scale at m = 6, 0.0352 at m = 10). The cost is the P_MAX run. An unexcited
diagonal grows by 1/λ per update, so from 2048 it needs about 130 updates at
m = 6 and about 2100 at m = 10 to reach P_MAX. *Model checks* gives 8 and
136 with the present δ, so the pmax case would need to be longer. The
specification, the RTL and every generated case would change with δ. δ =
8192, the value before row M1, still resets for abs(z0) above about 19,500.

What was not checked
--------------------

- No RTL run. The RTL was taken to match the model, as R23 states.
- The q < 0 resets with live EOG were only counted. Their path through
  the rounding of k was not confirmed.
- δ = 2048 was tried in the model on the probes above only. Its effect on the
  reduction figure of the long checks, on convergence after a restart with
  small regressors and on the pmax case was not measured.
- Whether a 24-bit r fits the slot's cycle budget was not checked.
