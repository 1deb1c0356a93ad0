============================================================================
f26: the reset mends, scan_en timing and the spare clock tree of release 2.2
============================================================================

Run f26 is ``make signoff NUM_CORES=4 NEXT_SIGNOFF_FLAGS=--record`` on a
clean clone of commit 8047e95 with an empty HOME, beside the checkout. It
built release 2.2 with three reset mends in its RTL, sign-off's timing of
scan_en in the shift mode, the spare flops on a clock tree of their own and
the few-cells repair on the global routes, ran both sign-off configurations
and then every one of the project's own scripts, in 42 minutes. The
layouts that led to it (g1 to g7) and the two clean-clone runs before it
(f24 and f25) are described in section 4.

1. Verdicts
===========

f26 gave SIGNOFF PASS for struvite_demod_next with 29 checks passing while
it wrote the record, SIGNOFF OPEN for struvite_demod with the eight rows of
signoff/pending open, and ``make signoff: every step passed``. Its log was
not kept. Run f27 is the same command without ``--record`` on a clean clone
of 5c9402d, which holds f26's record. Its layout equals f26's (2,116,602 um2
and the same slacks at every corner), and it ended as follows, in 37
minutes:

.. code-block:: text

   SIGNOFF OPEN struvite_demod (not signed off): 22 passed; open: bench, coverage,
     mutants, gatesim, power, ir, goals, record; not applicable: frozen, rebuilt,
     levels, faults
   SIGNOFF PASS struvite_demod_next: 30 passed; not applicable: frozen, rebuilt,
     levels, faults
   make signoff: every step passed

The bench of record in the lock is still release 2.1's, so struvite_demod
keeps the eight open rows of signoff/pending that run it or take its
figures. Its record row also names the two figures that moved when sign-off
began to time scan_en (exceptions 21 to 20, timed endpoints 48,826 to
57,260). struvite_demod_next wrote its figures afresh (``--record``).

2. The reset mends and their cases
==================================

Each mend has cases in release 2.2's bench, which make reset-mend-cases runs
on a copy of the RTL with that mend taken out by a patch of tests/cases/hand
and on the RTL itself. The first error of each case on the RTL before its
mend was the following.

.. code-block:: text

   retake_free       ERROR 69793.1 ns core reset retake case 0: entry 2 word 2:
                       got 0 0 001f0f0f, expected 0 0 0f1f0f0f
   gate_acknowledge  ERROR 27313.1 ns snapshot after core reset case 0: entry 0 word 0:
                       got 1 0 a06cad97, expected 1 0 2f1f2f0f
                     ERROR 28227.7 ns snapshot after core reset case 0: first word of entry 0
                       at 27313.1 ns, expected at 27813.1 ns from G at 17177.7 ns
   second_clear      ERROR 95393.1 ns dsp double reset case 0: word 0 0 2f1f2f0f after
                       the dsp resets, not the dsp_first word of a later burst
   reset-mend-cases: PASS, each case fails without its mend and passes on rtl/

With the second_clear patch cut to its comment hunk the target failed, as it
must. The twelve runs of the bench pass on the RTL at LANES 4 and 8 at
10.0 ns and at LANES 4 at 12.0 ns in the four-state simulator. core_reset
and dsp_reset now take up to 447 and 463 us of their 600 us watchdog at
12.0 ns.

A review of the mends (Struvite-DEMOD Design Review, section 10) found the
retake exclusive in about 12,000 random trials and left two cases open, both
about a late ring acknowledge after a core reset (erratum 6 of the Interface
Specification). A count that raises no request for 63 core periods after a
core reset mends both (commit 41f7924), but its layout g2 routed over the
area bound, and it was taken out again (commit 73b68d2). g2 was built before
the spare tree and the few-cells repair of section 4, which later took the
same RTL from 2,123,992 to 2,116,239 um2, so the count was judged on a flow
that no longer stands.

Layout g8 therefore took the count again on the flow of run f28, beside the
acknowledge term of the gate enable (commit 41f7924 restored, with the gate
held open while either synchronized acknowledge is high), ``make gds`` at 4
threads on a clone beside the checkout. It routed at 2,130,589 um2, 8,195 um2
over the bound. The placed database was 788 um2 larger than f28's, and the
global route stage ended 13,823 um2 above f28's, where f28's own stage
shrank:

.. code-block:: text

   stage             f28 (um2)    g8 (um2)
   3_4 resized       2,109,549    2,110,337
   4_1 clock tree    2,118,891    2,120,171
   5_1 global route  2,116,523    2,130,346
   5_2 routed        2,116,582    2,130,589

A count of six flops and its compare moved the synthesis and the whole
repair course again, as in g2. With g2, g3 and g8 three layouts of the
count have missed the bound, so the RTL without it stays, and erratum 6
stays open. g8's clone was not merged, and nothing of it is on main.

3. scan_en at sign-off
======================

The shift constraints no longer hold scan_en at 1, so sign-off times it from
its 25 ns input budget to the scan enable of every register, with the
capture paths through the scan muxes. Before the change no path from scan_en
was timed in either mode. In run f26 the worst shift setup path at every
corner starts at scan_en:

.. code-block:: text

   setup/shift/ss_100C_1v60  12.912 ns, scan_en to u_stream_out/u_fifo/rd_clear_request/SCE
   setup/shift/ff_n40C_1v95  19.735 ns, scan_en to u_stream_out/u_fifo/rd_clear_request/SCE

The hand-off's port timing (run h27) gives scan_en +0.303 ns of hold at
ff. The record check of struvite_demod_next failed in run g1 on the figures
that this moved (exceptions 21 to 20, timed endpoints 48,876 to 57,260), and
f26 recorded them afresh.

4. Layouts g1 to g6 and run f24
===============================

The first layout of the mended RTL stopped at global placement, because
20 reach clusters left 4 logic cells over 240 um from every spare flop:

.. code-block:: text

   [ERROR FLW-0971] Spare cells: 4 logic cells lie over 240 um from every cluster's flop.

With up to 40 reach clusters it placed 55 clusters (24 added, 10 dropped).
The following table lists each layout at 4 threads. Area is
report_design_area with the macros, against the floorplan check's bound of
2,122,394 um2.

====  ===========================================  ==========  ==========  ==========================
Run   Change                                       Global      Routed      Result
                                                   route       (um2)
====  ===========================================  ==========  ==========  ==========================
g1    reset mends, 40 reach clusters               2,116,763   2,116,858   equal to f24's layout
g2    g1 with the settling count                   2,125,105   2,125,314   2,920 over the bound
g3    g2's tree stage, few-cells repair            2,123,514   not routed  over the bound
f24   make signoff on a clean clone of 1c312e0     2,116,763   2,116,858   clock report fails
g4    g1 with the spare flops' own tree            2,121,576   2,121,669   sign-off slew fails
g5    g4 with a sink slew limit on that tree       2,123,910   2,123,992   1,598 over the bound
g6    g5 with the few-cells repair                 2,116,161   2,116,239   passes, equal to f25
f25   make signoff on a clean clone of f16542d     2,116,161   2,116,239   stopped, spare list fault
g7    g6 with a delay cell at the spare tree, its  2,116,523   2,116,602   passes, equal to f26
      cells renamed
====  ===========================================  ==========  ==========  ==========================

In g2 one crossing end, 0.03 ns short on the global routes, made the repair
there size every cell again (2,501 resized cells and 718 buffers). The tree
stage's database already stood at 2,123,167 um2, so limiting that repair to
the cells of failing paths (g3) was not enough, and the RTL of g1 was kept.

Run f24 gave SIGNOFF PASS for struvite_demod_next and passed every own
script but the clock report:

.. code-block:: text

   core_ungated  slow       10       10      0.000      3.900      3.700    0.200  FAIL
   core_all      slow     8090        -      0.000      3.940      3.530    0.410  reference
   make signoff: failed: clock-report

The tree builder balances the ungated branch to the gated leaves, and the
gated tree had 15 levels and 3.53 to 3.79 ns of latency in its own estimate.
With the 55 spare flops' clock pins left open it built 12 levels and 2.97 to
3.23 ns. Joining the flops afterwards to the nearest net of the root gate's
tree left wires of up to 1,321 um and over 1 ns of slew at ss on placement
estimates, so the flops got a tree of their own behind one clkbuf_8 on the
root gate's output instead (g4). Its flop farthest from the others saw
0.158 ns of clock slew at tt, over sign-off's 0.15 ns, which a sink slew
limit of 0.2 ns mended (g5, 0.112 ns at ss), but g5 routed over the bound
after the repair on the global routes had sized every cell again. With
that repair limited to failing paths (tools/route_settings.tcl), g6 routed
at 2,116,239 um2. That repair found no setup violation, but its hold pass
lengthened one crossing of the output FIFO, whose two ends the route stage's
report gives 0.009 ns short of their bound on the router's estimate; sign-off
passes them on the routed database.

Run f25 was stopped in its DRC check, with every other check of
struvite_demod_next passed, because a review of the spare tree found that
the spare list refuses its root buffer:

.. code-block:: text

   fault  spare_clock_root has the prefix of a spare cell but no cluster and role of one

The same review found that a change using a spare flop as a core register
would have had to re-clock it over up to 566 um, or run it 0.4 to 1.0 ns
early at ss. In g7 the tree's cells are named clock_spares_* and a
clkdlybuf4s50_2 at its root puts the spare flops at 2.60 to 2.74 ns after
the root gate at ss, inside the core leaves' 2.31 to 2.77 ns:

.. code-block:: text

   core_gated    slow     8025      757      0.650      2.770      2.310    0.460  pass
   core_spare    slow       55       82      0.650      2.740      2.600    0.140  pass
   core_ungated  slow       10       10      0.000      3.220      3.190    0.030  pass
   core_all      slow     8090        -      0.000      3.420      2.960    0.460  reference

5. Figures of release 2.2
=========================

The figures of release 2.2 from run f27 (sign-off's report of
struvite_demod_next and the project's scripts) and from the hand-off of
run h27 on its database are listed in the following table. Each equals
run f26's.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
setup at ss, func                           +0.275 ns, branch metric pipeline
hold at ss, ff, func                        +0.530 ns, +0.140 ns
recovery at ss, removal at ff               +3.033 ns, +0.157 ns
setup at ss, hold at ff, shift              +12.912 ns (scan_en), +0.140 ns
scan_en hold at ff, shift (hand-off)        +0.303 ns
core port skew at ss, clock slew at tt      0.165 ns, 119.3 ps
routed area, utilization                    2,116,602 um2, 46.872%
cell area, synthesized cells                549,362 um2, 33,745
power on the workload at tt                 46.37 mW (est.)
static IR drop, VDD and VSS                 0.166%, 0.162% (est.)
burst latency, 512 symbols                  9,232 core cycles
mutants, all and control                    29 of 30, 18 of 20 (28 and 17 by the bench
                                            alone)
coverage, lines and branches                99.5%, 99.0%
core reset tree                             3.127 ns, 7 deep, 63 buffers, +5.476 ns
                                            recovery at ss, +0.451 ns removal at ff
spare cells                                 55 clusters, 660 cells, 4,473 um2, reach
                                            244.0 um
clock-stop at 10.0 ns                       47,517 core cycles (47,653 in four
                                            states), 102 dsp stops
==========================================  ==========================================

The mutant draw left 10, 93 and 107:

.. code-block:: text

   survivor 10 (all): rtl/stream_out.sv:119: u_stream_out.staged is never reset
   survivor 93 (control): rtl/sync_bit.sv:17: u_burst_control.u_snap_ack_sync.q is never reset
   survivor 107 (control): rtl/reg_ring.sv:137: '!drop_ack' stuck at 1 in
     'drop_request_synced && !drop_ack', in the logic of u_reg_ring.drop_ack

6. Mutant 10 and run f28
========================

Sign-off's mutant draw on the mended RTL left one mutant that the draw of
release 2.2 before the mends did not hold, mutant 10 (above). A staging word
that keeps its flag through a core reset reaches the DSP after the reset,
ahead of the next burst's dsp_first word, but only if the reset falls while
that word waits behind a full output FIFO. Every core reset case of the
bench ran with dsp_ready high. The core_reset run now holds dsp_ready low
after a burst's first word until the FIFO is full and words wait behind it,
resets the core, and requires the next word to be the dsp_first word of the
waiting burst, which must then arrive whole. On a copy of the RTL with the
flag kept through the reset, in Verilator:

.. code-block:: text

   ERROR 363853.1 ns core reset full FIFO: word 0 0 00000000 offered after the reset,
     not the dsp_first word of a later burst

The same copy also fails at start-up in a simulation from zero or unknown
register values, which sign-off's mutant runs do not show. On the RTL the
core_reset run passes at LANES 4 and 8 and at 10.0 and 12.0 ns, in 474.1 of
its 600 us at 10.0 ns and 519.6 us at 12.0 ns, and in the four-state
simulator. The case holds the reset past the fourth dsp_clk edge, because
the port monitor, a file of the bench of record, takes a word withdrawn
after core_rst_n has risen for a protocol error.

Run f28 is ``make signoff NUM_CORES=4`` on a clean clone of 08a3bd4, which
adds the case. Its layout and every figure of section 5 but the mutants
equal those of f26, and every own script passed, in 37 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1276 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/sync_bit.sv:17: u_burst_control.u_snap_ack_sync.q is never reset
           note: survivor 108 (control): rtl/reg_ring.sv:137: '!drop_ack' stuck at 1 in
             'drop_request_synced && !drop_ack', in the logic of u_reg_ring.drop_ack
   SIGNOFF PASS struvite_demod_next: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: every step passed

The draw gives 30 of 30 and 18 of 20, mutant 10 caught by the core_reset
run. Mutant 108 makes the change that mutant 107 made in f26.

7. Not checked
==============

* The hand-off (run h27) was built from run f27's database with
  SIGNOFF_RUN set to struvite_demod_next's run, since the hand-off refuses a
  verdict of SIGNOFF OPEN. Its manifest names release 2.1, the make
  default of that commit, which commit e1dc246 sets to 2.2. Run h26, the
  same on f26's build, was not read to its end.
* The clock-stop simulation at 12.0 ns ran in CI runs m21, on commit
  f16542d, whose RTL and bench equal those of f26, and m22, on 08a3bd4
  (43,268 core cycles, 102 dsp stops).
* make reset-mend-cases runs its cases at LANES 4 and 10.0 ns. At LANES 8
  and at 12.0 ns they were run by hand in the four-state simulator and in
  Verilator, with the same outcome.
* The cases of erratum 6 stand in a scratch bench of the review, which is
  not in the project. Layout g8 was judged by area, and neither sign-off
  nor the bench was run on it.
* A core reset of one core period with a word held under dsp_ready low is
  not tested (section 6).
* No metal-only change that uses a spare flop on the spare tree was tried.
* make period-timing, make power-report, make power-windows and make
  latency were not run for release 2.2.
