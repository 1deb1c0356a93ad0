// ============================================================================
// clock_control.sv
// Core wake-up, root clock gate and stop condition
// ============================================================================

module clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [1:0] full,
  input  logic [1:0] taken,
  input  logic       busy,
  input  logic       clear_request,
  input  logic       clear_busy,

  output logic [1:0] full_synced,
  output logic       clear_request_synced,
  output logic       gclk
);

  // --------------------------------------------------------------------------
  // Synchronizers on the ungated clock
  // --------------------------------------------------------------------------
  sync_bit u_full0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (full[0]),
    .q     (full_synced[0])
  );

  sync_bit u_full1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (full[1]),
    .q     (full_synced[1])
  );

  sync_bit u_clear_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_request),
    .q     (clear_request_synced)
  );

  // --------------------------------------------------------------------------
  // Gate enable
  // --------------------------------------------------------------------------
  // A waiting half keeps the clock on even when the core is not busy, so a
  // burst that completes during the previous one is never stranded.
  logic waiting;
  logic gate_enable;

  assign waiting = |(full_synced & ~taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= busy | waiting | clear_request_synced | clear_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Root gate
  // --------------------------------------------------------------------------
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

endmodule
