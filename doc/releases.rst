Releases
========

zapateado_dec is the 128-channel sigma-delta decimator and EOG/motion
artifact canceller of a high-density EEG amplifier chip, an IHP SG13G2 hard
macro at 102.4 MHz on a frozen outline of 2457.12 x 1640.52 um. Its
releases are numbered 1.0 to 1.9. A release is the commit that adds the
records of a fresh-clone sign-off run to the code that was signed off, and a
later commit marks it in the README. Each release has a run record,
``runs/release_1_0.rst`` to ``runs/release_1_9.rst``, and every figure
below comes from the record of its own release.

To build a release, check out its commit and run ``make signoff
THREADS=8`` there. The flow repeats a layout exactly at 8 threads (the
release 1.4 record, ``runs/release_1_4.rst``), so the DEF and GDS are those
of the release. A release run adds ``SIGNOFF_FLAGS=--record`` and then runs
``signoff run signoff/zapateado_dec.toml --release`` on the same tree. Only
the verdict ``SIGNOFF PASS`` counts as signed off.

Figures
-------

Setup slack is taken at the slow corner (1.08 V, 125 C) and hold slack at
the worst corner and mode. Power is the sign-off's workload power at the
typical corner (1.20 V, 25 C).

=======  =======  ====================  =========  =========  ========  ============  ============================
Release  Commit   Record                Setup      Hold       Power     Register      Verdict
                                        slack      slack                clock skew
=======  =======  ====================  =========  =========  ========  ============  ============================
1.9      ddc0cf8  runs/release_1_9.rst  +1.541 ns  +0.078 ns  8.611 mW  0.221 ns      block SIGNOFF PASS,
                                                                                      density open on TM2.c
1.8      4834983  runs/release_1_8.rst  +1.629 ns  +0.079 ns  8.392 mW  0.275 ns      block SIGNOFF PASS,
                                                                                      density open on TM2.c
1.7      833de7c  runs/release_1_7.rst  +1.629 ns  +0.079 ns  8.392 mW  0.275 ns      SIGNOFF OPEN, SIGNOFF FAIL
                                                                                      at the release run, on TM2.c
1.6      1b9a977  runs/release_1_6.rst  +1.661 ns  +0.064 ns  8.25 mW   0.287 ns      SIGNOFF PASS, pending
                                                                                      correlated_eog, clock_skew
                                                                                      and mutants
1.5      2afb999  runs/release_1_5.rst  +0.302 ns  +0.039 ns  8.49 mW   0.380 ns      SIGNOFF PASS, pending
                                                                                      correlated_eog
1.4      501b0fe  runs/release_1_4.rst  +1.396 ns  +0.065 ns  8.03 mW   0.248 ns      SIGNOFF PASS, pending
                                                                                      correlated_eog
1.3      39de269  runs/release_1_3.rst  +1.452 ns  +0.050 ns  8.06 mW   0.198 ns      SIGNOFF PASS
1.2      b10c357  runs/release_1_2.rst  +1.585 ns  +0.059 ns  7.78 mW   0.227 ns      SIGNOFF PASS
1.1      e1f20ab  runs/release_1_1.rst  +1.421 ns  +0.064 ns  19.40 mW  0.210 ns      SIGNOFF PASS
1.0      b5035a1  runs/release_1_0.rst  +1.421 ns  +0.064 ns  19.46 mW  0.205 ns      SIGNOFF PASS
=======  =======  ====================  =========  =========  ========  ============  ============================

The records of releases 1.0 and 1.1 give the skew as "clock skew", beside
the port skew. The release 1.8 record does not print the clock skew, and
its 0.275 ns comes from the clocks check of the same release run, as do
the cell counts of the release 1.8 section below.

Rebuilding in the current tree
------------------------------

``make base`` extracts the tree of a release commit, lays it out there with
``make gds THREADS=8``, and runs ``make check-base``, which compares the
rebuilt DEF, netlist, SPEF and GDS digests and the flow's final figures
with the release's record in ``eco/``. ``BASE_RELEASE`` selects the
release and defaults to ``1_6``, the start of the ``frozen`` check.
Releases up to 1.5 are laid out with three multiplier lanes, release 1.6
with two. Releases 1.1, 1.2, 1.7, 1.8 and 1.9 have no such record, and
you build them from their commits only.

=======  ========  ================  =========================
Release  Commit    ``BASE_RELEASE``  Record
=======  ========  ================  =========================
1.6      1b9a977   ``1_6``           ``eco/release_1_6.txt``
1.5      2afb999   ``1_5``           ``eco/release_1_5.txt``
1.4      501b0fe   ``1_4``           ``eco/release_1_4.txt``
1.3      39de269   ``1_3``           ``eco/release_1_3.txt``
1.0      b5035a1   ``1_0``           ``eco/release_1_0.txt``
=======  ========  ================  =========================

Release 1.9
-----------

Release 1.9 is commit ddc0cf8, the code of a8a8e41 with the records of its
sign-off run, and the commit after it marks it in the README. It mends two
faults of the APB bridge under resets of one domain alone (review rows R98
to R100). A write in the first pclk cycle after pclk restarted just before
edge T_INIT, after an ``rst_n`` pulse that pclk missed, could end with
PSLVERR and still take effect, and a read that the clk side had answered
just before ``rst_n`` fell returned the reset value. The bridge now leaves
each request to one side's decision, and the registers that cross between
the domains keep still through resets (specification, section Clocks,
resets and modes). The new RTL is laid out again from synthesis in release
1.6's outline and pins. No ECO script or patch of an earlier release is
part of the build. The trial metal-only change round (``make fill-round``)
takes a cell of the new netlist, and the P_MAX trial on spare cells stays
on release 1.3's rebuilt layout (``make spare-trial``).

The run apbresets and the bridge's unit testbench (``make unit-apb``) fail
on the bridge of release 1.8 and pass on the mended one. Both run in CI
and in ``make signoff``, apbresets on the RTL and on the routed netlist.
The register clock skew of the new layout is 0.221 ns, under the 0.248 ns
that release 1.6 set as its target, so its project row in signoff/pending is
closed.

On a fresh clone of a8a8e41, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` exited 0, with the block variant at ``SIGNOFF
PASS`` and the density variant open on ``rule/TM2.c`` alone. ``signoff run
signoff/zapateado_dec.toml --release`` on the same clone read ``SIGNOFF
PASS`` (32 checks, the record 18 of 18). Release 1.9 is signed off at
every target of the requirements by that verdict and the project's own
checks. The record gives setup +1.541 ns, hold +0.078 ns, 8.611 mW, a
static IR drop of 0.099 % and 14.213 mW with the memories at their joint
enable states. To build the release, check out ddc0cf8 and run ``make
signoff THREADS=8``.

Release 1.8
-----------

Release 1.8 is commit 4834983, the code of 9e9f8ec with the records of its
sign-off run, and commit 5364135 marks it in the README. Its layout is
release 1.7's, bit for bit (DEF SHA-256 5e319d4ef9ad..., GDS
cbb78a4eb4c5...), and its sign-off is split into two variants of one
configuration (``signoff/zapateado_dec.toml``, ``-D variant=NAME``). The
variant ``block``, the default, judges the hard macro as delivered. It runs
every check of release 1.7's sign-off, the kit's main DRC rules and LVS on
the filled GDS among them, but not the kit's density rules, and
``--record`` and ``--release`` judge this variant. The variant ``density``
runs the drc check with the kit's density rules added to the main rules
(``--only drc``). ``make signoff`` runs it beside the block run and fails if
it fails, and ``make signoff-density`` runs it alone. ``make
check-topmetal2`` holds the GDS to no TopMetal2 shape, and the trial of the
metal-only change round now takes the block port ``fe_bits[8]``. Review
rows R79 to R84 hold the review of the split.

Every density rule passes but TM2.c (TopMetal2 at least 25 % globally),
open on the pending row ``zapateado_dec-density:drc:rule/TM2.c``. Only the
chip's TopMetal2 fill can meet it, since the requirements give TopMetal2 to
the chip, and in the block's own verdict it held release 1.7 open for good.
The integration notes tell the chip to run the density rules on the die
with the block in it.

On a fresh clone of 9e9f8ec, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` exited 0. The block variant read ``SIGNOFF PASS``
(31 checks), the density variant's drc was open on ``rule/TM2.c`` alone
(``SIGNOFF PARTIAL``), and release 1.6 rebuilt equal to its record, the own
checks 5 of 5, halfscale and steps_lanes2 on the routed netlist, the
idle-pin check, the metal-only change round with a block port, the stage
comparison and the empty TopMetal2 check all passed. ``signoff run
signoff/zapateado_dec.toml --release`` on the same clone read ``SIGNOFF
PASS`` (32 checks, the record 18 of 18). Release 1.8 is signed off at
every target of the requirements by that verdict and the project's own
checks. The specification's own figures ``correlated_eog`` and
``clock_skew`` stay missed in signoff/pending, and TM2.c stays open in the
density variant. The ``make signoff`` run took 23 minutes, the release run
17 minutes.

The record gives setup +1.629 ns, hold +0.079 ns, 8.392 mW, a static IR
drop of 0.063 % and 13.994 mW with the memories at their joint enable
states, every one equal to release 1.7's record. The release run gives
32,394 cells in synthesis and 43,489 placed, release 1.6's cells. To
build the release, check out 4834983 and run ``make signoff THREADS=8``.

The table below is release 1.8's full table of targets, as the README
gave it at 5364135. The figures come from the runs above, but for the correlated-EOG
figures (runs/p_update_study.rst, on the same RTL), the spare cells
(``make check-floorplan`` and the specification, section Spare cells) and
the kit's extra DRC rules (runs/drc_extra_rules.rst, on release 1.7's
GDS):

=========================================  =====================  =========================
Target (specification)                     Limit                  Measured
=========================================  =====================  =========================
Setup at slow, 1.08 V, 125 C, 5% OCV,      slack >= 0             +1.629 ns
0.3 ns uncertainty
Hold at every corner and mode, 50 ps       slack >= 0             +0.079 ns (fast, func)
Port budgets and port-register skew        signoff's bars         pass, 0.110 ns
Register clock skew (release 1.4)          0.248 ns               0.275 ns (open)
Throughput                                 25,600 cycles/frame    25,600 (workload)
Latency, every channel and setting         <= 13, spread 0        4, spread 0
Bit-exact against the model                every output           12 of 12 runs, RTL and
                                                                  gate level; halfscale and
                                                                  steps_lanes2 on the routed
                                                                  netlist
Coverage, lines and branches               90 %                   99.6 %, 98.6 %
Mutants, all and control                   26/30, 14/20           29/30, 19/20 (mutant 1
                                                                  changes only idle memory
                                                                  pins, own check)
Workload power (typical, 1.20 V, 25 C)     15.5 mW                8.39 mW (13.99 mW with
                                                                  the memories at their
                                                                  joint enable states)
Cells (planned 30,000)                     60,000                 32,394 cells in the
                                                                  synthesis, 43,489 placed
Outline, frozen                            die area <= 4,031,000  2457.12 x 1640.52 um,
                                           um2                    56.3 % starting utilization
Static IR drop per rail                    3 %                    0.063 % at 8.39 mW
Layers                                     signals Metal1-5       Metal2 to Metal5 used;
                                                                  fill on Metal2 to TopMetal1
Global route before detailed routing       no overflow            0 gcell edges over
                                                                  capacity, release 1.4's
                                                                  reserves
Sign-off verdict (signoff command)         SIGNOFF PASS           block: SIGNOFF PASS;
                                                                  density variant: every
                                                                  rule but TM2.c, which is
                                                                  the chip's (open)
DRC and LVS (IHP decks)                    no marker              0, LVS clean
Density (IHP deck, density variant)        every rule             all but TM2.c (TopMetal2
                                                                  is the chip's, open)
Kit's extra DRC rules (272 rules)          no marker              0 (run of its own, filled)
Scan                                       8 chains, +-1 flop     774 x 7, 773, shifted
                                                                  clean
Frozen against release 1.6                 ports, pins, pin       equal
                                           order, outline
Spare cells (specification)                1 to 2 % of logic,     57 groups, 1.8 % of the
                                           200 um reach           logic area (2.2 % with
                                                                  ties and diodes), farthest
                                                                  logic cell 192 um; 205 um
                                                                  at the worst path, filled
Correlated EOG regressors (specification)  the three figures in   met in 118 of 120 runs at
                                           every run at m = 6 to  m = 6 to 15 and in both
                                           15 and in hours at     hours, no P reset; missed
                                           m = 10 and 15          by 1.05 and 1.23 dB in two
                                                                  weak runs at m = 11 and 12
                                                                  (open)
=========================================  =====================  =========================

Release 1.7
-----------

Release 1.7 is commit 833de7c, the code of 81613b6 with the records of its
sign-off run, and commit 5ba8523 marks it in the README. It kept release
1.6's logic cells, placement and wires, replaced the plain filler cells in
the rows' gaps with decap fillers, and added metal fill on Metal2 to Metal5
and TopMetal1 (``runs/release_1_7.rst``, the specification, section Fill).
The sign-off ran the kit's density rules, and every rule passed but TM2.c.

With the fill, setup slack is +1.629 ns (release 1.6: +1.661 ns), hold
+0.079 ns (+0.064 ns), the flow's canceller stages lie within 0.086 ns of
the sign-off's (0.073 ns), and the power is 8.392 mW (8.25 mW), the cost
of the decaps' leakage and the fill's capacitance. The register clock skew
is 0.275 ns (0.287 ns). The figures of release 1.7 come from the
fresh-clone ``--record`` run of 81613b6, those of release 1.6 from its own
record. Release 1.8 changes none of them. The record gives no cell count.

The ``--record`` run read ``SIGNOFF OPEN`` (30 checks passed, ``drc`` open
on ``rule/TM2.c`` alone), and the release run on the same clone passed 31
checks and the record (18 of 18) and read ``SIGNOFF FAIL`` on ``drc``
alone, because a release run allows no open row. To build the release,
check out 833de7c and run ``make signoff THREADS=8`` (the README at
5364135).

Release 1.6
-----------

Release 1.6 is commit 1b9a977, the code of 858c487 with the records of its
sign-off run, and commit 065cfbd marks it in the README. It is release
1.5's function, bit-exact, in a new layout of the frozen floorplan. The
canceller is built with two multiplier lanes instead of three, 57 registers
that did no function work are gone, and the flow times and repairs the
layout as the sign-off reads it. Setup slack is back from +0.302 ns to
+1.661 ns with the router's reserves of release 1.4, and synthesis gives
32,394 cells (43,489 placed). The register clock skew of 0.287 ns misses
release 1.4's 0.248 ns, and the mutant count fell to 29 of 30.

The release run passed with ``SIGNOFF PASS`` (32 checks, the record 18 of
18), with the rows ``correlated_eog``, ``clock_skew`` and ``mutants`` in
signoff/pending (``runs/release_1_6.rst``). To build it, check out 1b9a977
and run ``make signoff THREADS=8`` (the README at 5ba8523), or run ``make
base`` here, which lays out the tree of 1b9a977 in ``build/release_1_6``.

Release 1.5
-----------

Release 1.5 is commit 2afb999, the code of 9c39bd0 with the records of its
sign-off run, and commit 17be0f8 marks it in the README. It carries a 16-bit
remainder of each entry of P through the canceller's update, so the
canceller keeps its forgetting at every legal m. It meets the
specification's correlated-EOG figures in 118 of the 120 runs at m = 6 to
15, where release 1.4 met 63, and never resets P (review rows R60 to R68).
The changed RTL is laid out afresh at a target density of 0.50, with the
router's reserve on Metal3 lowered to 0.20 and on Metal5 to 0.10. Setup
slack fell to +0.302 ns, and synthesis gives 40,452 cells (51,090 placed).

The release run passed with ``SIGNOFF PASS`` (32 checks, the record 18 of
18), with the project's own row ``correlated_eog`` in signoff/pending
(``runs/release_1_5.rst``). To build it, check out 2afb999 and run ``make
signoff THREADS=8`` (the README at 065cfbd), or run ``make base
BASE_RELEASE=1_5`` here.

Release 1.4
-----------

Release 1.4 is commit 501b0fe, the code of 2d0499b with the halfscale run
of 02fac71 and the records of its sign-off run, and commit 0821e16 marks it
in the README. It changes the canceller for correlated EOG regressors
(review rows R44 to R59). P_MAX falls from 2^30 to 3 x 2^26, so the gain of
the update cannot saturate, and CTRL.DIFF makes the second EOG regressor
half the difference of a frontal pair. The canceller meets the
correlated-EOG figures at m = 6 in every run, where release 1.3 reset P 6
to 106 times a run, and still misses them at m = 10 and 15. The difference
regressor does not fit the spare cells, so the RTL is laid out afresh.
Synthesis gives 34,609 logic cells (46,270 placed).

The release run passed with ``SIGNOFF PASS`` (32 checks, the record 18 of
18), with the project's own row ``correlated_eog`` in signoff/pending
(``runs/release_1_4.rst``). To build it, check out 501b0fe and run ``make
signoff THREADS=8`` (the README at 17be0f8), or run ``make base
BASE_RELEASE=1_4`` here.

Release 1.3
-----------

Release 1.3 is commit 39de269, the code of dee69aa and 240ef19 with the
records of its sign-off run, and commit 23d0658 marks it in the README. It
is a new layout of the unchanged release 1.2 RTL with 57 groups of spare
cells for metal-only changes. Two hard blockages keep cells out of the
mouths of the macro channels, so the global route enters detailed routing
with no gcell edge over capacity (release 1.2: 9 edges one track over), and
a repair on the extracted wires follows detailed routing. Synthesis gives
34,499 logic cells (46,025 placed).

The ``--record`` run and the release run read ``SIGNOFF PASS`` (31 and 32
checks, the record 18 of 18, ``runs/release_1_3.rst``). To build it, check
out 39de269 and run ``make signoff THREADS=8`` (the README at 0821e16), or
run ``make base BASE_RELEASE=1_3`` here.

Release 1.2
-----------

Release 1.2 is commit b10c357, the code of 8df4290 with the records of its
sign-off run, and commit 903dd1b marks it in the README. It recovers power
at the same function, outline and pins. The CIC updates each channel once
every eight passes, the filter engine reads each delay-line word once,
every memory enable rises only in an access cycle, and the CIC and the
filter engine stop their clocks between their cycles. The workload power
falls from 19.40 mW to 7.78 mW against the goal of 15.5 mW (13.09 mW with
the memories at their joint enable states). The layout is new, in release
1.1's floorplan, and synthesis gives 34,499 logic cells (44,217 placed).

The ``--record`` run and the release run read ``SIGNOFF PASS`` (31 and 32
checks, the record 18 of 18, ``runs/release_1_2.rst``). To build it, check
out b10c357 and run ``make signoff THREADS=8`` (the README at 23d0658).

Release 1.1
-----------

Release 1.1 is commit e1f20ab, the code of 4e25007 with the records of its
sign-off run, and commit a08cc81 marks it in the README. It fixes review
row R23. δ is 2^27 instead of 7 x 2^27, and the change entered the routed
layout of release 1.0 as a functional ECO of 39 gates
(``runs/release_1_1_eco.rst``), with the floorplan, pins, clock tree and
placement of release 1.0 unchanged. Synthesis gives 31,823 logic cells
(41,226 placed).

``make signoff THREADS=8`` and the release run on a fresh clone of e1f20ab
both read ``SIGNOFF PASS`` (32 checks, ``runs/release_1_1.rst``). To build
it, check out e1f20ab and run ``make signoff THREADS=8`` (the README at
903dd1b), which rebuilds release 1.0 from its own commit and applies the
change.

Release 1.0
-----------

Release 1.0 is commit b5035a1, and commit e982531 marks it in the README.
It is the first release, with the RTL of commit 1316ecb, which fixed the
APB handshake (review row R15), and the outline frozen at 2457.12 x
1640.52 um. Its recorded figures were written by the fresh-clone run of
11400aa, whose layout is the same. The record gives 32,674 logic cells and
34,506 synthesis cells, and the static IR drop is 0.105 % on VDD and 0.103 %
on VSS. The release carries review row R23 open as serious, and there is
no metal fill and no density check.

On a fresh clone of b5035a1, ``make signoff THREADS=8`` and the release run
read ``SIGNOFF PASS`` (31 checks), with nothing on the pending lists
(``runs/release_1_0.rst``). To build it, check out b5035a1 and run ``make
signoff THREADS=8`` (the README at e982531 and a08cc81), or run ``make base
BASE_RELEASE=1_0`` here.
