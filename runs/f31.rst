==================================================================
f31: the spare flops' delay cell, and the bench of record renewed
==================================================================

Runs f31 and f32 are ``make signoff NUM_CORES=4`` on clean clones beside the
checkout, f31 with ``SIGNOFF_FLAGS=--record`` on commit 396aa4b and f32 on
commit 69f1d21, which adds f31's record row. Both build release 2.2 with the
stage that resizes the spare flops' clock delay cell on the routed database,
and judge struvite_demod with the lock's renewed bench, which holds the
settling count's cases. Trial k1 chose the cell on the database of run f30.

1. Verdicts
===========

.. code-block:: text

   f31  SIGNOFF PASS struvite_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        N/A   record       14 figures were written to runs/signoff.csv, not compared
        make signoff: every step passed
   f32  SIGNOFF PASS struvite_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
        make signoff: every step passed

f31 took 52 minutes beside CI run m24, which passed in 37 minutes on the same
commit, and f32 took 52 minutes alone. Every figure of f32 equals f31's. The bench check passes 18 of 18 items with the lock's bench in
place, the withdrawn request cases in the ring_reset run and the late
acknowledge cases in the rx_reset run among them. Hand-off h31 on f31's
build passed, with the abstract equal to release 1.0.1's, the trial join of
a chip grid, 88 ports meeting their budgets in both models and scan_en
holding +0.299 ns at ff in the shift mode.

2. The spare flops' skew
========================

The spare flops hang on a tree of their own behind the root gate and a
clkdlybuf4s50_2, which flow/spare_clocks.tcl places before the core tree is
built. On the layout of f30 that cell put them at 3.00 to 3.19 ns after the
root gate at ss, while the core registers lie at 2.49 to 2.68 ns. Counted as
sinks of the core domain, which they are, the core spread over 0.70 ns,
over the 0.6 ns skew limit. The clock report judged the spare tree as a group
of its own (0.19 ns) and gave the whole domain for reference only.

A shorter cell at the tree's build had fixed the spread but moved the whole
layout, which then routed 12,620 um2 over the area bound (g15). The cell is
therefore chosen on the routed database, where the core leaves' latency is
known. Trial k1 swapped four masters into f30's final database and ran the
clock report on it with the wires as routed:

.. code-block:: text

   cell               spare flops, ss    spare flops, ff
   clkdlybuf4s50_2    3.000-3.190 ns     1.210-1.280 ns   (as routed)
   clkdlybuf4s25_2    2.580-2.770 ns     1.040-1.100 ns
   clkdlybuf4s15_2    2.440-2.640 ns     0.990-1.060 ns
   clkdlybuf4s18_2    extraction stopped: clock_spares_delayed is open

Only clkdlybuf4s15_2 has the footprint of clkdlybuf4s50_2 (4.14 um). The
clkdlybuf4s25_2 and clkdlybuf4s18_2 are 3.68 um wide and would leave a gap
to fill, and the 18_2's output pin no longer met the routed wire.
flow/spare_delay_eco.tcl therefore swaps in clkdlybuf4s15_2 after the strap
stage, destroys the wires of its two nets (the root gate's output net, 3
pins, and clock_spares_delayed, 2 pins), routes them again incrementally and
fails on any violation that the router reports. On f31's database the stage
took 3 seconds and the router reported 0 violations and 0 antenna faults.

The clock report now has a row named core that holds every sink behind the
root gate, registers and spare flops, to the limits. On f30's database it
fails, as it must:

.. code-block:: text

   domain  corner  sinks  buffers  root_ns  insert_ns  first_ns  skew_ns  status
   core    slow     8082      748    0.610      3.190     2.490    0.700  FAIL
   FAIL: 1 clock tree measurements over their limits or without sinks

On f31's database it passes:

.. code-block:: text

   core          slow     8082      748      0.610      2.680      2.440    0.240  pass
   core          fast     8082      748      0.220      1.070      0.980    0.090  pass
   core_gated    slow     8031      674      0.610      2.680      2.490    0.190  pass
   core_spare    slow       51       74      0.610      2.630      2.440    0.190  pass
   core_ungated  slow       10       11      0.000      3.350      3.250    0.100  pass
   PASS: every tree within its limits at both corners, every gate with sinks

3. Figures before and after
===========================

The layout up to the strap stage equals f30's, with the same routed area.
The figures that moved are given in the following table. Setup (+0.111 ns
at ss), hold (+0.573 ns at ss, +0.111 ns at ff), the IR drop (0.164% and
0.163%) and the core reset tree (3.100 ns, +5.554 ns, +0.455 ns) did not
change.

=========================================  ===========  ===========
Figure                                     f30          f31, f32
=========================================  ===========  ===========
core skew behind the root gate, ss         0.70 ns      0.24 ns
core skew behind the root gate, ff         0.30 ns      0.09 ns
spare flops after the root gate, ss        3.00-3.19    2.44-2.63
sign-off core port skew, ss                0.116 ns     0.112 ns
recovery at ss                             +3.094 ns    +3.099 ns
removal at ss                              +0.402 ns    +0.398 ns
scan_en setup in the shift mode, ss        +12.876 ns   +12.881 ns
scan_en hold in the shift mode, ff         +0.300 ns    +0.299 ns
workload power at tt                       46.6264 mW   46.6251 mW
routed cell area                           2,121,689    2,121,689
=========================================  ===========  ===========

The recovery and removal figures belong to the core reset synchronizer on
the ungated branch. They moved by up to 5 ps while its clock arrival
(3.121 ns at ss) stayed as it was, and the cause was not traced. The spare
flops start and end no timed path, so no register-to-register slack moved.

4. Not checked
==============

The spare tree is still not balanced to the core registers by the tree
builder, and the cell is chosen for this layout alone. Trial k1 measured the
candidates with the wires as routed for the old cell, so its figures for
clkdlybuf4s25_2 are estimates, and no layout was built with it.
