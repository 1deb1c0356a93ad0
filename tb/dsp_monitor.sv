// ============================================================================
// dsp_monitor.sv
// Protocol checks on the decision stream port
// ============================================================================

`timescale 1ns/1ps

module dsp_monitor (
  input  logic        armed,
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

  int          release_edges = 0;
  int          core_reset_edges = 0;
  int          core_fall_edges = 1000;
  bit          offer_held = 1'b0;
  logic [33:0] offer = '0;
  realtime     rise_time = 0.0;
  string       first_message = "";

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0.1f ns dsp port: %s", $realtime, message);
    if (first_message == "")
      first_message = {"dsp port: ", message};
  endtask

  // ==========================================================================
  // Rules sampled at every rising dsp_clk edge
  // ==========================================================================
  always @(posedge dsp_clk) begin
    rise_time = $realtime;

    if (armed) begin
      // The domain stays in reset for two edges after the pin rises
      if (dsp_rst_n !== 1'b1 || release_edges < 2)
        if ({dsp_valid, dsp_first, dsp_last, dsp_data} !== '0)
          report("outputs not 0 while the dsp side is in reset");

      if (core_rst_n === 1'b0 && core_reset_edges >= 3 && dsp_valid !== 1'b0)
        report("dsp_valid high at the fourth dsp_clk edge of a core reset");

      // A core reset may withdraw the word at any dsp_clk edge up to the third
      // after core_rst_n falls, also when the pin has risen again by then, and
      // this block sees that edge's change at the fourth
      if (offer_held && dsp_rst_n === 1'b1 && core_rst_n === 1'b1 && core_fall_edges >= 4)
        if (dsp_valid !== 1'b1 || {dsp_first, dsp_last, dsp_data} !== offer)
          report("offered word changed or withdrawn before it was taken");

      if ($isunknown(dsp_valid))
        report("dsp_valid unknown");
      if (dsp_valid === 1'b1 && $isunknown({dsp_first, dsp_last, dsp_data}))
        report("unknown bits in an offered word");
      if (dsp_valid === 1'b1 && dsp_first === 1'b1 && dsp_last === 1'b1)
        report("dsp_first and dsp_last on one word");
      if ($isunknown(dsp_ready))
        report("dsp_ready unknown");
    end

    offer_held       = dsp_valid === 1'b1 && dsp_ready !== 1'b1;
    offer            = {dsp_first, dsp_last, dsp_data};
    release_edges    = (dsp_rst_n === 1'b1) ? ((release_edges < 1000) ? release_edges + 1 : release_edges) : 0;
    core_reset_edges = (core_rst_n === 1'b0) ? ((core_reset_edges < 1000) ? core_reset_edges + 1 : core_reset_edges) : 0;
    core_fall_edges  = (core_fall_edges < 1000) ? core_fall_edges + 1 : core_fall_edges;
  end

  always @(negedge core_rst_n)
    core_fall_edges = 0;

  // ==========================================================================
  // Asynchronous rules
  // ==========================================================================
  always @(negedge dsp_rst_n)
    if (armed) begin
      #0.5;
      if ({dsp_valid, dsp_first, dsp_last, dsp_data} !== '0)
        report("outputs not 0 just after dsp_rst_n fell");
    end

  // Every output is a dsp_clk flop, so nothing moves while the clock is stopped
  always @(dsp_valid or dsp_first or dsp_last or dsp_data)
    if (armed && dsp_rst_n === 1'b1 && $realtime - rise_time > 0.5)
      report("outputs changed between dsp_clk edges");

endmodule
