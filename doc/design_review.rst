==============================
Struvite-DEMOD Design Review
==============================

1. First review
===============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. The plan was
corrected for each finding. The findings are listed in the following table.
Bench runs are named by their +test argument (Struvite-DEMOD Specification,
section 10.1).

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    A core reset alone with 9 words written and   high      Each FIFO side is cleared by its own reset    dsp_reset, core_reset,
     4 read sets the write pointer to 0 while the            and clears the other side through a held      infra_tb
     read pointer stays at 4, so the DSP reads 28            request. Transfers wait until both sides are
     stale words. A DSP reset alone repeats words            clear.
     0 to 3.
2    An rx reset while the core reads half 0 and   high      Level flags per half, full from rx and taken  rx_reset, core_reset, drops,
     half 1 fills returns the done toggle to 0.              from the core, and a half is free only when   infra_tb
     The core sees a burst of count 0, and the               both are low. An rx reset drops untaken
     next burst overwrites the half being read.              bursts, a core reset abandons the burst in
                                                             progress.
3    A ring reset after one snapshot puts request  high      Four-phase level handshakes for the           ring_reset, ring_config,
     and acknowledge out of parity. Later                    snapshot, the status and the drop count. A    infra_tb
     snapshots complete at once with reset values            ring reset forces the acknowledge low, so a
     or never, and every later burst is dropped.             pending request is served again.
     The status and drop-count toggles fail the
     same way.
4    The DSP stalls burst N while burst N+1        high      The gate enable is a level, high while the    busy_core, dsp_stall, gate
     completes. The wake request finds the clock             core is busy or a half is full and not        assertion, clock-stop
     running, the gate closes after N, and N+1               taken. The clock stops only when no half is   simulation
     waits for a later burst or is lost.                     waiting.
5    dsp_clk stops for 25 us at symbol 100 of a    high      Backpressure through the whole chain. The     dsp_stall, clock-stop
     burst at LANES 8. Decoding stops, and the               survivor writer waits at a symbol boundary    simulation, traceback_tb
     survivor writer overwrites block 1 at symbol            for a decoded block, and the front pipeline
     320 before it is decoded.                               stops with it.
6    With the best 4-cycle state order, state      high      Path metrics and survivors in two banks by    bank assertion, symloop_tb,
     (2,0) of symbol k+1 reads states (0,0) to               symbol parity. The assertion checks that      qpsk, apsk, workload
     (0,3) after they hold symbol k+1 values. No             each ACS reads exactly the previous
     order avoids it, and the planned assertion              symbol's values.
     would fire on a correct design.
7    The ACS of symbol k chooses between paths     medium    The margin of symbol k is stored as the       reliability, symloop_tb
     that differ in symbol k-2, so a disturbed               reliability of symbol k-2.
     symbol 100 shows its small margin at symbol
     102 and leaves with a high reliability.
8    The decode pointer walks each block           medium    A 64 by 8-bit reversal buffer in              qpsk, apsk, traceback_tb
     backwards, so the first word of a burst                 stream_out, and both stores counted in the
     carries symbols 63 to 60, and the                       cell budget.
     reliability store needs 1,024 flops.
9    The mirrored upper buffer row faces its       medium    Pin sides taken from the LEF. The rx bank     floorplan check
     write pins north, about 890 um from the rx              drives both rows, so it sits between them     (flow/check_floorplan.py),
     strip, and 7 of the 9 read-address pins of              where the placer puts it, and the read-       placement runs fp0 to fp8
     each macro face away from the read channel.             address registers keep 7 ns of slack          (runs/p3.rst)
                                                             without a guide. Strips and a read-address
                                                             region cost slack and overflow (run p3).
10   In shift mode the reset bypass makes every    medium    The shift constraints hold every reset pin    sign-off run in shift mode,
     register a port path, which sign-off holds              inactive, and no scan chain begins or ends    scan shift simulation
     within 1.0 ns of its clock's mean arrival,              on a register of the ungated core branch.
     and the ungated core registers sit about
     2.5 ns from the gated ones.
11   The outline was sized without taps and clock  medium    The outline is fixed at RTL freeze from the   utilization script on the
     and hold buffers, about 64,500 um2 in all,              routed cell area with taps and buffers.       routed design
     so the planned core gives 46.4% and not
     45%.
===  ============================================  ========  ============================================  ==============================

2. Second review
================

The corrected plan was reviewed once more for resets and reliability. The cases
found are listed in the following table, and all fixes were adopted.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    Either reset of the output FIFO cleared the   high      Each FIFO reset clears only its own side,     dsp_reset, core_reset,
     other side asynchronously while that side's             the clear request is held until               infra_tb
     clock ran, so a flop could change next to a             acknowledged, transfers wait until both
     live clock edge.                                        sides are clear, and the writer discards
                                                             words until the next dsp_first word.
2    After an rx reset the rx-side synchronizers   high      These synchronizers reset to 1. A burst that  rx_reset, infra_tb
     of the taken flags read 0, so a half that               starts before the real levels have passed
     the core still reads looks free and a new               them is dropped and counted.
     burst can overwrite it.
3    A core reset in mid-burst leaves the burst    high      The dsp_first output marks the first word     core_reset, dsp_reset,
     without dsp_last, so the DSP joins its head             of each burst and ends any unfinished one.    infra_tb
     to the next burst.
4    The stored margin can belong to a state that  medium    The best state index is stored with its       reliability, traceback_tb
     the decoded path does not pass, and the last            margin, the reliability is 0 when the
     two symbols of a burst have no ACS margin.              decoded path misses that state, and the
                                                             last two symbols take theirs from the final
                                                             path metrics.
5    After a core reset the core no longer knows   medium    Each half carries a 2-bit burst number, and   core_reset, busy_core,
     which half it took last, so with both                   the older burst is taken first.               infra_tb
     halves full it can process the newer burst
     first.
===  ============================================  ========  ============================================  ==============================

3. Review of release 1.0
========================

Release 1.0 was reviewed from the chip integrator's side, with its abstract,
its Integration Notes and the requirements. The case found is listed in the
following table, and its fix is release 1.0.1.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    The supply pins are the met5 straps, which    high      A metal-only change on the routed database    trial join (run st1, fails on
     end 11.04 um and 11.18 um inside the west               (flow/strap_eco.tcl) draws every strap and    release 1.0's abstract),
     and east die edges, and the abstract                    its pin from die edge to die edge. The        abstract check (supply pins
     obstructs met5 over the whole outline, pins             abstract's met5 obstruction becomes bands     clear and at edges), GDS layer
     included. A chip grid that abuts the block              between the straps, one spacing from each.    check against release 1.0,
     meets the obstruction before any pin, so                Nothing below met5 changes.                   frozen check, sign-off run f9
     the block's supply cannot be joined.
===  ============================================  ========  ============================================  ==============================

4. Sign-off bench of release 1.0.1
==================================

Later jobs on the block lock the sign-off bench before they start, so the
bench of release 1.0.1 was checked for what a design change could slip past
it. The case found is listed in the following table. The RTL, the layout and
the mutant draw stay as released.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    The bench checks values but not when they     medium    The Interface Specification, section 8,       runs lt1 (probe on every
     appear, and the Interface Specification did             states every edge of a burst from its last    burst at LANES 4 and 8, the
     not state a burst's latency. Mutants 3 and              sample to each word and its release, with     bench failing on a formula
     19 (root gate held open) and 24 (an extra               0 or +1 receiving-clock cycle per crossing.   one cycle off), m7 (26 of
     CORDIC vectoring) change only timing at the             The bench checks the allowed edges of every   30 with the sign-off bench
     ports, so the release figure sat at the bar             word on every burst, with a burst placed      alone), m8 (29 of 30), m9,
     (26 of 30) and a change that moved one                  near a ring_clk edge and one sent with a      f12, f13
     mutant would leave a locked bench below it.             fast dsp_clk. LANES is a plusarg of every
                                                             run.
===  ============================================  ========  ============================================  ==============================

With the tolerance alone the three mutants survived, because each moves the
words by one or two core cycles before a crossing whose tolerance covers it.
The placed burst and the fast dsp_clk burst make those shifts exceed the
tolerance, and all three are caught (record lt1).

5. Review of the release 1.1 power plan
=======================================

The plan for release 1.1 (clock gates on the SRAM ports, on units and on
register banks below the root gate, under the locked sign-off bench) was
reviewed before work began, with the requirements, the power report of run
pw1, the RTL, the scan scripts and the locked files. Two faults were found and
the plan was changed before it was issued. The change itself is listed as
row 1 with what covers it.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    A unit gate whose enable misses a load        high      Every register keeps its own load condition,  make gate-check and the extra
     drops data. The traceback enable of run                 and each enable is designed from the loads    bench of sign-off on all
     pw1 misses loads at 5.1% of running edges               of its unit, with registered terms only.      twelve runs (failing with
     (surv_we, the write pointer, dec_allow),                Checks bound into each module force its       pw1's traceback enable on
     and data stages that load in every cycle                gates open and fail when a register behind a  dec_allow and surv_we, and
     reload after a table write while every                  closed gate changes. Data stages load on      with stream_out's staged term
     valid is low.                                           their valid.                                  left out on staged); records
                                                                                                           gc1 and f15
2    The scan stitcher puts every register behind  high      One rule in both scripts: every register      scan chain check and scan
     any gate into one domain without lockup                 behind the root gate, at any depth of gates,  shift simulation on the
     latches, while the chain check takes the                is in the gated core domain, and every gate   routed netlist; make
     nearest gate as the clock root. A chain from            must be held open by test_mode. The shift     scan-chains-selftest (two
     a register behind the root gate into one                hold between gates is timed at ff by          removed lockup latches and a
     behind the traceback gate fails the check,              sign-off. The old check failed 550 links on   gate cut from test_mode
     so every routed build fails sign-off.                   a placed build with 18 gates.                 fail); record sc2
3    A gate on the whole stream_out unit also      high      No synchronizer stage goes behind a unit or   enable checks on every bench
     clocks the output FIFO's write side, whose              bank gate. The FIFO write side stays on the   run, crossing check of
     synchronizers take the read pointer and the             root gate's clock, and only the reversal,     sign-off, clock-stop
     read handshakes from dsp_clk. The DSP still             drain, staging and discard registers go       simulation
     drains up to 16 words after the unit goes               behind the unit gate. Each FIFO word has its
     idle, so those registers would load behind a            own gate on its write.
     closed gate, and an enable that saw them
     would take an unsynchronized level.
===  ============================================  ========  ============================================  ==============================

The review also corrected two figures of the power report. The report split
each SRAM's Liberty clock power evenly between its two ports, but both ports
are charged the same energy per edge, so a burst-buffer read port on the core
clock draws about 1.7 mW and its write port on rx_clk about 0.3 mW. The tail
metrics and the survivor write banks lie inside the traceback, so their
savings are not additive with its unit gate.

6. Review of the release 2.0 speed grade
========================================

The plan for release 2.0 (the core at 10.0 ns at LANES 4, in the outline,
pins, straps and port edges of release 1.1, under the locked sign-off bench)
was reviewed before work began, with the requirements, the 10.0 ns timing of
release 1.1 (record pt1), its sign-off and power records, the constraints,
the floorplan and tree scripts and the locked limits. Three faults were
found and the plan was changed before it was issued.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    The floorplan check holds the utilization of  high      Area is the budget of the grade: about        floorplan check on each routed
     the frozen core (4.516 mm2) to 47.0%. The               9,000 um2 over the trial for every fix and    trial and in make signoff
     trial at 10.0 ns already places at 46.7%,               repair together. Fixes are chosen to fit      (g1 fails at 47.1%, g2 and
     and release 1.1 grew by about 6,000 um2 from            it, and the floorplan check runs on every     f18 pass at 46.8%); records
     placement to routing, so about 9,000 um2                trial. No fix beyond the removal of the ACS   g1 and f18
     remain. A one-hot read decode of the                    unit gate was needed, because synthesis at
     reliability store alone adds 256 registers,             10.0 ns closed every class.
     about 6,700 um2, and prefix adders, sizing
     and hold buffers come on top.
2    The plan asked for 3.3 ns of insertion in     high      The 3.3 ns figure is dropped. The ungated     clock report and sign-off's
     every domain, the ungated core branch                   branch stays balanced to the gated leaves     recovery and removal at ss and
     included. Built from its own ten sinks that             under the 3.5 ns limit, and the tree is       ff on each routed trial;
     branch would sit about 2.7 ns ahead of the              judged by setup with OCV at ss and by         records g1 and f18
     gated leaves at ss and 1 ns at ff, so core              removal and hold at ff in the same run.
     reset removal (+0.215 ns at ff in release
     1.1) and hold from its synchronizer outputs
     into gated registers would fail.
3    The plan removed the three delay cells        high      The delay on the crossing pins is sized to    sign-off's hold in the shift
     (3.60 ns) on the path from the FIFO's                   their window by the hold repair on the        mode at ff and the crossing
     read-pending flag to its core-side                      10.0 ns constraints: enough for the shift     bound in the func mode at ss,
     synchronizer, which missed its 5.0 ns bound             hold at ff, under the 5.0 ns bound at ss.     both in run f18; record f18
     by 8 ps. In shift mode one test clock                   Both checks are read in the same run.
     drives both trees, 0.29 ns (dsp) against
     1.25 ns (core) at ff, and the scan flop's
     hold arc on D has no scan-enable condition,
     so the pin needs about 0.85 ns of data delay
     at ff, which the hold repair would put back.
===  ============================================  ========  ============================================  ==============================

The review also corrected five figures of the plan: the frozen core is
2,686.4 um by 1,681.0 um (4.516 mm2), the utilization of the grade was
nearer 47% than stated, the list of ungated registers lacked the FIFO
clear-request synchronizer, the latency budget counted 12 ns periods where
the bench counts core periods, and sign-off takes the power workload at the
SDC's core period, so the workload runs at 10.0 ns.

7. Review of the release 2.1 plan
=================================

The plan for release 2.1 (the core reset net built as a tree in the layout
and clusters of spare cells, as a drop-in replacement for release 2.0) was
reviewed before work began, with the requirements, the release 2.0 records,
the constraints, the flow hooks, the scan and floorplan checks, the reset
RTL, the kit's Liberty areas and the sign-off command's help. Three faults
were found and the plan was changed before it was issued.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    The plan tied each spare flop's clock pin to  high      Each spare flop is a dfrtp_1 with D and       the constraints check at
     its cluster's tie cell. A register clock pin            RESET_B tied low and its clock pin on the     placement and sign-off's
     that no clock reaches is unclocked for the              root-gated core clock, a sink of the core     constrained check pass with 34
     constraints check, which stops the build at             tree. It is not dont_touch, so the tree       spare flops (runs rt4 and s2);
     placement, and for sign-off's constrained               builder takes it, and it is on no scan        the scan checks list them and
     check, and a scan flop there stops the scan             chain. The scan checks name the spare flops   fail on a loose register
     stitcher.                                               and fail on any other register off a chain.   (make scan-chains-selftest);
                                                                                                           record rt1
2    The plan held utilization to release 2.0's    high      An area ledger comes first (record rt0), the  the ledger of rt0 and rt4 and
     46.8% with about 50 clusters of about 100               cluster is cut to 81 um2 with one flop, the   the floorplan check at
     um2. Release 2.0 routes 8,407 um2 under the             grid to tiles of at most 250 um over the      placement and after routing on
     bound, 50 clusters take over 5,300 um2, runs            logic (34 clusters, 2,765 um2), and each      every trial; rt4 routes at
     g1 and g2 differ by 12,000 um2 from                     trial runs the floorplan check at placement   46.915%, 4,555 um2 over
     placement and repair alone, and a tree of               and after routing. Four attempts to pay for   release 2.0 and 3,852 um2
     small groups is not evidently smaller than              the spares failed, so the bound holds and     under the bound (record rt1)
     the chain it replaces.                                  the aim of release 2.0's area stays open.
3    The fallback copied the synchronizer's        medium    The fallback would keep the two-stage         not taken: the tree met its
     second stage into each region, all fed by               synchronizer whole and add an ordinary        figures in run rt4 (2.598 ns,
     one first stage, whose possibly metastable              third stage for each region, fed by the       +6.192 ns recovery at ss,
     output would then travel up to about 2.4 mm.            second stage, and stand only if sign-off's    +0.372 ns removal at ff), so
     Sign-off's crossings check requires each                crossings check and the locked bench pass     the RTL is release 2.0's;
     stage but the last to feed only the next                unchanged.                                    record rt1
     flip-flop.
===  ============================================  ========  ============================================  ==============================

The review also corrected four figures of the plan: a cluster with two flops
is 106 um2, release 2.0's utilization is 46.81% and is restated as an area,
the +2.98 ns of recovery set against sign-off's +0.638 ns was the flow's
figure for run g1 (+0.449 ns for g2), and the +0.143 ns of removal belongs
to the dsp reset, so the core reset's own removal is given apart.

8. Review of the release 2.1.1 plan
===================================

The plan for release 2.1.1 (the status data held through a core reset, and
the status fields last_modulation and revision, made in the metal layers
alone from release 2.1's spare cells) was reviewed before work began, with
the requirements, the register ring RTL, the Interface Specification's ring
and reset sections, the spare cell list and records, the constraints, the
scan checks, the kit's Liberty at ss and the sign-off command's help. Five
faults were found, one of them in every release so far, and the plan was
changed before it was issued.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    The plan let a spare gate of drive 1 or 2     high      The change is planned from release 2.1's      the plan of record e0 (worst
     reach a few hundred um and repeat a longer              routed database before any edit, with the     net 0.375 ns at 126 um from
     wire from a cluster on its way. At ss with              driver, length and ss transition of every     the existing a22o_1), and
     the 0.5 ns limit an a21oi_1 reaches about 70            net that it adds or lengthens. The two        sign-off's electrical check on
     um and a mux2_1 about 210 um, clusters stand            wires of 242 um between the clusters are      the changed database (record
     244 um apart, and an a21oi_1 that drives                driven by an inv_2 pair and a buf_2, and      e1)
     ring[50] at 121 um gives 0.74 ns.                       each gate drives its register's D pin
                                                             through an inv_2 in its own cluster.
2    The plan added a directed run and an          medium    The cases join the core_reset, ring_config    sign-off's design and bench
     assertion on the ring's snapshot to the                 and ring_reset runs. Bit 50 is checked at     checks on the patched copy,
     design's bench, which already holds the                 the ring port against the configuration       and its third extra bench
     twelve runs that sign-off allows, and                   each burst ran with, and an extra bench       (record e1)
     sign-off refuses a bench that names the                 checks at every status load that the ring's
     design's inside. The assertion also fired in            snapshot modulation equals the core's
     a legal case: a ring reset just after the               configuration copy.
     ring accepts a snapshot request serves the
     request again with the reset configuration.
3    Every release so far: a core reset after the  medium    The three held status copies have no reset    the patched bench's     
     ring's first synchronizer stage took the                in release 2.1.1 (their 27 reset pins tied    core_reset run's window case
     status request and before the ring loads                inactive in metal), and the Interface         fails on release 2.1's RTL
     the status (about 200 ns) counts the burst              Specification, sections 6 and 9, states the   and passes on release 2.1.1's
     with its last_* fields read as 0 or as a mix            outcome. The drop count has the same fault    (records e0 and e1); the drop
     of old and cleared bits. An rx reset does               under an rx reset, and stays open for the     count case fails on both
     the same to the drop count.                             next base-layer release, because the count    (mended in release 2.2,
                                                                                                           section 9)
                                                             must keep its reset.
4    The plan left the new register, a plain       medium    A spare mux2_1 ahead of the register takes    the scan checks and the scan
     spare flop, off every scan chain, and the               scan_en as its select and the previous        shift simulation of the
     scan checks exempt every spare flop, so they            register of the ring domain's chain on its    changed netlist (record e1);
     would not report it. Full scan is required,             other input, and the register's output        make scan-chains-selftest
     and a capture with ring_capture high would              feeds the next register's scan input. The     fails on a used spare flop
     load an unscanned value into ring[50].                  scan checks require every used spare flop     left off its chain
                                                             on a chain.
5    The spare gates and their tie nets are        low       The change clears dont_touch on the cells     the change itself (record e1)
     dont_touch, and the database refuses to                 and nets that it edits and sets it again      and make spare-list-selftest,
     connect or disconnect their pins, so the                after. The spare list marks used cells and    which accepts a used cell and
     change would stop at its first edit. The                still refuses an unused one with a loose      refuses a loose unused one
     spare list also refused any spare input that            input.
     is not tied.
===  ============================================  ========  ============================================  ==============================

The review found no fault in the order of a burst's status before the next
snapshot, in a ring reset during either handshake, in the ring tree's gain
of one sink, in hold at ff, or in the frozen table and goals of the sign-off
configuration.

9. Review of the release 2.2 plan
=================================

The plan for release 2.2 (release 2.1.1's change written into the RTL, the
drop count's crossing mended, the cause of the four-state failure found,
spare clusters over the rx strips and the read channel, and a fresh layout in
the same outline) was reviewed before work began, with the requirements, the
rx, ring and burst control RTL, the synchronizer, release 2.1.1's patch, the
Interface Specification's drop, ring and reset sections, the records of
release 2.1.1 and of release 2.1's area, and the README's weaknesses. Four
faults were found and the plan was changed.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    The plan raised the drop request on a drop    high      A pending flag, reset to 0, is set by every   the drops run's final count
     event. A drop decided during a handshake                drop and cleared when the request rises,      and the rx_reset run's
     then has no event to raise one: the drops               and the request rises from it whenever the    first-edge burst, which must
     run's 257 stray runs drop at nearly every               request and the synchronized acknowledge are  read 1 (run f23); the hand
     rx_clk edge and lose those decided in the               both low.                                     mutant that ignores drops
     0.8 to 1.2 us of a handshake. A burst opened                                                          during a handshake fails both
     at the first edge after an rx reset is                                                                runs (record f23)
     dropped while the acknowledge's synchronizer
     still reads 1, so its drop is never sent.
2    The routed area must stay under the           high      The repair's area is split by reason, unit    record a0 (area by cause),
     floorplan check's 47.0% (2,122,394 um2).                and net (make area-causes) and cut at its     record a1 (the attempts and
     Release 2.1 left 3,852 um2, release 2.2 adds            cause. The aim is release 2.0's 2,113,987     their areas at global route),
     about 1,000 um2, and layouts of release                 um2, and a layout over the bound at global    and the floorplan check on run
     2.1's own RTL scattered by more than the                route is not routed further.                  f23
     margin (rt2 and rt3 at 2,133,080 and
     2,128,248 um2 on the global routes).
3    The held drop copy and the request loaded at  medium    The copy freezes one rx_clk edge before the   the rx_reset run's drop window
     the same rx_clk edge. An rx reset in that               request rises, as the core loads its status   with the reset at each edge of
     edge's setup and hold window clears the                 copy a state before it raises its request.    the handshake (make
     counter while the copy samples it, which can                                                          drop-window-case), and the
     leave old, new and cleared bits, and a runt                                                           drop-count bound check of make
     request that the ring resolves to 1.                                                                  snapshot-check (record f23)
4    A copy without reset that loads only when a   low       The copy follows the counter while no         the four-state reset check
     request rises is unknown after power-up                 handshake is in flight, so it is known once   (run f23)
     until the first drop, and the four-state                the acknowledge is first seen low after the
     reset check requires drop_count to be known             reset.
     after the resets.
===  ============================================  ========  ============================================  ==============================

The review found no fault in the status handshake under a core or ring reset
with release 2.1.1's RTL, in the order of last_modulation against the next
snapshot, in an rx reset inside the drop window once the copy has no reset,
or in a ring reset during a drop handshake. It did not find the cause of the
four-state failure (record a0 found it in the bench), did not show a place
where the 250 um spare reach cannot be met, and did not work out each run's
length against its watchdog.

10. Review of the reset and crossing mends of release 2.2
=========================================================

Three faults of release 2.2 as first built were mended in its RTL: a short
core reset just after the core takes a half let a new burst be written into
that half, which the core then read again; a second dsp reset during a
discard ended the discard; and after a core reset the root gate could close
while an acknowledge synchronizer still read its reset value. One reader took
the fault report, the RTL change and the text of the specifications, and
worked cases through them in a bench of its own, with both core periods,
both LANES values and a synchronizer model whose first stage resolves one
edge late. Two more faults were found, which a settling count after each
core reset mends (Struvite-DEMOD Specification, section 4.5), and four
statements of the documents were corrected.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
1    The gate enable looks at the acknowledge      medium    The core counts 63 core periods after each    the rx_reset run's late
     synchronizers' second stage only. After two             core reset and raises no request until then,  acknowledge cases (make
     core resets, with the ring answering the                and the count holds the root gate open. With  reset-mend-cases)
     withdrawn request of the first just as the              the repair after the tree giving surplus
     gate closes, the first stage keeps 1 behind             slack for area, the layout routes under the
     the closed gate, and the next burst raises              floorplan check's bound (record f29).
     its snapshot request at T + 2 (9 to 17 cases
     in 320 trials with an rx reset as well).
2    A core reset withdraws a pending snapshot     medium    As for case 1.                                the ring_reset run's withdrawn
     request that the ring accepts one ring_clk                                                            request cases (make
     edge later. The core, out of reset, has seen                                                          reset-mend-cases)
     the acknowledge low and raised a new
     request, takes the late acknowledge as its
     answer and runs the burst with the old
     configuration, while the ring accepts the
     new request too and reloads its held
     snapshot after a ring_update. The status
     then gives the updated last_modulation (11
     to 13 cases in 200 trials with an update
     near the reset, in every release).
3    Interface Specification, section 6: a half    low       The text gives the third rx_clk edge after    the core_reset run's retake
     released by a core reset is free only from              full falls, and a retake only when the core   cases
     the third rx_clk edge after the rx side                 still sees the half full as it leaves reset.
     lowers its full flag, and a burst taken
     before a long core reset is abandoned.
4    Interface Specification, section 8.2: the     low       Three core_clk edges.                         the review bench's long core
     core sees both acknowledges low three                                                                 resets
     core_clk edges after it leaves reset, not
     two.
5    Interface Specification, section 3.3: a drop  low       The window is 1.5 us when the drop waits for  worked from the handshake's
     that waits for an earlier drop's handshake              an earlier one.                               edges; the case is not in the
     is lost to an rx reset up to 1.2 us after                                                             bench
     its deciding sample, not 0.5 us.
6    Specification, section 4.5: the margin of     low       The text gives three core periods and the     worked from the synchronizer
     the retake against the rx_clk period leaves             crossing's bound.                             stages and the crossing bound
     out the late first stage and the crossing's
     bound of one core period.
===  ============================================  ========  ============================================  ==============================

The reader found the retake and the release exclusive in about 12,000
random trials with every core reset placement and length tried, rx resets
before, during and after it, a second burst waiting and bursts back to back,
where the same bench finds 94 to 182 faults per 400 trials on the RTL before
the mend. Without resets the word times, take edges, ring acceptances and
drops were those of the RTL before the mend. The reader found no fault in
the discard over about 1,000 trials of clears with a first word staged,
second clears, core resets during a discard and overlapping resets, and no
case where the gate stays open longer than 270 ns when idle. The reader did
not check gate-level or layout behaviour, the decision data against the
model, resets with dsp_clk stopped or dsp_ready low, or ring resets together
with cases 1 and 2.

A second reader took the layout's changes of the same release: the spare
flops on a clock tree of their own behind the root gate, the repair on the
global routes limited to failing paths, and scan_en timed in the shift mode,
with the routed database of run g6 and sign-off's timing of it. Its findings
were mended before run f26.

===  ============================================  ========  ============================================  ==============================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==============================
7    The spare tree's root buffer                  high      The tree's cells and nets are named           the spare list and its
     spare_clock_root carries the prefix of a                clock_spares_* (run g7).                      self-test in make signoff
     spare cell, and the spare list refuses it                                                             (run f26)
     (no cluster and role), so make signoff and
     the hand-off fail.
8    A change that uses a spare flop as a core     medium    A clkdlybuf4s50_2 at the spare tree's root    the clock report's
     register would have to move its clock over              puts the spare flops at 2.60 to 2.74 ns       core_spare row (run f26)
     up to 566 um to reach a core leaf, or run it            after the root gate at ss, inside the core
     0.4 to 1.0 ns early at ss, a hold hazard.               leaves' 2.31 to 2.77 ns.
9    The whole core clock's spread, 1.08 ns over   low       With the delay cell the spread is 0.46 ns,    Integration Notes, section
     all sinks behind the root gate, is shown by             and the Integration Notes give the row of     2.2
     no table.                                               every sink from the pin again.
10   On the global routes two ends of the output   low       The texts say so. Sign-off passes them on     sign-off's slack check (run
     FIFO's crossings stand 0.009 ns short after             the routed database.                          f26)
     the hold pass of the few-cells repair, while
     the records said none failed.
11   The comment on scan_en's bound in the         low       The comment gives 20 ns from the port.        the constraints as read by
     functional constraints calls it the shift                                                             sign-off's sdc check
     mode's 25 ns budget, but with the 5 ns input
     delay it leaves 20 ns from the port.
12   The README said that scan_en gets no hold     low       The README says that the flow repairs it in   the flow's shift scenes
     repair in the layout, but the flow's shift              its shift scenes only.                        from the tree on
     scenes time and repair it.
===  ============================================  ========  ============================================  ==============================

The second reader found every spare clock pin reached from the root gate
with the right polarity and clocked wherever a check runs, the clock
report's and the Integration Notes' clock figures equal, scan_en timed with
setup and hold at all 8,364 scan enables, and the capture paths across the
four clocks, which are one test clock in the shift mode, timed with positive
hold. It did not run make signoff or the hand-off, try a metal-only change
that uses a spare flop, or look at power.

Work that changes the architecture is reviewed in the same way before it
lands.
