zapateado_dec open items
========================

zapateado_dec is a hard macro, and release 1.9 is its current release. The sign-off command's block variant reads ``SIGNOFF PASS`` on
it, and the project's own checks pass in ``make signoff``. Beside that
verdict, you will find here the rows that stay open in signoff/pending,
the weaknesses that runs, probes and reviews found, and what went
unchecked. Each item names its row in signoff/pending or in the review
table of the design review, and the run record that holds the detail. The
figures come from release 1.9's runs on a fresh clone of a8a8e41
(runs/release_1_9.rst) unless an item names another run.

Pending rows
------------

``signoff/pending`` holds three rows. A row whose key holds no colon is the
project's own and does not hold the sign-off's verdict, so only the TM2.c
row does. The reason of the ``mutants`` row starts with 'tool:', because
the sign-off's own analysis cannot finish on the design.

=========================================  ============================================
Row                                        Figure
=========================================  ============================================
``correlated_eog``                         the specification's correlated-EOG figures,
                                           missed in 2 of 120 runs by 1.05 and 1.23 dB
``mutants``                                the sign-off's draw reads 29 of 30
                                           mutants caught, a fault of the tool
``zapateado_dec-density:drc:rule/TM2.c``   TopMetal2 global density 0 % against the
                                           kit's 25 %, in the density variant
=========================================  ============================================

Correlated EOG
~~~~~~~~~~~~~~

The canceller misses the specification's correlated-EOG figures in 2 of
the 120 runs at m = 6 to 15 (runs/p_update_study.rst, pending row
``correlated_eog``). The weak EOG at a correlation of 0.999 with a steady
word leaves the artifact 1.05 dB (m = 11) and 1.23 dB (m = 12) above the
reference's, 20 to 25 dB under the EEG. Every other run and the hours at
m = 10 and 15 meet all three figures with no P reset. The misses stay
with three more fraction bits and with a limit of 2^30, so the per-index
limit along the weak difference direction is the likely cause. It was
not traced further (review rows R44 and R56). Releases up to 1.4 reset P
about once a minute at m = 10 with a word above 11,585 (integration
notes, section Start-up).

Mutants
~~~~~~~

Two mutants survive in the sign-off's draw. The DL0 enable held at 1
makes extra reads that reach no output, and ``make fault-macro-access``
shows the access limits of ``make macro-energy`` catching it. Mutant 1,
the filter engine's operand clock gate held closed during reset, was set
aside in release 1.5 by the sign-off's rule for idle memory pins. That
analysis runs out of its 15 s CPU bound on the two-lane netlist, so the
figure reads 29 of 30 where release 1.5 read 30 of 30 (pending row
``mutants``, a 'tool:' row). It was tried again on release 1.7's RTL, in
release 1.8's runs and on release 1.9's RTL with the same result. The project's own ``make
check-idle-pins`` stands in for that analysis. On the errors and resets
cases from four start states each, mutant 1 changes only A_DIN of the
three delay-line memories in cycles where they do not write (985,260 idle
pin-cycles, no used one, in 141,044 cycles), and ``make
fault-check-idle-pins`` shows the check failing on a mutant that raises
an unread write-mask bit of DL0. It runs in CI and in ``make signoff``.
It covers those cases only, not every input, and the RTL only.

APB bridge
~~~~~~~~~~

- The sign-off's bench has its twelve locked runs, so the run apbresets
  (pclk restarts just before edge T_INIT, reads cut by ``rst_n``) runs as
  the project's own, on the RTL and on the routed netlist, in CI and in
  ``make signoff``. The locked bench has no line that ties a read-back to
  the outcome of the transfer before it, so the case holds each transfer
  to the bridge's own outcome where the interface allows two, and a write
  that ended normally without effect would pass its first part. The
  bridge's unit testbench (``make unit-apb``) checks that tie on random
  traffic, against a register file and reset synchronizers of its own and
  an initialization of 40 cycles.
- Four guards of the bridge change no port in the unit testbench at the
  rated clocks: the wait for the previous acknowledge before a launch, the
  three cycles after a withdraw, the holding registers' gate that stays
  shut during ``presetn``, and arming 8 cycles after edge T_INIT rather
  than 2. The simulation has no wire delay, and the clk side answers
  within three clk cycles. Their need rests on the constraints, which let
  each crossing path take up to one clk period, and no test shows it.
- The interface's fifth pclk edge after a restart within one clk cycle
  after edge T_INIT comes from a sweep of 48 restarts around T_INIT with a
  copy of the bench whose bound was relaxed, which was run here and is not
  committed. Six transfers ended at the fifth edge, each restarted 0.8 to
  9.4 ns after T_INIT, and the other 42 at the fourth. The committed
  checks hold the fourth edge outside that window (run resets) and a
  looser bound everywhere (``make unit-apb``).

Density
~~~~~~~

The block is filled. Its own sign-off, the block variant, leaves the
kit's density rules out because they are written for a whole die, so its
verdict, a bare ``--release`` run and the chip's view of the block's run
do not judge the density of the block's own layers (review row R79).
Only the density variant in ``make signoff`` (or ``make
signoff-density``) holds them, and a release must read it beside the
block's verdict. Every density rule passes there but TM2.c (TopMetal2 at
least 25 % globally). The block draws nothing on TopMetal2, which the
requirements leave to the chip (pending row
``zapateado_dec-density:drc:rule/TM2.c``), and ``make check-topmetal2``
holds the GDS to that. The chip's own TopMetal2 fill must meet the rule,
and the chip must run the density rules on the die with the block in it
(integration notes, section Metal fill and antennas).

The chip's density windows that straddle the block's edge were not
checked. No failure of a density rule other than TM2.c was planted. That such a
failure fails the density run is read from the sign-off's rules for
pending rows, not seen. The density variant runs the kit's main rules
again beside the density rules, so ``make signoff`` spends about 15
minutes of DRC twice, side by side.

Canceller
---------

- At m = 6 a slow EOG nearly collinear with the steady level leaves the
  reference's EOG diagonals far above P_MAX, and the canceller's artifact
  left can be 5 to 15 dB above the reference's on such signals (review row
  R45). The specification's signal set does not hold that case.
- CTRL.DIFF helps only a frontal pair of about equal gain. For a quiet or
  unrelated SEL1 channel it must stay 0 (specification, section
  Regressors). No run of the sign-off's bench sets it, because the
  sign-off allows twelve runs, all locked. The run halfscale (DIFF, P_MAX
  and the half scaling at the sample port) runs as the project's own, on
  the RTL in CI and on the routed netlist in CI and ``make signoff``
  (``make bench-halfscale-gates``, 34 to 45 s).
- Review row R23 is fixed in release 1.1 (runs/r23_delta_study.rst). P
  resets can still happen after δI for a regressor beyond the bound that
  the specification gives (section Update). The remainder of release 1.5
  removed those of long operation at large m in every run of the study.
  The fullscale run's P resets were found with the EOG regressors at zero.
- ``model/long_checks.py --quick`` fails check (a) at m = 10 with either
  δ, because its run is too short (review row R28). The full run passes.
  The remainder does not change this (runs/p_update_study.rst), nor R45.
- The locked steps case pulses rst_n where lane 2 of the three-lane
  canceller holds P entry 14's update. With two lanes the pulse misses
  that event, so the run steps_lanes2 (the same case with the pulse 11
  cycles later) checks it, on the RTL in CI and under the probe, and on
  the routed netlist in ``make signoff`` (``make
  bench-steps-lanes2-gates``, runs/steps_lanes2.rst). It shows the entry
  14 lane load by one sample in its last frame.

Power
-----

The sign-off's power engine prices a memory's enables as independent, so
its macro figures fall with the square of the enable duty (review row
R33). With the memories priced from their joint states the workload power
of release 1.9's layout is 14.21 mW, also within the goal of 15.5 mW.
``make signoff`` prints and holds it (14.213 mW in release 1.9's run).

Layout
------

- The spare cells have been used only by a trial of release 1.4's P_MAX
  change on release 1.3 (runs/spare_trial_r14.rst), which was not signed
  off. Its fix wires ran up to 384 um from their groups with more than
  7 ns to spare. The reach of 200 um is a planning figure. With the fill,
  a change's new wires are filled around with the clock wires' clearance
  and taken at 1.10 times the kit's capacitance, so a fix at 200 um costs
  about 1.1 ns at the slow corner. At release 1.9's worst path
  (+1.541 ns) the reach is 185 um (``make spare-reach``), so a fix at
  200 um there leaves a little under the 0.5 ns that the specification
  keeps for the change's own routing (section Spare cells). ``make
  check-floorplan`` on the placed layout read 57 spare groups, with the
  farthest logic cell outside the macro channels 192.0 um from a group,
  and 449 logic cells in the narrow macro channels, the farthest 332.2 um
  from a group (review rows R35 and R36).
- The round that takes the fill out and fills again ran on a trial edit
  (``make fill-round``), whose box around the input port ``fe_bits[8]``
  takes the port and 10 um beyond the die edge, not on a signed-off
  change.
- The global route uses release 1.4's reserves again with no edge over
  capacity, but small changes of placement or of the clock tree moved
  single edges one track over in the trials (the canceller's centre, the
  west edge and u_wz_mem's north-west corner, runs/release_1_6.rst).
- The flow's routed timing lies within 0.062 ns of the sign-off's at
  every canceller stage, with the router's earlier extraction engine and,
  on the filled layout, its total scaled by 0.9846 to the sign-off's. The
  engine's fit was measured on the layouts of releases 1.5 to 1.7 only,
  and the scale on release 1.7's.

Sign-off
--------

- The extraction takes the floating fill as grounded, which overstates
  its capacitance (specification, section Fill).
- The fill is drawn metal of a net ``FILL``, not the kit's filler
  datatype, because the sign-off holds the GDS's metal to the database's
  special wiring. Activ's global margin is 0.74 points.
- The SRAMs are black boxes in DRC and LVS.
- The whole sign-off leaves the kit's extra DRC rules out above 10,000
  cells. They were run on their own on the filled GDS of release 1.9, with
  no marker (runs/drc_extra_rules.rst).
