=========================================
Run r1: clock trees, routing and GDS
=========================================

1. Purpose
==========

Run r1 takes the placed design of run p2 (LANES 4) through the clock trees,
global and detailed routing, antenna repair, filler cells and the GDS, with
``make -f tools/flow.mk place cts grt route finish gds FLOW_NAME=flow
NUM_CORES=8``. The stages after placement took about 4.5 minutes.

2. First attempt and fixes
==========================

The first routed database failed the sign-off slack check in shift mode. In
shift mode one test clock drives all four trees, while the func constraints
set the crossings between domains false for hold, so repair had never seen
them. 29 crossing endpoints missed hold by up to 1.59 ns. From the clock tree
on, repair now loads the shift constraints as a second mode at both corners
(flow/timing_modes.tcl). test_mode is held by case analysis, so repair never
buffered it, and its slew reached 1.02 ns against the 0.5 ns limit. The tree
step now repairs that net once with the case analysis lifted.

3. Timing
=========

The worst slack per group and scene on the final database, with extracted
parasitics (flow/stage_timing.tcl), is given below.

.. code-block:: text

   group         scene       setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk      slow            0.686      0.000        0      0.400      0.000        0
   core_clk      fast            4.370      0.000        0      0.118      0.000        0
   core_clk      shift_slow     20.125      0.000        0      0.400      0.000        0
   dsp_clk       slow            4.909      0.000        0      0.749      0.000        0
   ring_clk      slow            9.556      0.000        0      0.791      0.000        0
   rx_clk        slow           11.261      0.000        0      0.628      0.000        0
   asynchronous  slow            4.257      0.000        0      0.218      0.000        0
   asynchronous  fast            5.048      0.000        0      0.146      0.000        0
   limit_misses  slow       0
   limit_misses  fast       0

The asynchronous group holds recovery and removal of the reset pins. No reset
path is set false.

4. Clock trees
==============

The clock report (flow/clock_report.tcl) measures each tree from its root,
the core from the output of its root gate.

.. code-block:: text

   domain        corner  sinks  buffers    root_ns  insert_ns   first_ns  skew_ns  status
   core_gated    slow     8015      532      1.170      1.880      1.740    0.140  pass
   core_ungated  slow       10       12      0.000      3.000      2.980    0.020  pass
   rx            slow      138       44      0.000      1.710      1.500    0.210  pass
   dsp           slow       68       12      0.000      0.760      0.720    0.040  pass
   ring          slow      133       21      0.000      1.430      1.380    0.050  pass
   PASS: every tree within its limits at both corners

The ungated core branch has the least margin, 3.0 ns of insertion delay
against 3.5 ns, because its tree is balanced with the root of the gated one.

5. Routing
==========

Global routing ended with no overflow, with met1 to met4 used 12.8%, 22.2%,
16.7% and 7.6%. Detailed routing went from 677 violations to 0 in four
iterations. Antenna repair left 0 violations. The database holds 42,360
cells, 38,092 taps, the six SRAMs and filler cells, at 46% utilization of a
2,686.4 um by 1,681.0 um core (die 2,708.6 um by 1,702.7 um).

.. image:: r1_routed.png

6. Not checked here
===================

Metal fill is off, because the stock fill step writes to other GDS layers
than the kit's. The timing and clock reports use the platform's extraction
rules, not the kit's. The equivalence check has not been run on the routed
netlist. The full sign-off run on this database is recorded in f1.
