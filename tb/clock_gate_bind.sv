// ============================================================================
// clock_gate_bind.sv
// Binds the root gate assertions into the top level
// ============================================================================

// survivor_access is tied low until the traceback exists. It must then be
// driven from the traceback's survivor read and write requests, high from the
// request until the macro's data have been captured.
bind struvite_demod clock_gate_checks u_clock_gate_checks (
  .clk             (core_clk),
  .gclk            (gclk),
  .rst_n           (core_reset_n),
  .test_mode       (test_mode),
  .gate_enable     (u_clock_control.gate_enable),
  .buffer_read     ({buf_rd_en, u_burst_buffer.read_pending}),
  .survivor_access (1'b0),
  .eq_start        (eq_start),
  .status_request  (status_request),
  .rev_free        (rev_free)
);
