=======================================================
Runs t20 to f18: sign-off and release of release 2.0
=======================================================

1. Purpose
==========

Release 2.0 runs core_clk at 10.0 ns at LANES 4, in the outline, pins,
straps and port edges of release 1.1 (Struvite-DEMOD Specification, section
4.1). These runs take the layout of run g2 through sign-off, renew the
sign-off record and release it.

* t20 is ``signoff run ... --only timing`` on the working build, whose DEF
  equals g2's byte for byte.
* rec4 is ``signoff run ... --record`` on the same build, which renewed
  runs/signoff.csv (commit eb3b360).
* pt3 is ``make period-timing PERIOD_NS=10.0`` on the database of t20, which
  sorts every endpoint by path class at 10.0 and 12.0 ns.
* cs12 is ``make clock-stop CLOCK_STOP_PERIOD=12.0`` with the RTL of the
  release.
* f18 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
  eb3b360, release 2.0, followed by ``make handoff`` and ``make
  liberty-check``.

Every layout run rebuilt the same DEF. The working build and g2 ran at
different thread counts (8 and 6) and gave the same DEF.

.. image:: f18_routed.png

2. Failure of the scan check and its fix
========================================

The project's scripts on the working build all passed but the scan shift
simulation of the routed netlist, which failed on chain 5:

.. code-block:: text

   chain 5 position 602 (u_branch_metric/p1_slot[1]$_DFFE_PP_) after 1045 shifts: 0, expected 1
   chain 5: length 1045, 1109 bits out, 1109 wrong
   chain 5: scan_out[5] follows no scan input at any lag
   FATAL: tb/scan_shift_tb.sv:185: FAIL scan_shift_tb: 30933 mismatches

The chain runs from p1_slot[3] to p1_slot[1] through an inv_2, a buf_2 and a
bufinv_8, which the repair after the tree added. The kit's bufinv cells are
inverters (Y = !A), so the link does not invert. The chain tracer
(flow/scan_chains.py) knew only the inv and clkinv cells as inverters, took
the link as inverting and expected every later bit of chain 5 inverted. The
check had passed on every earlier routed layout. With bufinv added to the inverters
(commit fd59257) both simulators shift all eight chains with no wrong bit
and no wrong probe.

3. Results of f18
=================

f18 rebuilt the layout from a clean clone of commit eb3b360, with the
release bars applied, and printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        18 of 18 items passed, 165 s
   PASS  crossings    14 of 14 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 436 s
   PASS  slack        42 of 42 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 472 s
         note: survivor 15 (all): rtl/clock_gate.sv:13: u_stream_out.u_fifo.gen_rd_gray_sync[0].u_sync.clk
               inverted at pin CLK of u_stream_out.u_fifo.gen_word[0].u_word_gate.u_cell
         note: survivor 93 (control): rtl/sync_bit.sv:17: u_burst_control.u_snap_ack_sync.q is never reset
         note: survivor 96 (control): rtl/traceback.sv:494: u_traceback.above_block stuck at 1
   PASS  power        6 of 6 items passed, 503 s
   PASS  clocks       28 of 28 items passed, 630 s
   PASS  lvs          11 of 11 items passed, 1729 s
   PASS  drc          3 of 3 items passed, 2998 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of its report.json equals that of rec4 but the simulator's run
time and the mutant figures, which at a release count the locked bench
alone. Nothing failed on the routed database, so no ECO stage was
needed.

The goals are the core clock period (10.0 of at most 10.0 ns), the burst
latency (9,232 of at most 12,000 core cycles), the die area and the workload
power (45.234 of at most 64 mW). The clone lay beside the locked limits, so
the lock check compared the bench files of record bs1 with the renewed lock
and passed.

The figures of f18 are compared with those of release 1.1 (f16) in the
following table. Figures that rest on the SRAMs' typical-only views or
assumed power are estimates.

====================================  ==================  ==================
Figure                                f16 (release 1.1)   f18 (release 2.0)
====================================  ==================  ==================
core period (ns)                      12.0                10.0
cells after synthesis, flops          32,377, 8,357       34,231, 8,357
timed endpoints, exceptions           48,828, 21          48,826, 21
setup WNS, func, ss (ns)              +0.9920             +0.2665
hold WNS, ff (ns)                     +0.14672            +0.14343
recovery at ss, removal at ff (ns)    +4.083, +0.215      +0.638, +0.143
sign-off clock skew, port skew (ns)   0.217, 0.099        0.196, 0.043
power on the workload (mW)            42.98               45.23
clock, sequential (mW)                5.33, 10.75         5.59, 11.62
combinational, SRAM (mW)              9.25, 17.65         10.34, 17.68
energy of the workload run (uJ)       25.01 in 581.9 us   25.13 in 555.5 us
IR drop VDD, VSS (%)                  0.1521, 0.1501      0.1617, 0.1597
wire length (m), vias                 2.060, 374,799      2.135, 391,845
placed cells, cell area (um2)         46,140, 535,139     48,438, 546,747
utilization, floorplan check          46.6%               46.8%
DRC violations, LVS                   0, clean            0, clean
mutants all, control (locked bench)   28 of 30, 17 of 20  29 of 30, 18 of 20
coverage lines, branches              99.5%, 99.0%        99.5%, 99.0%
burst latency (core cycles)           9,315               9,232
====================================  ==================  ==================

The workload takes the same number of core cycles and 4.5% less time, so its
energy rises by 0.5% and its power by 5%. Hold is set at ff by the removal
check from the DSP reset synchronizer into the output FIFO's read data.

4. Path classes at 10.0 ns
==========================

pt3 timed sign-off's database and parasitics of t20 with the core at 10.0
and at 12.0 ns and sorted every setup-side endpoint into the classes of
record pt1 (flow/period_classes.py). The classes at ss are given in the
following table, with those of release 1.1 at 10.0 ns (record pt1).

====================================  =================  =================
Class                                 release 1.1 (pt1)  release 2.0 (pt3)
====================================  =================  =================
branch metric and ISI cancellation    -0.506, 500        +0.622
ACS loop                              -0.545, 75         +0.484
CORDIC and NCO                        -0.688, 53         +0.687
estimator                             -0.427, 29         +0.789
other (reliability store read)        -0.364, 6          +0.737
crossings                             -0.008, 1          +0.267
derotator                             +1.093             +1.853
clock-gate enables                    +1.089             +1.496
SRAM read arcs                        +1.510             +1.461
recovery                              +3.083             +0.638
====================================  =================  =================

Release 1.1's column gives WNS and the failing endpoints. No endpoint fails
in release 2.0, so its column gives WNS alone. The ACS loop's own figures
are given in the following table. Class is the worst path of the loop, path
metric the worst into the path-metric banks.

=================  ===========  ======  ==========  =====
Run                Part         Slack   Data (ns)   Depth
=================  ===========  ======  ==========  =====
pt3, 10.0 ns       class        +0.484  8.689       31
pt3, 10.0 ns       path metric  +0.982  7.537       35
pt3, 12.0 ns       class        +2.485  8.689       31
pt3, 12.0 ns       path metric  +2.982  7.537       35
=================  ===========  ======  ==========  =====

The loop's worst path runs from u_branch_metric/bm_metric[0] to
u_acs_array/acs_margin[0][2]. The core endpoints spread as given in the
following histogram (endpoints per bin of 0.1 ns).

.. code-block:: text

   +0.2 to +0.3      3     +0.6 to +0.7     28
   +0.3 to +0.4      5     +0.7 to +0.8     72
   +0.4 to +0.5      1     +0.8 to +0.9    140
   +0.5 to +0.6      2     +0.9 to +1.0    137
                           +1.0 and above  23,282

5. Clock trees
==============

The tree of the release is given in the following table (flow/clock_report.tcl
on the routed database, ns). The gated branch is measured after the root
gate.

=============  ======  =======  =============  ========  =============  ========
Tree           Sinks   Buffers  Insertion, ss  Skew, ss  Insertion, ff  Skew, ff
=============  ======  =======  =============  ========  =============  ========
core, gated    8,025   723      2.57           0.23      1.04           0.11
core, ungated  10      9        3.33           0.32      1.21           0.12
core, all      8,035            3.33           0.34      1.27           0.18
rx             138     27       1.73           0.17      0.73           0.10
dsp            68      15       0.79           0.05      0.32           0.03
ring           133     12       1.19           0.04      0.52           0.03
=============  ======  =======  =============  ========  =============  ========

The root gate's clock input is reached 0.65 ns (ss) after the pin. The
ungated branch stays balanced to the gated leaves, 0.17 ns under the limit,
and removal at ff keeps +0.143 ns. Setup with OCV at ss and removal and hold
at ff were read in the same run.

6. The FIFO read-pending crossing
=================================

The path from the DSP side's read-pending flag to the first stage of its
synchronizer on the core side is bounded at half a core period, 5.0 ns, and
missed it by 8 ps in release 1.1 at 10.0 ns (record pt1). In the shift mode
one test clock drives both trees, and the scan flop's hold check on D needs
data delay there at ff. The hold repair on the 10.0 ns constraints sized
the delay on this pin to two dlygate4sd3_1, one clkdlybuf4s50_1 and a
clkbuf_1, 3.33 ns at ss. Both checks, read from sign-off's own endpoint
tables of run t20 (the layout of f18), are given in the following table.

==========================================  ======  ============  ======
Check                                       Mode    Corner        Slack
==========================================  ======  ============  ======
crossing bound, 5.0 ns, with setup time     func    ss_100C_1v60  +0.298
hold                                        shift   ff_n40C_1v95  +0.318
==========================================  ======  ============  ======

The four read-pointer bits and the read acknowledge cross the same way. The
worst of them, rd_gray[3], sets the design's setup WNS at +0.2665 ns.

7. Project scripts
==================

Every script of ``make signoff`` passed on f18:

.. code-block:: text

   PASS: every tree within its limits at both corners, every gate with sinks
   PASS reset_x_check: 93 values known after reset
   PASS clock_stop_tb: 6 bursts, 275 words, 69 captures
   PASS: 8357 scan flops in 8 chains, 23 clock gates open in the shift mode,
         885 links between gates of one domain, 8362 probes written
   PASS scan_shift_tb: 8 chains shift with their expected length and order
   PASS: floorplan checks on .../6_final.def
   PASS: feed points of signoff/struvite_demod.toml match the met5 strap ends of .../6_final.def
         (122 on VDD, 124 on VSS)
   PASS tb/gate_enable_checks.sv is up to date (30 gates)
   gate-check: PASS, every run with all 30 gates forced open
   make signoff: every step passed

The clock-stop simulation ran at 10.0 ns in 47,517 core cycles (Verilator)
and 47,516 (the four-state simulator), with 102 dsp_clk stops and no gated
edge while idle. The floorplan check read 46.8% utilization. The scan check
finds 23 of the 31 gates clocking scan flops, each held open by test_mode.
The clock report equals that of the working build. ``make signoff`` took
63 minutes.

cs12 ran the clock-stop simulation at 12.0 ns with the RTL of the release
and passed in both simulators, in 43,268 core cycles (Verilator) and 43,209
(the four-state simulator), with 102 dsp_clk stops and no idle gated edge.

8. Mutants and the release bars
===============================

Sign-off samples 30 mutants over the design and 20 in control logic, the
same draw as in release 1.1. The locked bench now holds the held burst of
the dsp_stall run, which catches 102. The survivors of the locked bench
alone are listed in the following table.

======  ======================================================  ==============================================
Mutant  Change                                                  Caught by
======  ======================================================  ==============================================
15      clock of FIFO word gate 0 inverted                      the gate-edge check of tb/bound_checks.sv in
                                                                the idle-check bench, run qpsk at 12.0 ns
93      u_burst_control.u_snap_ack_sync.q never reset           no run of sign-off. The synchronizer reset
                                                                check binds to the module, which the mutant
                                                                netlist no longer holds (record bs1)
96      u_traceback.above_block stuck at 1                      the traceback gate's closed share in the
                                                                idle-check bench, run workload at 12.0 ns
======  ======================================================  ==============================================

Sign-off names the first run that caught each mutant, in rec4, which ran
the extra benches too. 28 (the estimator's multiply_idle term) was proved
equivalent by sign-off in both runs, and changes no register, as the formal
proof of make estimator-proof shows. The control draw of rec4 also met 109
(slot_last inverted in the ACS array's slot register), which was proved
equivalent there.

The release bars applied with nothing open in signoff/pending. At a
release only the locked bench counts, and it caught 29 of 30 mutants over
the design (96.7%, at least 85%) and 18 of 20 in control logic (90%, at
least 70%).

9. Hand-off
===========

``make handoff RUN_NAME=f18`` in the clone wrote every view with a manifest
naming commit eb3b360, run f18 and release 2.0, with the committed
constraints and their self-contained forms at 10.0 ns. It passed the
abstract check against the GDS and the pin order, the comparison with
release 1.0.1's abstract (outline, every pin's layer, box and order, and
the met5 straps), the four constraint forms (90 port slacks equal within 1
ps in each mode at ss and ff) and the trial join (61 of 61 VDD and 62 of 62
VSS straps joined at both edges). ``make liberty-check`` then read the ss
and the ff model back, each in a session of its own, and all 88 timed ports
met their budgets through both. The slow model's slacks are given in the
Struvite-DEMOD Integration Notes, section 7.4. A first ``make handoff`` in
the same clone ran without RUN_NAME and named run flow in its manifest, and
was written over.

10. Not checked
===============

* t20, rec4, pt3 and cs12 ran on the working build or checkout, not on a
  clean clone. f18 repeats every sign-off check on a clean clone.
* The clock report, the class report and the crossing window are the
  project's own readings. The crossing figures come from sign-off's
  endpoint tables of t20, on the layout that f18 rebuilt.
* The power figures rest on the SRAMs' typical-only views and the 16 mW
  assumed, and leave out glitch power.
* The recovery margin rests on a reset net that the repair builds as a
  chain of buffers, and no run varied it (record g1).
