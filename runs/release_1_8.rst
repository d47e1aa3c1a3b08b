Release 1.8
===========

Release 1.8 of zapateado_dec is release 1.7's layout, bit for bit, with the
sign-off split into two variants of one configuration. The variant
``block`` judges the hard macro as delivered, with every check of release
1.7's sign-off and the kit's main DRC rules, and leaves the kit's density
rules out. The variant ``density`` runs the drc check with the density
rules added, and stays open on TM2.c alone, because TopMetal2 is the
chip's. The block variant reads SIGNOFF PASS, where release 1.7 read
SIGNOFF OPEN and, at its release run, SIGNOFF FAIL on TM2.c.

Sign-off runs
-------------

On a fresh clone of 9e9f8ec, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` exited 0 in 23 minutes. The block variant's run
ended with::

   PASS  drc          3 of 3 items passed, 792 s
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1063 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zapateado_dec-block: 31 passed; not applicable: lock, levels, record

The density variant ran beside it, with ``--only drc``::

   OPEN  drc          3 of 4 items passed, 919 s
           pass deck: ran 590 KLayout rules, density; markers in .../signoff/density/drc
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1228.56, 820.26) in zapateado_dec [open: ...]
   SIGNOFF PARTIAL zapateado_dec-density (not signed off): 0 passed; open: drc; not run: ...

Every step after the sign-off command passed: release 1.6 rebuilt from
1b9a977 equal to ``eco/release_1_6.txt`` (DEF 9e92a22bedf7, GDS
3fabd99a3358, five figures), the own checks 5 of 5, halfscale and
steps_lanes2 on the routed netlist, ``check-idle-pins`` (985,260 idle
pin-cycles, 0 used), the fill round and both its faults, the stage
comparison (within 0.086 ns) and its fault, the clock figures, the power
breakdown (8.3918 mW) and the joint-state power (13.994 mW) with their
faults, and ``check-topmetal2`` with its fault.

``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release18`` on the same clone passed 32 checks, the record
18 of 18 among them, with no pending item and no stale row::

   PASS  drc          3 of 3 items passed, 718 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zapateado_dec-block: 32 passed; not applicable: lock, levels

Checks side by side
-------------------

``scripts/signoff_compare.py`` read release 1.7's fresh-clone record run
(81613b6) and the block and density runs above::

   ============  ====================  ====================  ====================
   Check         Release 1.7           Block                 Density
   ============  ====================  ====================  ====================
   lock          n/a                   n/a                   not run
   design        pass 14/14            pass 14/14            not run
   bench         pass 16/16            pass 16/16            not run
   coverage      pass 3/3              pass 3/3              not run
   mutants       pass 2/2              pass 2/2              not run
   gatesim       pass 24/24            pass 24/24            not run
   size          pass 2/2              pass 2/2              not run
   equiv         pass 6/6              pass 6/6              not run
   rtl           pass 7/7              pass 7/7              not run
   structure     pass 7/7              pass 7/7              not run
   crossings     pass 6/6              pass 6/6              not run
   frozen        pass 4/4              pass 4/4              not run
   placement     pass 3/3              pass 3/3              not run
   macros        pass 15/15            pass 15/15            not run
   grid          pass 7/7              pass 7/7              not run
   routing       pass 6/6              pass 6/6              not run
   antenna       pass 1/1              pass 1/1              not run
   power         pass 4/4              pass 4/4              not run
   ir            pass 2/2              pass 2/2              not run
   drc           open 3/4              pass 3/3              open 3/4
   lvs           pass 12/12            pass 12/12            not run
   corners       pass 12/12            pass 12/12            not run
   parasitics    pass 3/3              pass 3/3              not run
   slack         pass 42/42            pass 42/42            not run
   clocks        pass 16/16            pass 16/16            not run
   electrical    pass 19/19            pass 19/19            not run
   sdc           pass 21/21            pass 21/21            not run
   constrained   pass 19/19            pass 19/19            not run
   exceptions    pass 3/3              pass 3/3              not run
   rebuilt       pass 5/5              pass 5/5              not run
   levels        n/a                   n/a                   not run
   goals         pass 7/7              pass 7/7              not run
   faults        pass 4/4              pass 4/4              not run
   record        n/a                   n/a                   not run
   ============  ====================  ====================  ====================

Only two items and two figures differ. ``rule/TM2.c`` fails (open) in
release 1.7 and in the density variant, and is not judged in the block
variant, whose drc check notes that density was not checked. The figure
``drc_violations`` is 1, 0 and 1, and ``rtl_simulation_s`` is a run time.
The other 94 figures are equal, and the block variant's record,
``runs/signoff.csv``, holds the same 16 values as release 1.7's under the
new name ``zapateado_dec-block``. ``lock`` reads N/A in both fresh clones,
which hold no locked files; it passed in the working copy.

The block run shows no stale row: its drc check has no pending item, and
the row ``zapateado_dec-density:drc:rule/TM2.c`` applies only to the
density variant. A density rule other than TM2.c that fails has no row,
so it fails the density run and ``make signoff``.

Density
-------

The density deck's figures in the density run (``drc/density.log``), with
the worst and best 800 um window of ``make density-report`` on the same
GDS (release 1.7's measurement, since the GDS is the same file):

==========  ===========  ==================  ==========================  ===============
Layer       Global       Kit's global rule   Windows, worst / best       Kit's window
                                                                         rule
==========  ===========  ==================  ==========================  ===============
Activ       35.74 %      35 to 55 %          31.67 / 42.14 %             25 to 65 %
GatPoly     23.84 %      15 % or more        17.83 / 31.94 %             none
Metal1      38.21 %      35 to 60 %          33.72 / 42.63 %             25 to 75 %
Metal2      42.11 %      35 to 60 %          30.92 / 54.41 %             25 to 75 %
Metal3      40.57 %      35 to 60 %          26.12 / 49.30 %             25 to 75 %
Metal4      44.05 %      35 to 60 %          27.17 / 50.53 %             25 to 75 %
Metal5      54.04 %      35 to 60 %          27.20 / 62.28 %             25 to 75 %
TopMetal1   39.99 %      25 to 70 %          28.88 / 43.88 %             none
TopMetal2   0.00 %       25 to 70 %          0.00 / 0.00 %               none
LBE         0.00 %       20 % or less        not measured                none
==========  ===========  ==================  ==========================  ===============

Only TM2.c fails. ``make check-topmetal2`` found no TopMetal2 datatype in
the GDS, memories included.

Layout
------

The clone's DEF and GDS equal release 1.7's:

==========  =================================================================
File        SHA-256
==========  =================================================================
final.def   5e319d4ef9adccdbfdf54abec64b8ee86e8fddc383faa3368bf0b6894eefcd99
final.gds   cbb78a4eb4c57ff1d2dd3f285960c640ee3883e7e0476b7af8792b9af8d070c6
==========  =================================================================

Every figure equals release 1.7's record: setup +1.629 ns, hold +0.079
ns, 8.392 mW, static IR drop 0.063 %, 13.994 mW with the memories at
their joint states. No RTL, constraint, flow stage, fill or view changed.

What changed
------------

==============================  ================================================
Part                            Change
==============================  ================================================
Sign-off configuration          ``name = "zapateado_dec-$variant"``, variable
                                ``variant`` (default ``block``), one decks file
                                a variant in ``signoff/decks/``
signoff/pending                 the TM2.c row narrowed to
                                ``zapateado_dec-density``
make signoff                    the density variant beside the block run, its
                                verdict and the deck's figures printed, and
                                ``check-topmetal2`` with its fault;
                                ``make signoff-density`` runs the variant alone
runs/signoff.csv                the rows of the old name taken out, renewed by
                                the block variant's ``--record``
Metal-only change trial         a spare inverter of group g40 on the input port
                                ``fe_bits[8]``; the round's check requires each
                                port of a touched net inside a cleared box
ECO step                        a do-not-touch net, such as a port's, takes a
                                spare and keeps its mark
==============================  ================================================

The fill round's trial took 3,126 fill shapes out around five nets and
filled them again within the boxes, with no router marker. The box of
``fe_bits[8]`` runs from 10 um west of the die edge, so it holds the port
(``port fe_bits[8] ... lies in cleared box 3``). ``fault-fill-round-port``
shows the check failing when the boxes stop 1 um inside the west edge and
when the touched nets hold no port.

Review
------

One independent review of the split produced rows R79 to R84 of the
review table. Its serious finding (R79) is that the block variant's
verdict, a bare ``--release`` run and the chip's view of the block's run
leave out all 37 density rules, of which 34 measure the block's own
layers. The split stays as planned, because TM2.c cannot pass on the
block, but ``make signoff`` fails if the density variant fails, the
documents say so, and the README lists it. R80 added ``check-topmetal2``.

Run times
---------

=================================================  ===========
Run                                                Time
=================================================  ===========
``make -j2 signoff THREADS=8``, fresh clone        23 min 4 s
Block variant, drc check                           792 s
Density variant, drc check (side by side)          919 s
``signoff run ... --release``                      17 min 9 s
=================================================  ===========

What went unchecked
-------------------

- The block's own verdict does not judge the density rules. Only the
  density run in ``make signoff`` holds the block's layers to them.
- The density variant runs the main rules again beside the density rules,
  so ``make signoff`` runs about 15 minutes of DRC twice.
- A density rule failing other than TM2.c was not planted, so the density
  run's failure on it is read from the sign-off's rules for pending rows,
  not seen.
- The fill round ran on a trial edit and was not signed off.
- Chip windows that straddle the block's edge were not checked.
- Carried over from release 1.7: the floating fill extracted as grounded,
  ``check-idle-pins`` on two cases only, the SRAMs as black boxes in DRC
  and LVS.
