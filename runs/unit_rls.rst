Unit testbench of the canceller
===============================

The unit testbench ``rls_canceller_tb`` runs ``rls_canceller`` alone on
cases generated from the reference model, with P, w and the impedance words
loaded directly into its memory models. It reaches two parts of the update
(*zapateado_dec specification*, section Update) that the top-level bench
cannot reach through the ports in its time. The first is the P reset of
step 8. When a diagonal entry of P is 0 or negative, or q = xᵀPx is
negative, the update writes P = δI, leaves w as it was and flags
``ev_p_reset``. The second is the P_MAX limit of step 7. With δ = 2^27
(2048.0, the fix of review row R23) an unexcited diagonal grows by 1/λ per
update and needs 133 updates at m = 6 and 2129 at m = 10 to reach P_MAX.
The top-level bench gives one update per channel per 25,600-cycle frame,
so it no longer gets there, and the unit bench now carries that check. The
bench, the case files and the make variables are described in *Unit
testbenches*.

Cases
-----

Three cases are committed. Every run compares every P and WZ write, the
``ev_p_reset`` count and ``e_word`` of every slot, and the loaded memory
words at the end, against the model. Entries are given in LSB of the
32-bit P word, where δ is 2^27 and P_MAX is 2^30, or in units of 1.0
(2^16 LSB).

``resets`` runs eight slots at m = 10 with the EOG selection 0, 1, 4, so
channels 0, 1 and 4 are bypassed and their ``d`` values are the regressors
g0, g1 and g2. With a = 2^22 - 1, channels 2 and 3 regress on
x = (2a, -a, 0, 0, 0, 0), the two-regressor case of row S2 in the
*zapateado_dec design review*. The healthy P of slots 5 and 7 was scaled
down with δ. Its diagonal is δ - 3 (i + 1) x 2^21 and its cross terms
±5 (j - i) x 2^19, so it stays diagonally dominant and below δ.

=====  =======  ====================================================  ==========
Slot   Channel  P as loaded, and what the slot shows                  P reset
=====  =======  ====================================================  ==========
0      0        δI, bypassed as the first slot after reset, d = 2a    no
1      1        P00 = 0, P01 = 1, P11 = 2, bypassed, d = -a           no
2      2        (a) P00 = 0, P01 = 1, P11 = 2, the stored values of   yes
                row S2, caught by the diagonal check
3      3        (a) P00 = 10, P01 = 20, P11 = 30, indefinite with a   yes
                positive diagonal, caught by q < 0
4      4        δI, bypassed right after the q < 0 reset              no
5      5        (c) positive definite with cross terms, impedance     no
                steps and six weights
6      6        (b) P33 = -65536                                      yes
7      7        (c) the P of slot 5 with P33 above P_MAX and P55 at   no
                P_MAX
=====  =======  ====================================================  ==========

``pmax_m6`` and ``pmax_m10`` update channel 9 again and again. The
specification predicts channel c in the slot of channel c - 1, so each slot
of channel 9 follows a slot of channel 8, and the bench then jumps back to
channel 8. The selection is 8, 10, 11. The slot after the jump takes the
settings that channel 9's slot predicted for channel 10, which is bypassed
as channel 8 is, so that slot gives e = d and no update, exactly as
channel 8's own settings would. The generator asserts this for every jump.
Channel 8's ``d`` is the EOG regressor g0 (uniform in ±2^20 LSB, seed 23).
Channel 9's ``d`` is 3/8 g0 + 9000 plus a small noise, and its impedance
word is steady, so x4 = x5 = 0. g1 and g2 stay at 0. P11, P22, P44 and
P55 are therefore unexcited and grow by the full scaling of step 7 until
they reach P_MAX. From then on they are neither scaled nor changed by the
gain, because their cross terms with the excited entries are 0.

================  ======  ==========================================================
Case              Slots   Channel 9
================  ======  ==========================================================
``pmax_m6``       276     Restart in update 1 (``cfg_restart`` through slot 0) over
                          a stale P with P33 = -262962 and a stray w. Impedance
                          word 32621, the worst word below. Updates 1 to 3 have
                          g0 = 0, so x = (0, 0, 0, 32621 x 2^8, 0, 0). Updates
                          133 to 138 in slots 265 to 275 reach and hold P_MAX.
``pmax_m10``      58      Loaded with the P and w that the model gives after 2105
                          updates from δI with the same signals, which the bench
                          does not run. Impedance word 19830. Updates 2106 to
                          2134 in slots 1 to 57, with P_MAX reached in slot 47.
================  ======  ==========================================================

The bench checks the limit itself, besides comparing the writes with the
model. A ``HOLD`` entry must be written below P_MAX before its slot, at or
above it in that slot, and with exactly the same value in each of the
5 later updates. A ``MOVE`` entry (P00 and P03) must differ from the word
it replaces in every update from that slot on. P33 is excited as well, but
with a steady level it sits at a fixed point of the rounding (284 LSB at
m = 10) and may repeat, so it is compared with the model only.

P_MAX
-----

The growth per update is 1 + C_full[m] / 2^24, so δ reaches P_MAX after
ln 8 / ln(1 + C_full[m] / 2^24) updates, 132.04 at m = 6 and 2128.3 at
m = 10. The rounding puts the first value at or above P_MAX in update 133
and 2129. The figures below come from the ``unit-rls`` run with 3 lanes.

====  ========  ==========  ===========  ============  ======================
m     Update    Slot        Run cycle    Value         Held
====  ========  ==========  ===========  ============  ======================
6     133       265         53,111       0x40F91B25,   5 updates, P00 and P03
                                         16633.1       changed in 6 of 6
10    2129      47          9,511        0x400B0BBB,   5 updates, P00 and P03
                                         16395.0       changed in 6 of 6
====  ========  ==========  ===========  ============  ======================

::

   rls_unit: slot 265 channel 9: P11 reached P_MAX at 40f91b25 in update 133, cycle 53111 of the run
   rls_unit: channel 9: P55 reached P_MAX in slot 265 (update 133) and held at 40f91b25 through 5 updates
   rls_unit: channel 9: P03 changed in 6 of 6 updates from slot 265
   rls_unit: PASS 276 slots, 828 P writes, 690 WZ writes, 0 P resets

The bench counts updates from its own first slot, so it reports update 24
for ``pmax_m10``, which is update 2129 from δI. To check the loaded start,
``pmax_m10`` was also written from δI in the build folder with
``--m10-simulated 2200`` and run once in both simulators (4268 slots,
12,804 P writes). It passed and reached P_MAX in update 2129, slot 4257,
cycle 851,511, at the same 0x400B0BBB. That run took 13.8 s for the model
check and both simulators, against about 1 s for the committed case, and
its case files take 1.5 MB, so it is not committed.

Worst impedance word
--------------------

After a restart with a steady level, the first update from δI at m = 6
with x = (0, 0, 0, z0 x 2^8, 0, 0) should leave P33 near
δ / (λ + δ x3²), about 1/x3². ``python3 model/rls_unit_cases.py --sweep``
runs the model's ``rls_update`` on every one of the 65,536 impedance words
and takes the word with the largest absolute P33 error, the first in word
order on a tie, and the word with the smallest P33. The error is symmetric
in the sign of z0, so -32621 ties with 32621. The sweep took 8.1 s. The
same function with δ set back to 7 x 2^27 in a script in the build folder
gave the first column.

================================  ======================  ======================
Sweep at m = 6                    δ = 7 x 2^27            δ = 2^27
================================  ======================  ======================
Words with P33 at or below 0      13621                   0
Largest absolute error of P33     4297.8 at z0 = 423      0.503 at z0 = 32621
                                  (8547.6 for 4249.8)     (1.5114 for 1.0085)
Smallest P33                      -23.57 at z0 = 32604    0.5079 at z0 = 32764
                                                          (for 0.9998)
================================  ======================  ======================

::

   sweep: 0 of 65536 words leave P33 at or below 0 or reset, m = 6, delta 2048.0
   sweep: largest P33 error: word 7f6d (z0 32621), P33 1.511444, exact 1.008544, error +0.502900 (+49.9 %), reset False
   sweep: smallest P33: word 7ffc (z0 32764), P33 0.507904, exact 0.999764, error -0.491859 (-49.2 %), reset False

``pmax_m6`` gives 32621 to channel 9. Its restarted first update stores
P33 = 99054 (1.511), the second 39905 (0.609) and the third 25132 (0.383),
all without a P reset, and the RTL writes the same words. With the old δ
the same restart stores P33 = 10.58 for this word, positive but ten times
too large.

Results
-------

The runs used the RTL of commit 4b7c950 with ``P_DELTA`` = 2^27 in
``rtl/rls_canceller.sv`` and ``rtl/mem_init.sv``, the simulator version
listed in *Tools*, and the two-state build that ``tools/unit_sim.mk``
names. ``unit-rls`` passed at 1, 2 and 3 lanes, every case in both
simulators, in 3 to 9 s each (the spread follows the load of the
machine)::

   make -f scripts/unit.mk unit-rls UNIT_LANES=1    (and 2, 3)
   make -f scripts/unit.mk fault-unit-rls
   make -f scripts/unit.mk mutant-unit-rls
   make -f scripts/unit.mk fault-unit-pmax

==================================  ======================  ======================
                                    Before                  Now
==================================  ======================  ======================
δ                                   7 x 2^27                2^27
Cases                               one, m = 10             ``resets`` (m = 10),
                                                            ``pmax_m6``,
                                                            ``pmax_m10``
Slots, P writes, WZ writes          8, 30, 23               342, 1032, 858
P_MAX reached and held              no                      m = 6 and m = 10
Restart through ``cfg_restart``     no                      yes, over a stale P
Simulators                          four-state              four-state and
                                                            two-state
``unit-rls``                        1.4 to 2.1 s            3 to 9 s
==================================  ======================  ======================

Within a run, the model check takes 1.2 s. In the four-state simulator
``resets`` takes 0.1 to 0.4 s, ``pmax_m6`` 0.9 to 1.3 s and ``pmax_m10``
0.3 to 0.8 s. The two-state build takes about 1 s and its runs 0.3 s in
all. The bench used to search all expected WZ writes at every write, which
grew with the square of the case length. It now keeps them per slot.

Bad inputs
----------

Each make target applies a fault to a copy of the canceller with
``scripts/apply_fault.py`` and passes only when ``unit-rls``, run in the
four-state simulator on the cases named, fails with the expected line.

====================  ======================================  ==================  =============
Target                Fault                                   Cases               Mismatches
====================  ======================================  ==================  =============
``fault-unit-rls``    ``rls_no_p_reset.fault``: step 8 never  ``resets``          45
                      taken
``mutant-unit-rls``   ``rls_p_reset_event_bypassed.fault``:   ``resets``          2
                      the sign-off's mutant 101
``fault-unit-pmax``   ``unit_pmax_ignored.fault``: every      ``pmax_m6``,        48 and 48
                      diagonal taken as below P_MAX, so step  ``pmax_m10``
                      7 scales the held entries
====================  ======================================  ==================  =============

::

   rls_unit: FAIL slot 2 channel 2: ev_p_reset high in 0 cycles, expected 1
   fault-unit-rls: the check failed as it must
   rls_unit: FAIL slot 1 channel 1: ev_p_reset high in 1 cycles, expected 0
   mutant-unit-rls: the check failed as it must
   rls_unit: FAIL slot 267 channel 9 cycle 101: P write to 73 of 0000000000000000 0000000042011fa3, expected 73 of 0000000000000000 0000000040f91b25
   rls_unit: FAIL slot 267 channel 9 cycle 101: P11 moved from 40f91b25 to 42011fa3 after reaching P_MAX
   fault-unit-pmax: the check failed as it must

The following were run once, from the build folder, and were all caught.

=================================  =================================================
Bad input                          First failing line, and mismatches
=================================  =================================================
P_MAX fault, two-state build       ``slot 7 channel 7 cycle 100: P write to 56 ...``
                                   in ``resets``, and slot 267 as above in
                                   ``pmax_m6``
``cfg_restart`` never taken        ``slot 1 channel 9 cycle 2: e_word 0900256c,
                                   expected 09002564``, 1374 in ``pmax_m6``
δ of 7 x 2^27 in the canceller     ``slot 2 channel 2 cycle 100: P write to 16 of
                                   0000000038000000 ...``, 36 in ``resets`` and
                                   1209 in ``pmax_m6``
``HOLD`` line with slot 45         ``P11 reached P_MAX, expected in slot 45``
``HOLD`` line with 6 held updates  ``P55 held in 5 updates after reaching P_MAX,
                                   expected 6``
``HOLD`` line for P00              ``P00 never reached P_MAX, expected in slot 47``
``MOVE`` line for P33              ``slot 47 channel 9 cycle 103: P33 unchanged at
                                   0000011c``, 6
Edited committed ``expect.txt``    ``rls_unit: FAIL stale
                                   tests/cases/rls_unit/pmax_m6/expect.txt``
``--sweep``, wrong ``WORST_WORD``  ``sweep: FAIL WORST_WORD or SMALLEST_WORD
                                   differs``
=================================  =================================================

Surviving mutant
----------------

The sign-off's mutant 101 is listed in its ``mutants.csv`` as::

   rtl/rls_canceller.sv:1517: u_rls.s0_update stuck at 1 in 'slot_next_valid & (slot_next_cycle == U_P_RESET_EVENT) & s0_update', in the logic of u_rls.s0_p_reset_event

``tests/faults/rls_p_reset_event_bypassed.fault`` makes the same change in
a copy of the canceller. The mutant differs in two cases. A bypassed
channel with a bad diagonal is one. A bypassed channel that comes after an
update whose q was negative is the other, whatever its own P, because a
bypassed channel runs no q phase and the q flag keeps its last value. The
specification updates no bypassed channel, so neither may flag a reset. A
first case with the updates (a), (b) and (c) alone, with channels 0 to 2
as the selection and all of them healthy, let the mutant pass. Slots 1 and
4 of ``resets`` catch it. The sign-off's mutant run does not run this
bench, so mutant 101 still counts as a survivor there.

Not checked
-----------

- The counting of ``ev_p_reset`` into STATUS.P_RESET and P_RESETS, which
  belongs to the register file.
- A frame of 128 slots, a restart applied at a frame boundary, a bypass by
  ENABLE = 0, an EOG switch, and the impedance writer's requests on the WZ
  port, which the bench holds at 0. The P_MAX cases jump from channel 9
  back to channel 8, which no frame does.
- m other than 6 and 10, the chip id, and a P entry that saturates.
- P_MAX from δI at m = 10 in CI. The committed case starts 24 updates
  below it from a P computed by the model, and the run from δI was made
  once.
- Whether P33 keeps changing near its fixed point, and a limited
  direction that is not on an axis of P.
- The cycles of the P writes, which the specification does not fix, and
  those of the WZ reads (slot cycles 2 to 5), which the bench checks only
  through the data they give.
- Unknown data in the two-state build, which starts unloaded words at 0.
  The four-state run covers that.
- The bench was not run in Verilator itself, only in the simulator's
  two-state build, which takes Verilator's options.

Release 1.5: two stretches of the correlated-EOG study
------------------------------------------------------

Release 1.5 carries a 16-bit remainder of each entry of P through the
update. Two cases start from the state that release 1.4's model reaches in
the correlated-EOG study shortly before it resets P, with P in release
1.4's format (ρ = 0), and feed the study's regressors and ``d`` from there
(*Unit testbenches*, section Cases).

=============  =====================  ===========  =======================  ==========
Case           Study run              Start        Release 1.4              1.5
=============  =====================  ===========  =======================  ==========
``reset_m10``  hour at m = 10         update       P reset in update        no reset
               (seed 7), word held    26,400       29,676 (slot 13,107)
               at 13,291
``reset_m15``  strong_m15_steady_     update       P reset in update        no reset
               0.99 (seed 24)         68,500       70,004 (slot 6,019), as
                                                   in the study
=============  =====================  ===========  =======================  ==========

In the hour the word climbs by about 100 in those 3,285 updates; the case
holds it at its value at the start, so x4 = x5 = 0 after the first
updates. Release 1.4's P is indefinite by update 26,500 at m = 10 and by
68,700 at m = 15; from a later start release 1.5 resets too, so each case
takes the latest start with a positive definite P that shows the
difference. A start about 2,000 updates before the reset, as first
planned, gives no positive definite start at m = 10; the case starts
3,277 updates before it. With g2 held at 0 (channel 11 without slots)
neither case reset in release 1.4, so channel 11 has a slot of its own,
run with ENABLE 0.

Runs, three lanes, four-state and two-state simulation:

==========================================================  ==============================================  ======
Run                                                         Result                                          Time
==========================================================  ==============================================  ======
``make unit-rls`` (working tree of release 1.5)             PASS, 5 cases, the new ones with 0 P resets     45 s
cases written by ``--r14`` on release 1.4's                 PASS, bit-exact with release 1.4's model,       40 s
``rls_canceller.sv`` and ``rls_lane.sv`` (commit 2a44c28)   1 P reset in each case (``EV 13107 1``,
                                                            ``EV 6019 1``)
the committed cases on release 1.4's RTL (a bad input)      FAIL in all 4 runs (39,404 and 15,949           37 s
                                                            mismatches)
==========================================================  ==============================================  ======

The stimulus files are the same for both releases; only the expected
values differ. ``--r14`` writes a case with release 1.4's update and its
write of P words 0 to 5, and for ``resets``, ``pmax_m6`` and ``pmax_m10``
it gives back the files of commit 2a44c28 byte for byte.

The three earlier cases reach the same events as before: the three P
resets of ``resets``, P11, P22, P44 and P55 at P_MAX in slot 51 of
``pmax_m6`` and in update 2129 of ``pmax_m10``. Their expected values
change with the remainder (every P write now covers words 0 to 7), and the
stimulus of ``pmax_m10`` changes in its loaded state only, whose words 6
and 7 carry the remainders that the model leaves after 2,105 updates.
