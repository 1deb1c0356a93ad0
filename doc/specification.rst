==============================
Struvite-DEMOD Specification
==============================

1. Design
=========

Struvite-DEMOD demodulates GMR-1 3G packet-data bursts for the handheld
satellite-phone chip. The chip has one instance, placed in the baseband
subsystem on sky130hd.

The RF front end delivers matched-filtered I/Q samples at two samples per
symbol on rx_clk. They are written into one half of a ping-pong burst buffer.
When a burst is complete the block starts its own gated core clock. A
pilot-aided estimator picks the timing phase, measures the frequency offset and
fits a three-tap channel. A derotator then reads the burst back through an NCO
and feeds a 16-state reduced-state trellis equalizer with per-survivor ISI
cancellation. Decisions leave with a 4-bit reliability on a 32-bit valid/ready
stream to the DSP on dsp_clk. Configuration and status ride the chip's register
ring on ring_clk. The core clock stops again when the burst is finished and no
other burst is waiting.

The ports, registers and stream format are specified in the Struvite-DEMOD
Interface Specification. Clocking, pins and hand-off views for the chip are
given in the Struvite-DEMOD Integration Notes.

2. Main figures
===============

The main figures are listed in the following table. They are the
specification's and are never relaxed.

===============================  ==================================================
Item                             Value
===============================  ==================================================
Top module                       struvite_demod, one flat level
Kit                              sky130hd, corners ss_100C_1v60, tt_025C_1v80,
                                 ff_n40C_1v95
Core clock                       100 MHz (10.0 ns) from release 2.0, 83.3 MHz
                                 (12.0 ns) before, behind the block's root gate
Planned size                     about 36,000 cells after synthesis, six SRAM macros
Sizing parameter                 LANES (branch-metric lanes), 4 or 8
Burst                            64 to 1,024 samples, 32 to 512 symbols,
                                 2 samples per symbol
Modulations                      pi/4-QPSK and 16APSK
Equalizer                        16 states, 4 branches per state
Output                           4-bit symbol and 4-bit reliability per symbol
Latency                          last sample to last decision of a 512-symbol
                                 burst within 12,000 core cycles
Outline                          rectangle 1.6:1, long side south, 45% utilization
Metal                            signals met1 to met4, met5 for the power grid only
Static IR drop                   under 3% per rail
===============================  ==================================================

3. Interfaces
=============

Every wide interface sits on the south edge in the baseband subsystem's pin
order. The interfaces are summarized in the following table. Each port is
driven by sky130_fd_sc_hd__buf_4 and loaded with 20 fF in the constraints, and
every output comes straight from a flip-flop.

=============  ============================================  ========  =============  =======================
Interface      Ports                                         Clock     Edge           Budget
=============  ============================================  ========  =============  =======================
Samples        rx_clk, rx_rst_n, rx_valid, rx_first,         rx_clk    south, west    input 45 ns
               rx_last, rx_data[23:0]
Decisions      dsp_clk, dsp_rst_n, dsp_valid, dsp_first,     dsp_clk   south, middle  output 10 ns,
               dsp_last, dsp_data[31:0], dsp_ready                                    ready input 8 ns
Register ring  ring_clk, ring_rst_n, ring_in, ring_shift,    ring_clk  south, east    input and output 50 ns
               ring_update, ring_capture, ring_out
Core clock     core_clk, core_rst_n                          core_clk  north, middle  none
Test           test_mode, scan_en, scan_in[7:0],             test      north          50% of the 50 ns
               scan_out[7:0]                                                          period
=============  ============================================  ========  =============  =======================

No port accepts a transfer while the logic behind it is in reset.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The four clocks are mutually asynchronous in functional mode. Their
constraints are given in the following table. Setup uncertainty is 3% of each
period and hold uncertainty is 50 ps. The core clock keeps 0.36 ns, the
figure of its 12.0 ns period, as a floor, because 3% of 10.0 ns would be
less.

==========  ===============================  ============  ===========  ==========
Clock       Source                           Period (ns)   Setup (ns)   Hold (ns)
==========  ===============================  ============  ===========  ==========
core_clk    chip PLL, then the root gate     10.0          0.36         0.05
rx_clk      front end, with the samples      106.8         3.204        0.05
dsp_clk     DSP, stopped at will             20.0          0.60         0.05
ring_clk    register ring, always on         100.0         3.00         0.05
shift mode  one 20 MHz test clock on all     50.0          1.50         0.05
            four clock ports
==========  ===============================  ============  ===========  ==========

Setup is checked at ss_100C_1v60 with 5% OCV, and hold at ss and ff. The SRAM
macros have a typical view only and are derated by 10% at the other corners, so
their timing figures are estimates. Insertion delay is at most 3.5 ns and skew
at most 0.6 ns in every domain, with the core measured after the root gate.

Release 2.0 runs the core at 10.0 ns. The constraints take the period from
CORE_PERIOD_NS (10.0 by default) and derive from it the setup uncertainty,
half a period for the core's own ports and the output FIFO crossings, and one
period for the rx and ring crossings to and from the core. With
CORE_PERIOD_NS=12.0 they are those of release 1.1. The block is correct at
any core period from 10.0 ns to 26.0 ns (section 4.5), and every port edge
of the Interface Specification, section 8, is the same in core cycles at
every such period.

The ungated core branch (the root gate and the registers of section 4.2) is
balanced to the gated leaves, not built short. The core reset release, the
half-full and clear-request synchronizer outputs and the gate enables launch
from it into gated registers, so a short branch would fail removal and hold at
ff. Its insertion delay at ss follows that of the gated leaves from the pin,
0.61 ns to the root gate and up to 2.68 ns after it. The branch reaches
3.35 ns, 0.06 ns after the latest gated leaf (run f32). The spare flops
stay off the core tree (section 8.1): as its sinks they took the gated
leaves to 3.94 ns from the pin and the branch to 3.90 ns (run f24). Any
change to the tree is judged by setup with OCV at ss and by removal and hold
at ff in the same run.

4.2 Core clock gating
---------------------

The core_clk port toggles whenever the chip is in functional mode. A few
registers stay on the ungated clock: the core reset synchronizer, the
half-full synchronizers, the synchronizer of the DSP side's FIFO clear request
and the gate enable. Every other core register runs on
the output of one root gate, a sky130_fd_sc_hd__sdlclkp_4 whose test enable is
test_mode. The gate enable comes straight from a flop on the ungated clock.

The gate enable is a level. It is high while any of the following holds:

* the core is busy with a burst, including its configuration snapshot and
  status handshakes,
* a half is full and not yet taken,
* the DSP side requests a clear of the output FIFO, or the core side of the
  FIFO is clearing,
* either ring acknowledge still reads high in the core's synchronizer, which
  runs on the gated clock and resets to 1. After a core reset this keeps the
  gate open until both synchronizers have seen the ring's acknowledges low,
  so that the next request is not held back at the next wake.

The gate closes only when no SRAM access is in flight, the last decision word of
the burst has been written into the output FIFO and no half is waiting. A burst
that completes while the core is busy therefore keeps the clock running. The
first gated core edge must come within 6 core periods (60 ns at 10.0 ns) of a
half's full flag leaving the rx domain. The path is two synchronizer stages,
the enable flop and the gate latch, which gives three to four core periods.

4.3 Resets
----------

Each domain has its own active-low reset pin and synchronizer. A synchronizer
asserts asynchronously and deasserts on its domain's clock after two stages.
The core reset is synchronized on the ungated core_clk, and that one
synchronized reset drives both the ungated and the gated core registers. The
core reset tree reaches every core register within one period and is timed by
recovery and removal at ss and ff. No reset path is set false.

A reset of one domain alone leaves the other domains running and every
crossing in a known state, because every crossing uses levels. The outcome of
each reset alone is given below.

rx reset
   The rx side clears its full flags, write address, open burst and
   dropped-burst counter. The held counts and burst numbers have no reset, so
   they cannot change under a core that is taking a half. Any burst that the
   core has not taken is dropped, including one being written. The rx-side
   synchronizers of the core's taken flags reset to 1, so no half looks free
   until the core's real taken levels have passed through two rx stages. A
   half that the core is reading is therefore never overwritten. The burst
   buffer contents are not cleared.

core reset
   The core side clears its taken flags and abandons the burst in progress,
   whose remaining decisions are never sent. The half it was reading becomes
   free once the rx side has lowered its full flag and seen the taken flag
   low. A core that leaves reset while it still sees the half full takes the
   burst again and processes it whole, and the rx side keeps the half in use
   until that take has reached it (section 4.5). A half that is full and not
   taken stays full and is taken after the reset, the older by burst number
   first. The core-side FIFO logic clears itself and requests a clear of the
   DSP side, as described for the output FIFO below. Pending snapshot and
   status handshakes return to idle through their four phases. A request
   that the reset withdrew can still be accepted by the ring, and the core
   raises no new one until its settling count ends (section 4.5). In
   release 2.1.1 the core's held copy of the status has no reset, so a status
   request that the ring has already taken is served with the burst's own
   figures (section 12).

dsp reset
   The DSP-side FIFO logic clears itself and requests a clear of the core side.
   The core clock is woken to serve the request. The core side is blocked
   while the DSP side is in reset, so processing stalls as it does for a
   stopped dsp_clk. After the clear, the words of the burst in progress are
   discarded until the next burst's first word, and a further clear during the
   discard keeps it.

ring reset
   The ring register and the configuration registers return to their reset
   values. The ring forces the snapshot acknowledge low, so a pending snapshot
   request is served again with the reset configuration. A core that had
   already seen the acknowledge keeps the snapshot from before the reset,
   which the ring holds in a register without reset. A pending status or
   dropped-count request is accepted again once the ring is out of reset.

The output FIFO has one reset per side, and each reset acts only on its own
side. A reset blocks its side asynchronously. Once out of reset, that side
requests a clear of the other side with a level. The other side clears its
pointer synchronously and acknowledges with a level, and the requesting side
then clears its own pointer and withdraws the request. The pointers have no
asynchronous reset, because a pointer that jumped on a reset could be seen by
the other side and release stale words. Each side stays blocked from its own
reset, or from the first sight of the other side's reset or request, until the
handshake has closed, so dsp_valid stays low while either side is in reset or
clearing. After a clear in mid-burst the core-side writer discards
words until the next burst's first word, so the DSP never receives the tail of
a burst without its head.

In shift mode test_mode bypasses every reset synchronizer, so the reset pins
control the registers directly. The shift constraints hold every reset pin at
its inactive level.

4.3.1 Core reset tree
'''''''''''''''''''''

The synchronized core reset leaves the bypass mux after the core reset
synchronizer as one net to the 449 reset pins of the core registers, which
lie around the six macros from the north edge, where the synchronizer sits
beside the root gate, to stream_out at the south edge. The layout builds this
net as a buffer tree (flow/reset_tree.tcl) after global placement and before
the placement repair, and the same tree carries core_rst_n in the shift mode.
The tree is built as follows.

* The reset pins are split across the longer side of their box, in shares
  of equal size, until each group holds at most 24 pins within 400 um of half
  perimeter. Each group is a leaf, driven by a buf_8 at its centre.
* Leaves are grouped by four into branches on a buf_12, branches by four
  into trunks on a buf_16, until three trunks or fewer remain.
* A root buf_16 stands beside the bypass mux and drives the trunks. Each
  root wire gets a buf_8 every 600 um along its L-shaped path.
* Every net from the mux to the reset pins is dont_touch, so no repair adds
  or removes a buffer in the tree. The placement repair may size the tree's
  buffers up for a slew limit, and after it the buffers are dont_touch too
  (flow/reset_tree_lock.tcl).

The parameters follow from the 0.5 ns transition limit of the constraints at
ss. A leaf of 24 pins within 400 um loads its buf_8 with up to about 0.2 pF,
and a root wire of 600 um loads a buf_8 with about 0.15 pF. Leaves formed by
count alone spanned the gaps between clusters of registers, with 1.10 ns of
slew on a buf_4 (run rt1). Unlocked, the repair after the clock tree shrank
leaves to buf_1 against the several nanoseconds of recovery slack, and the
tree grew to 3.73 ns (run rt2). The tree's figures on the released layout
are given in the following table (run rt4, sign-off's database and
parasitics, ``make reset-tree-check``), against the chain of repair buffers
of release 2.0 (run rt0).

==================================  ================  ================  ==========
Figure                              Release 2.0       Release 2.1       Limit
==================================  ================  ================  ==========
buffers on the net                  81                58                none
buffers in series from the mux      23                6                 none
buffer area (um2)                   651               971               none
delay, mux output to pin, ss        7.625 ns          2.598 ns          3.5 ns
recovery at ss, core tree pins      +0.638 ns         +6.192 ns         +4.0 ns
removal at ff, core tree pins       +0.178 ns         +0.372 ns         0
==================================  ================  ================  ==========

The rx, dsp and ring reset nets reach 59, 55 and 123 pins and are left to the
repair, three buffers deep at most, with removal at ff of +0.165, +0.168 and
+0.182 ns. The recovery of the core synchronizer's own reset pins from the
core_rst_n port is +3.146 ns at ss, set by the port's input delay.

4.4 Modes
---------

The modes are func, the main mode, and shift. In shift mode one 50 ns test
clock drives all four clock ports, scan_en and test_mode are 1, and the four
clocks keep their names and are timed as synchronous.

There are eight scan chains with full scan. Each chain stays within one clock
domain where its length allows, and a lockup latch (sky130_fd_sc_hd__dlxtn)
separates domains where a chain crosses. Sign-off holds the registers on port
paths within 2% of the period of their clock's mean arrival, so no chain begins
or ends on a register of the ungated core branch.

4.5 Crossings
-------------

Every crossing uses levels and not toggles. The crossings are listed in the
following table, and every other signal stays in its own domain. Every bit
synchronizer has two stages with no logic between them.

=========  ===============  ===================================  ==========================================
From       To               Signal                               Scheme
=========  ===============  ===================================  ==========================================
rx         core, ungated    full, one level per half, with its   2-stage synchronizer, reset value 0, count
                            11-bit sample count and 2-bit burst  and number held by rx while full is high
                            number
core       rx               taken, one level per half            2-stage synchronizer, reset value 1
core       dsp              decision words, 34 bits              asynchronous FIFO of 16 words, Gray
                            (first, last, data)                  pointers, 2 stages each way
core, dsp  dsp, core        FIFO reset pending, one level per    2-stage synchronizer, reset value 1
                            side
core, dsp  dsp, core        FIFO clear request and acknowledge   held levels, 2 stages each way
ring       core             configuration snapshot at burst      four-phase request and acknowledge,
                            start                                snapshot held by the ring while
                                                                 acknowledge is high
core       ring             status at burst end                  four-phase, status held by the core while
                                                                 request is high
rx         ring             dropped-burst count                  four-phase, count held by rx while
                                                                 request is high
=========  ===============  ===================================  ==========================================

In all handshakes the synchronizers of a request reset to 0 and those of an
acknowledge to 1, so a side that leaves reset raises no request until it has
seen the other side's real acknowledge low.

A half is free for writing only when its full and taken flags, as seen in the
rx domain, are both low, and not in the two rx edges after the rx side lowered
full. The rx side raises full when the burst's last sample is written. The
core raises taken when it starts the burst, the rx side then lowers full, and
the core lowers taken when it releases the half at the end of the burst.

A core reset lowers taken without a release. A core that leaves reset while
its synchronizer still shows the half full takes it again. That retake raises
taken at most three core periods after the rx side lowered full (two
synchronizer stages, and one more when the first stage resolves late), and
the crossing's bound of one core period brings it to the rx side within four
core periods of that rx edge. The two rx edges in which the half stays in use
let the retake pass both stages of the rx side's taken synchronizer before a
low taken level can free the half only while those four periods fit in one
rx_clk period of 106.8 ns. The core period must therefore be at most
26.0 ns (the four periods take 40 ns at 10.0 ns). At longer periods a new
burst can be written into the half that the core reads again.

The ring can accept a request that a core reset withdrew up to about three
ring_clk periods (300 ns) after the reset, and raise its acknowledge then.
The core counts 63 gated core edges after it leaves reset (settle_count in
burst_control) and raises no snapshot or status request until the count
ends, at least 630 ns after the reset, so that a late acknowledge has come
and gone by then. The count also holds the root gate open, so both
acknowledge synchronizers have seen the ring's acknowledge when the gate
closes.

4.6 Clock gates below the root gate
-----------------------------------

Release 1.1 added clock gates below the root gate to cut the workload power,
and release 2.0 keeps all of them but the ACS unit gate.
Each gate is an instance of the clock-gate wrapper (clock_gate), the same
latch-based sky130_fd_sc_hd__sdlclkp_4 as the root gate, on the root gate's
output. Its test enable is test_mode, so every gate is open in the shift
mode. No gate sits below another new gate, and no synchronizer stage sits
behind any of them. A gate changes no value and no cycle at the ports,
because every register behind it keeps its own load condition and the
enable is high whenever one of those conditions is.

The gates are listed in the following table. The register bits are those
of the RTL behind each gate, and the closed share is the share of the 36,915
gated core edges of the workload run at which the gate is closed (run gc1).

====================================  ======================================  ========  ======
Gate                                  Behind it                               Register  Closed
                                                                              bits      (%)
====================================  ======================================  ========  ======
u_burst_buffer/u_ram0..3/u_read_gate  read port clock (clk1) of each buffer   macro     97.9 to
                                      macro                                             98.2
u_traceback/u_surv0..1/u_write_gate   write port clock (clk0) of each         macro     94.5
                                      survivor macro
u_traceback/u_surv0..1/u_read_gate    read port clock (clk1) of each          macro     89.6
                                      survivor macro
u_pilot_estimator/u_unit_gate         every estimator register                481       92.6
u_branch_metric/u_unit_gate           every branch-metric register except     1,471     11.2
                                      the tables
u_branch_metric/u_table_gate          the three h-times-point tables          1,152     99.5
u_acs_array/u_dec_word_gate           decision word of a symbol (dec_word)    64        94.5
u_traceback/u_unit_gate               every traceback register, with the      2,639     78.4
                                      tail reliability and the reliability
                                      store
u_stream_out/u_unit_gate              reversal buffer, drain, staging and     563       92.9
                                      discard registers
u_stream_out/u_fifo/gen_word[w]/      word w of the output FIFO               34 each   99.9
u_word_gate
====================================  ======================================  ========  ======

The enables are given in the following table. Every term is a register or a
registered output of another unit, so each enable is a short cone that
meets the gate's setup with most of a period to spare.

==============================  ============================================================
Gate                            Enable
==============================  ============================================================
SRAM port gates                 the port's select, exactly the inverse of its csb pin
u_pilot_estimator               fe_start, stream_start, or a state other than idle
u_branch_metric                 eq_start, a symbol offered to an empty hold register, a held
                                symbol with dec_allow, or any valid of its four stages
u_branch_metric tables          tab_we
u_acs_array dec_word            acs_valid in the last slot of a symbol
u_traceback                     dec_valid, surv_we, the tail reliability active, a trace
                                pointer load (eq_start, block plan, load start or a walk
                                step) and the four cycles after it, the start of a block
                                with its start symbol written, the flush, rev_block_done
                                and eq_done
u_stream_out                    rev_we, rev_block_done, a block in the reversal buffer
                                (rev_free low), a staged word, or a FIFO clear served
FIFO word w                     a write to word w
==============================  ============================================================

The reason for each gate is given in the following table, with the saving
measured on the workload against release 1.0.1 (record pw2).

==============================  ============================================================  ======
Gate                            Reason                                                        Saving
                                                                                              (mW)
==============================  ============================================================  ======
burst-buffer read ports         the macro charges clock-pin energy at every edge, and a read  1.72
                                port is accessed at about 2% of gated edges                   each
survivor write ports            accessed at 5.5% of gated edges                               1.15
                                                                                              each
survivor read ports             accessed at 10.4% of gated edges                              1.09
                                                                                              each
u_pilot_estimator               idle from the end of its table stream to the next burst       1.61
u_branch_metric                 idle while no symbol is offered or in flight (11%)            0.34
u_branch_metric tables          loaded once a burst, 1,152 flops                              4.59
u_acs_array dec_word            loaded once a symbol, in its last slot                        0.23
u_traceback                     idle between decisions and pointer walks (78% of edges)       7.82
u_stream_out                    idle outside the reversal and drain of a block (93%)          2.01
FIFO words                      each word loads once in 16 writes                             0.13
                                                                                              each
==============================  ============================================================  ======

Release 1.1 also had a unit gate on every ACS register except dec_word. It
measured no saving (-0.09 mW in record pw2), because the enable cells and
the tree below the gate cost what its 11% of closed edges saved, and it put
one more gate level on the clock of the add-compare-select loop. Release
2.0 removes it, and those registers run on the root gate's clock.

The traceback's trace pointer reaches its data registers through four
pipeline stages that load in every cycle, and the tail reliability's
candidate and distance registers through three, so their enables stay high
for four and three cycles after the last term. Two comparisons of the
traceback enable (start symbol written, pointer above the training block)
are registered copies loaded from next-state values, so that no comparator
stands in the cone. Data stages of the branch metric and the ACS array that
loaded in every cycle in release 1.0.1 load on their valid since release 1.1, and
three estimator registers have a reset, so that they hold while their unit
is closed.

Output FIFO. The FIFO's write pointer, its pointer and handshake
synchronizers and the clear logic stay on the root gate's clock, because
they must follow the DSP side while the DSP drains words after the unit has
gone idle. Only the reversal, drain, staging and discard registers of
stream_out go behind its unit gate, and each storage word has its own gate.

Completeness. An enable is complete when no register behind the gate would
load a different value while the gate is closed. Checks bound into each
module that holds gates (tb/gate_enable_checks.sv, written from the RTL by
tb/gate_checks.py)
force every gate open and fail at any edge at which a gate's enable was low
and a register behind it changed, or its SRAM port was selected. They run
with all twelve runs of the sign-off bench (make gate-check, and an extra
bench of sign-off). The root gate is not part of these checks, because its
closing rule is the clock-stop rule of section 4.2.

Scan. Every register whose clock passes through the root gate belongs to one
scan domain, whatever gates lie between, and chains run through it without
lockup latches. Every gate is open in the shift mode, and the shift-mode hold
between registers behind different gates is timed at ff by sign-off.

Layout. Each unit and bank gate is moved to the centre of its sinks after
global placement, and the clock tree builds leaves of at most 20 sinks, so
that the branches behind the gates and the root gate's direct sinks meet the
insertion and skew limits of section 4.1 (flow/gate_placement.tcl and the
clock tree settings). Cells, placement and routing change with release 1.1,
so the comparison with release 1.0's routed layout and the GDS layer check
against release 1.0 end with it. The outline, the layer, box and order of
every pin and the met5 straps stay those of release 1.0.1, and the hand-off
compares its abstract with release 1.0.1's and fails on any difference
(``make abstract-compare``). Release 1.0.1 stays buildable from commit
df6bde2.

5. Units
========

The RTL is one module per file, written by hand and pipelined for 12 ns, and
release 2.0 closes the same pipeline at 10.0 ns without moving a register's
cycle. SRAMs, clock gates and synchronizers sit behind wrappers. The units are
listed in data-flow order in the following table.

==================  =========  ================================================================
Unit                Domain     Function
==================  =========  ================================================================
rx_ingress          rx         sample register, write address, half select, burst framing,
                               dropped-burst count
burst_buffer        rx, core   four 512x32 macros, written on rx_clk, read on the gated core
                               clock, read mux and read register
clock_control       core,      wake on a full half or a clear request, root gate, stop when
                    ungated    idle
burst_control       core       half selection, configuration snapshot, burst sequence, status
pilot_estimator     core       timing phase, frequency offset, three-tap channel fit, tables
cordic              core       pipelined CORDIC shared by the estimator (vectoring) and the NCO
                               (rotation)
derotator           core       reads the chosen sample phase, rotates by the NCO phase, sends
                               one symbol at a time
branch_metric       core       LANES lanes, per-survivor ISI cancellation, distance to each
                               point of a subset
acs_array           core       LANES/4 four-way add-compare-select units, modulo path metrics,
                               state schedule, two banks
traceback           core       three pointers over four blocks of 64 symbols, survivor memory,
                               reliability store
stream_out          core, dsp  reversal buffer, packing, asynchronous FIFO, valid/ready port
reg_ring            ring       ring register, configuration and status registers, crossings
                               to the core and rx domains
==================  =========  ================================================================

5.1 Burst control
-----------------

Each half carries its sample count (11 bits) and a 2-bit burst number, both
held by the rx side while the half's full flag is high. Burst numbers count
accepted bursts modulo 4, so two full halves carry numbers that differ by one.
The rx side writes a new burst into half 0 when it is free and into half 1
otherwise. The core takes whichever half is full and not taken. When both are,
it takes the older one, which is half h when the number of half h plus 1
equals the number of the other half modulo 4.

A burst of count samples has N = floor(count / 2) symbols. Samples 2k and 2k+1
are the two sample phases of symbol k, and an odd last sample is not used. At
the start of a burst the core requests a configuration snapshot from the ring
and holds it for the whole burst. At the end it sends the burst's status to the
ring and releases the half.

5.2 Front end
-------------

The pilot symbols are symbols 0 to 17 (the preamble) and every symbol k >= 32
with k mod 32 < 4. The estimator correlates the pilots on both sample phases
and picks the phase with the larger correlation, unless phase_mode is 1, which
forces phase 0. It takes the frequency offset from a differential pilot
correlation through the CORDIC, unless freq_enable is 0, which forces the
frequency word to 0. The frequency word is signed 16 bits in units of
2 pi / 65536 rad per symbol. The estimator then fits a three-tap channel h_0,
h_1, h_2 by least squares on the derotated preamble.

From the taps it fills three tables of h times every constellation point,
T_t[idx] = h_t P[idx] / 256 for t = 0, 1, 2, with I and Q each signed 12 bits.

The derotator reads the chosen sample phase of each symbol back from the
buffer, rotates it by the NCO phase and sends the symbols y(0) to y(N-1) to the
equalizer, each with I and Q signed 12 bits. The equalizer starts taking
symbols once the tables are written.

5.2.1 Front end fixed-point algorithm
'''''''''''''''''''''''''''''''''''''

The front end is defined bit-exactly by the reference model. All shifts are
arithmetic, so a plain right shift rounds towards minus infinity. The two
rounding rules used are listed in the following table.

====================  ==================================================
Rule                  Result of rounding v by s bits
====================  ==================================================
half up               (v + 2^(s-1)) >> s
half away from zero   sign(v) x ((abs(v) + 2^(s-1)) >> s)
====================  ==================================================

Pilots
......

Pilot k carries the entry q(k) of an 18-entry sequence, q(k) = PILOT_Q[k] in
the preamble and PILOT_Q[k mod 32] in later blocks. Each block therefore starts
with the first four pilots of the preamble. The sequence is listed in the
following table.

==========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k           0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16  17
PILOT_Q[k]  0   2   1   2   0   0   1   1   0   0   1   0   0   2   2   0   2   0
==========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The sequence is printed by ``python3 model/pilots.py``. It is chosen so that
the three cross terms of the channel fit over symbols 2 to 17 are exactly zero
with the rounded points of both modulations.

The pilot point is P(k) = 181 g or P(k) = 256 g, where g is a unit taken from
q(k) as listed in the following table. The diagonal units apply to all 16APSK
pilots, which lie on an outer-ring point at 45 + 90q degrees (table index 5, 2,
14 and 11 for q = 0 to 3), and to the pi/4-QPSK pilots at even k (table index
q). The axis units apply to the pi/4-QPSK pilots at odd k (table index 4 + q).
Multiplying by conj(g) needs only additions and negations.

===  ==============  ==========
q    diagonal g      axis g
===  ==============  ==========
0    1 + j           1
1    -1 + j          j
2    -1 - j          -1
3    1 - j           -j
===  ==============  ==========

The despread pilot of symbol k on sample phase p is z_p(k) = x(2k + p)
conj(g(k)), where x(n) is sample n of the burst.

Timing phase
............

For each phase p the despread pilots are summed in groups of four symbol
indices, group k >> 2. The preamble gives groups 0 to 4 (group 4 holds symbols
16 and 17) and each later block one group. The metric M_p is the sum over the
groups of abs(S_I) + abs(S_Q), where S is the group sum. Phase 1 is chosen when
M_1 > M_0, and phase 0 otherwise. With phase_mode 1 the metrics are not formed
and phase 0 is used.

Frequency offset
................

For each symbol k with k mod 32 equal to 2 or 3, the despread pilot of the
chosen phase p is halved and saturated, w(k) = sat(z_p(k) >> 1) per part with
limits -2,048 and 2,047. Symbols k and k - 32 see the same three pilots through
the channel, because each block repeats the first four preamble pilots, so the
ISI cancels in conj(w(k-32)) w(k). The lag-32 correlation is

   D = sum of conj(w(k-32)) w(k) over k >= 32 with k mod 32 = 2 or 3,

taken in increasing k, that is D_I += a_I b_I + a_Q b_Q and D_Q += a_I b_Q -
a_Q b_I with a = w(k-32) and b = w(k). The first pairs are (2, 34), (3, 35),
(34, 66) and (35, 67).

D is normalized before the CORDIC. Both parts are shifted right by one bit at a
time, together, until both lie in -8,192 to 8,191 (14 bits signed). When D is
(0, 0), which includes all bursts under 35 symbols, the frequency word is 0 and
the CORDIC is not used. Otherwise the CORDIC vectors the normalized D from z =
0, and its angle z gives the frequency word

   f = wrap16( (z + 64) >> 7 ),

which divides by 32 for the lag and by 4 for the angle fraction, rounding half
up. The estimate is therefore limited to -1,024 to 1,024, or +-pi/32 rad per
symbol. With freq_enable 0, f is 0.

CORDIC
......

One CORDIC serves both the vectoring of D and the rotation of the derotator.
Its parameters are listed in the following table.

===================  ===========================================================
Item                 Value
===================  ===========================================================
steps                16, i = 0 to 15
x, y                 16 bits signed, never overflowing with the inputs below
z                    18 bits signed, 2 pi / 2^18 rad per LSB (a 16-bit angle
                     with 2 fraction bits), wrapping
atan(i)              round(atan(2^-i) x 2^18 / (2 pi)): 32768, 19344, 10221,
                     5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1
gain                 1.64676, not compensated inside the CORDIC
===================  ===========================================================

A pre-rotation brings the vector into the right half plane. In rotation it
applies when bits 17:16 of z are 01 or 10, and in vectoring when x < 0. It
negates x and y and inverts bit 17 of z. Step i then computes

   x' = x - d (y >> i),   y' = y + d (x >> i),   z' = z - d atan(i)

from the old x and y, where d = +1 when z >= 0 in rotation or y < 0 in
vectoring, and d = -1 otherwise.

Vectoring starts from the normalized D (14 bits) and z = 0, and ends with the
angle of D in z. Rotation starts from x = I << 2 and y = Q << 2 (two guard bits)
and the 16-bit angle shifted left by 2, and ends with the turned sample in x
and y.

NCO and derotation
..................

The NCO angle of symbol k is theta(k) = wrap16(-k f), a 16-bit accumulator that
starts at 0 and subtracts f once per symbol. The derotator turns the chosen
sample x(2k + p) by theta(k) and rounds each part c of the CORDIC result by
3 bits,

   y(k) = sat( (c + 4) >> 3 ),

half up with limits -2,048 and 2,047. The three bits drop the two guard bits
and halve the CORDIC gain, so the net gain from sample to symbol is 0.8234.

Channel fit and tables
......................

The taps are fitted on the derotated preamble symbols 2 to 17, where all three
columns of the fit are pilots. For t = 0, 1 and 2 the sums

   S_t = sum of y(k) conj(P(k-t)) over k = 2 to 17

are formed exactly, as 181 y(k) or y(k) << 8 multiplied by conj(g(k-t)).
Because the cross terms vanish, the least-squares solution is S_t divided by
the sum of abs(P)^2, which is 16 x 65,522 for 16APSK and 16 x 65,529 for
pi/4-QPSK and is taken as 2^20. With the unit radius of 256 this gives the tap
h_t = S_t / 2^12, in symbol LSB per unit-radius point.

The table entry of point idx is the complex product h_t P[idx] divided by 2^8.
For pi/4-QPSK the entries 8 to 15 are 0. The widths and roundings of the front
end are listed in the following table.

=============  =================================  ====================  ==================  ===========
Value          Formed as                          Rounding              Saturation          Width
=============  =================================  ====================  ==================  ===========
z_p(k)         x(2k + p) conj(g(k))               exact                 none                14 bits
group sum S    sum of z_p(k) in a group           exact                 none                16 bits
M_p            sum of abs(S_I) + abs(S_Q)         exact                 none                20 bits,
                                                                                            unsigned
w(k)           z_p(k) >> 1                        floor                 -2,048 to 2,047     12 bits
D              sum of conj(w(k-32)) w(k)          exact                 none                32 bits
normalized D   D >> n, n the smallest count       floor                 none                14 bits
               that fits
f              (z + 64) >> 7                      half up               none                16 bits
theta(k)       -k f                               exact                 wraps               16 bits
y(k)           (c + 4) >> 3                       half up               -2,048 to 2,047     12 bits
S_t            sum of y(k) conj(P(k-t))           exact                 none                25 bits
h_t            S_t / 2^12                         half away from zero   -2,047 to 2,047     12 bits
T_t[idx]       h_t P[idx] / 2^8                   half away from zero   -2,047 to 2,047     12 bits
=============  =================================  ====================  ==================  ===========

The widths hold any value that 12-bit samples can produce, so no sum overflows.
A burst of 512 symbols has 20 groups, so M_p stays below 2^20, and 30
correlation pairs, so D stays below 2^28.

5.3 Constellations
------------------

Constellation points have a unit radius of 256. A symbol index is
i = 4c + pt, where c is the subset (0 to 3) and pt the point within the subset
(0 to 3). Coordinates are R cos and R sin of the angle, rounded half away from
zero.

For 16APSK, pt 0 is the inner-ring point at radius 100 and angle 45 + 90c
degrees. Points pt 1, 2 and 3 lie on the outer ring at radius 256 and angle
15 + 30n degrees, with n = c, c + 4 and c + 8. The table index is
idx = 4c + pt and the output symbol value is 4c + pt. The resulting points are
listed in the following table as (I, Q).

======  ============  ============  ============  ============
Subset  pt 0          pt 1          pt 2          pt 3
======  ============  ============  ============  ============
0       (71, 71)      (247, 66)     (-181, 181)   (-66, -247)
1       (-71, 71)     (181, 181)    (-247, 66)    (66, -247)
2       (-71, -71)    (66, 247)     (-247, -66)   (181, -181)
3       (71, -71)     (-66, 247)    (-181, -181)  (247, -66)
======  ============  ============  ============  ============

For pi/4-QPSK each subset is the single point of the symbol's rotation, so pt
is always 0. Symbol k uses radius 256 at angle 45 + 90c degrees when k is even
and 90c degrees when k is odd. The table index is idx = 4 (k mod 2) + c, table
entries 8 to 15 are unused and zero, and the output symbol value is c. The
points are listed in the following table.

========  ============  ============  ============  ============
k         c = 0         c = 1         c = 2         c = 3
========  ============  ============  ============  ============
even      (181, 181)    (-181, 181)   (-181, -181)  (181, -181)
odd       (256, 0)      (0, 256)      (-256, 0)     (0, -256)
========  ============  ============  ============  ============

5.4 Trellis
-----------

The trellis state is the pair of subsets of the last two symbols. State
s = 4a + b holds subset a of x(k-1) and subset b of x(k-2). A branch from
state (a, b) with new subset c leads to state (c, a) = 4c + a, so the four
predecessors of state (c, a) are (a, b') for b' = 0 to 3. The survivor of a
state holds the full table indices x1 = x(k-1) and x2 = x(k-2) of its
surviving path. At the start of a burst every path metric and every survivor
is 0.

The arithmetic below is bit-exact in the reference model and the RTL. For
symbol k, a predecessor (a, b') with survivor x1, x2, a new subset c and a
point pt give the following values.

1. ISI: s = T_1[x1] + T_2[x2], complex, 13 bits signed, not saturated. Both
   terms are 0 for k = 0, and the T_2 term is 0 for k = 1.
2. Error: e = (y(k) - T_0[idx(c, pt, k)]) - s, computed exactly for I and Q.
3. Magnitude: m = e when e >= 0, else the ones' complement of e (-e - 1), for
   each part.
4. Scaled magnitude: v = min(127, m >> S), where S is bm_shift from the
   configuration (0 to 15).
5. Squared distance: d = v_I^2 + v_Q^2.
6. Point metric: bm(pt) = min(255, d >> 5).
7. Branch metric: bm = the minimum of bm(pt) over the points of the subset,
   ties to the lower pt. The chosen pt goes with the branch. For pi/4-QPSK
   only pt 0 exists.
8. Candidate: cand(b') = (PM(a, b') + bm) mod 4096.

The add-compare-select of state (c, a) then gives the following results.

* Modulo compare: x is less than y when bit 11 of (x - y) mod 4096 is 1.
* Every minimum is a scan in ascending index order that keeps the first strict
  minimum, so a tie goes to the lower index. The hardware may reduce in any
  tree or state order provided that it keeps this result.
* New path metric: PM(c, a) = cand(b*), where b* is the best predecessor.
* New survivor: x1 = idx(c, pt*, k), where pt* is the point of the best branch,
  and x2 = the x1 of predecessor (a, b*).
* Decision nibble of state s = (c, a): bits 1:0 hold b* and bits 3:2 hold pt*.
  The nibble occupies bits 4s+3 to 4s of the symbol's 64-bit decision word.
* Margin: min(15, (cand(second) - cand(b*)) mod 4096), where the second
  candidate is the minimum of the other three.
* Best state s*_k: the state with the smallest new path metric of symbol k,
  ties to the lower state index. Its margin m_k and its index are stored as the
  reliability entry of symbol k-2 (k >= 2), 8 bits in all.

The ACS of symbol k chooses between predecessors that differ only in the
subset of symbol k-2, which is why its margin describes symbol k-2. The 16APSK
point within a subset gets no separate measure.

5.5 Symbol loop, state order and banks
--------------------------------------

The branch-metric unit has LANES lanes and the ACS array LANES/4 four-way
units. One symbol has 64 branches, so it takes 64 / LANES core cycles: 8 at
LANES 8 (two states a cycle) and 16 at LANES 4 (one state a cycle). Each ACS
updates a state in one cycle, and its new survivor feeds the branch metrics of
its four successors in the next symbol. The survivor select, ISI cancellation,
distance and minimum must therefore finish between a state's ACS and the ACS
of its successors, which pipelining cannot remove.

The states are updated in a fixed periodic order. With two states a cycle an
exhaustive search finds at most 4 cycles from a state's ACS to the ACS of its
successors in the next symbol, which leaves 3 pipeline stages for the branch
metric. With one state a cycle the loop has at least 8 cycles. In every such
order some successors are updated before their predecessors in the next
symbol. Path metrics and survivor points are therefore kept in two banks
selected by symbol parity. The values of symbol k are written into bank
k mod 2, and the ACS of symbol k+1 reads bank k mod 2. An assertion in the
RTL checks that every ACS reads its predecessors' values of exactly the previous
symbol (section 10.3).

The state order of both legal values of LANES is given in section 5.5.1.

5.5.1 State order table
'''''''''''''''''''''''

The state order of both values of LANES is generated by the reference model
and printed by ``python3 model/state_order.py``. The same command with
``--rtl rtl/state_order_pkg.sv`` writes the order as a package for the RTL. The
orders are listed in the following table, one slot a cycle, with each state
given as its index and its pair (c, a).

====  ===============  ===============  ========
Slot  LANES 8, unit 0  LANES 8, unit 1  LANES 4
====  ===============  ===============  ========
0     0 (0,0)          1 (0,1)          0 (0,0)
1     2 (0,2)          4 (1,0)          1 (0,1)
2     5 (1,1)          6 (1,2)          4 (1,0)
3     3 (0,3)          7 (1,3)          2 (0,2)
4     8 (2,0)          9 (2,1)          5 (1,1)
5     10 (2,2)         11 (2,3)         6 (1,2)
6     12 (3,0)         13 (3,1)         8 (2,0)
7     14 (3,2)         15 (3,3)         3 (0,3)
8                                       7 (1,3)
9                                       9 (2,1)
10                                      10 (2,2)
11                                      11 (2,3)
12                                      12 (3,0)
13                                      13 (3,1)
14                                      14 (3,2)
15                                      15 (3,3)
====  ===============  ===============  ========

The shortest distance from the ACS of a state to the ACS of one of its
successors is 4 cycles at LANES 8 and 8 cycles at LANES 4. Both orders
update some successors before their predecessors in the next symbol, so both
need the two banks of section 5.5.

5.5.2 Choice of LANES
'''''''''''''''''''''

LANES must divide the 64 branches of a symbol into whole states a cycle, so
only 4 and 8 are legal. It is chosen at the first synthesis as the value whose
cell count is nearest 36,000. The two counts of run s1 are listed in the
following table.

=======  =====================  =====================
LANES    Cells after synthesis  Distance from 36,000
=======  =====================  =====================
4        29,298                 6,702
8        42,819                 6,819
=======  =====================  =====================

LANES is therefore 4. The two distances differ by less than 0.3%, so the choice
rests on the rule and not on a clear difference in size. At LANES 4 a
512-symbol burst takes 9,232 core cycles in the workload run of the bench at
10.0 ns (9,315 at 12.0 ns), within the limit of 12,000.

5.6 Traceback
-------------

The ACS of symbol k writes its 64-bit decision word to the survivor memory at
address k mod 256. A traceback step from state s at symbol t reads the nibble
of state s. It decodes symbol t as subset c = s >> 2 with point pt (value 4c +
pt for 16APSK, c for pi/4-QPSK) and moves to state 4 (s mod 4) + b' at symbol
t-1. The path state at symbol t is the state reached after symbol t, so it
holds the subsets of symbols t and t-1.

Three pointers work on the survivor memory: the write pointer of the ACS, the
trace pointer and the decode pointer. Symbols are grouped in blocks of 64, and
block b holds symbols 64b to min(64b + 63, N - 1). The blocks are decoded and
sent in block order. Block b is decoded from one trace, defined by symbol index
and not by cycle:

* the trace starts at symbol K_b = min(64b + 127, N - 1),
* its start state is s*_{K_b}, the best state of symbol K_b,
* it walks back from K_b to 64b, and the steps from 64b + 63 down to 64b give
  the decoded symbols of block b.

Every block except the last two is therefore trained over the block that
follows it. The trace of block b may start at any time once symbol 64b + 127
has been written, but it must start from the best state of that symbol, so the
best state of the last symbol of every block is kept until the block before it
has been decoded. For the blocks that end within 64 symbols of the burst end,
K_b is N - 1 and the start state is the best final state, so all of them lie on
one path. A burst shorter than 128 symbols is decoded from the best final state
alone. The start symbols for the burst lengths of the test cases are listed in
the following table.

=====  ======  ==========================================
N      Blocks  K_b for b = 0, 1, ...
=====  ======  ==========================================
64     1       63
100    2       99, 99
257    5       127, 191, 255, 256, 256
512    8       127, 191, 255, 319, 383, 447, 511, 511
=====  ======  ==========================================

The decode pointer walks each block from its last symbol to its first and
writes each byte into the reversal buffer of stream_out at address j mod 64, so
the stream carries the symbols in order.

5.7 Reliability
---------------

The reliability rel(j) of a decoded symbol j <= N - 3 is m_{j+2} when the
state of the decoding trace at symbol j+2 equals s*_{j+2}, and 0 otherwise. The
trace passes symbol j+2 two steps before symbol j, so the decoder delays the
path state by two steps. For the first two symbols of a block the state comes
from the block that follows, which the trace has already walked.

The last two symbols take their reliability from the final path metrics PM(s)
and the best final state B = (c_f, a_f) with metric p_B. The differences are
taken modulo 4096 and saturated to 15, as given in the following table.

=====  ==============================================================
j      rel(j)
=====  ==============================================================
N - 1  minimum of PM(s) - p_B over the states s = (c, a) with c /= c_f
N - 2  minimum of PM(s) - p_B over the states s = (c, a) with a /= a_f
=====  ==============================================================

Each output byte holds the decoded symbol in bits 7:4 and rel(j) in bits 3:0.
Four bytes make a word, with symbol 4w + j in byte j of word w, and the last
word of a burst is padded with zero bytes. A burst of N symbols gives
ceil(N / 4) words.

The reference model returns the intermediate values of each symbol, as listed
in the Struvite-DEMOD Equalizer Model, section 2, so a mismatch can be traced
to the first unit that differs.

5.8 Backpressure
----------------

The whole chain stalls on backpressure. A full output FIFO stops the decode
pointer. The survivor writer then waits at a symbol boundary until its next
block has been decoded, and the derotator, CORDIC and branch-metric pipeline
stop with it. A stop of dsp_clk of any length loses no decision, and the core
clock keeps running until the last word is in the FIFO.

6. Memories
===========

The six macros are the kit's sky130_sram macros, with typical Liberty only.
They are listed in the following table.

=====================  ==================================  ===============  ========================================
Instance               Macro                               Size (um)        Use
=====================  ==================================  ===============  ========================================
buffer 0 to 3          sky130_sram_2kbyte_1rw1r_32x512_8   683.10 x 416.54  half h is buffers 2h (samples 0 to 511)
                                                                            and 2h+1 (samples 512 to 1,023), one
                                                                            24-bit sample in bits 23:0 of each word
survivor 0 and 1       sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.50  decision bits 31:0 (states 0 to 7) and
                                                                            63:32 (states 8 to 15) of symbol k at
                                                                            address k mod 256
=====================  ==================================  ===============  ========================================

Port 0 of a buffer macro is written only, on rx_clk, with write mask 0111.
Port 1 is read only, on the gated core clock. A survivor macro is written on
port 0 and read by the trace and decode pointers on port 1, both on the gated
core clock. At LANES 8 a symbol slot of 8 cycles has one write and two reads,
so neither port is busy more than a quarter of the time.

Read data appears after the falling edge and is registered at the next rising
edge. A read request registered at edge t is sampled by the macro at edge t+1,
and its data is captured by a flop at edge t+2.

The flop stores beside the macros are listed in the following table.

========================  ==============  ======  ==========================================
Store                     Size            Flops   Use
========================  ==============  ======  ==========================================
path metrics              2 x 16 x 12     384     two banks by symbol parity
survivor points           2 x 16 x 8      256     x1 and x2 table indices, two banks
reliability store         256 x 8         2,048   margin and best-state index per symbol
reversal buffer           64 x 8          512     one block of output bytes
output FIFO               16 x 34         544     first, last and data
channel tables            3 x 16 x 24     1,152   T_0, T_1, T_2
========================  ==============  ======  ==========================================

The reliability store and the reversal buffer add about 2,560 flops to the
cell budget. The reliability store holds the best-state index beside each
margin, which doubles it from the 1,024 flops of a margin alone.

7. Latency budget
=================

The cycle budget of a 512-symbol burst is given in the following table, with
the plan's figures beside those measured at LANES 4 in run lt1 (``make
latency``, the workload run of the bench with a probe on the step boundaries,
at commit f5c6dd8). The measured figures are those of burst 0 of the workload
run, which finds the core idle, with phase_mode 0, freq_enable 1 and n = 10.
The exact edges of every step, and the tolerance of each clock crossing, are
given in the Struvite-DEMOD Interface Specification, section 8, and the bench
checks them on every burst. The total is counted as the figure burst_cycles
of section 10.2, whose limit is 12,000.

==================================  ================  ================  ================
Step                                Plan, LANES 8     Plan, LANES 4     Measured, LANES 4
==================================  ================  ================  ================
crossing and clock start            6                 6                 31
configuration snapshot              60                60                27
timing phase and frequency          400               400               322
channel fit and tables              300               300               362
equalization, 512 symbols           4,096 plus fill   8,192 plus fill   8,213
traceback flush                     500               700               242
output FIFO to the port                                                 15
total                               5,362 plus fill   9,658 plus fill   9,212
==================================  ================  ================  ================

The crossing step is counted from the rx_clk edge of the last sample, so it
includes the three rx_clk cycles (about 27 core cycles) in which the rx side
closes the burst and raises the half's full flag. The plan counted from the
flag. Equalization ends at the last ACS of the burst, and the traceback flush
at the last word written into the output FIFO. The first word appears 2,957
cycles after the last sample.

Samples may arrive on every rx_clk cycle, so a full burst of 1,024 samples
takes 109.4 us, about 9,100 core cycles at 12.0 ns and 10,900 at 10.0 ns. At
LANES 8 a full burst is finished before the next full burst is complete. At
LANES 4 and 12.0 ns a burst takes longer than the next one needs to arrive,
so back-to-back full-rate bursts can find no free half, and the drop rule of
the Interface Specification, section 3.3, applies. A burst that completes
while the previous one is still in the core waits for its release. In the
workload run at 12.0 ns bursts 1 and 3 wait 106 and 25 cycles, and burst 1
sets the figure burst_cycles at 9,315. At 10.0 ns a burst takes 92.3 us,
less than the next full burst needs to arrive, no burst of the workload run
waits, and burst 0 sets the figure at 9,232 (``make latency``).

8. Floorplan
============

The outline is a rectangle at 1.6:1 with the long side south, sized for 45%
utilization counted with the macros included. It was fixed at RTL freeze from
the routed design of run r2 and is part of the sign-off limits as the die area
goal. The die is 2,708.62 um by 1,702.72 um, and the core, four rows inside
it, is 5,840 sites by 618 rows (section 9.5). The flow settings hold both
boxes, and the floorplan check fails on a DEF whose die differs from them.

The pin sides of the 512x32 macro, unmirrored, are listed in the following
table. Its obstruction covers met1 to met4, so no signal crosses a macro.

===========  =================================================
Side         Pins
===========  =================================================
south        din0, wmask0, addr0[1:0], dout0, addr1[8:7]
west         addr0[8:2], csb0, web0, clk0
north        dout1, addr1[1:0], clk1
east         addr1[6:2], csb1
power        vccd1 west, vssd1 east, on met4
===========  =================================================

Four 683 um buffer macros and their channels do not fit along the 2,709 um
edge, so the buffer is a 2 by 2 block. The placement follows the data flow.

* The buffer block sits on the south edge above the sample pins. Its lower row
  is unmirrored, with its write port facing south. The upper row is mirrored
  about the x axis, so the read ports of both rows face one 60 um core-domain
  channel between them. The read data registers and the read mux sit in that
  channel.
* The rx write registers are one bank that writes both rows. The placer puts
  the sample registers near the sample pins and the write address and data
  registers between the rows' write pins. A strip along the south edge alone
  spread the rx tree and overflowed the column channel, so the rx bank is left
  to the placer (runs/p3.rst, run fp8).
* Seven of the nine read-address pins of each buffer macro sit on its east and
  south faces. Their registers, found through the pins' fan-in, sit in the
  derotator at the north-east corner of the block with more than 7 ns of
  slack. Held in the read channel, they took its room from the read data
  registers (run fp5), so they are not placed by a guide.
* The survivor macros sit east of the buffer block near the stream pins, with
  the traceback north of them and its output logic and stream_out between them
  and the south edge.
* The branch-metric lanes and the ACS array form one cluster north of the
  buffer block's east column, centred under the core_clk pin, which is the
  centre of the core clock's sinks. The estimator, CORDIC and derotator sit
  west of it, above the upper buffer row, on the way from the read channel.
  Synthesis flattens the design, so a region can hold the loop's registers but
  not its logic, and such a region overflowed (run fp3). The placer finds the
  cluster unaided.
* The root gate and the ten registers of the ungated core branch are held in an
  80 um by 40 um region just inside the core_clk pin. The port-to-gate trunk is
  then short, and the ungated branch, which the tree builder balances against
  the gated leaves, is about 0.4 ns shorter (run fp4).
* The north-west of the core, above the upper buffer row's west macro, holds no
  logic. Placement runs at a target density of 0.50, which keeps each unit's
  cells together. At 0.40 the cells spread into the north-west and the wire
  grew by 9% with no slack gained; at 0.60 the wire fell by 5% and the read
  data path lost 0.5 ns as the read channel filled (runs fp6 and fp7).
* Macros keep 60 um channels between them and halos on their pin sides. A macro
  sits flush with a core edge where a row under 14 um would otherwise result.
* The grid uses met1 rails, met4 straps and met5 straps. Signals use met1 to
  met4. The met5 straps are the block's supply pins and run from the west to
  the east edge of the die, so that the chip's grid joins them at both edges.
  The grid generator ends them at the core edge, and a metal-only stage after
  detailed routing (flow/strap_eco.tcl) draws them on to the die edge.

Macro, pin and region placement are scripts that find objects by query
(flow/floorplan.tcl, flow/pins.tcl and flow/placement_guides.tcl).

8.1 Spare cells
---------------

Clusters of spare cells let a later change be made in the metal layers alone.
After global placement and scan stitching, flow/spare_cells.tcl places them on
two square lattices of 470 um pitch, the second offset by 235 um in x and y,
so that every point of the core lies within 235 um (Manhattan) of a lattice
point. A point that is the nearest point of at least one logic cell gets a
cluster, centred on it. A point inside a macro, its halo or a placement
blockage moves to the median of its cells instead. Where such a move leaves
cells over 240 um from every flop, a cluster is added at the place on a 40 um
grid that covers the most of them, up to 40 such clusters, and a cluster whose
cells all lie within 240 um of other flops is dropped, the smallest first. The
flop stands near the middle of the cluster's row. The cells are legalized with
the rest and then fixed. Every logic cell must then lie within 250 um of a
cluster's flop, which the spare list checks on the routed layout. The cells of
one cluster are listed in the following table (81.3 um2).

==============  ==============  =====  =====================================
Instance        Cell            Count  Connection
==============  ==============  =====  =====================================
flop            dfrtp_1         1      D and RESET_B tied low, CLK on the
                                       root-gated core clock
mux             mux2_1          1      inputs tied low
nand_0, nand_1  nand2_1         2      inputs tied low
nor_0, nor_1    nor2_1          2      inputs tied low
inv_0, inv_1    inv_2           2      input tied low
aoi             a21oi_1         1      inputs tied low
xor             xor2_1          1      inputs tied low
buf             buf_2           1      input tied low
tie             conb_1          1      LO drives the net spare_cNN_lo
==============  ==============  =====  =====================================

Instance names are spare_cNN_ROLE, with NN the cluster. Every output is open.
The gates and the tie net are dont_touch. The flop holds 0 under its reset,
and its clock pin is on the root-gated core clock, because a register pin that
no clock reaches fails the constraints check at placement and in sign-off. The
core tree is built with the spare flops' clock pins open (flow/pre_cts.tcl),
since as its sinks they drew the deepest paths out to the reach clusters: 15
levels and 3.53 to 3.79 ns of latency in the tree builder's estimate, against
12 levels and 2.97 to 3.23 ns without them. flow/spare_clocks.tcl then joins
them to a net of their own behind a clkdlybuf4s50_2 and a clkbuf_8 on the
root gate's output and builds a tree on it, with leaves of at most 8 flops
and a sink slew limit of 0.2 ns. The delay cell brings the spare flops
inside the span of the core leaves. Its delay is set on the routed database,
once the core leaves' latency is known, by flow/spare_delay_eco.tcl, which
swaps it for the clkdlybuf4s15_2 of the same footprint and reroutes its two
nets. In run f32 the spare flops lie 2.44 to 2.63 ns after the root gate at
ss and the core leaves 2.49 to 2.68 ns, so the 8,082 sinks behind the root
gate spread over 0.24 ns. The tree builder does not balance the spare tree
to the registers, and the clock report gives it apart as well as among the
core's sinks. A change that uses a
spare flop as a core register on its own leaf must therefore check its hold
and setup against the registers it exchanges data with. The flop is not
dont_touch, since the tree builder stops on such a flop, and it is on no
scan chain. The scan checks name the spare flops and fail on any other
register off a chain.

Logic cells are the cells of the netlist from synthesis and the logic that
the repair rebuilds. The buffers and inverters that layout steps add on long
wires and in the clock and reset trees are measured but not held to the
reach, because a metal-only change acts on logic. The spare list gives each
cluster the clock domain of the registers nearest its flop. A flop in an rx
or ring cluster that serves a change in that domain is re-clocked from a leaf
of that domain, as release 2.1.1 did. Release 2.2's layout holds the
clusters, cells, area and distances that the README gives for run f32, and
the hand-off lists every spare cell with its place, nets and domain
(flow/spare_list.py). Release 2.1 had 34 clusters on tiles of at most 250 um
a side, with cells up to 826 um from a cluster.

9. Derivation of sizes and margins
==================================

9.1 Path metric width
---------------------

Path metrics wrap modulo 2^W and are compared by the sign of their difference,
the modulo normalization used in "A FEC architecture for UWB system", section
on the Viterbi decoder, equations (3) and (5). The width is

   W = ceil( log2( Dmax + k Lmax ) ) + 1,  with  Dmax <= Lmax log2(N)

where Lmax is the largest branch metric, N the number of states and k the
number of branch metrics added in one ACS step. Here Lmax = 255, N = 16 and
k = 1, so Dmax = 255 x 4 = 1,020 and

   W = ceil( log2( 1,020 + 255 ) ) + 1 = ceil( 10.32 ) + 1 = 12.

The bound is loose for this trellis. Every state is reached from every other
in two symbols, so the path metrics of one symbol span at most 2 x 255 = 510,
and the candidates of one ACS at most 765. The modulo compare is correct while
the difference stays under 2^(W-1) = 2,048, which leaves a factor of 2.7.

9.2 Branch metric saturation
----------------------------

The squared distance d of two 7-bit magnitudes is at most 2 x 127^2 = 32,258.
Dropping 5 bits leaves at most 1,008, which would need 10 bits and, by section
9.1, a 14-bit path metric. The branch metric is saturated at 255 (8 bits)
instead, which keeps W at 12.

The saturation does not change a decision that matters. With the default
bm_shift of 2, the metric reaches 255 at a distance of about 361 (1.4 unit
radii). The nearest points of different 16APSK subsets are 132 apart (metric
34) and the nearest pi/4-QPSK points 362 apart. A saturated branch adds 255
to its path, so the clipped part can only change a comparison between paths
that are both far from the received symbols. The model and the RTL clip in the
same way, so the outputs stay bit-exact.

9.3 Data widths
---------------

Samples, symbols and table entries are signed 12 bits for I and for Q. The unit
radius of 256 takes 9 bits with the sign, which leaves 3 bits (18 dB) of
headroom for the channel gain and noise peaks. The quantization noise of a
12-bit word is 74 dB below full scale, far below the channel noise at any
useful operating point.

The error term is computed exactly. Each part lies between -8,189 and 8,188,
because y lies in -2,048 to 2,047 and the three table terms in -2,047 to 2,047,
so 14 bits signed hold it and any wider word gives the same result. The
magnitude is clipped to 7 bits after the bm_shift, so each square is read
from a 128-entry table of 14-bit values and d fits in 15 bits. The table
replaces a 7 by 7 multiplier because synthesis builds products in radix-4
digits that the sign-off equivalence check cannot pair with the RTL's
products, which left the branch metric registers without a proof (run eq1).

9.4 Output FIFO depth
---------------------

The FIFO is 16 words deep. The derivation uses the following figures.

* The dsp_clk to core_clk ratio is 50 / 83.3 = 0.60, so the DSP takes at most
  0.6 words per core cycle while stream_out can write one word per core cycle.
* A block of 64 symbols is 16 words. stream_out drains it from the reversal
  buffer in 16 core cycles (192 ns).
* A written word becomes visible to the DSP after the write-pointer
  synchronizer, at most 1 core period plus 3 dsp periods (72 ns, 6 core
  cycles). A read becomes visible to the writer after at most 1 dsp period plus
  3 core periods (56 ns, 5 core cycles).

During a drain the DSP can take at most 0.6 x (16 - 6) = 6 words, and the
writer sees them 5 cycles late. The writer's view of the FIFO therefore rises
to at least 13 words, so an 8-word FIFO would stall the drain and hold the
reversal buffer. With 16 words a whole block fits even when the DSP takes
nothing, so the reversal buffer is free 16 cycles after each block whenever the
FIFO was empty. Gray-coded pointers need a power of two, so 16 is the smallest
depth that holds a block.

The DSP empties a full FIFO in 16 x 20 ns = 320 ns, about 27 core cycles, while
the next block takes 512 core cycles at LANES 8. With dsp_ready high the FIFO is
empty again long before the next block, so the DSP never holds up the
equalizer.

With the core at 10.0 ns the ratio is 0.5, and the crossings take at most 7
and 5 core cycles. A whole block still fits in the FIFO whatever the DSP
takes, and a full FIFO empties in 32 core cycles, so the depth of 16 holds.

9.5 Outline
-----------

The outline follows from the cell and macro areas at 45% utilization. The
macro area from the LEF sizes is

   4 x 683.10 x 416.54 + 2 x 479.78 x 397.50 = 1,519,579 um2.

The plan's standard-cell area after scan, taps and repair was about 565,000
um2. The core area is then

   (565,000 + 1,519,579) / 0.45 = 4,632,398 um2, about 4.63 mm2,

and at 1.6:1 the sides are sqrt(4,632,398 / 1.6) = 1,701 um and 1.6 x 1,701 =
2,722 um. Taps add about 47,000 um2 and clock and hold buffers about 17,500
um2, which is why the outline was fixed from the routed design at RTL freeze
and not from the synthesized one.

The routed design of run r2 (RTL of commit 725333b) gave a core of 2,686.4 um
by 1,681.0 um (4.516 mm2), 5,840 sites of 0.46 um by 618 rows of 2.72 um, at
46.4% utilization with taps and macros, and the die adds a margin of four rows
on each side: 2,708.62 um by 1,702.72 um (4,612,021 um2). The sign-off limit
of the die area is 4,620,000 um2. The outline is frozen at these figures, and
a later netlist changes the utilization but not the outline.

The floorplan check holds the utilization of the frozen core to 45% plus or
minus 2 points, so at most 47.0% (2,122,394 um2 with taps and macros). Area
is the tightest budget of release 2.0. The RTL of release 1.1 synthesized for
10.0 ns routed at 47.1% and failed the check (run g1), because the repair
that closes 10.0 ns sizes up about 13,000 cells after the tree. Without the
ACS unit gate the routed design of release 2.0 is 46.8% (2,113,987 um2, run
g2).

Release 2.1 adds the spare cells (2,765 um2) and replaces the core reset
chain (651 um2) by the tree (971 um2). It routes at 2,118,542 um2 (46.915%),
4,555 um2 over release 2.0 and 3,852 um2 under the bound (run rt4). The
routed area of release 2.0 was the aim. The flow's power recovery changed no
cell, slack given to area and smaller leaves raised the area, and a flat
price of area changed nothing, so the aim is missed (record rt1).

9.6 Channels
------------

The channels between macros are 60 um wide. A 60 um channel holds 22 rows of
2.72 um standard cells, enough for the read data registers and read mux of the
buffer block (96 flops and their mux) with room for repair buffers. Along the
channel it offers 88 met3 tracks at 0.68 um, and the read channel carries about
65 signals lengthwise: the 24-bit read bus, the four macros' read address and
select, and the clock. Across the channel it offers 130 met2 tracks and 65 met4
tracks, less the met4 straps of the grid, for the pins of the facing macros.
The vertical column channel carries the rx write bus (24 data bits, 9 address
bits and the selects) to the upper strip on the same tracks.

10. Verification
================

The RTL is checked against the reference model bit for bit. One top-level
testbench runs the whole block on the cases of section 11, and four unit
testbenches check the units and crossings in isolation. Every run ends with a
PASS or FAIL line and exits non-zero on a failure. The status column of each
table gives the run that last passed, or says that the item is not yet built.

10.1 Testbench runs
-------------------

The top-level testbench, struvite_demod_tb, drives each port on its own clock
and compares the output words, and the status read from the ring after each
burst, with the case files. A monitor on the stream port checks the rules of
the Interface Specification, section 4.3, in all runs. The test is chosen with
+test=NAME, and ``make bench`` runs all of them. The runs are listed in the
following table.

============  ===========================================================================  =======
Run           Check                                                                        Status
============  ===========================================================================  =======
workload      the four 512-symbol bursts of the workload case, words and status            m4
              bit-exact, and the figure burst_cycles of section 10.2
qpsk          pi/4-QPSK bursts of 64, 100, 257 and 512 symbols, words and status           m8
              bit-exact, covering the block plans of section 5.6, then the first again
              on the idle core with its last sample placed so that the snapshot
              request falls 1 to 10 ns after a ring_clk edge
apsk          the same burst lengths in 16APSK, and a 100-symbol burst at -0.07 rad per    m4
              symbol, whose frequency correlation lies past -90 degrees
reliability   words bit-exact, and the disturbed symbol has the lowest reliability of      m4
              its burst
rx_reset      rx resets during a write, with a half waiting and with a half taken, with    m4,
              the delivered bursts and the drop count compared with the model's framing;   f23
              from release 2.2 the drop window, an rx reset 1 to 4 ns after the first
              ring_clk edge that follows each of eight rx_clk edges from the deciding
              sample, after which dropped_bursts must read the old count or the old
              count plus one, and a burst opened at the first rx_clk edge after the
              reset, whose drop must read 1; three core resets after an rx reset has
              emptied a half whose snapshot request the ring has taken, with dsp_clk
              stopped, after which the next burst's request rises at T + 1 and is
              accepted at G with the configuration from before an update there
core_reset    core resets in mid-burst and with a half waiting, the cut burst ends         m4,
              without dsp_last, and the waiting halves are processed older first; from     f24,
              release 2.2 three resets as the rx side takes the taken flag, after which    f28
              the burst is taken again and both it and the next burst arrive whole, and
              two resets after a snapshot, after which the next burst's request comes at
              T + 1 and it runs with the configuration from before an update at G, and
              a reset with dsp_ready low and the output FIFO full, after which the next
              word is the dsp_first word of a later burst
dsp_reset     DSP resets in mid-burst and with dsp_clk stopped, and a transfer at the      m4,
              first dsp_clk edge after the reset; from release 2.2 a second dsp reset      f24
              5.0 or 19.3 us after the first while the burst is discarded, after which
              the next word is the dsp_first word of a later burst
ring_reset    a first burst in the reset configuration with no ring write before it,       m8
              sent with dsp_clk at 8 ns, faster than core_clk, ring resets alone and
              during a snapshot, reset values and the configuration that the burst
              uses, and the two bursts of the nopair case; three core resets that
              withdraw a snapshot request which the ring's first stage has taken, after
              which the words, the first word's edge and last_modulation show the next
              burst's own configuration
dsp_stall     random dsp_clk stops and long periods of dsp_ready low, one of them longer   m4,
              than a burst, with no word lost, repeated or changed, and a 512-symbol       bs1
              burst sent with dsp_clk stopped until the survivor writer has had to
              wait for the decoder
busy_core     bursts that complete while the core is busy and with both halves full,       m4
              processing order and clock wake-up, all with test_mode high and scan_en
              low (reset pins acting directly, root gate open)
ring_config   the short case with each burst's configuration written through the ring,     m4,
              read-back and the collisions of the Interface Specification, section 7;      f23
              from release 2.2 also modulation switches on both sides of the snapshot
              and a capture between the status load and the acknowledge's fall
drops         each drop rule of the Interface Specification, section 3.3, with the drop    m4
              count compared with the model's framing, and an rx reset 600 ns and 750 ns
              after a lone drop, inside its ring handshake, after which dropped_bursts
              must keep the acknowledged count; from release 2.2 the exact count after
              the 257 stray runs
============  ===========================================================================  =======

In every run the testbench also checks when each word appears. It records
the rising edges of its own four clocks and computes, for every burst, the
dsp_clk edges that the Interface Specification, section 8, allows for each of
its words, from the burst's length, configuration and the two estimator facts
of its case line (section 11.1), with the stated tolerance at each crossing.
Where the conditions of that section hold, each word must appear at an allowed
edge. Elsewhere (dsp_ready low, a dsp_clk stop, a reset between the last
sample and the release) it must appear no earlier than the first allowed edge.
Every run gives LANES to the testbench as +lanes=N, and the testbench
overrides no parameter, so the same runs serve a LANES 8 build (record lt1).
Two parts of the runs aim at the crossings. The placed burst of the qpsk run
puts the snapshot request just after a ring_clk edge, so that a clock start
one core cycle early moves the whole burst one ring period early, which no
tolerance allows. The fast dsp_clk of the first nopair burst in the
ring_reset run makes each word appear at the spacing of its core edge, as
the Interface Specification, section 8.8, states for a dsp_clk faster than
core_clk, so that a shift of two core cycles exceeds the tolerance.

The sign-off bench check allows twelve runs, so new checks are added to the
existing runs. Every traffic run ends with an idle window, from 2 us after the
last word to the end of the run, in which no gated core edge may come. The
testbench cannot see the gated clock through the ports, so the window is
judged only in a build that adds tb/root_gate_idle_check.sv, which binds a
counter to the root gate cell (section 10.3). The plain build prints "idle
edges not watched" in its summary line.

The unit testbenches run with ``make unit``. They are listed in the following
table.

=======================  ===========================================================  ===========
Testbench                Check                                                        Status
=======================  ===========================================================  ===========
tb/unit/infra_tb.sv      rx_ingress, burst_buffer, clock_control, burst_control,      in place
                         stream_out and reg_ring around a core stub: drop rules,
                         resets of each domain, ring access, dsp_clk stops and the
                         clock start and stop checks of section 10.3
tb/unit/frontend_tb.sv   the front end on the seven unit cases of the Struvite-DEMOD  in progress
                         Front-End Model, section 3: phase, frequency word, tap h_0,
                         the 48 table entries and all symbols, with sym_ready held
                         high and toggled at random
tb/unit/symloop_tb.sv    branch metric and ACS array at LANES 4 and 8: decision       planned
                         words, best states, margins and final path metrics
tb/unit/traceback_tb.sv  traceback on the model's decisions: block plan, output       in progress
                         bytes and reliabilities, with fast, random and slow drains
                         of the reversal buffer
=======================  ===========================================================  ===========

10.2 Burst cycles figure
------------------------

The figure burst_cycles of a burst is the time from the rx_clk edge that
transfers its last sample (rx_valid and rx_last high) to the dsp_clk edge that
accepts its last word, divided by the core period (+period_ns, 12 ns unless
given, and 10.0 ns in every sign-off run since release 2.0) and rounded up.
dsp_ready is held high.
The workload run sends one sample per rx_clk cycle and leaves 188 idle rx_clk
cycles (about 20 us) between bursts, so that no burst is dropped at either
value of LANES. At LANES 4 bursts 1 and 3 still complete before the core has
released the previous burst and wait for it (section 7). The run prints the
largest of the four values as FIGURE burst_cycles. The limit is 12,000.

10.3 Assertions
---------------

The assertions are listed in the following table. Those in clock_control are
excluded from synthesis by the SYNTHESIS macro and are off in test mode. The
others need signals inside the block, so they live in testbench code that is
bound to it, because the top-level testbench treats the block as a black box.
The idle-window checker is bound to the root gate cell, which keeps its name
in a flattened netlist, but the sign-off bench check refuses a bind in the
bench files, so it does not run there.

==================================================================  =============  ========
Property                                                            Unit           Status
==================================================================  =============  ========
the first gated core edge comes within 6 core periods (60 ns at     clock_control  in place
10.0 ns) of a half's full flag leaving the rx domain
the gate never closes while a half is full and not taken            clock_control  in place
the gate never closes while an SRAM access is in flight or the      infra_tb       in place,
last decision word of the burst is not yet in the output FIFO       (bound         survivor
                                                                    checker)       port tied
                                                                                   low
every ACS reads its predecessors' path metrics and survivors from   symloop_tb     in place
exactly the previous symbol's bank
no gated core edge comes from 2 us after the last word of a         top-level      in place,
traffic run until the run ends                                      testbench      outside the
                                                                    (bound         sign-off
                                                                    checker)       bench
no register behind a closed gate below the root gate changes, and   every module   in place,
no SRAM port behind one is selected (section 4.6)                   that holds a   extra
                                                                    gate (bound    bench of
                                                                    checker)       sign-off
every clock-gate output rises only at a rising edge of core_clk     every gate     in place,
                                                                    cell (bound    extra
                                                                    checker)       benches
the traceback unit gate is closed on at least 78.4% of the gated    traceback      in place,
core edges of the workload run (section 4.6)                        unit gate      extra
                                                                    cell (bound    benches
                                                                    checker)
both stages of every synchronizer hold their reset value while      sync_bit       in place,
their domain's reset is asserted                                    (bound         extra
                                                                    checker)       benches,
                                                                                   RTL only
an operand run of the estimator's multiplier starts with an issue   pilot\_        in place,
count above zero, except at the first product of a table            estimator      extra
                                                                    (bound         benches,
                                                                    checker)       RTL only
in the states that read multiply_idle, operand_valid never decides  pilot\_        proved by
it                                                                  estimator      k-induction
                                                                    (formal)       (make
                                                                                   estimator-
                                                                                   proof)
==================================================================  =============  ========

The bound checks of the last rows are in tb/bound_checks.sv, compiled into
both extra benches of sign-off. Those bound to kit cells also run on a
flattened netlist, while those bound to sync_bit and pilot_estimator bind
nothing there.

10.4 Reset, scan and clock-stop simulations
-------------------------------------------

Three further simulations are listed in the following table.

===================  ==========================================================================  =======
Simulation           Check                                                                       Status
===================  ==========================================================================  =======
four-state reset     the top level starts with every register unknown in the four-state          passes
                     simulator, the four resets are applied with the clocks running and
                     released, and the control outputs (dsp_valid, dsp_first, dsp_last,
                     ring_out, scan_out) and the control state behind them must then be
                     known (``make reset-check``)
scan shift           the netlist after scan insertion in shift mode, with a pseudo-random          passes
                     sequence shifted through each of the eight chains, the length of every
                     chain and the register at every position checked against the chain list
                     traced from the layout (``make scan-check``, and on the routed netlist
                     ``make scan-check-final``)
clock stop           six bursts of the qpsk case with the core clock stopped and restarted       passes
                     (at the core period of +period_ns, 12 ns by default, and at 10 ns)
                     after each, 100 random dsp_clk stops and two long ones (25 us at decision
                     100 of the 512-symbol burst, and one held through a burst while the next
                     completes), all within 50,000 core cycles. Every word and status must be
                     exact, no gated core edge may occur while the block is idle, and the gate
                     checker of section 10.3 watches the real SRAM accesses
                     (``make clock-stop``, at 12 ns and at 10 ns in ``make test``)
===================  ==========================================================================  =======

10.5 Coverage
-------------

Line and branch coverage of the RTL is measured by the sign-off coverage check
over the twelve top-level runs. Both must reach 90%, and each excluded line
is listed with its reason. The check runs in CI. In run m4's configuration it
measured 99.5% of lines (1,385 of 1,392) and 98.9% of branches (561 of 567),
with no exclusion. On the RTL of release 1.1 run f16 measured 99.5% of lines
and 99.0% of branches by the sign-off bench alone, and on that of releases
2.0 and 2.1 runs f18 and f19 measured the same.

11. Test vectors
================

The cases of the testbench are generated by the reference model with ``python3
model/make_vectors.py`` and are never edited by hand. Each burst comes from a
fixed seed, so the command always gives the same files. Each burst passes a
three-tap channel with a random carrier phase, a frequency offset, one of the
two sample phases and Gaussian noise, and all bursts are accepted.

11.1 File formats
-----------------

Each case NAME has the files listed in the following table. Each line holds one
hexadecimal number of ceil(bits / 4) digits, without a prefix, and the lines
follow the order of the bursts.

=========================  ==========  =======================================================
File                       One line    Bits
=========================  ==========  =======================================================
NAME.rx.hex                per sample  26: bit 25 rx_first, 24 rx_last, 23:12 I, 11:0 Q
NAME.bursts.hex            per burst   40: 39:29 sample count, 28:22 configuration (ring bits
                                       6:0), 21:12 number of output words, 11:6 zero, 5 D
                                       vectored, 4:0 normalization shifts n
NAME.dsp.hex               per word    34: bit 33 dsp_first, 32 dsp_last, 31:0 dsp_data
NAME.status.hex            per burst   28: bit 27 phase, 26:17 N, 16 zero, 15:0 frequency word
                                       (release 2.1.1: 32, with 31:28 revision and 16 modulation)
reliability.disturbed.hex  per burst   10: index of the disturbed symbol
=========================  ==========  =======================================================

Bits 5 and 4:0 of a burst line give the two facts of section 5.2.1 on which
the estimator's cycle count depends. Bit 5 is 1 when the CORDIC vectors D,
that is when freq_enable is 1 and D is not 0. Bits 4:0 hold the number of
one-bit shifts that normalize D, which is 0 when freq_enable is 0.

The rx file holds only the samples with rx_valid high. rx_first marks the first
sample of each burst and rx_last its last. The testbench chooses the gaps
between samples and bursts, and writes each burst's configuration through the
ring in the window that the Interface Specification, section 5.2, gives for it.
The status fields are those that the ring reports as last_phase, last_symbols
and last_frequency (Interface Specification, section 5.3).

11.2 Cases
----------

The cases are listed in the following table. Unless stated otherwise a burst
has 2N samples and the configuration freq_enable 1, phase_mode 0 and
bm_shift 3. The reset configuration of the Interface Specification, section
5.2, has bm_shift 2 (ring bits 6:0 equal to 0x24), and the model uses it when
no configuration is given.

============  ================================================  ===============================================
Case          Bursts                                            Purpose
============  ================================================  ===============================================
workload      pi/4-QPSK, 16APSK, pi/4-QPSK and 16APSK, each     latency figure, switching activity for the
              512 symbols, two of them noisy                    power analysis, symbol errors
qpsk          pi/4-QPSK, N = 64, 100, 257 and 512, with 515     block plans of section 5.6, an unused odd last
              samples for N = 257 and bm_shift 1 for N = 512    sample, path metric wraps, noisy bursts
apsk          16APSK, as qpsk                                   as qpsk
reliability   16APSK and pi/4-QPSK, N = 256, with symbol 150    reliability of section 5.7
              moved 42% and symbol 201 moved 49% of the way
              towards the nearest point of another subset
short         pi/4-QPSK 64, 16APSK 72 with freq_enable 0,       configurations other than the usual, short
              pi/4-QPSK 80 with phase_mode 1 and bm_shift 2,    bursts
              16APSK 67 with 135 samples
nopair        pi/4-QPSK 34 in the reset configuration, and      no lag-32 pilot pair, so D is 0 and the CORDIC
              16APSK 33 with 67 samples, phase_mode 1 and       is not used, and the reset configuration
              freq_enable 0
============  ================================================  ===============================================

12. Release 2.1.1
=================

Release 2.1.1 is a change of release 2.1 in the metal layers alone, made
from the spare cells of section 8.1 by a script on release 2.1's routed
database. The RTL, model and bench changes were kept as patches that the
build applied to a copy, and release 2.1.1 is built with make signoff on a
clean clone of commit df37214. The change has two parts.

* The core's held copies of the status (phase, symbol count and frequency
  word) lose their reset, so a core reset that falls after the ring's first
  synchronizer stage has taken the status request and before the ring loads
  the status no longer clears them. In release 2.1 and earlier such a reset
  lets the ring count the burst with its status fields read as 0 or as a mix
  of old and cleared bits, about two ring_clk periods wide (Interface
  Specification, section 9).
* The ring reports the modulation of the last burst (last_modulation, bit
  50) from its copy of that burst's configuration snapshot, and the revision
  field in bits 63:60 reads 1 (Interface Specification, section 5.3). The
  new register sits in a ring_clk spare flop with the ring reset, on the
  ring domain's scan chain.

The dropped-burst count has the same window under an rx reset. It stays as
it is in release 2.1.1, because the count is the rx domain's own register
and must return to 0 at an rx reset, and release 2.2 mends it (section 13). The patched bench adds the window case to the
core_reset run, modulation changes on both sides of the snapshot to the
ring_config run and a ring reset in the snapshot handshake to the ring_reset
run, and an extra bench compares the ring's snapshot modulation with the
core's configuration copy at every status load.

13. Release 2.2
===============

Release 2.2 changes the base layers and is a drop-in replacement for
release 2.1.1, with the same outline, pins, pin order, met5 straps, ports,
modes, corners and limits, and core_clk at 10.0 ns. Its RTL holds release
2.1.1's change (held status copies without reset, last_modulation in bit 50,
bits 59:51 reading 0) with the revision field reading 2, and it mends the
dropped-burst count's window and three faults of the resets: the retake of a
half after a short core reset (section 4.5), the discard after a second dsp
reset (section 4.3) and the gate enable after a core reset (section 4.2).
These are errata 2 to 5 of the Interface Specification, section 9.

13.1 Drop count crossing
------------------------

The rx domain keeps its 8-bit counter of dropped bursts, which an rx reset
returns to 0. The count reaches the ring through the following logic in
rx_ingress.

* A pending flag, reset to 0, is set by every drop and cleared when the
  request rises. A drop at that same edge keeps it set.
* A launch flag rises when the pending flag is set while the request and the
  synchronized acknowledge are both low, and the request rises at the next
  rx_clk edge. A drop decided during a handshake, or in the first edges after
  an rx reset while the acknowledge's synchronizer still reads its reset
  value of 1, is therefore sent by the next handshake.
* The copy that crosses has no reset. It loads the counter's next value at
  every edge at which no handshake is in flight and the launch flag is low,
  so its last load is the edge that raises the launch flag, one edge before
  the request. An rx reset at the request's edge finds it stable, and the
  acknowledge synchronizer's reset value holds it through the reset. After
  power-up it is known once the acknowledge is first seen low, which the
  four-state reset check requires.

The ring side is unchanged. After an rx reset the ring shows the count from
before the reset or the count with the drop in flight, and the next drop
reports the rx counter's new total from 1 (Interface Specification, sections
6 and 9). A drop is sent at most about one handshake (about 1 us) later than
in release 2.1, within the 2.5 us of section 3.3 of the Interface
Specification.

13.2 Bench of release 2.2
-------------------------

The bench of record, which the lock holds, is release 2.2's, with the cases
of the settling count (section 4.5) in its ring_reset and rx_reset runs.
make drop-window-case runs the rx_reset run on a
copy of the RTL turned back into release 2.1.1
(tests/cases/hand/release_2.1.1.patch), where the drop window fails, and on
the RTL, where it passes. make reset-mend-cases runs the core_reset,
dsp_reset, ring_reset and rx_reset runs on four copies of the RTL, each with
one reset mend taken out by a patch of tests/cases/hand, where its own cases
fail, and on the RTL, where they pass.

13.3 Layout
-----------

The flow and floorplan are those of release 2.1, with the spare clusters of
section 8.1, the spare flops on a clock tree of their own and the repair's
area price of speed set to 0 (record a1). The repair on the global routes
changes only the cells of failing paths (record f26). The repair after the
clock tree gives the slack beyond the target back for area, a setting of the
hook that runs before the tree (tools/cts_settings.tcl, record f29). Without
it that repair upsized about 10,000 cells where no end failed, and the
layout routed over the area bound. Area is judged at global route against
the floorplan check's bound of 47.0% (2,122,394 um2). Release 2.2 routes at
2,121,689 um2 (46.984%), 705 um2 under it (run f32). After the strap stage
the spare tree's delay cell is resized on the routed database (section 8.1,
record f31), which moves no cell and leaves the area as it was.

The core reset tree is built as in release 2.1. On the layout of run f32 it
reaches its 428 pins through six buffers in series, 3.100 ns from the bypass
mux at ss, with +5.554 ns of recovery at ss and +0.455 ns of removal at ff.
Earlier layouts of release 2.2 needed a stage on the routed database that
gave the branches lying over 600 um from their trunk a buf_12 of their own
(flow/reset_repeaters.tcl), because a trunk drove a branch 747 um away at
0.526 ns of transition at ss (record f23). The layout of run f32 has no
branch over 600 um from its trunk, so make no longer runs that stage. The
script stays in the tree for commit b83741b, which still runs it.

At most 40 reach clusters are added to the spare lattice. The placement of
run f32 needed 17 of them and dropped 8 lattice clusters. Sign-off times
scan_en in the shift mode against its 25 ns budget, setup at ss and hold at
ff, with the capture paths through the scan muxes.
