Release 1.0
===========

Release 1.0 of zapateado_dec is commit b5035a1. On a fresh clone of that
commit, with ``build/`` a link to an empty folder, two runs were made one
after the other::

   make signoff THREADS=8
   signoff run signoff/zapateado_dec.toml --release --out build/signoff/release

``make signoff`` rebuilt synthesis, the layout, the GDS and the hand-off
views from the committed files and ran the sign-off command (``full``), the
project's own checks and the clock figures, in 33 minutes::

   SIGNOFF PASS zapateado_dec: 31 passed; not applicable: lock, frozen, levels
   5 passed, 0 failed

The record check compared the main figures with ``runs/signoff.csv``,
written by the fresh-clone run of 11400aa, and all 18 lay within their
bars. The committed views equalled the rebuilt ones. The release run then
applied the release bars, with nothing on the pending lists, in 27
minutes::

   SIGNOFF PASS zapateado_dec: 31 passed; not applicable: lock, frozen, levels
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

``lock`` is not applicable in a clone outside the project's workspace;
``signoff lock`` passed in the working copy at the same commit.

Figures
-------

=========================================  =========================
Figure (run ``full`` of the clone)         Value
=========================================  =========================
Setup slack, slow corner                   +1.421 ns
Hold slack, worst (fast, shift)            +0.064 ns
Port skew, clock skew                      0.140 ns, 0.205 ns
Logic cells, synthesis cells               32,674, 34,506
Die, frozen                                2457.12 x 1640.52 um
Power, workload                            19.46 mW
IR drop, VDD and VSS                       0.105 %, 0.103 %
Lines and branches covered                 99.8 %, 98.9 %
Mutants, all and control                   28 of 30, 20 of 20
DRC markers (main rules), LVS              0, clean
=========================================  =========================

The clock figures of ``make clock-figures`` in the clone equalled those in
the Integration notes, and the kit's extra DRC rules found no marker on
the same GDS (``runs/drc_extra_rules.rst``).

What the release carries open
-----------------------------

- Review row R23 (serious): a channel with a steady impedance level above
  about 14,700 can loop between delta I and a P reset after a restart
  (``runs/p_resets_m6.rst``). The fix changes delta and is not made here.
- The weaknesses listed in the README: correlated EOG channels, two
  mutants shown to change no port, the timing of the pmax run's pulse, the
  unit testbench's scope, no metal fill and no density check.
