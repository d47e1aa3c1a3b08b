Release 1.1: the δ change as an engineering change
====================================================

Release 1.1 lowers δ from 7 x 2^27 to 2^27 (review row R23, *R23 δ study*).
In the RTL this changes one constant in ``mem_init`` and one in
``rls_canceller``, which set bits 28 and 29 of every P diagonal word that is
written as δ: at initialization, at a restart and at a P reset. The change
enters the layout of release 1.0 as a functional ECO on its routed database.
The floorplan, pins, clock tree, placement and routing stay as they are,
apart from 39 new gates and the wires of the nets they touch.

How it is built
---------------

``make base`` exports the tree of the release commit b5035a1 with
``git archive`` into ``build/release_1_0/tree`` and runs its own
``make gds THREADS=8`` there. The flow repeats exactly at a pinned thread
count. ``make check-base`` compares the rebuilt DEF, netlist, SPEF and GDS
with the digests of the release run, and the flow's final figures with its
figures (``eco/release_1_0.txt``). All five items were equal in this
working copy::

   base: final.def equals the record (364edc08e31b)
   base: final.v equals the record (cb369410168b)
   base: final.spef equals the record (56d11bd8edd5)
   base: final.gds equals the record (632a6e107cf1)
   base: PASS 5 items equal the record

``make eco-diff`` runs the equivalence check of the routed release 1.0
netlist against the new RTL. It refutes equality at exactly the 24 points
of ``eco/r23_points.txt``: the six data pins of the P memories that take
bits 28 and 29 of a diagonal word during initialization, the six write-back
registers of the diagonal positions, and the twelve entry registers of the
six diagonal entries::

   points: verdict NOT-EQUIVALENT, 24 points differ, 16 of them listed
   points: PASS 24 points differ, as expected

The checker lists 16 of the 24 points by name in its report, and all 16
are expected ones.

The patch
---------

``eco/r23_delta.tcl`` holds the edits, one command per cell or connection,
in three groups. Each gate clears the bit under exactly the condition in
which the old logic put δ there, so nothing else of the old logic changes.

================  ==================================================  =====
Group             Gates                                               Cells
================  ==================================================  =====
Initialization    a buffer on the register of ``init_busy``, and an   7
                  AND of each memory data bit with it
Write-back        NOR of ``s1_p_check_fail`` and ``s6_q_negative``,   7
                  and an AND for each write-back register
Restart           AND of ``s0_restart`` and ``s0_p_capture_valid``,   25
                  an inverter pair on each bit of
                  ``s0_p_capture_word``, a NAND4 decode of each
                  captured P word, and an AND for each entry
                  register
================  ==================================================  =====

Two versions came before this one. The first used a NOR with an inverted
input at the memory pins, taking the register of ``init_busy`` at its name.
The equivalence check failed at those six pins: synthesis stores
``init_busy``, which resets to 1, as its complement in a flop that resets
to 0. The register's output therefore gates the data with a plain AND. The
second (35 gates) tapped the registers of ``s0_p_capture_word`` and
``init_busy`` directly. The first whole sign-off run in the working copy
failed ``electrical``: ``s0_p_capture_word[0]`` drove 9 pins against the
library's fanout limit of 8. Each such register now drives one new gate, a
buffer or the first inverter of a pair.

``flow/eco.tcl`` (``make eco``) reads the release database, takes the
fillers out, locks every placed cell, applies the edits inside an
incremental global route, places each new gate at the pin it serves and
legalizes it, destroys the wires of the 71 touched nets, routes them and
fills the rows again. ``flow/final.tcl`` then writes the final database,
netlist and SPEF in ``build/flow/eco`` as for any layout. The stage took
about 90 s at 8 threads, and a second run gave the same DEF::

   eco: 39 cells added, 71 nets touched
   router markers left: 0

The router needed two passes (29 markers after the first, 0 after the
second) and added one antenna jumper. The largest legalization move was
37.5 um, a gate next to a memory pin.

Proofs and frozen items
-----------------------

``make eco-equiv`` proves the patched netlist equal to the new RTL with
``scan_en`` at 0 (``Verdict: EQUIVALENT``). The whole sign-off of release
1.1 (``runs/release_1_1.rst``) gave:

=================  =====================================================
Check              Result
=================  =====================================================
equiv              5554 of 5554 registers, 69 outputs and 2330 macro
                   inputs proved equal to the synthesis of the new RTL
rtl                proved against the RTL, 332 of 19,061 compare points
                   on 64 random runs of 20,000 cycles, no difference
frozen             ports, pins, pin_order, outline, clock_tree and
                   placement unchanged; cells_added 39, cells_removed 0,
                   cells_resized 0, cells_moved 0, nets_rerouted 92
=================  =====================================================

A first sign-off run limited to ``frozen``, ``equiv`` and ``rtl`` listed
``FILLER_*`` under ``except``. The sign-off command does not count fillers
as placed cells, so the entry matched nothing and failed; it was removed.

Before and after
----------------

The figures of release 1.0 come from its release run, those of release 1.1
from the fresh-clone ``make signoff`` of commit 4e25007.

=======================================  =============  =============
Figure                                   Release 1.0    Release 1.1
=======================================  =============  =============
Placed cells                             41,187         41,226
Cell area (um2)                          697,510        697,849
Wire length (um)                         2,994,147      3,007,232
Setup slack, slow (ns)                   +1.421         +1.421
Hold slack, every corner and mode (ns)   +0.064         +0.064
Power on the workload (mW)               19.46          19.40
Static IR drop                           0.105 %        0.105 %
Router markers, DRC, LVS                 0, 0, clean    0, 0, clean
Cells of the synthesis (logic cells)     34,506         33,603
                                         (32,676)       (31,823)
=======================================  =============  =============

The wire grew by 13 mm, mostly on the new nets that run from one register
to gates at both P memories (``r23_init_busy_n``) or at six entry and
write-back registers. The synthesis of the new RTL has 851 fewer logic
cells than that of release 1.0, although only two constants changed; the
shipped netlist is release 1.0's plus 39 gates, and the equivalence check
compares it with that synthesis. In the stage table the s0 stage lost
37 ps (1.957 ns against 1.994 ns) and the others are unchanged.

What was not checked
--------------------

- The kit's extra DRC rules ran on the release 1.1 GDS in a run of their
  own (``runs/drc_extra_rules.rst``); the whole sign-off leaves them out.
- The patch was not simulated at gate level apart from the sign-off's
  ``gatesim``, which runs every bench run on the final netlist.
- No spare cells were placed in release 1.0, so the change added cells and
  is not a metal-only change; the base layers differ where the 39 gates
  stand.
