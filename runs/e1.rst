================================================================
Run e1: release 2.1.1, the metal-only change and its sign-off
================================================================

1. Summary
==========

Release 2.1.1 changes release 2.1 in the metal layers alone, as planned in
record e0. ``make eco`` runs flow/eco_status.tcl on release 2.1's
6_final.odb in build/eco1, at eight threads, and then the flow's final
report and GDS stages on the result. The stage and both sign-off
configurations were run in run f21, ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` on a clean clone of commit eb32648, which rebuilt release 2.1
from the committed sources, made the change and printed SIGNOFF PASS for
struvite_demod and for struvite_demod_eco1 with nothing open. Every one of
the project's own scripts passed on both builds. The run took 71 minutes.
Its release 2.1.1 DEF has the SHA-256 4e3dbf65f488df97..., that of the
working build on which the record run rec_eco1 was taken, so the stage
repeated exactly on another machine at eight threads.

.. image:: e1_spares.png

The picture is the routed layout of release 2.1.1 with the spare cells and
the core reset tree in colour (``make spare-picture FLOW_NAME=eco1``).

2. Edits
========

The stage finds every object by query and checks, before it takes a cell,
that the cell is a spare of the named cluster with its inputs still on the
tie net. It clears dont_touch on the cells and nets that it edits and sets
it again after. It then makes these edits:

* The reset pins of the 27 held status flops (status_phase, status_symbols,
  status_frequency) leave their core reset leaf nets and join the HI output
  of the conb_1 of cluster 11 (8 pins) or cluster 19 (19 pins).
* spare_c11_flop takes the CLK of its neighbour status_ack
  (clknet_leaf_9_ring_clk), the ring reset (net1600) on RESET_B, and its D
  from spare_c11_mux, whose select is scan_en (net17199), whose A1 is the
  previous register of the ring chain (completed_bursts[0]) and whose A0 is
  the load mux. The flop's output feeds the scan input of status_ack.
* The load mux spare_c19_mux selects the snapshot's modulation bit
  (snapshot[0]) on the status load enable (net1609) and the register's own
  value otherwise. Its output goes south on spare_c19_buf, and the
  register's value goes north on spare_c11_inv_0 and spare_c19_inv_0.
* Bit 50 of the ring register takes next | (capture & last_modulation) from
  spare_c19_aoi and spare_c19_inv_1, and bit 60 takes next | capture from
  spare_c11_nor_0 and spare_c11_inv_1.

The 30 changed nets lose their wires, and the global router's incremental
mode and the detailed router route them again. The detailed router ended
with 0 violations after it had found 6 on its first pass:

.. code-block:: text

   Clusters: south 11, north 19
       Completing 100% with 6 violations.
   Viol/Layer        mcon   met1   met3
   Cut Spacing          1      0      0
   NS Metal             0      4      0
   Short                0      0      1
       Completing 100% with 0 violations.
   Total wire length = 2154452 um.

The drive of each changed net at ss with the routed parasitics is that of
the plan within the figures of record e0 (worst 0.375 ns, the existing
a22o_1 of ring[50] at 126 um), and sign-off's electrical check passed.

3. Before and after
===================

The two releases compare as follows. Release 2.1 figures are those of
run f21's struvite_demod configuration on the rebuilt release 2.1 database,
which equal run f19's, and release 2.1.1 figures are those of its
struvite_demod_eco1 configuration and the project's scripts on build/eco1.

======================================  ===============  ===============
Figure                                  Release 2.1      Release 2.1.1
======================================  ===============  ===============
Cells added, removed, moved, resized    n/a              0, 0, 0, 0
Nets rerouted (frozen check)            n/a              30
Masks changed                           n/a              9 (li1 to met4)
Setup at ss, 5% OCV                     +0.1117 ns       +0.1117 ns
Hold at ff                              +0.1367 ns       +0.1367 ns
Timed endpoints                         48,826           48,802
Wire length                             2.1530 m         2.1545 m
Power on the workload at tt             45.726 mW        45.726 mW
Static IR drop                          0.164%           0.164%
ring tree sinks, insertion, skew (ss)   133, 1.25, 0.09  134, 1.26, 0.10
core gated branch sinks                 8,059            8,058
Core reset tree pins                    449              422
Scan chain 7, spare flops on chains     1,042, 0         1,043, 1
Mutants caught, all and control         29/30, 18/20     29/30, 18/20
Status window case (core_reset)         fails            passes
Drop window case (drop_window)          fails            fails (open)
revision field                          0                1
======================================  ===============  ===============

The core gated branch loses a sink because the spare flop moved from a core
leaf to a ring leaf. The timed endpoints fall by the 27 tied reset pins and
rise by the three pins of the new register's timing checks.

4. Sign-off lines
=================

Sign-off's summary lines of run f21 for the change were these:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 629 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  drc          3 of 3 items passed, 2678 s
   SIGNOFF PASS struvite_demod_eco1

The masks changed are those of doc/struvite_demod_masks.txt in the hand-off
of release 2.1.1 (``make eco-handoff`` on run f21's build, commit df37214):

.. code-block:: text

   layer    kind   nets changed
   li1      wire             27
   mcon     cut              27
   met1     wire             29
   met2     wire             26
   met3     wire             13
   met4     wire              8
   met5     wire              0
   via      cut              26
   via2     cut              12
   via3     cut               8
   via4     cut               0
   masks changed: li1 mcon met1 met2 met3 met4 via via2 via3

The li1 and mcon changes are the pin joins on the cells whose inputs left
their tie or reset nets. The hand-off's abstract equals release 1.0.1's in
outline, pins and straps, the port slacks of the flat and boundary forms of
the SDC agree within 0.001 ns, the spare list holds 12 used cells of 408,
and the trial join joins every VDD and VSS strap at both edges.

The project's own scripts on release 2.1.1 gave these results in run f21:
the ring tree at 134 sinks and 1.26 ns, the core gated branch at 2.77 ns and
0.27 ns of skew, scan shift through all eight chains in both simulators
with the new register on chain 7, the floorplan and feed-point checks, the
enable checks of all 30 gates on twelve runs, the reset tree check (core
reset recovery +6.192 ns at ss, removal +0.371 ns at ff), the four-state
reset check, the clock-stop simulation at 10.0 ns (47,516 core cycles in the
four-state simulator) and 12.0 ns (43,268 and 43,209), the window case
(fails on release 2.1's RTL, passes on release 2.1.1's), the snapshot checks
on four runs and the drop case (fails on both, as expected).

5. Not checked
==============

Sign-off's mutant draw on the patched copy left 15 (all), 93 and 96
(control) alive, the survivors of release 2.1, and none of them lies in the
changed logic, so no test was added for them. The draw placed no mutant in
the changed logic either: its three mutants in the ring block (6, 11 and
108) change the configuration update, the status request synchronizer and
the drop acknowledge, and all three were caught. No mutant of
last_modulation or of the held status copies was tried by hand. Crosstalk on the two
240 um wires between the clusters is not judged. ``make liberty-check`` on
the hand-off of release 2.1.1 read both models back against the port
budgets (88 timed ports at each corner).

6. CI
=====

Run m16, ``.ci/run`` on a clean clone of commit df37214 with an empty HOME,
passed ``make test`` in 14 minutes. It applied the eco/ patches to a clean
copy, passed the copy's lock and design checks, and ran the window case,
which failed on release 2.1's RTL and passed on release 2.1.1's.
