Using the repository
====================

zapateado_dec builds from its own checkout and the installed tools. The
tools, their versions and the tool that runs each step are listed in
``tools/README.rst``. The sign-off command ``signoff`` is one of the tools
that the project needs, and only its verdict ``SIGNOFF PASS`` counts as
signed off. Every result goes under ``build/``, which you can make a link
to a larger disk before the first run.

Test and sign-off
-----------------

The test command is ``bash .ci/run``. It installs what the build uses
beside the EDA tools and runs ``make ci`` at four threads a tool.

``make signoff THREADS=8`` rebuilds everything from a clean checkout to
GDS and runs the sign-off. Use eight threads, the thread count of the
releases and views, so that a run repeats the release's layout exactly.
``make -j2 signoff THREADS=8`` lets the synthesis and the rebuild of
release 1.6 run side by side. A release runs it with
``SIGNOFF_FLAGS=--record``, which renews ``runs/signoff.csv`` from the
block variant's figures, and then ``signoff run signoff/zapateado_dec.toml
--release`` on the same tree.

The sign-off configuration ``signoff/zapateado_dec.toml`` has two
variants, chosen with ``-D variant=NAME``:

- ``block``, the default, judges the hard macro as delivered. It runs every
  check of the sign-off, the kit's main DRC rules and LVS on the filled GDS
  among them, but not the kit's density rules. ``--record`` and
  ``--release`` judge this variant.
- ``density`` runs the drc check with the kit's density rules added to the
  main rules (``--only drc``). ``make signoff`` runs it beside the block
  run, prints its verdict and the deck's density of each layer, and fails
  if it fails. ``make signoff-density`` runs it alone.

The kit's density rules are written for a whole die. A failure of any
density rule but TM2.c fails the density run, because only TM2.c has a
row in ``signoff/pending``. Note that the block's verdict and a bare
``--release`` run do not judge density, so a release must read both
verdicts.

Commands
--------

==================================  ===================================================
Command                             What it does
==================================  ===================================================
``make ci``                         the CI steps: model self-tests, the CIC block
                                    proof, the memory accesses, testbench, coverage
                                    and mutants, the canceller's and the APB
                                    bridge's unit testbenches, the probes of
                                    internal events, the halfscale, steps_lanes2
                                    and apbresets bench runs, layout through
                                    routing, the halfscale and apbresets runs on
                                    the routed netlist, equivalence, early sign-off, floorplan check,
                                    the idle-pin check, the own checks and their
                                    bad inputs, and the check of the documents'
                                    file names and targets
``make flow``                       synthesis and layout through placement
``make route``                      clock trees and routing, the shipped layout, in
                                    ``build/flow/lanes2``
``make gds``                        the GDS of the shipped layout, merged with the
                                    SRAMs' layouts
``make views``                      the hand-off views under ``build/views``, and
                                    their check; ``make views-commit`` copies the
                                    LEF, Liberty, SDC and spare list into ``views/``
``make signoff``                    everything from a clean checkout to GDS and the
                                    views, then the
                                    sign-off command on the block variant, with the
                                    density variant's DRC beside it, the check of
                                    the rebuilt release 1.6, the project's own
                                    checks, the
                                    halfscale, steps_lanes2 and apbresets runs on
                                    the routed netlist, the idle-pin check, the
                                    fill round,
                                    the stage comparison with the sign-off, the clock
                                    figures, the power breakdown and the power with
                                    the memories at their joint states, and the
                                    empty TopMetal2, each with its fault where it
                                    has one
``make signoff-density``            the sign-off's density variant alone: the drc
                                    check with the kit's density rules added
``make trials``                     the trial syntheses at 1, 2 and 3 lanes
``make probe-chain``                the slot cycle at which the update chain ends,
                                    at 1, 2 and 3 lanes
``make base``                       release 1.6 laid out again from its commit, the
                                    start of the frozen check, and compared with its
                                    record (``check-base``)
``make fill-round``                 a trial metal-only change on the filled layout:
                                    fill taken out around the touched nets and a
                                    block port, routed, filled again, and checked
                                    unchanged elsewhere
``make density-report``             each layer's density of the shipped GDS over the
                                    kit's windows
``make check-topmetal2``            no shape on TopMetal2 in the shipped GDS;
                                    ``make fault-check-topmetal2`` shows it failing
                                    on a copy with one box added
``make check-idle-pins``            the sign-off's mutant 1 against the RTL from the
                                    same start states, passing only where every
                                    differing memory pin is idle
``make stage-compare``              the canceller's worst slack per stage on the
                                    flow's parasitics against the sign-off's
                                    (``STAGE_SIGNOFF`` names the run), within 0.1 ns
``make stage-table``                the canceller's worst path per pipeline stage,
                                    written to ``build/checks/stage_table.rst``;
                                    ``doc/stage_table.rst`` is a copy of it from
                                    the shipped layout
``make spare-trial``                the P_MAX change as a metal-only change on the
                                    spare cells of release 1.3, a trial that is not
                                    shipped, with ``BASE_RELEASE=1_3``; ``make
                                    spare-trial-timing`` times it
``make check-floorplan``            the floorplan, scan and spare-cell check of the
                                    placed layout; ``make fault-check-floorplan``
                                    shows it failing with a spare group taken out
``make spare-reach``                the delay that a fix adds at the slow corner
                                    against the distance to its spare
``make picture``                    the layout picture (``doc/layout.png``), cells
                                    coloured by unit, and the fill picture
                                    (``doc/fill.png``), a panel a layer
``make unit-rls``                   the canceller's unit testbench (P reset, P_MAX at
                                    m = 6 and 10, worst impedance word)
``make probe-events``               bench runs under a probe of the RTL's internal
                                    events that they depend on
``make bench-halfscale``            the bench run at m = 6 with DIFF that takes P44
                                    and P55 to P_MAX and then steps the impedance,
                                    outside the sign-off's twelve runs
``make bench-halfscale-gates``
                                    the same run on the routed netlist, in four
                                    states with the kit's cell and memory models
``make bench-steps-lanes2``         the steps run with its rst_n pulse on P entry 14
                                    of the two-lane canceller
``make bench-steps-lanes2-gates``
                                    the same run on the routed netlist
``make unit-apb``                   the APB bridge's unit testbench: random
                                    transfers, resets and pclk stops in both
                                    simulators; ``make fault-unit-apb`` shows it
                                    failing on the bridge of release 1.8 and on
                                    a patched one
``make bench-apbresets``            the bench run of APB transfers that meet an
                                    rst_n pulse, outside the sign-off's twelve runs
``make bench-apbresets-gates``      the same run on the routed netlist
``make equiv``                      equivalence of the placed netlist with the RTL
``make early``                      the sign-off's early check of the constraints
                                    and taps on the placed layout
``make clock-figures``              insertion delay and clock port capacitance of
                                    the routed block, written to
                                    ``build/views/clock_figures.txt``
``make proof-cic-block``            the proof that the CIC closed form equals eight
                                    single steps
``make macro-energy``               the memories' power from their joint enable
                                    states in the workload run, and their accesses a
                                    pass against the specification's limits
``make power-breakdown``            the sign-off's power table by unit and class
                                    (``POWER_RUN`` names the run)
``make tree-power``                 the power of a clock tree's trunk
``make check-doc-refs``             every file name and make target that the README
                                    and the documents it points to name exists;
                                    ``make fault-check-doc-refs`` shows it failing
                                    on a copy that names a missing target
==================================  ===================================================

Earlier releases
----------------

Each release builds from its own commit with ``make signoff THREADS=8``
there (the release history lists the commits). ``make base`` here lays out
the tree of release 1.6 (1b9a977) in ``build/release_1_6``, the start of
the ``frozen`` check, and compares it with the digests and figures of its
record (``eco/release_1_6.txt``). ``make base BASE_RELEASE=1_5``, ``1_4``,
``1_3`` and ``1_0`` do the same for releases 1.5, 1.4, 1.3 and 1.0.
