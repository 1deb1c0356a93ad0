==============================
Struvite-DEMOD Design Review
==============================

1. First review
===============

The plan of Struvite-DEMOD was reviewed against the requirements before design
work began, by reviewers who had no part in it. They worked concrete cases
through the plan, recomputed its budgets and reported only faults they could
show. The plan was corrected for every finding.

The findings are listed in the following table. Bench runs are named by their
+test argument, and the run records are kept in runs/.

===  ============================================  ========  ============================================  ==================================
No.  Failing case                                  Severity  Fix                                           Covered by
===  ============================================  ========  ============================================  ==================================
1    A core reset alone with 9 words written and   high      Each side of the output FIFO is cleared by    dsp_reset and core_reset, each
     4 read sends the write pointer to 0 while               its own reset and clears the other side       with a transfer in the first cycle
     the read pointer stays at 4, so the DSP                 through a held request. Transfers wait until  after the reset
     reads 28 stale words. A DSP reset alone                 both sides are clear (section 2, case 1).
     repeats words 0 to 3.
2    An rx reset while the core reads half 0 and   high      Level flags per half, full from rx and taken  rx_reset, core_reset and drops,
     half 1 fills returns the done toggle to 0.              from the core. A half is free only when both  with the drop count compared with
     The core sees a new burst of count 0, and               are low. An rx reset drops untaken bursts,    the model
     the next burst overwrites the half being                and a core reset abandons the burst in
     read.                                                   progress.
3    A ring reset after one snapshot puts request  high      Four-phase level handshakes for the           ring_reset, and ring_config with a
     and acknowledge out of parity. The next                 snapshot, the status and the drop count. A    configuration access in the first
     snapshot completes at once with reset values            ring reset forces the acknowledge low, so a   ring cycle after the reset
     or never, and the core stays awake while                pending request is served again.
     every later burst is dropped. The status and
     drop-count toggles fail the same way.
4    The DSP stalls burst N while burst N+1        high      The gate enable is a level, high while the    busy_core, dsp_stall, the
     completes. The wake request finds the clock             core is busy or a half is full and not        clock-stop simulation, and an
     running, the gate closes after N, and N+1               taken. The clock stops only when no half is   assertion that the gate never
     waits for a later burst or is lost.                     waiting.                                      closes with a half waiting
5    The DSP stops dsp_clk for 25 us at symbol     high      Backpressure through the whole chain. A full  the clock-stop simulation with 100
     100 of a burst at LANES 8. The FIFO fills,              FIFO stops the decode pointer, the survivor   dsp_clk stops, and dsp_stall with
     decoding stops, and the survivor writer                 writer waits at a symbol boundary for a       one stop longer than a burst
     overwrites block 1 at symbol 320 before it              decoded block, and the front pipeline stops
     is decoded.                                             with it.
6    With the best 4-cycle state order, state      high      Path metrics and survivor points in two       the bank assertion in every bench
     (2,0) of symbol k+1 reads states (0,0) to               banks selected by symbol parity. The          run, bit-exact comparison with the
     (0,3) after they hold symbol k+1 values. No             assertion checks that each ACS reads exactly  model in qpsk, apsk and workload,
     order avoids it, and the planned assertion              the previous symbol's values.                 and the mutants
     would fire on a correct design.
7    The ACS of symbol k chooses between paths     medium    The margin of the ACS of symbol k is stored   reliability, in which the
     that differ in symbol k-2. A noise spike on             as the reliability of symbol k-2.             disturbed symbol must have the
     symbol 100 shows its small margin at symbol                                                           lowest reliability of its burst
     102, so symbol 100 leaves with a high
     reliability.
8    The decode pointer walks each block           medium    A 64 by 8-bit reversal buffer in stream_out,  stream order compared with the
     backwards, so the first word of a burst                 and both stores counted in the cell budget.   model in qpsk and apsk, and the
     carries symbols 63 to 60. The reliability                                                             cell count in the first synthesis
     store needs 1,024 flops, not a few.                                                                   record
9    The mirrored upper buffer row faces its       medium    Pin sides taken from the LEF, a second rx     the floorplan check on macro
     write pins north, about 890 um from the rx              register strip north of the upper row, and    orientation and halos, and the
     strip, and 7 of the 9 read-address pins of              the read-address registers placed by pin      placement record with its
     each macro face away from the read channel.             query.                                        congestion map
10   In shift mode the reset bypass makes every    medium    The shift constraints hold every reset pin    sign-off in shift mode (clock
     register a port path. Sign-off holds port               inactive, and no scan chain begins or ends    checks) and the scan shift
     registers within 1.0 ns of their clock's                on a register of the ungated core branch.     simulation through every chain
     mean arrival, and the ungated core registers
     sit about 2.5 ns from the gated ones.
11   The outline was sized without taps and clock  medium    The outline is fixed at RTL freeze from the   the floorplan check of utilization
     and hold buffers. Taps add about 47,000 um2             routed cell area with taps and buffers,       on the routed design, before the
     and buffers about 17,500 um2, so the planned            about 4.63 mm2 (2,722 by 1,701 um) at         outline joins the limits
     core gives 46.4% and not 45%.                           present estimates.
===  ============================================  ========  ============================================  ==================================

The figures that were recomputed and held up are listed in the following table.

==================================================  ======================  =========================
Figure                                              Plan                    Recomputed
==================================================  ======================  =========================
first gated core edge after the flag leaves rx      6 periods (72 ns)       55 to 64 ns
configuration snapshot                              60 cycles               29 to 36 cycles
longest ACS-to-ACS distance at two states a cycle   4 cycles                4 cycles, 5 cannot be
                                                                            scheduled
latency of a 512-symbol burst at LANES 8            about 5,400 cycles      5,362 cycles plus fill
macro area                                          1,519,579 um2           1,519,579 um2
port budgets, SRAM half-cycle read, static IR drop  within limits           margin left
==================================================  ======================  =========================

2. Second review
================

A second review of the corrected plan worked resets and reliability through it
once more and found five cases. They are listed in the following table.

===  ==============================================  ==============================================  ===========================
No.  Failing case                                    Fix                                             Covered by
===  ==============================================  ==============================================  ===========================
1    Either reset of the output FIFO cleared logic   Each reset clears only its own side. It         dsp_reset and core_reset
     in the other side asynchronously, while that    requests a clear of the other side with a
     side's clock was running, so a flop could       level held until acknowledged, and the other
     change next to a live clock edge.               side clears synchronously. Transfers wait
                                                     until both sides are clear.
2    After an rx reset the rx-side synchronizers of  These synchronizers reset to 1, so no half      rx_reset
     the taken flags read 0. A half that the core    looks free until the core's real levels have
     is still reading looks free, and a new burst    passed through.
     can overwrite it.
3    A core reset in mid-burst leaves the burst      dsp_first marks the first word of every burst.  core_reset and dsp_reset
     without its dsp_last, so the DSP joins its      After a clear the core-side writer discards
     head to the next burst.                         words until the next first word.
4    The stored margin can belong to a state that    The best state's index is stored with its       reliability, and the
     the decoded path does not pass, and the last    margin, and the reliability is 0 when the       bit-exact comparison with
     two symbols of a burst have no ACS margin.      decoded path misses that state. The last two    the model
                                                     symbols take their reliability from the final
                                                     path metrics.
5    After a core reset the core no longer knows     Each half carries a 2-bit burst number, and     core_reset and busy_core
     which half it took last, so with both halves    the core takes the older half first.
     full it can process the newer burst first.
===  ==============================================  ==============================================  ===========================

Work that changes the architecture is reviewed in the same way before it
lands.
