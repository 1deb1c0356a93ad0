=============================
Struvite-DEMOD Pin Order
=============================

1. Pin placement
================

Struvite-DEMOD sits on the south side of the baseband subsystem, and every wide
interface leaves the block through its south edge in the subsystem's order.
The samples from the RF front end enter at the west, the decision stream to the
DSP leaves in the middle and the register ring passes at the east. The core
clock, the core reset and the test pins are on the north edge, away from the
subsystem's buses. The ports themselves are specified in the Struvite-DEMOD
Interface Specification.

Every signal pin is a met2 pin on the die edge, 5.52 um apart within a group.
Buses run from bit 0 at the west to the highest bit at the east.

2. Order
========

The pin order is listed in the following table, from west to east on each
edge. The floorplan places the pins from this table, and the floorplan check
holds the placed layout to it.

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

3. Positions
============

Each group is placed against the logic that it serves, so that the port
registers sit close to their pins. The start of each group is given in the
following table.

=================  ======  ===========================================================
Group              Edge    First pin
=================  ======  ===========================================================
Samples            south   110 um east of the west edge of the south-west buffer SRAM,
                           under its write port
Decision stream    south   60 um east of the west edge of the first survivor SRAM
Register ring      south   last pin at the east edge of the second survivor SRAM, and
                           at least 20 um east of the stream
Test               north   200 um west of the middle of the die
Core clock, reset  north   core_clk at the middle of the die, core_rst_n 20 um east
=================  ======  ===========================================================

The sample group spans 155 um and the stream group 204 um. The survivor SRAM is
480 um wide, so the stream stays under the first survivor SRAM and the ring
under the second.
