==============================================
Run lt1: port latency specified and checked
==============================================

1. Purpose
==========

At release 1.0.1 the sign-off bench caught 26 of 30 drawn mutants, exactly
the bar. Mutants 3 and 19 (root gate held open while the core is idle) were
caught only by the idle check, an extra bench that a release does not count,
and mutant 24 (an extra CORDIC vectoring) survived. All three change only
when words appear at the ports, which the bench did not check and the
Interface Specification did not state. Run lt1 covers the latency section
that now states it (Struvite-DEMOD Interface Specification, section 8), the
measured cycles per step, the bench check built on the section, the better
tests for the three mutants, and the mutant check with the sign-off bench
alone (runs m7 and m8). The RTL, the mutant draw
and the layout are those of release 1.0.1.

2. Latency by step
==================

The section gives every edge of a burst from the rx_clk edge of its last
sample to the dsp_clk edge of each word and to the release of its half, as
formulas in N, the configuration, LANES and two facts of the burst's data
(whether D is vectored, and the normalization shifts n). The case files now
carry those two facts in bits 5 and 4:0 of each burst line (commit f39619d,
every other field unchanged). Each clock crossing adds a tolerance of 0 or +1
cycle of its receiving clock, crossing by crossing. The formulas were compared
edge by edge with a probe bound into the RTL on every burst of the twelve
bench runs at LANES 4 and at LANES 8 (34 bursts at each), and the edges from
V on also on 481 extra bursts of every length from 32 to 512 at each LANES
value. Every burst that meets the section's conditions agreed exactly. Bursts cut or retaken by a reset were not compared.

``make latency`` (commit f5c6dd8) runs the workload run with the probe and
prints the core cycles of each step. Bursts 1 and 3 complete while the core
still holds the previous burst.

.. code-block:: text

   Core cycles per step        burst 0    burst 1    burst 2    burst 3
   crossing and clock start           31        137         31         56
   configuration snapshot             27         25         27         25
   timing phase and frequency        322        322        322        322
   channel fit and tables            362        362        362        362
   equalization                     8213       8213       8213       8213
   traceback flush                   242        242        242        242
   output to the port                 15         15         15         15
   total to the last word           9212       9316       9212       9235
   first word                       2957       3061       2957       2980
   status and release                 51         51         51         51

The Struvite-DEMOD Specification, section 7, gives these figures beside the
plan's.

3. The bench check
==================

The bench records the rising edges of its four clocks, the reset pins and
dsp_ready, and the edge at which each word first appears. At the end of a run
it builds, for every burst, the set of allowed edges of each step from the
section's formulas and the case's parameters, with the stated later edge at
every crossing, and the allowed appearance edges of every word. A queued
burst starts from the allowed release edges of the one before it. Where the
section's conditions hold, every word must appear at an allowed edge (exact).
Where they do not (dsp_ready low, a dsp_clk stop, a reset between the last
sample and the release), every word must appear no earlier than its earliest
allowed edge (bounded). LANES comes from the plusarg +lanes, which every run
of design.json now carries, and a run without it, or with a value other than 4
or 8, fails. The checks per run are listed in the following table.

============  ==============  ================  ==============  ================
Run           Exact, LANES 4  Bounded, LANES 4  Exact, LANES 8  Bounded, LANES 8
============  ==============  ================  ==============  ================
workload      512             0                 512             0
qpsk          250             0                 250             0
apsk          0               259               0               259
reliability   128             0                 128             0
rx_reset      0               50                0               50
core_reset    15              69                15              74
dsp_reset     16              65                16              73
ring_reset    42              129               42              129
dsp_stall     0               136               0               136
busy_core     106             0                 106             0
ring_config   0               0                 0               0
drops         0               0                 0               0
============  ==============  ================  ==============  ================

The LANES 8 build is a scratch copy of the top with the parameter at 8, and
all twelve runs pass there with +lanes=8. ring_config and drops send no burst
that is accepted. The qpsk row includes the placed burst of section 5. With
the bench of commit 39d388c the twelve runs took 7.2 to 7.4 s of CPU time
together in Verilator (6.5 to 7.6 s before), and sign-off's bench check of
run m9 measured 6.4 s with the bench of commit a1bdc96, against a limit of
40 s. ``signoff run ... --only lock,design,bench`` passed (bench 18 of 18),
and the gate-level runs passed 24 of 24 items on the synthesized and routed
netlists of release 1.0.1 with both benches (run gs1, 125 s, and run m9).

4. Seen failing
===============

A scratch copy of the bench with the fit and tables step at 363 cycles
instead of 362 fails 9 of the 12 runs on the good design, the bounded runs
included:

.. code-block:: text

   ERROR 581927.7 ns latency workload burst 0 word 0 (first): appeared at
   146613.1 ns, allowed dsp_clk edges 146633.1 ns, 146653.1 ns, 146673.1 ns,
   146733.1 ns, 146753.1 ns

With one cycle added to the take of an idle core (T = C + 3), only qpsk fails,
by one ring period. With one cycle added to the edge Z, where the core sees
the output idle, nothing fails, because the two ring crossings of the status
handshake that follow absorb it. A run without +lanes fails with "plusarg
+lanes missing or not 4 or 8".

5. Mutants with the sign-off bench alone (runs m7 and m8)
=========================================================

Run m7 is ``signoff run build/mut_alone/struvite_demod.toml --only
lock,design,bench,mutants,coverage -j 4`` with the bench of commit 39d388c,
where build/mut_alone/struvite_demod.toml is the project's configuration
without the idle check. Every check passed, with 26 of 30 caught over all
modules and 19 of 20 in control logic. Mutants 3, 19 and 24 survived. Their
words were compared with those of the good design in the mutant bench, as
listed in the following table.

====  ===================================  ========================================  ==================================
No.   Change                               Timing at the ports in m7                 Tolerance that hid it
====  ===================================  ========================================  ==================================
3     busy high in IDLE and low in         every burst with test_mode low one core   +1 core cycle of the snapshot
      START (state bit 1 inverted)         cycle later from the estimator on,        acknowledge crossing K (or of the
                                           every word one dsp_clk edge (20 ns)       release crossing E for a queued
                                           later                                     burst)
19    gate enable held at 1                no word moves in any run: the idle take   none needed
                                           is one core cycle earlier, and in no
                                           burst of the runs does the earlier
                                           snapshot request meet another ring edge
24    extra vectoring when D is 0          nopair burst 0 (ring_reset run) two       +1 core cycle at K and +1 dsp_clk
                                           core cycles later from the fit on, its    cycle at the word crossing, which
                                           words two dsp_clk edges (40 ns) later     cover 24 ns at a 20 ns dsp_clk
====  ===================================  ========================================  ==================================

Each survivor got a better test, with the RTL and the draw unchanged.

* An idle take one core cycle early (mutants 3 and 19) shows at the ports
  only when the snapshot request meets another ring edge, and the burst is
  then a whole ring period early. The qpsk run now sends its first burst once
  more on the idle core and holds its last sample for the first rx_clk edge
  that puts the nominal request 1 to 10 ns after a ring_clk edge. The bench
  finds that edge from the section's formulas and its recorded edges, and
  fails if the burst was not taken by an idle core, not checked exactly, or
  not placed.
* With dsp_clk faster than core_clk the words appear at the spacing of their
  core edges, each at its own dsp_clk phase, so a shift of two core cycles
  (24 ns) no longer fits the tolerance. The ring_reset run sends nopair
  burst 0 with dsp_clk at 8 ns and returns to 20 ns after its last word. The
  bench fails if the burst was not exact or no word waited for its own write.

Both parts pass at LANES 4 and 8. Each was seen failing on the good design
with its rule one cycle off in a scratch copy:

.. code-block:: text

   ERROR 370727.7 ns latency qpsk burst 4: placement not met (exact, idle core,
   request 93.6 ns after a ring_clk edge)
   ERROR ... latency ring_reset burst 0 word 0 (first): appeared at 22379.1 ns,
   allowed dsp_clk edges 22387.1 ns, ...

Run m8 is the same command with the bench of commit a1bdc96. Every check
passed, and all three mutants are caught:

.. code-block:: text

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   3,all,caught,"test=qpsk,lanes=4"  ERROR 370727.7 ns latency qpsk burst 4 word 0
     (first): appeared at 350453.1 ns, allowed dsp_clk edges 350533.1 ns, ...
   19,all,caught,"test=qpsk,lanes=4"  ERROR 370727.7 ns latency qpsk burst 4 word 0
     (first): appeared at 350433.1 ns, allowed dsp_clk edges 350533.1 ns, ...
   24,all,caught,"test=ring_reset,lanes=4"  ERROR 300827.7 ns latency ring_reset
     burst 0 word 1: appeared at 22419.1 ns, allowed dsp_clk edges 22411.1 ns

Run m9 is ``signoff run signoff/struvite_demod.toml --only
lock,design,bench,mutants,coverage,gatesim -j 8`` at commit a1bdc96, with the
idle check listed as an extra bench. Every check passed, with "all: 96.7% by
the design's own bench alone, which is what binds at a release" and
"control: 100.0% by the design's own bench alone", and mutant 30 as the only
survivor.

The release figure moves from 26 to 29 of 30. The one survivor over all
modules is mutant 30, a lost reset of a register that is always loaded before
use (record m4). The control figure is 19 of 20 in m8 and 20 of 20 in an
earlier m8 attempt, because the replacements for mutants proved equivalent
(109 to 111) are drawn anew in each run. The survivor in m8 is 111, the lost
reset of read_symbol, which record m4 shows is never used.

6. Record
=========

The bench figures were renewed with ``signoff run ... --record --only
lock,design,bench``, once with each bench (run rec1 at commit 39d388c and
run rec2 at commit a1bdc96). Each wrote bench_burst_cycles = 9315 to
runs/signoff.csv, the value it held, so the file did not change.

7. Not checked
==============

* apsk and dsp_stall run with random dsp_ready and clock stops, so their words
  are only bounded. So are both bursts of rx_reset, the cut and the waiting
  burst of core_reset and dsp_reset, and the burst of ring_reset that meets
  its ring reset.
* The first word of a burst whose previous burst was bounded is itself only
  bounded, and the rest of that burst is checked from the edges its first
  word allows.
* The bench takes a reset up to 2 us after a burst's last word as one that
  falls before its release. The section places the release within about
  1 us, so the window is conservative.
* The tolerance is argued from the synchronizers, not simulated. The
  dsp_clk limit of three core periods was simulated only at 20 ns with the
  core at 12 and 25 ns.
* The placed burst catches a clock start that is early. One that is a cycle
  late stays within the tolerance. There is one placed burst, 1.6 ns after
  its ring edge at both LANES values, and it relies on the fixed phases of
  the bench's clocks.
* The fast dsp_clk part covers one burst of one block (9 words), so the
  spacing between blocks at a fast dsp_clk is not exercised. The 8 ns
  dsp_clk is beyond the interface's 50 MHz and tests the section's rule in
  simulation only.
* The probe comparison and the one-cycle-off copies were scratch builds, not
  part of ``make test``.
