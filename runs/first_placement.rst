First placement at two lanes
============================

The two-lane netlist was taken through floorplan, scan swap, power grid,
global placement, scan stitching and detailed placement (``make flow``).
Timing is at the slow corner with ideal clocks and placement parasitics.

Cause
-----

The first placement missed setup by 0.290 ns on one path, from
``u_fe.pass_cycle[4]`` to ``u_cic.request_bit``. The path has twenty gates,
and several small gates drive long wires across the band (a ``nor2_1``
into 0.107 pF, 1.08 ns). The place stage repaired only slew, load and
fanout, so nothing resized those drivers.

The memories' output pins also carried 378 load violations. Their Liberty
states the output load limit as 6.4e-14 in a file whose unit is the
picofarad, so every load breaks it, and the repair buffered each output of
every memory to no effect.

Fix
---

The place stage now runs a setup repair with a 0.1 ns margin after the
design repair. The flow reads run-time copies of the memories' Liberty files
with the limit written as 0.064 pF, which is also how sign-off reads them.

====================================  ==========  =======  ==========
Run                                   Setup WNS   TNS      Hold WNS
====================================  ==========  =======  ==========
First placement                       -0.290 ns   -0.290   -0.559 ns
With setup repair                     +1.208 ns   0.000    -0.558 ns
With setup repair and memory limit    +1.347 ns   0.000    -0.556 ns
====================================  ==========  =======  ==========

Hold is reported with ideal clocks before the clock tree, and is left to the
clock tree stage.

The worst setup paths now run from the memories' outputs into their capture
registers (``u_wz_mem`` into ``u_rls.s0_wz_capture[43]``, 7.78 ns against
9.13 ns required), which is the read access the plan expects. The worst
logic paths are the multiplier lanes, from ``u_rls.g_lane[0].u_lane.s2_high[1]``
into ``s3_product[55]`` (+1.39 ns) and from ``u_rls.g_lane[0].s1_b[13]`` into
``u_rls.g_lane[0].u_lane.s2_high[42]`` (+1.57 ns), and the decimator's MAC,
from ``u_dec.operand_coefficient[2]`` into ``u_dec.product[37]`` (+1.54 ns).

A later snapshot of the RTL placed with +1.453 ns, again limited by the
memory reads (``u_dl_mem2`` into ``u_dec.dl2_capture[50]``), with the lanes
next at +1.534 ns (``u_rls.g_lane[1].s1_a[7]`` into
``u_rls.g_lane[1].u_lane.s2_high[42]``).

The placed design has 32,267 cells and fills 58.8% of the core. The eight
chains hold 637 flip-flops each and 636 in the last, which ends in the pclk
segment behind the lockup latch. The placed netlist is proved equal to the
RTL with ``scan_en`` held low, and the early sign-off run passes its
constraint, exception and crossing-bound checks in both modes.

What was not checked
--------------------

The clock tree, routing, hold repair and the full sign-off run have not been
run. The router's log lines are kept in ``tools/logs/first_placement.txt``.
