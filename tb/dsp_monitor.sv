// ============================================================================
// dsp_monitor.sv
// Protocol checks on the decision stream port
// ============================================================================

`timescale 1ns/1ps

module dsp_monitor #(
  parameter int SYNC_EDGES  = 2,
  parameter int CLEAR_EDGES = 8,
  parameter int QUIET_EDGES = 32
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        core_rst_n,
  input  logic        dsp_valid,
  input  logic        dsp_first,
  input  logic        dsp_last,
  input  logic [31:0] dsp_data,
  input  logic        dsp_ready,
  output int          errors
);

  int release_edges    = 0;
  int core_reset_edges = 0;
  int core_after_edges = 0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    $display("ERROR %t dsp port: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Reset bookkeeping in dsp_clk edges
  // ==========================================================================
  always @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n)
      release_edges <= 0;
    else if (release_edges < 1000)
      release_edges <= release_edges + 1;

  always @(posedge dsp_clk)
    if (core_rst_n !== 1'b1)
      core_reset_edges <= (core_reset_edges < 1000) ? core_reset_edges + 1 : core_reset_edges;
    else
      core_reset_edges <= 0;

  always @(posedge dsp_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_after_edges <= 0;
    else if (core_after_edges < 1000)
      core_after_edges <= core_after_edges + 1;

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // The output flops are cleared by the synchronized dsp reset, which asserts
  // at once and releases only after the synchronizer's own edges.
  a_quiet_in_reset: assert property (
    @(posedge dsp_clk) (release_edges < SYNC_EDGES) |-> (dsp_valid === 1'b0))
    else report("dsp_valid high while the dsp side is in reset");

  always @(negedge dsp_rst_n) begin
    #1;
    if (dsp_valid !== 1'b0)
      report("dsp_valid still high 1 ns after dsp_rst_n fell");
  end

  // A core reset reaches the dsp side through the FIFO clear request, so a
  // few dsp edges of latency are allowed before the port must go quiet.
  a_quiet_in_core_reset: assert property (
    @(posedge dsp_clk) (core_rst_n === 1'b0 && core_reset_edges >= CLEAR_EDGES) |-> (dsp_valid === 1'b0))
    else report("dsp_valid high long after core_rst_n fell");

  a_valid_known: assert property (
    @(posedge dsp_clk) (release_edges >= SYNC_EDGES) |-> !$isunknown(dsp_valid))
    else report("dsp_valid unknown after reset");

  a_word_known: assert property (
    @(posedge dsp_clk) (dsp_valid === 1'b1) |-> !$isunknown({dsp_first, dsp_last, dsp_data}))
    else report("unknown bits in an offered word");

  a_ready_known: assert property (
    @(posedge dsp_clk) !$isunknown(dsp_ready))
    else report("dsp_ready unknown");

  // An offered word stays unchanged until it is taken. A FIFO clear after a
  // core reset may withdraw it, so the rule is off around core resets.
  a_hold_while_stalled: assert property (
    @(posedge dsp_clk)
      disable iff (dsp_rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_after_edges < QUIET_EDGES)
      (dsp_valid === 1'b1 && dsp_ready === 1'b0) |=>
        (dsp_valid === 1'b1 && $stable(dsp_data) && $stable(dsp_first) && $stable(dsp_last)))
    else report("offered word changed or withdrawn while dsp_ready was low");

endmodule
