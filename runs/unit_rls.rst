Unit testbench of the canceller's P reset
=========================================

The P reset is the last step of the canceller update (*zapateado_dec
specification*, section Update, step 8). When a diagonal entry of P is 0 or
negative, or q = xᵀPx is negative, the update writes P = δI, leaves w as it
was and flags the event on ``ev_p_reset``, which the top counts into
STATUS.P_RESET and P_RESETS. The top-level bench cannot make P bad through
the ports in a short run, so no committed RTL test reached this step. The
unit testbench ``rls_canceller_tb`` runs ``rls_canceller`` alone on a case
generated from the reference model, with P, w and the impedance words
loaded directly into its memory models. The bench and the case files are
described in *Unit testbenches*.

Case
----

The case runs eight slots at m = 10 with the EOG selection 0, 1, 4, so
channels 0, 1 and 4 are bypassed and their ``d`` values are the regressors
g0, g1 and g2. With a = 2^22 - 1, channels 2 and 3 regress on
x = (2a, -a, 0, 0, 0, 0), the two-regressor case of row S2 in the
*zapateado_dec design review*. Entries are given in LSB of the 32-bit P word (δ is 7 x 2^27).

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

The bench compares 30 P writes in order, 23 WZ writes at their slot
cycles, ``ev_p_reset`` and ``e_word`` in every slot, and 72 P and 36 WZ
words at the end. The weight write-back of a reset slot may be left out,
because w stays as it was.

Results
-------

The runs used the RTL of the freeze (``rtl/rls_canceller.sv`` as of
f011886) and the simulator version listed in *Tools*. They went through
``build/unitC/wrap.mk``, a makefile of two lines that includes ``Makefile``
and ``scripts/unit.mk``, as the top ``Makefile`` will::

   make -f build/unitC/wrap.mk unit-rls UNIT_LANES=1    (and 2, 3)
   make -f build/unitC/wrap.mk fault-unit-rls
   make -f build/unitC/wrap.mk mutant-unit-rls

Each ``unit-rls`` run took 1.4 to 2.1 s including the model check, and all
three lane counts passed::

   rls_unit: slot 2 channel 2: 6 P writes, 1 WZ writes, ev_p_reset in cycle 189, 0 failures so far
   rls_unit: slot 3 channel 3: 6 P writes, 1 WZ writes, ev_p_reset in cycle 189, 0 failures so far
   rls_unit: slot 6 channel 6: 6 P writes, 1 WZ writes, ev_p_reset in cycle 189, 0 failures so far
   rls_unit: compared 72 P words and 36 WZ words at the end
   rls_unit: PASS 8 slots, 30 P writes, 23 WZ writes, 3 P resets

``ev_p_reset`` is 1 in slot cycle 189, so the top's status registers
change at the edge that starts slot cycle 190, where the model counts the
event. The specification does not fix this cycle, so the bench counts the
event per slot.

The fault ``tests/faults/rls_no_p_reset.fault`` ties ``p_reset`` to 0 in a
copy of the canceller, so step 8 is never taken. The bench fails in every
reset slot, with 45 mismatches in all::

   rls_unit: FAIL slot 2 channel 2 cycle 100: P write to 16 of 0000000100000000 0000000000000000, expected 16 of 0000000038000000 0000000000000000
   rls_unit: FAIL slot 2 channel 2: ev_p_reset high in 0 cycles, expected 1
   rls_unit: FAIL slot 6 channel 6 cycle 190: WZ write to 24 of 000000e7d6fe3060 mask ffffffffffffffff, expected 24 of 0000000009fffffb mask 0000ffffffffffff
   fault-unit-rls: the check failed as it must

The generator's ``--check`` was also seen to fail on a committed
``expect.txt`` with one edited line (``rls_unit: FAIL stale
tests/cases/rls_unit/expect.txt``).

Surviving mutant
----------------

The sign-off's mutant 101 is listed in its ``mutants.csv`` as::

   rtl/rls_canceller.sv:1517: u_rls.s0_update stuck at 1 in 'slot_next_valid & (slot_next_cycle == U_P_RESET_EVENT) & s0_update', in the logic of u_rls.s0_p_reset_event

``tests/faults/rls_p_reset_event_bypassed.fault`` makes the same change in
a copy of the canceller. The mutant differs in two cases. A bypassed
channel with a bad diagonal is one. A bypassed channel that comes after an
update whose q was negative is the other, whatever its own P, because a
bypassed channel runs no q phase and the q flag keeps its last value. The specification updates no bypassed channel, so neither may flag
a reset. A first case with the updates (a), (b) and (c) alone, written by a
script in the build folder from the generator with channels 0 to 2 as the
selection and all of them healthy, let the mutant pass. Slots 1 and 4 of
the committed case catch it.

=============================================  ======  ============  ============
Case                                           RTL     Step 8 out    Mutant 101
=============================================  ======  ============  ============
Updates (a), (b), (c) only, no bypassed slot   pass    fail          pass
with a reset pending
Committed case                                 pass    fail          fail
=============================================  ======  ============  ============

::

   rls_unit: FAIL slot 1 channel 1: ev_p_reset high in 1 cycles, expected 0
   rls_unit: FAIL slot 4 channel 4: ev_p_reset high in 1 cycles, expected 0
   mutant-unit-rls: the check failed as it must

Two further changes in copies of the canceller were also caught. Without
the q term in ``p_reset`` the bench fails in slot 3. With the diagonal
check as ``< 0`` instead of ``<= 0`` it fails in slot 2, whose diagonal is
exactly 0.

The sign-off's mutant run does not run this bench, so mutant 101 still
counts as a survivor there.

Not checked
-----------

- The counting of ``ev_p_reset`` into STATUS.P_RESET and P_RESETS, which
  belongs to the register file.
- A restarted channel with a bad P in memory, a bypass by ENABLE = 0, an
  EOG switch, and the impedance writer's requests on the WZ port, which
  the bench holds at 0.
- The cycles of the P writes, which the specification does not fix, and
  those of the WZ reads (slot cycles 2 to 5), which the bench checks only
  through the data they give.
- Other values of m, the chip id, and a P entry that saturates.
- The bench was run in the four-state simulator only, not in Verilator.
