Release 1.4
===========

Release 1.4 of zapateado_dec changes the canceller for correlated EOG
regressors and lays the changed RTL out afresh in the frozen floorplan,
outline, macro places, pins and pin order. The correlated-EOG study
(``runs/correlated_eog_study.rst``) found release 1.3 short of the
specification's figures in 29 of 36 runs; release 1.4 meets them at m = 6
in every run, where release 1.3 reset P 6 to 106 times a run, and still
misses them at m = 10 and 15 (signoff/pending, README).

What changed
------------

================================  ==============================================
Part                              Change
================================  ==============================================
Update                            P_MAX falls from 2^30 to 3 x 2^26 (3072.0),
                                  so that abs(k) < sqrt(P_MAX) / (2λ) = 28.2
                                  and the gain never saturates
Regressors                        CTRL.DIFF (bit 3, reset 0) makes x1 half the
                                  difference of the SEL1 and SEL0 channels;
                                  a change of DIFF restarts every channel
RTL                               rls_canceller.sv (P_MAX, the difference
                                  and its select), reg_file.sv and
                                  zapateado_dec.sv (DIFF); 34,609 logic cells
                                  (+110), 6,544 registers (+2)
Specification                     sections Update, Regressors, Correlated EOG
                                  regressors (new: the figures the canceller
                                  owes, its test signals), Configuration and
                                  frame boundary, RTL freeze; interface CTRL
Review                            R44 to R59, two rounds before the RTL
                                  changed
Layout                            a new layout of the same flow; the repair
                                  on the routed wires now drives the
                                  memories' constant pin nets from size-4
                                  cells (below)
Tests                             top-level run halfscale (CI, outside the
                                  sign-off's twelve runs); unit cases' expect
                                  files; fault patch R23 rebased; bad inputs
                                  of the scan chain check, the spare list and
                                  an early vector banked on arrival
Frozen check                      starts from release 1.3 rebuilt from its
                                  commit by ``make base`` and checked equal to
                                  its record
================================  ==============================================

Why a new layout
----------------

The P_MAX change alone fits the spare cells: ``make spare-trial`` joined 18
spare gates of three groups to the six compares of release 1.3's routed
layout, with more than 7 ns to spare on every path through them
(``runs/spare_trial_r14.rst``). The difference regressor does not: it is
a 24-bit subtractor with rounding and saturation, a register bit and a
select on the path from the regressor registers into all three lanes, and
the spare mix holds one xnor2 and one a21oi a group. A functional change
of about 110 cells in the canceller's densest rows would have needed new
cells placed and timing repaired there, so the RTL was laid out afresh
with the unchanged flow, which repeats a layout exactly at 8 threads.

Runs
----

The first fresh-clone sign-off of the new layout (commit a128ca3) passed
every check that ran but ``electrical``::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_p_mem1.u_mem/A_BM[0] 0.6447 ns (at most 0.5952)

The P memories' write masks are all ones. Their constant net reached the
three mask pins through a chain of repair buffers ending in an inv_1,
which repair_design leaves alone because nothing switches there, while the
sign-off times every pin at 1.12 times the extracted capacitance (0.57 ns
at the flow's own extraction). The repair on the routed wires now finds
the drivers of constant nets on memory pins and resizes inverters and
buffers of size 1 or 2 to size 4 (17 cells); those pins then read 0.28 ns.
The run was stopped before DRC and LVS.

On a fresh clone of 2d0499b, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` ended with ``SIGNOFF PASS zapateado_dec: 31
passed; not applicable: lock, levels, record`` in 34 minutes, with the
rebuilt release 1.3 equal to its record (DEF 5784e6b121ae, GDS
4dd7a8803cff), the own checks 5 of 5, the scan shift through 8 chains of
818 flip-flops, latency 4 and spread 0 in all 12 runs, the power
breakdown's total equal to the report's, and the workload power with the
memories at their joint states 13.35 mW within 15.5 mW. The later commits
on main change tests, documents and records only.

``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release14`` on the same clone, with the project's own row
``correlated_eog`` in signoff/pending, passed::

   PASS  faults       4 of 4 items passed, 66 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels

A fresh clone of 0821e16 (which marks release 1.4) passed ``make -j2
signoff THREADS=8`` (32 checks, the record 18 of 18, own checks 5 of 5,
the rebuilt release 1.3 equal to its record) in 32 minutes and the release
run again in 26, with the same GDS (SHA-256 4a51f610d3a8...) and DEF
(f6921f6fcc1d...). ``bash .ci/run`` passed on clean clones of 02fac71 and
0821e16 (13 steps) in 17 and 19 minutes.

Before and after
----------------

=========================================  =================  =================
Figure                                     Release 1.3        Release 1.4
=========================================  =================  =================
Setup, slow, func                          +1.452 ns          +1.396 ns
Hold, fast, func and shift                 +0.050 ns          +0.065 ns
Port skew                                  0.116 ns           0.123 ns
Clock skew, clk                            0.198 ns           0.248 ns
Workload power (sign-off)                  8.06 mW            8.03 mW
  macros at their joint states             13.37 mW           13.35 mW
  clock network                            2.89 mW            2.83 mW
  registers and latches                    2.81 mW            2.80 mW
  other logic                              1.23 mW            1.26 mW
Static IR drop, worst rail                 0.113 %            0.091 %
Logic cells (synthesis, without buffers)   34,499             34,609
Placed cells                               46,025             46,270
Cell area                                  802,498 um2        805,799 um2
Utilization                                62.5 %             62.6 %
Wire length                                3,364,475 um       3,336,891 um
Gcell edges over capacity, global route    0                  0
Router markers, DRC markers                0, 0               0, 0
LVS                                        clean              clean
Scan chains                                818 x 6, 817 x 2   818 x 8
Coverage, lines and branches               99.6 %, 98.7 %     99.6 %, 98.6 %
Mutants, all and control                   30/30, 19/20       30/30, 19/20
Spare cells used, left                     0, 1,311           0, 1,311
=========================================  =================  =================

The LEF's size and pins equal release 1.3's; only the pins' antenna data
differ. The kit's extra DRC rules (862 rules with the main ones), which the
sign-off leaves out above 10,000 cells, found no marker on the release GDS
in a run of their own (``runs/drc_extra_rules.rst``). The frozen check found ports, pins, pin order and outline equal to
release 1.3's.

What went unchecked
-------------------

- The sign-off's bench has no run with DIFF = 1 or P_MAX reached: it
  allows twelve runs, all locked, and none reaches the limit. The run
  halfscale, which does both and fails on release 1.3's RTL, runs in CI
  only (two-state and four-state), not on the netlists.
- The correlated-EOG figures at m = 10 and 15 are missed, in both
  releases (study record). At m = 10, the reset value of LAMBDA_M, an
  impedance word above 11,585 makes P reset tens of times an hour.
- The spares were used only in the trial, which was not signed off.
