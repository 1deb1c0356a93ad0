===================================================================
f29: the settling count after a core reset, and the bench of record
===================================================================

Runs f29 and f30 are ``make signoff NUM_CORES=4`` on clean clones beside the
checkout, f29 with ``SIGNOFF_FLAGS=--record`` on commit eea05fc and f30 on
commit e0080bd, which adds the bench cases of the count and leaves the reset
repeater stage out of the build. Both build release 2.2 with a settling count
after each core reset in its RTL and the repair after the clock tree giving
slack beyond the target back for area. The lock now holds release 2.2's
bench, so struvite_demod is judged with it. The layouts that led to them
(g9 to g15) are described in section 3.

1. Verdicts
===========

f29 gave SIGNOFF PASS for struvite_demod and for struvite_demod_next, with
29 checks each, and wrote both record rows of runs/signoff.csv. Every own
script passed but reset-mend-cases, whose gate_acknowledge patch did not
apply to the RTL with the count. The patch and the count's cases came with
the next commits, and f30 ran them:

.. code-block:: text

   SIGNOFF PASS struvite_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS struvite_demod_next: 30 passed; not applicable: frozen, rebuilt, levels, faults
   reset-mend-cases: PASS, each case fails without its mend and passes on rtl/
   make signoff: every step passed

f30 took 61 minutes beside CI run m23, and its layout and every figure of
section 4 equal f29's: without the reset repeater stage the final database
routes at the same 2,121,689 um2 with the same slacks.

2. The settling count
=====================

A core reset withdraws a pending snapshot request, and the ring's
synchronizer may already have taken it. The ring then accepts it up to about
three ring_clk periods later and raises its acknowledge. Before the count a
core that had left reset and taken its half again saw the acknowledge low,
raised a new request and took the late acknowledge for its answer, so the
burst ran with the configuration of the withdrawn request while the ring
accepted the new request too and reloaded its held snapshot. The count
(settle_count in burst_control) holds every request back until 63 gated
core edges after the reset and keeps the root gate open until then, so the
request rises at the later of T + 1 and L + 65, where L is the core edge at
which the core leaves reset. A probe outside the bench saw snap_request rise
at L + 65 in every retake case, at LANES 4 and 8 and at 10.0 and 12.0 ns.

The bench in tb/next adds three withdrawn request cases to the ring_reset
run and three late acknowledge cases to the rx_reset run. On the RTL before
the count (tests/cases/hand/settling.patch), at LANES 4 and 10.0 ns:

.. code-block:: text

   ERROR 330377.1 ns withdrawn request case 0: entry 5 word 0: got 1 0 2f1f2f0f,
     expected 1 0 ef2fef5f
   ERROR 386921.3 ns late acknowledge case 0: entry 2 word 0: got 1 0 a06cad97,
     expected 1 0 2f1f2f0f

At 10.0 ns the bench's clock phases never close the root gate in the window
of the late acknowledge by the reset's place alone (50 placements over 0 to
100 ns), while at 12.0 ns they do. Each late acknowledge case therefore
stops dsp_clk across the core reset, which holds the output FIFO's clear and
with it the gate open, and places the first dsp_clk edge after the stop so
that the gate closes as the acknowledge reaches the core. Both runs take
up to 472.1 and 457.7 us of their 600 us at 12.0 ns.

3. Area
=======

The count is six flops and a compare. Layout g8 took it on the flow of run
f28 and routed 8,195 um2 over the floorplan check's bound. g9 repeats g8
with the logs kept. Its netlist and placement are within 1,605 um2 of f28's
before the tree, and the whole gap comes from the repair after the tree:

.. code-block:: text

   run  ends failing  rows of the repair after the tree      movable area after
   f28  10, -0.146 ns sizes 8,738, removes 2,400 buffers,   544,132 um2
                      adds 1,952, -0.3%
   g9   0, +0.004 ns  sizes 8,943 (+0.8%), buffer pass       558,294 um2
                      taken back, final +0.3%

That repair sizes every cell for a margin beyond the target. Where a few
ends fail it goes on to a buffer pass that takes more area out than the
sizing put in. Where none fails it upsizes about 10,000 cells and stops, so
the routed area of two netlists that differ by six flops differs by
14,000 um2. Two changes were tried at its cause, each on both netlists
(global route area against the bound of 2,122,394 um2):

=====  ===========================================  =============  =============
Run    Repair after the tree                        Count (um2)    No count (um2)
=====  ===========================================  =============  =============
g9     as in f28                                    2,130,346      2,116,523
g10    only the few-cells steps, as on the global   2,124,042      2,122,197 (g13)
       routes
g11    few-cells steps and slack for area           2,124,046      not run
g12    slack beyond the target for area             2,121,551      2,114,835 (g14)
       (tools/cts_settings.tcl)
=====  ===========================================  =============  =============

The few-cells steps leave the placement's buffers in, which the full repair
takes out on f28's netlist, so they cost area on both. With slack for area
the repair after the tree takes 2,459 buffers out and adds 1,746 on the
count's netlist, and sign-off's setup still meets, so it is kept
(tools/cts_settings.tcl). It gives back setup margin for the area: +0.111 ns
against f28's +0.275 ns. g12 routed at 2,121,689 um2, 705 um2 under
the bound, with +0.111 ns of setup and hold at sign-off. Its repeater stage
on the core reset tree found no branch over 600 um from its trunk, so
make no longer runs flow/reset_repeaters.tcl, which stays in the tree and
runs at commit b83741b.

The spare flops' delay cell, sized on the layout of run g6, puts them 3.00
to 3.19 ns after the root gate at ss in g12, 0.32 to 0.70 ns after the
core's gated leaves. Layout g15 took f30's clone with the delay cell of the
same footprint and the shortest delay (clkdlybuf4s15_2). The spare flops
came to 2.48 to 2.66 ns, inside the core leaves' 2.51 to 2.69 ns, but the
layout routed at 2,135,014 um2, 12,620 um2 over the bound, although the
spare flops start and end no timed path. It was not kept, and the README
lists the spread.

4. Figures
==========

The figures of release 2.2 before and after the count are listed in the
following table, from sign-off's report of struvite_demod and the project's
scripts.

==========================================  ====================  ====================
Figure                                      f28                   f29
==========================================  ====================  ====================
setup at ss, func                           +0.275 ns             +0.111 ns, branch
                                                                  metric to decision
                                                                  word
hold at ss, ff, func                        +0.530, +0.140 ns     +0.573, +0.111 ns
recovery at ss, removal at ff               +3.033, +0.157 ns     +3.094, +0.151 ns
setup at ss, hold at ff, shift              +12.912, +0.140 ns    +12.876, +0.111 ns
routed area, utilization                    2,116,602 um2,        2,121,689 um2,
                                            46.872%               46.984%
cell area, synthesized cells                549,362 um2, 33,745   554,449 um2, 33,858
power on the workload at tt                 46.37 mW (est.)       46.63 mW (est.)
static IR drop, VDD and VSS                 0.166%, 0.162%        0.164%, 0.163% (est.)
mutants, all and control                    30 of 30, 18 of 20    29 of 30, 18 of 20
coverage, lines and branches                99.5%, 99.0%          99.5%, 99.0%
core reset tree, delay at ss                3.127 ns              3.100 ns
recovery at ss, removal at ff of the tree   +5.476, +0.451 ns     +5.554, +0.455 ns
spare clusters, reach                       55, 244.0 um          51, 237.7 um
core gated leaves, ss                       2.31 to 2.77 ns       2.49 to 2.68 ns
spare flops, ss                             2.60 to 2.74 ns       3.00 to 3.19 ns
clock-stop at 10.0 ns                       47,517 core cycles    47,517 core cycles
==========================================  ====================  ====================

The mutant draw leaves 28 (the estimator's multiplier idle flag, which make
estimator-proof shows equivalent), 93 and 107, as in earlier draws.

The hand-off of run h30 (``make handoff`` and ``make liberty-check`` on
f30's build) passed: the abstract equals release 1.0.1's, the trial join
passes, 88 timed ports meet their budgets in both models, and scan_en keeps
+0.300 ns of hold at ff in the shift mode. CI run m23 (``.ci/run`` on a clean
clone of e0080bd, empty HOME) passed in 62 minutes beside f30, with the
clock-stop simulation at 12.0 ns at 43,268 core cycles (43,236 in four
states) and 102 dsp stops.

5. Not checked
==============

* The late acknowledge cases reach the window at 10.0 ns only with dsp_clk
  stopped across the reset. Without the stop that fault showed at 12.0 ns
  alone in the bench's clock phases.
* reset-mend-cases runs its cases at LANES 4 and 10.0 ns. At LANES 8 and at
  12.0 ns they were run in Verilator, with the same outcome.
* The spare flops now sit 0.32 to 0.70 ns after the core's gated leaves at
  ss. No metal-only change that uses one as a core register was tried.
* The dropped-burst handshake under an rx reset was worked by hand only. A
  withdrawn drop request is accepted at most 200 ns after the reset without
  delays, before the rx side's first look at the acknowledge (213.6 ns at the
  earliest), but 300 ns with a ring first stage that resolves one edge late,
  so a late acknowledge could then answer a new drop request. No case tests
  it and the RTL has no count for it (README, weaknesses).
