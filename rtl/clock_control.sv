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
  input  logic       handshake_busy,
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
      gate_enable <= busy | waiting | clear_request_synced | clear_busy | handshake_busy;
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

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Gate assertions
  // --------------------------------------------------------------------------
  // gated_tick toggles on every gated edge, so gated_edge, seen at an ungated
  // edge, tells that the previous ungated edge passed the gate.
  logic       gated_tick;
  logic       gated_tick_seen;
  logic       gated_edge;
  logic [1:0] full_seen;
  logic [2:0] wake_edges [2];
  logic       checks_off;
  int         gate_failures;

  // The disable has a net of its own, so that lint does not take the reset
  // for a synchronous input as well
  assign checks_off = !rst_n || test_mode;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gated_tick <= 1'b0;
    end else begin
      gated_tick <= ~gated_tick;
    end
  end

  assign gated_edge = gated_tick != gated_tick_seen;

  // wake_edges counts the ungated edges without a gated one, from the first
  // that sees a full flag high. That edge comes at most one period after the
  // rise, so a gated edge by the sixth edge lies within 6 core periods of it
  // (60 ns at 10.0 ns).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_tick_seen <= 1'b0;
      full_seen       <= '0;
      wake_edges      <= '{default: '0};
    end else begin
      gated_tick_seen <= gated_tick;
      full_seen       <= full;
      for (int h = 0; h < 2; h++) begin
        if (full[h] && !full_seen[h]) begin
          wake_edges[h] <= 3'd1;
        end else if (gated_edge) begin
          wake_edges[h] <= 3'd0;
        end else if (wake_edges[h] != 3'd0) begin
          wake_edges[h] <= wake_edges[h] + 3'd1;
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_wake_check
    assert property (@(posedge clk) disable iff (checks_off)
                     wake_edges[h] == 3'd6 |-> gated_edge)
      else begin
        gate_failures++;
        $error("no gated core edge within 6 periods of full[%0d]", h);
      end
  end

  // A waiting half holds the enable from the edge after it is seen
  assert property (@(posedge clk) disable iff (checks_off)
                   waiting |=> gate_enable)
    else begin
      gate_failures++;
      $error("clock gate closed with a half full and not taken");
    end
`endif

endmodule
