=================================
Run s1: first synthesis, LANES
=================================

1. Purpose
==========

The first synthesis of the whole design counts the cells at both legal values
of LANES, so that LANES can be set to the value whose count is nearest the
planned 36,000. Both netlists were made by ``make synth`` with the committed
synthesis script, the func constraints and the ss_100C_1v60 library, with
registers kept as written.

2. Result
=========

The counts are given in the following table, from the synthesis reports.

=======  ======  =========  ================  ====================  ==================
LANES    Cells   Registers  Area (um2, with   Distance from 36,000  Worst slack before
                            six SRAMs)                              repair (ns)
=======  ======  =========  ================  ====================  ==================
4        29,298  8,347      1,900,166         6,702                 -5.417
8        42,819  8,975      1,999,548         6,819                 -2.257
=======  ======  =========  ================  ====================  ==================

LANES 4 is nearer by 117 cells, under 0.3% of the count, so LANES is set to 4
by the rule. The two values are close enough that another synthesis setting
could swap them. The choice is recorded here and in the Struvite-DEMOD
Specification, section 5.5.2.

The branch-metric unit takes most of the difference. At LANES 8 it forms 32
error, scaling and squaring paths a cycle, against 16 at LANES 4.

3. Slack before repair
======================

The synthesis slack uses ideal clocks and wire loads by fan-out, before any
buffering. At LANES 4 the worst path runs from the modulation bit of the
burst configuration through the table-index multiplexers into the ISI bank,
with a fan-out of 36 on one unbuffered net (5.5 ns slew). It is a buffering
problem that placement repair removes (run p2), not a logic-depth problem.

4. Not checked
==============

Neither netlist was simulated at gate level in this run.
