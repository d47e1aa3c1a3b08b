Trial synthesis at one, two and three lanes
===========================================

The canceller's multiplier lane count (``MUL_LANES``) sets most of the cell
count, so the RTL was synthesized at 1, 2 and 3 lanes before the core was
sized. Each build ran at the functional constraints with every register kept
under its RTL name (``make trials``). The counts below leave out the plain
buffers that synthesis adds for fanout and drive, because placement redoes
that buffering.

=====  =======  ================  ==========  ===============  =========
Lanes  Cells    Without buffers   Registers   Area (um2)       Without
                                                               buffers
=====  =======  ================  ==========  ===============  =========
1      20,278   19,280            4,641       377,533          368,459
2      27,052   25,613            5,095       459,716          446,691
3      34,192   32,355            5,549       544,592          527,956
=====  =======  ================  ==========  ===============  =========

Synthesis estimated the 9.77 ns clock as met at every lane count, with 0.02
to 0.04 ns to spare. Its own log lines are kept in
``tools/logs/trial_synthesis.txt``.

Core size
---------

The core is sized for 56% utilization (cells and macros over the core) on a
1.5:1 die with a 10 um margin, snapped to whole rows and sites. The eight
memories take 1,662,366 um2.

=====  =================  =============================================
Lanes  Core (um)          North strip (2,373.44 um)
=====  =================  =============================================
1      2342.88 x 1557.36  does not fit, so u_dl_mem0 drops into the band
2      2389.44 x 1587.60  fits with 16 um to spare
3      2436.48 x 1617.84  fits with 63 um to spare
=====  =================  =============================================

Two lanes keep the planned floorplan. The strip still fits down to about
440,700 um2 of cells, 4% below the two-lane netlist. One lane would need the
narrower layout with u_dl_mem0 in the band, which the floorplan script
supports but which has not been placed. Three lanes come nearest the 30,000
cell estimate by count.

What was not checked
--------------------

The RTL was still being edited while these builds ran, so the three netlists
come from snapshots a few minutes apart. Only the two-lane netlist was taken
through placement.

Choice
------

Three lanes were chosen, because their count without buffers is nearest
the 30,000-cell estimate (32,355 against 25,613 for two lanes). The count
leaves out buffers, as the sign-off size check does. The frozen RTL at
three lanes synthesizes to 34,060 cells, 32,222 without buffers, with
544,762 um2 of cells, and the core for 56% is 2436.96 x 1617.84 um
(``make synth``, ``build/flow/lanes3/synth/counts.txt``).

Release 1.5's RTL
-----------------

The CIC bit banks, the difference regressor and the remainder of P added
about 6,000 cells after the choice above, and release 1.5 started at 58.7%
in the frozen outline. Its RTL (commit 2afb999) was synthesized again at
1, 2 and 3 lanes with ``make trials``, at the functional constraints and
with every register kept. The starting utilization is the outline check's
(``make check-outline``, cells and macros over the 2436.96 x 1617.84 um
core, on the floorplan of each netlist). The last cycle of the update
chain is the slot cycle of the final P write-back in the steps run
(``make probe-chain``), against the slot's last cycle of 199.

=====  =======  ===============  =========  ===========  ========  ==========
Lanes  Cells    Without buffers  Registers  Area (um2)   Start     Chain ends
=====  =======  ===============  =========  ===========  ========  ==========
1      26,295   24,928           5,883      485,650      54.5%     191
2      33,632   31,902           6,248      571,140      56.7%     134
3      40,452   38,304           6,613      653,256      58.7%     113
=====  =======  ===============  =========  ===========  ========  ==========

Two lanes come nearest the 30,000-cell estimate by count without buffers
(1,902 over it, against 5,072 under at one lane and 8,304 over at three),
and bring the start back to the 56% that the outline was sized for. The
chain leaves 65 cycles of the slot free. From release 1.6 the block is
built with two lanes. One lane would leave 8 cycles, and its start of
54.5% lies below the outline check's range of 55% to 60%.

The chain ends are the same with the RTL of release 1.6, which changes
no schedule. At one and two lanes the probe reports, without checking,
what the lane holds at the steps case's rst_n pulse, since that case was
made for three lanes (``runs/steps_lanes2.rst``).
