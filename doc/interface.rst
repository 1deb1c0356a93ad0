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
core_clk         in   1                           core clock, 83.3 MHz, may run at all times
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
synchronizer stages. In functional mode test_mode and scan_en are 0. Each
scan_out bit is the output of the last register of its chain, so its value in
functional mode carries no meaning.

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
after the rx_clk edge of the sample that decided it.

At LANES 4 a burst takes longer to process than a full burst takes to arrive,
so back-to-back bursts of 1,024 samples at the full sample rate find no free
half in turn, and every second one is dropped by rule 2.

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
63:50    zero                    0      always 0
=======  ======================  =====  ==========================================

A burst's status is sent to the ring after its last word has been written into
the output FIFO, before the half is released. A capture at the same edge as
the arrival of a status or a dropped-burst count loads the values from before
that edge, and the new values appear at the next capture.

6. Resets
=========

Each domain has its own reset, and a reset of one domain alone leaves the
others running. No port accepts a transfer while the logic behind it is in
reset. A reset pin passes two synchronizer stages, so the domain's logic
leaves reset at the second or third rising edge of its clock after the pin
rises, depending on the pin's phase against the clock. A transfer at the first
edge after that is served normally, except as stated below.

rx reset
   Samples are ignored while the rx domain is in reset. The burst being
   written is dropped without being counted. If its samples go on after the
   rx logic has left reset, they arrive without rx_first and are counted once
   as a run of stray samples by rule 5 of section 3.3. A burst that is full
   but not yet taken is dropped without being counted, unless the core takes
   it in the last core cycles before the cleared flag reaches it, in which
   case it is processed whole. A burst that the core has taken is processed
   and sent normally. The dropped-burst counter of the rx domain returns to 0,
   and the status field keeps its last value until the next drop, which
   reports 1. A burst opened at the first rx_clk edge after the rx logic
   leaves reset finds no free half and is dropped by rule 2 of section 3.3,
   because the taken flags read 1 until the core's levels have passed the
   synchronizer. From the next edge on, every half that the core does not
   hold is free.

core reset
   The burst in progress is abandoned. Its words still in the output FIFO and
   its remaining decisions are never sent, and no status is reported for it
   unless its status had already reached the ring. dsp_valid falls at the
   latest at the third rising dsp_clk edge after core_rst_n falls, and stays
   low until both sides of the output FIFO are clear. Words transferred before
   then belong to the abandoned burst or to earlier ones. A burst taken so
   recently that the rx side still shows its half as full is taken again after
   the reset and processed whole, which can only happen before its first
   output word. A burst that is full and not taken is processed after the
   reset, the older first when both halves are full. Samples keep being
   accepted.

dsp reset
   dsp_valid, dsp_first, dsp_last and dsp_data are 0 while the DSP domain is
   in reset, and dsp_valid stays 0 until both sides of the output FIFO are
   clear. Processing stalls while the DSP side is in reset, as it does for a
   stopped dsp_clk, and resumes after the clear. The words of the burst in
   progress that have not been transferred are then discarded, and the next
   word sent is the dsp_first word of a later burst. When no word of the burst
   in progress had entered the output FIFO, that burst is sent whole. The
   burst's status is reported as usual, and no drop is counted.

ring reset
   ring_shift, ring_update and ring_capture are ignored while the ring domain
   is in reset. The ring register, the configuration registers and the status
   registers return to their reset values, and ring_out is 0. A burst whose
   snapshot request is pending uses the reset configuration, unless the core
   had already received the acknowledge, in which case it uses the
   configuration from before the reset. A burst status or drop count that is
   pending is accepted once the ring leaves reset. The dropped_bursts field
   then reads 0 until the next drop, which reports the rx domain's total
   count, since the rx counter is not reset by the ring.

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
