Release 1.7
===========

Release 1.7 of zapateado_dec is release 1.6's layout, bit-exact and with the
same cells and wires, filled. The rows' gaps hold decap fillers in place of
plain ones, and squares of metal fill stand on Metal2 to Metal5 and
TopMetal1, so the block meets the kit's density rules on its own but for
TopMetal2's global minimum, which the layer plan leaves to the chip. The
sign-off now runs the density rules, and every timing, power and drop
figure is measured with the fill.

Sign-off runs
-------------

On a fresh clone of 81613b6, ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record`` ended with::

   OPEN  drc          3 of 4 items passed, 1276 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zapateado_dec (not signed off): 30 passed; open: drc; not applicable: lock, levels, record

and every step after the sign-off command passed: release 1.6 rebuilt
from 1b9a977 equal to ``eco/release_1_6.txt`` (DEF 9e92a22bedf7, GDS
3fabd99a3358, five figures), the own checks 5 of 5, halfscale and
steps_lanes2 on the routed netlist, ``check-idle-pins``, ``fill-round``
and its fault, ``stage-compare`` (within 0.086 ns) and its fault, the
clock figures, the power breakdown and the joint-state power (13.994 mW)
with their faults. The clone's DEF and GDS (SHA-256 5e319d4ef9ad... and
cbb78a4eb4c5...) equal the working copy's.

``signoff run signoff/zapateado_dec.toml --release --out
build/signoff/release17`` on the same clone passed 31 checks, the record
18 of 18, and failed only ``drc``, on the same row: a release run allows
no open row, and TM2.c cannot pass while the block leaves TopMetal2 to
the chip::

   FAIL  drc          3 of 4 items passed, 1231 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL zapateado_dec (not signed off): 31 passed; failed: drc; not applicable: lock, levels

``runs.csv`` counts TM2.c as the release's one DRC item.

What changed
------------

==============================  ================================================
Part                            Change
==============================  ================================================
Filler cells                    sg13g2_decap_8 and decap_4 before fill_2 and
                                fill_1 (``flow/fill.tcl``, ``filler_cells``)
Metal fill                      a new stage ``metal_fill`` after the filler
                                cells: the router's density fill from
                                ``flow/fill_rules.json``, with keep-outs, moved
                                onto special wiring of the net ``FILL``
Final extraction                scaled by 0.9846 to the sign-off's total on the
                                filled layout (``final_rc_correction``)
Metal-only change round         fill taken out around the touched nets and
                                filled again in those boxes only, with a trial
                                (``make fill-round``) in ``make signoff``
Views                           the abstract leaves the fill net out, and the
                                views check requires VDD and VSS alone
Sign-off configuration          ``[decks] density = true``; ``[frozen]``
                                starts from release 1.6, rebuilt from 1b9a977
                                and held to ``eco/release_1_6.txt``
Own checks                      ``check-idle-pins`` for the sign-off's
                                surviving mutant 1; steps_lanes2 on the routed
                                netlist
==============================  ================================================

The RTL, constraints, floorplan, placement, clock trees and routing are
release 1.6's: the flow's database after the scan-shift hold stage is the
same file, byte for byte (SHA-256 of ``shift_repair.def`` 9a8fab2471d9...,
in the rebuilt release 1.6 and here).

Decisions and their measurements
--------------------------------

The plan and its derivations are in the specification, section Fill. The
trials below ran on release 1.6's layout in scratch folders, with
OpenROAD's extraction and the sign-off's rules at their nominal scale, and
were timed by OpenROAD's timer with the sign-off's constraints.

*Where the fill lives.* 6,833 Metal3 fill shapes held as the database's
fill objects changed the capacitance of none of the 43,034 nets; the same
shapes as special wiring of a net changed 2,624. The fill is therefore
special wiring of the net ``FILL``, of ground type. As special wiring of
VSS it failed ``check_power_grid`` (unconnected shapes, PSM-0069), which
the sign-off's grid check runs on every supply that feeds an instance;
``FILL`` feeds none. A copy of the release GDS with the fill on datatype
22 failed the sign-off's ``gds/wires`` (581,194 shapes of the database
missing from the GDS), so the fill stays on the drawing datatype.

*Activ and Metal1.* Only 150,076 um2 of the die lies outside the rows and
the memories, too little for Activ fill to add the 3.4 points needed.
Decap fillers brought Activ from 31.65 % to 35.74 % and Metal1 from
27.90 % to 38.21 %, so no device-layer or Metal1 fill is drawn.

*Spacing to signal wires.* Filled at 1.0 um from other metal, the nets
gained 5.1 % capacitance, but the Metal2 window over the canceller reached
only 17.44 % (Metal3 19.59 %); at 0.42 um they gained 8.9 % and the
windows 27.56 % and 26.83 %, for 35 ps of setup. At 2.0 um the nets gained
3.6 %; its densities were not measured. 0.42 um is used on every layer.

*Clock keep-out.* A 2 um clearance on the clock wires' own layer left the
clock nets 13.1 % more capacitance, the same clearance on the layers above
and below too 1.8 %. The first version went through the whole sign-off
(``build/signoff/fill1``): only ``rule/TM2.c`` and the power record
failed, at 8.526 mW, with a clock skew of 0.241 ns. With the wider
clearance the power is 8.392 mW and the skew 0.275 ns. The wider
clearance was kept: it leaves the trees' load, which their balance and
the memories' clock advance were set for, within 2 % of the unfilled
layout, and takes 0.13 mW off. The first version's lower skew came with
a tree about 0.15 ns slower at the slow corner: the lockup latch, the
earliest sink, arrived 0.190 ns later and the latest register 0.144 ns
later than in release 1.6.

*Extraction in the flow.* With the decap fillers and the fill, the
router's earlier extraction engine read 1.6 % more capacitance than the
sign-off's (546.6 against 538.2 pF), where unfilled the two agreed to 0.1
%; the decap fillers alone made 0.8 % of it. The canceller's stages then
read 0.05 to 0.10 ns under the sign-off's, s2\_ by 0.101 ns. The same
engine with ``-skip_over_cell`` or ``-context_depth 3`` read the same
totals. The final extraction now takes the sign-off's total (0.9846 times
its own), which leaves every stage within 0.086 ns.

*Metal-only change.* A first round refilled the whole die and put 70 new
squares into gaps far from the change, which ``fill-round-check`` flagged;
the fill stage now fills only the boxes that the change cleared. In the
trial (``make fill-round``, two spares of group g20 chained onto
``_29264_``) the round took out 2,404 shapes around three nets, put 2,295
back, none outside the three boxes, left no router marker, and the flow's
figures stayed as before.

Named net
---------

Both extractions count the fill. The front-end input net
``u_fe.pin_bits[5]``, the net that gained the most, at the nominal scale:

=====================  =================  =================  ======
Extraction             Release 1.6        Release 1.7        Change
=====================  =================  =================  ======
Flow (``final.spef``)  167.757 fF         236.740 fF         +41.1 %
Sign-off (typical)     170.275 fF         236.262 fF         +38.8 %
=====================  =================  =================  ======

``clk`` went from 4.207 to 4.522 fF in the sign-off's extraction (+7.5 %)
and from 4.376 to 4.735 fF in the flow's (+8.2 %). The figures come from
``scripts/net_capacitance.py`` on the flow's SPEF of the rebuilt release
1.6 and of release 1.7, and on the sign-off's typical-corner SPEF of
release 1.6 (an ``--only parasitics,slack,clocks,power`` run on the
rebuilt layout) and of release 1.7.

Density
-------

The kit's density deck in the sign-off (``build/signoff/full/drc/
density.log`` of the fresh-clone run, 814 s) and ``make density-report``
for the windows; release 1.6's figures are from the same script on its
GDS. Only TM2.c is flagged::

   Activ      Density % = 35.74%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.84%  [Min = 15.00%]
   Metal1     Density % = 38.21%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 42.11%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 40.57%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 44.05%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 54.04%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 39.99%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   OPEN  drc          3 of 4 items passed, 1276 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

==========  ==================  ==================  ====================  ==========
Layer       Global, 1.6 / 1.7   Worst window,       Best window,          Rules
                                1.6 / 1.7           1.6 / 1.7             flagged
==========  ==================  ==================  ====================  ==========
Activ       31.65 / 35.74 %     29.96 / 31.67 %     36.21 / 42.14 %       AFil.g / none
GatPoly     22.60 / 23.84 %     17.57 / 17.83 %     29.19 / 31.94 %       none
Metal1      27.90 / 38.21 %     19.40 / 33.72 %     31.57 / 42.63 %       M1.j, M1Fil.h / none
Metal2      19.24 / 42.11 %     3.89 / 30.92 %      29.32 / 54.41 %       M2.j, M2Fil.h / none
Metal3      22.99 / 40.57 %     6.04 / 26.12 %      32.99 / 49.30 %       M3.j, M3Fil.h / none
Metal4      23.33 / 44.05 %     3.51 / 27.17 %      34.36 / 50.53 %       M4.j, M4Fil.h / none
Metal5      13.90 / 54.04 %     3.68 / 27.20 %      19.40 / 62.28 %       M5.j, M5Fil.h / none
TopMetal1   9.93 / 39.99 %      10.00 / 28.88 %     10.00 / 43.88 %       TM1.c / none
TopMetal2   0.00 / 0.00 %       0.00 / 0.00 %       0.00 / 0.00 %         TM2.c / TM2.c
==========  ==================  ==================  ====================  ==========

The plan's trials on release 1.6's layout measured the same figures for
Activ and Metal1 from the decap fillers alone; the metal layers reach
slightly different windows than the plan's trial of the same rules,
because that trial left out the spare keep-outs.

The fill is 136,212 squares on Metal2, 99,910 on Metal3, 98,773 on
Metal4, 232,607 on Metal5 and 13,692 on TopMetal1. The run times of the
sign-off's drc check were 1,276 s with the density rules (front-end rules
371 s, back-end rules 429 s, density rules 814 s, partly side by side),
against 1,211 s for the first filled layout. The density deck alone took
626 s on release 1.6's unfilled GDS.

Timing, power and drop against release 1.6
------------------------------------------

From the fresh-clone ``--record`` run of 81613b6 (``build/signoff/full``)
and the sign-off's ``--only parasitics,slack,clocks,power`` run on release
1.6 rebuilt from 1b9a977 (``build/signoff/r16``):

=========================================  ===============  ===============  ==========================================
Figure                                     Release 1.6      Release 1.7      Cause
=========================================  ===============  ===============  ==========================================
Wire capacitance, slow / typ / fast (pF)   562.4 / 502.1 /  602.7 / 538.2 /  fill: +7.2 % at every corner (clock nets
                                           441.9            473.6            +1.8 %, signal nets +7.4 %)
Setup, func, slow / typ / fast (ns)        1.661 / 3.177 /  1.629 / 3.136 /  the added capacitance on the gain stage's
                                           3.685            3.659            data path
Setup, shift, slow (ns)                    21.985           21.870           the same
Hold, func, slow / typ / fast (ns)         0.216 / 0.127 /  0.238 / 0.140 /  data paths slowed more than the trees,
                                           0.064            0.079            whose load rose 1.8 %
Hold, shift, slow / typ / fast (ns)        0.249 / 0.135 /  0.287 / 0.162 /  the same
                                           0.064            0.088
Register clock skew, slow (ns)             0.287            0.275            the lockup latch (earliest) 35 ps later,
                                                                             the latest register 22 ps later
Port-register skew (ns)                    0.117            0.110            the same tree, loads within 2 %
Canceller stages, flow against sign-off    within 0.073     within 0.086     decaps and fill read 1.6 % higher by the
                                                                             flow's engine, corrected to the total
Power, sign-off (mW)                       8.246            8.392            leakage +0.076 (decaps), switching
                                                                             +0.070 and clock +0.022 (capacitance)
Power, memories at joint states (mW)       13.85            13.99            the same
Static IR drop (%)                         0.067            0.063            the drop was measured anew; the grid is
                                                                             release 1.6's
Spare reach at the worst path (um)         230              205              filled wire at 1.10 times the capacitance
Router markers, DRC, LVS                   0, 0, clean      0, 0, clean
Activ, Metal1 global density (%)           31.65, 27.90     35.74, 38.21     decap fillers
=========================================  ===============  ===============  ==========================================

The canceller's stages, from the stage table (flow) and the sign-off's
parasitics of the same layout (``make stage-compare``):

=====  ==================  ==================  ==========================================
Stage  Flow, 1.6 / 1.7     Sign-off, 1.6/1.7   Worst path (sign-off)
=====  ==================  ==================  ==========================================
s0\_   1.879 / 1.874       1.878 / 1.876       u_p_mem0 A_DOUT[60] to s0_p_capture[60]
s1\_   2.111 / 2.022       2.172 / 2.077       u_dec.d[1] to s1_difference[23]
s2\_   1.824 / 1.716       1.876 / 1.802       lane 0 s1_b[14] to s2_high[42]
s3\_   2.099 / 1.960       2.137 / 2.013       lane 0 s2_high[0] to s3_product[54]
s4\_   2.007 / 1.950       2.068 / 2.008       lane 0 s3_tag[2] to s4_sum[55]
s5\_   1.622 / 1.602       1.660 / 1.628       lane 0 s4_tag[7] to s5_gain[14]
s6\_   2.730 / 2.626       2.786 / 2.677       s5_accumulator[57] to s6_next_yhat[16]
s7\_   2.567 / 2.419       2.640 / 2.494       s0_m[3] to s7_gamma[18]
s8\_   2.294 / 2.198       2.358 / 2.259       s8_divisor[1] to s8_remainder[7]
=====  ==================  ==================  ==========================================

Worst paths at sign-off
-----------------------

From the fresh-clone run's slow-corner setup report of the functional mode
and its fast-corner hold report::

   Startpoint: u_rls.g_lane[0].s4_tag[7]$_DFF_P_
   Endpoint: u_rls.g_gain[2].s5_gain[14]$_DFF_P_
                             -0.3734   11.4598   library setup time
                                       -9.8305   data arrival time
                                        1.6294   slack (MET)

   Startpoint: u_rls.g_lane[0].s4_tag[7]$_DFF_P_
   Endpoint: u_rls.g_gain[4].s5_gain[14]$_DFF_P_
                                        1.6297   slack (MET)

   Startpoint: u_rls.g_lane[0].s4_tag[7]$_DFF_P_
   Endpoint: u_rls.g_gain[0].s5_gain[14]$_DFF_P_
                                        1.6386   slack (MET)

   Startpoint: u_rls.s0_p0_wdata[15]$_DFF_P_
   Endpoint: u_p_mem0.u_mem                  (fast corner, func, hold)
                    0.0176    0.0004    0.7205 ^ u_p_mem0.u_mem/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                              0.3827    1.0971   library hold time
                                       -1.1765   data arrival time
                                        0.0795   slack (MET)

The worst hold path moved from ``scan_in[2]`` into the CIC banks (0.064
ns in release 1.6, 0.089 ns now in shift mode) to the write data of
u_p_mem0, whose clock runs 0.8 ns ahead of the registers by design.

What went unchecked
-------------------

- The extraction takes the floating fill as grounded, which overstates
  its capacitance. The filled setup figures are therefore pessimistic,
  and the true hold figures lie between release 1.6's and release 1.7's,
  which both pass. Coupling between nets through floating fill was not
  analysed.
- The flow's correction to the sign-off's total was measured on this
  layout only.
- The metal-only change round ran once, on a trial edit of two spares,
  and was not signed off. Its fill removal around ports was not
  exercised, since no trial net reaches a port.
- ``check-idle-pins`` shows mutant 1 changing only idle memory pins on two
  cases from four start states each; it is not a proof for all inputs,
  and it runs on the RTL only.
- Chip windows that straddle the block's edge depend on the chip's fill
  around the block and were not checked.
