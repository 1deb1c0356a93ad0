================================
Run c1: clock-stop simulation
================================

1. Purpose
==========

Run c1 is ``make clock-stop`` at LANES 4: the block stops and restarts its
core clock after each burst while the bench stops dsp_clk at random phases,
against the qpsk case of the reference model.

2. Results
==========

The figures printed by the Verilator run (seed 1) are given in the following
table. The four-state run passed as well, with a few edges more or less.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
core cycles                    45,867 (limit 50,000)
dsp_clk stops                  102 (100 random and 2 long)
gated core edges while idle    0 in each of the six gaps
gated core edges per burst     2,324, 9,182, 4,962, 1,651, 3,691, 1,969
survivor-memory access edges   2,862, with no gate assertion failing
=============================  ==========================================

Every word and every status matched the model. The 25 us stop at decision
100 of the 512-symbol burst filled the output FIFO for 1,498 gated edges and
stalled the decode pointer. The run was seen to fail with the gate enable
stuck high (2,708 gated edges in the first idle gap) and with one corrupted
expected word.

3. Weaknesses
=============

At LANES 4 the 25 us stop does not make the survivor writer wait, because the
writer leads the decoder by four blocks (about 49 us). A stop long enough to
reach it does not fit in 50,000 core cycles. Six bursts are sent, the four of
the case with two of them twice, so that each of the four can have its own
clock stop while the pair of review finding 4 still fits.
