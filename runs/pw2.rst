==========================================
Run pw2: workload power of the clock gates
==========================================

1. Purpose
==========

Release 1.1 adds 31 clock gates below the root gate (Struvite-DEMOD
Specification, section 4.6). Run pw2 splits the sign-off power of the routed
database of run f15 (commit a577ce3) by class, unit, bank and SRAM in the
same way as record pw1 did for release 1.0.1 on run f9, and compares every
gate with the saving that record pw1 estimated for it. The design was not
changed.

2. Method
=========

The method is that of record pw1, section 2, on the final DEF of f15 with
sign-off's workload activity and tt SPEF, and the func constraints read as
sign-off reads them. The probe of the workload run was built from the
working tree's RTL and bench (BENCH PASS). The setup and hold slack at the
GATE pin of every sky130_fd_sc_hd__sdlclkp cell was read with sign-off's SPEF
at ss_100C_1v60 and ff_n40C_1v95, with propagated clocks and the derates of
the constraints. The enable cone of each gate was traced back from GATE to
registers, and a cell counts as the gate's own when it drives nothing but
that gate or other cells of its own.

Record pw1 is not kept as a run folder, so its figures were typed from
runs/pw1.rst into flow/power_pw1.txt, which the report reads. The run is
reproduced with the following commands, where F15 is the clean-clone build
of run f15.

.. code-block:: sh

   make power-report POWER_BUILD=$PWD/build/pw2 POWER_THREADS=4 \
       POWER_RESULTS=F15/flow/results/sky130hd/struvite_demod/base \
       POWER_SIGNOFF=F15/signoff/full
   make power-windows POWER_BUILD=$PWD/build/pw2 POWER_THREADS=4 \
       POWER_RESULTS=F15/flow/results/sky130hd/struvite_demod/base \
       POWER_SIGNOFF=F15/signoff/full

Both end with a PASS line. The report fails when its class sums differ from
sign-off by more than 1 uW, when the gates of the RTL and of the netlist
differ, or when a figure of record pw1 is missing.

3. Power by class
=================

Sign-off gives 42.983 mW for f15, 43.0% below record pw1 and under the goal
of 64.0 mW. The class figures are given in the following table. The sum of
this run's instances agrees with sign-off in every class to within 0.13 uW.

===========================  ========  ========  ========
Class                        pw1 (mW)  pw2 (mW)  Change
===========================  ========  ========  ========
clock                        11.469    5.328     -6.141
sequential                   26.090    10.748    -15.342
combinational                8.881     9.253     +0.372
macro (Liberty and assumed)  29.006    17.654    -11.352
internal                     43.274    16.448    -26.826
switching                    16.083    10.445    -5.638
leakage                      0.090     0.090     0.000
total                        75.447    42.983    -32.464
===========================  ========  ========  ========

4. Power by unit, bank and SRAM
===============================

The units of record pw1 are compared in the following table. A unit's
figure now includes its own gates and the trees below them.

========================  ==========  ==========  ==========
Unit                      pw1 (mW)    pw2 (mW)    Change
========================  ==========  ==========  ==========
u_branch_metric           15.650      13.582      -2.068
u_traceback               8.315       2.684       -5.631
u_acs_array               4.166       5.074       +0.908
u_stream_out              3.712       0.467       -3.245
u_pilot_estimator         1.454       0.254       -1.200
u_cordic                  0.668       0.680       +0.012
u_derotator               0.350       0.353       +0.003
clock tree, core gated    11.050      1.181       -9.869
u_burst_buffer/u_ram0..3  4 x 5.029   3.308 to    -1.721 to
                                      3.313       -1.716
u_traceback/u_surv0..1    2 x 4.445   2.205 and   -2.240 and
                                      2.206       -2.239
========================  ==========  ==========  ==========

The SRAM figures hold 3.000 or 2.000 mW of assumed power, which did not
change. Their Liberty part fell from 2.029 to 0.308 to 0.313 mW for each
burst-buffer macro and from 2.445 to 0.205 mW for each survivor macro. The
core ungated tree rose from 0.097 to 0.160 mW, and the dsp, rx and ring
trees changed by less than 0.05 mW.

The banks of record pw1 are compared in the following table, each with the
bank of this run that holds the same registers. Loads are counted per
running core edge.

=====  =====================  =====  =========  =============  =============
pw1    Registers              Flops  Loads (%)  pw1 seq. and   pw2 seq. and
bank                                            leaf (mW)      leaf (mW)
=====  =====================  =====  =========  =============  =============
B00    reversal               512    5.55       1.609 + 0.378  0.123 + 0.036
B01    tail reliability       196    0.01       0.615 + 0.155  0.135 + 0.048
B02    survivor write data    80     5.55       0.259 + 0.059  0.062 + 0.018
B03    dec_word               64     5.55       0.207 + 0.046  0.018 + 0.004
B05    traceback word         64     10.40      0.211 + 0.052  0.054 + 0.016
=====  =====================  =====  =========  =============  =============

5. In and between bursts
========================

The power with the core clock running and stopped was measured in the two
windows of record pw1, section 6, on the routed netlist of f15. The whole run
passed (BENCH PASS), each dump held all 46,894 nets of the DEF, and each
window annotated 168,184 of the 168,289 connected pins. The windows run from
111.499 to 223.291 us (running, 111.792 us) and from 1.831 to 111.499 us
(stopped, 109.668 us), the same as in record pw1.

The power of each window by class is given in the following table.

===============  ============  ============  ============  ============
Class            Running pw1   Running pw2   Stopped pw1   Stopped pw2
                 (mW)          (mW)          (mW)          (mW)
===============  ============  ============  ============  ============
clock            14.933        6.830         0.424         0.428
sequential       34.128        13.892        0.331         0.324
combinational    11.474        11.997        0.200         0.175
macro (Liberty)  16.731        1.832         1.127         1.124
macro (assumed)  16.000        16.000        12.000        12.000
total            93.266        50.550        14.082        14.051
===============  ============  ============  ============  ============

The running window falls by 42.716 mW, and the stopped window stays where it
was, because every new gate lies below the root gate. Weighted by the
running share of 76.17%, the windows give 42.807 mW with the assumed SRAM
power counted at all times, 0.41% under sign-off's 42.983 mW.

6. Gates
========

The gates are listed in the following table. The estimated saving is that
of record pw1, sections 7 and 8. The measured saving is the record pw1
power of what sits behind the gate, less the same power now, the gate cell
and the enable cells that only this gate uses. For a flop gate that power is
the internal power of its flops with their leaf clock share, and for an SRAM
port gate it is the port's share of the macro's Liberty power. The cells
are the gate cell and its own enable cells. Slacks are the worst at the
GATE pin.

=================================  ==========  ========  =====  ========  =======  =======
Gate                               Estimated   Measured  Cells  Setup ss  Hold ss  Hold ff
                                   (mW)        (mW)             (ns)      (ns)     (ns)
=================================  ==========  ========  =====  ========  =======  =======
u_burst_buffer/u_ram0/u_read_gate  0.991       1.715     1      7.539     2.430    0.785
u_burst_buffer/u_ram1/u_read_gate  0.991       1.719     1      8.130     1.957    0.620
u_burst_buffer/u_ram2/u_read_gate  0.991       1.715     1      7.278     2.341    0.770
u_burst_buffer/u_ram3/u_read_gate  0.991       1.719     1      8.292     2.063    0.609
u_traceback/u_surv0/u_write_gate   1.152       1.148     1      8.170     2.451    0.816
u_traceback/u_surv1/u_write_gate   1.152       1.148     1      8.545     2.185    0.709
u_traceback/u_surv0/u_read_gate    1.093       1.089     1      9.620     1.188    0.366
u_traceback/u_surv1/u_read_gate    1.093       1.089     1      9.038     1.822    0.591
u_pilot_estimator/u_unit_gate      1.537       1.612     1 + 3  5.043     2.609    0.865
u_branch_metric/u_unit_gate        1.115       0.338     1 + 6  5.952     2.841    0.963
u_branch_metric/u_table_gate       not         4.587     1      8.421     2.496    0.805
                                   estimated
u_acs_array/u_unit_gate            0.380       -0.093    1 + 3  5.840     3.019    1.017
u_acs_array/u_dec_word_gate        not         0.230     1      6.172     4.046    1.381
                                   estimated
u_traceback/u_unit_gate            not valid   7.817     1 +    3.090     3.260    1.088
                                   (8.540)               26
u_stream_out/u_unit_gate           2.030       2.014     1 + 6  5.846     2.574    0.859
u_stream_out/u_fifo/gen_word[w]/   16 x 0.13   16 x      16     4.605     2.558    0.833
u_word_gate, w = 0 to 15                       0.131
total                              15.596      29.947
=================================  ==========  ========  =====  ========  =======  =======

Every slack is positive. The tightest setup is that of the traceback gate,
whose enable has 59 cells and 22 registers in its cone, and whose worst
path at ss runs from u_acs_array dec_valid through a chain of repair
buffers. The gate cell takes its clock 1.857 ns ahead of that register
(1.599 against 3.456 ns of insertion delay), which the enable path loses
from its period, as every gate close to the root does. The word gates and the burst-buffer and survivor port gates share
their enable with the registers' own load enable or the port select, so
they add no cell beyond the gate.

Record pw1 gave the SRAM read ports half of each macro's Liberty power
(1.015 and 1.223 mW). The view charges the same energy at every edge of
either clock pin, so a burst-buffer read port, clocked at 36,914 core edges
against 5,449 rx edges on the write port, drew about 1.75 mW. This is why
the four burst-buffer read gates measure 1.72 mW against the 0.99 mW
estimated. The split of the survivor macros between write and read ports
follows their change of clock edges at this run's energy per edge.

7. How the measured saving was split
====================================

Record pw1 gives the internal and leaf power of whole units only, so the
following figures are divided where no exact split exists.

* The branch-metric figure of record pw1 (8.512 + 1.998 mW) is divided
  between the unit gate and the table gate by flops (1,471 and 1,152). The
  two gates together measure 4.925 mW.
* The ACS figure (2.763 + 0.664 mW) gives bank B03 (dec_word, 0.207 +
  0.046 mW) to the dec_word gate and the rest to the unit gate.
* The traceback figure is derived from its saving if completed, (8.540 +
  0.003) / 0.837 = 10.207 mW.
* A FIFO word takes (0.13 + 0.003) / 0.9991 mW from the rounded 0.13 mW of
  record pw1, so the 16 words are good to about 0.08 mW.
* Data stages of the branch metric and the ACS array that now load on their
  valid were not estimated in record pw1. Their change of flop internal
  power lies in the unit gate rows, while their switching and the
  combinational power (up 0.372 mW in all) lie in no row.
* The tree between a gate cell and its leaves (1.178 mW over all gates,
  0.647 mW below the branch-metric unit gate and 0.342 mW below the ACS unit
  gate) is left out of the rows, as are the levels of the record pw1 tree
  above its leaves.

The gate rows add up to 29.947 of the 32.464 mW drop. The rest is mainly
the gated tree above the leaves, now 1.181 mW above the gates and 1.178 mW
below them against the upper part of 11.050 mW in record pw1, with the
changes in switching and combinational power.

8. Candidates not taken
=======================

The candidates that release 1.1 left out are listed in the following
table with their saving as estimated in record pw1 or in this run.

=================================  ==============  ==========================
Change                             Saving (mW)     Reason
=================================  ==============  ==========================
burst-buffer write ports (rx_clk)  0.207 each      about 0.26 mW of Liberty
                                                   power each, written at
                                                   18.8% of rx edges
u_cordic unit gate                 0.033           idle 10.3% only
u_derotator unit gate              0.018           idle 5.0% only, 128
                                                   missed loads
operand isolation                  0.004           operands load only behind
                                                   their stage
banks B00, B01 and B02             1.874, 0.767    covered by the stream_out
                                   and 0.295       and traceback unit gates
=================================  ==============  ==========================

The write-port figure is this run's, from the port's share at its own
clock edges. In this run the tail-reliability bank (B01 of record pw1) still
loads at 0.05% of the traceback's open edges, and a gate of its own would
save a further 0.180 mW.

9. Not measured or not checked
==============================

* The SRAM figures rest on the typical-only views and on the 16 mW that
  sign-off assumes at all times, gated or not. The real macro may draw
  less at an idle edge than the view charges.
* Glitch power is left out, because the activity comes from a zero-delay
  run.
* The record pw1 side of every comparison comes from the rounded figures
  of runs/pw1.rst, not from a run.
* The windows of section 5 are samples of one burst and the first gap.
* The probe ran 36,914 gated core edges against 36,915 in record pw1 and in
  the clock-stop run, because its simulator ends the run eight core cycles
  later.
* None of the flops of the pipeline banks of u_branch_metric and
  u_acs_array (p1_u, p2_v, p2_pm, p3_pm) were found in the netlist by name,
  so those banks have no power of their own in the report. The gate rows do
  not depend on them.
* The slack of the test enable (SCE) of the gates was not reported.
