First whole sign-off of the routed block
========================================

The sign-off command ran every check on the routed layout of the wider
channel run (``runs/first_route.rst``), in both modes and at the slow,
typical and fast corners (``build/signoff/full1``). 27 checks passed and
three failed. Each failure was cheap to mend in the flow or the
configuration, so ``signoff/pending`` stays empty. The layout was
then built again with the fixes and the measured memory taps, and the
checks that read the layout, the netlist or the constraints were run again
on it (``--only logic,timing,layout,decks,gatesim --record``, in
``build/signoff/layout2``).

Failures
--------

The structure check found 13 inputs that nothing reads::

    fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], penable, pwdata[15], pwdata[23] and 8 more

These are ``paddr[1:0]``, ``penable`` and ``pwdata`` bits 15 and 23 to 31.
The bridge judges a transfer on ``psel`` alone, the byte offset is
ignored, and no writable field lies on those data bits, as the Interface
document states under APB and Registers. They are now listed under
``[[allow]]`` with that reason.

The DRC deck found well rules broken along the east edge of
``u_dl_mem2``::

    fail rule/NBL.c: 25 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (2383.96, 1329.96) ...
    fail rule/NBL.d: 154 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (2383.96, 1617.84) ...
    fail rule/NW.b1: 154 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2383.96, 1625.40) ...

The rows east of that macro started 1 um from its edge, and the wells of
the cells there came closer to the memory's n-buried layer and n-well
than the rules allow. The other macro edges beside rows broke none of these
rules. The floorplan now cuts every row 5 um from the macros.

The record check had no ``runs/signoff.csv`` to compare with. The second
run wrote it with ``--record``, and it is committed as the command wrote
it.

Results
-------

==============================  ======================  ======================
Check or figure                 First run (full1)       After the fixes (layout2)
==============================  ======================  ======================
structure                       FAIL, 13 unread inputs  PASS, 13 listed
drc                             FAIL, 333 markers       PASS, 0 markers
lvs                             PASS                    PASS
routing, antenna                PASS                    PASS
record                          ERROR, no file          13 figures written
Setup slack, slow (ns)          +1.408                  +2.067
Hold slack, fast, func (ns)     +0.069                  +0.087
Hold slack, fast, shift (ns)    +0.069                  +0.056
Port skew (ns)                  0.109                   0.113
Clock skew (ns)                 0.196                   0.201
IR drop (%)                     0.131                   0.033
Power (mW)                      19.15                   19.67
Cells, fill aside               40,513                  40,863
==============================  ======================  ======================

The first run's other checks (lock, design, bench, coverage, mutants and
goals) read only the sources, which the fixes did not touch.

Whole run after the fixes
-------------------------

``make signoff`` then ran every check again on the final layout
(``build/signoff/full``). All passed but record, because the second run
had recorded only the figures of the checks it ran::

    fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_frame_cycles, bench_latency_cycles, latency_spread_cycles

A run of ``--only bench,goals,record --record`` added them, and a second
whole run gave the verdict below in 22 minutes, with the project's own
checks passing on its bench logs (5 passed, 0 failed)::

    SIGNOFF PASS zapateado_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the second run in the table above.

What was not checked
--------------------

The DRC ran the kit's main rules only. Its extra rules are left out, as a
release of over 10,000 cells leaves them out, and density was not checked
because the block has no metal fill yet. The memories are black boxes in
both decks. The stricter antenna deck of the kit was not run on the GDS.
Hold in shift mode at the fast corner has 0.056 ns to spare, the least of
any mode and corner.
