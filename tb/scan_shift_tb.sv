// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths, output polarity and the position probes, written from the
  // layout database before each run
  `include "scan_chains.svh"

  localparam int PERIOD       = 50;
  localparam int PROBE_CYCLES = 64;
  localparam int SHIFTS       = 2 * SCAN_LONGEST + PROBE_CYCLES;
  localparam int SHOWN        = 5;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic        test_clock;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         dsp_valid;
  wire         dsp_first;
  wire         dsp_last;
  wire  [31:0] dsp_data;
  wire         ring_out;

  struvite_demod dut (
    .core_clk     (test_clock),
    .core_rst_n   (1'b1),
    .rx_clk       (test_clock),
    .rx_rst_n     (1'b1),
    .rx_valid     (1'b0),
    .rx_first     (1'b0),
    .rx_last      (1'b0),
    .rx_data      (24'd0),
    .dsp_clk      (test_clock),
    .dsp_rst_n    (1'b1),
    .dsp_valid    (dsp_valid),
    .dsp_first    (dsp_first),
    .dsp_last     (dsp_last),
    .dsp_data     (dsp_data),
    .dsp_ready    (1'b0),
    .ring_clk     (test_clock),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .ring_out     (ring_out),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets its own sequence, so that two chains crossed over or
  // swapped at their ports cannot pass for each other.
  bit pattern  [SCAN_CHAINS][SHIFTS];
  bit returned [SCAN_CHAINS][SHIFTS];

  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int out_errors  [SCAN_CHAINS];
  int probe_errors;
  int probe_checks;

  // After `shifted` edges the register at a position holds the bit that
  // entered `position` edges before. A lockup latch carries the position of
  // the flop before it and is read while the test clock is low.
  function automatic void check_position(input int chain, input int position, input bit invert,
                                         input logic value, input string name, input int shifted);
    logic expected;
    expected = pattern[chain][shifted - position] ^ invert;
    probe_checks++;
    if (value !== expected) begin
      probe_errors++;
      if (probe_errors <= SHOWN) begin
        $display("chain %0d position %0d (%s) after %0d shifts: %b, expected %b",
                 chain, position, name, shifted, value, expected);
      end
    end
  endfunction

  // On a failure the lag at which the output matches tells a short, long or
  // crossed chain apart from a broken one
  function automatic void report_lags(input int chain);
    int found;
    found = 0;
    for (int source = 0; source < SCAN_CHAINS; source++) begin
      for (int lag = 1; lag < SHIFTS - PROBE_CYCLES; lag++) begin
        bit same;
        same = 1'b1;
        for (int cycle = lag; cycle < SHIFTS && same; cycle++) begin
          same = returned[chain][cycle] == (pattern[source][cycle - lag] ^ SCAN_OUT_INVERT[chain]);
        end
        if (same) begin
          $display("chain %0d: scan_out[%0d] returns scan_in[%0d] after %0d cycles, expected scan_in[%0d] after %0d",
                   chain, chain, source, lag, chain, SCAN_LENGTH[chain]);
          found++;
        end
      end
    end
    if (found == 0) begin
      $display("chain %0d: scan_out[%0d] follows no scan input at any lag", chain, chain);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    int failures;
    logic value;

    make_patterns();
    test_clock   = 1'b0;
    scan_in      = '0;
    probe_errors = 0;
    probe_checks = 0;
    $display("scan_shift_tb: %0d chains, longest %0d, %0d shifts, %0d probes",
             SCAN_CHAINS, SCAN_LONGEST, SHIFTS, SCAN_PROBES);

    // Inputs change and outputs are read 10 ns before the rising edge, when
    // the clock is low and every lockup latch is open.
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      #(PERIOD / 2 - 10);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        value = scan_out[chain];
        returned[chain][cycle] = value === 1'b1;
        if (cycle >= SCAN_LENGTH[chain]) begin
          if (value !== (pattern[chain][cycle - SCAN_LENGTH[chain]] ^ SCAN_OUT_INVERT[chain])) begin
            out_errors[chain]++;
            if (out_errors[chain] <= SHOWN) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, value,
                       pattern[chain][cycle - SCAN_LENGTH[chain]] ^ SCAN_OUT_INVERT[chain]);
            end
          end
        end
      end
      if (cycle >= SCAN_LONGEST && cycle < SCAN_LONGEST + PROBE_CYCLES) begin
        check_positions(cycle);
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #10 test_clock = 1'b1;
      #(PERIOD / 2) test_clock = 1'b0;
    end

    // Verdict
    failures = probe_errors;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits out, %0d wrong", chain, SCAN_LENGTH[chain],
               SHIFTS - SCAN_LENGTH[chain], out_errors[chain]);
      if (out_errors[chain] > 0) begin
        report_lags(chain);
      end
      failures += out_errors[chain];
    end
    $display("probes: %0d reads, %0d wrong", probe_checks, probe_errors);
    if (failures == 0) begin
      $display("PASS scan_shift_tb: %0d chains shift with their expected length and order", SCAN_CHAINS);
      $finish;
    end else begin
      $fatal(0, "FAIL scan_shift_tb: %0d mismatches", failures);
    end
  end

endmodule
