=======================================================
Runs f15 to f17: sign-off and release of release 1.1
=======================================================

1. Purpose
==========

Release 1.1 adds 31 clock gates below the root gate (Struvite-DEMOD
Specification, section 4.6). These runs take it through sign-off on clean
clones and the release bars.

* f15 is ``make signoff`` on a clean clone of commit a577ce3, the first
  clean build of the gated RTL with the gate placement and the clock tree
  settings of the release.
* cr1 and el1 are ``signoff run ... --only crossings`` and ``--only
  slack,electrical`` on the two fixes that f15 called for (section 2).
* rec3 is ``signoff run ... --record`` on the layout with both fixes, which
  renewed runs/signoff.csv (commit a4e6e5d).
* f16 is ``make signoff`` on a clean clone of commit a4e6e5d, release 1.1.
* f17 is ``signoff run ... --release`` on the database of f16.

Every layout run used NUM_CORES 8. The routed DEF of f16 equals that of the
working build on which rec3 ran, byte for byte.

.. image:: f16_routed.png

2. Failures of f15 and their fixes
==================================

f15 rebuilt the layout in 10 minutes and ran sign-off in 51 minutes, most of
it in the DRC. Every
one of the project's own scripts passed, the enable checks of all 31 gates
among them, but sign-off failed three checks:

.. code-block:: text

   FAIL  crossings    12 of 14 items passed, 228 s
         fail unlisted/func: 544 crossings with no [[crossing]] entry:
         u_stream_out.u_fifo.gen_word[9].word[9] (core_clk) to u_stream_out.u_fifo.rd_data[9] (dsp_clk)
         fail qualified/u_stream_out.u_fifo.storage: matches no crossing that an earlier entry has not taken
   FAIL  electrical   15 of 19 items passed, 447 s
         fail slew/func/ss_100C_1v60: 17 pins over; worst u_traceback/u_unit_gate/u_cell/SCE 0.9447 ns
         (at most 0.5), u_acs_array/u_unit_gate/u_cell/SCE 0.9444 ns (at most 0.5)
   FAIL  record       12 of 16 items passed, 0 s
         fail power_mw: 42.983, recorded as 75.447 (within 1.51)

Crossings. Since commit 7afd2a7 every output FIFO word is a register of its
own in the word generate, so the crossing entry that named the storage array
matched nothing. The entry now names ``u_stream_out.u_fifo.gen_word[*].word``
with the same scheme and reason (commit bc7aa35), and run cr1 passed 14 of
14 items.

Electrical. The test_mode net drives the test enable of every clock gate
and the reset bypass across the core. It is under case analysis in both
modes, so the stock repair on the global routes leaves it alone, and only
the repair at the clock tree, on placement estimates, sized its buffers.
After routing, one inverter of that tree drove a 0.94 ns edge at ss into the
traceback and ACS unit gates. The global route stage
now lifts the case analysis in both modes and repairs the net again on the
global routes with a 20% slew and capacitance margin, then restores the case
analysis (flow/antenna_repair.tcl, commit 21f30cf). The repair found 15 slew
violations, resized 4 cells and added 11 buffers. Run el1 passed every
electrical item, and no pin but the SRAM address and mask pins, which the
constraints hold to 0.5 ns, appears in the slew report.

Record. The recorded figures were those of release 1.0.1. Run rec3 renewed
them on the repaired layout, and its other checks passed (SIGNOFF PASS, 29
checks, record not compared).

3. Results of f16
=================

f16 rebuilt the layout from a clean clone of commit a4e6e5d and printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  crossings    14 of 14 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 450 s
   PASS  slack        42 of 42 items passed, 460 s
   PASS  clocks       28 of 28 items passed, 887 s
   PASS  power        6 of 6 items passed, 895 s
   PASS  mutants      2 of 2 items passed, 1090 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2957 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: every step passed

The goals are the burst latency (9,315 of at most 12,000 core cycles), the
die area and the workload power (42.984 of at most 64 mW). The clone lay
beside the locked limits, so the lock check compared them and passed. Every
figure of report.json equals that of rec3 but the simulator's run time, and
the clock report equals that of the working build.

The figures of f16 are compared with those of f9 (release 1.0.1) and f15 in
the following table. Figures that rest on the SRAMs' typical-only views or
assumed power are estimates.

====================================  ==================  ==================  ==================
Figure                                f9 (release 1.0.1)  f15                 f16 (release 1.1)
====================================  ==================  ==================  ==================
cells after synthesis, flops          31,390, 8,347       32,377, 8,357       32,377, 8,357
timed endpoints, exceptions           47,780, 21          48,828, 21          48,828, 21
setup WNS, func, ss (ns)              +1.4439             +0.9926             +0.9920
hold WNS, ff (ns)                     +0.13606            +0.14889            +0.14672
recovery at ss, removal at ff (ns)    +3.609, +0.157      not compared        +4.083, +0.215
core gated tree, ss (ns)              0.57 + 2.25 / 0.45  0.62 + 2.72 / 0.27  0.62 + 2.72 / 0.27
core ungated tree, ss (ns)            2.87 / 0.14         3.40 / 0.08         3.40 / 0.08
sign-off clock skew, port skew (ns)   0.154, 0.072        not compared        0.217, 0.099
power on the workload (mW)            75.45               42.98               42.98
clock, sequential (mW)                11.47, 26.09        5.33, 10.75         5.33, 10.75
combinational, SRAM (mW)              8.88, 29.01         9.25, 17.65         9.25, 17.65
IR drop VDD, VSS (%)                  0.2274, 0.2251      0.1521, not read    0.1521, 0.1501
wire length (m), vias                 2.043, 368,314      2.059, 374,874      2.060, 374,799
placed cells, cell area (um2)         45,135, 530,658     46,132, 535,077     46,140, 535,139
DRC violations, LVS                   0, clean            0, clean            0, clean
mutants all, control (both benches)   28 of 30, 20 of 20  28 of 30, 17 of 20  28 of 30, 17 of 20
coverage lines, branches              99.5%, 98.9%        99.5%, 99.0%        99.5%, 99.0%
burst latency (core cycles)           9,315               9,315               9,315
====================================  ==================  ==================  ==================

The tree figures are those of the clock report (root arrival + insertion
after the root gate / skew). The gated core branch now ends behind up to
two gates, the root gate and a unit, bank or port gate, and is 0.47 ns
longer than in f9 with 0.18 ns less skew. The ungated core branch, ten
flops and the root gate, is balanced against it and reaches 3.40 ns, 0.10
ns under the limit. The worst setup path at ss is no longer in the
estimator. It runs from the DSP side's read-pending flag of the output FIFO
to its synchronizer on the core side, a crossing timed against its maximum
delay. Hold is set at ff by a scan path into the branch metric.

4. Project scripts
==================

Every script of ``make signoff`` passed on f16:

.. code-block:: text

   PASS: every tree within its limits at both corners, every gate with sinks
   PASS reset_x_check: 93 values known after reset
   PASS clock_stop_tb: 6 bursts, 275 words, 80 captures
   PASS: 8357 scan flops in 8 chains, 24 clock gates open in the shift mode,
         912 links between gates of one domain, 8362 probes written
   PASS scan_shift_tb: 8 chains shift with their expected length and order
   PASS: floorplan checks on .../6_final.def
   PASS: feed points of signoff/struvite_demod.toml match the met5 strap ends of .../6_final.def
         (122 on VDD, 124 on VSS)
   PASS tb/gate_enable_checks.sv is up to date (31 gates)
   gate-check: PASS, every run with all 31 gates forced open

The clock report lists each of the 32 gates with its own and total sinks
and the insertion range behind it. Every gate's range lies within 2.45 to
2.72 ns at ss after the root gate. The scan check walks through every gate
and finds each of the 24 gates that clock scan flops held open by test_mode.

5. Mutants
==========

Sign-off samples 30 mutants over the design and 20 in control logic. Five
survive both benches. The reasons below come from reading each mutation
against the RTL. None was proved equivalent, and no run was made to show the
difference that each would make.

======  ======================================================  ==============================================
Mutant  Change                                                  Why no run sees it
======  ======================================================  ==============================================
15      clock of FIFO word gate 0 inverted                      the word is written half a core cycle early
                                                                with the same data, and the DSP side reads it
                                                                only after the write pointer has crossed
28      estimator's ``!operand_valid`` stuck at 1 in            the estimator issues its operands in unbroken
        multiply_idle                                           runs, so multiply_valid already covers every
                                                                cycle that the term would add
93      u_burst_control.u_snap_ack_sync.q never reset           the synchronizer reloads from the ring side's
                                                                low acknowledge before any snapshot request
96      u_traceback.above_block stuck at 1                      the term only opens the traceback gate more
                                                                often, and every register behind it keeps its
                                                                own load condition
102     u_traceback.dec_allow stuck at 1                        at LANES 4 the survivor writer never has to
                                                                wait for the decoder, so the permit is never
                                                                low when it matters
======  ======================================================  ==============================================

The sign-off bench is locked, so no test could be added to it. The enable
checks of the extra bench see registers that change behind a closed gate,
not a gate that opens more often (96). Mutants 15 and 93 would need a check
of the clock edge at which a word register loads and of a synchronizer's
reset value, and 102 a dsp_clk stop long enough to make the writer wait,
which the clock-stop run also lacks at LANES 4.

6. Release run f17
==================

f17 applied the release bars to the database of f16:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 830 s
         93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
         85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars applied with nothing open in signoff/pending. At a release
only the sign-off bench counts, and it caught 28 of 30 mutants over the
design and 17 of 20 in control logic, the survivors of section 5. f17 ran
beside the sign-off of f16 on the same database in its own output folder.

``make handoff RUN_NAME=f16`` in the clone then wrote every view with a
manifest naming commit a4e6e5d, run f16 and release 1.1. It passed the
abstract check, the comparison with release 1.0.1's abstract, the flat
constraint forms and the trial join, and ``make liberty-check`` passed on
its slow model (record ab1).

7. Not checked
==============

* cr1 and el1 ran on the working build, not on a clean clone. f16 repeats
  both checks on a clean clone.
* The enable checks and the clock report are the project's own. Sign-off
  times each gate's enable like any other setup and hold path, and its
  clock checks count register and latch clock pins, not the gates.
* The power figures rest on the SRAMs' typical-only views and the 16 mW
  assumed, and leave out glitch power (record pw2).
