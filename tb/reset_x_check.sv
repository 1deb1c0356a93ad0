// ============================================================================
// reset_x_check.sv
// Four-state reset check of the top level
// ============================================================================

`timescale 1ns/1ps

module reset_x_check;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic dsp_clk  = 1'b0;
  logic ring_clk = 1'b0;

  always #6.0 core_clk = ~core_clk;

  initial begin
    #2.3;
    forever #53.4 rx_clk = ~rx_clk;
  end

  initial begin
    #1.7;
    forever #10.0 dsp_clk = ~dsp_clk;
  end

  initial begin
    #4.1;
    forever #50.0 ring_clk = ~ring_clk;
  end

  // Reset pins start unknown, like every register
  logic core_rst_n;
  logic rx_rst_n;
  logic dsp_rst_n;
  logic ring_rst_n;

  logic        rx_valid     = 1'b0;
  logic        rx_first     = 1'b0;
  logic        rx_last      = 1'b0;
  logic [23:0] rx_data      = '0;
  logic        dsp_ready    = 1'b1;
  logic        ring_in      = 1'b0;
  logic        ring_shift   = 1'b0;
  logic        ring_update  = 1'b0;
  logic        ring_capture = 1'b0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;

  logic        dsp_valid;
  logic        dsp_first;
  logic        dsp_last;
  logic [31:0] dsp_data;
  logic        ring_out;
  logic [7:0]  scan_out;

  struvite_demod u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_valid     (rx_valid),
    .rx_first     (rx_first),
    .rx_last      (rx_last),
    .rx_data      (rx_data),
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (dsp_rst_n),
    .dsp_valid    (dsp_valid),
    .dsp_first    (dsp_first),
    .dsp_last     (dsp_last),
    .dsp_data     (dsp_data),
    .dsp_ready    (dsp_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Inputs of the units that the missing front end or equalizer will drive,
  // held low until those units are instantiated in the top
`ifdef FRONT_END_ABSENT
  initial begin
    force u_dut.buf_rd_en    = 1'b0;
    force u_dut.buf_rd_addr  = '0;
    force u_dut.fe_done      = 1'b0;
    force u_dut.fe_phase     = 1'b0;
    force u_dut.fe_frequency = '0;
  end
`endif

`ifdef EQUALIZER_ABSENT
  initial begin
    force u_dut.rev_we         = 1'b0;
    force u_dut.rev_addr       = '0;
    force u_dut.rev_data       = '0;
    force u_dut.rev_block_done = 1'b0;
    force u_dut.rev_block_len  = '0;
    force u_dut.rev_block_last = 1'b0;
    force u_dut.eq_done        = 1'b0;
  end
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors  = 0;
  int checked = 0;

  task automatic known(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = width == 64 ? '1 : (64'd1 << width) - 64'd1;
    checked++;
    if ($isunknown(value & mask)) begin
      errors++;
      $display("%0t ERROR %s is unknown: %b", $time, name, value & mask);
    end
  endtask

  task automatic equal(input string name, input logic [63:0] value, input logic [63:0] expected);
    checked++;
    if (value !== expected) begin
      errors++;
      $display("%0t ERROR %s is %h, expected %h", $time, name, value, expected);
    end
  endtask

  // Outputs at their reset values while every domain is in reset
  task automatic check_in_reset();
    equal("dsp_valid", 64'(dsp_valid), 64'd0);
    equal("dsp_first", 64'(dsp_first), 64'd0);
    equal("dsp_last",  64'(dsp_last),  64'd0);
    equal("dsp_data",  64'(dsp_data),  64'd0);
    equal("ring_out",  64'(ring_out),  64'd0);
    known("scan_out",  64'(scan_out),  8);
  endtask

  // Control outputs and the control state behind them, once the resets and
  // the output FIFO's clear handshakes are over
  task automatic check_after_reset();
    // Ports
    equal("dsp_valid", 64'(dsp_valid), 64'd0);
    known("dsp_first", 64'(dsp_first), 1);
    known("dsp_last",  64'(dsp_last),  1);
    known("dsp_data",  64'(dsp_data),  32);
    known("ring_out",  64'(ring_out),  1);
    known("scan_out",  64'(scan_out),  8);

    // Reset synchronizers
    equal("rx_reset_n",   64'(u_dut.rx_reset_n),   64'd1);
    equal("core_reset_n", 64'(u_dut.core_reset_n), 64'd1);
    equal("dsp_reset_n",  64'(u_dut.dsp_reset_n),  64'd1);
    equal("ring_reset_n", 64'(u_dut.ring_reset_n), 64'd1);

    // Sample ingress
    known("rx_ingress.sample_valid",    64'(u_dut.u_rx_ingress.sample_valid),    1);
    known("rx_ingress.sample_first",    64'(u_dut.u_rx_ingress.sample_first),    1);
    known("rx_ingress.sample_last",     64'(u_dut.u_rx_ingress.sample_last),     1);
    known("rx_ingress.burst_open",      64'(u_dut.u_rx_ingress.burst_open),      1);
    known("rx_ingress.skipping",        64'(u_dut.u_rx_ingress.skipping),        1);
    known("rx_ingress.open_half",       64'(u_dut.u_rx_ingress.open_half),       1);
    known("rx_ingress.fill_count",      64'(u_dut.u_rx_ingress.fill_count),      11);
    known("rx_ingress.close_stage",     64'(u_dut.u_rx_ingress.close_stage),     2);
    known("rx_ingress.close_half",      64'(u_dut.u_rx_ingress.close_half),      1);
    known("rx_ingress.next_number",     64'(u_dut.u_rx_ingress.next_number),     2);
    known("rx_ingress.wr_en",           64'(u_dut.u_rx_ingress.wr_en),           1);
    known("rx_ingress.full",            64'(u_dut.u_rx_ingress.full),            2);
    known("rx_ingress.taken_synced",    64'(u_dut.u_rx_ingress.taken_synced),    2);
    known("rx_ingress.dropped",         64'(u_dut.u_rx_ingress.dropped),         8);
    known("rx_ingress.drop_request",    64'(u_dut.u_rx_ingress.drop_request),    1);
    known("rx_ingress.drop_count",      64'(u_dut.u_rx_ingress.drop_count),      8);
    known("rx_ingress.drop_ack_synced", 64'(u_dut.u_rx_ingress.drop_ack_synced), 1);

    // Burst buffer read port
    known("burst_buffer.read_pending", 64'(u_dut.u_burst_buffer.read_pending), 1);
    known("burst_buffer.rd_valid",     64'(u_dut.u_burst_buffer.rd_valid),     1);

    // Clock control
    known("clock_control.full_synced",          64'(u_dut.u_clock_control.full_synced),          2);
    known("clock_control.clear_request_synced", 64'(u_dut.u_clock_control.clear_request_synced), 1);
    equal("clock_control.gate_enable",          64'(u_dut.u_clock_control.gate_enable),          64'd0);
    equal("gclk",                               64'(u_dut.gclk),                                 64'd0);

    // Burst control
    known("burst_control.state",             64'(u_dut.u_burst_control.state),             3);
    known("burst_control.taken",             64'(u_dut.u_burst_control.taken),             2);
    known("burst_control.busy",              64'(u_dut.u_burst_control.busy),              1);
    known("burst_control.snap_request",      64'(u_dut.u_burst_control.snap_request),      1);
    known("burst_control.status_request",    64'(u_dut.u_burst_control.status_request),    1);
    known("burst_control.fe_start",          64'(u_dut.u_burst_control.fe_start),          1);
    known("burst_control.eq_start",          64'(u_dut.u_burst_control.eq_start),          1);
    known("burst_control.fe_done_seen",      64'(u_dut.u_burst_control.fe_done_seen),      1);
    known("burst_control.eq_done_seen",      64'(u_dut.u_burst_control.eq_done_seen),      1);
    known("burst_control.snap_ack_synced",   64'(u_dut.u_burst_control.snap_ack_synced),   1);
    known("burst_control.status_ack_synced", 64'(u_dut.u_burst_control.status_ack_synced), 1);

    // Output stream
    known("stream_out.rev_free",      64'(u_dut.u_stream_out.rev_free),      1);
    known("stream_out.block_last",    64'(u_dut.u_stream_out.block_last),    1);
    known("stream_out.block_len",     64'(u_dut.u_stream_out.block_len),     7);
    known("stream_out.word_index",    64'(u_dut.u_stream_out.word_index),    4);
    known("stream_out.staged",        64'(u_dut.u_stream_out.staged),        1);
    known("stream_out.staged_first",  64'(u_dut.u_stream_out.staged_first),  1);
    known("stream_out.staged_last",   64'(u_dut.u_stream_out.staged_last),   1);
    known("stream_out.first_pending", 64'(u_dut.u_stream_out.first_pending), 1);
    known("stream_out.in_burst",      64'(u_dut.u_stream_out.in_burst),      1);
    known("stream_out.discard",       64'(u_dut.u_stream_out.discard),       1);
    known("stream_out.so_idle",       64'(u_dut.u_stream_out.so_idle),       1);

    // Output FIFO, write side
    known("fifo.wr_binary",            64'(u_dut.u_stream_out.u_fifo.wr_binary),            5);
    known("fifo.wr_gray",              64'(u_dut.u_stream_out.u_fifo.wr_gray),              5);
    known("fifo.rd_gray_synced",       64'(u_dut.u_stream_out.u_fifo.rd_gray_synced),       5);
    equal("fifo.write_pending",        64'(u_dut.u_stream_out.u_fifo.write_pending),        64'd0);
    equal("fifo.write_request",        64'(u_dut.u_stream_out.u_fifo.write_request),        64'd0);
    equal("fifo.write_clearing",       64'(u_dut.u_stream_out.u_fifo.write_clearing),       64'd0);
    equal("fifo.write_ack",            64'(u_dut.u_stream_out.u_fifo.write_ack),            64'd0);
    known("fifo.read_pending_synced",  64'(u_dut.u_stream_out.u_fifo.read_pending_synced),  1);
    known("fifo.read_ack_synced",      64'(u_dut.u_stream_out.u_fifo.read_ack_synced),      1);

    // Output FIFO, read side
    known("fifo.rd_binary",            64'(u_dut.u_stream_out.u_fifo.rd_binary),            5);
    known("fifo.rd_gray",              64'(u_dut.u_stream_out.u_fifo.rd_gray),              5);
    known("fifo.wr_gray_synced",       64'(u_dut.u_stream_out.u_fifo.wr_gray_synced),       5);
    equal("fifo.read_pending",         64'(u_dut.u_stream_out.u_fifo.read_pending),         64'd0);
    equal("fifo.rd_clear_request",     64'(u_dut.u_stream_out.u_fifo.rd_clear_request),     64'd0);
    equal("fifo.read_clearing",        64'(u_dut.u_stream_out.u_fifo.read_clearing),        64'd0);
    equal("fifo.read_ack",             64'(u_dut.u_stream_out.u_fifo.read_ack),             64'd0);
    known("fifo.write_pending_synced", 64'(u_dut.u_stream_out.u_fifo.write_pending_synced), 1);
    known("fifo.write_request_synced", 64'(u_dut.u_stream_out.u_fifo.write_request_synced), 1);
    known("fifo.write_ack_synced",     64'(u_dut.u_stream_out.u_fifo.write_ack_synced),     1);

    // Register ring
    known("reg_ring.ring",                  u_dut.u_reg_ring.ring,                       64);
    known("reg_ring.config_q",              64'(u_dut.u_reg_ring.config_q),              7);
    known("reg_ring.snap_ack",              64'(u_dut.u_reg_ring.snap_ack),              1);
    known("reg_ring.status_ack",            64'(u_dut.u_reg_ring.status_ack),            1);
    known("reg_ring.drop_ack",              64'(u_dut.u_reg_ring.drop_ack),              1);
    known("reg_ring.dropped_bursts",        64'(u_dut.u_reg_ring.dropped_bursts),        8);
    known("reg_ring.completed_bursts",      64'(u_dut.u_reg_ring.completed_bursts),      8);
    known("reg_ring.last_phase",            64'(u_dut.u_reg_ring.last_phase),            1);
    known("reg_ring.last_symbols",          64'(u_dut.u_reg_ring.last_symbols),          10);
    known("reg_ring.last_frequency",        64'(u_dut.u_reg_ring.last_frequency),        16);
    known("reg_ring.snap_request_synced",   64'(u_dut.u_reg_ring.snap_request_synced),   1);
    known("reg_ring.status_request_synced", 64'(u_dut.u_reg_ring.status_request_synced), 1);
    known("reg_ring.drop_request_synced",   64'(u_dut.u_reg_ring.drop_request_synced),   1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // All four resets asserted with the clocks running
    #20;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    dsp_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #480;
    check_in_reset();

    // Released in a scattered order
    ring_rst_n = 1'b1;
    #37;
    dsp_rst_n  = 1'b1;
    #61;
    rx_rst_n   = 1'b1;
    #29;
    core_rst_n = 1'b1;

    // The clear handshakes of the output FIFO take a few dozen cycles
    #3000;
    check_after_reset();

    errors += u_dut.u_clock_control.gate_failures + u_dut.u_clock_gate_checks.failures;
    if (errors == 0) begin
      $display("PASS reset_x_check: %0d values known after reset", checked);
      $finish;
    end else begin
      $fatal(1, "FAIL reset_x_check: %0d of %0d values wrong after reset", errors, checked);
    end
  end

endmodule
