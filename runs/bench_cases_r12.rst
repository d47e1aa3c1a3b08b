Bench runs for a CIC with vector banks
======================================

The CIC is to be rebuilt so that channel c is updated only in the passes
with f mod 8 = c mod 8, over the modulator bits of passes f - 7 to f. Those
bits are held in eight 128-bit banks, bank f mod 8 written at the start of
pass f, each with a valid flag that ``rst_n`` clears. The function at the
ports stays as the *zapateado_dec specification* gives it (sections Frame
passes and CIC decimator), so the model and the testbench are unchanged.
Three runs were added for what the present runs do not reach under that
scheme: an ``rst_n`` pulse while every bank holds an old vector, the wrap of
f at 2048, and errors on the vector port in every pass number mod 8. All
three use random modulator bits and leave the canceller disabled, so every
sample is the FIR output ``d``.

New runs
--------

==========  =======  ======  ==================================================
Run         Cycles   Passes  Contents
==========  =======  ======  ==================================================
midreset    35,231   165     20 passes, ``rst_n`` low in pass cycles 100 to 109
                             of pass 19 (cycles 4,935 to 4,944), then 145 passes
                             from cycle 6,035 to the end, 1.1 frames
passwrap    439,631  2,192   passes on the 200-cycle grid, pass 2040 at cycle
                             409,035, pass 2048 (f = 0) at 410,635, pass 2060
                             at 413,035, and 1.1 frames after the wrap. PASS is
                             read in passes 2046 and 2050.
errorphase  34,031   164     8 passes, then in passes 8 to 31 (cycles 2,635 to
                             7,434) one event each, in turn a beat error, an
                             early vector and a dropped vector, then 132 passes.
                             STATUS and BEAT_ERRORS are read at the end.
==========  =======  ======  ==================================================

In midreset the front end keeps sending on its grid through the pulse. The
block ignores the five vectors sent while initialization runs, and none of
them straddles its end. The beat errors of
errorphase come in four forms (beat 2 after beat 0, beat 1 twice, a new
beat 0 after beats 0 and 1, a lone beat 3), the early vectors arrive 1 to
190 cycles ahead, and each dropped vector completes while an early one
waits. Because 3 and 8 are coprime, the 24 event passes give every kind
each value of f mod 8.

Generator checks
----------------

``model/make_cases.py`` checks each new case after the model has run. Each
check also runs the case through a core whose integrators are updated from
eight banks as described above. That core must give the case exactly, and a
faulty variant of it must change at least one sample:

==========  ====================================================  ===================================
Run         Check                                                 Faulty banks
==========  ====================================================  ===================================
midreset    pulse in pass cycles 50 to 150 after at least eight   flags kept across ``rst_n``: every
            passes, at least 128 passes and all 128 channels at   class c mod 8 from 0 to 6 changes
            the port after the restart
passwrap    samples of passes 2040 to 2060 at the port in their   flags cleared when f wraps to 0
            own pass, no ``NOCHECK`` window, all 128 channels
            after the wrap, PASS reads 2046 and 2
errorphase  each kind of event in every f mod 8 once every bank   a bank pointer that also counts
            holds a vector, at least 128 passes after the last    dropped vectors
            event, one sample for every pass
==========  ====================================================  ===================================

The generator printed::

   case midreset: 35231 cycles, 165 passes, 164 samples out, ...; pulse in pass cycle 100 after 20 passes,
     145 passes and all 128 channels after the restart; banked integrators match the model,
     banks kept across rst_n change 52 samples on 52 channels from cycle 14967
   case passwrap: 439631 cycles, 2192 passes, 2192 samples out, ...; samples of passes 2040 to 2060 and
     all 128 channels after the wrap at the port, PASS reads 2046 and 2; banked integrators match the
     model, banks cleared at the wrap change 53 samples on 53 channels from cycle 418767
   case errorphase: 34031 cycles, 164 passes, 164 samples out, ...; 8 beat errors, 16 early vectors,
     8 dropped vectors, each kind at every f mod 8 from pass 8 on, 132 passes after the last event;
     banked integrators match the model, a bank pointer that counts dropped vectors changes 90 samples
     from cycle 11967
   13 cases, 2229768 cycles in total
   committed cases are up to date

``--check`` regenerated all 13 cases byte for byte, and ``git diff`` shows
no change to the ten earlier cases. ``--bad`` ends with ``7 passed, 0
failed``. The new wrong cases fail as follows::

   bad input midreset: ... only 5 passes before the pulse, so not every bank holds a vector
   bad input midreset: ... banks kept across rst_n change samples only on channels mod 8 in [0, 1, 2, 3, 4, 6]
   bad input passwrap: ... the samples of passes 2052 to 2060 do not reach the port
   bad input errorphase: ... no event at f mod 8 of {'beat error': [2, 4, 5, 7], 'early vector': [6],
     'dropped vector': [1, 4, 6, 7]}

The second midreset input sends silent channels before the pulse. Their
alternating bits leave errors that round away in the first filter outputs,
which shows why the runs use random bits.

Bench on release 1.1
--------------------

The bench group of the sign-off command ran on the present RTL, whose
function is the same::

   signoff run signoff/zapateado_dec.toml --only bench -j 4 --out build/signoff/bench_cases

::

   PASS  bench        17 of 17 items passed, 38 s
   figures: bench_latency_cycles=4 bench_frame_cycles=25600

All 13 runs end with ``BENCH PASS``, and ``scripts/check_latency.py`` passes
on the logs. The bench derived 16 early vectors, 8 dropped vectors and 8
beat errors in errorphase, and read STATUS 0x7 and BEAT_ERRORS 8. In
passwrap it read PASS 0x7fe and 0x002.

==========  ========  ========
Run         CPU       Wall
==========  ========  ========
midreset    0.49 s    0.68 s
passwrap    5.86 s    6.68 s
errorphase  0.54 s    0.56 s
==========  ========  ========

``rtl_simulation_s`` is the CPU time summed over the runs:

===========================  =============  ==========
Bench                        Runs           Simulation
===========================  =============  ==========
Before (same commit)         10             21.4 s
With the new runs            13             29.0 s
===========================  =============  ==========

Limits and what was not checked
-------------------------------

The runs were checked only against the present RTL and against the banked
model in the generator. The new CIC does not exist yet.

A fault can be shown to the runs only where the model can express it. The
model does a pass's work at its start edge, so a CIC that writes an early
vector into its bank when the vector completes cannot be modelled, and the
runs are not shown to catch it.

Within 1.1 frames, banks kept across ``rst_n`` change the samples of 52 of
the 112 channels that take an old bank. In the first frame after a restart a
channel's first CIC outputs meet only the small end taps of the half-band
filters and the FIR, so a small error rounds away. When the model was run
with 2.1 frames after the restart, 98 channels changed.

The checks of the faulty banks in passwrap and errorphase were not seen to
fail through ``--bad``, because the wrong inputs fail on coverage first.
While the wrap run still ended at pass 2061, the check of the cleared flags
failed (``banks cleared at the wrap change no sample up to pass 2060``), so
the run was extended to 1.1 frames after the wrap.

The run table of *zapateado_dec testbench* (section Runs) does not list the
new runs yet. Probe,
coverage and mutant runs, and the four-state simulator, were not run on the
new cases. The coverage and mutant groups also run the bench, so they will
take longer.
