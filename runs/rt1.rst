==============================================================
Runs rt1 to rt4: core reset tree, spare cells and area
==============================================================

1. Purpose
==========

Release 2.1 builds the core reset net as a tree in the layout and adds
clusters of spare cells, as a drop-in replacement for release 2.0
(Struvite-DEMOD Specification, sections 4.3.1 and 8.1). Each run below took
the synthesized netlist and floorplan of release 2.0 through placement,
clock tree, global routing and, for rt4, routing and the GDS, in a build
folder of its own. The reference is record rt0.

* rt1 to rt4 are trials of the tree, each with the 34 spare clusters of
  flow/spare_cells.tcl.
* ar1 to ar4 are attempts to pay for the spare cells in area.
* s2 is ``signoff run`` on the layout of rt4, and t8 rebuilt rt4 from the
  committed scripts in a fresh folder, with the same DEF.

.. image:: rt4_routed.png

2. Tree trials
==============

The figures of each trial are given in the following table. Delay is from
the bypass mux output to the slowest reset pin and recovery is on the tree's
pins, both at ss, and removal is at ff, all from flow/reset_nets.tcl on the
global routes (rt1 to rt3) or on sign-off's database (rt4, run s2).

=============================  ===========  ===========  ===========  ===========
Figure                         rt1          rt2          rt3          rt4
=============================  ===========  ===========  ===========  ===========
leaves: largest fanout, span   24, none     16, 200 um   16, 300 um   24, 400 um
leaves, branches, trunks       19, 4, 0     61, 16, 4+1  45, 12, 3    39, 10, 3
repeaters                      10 at 400    1 at 600     3 at 600     5 at 600
buffers locked after repair    no           no           yes          yes
buffers in series at most      7            6            6            6
tree area (um2)                354          875          not kept     971
delay, ss (ns)                 3.809        3.731        not kept     2.598
recovery, ss (ns)              +4.304       +5.058       not kept     +6.192
removal, ff (ns)               +0.474       +0.580       not kept     +0.372
worst slew in the tree (ns)    1.098        not kept     0.454        under 0.5
cell area at global route      2,119,837    2,133,080    2,128,248    2,118,483
=============================  ===========  ===========  ===========  ===========

rt1 grouped the pins by count alone. A group then spanned the gap between
two clusters of registers (one leaf reached from y = 150 um to 670 um), its
buf_4 drove 0.257 pF with 1.10 ns of slew, twice the 0.5 ns limit of the
constraints, and its branch buffer stood at the centre of leaves that lay on
both sides of it, so the path ran south and back. The router also warned
that neighbours could flip the long reset nets. The span limit and larger
buffers of rt2 cured the slew, but the repair after the tree, which sizes
every cell for area where slack is spare, shrank 11 leaves to buf_1 against
5 ns of recovery slack, and the tree grew to 3.73 ns. From rt3 on the tree's
buffers are dont_touch after the placement repair (flow/reset_tree_lock.tcl).
rt3's small groups gave 45 leaves with as few as two pins, so rt4 takes 24
pins within 400 um. Its leaves reach 0.3 ns of slew at most on the global
routes, and the tree closes every figure of the specification with 0.9 ns
in hand on the delay.

The routed tree of rt4 holds the 58 buffers that flow/reset_tree.tcl built,
six in series at most, each at the size it was built with: the root and
three trunks on buf_16, ten branches on buf_12, 39 leaves and five repeaters
on buf_8. The placement repair found no slew to mend in it, and no later
repair added, removed or resized a tree buffer.

The path of rt4 from the bypass mux to the slowest pin (the reset of
u_stream_out/block_len[3]) runs through the root buf_16, two buf_8
repeaters, a trunk, a branch and a leaf. The rx, dsp and ring nets are left
to the repair, three buffers deep at most, with removal of +0.165, +0.168
and +0.182 ns at ff.

3. Spare cells
==============

flow/spare_cells.tcl cuts the core into 11 by 7 tiles of 244.2 um by
240.1 um, and each of the 34 tiles whose standard cells cover 2% of it or
more gets one cluster of 12 cells (81.3 um2) at its centre, moved off the
macros, halos and blockages. The 408 cells take 2,765 um2. In the routed
DEF of rt4, 98.5% of the logic cells lie within 180 um of a cluster and 99%
within 250 um. The farthest, 826 um away, are the sparse registers of the
read channel and the rx strips, whose tiles hold under 2% of logic. Every
cell of a cluster lies within 25 um of its centre after legalization.

The routed picture of rt4 below shows the spare clusters in red and the
buffers of the core reset tree in blue (``make spare-picture``).

.. image:: rt4_spares.png

The first placement with spares stopped at the clock tree with DPL-0033:
the tie cells carry a padding of one site for rule npc.2 from the clock tree
on, but the spare clusters were legalized and fixed before it, with the tie
cell abutting its neighbour. The padding now also applies before detailed
placement (PRE_DETAIL_PLACE_TCL).

The leaves of the spare flops stand at the latency of the other leaves.
The first clock report read a skew of 1.65 ns
in the gated core tree, because it counted an antenna diode on one such
leaf net as a sink. Moving each spare flop onto the nearest leaf of the root
gate's own branch instead (trial sc1) made it worse: some spares lay 1,000 um
from such a leaf, and the latest arrival grew to 3.12 ns. sc1 was dropped,
and the clock report now skips diodes: the gated core tree of rt4 has a skew
of 0.27 ns at ss (2.50 to 2.77 ns).

Synthesis and the scan stitcher never see the spare cells, which the layout
adds after both. The repairs leave them as they are: the gates and the tie
nets are dont_touch, and the flops, which the repair could size, are still
dfrtp_1 in the routed DEF, where flow/spare_list.py finds every role of every
cluster fixed and tied. The tree builder put 15 spare flops on 13 leaves
of their own and 19 on leaves shared with other core registers.

Sign-off's checks treat the spare cells as follows on the layout of rt4
(run s2): structure, equiv and rtl pass with the 34 spare flops in the
netlist, LVS passes with their open outputs, and the constrained check finds
every spare flop clocked. The equivalence check of the placed netlist
(``make equivalence``) passes with the spares. The scan checks list 34 spare
flops off the chains and fail on any other register off a chain (the new
loose register case of ``make scan-chains-selftest``).

4. Area
=======

The area ledger of the routed DEF is given in the following table against
record rt0 (``make area-ledger``).

====================================  ==========  ==========  ========
Class (um2)                           rt0         rt4         change
====================================  ==========  ==========  ========
SRAM macros                           1,519,579   1,519,579   0
tap cells                             47,661      47,661      0
registers and lockup latches          296,006     296,790     +784
clock gates                           651         651         0
clock tree buffers and inverters      10,022      9,877       -145
logic from synthesis                  134,245     137,086     +2,841
logic restructured by the repair      39,583      34,771      -4,812
repair buffers and inverters          64,828      67,091      +2,263
core reset net buffers                651         971         +320
hold and delay cells                  751         1,256       +505
antenna diodes                        10          45          +35
spare cells                           0           2,765       +2,765
total                                 2,113,987   2,118,542   +4,555
utilization                           46.814%     46.915%
under the 47.0% bound                 8,407       3,852
====================================  ==========  ==========  ========

The spare cells and the tree take 3,085 um2 of the 4,555 um2, and the
repairs the rest. Four attempts were made to pay for them, and none did.

ar1, the flow's power recovery
   ``repair_timing -recover_power`` on the global routes of rt3 (100% of
   paths with 0.15 ns and with 0 ns of margin, 50% with 0.05 ns) changed no
   cell, and the stock stage for it stops in this flow because its power
   report names no scene (tools/README.rst, section 4).
ar2, slack given to area
   The router's setting that gives the slack beyond its aim to area, before
   the repair after the tree of rt4, raised the area at global route by
   4,353 um2, because that repair then rebuilt far fewer cones of logic.
ar3, a flat price of area
   An explicit, flat price of area against period in that repair left
   every cell of rt4 as it was.
ar4, smaller leaves
   Each leaf of rt4 took the smallest buffer under 0.3 ns of slew, which cut
   the leaves from 585 to 428 um2. The repairs after the tree then took
   another course and the routed area grew by 7,574 um2 to 47.08%, over the
   bound, so ar4 was dropped.

The tree of rt4 costs 320 um2 more than the chain it replaces, since the
chain's 81 buffers were mostly buf_2 and buf_4 on one net, while the tree
holds 39 leaves of buf_8 for its slew and delay. Runs g1 and g2 differed by
12,000 um2 and ar4 by 7,574 um2 from rt4 on changes of a few hundred, so the
routed area follows the course of the repairs more than any setting tried.
The routed area of release 2.1 therefore stays at 2,118,542 um2, 4,555 um2
over release 2.0's and 3,852 um2 under the floorplan check's bound. The item
stands open in signoff/pending as a comment, because sign-off refuses a row
under a key of the project's own while the pending list is locked (run
lk2, "1 pending rows are not on the locked list").

5. Timing of rt4
================

The slacks of sign-off on the layout of rt4 (run s2) are given in the
following table, in ns, against release 2.0 (record f18).

=====================================  ==========  ==========
Check                                  f18         s2
=====================================  ==========  ==========
setup, ss, func                        +0.2665     +0.1117
hold, ff, func and shift               +0.146      +0.1367
recovery, ss (core_rst_n port)         +3.04       +3.146
recovery, ss, core tree pins           +0.638      +6.192
removal, ff, all reset pins            +0.143      +0.153
removal, ff, core tree pins            +0.178      +0.372
=====================================  ==========  ==========

The worst setup path is the output FIFO's read-pointer crossing
(gen_rd_gray_sync[4]), as in release 2.0. The read-pending crossing of
design review finding 16 keeps +0.253 ns on its 5.0 ns bound at ss and
+0.266 ns of shift-mode hold at ff on the first stage's D pin, both from
sign-off's endpoint tables of s2 (release 2.0: +0.298 and +0.318 ns). The worst recovery is that of the
core synchronizer's own reset pins from the core_rst_n port, which the tree
does not touch. The flow's own extracted figures after routing were +0.052 ns
for core_clk and +0.094 ns for the crossing bounds at ss.

6. Not done
===========

* The rx, dsp and ring reset nets were not rebuilt, as planned.
* rt3's tree figures were not measured before its settings were changed.
* The tree's parameters were not tried on other placements, so the margin of
  0.9 ns on its delay is that of one layout.
* The router's crosstalk estimate warned, on placement parasitics after the
  placement repair and after the clock tree, that switching neighbours could
  move core_reset_trunk_0_out by 0.63 of the supply. On the global routes it
  no longer named the net. The net is dont_touch, so no repair acted on it,
  and no sign-off check judges crosstalk. Wider spacing on the tree's upper
  nets was not tried.
