=======================================================
Runs rec5 to f19: sign-off and release of release 2.1
=======================================================

1. Purpose
==========

Release 2.1 adds the core reset tree and the spare cells of record rt1 to
release 2.0, as a drop-in replacement (Struvite-DEMOD Specification,
sections 4.3.1 and 8.1). These runs renew the sign-off record, release the
block and give the figures that release 2.0 left unmeasured.

* rec5 is ``signoff run ... --record`` on the working build, whose DEF equals
  that of runs rt4, s2 and t8, which renewed runs/signoff.csv (commit
  563ac20).
* f19 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
  563ac20, release 2.1, followed by ``make handoff`` and ``make
  liberty-check``. Its DEF equals rt4's byte for byte but the header.
* pt4 is ``make period-timing`` on sign-off's database of s2.
* pw3 and pw4 are ``make power-report`` and ``make power-windows`` on the
  database and parasitics of s2, the first on release 2.0 or 2.1.
* mh1 applies mutants 15 and 96 by hand to scratch copies of the RTL and
  runs the idle-check extra bench at 10.0 and 12.0 ns.
* m14 is ``.ci/run`` on a clean clone of commit 563ac20.

2. Results of f19
=================

f19 rebuilt the layout from a clean clone of commit 563ac20, with the
release bars applied, and printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  bench        18 of 18 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  crossings    14 of 14 items passed, 183 s
   PASS  electrical   19 of 19 items passed, 423 s
   PASS  slack        42 of 42 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 537 s
         note: survivor 15 (all): rtl/clock_gate.sv:13: u_stream_out.u_fifo.gen_rd_gray_sync[0].u_sync.clk
               inverted at pin CLK of u_stream_out.u_fifo.gen_word[0].u_word_gate.u_cell
         note: survivor 93 (control): rtl/sync_bit.sv:17: u_burst_control.u_snap_ack_sync.q is never reset
         note: survivor 96 (control): rtl/traceback.sv:494: u_traceback.above_block stuck at 1
   PASS  clocks       28 of 28 items passed, 562 s
   PASS  rtl          7 of 7 items passed, 931 s
   PASS  lvs          11 of 11 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 2478 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: every step passed

Its DEF equals that of rt4, t8 and the working build of s2 and rec5, and
every figure of its report.json equals rec5's but the mutant figures, which
at a release count the locked bench alone (29 of 30 and 18 of 20), and the
simulator's run time. Nothing failed on the routed database, so no ECO stage
was needed. Every project script of ``make signoff`` passed, the new
``make reset-tree-check`` among them:

.. code-block:: text

   pass core reset delay 2.598 ns, limit max 3.5 ns
   pass core reset recovery 6.192 ns, limit min 4.0 ns
   pass core reset removal 0.372 ns, limit min 0.0 ns
   pass rx reset removal 0.165 ns, limit min 0.0 ns
   pass dsp reset removal 0.168 ns, limit min 0.0 ns
   pass ring reset removal 0.182 ns, limit min 0.0 ns
   PASS: 8357 scan flops in 8 chains, 23 clock gates open in the shift mode, 885 links between
         gates of one domain, 8362 probes written, 34 spare flops off the chains
   PASS scan_shift_tb: 8 chains shift with their expected length and order

The figures of f19 are compared with those of release 2.0 (f18) in the
following table. Figures that rest on the SRAMs' typical-only views or
assumed power are estimates.

====================================  ==================  ==================
Figure                                f18 (release 2.0)   f19 (release 2.1)
====================================  ==================  ==================
cells after synthesis, flops          34,231, 8,357       34,231, 8,357
spare cells, reset tree buffers       0, 81 (chain)       408, 58
timed endpoints, exceptions           48,826, 21          48,826, 21
setup WNS, func, ss (ns)              +0.2665             +0.1117
hold WNS, ff (ns)                     +0.14343            +0.1367
recovery at ss, removal at ff (ns)    +0.638, +0.143      +3.146, +0.153
core reset tree, ss (ns)              7.625, +0.638       2.598, +6.192
sign-off port skew, core_clk, ss      not kept            0.277
power on the workload (mW)            45.23               45.73
clock, sequential (mW)                5.59, 11.62         6.01, 11.70
combinational, SRAM (mW)              10.34, 17.68        10.34, 17.68
IR drop VDD, VSS (%)                  0.1617, 0.1597      0.1641, 0.1617
wire length (m)                       2.135               2.153
cell area (um2), sign-off             546,747             551,302
routed area, floorplan check (um2)    2,113,987, 46.8%    2,118,542, 46.9%
DRC violations, LVS                   0, clean            0, clean
mutants all, control (locked bench)   29 of 30, 18 of 20  29 of 30, 18 of 20
coverage lines, branches              99.5%, 99.0%        99.5%, 99.0%
burst latency (core cycles)           9,232               9,232
====================================  ==================  ==================

The worst recovery is now that of the core synchronizer's own reset pins
from the core_rst_n port (+3.146 ns, +3.04 ns in release 2.0), since the
tree lifted its own pins from +0.638 ns to +6.192 ns. Hold at ff is set by
a scan path into a survivor write register, and removal by the dsp reset
synchronizer as before.

``make handoff RUN_NAME=f19`` built every view from the clean clone and
checked them, and ``make liberty-check`` read both models back:

.. code-block:: text

   PASS: 34 spare clusters, 408 cells, 2765.15 um2, listed in .../handoff/doc/struvite_demod_spares.csv
   PASS check_abstract: .../struvite_demod.lef matches .../struvite_demod.gds and doc/pin_order.rst
   PASS abstract_compare: .../struvite_demod.lef has the outline, pins and straps of
        flow/abstract_release_1.0.1.txt
   PASS .../func_flat_ss_100C_1v60.slacks.tsv: 90 port slacks equal those of
        .../func_ss_100C_1v60.slacks.tsv within 0.001 ns
   PASS: every strap of VDD and VSS joins the chip grid at both block edges
   PASS liberty-check: 88 timed ports have arcs and meet their budgets through
        .../struvite_demod_ss_100C_1v60.lib
   PASS liberty-check: 88 timed ports have arcs and meet their budgets through
        .../struvite_demod_ff_n40C_1v95.lib

The manifest names commit 563ac20, run f19 and release 2.1. The spare list
of the hand-off is committed as doc/spare_cells.csv, written by
flow/spare_list.py from the routed DEF of f19. Through the slow model the
core inputs keep +1.35 ns and the scan outputs +1.45 ns of their 5.0 ns
budgets (release 2.0: +1.85 and +1.58 ns).

3. Path classes at 10.0 ns (pt4)
================================

The path classes of record pt1 stand as follows on sign-off's database and
parasitics at ss (flow/period_classes.py, ns), against release 2.0 (run
pt3).

====================================  =================  =================
Class                                 pt3 (release 2.0)  pt4 (release 2.1)
====================================  =================  =================
crossing bounds (max delay)           +0.267             +0.112
ACS loop                              +0.484             +0.192
branch metric and ISI cancellation    +0.622             +0.301
CORDIC and NCO                        +0.687             +0.285
pilot estimator                       +0.789             +0.294
other                                 +0.737             +0.785
recovery                              +0.638             +3.146
====================================  =================  =================

Every class still meets 10.0 ns, with less margin than in release 2.0. The
netlist is the same, and the difference comes from the repairs after the
tree, which took another course with the spare cells and the tree in place
(record rt1, section 4). At 12.0 ns the ACS loop keeps +2.192 ns.

4. Power by unit and window (pw3, pw4)
======================================

pw3 closes to sign-off's 45.726 mW within 0.19 uW in every class (clock
6.006, sequential 11.702, combinational 10.338 and SRAM 17.679 mW). The
largest parts are listed in the following table (mW).

============================  ========  ================================
Part                          pw3       Note
============================  ========  ================================
u_branch_metric               13.101    28.7% of the total
u_acs_array                   4.428
each 512x32 SRAM              3.31      Liberty and assumed, estimate
core gated clock tree         3.022
each 256x32 SRAM              2.215     Liberty and assumed, estimate
u_traceback                   2.030
clock gates of branch metric  1.628
============================  ========  ================================

The 34 spare flops and the 58 buffers of the reset tree sit in the top
level, which draws 0.272 mW in all. The spare flops are clocked, so they add
clock pin power, and the tree switches only when the core reset does.

pw4 runs the workload on the routed netlist in the simulator and splits it
into a window with the core clock running (the second burst, 92.33 us) and
one with it stopped (the first gap, 109.67 us). The windows are given in the
following table (mW), with release 1.1's (record pw2).

==========================  =================  =================
Window                      pw2 (release 1.1)  pw4 (release 2.1)
==========================  =================  =================
core clock running          50.55              59.55
core clock stopped          14.05              14.13
running share of the run    not kept           66.63%
weighted sum, sign-off      42.98              45.73, 45.726
==========================  =================  =================

The weighted sum of the windows lies within 0.01% of sign-off's whole run.
The running window draws 18% more than release 1.1's, because the same
burst runs on a core clock 20% faster.

5. Mutants 15 and 96 at 10.0 ns (mh1)
=====================================

Sign-off's mutant check stops at the first run that catches a mutant, and
in f19 that was a 12.0 ns run of the idle-check bench for 15 and 96. Applied
by hand to scratch copies of the RTL, with the bench built as the sign-off
configuration gives it, they fare as follows.

=======================================  ============  =========  ============  =========
Mutant                                   workload 10   qpsk 10    workload 12   qpsk 12
=======================================  ============  =========  ============  =========
15, FIFO word gate 0 on the inverted     caught        caught     caught        caught
clock
96, above_block stuck at 1, the RTL's    caught        not        caught        not
assertions off as in sign-off's netlist  (78.38%)      caught     (78.34%)      caught
=======================================  ============  =========  ============  =========

15 fails the gate-edge check (``GCLK rose at 140751.300 ns without a rising
edge of core_clk`` at 10.0 ns). 96 fails only the traceback gate's share,
which the workload run alone judges. The good design keeps 33 gated core
edges of headroom above the 78.4% limit at 10.0 ns (29,016 of 36,968 closed,
78.49%) and 19 at 12.0 ns, one more than record bs1 gives by its own
rounding. Mutant 96 opens 40 more edges and falls 7 under the limit at
10.0 ns, so the check holds at both periods but narrowly. With the RTL's own
assertions compiled in, traceback.sv:564 catches 96 at once in every run.

The share check prints its failure after the bench's pass line and leaves
the exit code at 0, so it counts only where the log is searched for errors,
as sign-off and ``make gate-check`` do.

6. Not done
===========

* The figures of the hand-off views other than those given above were not
  compared with release 2.0's one by one.
* The share check of mutant 96 was run by hand at 10.0 ns only in
  Verilator, not in the four-state simulator.
* The power windows were measured on the database of s2, whose layout
  equals f19's, and not on f19's own database.
