Clock tree buffers for release 1.2
==================================

After the CIC block update and the memory-enable change, the clock network
was the largest class of the workload power: 2.81 mW of 8.86 mW in the
sign-off run of that layout, of which 2.19 mW in the 146 buffers between the
clk pin and the first clock gates. Those buffers switch in every cycle,
while the branches under the gates switch only when their group works, so
the trunk is what the tree's settings can save.

Each variant below rebuilt the tree from the same placed database (the
layout of the CIC block update, before the delay-line change) with
``flow/clock_tree.tcl``, changing only the settings named, and priced the
tree at the typical corner, 1.20 V, 25 C, with wires estimated from the
placement and every clock-gate output held idle, so that the figure is the
trunk that runs every cycle. The cluster size stays at 8 or below, because
the library's fanout limit of 8 binds clock nets too (review row R32).

=======  ==================  ===========  =======  ==========  ==========  ============  ===========
Variant  Buffers             Root         Cluster  Trunk (mW)  Tree cells  Skew (ps)     Slew (ps)
=======  ==================  ===========  =======  ==========  ==========  ============  ===========
A        buf_4 buf_8 buf_16  buf_16       8        2.279       1418        107           96
B        buf_4 buf_8         buf_16       8        1.810       1496        135           97
C        buf_2 buf_4 buf_8   buf_8        8        2.028       1501        117           102
D        buf_4 buf_8 buf_16  buf_16       6        2.442       2228        103           78
E        buf_4 buf_8         buf_8        8        2.046       1634        130           84
F        buf_4               buf_16       8        1.763       2185        441           88
=======  ==================  ===========  =======  ==========  ==========  ============  ===========

Skew and slew are the tree builder's own figures for clk (register pins,
slow corner). A was the tree of releases 1.0 and 1.1. Smaller clusters (D)
cost more buffers and more power, and a tree of sg13g2_buf_4 alone (F) was
cheapest but left 441 ps of skew against the bound of 150 ps. B saves
0.47 mW against A within the bound, so release 1.2 builds its trees from
sg13g2_buf_4 and sg13g2_buf_8 under a sg13g2_buf_16 root
(``flow/settings.tcl``). A placement estimate of the trunk was within 5 %
of the routed sign-off figure for A (2.28 against 2.19 mW).

Each variant ran the clock tree stage from a scratch copy of ``flow/``
with its settings changed, in a folder holding a copy of ``place.odb``, and
then ``make tree-power TREE_DB=FOLDER/clock_tree.odb``, which prints the
trunk's power (``tree:``) and the clock skew from
``scripts/tree_power.tcl``.

What was not checked
--------------------

- The variants were judged at placement. Timing, hold repair and the port
  skew of B are judged by the release's layout and sign-off run.
- Buffer sizes above the tree (the root) were not varied beyond A, B and E.
