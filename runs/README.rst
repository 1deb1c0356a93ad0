===================
Struvite-DEMOD Runs
===================

1. Run table
============

Every run that decided something is listed in the following table, with its
record in this folder. Most of them reach global routing or the GDS. Timing
is setup at ss_100C_1v60 with 5% OCV and the locked uncertainty. Overflow is
that of global routing and the DRC count that of the router. Runs p1 and p2
stopped at detailed placement and fp3 in global placement, so their overflow
is the final density overflow of global placement, and their hold figure,
taken with ideal clocks, is given for information only. Area is
report_design_area with the macros.

=====  =====  ==================  ========  ========  ========  ========  ==========  =====  ==========
Run    LANES  Stage reached       WNS (ns)  TNS (ns)  Hold      Overflow  DRC count   Util.  Area (um2)
=====  =====  ==================  ========  ========  ========  ========  ==========  =====  ==========
s1     4, 8   synthesis           record    record    n/a       n/a       n/a         n/a    record
p1     8      detailed placement  +0.332    0.000     not run   0.099     not routed  46.3%  not kept
p2     4      detailed placement  +0.673    0.000     -0.297    0.099     not routed  46.1%  2,079,657
r1     4      GDS                 +0.686    0.000     +0.118    0         0           46.3%  2,090,552
r2     4      GDS                 +1.299    0.000     +0.110    0         0           46.4%  not kept
fp0    4      global route        +1.277    0.000     +0.136    0         not routed  46%    2,094,965
fp2    4      global route        +0.348    0.000     +0.151    69        not routed  46%    2,096,487
fp3    4      global placement    failed    n/a       n/a       25,741    not routed  n/a    n/a
fp4    4      GDS                 +1.115    0.000     +0.152    1         0           46%    2,094,475
fp5    4      global route        +0.671    0.000     +0.151    0         not routed  46%    2,092,727
fp6    4      global route        +1.129    0.000     +0.156    0         not routed  47%    2,102,947
fp7    4      global route        +1.162    0.000     +0.154    1         not routed  46%    2,082,001
fp8    4      global route        +1.094    0.000     +0.150    131       not routed  46%    2,095,892
sq     4      GDS                 +1.321    0.000     +0.135    0         0           46%    2,097,897
sq2    4      GDS                 +1.116    0.000     +0.146    0         0           46%    2,096,933
f6     4      GDS, sign-off       +1.444    0.000     +0.136    0         0           46.5%  2,097,897
st1    4      GDS, strap change   +1.444    0.000     +0.136    0         0           46.5%  2,097,897
f9     4      GDS, sign-off       +1.444    0.000     +0.136    0         0           46.5%  2,097,897
f11    4      GDS, sign-off       +1.444    0.000     +0.136    0         0           46.5%  2,097,897
f12    4      GDS, sign-off       +1.444    0.000     +0.136    0         0           46.5%  2,097,897
f14    4      GDS, sign-off       +1.161    0.000     +0.153    not kept  0           47%    not kept
f15    4      GDS, sign-off       +0.993    0.000     +0.149    1         0           46.6%  2,102,317
f16    4      GDS, sign-off       +0.992    0.000     +0.147    1         0           46.6%  2,102,379
pt2    4      detailed placement  +0.183    0.000     -0.287    0.099     not routed  46.7%  2,106,950
g1     4      GDS                 +0.393    0.000     +0.139    21        0           47.1%  2,126,004
g2     4      GDS                 +0.374    0.000     +0.139    1         0           46.8%  2,113,987
f18    4      GDS, sign-off       +0.2665   0.000     +0.143    1         0           46.8%  2,113,987
rt1    4      global route        +0.123    0.000     +0.149    3         not routed  46.9%  2,119,837
rt2    4      global route        +0.479    0.000     +0.145    not kept  not routed  47.2%  2,133,080
rt3    4      global route        +0.188    0.000     +0.146    6         not routed  47.1%  2,128,248
rt4    4      GDS, sign-off       +0.1117   0.000     +0.1367   2         0           46.9%  2,118,542
ar2    4      global route        +0.116    0.000     +0.146    not kept  not routed  47.0%  2,122,836
ar3    4      global route        +0.111    0.000     +0.149    2         not routed  46.9%  2,118,482
ar4    4      GDS                 not kept  not kept  not kept  12        0           47.1%  2,126,116
f19    4      GDS, sign-off       +0.1117   0.000     +0.1367   2         0           46.9%  2,118,542
f21    4      GDS, sign-off       +0.1117   0.000     +0.1367   2         0           46.9%  2,118,542
e1     4      GDS, metal ECO      +0.1117   0.000     +0.1367   n/a       0           46.9%  2,118,542
a0     4      GDS, rebuild        not kept  not kept  not kept  2         not kept    46.9%  2,118,542
a00    4      global route        +0.252    0.000     +0.497    1         not routed  46.8%  2,113,422
c1     4      GDS                 +0.034    0.000     +0.131    4         0           46.9%  2,116,831
r2     4      GDS                 +0.035    0.000     -0.054    not kept  not kept    47.1%  2,125,723
f22    4      GDS, sign-off       +0.1332   0.000     +0.1160   4         0           46.9%  2,116,831
f23    4      GDS, sign-off       +0.1332   0.000     +0.1160   4         0           46.9%  2,116,851
g1     4      GDS, sign-off       +0.150    0.000     +0.1264   0         0           46.9%  2,116,858
g2     4      GDS                 0.00      0.00      not kept  2         0           47.1%  2,125,314
g3     4      global route        -0.012    0.000     +0.082    not kept  not routed  47.0%  2,123,514
f24    4      GDS, sign-off       +0.150    0.000     +0.1264   0         0           46.9%  2,116,858
g4     4      GDS, timing         +0.4751   0.000     +0.1303   not kept  0           47.0%  2,121,669
g5     4      GDS                 not kept  not kept  not kept  not kept  0           47.0%  2,123,992
g6     4      GDS, timing         +0.3401   0.000     +0.1381   not kept  0           46.9%  2,116,239
f25    4      GDS, sign-off       +0.3401   0.000     +0.1381   0         0           46.9%  2,116,239
g7     4      GDS, timing         +0.2747   0.000     +0.1402   0         0           46.9%  2,116,602
f26    4      GDS, sign-off       +0.2747   0.000     +0.1402   0         0           46.9%  2,116,602
f27    4      GDS, sign-off       +0.2747   0.000     +0.1402   0         0           46.9%  2,116,602
f28    4      GDS, sign-off       +0.2747   0.000     +0.1402   0         0           46.9%  2,116,602
g8     4      GDS                 +0.09     0.000     not kept  not kept  0           47.2%  2,130,589
g9     4      global route        not kept  not kept  not kept  not kept  not routed  47.2%  2,130,346
g10    4      global route        +0.109    0.000     not kept  not kept  not routed  47.0%  2,124,042
g11    4      global route        not kept  not kept  not kept  not kept  not routed  47.0%  2,124,046
g12    4      GDS, timing         +0.1109   0.000     +0.1110   not kept  0           47.0%  2,121,689
g13    4      global route        not kept  not kept  not kept  not kept  not routed  47.0%  2,122,197
g14    4      global route        not kept  not kept  not kept  not kept  not routed  46.8%  2,114,835
f29    4      GDS, sign-off       +0.1109   0.000     +0.1110   3         0           47.0%  2,121,689
f30    4      GDS, sign-off       +0.1109   0.000     +0.1110   3         0           47.0%  2,121,689
g15    4      GDS                 not kept  not kept  not kept  not kept  0           47.3%  2,135,014
f31    4      GDS, sign-off       +0.1109   0.000     +0.1110   3         0           47.0%  2,121,689
f32    4      GDS, sign-off       +0.1109   0.000     +0.1110   3         0           47.0%  2,121,689
=====  =====  ==================  ========  ========  ========  ========  ==========  =====  ==========

WNS and TNS are those of core_clk at ss, and hold is the worst hold slack at
either corner, in ns. Record s1 gives the synthesis slack and area at both
values of LANES. The row of f6 gives sign-off's slack of the clean-clone run,
whose layout equals that of sq. Runs st1 and f9 hold the metal-only change of
release 1.0.1 on that layout (record st1), with cells, routing below met5 and
timing equal to those of f6. st1 ran no timing of its own, so its row gives
the figures of f9, which rebuilt the same layout on a clean clone, as did f11
and f12 with later benches. Runs fp0 to fp8 (record p3) try the placement
guides on the netlist of r2 with the frozen outline, and their utilization and
area are those of report_design_area. fp3 overflowed in global placement and
stopped in detailed placement. Runs sq and sq2 build the netlist with the
table of squares (record eq1), sq with the flow's settings and sq2 with the
tree's skew bound at 0.25 ns in place of 0.4 ns, which made the ungated core
branch 0.2 ns longer, so the bound was left at 0.4 ns.
Runs f14 to f16 hold the clock gates of release 1.1. f14 is the first routed
build with all 31 gates, whose figures were not kept beyond the slacks and
utilization. f16 adds a repair of the test_mode net on the global routes to
the layout of f15 (record f16). pt2 is a placed trial of release 1.1's RTL
synthesized and placed with the core at 10.0 ns, timed at that period with
ideal clocks (record pt1). Runs g1 and g2 take the core at 10.0 ns to the
GDS with the released flow, g1 with release 1.1's RTL and g2 without the ACS
unit gate, and their slacks are the flow's own after extraction (record g1).
Their overflow is the tracks over the adjusted capacity after global
routing, all on edges with free tracks. f18 rebuilt g2's layout on a clean
clone of release 2.0 and gives sign-off's slacks (record f18).
Runs rt1 to rt4 add the spare cells and the core reset tree of release 2.1
to release 2.0's netlist and floorplan, and ar2 to ar4 try to pay for them in
area (record rt1). Their figures at global route are the flow's own on the
global routes, and their area is the cell area of flow/area_ledger.py or
report_design_area. rt4 gives sign-off's slacks of run s2, whose layout t8
rebuilt with the same DEF; the flow's own figure after extraction was
+0.052 ns. f19 rebuilt the same layout on a clean clone of release 2.1
(record f19).

The sign-off runs of the bench and the mutants are listed in the following
table.

=====  ============================================  ==================================================
Run    Command                                       Result
=====  ============================================  ==================================================
b1     ``signoff run ... --only lock,design,bench``  lock, design and bench pass, burst_cycles 5,117
                                                     at LANES 8
m1     ``... --only lock,design,bench,mutants``      no mutant run: the workload failed on the RTL as
                                                     the mutation step reads it (record m3)
m2     same                                          24 of 30 caught at LANES 4 (bar 26), control passes
b2     same (bench part of m3)                       all twelve runs pass at LANES 4, burst_cycles 9,315
m3     same                                          26 of 30 caught, control passes: PASS
c1     ``make clock-stop``                           passes, 45,867 core cycles, no idle gated edge
f1     ``signoff run signoff/struvite_demod.toml``   FAIL on one crossing (scan lockup on a first stage)
f2     same, with ``--record``                       every check passes; FAIL only on the stale
                                                     pending row of the record
f3     ``make signoff`` on a clean clone             28 checks and every own script pass; record open
f4     ``signoff run signoff/struvite_demod.toml``   SIGNOFF PASS, 30 checks
ir1    ``... --only power,ir`` on r2, new feed       0.214% (VDD), 0.212% (VSS), record ir1
m4     ``... --only lock,design,bench,mutants,``     26 of 30, control 19 of 20, coverage 99.5% and
       ``coverage`` with the new bench runs          98.9%: PASS (record m4)
m5     same, with the idle check as a second bench   all pass; 28 of 30 with the second bench, 26 of
                                                     30 by the design's own bench
m6     ``... --only lock,design,bench,mutants``      all pass on the RTL with the table of squares;
       with the idle check listed                    28 of 30, 26 by the design's own bench, control
                                                     20 of 20 (record m4, section 6)
eq1    ``... --only rtl`` on synthesized netlists    51 of 25,494 points on random cycles (record eq1)
eq2    same, with the table of squares               20 points on random cycles, all in the
                                                     estimator's product (record eq1)
f5     layout, timing and power groups on fp4        19 checks pass, DRC and LVS clean; goals not
                                                     measured without the bench
t1     ``... --only slack,clocks,electrical`` on sq  pass, setup +1.444 ns, hold +0.136 ns
f6     ``make signoff`` on a clean clone, b282a19    SIGNOFF PASS, 28 checks, every own script passes;
       with ``--record``                             record f6
f7     ``signoff run ... --release`` on the          stopped after 20 minutes in favour of f8
       database of f6
f8     ``make signoff`` with ``--release`` and       SIGNOFF PASS, 29 checks, nothing open, every own
       ``make handoff``, clean clone of 4b5974a      script and the hand-off checks pass (record f6)
st1    ``--only frozen`` on the strap change, its    frozen 17 of 17; GDS layer, feed-point and abstract
       own checks and the trial join                 checks pass, and fail on release 1.0 and on bad
                                                     inputs; trial join fails on release 1.0's abstract
                                                     and passes on the new one (record st1)
f9     ``make signoff`` on a clean clone, df6bde2    SIGNOFF PASS, 30 checks incl. frozen and record,
       (release 1.0.1), and ``make handoff``         every own script and the hand-off checks pass
                                                     (record f9)
f10    ``signoff run ... --release`` on the          SIGNOFF PASS, 30 checks, nothing open, 26 of 30
       database of f9                                mutants by the design's own bench (record f9)
lt1    ``make latency`` and the latency section's    every burst at LANES 4 and 8 agrees with the
       formulas against a probe on the RTL           section; steps of 31, 27, 322, 362, 8,213, 242
                                                     and 15 cycles on an idle core (record lt1)
gs1    ``--only gatesim``, bench of 39d388c          24 of 24 items pass (record lt1)
rec1   ``--record --only lock,design,bench``,        bench_burst_cycles 9,315 written, unchanged
       39d388c
m7     ``--only lock,design,bench,mutants,``         26 of 30 caught, 3, 19 and 24 survive within the
       ``coverage`` without the idle check, 39d388c  stated tolerance (record lt1)
f11    ``make signoff`` on a clean clone, 39d388c    SIGNOFF PASS, 30 checks, every own script passes;
                                                     every figure but the bench time equals f9's
pw1    ``make power-report`` and ``make              75.447 mW split by unit, bank and SRAM, equal to
       power-windows`` on the database of f9         f9 in every class; 93.27 mW running, 14.08 mW
                                                     stopped (record pw1)
m8     as m7, bench of a1bdc96                       29 of 30 caught, only 30 survives (record lt1)
m9     ``--only lock,design,bench,mutants,           every check passes, 96.7% all and 100% control
       coverage,gatesim`` with the idle check,       by the design's own bench (record lt1)
       a1bdc96
rec2   ``--record --only lock,design,bench``,        bench_burst_cycles 9,315 written, unchanged
       a1bdc96
f12    ``make signoff`` on a clean clone, a1bdc96    SIGNOFF PASS, 30 checks, every own script passes;
                                                     29 of 30 by the sign-off bench (record f12)
f13    ``signoff run ... --release`` on the          SIGNOFF PASS, 30 checks, nothing open, 29 of 30
       database of f12                               mutants by the sign-off bench (record f12)
l1     ``make liberty-check`` on r2's views          every port budget met, model within 0.11 ns of
                                                     the routed block (record l1)
l2     ``make liberty-check`` on f6's views          every port budget met, model within 0.15 ns of
                                                     the routed block (record l1)
f14    ``signoff run`` on the first routed build     every check passes but rtl (a FIFO storage array
       with all 31 gates                             that its synthesis could not map) and mutants (the
                                                     extra bench did not build); 43.60 mW; the routed
                                                     scan chain check failed on 14 gates (record sc2)
m10    ``--only lock,design,bench,mutants,``         PASS, 28 of 30 and 17 of 20 by the sign-off bench,
       ``coverage``, 7afd2a7                         five survivors (record f16, section 5)
gc1    ``make gate-check`` and incomplete            31 gates pass on all twelve runs, the incomplete
       enables, c6918bc                              enables fail (record gc1)
sc2    ``make scan-check`` and                       one rule across nested gates passes the 550 links
       ``make scan-chains-selftest``, placed build   that failed before, and the three broken DEFs fail
                                                     (record sc2)
f15    ``make signoff`` on a clean clone, a577ce3    SIGNOFF FAIL on crossings, electrical and record;
                                                     every own script passes; 42.98 mW (record f16)
pw2    ``make power-report`` and ``make              42.983 mW by unit, bank, SRAM and gate against pw1;
       power-windows`` on the database of f15        50.55 mW running, 14.05 mW stopped (record pw2)
cr1    ``--only crossings``, FIFO entry renamed      14 of 14 items pass (record f16)
el1    ``--only slack,electrical`` with the test     every item passes, setup +0.992 ns, hold +0.147 ns
       mode repair                                   (record f16)
rec3   ``--record`` on the layout of el1             SIGNOFF PASS, 29 checks, 14 figures written
                                                     (record f16)
f16    ``make signoff`` on a clean clone, a4e6e5d    SIGNOFF PASS, 30 checks with the lock and the
       (release 1.1), and ``make handoff``           power goal (42.98 mW), every own script and the
                                                     hand-off checks pass (record f16)
f17    ``signoff run ... --release`` on the          SIGNOFF PASS, 30 checks, nothing open, 28 of 30
       database of f16                               and 17 of 20 mutants by the sign-off bench
                                                     (record f16)
ab1    ``make handoff``, ``make liberty-check``      abstract equal to release 1.0.1's, altered copies
       and ``make abstract-compare-selftest``        fail; port budgets met; trial join passes (record
                                                     ab1)
bs1    ``make clock-stop`` at 12.0 and 10.0 ns, the  clock-stop 43,268 and 47,517 core cycles; twelve
       twelve runs at both, mutants by hand and in   runs pass at both; 102 caught by the sign-off
       sign-off's mutant netlist, bench of ca15dc8   bench, 15 and 96 by the bound checks, 93 by hand,
                                                     28 proved without effect (record bs1)
m11    ``--only lock,design,bench,mutants,           lock fails on the two changed bench files, every
       coverage,gatesim``, ca15dc8                   other check passes; 28 of 30 and 18 of 20 by the
                                                     sign-off bench, 48 of 50 with all (record bs1)
pt1    ``make period-timing PERIOD_NS=10.0`` on the  -0.688 ns, 664 failing endpoints in six classes;
       database of f16                               +0.992 ns at 12.0 ns as signed off (record pt1)
lc2    ``make handoff`` and ``make liberty-check``   ss and ff models read back, every budget met;
       on the database of f16                        90 port slacks of the flat forms equal (record
                                                     lc2)
m12    ``.ci/run`` on a clean clone, 56ed4fc, with   lock passes again; 28 of 30 and 17 of 20 by the
       the bench of bs1 in tb/next                   locked sign-off bench, 29 of 30 and 19 of 20 with
                                                     the extra benches (record m12)
t20    ``signoff run ... --only timing`` on the      every timing check passes in both modes at every
       layout of g2 at 10.0 ns                       corner, setup +0.2665 ns, hold +0.143 ns (record
                                                     f18)
rec4   ``--record`` on the layout of t20             SIGNOFF PASS, 29 checks, 14 figures written
                                                     (record f18)
pt3    ``make period-timing PERIOD_NS=10.0`` on the  no class fails at 10.0 ns, ACS loop +0.484 ns,
       database of t20                               +2.485 ns at 12.0 ns (record f18)
cs12   ``make clock-stop CLOCK_STOP_PERIOD=12.0``    passes in both simulators, 43,268 and 43,209 core
       with the RTL of release 2.0                   cycles (record f18)
f18    ``make signoff SIGNOFF_FLAGS=--release``,     SIGNOFF PASS, 30 checks with the lock, the record
       ``make handoff`` and ``make liberty-check``   and the period, power, burst and die goals,
       on a clean clone, eb3b360 (release 2.0)       nothing open, 29 of 30 and 18 of 20 mutants by
                                                     the locked bench; every own script and the
                                                     hand-off checks pass (record f18)
m13    ``.ci/run`` on a clean clone, bef4196         make test passes in 18 min 06 s: lock, bench,
                                                     mutants (29 of 30 and 18 of 20 by the locked
                                                     bench), coverage, clock-stop at 10.0 and 12.0 ns,
                                                     placement at 46.6%, equivalence and the early run
rt0    ``make reset-tree-check`` and ``make          core reset: 449 pins, 81 buffers, 23 in series,
       area-ledger`` on rec4 (release 2.0)           7.625 ns at ss, recovery +0.638 ns, removal
                                                     +0.178 ns at ff; 2,113,987 um2, 8,407 under the
                                                     bound (record rt0)
ar1    ``repair_timing -recover_power`` on the       no cell changed at 100% with 0.15 and 0 ns of
       global routes of rt3                          margin and at 50% with 0.05 ns (record rt1)
sc1    spare flops moved onto the nearest leaf of    latest core arrival 3.12 ns, some spares 1,000 um
       the root gate's branch after the tree         from a leaf; dropped (record rt1)
s2     ``signoff run`` on the layout of rt4          every check passes; setup +0.1117 ns, hold
                                                     +0.1367 ns, core tree 2.598 ns, recovery +6.192
                                                     ns (record rt1)
lk2    ``--only lock`` with a pending row of the     fails: "1 pending rows are not on the locked
       project's own                                 list" (record rt1)
rec5   ``--record`` on the layout of rt4             SIGNOFF PASS, 29 checks, 14 figures written
                                                     (record f19)
pt4    ``make period-timing`` on the database of s2  no class fails at 10.0 ns, ACS loop +0.192 ns,
                                                     crossing bounds +0.112 ns (record f19)
pw3    ``make power-report`` on the database of s2   45.725 mW by unit, bank, SRAM and gate, within
                                                     0.19 uW of sign-off in every class (record f19)
pw4    ``make power-windows`` on the routed netlist  59.55 mW running, 14.13 mW stopped, weighted sum
       of rt4                                        within 0.01% of sign-off (record f19)
mh1    mutants 15 and 96 by hand in the idle-check   15 caught in every run at 10.0 and 12.0 ns, 96 in
       bench                                         the workload runs, 7 edges under the limit at
                                                     10.0 ns (record f19)
m14    ``.ci/run`` on a clean clone, 563ac20         make test passes in 15 min 31 s (record f19)
f19    ``make signoff SIGNOFF_FLAGS=--release``,     SIGNOFF PASS, 30 checks with the lock, the record
       ``make handoff`` and ``make liberty-check``   and the period, power, burst and die goals,
       on a clean clone, 563ac20 (release 2.1)       nothing open, 29 of 30 and 18 of 20 mutants by
                                                     the locked bench; every own script, the reset
                                                     tree check and the hand-off checks pass (record
                                                     f19)
e0     ``make eco-plan`` on release 2.1's routed     12 spare cells in clusters 11 and 19, 29 nets
       database, ``make eco-window-case`` and        changed, worst 0.375 ns at ss (126 um from an
       ``make eco-drop-case``                        a22o_1); the window case fails on release 2.1's
                                                     RTL, the drop case on both (record e0)
f21    ``make signoff SIGNOFF_FLAGS=--release``,     SIGNOFF PASS for struvite_demod (30 checks)
       ``NUM_CORES=8``, clean clone of eb32648       and struvite_demod_eco1 (frozen and goals
                                                     with no cell added, removed, moved or
                                                     resized); every own script passes on both
                                                     builds; 71 min (record e1)
e1     ``make eco`` in run f21: the metal-only       12 spare cells, 30 nets rerouted, 0 router
       change of release 2.1 into release 2.1.1      violations, masks li1 to met4 and their vias
                                                     change, met5 and via4 do not (record e1)
h21    ``make eco-handoff``, ``make handoff`` and    both hand-offs built with their abstract
       ``make liberty-check`` for release 2.1.1 on   compare and trial join; release 2.1.1's
       run f21's build, commit df37214               models meet the port budgets at ss and ff
                                                     (record e1)
m16    ``.ci/run`` on a clean clone, df37214         make test passes in 14 min, with the copy's
                                                     lock and design checks and the window case
                                                     (record e1)
a0     ``make gds`` at 4 threads on commit 9f96664,  routed area 2,118,542 um2 as in f21; area by
       then ``make area-causes`` at each stage;      reason, unit and net; the four-state failure
       ``make force-case``                           comes from the forced pin (record a0)
a1     area price of speed, slack for area and       price 0 cuts the rebuilt logic by 8,756 um2;
       kept or lightly rebuilt logic on release      with the spare lattice the best routes at
       2.2 (runs a06 to k2), and the spare lattice   2,116,831 um2, 2,844 over the aim (record a1)
f22    ``make signoff NUM_CORES=4`` on a clean       SIGNOFF FAIL: core_reset_branch_4/A 0.5261 ns
       clone of c7a7ff8                              of transition at ss; every own script passed
                                                     (record f23)
r1     reset trunks bounded to 900 um in the flow    0.570 ns at a new level of the tree (record f23)
r2     r1 with four trunks on the root               slew passes, 3,329 um2 over the bound, shift
                                                     hold -0.054 ns at ff; dropped (record f23)
f23    ``make signoff NUM_CORES=4                    SIGNOFF PASS struvite_demod_next, SIGNOFF
       NEXT_SIGNOFF_FLAGS=--record`` on a clean      OPEN struvite_demod with the bench rows,
       clone of 592120b                              every own script passed, 32 min (record f23)
h23    ``make handoff`` and ``make liberty-check``   abstract equals release 1.0.1's, trial join
       on run f23's build, SIGNOFF_RUN of the next   passes, 88 ports meet their budgets at ss
       configuration                                 and ff (record f23)
m17    ``.ci/run`` on a clean clone, a6c53e6         make test passes in 13.7 min
m18    ``.ci/run`` on a clean clone, 592120b         make test passes in 14.5 min (record f23)
m19    ``.ci/run`` on a clean clone, 4d874a9         make test passes in 13.4 min
g1     reset mends and spare reach clusters up to    routed 2,116,858 um2; SIGNOFF PASS of the next
       40, ``make gds`` at 4 threads                 configuration but the record (record f26)
g2     g1 with a settling count after a core reset   2,125,314 um2, 2,920 over the bound; the count
                                                     is taken out (record f26)
g3     g2's tree stage with the few-cells repair on  2,123,514 um2 at global route, over the bound
       the global routes                             (record f26)
f24    ``make signoff NUM_CORES=4`` on a clean       SIGNOFF PASS struvite_demod_next; the clock
       clone of 1c312e0                              report fails, ungated branch 3.90 ns at ss
                                                     (record f26)
g4     spare flops on a tree of their own            ungated 3.21 ns; spare_c17_flop clock slew
                                                     157.6 ps at tt, over 150 (record f26)
g5     g4 with a sink slew limit on the spare tree   2,123,992 um2, over the bound (record f26)
g6     g5 with the few-cells repair on the global    2,116,239 um2; sign-off timing passes, setup
       routes                                        +0.340 ns, hold +0.138 ns (record f26)
f25    ``make signoff NUM_CORES=4`` on a clean       stopped in DRC, every other check of the next
       clone of f16542d                              configuration passed; the spare list refuses
                                                     spare_clock_root (record f26)
g7     spare tree behind a delay cell, its cells     spare flops 2.60 to 2.74 ns after the root
       named clock_spares_*                          gate at ss; 2,116,602 um2; sign-off timing
                                                     passes (record f26)
f26    ``make signoff NUM_CORES=4                    SIGNOFF PASS for struvite_demod_next (29
       NEXT_SIGNOFF_FLAGS=--record`` on a clean      checks, record written), SIGNOFF OPEN for
       clone of 8047e95                              struvite_demod with the eight pending rows,
                                                     every own script passes, 42 min (record f26)
h26    ``make handoff`` and ``make liberty-check``   not read to its end
       on run f26's build
m21    ``.ci/run`` on a clean clone, f16542d         make test passes in 33 min, beside a sign-off
                                                     run
f27    ``make signoff NUM_CORES=4`` on a clean       layout equal to f26's; SIGNOFF PASS for
       clone of 5c9402d (f26's record)               struvite_demod_next (30 checks), struvite_demod
                                                     as in f26, every own script passes, 37 min
                                                     (record f26)
h27    ``make handoff`` and ``make liberty-check``   abstract equals release 1.0.1's, trial join
       on run f27's build                            passes, 88 ports meet their budgets in both
                                                     models, scan_en hold +0.303 ns at ff in shift
m22    ``.ci/run`` on a clean clone, 08a3bd4         make test passes in 26.4 min; clock-stop at
                                                     12.0 ns 43,268 core cycles (43,236 in four
                                                     states), 102 dsp stops
g8     the settling count of 41f7924 with the        2,130,589 um2, 8,195 over the bound; the count
       acknowledge term, ``make gds`` on the flow    stays out (record f26)
       of f28
f28    ``make signoff NUM_CORES=4`` on a clean       layout equal to f26's; SIGNOFF PASS for
       clone of 08a3bd4 (bench case for mutant 10)   struvite_demod_next (30 checks), mutants 30 of
                                                     30 and 18 of 20, mutant 10 caught by
                                                     core_reset; struvite_demod as in f26; every own
                                                     script passes, 37 min (record f26)
g9     the settling count (6584036), ``make``        2,130,346 um2 at global route, as g8; the repair
       ``grt`` on the flow of f28, logs kept         after the tree upsizes 10,006 cells where no end
                                                     fails (record f29)
g10    g9 with only the few-cells steps in the       2,124,042 um2, over the bound (record f29)
       repair after the tree
g11    g10 with slack beyond the target for area     2,124,046 um2, over the bound (record f29)
g12    g9 with slack beyond the target for area      2,121,689 um2 routed, 705 under the bound; setup
       (tools/cts_settings.tcl), ``make gds``        +0.111 ns and hold +0.111 ns at sign-off (record
                                                     f29)
g13    f28's RTL with the repair of g10              2,122,197 um2 at global route (record f29)
g14    f28's RTL with the repair of g12              2,114,835 um2 at global route (record f29)
f29    ``make signoff NUM_CORES=4                    SIGNOFF PASS for struvite_demod and
       SIGNOFF_FLAGS=--record`` on a clean clone of  struvite_demod_next (29 checks each, records
       eea05fc, with the renewed lock                written); every own script but reset-mend-cases
                                                     passes, 52 min (record f29)
f30    ``make signoff NUM_CORES=4`` on a clean       layout equal to f29's; SIGNOFF PASS for
       clone of e0080bd (the count's cases, no       struvite_demod and struvite_demod_next (30
       reset repeater stage)                         checks each); every own script passes, 61 min
                                                     (record f29)
m23    ``.ci/run`` on a clean clone, e0080bd         make test passes in 62 min beside f30;
                                                     clock-stop at 12.0 ns 43,268 core cycles
h30    ``make handoff`` and ``make liberty-check``   abstract equals release 1.0.1's, trial join
       on run f30's build                            passes, 88 ports meet their budgets in both
                                                     models, scan_en hold +0.300 ns at ff in shift
g15    f30 with the spare tree's delay cell          spare flops 2.48 to 2.66 ns at ss; 2,135,014
       clkdlybuf4s15_2, ``make gds``                 um2, 12,620 over the bound; not kept (record
                                                     f29)
k1     f30's final database with four delay cells    clkdlybuf4s15_2, same footprint, puts the spare
       swapped in for the spare tree, clock report   flops at 2.44 to 2.64 ns at ss inside the core's
       with the wires as routed                      2.49 to 2.68 ns (record f31)
f31    ``make signoff NUM_CORES=4                    SIGNOFF PASS for struvite_demod with the
       SIGNOFF_FLAGS=--record`` on a clean clone of  renewed bench (29 checks, record written); core
       396aa4b (spare delay stage, one               skew 0.24 ns with the spare flops; every own
       configuration)                                script passes, 52 min (record f31)
f32    ``make signoff NUM_CORES=4`` on a clean       layout equal to f31's; SIGNOFF PASS for
       clone of 69f1d21 (f31's record row)           struvite_demod (30 checks, record within its
                                                     bounds); every own script passes, 52 min
                                                     (record f31)
m24    ``.ci/run`` on a clean clone, 396aa4b         make test passes in 37 min beside f31
h31    ``make handoff`` and ``make liberty-check``   abstract equals release 1.0.1's, trial join
       on run f31's build                            passes, 88 ports meet their budgets in both
                                                     models, scan_en hold +0.299 ns at ff in shift
=====  ============================================  ==================================================
