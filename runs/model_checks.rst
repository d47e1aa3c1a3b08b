Model checks
============

These results come from the reference model in ``model/``. The long
canceller checks were made with::

   python3 model/long_checks.py

which took 74 s and ended with ``PASS``. They drive one channel (40) and
the three EOG channels (0, 1 and 2) of the model frame by frame with 24-bit
samples ``d`` made at 4 kS/s, so the decimator is left out. The artifact on
channel 40 couples in three sources (blinks, saccades with slow eye
movements, and a slow drift) with gains 0.25, -0.2 and 0.15. The impedance
word is 12000 on every frame unless stated. m is 10 unless stated.

The testbench cases and the self-checks were made with
``python3 model/make_cases.py`` (about 45 s) and
``python3 model/test_model.py`` (10 passed, 0 failed). The filter figures
come from ``python3 model/filters.py``.

First run and fix
-----------------

The first run, with the regressor (g0, g1, g2, z0, z1, z2), δ = 2^29 and m
legal from 4, failed twice.

- At m = 4 step 8 (P reset) ran in 326 of 6000 updates, almost all for
  ``q < 0``. The canceller's memory of 16 samples is shorter than an EOG
  artifact, so P becomes nearly singular and rounding makes xᵀPx negative.
  Resets were 617, 0 and 0 at m = 4, 5 and 6 in a run with the EOG active
  throughout.
- After an impedance step from 12000 to 15000 at 4 s, the weights w3 to w5
  drifted to the 24-bit limit of 8 within 1.2 s and e saturated. The step
  excites impedance directions that are not on the axes of P. Once their
  diagonals are back at P_MAX, the entries that pair such an index with one
  below P_MAX keep the half scaling and the gain along directions that x
  cannot see grows. A floating-point RLS with the same rule drifted alike.

The specification was changed in three places: the impedance part of the
regressor is the level z0 and the steps z0 - z1 and z1 - z2, so steady
impedance leaves exactly two axes unexcited; m is legal from 6; δ was
raised to 7 x 2^27, just below P_MAX. δ is now 2^27 (2048.0), the fix of
review row R23 (*R23 δ study*). The figures below were made with
7 x 2^27, so with 2^27 the step diagonals reach P_MAX from update 132 at
m = 6 and 2128 at m = 10 instead of 8 and 136.

========================================  ==========  ==========
Figure                                    Before      After
========================================  ==========  ==========
P resets in 6000 updates, smallest m      326 (m 4)   0 (m 6)
P resets in 6000 updates, m = 10          0           0
largest abs(w3..w5) after the step        8.000       0.584
median artifact reduction after 1 s       18.3 dB     18.5 dB
========================================  ==========  ==========

P with a steady impedance
-------------------------

P stays within its bound, and the step diagonals stop at P_MAX. While the
EOG channels are silent, P[0][0] grows by 1/λ per update, so the EOG
entries keep their forgetting factor although the step diagonals are at the
limit.

====  =======  ===========  =========  =========  ================
m     updates  at P_MAX     largest    P resets   growth of P00
               from update  abs(P)                (of 1/λ)
====  =======  ===========  =========  =========  ================
6     6000     8            16639.8    0          1.00 (191)
10    6000     136          16389.3    0          1.00 (2999)
====  =======  ===========  =========  =========  ================

The bound is P_MAX / λ, 16645.1 at m = 6 and 16401.0 at m = 10.

Artifact reduction
------------------

The EOG artifact on channel 40 is reduced by 18.5 dB (median of the half
seconds after the first second). Power is in dB of 24-bit full scale, over
half a second. No figure was written, because matplotlib is not installed
on this machine.

========  ===========  ==========  ============
Time (s)  Before (dB)  After (dB)  Reduction
========  ===========  ==========  ============
0.0       -31.8        -38.3       6.6         
1.0       -23.4        -42.1       18.7        
2.5       -25.3        -47.1       21.8        
4.5       -24.5        -47.9       23.5        
7.0       -26.3        -49.5       23.2        
9.5       -34.9        -44.3       9.4         
========  ===========  ==========  ============

Relearning after a coupling change
----------------------------------

After 8 s the gains change to -0.1, 0.3 and 0.05. The table gives the
frames (4000 per second) until the EOG weights have covered half and four
fifths of the step. The last row stops all scaling once any diagonal
reaches P_MAX, the rule before the second review, for comparison.

===========  ===  =============  =============
Scaling      m    Frames to 1/2  Frames to 4/5
===========  ===  =============  =============
per index    8    691            2446
per index    10   2482           2968
per index    12   2963           4247
global stop  10   11744          never
===========  ===  =============  =============

Impedance step
--------------

The impedance word goes from 12000 to 15000 at 4 s. The step weights
settle at about 0.45 and stay there, and the reduction recovers within half
a second. Five P resets occurred in 48,000 updates.

========  =============  ===================
Time (s)  Reduction dB   Largest abs(w3..w5)
========  =============  ===================
3.5       14.9           0.012              
4.0       14.7           0.497              
4.5       12.7           0.567              
5.0       16.8           0.584              
5.5       23.5           0.472              
6.0       18.3           0.466              
11.5      25.0           0.445              
========  =============  ===================

What was not checked
--------------------

The long checks do not run the decimator or the modulator's noise, and
they drive one channel. No PNG was written. Highly correlated EOG channels
leave a weakly excited direction inside the EOG block that is not on an
axis of P; its diagonals can reach P_MAX, which stops the forgetting of the
other EOG directions sharing those indices. This was not seen in these
runs, and it is listed as an open weakness.

Filters
-------

The cascade of CIC, HB1, HB2 and FIR is flat within -0.068 to +0.069 dB
from 0 to 1 kHz, where the uncorrected droop is -0.043 dB. It is down by
58.4 dB at 2 kHz and 93.9 dB at 3 kHz. A modulator mean of +1 gives
d = 4217600 (0.503 of full scale). A refit of h2 lands within one unit of
the table and a refit of h3 within 53 units, so the tables are kept as they
are.
