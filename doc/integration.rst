==================================
Struvite-DEMOD Integration Notes
==================================

1. Block and views
==================

Struvite-DEMOD is delivered to chip integration as one hard block,
struvite_demod, at release 1.0.1. The chip has one instance, placed in the
baseband subsystem on sky130hd. The block is built with four branch-metric
lanes (LANES 4). Its ports and their behaviour are given in the
Struvite-DEMOD Interface Specification, and its design in the Struvite-DEMOD
Specification.

The main figures of the block are listed in the following table. They were
measured by sign-off run f6 for release 1.0, which built the layout from the
RTL on a clean copy of its design inputs and signed it off. Release 1.0.1
changes only the met5 supply straps and the abstract (section 5.1). Its
sign-off run f9 rebuilt the same layout, applied that change and measured
every figure of this document again. All of them equal those of f6 except
the IR drop of section 5.3, which is that of f9.

==============================  ================================================
Figure                          Value
==============================  ================================================
Die                             2,708.62 um by 1,702.72 um (4.612 mm2)
Core                            2,686.40 um by 1,680.96 um
Cells after synthesis           31,390
Placed cells                    45,135, without taps and fillers
Flip-flops                      8,347, all of them scan flops
SRAM macros                     six
Utilization                     46.5%, with taps and macros
Signal layers                   met1 to met4, with met5 for the power grid only
Signal wire length              2.043 m
Burst latency                   9,315 core cycles for 512 symbols (limit 12,000),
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
checks the abstract against the GDS and the pin order, checks that the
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
                                                           sign-off helper that is not delivered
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

``make liberty-check`` reads the slow model back against the port budgets
(section 7.4). ``make handoff-selftest`` shows that the checks reject an
abstract with moved and swapped pins, an abstract whose met5 obstruction
covers the supply pins, a constraint form with a changed budget and a model
with a broken arc.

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
core_clk    83.3 MHz (12.0 ns)   chip PLL                         never in functional mode
rx_clk      9.36 MHz (106.8 ns)  RF front end, with the samples   not specified
dsp_clk     50 MHz (20.0 ns)     DSP                              at any time, for any length
ring_clk    10 MHz (100.0 ns)    register ring                    never, always on
==========  ===================  ===============================  ==========================

core_clk must toggle whenever the chip is in functional mode, because the
wake-up logic of the block runs on it. The block stops and starts its own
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

2.2 Clock trees
---------------

The clock trees were measured on the routed layout of run f6 at
ss_100C_1v60 and ff_n40C_1v95, with the platform's extraction rules. The
limits are 3.5 ns of insertion delay and 0.6 ns of skew in every domain, with
the gated core branch measured after the root gate. The insertion delay and
skew of each domain and branch are given in the following table (ns).

=================================  ======  =======  =============  ========  =============  ========
Tree                               Sinks   Buffers  Insertion, ss  Skew, ss  Insertion, ff  Skew, ff
=================================  ======  =======  =============  ========  =============  ========
core_clk, gated, after root gate   8,015   1,096    2.25           0.45      0.93           0.21
core_clk, ungated                  10      12       2.87           0.14      1.04           0.06
core_clk, every sink from the pin  8,025            2.87           0.50      1.13           0.21
rx_clk                             138     43       2.31           0.26      0.91           0.08
dsp_clk                            68      14       1.06           0.02      0.42           0.03
ring_clk                           133     17       1.35           0.10      0.58           0.06
=================================  ======  =======  =============  ========  =============  ========

Insertion delay is the latest arrival at a sink of the tree, and skew is the
spread of arrivals within it. The clock input of the root gate is reached
0.57 ns (ss) and 0.20 ns (ff) after the core_clk pin. The sinks include the
SRAM clock pins and the scan lockup latches. Every tree is within its limits
at both corners. The gated core branch has 0.45 ns of skew at ss, because
the tree builder may spend skew up to its bound of 0.4 ns on timing.

Sign-off times the clocks with its own extraction and counts register and
latch clock pins only, without the eight SRAM clock pins on core_clk. Its
widest spread of arrivals within one clock is 0.154 ns (core_clk at
tt_025C_1v80), and every port register lies within 0.072 ns of the mean
arrival of the port registers on its clock (core_clk at ff_n40C_1v95).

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
must then be known. It passed in run f6.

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

The first gated edge comes within 6 core periods (72 ns) of a half's full flag
leaving the rx domain. The gate closes when the burst's last word is in the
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
bursts of the qpsk case, with the core clock stopping and restarting after
each. Meanwhile the testbench stops dsp_clk 100 times at random phases and
twice for long periods, once for 25 us at decision 100 of the 512-symbol burst
and once through a whole burst while the next completes. Every word and every
status matched the reference model. The figures of run f6 in Verilator are
given in the following table.

=====================================  ========================================
Figure                                 Value
=====================================  ========================================
core cycles                            45,867 (limit 50,000)
dsp_clk stops                          102 (100 random and 2 long)
gated core edges while idle            0 in each of the six gaps
gated core edges per burst             2,324, 9,182, 4,962, 1,651, 3,691, 1,969
output FIFO full in the 25 us stop     1,498 gated edges
survivor-memory access edges           2,862, with no gate assertion failing
=====================================  ========================================

The four-state simulator passed the same run in 45,875 core cycles, with the
same 102 dsp_clk stops, no gated edge while idle and a few edges more or less
per burst. A dsp_clk stop long enough to make the survivor writer wait was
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
straps alternate 13.60 um apart. The straps of run f9 are listed in the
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
=======================  ==============  ==============  ==================  =======

The trial join checks connectivity only. No DRC ran on the trial chip, and
no chip signal was routed to the block's pins.

5.2 Power on the workload
-------------------------

Power was measured by sign-off run f6 on the workload run of the testbench,
four 512-symbol bursts over 581.9 us, in the func mode at tt_025C_1v80. The
activity of the routed netlist was annotated on all 164,372 pins, and the
parasitics were extracted. The total is 75.45 mW, which is 43.90 uJ over the
run. Its parts are listed in the following table.

=======================  ==========
Part                     Power (mW)
=======================  ==========
clock network            11.47
sequential cells         26.09
combinational cells      8.88
SRAM macros              29.01
total                    75.45
=======================  ==========

Leakage is 0.09 mW of the total. The SRAM views are typical only, so the SRAM
power, and with it the total, is an estimate. Sign-off adds an assumed 3 mW
to each 512x32 macro and 2 mW to each 256x32 macro, 16 mW in all, to the
13.01 mW that their Liberty views give. The activity comes from a simulation
without cell delays, so glitch power is left out.

5.3 IR drop
-----------

Static IR drop must stay under 3% of the supply on each rail (Struvite-DEMOD
Specification, section 2), which is 54 mV at 1.80 V. The block's own drop was
analysed by sign-off run f9 at the power of section 5.2, with an ideal source
on a 1.60 um square at each end of every strap (122 on VDD, 124 on VSS),
centred 0.80 um inside the die edge at x = 0.80 um and x = 2,707.82 um. It
rests on the assumed SRAM power, so it is an estimate. The results and the
location of the worst drop are given in the following table.

===  =========  ========  ==============  ================  ==================
Net  Drop (mV)  Drop (%)  Share of limit  Left for chip     Worst at (um)
===  =========  ========  ==============  ================  ==================
VDD  4.09       0.2274    7.6%            49.91 mV, 2.773%  1,464.18, 1,324.64
VSS  4.05       0.2251    7.5%            49.95 mV, 2.775%  1,532.49, 1,251.20
===  =========  ========  ==============  ================  ==================

In release 1.0 the straps and their feed ended at the core edge, 11 um
further in, and run f6 gave 4.04 mV (0.2245%) on VDD and 3.99 mV (0.2218%)
on VSS at the same places.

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
directly in the chain. The chains of the delivered layout (run f6) are listed
in the following table.

=====  =============  ==============  ==================================================
Chain  Flip-flops     Lockup latches  Clock domains, in chain order
=====  =============  ==============  ==================================================
0-6    1,044 each     0               core, gated
7      1,039          5               core gated (697), rx (133), ring (132), dsp (67),
                                      core ungated (9), core gated (1)
=====  =============  ==============  ==================================================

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

test_mode opens the root gate and bypasses the reset synchronizers. The shift
constraints keep the four clock names and time them as one synchronous clock,
with 1.5 ns of setup and 0.05 ns of hold uncertainty. Every port has a budget
of 25 ns, half the test period, at its input or output, with the driver and
load of section 7.2. The constraints place the test clock edge at all four
clock pins at the same time, so the chip must deliver it to them with little
skew. Skew between these pins on the chip side was not analysed.

The shift-mode slacks are given in section 7.3. The scan shift simulation
shifted a pseudo-random sequence through every chain of the routed netlist
and checked each chain's length and order in both simulators (run f6,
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
  estimate. No port path starts or ends at an SRAM (run l2).
* The SRAM views limit address and mask slew to 0.04 ns, which no kit cell can
  drive, so those 128 pins are held to the 0.5 ns limit of the constraints.
  The worst of them reaches 0.37 ns at ss_100C_1v60 (run f6).
* The input checks of the models carry the block's derates, but the
  clock-to-output arcs and clock latencies carry none. At the outputs the slow
  model reads up to 0.07 ns (stream) and 0.15 ns (ring and scan) better than
  the routed block (run l2).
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
Core and test  core_rst_n, test_mode, scan_en, scan_in,          core_clk  6 ns         6 ns
               scan_out
=============  ================================================  ========  ===========  ============

In the committed constraints each budget counts from the mean clock arrival at
the port registers of its interface. The flat forms name that reference
register, and the boundary forms shift every delay by its clock arrival, so
that the budget counts from the block's clock pin. Sign-off holds test_mode
and scan_en at 0 in this mode, so on core_clk only core_rst_n, scan_in and
scan_out are timed.

7.3 Sign-off slacks
-------------------

The worst slacks of the block in sign-off run f6 are given in the following
table (ns).

=====  ============  ======  =====  ========  =======
Mode   Corner        Setup   Hold   Recovery  Removal
=====  ============  ======  =====  ========  =======
func   ss_100C_1v60  1.444   0.575  3.609     0.438
func   tt_025C_1v80  3.548   0.254  4.707     0.261
func   ff_n40C_1v95  4.266   0.136  4.965     0.157
shift  ss_100C_1v60  17.048  0.575
shift  tt_025C_1v80  20.228  0.254
shift  ff_n40C_1v95  21.472  0.136
=====  ============  ======  =====  ========  =======

The worst functional setup path at ss runs within the gated core domain, from
the frequency estimate of the pilot estimator to the NCO angle of the
derotator. At tt and ff the worst functional setup path starts at a read
port of a burst buffer macro, so these two figures are estimates. At every
corner the worst hold path runs from scan_in[6] to the scan input of a
flip-flop.

7.4 Liberty read-back
---------------------

Run l2 read the ss_100C_1v60 model of run f6 back into the timer, with the
block as a black box under a generated wrapper and the boundary form of the
functional constraints (``make liberty-check``). Every one of the 88 timed
ports has an arc in the model and meets its budget through it. The worst
slack of each interface through the model and in sign-off run f6 is given in
the following table (ns).

============  ========  =======  ============  ===============  ===========  ==============
Interface     Clock     Budget   Setup, model  Setup, sign-off  Hold, model  Hold, sign-off
============  ========  =======  ============  ===============  ===========  ==============
rx inputs     rx_clk    in 45    55.15         55.14            0.72         0.71
dsp inputs    dsp_clk   in 8     4.83          4.95             0.59         0.57
dsp outputs   dsp_clk   out 10   7.57          7.57             0.95         0.94
ring inputs   ring_clk  in 50    41.12         41.17            0.99         0.90
ring output   ring_clk  out 50   43.03         42.95            3.48         3.33
core inputs   core_clk  in 6     2.79          2.74             0.37         0.44
scan outputs  core_clk  out 6    3.06          3.02             0.95         1.02
============  ========  =======  ============  ===============  ===========  ==============

At the inputs the model is within 0.02 ns of the routed block. The routed
block and sign-off differ by up to 0.19 ns at a port (scan_out[0] hold),
because they use different timers and extractions. The ff_n40C_1v95 model,
read back the same way, was within 0.06 ns of the routed block at every
interface. The flat forms of both modes gave the same 90 port slacks as the
committed constraints within 1 ps at both corners.

scan_en and test_mode are not timed in the functional mode. Sign-off's table
holds the worst path of each endpoint only. It lists no path from ring_in,
and its worst path from ring_shift (41.72 ns) is not the 41.16 ns path of the
routed block, so the sign-off setup figure of the ring inputs is that of
ring_capture. The minimum period and pulse width checks of the models and
their clock latencies on their own were not compared with sign-off.

8. Left to the chip
===================

Sign-off did not check the items listed in the following table. Each is left
to chip integration.

=========================  =========================================================
Item                       Status
=========================  =========================================================
Metal fill and density     The flow inserts filler cells but no metal fill, and the
                           sign-off DRC did not check density (run f6).
Current density            Not judged for the grid or the signals. The largest
                           segment current of the grid, an estimate, is 2.21 mA
                           on VDD and 2.23 mA on VSS, both on met4 (run f6).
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
                           comparison 20 of 25,494 compare points, the product
                           bits of the pilot estimator, rest on random simulation
                           (64 runs of 20,000 cycles) and not on a proof (run f6).
=========================  =========================================================
