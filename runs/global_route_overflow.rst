Global-route overflow before detailed routing
=============================================

The layout signed off at 8d76d0c went into detailed routing with 3 gcell
edges over their adjusted capacity, each by one track (run ``route_taps``
in runs.csv). The detailed router cleared them, but a layout that starts
detailed routing with overflow has no margin left, so the causes were
found and fixed before the next layout was routed.

Causes
------

The congestion report of the old layout named these edges::

   violation type: Vertical congestion
       comment: capacity:19 usage:20 congestion:1
       bbox = (1656.0000, 460.8000) - (1663.2000, 468.0000)
       comment: capacity:8 usage:9 congestion:1
       bbox = (1627.2000, 468.0000) - (1634.4000, 475.2000)
       comment: capacity:7 usage:8 congestion:1
       bbox = (1548.0000, 597.6000) - (1555.2000, 604.8000)

Two of them lie at x = 1630 um and 1550 um, the centres of TopMetal1
straps, and their vertical capacity was 7 or 8 tracks where a free cell has
19. The rails drop to the straps through via stacks as wide as the strap
(4 um, ten cuts a layer), one at every row, so each strap closed all eight
or nine vertical Metal2 and Metal4 tracks under it. The picture below,
drawn by ``scripts/congestion_picture.tcl`` from the old layout's global
route (OpenROAD's own global router, with the flow's layers and
adjustments), shows the vertical usage around ``u_wz_mem``: the dark
columns every 80 um are the straps, and the canceller's logic west of the
memory is the hottest area.

.. image:: congestion_before.png

The third edge, and the two that the next trial layouts overflowed
instead, lay at memory pin edges. ``u_wz_mem``'s pins (0.26 um deep) ran
across the grid line at y = 468.0 um, so the router took them into a cell
that lies almost wholly inside the memory, whose edge had a capacity of 2
tracks (usage 3). ``u_dl_mem2``'s pin edge lay 3.3 um inside its cell
(capacity 6, usage 7).

Fixes
-----

- The rail vias are two cuts wide (``rail_via_columns``). Metal2's
  capacity rose from 356,106 to 388,350 tracks and Metal4's from 475,706 to
  524,307. The static IR drop stays far below the limit (README, Results).
- Each memory's pin edge sits 0.8 um inside the memory from a grid line
  (7.2 um cells from the die origin), where the core allows: the north strip
  4.72 um below the north edge, the comb pair 2 to 3 um lower, ``u_wz_mem``
  0.6 um lower. The P strip keeps its place. The row left above the north
  strip is removed (Specification, Floorplan).
- Global placement is routability-driven.
- A layer adjustment of 0.3 in place of 0.4 on Metal2 was tried on one
  placement and changed neither pin-edge capacity, so it was not kept.

Trials at global route
----------------------

Every trial used the RTL with the APB fix of review row R15, and was judged
at global route.

=====================================  ================  =================  ===============
Layout                                 Overflowed edges  Setup, slow (ns)   Hold, fast (ns)
=====================================  ================  =================  ===============
8d76d0c (old RTL, old grid)            3                 +2.028             +0.065
narrow rail vias                       2                 +1.772             +0.061
and routability-driven placement       2                 +1.677             +0.019
and Metal2 adjustment 0.3              2                 +1.675             +0.020
pin edges on the grid, row removed     0                 +1.327             +0.067
and rows 2.5 um off, slew repair       0                 +1.364             +0.076
=====================================  ================  =================  ===============

The fifth layout routed with no router marker left, but the sign-off found
NW.b1 markers above ``u_cic_mem0`` and a slew miss (review rows R21 and
R22), which the sixth fixes. The sixth routed with no router marker left,
and its final database has setup +1.421 ns at slow and hold +0.072 ns at
fast by the flow's own timing (the sign-off's figures are in the README).
The vertical usage of the fifth layout around ``u_wz_mem``:

.. image:: congestion_after.png

What was not checked
--------------------

The pictures come from OpenROAD's global router, not the router of the
flow; on the old placement OpenROAD's router found no overflow at all, so
the pictures show where demand is high, not the overflowed edges
themselves. The grid line offset (0.8 um) was chosen from the pin depth
and not swept.
