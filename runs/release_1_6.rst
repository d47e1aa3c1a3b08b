Release 1.6
===========

Release 1.6 of zapateado_dec is release 1.5's function, bit-exact, in a new
layout of the frozen floorplan, outline, macro places, pins and pin order.
It builds the canceller with two multiplier lanes instead of three, takes
out registers and logic that did no function work, and times and repairs
the layout as the sign-off reads it. Setup slack at the slow corner is back
from +0.302 ns to +1.661 ns, above release 1.4's +1.396 ns, with the
router's reserves of release 1.4 and no gcell edge over capacity.

What changed
------------

================================  ==============================================
Part                              Change
================================  ==============================================
Lane count                        two lanes (``MUL_LANES``), nearest the
                                  30,000-cell estimate; the update chain ends
                                  at slot cycle 134 of 199
RTL                               57 registers fewer: copies, constant bits and
                                  widths beyond the values' bounds (below)
Constraints                       every net held to a transition of 1.263 ns
                                  in both modes
Parasitics in the flow            the sign-off's corners (1.12 and 0.88 times
                                  the capacitance, the LEF's cut resistance),
                                  written and read per corner after routing,
                                  and the router's earlier extraction engine
Repairs                           setup aimed at 1.5 ns from placement on; the
                                  routed repair mends setup and hold on the
                                  extracted wires; a new stage mends scan-shift
                                  hold on them; hold repairs after global
                                  routing touch only the ends that miss;
                                  constant nets driven from size-4 cells; the
                                  input ports' buffers kept from placement on
Placement and routing             placement swells cells for 90 % of the
                                  routing capacity; reserves 0.4, 0.3, 0.15
                                  and 0.15 of Metal2 to Metal5 (release 1.4's);
                                  slew margin 15 % on routed wires
Clock tree                        sg13g2_buf_8 at the head of every tree; each
                                  memory on a tap of its own
Tests                             the case steps_lanes2 (the rst_n pulse on
                                  entry 14 of the two-lane canceller), make
                                  probe-chain, make stage-compare
Frozen check                      starts from release 1.5 rebuilt from its
                                  commit and checked equal to its record
================================  ==============================================

Lane count
----------

Release 1.5's RTL was synthesized at 1, 2 and 3 lanes
(``runs/trial_synthesis.rst``). Two lanes give 31,902 cells without
buffers, nearest the estimate of 30,000 (three: 38,304, one: 24,928), and a
start of 56.7 %. With the RTL changes below, synthesis gives 32,394 cells
(30,766 without buffers), 6,191 registers and 557,978 um2, and the outline
check reads a starting utilization of 56.3 %.

====================================  ======  ===============================
Change                                Flops   Why it does no function work
====================================  ======  ===============================
``s2_error`` removed, ``s2_e_word``   24      the same 24 bits, loaded by the
read in its place                             same gate
each lane's scaling carry at 19 bits  4       t_low < 2^16, C <= 266,305
rounded products, lane sums,          7       a 32 x 24 product is below 2^54
accumulator and q rounding at the
widths their bounds need
divisor bit 0 not stored              1       the divisor 2 gamma is even
APB read data above bit 22            8       five bits are 0, four are the
                                              ID's equal bits (one flop)
APB held address at 4 bits            6       only a mapped address is held
filter coefficient, product and       4       the largest tap is 46,684; the
accumulator widths                            taps sum to 206,116
CIC flag of the current pass's bank   1       always set
lane operand selects, group counter,  2       inputs never selected, bits
lane 0's valid flags                          never set, flags equal to the
                                              issue's
====================================  ======  ===============================

Synthesis rebuilds the logic around each change, so the area does not
split exactly by change; together they take 13,162 um2 off. The unit cases
at 1, 2 and 3 lanes, the twelve bench runs, halfscale, steps_lanes2 and the
probe runs pass bit-exact. The canceller's pipeline is unchanged, stage by
stage, so no review of the plan was made.

Flow against sign-off
---------------------

On release 1.5's routed layout the flow read the worst setup path
(``u_rls.g_lane[0].s0_kind[1]`` to ``s1_a[24]``) at +0.801 ns and the
sign-off at +0.302 ns. Timed by OpenSTA and by the router's timer on the
same SPEF, the two agree within 2 ps on every stage, so the difference lay
in the parasitics. The flow extracted at the kit's nominal capacitance,
while the sign-off scales it by 1.12 at the slow corner (0.88 at the fast
one), and the router's present extraction engine reads 1.3 % more
capacitance than OpenSTA's extraction, with another split between ground
and coupling. The via resistance (2 ohm a cut from the platform's wire
script, 20 ohm in the LEF) moved single stages by 0.04 ns at most.

=====  ========  =========  ===========  ============  ========
Stage  Flow as   LEF vias   and 1.12 C   and earlier   Sign-off
       it was                            engine
=====  ========  =========  ===========  ============  ========
s0\_   1.325     1.337      0.784        0.749         0.734
s1\_   1.008     0.989      0.385        0.314         0.302
s2\_   0.801     0.760      0.573        0.637         0.641
s3\_   1.262     1.281      1.162        1.211         1.258
s4\_   1.485     1.491      1.347        1.380         1.453
s5\_   0.815     0.813      0.601        0.636         0.687
s6\_   2.110     2.089      1.780        1.805         1.834
s7\_   2.260     2.257      2.042        2.117         2.157
s8\_   2.003     2.000      1.897        1.926         1.987
=====  ========  =========  ===========  ============  ========

The flow now extracts with the LEF's cut resistance and the earlier engine
(``tools/hooks/extraction.tcl``), and reads the slow and fast corners from
copies scaled as the sign-off scales them; its estimates before routing
carry the same scales. ``make stage-compare`` times the stage table of the
routed layout once more on the sign-off's parasitics. On release 1.6's
layout every stage of the flow lies within 0.073 ns of the sign-off's,
the flow on the pessimistic side but for s0\_ (+0.001 ns).

The worst path of release 1.5 had a sg13g2_nand4_1 drive 92 fF at 1.65 ns
of slew. The slow library is characterized for input slews up to 2.5074
ns, with its next table point at 1.263 ns, and both modes' constraints now
hold every net to 1.263 ns. On release 1.5's layout 172 nets were over it
at sign-off (152 that switch, 20 constant in the functional mode). The
repairs leave constant nets alone, so the routed repair drives every
constant net of a size-1 or size-2 cell from a size-4 cell, and frees the
test pins for its slew repair.

Repairs and hold
----------------

Every setup repair aims at 1.5 ns: the spare plan's 1.03 ns for a fix at
the 200 um reach and its 0.5 ns for the change's own routing. The repair at
global route mends setup only where it fails, since on the global routes'
estimates it had given slack away for area (656 cells made smaller in
the first two-lane layout, with release 1.5's flow). The repair on the extracted wires mends the rest.

The hold repair pads ends that meet the margin narrowly unless the
router's own option stops it: on the first routed two-lane layout it added
869 buffers for two ends 13 ps short of 0.05 ns, and that layout held
1,848 hold buffers against 204 in release 1.5. The hold repairs after
global routing now touch only the ends that miss
(``tools/hooks/hold_repair.tcl``). After routing, scan-shift hold fell
from +0.069 ns at placement to +0.026 ns at sign-off (reset removal into
the CIC read address), so a new stage (``flow/shift_repair.tcl``) reads
the shift constraints alone on the extracted wires and mends hold there.

The setup repair at placement had also taken out the buffer of
fe_imp_chan[2], which failed the sign-off's port buffer check; the input
ports' nets are kept from placement on.

Routing
-------

The router's reserves are release 1.4's again (0.4, 0.3, 0.15 and 0.15 of
Metal2 to Metal5). Each idea was judged at global route:

==================================================  ===============
Layout (two lanes)                                  Edges over
==================================================  ===============
release 1.5's flow, release 1.4's reserves          0, then 0
the repairs at 1.5 ns and the transition limit,     2 (canceller
density 0.50                                        centre)
density 0.55 or 0.45                                2, 3
the reserves set for the placer too                 1
placement for 90 % of the routing capacity          0, then 2 (west
                                                    edge, front-end
                                                    inputs)
and a slew margin of 15 % on the routes             0, then 0
the lockup latch on its leading flop's leaf         1 (u_wz_mem's
(twice, before and after the memory taps)           north-west
                                                    corner)
==================================================  ===============

The placer's swelling of cells aims at the routing demand equal to the
capacity by default, which the repairs' buffers then pushed one track
over. The slew margin of 30 % had been set for nominal estimates; with
the sign-off's 1.12 times the capacitance in the estimates, 15 % covers
the same reading, and the full margin buffered the front-end inputs at the
west edge one track over capacity.

Clock tree, power and skew
--------------------------

The first two-lane layouts drew 8.58 to 8.78 mW at sign-off, against 8.49
mW for release 1.5. The difference lay in the clock network (2.98 to 3.09
mW against 2.86 mW). The two lanes work 134 cycles of the slot where three
worked 113, so their gated branches switch longer, and the decimator's
branch drew 0.10 mW more. Each variant below was routed and timed by the
sign-off's slack, clocks and power checks (the first four with the netlist
before the RTL changes):

==============================================  ========  ========  ========
Clock tree                                      Power     Skew      Setup
==============================================  ========  ========  ========
built on nominal wires, sg13g2_buf_16 heads     8.546 mW  0.354 ns  +1.556
built on the sign-off's wires, -max_skew 0.08   \-        0.277 ns  +1.391
(4 threads)
cut resistance nominal, capacitance 1.12        8.585 mW  0.301 ns  +1.553
(4 threads)
capacitance nominal, LEF cut resistance         8.614 mW  0.257 ns  +1.688
(4 threads)
built on the sign-off's wires, final netlist    8.580 mW  0.230 ns  +1.783
and -max_skew 0 (4 threads)                     8.733 mW  0.323 ns  +1.658
and power recovery after the tree (4 threads)   8.600 mW  0.219 ns  +1.665
sg13g2_buf_8 heads                              8.266 mW  0.304 ns  +1.468
and a tap for each memory (release 1.6)         8.246 mW  0.287 ns  +1.661
and a buffer of its own before the lockup       8.285 mW  0.253 ns  +1.498
latch's clock                                   (hold +0.024 ns, drop 0.072 %)
==============================================  ========  ========  ========

The head cell also heads the tree behind each of the 153 clock gates, and
sg13g2_buf_8 there takes 0.3 mW off. The register clock skew of release
1.6 is 0.287 ns, under release 1.5's 0.380 ns but over release 1.4's 0.248
ns (signoff/pending row ``clock_skew``). It is the spread of the
registers' clock arrivals at the slow corner; the typical corner reads
0.162 ns. The scan lockup latch alone sets it: the latch takes the clock
at 2.219 ns, 0.046 ns before any register, and without it the spread is
0.242 ns. The earliest registers lie next to the trunk (u_regs, u_dec) and
the latest behind the canceller's clock gates (s0_wz_capture, the P write
data and the P entries). Tighter skew
bounds for the tree builder (0.08 ns, and 0) made it worse, the router's
own tree repair raised the builder's skew from 146 to 189 ps before
routing and was not taken further, and hanging the lockup latch on the
leaf of the flop it follows left a gcell edge over capacity both times it
was tried. A buffer of its own before the latch's clock pin brought the
skew to 0.253 ns, but the layout that followed read hold +0.024 ns and a
drop of 0.072 %, both worse than release 1.5's. With sg13g2_buf_16
heads the skew met 0.248 ns (0.230 ns), at 0.09 mW over release 1.5's
power, which the release may not exceed.

With two lanes the canceller is more compact, and in the layout with
sg13g2_buf_8 heads two memory clock buffers beside one tap's own buffer
made the worst static drop, 0.083 % (1.0 mV on VSS at x = 1,400 um,
y = 1,228 um), over release 1.5's 0.068 %. Each memory now takes a tap of
its own, and the drop is 0.067 %.

Runs
----

On a fresh clone of 858c487, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` ended with ``SIGNOFF PASS zapateado_dec: 31
passed; not applicable: lock, levels, record`` in 13 minutes, with release
1.5 rebuilt equal to its record (DEF 64d3fc15ff2b, GDS 84606ade7bb8), the
own checks 5 of 5 (starting utilization 56.32 %), the halfscale run on the
routed netlist passing in 29 s, every canceller stage of the flow within
0.073 ns of the sign-off's, the power breakdown's total equal to the
report's, and the workload power with the memories at their joint states
13.85 mW within 15.5 mW. Its GDS has SHA-256 3fabd99a3358... and its DEF
9e92a22bedf7..., the same as the working copy's layout.
``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release16`` on the same clone, with the rows
``correlated_eog``, ``clock_skew`` and ``mutants`` in signoff/pending,
passed::

   PASS  frozen       4 of 4 items passed, 228 s
   PASS  faults       4 of 4 items passed, 31 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zapateado_dec: 32 passed; not applicable: lock, levels

``bash .ci/run`` passed on a clean clone of 858c487 (16 steps) in about 11
minutes, with the layout at 4 threads routed clean as well. A fresh clone
of 065cfbd, which marks the release, passed ``make -j2 signoff THREADS=8``
(``SIGNOFF PASS``, 32 checks, the record within its bars, own checks 5 of
5, every stage within 0.073 ns) with the same GDS (3fabd99a3358...) and
DEF (9e92a22bedf7...), and CI passed on a clean clone of it (16 steps).
The kit's extra DRC rules (862 with the main ones) found no marker on the
release GDS in a run of their own (``runs/drc_extra_rules.rst``).

Before and after
----------------

=========================================  ===============  ===============  ===============
Figure                                     Release 1.4      Release 1.5      Release 1.6
=========================================  ===============  ===============  ===============
Setup, slow, func                          +1.396 ns        +0.302 ns        +1.661 ns
Hold, fast, func and shift                 +0.065 ns        +0.039 ns        +0.064 ns
Port skew                                  0.123 ns         0.223 ns         0.117 ns
Register clock skew, clk                   0.248 ns         0.380 ns         0.287 ns
Spare reach at the worst path (rule)       165 um           none             230 um
Workload power (sign-off)                  8.03 mW          8.49 mW          8.25 mW
  macros at their joint states             13.35 mW         14.09 mW         13.85 mW
  clock network                            2.83 mW          2.86 mW          2.67 mW
  registers and latches                    2.80 mW          2.89 mW          2.87 mW
  other logic                              1.26 mW          1.50 mW          1.49 mW
Static IR drop, worst rail                 0.091 %          0.068 %          0.067 %
Lanes                                      3                3                2
Cells in the synthesis                     36,527           40,452           32,394
Registers                                  6,544            6,613            6,191
Placed cells                               46,270           51,090           43,489
Cell area                                  805,799 um2      860,770 um2      772,867 um2
Starting utilization, placed utilization   57.7 %, 62.6 %   58.7 %, 64.0 %   56.3 %, 61.8 %
Wire length                                3,336,891 um     4,071,328 um     3,330,501 um
Router's reserves, Metal2 to Metal5        0.4, 0.3, 0.15,  0.4, 0.2, 0.15,  0.4, 0.3, 0.15,
                                           0.15             0.1              0.15
Gcell edges over capacity, global route    0                0                0
Router markers, DRC markers                0, 0             0, 0             0, 0
LVS                                        clean            clean            clean
Scan chains                                818 x 8          827 x 5, 826 x 3 774 x 7, 773
Coverage, lines and branches               99.6 %, 98.6 %   99.5 %, 98.5 %   99.6 %, 98.6 %
Mutants, all and control                   30/30, 19/20     30/30, 19/20     29/30, 19/20
Latency (cycles)                           4                4                4
Spare cells used, left                     0, 1,311         0, 1,311         0, 1,311
=========================================  ===============  ===============  ===============

The canceller's worst setup slack by stage at the slow corner, from the
routed database by the flow and from the sign-off's parasitics of the same
layout (``make stage-compare``):

=====  =============  ============  =========================================
Stage  Flow (ns)      Sign-off      Worst path (sign-off)
=====  =============  ============  =========================================
s0\_   1.879          1.878         u_p_mem0 A_DOUT[60] to s0_p_capture[60]
s1\_   2.111          2.172         u_dec.d[1] to s1_difference[23]
s2\_   1.824          1.876         lane 0 s1_b[14] to s2_high[42]
s3\_   2.099          2.137         lane 0 s2_high[0] to s3_product[54]
s4\_   2.007          2.068         lane 0 s3_tag[2] to s4_sum[55]
s5\_   1.622          1.660         lane 0 s4_tag[7] to s5_gain[14]
s6\_   2.730          2.786         s5_accumulator[57] to s6_next_yhat[16]
s7\_   2.567          2.640         s0_m[3] to s7_gamma[18]
s8\_   2.294          2.358         s8_divisor[1] to s8_remainder[7]
=====  =============  ============  =========================================

Release 1.5's stages by the sign-off ran from +0.302 ns (s1\_) to +2.157
ns (s7\_); release 1.6's run from +1.660 ns (s5\_) to +2.786 ns (s6\_).

Worst paths at sign-off
-----------------------

From the sign-off's slow-corner setup report of the functional mode
(clk group) and its hold reports, fresh clone of 858c487::

   Startpoint: u_rls.g_lane[0].s4_tag[7]$_DFF_P_
   Endpoint: u_rls.g_gain[2].s5_gain[14]$_DFF_P_
        3   28.4092    0.1880    0.2716    9.7719 ^ rebuffer6997/X (sg13g2_buf_1)
                                           9.7760   data arrival time
                                          11.4371   data required time
                                           1.6611   slack (MET)

   Startpoint: u_rls.g_lane[0].s4_tag[7]$_DFF_P_
   Endpoint: u_rls.g_gain[4].s5_gain[14]$_DFF_P_
                                           1.6612   slack (MET)

   Startpoint: u_rls.g_lane[0].s4_tag[7]$_DFF_P_
   Endpoint: u_rls.g_gain[2].s5_gain[20]$_DFF_P_
                                           1.6701   slack (MET)

   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: u_cic.u_banks.bank[898]$_DFF_P_     (fast corner, func and shift)
                                          -0.0988    0.9528   library hold time
                                           0.0643   slack (MET)

The worst setup path is the gain's write from lane 0's result: the tag
decode selects the lane result for gain entry i, through about 50 cells,
with no slew above 0.21 ns.

What went unchecked
-------------------

- The correlation of the flow's extraction with the sign-off's was
  measured on release 1.5's and release 1.6's layouts only; the earlier
  engine is a setting of the router, chosen for that fit.
- The skew trials ran at 4 threads where marked, so their layouts are not
  the release's; only the configurations of the release ran at its thread
  count.
- Mutant 1 of the sign-off's draw (the operand clock gate of the filter
  engine held closed during reset) was set aside in release 1.5 by the
  sign-off's analysis of idle memory pins and survives here, where that
  analysis ran out of its time (signoff/pending row ``mutants``).
- steps_lanes2 runs on the RTL only, not on the routed netlist.
- The spare cells were not used; the reach is the plan's figure restated
  from release 1.6's slack.
