==========================================
Runs f1 to f4: full sign-off, SIGNOFF PASS
==========================================

1. Purpose
==========

Runs f1 and f2 are ``signoff run signoff/struvite_demod.toml`` in full, on the
routed designs of runs r1 and r2, in both modes (func and shift) at the slow,
typical and fast corners. Run f2 was made with ``--record``, which wrote
runs/signoff.csv.

2. Run f1
=========

Run f1 failed one real item, the crossing of the core reset synchronizer that
a scan lockup latch loaded (record r2 gives the fix). Every other failure was
a row of signoff/pending under which nothing failed any more, so those rows
were removed.

3. Run f2
=========

All 29 checks that apply passed. The run's verdict was still FAIL, because
the pending list kept its row for the run record, and the run wrote that
record itself. The row was then removed (run f4 below). Lines of the report are given below.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  record       0 of 1 items passed
         fail pending/run: nothing fails under the pending row struvite_demod:record:run: remove the row

   pass setup/func/ss_100C_1v60      1.3042 ns, u_stream_out/u_fifo/rd_clear_request/Q to u_clock_control/u_clear_request_sync/meta/D
   pass hold/func/ff_n40C_1v95       0.12017 ns, scan_in[7] to u_branch_metric/p2_v_i[0][2][3][5]/SCD
   pass removal/func/ff_n40C_1v95    0.14722 ns, u_dsp_reset/second_stage/Q to u_stream_out/u_fifo/rd_data[0]/RESET_B
   pass recovery/func/ss_100C_1v60   4.0383 ns, core_rst_n to u_core_reset/first_stage/RESET_B
   pass hold/shift/ff_n40C_1v95      0.12017 ns, scan_in[7] to u_branch_metric/p2_v_i[0][2][3][5]/SCD
   pass drop/VDD                     0.146 % (at most 3), 2.63 mV
   pass drop/VSS                     0.14567 % (at most 3), 2.62 mV
   pass total                        74.13 mW on the run test=workload, mode func, corner tt_025C_1v80

The worst setup path of the func mode at ss is a crossing bounded by
set_max_delay. Its figures are those of runs/signoff.csv: 29,292 synthesized
cells, a die of 4.612 mm2 and a core of 4.516 mm2, 74.1 mW, setup slack
+1.30 ns and hold slack +0.12 ns.

4. Runs f3 and f4
=================

Run f3 is ``make signoff`` on a clean clone of the repository at commit
68aee20. It rebuilt the design from the RTL to the GDS, ran the whole
sign-off and the project's own scripts, and took 56 minutes. Every check but
the run record passed (28 checks), and the record stood open on its pending
row because that clone had no runs/signoff.csv yet. The clock report, the
four-state reset check, the clock-stop simulation in both simulators, the
scan shift simulation of the routed netlist in both simulators and the
floorplan check of the routed DEF all passed, and the figures were exactly
those of run f2.

.. code-block:: text

   SIGNOFF OPEN struvite_demod (not signed off): 28 passed; open: record
   make signoff: every step passed

Run f4 is the full sign-off in the working tree at commit ba72078, on the
database of run r2, after the pending row was removed and runs/signoff.csv
committed. It compared its figures with that file and passed every check.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS struvite_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

5. Not checked
==============

The DRC treats the six SRAMs as black boxes and does not check density,
because metal fill is off. The SRAMs have a typical view only, so their
timing at the slow and fast corners is an estimate from the 10% derate.
