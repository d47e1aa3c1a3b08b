Release 1.5
===========

Release 1.5 of zapateado_dec carries a 16-bit remainder of each entry of
P through the canceller's update, so that the canceller keeps its
forgetting at every legal m, and lays the changed RTL out afresh in the
frozen floorplan, outline, macro places, pins and pin order. Of three
candidates run in the model at m = 6 to 15 (``runs/p_update_study.rst``)
it alone meets the correlated-EOG figures at m = 10, at m = 13 to 15 and
in the hours at m = 10 and 15; it meets 118 of the 120 runs, where release
1.4 met 63, and never resets P.

What changed
------------

================================  ==============================================
Part                              Change
================================  ==============================================
Update                            step 7 acts on E = P 2^16 + ρ, with ρ a
                                  signed 16-bit remainder of each entry:
                                  T = sat48(E - rnd(k π, 2)), E' = sat48(T +
                                  rnd(T C, 24)), P and ρ split from E' half
                                  up; a P reset and a restart clear ρ
Memories                          ρ fills fields of words 5 to 7 of each
                                  channel in u_p_mem0/1; an update reads and
                                  writes 8 words instead of 6
RTL                               rls_canceller.sv: remainder registers, the
                                  48-bit subtraction and scaling, the scaling
                                  product in two halves through the same
                                  lane, the lanes' addends read at the result
                                  stage; 38,304 logic cells (+3,695), 6,613
                                  registers (+69)
Specification                     sections Update (new step 7, the bound for
                                  a steady level), Correlated EOG regressors
                                  (every m, two hours, the reference's form),
                                  P memory map, Memories, RTL freeze
Review                            R60 to R68, from the requirements and the
                                  changed plan alone, with a bit-exact model
                                  of the update built from its text
Tests                             expect files of halfscale (1,900 of 9,221
                                  OUT lines) and steps (2 of 4,827); the unit
                                  cases written again, two new ones
                                  (reset_m10, reset_m15); halfscale on the
                                  routed netlist (CI and make signoff)
Layout                            target density 0.50 and the router's
                                  reserve on Metal3 and Metal5 lowered to
                                  0.25 and 0.10 (below)
Frozen check                      starts from release 1.4 rebuilt from its
                                  commit and checked equal to its record
================================  ==============================================

Why a new layout
----------------

The change adds 336 remainder registers, a second scaling product for
each entry with a carry register in each lane, and a wider adder,
saturation and rounding at the lanes' result stage, in the canceller's
densest rows. It does not fit the spare mix (two flip-flops and sixteen
gates a group), so the RTL was laid out afresh, with the flow of release
1.4 and the two settings below, which repeats a layout exactly at 8
threads.

The first RTL formed the low half of the scaling product in a 16 x 21
multiplier beside each lane. It synthesized to 45,262 cells (+8,735) and
a starting utilization of 60.1 %, over the 60 % that the outline check
holds, and its wires overflowed the horizontal layers in every placement
tried. Taking the low half through the lane as a product of its own,
one cycle before the high half, costs 21 products a slot (the chain has
room at every lane count) and brings the netlist to 40,452 cells and
58.7 %.

Before routing, the placed paths through the new logic were read at the
slow corner (``scripts/stage_table.tcl`` on the placed layout); the
figures are in the table below.

Global route
------------

The canceller needs more wire than release 1.4's: the global router's
demand rose from 465,006 tracks to 557,529 with the first RTL and to
540,787 with the final one. At release 1.4's reserves (0.4, 0.3, 0.15
and 0.15 of Metal2 to Metal5) every layout left one to six gcell edges of
the horizontal layers one track over capacity. The hot edges lay along
u_wz_mem's north edge east of the channel mouth, where nets between the
channel's cells and the logic above u_wz_mem turn, and in columns of the
canceller that hold a TopMetal1 strap (x = 1,300 and 1,460 um), whose
rail vias take horizontal tracks; they moved from run to run. Each trial
was judged at global route:

==================================================  ===============
Layout                                              Edges over
==================================================  ===============
first RTL (45,262 cells), density 0.55              0, then 2 after
                                                    the repair
remainders read only by their own lane              2
and density 0.50                                    1
and a blockage over u_wz_mem's north-west           1
corner, 72 x 72 um
with both                                           3
addends read at the result stage (588 fewer         2
registers), density 0.55
and the corner blockage                             41
and density 0.50 or 0.45                            6, 2
and Metal3 reserve 0.25                             1
and Metal3 0.25, Metal5 0.10                        0, and 0 after
                                                    the repair
final RTL (40,452 cells), reserves 0.3 and 0.15     3; at density
                                                    0.50: 5
final RTL, reserves 0.25 and 0.10, density 0.55     2
the same at density 0.50                            0, 0 (+0.937 ns)
the same at density 0.60                            0, 0 (+0.633 ns)
the input port nets kept (below), density 0.50      1
and density 0.55                                    0, then 1
and density 0.60                                    0, 0 (+0.646 ns,
                                                    fast hold -0.005)
and Metal3 reserve 0.20, density 0.50               0, 0 (+0.801 ns)
==================================================  ===============

The reserves were set at the first route of release 1.0 with free tracks
in the real capacity on every overflowed edge (``runs/first_route.rst``).
The last layout is used: Metal3 0.20, Metal5 0.10 and a target density of
0.50 leave no edge over capacity and no router marker. The margin at the
strap columns stays small, since a small change of placement moved one
edge over at 0.25 (open item, README).

The first fresh-clone sign-off of the layout at 0.25 (commit 89b52ce,
setup +0.561 ns, hold +0.055 ns) passed 30 checks but failed electrical::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The setup repair after the clock tree had taken out presetn's buffer
(load_slew14090) and left the port on the reset synchronizer and a gate.
The nets of the input ports other than the clocks are now dont_touch from
that repair on, and the buffer stays; that changed the repairs and the
detailed placement after them, which then needed the lower Metal3
reserve above.

Runs
----

On a fresh clone of 9c39bd0, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` ended with ``SIGNOFF PASS zapateado_dec: 31
passed; not applicable: lock, levels, record`` in 27 minutes, with the
rebuilt release 1.4 equal to its record (DEF f6921f6fcc1d, GDS
4a51f610d3a8), the own checks 5 of 5 (starting utilization 58.74 %), the
halfscale run on the routed netlist passing in 33 s, the power breakdown's
total equal to the report's, and the workload power with the memories at
their joint states 14.09 mW within 15.5 mW. Its GDS has SHA-256
84606ade7bb8... and its DEF 64d3fc15ff2b..., the same as the working
copy's layout. ``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release15`` on the same clone, with the project's own row
``correlated_eog`` in signoff/pending, passed::

   PASS  frozen       4 of 4 items passed, 171 s
   PASS  faults       4 of 4 items passed, 32 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels

``bash .ci/run``
passed on a clean clone of 9c39bd0 (15 steps) in about 20 minutes. A
fresh clone of 17be0f8, which marks the release, passed ``make -j2
signoff THREADS=8`` (32 checks, the record within its bars, own checks 5
of 5) with the same GDS and DEF, and CI passed on a clean clone of it.

Before and after
----------------

=========================================  =================  =================
Figure                                     Release 1.4        Release 1.5
=========================================  =================  =================
Setup, slow, func                          +1.396 ns          +0.302 ns
Hold, fast, func and shift                 +0.065 ns          +0.039 ns
Port skew                                  0.123 ns           0.223 ns
Clock skew, clk                            0.248 ns           0.380 ns
Workload power (sign-off)                  8.03 mW            8.49 mW
  macros at their joint states             13.35 mW           14.09 mW
  P memories at their joint states         1.29 mW            1.64 mW
  clock network                            2.83 mW            2.86 mW
  registers and latches                    2.80 mW            2.89 mW
  other logic                              1.26 mW            1.50 mW
P memory accesses an update (a pass)       6 reads, 6 writes  8 reads, 8 writes
                                           (6, 4)             (8, 5.3)
Products a slot                            102                123
Static IR drop, worst rail                 0.091 %            0.068 %
Cells in the synthesis                     36,527             40,452
Registers                                  6,544              6,613
Placed cells                               46,270             51,090
Cell area                                  805,799 um2        860,770 um2
Starting utilization, placed utilization   57.7 %, 62.6 %     58.7 %, 64.0 %
Wire length                                3,336,891 um       4,071,328 um
Gcell edges over capacity, global route    0                  0 (reserves 0.20 and
                                                              0.10 on Metal3 and
                                                              Metal5)
Router markers, DRC markers                0, 0               0, 0
LVS                                        clean              clean
Scan chains                                818 x 8            827 x 5, 826 x 3
Coverage, lines and branches               99.6 %, 98.6 %     99.5 %, 98.5 %
Mutants, all and control                   30/30, 19/20       30/30, 19/20
Spare cells used, left                     0, 1,311           0, 1,311
=========================================  =================  =================

The canceller's worst path per pipeline stage, setup at the slow corner on
the routed layout with extracted parasitics (``doc/stage_table.rst``, from
``make stage-table``), and on the placed layout before routing:

=======  ==============  ==============  ================
Stage    1.4, routed     1.5, placed     1.5, routed
=======  ==============  ==============  ================
s0_      1.910 ns        0.915 ns        1.325 ns
s1_      2.164 ns        1.561 ns        1.008 ns
s2_      1.440 ns        1.282 ns        0.801 ns
s3_      1.946 ns        1.047 ns        1.262 ns
s4_      2.046 ns        1.245 ns        1.485 ns
s5_      1.764 ns        1.115 ns        0.815 ns
s6_      2.075 ns        2.369 ns        2.110 ns
s7_      2.251 ns        1.942 ns        2.260 ns
s8_      2.302 ns        1.906 ns        2.003 ns
=======  ==============  ==============  ================

The flow's own timing puts the worst routed path at +0.801 ns; the
sign-off's, with 5 % OCV and 0.3 ns of uncertainty on its own extraction,
at +0.302 ns. The placed column comes from the layout of 89b52ce, the
same netlist before the port nets were kept and the reserve lowered. The
slack lost against release 1.4 lies in the lanes and their result stage
(``s2_`` and ``s5_``), which now take the wider subtraction, the
scaling's carry and the remainder split, and in the wider spread of the
canceller's cells at density 0.50. The LEF's size and pins equal release
1.4's; only the pins' antenna data differ. The frozen check found ports,
pins, pin order and outline equal to release 1.4's.

What went unchecked
-------------------

- The correlated-EOG figures are missed in two runs (weak EOG, 0.999,
  m = 11 and 12, about 1 dB over the reference's), open in signoff/pending.
- The sign-off's bench has twelve runs, all locked, and none reaches P_MAX
  or sets DIFF; the project's halfscale run does both, on the RTL in CI and
  on the routed netlist in CI and in ``make signoff``.
- The spares were not used; the layout is new. At the worst path (+0.302
  ns) a fix at the plan's reach of 200 um would not meet timing.
- The kit's extra DRC rules, which the sign-off leaves out above 10,000
  cells, found no marker on the release GDS in a run of their own
  (``runs/drc_extra_rules.rst``); metal density was not checked.
- The study figures come from the model; the RTL was checked bit-exact
  against it on the bench's cases and the unit cases, not on the study's
  signals.
