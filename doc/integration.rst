==================================
Struvite-DEMOD Integration Notes
==================================

1. Block
========

Struvite-DEMOD is delivered as one hard block, struvite_demod, for the
baseband subsystem of the handheld chip on sky130hd. The chip has one
instance. The block contains six SRAM macros and about 36,000 standard cells,
and its outline is a rectangle at 1.6:1 with the long side south. The plan's
core is about 2,722 um by 1,701 um. The exact outline is fixed at RTL freeze
from the routed cell area and is then entered in the sign-off limits.

The ports and their behaviour are given in the Struvite-DEMOD Interface
Specification, and the design in the Struvite-DEMOD Specification.

2. Clocks
=========

The block has four clock pins, each driving its own domain. The clocks are
mutually asynchronous in functional mode, and the block never assumes a phase
or frequency relation between them. Their sources are listed in the following
table.

==========  ==========  ===========================================================
Clock       Frequency   Source and use
==========  ==========  ===========================================================
core_clk    83.3 MHz    chip PLL. It must toggle whenever the chip is in functional
                        mode, because the wake-up logic runs on it. The block gates
                        it internally.
rx_clk      9.36 MHz    RF front end, sent with the samples. Clocks the burst
                        buffer's write ports.
dsp_clk     50 MHz      DSP. May be stopped at any time for any length.
ring_clk    10 MHz      register ring, always on.
==========  ==========  ===========================================================

Insertion delay is at most 3.5 ns and skew at most 0.6 ns in every domain,
with the core measured after its root gate.

In scan shift one 20 MHz test clock drives all four clock pins, and the four
clocks keep their names and are timed as one synchronous clock.

3. Resets
=========

Each domain has its own active-low reset pin: core_rst_n, rx_rst_n, dsp_rst_n
and ring_rst_n. Each pin asserts its domain's reset asynchronously, and the
block releases it on the domain's own clock after two synchronizer stages. The
chip may assert any reset alone, at any time and for any length, and needs no
order between them. The clock of a domain must run for its reset to be
released.

Every crossing between domains uses levels, so a reset of one domain alone
leaves the others in a known state. The outcome of each reset is given in the
Interface Specification, section 6.

In scan shift test_mode bypasses the reset synchronizers, so the reset pins
reach the registers directly. The chip must hold all four reset pins high
during shift.

4. Root clock gate
==================

Most of the core domain runs behind one root clock gate, a
sky130_fd_sc_hd__sdlclkp_4 at u_clock_control/u_root_gate/u_cell. Only the
core reset synchronizer, the half-full synchronizers, the FIFO clear-request
synchronizer and the gate enable flop run on the ungated core_clk. The gate's
test enable is test_mode, so the gated clock runs freely in scan shift.

The gate enable is a level taken straight from a flop. It wakes the core clock
in any of the following cases:

* a half of the burst buffer is full and not yet taken by the core,
* the core is busy with a burst,
* the DSP side of the output FIFO requests a clear, or a clear is in progress.

The first gated edge comes within 6 core periods of a half's full flag leaving
the rx domain. The clock stops when the burst's last word is in the output
FIFO, no SRAM access is in flight, and no half is waiting. Words still in the
FIFO are read by the DSP on dsp_clk alone.

5. Pins
=======

All wide interfaces sit on the south edge in the baseband subsystem's order:
the samples to the west, the decision stream in the middle and the register
ring to the east. The core clock, the core reset and the test pins sit on the
north edge. Signal pins are on met2 at a 5.52 um pitch.

The south pins are placed against the macros that they serve. The samples
start 110 um east of the west edge of the south-west buffer macro, under its
write port. The stream starts 60 um east of the west edge of the first survivor
macro, above which traceback and stream_out sit. The ring ends at the east edge
of the second survivor macro, and stays at least 20 um east of the stream. On
the north edge core_clk sits at the middle of the die with core_rst_n 20 um
east of it, and the test pins start 200 um west of the middle.

5.1 Pin order
-------------

The pin order is listed in the following table, from west to east on each
edge. Buses run from bit 0 eastward.

=====  ========  ======================================================
Edge   Position  Pins
=====  ========  ======================================================
south  1-5       rx_clk, rx_rst_n, rx_valid, rx_first, rx_last
south  6-29      rx_data[0] to rx_data[23]
south  30-35     dsp_clk, dsp_rst_n, dsp_ready, dsp_valid, dsp_first,
                 dsp_last
south  36-67     dsp_data[0] to dsp_data[31]
south  68-74     ring_clk, ring_rst_n, ring_in, ring_shift, ring_update,
                 ring_capture, ring_out
north  1-2       test_mode, scan_en
north  3-10      scan_in[0] to scan_in[7]
north  11-18     scan_out[0] to scan_out[7]
north  19-20     core_clk, core_rst_n
=====  ========  ======================================================

Every port is constrained with a sky130_fd_sc_hd__buf_4 driver and a 20 fF
load, and every output comes straight from a flip-flop. The port budgets are
listed in the following table.

=====================  ==========  ===============  ================
Ports                  Clock       Input delay      Output delay
=====================  ==========  ===============  ================
rx_*                   rx_clk      45 ns
dsp_ready, dsp_rst_n   dsp_clk     8 ns
dsp_* outputs          dsp_clk                      10 ns
ring_*                 ring_clk    50 ns            50 ns
core and test ports    core_clk    50% of period    50% of period
=====================  ==========  ===============  ================

6. Hand-off views
=================

The Makefile builds every view from a clean checkout with ``make handoff``,
which writes them into build/flow/handoff. The views are listed in the
following table. Figures that rest on the SRAM models are estimates,
because the macros have a typical view only.

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         routed block with the SRAM layouts merged in
LEF         abstract with pins, supply pins on met5 and obstructions
Liberty     timing model of the block, one file for ss_100C_1v60 and one for
            ff_n40C_1v95, each written in a run of its own
netlist     Verilog netlist after scan insertion and routing
SPEF        parasitics extracted from the routed block
SDC         constraints for the func mode and for the shift mode
==========  ==================================================================

7. Macros
=========

The six macros are the kit's sky130_sram macros. They are placed by the
block's floorplan and are part of the hard block, so the chip places none of
them. They are listed in the following table.

==============================  ==================================  ===========
Instance                        Macro                               Orientation
==============================  ==================================  ===========
u_burst_buffer/u_ram0/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   R0
u_burst_buffer/u_ram1/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   R0
u_burst_buffer/u_ram2/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   MX
u_burst_buffer/u_ram3/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   MX
u_traceback/u_surv0/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   R0
u_traceback/u_surv1/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   R0
==============================  ==================================  ===========

The buffer macros form a 2 by 2 block on the south edge, and the survivor
macros sit east of it. Each macro keeps a 10 um halo and 60 um channels to its
neighbours.

8. Power
========

The block has one supply net, VDD, and one ground net, VSS. Its supply pins
are the horizontal met5 straps of its grid. Below them the grid has vertical
met4 straps, 1.60 um wide at a 27.14 um pitch, and met1 rails along the cell
rows. The macros' vccd1 and vssd1 pins are met4 columns, which the met5
straps cross and join by vias. Signals use met1 to met4, so met5 carries
nothing but the grid.

8.1 Supply straps
-----------------

The met5 straps are 1.60 um wide and run the full width of the core, from
x = 11.04 um to x = 2,697.44 um. Each rail has a strap every 27.20 um, and
the VDD and VSS straps alternate 13.60 um apart. The straps are listed in the
following table, by the y of their centre lines.

=====  ======  ==================  ==========
Net    Straps  Centre lines (um)   Pitch (um)
=====  ======  ==================  ==========
VSS    62      24.48 to 1,683.68   27.20
VDD    61      38.08 to 1,670.08   27.20
=====  ======  ==================  ==========

The chip must join its grid to both ends of every strap of both rails, at
x = 11.04 um in the west and x = 2,697.44 um in the east. These ends lie
11.04 um inside the west edge and 11.18 um inside the east edge of the die,
which is 2,708.62 um by 1,702.72 um.

8.2 IR drop
-----------

Static IR drop must stay under 3% of the supply on each rail (Struvite-DEMOD
Specification, section 2), which is 54 mV at 1.80 V. The block's own drop was
analysed with an ideal source on a 1.60 um square at each end of every strap,
at the workload's 74.1 mW in the func mode at tt_025C_1v80. The SRAM power
in that figure is the Liberty power plus 3 mW for each 512x32 macro and 2 mW
for each 256x32 macro. The results are given in the following table.

=====  ==========  ===========  ===============  ================
Net    Drop (mV)   Drop (%)     Share of limit   Left for chip
=====  ==========  ===========  ===============  ================
VDD    3.86        0.214        7.1%             50.1 mV, 2.786%
VSS    3.81        0.212        7.1%             50.2 mV, 2.788%
=====  ==========  ===========  ===============  ================

The drop of the chip's grid from its supply pads to the strap ends adds to
the block's own, so the chip must keep its share within the remainder given
in the last column. The block's figure holds for a feed at both ends of
every strap. With one end alone, the farthest cells are twice as far from a
source along the straps, and that case has not been analysed.

9. Scan
=======

Every flip-flop is a scan flop, in eight chains from scan_in[i] to
scan_out[i]. In shift mode scan_en and test_mode are 1, one 50 ns test clock
drives all four clock pins, and the reset pins are held high. Each chain stays
within one clock domain where its length allows. Where a chain crosses
domains, a lockup latch (sky130_fd_sc_hd__dlxtn) separates them. No chain
begins or ends on a register of the ungated core branch, to keep every port
register within 2% of the period of its clock's mean arrival in shift.

In functional mode scan_en and test_mode must be 0.
