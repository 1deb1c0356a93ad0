// ============================================================================
// power_window.sv
// Value-change dump of the netlist in one window
// ============================================================================

`timescale 1ns/1ps

module power_window (
  input logic core_clk,
  input logic gated_clk,
  input logic rx_valid
);

  // ==========================================================================
  // Options
  // ==========================================================================
  string   dump_file;
  string   window = "none";
  int      run    = 1;
  realtime length = 0;

  initial begin
    real length_us = 0.0;
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_run=%d", run));
    void'($value$plusargs("power_length_us=%f", length_us));
    length = length_us * 1000.0;
    if (window != "none" && window != "running" && window != "stopped") begin
      $display("POWER ERROR unknown window %s", window);
      $fatal(1);
    end
    if (window != "none" && !$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("POWER ERROR +power_vcd is missing");
      $fatal(1);
    end
  end

  // ==========================================================================
  // Gated clock state
  // ==========================================================================
  // The clock counts as running in a core cycle when the gated clock had an
  // edge since the last core edge. The state is one core cycle late, at the
  // opening and the closing alike.
  int unsigned gated_edges = 0;
  int unsigned gated_seen  = 0;
  bit          running     = 1'b0;
  bit          samples     = 1'b0;
  int          runs        = 0;
  realtime     changed_at  = 0;
  realtime     run_time    = 0;

  always @(posedge gated_clk) gated_edges++;

  always @(posedge rx_valid) samples = 1'b1;

  // ==========================================================================
  // Windows
  // ==========================================================================
  // A run counts when samples arrived in the gap before it, which leaves out
  // the short runs after reset. The window ends the simulation, because
  // $dumpoff would write every net as x.
  bit      dumping  = 1'b0;
  bit      now      = 1'b0;
  realtime start_at = 0;

  always @(posedge core_clk) begin
    now = gated_edges != gated_seen;
    gated_seen = gated_edges;

    if (now != running) begin
      if (now && samples) runs++;
      $display("POWER CLOCK %-5s %0.3f ns after %0.3f us samples %0d run %0d",
               now ? "start" : "stop", $realtime, ($realtime - changed_at) / 1000.0, samples,
               now && samples ? runs : 0);
      if (!now) begin
        samples = 1'b0;
        run_time += $realtime - changed_at;
      end
      changed_at = $realtime;
      running = now;
    end

    if (!dumping && ((window == "running" && now && runs == run)
                     || (window == "stopped" && !now && samples && runs == run - 1))) begin
      $dumpfile(dump_file);
      $dumpvars(0, struvite_demod_tb.dut);
      dumping  = 1'b1;
      start_at = $realtime;
      $display("POWER WINDOW %s open %0.3f ns", window, $realtime);
    end else if (dumping && ((window == "running" && !now) || (window == "stopped" && now)
                             || (length > 0 && $realtime - start_at >= length))) begin
      $dumpflush;
      $display("POWER WINDOW %s close %0.3f ns length %0.3f us", window, $realtime,
               ($realtime - start_at) / 1000.0);
      $finish;
    end
  end

  final begin
    if (running) run_time += $realtime - changed_at;
    $display("POWER SHARE running %0.3f ns of %0.3f ns", run_time, $realtime);
  end

endmodule

bind struvite_demod_tb power_window u_power_window (
  .core_clk  (core_clk),
  .gated_clk (dut.\u_clock_control/u_root_gate/u_cell .GCLK),
  .rx_valid  (rx_valid)
);
