================================================================
Run e0: plan of the release 2.1.1 metal-only change
================================================================

1. Purpose
==========

Release 2.1.1 changes release 2.1 in the metal layers alone, from its spare
cells. It holds the core's status data through a core reset and adds the
status fields last_modulation (bit 50) and revision (bits 63:60). This
record plans the change on release 2.1's routed database before any edit:
the fault that it mends, seen on release 2.1's RTL, every object that it
touches, and the driver, length and transition of every net that it adds or
lengthens.

The base is release 2.1's routed database as make rebuilds it from the
committed sources (commit 563ac20's flow inputs, unchanged since). Run f19
rebuilt it on a clean clone, and the working build's 6_final.def has the same
SHA-256 (7eca4ecdcc81f351...), so the layout is the released one.

2. The fault on release 2.1
===========================

The status bundle crosses from the core to the ring under a four-phase
handshake that relies on the data being held while the request is high, and
release 2.1's core reset clears the request and the data together. The
core_reset run of release 2.1.1's bench (eco/tb.patch) was run against
release 2.1's RTL with ``make eco-window-case``, which builds the patched
bench once on each RTL in the four-state simulator. With
+status_revision=0 the bench expects release 2.1's status map, so only the
window case can fail there. The bench computes the ring's window from the
ports: the first output word's edge gives the last write, the status
request follows two core edges later, and the ring's first and third
ring_clk edges after it bound the window (200 ns here). It then drops
core_rst_n for one core period just after the first synchronizer stage has
taken the request.

.. code-block:: text

   release 2.1 RTL
   NOTE core_reset window: ring first stage at 258977.7 ns, status load at
        259177.7 ns, core reset from 258983.3 ns for 1 core periods
   ERROR 265727.7 ns entry 3 last_symbols 0, expected 100
   ERROR 265727.7 ns entry 3 last_phase 0 last_frequency 0000, expected 1 ff7f
   ERROR 265727.7 ns core reset window: status 0000000000018026 is not entry 3's own

   release 2.1.1 RTL (the three held copies without reset)
   NOTE core_reset window: (same window) status accepted
   BENCH PASS

The ring counts the burst in completed_bursts and shows its last_* fields as
0, as the review predicted (finding 22). Verilator gives the same lines on
both RTLs.

The drop count crossing from rx to the ring fails the same way under an rx
reset. The extra run drop_window, which is not one of the twelve sign-off
runs, resets the rx domain half a ring period after the ring's first stage
has taken the third drop request, and ``make eco-drop-case`` shows it failing
on both RTLs:

.. code-block:: text

   NOTE drop_window: ring first stage at 11677.7 ns, count load at
        11877.7 ns, rx reset at 11727.7 ns
   ERROR 21527.7 ns drop window: dropped_bursts 0 after an rx reset in the
         handshake, expected 2 or 3

The same fix does not serve there. The count is the rx domain's counter
itself, not a held copy, and without its reset the four-state check fails
(rx_ingress.drop_count is unknown, 1 of 93 values wrong after reset), while
in two-state simulation the held count differs from the cleared counter
after an rx reset, so the rx side reports 0 at once and the drops run fails
(dropped_bursts 0, expected 16). The drop count therefore stays an open
fault for the next release that changes the base layers (Interface
Specification, section 9).

3. What the change touches
==========================

The objects were found in release 2.1's routed DEF and database by name and
by tracing nets. Places are the cells' lower left corners in um.

=============================  ==========================================  ======================
Object                         Cells and nets                              Place
=============================  ==========================================  ======================
Held status data (27 flops)    u_burst_control status_phase,               x 1461 to 1569,
                               status_symbols[9:0], status_frequency       y 922 to 1045
                               [15:0], sdfrtp_1 on core_reset_leaf_23,
                               24, 31 and 32
ring[50]                       sdfrtp_2, D from a22o_1 _49883_             (1586, 998), gate
                               (net _24032_)                               (1593, 974)
ring[60]                       sdfrtp_1, D from a22o_1 _49893_             (1609, 811), gate
                               (net _24042_)                               (1613, 808)
Snapshot modulation bit        snapshot[0], sedfxtp_4                      (1583, 1045)
Status load enable             _24004_ (inv_2), buffered as net1609        buf_4 at (1520, 1028)
                               (buf_4), the select of the 27 last_* gates
ring_capture                   port at the south edge, nine buffers and    net995 clkbuf_8 at
                               inverters to the ring; true-polarity nets   (1600, 862), _22170_
                               net995 and _22170_ near the two clusters    inv_4 at (1590, 1015)
ring_clk leaf                  clknet_leaf_9_ring_clk, buf_12, 14 sinks    (1594, 860)
Ring reset                     net1600, buf_2, 6 reset pins                (1600, 857)
Ring scan chain                ring[19], completed_bursts[0], status_ack,  (1581, 854), (1579, 857),
                               u_status_request_sync/meta; scan enable     (1567, 862)
                               net17199 (inv_2)
=============================  ==========================================  ======================

The ring register, the status synchronizer and the last_* fields lie in a
strip 160 um wide at x 1460 to 1620, between y 760 and 1050. Two spare
clusters stand on it, and the next ones are about 240 um away.

=======  ===============  =====================================================
Cluster  Flop at          Distance (Manhattan, to the cluster's flop)
=======  ===============  =====================================================
11       (1585, 849)      status_ack 10 um, ring[60] 62 um, ring[50] 150 um
19       (1585, 1091)     snapshot[0] 48 um, ring[50] 93 um, last_phase 184 um
12       (1826, 849)      status_ack 245 um
20       (1823, 1085)     snapshot[0] 280 um
18       (1340, 1093)     status_phase 200 um
=======  ===============  =====================================================

4. Design of the change
=======================

The new register goes into cluster 11, beside status_ack, on status_ack's
ring_clk leaf, reset net and scan enable, and into the ring domain's chain
between completed_bursts[0] and status_ack. Its load mux stands in cluster
19, beside the snapshot. The release 2.1 cluster has one mux2_1, so the two
muxes come from two clusters 242 um apart, and each of the two long wires
between them gets a strong driver: the register's value goes north through
an inv_2 pair, and the load mux's output comes south on the spare buf_2.

The existing next-state gates of ring[50] and ring[60] give 0 while
ring_capture is high, so bit 50 becomes next | (capture & last_modulation)
and bit 60 becomes next | capture. Each is one gate and an inv_2 that drives
the register's D pin. The 27 status reset pins go to the HI output of the
nearer of the two clusters' tie cells.

=================  ====================  =====================================
Role               Spare cell            Pins
=================  ====================  =====================================
last_modulation    spare_c11_flop        CLK clknet_leaf_9_ring_clk, RESET_B
                   (dfrtp_1)             net1600, D scan mux
Scan mux           spare_c11_mux         S net17199, A1 completed_bursts[0],
                   (mux2_1)              A0 load mux from the north
South driver       spare_c11_inv_0       last_modulation to the north
Load mux           spare_c19_mux         S net1609, A1 snapshot[0], A0
                   (mux2_1)              last_modulation
North driver       spare_c19_buf         load mux to the south
                   (buf_2)
North receiver     spare_c19_inv_0       last_modulation in the north
Bit 50 gate        spare_c19_aoi,        A1 _22170_ (capture), A2
                   spare_c19_inv_1       last_modulation, B1 _24032_
Bit 60 gate        spare_c11_nor_0,      A _24042_, B net995 (capture)
                   spare_c11_inv_1
Status hold        spare_c11_tie HI,     8 and 19 reset pins
                   spare_c19_tie HI
=================  ====================  =====================================

5. Drive plan
=============

The plan was taken by ``make eco-plan`` (flow/eco_status.tcl with PLAN_ONLY),
which makes the edits in a session that writes nothing and reports, for
every net whose pins change, the driver, the half-perimeter of its pins and
the worst transition on the net at ss_100C_1v60 with placement parasitics
and the kit's Liberty. It stops on any signal net over the 0.5 ns limit.

.. code-block:: text

   Clusters: south 11, north 19
   Cells taken:
     spare_c11_flop         dfrtp_1
     spare_c11_mux          mux2_1
     spare_c11_inv_0        inv_2
     spare_c11_nor_0        nor2_1
     spare_c11_inv_1        inv_2
     spare_c11_tie          conb_1
     spare_c19_mux          mux2_1
     spare_c19_buf          buf_2
     spare_c19_inv_0        inv_2
     spare_c19_aoi          a21oi_1
     spare_c19_inv_1        inv_2
     spare_c19_tie          conb_1

   Nets changed:
     net                                          driver                      pins  hpwl_um   slew_ns
     clknet_leaf_72__00407_                       buf_8                          9    178.4     0.146
     clknet_leaf_9_ring_clk                       buf_12                        16     76.3     0.119
     spare_c11_lo                                 conb_1                        13     17.4     0.000
     net1600                                      buf_2                          8     44.6     0.251
     eco_last_modulation_d                        mux2_1                         2      7.1     0.111
     eco_last_modulation                          dfrtp_1                        3     25.6     0.182
     net17199                                     inv_2                          9     50.7     0.309
     u_reg_ring/completed_bursts[0]            sdfrtp_1                       5     35.4     0.239
     eco_last_modulation_load_south               buf_2                          2    251.6     0.351
     eco_last_modulation_n                        inv_2                          2    238.9     0.334
     spare_c19_lo                                 conb_1                        13     21.4     0.000
     eco_last_modulation_north                    inv_2                          3     16.8     0.085
     net1609                                      buf_4                         14    182.4     0.313
     u_reg_ring/snapshot[0]                    sedfxtp_4                      4     96.7     0.269
     eco_last_modulation_load                     mux2_1                         2     19.6     0.135
     _22170_                                      inv_4                         15    134.6     0.276
     _24032_                                      a22o_1                         2    126.0     0.375
     eco_ring_50_n                                a21oi_1                        2      4.4     0.241
     eco_ring_50_d                                inv_2                          2     99.7     0.142
     _24042_                                      a22o_1                         2     59.2     0.211
     net995                                       clkbuf_8                       5    104.4     0.104
     eco_ring_60_n                                nor2_1                         2      5.5     0.206
     eco_ring_60_d                                inv_2                          2     50.5     0.080
     eco_tie_high_c11                             conb_1                         9    159.8     0.000
     eco_tie_high_c19                             conb_1                        20    260.9     0.000
     core_reset_leaf_32_out                       buf_8                         12    292.4     0.258
     core_reset_leaf_24_out                       buf_8                         15    171.7     0.214
     core_reset_leaf_23_out                       buf_8                         21    377.1     0.349
     core_reset_leaf_31_out                       buf_8                         23    113.2     0.285

The worst new net is the existing a22o_1 of ring[50], which now reaches 126
um to cluster 19 at 0.375 ns. Every long wire of the change is driven by an
inv_2, buf_2, buf_4 or a larger cell. The core reset leaves lose 27 pins,
and the ring_clk leaf gains one sink.
