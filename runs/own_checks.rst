Own checks
==========

The own checks cover what the sign-off command does not measure. You run
them all with ``make own-checks``, which prints one line per check, ends
with ``N passed, M failed`` and fails when any check fails. A check that
cannot run counts as failed, for example when its netlist, database or log
is missing or the simulator or router cannot be started.

============== ==================================================== ===============================
Target         Rule                                                 Input
============== ==================================================== ===============================
scan-sim       Each ``scan_out[i]`` delivers the pattern shifted    ``final.v``, else ``place.v``
               into ``scan_in[i]`` after exactly the length of
               chain ``i`` in the netlist, with no unknown bit
xcheck         ``m_axis_tvalid``, ``m_axis_tlast``,                 the RTL of ``design.json``
               ``fe_imp_ready``, ``pready``, ``pslverr`` and
               ``scan_out`` are never X or Z once the resets have
               acted
check-outline  Die width over height is 1.5 +- 0.02 and the die is  ``floorplan.odb``
               wider than tall. Cells and macros fill 56% +- 1
               point of the core.
check-latency  Every bench run prints ``FIGURE latency_cycles``     ``build/signoff/design/bench``
               with the value 4 alone, and the workload run prints
               ``FIGURE frame_cycles 25600`` once
stage-table    Every stage prefix of the canceller's RTL (``s0_``   ``final.def`` and
               to ``s8_``) has timed registers in the layout.       ``final.spef``, else
               Writes ``build/checks/stage_table.rst``.             ``place.def``
============== ==================================================== ===============================

``make targets`` runs ``check-outline`` and ``check-latency`` alone. The
inputs are taken from ``$(FLOW_DIR)`` and can be replaced on the command
line (``SCAN_NETLIST``, ``XCHECK_FILES``, ``OUTLINE_DB``, ``BENCH_DIR``,
``STAGE_DEF``). Results go to ``build/checks/``.

Scan shift
----------

``scripts/scan_chains.py`` follows each chain from ``scan_in[i]`` through
buffers, delay cells and the lockup latch to ``scan_out[i]`` and counts its
flip-flops. It fails when a chain splits, loops, inverts or misses its
output, when a scan flop is in no chain, or when a netlist statement cannot
be parsed. The testbench ``scripts/scan_shift_tb.sv`` then runs the netlist
with the kit's cell and memory models and no timing, from an unknown state,
with ``test_mode`` and ``scan_en`` high and both clocks at 50 ns in phase.
It drives a different random pattern into every chain at the falling edge
and compares every output at the next falling edge.

The simulation has zero delay, so a flop behind a clock gate or a deeper
clock buffer could in principle take the new value of its neighbour. The
simulator did not do this: the two-lane placement has 115 gated flops that
shift from an ungated one, and a netlist written after the clock tree (800
clock buffers) shifted without error.

Results
-------

The checks ran on the three-lane layout through detailed placement, with
the bench logs of a full sign-off bench run. ``make own-checks`` took 7 s.

============== ======= ================================================================
Check          Result  Figures
============== ======= ================================================================
scan-sim       pass    chains of 695, 694, 694, 694, 694, 694, 694 and 694 flops, the
                       last one behind the lockup latch; 97 or 98 bits compared on
                       each, none wrong or unknown
xcheck         pass    7,000 cycles with a ``presetn`` pulse in mid-transfer and an
                       ``rst_n`` pulse in mid-traffic, 23 samples, 580 impedance words,
                       7 APB transfers (2 with ``pslverr``), 8,702 output samples with
                       no unknown control output
check-outline  pass    die 2457.12 x 1640.52 um (1.4978), core 2436.96 x 1617.84 um,
                       34,060 cells and 8 macros at 55.99%
check-latency  pass    latency 4 in all eight runs, frame 25,600 cycles in the
                       workload run
stage-table    pass    worst slack from placement between 1.240 ns (``s0_``, a read of
                       ``u_p_mem1`` into ``s0_p_capture``) and 2.689 ns (``s7_``)
============== ======= ================================================================

The same scan simulation also passed on a netlist written from the
detailed-route database, and on the two-lane placement (chains of 638 and
637 flops).

Bad inputs
----------

Each check was seen to fail on a bad input kept in ``tests/faults/``, whose
first line says what it breaks. ``make check-faults`` makes the faulty copy
in ``build/checks/faults/``, runs the check on it, and passes only when the
check fails with the expected message.

=============================  =============  ==================================================
Bad input                      Check          Failure reported
=============================  =============  ==================================================
``scan_gate_test_low.fault``   scan-sim       ``SCAN FAIL: chain 7 does not deliver its pattern
                                              after 694 edges`` (98 bits unknown)
``xcheck_tlast_reset.fault``   xcheck         ``m_axis_tlast`` unknown from cycle 5, 1,657 of
                                              8,702 samples
``outline_square.tcl``         check-outline  ``FAIL ratio 1.0000, target 1.50 +- 0.02``
``latency_five.fault``         check-latency  ``test=stalls: latency_cycles [5], not 4 alone``
``stage_names_lost.fault``     stage-table    ``stages without timed registers in the layout:
                                              s0_, s1_, ... s8_``
=============================  =============  ==================================================

A ``.fault`` file is a regular expression and its replacement, which
``scripts/apply_fault.py`` applies to a copy of a text input. The ``.tcl``
fault edits a copy of the floorplan database. The checks also failed, as
they must, on a missing netlist, on a bench folder that held the workload
run alone, on a wrong chain length and with the simulator off the path.

What was not checked
--------------------

The specification defines no port-register skew beyond the one that
sign-off measures, so no own check is made for it.

Run on the routed block
-----------------------

``make signoff`` later ran the five checks on the routed block, after the
whole sign-off passed: the scan shift on the final netlist, the latency
check on that run's bench logs and the stage table on the final DEF with
its extracted parasitics (``doc/stage_table.rst``, worst +2.085 ns in
stage ``s2_``). All five passed.

Checks added at the release
---------------------------

Three own checks were added with the hand-off views and the canceller's
unit testbench. Each passed on the release build and failed on its bad
input, as it must:

======================================  ============  ================================================
Bad input                               Check         What it printed
======================================  ============  ================================================
``views_pin_west.fault``                check-views   ``FAIL m_axis_tvalid output on the east edge,
                                                      Metal3: 1 on west``
``views_setup_arc_lost.fault``          check-views   ``FAIL slow: psel constrained on pclk:
                                                      hold_rising pclk; arcs missing at psel``
``rls_no_p_reset.fault``                unit-rls      ``slot 2 channel 2: ev_p_reset high in 0
                                                      cycles, expected 1``
``rls_p_reset_event_bypassed.fault``    unit-rls      ``slot 1 channel 1: ev_p_reset high in 1
                                                      cycles, expected 0``
======================================  ============  ================================================

``make fault-check-views`` needs the routed block and runs by hand (last
on the layout of release 1.0); ``fault-unit-rls`` and ``mutant-unit-rls``
run in CI as part of ``check-faults``. ``make signoff`` runs the views
check, and the stage table now comes from the release layout (worst
+1.421 ns in stage ``s2_``).

Checks added for release 1.1
----------------------------

Release 1.1 added five own checks. Each passed on the working copy's build
of release 1.1 and failed on its bad input:

======================================  ================  ================================================
Bad input                               Check             What it printed
======================================  ================  ================================================
``base_hold_changed.fault`` on the      check-base        base: FAIL the final figures differ from the
record of release 1.0                                     record (recorded slow hold wns 0.094)
the report of ``make eco-equiv``, a     eco-diff          points: FAIL the verdict is EQUIVALENT, not
proof with nothing to find                                NOT-EQUIVALENT; FAIL 0 points differ, 24
                                                          expected
``unit_pmax_ignored.fault``             unit-rls          slot 267 channel 9 cycle 101: P11 moved from
                                                          40f91b25 to 42011fa3 after reaching P_MAX
the steps case with the ``rst_n``       probe-events      probe: FAIL steps: lane 2 holds entry 17 (kind
pulse one cycle late                                      5) after the pulse, not entry 14
wrong steps, levels and fullscale       make_cases.py     each check of the three cases fails
cases                                   ``--bad``
======================================  ================  ================================================

``check-base`` compares a rebuilt release 1.0 with ``eco/release_1_0.txt``
and runs in ``make signoff``. ``eco-diff`` reads the equivalence report of
release 1.0 against the new RTL (``scripts/eco_points.py``); it and
``fault-check-base`` need the rebuilt release 1.0 and run by hand.
``fault-unit-pmax`` and ``fault-probe-events`` run in CI as part of
``check-faults``, and ``make_cases.py --bad`` as part of ``model-checks``.
The bad input of ``eco-diff`` was given on the command line::

   python3 scripts/eco_points.py --report build/eco/equiv/report.json --expect eco/r23_points.txt

Checks added after release 1.3
------------------------------

Two checks of the spare cells had never been seen failing: the test of
``scripts/scan_chains.py`` for a spare flip-flop in a chain, and the three
refusals of ``scripts/spare_list.py``. Each now has bad inputs made from
what CI builds, the stitched netlist ``place.v`` and the placed DEF
``place.def``. ``make fault-scan-chains-spare`` and ``make
fault-spare-list`` first run the check on the input as built, which must
pass, and then on each bad copy, which must fail with its own message. Both
run in CI as part of ``check-faults``. The new targets ``scan-chains`` and
``spare-list`` run the two scripts alone, with ``SCAN_NETLIST`` and
``SPARE_DEF`` as their inputs.

``tests/faults/scan_spare_in_chain.py`` gives the first spare
``sg13g2_sdfrbpq_1`` of the netlist the scan input, scan enable and clock of
the first chain flop whose scan input comes straight from another chain
flop, and drives that scan input from the spare's Q. On the placed layout
of release 1.3's commit that put ``spare_g00_r0_sdfrbpq_1_0`` between
``u_regs.g_counter[0].count[8]`` and ``u_apb.ack``, and chain 7 grew from
817 to 818 flops. ``tests/faults/spare_def_variants.py`` writes three
copies of the placed DEF: without its 1,311 spare cells and 342 tie nets,
with one spare flip-flop PLACED, and with the same flip-flop taken out of
group g00.

==================================  ===========  =====================================================
Input                               Check        What it printed
==================================  ===========  =====================================================
the netlist as built                scan-chains  scan chains: lengths 818 818 818 818 818 818 817 817
``scan_spare_in_chain.py``          scan-chains  scan chains: 1 spare flip-flops are in a chain, for
                                                 example spare_g00_r0_sdfrbpq_1_0
the DEF as built                    spare-list   spare list: 1311 cells in 57 groups
``no_spares.def``                   spare-list   spare list: FAIL no cell named spare_* in
                                                 build/checks/faults/spare_list/no_spares.def
``spare_placed.def``                spare-list   spare list: FAIL spare_g00_r0_sdfrbpq_1_0 is PLACED,
                                                 not FIXED
``group_short.def``                 spare-list   spare list: FAIL groups differ in their cells: 2
                                                 different mixes
==================================  ===========  =====================================================

The inputs were copies of ``place.v`` and ``place.def`` from a build of
release 1.3's commit, whose RTL and flow are those of this tree, placed in
``build/flow/lanes3`` so that the targets ran with their default inputs.
The two targets took 7 s and 16 s. They also failed, as they must, on a
missing netlist or DEF and on a DEF without spare cells given as the input
as built. ``make ci`` was not run with them.
