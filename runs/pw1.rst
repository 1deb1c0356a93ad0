======================================
Run pw1: workload power by unit
======================================

1. Purpose
==========

Run pw1 splits the sign-off power of release 1.0.1 (run f9, 75.447 mW on the
workload run in the func mode at tt_025C_1v80) by class, unit, register bank
and SRAM, and estimates what clock gating and operand isolation could save.
The design was not changed.

2. Method
=========

The routed DEF of f9 was read with the kit's LEF and tt Liberty, the SRAMs'
typical Liberty, the tt SPEF that sign-off extracted and the flat func SDC of
the hand-off. Every one of the 164,540 activity entries that sign-off
recorded on the workload run was set on its pin or port, which covers all
164,446 connected pins. Power was grouped per instance into SRAM macros (with
the 16 mW that sign-off assumes on top of Liberty), clock tree cells by
domain, named cells by unit, and unnamed logic into the unit of the first
named cell down its chain of loads.

Register banks were found in the RTL by elaboration: 103 groups of 16 or more
flops share one enable (3,572 flops, of which 3,518 were found in the
netlist). A probe bound into the bench counted, in a Verilator run of the
workload with four lanes (BENCH PASS, 582 us), the loads of each bank, every
SRAM access, the idle cycles of each unit enable and operand toggles. Setup
slack was read at ss_100C_1v60 with sign-off's ss SPEF.

The run is reproduced with the following command, where the three folders
are the results, hand-off and sign-off folders of the clean-clone build of
run f9. After ``make signoff`` and ``make handoff`` the defaults point to the
folders of the checkout's own build.

.. code-block:: sh

   make power-probe power-report POWER_BUILD=$PWD/build/pw1 POWER_THREADS=4 \
       POWER_RESULTS=F9/flow/results/sky130hd/struvite_demod/base \
       POWER_HANDOFF=F9/flow/handoff POWER_SIGNOFF=F9/signoff/full

POWER_SPEF defaults to the tt SPEF of the sign-off folder. The report ends
with a PASS line, and fails on a missing input, an activity line it cannot
parse or a probe log without counts.

3. Closure
==========

The class figures of this run and of sign-off are given in the following
table.

===========================  ========  ========
Class                        pw1 (mW)  f9 (mW)
===========================  ========  ========
clock                        11.469    11.469
sequential                   26.090    26.090
combinational                8.881     8.881
macro (Liberty and assumed)  29.006    29.006
internal                     43.274    43.274
switching                    16.083    16.083
leakage                      0.090     0.090
total                        75.447    75.447
===========================  ========  ========

Every class agrees to the last digit shown. The switching gap of 0.43 mW
that the hand-off SPEF left is closed by reading sign-off's own extraction.

4. Power by unit
================

The ten largest parts are listed in the following table.

===========================  =======  ===========  ====
Unit                         Cells    Total (mW)   %
===========================  =======  ===========  ====
u_branch_metric              19,075   15.650       20.7
clock tree, core gated       1,097    11.050       14.6
u_traceback                  8,124    8.315        11.0
u_burst_buffer/u_ram0..3     4 x 1    4 x 5.029    26.7
u_traceback/u_surv0..1       2 x 1    2 x 4.445    11.8
u_acs_array                  3,612    4.166        5.5
u_stream_out                 3,579    3.712        4.9
u_pilot_estimator            4,553    1.454        1.9
u_cordic                     1,841    0.668        0.9
u_derotator                  704      0.350        0.5
===========================  =======  ===========  ====

The other trees draw little: dsp 0.181, core ungated 0.097, rx 0.081 and
ring 0.060 mW. Of each SRAM figure, 3.000 or 2.000 mW is assumed and the rest
is the Liberty clock-pin energy, which does not depend on an access.

5. Banks and SRAMs
==================

The gated core clock ran 36,915 of 48,486 core cycles (76.1%) in 4 windows.
The largest banks on the gated clock are listed in the following table.

=====  =======================================  =====  =========  ==========  ==========  ==========
Bank   Registers                                Flops  Loads (%)  Seq. (mW)   Leaf clock  Enable
                                                                              (mW)        slack (ns)
=====  =======================================  =====  =========  ==========  ==========  ==========
B00    u_stream_out.reversal                    512    5.55       1.609       0.378       6.524
B01    u_tail_reliability metric, best_state    196    0.01       0.615       0.155       6.818
B02    survivor write data and address          80     5.55       0.259       0.059       6.605
B03    dec_word                                 64     5.55       0.207       0.046       5.603
B05    u_traceback.word                         64     10.40      0.211       0.052       8.080
=====  =======================================  =====  =========  ==========  ==========  ==========

The SRAM accesses of the run are given in the following table. No read was
found unused.

=====================  ======  ======  =====  ===========  ==========  ============
SRAM                   Size    Writes  Reads  Writes per   Reads per   Liberty (mW)
                                              core cycle   core cycle
=====================  ======  ======  =====  ===========  ==========  ============
u_burst_buffer/u_ram0  512x32  1,024   760    rx_clk       0.021       2.029
u_burst_buffer/u_ram1  512x32  1,024   672    rx_clk       0.018       2.029
u_burst_buffer/u_ram2  512x32  1,024   760    rx_clk       0.021       2.029
u_burst_buffer/u_ram3  512x32  1,024   672    rx_clk       0.018       2.029
u_traceback/u_surv0    256x32  2,048   3,840  0.055        0.104       2.445
u_traceback/u_surv1    256x32  2,048   3,840  0.055        0.104       2.445
=====================  ======  ======  =====  ===========  ==========  ============

Each wrapper drives csb from the inverted enable, so the csb pins are
already high in every idle cycle.

6. In and between bursts
========================

The power with the core clock running and stopped was measured in two
windows of the workload run. The routed netlist of release 1.0.1 (without
supply pins) was simulated in the bench with the kit's functional cell
models, and the whole run passed (BENCH PASS). A wrapper module bound into
the bench dumped every net of the design from the opening to the closing of
its window and then ended the run. Each dump was checked to hold all 45,876
nets of the DEF, each net's toggle rate and duty were set on all its pins,
and the power was analysed as in section 2 with the tt SPEF of sign-off.
Every window annotated 164,372 of the 164,446 connected pins.

The windows are given in the following table. The running window covers
the first burst from the start of the gated clock, that is phase and
frequency estimation, the fit, equalization and the traceback flush
(9,315 core cycles). The stopped window covers the first long gap from the
first sample of the first burst to the start of the gated clock, while the
rx side writes the burst buffer.

=======  =========  =======  ===========  =============
Window   From (us)  To (us)  Length (us)  Value changes
=======  =========  =======  ===========  =============
running  111.499    223.291  111.792      72,736,442
stopped  1.831      111.499  109.668      890,622
=======  =========  =======  ===========  =============

The power of each window by class is given in the following table. An SRAM
is charged its assumed power (3 mW per 512x32, 2 mW per 256x32) while its
clock runs, so in the stopped window the four burst-buffer macros count
(12 mW) and the two survivor macros do not.

===============  ============  ============
Class            Running (mW)  Stopped (mW)
===============  ============  ============
clock            14.933        0.424
sequential       34.128        0.331
combinational    11.474        0.200
macro (Liberty)  16.731        1.127
macro (assumed)  16.000        12.000
internal         56.258        1.577
switching        20.918        0.415
leakage          0.090         0.090
total            93.266        14.082
===============  ============  ============

The largest parts of each window are listed in the following table. In the
stopped window almost all the logic power is in the burst-buffer macros, the
rx side, the ungated and dsp trees and the ring.

=========================  ============  ============
Unit                       Running (mW)  Stopped (mW)
=========================  ============  ============
u_branch_metric            20.436        0.004
clock tree, core gated     14.514        0.005
u_traceback                10.910        0.002
u_burst_buffer/u_ram0..3   4 x 5.579     4 x 3.277
u_acs_array                5.383         0.001
u_traceback/u_surv0..1     2 x 5.209     2 x 0.010
u_stream_out               4.820         0.150
u_pilot_estimator          1.909         0.000
clock tree, dsp            0.181         0.181
u_rx_ingress               0.109         0.107
=========================  ============  ============

In the same simulation the gated clock ran 443.280 us of 581.928 us
(76.17%). Weighted by this share, the two windows give 75.353 mW when the
assumed SRAM power is counted at all times as sign-off does, which is 0.12%
under the whole-run figure of 75.447 mW. With the SRAMs charged only while
their clock runs, the weighted sum is 74.400 mW. The windows are samples,
so the closure is not exact. The running window holds one of the four
bursts, and the stopped window leaves out the gap after the second burst
and the end of the run, in which the dsp side still reads words out.

The run is reproduced with the following command, on the same folders as
in section 2. It ends with a PASS line, and fails when the whole run does
not pass, when a dump misses a net of the DEF, when a window is shorter
than 20 us, or when fewer than 99% of the connected pins are annotated.

.. code-block:: sh

   make power-windows POWER_BUILD=$PWD/build/pw1 POWER_THREADS=4 \
       POWER_RESULTS=F9/flow/results/sky130hd/struvite_demod/base \
       POWER_HANDOFF=F9/flow/handoff POWER_SIGNOFF=F9/signoff/full

7. Unit clock gates and operand isolation
=========================================

Each unit enable is the OR of the unit's own valid and state signals. The
probe counted the running core cycles with the enable low (idle), the cycles
in which no named register of the unit changed (quiet), and the edges at
which a register changed one cycle after the enable was low (missed loads).
The saving is the idle share of the internal power of the unit's gated flops
and its leaf clock share, less a quarter of the root gate's power (0.003 mW).
The slack is the worst ss setup slack at the drivers of the enable terms.

=================  =====  ========  =========  ======  ===========  ==========
Unit               Flops  Idle (%)  Quiet (%)  Missed  Saving (mW)  Slack (ns)
=================  =====  ========  =========  ======  ===========  ==========
u_stream_out       563    92.8      94.2       0       2.030        5.414
u_pilot_estimator  481    87.0      92.8       4       1.537        2.767
u_branch_metric    2,623  10.6      11.1       13      1.115        4.545
u_acs_array        860    11.2      11.1       17      0.380        5.603
u_cordic           85     10.3      54.1       12      0.033        5.239
u_derotator        104    5.0       74.2       128     0.018        4.644
u_traceback        2,630  83.7      78.7       1,874   not valid    4.249
u_burst_buffer     26     80.1      74.0       2,246   not valid    7.829
=================  =====  ========  =========  ======  ===========  ==========

The traceback and burst-buffer (read side) enables are not valid as written
because they miss loads in 5.1% and 6.1% of running cycles, which would drop
data. The enable is incomplete, so these rows are not counted as savings
(8.540 and 0.084 mW if the enables were completed). A row with at most 1%
missed loads is counted, but its enable must still be completed before use.

Operand isolation saves at most 0.004 mW (branch-metric sums, 481 of 894,231
operand toggles in cycles whose result is unused), because each operand
register loads only behind the stage ahead of it. It is not proposed.

8. Candidate savings
====================

The merged list below is sorted by saving. Rows marked in the last column
overlap a unit gate of the same unit, so they are not additive. The cells
are sky130_fd_sc_hd__dlclkp and OR cells.

====  ======================================  ===========  ===================================  =============  ========  =======
Rank  Change                                  Saving (mW)  Arithmetic (mW)                      Cells          Slack ss  Overlap
                                                                                                               (ns)
====  ======================================  ===========  ===================================  =============  ========  =======
1     gate u_stream_out when idle             2.030        0.928 x (1.761 + 0.430) - 0.003      1 + 2 or       5.414     yes
2     gate bank B00 (reversal)                1.874        0.945 x (1.609 + 0.378) - 0.003      1              6.524     yes
3     gate u_pilot_estimator when idle        1.537        0.870 x (1.373 + 0.395) - 0.003      1 + 4 or       2.767     yes
4, 5  gate survivor write clocks, each        1.152        1.223 x (1 - 0.055) - 0.003          1              n/a
6     gate u_branch_metric when idle          1.115        0.106 x (8.512 + 1.998) - 0.003      1 + 3 or       4.545     yes
7, 8  gate survivor read clocks, each         1.093        1.223 x (1 - 0.104) - 0.003          1              n/a
9-12  gate burst-buffer read clocks, each     0.991        1.015 x (1 - 0.021) - 0.003          1              n/a
13    gate bank B01 (tail metrics)            0.767        1.000 x (0.615 + 0.155) - 0.003      1              6.818
14    gate u_acs_array when idle              0.380        0.112 x (2.763 + 0.664) - 0.003      1 + 2 or + 1   5.603     yes
                                                                                                flop
15    gate bank B02 (survivor write data)     0.295        0.945 x (0.256 + 0.059) - 0.003      1              6.605
====  ======================================  ===========  ===================================  =============  ========  =======

Ranks 9 to 12 range from 0.991 to 0.993 mW. The full list, including the
16 output FIFO word banks at about 0.13 mW each, is in the report that the
run writes (``power_report.txt``).

9. Not measured or not checked
==============================

* The windows of section 6 sample one burst and the first gap only, and the
  assumed SRAM power is not measured in either.
* The unit enable slack is taken at the drivers of the enable terms found by
  name in the routed netlist, so the added OR cells and the gate's setup are
  not in it, and terms that synthesis renamed or merged are not covered.
  The SRAM clock gates have no slack figure.
* The idle check covers only registers with a plain name, which leaves out
  arrays such as the pipeline banks of u_branch_metric.
* A unit saving takes all internal power of its flops as clock power and
  counts only the leaf level of the tree.
* 54 bank flops (banks B06, B27 and B33) were not found in the netlist.
* The SRAM figures rest on typical-only views and the assumed 16 mW, and
  glitch power is left out, as the activity comes from a zero-delay run.
* The SRAM clock gates save the clock-pin energy of the Liberty, which the
  view charges at every edge whether or not the port is accessed. The real
  macro may draw less at an idle edge, so ranks 4 to 12 are upper bounds.
