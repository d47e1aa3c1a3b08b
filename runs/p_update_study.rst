Canceller's P update at every m
===============================

Release 1.4 met the correlated-EOG figures (specification, section
Correlated EOG regressors) at m = 6 only. At m = 10, LAMBDA_M's reset
value, a steady word above 11,585 reset P about once a minute, and at m =
15 the canceller stopped following (runs/correlated_eog_study.rst, review
rows R46, R47, R52, R53). The cause lies in step 7 of the update and not in
the correlation: the scaling term ``rnd(t C, 24)`` is 0 for every entry
below about 2^(m-1) LSB, and with 16 fraction bits the well excited
entries, which scale as 2^-m, fall below it. Before the runs the
specification was extended (commit 4a32d5a): the same three figures must
hold in all 12 runs of the signal table at every m from 6 to 15 and in
hours of signal at m = 10 and m = 15, and with a steady word no P reset is
allowed at any m and any word, stated as a bound in section Update. The
reference, the signals and the rules of the study are unchanged.

Candidates
----------

Three candidates were run in the model (``model/correlated_study.py``),
beside release 1.4 and the 19-bit fraction of the earlier study (p19):

=========  ================================================================
Candidate  Change of the update
=========  ================================================================
scale      P held as P x 2^(m-6), that is with 10 + m fraction bits, so its
           fraction bits follow m; δ = 2^27 and P_MAX = 3 x 2^26 stay in
           that LSB, so in value they fall to 2048 x 2^(6-m) and 3072 x
           2^(6-m); q is shifted by 17 + m and k by 14 + m. At m = 6 it is
           release 1.4.
carry      Each entry keeps a signed 16-bit remainder ρ below its LSB in
           the unused fields of the P words, and step 7 subtracts and
           scales E = P 2^16 + ρ with 32 fraction bits. Steps 1 to 6 and
           P_MAX see P alone.
carry19    The same with p19's 19 fraction bits in the entries and a 13-bit
           remainder, so that π and k also gain three bits.
=========  ================================================================

Commands, on the tree of commit 03714e5 (the study's runs of 1.4 and p19
with the module as it stood at 2a44c28, whose updates are the same)::

   python3 model/correlated_study.py --release 1.4 --m 6 7 8 9 10 11 12 13 14 15 --hours 15 --jobs 3    # 34 min
   python3 model/correlated_study.py --release p19 --m 6 7 8 9 10 11 12 13 14 15 --hours 15 --jobs 2    # 50 min
   python3 model/correlated_study.py --release scale --m 6 7 8 9 10 11 12 13 14 15 --hours 10 15 --jobs 3
   python3 model/correlated_study.py --release carry --m 6 7 8 9 10 11 12 13 14 15 --hours 10 15 --jobs 4
   python3 model/correlated_study.py --release carry19 --m 6 7 8 9 10 11 12 13 14 15 --hours --jobs 4

A case's seed follows its place in the ``--m`` list, so these runs at m =
6, 10 and 15 use other seeds than the release 1.4 study; every row below
comes from the same list and the same seeds. Each hour is 14.4 million
updates (3,600 s of signal, strong EOG, correlation 0.999, word 12,000 ±
1,500), seed 7 at m = 10 as before and seed 8 at m = 15; the hours at m =
10 of release 1.4 and p19 are those of the earlier study.

Results
-------

Runs of the signal table that meet all three figures, of 12 at each m:

====  ===  ===  =====  =====  =======
m     1.4  p19  scale  carry  carry19
====  ===  ===  =====  =====  =======
6     12   12   12     12     12
7     12   12   12     12     12
8     12   12   12     12     12
9     12   12   12     12     12
10    4    12   12     12     12
11    2    11   10     11     11
12    4    0    10     11     11
13    3    11   10     12     12
14    0    9    10     12     12
15    2    10   10     12     12
====  ===  ===  =====  =====  =======

======================  ===================  ==============  =================  ============  ========
Hour                    1.4                  p19             scale              carry         carry19
======================  ===================  ==============  =================  ============  ========
m = 10 (seed 7)         68 P resets          met, 0 resets   met (-0.65 dB)     met (+0.13    not run
                                                                                dB, 1.00)
m = 15 (seed 8)         +4.22 dB             met (-0.88 dB)  6 P resets from    met (+0.09    not run
                                                             update 762,264     dB, 0.97)
======================  ===================  ==============  =================  ============  ========

Release 1.4 resets P at every m from 10 on (10 to 96 resets in the 12 runs
of each m) and leaves up to +10.5 dB at m = 13. p19 clears m = 10 but
resets at m = 12 (39 resets), 13 and 15, because its bound on the level
moves by only 1.5 in m. scale never resets in the runs, but its P_MAX of
3072 x 2^(6-m) holds the weak directions far below their value at large m
and it leaves up to +13.7 dB at m = 15; its hour at m = 15 resets 6
times. carry meets 118 of 120 runs and both hours, with no P reset
anywhere.

carry's two misses are the weak EOG at a correlation of 0.999 with a
steady word, +1.05 dB at m = 11 and +1.23 dB at m = 12 (the artifact left
20 to 25 dB under the EEG, so the 30 dB floor does not apply). They are
not a matter of P's precision: carry19, with three more fraction bits in
the entries and in π and k, gives the same figures. Nor is the limit's
value the cause: with P_MAX raised sixteenfold to 2^30 LSB the m = 11 run
leaves +1.32 dB (``--only weak_m11_steady_0.999 --p-max 1073741824`` with
the command of carry, 26 s). In both runs P11 and the two step diagonals
sit at P_MAX most of the time, so the per-index limit of the update, which
stops the forgetting of the weak difference direction where the
reference keeps it, is the likely cause; it was not traced further. It
stays open (pending row ``correlated_eog``).

Against release 1.4, carry meets at least as many runs at every m and
fails no run that release 1.4 meets. Where release 1.4 met the figures,
carry's artifact left moves by at most +0.34 dB (strong, m = 11, steady,
0.999: from 0.34 dB below the reference to equal), and its follow ratio
goes to 1.00 where release 1.4's fell to 0.08 to 0.94 after P resets.

Cost of each candidate
----------------------

==========================  =======================  =========================  ======================
Cost                        scale                    carry                      carry19
==========================  =======================  =========================  ======================
P memory accesses an        6 reads, 6 writes        8 reads, 8 writes          8 reads, 8 writes
update (a pass)             (6, 4)                   (8, 5.3)                   (8, 5.3)
P macros' power, joint      1.29 mW                  1.64 mW (+0.34 mW)         as carry
states (make macro-energy)
Logic added to the lanes    shifts by m in the       a 16 x 21 product beside   as carry, and π, q and
                            roundings of q and k     each lane; the result      k three bits wider
                                                     stage adds 57 bits and
                                                     saturates to 48
Cells (synthesis)           not built                36,527 to 45,262 (+8,735)  not built
==========================  =======================  =========================  ======================

carry is built (release 1.5): it alone meets every figure at m = 10, at m
= 13 to 15 and in both hours, and its cost is two more words of each P
memory an update and the wider lanes. carry19 meets the same runs and was
not built, since its three more fraction bits add width to π, q and k for
no figure.

R45 and R28
-----------

R45 (a slow EOG nearly collinear with the level at m = 6) is not settled
by the remainder. At m = 6 the scaling term is large against every entry,
the remainder changes no figure of the m = 6 runs (12 of 12 met, the same
worst +0.74 dB as release 1.4), and R45's cause is the near collinearity
of two regressors under the per-index limit, not a rounding.

R28 (the model's quick long check at m = 10) is not settled either: this
study runs the specification's signals at every m, but the quick check of
the model's self-tests is unchanged and still runs at m = 10 only with its
own short signals.

What was not checked
--------------------

- One seed a case, one channel of the model, without the decimator or the
  other 127 channels.
- carry19's hours were not run, and scale and carry19 were not
  synthesized; their costs are estimates from the change.
- The hours are one each; a different seed may reset where these did not.
