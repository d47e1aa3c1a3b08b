Release 1.3
===========

Release 1.3 of zapateado_dec is a new layout of the unchanged release 1.2
RTL in the same floorplan, outline, macro places, pins and pin order. It
carries 57 groups of spare cells for metal-only changes, and its global
route enters detailed routing with no gcell edge over capacity, reserve
included (release 1.2: 9 edges one track over). Every port stays
cycle-exact against the unchanged model, and the RTL, the model, the
testbench and the bench cases are those of release 1.2.

What changed
------------

================================  ==============================================
Part                              Change
================================  ==============================================
Spare cells                       a stage between the power grid and global
                                  placement (``flow/spares.tcl``) places 57
                                  groups FIXED on a 190 um diamond lattice
                                  with fill-in groups: 114 flip-flops, 741
                                  gates, 114 antenna diodes and 342 tie cells
                                  named ``spare_*``; inputs tied low, outputs
                                  open, flip-flop clocks tied low, out of the
                                  scan chains
Channel mouths                    hard blockages 57.6 um on both sides of the
                                  inner edges of the P1/WZ pair and of the
                                  comb pair; the channel's flip-flops are
                                  stitched as one loop from the mouth
Global route                      the flow stops on any gcell edge over
                                  capacity, at the first route and after each
                                  repair
Routed repair                     a stage after detailed routing repairs slew,
                                  load and fanout on the extracted wires
                                  (``flow/route_repair.tcl``)
Checks                            the floorplan check holds the spare count,
                                  mix, ties, open outputs, no clock load and
                                  a reach of 200 um, and fails with a group
                                  taken out; the scan checks count spare
                                  flip-flops out by name
Views                             the spare list
                                  (``views/zapateado_dec_spares.txt``) is a
                                  rebuilt view; LEF, Liberty, SDC and picture
                                  rebuilt
Documents                         the specification's floorplan section
                                  (channel mouths, spare cells), review rows
                                  R34 to R43, integration notes on the spares
                                  and the power budget, the testbench's run
                                  table
================================  ==============================================

Runs
----

The mouth blockages were decided by ten trial layouts to global route
(*Channel mouths for release 1.3*). The first fresh-clone sign-off of the
spare cells and mouths (commit a0b3bdb) passed every check but
``electrical``: an sg13g2_o21ai_1 drove 970 um of wire alone to a clock
gate's GATE pin and read 2.595 ns of slew against 2.507 ns, after the
repairs at placement and global route had seen it within their 30 %
margin. A stage after detailed routing now repairs on the extracted wires.
With the load margin of the earlier repairs it buffered 12 nets, some on
the worst setup paths, and the second fresh-clone sign-off (bc8cfc0)
passed with a setup slack of +1.227 ns against +1.452 ns before. Without
the load margin it buffers 6 nets and leaves the slack as it was; that is
the release. The electrical fault and the setup loss are rows
``r13_signoff_a`` and ``r13_signoff_b`` of ``runs/runs.csv``.

The release figures come from a fresh clone of dee69aa, the code of the
release, with ``build/`` a link to an empty folder. ``make -j2 signoff
THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt release 1.0 and the new layout
side by side and wrote ``runs/signoff.csv`` in 28 minutes::

   SIGNOFF PASS zapateado_dec: 31 passed; not applicable: lock, levels, record
   base: PASS 5 items equal the record
   scan chains: 46033 cells, 6542 scan flops, 114 spare flip-flops left out
   scan chains: lengths 818 818 818 818 818 818 817 817
   5 passed, 0 failed
   power_breakdown: the total agrees with the report's 8.0584 mW
   with the macros at their joint states (6.223 mW): 13.374 mW
   within the limit of 15.5 mW

``lock`` is not applicable in a clone outside the project's workspace;
``signoff lock`` passed in the working copy (32 locked files, no pending
row). The frozen check passed with ports, pins, pin order and outline
equal to release 1.0's routed layout, and the goals check with power_mw
8.06 against its bar of 15.5.

``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release13`` on the same clone passed in 24 minutes, with its
record check comparing the 16 main figures with the ``runs/signoff.csv``
just written::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The clone's GDS (SHA-256 4dd7a8803cff...) and DEF (5784e6b121ae...) equal
those of the working copy's layout.

Commit 39de269 adds that ``runs/signoff.csv`` and records to the code of
dee69aa and 240ef19. On a fresh clone of it, ``make -j2 signoff
THREADS=8`` and then ``signoff run signoff/zapateado_dec.toml --release
--out build/signoff/release`` gave, in 28 and 23 minutes::

   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels
   base: PASS 5 items equal the record
   5 passed, 0 failed
   with the macros at their joint states (6.223 mW): 13.374 mW

   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels

with the same GDS and DEF as before (4dd7a8803cff..., 5784e6b121ae...).
``bash .ci/run`` passed on a clean clone of 23d0658, which marks the
release, 12 steps of 12, in 13 minutes.

Commit 240ef19 corrects the bad input of the floorplan check, which CI
runs and ``make signoff`` does not (the fault stopped on the first tie
net's ``dont_touch``, so the check had never seen its input); later
commits change only records, documents and the README. ``bash .ci/run``
passed on a clean clone of 240ef19, 12 steps of 12, in 13 minutes, with
``fault-check-floorplan`` failing the check as it must: 56 groups against
57, and a logic cell 301 um from the nearest group.

Spare cells
-----------

=============================  ==========================================
Figure                         Release 1.3
=============================  ==========================================
Groups                         57 (40 from the lattice, 17 added)
Cells                          1,311: 114 sg13g2_sdfrbpq_1, 228 inv_1,
                               114 nand2_1, 114 nor2_1, 57 each of
                               a21oi_1, o21ai_1, a22oi_1, mux2_1 and
                               xnor2_1, 114 antennanp, 342 tielo
Area                           16,754 um2; spare gates and flip-flops
                               13,652 um2, 1.7 % of the other cells
                               (785,744 um2), 2.1 % with ties and diodes
Farthest logic cell outside    192 um from a group centre (bound 200 um)
the narrow channels
Logic cells by the narrow      475, the farthest 332 um from a group
channels
Groups nearest to each unit    canceller 31, CIC 8, filter engine 7,
                               output, registers and APB 5, front end 4,
                               none 2
=============================  ==========================================

What the checks say about the spares:

- Equivalence (CI, placed netlist): proved, with the note that 114 cells
  of the candidate that only load a net were let off (the spare
  flip-flops).
- The sign-off's ``equiv`` proves the 6,542 registers of the synthesized
  netlist, and ``rtl`` compares 22,025 points; neither counts the spares.
- ``structure``: no unlisted latch, loop, constant output, unread input,
  undriven net or multiply driven net; the spares' open outputs carry no
  net.
- ``constrained``: 0 register clock pins without a clock and 0
  unconstrained endpoints, with the 114 spare clock pins tied low.
- ``lvs``: 153,479 instances, spares among them, matched; 0 opens and 0
  shorts. ``drc``: 0 markers.
- ``electrical``: every pin within its slew, load and fanout limits; a
  tie net drives 7 inputs at most.
- ``power``: the spares have constant inputs and add leakage only; the
  registers and latches class holds 6,657 cells, the 114 spare
  flip-flops among them.
- The floorplan check holds 57 groups, each with the full mix, every
  input on a tie cell of its group, every output open, no spare pin on a
  clock net, and the reach; ``fault-check-floorplan`` shows it failing.

Power
-----

=====================  ==============  ==============
Class (mW)             Release 1.2     Release 1.3
=====================  ==============  ==============
macros                           0.92            0.92
registers and latches            2.81            2.81
clock network                    2.64            2.89
clock gates                      0.21            0.21
other logic                      1.20            1.23
total                            7.78            8.06
=====================  ==============  ==============

The workload power rises by 0.28 mW, 0.25 mW of it in the clock network.
The tree was built afresh in the new placement, whose wire length grew by
2.3 %, mostly round the blockages. With the memories priced from their
joint enable states the total is 13.37 mW (release 1.2: 13.09 mW), also
within the goal of 15.5 mW (review row R33).

Sign-off figures
----------------

=========================================  ================  ================
Figure                                     Release 1.2       Release 1.3
=========================================  ================  ================
Setup slack, slow corner (ns)              +1.585            +1.452
Hold slack, worst (ns)                     +0.059 (fast,     +0.050 (fast,
                                           func and shift)   func and shift)
Port skew (ns)                             0.101             0.116
Clock skew, registers (ns)                 0.227             0.198
Clock insertion, slow mean (ns)            2.221             2.219
Clock-pin slew, typical (ps)               57                60
Workload power (mW)                        7.78              8.06
Joint-state workload power (mW)            13.09             13.37
Static IR drop, worst rail                 0.114 %           0.113 %
Global route overflow (gcell edges)        9                 0
Logic cells in the synthesis               34,499            34,499
Placed cells                               44,217            46,025
Registers (spares aside)                   6,542             6,542
Cell area (um2)                            780,477           802,498
Starting utilization (outline check)       57.6 %            57.6 % (58.0 %
                                                             with the spares)
Placed utilization                         62.0 %            62.5 %
Wire length (um)                           3,288,622         3,364,475
Scan chains (flops)                        817 or 818        817 or 818
Bench runs, simulation time                12, 30.7 s        12, 28.5 s
Coverage, lines and branches               99.6 %, 98.7 %    99.6 %, 98.7 %
Mutants, all and control                   30/30, 19/20      30/30, 19/20
DRC markers, LVS                           0, clean          0, clean
=========================================  ================  ================

The worst setup path is now ``u_rls.g_lane[0].s0_kind[0]`` to
``s1_b[13]`` (stage ``s1_``) at +1.452 ns. Hold is 0.050 ns at the fast
corner in both modes, on the scan input ``scan_in[0]`` into a CIC bank
flip-flop, 9 ps below release 1.2. At the release's slacks the spare
reach of the specification (200 um, 1.03 ns added at the worst pair)
leaves 0.42 ns of the worst path's slack, a little under the 0.5 ns
reserve that the plan kept.

LEF
---

The new LEF has release 1.2's size and every pin in the same place; only
the pins' antenna data differ, from the new routing. ``diff`` of the two
LEFs without their ANTENNA lines prints nothing; with them it starts::

   $ git show b10c357:views/zapateado_dec.lef > release_1_2.lef
   $ diff <(grep -v ANTENNA release_1_2.lef) <(grep -v ANTENNA views/zapateado_dec.lef)
   $ diff release_1_2.lef views/zapateado_dec.lef | head -5
   17,19c17,19
   <     ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
   <     ANTENNAPARTIALMETALAREA 12.492900 LAYER Metal4 ;
   <     ANTENNAPARTIALMETALAREA 5.818000 LAYER Metal5 ;
   ---

What went unchecked
-------------------

- The spare cells were never used: no metal-only change was made and
  signed off with them. The integration notes give the steps.
- The reach is a planning figure from x1 gates, a fixed input slew and a
  lumped wire; it was not timed on a real change. The 475 logic cells by
  the narrow channels are up to 332 um from a group.
- The netlist scan check's new failure, a spare flip-flop inside a chain,
  and the spare list's own failures (no spares, a spare not FIXED, groups
  of different mixes) were never seen on a bad input. The floorplan check's
  spare verdict was (``fault-check-floorplan``), and so was the stop on
  overflow at global route.
- The trials' overflow was that of the flow's own global router; the
  congestion pictures come from another router and show only where the
  demand lies.
- The sign-off's power engine takes a macro's enables as independent
  (review row R33); the joint-state figure is the project's own.
- The kit's extra DRC rules are outside the whole sign-off. Run on their
  own on the release's GDS (4dd7a8803cff...), 862 rules found no marker in
  3,289 s (*The kit's extra DRC rules*).
- No metal fill and no density check; the SRAMs are black boxes in DRC
  and LVS.
