Spare cells used by a metal-only change (trial, release 1.4)
=============================================================

Release 1.4 changes two things in the canceller: P_MAX falls from 2^30 to
3 x 2^26, and CTRL.DIFF selects half the difference of the first two EOG
regressors (specification, sections Update and Regressors). The first part
is a change of six constant compares. It was laid into release 1.3's routed
layout as a metal-only change on the spare cells, to see whether the spares
carry a real change and what a fix wire on them costs. The second part, a
24-bit subtractor and a new register bit on the path from the regressor
registers into all three lanes, does not fit the spares (each group holds
one xnor2 and one a21oi), so release 1.4 is laid out afresh and this trial
is not shipped.

What the change is
------------------

Stage 1 of the update holds ``below[r] = P[r][r] < P_MAX`` in
``u_rls.s1_p_below[r]`` for the six diagonal entries. In release 1.3 a
``sg13g2_nand2b_1`` gives ``b31 | ~b30`` of the stage 5 entry register.
The trial feeds that gate's B pin with ``m = b30 | b29 | b28 | (b27 &
b26)``, so that ``below[r] = b31 | ~m``, from three spare gates a row: an
a21oi (or a22oi with both B pins on b28), a nor2 and a nand2. A group
holds one a21oi and one a22oi, so it serves two rows; groups g12, g18 and
g05 were taken by the least total distance to the 30 registers and the six
gates. ``eco/r14_p_max.tcl`` holds the edits and ``flow/eco.tcl`` applies
them inside an incremental global route, destroys the wires of the 62
touched nets and routes them again. No cell is added, moved or removed, and
the fill stays.

Command: ``make spare-trial spare-trial-timing THREADS=4`` on the tree of
commit 799a986, from release 1.3 rebuilt by ``make base`` (equal to its
record).

::

   eco: 18 spare cells used, 62 nets touched
   router markers left: 0
   [INFO ANT-0002] Found 0 net violations.
   figure slow setup wns 1.514 tns 0.000
   figure fast hold wns 0.054 tns 0.000
   figure cells 46025 area 802498

Fix wires against the reach
---------------------------

The specification's reach of 200 um is the distance from a cell to the
nearest group at which a fix on a path with release 1.2's slack keeps a
0.5 ns reserve. Here the 30 tapped registers of each row spread over about
170 x 200 um, so every spare meets cells farther away than that.

==========================  =====================  ======================
Spare                       Farthest cell (um)     Routed nets (um)
==========================  =====================  ======================
g12 nand2 (row 0)           88                     97
g12 a21oi / a22oi           252 / 242              821 / 1,053
g05 a21oi / a22oi           277 / 295              774 / 1,009
g18 a21oi / a22oi           361 / 367              1,096 / 1,559
g18 nor2 (rows 1, 5)        372 / 384              743 / 816
==========================  =====================  ======================

================================  ==============  ==============
Path                              Setup (slow)    Hold (fast)
================================  ==============  ==============
into ``s1_p_below[0..5]``         7.132 ns worst  0.355 ns worst
other paths of the 30 registers   5.185 ns worst
whole layout                      1.514 ns        0.054 ns
================================  ==============  ==============

Every path through a spare keeps more than 7 ns, because the compare
registers have a whole cycle to themselves; the added load of up to
1.6 mm of wire left the tapped registers' other paths at 5.2 ns or more,
and the whole layout's worst slack and hold did not move. The reach is
therefore the wrong measure for a change like this one: the paths that a
metal-only change joins decide it, and a change on the canceller's worst
stage (s2, 1.5 ns) would have to stay within the 200 um.

What was not checked
--------------------

- The trial's netlist was not proven equivalent to any RTL, since no
  commit holds the RTL of release 1.3 with the new P_MAX alone; the edits
  are checked by their own assertions (each row must be driven by the
  release 1.3 nand2b) and by the timing above.
- The sign-off was not run on it, so its frozen check (base layers) and
  LVS were not seen.
