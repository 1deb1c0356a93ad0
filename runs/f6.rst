=====================================================
Runs f6 to f8: clean-clone sign-off and the release
=====================================================

1. Purpose
==========

Run f6 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 11"`` on a
clean clone of the repository at commit b282a19. It holds the frozen outline,
the new limits (die-area goal and buf_4 drivers on every port group), the
feed points written from the routed grid, the clock root guide (record p3),
the table of squares in branch_metric (record eq1) and the bench with the
idle check as a second bench (record m4). It rebuilt the design from the RTL
to the GDS in 4 minutes, and the whole sign-off and the project's own scripts
followed, 47 minutes in all. Run f7, ``signoff run signoff/struvite_demod.toml
--release`` on the same database, was stopped after 20 minutes in favour of
run f8, which repeats the whole build from a clean clone of the release
commit 4b5974a, where the record of f6 is committed (runs/signoff.csv). A
first attempt at a release run with
``--release --record`` was refused by the command ("CI and releases compare
figures with the record; write it in a run of your own"), and an earlier
clean-clone run at commit ead92ef stopped the scan and floorplan checks on a
hold buffer that their chain tracing did not pass through (fixed in
flow/check_floorplan.py before f6).

2. Results
==========

The sign-off verdict of f6 and the last lines of make are:

.. code-block:: text

   SIGNOFF PASS struvite_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff: every step passed

The lock check is not applicable in a clone that has no locked copy of the
limits beside it. In the working tree the lock check passed on the new
limits (run of ``--only lock,design``). The record check is not applicable to
the run that writes the record.

Lines of the report are given below.

.. code-block:: text

   pass setup/func/ss_100C_1v60     1.4439 ns, u_pilot_estimator/frequency[0] to u_derotator/nco_angle[12]
   pass hold/func/ff_n40C_1v95      0.13606 ns, scan_in[6] to u_pilot_estimator/operand_b[7]/SCD
   pass recovery/func/ss_100C_1v60  3.6089 ns, u_core_reset/second_stage to u_stream_out/staged_data[16]/RESET_B
   pass removal/func/ff_n40C_1v95   0.15711 ns, u_dsp_reset/second_stage to u_stream_out/u_fifo/rd_data[0]/RESET_B
   pass drop/VDD                    0.2245 % (at most 3), 4.04 mV at (1464.18, 1324.64)
   pass drop/VSS                    0.22183 % (at most 3), 3.99 mV at (1532.49, 1251.2)
   pass total                       75.45 mW on the run test=workload, mode func, corner tt_025C_1v80
   pass all                         93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control                     100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   pass die_area_um2                4.612e+06 (at most 4.62e+06)
   pass bench_burst_cycles          9315 (at most 12000)
   note: not a full proof: 20 of 25494 compare points rest on 20000 random cycles
         (u_pilot_estimator.multiply_out[10], ... and 17 more)

The figures of f6 are compared with those of run f2 (layout of r2) in the
following table. Setup, hold, recovery and removal figures include paths
that touch the SRAMs, whose timing views are typical only with a 10% derate,
so they are estimates. Power and IR drop rest on the SRAMs' Liberty power and
the assumed 3 mW and 2 mW per macro, so they are estimates too.

====================================  ==================  ==================
Figure                                f2 (r2)             f6
====================================  ==================  ==================
cells after synthesis                 29,292              31,390
setup WNS, func, ss (ns)              +1.304              +1.444
hold WNS, ff (ns)                     +0.120              +0.136
removal WNS, ff (ns)                  +0.147              +0.157
recovery WNS, ss (ns)                 +4.038              +3.609
core gated tree, ss (ns)              1.11 + 2.01 / 0.16  0.57 + 2.25 / 0.45
core ungated tree, ss (ns)            3.12 / 0.03         2.87 / 0.14
rx, dsp, ring trees, ss (ns)          1.76, 0.86, 1.69    2.31, 1.06, 1.35
sign-off clock skew, port skew (ns)   n/r                 0.154, 0.072
IR drop VDD, VSS (%)                  0.146, 0.146        0.2245, 0.2218
IR feed                               hand-typed points   both ends of every
                                                          met5 strap
power on the workload (mW)            74.13               75.45
wire length (m)                       1.957               2.043
DRC violations, LVS                   0, clean            0, clean
mutants all, control                  26 of 30, 19 of 20  28 of 30, 20 of 20
coverage lines, branches              99.2%, 98.6%        99.5%, 98.9%
rtl points on random cycles           54                  20
die, utilization                      4.612 mm2, 46.4%    4.612 mm2, 46.5%
====================================  ==================  ==================

Trees are insertion delay and skew from flow/clock_report.tcl, the gated core
branch as root gate arrival plus insertion after it. The gated branch's skew
grew because the tree builder may spend skew up to its bound of 0.4 ns on
timing; sign-off's own clock skew and port skew figures are 0.154 ns and
0.072 ns. The IR drop grew because the feed points moved from 2,105 um to
the east end of the straps at 2,697 um (record ir1).

3. Project scripts
==================

``make signoff`` ran the project's own scripts after the command, and every
one passed:

* clock-report: every tree within 3.5 ns and 0.6 ns at both corners.
* reset-check: the four-state simulation, no control output unknown after
  reset.
* clock-stop: both simulators, six bursts and 275 words exact, 45,867 core
  cycles and 102 dsp_clk stops in Verilator (45,875 cycles in the four-state
  simulator), no gated core edge in any idle gap.
* scan-check-final: the eight chains flushed on the routed netlist in both
  simulators.
* floorplan-check-final: frozen outline, utilization 46.5%, macros, pins,
  layers and chains on the routed DEF.
* feed-points-check-final: the feed points equal the met5 strap ends of the
  routed DEF (122 on VDD, 124 on VSS).

4. Release run f8
=================

Run f8 is a clean clone of commit 4b5974a, the release commit of 1.0,
with::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release -j 11"
   make handoff liberty-check handoff-selftest FLOW_NAME=flow RUN_NAME=f8

The layout, and every figure of the report, equal those of f6. The release
bars applied, nothing was open, and the record check compared the figures
with runs/signoff.csv. At a release the second bench does not count, so the
mutant figure is that of the design's own bench.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  record       16 of 16 items passed
   SIGNOFF PASS struvite_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: every step passed

The survivors at the release are mutants 3 and 19 (caught by the idle check
of the second bench), 24 and 30 (record m4, section 6). ``make handoff``
wrote every view with a manifest naming commit 4b5974a and run f8, the
abstract check passed against the GDS and the pin order, the flat SDC forms
gave the committed constraints' 90 port slacks in both modes at both
corners, ``make liberty-check`` passed (88 timed ports with arcs, every
budget met), and the self-test saw the altered abstract, flat form and model
fail.

5. Not checked
==============

Metal fill is off and density was not checked. The SRAMs are black boxes in
LVS and have typical timing views only. The 20 product bits of the pilot
estimator rest on random cycles in the rtl check. The idle check of the root
gate is a second bench, which sign-off does not count at a release, so the
release figure for mutants is 26 of 30.
