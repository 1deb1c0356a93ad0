=======================================================
Run r2: routed design with synchronizer-aware stitching
=======================================================

1. Purpose
==========

The full sign-off run f1 on the database of run r1 failed one crossing item:
the first stage of the core reset synchronizer loaded a scan lockup latch,
because the stitch had ended the ungated core stretch of chain 7 on it.

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to u_core_reset.first_stage: stage 1 of 2
   (u_core_reset.first_stage) must feed one flip-flop of its own clock and
   nothing else, and feeds scan_lockup_7_4, u_core_reset.second_stage

flow/scan_stitch.tcl now places the second stage of every synchronizer
directly after its first stage, and neither may end a chain. First stages are
found by their D source and by the register names of the synchronizer
wrappers. 54 pairs are kept together. Run r2 rebuilt the design from
placement with ``make -f tools/flow.mk gds FLOW_NAME=flow NUM_CORES=6``.

2. Results
==========

The results of runs r1 and r2 are compared in the following table, from
flow/stage_timing.tcl, flow/clock_report.tcl and the router's logs.

================================  ==============  ==============
Figure                            r1              r2
================================  ==============  ==============
core_clk setup WNS, ss (ns)       +0.686          +1.299
core_clk hold WNS, ff (ns)        +0.118          +0.110
removal WNS, ff (ns)              +0.146          +0.157
core gated tree, ss (ns)          1.88 / 0.14     2.01 / 0.16
core ungated tree, ss (ns)        3.00 / 0.02     3.12 / 0.03
global route overflow             0               0
DRC violations after routing      0               0
cells, taps                       42,360, 38,092  42,342, 38,092
utilization (check script)        46.3%           46.4%
================================  ==============  ==============

Tree figures are insertion delay and skew. The ungated core branch keeps the
least margin to its 3.5 ns limit. The core is 2,686.4 um by 1,681.0 um (4.516
mm2) and the die 2,708.6 um by 1,702.7 um.

.. image:: r2_routed.png

The scan shift simulation (``make scan-check-final``) passed on the routed
netlist in both simulators, with chains of 1,044 flops (chain 7: 1,039 and
five lockup latches). The floorplan check passed on the routed DEF with
signal wiring on met1 to met4 only.

3. Not checked
==============

Metal fill is off, and the sign-off DRC did not check density. The
repository's own timing and clock reports use the platform's extraction
rules. The sign-off run on this database is recorded in f2.
