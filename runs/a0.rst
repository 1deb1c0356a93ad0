=====================================================================
a0: the four-state failure with gates forced open, and area by cause
=====================================================================

This record opens release 2.2. It finds the cause of the four-state
failure that the README listed as open, and splits release 2.1's area by the
reason each repair cell was put in, which decides where release 2.2 recovers
area.

1. Four-state failure with every gate forced open
=================================================

With the checks of tb/gate_enable_checks.sv bound into the bench, the
four-state simulator failed 7 of the 12 runs (workload, qpsk, apsk,
core_reset, dsp_reset, ring_reset, dsp_stall) on the reliability nibble of
the output words, on release 2.1's RTL and on release 2.1.1's alike. The
hard decisions always matched. Without the checks all twelve runs pass, and
in Verilator all twelve pass with them (make gate-check).

.. code-block:: text

   workload  ERROR 250253.1 ns entry 1 word 6: got 0 0 df9a5f0f, expected 0 0 df9f5f0f
   apsk      ERROR 132753.1 ns entry 2 word 27: got 0 0 20700f6f, expected 0 0 20700f6d

The checks open a gate by forcing the GATE pin of its kit cell to 1. The
four-state simulator collapses the nets that are joined through module ports
into one, so the force also drives clock_gate's enable and the branch metric
unit's tab_we input, up to the top-level variable that the estimator's flop
drives. Inside the branch metric unit the table write condition is then true
at every edge. After the 48th real write, write_count is 48, and its default
branch writes table2[0] with the value of table2[15]. The second ISI tap of
paths whose symbol two back is point 0 is then slightly wrong, which moves
the path metrics and so the stored margins and the tail reliabilities, but
not the decisions.

The evidence, from probes in copies of the bench (not committed):

* Binding one unit's checks at a time, only branch_metric fails, with the
  same nine errors on apsk. Forcing its table gate alone reproduces them, and
  forcing its unit gate alone passes.
* A probe reads branch_metric.tab_we = 1 while struvite_demod.tab_we = x
  (the estimator's value before it is driven) and differs from it at 20,547
  edges. table2[0] ends equal to table2[15]. Unforced, and in Verilator with
  the force, the two never differ and the run passes.
* In four states every gate's summary reads "closed 0 of N edges", because
  the checks read the forced enable. The enable checks therefore check
  nothing in that simulator. In Verilator they do.
* Forcing the cell's internal node (SCE_GATE of the kit model) to 0 instead
  of the pin opens every gate and leaves the enable alone. All twelve runs
  then pass in four states on both RTLs.

No register of the reliability path is read before it is written. The
failure comes from the forced-open bench in a simulator that collapses port
nets, and silicon is not affected. tests/cases/hand/force_port.sv is a minimal
case of a gate cell, a clock gate wrapper and a table with a complete load
condition. ``make force-case`` runs it in both simulators, with the pin and
the internal node forced, and expects exactly the four-state run with the
pin forced to write an entry with the enable low:

.. code-block:: text

   four-state PIN: enable: driven 0, table_unit.we 1, clock_gate.enable 1; gated edges 7 of 7
   four-state PIN: FORCE CASE FAIL: entry 2 written with the enable low
   two-state PIN: FORCE CASE PASS
   four-state INTERNAL: FORCE CASE PASS
   two-state INTERNAL: FORCE CASE PASS
   force-case: PASS, the four-state run carries the forced pin into the enable, the two-state run and the internal force do not

The target was seen failing once, on a copy that forces the internal node in
both runs (``force-case: FAIL, not as expected in four-state-PIN``).
make gate-check keeps its force on the pin and runs in Verilator, where the
force stays on the pin. The extra bench's share check recognizes a forced
gate by its pin differing from its enable, so the internal force would need a
change there too. Neither was changed.

2. Release 2.1's area by cause
==============================

Release 2.1's layout was rebuilt with make gds at 4 threads from commit
9f96664, whose layout sources are release 2.1's. The routed cell area came to
2,118,542 um2 (46.915%, 3,851 um2 under the floorplan check's 47.0% bound),
equal to run f21's, and 2,118,482 um2 on the global routes. The new script
flow/area_causes.tcl (``make area-causes AREA_STAGE=...``) reads a stage's
database and the netlist from synthesis. It sorts the cells that the steps
added by the names that each step gives them, counts the synthesis cells that
were resized or taken out, traces every repair buffer up to the net that
synthesis made and down to its loads, and gives each tree a unit (the
driver's, or that of most registers among the loads).

The following table gives the classes on release 2.1's routed database and
at the stages where they arise, in um2.

=======================================  ============  ============  ============  ============
Reason                                   global place  clock tree    global route  routed
=======================================  ============  ============  ============  ============
placement buffering (timing and limits)  72,338        65,303        64,379        64,379
slew limit                               0             1,882         2,101         2,101
capacitance limit                        0             29            29            29
logic rebuilt for setup                  0             31,617        34,771        34,771
synthesis cells taken out                -2,486        -27,944       -31,642       -31,642
synthesis cells resized (change)         +7,812        +8,185        +6,489        +6,489
hold                                     0             1,080         1,256         1,256
port buffers                             323           490           490           490
=======================================  ============  ============  ============  ============

* The timing-driven global placement puts in the largest class. Its log
  gives ``Timing-driven: repair_design delta area: 68368.071 um^2 (+14.78%)``
  at its first timing iteration and 71,785 um2 in all. These buffers serve the
  clock and the slew, load and fanout limits at once, so the names alone do not
  split them further. Later steps take out about 8,000 um2 of them.
* The repair after the tree rebuilds cones of logic for setup. On the global
  routes it has put in 34,771 um2 and taken out 31,642 um2 of synthesis
  cells, 3,129 um2 net, and the resizing of the kept cells adds 6,489 um2. Its
  course moves with any change. This is the class that made layouts of one
  RTL scatter by more than 10,000 um2.
* 48 heavy nets (64 loads or more) carry 2,007 buffers and 13,231 um2, and
  5,418 nets carry the other 9,052 buffers and 53,277 um2, mostly one or two
  buffers each.
* By unit the buffer area is 24,926 um2 in flat logic that no unit's
  register claims, 8,897 um2 on ports, 8,730 in branch_metric, 7,037 in
  traceback, 3,797 in rx_ingress and 3,334 in acs_array.

The following table names the ten nets with the most buffer area on the
routed database.

=======  =======  =====  ==================================================
um2      Buffers  Loads  Net
=======  =======  =====  ==================================================
7,530    1,149    8,357  scan_en, behind its port buffer
285      42       35     test_mode
277      39       257    u_traceback/entry_wr_data[4]
270      36       257    u_traceback/entry_wr_data[6]
263      40       257    u_traceback/entry_wr_data[1]
262      41       257    u_traceback/entry_wr_data[7]
259      42       257    u_traceback/entry_wr_data[0]
259      38       257    u_traceback/entry_wr_data[3]
254      38       257    u_traceback/entry_wr_data[5]
248      35       257    u_traceback/entry_wr_data[2]
=======  =======  =====  ==================================================

The scan enable tree is 1,149 buffers of buf_2 to buf_6 and inv_1 to inv_16
up to 25 deep, about seven loads a buffer, under the constraints' 0.5 ns
transition limit. The eight write-data bits of the traceback entry each reach
257 register enables. No other net has more than about 180 um2.

3. Where release 2.2 recovers area
==================================

The two classes that move are the repair's rebuilt logic and the placement
buffering. The price that the router sets on area against period steers
both: the placement's log says that a lower price of area against period
spends less, and the rebuilt cones meet the clock with slack to spare (the
worst core path had +0.123 ns at global route in rt1). Release 2.2 therefore
tries that price first, then the slack trade of the repair, and then the
heavy nets. The scan enable is the one heavy net with a large share (5.7% of
the buffer area). The traceback's entry data bits cost about 2,100 um2
together and are a property of the survivor write, so they are left. The
runs and their figures are in record a1.

4. Not checked
==============

* The split of the placement buffering into timing and limits is not known,
  because one step puts in both under one name.
* Setup is not split by path class. The unit of each tree stands in for it.
* The internal force was not put into make gate-check, and the four-state
  enable checks remain void.
