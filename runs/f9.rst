==========================================================
Runs f9 and f10: sign-off and release of release 1.0.1
==========================================================

1. Purpose
==========

Run f9 is ``make signoff SIGNOFF_FLAGS="-j 11"`` with NUM_CORES 8 on a clean
clone of commit df6bde2, which holds the metal-only change of record st1: the
strap stage after detailed routing, the frozen table, the feed points at the
new strap ends, the GDS layer check in the project's scripts, and the
abstract's met5 bands with the trial join in the hand-off. It rebuilt the
layout of release 1.0 from the RTL, applied the change, and ran the whole
sign-off and the project's scripts in 48 minutes. The record was not renewed,
because no recorded figure moved (section 2). Run f10 is
``signoff run signoff/struvite_demod.toml --release -j 11`` on the database of
f9, and the hand-off views were built from f9 with
``make handoff liberty-check handoff-selftest FLOW_NAME=flow RUN_NAME=f9``.

2. Results of f9
================

The verdict and the last line of make are:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 496 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: every step passed

Two checks more pass than in f6: frozen, which compares the final layout
with the routed DEF of release 1.0, and record, which f6 wrote. The frozen
check found 0 cells added, removed, resized or moved, 2 nets rerouted (VDD
and VSS) and no change on any layer from li1 to met4. The lock check is not
applicable in a clone that has no locked copy of the limits beside it.

Every figure of the record is compared with run f6 in the following table.
Figures that rest on the SRAMs' typical-only views or assumed power are
estimates, as in f6.

====================================  ==================  ==================
Figure                                f6 (release 1.0)    f9 (release 1.0.1)
====================================  ==================  ==================
cells after synthesis                 31,390              31,390
timed endpoints, exceptions           47,780, 21          47,780, 21
setup WNS, func, ss (ns)              +1.4439             +1.4439
hold WNS, ff (ns)                     +0.13606            +0.13606
recovery, removal (ns)                +3.609, +0.157      +3.609, +0.157
core gated tree, ss (ns)              0.57 + 2.25 / 0.45  0.57 + 2.25 / 0.45
core ungated tree, ss (ns)            2.87 / 0.14         2.87 / 0.14
rx, dsp, ring trees, ss (ns)          2.31, 1.06, 1.35    2.31, 1.06, 1.35
sign-off clock skew, port skew (ns)   0.154, 0.072        0.154, 0.072
power on the workload (mW)            75.45               75.45
IR drop VDD (%, mV)                   0.2245, 4.04        0.2274, 4.09
IR drop VSS (%, mV)                   0.2218, 3.99        0.2251, 4.05
wire length (m), vias                 2.043, 368,314      2.043, 368,314
die, cell area (um2)                  4,612,021, 530,658  4,612,021, 530,658
DRC violations, LVS                   0, clean            0, clean
mutants all, control                  28 of 30, 20 of 20  28 of 30, 20 of 20
coverage lines, branches              99.5%, 98.9%        99.5%, 98.9%
burst latency (core cycles)           9,315               9,315
====================================  ==================  ==================

Only the IR drop moved. The feed points moved with the strap ends from
x = 11.84 um and 2,696.64 um to x = 0.80 um and 2,707.82 um, so the current
to the middle of the block crosses about 11 um more of each strap. The worst
points stay where they were, at (1,464.18, 1,324.64) um on VDD and
(1,532.49, 1,251.20) um on VSS. The drop rose by 1.3% on VDD and 1.5% on VSS,
within the record's 2%, so the record was not renewed. Timing, power and the
trees are unchanged to the last digit, because the change touches only the
supply nets, which timing extraction does not read.

The north-east corner of the routed DEF of f9 (80 um square, supply nets
shown) has the met5 straps running past the core edge to the east edge of
the die.

.. image:: f9_east_corner.png

3. Project scripts
==================

Every script of ``make signoff`` passed. The clock report gave the trees of
the table above, the reset check 93 known values, the clock-stop simulation
6 bursts and 275 words in both simulators, the scan check 8 chains of 8,347
flops on the routed netlist in both simulators, and the floorplan check the
frozen outline and 46.5% utilization. Two scripts check the change itself:

.. code-block:: text

   PASS: feed points of signoff/struvite_demod.toml match the met5 strap ends of .../6_final.def
         (122 on VDD, 124 on VSS)
   72/5    met5.label           2          2  changed, allowed
   72/16   met5.pin           123        123  changed, allowed
   72/20   met5              8485       8485  changed, allowed
   49 layers the same, 3 changed on allowed layers, 0 changed elsewhere
   PASS: .../6_final.gds differs from the reference only on met5 and via4

4. Release run f10 and hand-off
===============================

The release run f10 gave:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 659 s
         86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: lock, rebuilt, levels, faults

The release bars applied and nothing was open. At a release the second bench
does not count, so the mutant figure is that of the design's own bench, as
in f8. The lock check, not applicable in the clone, passed in the working
tree (``--only lock``).

``make handoff`` on f9 wrote every view with a manifest naming commit
df6bde2, run f9 and release 1.0.1. The abstract's met5 obstruction became
124 bands, the abstract check passed against the GDS and the pin order (its
two new supply-pin items included), the flat SDC forms gave the committed
constraints' 90 port slacks in both modes at both corners, and the trial join
on the hand-off abstract and Liberty passed:

.. code-block:: text

   abstract_met5: 123 supply pins on met5, 1 obstruction rectangles replaced by 124 bands, 1.6 um from the pins
   PASS check_abstract: .../handoff/lef/struvite_demod.lef matches .../handoff/gds/struvite_demod.gds and doc/pin_order.rst
   rail  straps  lattice  first centre  chip offset     ends  blocked   joined ends  check
   VDD       61       61        38.080       65.280  61 / 61        0       61 / 61  connected
   VSS       62       62        24.480       51.680  62 / 62        0       62 / 62  connected
   PASS: every strap of VDD and VSS joins the chip grid at both block edges
   PASS liberty-check: 88 timed ports have arcs and meet their budgets through .../struvite_demod_ss_100C_1v60.lib

``make handoff-selftest`` saw the altered abstract, the abstract with its
met5 obstruction over the supply pins (``FAIL  supply pins clear  123 met5
strap pins; 123 under an obstruction``), the altered flat form and the
altered model fail. The same trial join on release 1.0's abstract and
Liberty (run f8) failed with every join blocked (record st1).

5. Not checked
==============

Metal fill and density, current density in the grid and a feed at one end of
the straps were not checked, as in f6. The trial join checks connectivity
only.
