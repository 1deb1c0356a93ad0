=====================================================
Run bs1: benches for the 10 ns speed grade
=====================================================

1. Purpose
==========

The next speed grade of the block runs core_clk at 10.0 ns under the same
benches as release 1.1. Before it is planned, the clock-stop simulation and
the sign-off bench must run at any core period, and the mutants that survived
the sign-off bench of release 1.1 (record f16, section 5) must get checks.
This record gives the bench changes, each seen catching what it was written
for, and the mutant figures after them. The RTL and the layout of release
1.1 did not change.

The bench changes are in commits 9f90f79 (clock-stop simulation), 79ecd8e
(its make target), 5a05ace (sign-off bench) and ca15dc8 (bound checks). The
locked copies of the bench files are to be renewed from commit ca15dc8, in
which tb/clock_stop_tb.sv and tb/struvite_demod_tb.sv changed and
tb/bound_checks.sv is new. After this record the two changed files moved to
tb/next and tb/ took back the locked copies (run m12). Once the lock was
renewed from them they moved back into tb/, and the commands below read as
written.

2. Clock-stop simulation at any core period
===========================================

tb/clock_stop_tb.sv takes the core period from +period_ns with 12.0 as its
default, and ``make clock-stop CLOCK_STOP_PERIOD=10.0`` passes it to both
simulators. Each log states the period that it ran at, and the make target
fails a log that states another one. The places that assumed 12.0 ns are
listed in the following table.

==============================  ==========================  ==============================
Place                           Before                      Now
==============================  ==========================  ==============================
core_clk half period            6.0 ns                      half of +period_ns
stranded-burst time-out         60 us                       5,000 core periods
watchdog                        700 us                      100 us plus 50,000 core periods
core reset release after a      0.5 to 4.0 ns               0.5 ns to 2 ns before the next
falling core_clk edge                                       rising edge
==============================  ==========================  ==============================

With the waits in ns unchanged, the run at 10.0 ns counted 50,332 core
cycles, over the limit of 50,000. The configuration write on the ring before
bursts 1, 3 and 2 took 7 to 11 us of each gap, with the samples held back
until it ended. The write is now issued as the burst's samples start, and the
run fails if it has not ended by the last sample, since a write in that
window applies to the burst (Struvite-DEMOD Interface Specification, section
5.2). This shortens idle gaps 0 to 2 from 32.5, 117.1 and 64.1 us to 21.4,
107.4 and 53.0 us. It also changes when the ring write falls against the
samples, which is more than a shortened wait. The bursts, the core clock
stops, the dsp_clk stops and their phases did not change.

The runs are compared in the following table (seed 1).

===========================  ===========  ===========  ===========  ===========
Figure                       Verilator    simulator    Verilator    simulator
                             12.0 ns      12.0 ns      10.0 ns      10.0 ns
===========================  ===========  ===========  ===========  ===========
core cycles (limit 50,000)   43,268       43,209       47,517       47,516
bursts, words, captures      6, 275, 75   6, 275, 75   6, 275, 69   6, 275, 69
core clock stops             4            4            4            4
dsp_clk stops                102          102          102          102
gated edges in idle gaps     0            0            0            0
decisions in the long stop   131          130          157          157
===========================  ===========  ===========  ===========  ===========

Run f16 counted 45,867 core cycles and 80 captures at 12.0 ns with the
earlier bench. Seeds 1 to 8 gave 43,206 to 43,268 cycles at 12.0 ns and
47,516 to 47,615 at 10.0 ns. At 9.0 ns the run counts 50,362 and fails the
limit, because the sample stream, the DSP drain and the 25 us stop do not
scale with the core clock. ``make clock-stop-selftest`` failed its three bad
inputs (a stuck gate enable, a corrupted word and a bench that ignores the
plusarg):

.. code-block:: text

   ERROR 520912.7 ns idle gap 0: 1782 gated core edges
   FAIL clock_stop_tb: 2 errors, first: entry 0 word 24: got 0 1 2f1f2f0f, expected 0 1 2f1f2f0e
   clock-stop: .../no_period/verilator/run.log ran at 12.000 ns, asked for 10.0 ns

3. Sign-off bench at 10.0 ns
============================

All twelve runs of the sign-off bench already passed at +period_ns=10.0, but
FIGURE burst_cycles divided by a fixed 12 ns and gave 7,693 for 9,232 core
cycles. The checks that assumed 12.0 ns now follow the plusarg, as listed in
the following table. At 12.0 ns every log but that of dsp_stall equals the
earlier bench's.

===============================  ===========================  ==================================
Place                            Before                       Now
===============================  ===========================  ==================================
burst_cycles                     ns / 12                      ns / core period, rounded up
placement window after a ring    10 ns                        10 ns, at most 1 ns under the
edge                                                          core period (9 ns at 10.0 ns)
core reset pin after a falling   0.5 to 5.0 ns                the same, at least 1 ns before
edge                                                          the rising edge
fast dsp_clk of ring_reset       8 ns                         8 ns while faster than core_clk
stop longer than a burst         120 us                       120 us or 10,000 core periods
watchdogs                        fixed                        scaled above 12 ns only
===============================  ===========================  ==================================

All twelve runs pass at 12.0 and at 10.0 ns, in 11.4 and 11.1 s of
Verilator time together (9.1 s before). burst_cycles reads 9,315 at 12.0 ns
and 9,232 at 10.0 ns. ``signoff run ... --only design,bench`` passed 14 of
14 and 18 of 18 items.

4. Survivor writer held by a stop (mutant 102)
==============================================

At LANES 4 no run made the survivor writer wait for the decoder, so
dec_allow stuck at 1 (mutant 102) survived. The dsp_stall run now ends with
qpsk burst 3 (512 symbols), sent with dsp_clk stopped from before its first
sample until 8,000 core periods after its last. With the read side stopped,
at most 17 words leave the reversal buffer (the 16 of the FIFO and the staged
word), which is block 0. Block 1 then holds the reversal buffer, so block 2
cannot be decoded, and symbol 384 needs block 2's place in the survivor
memory, due about 6,930 core cycles after the last sample (Interface
Specification, section 8.6). The run fails unless the burst started exactly,
dsp_clk stopped before the earliest first write and returned after symbol
384 was due, and prints:

.. code-block:: text

   NOTE dsp_stall burst 5: dsp_clk stopped from 341756.3 ns (first write not before 486451.3 ns)
   to 547094.7 ns, block 2 undecoded until then, symbol 384 due in the survivor memory by
   534247.3 ns: the survivor writer waited at least 12847.4 ns

Every word of the burst is compared with the model. Its edges are checked
only as not earlier than section 8 allows, because the Interface
Specification gives no exact edge for a word behind a stopped dsp_clk.

Mutant 102 from sign-off's mutant netlist of run f17, rebuilt as sign-off
builds it, fails the dsp_stall run at 12.0 and 10.0 ns, and the same netlist
with no mutant selected passes all twelve runs. The mutation applied by hand
fails the same way once the RTL's own assertions are off (with them on,
traceback.sv:546 fires first). A hold 1,500 cycles shorter fails the new
check.

.. code-block:: text

   BENCH FAIL dsp_stall: 12 errors, first: entry 5 word 33: got 0 0 0f1f1f3f, expected 0 0 2f0f3f3f
   writer wait not shown (exact start, symbol 384 of 512, dsp_clk stopped 341756.3 to 529094.7 ns, ...

5. Bound checks (mutants 15, 93 and 96)
=======================================

Three survivors change no port: the word of FIFO gate 0 loaded half a core
cycle early with the same data (15), the snapshot acknowledge synchronizer's
second stage without reset (93), and the traceback gate opened more often
(96). They need checks inside the block. Sign-off refuses a bind in the
design's own bench:

.. code-block:: text

   fail bench/inside: 5 places where the bench reaches inside the design: tb/bound_checks.sv:319
   bind struvite_demod_tb, ...:325 bind clock_gate, ...:331 bind sky130_fd_sc_hd__sdlclkp_4, ...

so tb/bound_checks.sv is compiled into the two extra benches of sign-off (the
idle check, which now runs qpsk and the workload, and the enable checks),
into tb/struvite_demod_tb.f and so into ``make gate-check``. An extra bench
counts in sign-off's mutant check but not at a release. The checks are
listed in the following table.

=====  =============================================  ===========================  ====================
No.    Check                                          Bound to                     Mutant netlist
=====  =============================================  ===========================  ====================
15     every clock-gate output rises only in a time   kit gate cells (sdlclkp_4,   binds
       step in which core_clk rises                   and _1, _2 in the routed
                                                      netlist)
96     the traceback unit gate is closed on at least  kit gate cells, found by     binds
       78.4% of the workload run's gated core edges   instance path
93     both stages of every synchronizer hold their   sync_bit                     binds nothing
       reset value 1 ps after the reset falls and
       after each clock edge in reset
28     an operand run of the estimator starts with a  pilot_estimator              binds nothing
       count above zero, but at the first product
       of a table
=====  =============================================  ===========================  ====================

The traceback gate was closed on 78.45% of 36,903 gated core edges at 12.0 ns
and 78.49% of 36,968 at 10.0 ns, for every seed and start state tried, and
78.34% and 78.38% with mutant 96. The limit is the lower good figure less the
spread between the periods, rounded down to the Specification's 78.4%
(section 4.6). It leaves 18 edges of headroom at 12.0 ns, and no wider margin
is possible, because the mutant adds only 40 open edges. The core reset at
171.34 us in the core_reset run finds u_snap_ack_sync with q at 0, the value
that mutant 93 keeps.

Each check failed on its mutant:

.. code-block:: text

   15 (mutant netlist, 11 of 12 runs): BOUND CHECK FAIL gate edge ...gen_word[0].u_word_gate.u_cell.u_bound_edges:
      GCLK rose at 146545.300 ns without a rising edge of core_clk
   96 (mutant netlist and by hand, workload run): BOUND CHECK FAIL traceback share: closed at 78.34% of
      36903 gated core edges, below 78.4%
   93 (by hand, every run, and core_reset at the mid-traffic reset): BOUND CHECK FAIL sync reset
      ...u_snap_ack_sync.u_bound_reset: meta 1 and q 0 1 ps after the reset fell, reset value 1
   28 (estimator with one empty cycle before the last product of each pair, 11 of 12 runs):
      BOUND CHECK FAIL operand runs ...: a run starts with pair_count and fit_count at zero outside
      the first table product

All twelve runs pass with the checks on the RTL at 12.0 and 10.0 ns in
Verilator and in the simulator, on the routed netlist of f16 with the kit's
cell models (32 gate cells bound, 78.45% closed), and with every gate forced
open by the enable checks, where the share is reported as not run.
``make gate-check`` passes with the file compiled in.

6. The estimator's idle term (mutant 28)
========================================

Record f16 gave as the reason for survivor 28 that operands always arrive in
unbroken runs, so that the state with operand_valid high, multiply_valid low
and both issue counts at zero never occurs. A formal check shows that reason
to be wrong: the state is reached at the first operand of every coefficient
table (state TABLE, entry 0, step 1), 122 cycles from reset in a bounded
cover (69 minutes), and 12 times in the workload run. The term still changes
no output. The sequencer reads multiply_idle only in FREQUENCY_DRAIN, FIT and
TABLE_DRAIN, and ``make estimator-proof`` proves by k-induction from reset
that in those states the term never decides the flag, and that the state
occurs nowhere but at a table's first operand. The proof closes at depth 16
with an induction length of 5 in about 4 s. Pair runs start with pair_count
loaded with 4 and fit runs with fit_count loaded with 6, so a count is still
above zero when operand_valid rises, and multiply_valid is high once it has
run out. A table run starts with both counts at zero, but TABLE can only leave
for TABLE_DRAIN, where multiply_valid is already high.

The proof failed on two scratch copies with a bubble in a fit run and in a
pair run (at steps 10 and 15, with traces), and stayed undecided at depth 4.
The only assumption is the core reset in the first cycle. Every other input,
test_mode included, is free in every cycle, and the unit gate is turned into
a clock enable. The bench check of section 5 asserts the same property in
every run.

7. Mutant 24 of record lt1
==========================

The extra CORDIC vectoring when D is 0 (mutant 24 of record lt1) delays
everything from the channel fit on by two core cycles. The ring_reset run
catches it only with dsp_clk at 8 ns, faster than the interface allows. No
burst with every clock within the interface's rates can catch it. The
snapshot crossing K may take one more core cycle, which leaves a shift of
one core period (10 to 12 ns), and with a dsp_clk period of 20 ns or more
that moves each word's fourth dsp_clk edge by at most one edge, which the
FIFO crossing's tolerance of one dsp_clk cycle allows for every word. The
status and release pass ring crossings with the same tolerance. A scratch
bench that sent the same burst at 20 ns passed the mutant at 14 dsp_clk
phases at both core periods. The 8 ns part stays.

8. Mutant figures
=================

Run m11 is ``signoff run signoff/struvite_demod.toml --only
lock,design,bench,mutants,coverage,gatesim -j 6`` at commit ca15dc8, on the
layout of f16. Every check but the lock passed, the lock failing only on the
two changed bench files:

.. code-block:: text

   FAIL  lock         2 of 3 items passed
         fail files: 2 of 31 locked files are missing or changed: tb/clock_stop_tb.sv, tb/struvite_demod_tb.sv
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed (99.5% of lines, 99.0% of branches)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 28 (all): ... '!operand_valid' stuck at 1, in the logic of u_pilot_estimator.multiply_idle
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 93 (control): rtl/sync_bit.sv:17: u_burst_control.u_snap_ack_sync.q is never reset

The draw is that of record f16, because the RTL did not change. The five
survivors of f16 are compared in the following table.

=====  ======================================  ===================  ===================  ==========================
No.    Change                                  f16, sign-off bench  m11, sign-off bench  m11, all benches
=====  ======================================  ===================  ===================  ==========================
15     FIFO word gate 0 on an inverted clock   survived             survived             caught (gate edge, qpsk)
28     !operand_valid stuck at 1               survived             survived             survived, no effect
                                                                                         (proved, section 6)
93     snapshot acknowledge stage not reset    survived             survived             survived, caught by hand
                                                                                         (module bind, section 5)
96     above_block stuck at 1                  survived             survived             caught (share, workload)
102    dec_allow stuck at 1                    survived             caught (dsp_stall)   caught
=====  ======================================  ===================  ===================  ==========================

With the sign-off bench alone, which binds at a release, the figures are 28
of 30 over the design (93.3%, survivors 15 and 28) and 18 of 20 in control
logic (90%, survivors 93 and 96), against 28 of 30 and 17 of 20 in f16. With
all benches 48 of the 50 are caught. Of the four survivors that a check can
reach, the sign-off bench catches 102 and the extra benches 15 and 96, and
93 is caught only with the mutation applied by hand, for the reasons of
section 5.

9. Not checked
==============

* The words of the held burst are checked only as not earlier than section
  8 allows. An exact check would need a rule in the Interface
  Specification for words behind a stopped dsp_clk.
* The checks of 93 and 28 bind to RTL modules and count in no run of sign-off
  on a flattened netlist. The traceback share is judged in the workload run
  only, with 18 edges of headroom.
* 13 of the 26 synchronizers are never reset in mid-traffic while holding
  the value other than their reset value, so a lost reset there shows only
  at the first reset of a run.
* The clock-stop simulation meets its cycle limit down to about 9.5 ns, and
  its idle gaps 0 to 2 watch less idle time than before. At LANES 4 it still
  never makes the survivor writer wait, which the dsp_stall run now does.
* In random-start RTL runs, the RTL assertions at traceback.sv:544 and :564
  fire at 7 and 19 ns, before the first reset. Sign-off's runs do not meet
  them.
* Sign-off runs the benches at 12.0 ns only. The 10.0 ns runs are the
  project's own.
