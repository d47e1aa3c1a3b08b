An early vector written into its bank on arrival
================================================

In pass f the CIC writes the pass vector into bank f mod 8 at S + 1. Bank
(f + 1) mod 8 still holds the bits of pass f - 7, which every update of pass
f takes as its oldest bit (k = 0, weights 1, 8 and 36). An early vector
belongs to pass f + 1. If it were written into its bank when it arrives,
every update of pass f that reads the banks after that edge would take the
new vector's bit in place of the bit of pass f - 7. This is the hazard of
review row R31, and no run had been shown to catch it
(``runs/bench_cases_r12.rst``).

The fault
---------

``tests/faults/cic_early_vector_banked.patch`` takes the strobe of the
waiting vector (``store_waiting``) and the assembled vector out of
``fe_capture`` and has ``cic_bit_banks`` write them into bank
``pass_f + 1`` at once. The banks run on ``clk`` instead of the unit's gated
clock, so an arrival after pass cycle 31 is written too. A dropped vector is
still written into no bank. The banks see only the pass vector, so the two
signals must also pass through ``zapateado_dec.sv`` and ``cic_decimator.sv``.

When the write is visible
-------------------------

The sweep reads the bank bits in pass cycles 0 to 23 (integrator words in
the even cycles 0 to 14 and in cycles 16 to 23). An early vector that
arrives after pass cycle 23 is read by no update, and the start of its pass
writes the same bits again, so the fault changes nothing there. The pass
cycles in which the early vectors of the two error runs arrive were taken
from their stimulus with the pass start rule:

==========  =============  ====================================================
Run         Early vectors  Pass cycle of arrival
==========  =============  ====================================================
errors      5              119, 148 (twice), 198 (twice)
errorphase  16             9 (passes 16, 18, 28 and 30), 49, 89, 99, 154, 187
                           and 198 (twice each)
==========  =============  ====================================================

In errorphase the vectors sent 190 cycles ahead of the grid arrive in pass
cycle 9. Two are early vectors and two are waiting vectors followed by a
dropped one. Each is written at the end of pass cycle 9, and the 11 channels
read after it take a wrong oldest bit. The bench fails at the first sample
that differs, channel 70 in pass 70 (S + 132). Channel 70 was updated in
pass 30, in pass cycle 18::

   fail run/test=errorphase: BENCH FAIL cycle 15167 m_axis_tdata expected 0x46000002 actual 0x46000003 (case)

A copy of the fault that writes only arrivals from pass cycle 24 on passed
every run, which confirms that the four arrivals in pass cycle 9 are the
ones caught. That copy was a one-off edit and is not kept.

=============================================  ======  ================  =============
RTL (``--only design,bench``)                  errors  errorphase        Other 10 runs
=============================================  ======  ================  =============
as committed                                   pass    pass              pass
fault                                          pass    FAIL cycle 15167  pass
fault, arrivals from pass cycle 24 on only     pass    pass              pass
=============================================  ======  ================  =============

Sign-off entry
--------------

The fault is a ``[[fault]]`` of ``signoff/zapateado_dec.toml`` with
``fails = "bench"``. The sign-off's faults check, run alone with
``signoff run signoff/zapateado_dec.toml --only faults --out
build/signoff/faults_only``, passed with all four faults caught in 81 s.
Its clean copy passed all 12 runs, and its report gives for the new item::

   PASS  faults       4 of 4 items passed, 81 s
   caught by bench:run/test=errorphase: BENCH FAIL cycle 15167 m_axis_tdata expected 0x46000002 actual 0x46000003 (case)

What was not checked
--------------------

- The whole sign-off was not run with the new entry, only the faults check
  and the design and bench checks on the faulty copy.
- The fault shows in errorphase alone. The bench stops at the first sample
  that differs, which is off by one LSB, so the number of samples that
  differ was not measured. A change of the errorphase stimulus that moves
  the vectors sent 190 cycles ahead would let the fault pass.
