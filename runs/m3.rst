==============================================
Runs m1 to m3: bench on the RTL and mutants
==============================================

1. Purpose
==========

Once the twelve bench runs passed on the whole RTL, the sign-off mutant check
was run with ``signoff run signoff/struvite_demod.toml --only
lock,design,bench,mutants``. Its bars are 26 of 30 mutants caught over all
modules and 14 of 20 in control logic.

2. Run m1, and the front-end difference
=======================================

The first run stopped before any mutant: with no mutant on, the workload run
failed on the RTL as the mutation step reads it.

.. code-block:: text

   error run: with no mutant on, run test=workload of struvite_demod_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL workload: 12 errors, first:
   entry 0 word 0: got 1 0 2f0f0000, expected 1 0 2f1f2f0f

Each unit was then read through that front end alone and simulated in the
bench with the rest as written. Only acs_array failed, and its unit bench
showed decision words with nibble 0 alone written. The decision word was
assigned with a part-select whose base is a variable
(``decision_word[4 * select_state[u] +: 4]``), which that front end took as a
write to nibble 0. Each nibble now has its own enable and a constant select.
The bench and the unit bench pass on both readings since then.

3. Runs m2 and m3
=================

The results are given in the following table. Run m2 had LANES 4 and the
bench of that time, run m3 the two better tests described below.

=====  ==============  ====================  ================
Run    All modules     Control logic         Verdict
=====  ==============  ====================  ================
m2     24 of 30        passes (2 survivors)  FAIL
m3     26 of 30        passes (2 survivors)  PASS
=====  ==============  ====================  ================

Two survivors of m2 got a better test:

* A reset synchronizer's bypass input stuck at 0 in test mode. No run had
  test_mode high. The busy_core run now keeps test_mode high with scan_en low,
  so the reset pins act directly and the root gate stays open, and every word
  must still be exact.
* Bit 13 of the negated vectoring input of the CORDIC stuck at 0. No case
  turned the frequency correlation past -90 degrees, where the vectoring
  starts with a half-turn. The apsk case gained a 100-symbol burst at -0.07 rad
  per symbol.

4. Survivors of m3
==================

The six survivors are listed in the following table. None has a better test
yet, and all are open weaknesses of the bench.

====  ==========================  ===================================================================
No.   Place                       Why no run catches it
====  ==========================  ===================================================================
3     burst_control.sv, busy      The gate stays open for longer. Only power and the gated clock
                                  differ, and the bench sees neither at the ports. The clock-stop
                                  simulation, which counts gated edges, is the test for it.
19    clock_gate.sv, enable       The root gate never closes. Same as 3.
24    pilot_estimator.sv, start   An extra vectoring start when no frequency pair exists. The
                                  CORDIC result is then unused, so no output differs in the cases.
25    pilot_estimator.sv, idle    The frequency drain could end one product early. The pacing of
                                  the cases never leaves a product in flight at that moment.
103   reg_ring.sv, drop_ack       The drop acknowledge could rise again before the request falls.
                                  The bench never sends two drops close enough together.
111   derotator.sv, reset         A read counter loses its reset, but it is always loaded before use.
====  ==========================  ===================================================================
