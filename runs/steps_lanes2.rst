The steps run at two multiplier lanes
=====================================

The steps case pulses ``rst_n`` for one cycle in channel 100's update while
a lane's first stage holds the t product of P entry 14. The clock gates open
during the reset and shift that product to the lane's output, where it stays
until the lane's next product. A canceller whose entry 14 reloads it would
start channel 3's first update after the reset from a wrong P. The pulse of
the locked case falls in pass cycle 205, which was read for lane 2 of the
three-lane canceller.

The canceller now has two lanes (``MUL_LANES = 2``). Entry 14 belongs to
lane 0 and reaches its first stage 11 cycles later, so at pass cycle 205
lane 0 still holds entry 0's gain product and the probe failed::

   probe: FAIL steps: lane 2 holds entry 0 (kind 3) after the pulse, not entry 14

The steps case is kept as it is. A second case, ``steps_lanes2``, is built
by the same ``case_steps`` with the same seed and has its pulse in pass
cycle 216 (``ENTRY14_LANES2_PASS_CYCLE`` in ``model/make_cases.py``). Its
traffic after the reset starts 11 cycles later, so its 484,920 cycles are 11
more than those of steps. ``check_steps`` holds for it unchanged.

Pulse cycle
-----------

The cycle was read from a four-state trace of the steps run at both lane
counts. A small module outside the repository printed every cycle in which
a lane's first stage held entry 14 during channel 100's update, with the
product's kind and the slot cycle. Kind 5 is the t product::

   3 lanes: trace: cycle 200439 pass_cycle 4 since_start 4 lane 2 kind 5 slot 76
   2 lanes: trace: cycle 200450 pass_cycle 15 since_start 15 lane 0 kind 5 slot 87

The locked pulse (pass cycle 205) falls at slot cycle 77, one after the t
product of the three-lane canceller. The same offset gives pass cycle 216
for two lanes, and the probe sees that pulse at slot cycle 88 with entry 14
on lane 0 afterwards:

=====  ====  ====================  ==================  ==================
Lanes  Lane  t of entry 14 (slot)  Pulse (pass cycle)  Pulse (slot cycle)
=====  ====  ====================  ==================  ==================
3      2     76                    205                 77
2      0     87                    216                 88
=====  ====  ====================  ==================  ==================

Probe and make targets
----------------------

The probe takes its lane from ``ENTRY % LANES`` and prints it in every
message. It knows the lane count that each steps case was made for (steps
for three, ``steps_lanes2`` for two). At that count it checks the three
entry-14 events as before. At any other count it checks only the pulse in
channel 100's update and reports what the lane holds, so ``make
probe-chain`` still checks steps at three lanes. ``make probe-events`` now
runs ``steps_lanes2`` as well. ``make fault-probe-events`` builds
``steps_lanes2`` with its pulse one cycle late (pass cycle 217) and expects
the probe to fail, and ``make bench-steps-lanes2`` runs the new case on the
two-state bench the way ``make bench-halfscale`` runs its own.

``model/cases.txt`` lists ``steps_lanes2`` beside halfscale, the other run
outside the sign-off's twelve, and ``make_cases.py --check`` builds and
compares it with the other cases. The case runs in CI
(``make bench-steps-lanes2``) and under the probe.

Results
-------

Every run below was made on the present RTL with two lanes.

====================================================  =====================
Command                                               Result
====================================================  =====================
``python3 model/make_cases.py --check``               14 cases, up to date
``python3 model/make_cases.py --bad``                 8 passed, 0 failed
``make bench-steps-lanes2``                           BENCH PASS
steps on the same two-state bench                     BENCH PASS
``make bench-halfscale``                              BENCH PASS
``make probe-events``                                 PASS, seven runs
``make fault-probe-events``                           the probe fails
``make probe-chain``                                  chain ends at slot
                                                      191, 134 and 113
====================================================  =====================

On the locked steps run the probe now reports::

   probe: steps: rst_n pulse in channel 100's update at cycle 226040: slot cycle 77
   probe: steps: lane 0 holds entry 0 (kind 3) after the pulse, not checked with 2 lanes

On ``steps_lanes2`` it sees all three events, and with the late pulse it
fails as it must::

   probe: steps_lanes2: lane 0 holds entry 14 after the pulse at cycle 227079: kind 5, result -1094478
   probe: FAIL steps_lanes2: lane 0 holds entry 16 (kind 5) after the pulse, not entry 14

The bench passes that late case, so only the probe can tell it apart.

Mutants
-------

Both mutants were made by hand on a copy of ``rtl/`` under
``/var/cache/zapateado`` and run on the two-state bench through
``BENCH_RTL`` and ``BENCH_RUN_DIR``. The repository was not changed.

The mutant of the sign-off draws holds ``lane_entry_write[OWNER]`` at 1 in
``g_entry[14].lane_load`` (``rtl/rls_canceller.sv``, line 1471). At two
lanes it no longer needs the pulse. Lane 0 has an empty stage right after
entry 14's scaled product, so the forced enable writes entry 14 a second
time at slot cycle 120 in every update that scales it, and both runs fail
long before their pulse::

   BENCH FAIL cycle 187567 m_axis_tdata expected 0x240028c2 actual 0x240028c1 (case)

A narrower mutant forces the enable only while lane 0 holds a t product of
entry 14, which is the state that the pulse leaves behind. It shows the
reload that the case is built for. Only ``steps_lanes2`` fails, at the
cycle that ``check_steps`` predicts for a stale entry 14 (``a stale entry 14
changes 1 samples from cycle 483856``)::

   BENCH FAIL cycle 483856 m_axis_tdata expected 0x30d43cb actual 0x30d4074 (case)

==============================================  ============  ============
Mutant                                          steps         steps_lanes2
==============================================  ============  ============
none                                            pass          pass
``lane_entry_write[OWNER]`` at 1 for entry 14   fail, 187567  fail, 187567
enable forced while lane 0 holds t of entry 14  pass          fail, 483856
==============================================  ============  ============

Not checked
-----------

``steps_lanes2`` was not run on the routed netlist, and the sign-off
command was neither run nor given the new case, so its runs and its mutant
draw at two lanes are unchanged. ``make_cases.py --bad`` has no wrong input
of its own for ``steps_lanes2``, which shares ``check_steps`` and its wrong
input with steps. At one lane the probe only reports the steps run.
