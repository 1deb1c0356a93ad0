==============================================
Run eq1: sign-off RTL check of the products
==============================================

1. Result
=========

The sign-off rtl check of run f3 passed with a note that 54 of its 25,494
compare points rested on 20,000 random cycles instead of a proof. Every one of
them is a register loaded by a product: the branch metrics and best points of
branch_metric, and the multiplier output of pilot_estimator. No synthesis
setting, hint or kept hierarchy was found that lets the check prove them, so
the synthesis settings are left as they were. A table of squares in
branch_metric, tried on a scratch copy of the RTL, gives a full proof of that
module. The project's own equivalence step (``make equivalence``) proves the
final netlist equal to the RTL at every output and macro pin.

2. Cause
========

The rtl check reads the final netlist from files.def, not the netlist of
files.synth. It reads the RTL through Yosys, pairs the registers by name and
proves each next-state function with ABC, at 3,000 conflicts a node and two
minutes an attempt:

.. code-block:: text

   yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000;
                    &w abc.rest.aig; &put; write_cex abc.cases'

Yosys builds a product as rows of AND gates in a carry-save tree, and joins
``v_i * v_i + v_q * v_q`` of point_metric into one multiply-accumulate.
Synthesis builds the same sum as one tree on radix-4 (Booth) digits, and the
14 by 12 product of pilot_estimator the same way. The two designs then share
no inner node that the sweep could merge, and each output is left to a single
SAT call on a multiplier miter, which is a known hard case. The 54 outputs
left in abc.rest.aig of run f3 were still open after 15 minutes at 30,000 and
100,000 conflicts.

The check accepts no hint of its own. It pairs registers by name, and
[[retimed]] only excuses what stays open. It also flattens both designs before
the comparison, so a kept module changes nothing there.

3. Small cases
==============

Each case below is a small module run through the same check (``signoff run
CASE.toml --only rtl``), with a DEF written from the synthesized netlist. The
sum of squares is that of point_metric, clipped to 8 bits, between two
registers. The cases and results are given in the following table.

==============================================  ================  ===========
Case                                            Product form      Open points
==============================================  ================  ===========
sum of squares, 12 ns                           radix 4           4 of 74
sum of squares, 50 ns                           radix 4, small    4 of 74
sum of squares, other efforts, goals, options   radix 4           4 of 74
sum of squares, AND-OR cells barred, 4 ns       AND rows          3 of 74
sum of squares, squarers in a kept module       radix 4           4 of 74
sum of squares, netlist from Yosys              Yosys array       0 of 74
sum of squares, squares from a 128-entry table  table and adder   0 of 74
one 7-bit square, registered                    radix 4           0 of 77
14 by 12 signed product, 12 ns and 50 ns        radix 4           20 of 182
==============================================  ================  ===========

The ABC residue of the 12 ns sum of squares was proved in 10 s at 10,000
conflicts, so the fixed limit of 3,000 is what stops the check. Barring cells
changed the form but not the verdict, because the adder trees still differ
from Yosys's.

4. Before and after
===================

The whole design was synthesized in build/eqp with the settings unchanged
and with the synthesis option that leaves out rewrites that are hard to
prove. Each netlist was written to an unplaced DEF and checked with a copy of
the sign-off configuration whose files.def and files.synth point to it. The
figures are given in the following table, where slack is the synthesis
estimate for core_clk after layout and WNS is the worst slack with ideal
clocks before repair.

=====================================  ======  ======  =======  ======  ======  ======
Netlist                                Proved  Random  Time     Slack   WNS     Cells
=====================================  ======  ======  =======  ======  ======  ======
f3, final netlist                      25,440  54      1,255 s  +0.08   -5.417  29,298
synthesized, settings unchanged        25,443  51      388 s    +0.08   -5.417  29,298
synthesized, proof option              25,444  50      392 s    +0.01   -6.910  29,521
branch_metric alone, LANES 8           8,991   80      264 s    +0.05           21,651
same, table of squares (scratch RTL)   9,071   0       44 s     +0.04           25,032
=====================================  ======  ======  =======  ======  ======  ======

Slack and WNS are in ns. The proof option cost 223 cells and 0.07 ns of
estimated slack for one more proved bit, so it was not kept. Which bits of
bm_metric stay open changes from netlist to netlist by chance of the SAT
search. Run f3 took longer because the other checks ran beside it.

5. Points left to the random cycles
===================================

The points that run f3 left open are listed in the following table. All 64
random runs of 20,000 cycles found no difference in them.

==============================================  =====================================
Registers                                       Cause
==============================================  =====================================
u_branch_metric.bm_metric[0] to [5], [8] to     sum of two radix-4 squares, clipped,
[13], [16] to [22], [24] to [30] (26 bits)      against Yosys's multiply-accumulate
u_branch_metric.bm_point[0] to [7]              compare of two such sums
u_pilot_estimator.multiply_out[6] to [25]       14 by 12 signed radix-4 product
==============================================  =====================================

The top bits of each metric and the six low bits of the product are proved.

6. What would close it
======================

For branch_metric, a 128-entry table of squares in point_metric in place of
``v_i * v_i`` and ``v_q * v_q`` gives a full proof. For the module alone at LANES 8
it costs 3,381 cells and 5% of the module's area, and keeps the estimated
slack at +0.04 ns. For the product of pilot_estimator no form was found,
and a table is out of reach at 26 input bits. Splitting the product into
smaller ones registered apart would add a stage to the estimator's multiply
pipeline, whose timing the drain and the channel fit depend on, so it was not
tried.

The table of squares was then taken into rtl/branch_metric.sv (commit
1ff96d6), since the closure of the design asks for a proof at every compare
point. The whole design was synthesized again, written to an unplaced DEF and
checked in the same way (run eq2). The unit benches of the symbol loop passed
at LANES 4 and 8 before the check. The figures are given in the following
table.

=====================================  ======  ======  =======  ======  ======
Netlist                                Proved  Random  Time     Slack   Cells
=====================================  ======  ======  =======  ======  ======
synthesized, settings unchanged (eq1)  25,443  51      388 s    +0.08   29,298
table of squares (eq2)                 25,474  20      283 s    +0.02   31,396
=====================================  ======  ======  =======  ======  ======

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 283 s
           note: not a full proof: 20 of 25494 compare points rest on 20000
           random cycles (u_pilot_estimator.multiply_out[10],
           u_pilot_estimator.multiply_out[11], u_pilot_estimator.multiply_out[12]
           and 17 more)

Every branch-metric point is now proved. The 20 bits of the pilot
estimator's product stay on the random cycles, for the cause given in
section 5, and are listed as a weakness of the design.

The project's own equivalence step was run on the current final database
with ``make equivalence EQ_WORK=build/eqp/eq EQ_DB=build/flow/results/sky130hd/struvite_demod/base/6_final.odb``.
It proved all 36 outputs and 350 macro pins equal to the RTL in 16 s, with the
synthesis stages as hints. That covers these registers as far as the ports
and the SRAMs see them, but it is no register-by-register proof, because the
registers are left free there.
