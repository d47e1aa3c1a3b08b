Release 1.1
===========

Release 1.1 of zapateado_dec is commit e1f20ab. It fixes review row R23:
δ is 2^27 instead of 7 x 2^27 (*R23 δ study*), and the change entered the
routed layout of release 1.0 as a functional ECO of 39 gates (*Release
1.1: the δ change as an engineering change*).

What changed
------------

================================  ==============================================
Part                              Change
================================  ==============================================
Specification                     δ = 2^27, the bound it keeps on the rounding
                                  of r, with its margin at full scale, and the
                                  P resets that remain (section Update)
Model and RTL                     ``DELTA`` and ``P_DELTA`` in ``mem_init`` and
                                  ``rls_canceller`` (commit 4e51fb1)
Bench                             ten runs: pmax became steps, levels and
                                  fullscale are new; the old δ is a sign-off
                                  fault that levels fails on its P_RESETS read
Unit testbench                    P_MAX reached and held at m = 6 and 10, the
                                  worst impedance word after a restart, both
                                  simulators
Probe                             the internal events that five runs depend on
Layout                            release 1.0 rebuilt from its commit, plus 39
                                  gates and their wires; views, stage table and
                                  picture rebuilt
================================  ==============================================

Runs
----

Two fresh clones were used, each with ``build/`` a link to an empty
folder. On a clone of 4e25007 (the code of the release),
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt everything and
wrote ``runs/signoff.csv`` in 37 minutes::

   SIGNOFF PASS zapateado_dec: 31 passed; not applicable: lock, levels, record
   base: PASS 5 items equal the record
   5 passed, 0 failed

``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release11`` on the same clone passed as well::

   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels

Commit e1f20ab adds that ``runs/signoff.csv`` and records only. On a clone
of it, ``make signoff THREADS=8`` and then ``signoff run
signoff/zapateado_dec.toml --release --out build/signoff/release`` gave,
in 38 and 25 minutes::

   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels
   base: PASS 5 items equal the record
   5 passed, 0 failed

   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The record check compared the 18 main figures with the committed
``runs/signoff.csv`` and all lay within their bars. The clock figures of
both clones were equal.

``lock`` is not applicable in a clone outside the project's workspace;
``signoff lock`` passed in the working copy. Both clones rebuilt release
1.0 with the digests of its record, and the same layout of release 1.1
(DEF 6022cc2facd2..., GDS e3ceb23bf219...).

Figures
-------

The figures come from run ``full`` of the clone of 4e25007; the release
runs gave the same.

=========================================  ================  ================
Figure                                     Release 1.0       Release 1.1
=========================================  ================  ================
Setup slack, slow corner (ns)              +1.421            +1.421
Hold slack, worst, fast and shift (ns)     +0.064            +0.064
Port skew, clock skew (ns)                 0.140, 0.205      0.140, 0.210
Logic cells of the synthesis               32,674            31,823
Placed cells                               41,187            41,226
Power, workload (mW)                       19.46             19.40
IR drop                                    0.105 %           0.105 %
Lines and branches covered                 99.8 %, 98.9 %    99.6 %, 98.7 %
Mutants, all and control                   28/30, 20/20      28/30, 20/20
Bench runs, seconds of simulation          8, 20.7           10, 23.2
DRC markers (main rules), LVS              0, clean          0, clean
Frozen items, cells added                  none              unchanged, 39
=========================================  ================  ================

The clock figures of ``make clock-figures`` are in the Integration notes.
The kit's extra DRC rules, run on their own on the same GDS, found no
marker among 862 rules (*The kit's extra DRC rules*).

What went unchecked
-------------------

- The kit's extra DRC rules are not part of the whole sign-off, and were
  run on their own. Density was not checked, and there is no metal fill.
- The fullscale run's P resets were found with the EOG regressors at zero,
  and the half scaling of update step 7 is reached only by the unit
  testbench.
- ``model/long_checks.py --quick`` fails check (a) (review row R28).
- The other weaknesses listed in the README.
