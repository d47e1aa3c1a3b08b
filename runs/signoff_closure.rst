Whole sign-off after the closure fixes
======================================

After the fixes of review rows R15 to R22, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 11400aa. It rebuilt
synthesis, the layout and the GDS from the committed files, ran the
sign-off command, the project's own checks and the clock figures, and
ended with ``SIGNOFF PASS`` in 37 minutes on 8 threads::

   SIGNOFF PASS zapateado_dec: 30 passed; not applicable: lock, frozen, levels, record
   5 passed, 0 failed

The record check wrote the 16 main figures into ``runs/signoff.csv``
(``record`` is not applicable in a run with ``--record``). ``lock`` is not
applicable in a clone outside the project's workspace, and ``signoff
lock`` passed in the working copy. The committed hand-off views equalled
the rebuilt ones (``rebuilt``, 4 of 4), so the layout is the one built in
the working copy.

What changed
------------

- The APB bridge ends a transfer that was held open while pclk stopped
  across an ``rst_n`` pulse (R15, RTL commit 1316ecb), with a constraint
  for the new drop flag and a sign-off fault that plants the old handshake.
- The canceller's unit testbench reaches the P reset (R16) and runs in CI.
- The bench stops pclk across ``rst_n`` in the resets run, and catches three
  more mutants (R17).
- The rail vias, the memory pin edges and routability-driven placement
  remove the global-route overflow (R19); the floorplan takes the frozen
  outline (R20); rows keep 2.5 um from the memories' top and bottom edges
  (R21); repair_design keeps 20 % slew and load margin (R22).

Before and after
----------------

=======================================  =====================  =====================
Figure                                   8d76d0c (full)         11400aa (this run)
=======================================  =====================  =====================
Verdict                                  SIGNOFF PASS, 30       SIGNOFF PASS, 30
Setup slack, slow (ns)                   +2.067                 +1.421
Hold slack, worst (ns)                   +0.056 (fast, shift)   +0.064 (fast, shift)
Port skew (ns)                           0.113                  0.140
Clock skew (ns)                          0.201                  0.205
Logic cells                              32,220                 32,674
Utilization after layout (%)             not recorded           59.9
IR drop, VDD (%)                         0.033                  0.105
Power, workload (mW)                     19.67                  19.46
Lines, branches covered (%)              99.6, 98.7             99.8, 98.9
Mutants, all and control                 27/30, 18/20           28/30, 20/20
Global-route overflow (edges)            3                      0
DRC markers, main rules                  0                      0
=======================================  =====================  =====================

Setup slack fell by 0.65 ns. The flow's own timing gave +1.77 ns at global
route with the narrow rail vias alone, and +1.33 to +1.36 ns once
placement was routability-driven, which spreads the canceller's logic over
a larger area (``runs/global_route_overflow.rst``). The IR drop tripled
with rail vias of two cuts in place of ten, and stays at a thirtieth of the
limit.

What went unchecked
-------------------

- The kit's extra DRC rules are not part of this run (the command leaves
  them out above 10,000 cells); they were run separately
  (``runs/drc_extra_rules.rst``). The density rules were not run.
- The SRAMs are black boxes in DRC and LVS.
- The sign-off's rtl check settled 332 of 19,061 compare points (the FIR's
  product bits) by 20,000 random cycles, not by proof.
- The clock-gate enables and scan: equivalence and gate-level simulation
  compare with ``scan_en`` at 0 only; scan shift is checked by the
  project's own scan simulation.
