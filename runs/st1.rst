======================================================
Run st1: supply straps to the die edge (release 1.0.1)
======================================================

1. Cause
========

In release 1.0 the met5 straps, which are the block's supply pins, end at
the core edge, at x = 11.04 um in the west and x = 2,697.44 um in the east,
11.04 um and 11.18 um inside the die. The abstract obstructs met5 over the
whole outline, pins included. A chip grid that abuts the block on met5 meets
the obstruction before it reaches a pin, and it cannot come up from met4
inside the block, so the supply of release 1.0 cannot be joined.

2. Change
=========

The change is metal only. flow/strap_eco.tcl runs on the routed database of
release 1.0 (5_route.odb), finds the horizontal met5 boxes of VDD and VSS,
and redraws each of them and its pin shape from die edge to die edge. The
result is saved as 5_4_straps.odb, and the finishing steps (extraction,
reports, GDS) run from it. Every cell, the clock trees, the signal routing,
met1 to met4 and every via stay as routed. The stage reports:

.. code-block:: text

   net   straps  west end (um)      east end (um)
   VDD       61  11.04 -> 0.00      2697.44 -> 2708.62
   VSS       62  11.04 -> 0.00      2697.44 -> 2708.62

The abstract is written as before, and flow/abstract_met5.py then replaces
its met5 obstruction by 124 horizontal bands across the outline between the
straps, each 1.60 um (the met5 spacing of the technology LEF) away from the
nearest strap. Run st1 is ``make gds`` on the working tree of commit b0cee67
with these scripts, followed by the checks below. The corners of the routed
DEF before (release 1.0, left) and after the change (right) show the met5
straps (light blue) reaching the west edge.

.. image:: st1_corner.png

3. Checks
=========

3.1 GDS layers
--------------

flow/gds_layers.py reduces a GDS to one digest per layer and compares it with
flow/gds_layers_release_1.0.txt, which it wrote from the GDS of run f8
(release 1.0, commit 4b5974a). The GDS of f6 and f8, two clean clones, gave
the same digests on every layer. The check fails on any change outside met5
drawn, pin and label and via4 (``make gds-layers-check``). On the GDS of st1:

.. code-block:: text

   72/5    met5.label           2          2  changed, allowed
   72/16   met5.pin           123        123  changed, allowed
   72/20   met5              8485       8485  changed, allowed
   49 layers the same, 3 changed on allowed layers, 0 changed elsewhere
   PASS: .../6_final.gds differs from the reference only on met5 and via4

``make gds-layers-selftest`` moved one inverter by one site (0.46 um) and
widened one met4 box by 0.07 um at each side. Both failed:

.. code-block:: text

   FAIL: .../move.gds differs from the reference outside met5 and via4: 64/5 64/16 64/20
         64/59 65/20 66/20 66/44 67/5 67/16 67/20 67/44 68/5 68/16 68/20 78/44 81/4 83/44
         93/44 94/20 95/20 122/16 236/0
   FAIL: .../met4.gds differs from the reference outside met5 and via4: 71/20

3.2 Frozen layout
-----------------

The sign-off configuration gains a frozen table, with the routed DEF of
release 1.0 as its start and every layer from li1 to met4.
``signoff run ... --only frozen`` on st1 passed 17 of 17 items, with 0 cells
added, removed, resized or moved and 2 nets (VDD, VSS) rerouted.

3.3 Feed points
---------------

The feed-point check against the new DEF failed on release 1.0's points,
which then were written again at the new strap ends, half a strap width
inside the die edge (x = 0.80 um and 2,707.82 um):

.. code-block:: text

   points at no strap end: 246, first VDD ["met5", 11.84, 38.08]
   strap ends without a point: 246, first VDD ["met5", 0.8, 38.08]
   PASS: feed points of signoff/struvite_demod.toml match the met5 strap ends of
         .../6_final.def (122 on VDD, 124 on VSS)

3.4 Abstract
------------

flow/check_abstract.py gains two items, a supply pin under an obstruction and
a supply pin that stops short of the west or east edge. On release 1.0's
abstract (run f8) both fail, and every other item passes as before:

.. code-block:: text

   FAIL  supply pins clear      123 met5 strap pins; 123 under an obstruction: VDD (11040,1016480;...
   FAIL  supply pins at edges   123 met5 strap pins; 123 stop short of the west or east edge: ...
   note  signal pins            94 of 94 lie under the met2 obstruction
   FAIL check_abstract: 2 checks failed for .../struvite_demod.lef

On an abstract of the st1 database with the met5 bands, every item passes.
The signal pins lie under the met2 obstruction in both releases, as the
abstract writer draws it. That is printed and not judged.

3.5 Trial join
--------------

flow/trial_join.tcl (``make trial-join``) reads the technology LEF, the
abstract and the slow Liberty into a chip of one instance with a margin of
two strap pitches (54.40 um) on every side, builds a met5 grid at the
block's strap pitch and offsets with the grid generator, and joins each chip
strap to the block edge. The grid generator stops every strap two met5
spacings (3.20 um) short of a macro's met5 shapes, so the script draws those
3.20 um itself unless the block's obstruction lies within one spacing. The
met4 columns that hold the straps up in the grid generator are then removed,
so that every chip strap end reaches a source only through the block strap
it meets. With the columns in place, the connectivity check takes all
shapes of the block's pin as one terminal and passed with one strap 5 um
short.

The runs, each with the Liberty of run f8, are listed in the following
table. The first two use the abstracts of release 1.0 (f8) and of st1, the
others copies of the new form with one strap damaged.

=================================  ===============  ===============  ==========================  =======
Abstract                           VDD joined W/E   VSS joined W/E   Connectivity check          Result
=================================  ===============  ===============  ==========================  =======
release 1.0                        0 / 0 of 61      0 / 0 of 62      182 and 185 unconnected     FAIL
                                                                     shapes, 122 and 124 joins
                                                                     blocked
st1                                61 / 61          62 / 62          all shapes connected        PASS
one VDD pin 5 um short in the      61 / 60          62 / 62          one unconnected shape at    FAIL
east                                                                 (2,763.02, 907.68) um
one VSS pin deleted                61 / 61          61 / 61 of 62    two unconnected shapes at   FAIL
                                                                     y = 921.28 um
=================================  ===============  ===============  ==========================  =======

4. Not checked
==============

The joins drawn by the trial join are held only to one met5 spacing from the
obstruction; no DRC ran on the trial chip. No chip signal was routed to the
met2 pins under the met2 obstruction. Timing, power and the clock trees of
the changed layout are those of the sign-off run f9.
