=========================================
Struvite-DEMOD Interface Specification
=========================================

1. Interfaces
=============

Struvite-DEMOD has three functional interfaces, each on its own clock. Samples
arrive from the RF front end on rx_clk, decisions leave to the DSP on dsp_clk,
and configuration and status pass through the chip's register ring on
ring_clk. The core clock and its reset serve the internal processing, and the
test ports serve scan. The four clocks are mutually asynchronous, and no
ordering between events on different clocks is promised beyond what this
specification states.

Every output comes straight from a flip-flop. No port accepts a transfer while
the logic behind it is in reset.

2. Ports
========

The ports are listed in the following table. The reset value is the value of
an output while its domain is in reset. Every input is sampled at the rising
edge of its clock.

===============  ===  =====  ========  =========  ==================================================
Port             Dir  Width  Clock     Reset      Meaning
===============  ===  =====  ========  =========  ==================================================
core_clk         in   1                           core clock, 100 MHz (period 10.0 ns or longer),
                                                  may run at all times
core_rst_n       in   1      async                core reset, active low
rx_clk           in   1                           sample clock, 9.36 MHz
rx_rst_n         in   1      async                rx reset, active low
rx_valid         in   1      rx_clk               sample valid
rx_first         in   1      rx_clk               first sample of a burst, qualified by rx_valid
rx_last          in   1      rx_clk               last sample of a burst, qualified by rx_valid
rx_data          in   24     rx_clk               sample, I in bits 23:12, Q in bits 11:0
dsp_clk          in   1                           stream clock, 50 MHz, may stop at any time
dsp_rst_n        in   1      async                DSP reset, active low
dsp_valid        out  1      dsp_clk   0          word valid
dsp_first        out  1      dsp_clk   0          first word of a burst
dsp_last         out  1      dsp_clk   0          last word of a burst
dsp_data         out  32     dsp_clk   0          four symbols with their reliabilities
dsp_ready        in   1      dsp_clk              DSP accepts the word
ring_clk         in   1                           ring clock, 10 MHz, always on
ring_rst_n       in   1      async                ring reset, active low
ring_in          in   1      ring_clk             serial data in, taken on a shift
ring_shift       in   1      ring_clk             shift the ring register by one bit
ring_update      in   1      ring_clk             copy the ring's configuration field into the
                                                  configuration registers
ring_capture     in   1      ring_clk             load status and configuration read-back into the
                                                  ring register
ring_out         out  1      ring_clk  0          serial data out, ring register bit 0
test_mode        in   1      static               1 in scan shift, 0 in functional mode
scan_en          in   1      static               scan shift enable
scan_in          in   8      test                 scan chain inputs
scan_out         out  8      test      see text   scan chain outputs
===============  ===  =====  ========  =========  ==================================================

Each reset asserts asynchronously and is released on its own clock after two
synchronizer stages. In functional mode test_mode and scan_en are 0. With
test_mode 1 and scan_en 0 the block works as in functional mode, with every
clock gate open and each reset pin acting on its registers without its
synchronizer. Each scan_out bit is the output of the last register of its
chain, so its value in functional mode carries no meaning.

3. Samples
==========

3.1 Sample format
-----------------

A sample is transferred at every rising rx_clk edge where rx_valid is high.
rx_data carries I in bits 23:12 and Q in bits 11:0, each as a 12-bit two's
complement number. Samples come at two per symbol, matched-filtered, and
samples 2k and 2k+1 of a burst are the two sample phases of symbol k. rx_first
and rx_last are ignored when rx_valid is low. A sample may arrive at every
rx_clk cycle.

3.2 Burst framing
-----------------

A burst is opened by a sample with rx_first high and closed by a sample with
rx_last high. Its count is the number of samples from the opening sample to
the closing sample, both included. A burst that is accepted gives
N = floor(count / 2) symbols, and an odd last sample is not used. A sample
with both rx_first and rx_last high opens and closes a burst of count 1.

The burst buffer has two halves of 1,024 samples. A half is free when it holds
no burst waiting for or in processing. A burst that is opened while a half is
free is written into a free half. When both halves are free, which one it
takes is not visible at the ports. An accepted burst receives the next burst
number when it is closed, and bursts are processed and sent in that order.

3.3 Drop rules
--------------

A dropped burst is discarded whole. None of its samples is processed, it gives
no output word and no status, and its half stays free. Each dropped burst adds
one to the dropped-burst counter, which is 8 bits and wraps. The rules are
applied to the samples in order as follows.

1. A sample with rx_first high while a burst is open drops the open burst. The
   sample then opens a new burst, as in rule 2.
2. A burst opened while no half is free is dropped. Its remaining samples are
   discarded up to and including its closing sample, or up to the next sample
   with rx_first high.
3. A burst whose count exceeds 1,024 is dropped. Its 1,025th and later samples
   are discarded up to and including its closing sample, or up to the next
   sample with rx_first high.
4. A burst closed with a count under 64 is dropped. This includes a sample
   with both rx_first and rx_last high.
5. A sample without rx_first while no burst is open starts a run of stray
   samples. The run ends with a sample that has rx_last high, which belongs to
   the run, or before the next sample with rx_first high. The whole run counts
   as one dropped burst.
6. A burst closed with a count from 64 to 1,024 that has not been dropped by
   rules 1 to 3 is accepted.

A burst dropped by rule 1, 2 or 3 is counted once, however many of its samples
follow. A burst dropped by rule 1 that had already been dropped by rule 2 or 3
is not counted again. Samples are ignored, and no drop is counted, while the rx
domain is in reset.

The counter value reaches the ring through a four-phase handshake, so a drop
appears at every ring_capture that comes at least 2.5 us (25 ring_clk periods)
after the rx_clk edge of the sample that decided it, unless an rx reset
asserts before the ring has taken the request, which can lose the drop
(section 6). That is within 0.5 us after the edge, or within 1.5 us when the
drop waits for the handshake of an earlier one.
The deciding sample is the one with rx_first for rules 1 and 2, the 1,025th
sample for rule 3, the closing sample for rule 4 and the first sample of the
run for rule 5.

At LANES 4 with the core at 12.0 ns a burst of 1,024 samples takes longer to
process than the next one takes to arrive, so back-to-back full bursts at the
full sample rate now and then find no free half and are dropped by rule 2.
With the core at 10.0 ns, and at LANES 8, none is dropped.

4. Decision stream
==================

4.1 Word format
---------------

Each output word carries four symbols. Word w of a burst holds symbols 4w to
4w+3, with symbol 4w+j in byte j. The fields of byte j are listed in the
following table.

==================  =======================================================
Bits of dsp_data    Content
==================  =======================================================
8j+7 to 8j+4        symbol 4w+j: 4c + pt for 16APSK, c for pi/4-QPSK
8j+3 to 8j          reliability of symbol 4w+j, 0 (least) to 15
==================  =======================================================

A burst of N symbols gives ceil(N / 4) words. When N is not a multiple of 4,
the bytes of the last word beyond symbol N-1 are 0. For pi/4-QPSK, bits 3:2 of
every symbol field are 0. The symbol values and reliabilities are defined in
the Struvite-DEMOD Specification, sections 5.3 to 5.7.

4.2 Burst framing
-----------------

dsp_first is high on the first word of a burst and dsp_last on its last word.
An accepted burst has at least 32 symbols, so it has at least 8 words and the
two flags never mark the same word. dsp_first, dsp_last and dsp_data carry
meaning only while dsp_valid is high, and may hold the last word's values
after it. Bursts are sent whole and in the order of
their burst numbers, unless a reset cuts one short.

Every burst that reaches the DSP starts with its dsp_first word. A core reset
or a DSP reset can end a burst early. The DSP then receives no dsp_last word
for it, and the next word it receives is the dsp_first word of a later burst.
The words of a burst that the DSP receives are always its first words, in
order and without a gap.

4.3 Valid and ready
-------------------

A word is transferred at a rising dsp_clk edge where dsp_valid and dsp_ready
are both high. The following rules apply.

* Once dsp_valid is high, dsp_valid, dsp_data, dsp_first and dsp_last hold
  their values until the word is transferred. The only exception is a reset,
  which can withdraw the word as described in section 6.
* dsp_valid never depends on dsp_ready within a cycle. The DSP may hold
  dsp_ready high or low for any time, and may raise it before or after
  dsp_valid.
* dsp_clk may stop at any time for any time, in any state of dsp_valid and
  dsp_ready. The block then holds its decisions and slows its processing, and
  no word is lost, repeated or changed.
* dsp_ready is ignored while the DSP side is in reset or clearing.

5. Register ring
================

5.1 Ring register
-----------------

The ring register is a 64-bit shift register between ring_in and ring_out in
the chip's register ring. ring_out is bit 0 of the register. Bits travel from
bit 63 towards bit 0, so both reading and writing are least significant bit
first. The actions at a rising ring_clk edge are listed in the following table.

=============  ===========================================================
Input high     Action
=============  ===========================================================
ring_shift     ring <= {ring_in, ring[63:1]}
ring_update    configuration registers <= ring[6:0]
ring_capture   ring <= status map, with the configuration read-back in
               bits 6:0
=============  ===========================================================

When ring_capture and ring_shift are high at the same edge, the capture is
done and the shift is not, so the ring_in bit of that edge is lost. ring_update
copies ring[6:0] as it stands before that edge's shift or capture. When
ring_update and ring_capture are high at the same edge, the configuration
registers take the old ring[6:0] and the read-back in the captured word shows
the configuration as it was before the update.

To write the configuration, 64 bits are shifted in, the first of them ending
in bit 0, and ring_update is raised. To read the status, ring_capture is raised
and 64 bits are shifted out, bit 0 being on ring_out before the first shift.

5.2 Configuration map
---------------------

The configuration registers are listed in the following table. Ring bits 63:7
are ignored by ring_update.

=====  ===========  =====  ================================================
Bits   Name         Reset  Meaning
=====  ===========  =====  ================================================
0      modulation   0      0 pi/4-QPSK, 1 16APSK
4:1    bm_shift     2      right shift S of the error magnitude in the
                           branch metric, 0 to 15
5      freq_enable  1      0 forces the frequency estimate to 0
6      phase_mode   0      0 automatic timing phase, 1 forces phase 0
=====  ===========  =====  ================================================

A burst uses the configuration that the configuration registers hold when the
ring accepts the burst's snapshot request. The ring then holds that snapshot
until the core has taken it, so a later update never changes a burst in
progress. A burst's snapshot is accepted after its last sample has been
written, after the previous burst's status has reached the ring, and before its
first output word. An update made after the previous burst's first output word
and before a burst's last sample is written therefore applies to that burst.

5.3 Status map
--------------

The status map is loaded by ring_capture. Its fields are listed in the
following table. The last-burst fields describe the most recent burst whose
status has reached the ring.

=======  ======================  =====  ==========================================
Bits     Name                    Reset  Meaning
=======  ======================  =====  ==========================================
6:0      configuration           see    read-back of the configuration registers
                                 5.2
14:7     dropped_bursts          0      dropped-burst counter, wraps
22:15    completed_bursts        0      bursts whose status reached the ring, wraps
23       last_phase              0      timing phase of the last burst
33:24    last_symbols            0      symbol count N of the last burst
49:34    last_frequency          0      frequency word of the last burst, signed,
                                        2 pi / 65536 rad per symbol
50       last_modulation         0      modulation of the last burst, from the
                                        configuration snapshot that it was
                                        demodulated with (release 2.1.1 on)
59:51    zero                    0      always 0
63:60    revision                2      2 in release 2.2, 1 in release 2.1.1
=======  ======================  =====  ==========================================

Bits 63:50 read 0 in release 2.1 and every earlier release, so software can
tell the release by the revision field.

A burst's status is sent to the ring after its last word has been written into
the output FIFO, before the half is released. A capture at the same edge as
the arrival of a status or a dropped-burst count loads the values from before
that edge, and the new values appear at the next capture.

last_modulation is loaded at the ring_clk edge that loads last_phase,
last_symbols and last_frequency, from the ring's copy of the burst's
configuration snapshot. The read-back in bits 6:0 gives the configuration
registers at the capture, which an update near a burst's last sample can
leave different from the configuration that the burst ran with (section 5.2).
A host that changes the modulation between bursts reads the symbol fields of
a burst's words (section 4.1) by last_modulation. The ring's snapshot copy
holds burst k's configuration until burst k+1's snapshot is accepted, which is
after burst k's status has reached the ring. A ring reset during a snapshot
handshake can serve the request again with the reset configuration (section
6), and the burst then runs with it and reports it.

6. Resets
=========

Each domain has its own reset, and a reset of one domain alone leaves the
others running. No port accepts a transfer while the logic behind it is in
reset. A reset pin passes two synchronizer stages, so the domain's logic
leaves reset at the second or third rising edge of its clock after the pin
rises, depending on the pin's phase against the clock (the second in a
simulation without delays). A transfer at the first
edge after that is served normally, except as stated below.

rx reset
   Samples are ignored while the rx domain is in reset. The burst being
   written is dropped without being counted. If its samples go on after the rx
   logic has left reset, they arrive without rx_first and are counted once as
   a run of stray samples by rule 5 of section 3.3. A burst that is full but
   not yet taken is dropped without being counted, unless the core takes it in
   the last core cycles before the cleared flag reaches it, in which case it
   is processed whole. A burst that the core has taken is processed and sent
   normally. The dropped-burst counter of the rx domain returns to 0, and the
   status field keeps its last value until the next drop, which reports 1. In
   release 2.2 the field then shows either the count that the field showed
   before the reset or that count with the drop whose handshake the reset fell
   into, wherever in the handshake the reset falls, and a drop decided in the
   first rx_clk edges after the reset is sent once the ring's acknowledge is
   seen low. In earlier releases a reset inside the handshake can set the
   field to 0 or to a mix of old and cleared bits (section 9). A burst opened
   at the first rx_clk edge after the rx logic leaves reset finds no free half
   and is dropped by rule 2 of section 3.3, because the taken flags read 1
   until the core's levels have passed the synchronizer. From the next edge
   on, every half that the core does not hold is free.

core reset
   The burst in progress is abandoned. Its words still in the output FIFO and
   its remaining decisions are never sent, and no status is reported for it
   unless its status had already reached the ring. From release 2.1.1 on the
   core's held copy of the status has no reset, so a status whose request the
   ring's synchronizer had taken before the reset is accepted with the burst's
   own figures. In release 2.1 and earlier a core reset that falls after the
   ring's first synchronizer stage has taken the request and before the ring
   loads the status (up to about two ring_clk periods) can count the burst in
   completed_bursts with last_phase, last_symbols and last_frequency read as 0
   or as a mix of old and cleared bits (section 9). dsp_valid falls at the
   latest at the third rising dsp_clk edge after core_rst_n falls, and stays
   low until both sides of the output FIFO are clear. Words transferred before
   then belong to the abandoned burst or to earlier ones. A burst taken so
   recently that the rx side still shows its half as full when the core leaves
   reset is taken again and processed whole, which can only happen before its
   first output word. The rx side keeps that half in use until the new take
   has reached it, so no new burst is written into it. Otherwise the half is
   free once the rx side has seen the core's taken flag low, and at the
   earliest from the third rx_clk edge after it lowered the half's full flag.
   The ring can still accept a snapshot or status request that the reset cut
   short, up to about three ring_clk periods later. The core therefore raises
   no request in the first 64 core cycles after it leaves reset (section
   8.3), so that the acknowledge of such a request is never taken for the
   answer to a new one. A burst that is full and not taken is processed after the reset,
   the older first when both halves are full. Samples keep being accepted. The
   clear of the output FIFO also discards the untransferred words of earlier
   bursts.

dsp reset
   dsp_valid, dsp_first, dsp_last and dsp_data are 0 while the DSP domain is
   in reset, and dsp_valid stays 0 until both sides of the output FIFO are
   clear. Processing stalls while the DSP side is in reset, as it does for a
   stopped dsp_clk, and resumes after the clear. The clear empties the output
   FIFO, so the untransferred words of earlier bursts are discarded too. The
   words of the burst in progress that have not been transferred are then
   discarded, and the next word sent is the dsp_first word of a later burst,
   also when another dsp reset comes while that burst is still being
   discarded. When no word of the burst in progress had entered the output
   FIFO, that burst is sent whole. The burst's status is reported as usual,
   and no drop is counted.

ring reset
   ring_shift, ring_update and ring_capture are ignored while the ring domain
   is in reset. The ring register, the configuration registers and the status
   registers return to their reset values, and ring_out is 0. A burst whose
   snapshot request is pending uses the reset configuration, unless the core
   had already received the acknowledge, in which case it uses the
   configuration from before the reset. A burst status or drop count that is
   pending is accepted once the ring leaves reset. The dropped_bursts field
   reads 0 until the ring takes the next drop count, which can be one that was
   pending at the reset, and which gives the rx domain's total count.

7. Colliding requests
=====================

The outcome wherever two requests can meet on one resource is given in the
following table.

================================================  ==========================================================
Requests                                          Outcome
================================================  ==========================================================
ring_update during a configuration snapshot       The snapshot holds the configuration of the edge where the
                                                  ring accepted the request. The update applies to later
                                                  bursts. At the accepting edge itself the snapshot takes
                                                  the configuration from before the update.
ring_capture and ring_shift at one edge           The capture is done and the shift is not.
ring_update and ring_capture at one edge          The update takes ring[6:0] from before the edge. The
                                                  read-back shows the configuration before the update.
ring_update and ring_shift at one edge            The update takes ring[6:0] from before the shift.
ring_capture and an arriving status or count      The capture loads the values from before the edge.
a new burst while no half is free                 The new burst is dropped and counted (section 3.3, rule 2).
both halves full                                  The older burst number is processed first.
a word for the output FIFO when it is full        The word waits in the core, and processing stalls. No word
                                                  is lost or overwritten.
rx reset during a burst                           The burst is dropped without being counted. Its samples
                                                  after the reset count once as a stray run. A burst already
                                                  taken by the core is completed.
core reset during a transfer                      Up to three more words can be transferred, then dsp_valid
                                                  falls. The rest of the burst is never sent.
dsp reset during a transfer                       dsp_valid falls with the reset, so no word is transferred
                                                  at a later edge. The rest of the burst is discarded.
ring reset during a shift, update or capture      The operation is lost and the ring register is cleared.
ring reset during a snapshot                      The burst uses the reset configuration, or the one from
                                                  before the reset if the core had received the acknowledge.
core reset or dsp reset at a burst's first word   The DSP receives that burst from its first word or not at
                                                  all.
sample while the rx domain is in reset            Ignored, not counted.
================================================  ==========================================================

8. Latency
==========

8.1 Counting and crossings
--------------------------

A burst's latency is counted from the rising rx_clk edge that takes its last
sample (rx_valid and rx_last high), called R below. A decision word appears at
the first rising dsp_clk edge at which dsp_valid is high with that word on
dsp_data. With dsp_ready high it is also transferred at that edge.

Core cycles are counted on core_clk as it enters the port, whether the root
gate is open or not. The core period may be from 10.0 ns (release 2.0) to
26.0 ns, 83.3 MHz (12.0 ns) included, and every edge below is the same in
core cycles at any such period. Above 26.0 ns a retake after a short core
reset can meet the rx side's release of the half (Struvite-DEMOD
Specification, section 4.5). An event is placed at the rising edge of its
clock at which the register concerned changes, so the signal is high in the
cycle after that edge. For an edge e, e + m is the m-th rising edge of the
same clock after e, t(e) is the time of e, and X_k(t) is the k-th rising edge
of clock X (core, rx, ring or dsp) strictly after time t.

Every crossing passes a level through a two-stage synchronizer, or a Gray
pointer through one synchronizer per bit. A level that a sending-clock edge
changes at time t is taken by the first rising edge of the receiving clock
after t and is seen by the receiving logic after the second, so the receiving
logic acts on it at the third rising edge, X_3(t). In silicon the delay of
the crossing and metastability can make the first stage take the level one
edge later. The tolerance of each crossing is therefore 0 or +1 cycle of the
receiving clock, applied crossing by crossing, and a later edge moves every
event after it by the same number of receiving-clock edges. The formulas
below are exact for the RTL simulated without delays. Each crossing in them
is written as X_3(t) or, for the output FIFO, as dsp_4(t), and it is the only
place where a tolerance applies.

The steps of a burst and the edges that end them are listed in the following
table. Sections 8.2 to 8.8 give each edge.

====================================  =====  ======================================================
Step                                  Edge   Event at the edge
====================================  =====  ======================================================
crossing and clock start              T      the core takes the burst's half
configuration snapshot                U      the core enters RUN with the burst's configuration
timing phase and frequency, channel   V      the estimator starts the stream pass to the equalizer
fit and tables
equalization                          Y      the derotator starts, then one symbol every M cycles
traceback and output                  W_j    word j is written into the output FIFO
crossing to the DSP port              O_j    word j appears at the port
end of the burst                      E      the core releases the half and returns to idle
====================================  =====  ======================================================

8.2 Crossing and clock start
----------------------------

The rx side raises the full flag of the burst's half at rx edge R + 3. Its
synchronizer on the ungated core clock shows it at core edge

   C = core_2(t(R + 3)).

The core takes the half (it leaves its idle state and raises the half's taken
flag) at core edge T. The cases are listed in the following table, where
E_prev is the core edge at which the previous burst returned to idle (section
8.8).

====================================================  ===============
Condition                                             T
====================================================  ===============
core idle, test_mode low                              C + 2
core idle, test_mode high (root gate held open)       C + 1
C not later than E_prev (core busy, burst queued)     E_prev + 1
====================================================  ===============

With the core idle and test_mode low, the gate enable register rises at C + 1
and the first gated core edge is C + 2. A pending clear of the output FIFO
also holds the gate open, and T is then C + 1 as with test_mode high. A clear
is pending for at most 8 dsp_clk and 8 core_clk cycles after the later of the
output FIFO's two sides has left reset, and a burst whose C falls in that time
is taken at C + 1 or C + 2. The gate is held open in the same way after a
core reset, from the core edge L at which the core's logic leaves reset
(section 6) until L + 64 and then until the core sees both ring
acknowledges low, and a burst whose C falls in that time is taken at C + 1
or C + 2 too. The rx side sees the taken flag at rx edge rx_3(t(T)) and
lowers the full flag there.

8.3 Configuration snapshot
--------------------------

The core raises its snapshot request at core edge S = T + 1. The acknowledge
of the previous snapshot must then be low as seen by the core, which holds
from three core edges after the ring lowered it. Within 64 core cycles of a
core reset the request waits for the end of the core's settling count, and S
is the later of T + 1 and L + 65, with L the core edge at which the core's
logic leaves reset (section 6). The same holds for the status request. The
ring raises its acknowledge and copies the configuration registers at ring
edge

   G = ring_3(t(S)).

The core takes the snapshot, lowers its request and enters START at core edge

   K = core_3(t(G)),

and at U = K + 1 it enters RUN and starts the estimator and the equalizer.

8.4 Timing phase and frequency
------------------------------

The estimator's cycle counts depend on N, phase_mode, freq_enable and, for the
frequency pass, on the lag-32 correlation D of the Struvite-DEMOD
Specification, section 5.2.1. They do not depend on LANES, the modulation,
bm_shift or the sample phase that is chosen, and neither do the steps of
sections 8.2, 8.3 and 8.8. Two pilot counts are used:

* P, the number of pilot positions below N (symbols 0 to 17 and every
  k >= 32 with k mod 32 < 4), P = 18 + sum over b = 1 to 15 of
  min(4, max(0, N - 32 b)),
* F, the number of symbols k < N with k mod 32 equal to 2 or 3,
  F = floor((N + 29) / 32) + floor((N + 28) / 32).

The phase pass reads both sample phases of every pilot, one read per cycle,
and then drains its pipeline in 7 cycles. The frequency pass reads one pilot
every four cycles, drains, normalizes D by one shift per cycle and vectors it
in the CORDIC. The parts are listed in the following table.

=====================  ================================  ====================
Part                   Core cycles                       Present when
=====================  ================================  ====================
phase pass             2 P + 7                           phase_mode = 0
frequency reads        4 F - 3                           freq_enable = 1
frequency drain        11 for N >= 36, 7 for N = 35,     freq_enable = 1
                       6 for N <= 34
normalization          n + 1                             freq_enable = 1
vectoring              11 when D is not 0, 1 when D      freq_enable = 1
                       is 0
=====================  ================================  ====================

n is the number of one-bit shifts that bring both parts of D into -8,192 to
8,191 (0 when D already lies there or is 0). T_phase and T_freq are the sums
of the parts that are present. D is 0 for every burst under 35 symbols, and
the CORDIC is then not used. For N of 35 or more, D and n depend on the
burst's samples.

8.5 Channel fit and tables
--------------------------

The fit pass derotates preamble symbols 2 to 17 and forms the three tap sums,
and the estimator then rounds each tap and writes its 16-entry table. This
takes 362 core cycles for every burst: 1 to start the fit pass, 145 for the
fit and 72 for each of the three tables. The estimator then starts the
derotator's stream pass to the equalizer at core edge

   V = U + 1 + T_phase + T_freq + 362.

For a 512-symbol burst with phase_mode 0, freq_enable 1, D not 0 and n = 10,
V = U + 684 (T_phase 163 with P = 78, T_freq 158 with F = 32).

8.6 Equalization
----------------

The equalizer counts from Y = V + 1, the core edge at which the derotator
takes the start of the stream pass. The symbol period is M = 64 / LANES core
cycles, 16 at LANES 4 and 8 at LANES 8. The derotator reads one sample phase
of each symbol, rotates it in the shared CORDIC in 8 cycles and hands it to the
branch-metric unit. Because M is at least 8, the next symbol is always ready
before the branch-metric unit asks for it, and the symbol loop runs without a
gap. The edges of the equalizer are listed in the following table, for symbol
k from 0 to N - 1.

==================================================  ===================
Event                                               Edge
==================================================  ===================
symbol k enters the branch-metric pipeline          Y + 16 + M k
ACS of the last state of symbol N - 1 (last ACS)    Y + 19 + M N
decision word of symbol k handed to traceback       Y + 21 + M (k + 1)
decision word of symbol k in the survivor memory    Y + 23 + M (k + 1)
tail reliability ready                              Y + 41 + M N
==================================================  ===================

None of these edges depends on the modulation, bm_shift, freq_enable,
phase_mode or the burst's data. The symbol loop can also wait at a symbol
boundary until traceback has freed a block of the survivor memory. Under the
conditions of section 8.9 a block is decoded long before the loop needs its
space, so this wait never occurs.

8.7 Traceback and output
------------------------

The N symbols are decoded in NB = ceil(N / 64) blocks of 64 (Struvite-DEMOD
Specification, section 5.6). The last block holds r = N - 64 (NB - 1)
symbols, from 1 to 64. The parameters of block b are listed in the following
table.

======  ======================  ================================================
Name    Value                   Meaning
======  ======================  ================================================
l_b     min(64 b + 63, N - 1)   last symbol of the block
k_b     min(64 b + 127, N - 1)  start symbol of its trace
d_b     l_b - 64 b + 1          symbols decoded, 64 except in the last block
t_b     k_b - l_b               training steps before the first decoded symbol
w_b     ceil(d_b / 4)           words of the block, 16 except in the last block
======  ======================  ================================================

A tail block is a block that holds symbol N - 2 or N - 1. The last block is
always a tail block, and block NB - 2 is one too when r = 1.

Traceback walks one symbol a cycle. The trace of block b can start once its
start symbol is in the survivor memory, and a tail block also waits for the
tail reliability. The earliest start edge is

   TR_b = Y + 24 + M (k_b + 1) for a block that is not a tail block,

   TR_b = Y + 42 + M N for a tail block.

A block starts only after the previous one is complete, and decodes a symbol
only while the reversal buffer of stream_out is free. The buffer is busy for
w_b cycles after each block, while its words are copied out. The edges of
block b follow from those of block b - 1 as listed in the following table.
For b = 0 the terms with b - 1 are left out.

=====  =================================================  ==============================
Edge   Value                                              Event
=====  =================================================  ==============================
TS_b   max(TR_b, BD_{b-1} + 2)                            trace starts
DS_b   max(TS_b + 2 + t_b, BD_{b-1} + 2 + w_{b-1})        first decoding step
BD_b   DS_b + d_b + 4                                     block handed to stream_out
=====  =================================================  ==============================

Word i of block b (i from 0 to w_b - 1) is written into the output FIFO at core
edge BD_b + 3 + i, one word a cycle. The first word of the burst is written at
BD_0 + 3 and the last at BD_{NB-1} + 2 + w_{NB-1}.

The recurrence reduces to a closed form. For NB >= 3 every block up to NB - 3
starts at TR_b, so BD_b = Y + 158 + M (64 b + 128). The first and last FIFO
writes are listed in the following table, with

   DS_{NB-2} = max(TR_{NB-2} + 2 + r, Y + 162 + M (N - r) + max(r, 14)),

where TR_{NB-2} is Y + 24 + M N for r >= 2 and Y + 42 + M N for r = 1, and the
second term is left out when NB = 2.

=============  ==============================  ===========================================
Blocks         First word written              Last word written
=============  ==============================  ===========================================
NB = 1         Y + 51 + (M + 1) N              Y + 50 + (M + 1) N + ceil(N / 4)
NB = 2         DS_0 + 71                       DS_{NB-2} + 92 + r + ceil(r / 4)
NB >= 3        Y + 161 + 128 M                 DS_{NB-2} + 92 + r + ceil(r / 4)
=============  ==============================  ===========================================

For NB = 2, DS_0 is DS_{NB-2}. The edges for the lengths of the test cases are
listed in the following table, as offsets from Y.

=====  ======  =====  ========  ==========  =========
N      Blocks  LANES  Last ACS  First word  Last word
=====  ======  =====  ========  ==========  =========
33     1       4      547       612         620
64     1       4      1,043     1,139       1,154
100    2       4      1,619     1,733       1,799
256    4       4      4,115     2,209       4,358
257    5       4      4,131     2,209       4,366
512    8       4      8,211     2,209       8,454
33     1       8      283       348         356
64     1       8      531       627         642
100    2       8      819       933         999
256    4       8      2,067     1,185       2,310
257    5       8      2,075     1,185       2,318
512    8       8      4,115     1,185       4,358
=====  ======  =====  ========  ==========  =========

8.8 Crossing to the DSP port and end of the burst
-------------------------------------------------

The output FIFO carries its write pointer to dsp_clk in Gray code. A word
written at core edge W is taken at dsp_1(t(W)), seen by the read logic after
dsp_2(t(W)), loaded into the output register at dsp_3(t(W)) and appears at
dsp_4(t(W)). With several words waiting, the read side loads one word at every
dsp_clk edge. Word j, counted in FIFO order across bursts and written at core
edge W_j, therefore appears at

   O_j = max(dsp_4(t(W_j)), O_{j-1} + 1).

The write pointer crossing adds its tolerance of 0 or +1 dsp_clk cycle to
dsp_4(t(W_j)), independently for every word. The words of a block are written
on consecutive core edges. At the nominal clocks (core_clk 100 MHz or 83.3
MHz, dsp_clk 50 MHz) the read side is the slower one, so with dsp_ready high
the words of a block appear on consecutive dsp_clk edges. With a dsp_clk
faster than core_clk, the first term of the maximum governs and the words
appear at the spacing of their core edges.

The core sees the output idle at Z, the core edge after the last word of the
burst is written. It then reports the burst's status to the ring and releases
the half, as listed in the following table.

=======================================================  =====================
Event                                                    Edge
=======================================================  =====================
status request rises                                     Z + 1 (core)
ring loads the status and raises the status acknowledge  H1 = ring_3(t(Z + 1))
core lowers the status request                           Q = core_3(t(H1))
ring lowers the status acknowledge                       H2 = ring_3(t(Q))
core releases the half and returns to idle               E = core_3(t(H2))
=======================================================  =====================

The release also waits for the half's full flag to be low as seen by the
core, which is the case long before E. With no half waiting, the gate enable
falls at E + 1 and the root gate passes no core edge after E + 1. A burst whose
C is not later than E is taken at E + 1 (section 8.2). A burst whose first
sample is transferred at rx edge rx_2(t(E)) or later finds the half free.

8.9 Conditions
--------------

The edges of sections 8.2 to 8.8 hold under the following conditions.

* No reset pin is asserted from R until the burst's release at E, and no
  clear of the output FIFO is pending.
* ring_clk runs, and test_mode is constant, as section 8.2 states.
* dsp_ready is high at every dsp_clk edge from the first write of the burst's
  words into the FIFO until its last word is transferred.
* dsp_clk runs in that time with a period of at most three core_clk periods.

The last condition keeps the FIFO from filling. The closest pair of blocks is
block NB - 2, whose 16 words are written from BD_{NB-2} + 3, followed by word
i of the last block at BD_{NB-2} + 25 + r + i with r >= 4 i + 1. A dsp_clk
period of up to four core periods lets enough words leave by then, so three
keeps a period of margin.

When dsp_ready is low or dsp_clk stops, the FIFO can fill. The writer then
stops, stream_out holds the reversal buffer, and the decoding of the next
block waits. Once four blocks wait to be decoded, the symbol loop stops at a
symbol boundary, and the derotator and the CORDIC stop with it. No decision is
lost, and the edges above are then the earliest at which each word can
appear. A reset abandons or restarts bursts as section 6 describes. A burst
that waits in a full half during a core reset is taken again as in section
8.2 once the reset has ended, and its snapshot also waits for the
acknowledge synchronizer, which resets to 1, to show the ring's low
acknowledge.

8.10 A 512-symbol burst
-----------------------

The edges of a 512-symbol burst with phase_mode 0, freq_enable 1, D not 0 and
n = 10 on an idle core are summed in the following table, in core cycles. The
crossings are counted at their nominal edges, which depend on the phases of
the clocks, so the figures are rounded to the core cycle.

==========================================  ============  ============
From edge to edge                           LANES 4       LANES 8
==========================================  ============  ============
R to T (crossing and clock start)           about 31      about 31
T to U (configuration snapshot)             about 27      about 27
U to V (phase, frequency, fit and tables)   684           684
V to the last ACS                           8,212         4,116
last ACS to the last FIFO write             243           243
last FIFO write to its appearance           about 16      about 16
R to the last word                          about 9,213   about 5,117
==========================================  ============  ============

9. Errata
=========

The faults known in the released blocks are listed in the following table,
each with the bench case that shows it.

====  ==========================================  =============  ==================================
No.   Fault                                       Releases       Case
====  ==========================================  =============  ==================================
1     A core reset after the ring's first         1.0 to 2.1,    the core_reset run's window case,
      synchronizer stage has taken the status     mended in      which failed on release 2.1's RTL
      request and before the ring loads the       2.1.1          and passes from release 2.1.1 on
      status counts the burst with its last_*                    (record e0)
      fields read as 0 or as a mix of old and
      cleared bits.
2     An rx reset after the ring's first          1.0 to         the rx_reset run's drop window
      synchronizer stage has taken the drop       2.1.1,         cases (make drop-window-case),
      request and before the ring loads the       mended in      which fail on release 2.1.1's RTL
      count sets dropped_bursts to 0 or to a      2.2            and pass on release 2.2's
      mix of old and cleared bits.
3     A core reset just after the core takes a    1.0 to         the core_reset run's retake
      half lowers the taken flag, which the rx    2.1.1,         cases, which fail on release 2.2's
      side took for the release. A core that      mended in      RTL before the mend (make
      left reset while it still saw the half      2.2            reset-mend-cases)
      full took it again, and a new burst was
      written into the half that it read.
4     A second dsp reset while the words of a     1.0 to         the dsp_reset run's double reset
      burst are discarded ends the discard, and   2.1.1,         cases (make reset-mend-cases)
      the DSP receives the rest of that burst     mended in
      without its dsp_first word.                 2.2
5     After a core reset the root gate could      1.0 to         the core_reset run's snapshot
      close while an acknowledge synchronizer     2.1.1,         cases (make reset-mend-cases)
      still read its reset value of 1, and the    mended in
      next burst raised its snapshot request at   2.2
      T + 2, so an update at G applied to it.
6     A core reset withdraws a pending snapshot   1.0 to         the ring_reset run's withdrawn
      request, and the ring can still accept it   2.1.1,         request cases and the rx_reset
      and raise its acknowledge up to about       mended in      run's late acknowledge cases,
      three ring_clk periods later. A core that   2.2            which fail on release 2.2's RTL
      has left reset by then and raised a new                    before the mend (make
      request takes that acknowledge as its                      reset-mend-cases)
      answer and runs the burst with the
      configuration of the withdrawn request.
      The ring then accepts the new request
      too and reloads its held snapshot, so an
      update between the two gives a
      last_modulation that differs from the
      burst's. The late acknowledge can also
      stay in the first stage of the core's
      synchronizer when the root gate closes,
      and the next burst's snapshot request
      rises at T + 2.
====  ==========================================  =============  ==================================

In release 2.2 the count that crosses to the ring is a copy without reset,
which follows the rx counter only while no handshake is in flight and is
frozen one rx_clk edge before the request rises. A drop decided during a
handshake sets a pending flag and is sent by the next handshake.

