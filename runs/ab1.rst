=================================================
Run ab1: abstract of release 1.1 against 1.0.1
=================================================

1. Purpose
==========

Release 1.1 changes cells, placement and routing, but the chip sees the
block through its abstract, which must stay that of release 1.0.1: the
outline, every pin's layer, box and order along its edge, and the met5
straps that are the supply pins. Run ab1 checks the abstract of release 1.1
against release 1.0.1's and shows the check failing on altered abstracts.

2. Method
=========

flow/abstract_release_1.0.1.txt is a summary of the hand-off abstract of
run f9 (release 1.0.1), written by flow/abstract_compare.py from that LEF and
committed with it. It holds the outline, the 94 signal pins with layer and
box, the pin order along each edge and the 123 met5 strap shapes of VDD and
VSS, 96 pins and 217 shapes in all. ``make handoff`` compares every new
abstract with it after the abstract check and stops on any difference, and
``make abstract-compare-selftest`` alters copies of the new abstract (a pin
moved by 5 nm, a strap shortened by 5 nm at the east edge, a pin renamed)
and checks that each fails against both the release 1.0.1 summary and the
new abstract's own summary, and that an absent file fails.

3. Results
==========

On the hand-off abstract of the release 1.1 layout (``make handoff`` on the
working build with sign-off run rec3, and in run f16) the comparison
passed:

.. code-block:: text

   96 pins and 217 shapes in the reference, 96 pins and 217 shapes in .../handoff/lef/struvite_demod.lef
   PASS abstract_compare: .../handoff/lef/struvite_demod.lef has the outline, pins and straps of
        flow/abstract_release_1.0.1.txt

The selftest failed each altered abstract on its own difference:

.. code-block:: text

   moved pin core_clk by 0.005 um in x
   differs  pin core_clk: met2 1354.4 1702.23 1354.54 1702.72 is now
            met2 1354.405 1702.23 1354.545 1702.72 (moved by 0.005 0)
   shortened a strap of VDD by 0.005 um at the east edge
   differs  strap VDD: met5 0 1669.28 2708.62 1670.88 is now met5 0 1669.28 2708.615 1670.88 (resized)
   renamed pin core_clk to core_clk_renamed
   differs  pin core_clk: missing (was met2 1354.4 1702.23 1354.54 1702.72)
   differs  pin core_clk_renamed: added (met2 1354.4 1702.23 1354.54 1702.72)
   differs  order north: position 19 holds core_clk_renamed, was core_clk (20 pins on the edge, was 20)
   FAIL abstract_compare: cannot read .../absent.lef: [Errno 2] No such file or directory
   abstract-compare-selftest: the moved pin, shortened strap, renamed pin and absent file failed as expected

The same hand-off passed the abstract check against the GDS and the pin
order, the flat constraint forms (90 port slacks within 1 ps in both modes
at both corners), the Liberty read-back and the trial join of a chip grid:

.. code-block:: text

   PASS liberty-check: 88 timed ports have arcs and meet their budgets through .../struvite_demod_ss_100C_1v60.lib
   rail  straps  lattice  first centre  chip offset     ends  blocked   joined ends  check
   VDD       61       61        38.080       65.280  61 / 61        0       61 / 61  connected
   VSS       62       62        24.480       51.680  62 / 62        0       62 / 62  connected
   PASS: every strap of VDD and VSS joins the chip grid at both block edges

4. Not checked
==============

* The comparison reads the abstract, not the GDS. The GDS is held to the
  abstract by the abstract check of the hand-off.
* The obstructions are not compared, because the abstract writer draws them
  from the routed layout, which changes with the release. The met5
  obstruction is held clear of the straps by the hand-off's own met5 step and
  the abstract check.
* Timing at the pins is held by the port budgets and the Liberty read-back,
  not by this comparison.
