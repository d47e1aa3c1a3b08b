Canceller with correlated EOG regressors
========================================

Two frontal EOG electrodes carry the same vertical eye movements, so two
EOG regressors of a cap are correlated near 1 in ordinary use. No earlier
run had tried it: the long checks give each EOG channel a source of its
own. The specification (section Correlated EOG regressors) was written
first and states what the canceller owes the user against a double-
precision exponentially weighted RLS at the same λ with no limit: the
artifact left within 1 dB of the reference's (or 30 dB under the EEG),
the follow time after a coupling step within twice the reference's, and
no P reset, in every run and in one hour of signal at m = 10. Its signal
table was refined once after the review (R49, R59); the figures were not
changed after the runs.

``model/correlated_study.py`` runs the bit-exact model (the ``Core`` of
``model/zapateado_model.py``, one target channel with its regressor
registers, impedance taps and update) beside the reference on the
specification's signals: a strong or weak blink and saccade EOG, the
frontal pair at a correlation of 0.9, 0.99 or 0.999 with the lateral
channel independent, a steady or slowly varying impedance word, m = 6, 10
and 15, and a step of the coupling gains half way. Each part is
max(80,000, 2^m (ln 8 + 10)) updates long, so every unexcited diagonal
reaches the limit of either release and then runs ten time constants.

Commands (4 processes each, on the tree of this record's commit)::

   python3 model/correlated_study.py --release 1.3    # 36 runs and the hour, 70 min
   python3 model/correlated_study.py --release 1.4    # the same with the changed canceller
   python3 model/correlated_study.py --white --release 1.3|1.4-diff0|1.4
   python3 model/correlated_study.py --bad            # must fail: forgetting stopped at any P_MAX

``--release 1.3`` runs the model with release 1.3's P_MAX of 2^30 and x1 =
g1; ``--release 1.4`` with P_MAX = 3 x 2^26 and CTRL.DIFF = 1.

What release 1.3 did
--------------------

Release 1.3 failed the figures in 29 of 36 runs. Three causes stand behind
them, and the second and third do not depend on the correlation.

1. *The gain's limit at m = 6.* A weakly excited direction (mostly the
   lateral regressor, nearly collinear with the steady level x3 between
   saccades) grew past 4096, k saturated at its limit of 32 along it, the
   update left P indefinite and the channel reset: 72 to 106 resets in
   40 s of signal with the strong EOG and 6 to 30 with the weak one, at
   every correlation. The gain bound ``abs(k) < sqrt(P_MAX) / (2λ)`` was 65
   with P_MAX = 2^30.
2. *The rounding of the scaling term at m = 10 and above.* ``rnd(t C,
   24)`` is 0 for every entry below about 2^(m-1) LSB. P33 settles near
   2^(16-m) / x3² LSB, which at m = 10 and the word 12,000 is below that
   bound: in a traced run P33 froze at 0.00369 while the reference's grew
   to 0.06, and P turned indefinite 3,000 updates later (1 to 4 resets in
   5 of the 12 runs at m = 10).
3. *The 16 fraction bits of P at m = 15.* The well excited directions'
   entries are a few LSB, so they lose both their forgetting and their
   subtraction: the artifact left is 2.4 to 10.8 dB above the reference's
   in every run, with up to 21 resets and, with the strong EOG, a follow
   time up to 5.9 times the reference's.

The weakness that the README named (both diagonals of a correlated pair at
P_MAX, stopping the forgetting of the common direction) did not bind at
P_MAX = 2^30: the pair's diagonals stayed below it in every run but four
weak ones at m = 6. It binds once P_MAX is lowered for cause 1 (review row
R44), which led to the difference regressor.

Change
------

Release 1.4 lowers P_MAX to 3 x 2^26 (3072.0), so that ``abs(k) < 28.2``
at m = 6, and adds CTRL.DIFF: with DIFF = 1, x1 is half the difference of
the SEL1 and SEL0 channels, which puts the pair's weak direction on the
axis of x1, where the per-index limit stops it alone. The plan was
reviewed twice before the RTL was changed (doc/design_review.rst, R44 to
R59). Causes 2 and 3 need more fraction bits for P than its 32-bit
entries give at the legal range of m, and stay open.

Results
-------

"Over" is the artifact left of the model minus the reference's, the worse
of the two parts, in dB; "ratio" the follow time over the reference's
("unres" where the reference's own weight wander exceeds a tenth of the
step, which the specification exempts); "resets" the P resets in the run;
"lim" the diagonals at P_MAX in more than half of the last span. The
EEG is -29.0 dB of full scale in every run, and the 30 dB floor applied in
none.

==========================  ======  =====  ======  ======  =====  ======  =====  =======
Case                        1.3                            1.4
--------------------------  ---------------------  ----------------------------  -------
(EOG, m, impedance, corr.)  over    ratio  resets  over    ratio  resets  lim    1.4
==========================  ======  =====  ======  ======  =====  ======  =====  =======
strong m6 steady 0.9        +0.24   unres  90      +0.64   unres  0       45     pass
strong m6 steady 0.99       +0.25   unres  80      +0.75   unres  0       45     pass
strong m6 steady 0.999      +0.22   unres  72      +0.55   unres  0       0145   pass
strong m6 varying 0.9       +0.11   unres  99      +0.38   unres  0       45     pass
strong m6 varying 0.99      +0.02   unres  106     +0.57   unres  0       45     pass
strong m6 varying 0.999     -0.01   unres  98      +0.34   unres  0       0145   pass
strong m10 steady 0.9       +0.06   1.06   0       +0.06   1.06   0       45     pass
strong m10 steady 0.99      +0.12   1.00   0       +0.14   1.00   0       45     pass
strong m10 steady 0.999     +0.29   1.02   0       +0.64   1.02   1       45     FAIL
strong m10 varying 0.9      -0.01   1.01   1       +0.03   1.01   1       45     FAIL
strong m10 varying 0.99     +0.28   1.00   1       +0.29   1.00   1       45     FAIL
strong m10 varying 0.999    +0.11   1.00   0       +0.11   1.00   0       45     pass
strong m15 steady 0.9       +10.82  5.94   0       +2.56   0.99   0       45     FAIL
strong m15 steady 0.99      +5.24   0.71   21      +5.16   0.20   19      45     FAIL
strong m15 steady 0.999     +8.60   1.19   9       +4.42   0.32   0       45     FAIL
strong m15 varying 0.9      +4.07   3.49   0       +0.13   0.77   0       45     pass
strong m15 varying 0.99     +5.75   0.73   16      +4.56   0.74   15      45     FAIL
strong m15 varying 0.999    +9.12   0.52   12      +3.41   0.30   0       45     FAIL
weak m6 steady 0.9          -0.01   unres  10      -0.01   unres  0       0145   pass
weak m6 steady 0.99         -0.04   unres  29      -0.18   unres  0       0145   pass
weak m6 steady 0.999        -0.48   unres  12      -0.06   unres  0       0145   pass
weak m6 varying 0.9         -0.24   unres  11      -0.18   unres  0       0145   pass
weak m6 varying 0.99        -0.38   unres  30      -0.32   unres  0       0145   pass
weak m6 varying 0.999       +0.11   unres  6       -0.43   unres  0       0145   pass
weak m10 steady 0.9         +0.09   unres  0       +0.09   unres  0       45     pass
weak m10 steady 0.99        +0.15   unres  0       +0.54   unres  0       145    pass
weak m10 steady 0.999       +0.43   unres  0       +0.28   unres  0       145    pass
weak m10 varying 0.9        +0.78   unres  1       +0.78   unres  1       45     FAIL
weak m10 varying 0.99       +0.56   unres  2       +0.46   unres  2       145    FAIL
weak m10 varying 0.999      +1.09   unres  4       +0.93   unres  4       145    FAIL
weak m15 steady 0.9         +3.03   1.07   0       +3.03   0.92   0       45     FAIL
weak m15 steady 0.99        +4.71   1.01   0       +4.74   0.88   0       45     FAIL
weak m15 steady 0.999       +5.55   1.00   0       +5.56   1.00   0       45     FAIL
weak m15 varying 0.9        +2.38   1.06   0       +2.38   0.81   0       45     FAIL
weak m15 varying 0.99       +3.88   1.01   0       +3.94   0.96   0       45     FAIL
weak m15 varying 0.999      +6.51   0.99   0       +6.51   0.92   0       45     FAIL
==========================  ======  =====  ======  ======  =====  ======  =====  =======

The hour at m = 10 (strong EOG, correlation 0.999, slowly varying word
12,000 ± 1,500, 14.4 million updates, about 85 minutes for each release)
meets the artifact and follow figures and misses the reset figure in both
releases:

=======  =============  ===========  ================  ==============
Release  Over (dB)      Follow ratio P resets          First reset
=======  =============  ===========  ================  ==============
1.3      +0.20, +0.19   1.00         65                update 29,681
1.4      +0.18, +0.19   1.00         68                update 29,677
=======  =============  ===========  ================  ==============

The word lies above 11,585 for most of the run, where P33 loses its
forgetting (cause 2); a reset comes about once a minute.

=========  ===================  ===================
m          1.3 runs met         1.4 runs met
=========  ===================  ===================
6          0 of 12              12 of 12
10         7 of 12              6 of 12
15         0 of 12              1 of 12
hour       missed (65 resets)   missed (68 resets)
=========  ===================  ===================

Release 1.4 meets the figures at m = 6 in every run, where release 1.3
met none: the resets are gone (0 against 6 to 106 a run), and the artifact
left stays within 0.75 dB of the reference's. Diagonals 4 and 5
(impedance steps, steady or nearly) sit at P_MAX in every run and take
entries of their rows at C_half and among themselves unscaled; with DIFF
= 1 the weak difference direction puts P11 at P_MAX too ("145"), and at
m = 6 P00 as well, because between blinks g0 carries only noise. At
m = 10 the misses are resets from cause 2: those of release 1.3 in five
runs, and one more in strong steady 0.999. The artifact left of the weak
EOG at 0.999 came down from +1.09 to +0.93 dB. At m = 15 the loss from cause 3 falls with the
strong EOG (from up to +10.8 to up to +5.2 dB, and the follow time to at
most the reference's), but every run but one still misses.

Review row R44's case, a white weak EOG of 0.003 of full scale rms at
m = 10 and 0.999 (``--white``), gave with these signals no follow-time
figure (the reference's wander is 0.19 to 0.38 of the step) and an
artifact left 1.2 to 1.8 dB above the reference's for all three cancellers
(release 1.3, release 1.4 with DIFF = 0 and with DIFF = 1), no reset. With
DIFF = 1, P00 settles at 198 and P11 sits at P_MAX 85 % of the time,
against P00 = 12,230 and P11 = 16,210 in release 1.3. The 13.9 times
slower follow of the review's own model was not reproduced here.

``--bad`` stops all forgetting once any diagonal is at P_MAX; its run
fails as it must (artifact left +13.2 dB, follow time 63,162 against
1,229 updates).

A 19-bit fraction of P (model only)
-----------------------------------

Causes 2 and 3 come from the 16 fraction bits of P. With P_MAX at 3072.0
and P below P_MAX / λ (3121 at m = 6), the 32-bit entries have room for
three more fraction bits. The variant ``p19`` of the study keeps release
1.4 (P_MAX 3072.0, DIFF = 1) and stores P with 19 fraction bits: δ =
2^30 and P_MAX = 3 x 2^29 in its LSB, π = sat32(rnd(P x, 26)) so that π,
q, γ, r and k keep their scale, and t = sat32(P - rnd(k π, 15)). The
scaling term keeps ``rnd(t C, 24)``, which now rounds to 0 only for
entries eight times smaller in value, so P33 keeps its forgetting at m =
10 for every impedance word. It is a study of the model only; the RTL and
the specification are unchanged.

Commands (8 and 6 processes, on the tree of this record's commit)::

   python3 model/correlated_study.py --release p19                  # 36 runs and the hour, 28 min
   python3 model/correlated_study.py --release p19 --m 9 11 12      # 36 runs, 2 min
   python3 model/correlated_study.py --release 1.4 --m 9 11 12      # the same with release 1.4

==========  ===================  ===================
m           1.4 runs met         p19 runs met
==========  ===================  ===================
6           12 of 12             12 of 12
9           12 of 12             12 of 12
10          6 of 12              12 of 12
11          2 of 12              11 of 12
12          5 of 12              1 of 12
15          1 of 12              9 of 12
hour, m=10  missed (68 resets)   met (0 resets)
==========  ===================  ===================

- At m = 10 every run and the hour meet the figures: no P reset (release
  1.4: 68 in the hour), the artifact left 0.12 dB below the reference's in
  the hour and at most 0.56 dB above it in the runs, the follow ratio 1.00
  in the hour.
- At m = 11 one run misses (weak EOG, varying word, 0.999: +1.14 dB);
  release 1.4 resets 3 to 15 times a run in ten of them.
- At m = 15 three runs miss: the strong EOG at 0.9 resets 8 times with a
  steady and with a varying word, and the strong EOG at 0.999 with a
  steady word leaves +1.21 dB. The artifact left of the other nine is
  within 1 dB of the reference's or more than 30 dB under the EEG (up to
  +2.0 dB with the weak EOG at -62 dBFS); release 1.4 left 2.4 to 6.5 dB
  above the reference's in 11 of 12.
- At m = 12 the variant is worse than release 1.4: 11 of 12 runs miss,
  with 1 to 6 resets a run and up to +7.1 dB, where release 1.4 misses 7.
  ``model/correlated_trace.py`` shows the cause (below).

``model/correlated_trace.py`` reruns one case of a study command with the
update wrapped, and prints the cause of each P reset with the diagonal and
the regressor before it (it fails on a case name the command does not
make)::

   python3 model/correlated_trace.py p19 strong_m12_steady_0.99 --m 9 11 12
   python3 model/correlated_trace.py p19 weak_m12_steady_0.99 --m 9 11 12
   python3 model/correlated_trace.py 1.4 weak_m12_steady_0.999 --m 9 11 12
   python3 model/correlated_trace.py 1.4 strong_m12_varying_0.99 --m 9 11 12

In both formats the resets at m = 12 are those of cause 2. Of the 4 resets
of the variant's strong steady 0.99 run, 3 are q < 0 and one a zero
diagonal, with P33 at 0 to 0.0014 (0 to 750 LSB of 2^-19); its weak steady
0.99 run resets 6 times on q < 0 with P33 at 0.0008 to 0.0020 (410 to
1,040 LSB). Release 1.4's weak steady 0.999 run resets 6 times on q < 0
with P33 at 0.0031 to 0.0040 (200 to 260 LSB of 2^-16). Every one lies
under 2^(m-1) = 2,048 LSB, where the scaling term is 0. The variant's
bound on the level is x3² > 2^(20-2m) instead of 2^(17-2m): every word at
m = 10, words above 16,384 at m = 11 and above 8,192 at m = 12, so the
study's word of 12,000 is over the bound at m = 12 in both formats. Three
more fraction bits move the bound by 1.5 in m and do not remove cause 2;
which of two runs under the bound resets more depends on the rounding's
path, and with one seed a case the counts 7 and 11 of 12 do not rank the
formats at m = 12. A scaling term that does not round to 0 for small
entries (for example one that carries its remainder) is what the next
change of the update has to study.

The variant was not built into release 1.4, for two reasons. It does not
settle the figures: cause 2 stays at m = 12 and m = 15 still misses, so
the change to P's format is not the whole fix. And the locked
unit stimuli hold P in the 16-bit-fraction format: ``pmax_m10`` starts
from a saved P state and reaches P_MAX in update 2129 only in that format,
so a change of format changes what a locked stimulus tests. The variant's
figures stand here for the next change of the update.

What was not checked
--------------------

- One seed a case. The model's runs drive one channel with its regressor
  registers directly, without the decimator, the modulator's noise or the
  other 127 channels.
- The figures at m = 10 and 15 are missed (signoff/pending, README). A
  19-bit fraction of P was run in the model only (section above); it was
  not run in the RTL or the bench.
- m = 9, 11 and 12 were run for release 1.4 and the variant only, without
  the hour; m = 7, 8, 13 and 14 were not run.

The remainder of release 1.5
----------------------------

The next change of the update carries a 16-bit remainder of each entry of
P, and was chosen from three candidates run at every m from 6 to 15 and in
hours at m = 10 and 15 (runs/p_update_study.rst).
