===============================================================
Run m12: the bench to be locked moved to tb/next, lock restored
===============================================================

1. Purpose
==========

Record bs1 changed tb/clock_stop_tb.sv and tb/struvite_demod_tb.sv in place.
Both files are locked, so sign-off's lock check failed on them wherever the
lock was present. Sign-off refuses a pending row for its lock ("the lock
can't be left open"), and its early run on the placed DEF always includes the
lock and takes no ``--only``. The test command therefore failed at the lock in
``make bench`` and again in ``make early-check``, and no change to the test
command could pass without dropping the early run's constraint checks.

Run m12 is the test command on a clean clone after the changed bench files
moved to tb/next and tb/ took back the locked copies of release 1.1.

2. Change
=========

The files of tb/ and tb/next are used as listed in the following table. The
contents of tb/next/clock_stop_tb.sv, tb/next/struvite_demod_tb.sv and
tb/bound_checks.sv equal those of commit ca15dc8 byte for byte.

==============================  ====================================  ==================================
File                            Content                               Run by
==============================  ====================================  ==================================
tb/struvite_demod_tb.sv         locked copy, release 1.1              sign-off's own bench (design.json)
tb/clock_stop_tb.sv             locked copy, release 1.1, core fixed  ``make clock-stop``,
                                at 12.0 ns                            ``make signoff``
tb/next/struvite_demod_tb.sv    bench of record bs1                   both extra benches of sign-off,
                                                                      ``make gate-check``,
                                                                      ``make latency``, power targets
tb/next/clock_stop_tb.sv        bench of record bs1, +period_ns       ``make clock-stop-next``
                                                                      (NEXT_PERIOD, 10.0 ns)
==============================  ====================================  ==================================

``make clock-stop`` passes +period_ns and checks the stated period only when
CLOCK_STOP_PERIOD is given, because the locked bench states none. Its
selftest now also runs the locked bench with 10.0 ns asked for, which must
fail. In the first version of that change make's ``$(if)`` cut the awk
program of the period check at its first comma, and the selftest failed
with a shell syntax error. The check is now a shell test and all four bad
inputs of the selftest fail as they should.

3. Results
==========

The run was ``.ci/run`` on a clean clone of commit 56ed4fc with an empty
HOME. The sign-off part printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        18 of 18 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 152 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 388 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The mutant figures by bench are given in the following table.

==========================  ==========  ============  ===============================================
Bench                       All draw    Control draw  Survivors
==========================  ==========  ============  ===============================================
sign-off's own (locked)     28 of 30    17 of 20      15 and 28 (all), 93, 96 and 102 (control)
with the extra benches      29 of 30    19 of 20      28 (all) and 93 (control), 109 proved equivalent
==========================  ==========  ============  ===============================================

Mutant 102 is caught by the dsp_stall run of tb/next, and 15 and 96 by the
bound checks, all three in the gate-enable extra bench. With the locked
bench as sign-off's own, 102 survives it again, as in release 1.1 (record
f16). Run m11 of record bs1 had the bench of tb/next as sign-off's own bench
and caught 102 with it (28 of 30 and 18 of 20).

The rest of the test command passed, in 17 min 43 s for the whole run with
the machine otherwise idle. The locked clock-stop simulation counted 45,867
and 45,875 core cycles in the two simulators at 12.0 ns, as in run f16, and
that of tb/next counted 47,517 and 47,516 at 10.0 ns, as in record bs1. The
gate-enable checks passed all twelve runs of tb/next, the placed netlist was
proved equivalent to the RTL, and the early run on the placed DEF printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 79 s
   PASS  constrained  19 of 19 items passed, 80 s
   PASS  sdc          25 of 25 items passed, 80 s
   PASS  placement    2 of 2 items passed, 183 s

4. Not run
==========

The layout, the whole sign-off and the gate-level runs were not run, since
neither the RTL nor the constraints changed. The twelve runs of tb/next at
10.0 ns are not in the test command; record bs1 gives them.
