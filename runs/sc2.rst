===========================================
Run sc2: scan chains across nested gates
===========================================

1. Cause
========

Release 1.1 puts unit, bank and SRAM clock gates below the root gate. The
scan stitcher already put every register behind any gate into one domain and
chained it without lockup latches, but the scan chain check took the nearest
gate as a register's clock root and reported a fault wherever two neighbours
had different roots. On a placed build with 18 gates that clock scan flops
(the SRAM port gates, the stream_out unit gate and the 16 output FIFO word
gates, with the estimator and branch-metric gates then in progress), the
check of release 1.0.1 failed 550 links, for example:

.. code-block:: text

   fault  chain 0: no lockup between u_traceback/word[32]$_DFFE_PP_
          (u_clock_control/u_root_gate/u_cell) and
          u_stream_out/u_fifo/storage[2][15]$_DFFE_PP_
          (u_stream_out/u_fifo/gen_word[2].u_word_gate/u_cell)

2. Rule and change
==================

A register's scan domain is the clock port that its clock comes from,
marked gated when any clock gate lies on the way. Registers behind the root
gate and behind any gate below it are one domain, the gated core domain,
and chain without lockup latches, because every gate is open in the shift
mode and sign-off times the shift-mode hold between them at ff. The ungated
core branch, rx_clk, dsp_clk and ring_clk stay domains of their own, with a
lockup latch wherever a chain passes between domains.

flow/scan_chains.py walks from each register's clock pin through buffers,
inverters and every clock gate to the port. It fails on a register whose
clock reaches no port, and on a gate on a chained register's clock path
whose test enable is not test_mode through buffers and an even number of
inverters. flow/scan_stitch.tcl already walked through every gate, so its
chains are unchanged. Its comment now states the rule, and it counts delay
cells as buffers, as the check does.

3. Results
==========

On the placed build the new check passed (``make scan-check``), with the
shift simulation in both simulators:

.. code-block:: text

   PASS: 8347 scan flops in 8 chains, 18 clock gates open in the shift mode,
         550 links between gates of one domain, 8352 probes written
   PASS scan_shift_tb: 8 chains shift with their expected length and order

``make scan-chains-selftest`` breaks three copies of the placed DEF, and the
check rejects each for its own fault:

.. code-block:: text

   fault  chain 7: no lockup between u_clock_control/u_full1_sync/q$_DFF_PP0_
          (core_clk) and u_branch_metric/table1[2][23]$_DFFE_PP_ (core_clk/gated)
   fault  chain 7: no lockup between u_branch_metric/table1[3][23]$_DFFE_PP_
          (core_clk/gated) and u_rx_ingress/sample_data[0]$_DFF_P_ (rx_clk)
   fault  clock gate u_stream_out/u_unit_gate/u_cell is not held open by test_mode

The first routed build with all 31 gates (run f14) failed the routed check
with 14 faults of the last kind, because repair buffers put 19 cells between
test_mode and the gates' test pins while the walk stopped at 16. The walk now
goes up to 64 cells (commit 1421a3e), and the routed check of f14 passes:

.. code-block:: text

   PASS: 8357 scan flops in 8 chains, 24 clock gates open in the shift mode,
         892 links between gates of one domain, 8362 probes written

4. Not checked
==============

* Only the crossing from the gated core domain to rx_clk was broken in the
  selftest, in one direction. The stitcher's own refusals (a register
  without a clock port) were tried by hand, not in a make target.
* A gate hung directly on rx_clk, dsp_clk or ring_clk would form a gated
  domain of that clock with lockup latches to its ungated registers. No such
  gate exists.
