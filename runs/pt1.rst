====================================================
Runs pt1 and pt2: release 1.1 with the core at 10 ns
====================================================

1. Purpose
==========

The next speed grade of the block runs core_clk at 100 MHz (10.0 ns) at
LANES 4, in the outline, pin order and straps of release 1.0.1, with the
same cycles at the ports. Run pt1 times the routed database of release 1.1
with the core at 10.0 ns and sorts the failing paths by class. Run pt2 is a
placed trial of release 1.1's RTL with the core at 10.0 ns, built by the
released flow with nothing tuned, so that the speed grade starts from what
synthesis and repair alone reach. Neither run is a signed-off grade, and
release 1.1 stays signed off at 12.0 ns.

2. Constraints
==============

constraints/func.sdc takes the core period from CORE_PERIOD_NS, with 12.0 as
its default. Every figure that follows from the period is derived in one
place at the head of the file, as listed in the following table.

==================================  ===================  =========  =========
Figure                              Rule                 12.0 ns    10.0 ns
==================================  ===================  =========  =========
core setup uncertainty              3%, at least 0.36    0.36       0.36
input and output delay, core ports  half a period        6.0        5.0
rx, ring to and from core           one period           12.0       10.0
FIFO crossings, core and dsp        half a period        6.0        5.0
==================================  ===================  =========  =========

The floor of 0.36 ns is the specification's limit for the core clock, which
3% of 10.0 ns (0.30 ns) would undercut. The rx and ring pair keeps 12.0 ns,
which does not follow the core clock. At the default every line is the one
that release 1.1 was signed off with: pt1 at 12.0 ns gives sign-off's setup
slack of run f16 (+0.9920 ns against +0.992034), hold at ss (+0.4533) and
at ff (+0.1467), and the same 24,850 timed setup endpoints. The hand-off's
self-contained constraint forms put the numbers in, and give the same port
slacks as before (record lc2).

3. Method
=========

The commands are::

   make period-timing PERIOD_NS=10.0 SIGNOFF_RUN=<sign-off folder of f16>
   make period-trial PERIOD_NS=10.0 NUM_CORES=4

period-timing loads sign-off's own database and parasitics of run f16
(layout/final.odb, parasitics/ss_100C_1v60.spef and ff_n40C_1v95.spef, a
clean build of commit a4e6e5d) in flow/period_timing.tcl at 12.0 ns and at
the given period, one corner a session, with the SDC variables that sign-off
sets. flow/period_classes.py sorts every setup-side endpoint into one class
by start and end point patterns, which it prints, and lists an endpoint that
no class takes as other. It fails on a missing or unreadable report. The
router cannot read sign-off's database, so OpenROAD runs these reports
(tools/README.rst).

period-trial runs synthesis, floorplan, placement and repair of the released
flow with CORE_PERIOD_NS=10.0 in build/trial_10.0, and times the placed DEF
with placement parasitics and ideal clocks, as the flow's own placement
report does (+0.183 ns in both). Release 1.1's own placement was timed the
same way at 12.0 ns, from a DEF written out of the 3_place.odb of run f16 by
flow/write_def.tcl, with flow/period_timing.tcl given DEF_FILE, LEF_FILES,
MACRO_LIB_DIR and PLATFORM_DIR as tools/period.mk gives them.

4. Results of pt1
=================

The routed database of release 1.1 fails setup at 10.0 ns on 664 of 24,850
endpoints. Hold and removal do not depend on the core period. The main
figures are given in the following table.

==========================  ==============  ==============
Figure (ns)                 12.0 ns         10.0 ns
==========================  ==============  ==============
setup WNS, ss               +0.992          -0.688
setup TNS, ss               0               -171.57
failing endpoints           0               664
recovery, ss                +4.083          +3.083
removal, ss and ff          +0.453, +0.215  +0.453, +0.215
hold, ff                    +0.147          +0.147
clock-gate enables, ss      +3.090          +1.089
==========================  ==============  ==============

The failing endpoints by class are given in the following table. A class
takes the endpoints of its unit. Recovery and removal, crossings (max-delay
paths between clocks), clock-gate enables and the SRAM arcs are sorted out
first, and the ACS loop takes every path from the branch metrics or the ACS
array into the ACS array.

====================================  =========  =========  ==========  =========
Class                                 Endpoints  Failing    TNS (ns)    WNS (ns)
====================================  =========  =========  ==========  =========
ACS loop                              2,294      75         -22.82      -0.545
branch metric and ISI cancellation    7,595      500        -125.95     -0.506
estimator                             1,184      29         -5.96       -0.427
CORDIC and NCO                        278        53         -15.22      -0.688
derotator                             210        0          0           +1.093
SRAM read arcs                        88         0          0           +1.510
SRAM write arcs                       276        0          0           +5.550
clock-gate enables                    32         0          0           +1.089
crossings                             118        1          -0.008      -0.008
recovery and removal                  694        0          0           +3.083
other (traceback reliability store)   12,081     6          -1.61       -0.364
====================================  =========  =========  ==========  =========

By unit, the failing endpoints lie in u_branch_metric (500), u_acs_array (75),
u_cordic (49), u_pilot_estimator (29), u_traceback (6), u_derotator (4, the
NCO angle) and u_stream_out (1).

The worst path of each failing class is given in the following table. Depth
counts the cells after the start point. Cell delay includes the load of each
net, so wire delay is small. Latency is that of the launch and capture
clocks, skew is their difference less the common path.

=====================  ======  =====  ======  ======  ======  ===============  =====
Class                  Slack   Depth  Cell    Wire    Fanout  Launch, capture  Skew
=====================  ======  =====  ======  ======  ======  ===============  =====
CORDIC and NCO         -0.688  38     9.319   0.014   11      3.506, 3.133     0.113
ACS loop               -0.545  30     8.992   0.089   6       3.506, 3.143     0.197
branch metric          -0.506  35     9.179   0.012   13      3.537, 3.172     0.047
estimator              -0.427  32     9.077   0.007   9       3.492, 3.146     0.065
other                  -0.364  18     9.019   0.040   11      3.484, 3.160     0.030
crossing               -0.008  3      4.368   0.001   4       ignored          none
=====================  ======  =====  ======  ======  ======  ===============  =====

Their start and end points are:

* CORDIC: u_cordic/pair[0] to u_cordic/x[11], two micro-rotations a cycle.
* ACS loop: u_branch_metric/bm_metric[0] to u_acs_array/decision_word[23].
* branch metric: u_branch_metric/p2_v_i[0][1][3][1] to bm_metric[12].
* estimator: u_pilot_estimator/fit_count[0] to operand_a[7].
* other: u_traceback/entry_rd_addr[4] to u_reliability_store/rd_data[1].
* crossing: u_stream_out/u_fifo/read_pending to the first stage of its
  synchronizer on the core side, bounded at half a core period.

The add-compare-select loop must close in one cycle whatever else is done.
Its own figures are given in the following table. Path metric is the worst
path into the path-metric banks (pm_bank), class the worst of the whole
class, whose end is the decision word.

=================  ===========  ========  ==========  ========  =====
Run                Part         Slack     Data (ns)   Depth     LANES
=================  ===========  ========  ==========  ========  =====
pt1, 12.0 ns       class        +1.455    9.081       30        4
pt1, 12.0 ns       path metric  +1.684    8.826       30        4
pt1, 10.0 ns       class        -0.545    9.081       30        4
pt1, 10.0 ns       path metric  -0.316    8.826       30        4
pt2, 10.0 ns       class        +0.325    8.360       30        4
pt2, 10.0 ns       path metric  +0.810    7.875       22        4
=================  ===========  ========  ==========  ========  =====

The core endpoints at 10.0 ns spread as given in the following histogram
(endpoints per bin of 0.1 ns).

.. code-block:: text

   -0.7 to -0.6      1     +0.2 to +0.3    122
   -0.6 to -0.5     12     +0.3 to +0.4    142
   -0.5 to -0.4     82     +0.4 to +0.5    169
   -0.4 to -0.3    186     +0.5 to +0.6    115
   -0.3 to -0.2    164     +0.6 to +0.7     77
   -0.2 to -0.1    137     +0.7 to +0.8     96
   -0.1 to +0.0     82     +0.8 to +0.9     85
   +0.0 to +0.1    161     +0.9 to +1.0     77
   +0.1 to +0.2    114     +1.0 and above  21,849

5. Results of pt2
=================

With the core at 10.0 ns synthesis builds faster adders, and nothing fails
at placement. The figures are compared with release 1.1's own build in the
following table.

==============================  ==================  ==================
Figure                          release 1.1 (f16)   pt2
==============================  ==================  ==================
core period at placement        12.0 ns             10.0 ns
cells after synthesis           32,383              34,330
placed standard-cell area       576,811 um2         587,375 um2
utilization after placement     46.4%               46.7%
placement overflow (final)      0.0994              0.0987
setup WNS at placement (ideal)  +0.681              +0.183
failing endpoints at placement  0                   0
removal at placement (ideal)    -0.327 (4, no       -0.287 (4, no
                                repair yet)         repair yet)
==============================  ==================  ==================

Release 1.1's placement was timed by the same script at 12.0 ns from the
DEF written out of its 3_place.odb. Its worst placed path (+0.681 ns) became
+0.992 ns at sign-off, after the tree, the repairs and routing.

The classes at placement are given in the following table, with ideal
clocks and placement parasitics. No endpoint fails in either run.

====================================  ==================  ========
Class                                 release 1.1, 12 ns  pt2
====================================  ==================  ========
branch metric and ISI cancellation    +0.681              +0.183
ACS loop                              +0.739              +0.325
CORDIC and NCO                        +0.798              +0.471
estimator                             +0.873              +0.486
other                                 +1.299              +0.789
crossings                             +2.283              +1.233
derotator                             +2.188              +1.599
SRAM read arcs                        +2.494              +1.609
clock-gate enables                    +4.449              +3.051
recovery                              +5.426              +3.410
SRAM write arcs                       +7.617              +5.425
====================================  ==================  ========

.. image:: pt2_placed.png

The picture shows pt2 after placement. The logic takes the same places as
in release 1.1, north of the buffer block and around the survivor macros.

6. Causes and what could close them
===================================

Release 1.1 was synthesized for 12 ns, which left ripple adders wherever they
fitted. On the 664 failing paths the slow cells are the launching scan flops
(sky130_fd_sc_hd__sedfxtp_1, about 1.0 ns from clock to output and 0.9 ns of
setup, on 561 paths) and full adders (fa_2 on 356 paths, fa_1 on 169, up to
1.27 ns each). No mux4 lies on a failing path. Every branch is balanced to
the ungated core branch of 3.40 ns at ss, which costs 0.03 to 0.2 ns of OCV
on each path. Each class is taken in turn below, and none of the fixes
proposed moves a port edge.

* CORDIC and NCO. The step counter pair drives the shift-select muxes
  through an inverter with a fanout of 11, and two add-subtract steps follow
  one another with the sign of the first between them. The NCO angle is a
  16-bit ripple accumulator. The step decode can be retimed into the
  counter's stage, which has +2.53 ns, the second rotation built as a
  carry-save add with a look-ahead sign, and the NCO given a prefix adder.
  Synthesis at 10 ns reaches +0.471 ns at placement.
* ACS loop. The three-operand sum of the path-metric difference and two
  branch metrics runs through fa_1 cells of 0.86 and 0.88 ns before compare
  and select, and the decision word ends in nibble steering through inverters
  loaded with about 100 fF. The steering can be retimed into the stage from
  decision_word to dec_word, which has +6.78 ns, and the 12-bit ripple
  subtractor of the path-metric difference replaced by a prefix adder or
  partly moved into the path-metric read stage, which has +2.74 ns. The sum
  of slacks around the loop (ACS, ISI bank, branch-metric stages 2 and 3,
  ACS) is negative at 10 ns, so useful skew cannot close it. Removing the
  ACS unit gate, which saved nothing in record pw2 (-0.09 mW), takes a gate
  level and about 0.57 ns of cells out of the array's clock, worth 0.03 to
  0.06 ns of OCV. Synthesis at 10 ns reaches +0.325 ns at placement.
* Branch metric and ISI cancellation, 73% of the TNS. Stages 1 to 3 and the
  ISI bank write all fail, with deep arithmetic of full adders and a2bb2o
  cells, and neither neighbouring stage has slack to give. Restructuring
  inside the stages and sizing close it at placement (+0.183 ns). Where a
  register's load enable can move into a clock gate, a plain scan flop in
  place of the enable scan flop (sedfxtp) would shorten its clock-to-output
  and setup, by an amount not measured here.
* Estimator. The operand select is decoded from fit_count before a negation
  adder. The decode can be retimed into the previous stage (+5.65 ns), and
  the product's last three full adders sized. Synthesis at 10 ns reaches
  +0.486 ns.
* Other, the traceback's reliability store. The read mux is a tree of or4_1
  cells (1.33 and 1.03 ns) behind an address buffer chain. The address can
  be decoded one-hot in the previous stage, which has +8.34 ns, and the
  or4 tree sized.
* Crossing. The path from the DSP side's read-pending flag to its core-side
  synchronizer holds three dlygate4sd3_1 cells (3.60 of 4.37 ns), hold
  repair for the shift mode, where the synchronizer's data pin keeps its
  hold check. Against half of 10.0 ns it misses by 8 ps. The repair can use
  a shorter delay cell, or the insertion gap between the dsp tree (0.29 ns
  at ff) and the core tree (1.25 ns) can be narrowed.

The clock-gate enables (+1.089 ns), the SRAM arcs, the derotator and
recovery keep their slack at 10.0 ns. The traceback gate's enable is
launched at 3.45 ns and its gate clock arrives at 1.60 ns, 1.72 ns of skew
against it, which a shallower root branch would return.

No class is shown to need an added cycle. The one at risk is the branch
metric, and the ACS loop with it through their shared loop. At LANES 4 a
state's successors are updated at least 8 cycles after it, so one more
branch-metric stage fits the recurrence. It would move every edge from the
last ACS on by one core cycle (Interface Specification, sections 8.6 to
8.8): the decision words (Y + 21 + M (k + 1)) and their survivor writes,
the tail reliability, every trace start TR_b and block edge BD_b, every FIFO
write W_j, and with them the port edges O_j = max(dsp_4(t(W_j)), O_(j-1) + 1)
of every word and the status and release edges after Z. The burst latency
would rise by one core cycle (9,232 core cycles at 10.0 ns in record bs1).

7. Not checked
==============

* pt2 is timed with ideal clocks and scan_en free, as the flow times
  placement, so it shows no clock skew, OCV on the tree or hold repair.
  Release 1.1 gained 0.31 ns from placement to sign-off at 12.0 ns, and no
  run shows whether that gain repeats at 10.0 ns.
* The proposed fixes were not built. Neighbouring-stage slacks are the worst
  per register, not per bit, so they point to candidates for retiming
  rather than prove them.
* The shift mode was not timed at 10.0 ns, and its test clock does not
  change.
* Paths through the SRAMs rest on their typical-only views with a 10%
  derate, so those figures are estimates.
