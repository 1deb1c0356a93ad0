=====================================================
a1: area recovery and spare reach of release 2.2
=====================================================

Record a0 found that the repair's rebuilt logic is the class that moves most
between layouts of one RTL, and that the timing-driven placement's buffering
is the largest. This record tries three settings at those causes on release
2.2's RTL, then adds the spare clusters that reach every logic cell, and
picks the layout that make signoff builds (runs f22 and f23).

1. Attempts at the cause
========================

Each run below is ``make grt`` or ``make gds`` of release 2.2's RTL at the
thread count given, with one setting changed through the placement hook. The
area is flow/area_ledger.py's, with the macros, on the global routes unless
marked routed. The aim is release 2.0's 2,113,987 um2 and the floorplan
check's bound is 2,122,394 um2.

======  ===========================================  =======  ============  ==========  ========  =======
Run     Setting                                      Threads  Stage         Area (um2)  Core WNS  Spares
======  ===========================================  =======  ============  ==========  ========  =======
r21     release 2.1's RTL and flow (record a0)       4        global route  2,118,482   not kept  tiles
r22     release 2.2's RTL, release 2.1's flow        8        global route  2,120,155   +0.028    tiles
a06     area price of speed 0.6                      3        global route  2,117,304   +0.046    tiles
a03     area price of speed 0.3                      3        global route  2,116,461   +0.191    tiles
a00     area price of speed 0                        3        global route  2,113,422   +0.252    tiles
ss1     slack given for area                         3        global route  2,114,902   +0.086    tiles
c1      price 0, spare lattice                       4        global route  2,116,802   not kept  lattice
c1      the same                                     4        routed        2,116,831   +0.034    lattice
c2      price 0 and slack for area, spare lattice    4        routed        2,125,192   not kept  lattice
c3      price 0, lattice radius 245 um               4        routed        2,116,698   not kept  lattice
c4      price 0, lattice offset by half a radius     4        routed        2,123,616   not kept  lattice
k1      price 0 and logic kept as synthesized        4        routed        2,128,882   failed    lattice
k2      price 0 and light rebuilding                 4        routed        2,119,762   +0.215    lattice
======  ===========================================  =======  ============  ==========  ========  =======

Core WNS is the flow's setup slack of core_clk at ss at the stage given.
"Tiles" are release 2.1's spare clusters and "lattice" those of section 2. Runs c2 to c4 and k1 to k2 ran to
the GDS in one call of about four minutes, so the rule that a layout over
the bound at global route is not routed further was not applied to c2, c4
and k1; none of them is used. k1 failed the clock report (one measurement
over its limit) and its timing was not read.

The settings and what they cut at global route, against r22:

* The area price of speed (default 1.2, tools/README.rst names the
  router's setting) sets how much area the repair may spend for one percent of
  period far from the target. At 0 the repair still pays the near-target
  price, and the worst core path came out +0.252 ns, better than at 1.2. The
  logic that the repair rebuilds fell from 40,344 to 18,415 um2, the cells
  that it took out with it fell too, and logic and rebuilt logic together
  came to 165,464 um2 against 174,220 (-8,756 um2). The placement buffering
  stayed at 67,487 um2. This is the setting kept, in the placement hook of tools/.
* Giving slack beyond the target for area cut the rebuilt logic further
  (10,880 um2 in ss1) but left more logic from synthesis in place, and with
  the lattice it came out 11,205 um2 over the aim (c2).
* Keeping the logic as synthesized removed the rebuilt class entirely,
  and the repair then spent more on buffers (75,424 um2) and on sized
  synthesis cells, 14,895 um2 over the aim. Light rebuilding of small cones landed between
  (2,119,762 um2).

The scan enable tree (7,530 um2 in release 2.1, 1,149 buffers up to 25
deep) was looked at as a heavy net to build by hand, as the core reset tree
is. Under the 0.5 ns transition limit a leaf of buf_8 drives about 24 scan
enable pins, which gives about 6,100 um2 for 8,360 pins, and buf_4 leaves
of 16 pins about 4,000 um2 with their branches. The saving was judged too
small for the risk to the shift mode's hold and was not tried.

2. Spare reach
==============

Release 2.1's tiles left cells up to 826 um from a cluster. flow/spare_cells.tcl
now places clusters on two square lattices of 470 um pitch, the second offset
by 235 um, so that every point lies within 235 um of a lattice point, adds
clusters where a point moved off a macro leaves cells over 240 um from any
flop, and drops clusters whose cells others cover. The flop now stands near
the middle of the cluster's row. In c1 the lattice gave 42 points with logic,
17 clusters were added and 8 dropped, 51 clusters in all, 612 cells and
4,148 um2 (1,383 um2 more than release 2.1's 34 clusters).
flow/spare_list.py now holds every logic cell to 250 um of a spare flop and
gives each cluster the domain of its nearest registers:

.. code-block:: text

   PASS: 51 spare clusters, 612 cells (0 used), 4147.73 um2, every logic cell within
   240.2 um of a spare flop (_27257_, layout repeaters 714.5 um), listed in ...

Ten repeaters that the repair put on long nets across the empty north of the
core lie up to 714.5 um from a flop. They are not held to the reach, because
a metal-only change acts on logic, and the list gives their distance apart.
Of the 51 clusters, 33 lie among core registers, 17 among rx registers and
one among dsp registers. make spare-list-selftest was seen failing on a copy
with one synthesis cell moved to the north-west corner (``_26234_ lies 765.3
um from the nearest spare flop, over the 250 um reach``).

3. Outcome
==========

The aim is missed. The best layout with the spare reach met is c1 at
2,116,802 um2 on the global routes and 2,116,831 um2 routed (46.877%, 5,563
um2 under the bound), 2,844 um2 over release 2.0's area. Against a00, the
lattice's 17 more clusters cost 1,383 um2 and the rest is the repair's
scatter (3,148 um2 more logic and rebuilt logic). Three different settings at
the repair's cause (the price of speed, slack for area, and kept or lightly
rebuilt logic) all missed the aim once the spare clusters were in. The
scatter of the repair's course between runs of one setting stays near
7,000 um2 (c1 against c4), so the margin to the bound is one such swing.
make signoff builds c1's layout exactly: the DEF of run f22 at 4 threads has
the same MD5 as c1's.

4. Not checked
==============

* Each setting was run once, at one thread count. The scatter between seeds
  or thread counts was not measured for any of them.
* The hand-built scan enable tree was estimated, not built.
