zapateado_dec integration notes
===============================

These notes are for the engineer who places zapateado_dec in the EEG
amplifier chip. The block is a hard macro with its supply pins on
TopMetal1 and every signal pin on Metal2 to Metal5 along its west, east
and south edges. TopMetal2 above the block is yours.

Start-up
--------

1. Hold ``rst_n`` and ``presetn`` low while both clocks start.
2. Release both resets. Each is synchronized inside the block, so the
   release may come at any time.
3. The block initializes its eight memories for 1,024 clk cycles. During
   that time beats and impedance words are ignored and APB transfers end
   with PSLVERR. Poll ID until it reads 0x5A7D_0001 without an error.
4. Write EOG_SEL, LAMBDA_M and CHIP_ID, then CTRL.ENABLE = 1. The
   settings take effect at the next frame boundary, and the canceller
   starts from a restart of every channel. If SEL0 and SEL1 name two
   frontal electrodes that carry the same vertical EOG, set CTRL.DIFF = 1
   with ENABLE, so that the canceller regresses half their difference and
   keeps tracking the eye movements they share (specification, sections
   Regressors and Correlated EOG regressors). Leave DIFF at 0 for a pair
   of clearly unequal gain or when SEL1 is quiet. Any m from 6 to 15 may
   be used: since release 1.5 the canceller keeps its forgetting at every
   m and every impedance word. Up to release 1.4, m of 10 or more (10 is
   LAMBDA_M's reset value) with an impedance word above 11,585 reset P
   about once a minute, so keep m at 9 or below with those releases. With
   a weak EOG on a frontal pair correlated near 0.999, m = 11 and 12 leave
   about 1 dB more artifact than an exact RLS (still 20 dB or more under
   the EEG); m = 10 or 13 and above do not.
5. Start the front end. The first sample leaves the sample port about 132
   cycles after the first complete vector.

Front end
---------

Send one vector of four beats every 200 clk cycles, beat 0 first. The
block registers ``fe_bits``, ``fe_bits_valid`` and ``fe_bits_beat`` next
to the west pins, so a 3.9 ns input delay from clk is allowed. A vector
that arrives early is delayed to keep 200 cycles between passes, and a
second early vector is dropped; both are flagged in STATUS. Impedance words
may be sent at any time ``fe_imp_ready`` is high. A word that must count
for channel ``c`` in the coming frame has to be accepted before pass cycle
120 of the pass in which channel ``c - 1`` is output.

Host link
---------

Samples leave in channel order, one every 200 cycles, 25,600 cycles a
frame. ``m_axis_tlast`` marks channel 127. Each sample appears exactly
132 cycles after the pass start of its vector, that is L = 4 cycles after
the last FIR stage, as long as the host keeps ``m_axis_tready`` high.
Host software aligns event markers to this figure. If the host stalls, up
to four samples wait in the queue and the output register holds a fifth;
after that the newest sample is dropped and counted in SAMPLE_DROPS.

Configuration bus
-----------------

A transfer to a mapped register completes in 4 to 12 pclk cycles while the
clk domain is ready, and ends at once with PSLVERR while it is not (reset
or initialization). If pclk stops with a transfer open and ``rst_n`` pulses
while it is stopped, the transfer ends once pclk runs again, with PSLVERR
and no effect, or normally if the block answered it before the pulse. You
sample ``pready`` = 1 at the fourth pclk rising edge after the restart, or
at the fifth if pclk restarts within one clk cycle after the end of
initialization (edge T_INIT). A write that the block carried out before the
pulse is lost with the reset, so rewrite the settings after any ``rst_n``
pulse. The next access may start in the first pclk cycle after pclk
restarts.

Timing budgets
--------------

===================  ============  ================================
Interface            Clock         Budget inside the block
===================  ============  ================================
fe_* inputs          clk           9.765625 - 3.9 ns
fe_imp_ready         clk           9.765625 - 3.9 ns
m_axis_* outputs     clk           9.765625 - 4.9 ns
m_axis_tready        clk           9.765625 - 4.9 ns
APB                  pclk          40 - 18 ns
test ports           clk or pclk   80% of the period
===================  ============  ================================

Budgets count from the mean clock arrival at the block's registers. Every
port is driven by the equivalent of sg13g2_buf_4 and sees 10 fF.

Clocks
------

Each clock port drives one buffer, which starts the block's own tree. The
insertion delay below runs from the clock port to the register clock pins,
with the routed block's parasitics. The memories are clocked ahead of the
registers on purpose (review row R12). Balance the chip's clock tree to the
register mean, which is also the reference of the port budgets above.

======  =====  ==================================  ==========================  ============
Corner  Clock  Registers: min / max / mean (ns)    Memories: min / max (ns)    Port (fF)
======  =====  ==================================  ==========================  ============
slow    clk    2.229 / 2.453 / 2.328               1.377 / 1.518               28.4
slow    pclk   1.859 / 1.904 / 1.892               none                        27.9
fast    clk    0.917 / 1.011 / 0.959               0.602 / 0.650               25.3
fast    pclk   0.786 / 0.808 / 0.803               none                        24.8
======  =====  ==================================  ==========================  ============

The port capacitance is the wire to the first buffer plus that buffer's
input pin; it equals the pin capacitance in the Liberty models. The figures
were measured by ``make clock-figures`` on the routed and filled block of
the release 1.9 run (runs/release_1_9.rst), with the routed wires at the
sign-off's scale of the capacitance for each corner. The trees of releases
1.2 and later are about 0.5 ns later at the slow corner than those of
releases 1.0 and 1.1, because they use smaller buffers and the CIC and the
filter engine sit behind one more clock gate. From release 1.6 each tree is
headed by sg13g2_buf_8. In release 1.9 the registers' arrivals spread over
0.224 ns at the slow corner. Its port capacitance at the slow corner is
28.4 fF on clk and 27.9 fF on pclk, of which 20.3 and 19.7 fF are the wire
to the first buffer (13.4 and 20.4 fF in all in release 1.7). The fill adds
about 10 ps to the insertion delay, because it keeps 2 um from the clock
wires on their layer and the layers next to it.

Power
-----

The grid is fed on the TopMetal1 straps, which are the block's VDD and VSS
pins. Connect each strap from TopMetal2 or at the strap ends. The
specification allows 3% of static IR drop per rail. Inside the block the
sign-off measured 0.099 % (1.18 mV) at 8.61 mW in release 1.9 with the
grid fed over all its TopMetal1 straps, so nearly the whole 3% is left to
the chip's grid down to the straps.

For the chip's power budget, take 14.21 mW for the block in the workload
(typical corner, 1.20 V, 25 C), not the sign-off's 8.61 mW. The sign-off's
power engine prices each memory's enables as if they were independent,
which undercounts the memories' accesses (review row R33); ``make
macro-energy`` prices them from their joint enable states in the same run.
At 14.21 mW the static drop inside the block scales to about 0.16 %
(2.0 mV), an estimate from the sign-off's figure of 0.099 % at 8.61 mW,
since the drop was not analysed at that power. Release 1.9 draws 0.22 mW
more than release 1.8 in the sign-off's workload, from its new placement
and clock trees.

Test
----

``test_mode`` = 1 bypasses both reset synchronizers. For scan shift, set
``test_mode`` and ``scan_en`` to 1 and run ``clk`` and ``pclk`` at 20 MHz
at most. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with
774 flip-flops in chains 0 to 6 and 773 in chain 7. Chain 7 ends in the 70
pclk flip-flops, behind the lockup latch ``u_scan_lockup``
(sg13g2_dllrq_1, placed at x = 2328.5 um, y = 869.4 um, by the APB
slave), so ``scan_out[7]`` is timed on pclk. Memory enables are held low
during shift, so the memories keep their contents. The 114 spare
flip-flops are in no chain.

Metal fill and antennas
-----------------------

The block is delivered filled. Squares of fill stand on Metal2 to Metal5
and TopMetal1 inside the outline, at least 1 um from its edge (3 um on
TopMetal1), and the rows' gaps hold decap fillers. With them the block
meets every density rule of the kit on its own except TopMetal2's global
minimum (specification, section Fill). The GDS and the DEF carry the fill
as special wiring of the net ``FILL`` on each metal's drawing datatype.
It connects to nothing and floats in silicon, so treat those shapes as fill
in the chip's extraction. The block's SPEF and timing views count the fill
as grounded, which overstates its load a little.

The block draws nothing on TopMetal2. Fill TopMetal2 over the whole die,
the block's outline included, with the chip's own fill: squares of at
least 5 um at 3 um spacing that keep 3 um from your TopMetal2 wires. The
block needs no keep-out for it. Keep your own Metal1 to TopMetal1 fill
out of the block's outline, since the block is full to the kit's figures
there already.

Run the kit's density rules on the die with the block in it. The block's
own sign-off leaves them out, because they are written for a whole die
and TM2.c can be met only by your TopMetal2 fill. A variant of the
block's sign-off runs them on the block alone and passes every rule but
TM2.c. Windows of 800 um that cross the block's edge
hold your layout too and were not checked. The block's GDS measures as
follows (``make density-report``, global figures and its 800 um windows
stepped by 400 um).

==========  ========  ===========  ===========  =====================
Layer       Global    Window min   Window max   Kit's rules
==========  ========  ===========  ===========  =====================
Activ       35.74 %   31.67 %      42.14 %      35 to 55 %, windows
                                                25 to 65 %
GatPoly     23.84 %   17.83 %      31.94 %      15 % or more
Metal1      38.21 %   33.72 %      42.63 %      35 to 60 %, windows
                                                25 to 75 %
Metal2      42.11 %   30.92 %      54.41 %      the same
Metal3      40.57 %   26.12 %      49.30 %      the same
Metal4      44.05 %   27.17 %      50.53 %      the same
Metal5      54.04 %   27.20 %      62.28 %      the same
TopMetal1   39.99 %   28.88 %      43.88 %      25 to 70 %
TopMetal2   0.00 %    0.00 %       0.00 %       25 to 70 %, yours
==========  ========  ===========  ===========  =====================

A metal-only change on the filled block goes as one scripted round
(``flow/eco.tcl``, then ``flow/metal_fill.tcl`` and ``flow/final.tcl``):

1. Open the released database and apply the edits (the spare steps
   below).
2. Take out every fill shape that overlaps the box around each touched
   net's pins and ports, widened by 10 um. The stage prints how many it
   took out. A net that spans the die, such as the reset, clears the fill
   over its whole box, so tie a spare flip-flop's RESET_B high through one
   of its group's inverters rather than onto the reset net where you can.
3. Route the touched nets in the room that this leaves, and check the
   antennas.
4. Fill again. The fill stage fills only the cleared boxes, by the same
   rules, with the clock wires' clearance around the changed nets, and
   keeps every other fill shape where it was. ``make fill-round`` runs this
   round on a trial edit and checks that no fill changed outside the boxes.
5. Extract, time and sign off the result: the block variant for the
   block, and the density variant for the kit's density rules.

The LEF carries antenna data for the chip router: the gate area on 108
input pins, and the diffusion area on every output and on the inputs that
have an antenna diode. The 13 inputs that the block never reads
(``paddr[1:0]``, ``penable`` and 10 bits of ``pwdata``) carry no gate
area, since nothing inside is connected to them.

Spare cells
-----------

The block carries 57 groups of spare cells, so that a logic change
found after the base layers are made can go in as a change of the metal and
via layers alone. Each group holds two sg13g2_sdfrbpq_1 flip-flops, four
inverters, two NAND2, two NOR2, one each of a21oi, o21ai, a22oi, mux2 and
xnor2, two antenna diodes and six tie cells (specification, section
Floorplan). Every cell is named ``spare_gNN_rR_TYPE_K``, is placed FIXED,
and has its inputs on a tie-low net of its own row and its outputs open.
The spare flip-flops are held in reset with their clock pins tied low, so
they put no load on the clock trees, and they are in no scan chain.
``views/zapateado_dec_spares.txt`` lists every spare cell with its type,
place, orientation and whether a change uses it, and every group with its
box and the unit whose logic lies nearest to it. Release 1.4 is a new
layout and uses none; a trial of its P_MAX change on release 1.3 used 18
spares with more than 7 ns to spare on every path through them
(``runs/spare_trial_r14.rst``).

A metal-only change uses the spares as follows:

1. Take the group nearest to the logic to be changed. Every logic cell
   outside the narrow macro channels has a group centre within 200 um,
   within which the change's wires add at most about 1 ns at the slow
   corner.
2. Move the spare's inputs from the tie net to the functional nets, and
   connect its output. A spare flip-flop also needs its CLK on a leaf net
   of the clock tree near it (every tree net keeps one load free under the
   fanout limit of 8) and its RESET_B on the reset net, or high through one
   of the group's inverters.
3. Put a new register into scan chain 6 or 7, which have 817 flip-flops,
   so that the chains stay within one flip-flop of each other.
4. If the antenna check fails on a long new wire, join the row's antenna
   diode to it.
5. Sign the change off with a ``[frozen]`` table that keeps
   ``base_layers`` against the released layout and lists the spares it
   used under ``except``, with the reason.

Hand-off views
--------------

``make views`` builds the GDS, the LEF, Liberty models at the slow and fast
corners, the netlist, the SPEF, the SDC and the spare list of the routed block under
``build/views``, and checks them (``scripts/check_views.py``): the LEF's
size is the die, its pins are the RTL's ports with the specification's
sides, the supplies are on TopMetal1 and nothing lies on TopMetal2, and
each Liberty model has every port with its timing arcs. The LEF, the two
Liberty models, the SDC and the spare list are committed under ``views/``
and the sign-off fails when they differ from the build. Each Liberty model was written in a
session with only its own corner loaded. The SRAM timing in them comes from
the kit's SRAM views. The SDC names internal pins and cells, so it serves
with the netlist, not with the Liberty models at the chip level.

Releases 1.2 to 1.5 are new layouts in the same outline, with every
pin in the same place, so a chip floorplan made with release 1.0 or 1.1
stands. The LEFs of releases 1.3 and 1.4 differ from release 1.2's only
in the pins' antenna data. The Liberty models of release 1.2 changed with its new clock
tree, whose insertion delay is about 0.5 ns longer at the slow corner than
in releases 1.0 and 1.1, and those of release 1.3 with the new layout, so
time the chip again with the new views. The spare list is new in release
1.3. Release 1.4 adds CTRL.DIFF, a bit that reads 0 after reset, so
software written for earlier releases runs unchanged. Release 1.5 is a new
layout in the same outline and pins again; its registers are release
1.4's, so time the chip again with its views and keep the software.
Release 1.6 is release 1.5's function in a new layout of the same outline
and pins, with two multiplier lanes in place of three. Its ports, register
map and outputs are release 1.5's, bit for bit, so keep the software and
time the chip again with its views. Release 1.7 is release 1.6's layout
with decap fillers and metal fill. Its LEF is release 1.6's, and its
Liberty models and SPEF carry the fill, so time the chip again with its
views and take the fill section above for the chip's own fill. Release
1.8 is release 1.7's layout and views, bit for bit; only the block's
sign-off changed, so nothing changes for the chip. Release 1.9 mends the
APB bridge's behaviour when ``rst_n`` meets a transfer or a pclk stop
(section Configuration bus) and is a new layout in the same outline and
pins, so time the chip again with its views. Its register map and its
outputs in normal operation are release 1.8's, so keep the software.
