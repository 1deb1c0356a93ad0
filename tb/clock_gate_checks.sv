// ============================================================================
// clock_gate_checks.sv
// Root gate assertions on core work in flight
// ============================================================================

module clock_gate_checks (
  input  logic       clk,
  input  logic       gclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       gate_enable,

  input  logic [1:0] buffer_read,
  input  logic       survivor_access,
  input  logic       eq_start,
  input  logic       status_request,
  input  logic       rev_free
);

  // --------------------------------------------------------------------------
  // Last word of the burst
  // --------------------------------------------------------------------------
  // The status request is raised only once the last word is in the output
  // FIFO, so it closes the window that eq_start opens.
  logic words_pending;
  logic checks_off;
  int   failures;

  // The disable has a net of its own, so that lint does not take the reset
  // for a synchronous input as well
  assign checks_off = !rst_n || test_mode;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      words_pending <= 1'b0;
    end else if (eq_start) begin
      words_pending <= 1'b1;
    end else if (status_request) begin
      words_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Gate held open
  // --------------------------------------------------------------------------
  // The core state sampled at an ungated edge is the one left by the last
  // gated edge. If it still needs an edge, this edge must pass the gate,
  // which is the case when the enable sampled here is high.
  assert property (@(posedge clk) disable iff (checks_off)
                   |buffer_read |-> gate_enable)
    else begin
      failures++;
      $error("clock gate closed with a burst buffer read in flight");
    end

  assert property (@(posedge clk) disable iff (checks_off)
                   survivor_access |-> gate_enable)
    else begin
      failures++;
      $error("clock gate closed with a survivor memory access in flight");
    end

  assert property (@(posedge clk) disable iff (checks_off)
                   (words_pending || !rev_free) |-> gate_enable)
    else begin
      failures++;
      $error("clock gate closed before the last word reached the output FIFO");
    end

endmodule
