=====================================
Run p2: placement at LANES 4
=====================================

1. Purpose
==========

Run p2 places the whole design at LANES 4 on the designed floorplan, with
scan flops, the root gate, 5% OCV and the locked uncertainty, to check that
placed timing is within 5% of each period before routing is attempted. Run p1
did the same at LANES 8 before LANES was chosen.

2. Floorplan
============

The floorplan check (flow/check_floorplan.py) passed on the placed DEF. Its
main lines are given below.

.. code-block:: text

   pass  outline            core 2686.40 x 1680.96 um, 1.598:1, long side south
   pass  utilization        46.1% of 4.516 mm2 with macros
   pass  macro channels     narrowest 60.3 um, u_burst_buffer/u_ram0/u_macro to u_burst_buffer/u_ram1/u_macro
   pass  buffer block       lower row 63.3 um above the south core edge
   pass  survivor place     u_traceback/u_surv0/u_macro 60.3 um east of the buffer block
   pass  keep-outs          0 cells within 10 um of a macro
   pass  pin order south    west to east as listed
   pass  routing layers     signals from met1 to met4 in the settings
   pass  scan chains        lengths [1044, 1044, 1044, 1044, 1044, 1044, 1044, 1039], 8347 scan flops

The placed design holds 41,648 cells, 38,092 taps and the six SRAMs. The die
is 2,708.6 um by 1,702.7 um.

.. image:: p2_placed.png

3. Timing
=========

Setup slack after detailed placement is given in the following table
(flow/place_timing.tcl, ss_100C_1v60, ideal clocks).

=============  ========  ========  =======
Group          WNS (ns)  TNS (ns)  Failing
=============  ========  ========  =======
core_clk       +0.673    0.000     0
dsp_clk        +5.030    0.000     0
ring_clk       +10.956   0.000     0
rx_clk         +12.400   0.000     0
asynchronous   +4.629    0.000     0
hold           -0.297    -0.595    2
=============  ========  ========  =======

The worst core paths end in the branch-metric error stage and the CORDIC.

.. code-block:: text

   u_branch_metric/p2_v_q[0][2][2][1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   11.11   10.44    0.67 (MET)
   u_cordic/x[9]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)                     10.70   10.00    0.70 (MET)
   u_branch_metric/bm_metric[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)         11.17   10.43    0.74 (MET)

The two hold misses are removal checks of reset synchronizers (dsp_rst_n into
u_dsp_reset), which wait for the clock tree and hold repair. At LANES 8 (run
p1) the core WNS was +0.332 ns, with the tail-reliability subtractor and the
branch-metric adders as the worst paths.

4. Other checks
===============

The equivalence check proved the placed netlist equal to the RTL, with
scan_en held at 0 and the six SRAMs compared at their pins. The checker was
run with an unknown value in the RTL taken as any value and with glitches on
clocks and resets left unchecked, as it must with four clocks. The same check
had proved the LANES 8 netlist of run p1.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
   ... boxes, compared at their pins alone: 6; instances dropped: 0 in the golden,
   38092 in the candidate

The 38,092 instances dropped from the placed netlist are the tap cells.

5. Known weaknesses
===================

* The rx write registers sit in the read channel between the buffer rows and
  not in the two rx strips of the plan, and the read-address registers are
  not placed at the east faces of the SRAMs.
* The ACS array sits north of the survivor SRAMs, east of the region that the
  plan gives it above the buffer block.
* Placement repair added about 12,000 buffers, so the outline must be set
  again from the routed area at RTL freeze.
* Timing is with ideal clocks and placement parasitics. Nothing has been
  routed, so there is no DRC count.
