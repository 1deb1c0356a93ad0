==================================
Struvite-DEMOD Integration Notes
==================================

1. Block and views
==================

Struvite-DEMOD is delivered to chip integration as one hard block,
struvite_demod, at release 2.1.1, with release 2.2 to follow as its
drop-in replacement (section 1.8). The chip has one instance, placed in the
baseband subsystem on sky130hd. The block is built with four branch-metric
lanes (LANES 4), and its core clock runs at 100 MHz. Its ports and their behaviour are given in the
Struvite-DEMOD Interface Specification, and its design in the Struvite-DEMOD
Specification.

The main figures of the block are listed in the following table. They were
measured by sign-off run f19 for release 2.1, which built the layout from
the RTL on a clean clone of the release commit and signed it off. Release
2.1.1 changes only wires and vias from li1 to met4 (section 1.7), and run f21
rebuilt release 2.1, made the change and signed off both releases with the
same figures except where section 1.7 names them. Every figure of this
document is that of f19, or of the hand-off built from the same layout,
unless another run is named.

==============================  ================================================
Figure                          Value
==============================  ================================================
Die                             2,708.62 um by 1,702.72 um (4.612 mm2)
Core                            2,686.40 um by 1,680.96 um
Core clock                      100 MHz (10.0 ns), 83.3 MHz (12.0 ns) allowed
Cells after synthesis           34,231
Placed cells                    48,696, without taps and fillers
Flip-flops                      8,391: 8,357 scan flops and 34 spare flops
Clock gates                     31, the root gate and 30 below it
SRAM macros                     six
Utilization                     46.9%, with taps and macros
Signal layers                   met1 to met4, with met5 for the power grid only
Signal wire length              2.153 m
Burst latency                   9,232 core cycles for 512 symbols (limit 12,000),
                                edges by step in the Interface Specification,
                                section 8
==============================  ================================================

1.1 Macros
----------

The six macros are the kit's sky130_sram macros. They are placed by the
block's floorplan and merged into its GDS, so the chip places none of them.
They are listed in the following table with the lower-left corner of each
placement.

==============================  ==================================  ===========  ==================
Instance                        Macro                               Orientation  Lower left (um)
==============================  ==================================  ===========  ==================
u_burst_buffer/u_ram0/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   R0           71.30, 74.16
u_burst_buffer/u_ram1/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   R0           814.66, 74.16
u_burst_buffer/u_ram2/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   MX           71.30, 557.16
u_burst_buffer/u_ram3/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   MX           814.66, 557.16
u_traceback/u_surv0/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   R0           1,558.02, 196.70
u_traceback/u_surv1/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   R0           2,098.06, 196.70
==============================  ==================================  ===========  ==================

The buffer macros form a 2 by 2 block on the south edge, and the survivor
macros sit east of it. Each macro keeps a 10 um halo and 60 um channels to
its neighbours.

1.2 Pins
--------

Every signal pin is a met2 pin on the die edge, 5.52 um from its neighbours
within a group. The wide interfaces leave through the south edge in the
baseband subsystem's order, with the samples at the west, the decision stream
in the middle and the register ring at the east. The core clock, the core
reset and the test pins sit on the north edge. The order and the position of
each group are given in the Struvite-DEMOD Pin Order, sections 2 and 3, which
is delivered with the views. The supply pins are the met5 straps of section
5.1.

1.3 Views
---------

The views are built from the signed-off database by ``make handoff``, which
writes them into build/flow/handoff. The target stops unless the sign-off
report (build/signoff/full/report.json, or the run that SIGNOFF_RUN names)
has the verdict PASS on the same DEF and GDS, compared by their SHA-256. It
checks the abstract against the GDS, the pin order and release 1.0.1's
abstract (outline, pins and straps), checks that the
self-contained constraints give the same port slacks as the committed ones,
and ends with the trial join of a chip grid (section 5.1).

The views are listed in the following table by their path in the hand-off
folder. A corner in a file name is one of ss_100C_1v60, ff_n40C_1v95 and
tt_025C_1v80.

=============================================  ==========  ==================================================
File                                           Corners     Content
=============================================  ==========  ==================================================
gds/struvite_demod.gds                         any         routed block with the SRAM layouts merged and the
                                                           pins drawn on metal
lef/struvite_demod.lef                         any         abstract with signal pins on met2, supply pins on
                                                           met5 from edge to edge, obstructions over the
                                                           outline on every layer up to met4 and between
                                                           the supply pins on met5
netlist/struvite_demod.v                       any         Verilog netlist after scan insertion and routing,
                                                           without supply pins, fillers and taps
netlist/struvite_demod_power.v                 any         the same netlist with supply pins, fillers and
                                                           taps
spef/struvite_demod_<corner>.spef              ss, ff, tt  parasitics extracted by the router with the kit's
                                                           maximum, minimum and nominal RC rules
lib/struvite_demod_<corner>.lib                ss, ff      timing model of the functional mode (section 7)
sdc/func.sdc, sdc/shift.sdc                    any         constraints as committed, which source the
                                                           sign-off helper that is not delivered, with
                                                           the core period read from CORE_PERIOD_NS
                                                           (10.0 ns when it is not set)
sdc/struvite_demod_<mode>_flat_<corner>.sdc    ss, ff      self-contained func and shift constraints with
                                                           the reference registers named, for the netlist
                                                           and SPEF
sdc/struvite_demod_func_boundary_<corner>.sdc  ss, ff      self-contained func constraints with the port
                                                           delays counted from the clock pins, for the
                                                           timing model
doc/pin_order.rst                              any         Struvite-DEMOD Pin Order
doc/c1.rst, doc/clock_stop.txt                 any         clock-stop record and the figures of both
                                                           simulators (section 4)
MANIFEST.rst                                   any         commit, sign-off run and SHA-256 of every file
=============================================  ==========  ==================================================

``make liberty-check`` reads the slow and the fast model back against the
port budgets (section 7.4). ``make handoff-selftest`` shows that the checks reject an
abstract with moved and swapped pins, an abstract whose met5 obstruction
covers the supply pins, a constraint form with a changed budget and a model
with a broken arc.

1.4 Changes in release 1.1
--------------------------

Release 1.1 cuts the workload power with 31 clock gates below the root gate
(Struvite-DEMOD Specification, section 4.6). For the chip the changes are
these:

* The power on the sign-off workload falls from 75.45 mW (release 1.0.1,
  run f9) to 42.98 mW (run f16), and the IR drop with it (sections 5.2 and
  5.3).
* test_mode opens every gate in the shift mode, as it opens the root gate,
  so that every flip-flop shifts in its chain. The chip must keep test_mode
  at 0 in functional mode, as before (section 6.1).
* Nothing changes at the pins. The outline, the layer, box and order of
  every pin and the met5 straps equal those of release 1.0.1, and the
  hand-off compares its abstract with release 1.0.1's (run ab1). Every port
  budget is met, and every word leaves at an edge that the Interface
  Specification, section 8, allows.
* Cells, placement and routing change, so the GDS, netlists, SPEF and
  Liberty models of release 1.0.1 must be replaced together.

1.5 Changes in release 2.0
--------------------------

Release 2.0 is the 100 MHz speed grade of the block. For the chip the
changes are these:

* core_clk may run at 100 MHz (10.0 ns). Every port edge of the Interface
  Specification, section 8, is the same in core cycles, so a 512-symbol
  burst ends 92.3 us after its last sample instead of 111.8 us. The block
  stays correct at any core period from 10.0 ns to 26.0 ns, and 83.3 MHz
  (12.0 ns) is still allowed (section 2).
* The delivered constraints and their self-contained forms are at 10.0
  ns, and the Liberty models were written from them. The committed
  constraints give the core budgets of release 1.1 with CORE_PERIOD_NS=12.0
  (section 7).
* The power on the sign-off workload rises from 42.98 mW (release 1.1, run
  f16) to 45.23 mW (run f18), with the same energy per burst to within
  0.5%, and the IR drop with it (sections 5.2 and 5.3).
* Nothing changes at the pins. The outline, the layer, box and order of
  every pin and the met5 straps equal those of release 1.0.1, the hand-off
  compares its abstract with release 1.0.1's, and the trial join of section
  5.1 passes. rx_clk, dsp_clk, ring_clk and the shift mode are unchanged.
* The ACS unit gate is removed, so 30 gates remain below the root gate.
  Cells, placement and routing change, so the GDS, netlists, SPEF and
  Liberty models of release 1.1 must be replaced together.

1.6 Changes in release 2.1
--------------------------

Release 2.1 is a drop-in replacement for release 2.0 with two changes in the
base layers. For the chip the changes are these:

* The core reset reaches its 449 reset pins through a planned buffer tree,
  six buffers deep, in 2.60 ns at ss instead of 7.63 ns, and recovery at ss
  on those pins rises from +0.638 ns to +6.192 ns (Struvite-DEMOD
  Specification, section 4.3.1).
* 34 clusters of spare cells stand over the logic for later changes in the
  metal layers alone (section 8). Their list is part of the hand-off.
* Nothing changes at the pins or in the timing budgets. core_clk runs at
  10.0 ns, the outline, pins and met5 straps equal those of release 1.0.1,
  and every port edge is unchanged. Cells, placement and routing change, so
  the GDS, netlists, SPEF and Liberty models of release 2.0 must be replaced
  together.
* The routed cell area is 4,555 um2 larger than release 2.0's (46.9% of the
  core), and the workload power and IR drop change with it (sections 5.2 and
  5.3).

1.7 Changes in release 2.1.1
----------------------------

Release 2.1.1 is a metal-only change of release 2.1, made from 12 of its
spare cells in clusters 11 and 19. No cell is added, removed, moved or
resized, met5 and via4 are unchanged, and the outline, pins and straps equal
those of release 1.0.1 (make abstract-compare on the hand-off of run f21).
For the chip and its software the changes are these:

* The status crossing to the ring is held through a core reset. A core reset
  in the status window no longer makes the ring count a burst whose
  last_phase, last_symbols and last_frequency read 0 or a mix of old and
  cleared bits (Interface Specification, sections 6 and 9).
* Ring bit 50 (last_modulation) gives the modulation of the last burst from
  the configuration snapshot that it ran with, and bits 63:60 (revision) read
  1. Both read 0 in release 2.1 and earlier, so software tells the releases
  apart by the revision field and reads a burst's symbol fields by bit 50
  when the modulation changes between bursts (Interface Specification,
  section 5.3).
* The dropped-burst count keeps its window fault under an rx reset in every
  release (Interface Specification, section 9).
* The ring tree gains one sink (134), with 1.26 ns of insertion and 0.10 ns
  of skew at ss, and the ring domain's scan chain (chain 7) gains one
  register (1,042 to 1,043). The core reset tree
  loses the 27 reset pins of the held status copies, whose pins are tied
  inactive. Timing, power and IR drop are those of release 2.1 within the
  last digit given (run f21).
* Every mask from li1 to met4 with its vias changes (li1, mcon, met1, via,
  met2, via2, met3, via3, met4), on 30 nets. The hand-off lists them in
  doc/struvite_demod_masks.txt. The GDS, netlists, SPEF and Liberty models
  of release 2.1 must be replaced together.

1.8 Changes in release 2.2
--------------------------

Release 2.2 changes the base layers and replaces release 2.1.1 in place. The
outline, pins, pin order, met5 straps and the abstract equal those of
release 1.0.1, and the ports, modes, corners and port budgets are those of
release 2.1.1. Figures of release 2.2 are those of run f32 and are given in
the README. For the chip and its software the changes are these:

* The revision field (ring bits 63:60) reads 2. last_modulation (bit 50)
  and the held status behave as in release 2.1.1 (Interface Specification,
  section 5.3).
* The dropped-burst count is held through an rx reset: dropped_bursts shows
  the count from before the reset or that count with the drop in flight,
  never 0 or a mix of bits, and the next drop reports the rx counter's new
  total from 1. A drop decided during a handshake is reported by the next
  one, at most about 1 us later than before and within the 2.5 us of the
  Interface Specification, section 3.3. Software that read dropped_bursts
  as 0 after an rx reset must not rely on that in release 2.2 (section 6
  and erratum 2 of the Interface Specification).
* After a core reset the core raises no snapshot or status request for 64
  core cycles, and the root gate stays open for that time (Interface
  Specification, sections 6 and 8.3). A burst that waits at the reset is
  taken as before, and only its snapshot request comes later.
* The core period may be at most 26.0 ns (section 2).
* Every mask changes, since the cells are placed afresh. The GDS, LEF,
  netlists, SPEF, Liberty models and SDC of release 2.1.1 must be replaced
  together, and the chip's timing, power and IR checks rerun with the new
  views.
* The spare set is 51 clusters (section 8), placed so that every logic cell
  lies within 250 um of a spare flop. The spare list gives each cluster the
  clock domain of the registers nearest its flop.

2. Clocks
=========

The block has four clock pins, each driving its own domain. The clocks are
mutually asynchronous in functional mode, and the block assumes no phase or
frequency relation between them. Every crossing between domains uses levels
(Struvite-DEMOD Specification, section 4.5). The clocks are listed in the
following table.

==========  ===================  ===============================  ==========================
Clock       Frequency (period)   Source                           Stops
==========  ===================  ===============================  ==========================
core_clk    100 MHz (10.0 ns)    chip PLL                         never in functional mode
rx_clk      9.36 MHz (106.8 ns)  RF front end, with the samples   not specified
dsp_clk     50 MHz (20.0 ns)     DSP                              at any time, for any length
ring_clk    10 MHz (100.0 ns)    register ring                    never, always on
==========  ===================  ===============================  ==========================

The core period may be anything from 10.0 ns to 26.0 ns, and every port
edge is the same in core cycles at any such period. Above 26.0 ns a retake
after a short core reset can meet the rx side's release of the half
(Struvite-DEMOD Specification, section 4.5). core_clk must toggle whenever
the chip is in functional mode, because the wake-up logic of the block runs
on it. The block stops and starts its own
gated core branch (section 4.1). The DSP may stop dsp_clk at will, and the
block then holds its words (section 4.2). Stops of rx_clk were not simulated,
so rx_clk should run whenever the block is in functional mode. In scan shift
one test clock drives all four clock pins (section 6.1).

2.1 Root clock gate
-------------------

Most of the core domain runs behind one root clock gate, a
sky130_fd_sc_hd__sdlclkp_4 at u_clock_control/u_root_gate/u_cell. Its enable
is a level taken straight from a flop on the ungated core_clk. Its test enable
is test_mode, so the gated clock runs freely whenever test_mode is 1. Only the
core reset synchronizer, the half-full synchronizers, the synchronizer of the
FIFO clear request and the gate enable flop run on the ungated core_clk.

Below the root gate, 30 further gates of the same cell switch the SRAM clock
ports, four units, two register banks and the 16 words of the output FIFO
off in the cycles where they have nothing to load. Their test enable is test_mode as well, so every gate of
the block is open whenever test_mode is 1. They change no value and no
cycle at the pins.

2.2 Clock trees
---------------

The clock trees were measured on the routed layout of run f32 at
ss_100C_1v60 and ff_n40C_1v95, with the platform's extraction rules. The
limits are 3.5 ns of insertion delay and 0.6 ns of skew in every domain, with
the core measured after its root gate over every sink behind it, the spare
flops included. The insertion delay and skew of each domain and branch are
given in the following table (ns).

=================================  ======  =======  =============  ========  =============  ========
Tree                               Sinks   Buffers  Insertion, ss  Skew, ss  Insertion, ff  Skew, ff
=================================  ======  =======  =============  ========  =============  ========
core_clk, after root gate          8,082   748      2.68           0.24      1.07           0.09
core_clk, registers' tree          8,031   674      2.68           0.19      1.07           0.09
core_clk, spare flops' tree        51      74       2.63           0.19      1.06           0.07
core_clk, ungated                  10      11       3.35           0.10      1.22           0.04
core_clk, every sink from the pin  8,092            3.35           0.30      1.29           0.11
rx_clk                             144     27       1.52           0.14      0.63           0.06
dsp_clk                            68      9        0.80           0.07      0.33           0.04
ring_clk                           134     14       1.58           0.12      0.64           0.06
=================================  ======  =======  =============  ========  =============  ========

Insertion delay is the latest arrival at a sink of the tree, and skew is the
spread of arrivals within it. The clock input of the root gate is reached
0.61 ns (ss) and 0.22 ns (ff) after the core_clk pin. The sinks include the
SRAM clock pins and the scan lockup latches, and the gated branch passes
through the gates below the root gate, each placed at the centre of its
sinks. The 51 spare flops hang on a tree of their own behind the root gate
and a delay cell, so that the core tree is built without them. At ss they
are reached 2.44 to 2.63 ns after the root gate and the core registers 2.49
to 2.68 ns after it, so the core domain spreads over 0.24 ns. Every domain
is within its limits at both corners. The row of every core_clk sink from
the pin includes the ungated branch, which lies ahead of the root gate, and
is given for reference. The
ungated core branch, which the tree builder balances against the gated one,
reaches 3.35 ns at ss, and the latest gated leaf 3.29 ns from the pin. The
ungated branch must stay balanced to the gated leaves, because the core
reset release, the synchronizer outputs and the gate enables launch from it
into gated registers.

Sign-off times the clocks with its own extraction and counts register and
latch clock pins only, without the eight SRAM clock pins on core_clk. Every
core port register lies within 0.112 ns (ss) and 0.078 ns (tt) of the mean
arrival of the port registers on its clock, against a limit of 0.5 ns, and
the earliest is the core reset synchronizer on the ungated branch (run f32).
The worst clock pin slew at tt is 120.9 ps, against sign-off's 150 ps.

3. Resets
=========

Each domain has its own active-low reset pin. A pin asserts its domain's
reset asynchronously, and the block releases it on the domain's own clock
through a two-stage synchronizer. The domain leaves reset at the second or
third rising edge of its clock after the pin rises, depending on the pin's
phase against the clock. The clock of a domain must run for its reset to be
released.

The chip may assert any reset alone, at any time and for any length, and
needs no order between them. Because every crossing uses levels, a reset of
one domain alone leaves the others running and in a known state. The effect
of each reset alone is summarized in the following table. The full outcome is
given in the Struvite-DEMOD Interface Specification, section 6.

==========  ===================================================================
Pin         Effect of this reset alone
==========  ===================================================================
core_rst_n  The burst in progress is abandoned, and its remaining words are
            never sent. dsp_valid falls by the third rising dsp_clk edge after
            the pin falls. A burst that is full and not yet taken is processed
            after the reset, and samples keep being accepted.
rx_rst_n    Samples are ignored while the rx domain is in reset. The burst
            being written is dropped without being counted, and so is normally
            a burst that is full but not taken. A burst that the core has
            taken is completed, and the dropped-burst counter returns to 0.
dsp_rst_n   The stream outputs are 0 and processing stalls as for a stopped
            dsp_clk. After the output FIFO has cleared, the rest of the burst
            in progress is discarded and the next word is a dsp_first word.
ring_rst_n  The ring, configuration and status registers return to their
            reset values, ring_out is 0 and the ring controls are ignored. A
            pending configuration snapshot takes the reset configuration,
            unless the core has already received its acknowledge.
==========  ===================================================================

3.1 Power-up
------------

At power-up the chip holds all four reset pins low, with test_mode and
scan_en at 0, until the supplies are stable. It then releases them in any
order, each while its clock runs. Once the core and DSP sides of the output
FIFO are both out of reset, they clear each other through a handshake of
levels, and dsp_valid stays low until the handshake has closed. The
configuration registers start at the reset values of the Struvite-DEMOD
Interface Specification, section 5.2.

The four-state reset simulation (``make reset-check``) starts the block with
every register unknown, applies the four resets with the clocks running and
releases them in turn. The control outputs and the control state behind them
must then be known. It passed in run f19 with 93 values known.

3.2 Resets in scan shift
------------------------

In scan shift test_mode bypasses every reset synchronizer, so the reset pins
reach the registers directly. The chip must hold all four reset pins high
throughout shift, because a low pin would clear the chain contents of its
domain at once. The shift constraints hold every reset pin at 1, so no reset
path is timed in that mode.

4. Clock stop
=============

Two clocks stop in normal operation. The block stops its own gated core
branch between bursts, and the DSP may stop dsp_clk.

4.1 Core clock
--------------

The block gates its own core clock at the root gate and needs no action from
the chip. The gate enable is high while any of the following holds:

* a half of the burst buffer is full and not yet taken by the core,
* the core is busy with a burst,
* the DSP side of the output FIFO requests a clear, or a clear is in progress.

The first gated edge comes within 6 core periods (60 ns at 10.0 ns) of a
half's full flag leaving the rx domain. The gate closes when the burst's last word is in the
output FIFO, no SRAM access is in flight and no half is waiting. Words still
in the FIFO are then read by the DSP on dsp_clk alone.

4.2 DSP clock
-------------

dsp_clk may stop at any time for any length, in any state of dsp_valid and
dsp_ready. The block holds its words, and once the 16-word output FIFO is full
the core stalls with its clock running. No word is lost, repeated or changed.
A DSP reset while dsp_clk is stopped takes effect at once and is released
after dsp_clk restarts.

4.3 Clock-stop simulation
-------------------------

The clock-stop simulation (``make clock-stop``, LANES 4, record c1) sends six
bursts of the qpsk case at a core period of 10.0 ns, with the core clock
stopping and restarting after each. Meanwhile the testbench stops dsp_clk 100 times at random phases and
twice for long periods, once for 25 us at decision 100 of the 512-symbol burst
and once through a whole burst while the next completes. Every word and every
status matched the reference model. The figures of run f19 in Verilator are
given in the following table.

=====================================  ========================================
Figure                                 Value
=====================================  ========================================
core cycles                            47,517 (limit 50,000)
dsp_clk stops                          102 (100 random and 2 long)
gated core edges while idle            0 in each of the six gaps
gated core edges per burst             2,338, 9,222, 4,975, 1,667, 3,978, 2,038
output FIFO full in the 25 us stop     1,915 gated edges
survivor-memory access edges           2,863, with no gate assertion failing
=====================================  ========================================

The four-state simulator passed the same run in 47,516 core cycles, with the
same 102 dsp_clk stops, no gated edge while idle and a few edges more or less
per burst. At 12.0 ns the run took 43,268 and 43,209 core cycles in the two
simulators (run cs12). A dsp_clk stop long enough to make the survivor writer wait was
not simulated, because at LANES 4 the writer leads the decoder by about 49 us.

5. Power
========

The block has one supply net, VDD, and one ground net, VSS. Its supply pins
are the horizontal met5 straps of its grid. Below them the grid has vertical
met4 straps, 1.60 um wide at a 27.14 um pitch, and met1 rails along the cell
rows. The macros' vccd1 and vssd1 pins are met4 columns, which the met5
straps cross and join by vias. Signals use met1 to met4, so met5 carries
nothing but the grid.

5.1 Supply straps
-----------------

The met5 straps are 1.60 um wide and run the full width of the die, from the
west edge at x = 0 to the east edge at x = 2,708.62 um. Each strap is a pin
shape of its net. Each rail has a strap every 27.20 um, and the VDD and VSS
straps alternate 13.60 um apart. The straps of run f19 are listed in the
following table, by the y of their centre lines above the block's lower
edge.

=====  ======  ==================  ==========
Net    Straps  Centre lines (um)   Pitch (um)
=====  ======  ==================  ==========
VSS    62      24.48 to 1,683.68   27.20
VDD    61      38.08 to 1,670.08   27.20
=====  ======  ==================  ==========

The chip joins its grid to the straps on met5 at the west and east edges of
the block. A chip strap that meets a block strap must have its width and
centre line, so the chip's met5 straps at both block edges are 1.60 um wide,
27.20 um apart on each rail, with VSS at 24.48 um plus a whole number of
pitches above the block's lower edge and VDD 13.60 um above each VSS strap.
Both ends of every strap of both rails must be joined, because the IR drop
of section 5.3 holds for a feed at both ends.

In the abstract, met5 is obstructed only by 124 horizontal bands across the
outline between the straps, each 1.60 um (the met5 spacing) away from the
nearest strap. No obstruction covers a strap or lies between a strap and the
die edge. Over the block, the chip uses met5 only to continue the straps.
The straps reached the die edge from release 1.0.1 on. In release 1.0 they
ended 11 um inside the die under an obstruction of the whole outline, and
could not be joined (Struvite-DEMOD Design Review, section 3).

The hand-off includes a trial join (``make trial-join``). It places the
abstract in a chip with a margin of two strap pitches (54.40 um) on every
side, builds a met5 grid at the block's pitch and offsets with the grid
generator, and runs the power-grid connectivity check with each chip strap
end reaching a source only through the block strap that it meets. The
grid generator stops each chip strap 3.20 um (two met5 spacings) short of the
block, so the trial join draws that last piece to the block edge itself, as
the chip's grid script or router must. Its results are listed in the
following table.

=======================  ==============  ==============  ==================  =======
Abstract                 VDD joined W/E  VSS joined W/E  Connectivity        Result
=======================  ==============  ==============  ==================  =======
release 1.0 (run f8)     0 / 0 of 61     0 / 0 of 62     not connected       FAIL
release 1.0.1 (run f9)   61 / 61         62 / 62         all shapes joined   PASS
release 1.1 (run ab1)    61 / 61         62 / 62         all shapes joined   PASS
release 2.0 (run f18)    61 / 61         62 / 62         all shapes joined   PASS
release 2.1 (run f19)    61 / 61         62 / 62         all shapes joined   PASS
=======================  ==============  ==============  ==================  =======

The trial join checks connectivity only. No DRC ran on the trial chip, and
no chip signal was routed to the block's pins.

5.2 Power on the workload
-------------------------

Power was measured by sign-off run f19 on the workload run of the testbench
at a core period of 10.0 ns, four 512-symbol bursts over 555.5 us, in the
func mode at tt_025C_1v80. The activity of the routed netlist was annotated
on all 174,706 pins, and the parasitics were extracted. The total is 45.73
mW, which is 25.40 uJ over the run. Its parts are listed in the following
table with those of release 1.0.1 (run f9) and release 1.1 (run f16), both
at 12.0 ns, and release 2.0 (run f18).

=======================  ==================  ================  ================  ================
Part                     Release 1.0.1 (mW)  Release 1.1 (mW)  Release 2.0 (mW)  Release 2.1 (mW)
=======================  ==================  ================  ================  ================
clock network            11.47               5.33              5.59              6.01
sequential cells         26.09               10.75             11.62             11.70
combinational cells      8.88                9.25              10.34             10.34
SRAM macros              29.01               17.65             17.68             17.68
total                    75.45               42.98             45.23             45.73
=======================  ==================  ================  ================  ================

Leakage is 0.09 mW of the total. The SRAM views are typical only, so the SRAM
power, and with it the total, is an estimate. Sign-off adds an assumed 3 mW
to each 512x32 macro and 2 mW to each 256x32 macro, 16 mW in all, to the
1.65 mW that their Liberty views give, whether or not a port is clocked.
The activity comes from a simulation without cell delays, so glitch power is
left out. A burst takes the same core cycles at 10.0 ns, so its energy is
within 0.5% of release 1.1's and the power rises with the shorter run.
Release 1.1 drew 50.55 mW while the core clock ran and 14.05 mW while it was
stopped (record pw2). Release 2.1 draws 59.55 mW while the core clock runs
(the 92.33 us of the second burst) and 14.13 mW while it is stopped, and
with the core clock running for 66.6% of the run these add up to 45.73 mW
(run pw4, record f19).

5.3 IR drop
-----------

Static IR drop must stay under 3% of the supply on each rail (Struvite-DEMOD
Specification, section 2), which is 54 mV at 1.80 V. The block's own drop was
analysed by sign-off run f19 at the power of section 5.2, with an ideal source
on a 1.60 um square at each end of every strap (122 on VDD, 124 on VSS),
centred 0.80 um inside the die edge at x = 0.80 um and x = 2,707.82 um. It
rests on the assumed SRAM power, so it is an estimate. The results and the
location of the worst drop are given in the following table.

===  =========  ========  ==============  ================  ==================
Net  Drop (mV)  Drop (%)  Share of limit  Left for chip     Worst at (um)
===  =========  ========  ==============  ================  ==================
VDD  2.95       0.1641    5.5%            51.05 mV, 2.836%  1,647.26, 1,226.72
VSS  2.91       0.1617    5.4%            51.09 mV, 2.838%  1,647.26, 1,229.44
===  =========  ========  ==============  ================  ==================

Release 2.0 gave 2.91 mV (0.1617%) on VDD and 2.87 mV (0.1597%) on VSS (run
f18), release 1.1 2.74 mV and 2.70 mV (run f16), and release 1.0.1 4.09 mV
and 4.05 mV (run f9). The share left for the chip is 0.04 mV smaller on each
rail than in release 2.0.

The drop of the chip's grid from its supply pads to the strap ends adds to
the block's own, so the chip must keep its share within the remainder given
under Left for chip. The block's figure holds for a feed at both ends of
every strap. With one end alone, the farthest cells are twice as far from a
source along the straps, and that case has not been analysed.

6. Test
=======

Every flip-flop is a scan flop. The flops are stitched after placement into
eight chains, each from scan_in[i] to scan_out[i]. Every chain begins and
ends in the gated core domain, never on a register of the ungated core branch
and never on the first stage of a synchronizer, whose second stage follows it
directly in the chain. The chains of the delivered layout (run f19) are
listed in the following table.

=====  =============  ==============  ==================================================
Chain  Flip-flops     Lockup latches  Clock domains, in chain order
=====  =============  ==============  ==================================================
0-6    1,045 each     0               core, gated
7      1,042          5               core gated (700), rx (133), ring (132), dsp (67),
                                      core ungated (9), core gated (1)
=====  =============  ==============  ==================================================

Every flop behind the root gate belongs to the gated core domain, whichever
gates below the root gate lie on its clock path. All of them are open in
shift, so a chain runs from a flop behind one gate to a flop behind another
without a lockup latch, and sign-off times the shift-mode hold between them
at ff.

A lockup latch (sky130_fd_sc_hd__dlxtn_1, named scan_lockup_7_0 to
scan_lockup_7_4) is placed wherever chain 7 passes from one domain to the
next. It is clocked by the launching domain's clock and is open while that
clock is low, so the next domain takes the bit half a test period later.

6.1 Shift mode
--------------

The levels of the test pins and the clocks in each mode are listed in the
following table.

===========  ===========================  ===========================================
Pins         Functional mode              Scan shift
===========  ===========================  ===========================================
test_mode    0                            1
scan_en      0                            1
reset pins   as in section 3              1 (inactive)
clock pins   the four functional clocks   one 50 ns (20 MHz) test clock on all four
===========  ===========================  ===========================================

test_mode opens the root gate and every gate below it and bypasses the
reset synchronizers. The shift
constraints keep the four clock names and time them as one synchronous clock,
with 1.5 ns of setup and 0.05 ns of hold uncertainty. Every port has a budget
of 25 ns, half the test period, at its input or output, with the driver and
load of section 7.2. test_mode and the reset pins are held at 1 by case
analysis. scan_en is not held: it is timed from its 25 ns input budget to the
scan enable pin of every register of the four domains, setup at ss and hold
at ff, and the capture paths through the scan muxes are timed at the test
clock with it. The constraints place the test clock edge at all four
clock pins at the same time, so the chip must deliver it to them with little
skew. Skew between these pins on the chip side was not analysed.

The shift-mode slacks are given in section 7.3. The scan shift simulation
shifted a pseudo-random sequence through every chain of the routed netlist
and checked each chain's length and order in both simulators (run f19,
``make scan-check-final``).

7. Timing model
===============

7.1 Corners and estimates
-------------------------

Sign-off timed both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
and the constraints apply 5% OCV at every corner. The Liberty models cover
ss_100C_1v60 and ff_n40C_1v95, and there is no typical model. Each model was
written from the routed block with the parasitics of its own corner, in a
session with that corner alone. The models hold the functional mode with
scan_en and test_mode at 0, so these two pins have no arcs. Shift mode has no
model and can be timed at chip level with the netlist, the SPEF and the flat
shift constraints.

The following figures are estimates:

* The SRAM macros have a typical timing view only, timed with a 10% derate at
  every corner, so every arc and check that depends on an SRAM path is an
  estimate. No port path starts or ends at an SRAM (run f19).
* The SRAM views limit address and mask slew to 0.04 ns, which no kit cell can
  drive, so those 128 pins are held to the 0.5 ns limit of the constraints.
  The worst of them reaches 0.37 ns at ss_100C_1v60 (run f19).
* The input checks of the models carry the block's derates, but the
  clock-to-output arcs and clock latencies carry none. At the outputs the slow
  model reads up to 0.07 ns (stream and ring) and 0.18 ns (scan) better than
  the routed block (run f19).
* The router's extraction gives 9.5% more total capacitance than the sign-off
  extraction from the same maximum rules (runs f6 and l2).

7.2 Port budgets
----------------

Every port is constrained with a sky130_fd_sc_hd__buf_4 driver and a 20 fF
load, and every output comes straight from a flip-flop. The functional port
budgets are listed in the following table. The minimum input and output
delays are 0 ns.

=============  ================================================  ========  ===========  ============
Interface      Ports                                             Clock     Input delay  Output delay
=============  ================================================  ========  ===========  ============
Samples        rx_rst_n, rx_valid, rx_first, rx_last, rx_data    rx_clk    45 ns
Stream         dsp_rst_n, dsp_ready                              dsp_clk   8 ns
Stream         dsp_valid, dsp_first, dsp_last, dsp_data          dsp_clk                10 ns
Register ring  ring_rst_n, ring_in, ring_shift, ring_update,     ring_clk  50 ns        50 ns
               ring_capture, ring_out
Core and test  core_rst_n, test_mode, scan_en, scan_in,          core_clk  5 ns         5 ns
               scan_out
=============  ================================================  ========  ===========  ============

In the committed constraints each budget counts from the mean clock arrival at
the port registers of its interface. The flat forms name that reference
register, and the boundary forms shift every delay by its clock arrival, so
that the budget counts from the block's clock pin. Sign-off holds test_mode
and scan_en at 0 in this mode, so on core_clk only core_rst_n, scan_in and
scan_out are timed. scan_en is timed in the shift mode (section 6.1).

7.3 Sign-off slacks
-------------------

The worst slacks of the block in sign-off run f32 are given in the following
table (ns).

=====  ============  ======  =====  ========  =======
Mode   Corner        Setup   Hold   Recovery  Removal
=====  ============  ======  =====  ========  =======
func   ss_100C_1v60  0.111   0.573  3.099     0.398
func   tt_025C_1v80  2.617   0.229  3.795     0.220
func   ff_n40C_1v95  3.403   0.111  4.036     0.151
shift  ss_100C_1v60  12.881  0.573
shift  tt_025C_1v80  17.712  0.229
shift  ff_n40C_1v95  19.673  0.111
=====  ============  ======  =====  ========  =======

In the shift mode the worst setup path at every corner starts at scan_en, and
scan_en keeps +0.299 ns of hold at ff (run h31).

At ss the worst functional setup path is the symbol loop, from a branch
metric register through the add-compare-select array to its decision word.
At tt it is the output FIFO's read-pointer crossing against its bound of
half a core period. The worst hold path at every corner runs from the
decision word to the scan input of a survivor write register. Recovery is
set at ss by the core reset synchronizer's own reset pins from the
core_rst_n port, and the core reset tree keeps +5.554 ns on its pins
(Struvite-DEMOD Specification, section 4.3.1). Removal is set at ss by the
core reset synchronizer's first stage and at ff by the DSP reset
synchronizer's output at the output FIFO's read data register. Every enable
of a gate below the root gate is timed as a setup and hold path to the
gate's latch, with at least 1.89 ns of setup slack at ss (run pw3).

7.4 Liberty read-back
---------------------

``make liberty-check`` read the ss_100C_1v60 model of the release 2.1
layout back into the timer, with the block as a black box under a generated
wrapper and the boundary form of the functional constraints at 10.0 ns, and
then the ff_n40C_1v95 model in a session of its own (run f19). Every one of
the 88 timed ports has an arc in each model and meets its budget through it.
The worst slack of each interface through the slow model, in the routed
block and in sign-off is given in the following table (ns).

============  ========  =======  ============  ===============  ===========  ==============
Interface     Clock     Budget   Setup, model  Setup, sign-off  Hold, model  Hold, sign-off
============  ========  =======  ============  ===============  ===========  ==============
rx inputs     rx_clk    in 45    55.69         55.73            0.79         0.79
dsp inputs    dsp_clk   in 8     4.22          4.33             0.35         0.33
dsp outputs   dsp_clk   out 10   7.93          7.90             1.01         0.98
ring inputs   ring_clk  in 50    42.46         42.46            1.49         2.73
ring output   ring_clk  out 50   44.99         44.97            1.76         1.72
core inputs   core_clk  in 5     1.35          1.23             0.27         0.39
scan outputs  core_clk  out 5    1.45          1.54             1.01         1.11
============  ========  =======  ============  ===============  ===========  ==============

At the inputs the model is within 0.02 ns of the routed block, and at the
outputs it reads up to 0.18 ns better (section 7.1). The routed block and
sign-off differ by up to 0.22 ns at a port, because they use different
timers and extractions. At the ring inputs sign-off times 3 of the 5 ports
for hold, so its figure is higher. The flat forms of both modes gave the
same 90 port slacks as the committed constraints within 1 ps at both
corners. Through the ff model every port meets its budget within 0.06 ns of
the routed block, and its hold slacks lie below those of the ss model (0.27
against 0.79 ns at the rx inputs), so it carries fast delays. scan_en and
test_mode are not timed in the functional mode, and the minimum period and
pulse width checks of the models and their clock latencies on their own were
not compared with sign-off.

8. Metal-only changes
=====================

A later functional change can be made in the metal layers alone with the
spare cells of the block. In release 2.2 the spare set is 51 clusters of 12
cells each (612 cells, 4,147.73 um2) on two offset lattices, so that every
logic cell lies within 250 um of a cluster's flop (Struvite-DEMOD
Specification, section 8.1). In run f32 the farthest logic cell lies
237.7 um from a spare flop.
Release 2.1 and 2.1.1 have 34 clusters on tiles of about 244 um by 240 um.
One cluster holds the cells listed in the following table.

==============  ==============  =====  ==========================================
Instance        Cell            Count  Use in a change
==============  ==============  =====  ==========================================
flop            dfrtp_1         1      a new register, such as a sticky status
                                       bit, on the root-gated core clock
mux             mux2_1          1      a new select or bypass
nand_0, nand_1  nand2_1         2      any small function
nor_0, nor_1    nor2_1          2      any small function
inv_0, inv_1    inv_2           2      polarity and buffering
aoi             a21oi_1         1      a gated set or clear
xor             xor2_1          1      a parity or compare
buf             buf_2           1      a repeater
tie             conb_1          1      ties the cluster's inputs (net
                                       spare_cNN_lo)
==============  ==============  =====  ==========================================

The hand-off file doc/struvite_demod_spares.csv lists every spare cell with
its cluster, instance name (spare_cNN_ROLE), cell, lower-left corner in um,
orientation, placement status, tie net, whether a change uses it, the nets
on its pins and, for the flop, its clock net, and each cluster's clock
domain. It is generated from the routed DEF by flow/spare_list.py, which
fails where a cluster lacks a cell, an unused cell has an input off its tie
net or an output on a net, a cell is not fixed, or a logic cell lies over
250 um from every spare flop. The list of release 2.2 is also kept in the
repository as doc/spare_cells.csv (run h30).

A change that uses the spares must keep the following rules.

* Every layer below met1 and every cell's place and orientation stay as
  released, fill included. The change moves, adds, removes and resizes no
  cell, and only wires and vias from met1 up change.
* A spare input is taken off its tie net and joined to the new signal. An
  unused input stays on the tie net. A spare output may drive any net.
* The spare flop is clocked from the spare tree, a tree of its own behind
  the root gate and a delay cell, and its clock net is listed. At ss it is
  reached 2.44 to 2.63 ns after the root gate against 2.49 to 2.68 ns for
  the core registers (run f32). A change that uses it as a core register
  must check its hold and setup against the registers it exchanges data
  with, because the tree builder did not balance the spare tree to them. Its reset and data pins are tied low, so a change that uses it must
  join RESET_B to a reset and D to its signal. A change may move its CLK
  pin to a leaf net of another domain, as release 2.1.1 does with ring_clk.
* An unused spare flop is no scan cell and stays off the chains. A used one
  must be put on a chain through a spare mux2_1 with scan_en on its select
  and the previous register of its domain's chain on the other input, and
  the scan checks fail on a used spare flop left off its chain.
* Spare gates may feed registers of any domain. A new crossing between
  domains needs a two-stage synchronizer, which takes the flops of two
  clusters.
* The change is signed off like a release, with sign-off's frozen
  comparison of the base layers, pins, pin order, outline and ports, and of
  met5 and via4, against the routed database of the release that it
  changes, and with goals of no cell added, removed, moved or resized.

9. Left to the chip
===================

Sign-off did not check the items listed in the following table. Each is left
to chip integration.

=========================  =========================================================
Item                       Status
=========================  =========================================================
Metal fill and density     The flow inserts filler cells but no metal fill, and the
                           sign-off DRC did not check density (run f19).
Current density            Not judged for the grid or the signals. The largest
                           segment current of the grid, an estimate at release
                           1.0's power, is 2.21 mA on VDD and 2.23 mA on VSS,
                           both on met4 (run f6).
IR drop                    Static only, from ideal sources at both strap ends. The
                           chip grid, a feed at one end and dynamic drop were not
                           analysed.
Strap connection           The trial join of section 5.1 checks the connectivity
                           of a chip grid to every strap, not its design rules.
Signal pins                The met2 signal pins lie under the abstract's met2
                           obstruction, as the abstract writer draws it. No chip
                           signal route to them was tried.
SRAM macros                DRC and LVS treat them as black boxes. Their timing and
                           power are estimates (sections 5.2 and 7.1).
Glitch power               Left out of the power of section 5.2.
Capture cycle              Only shift is constrained in test mode, so a capture
                           cycle with test_mode at 1 and scan_en at 0 is not timed.
                           No test patterns were generated and fault coverage was
                           not measured.
Test clock skew            Skew between the four clock pins in shift was not
                           analysed (section 6.1).
rx_clk stops               Not simulated (section 2).
Equivalence                The routed netlist was proved equal to the synthesized
                           one, and that was compared with the RTL, both with
                           scan_en at 0 and without the scan_out ports. In the RTL
                           comparison 19 of 8,420 register next states, the
                           product bits of the pilot estimator, rest on random
                           simulation (64 runs of 20,000 cycles) and not on a
                           proof (run f19).
=========================  =========================================================
