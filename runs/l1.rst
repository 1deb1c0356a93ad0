===============================
Run l1: Liberty read-back at ss
===============================

1. Purpose
==========

Run l1 reads the block's ss_100C_1v60 timing model back into the timer, with
the block as a black box under a generated wrapper, and holds its port arcs to
the port budgets of constraints/func.sdc. The model was written from the
routed database that sign-off run f4 passed (the same DEF and GDS by their
SHA-256), with parasitics extracted by the router from the kit's
rules.openrcx.sky130A.max.calibre.

The run was made in a build folder of its own, with copies of the final
database, by the following commands::

   make handoff liberty-check FLOW_NAME=handoff \
       HANDOFF_RESULTS=build/handoff/db SIGNOFF_RUN=build/signoff/full3
   make handoff-selftest FLOW_NAME=handoff \
       HANDOFF_RESULTS=build/handoff/db SIGNOFF_RUN=build/signoff/full3

The wrapper instantiates struvite_demod with the ports of the hand-off
netlist. Its constraints are the boundary form of func.sdc at ss_100C_1v60,
in which every port delay is shifted by the clock arrival at the reference
register that sign-off's rule picks, so that it counts from the block's clock
pin. The block's own port slacks come from the same database, SPEF and
committed constraints, and sign-off's from the worst path per endpoint in its
timing table (timing/func/ss_100C_1v60/sta.tsv of run f4).

2. Cause and fix
================

The first read-back missed the scan_out hold budget by 1.88 ns and read every
interface 0.8 to 3.2 ns away from the routed block. The wrapper's clocks were
ideal, so the model's clock tree latency was not counted. The committed
constraints never propagate the clocks themselves, because the sign-off helper
does it once the tree is built. The self-contained forms therefore carry
set_propagated_clock in place of the helper. The worst slack of each
interface before and after the fix is compared with the routed block in the
following table (ns).

============  ==================  ==================  ==================
Interface     Ideal clocks        Propagated clocks   Routed block
              (setup / hold)      (setup / hold)      (setup / hold)
============  ==================  ==================  ==================
rx inputs     53.13 / 2.45        54.75 / 0.67        54.73 / 0.66
dsp inputs    3.85 / 1.42         4.67 / 0.57         4.66 / 0.56
dsp outputs   8.88 / 0.13         8.04 / 0.96         7.98 / 0.91
ring inputs   40.04 / 2.63        41.67 / 0.95        41.66 / 0.93
ring output   45.86 / 0.83        44.17 / 2.47        44.12 / 2.42
core inputs   0.00 / 3.42         2.92 / 0.37         2.91 / 0.35
scan outputs  6.55 / -1.88        3.50 / 1.05         3.38 / 0.99
============  ==================  ==================  ==================

3. Results
==========

The read-back passed. Every port that the routed block times has an arc in
the model and meets its budget through it::

   max_delay/setup group rx_clk
   u_block/rx_valid (struvite_demod)     101.69   46.94   54.75 (MET)
   PASS liberty-check: 88 timed ports have arcs and meet their budgets

The worst slack of each interface is given in the following table (ns). The
last column counts the ports whose worst path sign-off lists.

============  ========  =======  ======  =====  ========  ======  =====  ========  ========
Interface     Clock     Budget   Setup                    Hold                     Sign-off
                                 model   block  sign-off  model   block  sign-off  ports
============  ========  =======  ======  =====  ========  ======  =====  ========  ========
rx inputs     rx_clk    in 45    54.75   54.73  54.64     0.67    0.66   0.68      28 of 28
dsp inputs    dsp_clk   in 8     4.67    4.66   4.84      0.57    0.56   0.53      2 of 2
dsp outputs   dsp_clk   out 10   8.04    7.98   8.02      0.96    0.91   0.94      35 of 35
ring inputs   ring_clk  in 50    41.67   41.66  41.68     0.95    0.93   0.88      3 of 5
ring output   ring_clk  out 50   44.17   44.12  44.14     2.47    2.42   2.41      1 of 1
core inputs   core_clk  in 6     2.92    2.91   2.81      0.37    0.35   0.36      9 of 9
scan outputs  core_clk  out 6    3.50    3.38   3.53      1.05    0.99   1.14      8 of 8
============  ========  =======  ======  =====  ========  ======  =====  ========  ========

At the inputs the model is within 0.02 ns of the routed block. At the outputs
it reads up to 0.06 ns (stream) and 0.11 ns (scan) better, at setup and hold
alike. A model written without the derates has the same clock-to-output arcs
and clock tree latencies, so these carry none of them, while the input checks
do. With the derates applied to the model instance once more, the outputs read
0.09 to 0.26 ns worse than the block instead, so the boundary form applies
none. The routed block and sign-off differ by up to 0.19 ns at a port
(scan_out[0] hold). They use different timers, and the router's extraction gives 9.7% more total
capacitance than sign-off's from the same rules (5.7% with the minimum rules,
6.9% with the nominal ones).

The self-contained flat forms of both modes gave the same 90 port slacks as
the committed constraints with the helper, within 1 ps, at both corners. The
reference registers are those that the router's timer picks, which leaves out
latches. They differ from sign-off's picks (scan_lockup_7_1/GATE_N for
rx_clk), and their mean arrivals differ by up to 0.10 ns (rx_clk, 1.75 against
1.85 ns).

OpenSTA 3.1.0 read the same model, wrapper and constraints and gave every port
slack within 0.1 ps of the router's timer. The fast model, read back the same
way against sign-off's ff_n40C_1v95 table, was within 0.04 ns of the routed
block at every interface.

``make handoff-selftest`` was seen to fail each check once. The abstract with
core_clk moved by 0.28 um, rx_data[0] and rx_data[1] swapped and met4 blocked
only west of 1,000 um failed four checks, a flat form with the samples' budget
at 44 ns failed the slack comparison by 1 ns on every sample port, and a model
whose dsp_valid arcs were made combinational failed with no delay arc and a
setup slack of -1.771 ns.

4. Not compared
===============

scan_en and test_mode are held at 0 in functional mode, so neither the block
nor the model times them. Sign-off's table holds the worst path of each
endpoint only, and at every endpoint of ring_in and ring_shift another path is
worse, so these two were not compared with sign-off. Shift mode
has no timing model, so the scan ports were compared in functional mode only.
The models' minimum period and pulse width checks, and their clock tree
latencies on their own, were not compared with sign-off. No port path starts
or ends at an SRAM, but any arc that involves one rests on the typical SRAM
view with its 10% derate. The typical SPEF has no timing model.

5. Run l2 on the views of run f6
================================

Run l2 reads back the views of sign-off run f6. It was made in the clean
clone of that run by the following command::

   make handoff liberty-check handoff-selftest FLOW_NAME=flow \
       SIGNOFF_RUN=build/signoff/full RUN_NAME=f6

The read-back passed with 88 timed ports, none of them with a path to or from
an SRAM. The worst slack of each interface is given in the following table
(ns).

============  ========  ===========  =====  ===========  ===========  ==============  ==========  ==========  =============  =============  ==============
Interface     Clock     Budget (ns)  Ports  Setup model  Setup block  Setup sign-off  Hold model  Hold block  Hold sign-off  Model - block  Sign-off ports
============  ========  ===========  =====  ===========  ===========  ==============  ==========  ==========  =============  =============  ==============
rx_inputs     rx_clk    in 45        28     55.15        55.14        55.14           0.72        0.71        0.71           0.01           28
dsp_inputs    dsp_clk   in 8         2      4.83         4.82         4.95            0.59        0.58        0.57           0.01           2
dsp_outputs   dsp_clk   out 10       35     7.57         7.51         7.57            0.95        0.90        0.94           0.07           35
ring_inputs   ring_clk  in 50        5      41.12        41.10        41.17           0.99        0.97        0.90           0.02           4
ring_outputs  ring_clk  out 50       1      43.03        42.88        42.95           3.48        3.34        3.33           0.15           1
core_inputs   core_clk  in 6         9      2.79         2.79         2.74            0.37        0.36        0.44           0.02           9
core_outputs  core_clk  out 6        8      3.06         2.91         3.02            0.95        0.92        1.02           0.15           8
============  ========  ===========  =====  ===========  ===========  ==============  ==========  ==========  =============  =============  ==============

Compared with l1, the inputs stay within 0.02 ns of the routed block, while
the outputs read up to 0.07 ns (stream) and 0.15 ns (ring and scan) better
instead of 0.06 ns and 0.11 ns, and sign-off now lists four of the five ring
inputs. The fast model, read back the same way against the same views and
sign-off run (``make liberty-check LIBERTY_CHECK_CORNER=ff_n40C_1v95`` with
HANDOFF, HANDOFF_WORK and SIGNOFF_RUN pointing at them), passed within
0.06 ns of the routed block at every interface. The flat forms gave the same
90 port slacks as the committed constraints within 1 ps in both modes at both
corners, and each altered view of the self-test failed. The router's
extraction gives 9.5% more total capacitance than sign-off's from the
maximum rules (5.6% with the minimum rules, 6.8% with the nominal ones).
