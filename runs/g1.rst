==========================================================
Runs g1 and g2: the core at 10.0 ns through routing
==========================================================

1. Purpose
==========

Release 2.0 runs core_clk at 10.0 ns. Records pt1 and pt2 showed that release
1.1's routed database misses 10.0 ns by 0.688 ns, and that its RTL
synthesized for 10.0 ns meets it at placement with ideal clocks. These two
runs take the 10.0 ns build through the tree, global and detailed routing
with the released flow and nothing tuned, to see what the tree, the repairs
and the wires leave.

* g1 is release 1.1's RTL (commit 728323f) with CORE_PERIOD_NS=10.0, built
  by ``make cts grt finish`` in a build folder of its own.
* g2 is the RTL without the ACS unit gate and with 10.0 ns as the
  constraints' default (commit 05c905f), built the same way. The working
  build of runs t20 and rec4, and run f18, rebuilt this layout: their DEF
  equals that of g2 byte for byte.

Both used NUM_CORES 6 and took about nine minutes from synthesis to the
routed DEF.

2. Results
==========

The figures of each stage are given in the following table. Timing is that
of flow/stage_timing.tcl, setup of core_clk at ss and hold at ff, with 5% OCV
and the propagated tree, on placement parasitics after the tree, global-route
parasitics and extracted parasitics after routing.

==================================  ==============  ==============  ==============
Figure                              release 1.1     g1              g2
==================================  ==============  ==============  ==============
core period                         12.0 ns         10.0 ns         10.0 ns
cells after synthesis               32,383          34,330          34,237
cells resized after the tree        9,030           18,181          21,564
setup, after the tree               not kept        +0.742          +0.658
setup, global route                 not kept        +0.425          +0.317
setup, routed                       not kept        +0.393          +0.374
FIFO crossing bounds, routed, ss    not kept        +0.274          +0.229
recovery, routed, ss                not kept        +2.983          +0.449
hold, routed, ff                    not kept        +0.139          +0.139
global-route overflow (tracks)      1               21              1
router violations                   0               0               0
routed area with macros (um2)       2,102,379       2,126,004       2,113,987
utilization, floorplan check        46.6%, pass     47.1%, FAIL     46.8%, pass
==================================  ==============  ==============  ==============

At placement, with ideal clocks and placement parasitics, the classes of
record pt1 stand as given in the following table (flow/period_classes.py on
the placed DEF of each run, ns). g1's placement equals that of pt2, and no
endpoint fails in either run.

====================================  ======  ======
Class                                 g1      g2
====================================  ======  ======
branch metric and ISI cancellation    +0.183  +0.162
ACS loop                              +0.325  +0.522
CORDIC and NCO                        +0.471  +0.505
estimator                             +0.486  +0.538
other (reliability store read)        +0.789  +0.762
crossings                             +1.233  +1.242
recovery                              +3.410  +1.923
====================================  ======  ======

The ACS loop stands 0.197 ns better in g2. With ideal clocks the gate's
level in the clock path plays no part at placement, so the difference comes
from synthesis and placement, not from the gate. Its worst path in g2 runs
from the path-metric read stage (p2_pm) into the metric differences
(p3_pm_diff) through three full adders.

Every failing endpoint of record pt1 is gone in both runs, with no change to
the RTL's stages: synthesis at 10.0 ns builds faster adders in the branch
metric, ACS, CORDIC, estimator and reliability-store paths, and the repair
after the tree sizes up what is left. Nothing fails timing at any stage.

g1 fails the floorplan check on utilization, which the specification's 45%
plus or minus 2 points holds to 47.0% of the frozen core:

.. code-block:: text

   FAIL  utilization            47.1% of 4.516 mm2 with macros

Against release 1.1, g1's routed design carries 23,600 um2 more cell area.
Inverters grow from 38,463 to 50,000 um2 and two-input nands from 17,646 to
27,007 um2, while full adders shrink from 8,065 to 4,302 um2: the faster
adder structures that synthesis picks at 10.0 ns, and the repair after the
tree, which sizes up twice as many cells as at 12.0 ns.

g2 removes the ACS unit gate (commit 7402829) and routes at 46.8%, 12,000
um2 under g1 and 8,400 um2 under the bound. The gate and its enable cells
account for little of that. The rest is the spread of placement and repair
between two netlists of nearly equal area, so the margin under the bound is
a property of this layout, not of the flow. The trees of both runs are
given in the following table (flow/clock_report.tcl, ns, insertion / skew).

=============  ======  ===========  ===========  ===========  ===========
Tree           Sinks   g1, ss       g1, ff       g2, ss       g2, ff
=============  ======  ===========  ===========  ===========  ===========
core, gated    8,025   2.62 / 0.19  1.04 / 0.10  2.57 / 0.23  1.04 / 0.11
core, ungated  10      3.24 / 0.01  1.18 / 0.01  3.33 / 0.32  1.21 / 0.12
core, all      8,035   3.26 / 0.19  1.27 / 0.10  3.33 / 0.34  1.27 / 0.18
rx             138     2.00 / 0.22  0.81 / 0.10  1.73 / 0.17  0.73 / 0.10
dsp            68      0.92 / 0.01  0.38 / 0.02  0.79 / 0.05  0.32 / 0.03
ring           133     1.54 / 0.09  0.65 / 0.05  1.19 / 0.04  0.52 / 0.03
=============  ======  ===========  ===========  ===========  ===========

The gated branch is measured after the root gate, which it reaches 0.64 ns
(g1) and 0.65 ns (g2) after the pin at ss. The ungated branch stays
balanced to the gated leaves in both runs. The routed pictures of g1 (below)
and g2 (record f18) show the same placement of the logic as release 1.1.

.. image:: g1_routed.png

3. Recovery in g2
=================

Recovery at ss falls from +2.983 ns in g1 to +0.449 ns in g2. The worst path
runs from the core reset synchronizer through 27 buffers of the reset net's
repair (8.3 ns) to the reset pins of stream_out's staging registers. The
reset net reaches every core register within the period, as the
specification asks, but it is a chain of repair buffers rather than a tree,
and its depth follows the placement. Sign-off measured +0.638 ns on the same
layout (run t20).

4. What followed
================

g2's layout went to sign-off. ``signoff run ... --only timing`` on it (run
t20) passed every timing check in both modes at every corner: setup +0.2665
ns at ss (the FIFO read-pointer crossing), hold +0.143 ns at ff. The
scan shift simulation on g2's netlist failed on chain 5, because of a fault
of the chain tracer that this layout was the first to show (record f18).

5. Not checked
==============

* g1 was not signed off. Its figures are those of the flow's own timing and
  extraction.
* No setting was varied between g1 and g2, so the share of the 12,000 um2
  that the gate's removal saved is not known.
