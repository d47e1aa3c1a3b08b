Channel mouths for release 1.3
==============================

Release 1.2's global route entered detailed routing with 9 gcell edges one
track over the capacity left after the layer adjustments, all in the gcell
column just east of x = 1663.2 um, on the line of the west edges of
``u_p_mem1`` and ``u_wz_mem``: six in the channel between the two memories
(y = 374 to 461 um) and three above ``u_wz_mem`` (y = 662 to 720 um). None
was short of real tracks, and detailed routing ended with no marker.

Cause
-----

The channel between ``u_p_mem1`` and ``u_wz_mem`` ends at the core's east
edge, so every wire between it and the rest of the block leaves through the
mouth at its west end, or north through the 10 um die margin east of
``u_wz_mem``. Counted from release 1.2's route guides (``route.guide`` of the
b10c357 layout), 387 nets crossed the mouth line, using 383 horizontal
tracks over its 17 gcell rows, whose capacity after the reserve is 22 or 23
tracks each. 1,042 cells stood in the channel east of the mouth. 626 of them
share a net with a pin of the two memories (tie cells of unused pins,
capture and write-data registers, their buffers) and take 18 % of the
channel's rows; the other 416 belong to the canceller and added 387 nets
that leave the channel. 43 of the crossing nets had every pin within
57.6 um (eight gcells) of the mouth on both sides.

Trials
------

Each trial is a new layout from the same netlist to global route, with the
spare cells in (``make global_route``, 4 threads). Overflow is the state of
the global route before detailed routing, after the repair and the
incremental route, as the router's congestion report gives it.

===  ==============================================  ========  =============================================
#    Change from release 1.2's floorplan             Overflow  Where
===  ==============================================  ========  =============================================
T1   Mouth blockage, 57.6 um each side of the        2         above the north-west corner of ``u_wz_mem``
     line, P1 top to WZ bottom                                 (1663, 698), and the east die margin beside
                                                               it (2448, 648)
T2   T1, and the rest of the channel held to 25 %    858       the mouth; 183 of 612 pin cells stayed in the
     density                                                   channel, setup -6.8 ns at global route
T3   T1, and cells kept out of a 57.6 um strip       2         above the corner of ``u_wz_mem``
     west of ``u_wz_mem`` up to 57.6 um above it               (1663, 662 and 677)
T4   T1, with less reserve in the die margins        97        the die margins, whose capacity fell from 27
     (region adjustment)                                       to 2
T5   T3 and T4                                       98        as T4
T6   Blockage on both sides of the line, P1 top to   1         the east die margin (2448, 648), 28 tracks
     57.6 um above WZ (T3 widened)                             against 27; 0 with the groups one diode
                                                               narrower
T7   T6, and the channel's flip-flops stitched as    20        the west die margin beside ``u_cic_mem1``, 20
     one loop from the mouth                                   tracks against 19
T8   T6, and the die margins beside the edge         1         the corner above ``u_wz_mem``
     memories closed to vertical wires
T8b  T7, and the same margins closed                 3         the corner above ``u_wz_mem``, and the east
                                                               end of ``u_cic_mem1``
T9   T7, and the same blockage at the comb pair's    0
     east end (release 1.3)
===  ==============================================  ========  =============================================

The channel held to a low density lost most of the memories' pin cells to
the area west of the mouth, and each of their nets then crossed it. Region
adjustments of the router were dropped: the die margins came out with less
capacity than the layer setting gives, not more. Closing the die margins
beside the edge memories to vertical wires sent their wires round the
memories' inner ends, which then overflowed in turn.

Fix
---

The release takes T9: two hard blockages, each 57.6 um on both sides of
the inner edge line of a pair of memories that stand on the core edge. At
the P1/WZ pair it runs from the top of ``u_p_mem1`` to 57.6 um above
``u_wz_mem`` (1604.96 to 1720.16 um by 347.80 to 716.14 um). At the comb
pair it runs from 57.6 um below ``u_cic_mem1`` to the halo of the north
strip (655.31 to 770.51 um by 778.23 to 1268.00 um). The flip-flops of the
P1/WZ channel are stitched as one loop that leaves and returns at the
mouth, which takes the chain links off the east die margin. Each trial
moved the overflow to the next narrow way round a memory, so the fix keeps
cells out of every place where the memories' wires turn, not only the
mouth.

Global routing now stops the flow when the router reports any gcell edge
over capacity, at the first route or after the repair's incremental
route. The stop was seen on a trial with the T9 blockages but the chains
stitched by columns alone (1 edge, ``tools/logs/channel_mouth_r13.txt``).
The spare groups stood in every trial from T1 on; T1 to T5 had 46 or 47
groups, T6 to T9 49, and release 1.3 has 57 (review row R35), with 0
edges.

========================  ===========  ============
Figure                    Release 1.2  Release 1.3
========================  ===========  ============
Overflowed gcell edges    9            0
Rows kept free (um2)      0            67,351
Setup at global route     +1.515 ns    +1.373 ns
========================  ===========  ============

Congestion pictures
-------------------

Both pictures show the horizontal usage around ``u_wz_mem`` (x = 1400 to
2457 um, y = 250 to 800 um) after a global route by OpenROAD's own router
with the flow's layers and adjustments (``scripts/congestion_picture.tcl``
with ``CONGESTION_DIRECTION=HORIZONTAL``), drawn from the layout before
detailed routing: release 1.2 (b10c357) first, then release 1.3. That
router is not the flow's, so its colours show where the demand lies, not
the flow's overflow. In release 1.3 the column along the memories' west
edges is lighter, and the dark band of release 1.2 at the mouth is gone.

.. image:: congestion_mouth_before.png

.. image:: congestion_mouth_after.png
