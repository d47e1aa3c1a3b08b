First routes at three lanes
===========================

The three-lane netlist was taken from placement through the clock trees,
repair, global and detailed routing, fill and the final database
(``make route``). The stage figures are the router's own, on estimated
wires up to global routing and on its extraction of the final database,
at the slow and fast corners. Three runs decided the flow: the first on
the placed floorplan, a second with a wider channel under ``u_wz_mem`` and
rows cut back from the macros, and a third with the memory clock taps
measured rather than estimated.

Clock trees
-----------

Both trees start at the clock pins on the south edge. Leaves drive at
most 8 pins, and every tree net is built with one load to spare, so that a
memory can be hung at any level and the fanout limit of 8 still holds. In
the last run the clk tree reaches its registers between 1.95 and 2.05 ns at
the slow corner, and pclk between 1.40 and 1.41 ns. The registers on port
paths lie within 0.045 ns of the mean arrival.

The memory clock pins are taken off clk before the tree is built and
hung on it afterwards through two buffers of their own, one beside the tap
and one beside the memory. In the first two runs the tap was chosen from
an estimate of the wire delay, which was poor for long wires, and the
memories came out between 0.71 and 1.56 ns ahead of the register mean. The
tap is now chosen by measuring the best 24 candidates and then the buffer
sizes, and every memory lands between 0.79 and 0.84 ns ahead at the slow
corner (0.33 to 0.37 ns at the fast corner). Hold repair after the tree
then needed 105 buffers with a margin of 0.1 ns.

Scan shift hold
---------------

In shift mode the two clocks are timed together, so the crossings from
pclk to clk that the functional constraints leave out of hold are checked
there. They missed hold by up to 0.60 ns at the fast corner. A stage of its
own now reads the shift constraints alone and repairs hold, with 42 buffers
in the last run, and functional setup is unchanged by it.

Routing
-------

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, global routing left 553 tracks over the adjusted capacity on 254
gcell edges, mostly at the mouth of the channel between ``u_wz_mem`` and
the P memories. Adjustments of 0.4, 0.3 and 0.15 left 8, each with free
tracks in the real capacity, and are used.

Detailed routing of the first floorplan left 205 markers that further
rounds did not clear. About 90 were on Metal1 along the east edge of
``u_dl_mem2``, where the rows ended 0.16 um from the macro because its edge
is off the site grid, so the rails stopped closer than the spacing rule
allows. The rest were at the bottom pins of ``u_wz_mem``, whose 80 um
channel above the P memories carries the wires of both. Cutting the rows
1 um from the macros alone left 56 markers, and widening the channel to
120 um as well left none. The first whole sign-off then found the well
rules broken next to the same macro edge (``runs/signoff_full1.rst``), so
the rows are now cut 5 um from every macro. The router's log lines are in
``tools/logs/first_route.txt``.

==========================  ==========  ==========  ==========
Figure                      First       Wider       Measured
                            floorplan   channel     taps
==========================  ==========  ==========  ==========
Edges over capacity (GR)    8           3           3
Router markers              205         0           0
Memory advance, slow (ns)   0.71-0.92   1.21-1.56   0.79-0.84
Setup WNS, slow (ns)        +1.803      +1.604      +2.085
Hold WNS, fast (ns)         +0.066      +0.089      +0.083
Cells, fill aside           40,496      40,513      40,863
==========================  ==========  ==========  ==========

The first floorplan's timing is at global route, since it was not routed
clean; the others are on the final database. Utilization after routing is
60.5 % of the core, cells and macros together.

What was not checked
--------------------

These figures are the router's. The sign-off command's own timing,
DRC and LVS of the runs are in ``runs/signoff_full1.rst``. The engineering
change stage was run once on a copy of the final database with one resized
output buffer, which routed clean, and has not been used on the real one.
