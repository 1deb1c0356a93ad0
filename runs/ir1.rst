==============================================
Run ir1: IR drop fed at the met5 strap ends
==============================================

1. Purpose
==========

The feed points of the sign-off configuration were typed by hand for an
earlier, smaller outline. Their west points sat 1 um inside the west end of
each met5 strap, but their east points sat at x = 2,104.88 um, about 590 um
inside the core, and the straps above y = 1,316 um had no point at all. The
figures of run f2 therefore describe a feed that the chip does not provide.

The points are now written by flow/feed_points.py from the SPECIALNETS of the
routed DEF, at both ends of every met5 strap, half a strap width inside each
end. That gives 122 points on VDD (61 straps) and 124 on VSS (62 straps). The
same script with ``--check`` compares the committed points with the DEF. It
failed on the old list and passes on the new one.

.. code-block:: text

   FAIL: 438 feed points of build/feed/old_points.toml differ from the met5 strap ends of .../6_final.def
         points at no strap end: 192, first VDD ["met5", 12.04, 38.08]
         strap ends without a point: 246, first VDD ["met5", 11.84, 38.08]
   PASS: feed points of signoff/struvite_demod.toml match the met5 strap ends of .../6_final.def (122 on VDD, 124 on VSS)

Run ir1 is ``signoff run signoff/struvite_demod.toml --only power,ir -j 2``
on the routed database of run r2, with the new points.

2. Results
==========

Power is unchanged at 74.13 mW on the workload, in the func mode at
tt_025C_1v80. The drop of runs f2 and ir1 is compared in the following
table. The share is that of the 1.80 V supply, against the limit of 3% per
rail.

==========================  ========================  ========================
Figure                      f2 (hand-typed points)    ir1 (strap ends)
==========================  ========================  ========================
feed points, VDD and VSS    96 and 96                 122 and 124
VDD worst drop              2.63 mV, 0.146%           3.86 mV, 0.214%
VDD worst location (um)     1405.07, 1547.68          1553.65, 1237.60
VSS worst drop              2.62 mV, 0.146%           3.81 mV, 0.212%
VSS worst location (um)     1415.65, 1414.40          1553.65, 1240.32
VDD and VSS average drop    1.25 mV and 1.26 mV       2.19 mV and 2.15 mV
==========================  ========================  ========================

The drop rises by about half, because the east feed moved from 590 um inside
the core to the east end of each strap, so the middle of the block is now
about 1,340 um from the nearest feed along the met5 straps. The worst cell is
a leaf buffer of the core clock tree in both rails. Lines of the report are
given below.

.. code-block:: text

   PASS  power        6 of 6 items passed, 288 s
   PASS  ir           2 of 2 items passed, 420 s
         note: static, with ideal supplies: VDD at the 122 points of power.sources; VSS at the 124 points of power.sources
   pass drop/VDD      0.21439 % (at most 3), 3.86 mV at clkbuf_8_11__f__00385_ (1553.65, 1237.6)
   pass drop/VSS      0.21178 % (at most 3), 3.81 mV at clkbuf_8_11__f__00385_ (1553.65, 1240.32)

3. Not checked
==============

The drop is static, from ideal sources at the strap ends, and the chip grid
is not modelled. The SRAM power is an estimate. Current density is not
judged, and the largest segment current rose from 1.73 mA to 2.18 mA on VDD.
The drop figure is not part of the run record, so the record check is not
affected. Only the power and ir checks were run.
