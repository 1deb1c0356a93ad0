=====================================================
Run f12: sign-off of release 1.0.1 with the new bench
=====================================================

1. Purpose
==========

The block is that of release 1.0.1. The sign-off bench gained the latency
check of the Interface Specification, section 8, a burst placed near a
ring_clk edge and a burst sent with a fast dsp_clk, and the case files gained
two estimator fields per burst (record lt1). Runs f11 to f13 show that the
block still signs off with that bench and that nothing else moved.

* f11 is ``make signoff`` on a clean clone of commit 39d388c, the first bench
  with the latency check.
* f12 is ``make signoff`` on a clean clone of commit a1bdc96, the bench of
  record.
* f13 is ``signoff run signoff/struvite_demod.toml --release`` on the
  database of f12.

.. image:: f12_routed.png

2. Results
==========

f11 and f12 rebuilt the layout of release 1.0.1 from the RTL, applied the
strap change and printed SIGNOFF PASS, each in about 40 minutes, and every
one of the project's own scripts passed. The summary of f12 is:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 98 s
   PASS  gatesim      24 of 24 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  frozen       17 of 17 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 415 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS: .../6_final.gds differs from the reference only on met5 and via4
   make signoff: every step passed

The figures of report.json were compared with those of f9 one by one. The
ones that differ are listed in the following table. Every other figure
(timing, trees, power, IR drop, area, wire, cells, DRC and LVS) is equal.

=======================  ==========  ==========  ==========
Figure                   f9          f11         f12
=======================  ==========  ==========  ==========
mutants_percent          93.3        93.3        96.7
rtl_simulation_s         7.53        5.71        5.55
=======================  ==========  ==========  ==========

mutants_percent counts both benches. In f9 and f11 the idle check catches
mutants 3 and 19 and the sign-off bench alone 26 of 30. In f12 the sign-off
bench alone catches 29 of 30, which the note above gives as the figure that
binds at a release. bench_burst_cycles stays at 9,315, and the record check
passed against runs/signoff.csv as renewed in runs rec1 and rec2.

3. Release run
==============

f13 applied the release bars to the database of f12 in 40 minutes and
printed SIGNOFF PASS with nothing open. At a release only the sign-off bench
counts, and it caught 29 of 30 mutants:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 516 s
         note: survivor 30 (all): rtl/burst_control.sv:102: u_branch_metric.modulation is never reset
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: lock, rebuilt, levels, faults

4. Not checked
==============

The hand-off views were not built again, because the layout is that of f9,
from which they were built. f11 and f12 did not run ``make handoff``.
