======================================================
Runs fp0 to fp8: placement guidance and the clock root
======================================================

1. Purpose
==========

The Struvite-DEMOD Specification, section 8, asked for four placements that
the layout of run r2 did not have: the rx write registers in strips along
the buffer rows, the read-address registers at the buffer macros' east
faces, the branch-metric lanes and ACS array in one region north of the
buffer block, and, for the ungated core branch, which kept only 0.38 ns of
its 3.5 ns insertion limit, a shorter path from the core_clk pin. Each part
was written as a region found by query in flow/placement_guides.tcl (at
commit bc731a8 all four are in the script, selected by a variable) and
judged at global route against run fp0, which has the frozen outline and no
guide. All runs use the netlist of run r2, four threads and
``make place grt`` with their own FLOW_NAME.

2. Results
==========

The figures at global route are listed in the following table. Slack is
setup at ss_100C_1v60 with global-route parasitics, from
flow/stage_timing.tcl. "Read data" is the worst path from a buffer macro's
dout1 to its register, "read address" the worst slack into addr1 and csb1.
Trees are insertion delay and skew at ss from flow/clock_report.tcl, with the
gated branch given as root gate arrival plus insertion after it.

=====  ===================  =======  ========  =========  ===========  ===========  =============  ===========  ========
Run    Guides               Density  core WNS  Read data  Read addr.   rx tree      Core gated     Ungated      Wire, m
=====  ===================  =======  ========  =========  ===========  ===========  =============  ===========  ========
fp0    none                 0.50     +1.277    +2.241     +7.529       2.01 / 0.15  1.15 + 2.10    3.21 / 0.03  2.765
fp2    rx, address, clock   0.50     +0.348    +0.348     +8.621       2.48 / 0.25  0.69 + 2.56    3.28 / 0.38  2.933
fp3    symbol loop          0.50     failed    n/a        n/a          n/a          n/a            n/a          4.569
fp4    clock root           0.50     +1.157    +1.860     +7.270       2.41 / 0.30  0.51 + 2.36    2.78 / 0.12  2.753
fp5    read address         0.50     +0.671    +1.104     +7.778       2.04 / 0.05  1.25 + 2.27    3.47 / 0.07  2.772
fp6    clock root           0.40     +1.129    +2.492     +7.324       2.35 / 0.10  0.51 + 2.32    2.80 / 0.12  3.003
fp7    clock root           0.60     +1.162    +1.964     +7.503       2.58 / 0.38  0.63 + 2.26    2.91 / 0.02  2.612
fp8    rx strip             0.50     +1.094    +2.405     +7.764       2.52 / 0.45  1.17 + 2.01    3.28 / 0.05  2.923
=====  ===================  =======  ========  =========  ===========  ===========  =============  ===========  ========

fp3 failed in detailed placement after 25,741 tracks of global-route
overflow. Global-route overflow was 0 in fp0, fp5 and fp6, one track in fp4 and fp7,
69 in fp2 and 131 in fp8. fp1, with all four guides, stopped in detailed
placement because the clock root box lay inside the symbol loop region.

3. Diagnosis
============

**Clock root.** Before the tree is built the loads of core_clk are the root
gate and ten ungated registers. In fp0 the placer put the gate 1,190 um from
the pin, beside the survivor SRAMs, and the ungated registers near the pin.
The tree builder balances the ungated branch against the gated leaves, so it
routed the ungated registers through the gate's location and added a chain
of four buffers. The ungated insertion delay (3.21 ns) was the port-to-gate
trunk (1.15 ns at the gate) plus the gated tree (2.10 ns). With the gate and
the ungated registers held in an 80 by 40 um box at the pin, the trunk is
0.51 ns, the gated tree grows by 0.26 ns because it now starts at the north
edge, and the whole core tree is 0.38 to 0.43 ns shorter. The guide is kept.

**rx strip.** The rx registers form one bank that writes both buffer rows,
so they cannot sit in two strips without duplicating them in the RTL. In one
strip along the south edge (fp8) the 138 rx sinks spread over 1,487 um, and
the rx tree's skew was the highest of all runs (0.45 ns). The write data reaches the
upper row through the column channel, which added 6% of wire and 131 tracks
of overflow at its mouths. The rx write path has about 95 ns of slack in
every run, so the strip gains nothing. It is not used.

**Read address.** The registers that drive addr1 and csb1 are found through
the pins' fan-in (ten of buf_rd_addr and buf_rd_en in the derotator, and the
half select). Held in a 300 um stretch of the read channel at the pins' mean
x (fp5), they took the channel from the read data registers and the read
mux, and the read data path lost 1.14 ns (2.24 to 1.10 ns). The address
pins already had 7.5 ns of slack without the guide. It is not used.

**Symbol loop.** Synthesis flattens the design, so only registers keep
their unit's name. A region for the branch-metric and ACS registers kept
their combinational logic outside it, since a region admits only its
members. The loop was torn apart and the run overflowed by 25,741 tracks
(fp3). Without a guide the placer already puts the loop north of the buffer
block's east column, centred under the core_clk pin, with the front end
between it and the upper buffer row (picture below). The specification now
describes that placement.

**Density.** At 0.40 (fp6) the cells spread into the empty north-west of the
core and the wire grew by 9%, with no slack gained. At 0.60 (fp7) the wire
fell by 5% and the core slack stayed within 0.04 ns, but the read data path
lost 0.5 ns against fp6, since the read channel and its east mouth fill up.
The flow keeps 0.50, with which runs r1, r2 and fp4 were routed without a
DRC violation.

.. image:: p3_units.png

The picture is the placed design of fp4 from ``make unit-picture``
(flow/unit_picture.py). Registers are coloured by unit: front end red,
symbol loop blue, traceback and stream_out green, burst buffer and rx
orange, burst control purple, ring pink, clock control yellow (at the
core_clk pin, top centre). Combinational cells and buffers are grey, since
they carry no unit name after synthesis.

4. Routed result of fp4
=======================

fp4 was routed to the GDS (``make finish FLOW_NAME=fp4``). The following
table compares it with run r2.

================================  ==============  ==============
Figure                            r2              fp4
================================  ==============  ==============
core_clk setup WNS, ss (ns)       +1.299          +1.115
core_clk hold WNS, ff (ns)        +0.110          +0.152
core gated tree, ss (ns)          1.11 + 2.01     0.51 + 2.25
core gated skew, ss (ns)          0.16            0.19
core ungated tree, ss (ns)        3.12 / 0.03     2.78 / 0.13
rx tree, ss (ns)                  1.76 / 0.15     2.11 / 0.25
DRC violations after routing      0               0
================================  ==============  ==============

The frozen-outline item of flow/check_floorplan.py passed on every run and
was seen to fail on a copy of the flow settings whose die was 1,700.00 um
high:

.. code-block:: text

   FAIL  frozen outline         die 2708.62 x 1702.72 um, frozen 2708.62 x 1700.00 um

The insertion delay and skew of every tree of the routed designs, from
flow/clock_report.tcl with extracted parasitics, are listed in the following
table. The gated core branch is measured after the root gate, with the
gate's own arrival given first.

==============  ======  =========================  =========================
Tree            Corner  r2: insertion / skew (ns)  fp4: insertion / skew (ns)
==============  ======  =========================  =========================
core, gated     ss      1.11 + 2.01 / 0.16         0.51 + 2.25 / 0.19
core, gated     ff      0.43 + 0.84 / 0.09         0.17 + 0.93 / 0.10
core, ungated   ss      3.12 / 0.03                2.78 / 0.13
core, ungated   ff      1.19 / 0.01                1.01 / 0.05
rx              ss      1.76 / 0.15                2.11 / 0.25
rx              ff      0.73 / 0.07                0.83 / 0.10
dsp             ss      0.86 / 0.02                0.79 / 0.04
dsp             ff      0.34 / 0.02                0.32 / 0.03
ring            ss      1.69 / 0.04                1.64 / 0.04
ring            ff      0.72 / 0.04                0.68 / 0.03
==============  ======  =========================  =========================

5. Not checked
==============

The runs were judged at global route only, except fp4. The rx tree figure
varies by up to 0.4 ns between runs whose rx placement did not change, so
differences of that size in the rx column are not taken as effects of a
guide. The sign-off figures of the design with the clock root guide are
those of the final run in runs/README.rst.
