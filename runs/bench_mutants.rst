Testbench, coverage and mutants on the RTL
==========================================

The testbench ran on the three-lane RTL under the sign-off command::

   signoff run signoff/zapateado_dec.toml --only lock,design,bench --out build/signoff/bench1
   signoff run signoff/zapateado_dec.toml --only mutants,coverage --out build/signoff/mut1

Every run passed, in 22 s for the eight runs together (24 s once the pmax run was
lengthened).

==========  =======  ===============  ==============
Run         Cycles   latency_cycles   frame_cycles
==========  =======  ===============  ==============
workload    82,831   4                25,600
resets      19,649   4
stalls      9,231    4
impedance   118,131  4                25,700
midframe    214,031  4                25,600
pmax        412,431  4                25,600
errors      9,190    4
sine        406,031  4                25,600
==========  =======  ===============  ==============

The impedance run has one frame of 25,700 cycles because a vector in it is
sent 100 cycles late on purpose.

First run and fix
-----------------

The first bench runs in Verilator failed four cases (first mismatch in the
workload    run      at cycle 78,167, ``m_axis_tdata`` 0x03fffd50 expected,
0x03fffd47 seen), while the same cases passed in the four-state
simulator. Verilator starts every register at 0, so the reset
synchronizer's output never fell and registers behind a closed clock gate
never saw their reset; reg_file's EOG selections and m stayed 0 instead of
their reset values. Every clock gate now opens while its domain is in
reset. After the change all eight runs pass in both simulators.

Coverage and mutants
--------------------

The figures are those of the runs ``mut1`` and, for the mutants after the
better test below, ``mut2``.

=====================  ========  ==========
Item                   Result    Bar
=====================  ========  ==========
lines                  99.6 %    90 %
branches               98.7 %    90 %
mutants, all           27 of 30  26 of 30
mutants, control       18 of 20  14 of 20
=====================  ========  ==========

The uncovered points are the FIR output's negative saturation
(hb_fir_engine, lines 790 to 793), which no legal modulator stream reaches
in a short run, the saturation of a 16-bit counter, a default case of
reg_file, the test-mode branch of reset_sync (the bench never sets
``test_mode``), a SEL2 equal to another selection, and one idle branch of
the canceller's sequencer. Six mutants survived:

- ``armed <= 1`` after the clk-side reset of the APB bridge. The clk side
  also waits for initialization, and the pclk side withdraws its request
  within three pclk cycles of seeing the ready flag fall, so the guard
  only matters if pclk stops during an ``rst_n`` pulse and runs again
  after initialization. The bench keeps pclk running. In that case an open
  transfer would never end, which is listed as a weakness in the README.
- ``A_REN`` held at 1 in the P macros' wrapper: the canceller never uses
  read data in a cycle after a write, so the extra reads change no output.
- The FIR output's negative saturation value 0x800001 for 0x800000: not
  reached, as above.
- Three canceller control mutants: the lane term of a P entry's clock
  enable (entry 4, P between g0 and the first impedance step), a lane
  write-enable of entry 14 and the P-reset event qualified by
  ``s0_update``.

The first of these got a better test. Entry 4 only reaches the outputs
when the impedance steps twice, because the cross term built up by one
step is multiplied by a zero step regressor until the next. The pmax run
now steps the even channels' impedance a second time in frame 13 and runs
two more frames, and the mutant is caught (``signoff run ... --only
lock,design,bench,mutants --out build/signoff/mut2``: control mutants 18 of
20, all 27 of 30). The lane write-enable of entry 14 only adds loads of a
value that the lane still holds, and the P-reset event only differs for a
bypassed channel whose P is bad, which no port sequence gives; both are
still listed without a better test, as are the first three.
