=========================================
Run m4: better tests for the m3 survivors
=========================================

1. Purpose
==========

Run m3 left six survivors of the sign-off mutant check. Each got a better
test, or a written reason why no test of the sign-off bench can see it, with
the RTL and the mutant draw unchanged. The model's default bm_shift was also
set to the reset value of 2, and a burst is now decoded in the reset
configuration. Run m4 was made with ``signoff run signoff/struvite_demod.toml
--only lock,design,bench,mutants,coverage -j 4 --out build/mut/m4`` and
passed all five checks.

2. Tests added
==============

The survivors of m3 and what was done for each are listed in the following
table.

====  ==========================  ==============================================================  ==========
No.   Place                       Test added                                                      m4
====  ==========================  ==============================================================  ==========
3     burst_control.sv, busy      idle window at the end of every traffic run, judged by a        survivor
                                  counter bound to the root gate cell
19    clock_gate.sv, enable       same as 3                                                       survivor
24    pilot_estimator.sv, start   nopair case, a 34-symbol burst with freq_enable 1 and no        survivor
                                  lag-32 pair, in the ring_reset run
25    pilot_estimator.sv, idle    none possible, proved unreachable (section 4)                   survivor
103   reg_ring.sv, drop_ack       drops run: an rx reset 600 ns and 750 ns after a lone drop,     caught
                                  inside its ring handshake
111   derotator.sv, reset         none possible, equivalent (section 4)                           survivor
====  ==========================  ==============================================================  ==========

Mutant 103 reloads dropped_bursts from the rx count on every ring edge that
sees the synchronized request, not only on the first. The rx side holds its
count while the request is high, so two close drops never change it, and the
257 back-to-back stray runs of the drops run had already shown that. Only an
rx reset clears the held count while the ring still sees the request. The
Interface Specification, section 6, requires the field to keep its value
until the next drop, so the mutant reads 0 where 16 and 1 are expected:

.. code-block:: text

   ERROR 619027.7 ns dropped_bursts 0, expected 16
   ERROR 619027.7 ns drops: after an rx reset 600 ns after a drop

The two reset times were placed with a probe on the RTL in a scratch build.
A lone drop raises the request 213.6 ns after its sample, the ring
acknowledges it 500 to 513 ns after the sample, and the synchronized request
falls 900 to 913 ns after it. The good RTL passes at seeds 1 to 7 and the
mutant fails at each of them.

The idle window runs from 2 us after the last word of a run to its end, about
250 core cycles. The testbench sets it, and tb/root_gate_idle_check.sv binds
a counter of gated edges to sky130_fd_sc_hd__sdlclkp_4, whose one instance
is the root gate in the RTL and in the flattened netlist of the mutant step.
Nine of the twelve runs open the window (busy_core keeps test_mode high, and
ring_config and drops take no words). In a scratch build of the mutant bench
with the checker, mutants 3 and 19 fail all nine with "250 gated core edges
while the core was idle", and the unmutated design passes all twelve.

3. Results
==========

The figures of m3 and m4 are compared in the following table.

==========================  ===================  ===================
Figure                      m3                   m4
==========================  ===================  ===================
mutants, all modules        26 of 30 (bar 26)    26 of 30 (bar 26)
mutants, control logic      18 of 20 (bar 14)    19 of 20 (bar 14)
line coverage               99.2% (1,381)        99.5% (1,385)
branch coverage             98.6% (559)          98.9% (561)
burst_cycles                9,315                9,315
rtl_simulation_s            4.8                  7.9
==========================  ===================  ===================

The lines newly covered are the skipped vectoring when D is 0
(pilot_estimator.sv, line 296) and the direct start of the fit with
phase_mode 1 and freq_enable 0 (line 238). The summary of the report is:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 497 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

4. Survivors of m4
==================

Five survivors remain, and none of them can be caught by the sign-off bench
as it stands.

Mutants 3 and 19 keep the root gate open while the core is idle. Nothing at
the ports changes apart from a few cycles of wake-up time, so only a look at
the gated clock catches them. The bench check refuses any ``bind`` and any
``dut.`` name in the bench files (a scratch design.json with the checker
listed failed with "fail bench/inside: ... tb/root_gate_idle_check.sv:20 bind
sky130_fd_sc_hd__sdlclkp_4"), and the mutant step simulates a flattened
netlist in which the names of clock_control are gone. The checker therefore
runs only where the sign-off configuration lists it as an extra bench. Both
mutants are also caught by the clock-stop simulation (``make clock-stop``).

Mutant 24 starts an extra vectoring when D is 0. The frequency word is loaded
only in VECTOR_WAIT, which the estimator has left by then, so the vectoring
only holds the CORDIC for eight cycles and delays the first rotation of the
fit. The nopair burst reaches that path and its words and status are
exact under the mutant as well. No output value changes, only timing, and
the bench checks values.

Mutant 25 drops operand_valid from multiply_idle. The difference shows only
when a product sits in the operand register with none behind it and both
issue counters are 0, which happens only in the first cycle of TABLE, where
multiply_idle is not read. A product still in flight when the frequency drain
ends therefore cannot exist. The following assertions, added to a scratch
copy of pilot_estimator.sv, were proved by k-induction (SymbiYosys with
yices, ``prove`` task), and a wrong variant failed at step 11:

.. code-block:: text

   pair_count in {1, 2, 3}              -> operand_valid
   fit_count in {1 to 5}                -> operand_valid
   state == TABLE && {entry, step} != 0 -> operand_valid
   operand_valid && !multiply_valid && pair_count == 0 && fit_count == 0
                                        -> state == TABLE

Mutant 111 removes the reset of the read counter read_symbol
(derotator.sv, line 85). The counter is read only through issue, which
requires active (lines 64 and 79, and the read address at line 131), and
active rises only at lines 97 and 101, on the same edge that loads the
counter at line 99 (FIT_FIRST) or line 103 (0). A reset clears active (line
83), so the counter's stale value is never used.

5. Reset configuration
======================

The model's DEFAULT_BM_SHIFT is now 2, and its RESET_CONFIG is 0x24, the
value of rtl/reg_ring.sv, rtl/burst_control.sv and the Interface
Specification, section 5.2. The existing cases keep bm_shift 3 through
make_vectors.py's own CASE_BM_SHIFT, so their files are unchanged. The first
burst of the new nopair case is in the reset configuration, and the
ring_reset run sends it first. It fails if the case's configuration is not
0x24 or if any ring write came before the burst.

6. Run m6: the idle check listed, the RTL with the table of squares
===================================================================

The configuration now lists the idle check as a second bench, and
branch_metric reads its squares from a table (record eq1). Run m6 is
``signoff run signoff/struvite_demod.toml --only lock,design,bench,mutants``
at commit b282a19. The changed RTL gave a new draw of the mutants, and the
check proved mutants 25 (all modules) and 92 and 110 (control) equivalent,
so it did not count them.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 617 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: survivor 24 (all): rtl/pilot_estimator.sv:297: the value after
               'state <= FIT_START;' stuck at 1, in the logic of u_pilot_estimator.vector_start
         note: survivor 30 (all): rtl/burst_control.sv:102: u_branch_metric.modulation is never reset
         note: control: 100.0% by the design's own bench alone, which is what binds at a release

The second bench caught mutants 3 and 19 (run qpsk), so 28 of 30 are caught
over all modules, and 26 of 30 by the design's own bench, which is the
figure that a release run counts. All 20 control mutants were caught.
Mutant 103 was caught by the drops run.

Mutant 24 survives for the reason given in section 4. Mutant 30 removes the
reset of the configuration register cfg of burst_control. cfg is loaded from
the ring's snapshot in the SNAPSHOT state (burst_control.sv, line 140) before
START raises fe_start and eq_start, and the branch metrics read its
modulation field only for the symbols of a started burst. The register's
value after a reset is therefore never used, and no run at the ports can
tell the mutant apart. It is equivalent in the same way as mutant 111 of m4.

7. Not checked
==============

The SymbiYosys proof and the reset-time probe were run in scratch builds
under build/mut, and neither is part of make test. The idle window is judged
by sign-off only once the configuration gains the entry below. A scratch copy
of the project with it (run m4x, ``--only design,bench,mutants``) caught 3 and
19 in the qpsk run of the extra bench, 28 of 30 over all modules, with the
note "all: 86.7% by the design's own bench alone, which is what binds at a
release".

.. code-block:: text

   [[extra_bench]]
   top       = "struvite_demod_tb"
   files     = ["tb/ring_master.sv", "tb/dsp_monitor.sv", "tb/struvite_demod_tb.sv",
                "tb/root_gate_idle_check.sv"]
   timescale = "1ns/1ps"
   plusargs  = ["+test=qpsk"]
