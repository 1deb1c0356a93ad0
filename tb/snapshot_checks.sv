// ============================================================================
// snapshot_checks.sv
// Ring snapshot modulation and held drop count
// ============================================================================

package snapshot_checks_pkg;

  bit   reset_seen;
  bit   requested;
  logic core_modulation;
  int   core_binds;
  int   ring_binds;
  int   loads;
  int   errors;

  int   drop_binds;
  int   drop_requests;
  int   drop_errors;

endpackage

// ============================================================================
// Core side
// ============================================================================
// The configuration that the core took for the burst whose status request
// rises. A core reset after the rise leaves the record, since the ring can
// still load that burst's status.
module snapshot_core_copy (
  input logic       rst_n,
  input logic       status_request,
  input logic [6:0] cfg
);

  import snapshot_checks_pkg::*;

  initial core_binds++;

  always @(posedge status_request)
    if (reset_seen && rst_n === 1'b1) begin
      requested       = 1'b1;
      core_modulation = cfg[0];
    end

endmodule

// ============================================================================
// Ring side
// ============================================================================
// At every edge where the ring loads a status, its snapshot must still hold
// the modulation of the core's copy, because the ring takes last_modulation
// from it. The record is kept after the load, because a ring reset makes the
// ring load a pending status again.
module snapshot_ring_load (
  input logic       clk,
  input logic       rst_n,
  input logic       status_request_synced,
  input logic       status_ack,
  input logic [6:0] snapshot
);

  import snapshot_checks_pkg::*;

  initial ring_binds++;

  always @(posedge clk)
    if (reset_seen && rst_n === 1'b1 && status_request_synced === 1'b1 && status_ack === 1'b0) begin
      loads++;
      if (!requested) begin
        errors++;
        $error("SNAPSHOT CHECK FAIL at %0.1f ns: status load with no status request of the core", $realtime);
      end else if (snapshot[0] !== core_modulation) begin
        errors++;
        $error("SNAPSHOT CHECK FAIL at %0.1f ns: snapshot modulation %b, the core's copy %b", $realtime,
               snapshot[0], core_modulation);
      end
    end

endmodule

// ============================================================================
// Drop count
// ============================================================================
// The count that crosses to the ring must already be stable at the rx_clk
// edge where the request rises and hold while the request is high. A count
// loaded at the request's edge is only wrong when an rx reset falls near
// that edge, which a simulation without delays cannot show at the ports.
// Levels are compared at falling edges, so each check covers one rising edge.
module drop_count_hold (
  input logic       clk,
  input logic       drop_request,
  input logic [7:0] drop_count
);

  import snapshot_checks_pkg::*;

  initial drop_binds++;

  logic       request_seen;
  logic [7:0] count_seen;

  always @(negedge clk) begin
    if (drop_request === 1'b1) begin
      if (request_seen !== 1'b1)
        drop_requests++;
      if (drop_count !== count_seen) begin
        drop_errors++;
        $error("DROP CHECK FAIL at %0.1f ns: drop_count %0d changed to %0d with the request high", $realtime,
               count_seen, drop_count);
      end
    end
    request_seen = drop_request;
    count_seen   = drop_count;
  end

endmodule

// ============================================================================
// Summary
// ============================================================================
// A netlist without the two modules leaves nothing to bind to, and the run
// then only says that the check did not run. Where they are bound, a run
// with no status load checked fails where the bench's idle window ends,
// every burst done, because a two-state build ignores $error once the
// bench's $finish has run. The final block repeats the judgement for a run
// that reached its verdict without that window.
module snapshot_summary (
  input logic core_rst_n,
  input logic core_idle,
  input logic verdict_started
);

  import snapshot_checks_pkg::*;

  always @(core_rst_n)
    if (core_rst_n === 1'b0)
      reset_seen = 1'b1;

  initial begin
    #1;
    if (core_binds == 0 && ring_binds == 0)
      $display("SNAPSHOT CHECK not run: no burst_control or reg_ring in this design");
    else if (core_binds != 1 || ring_binds != 1)
      $error("SNAPSHOT CHECK FAIL: %0d core and %0d ring modules bound, expected one each",
             core_binds, ring_binds);
    if (drop_binds == 0)
      $display("DROP CHECK not run: no rx_ingress in this design");
    else if (drop_binds != 1)
      $error("DROP CHECK FAIL: %0d rx modules bound, expected one", drop_binds);
  end

  bit judged;

  function automatic void judge_loads();
    judged = 1'b1;
    if (ring_binds == 1 && loads == 0)
      $error("SNAPSHOT CHECK FAIL: no status load checked");
  endfunction

  always @(negedge core_idle)
    if (!judged)
      judge_loads();

  final begin
    if (verdict_started && !judged)
      judge_loads();
    if ($test$plusargs("snapshot_summary")) begin
      $display("SNAPSHOT CHECK %0d status loads, %0d errors", loads, errors);
      $display("DROP CHECK %0d requests, %0d errors", drop_requests, drop_errors);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind struvite_demod_tb snapshot_summary u_snapshot_summary (
  .core_rst_n      (core_rst_n),
  .core_idle       (core_idle),
  .verdict_started (verdict_started)
);

bind burst_control snapshot_core_copy u_snapshot_copy (
  .rst_n          (rst_n),
  .status_request (status_request),
  .cfg            (cfg)
);

bind reg_ring snapshot_ring_load u_snapshot_load (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .status_request_synced (status_request_synced),
  .status_ack            (status_ack),
  .snapshot              (snapshot)
);

bind rx_ingress drop_count_hold u_drop_count_hold (
  .clk          (clk),
  .drop_request (drop_request),
  .drop_count   (drop_count)
);
