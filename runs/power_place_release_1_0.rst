Workload power of a placed layout
=================================

The workload power of zapateado_dec can be estimated as soon as the layout
is placed, three minutes after ``place.def`` exists, so that you can judge
a change of the RTL or the floorplan before the clock tree and the routing.
On the placed layout of release 1.0 the estimate came to 19.448 mW, against
19.460 mW that the sign-off measured on the routed layout of the same
commit. You run it with ``make -f scripts/power.mk power-place``, or with
``make power-place`` where the Makefile includes that file. ``FLOW_DIR``
selects the layout (``build/flow/lanes3`` by default).

How the estimate is made
------------------------

The sign-off's power check cannot judge a placed layout, because it needs
wires extracted from the routing. Run on ``place.def`` it stops after 139 s::

   ERROR power        0 of 1 items passed, 139 s
           error run: extraction found no routed net; see .../parasitics/slow_1p08V_125C.log

Its activity step has run by then, however. It simulates the bench's
workload run on the netlist of the placed layout and writes the activity of
every pin. The target therefore runs the sign-off with a copy of its
configuration that points at ``place.def`` (written by
``scripts/placed_config.py``, without the frozen and rebuilt tables), takes
the activity and the layout database from that run, and computes the power
in ``scripts/power_place.tcl`` as the sign-off does, with three changes:

- The wires are estimated from the placement with the flow's RC values.
- Every clock pin gets a slew of 0.04 ns. The clock nets have no buffers
  yet and span the die, so their slew at the pins was 18 ns, and the power
  engine caps the toggle rate of a pin by its slew. This cut the memories'
  power from 11.77 to 3.35 mW. The value is the median slew of the 5,688
  clock pins of routed release 1.1 at the typical corner (0.039 ns; 90% lie
  below 0.046 ns and the largest is 0.112 ns).
- The clock tree is added as the clock network of routed release 1.1,
  2.974 mW for 5,688 clock pins, scaled by the number of clock pins of the
  placed layout. Below the clock gates that tree takes the place of the
  gates' unbuffered outputs, so the switching power of the clock gates is
  dropped.

The table of every instance goes to ``build/power/place/instances.tsv``, and
``scripts/power_breakdown.py`` splits it by unit and class into
``breakdown.rst`` beside it.

Release 1.0
-----------

The run used the placed layout of release 1.0 (b5035a1) from the fresh
clone of release 1.1, whose ``place.def`` equals that of the fresh-clone
sign-off of b5035a1. The bench must be that of the placed design. This
working copy's bench failed the workload on release 1.0, which still has
the old δ::

   BENCH FAIL cycle 72967 m_axis_tdata expected 0x6700020f actual 0x6700020e

So the target ran from an export of b5035a1 (``git archive``), with that
commit's own configuration and bench::

   make -f scripts/power.mk power-place FLOW_DIR=.../release_1_0/tree/build/flow/lanes3

   power: 5688 clock pins given a slew of 0.04 ns, 5688 of them not on buffers
   power: 146881 pins, 0 without the workload's activity
   power: placed 16.764 mW without a clock tree
   power: clock tree 2.974 mW, 2.974 mW for 5688 clock pins when routed, scaled to 5688
   power: clock gates' switching 0.290 mW dropped
   power: estimate 19.448 mW

The routed figures come from the same breakdown of the instance table of
the fresh-clone sign-off of b5035a1 (*Release 1.0*, Figures):

=====================  ===========  ===========  ==========
Class                  Placed (mW)  Routed (mW)  Difference
=====================  ===========  ===========  ==========
macros                     11.7753      11.7705     +0.0048
registers and latches       3.3120       3.3056     +0.0064
clock gates                 0.4956       0.2263     +0.2693
clock network               0            2.9729     -2.9729
other logic                 1.1807       1.1850     -0.0043
physical cells              0.0001       0.0001      0
total                      16.7636      19.4604     -2.6968
estimate                   19.448       19.4604     -0.012
=====================  ===========  ===========  ==========

Everything but the clock tree lies within 0.007 mW of the routed figure.
The placed clock gates carry 0.27 mW more, the switching of their
unbuffered outputs, which is why their switching power is dropped from the
estimate. With the tree simply added, the estimate would be 19.738 mW
(+1.4%).

The chosen slew matters little. The openroad step alone, on the same
activity, gave these placed figures:

=========  ===========  =============
Slew (ns)  Placed (mW)  Estimate (mW)
=========  ===========  =============
0.02            16.784         19.468
0.04            16.764         19.448
0.10            16.706         19.390
=========  ===========  =============

Time
----

The whole target took 190 s on 4 threads: 139 s for the sign-off run
(building and running the workload on the placed netlist), about 40 s for
openroad and 6 s for the breakdown.

Limits
------

- The clock tree is that of routed release 1.1, scaled by the clock pins. A
  change that reshapes the tree, such as other clock gating or memories
  moved, shows only through its pin count. Renew ``PLACE_CLOCK_TREE`` in
  ``scripts/power.mk`` from ``make power-breakdown`` on a new routed layout.
- The cells that the stages after placement add to the logic (about 400
  on release 1.0) are missing. On release 1.0 the other logic still came
  within 0.01 mW.
- The estimate inherits the sign-off's charge of the memory clock energy,
  which takes the enables as independent (*Power of release 1.1 by unit and
  class*, Memory clock energy).
- Only release 1.0 was compared with its routed layout. Building a clock
  tree with openroad's own tree builder in the same session was tried
  instead of the scaled tree. It took 33 s but gave 1,849 buffers of
  5.02 mW, against 1,271 of 2.97 mW in the flow's tree, and 24.1 mW in all,
  so it was not used.
