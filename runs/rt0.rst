============================================================
Run rt0: reset nets and area ledger of release 2.0
============================================================

1. Purpose
==========

Release 2.1 replaces the core reset net that the repair built in release 2.0
with a planned tree, and adds spare cells. This record measures release 2.0
first, so that every trial of release 2.1 has a reference. It was taken on
sign-off's own database and parasitics of run rec4, whose layout is that of
run g2 and of release 2.0 (commit eb3b360, record f18), and on the routed DEF
of the same build.

* The reset nets come from ``make reset-tree-check SIGNOFF_RUN=build/signoff/rec4``
  (flow/reset_nets.tcl in OpenROAD, one session a corner, the SPEF of each
  corner, the func constraints at 10.0 ns).
* The area ledger comes from ``make area-ledger`` (flow/area_ledger.py) on the
  routed DEF.

2. Reset nets
=============

Each reset net runs from the test-mode bypass mux after its synchronizer to
the reset pins, through the repeaters that the repair put in. Delay is the
rising arrival at each reset pin less that at the mux output, and the
slowest pin is given. Recovery is at ss and removal at ff, both from the
same sessions, and both equal sign-off's figures of rec4 for these pins.

===========  ======  =======  ===========  ======  =========  ===========  ==========
Reset net    Pins    Buffers  Deepest      Area    Delay, ss  Recovery,    Removal,
                              (buffers)    (um2)   (ns)       ss (ns)      ff (ns)
===========  ======  =======  ===========  ======  =========  ===========  ==========
core         449     81       23           650.6   7.625      +0.638       +0.178
rx           59      7        3            65.1    1.194      +101.644     +0.162
dsp          55      6        3            68.8    1.557      +16.791      +0.143
ring         123     14       3            125.1   1.288      +94.893      +0.191
===========  ======  =======  ===========  ======  =========  ===========  ==========

Every pin of each net is a register's reset pin. The core reset is the only
net with a deep structure. Its slowest pin is the reset of
u_stream_out/staged_data[2], the worst recovery endpoint of sign-off, and
its path is the following (report_checks, ss, extracted).

.. code-block:: text

   u_core_reset/second_stage$_DFF_PN0_/Q      4.003
   hold32359/X          (dlygate4sd1_1)       4.415
   _28393_/X            (mux2_1, bypass)      4.759
   hold32406/X          (dlygate4sd1_1)       4.938
   rebuffer27761 ... rebuffer13438 (21 buf_2 to buf_12, 3 of them load_slew)
   .../RESET_B                               12.384   recovery slack +0.638

From the synchronizer's output the path takes 8.38 ns, of which 7.63 ns lie
after the mux. The chain runs from the north edge, where the root clock gate
and the synchronizer stand, to stream_out at the south edge. Its 81
repeaters, 23 of them in series, were put in by the setup repair after the
clock tree for recovery (the rebuffer instances) and by the slew repair
(load_slew), and the hold repair added the two delay cells around the mux for
removal. The levels of the core net are as follows at the mux output.

.. code-block:: text

   level  1  buf_2 1, clkbuf_1 1        level 10  buf_2 3, buf_4 2
   level  2  clkbuf_4 1                 level 12  buf_2 2, buf_4 3, buf_6 1
   level  3  buf_12 1                   level 14  buf_2 4, buf_4 4, buf_8 1
   level  5  buf_1 1, buf_6 2           level 17  buf_1 1, buf_2 1, buf_4 4, buf_6 1
   level  9  buf_6 1, buf_8 1           level 23  buf_4 1
   (flow/reset_nets.tcl lists every level)

The core reset pins' own removal at ff is +0.178 ns. The design's worst
removal, +0.143 ns, belongs to the dsp reset.

3. Area ledger
==============

Cell area by class of the routed DEF is given in the following table. Filler
and decap cells are left out, as the floorplan check leaves them out. The
core reset net's buffers are those of section 2, and they are counted in
their own class only. Logic restructured by the repair is the cells that the
setup repair wrote anew (remap instances). Repair buffers are the buffers and
inverters that the slew, setup and port repairs added.

====================================  ==========  ======
Class                                 Area (um2)  Cells
====================================  ==========  ======
SRAM macros                           1,519,579   6
tap cells                             47,661      38,092
registers and lockup latches          296,006     8,362
clock gates                           651         31
clock tree buffers and inverters      10,022      786
logic from synthesis                  134,245     21,011
logic restructured by the repair      39,583      7,318
repair buffers and inverters          64,828      10,740
core reset net buffers                651         81
hold and delay cells                  751         105
antenna diodes                        10          4
spare cells                           0           0
total                                 2,113,987
====================================  ==========  ======

The floorplan check measures the core as 2,686.40 um by 1,680.96 um,
4,515,731 um2 with the macros, so its 47.0% bound is 2,122,394 um2 and
release 2.0 stands 8,407 um2 under it at 46.814%. That bound is 363 um2
below the 2,122,757 um2 that follows from a core of 4,516,504 um2, and the
check's own figure is used from here on.

4. What follows for release 2.1
===============================

* The chain costs only 651 um2, so a tree cannot pay for the spare cells
  (about 2,800 um2 for 34 clusters) by its own area. The repairs' share,
  over 100,000 um2 of restructured logic, repair buffers and hold cells,
  moved by 12,000 um2 between runs g1 and g2.
* The chain's depth is what the recovery repair made of one net with 449
  loads. Every buffer is driven from the one before, so the delay grows with
  the distance to the south edge and not with the fanout.
* The rx, dsp and ring nets stay as the repair builds them, three buffers
  deep at most, and are reported beside the core tree in every later run.
