Bench runs for the CIC bit banks
================================

Release 1.2 updates channel c only in the passes with f mod 8 = c mod 8,
over the modulator bits of passes f - 7 to f, which it keeps in eight
128-bit banks with a valid flag each (*zapateado_dec specification*, Block
update). The function at the ports is unchanged, so the model, the
testbench and the earlier cases are unchanged too. Two runs were added, from
``model/make_cases.py``, for what the earlier runs do not reach under that
scheme: the wrap of f at 2048 followed by an ``rst_n`` pulse while every
bank holds an old vector, and errors on the vector port in every pass
number mod 8. Both use random modulator bits and leave the canceller
disabled, so every sample is the FIR output ``d``. The sign-off allows at
most 12 bench runs, so the wrap and the reset share one run.

=========  =======  ======  ===================================================
Run        Cycles   Passes  Contents
=========  =======  ======  ===================================================
wrapreset  469,631  2,337   2,192 passes on the 200-cycle grid: pass 2040 at
                            cycle 409,035, pass 2048 (f = 0) at 410,635, pass
                            2060 at 413,035. PASS is read in passes 2046 and
                            2050. ``rst_n`` is low in pass cycles 100 to 109 of
                            pass 2191, and 145 passes (1.1 frames) follow the
                            restart.
errorphase  34,031  164     8 passes, then in passes 8 to 31 one event each, in
                            turn a beat error, an early vector and a dropped
                            vector, then 132 passes. STATUS and BEAT_ERRORS are
                            read at the end.
=========  =======  ======  ===================================================

The front end keeps sending on its grid through the pulse. The block
ignores the five vectors sent while initialization runs, and none of them
straddles its end. The beat errors of errorphase come in four forms (beat 2
after beat 0, beat 1 twice, a new beat 0 after beats 0 and 1, a lone beat
3), the early vectors arrive 1 to 190 cycles ahead, and each dropped vector
completes while an early one waits. Because 3 and 8 are coprime, the 24
event passes give every kind each value of f mod 8.

Generator checks
----------------

``model/make_cases.py`` checks each new case after the model has run. Each
check also runs the case through a core whose integrators are updated from
eight banks as described above. That core must give the case exactly, and a
faulty variant of it must change at least one sample:

==========  ====================================================  ===================================
Run         Check                                                 Faulty banks
==========  ====================================================  ===================================
wrapreset   samples of passes 2040 to 2060 at the port in their   flags cleared when f wraps to 0
            own pass, outside any ``NOCHECK`` window, all 128     (53 samples change); flags kept
            channels after the wrap, PASS reads 2046 and 2; the   across ``rst_n`` (49 samples, on
            pulse in pass cycles 50 to 150 after at least eight   every class c mod 8 from 0 to 6)
            passes, at least 128 passes and all 128 channels at
            the port after the restart
errorphase  each kind of event at every f mod 8 once every bank   a bank pointer that also counts
            holds a vector, at least 128 passes after the last    dropped vectors (90 samples)
            event, a sample out of every pass
==========  ====================================================  ===================================

Class 7 takes no old bank after the reset: channel 7's first update is in
pass 7 and uses only the banks of passes 0 to 7. ``python3
model/make_cases.py --check`` regenerates all 12 cases (about 100 s) and
finds them up to date, and ``--bad`` shows every check failing on a wrong
case (7 passed, 0 failed)::

   bad input wrapreset: ... only 5 passes before the pulse, so not every bank holds a vector
   bad input wrapreset: ... banks kept across rst_n change samples only on channels mod 8 in [0, 2, 4, 6]
   bad input wrapreset: ... the samples of passes 2051 to 2060 do not reach the port
   bad input errorphase: ... no event at f mod 8 of {'beat error': [2, 4, 5, 7], 'early vector': [6], 'dropped vector': [1, 4, 6, 7]}

The second wrong input sends silent channels before the pulse. Their
integrators start from the same state before and after the pulse, so the
kept flags change nothing on some classes. The wrapreset check for the
wrap is reached only by the third wrong input, and the errorphase check of
the faulty pointer by none, because their wrong inputs fail on coverage
first.

Bench
-----

The sign-off's bench group (``signoff run signoff/zapateado_dec.toml
--only design,bench --out build/signoff/bench_l4``) ran all 12 runs on
the RTL of release 1.2 (commit 52f9b9e with these cases) and every run
ended with ``BENCH PASS``. The runs took 31.6 s of simulation together,
under the bar of 40 s, of which wrapreset 6.2 s and errorphase 0.5 s. The
testbench counted 8 beat errors, 16 early vectors and 8 dropped vectors in
errorphase, as the model did.

The fault ``tests/faults/cic_bank_flags_ignored.patch`` lets every bank
bit count as a step whatever its flag. It makes every run but errors and
stalls fail in the sign-off's first run of the block update, because the
banks start at zero in the simulator and the first update of most
channels then takes steps of -1 for the passes before pass 0.

What was not checked
--------------------

- The testbench's own run table (``tb/README.rst``) does not list the new
  runs, because the testbench folder is locked. They are listed in
  ``model/cases.txt`` and here.
- No run writes an early vector into its bank as soon as it completes
  instead of when its pass starts, because the model does all of a pass's
  work at its start and cannot express that fault.
- After the reset, the kept-flags fault changes 49 of the 112 channels that
  read an old bank within 1.1 frames. Small differences round away in the
  first filter outputs.
