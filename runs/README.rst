===================
Struvite-DEMOD Runs
===================

1. Run table
============

Every run that decided something is listed in the following table, with its
record in this folder. Timing is setup at ss_100C_1v60 with 5% OCV and the
locked uncertainty. Before the clock tree the clocks are ideal, so hold is
given for information only. Overflow is the final density overflow of global
placement, because no run has been routed yet. Area is report_design_area with
the macros.

=====  =====  ==================  ========  ========  ========  ========  ==========  =====  ==========
Run    LANES  Stage reached       WNS (ns)  TNS (ns)  Hold      Overflow  DRC count   Util.  Area (um2)
=====  =====  ==================  ========  ========  ========  ========  ==========  =====  ==========
s1     4, 8   synthesis           record    record    n/a       n/a       n/a         n/a    record
p1     8      detailed placement  +0.332    0.000     not run   0.099     not routed  46.3%  not kept
p2     4      detailed placement  +0.673    0.000     -0.297    0.099     not routed  46.1%  2,079,657
r1     4      GDS                 +0.686    0.000     +0.118    0         0           46.3%  2,090,552
r2     4      GDS                 +1.299    0.000     +0.110    0         0           46.4%  not kept
=====  =====  ==================  ========  ========  ========  ========  ==========  =====  ==========

WNS and TNS are those of core_clk at ss, and hold is the worst hold slack at
either corner, in ns. From r1 on, overflow is that of global routing and the
DRC count that of the router. Record s1 gives the synthesis slack and area at
both values of LANES.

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
=====  ============================================  ==================================================
