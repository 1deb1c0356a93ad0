// ============================================================================
// latency_probe.sv
// Per-burst step boundaries for the latency figures
// ============================================================================

`timescale 1ps/1ps

module latency_probe (
  input logic       core_clk,
  input logic       rx_clk,
  input logic       ring_clk,
  input logic       dsp_clk,
  input logic       test_mode,
  input logic [3:0] reset_pins,

  // rx side
  input logic       close_now,
  input logic       open_half,
  input logic [1:0] full,

  // Core, ungated
  input logic [1:0] full_synced,
  input logic       gate_enable,

  // Burst control
  input logic [2:0] control_state,
  input logic       fe_half,
  input logic [9:0] n_symbols,
  input logic [6:0] cfg,
  input logic       snap_request,
  input logic       status_request,

  // Front end
  input logic [3:0] estimator_state,
  input logic       vector_start,
  input logic       vector_done,
  input logic       fit_start,
  input logic       stream_start,
  input logic       fe_done,

  // Equalizer and output
  input logic       sym_valid,
  input logic       sym_ready,
  input logic       bm_valid,
  input logic       acs_valid,
  input logic       eq_done,
  input logic       push_word,
  input logic       fifo_ready,
  input logic       staged_first,
  input logic       staged_last,
  input logic       so_idle,

  // Ring
  input logic       snap_ack,
  input logic       status_ack,

  // DSP port
  input logic       dsp_valid,
  input logic       dsp_ready,
  input logic       dsp_first,
  input logic       dsp_last
);

  // ==========================================================================
  // Edge counters
  // ==========================================================================
  // Each clock keeps the index and time of its present and previous rising
  // edge. A register seen changed at edge k changed at edge k-1.
  longint core_edge, rx_edge, ring_edge, dsp_edge;
  longint core_time, rx_time, ring_time, dsp_time;
  longint core_prev_time, rx_prev_time, ring_prev_time, dsp_prev_time;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // Burst numbers: rx counts accepted bursts, the core follows its half
  int rx_bursts = 0;
  int half_burst [2] = '{-1, -1};
  int core_burst = -1;
  int first_pushed [$];
  int port_burst = -1;

  function automatic void stamp(input int burst, input string step, input string clock,
                                input longint index, input longint at_ps);
    $display("LATENCY %0d %s %s %0d %0d %0d", burst, step, clock, index, at_ps, core_edge);
  endfunction

  // Clock report from the second edge
  function automatic void clock_line(input string clock, input longint index,
                                     input longint at_ps, input longint prev_ps);
    if (index == 1)
      $display("LATENCY_CLOCK %s %0d %0d", clock, prev_ps, at_ps - prev_ps);
  endfunction

  // Reset pins, so that bursts under a reset can be told apart
  always @(reset_pins)
    $display("LATENCY_RESET %b %0d", reset_pins, now_ps());

  // ==========================================================================
  // rx domain
  // ==========================================================================
  logic [1:0] full_seen = '0;

  always @(posedge rx_clk) begin
    rx_prev_time = rx_time;
    rx_time      = now_ps();
    if (rx_edge >= 0)
      clock_line("rx", rx_edge + 1, rx_time, rx_prev_time);
    rx_edge++;
    $display("LATENCY_EDGE rx %0d %0d", rx_edge, rx_time);

    // The closing sample was taken at the previous edge
    if (close_now) begin
      half_burst[open_half] = rx_bursts;
      stamp(rx_bursts, "last_sample", "rx", rx_edge - 1, rx_prev_time);
      rx_bursts++;
    end
    for (int h = 0; h < 2; h++) begin
      if (full[h] && !full_seen[h])
        stamp(half_burst[h], "full_rise", "rx", rx_edge - 1, rx_prev_time);
      if (!full[h] && full_seen[h])
        stamp(half_burst[h], "full_fall", "rx", rx_edge - 1, rx_prev_time);
    end
    full_seen = full;
  end

  // ==========================================================================
  // Core domain, sampled on the ungated clock
  // ==========================================================================
  logic [1:0] synced_seen   = '0;
  logic       enable_seen   = 1'b0;
  logic [2:0] control_seen  = '0;
  logic [3:0] estimator_seen = '0;
  logic       request_seen  = 1'b0;
  logic       status_seen   = 1'b0;
  logic       symbol_seen   = 1'b0;
  logic       metric_seen   = 1'b0;
  logic       acs_seen      = 1'b0;
  int         table_passes  = 0;

  localparam string CONTROL_NAME [8] = '{"idle", "snapshot", "start", "run", "drain", "status",
                                         "release", "other"};
  localparam string ESTIMATOR_NAME [16] = '{"pe_idle", "pe_phase", "pe_phase_drain",
                                            "pe_frequency", "pe_frequency_drain",
                                            "pe_normalize", "pe_vector", "pe_vector_wait",
                                            "pe_fit_start", "pe_fit", "pe_tap", "pe_tap_wait",
                                            "pe_table", "pe_table_drain", "pe_other", "pe_other"};

  initial begin
    core_edge = -1;
    rx_edge   = -1;
    ring_edge = -1;
    dsp_edge  = -1;
  end

  always @(posedge core_clk) begin
    longint previous;
    core_prev_time = core_time;
    core_time      = now_ps();
    if (core_edge >= 0)
      clock_line("core", core_edge + 1, core_time, core_prev_time);
    core_edge++;
    previous = core_edge - 1;
    $display("LATENCY_EDGE core %0d %0d", core_edge, core_time);

    // Wake-up
    for (int h = 0; h < 2; h++)
      if (full_synced[h] && !synced_seen[h])
        stamp(half_burst[h], "full_synced", "core", previous, core_prev_time);
    if (gate_enable && !enable_seen)
      stamp(core_burst, "gate_enable", "core", previous, core_prev_time);
    synced_seen = full_synced;
    enable_seen = gate_enable;

    // Sequencer
    if (control_state != control_seen) begin
      if (control_seen == 3'd0 && control_state == 3'd1) begin
        core_burst   = half_burst[fe_half];
        table_passes = 0;
        stamp(core_burst, "take", "core", previous, core_prev_time);
      end else if (control_state == 3'd2) begin
        $display("LATENCY_BURST %0d n_symbols %0d config %02x test_mode %0d half %0d",
                 core_burst, n_symbols, cfg, test_mode, fe_half);
        stamp(core_burst, "start", "core", previous, core_prev_time);
      end else begin
        stamp(core_burst, CONTROL_NAME[control_state], "core", previous, core_prev_time);
      end
    end
    control_seen = control_state;

    if (snap_request && !request_seen)
      stamp(core_burst, "snap_request", "core", previous, core_prev_time);
    if (!snap_request && request_seen)
      stamp(core_burst, "snap_request_fall", "core", previous, core_prev_time);
    request_seen = snap_request;
    if (status_request && !status_seen)
      stamp(core_burst, "status_request", "core", previous, core_prev_time);
    status_seen = status_request;

    // Estimator states, the three table passes numbered
    if (estimator_state != estimator_seen) begin
      if (estimator_state == 4'd10) begin
        stamp(core_burst, $sformatf("pe_tap%0d", table_passes), "core", previous, core_prev_time);
        table_passes++;
      end else if (estimator_state != 4'd0) begin
        stamp(core_burst, ESTIMATOR_NAME[estimator_state], "core", previous, core_prev_time);
      end
    end
    estimator_seen = estimator_state;

    if (vector_start)
      stamp(core_burst, "vector_start", "core", previous, core_prev_time);
    if (vector_done)
      stamp(core_burst, "vector_done", "core", previous, core_prev_time);
    if (fit_start)
      stamp(core_burst, "fit_start", "core", previous, core_prev_time);
    if (stream_start)
      stamp(core_burst, "stream_start", "core", previous, core_prev_time);

    // Equalizer, transfers at this edge
    if (sym_valid && sym_ready && !symbol_seen) begin
      stamp(core_burst, "first_symbol", "core", core_edge, core_time);
      symbol_seen = 1'b1;
    end
    if (bm_valid && !metric_seen) begin
      stamp(core_burst, "first_acs", "core", previous, core_prev_time);
      metric_seen = 1'b1;
    end
    if (control_state == 3'd2) begin
      symbol_seen = 1'b0;
      metric_seen = 1'b0;
    end
    // Every end of an ACS run; the table takes the last one of a burst
    if (!acs_valid && acs_seen)
      stamp(core_burst, "last_acs", "core", previous, core_prev_time);
    acs_seen = acs_valid;
    if (fe_done)
      stamp(core_burst, "fe_done", "core", previous, core_prev_time);
    if (eq_done)
      stamp(core_burst, "eq_done", "core", previous, core_prev_time);

    // Output FIFO writes, at this edge
    if (push_word && fifo_ready && staged_first) begin
      stamp(core_burst, "fifo_first", "core", core_edge, core_time);
      first_pushed.push_back(core_burst);
    end
    if (push_word && fifo_ready && staged_last)
      stamp(core_burst, "fifo_last", "core", core_edge, core_time);
    if (control_state == 3'd4 && so_idle)
      stamp(core_burst, "so_idle", "core", core_edge, core_time);
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================
  logic snap_ack_seen   = 1'b0;
  logic status_ack_seen = 1'b0;

  always @(posedge ring_clk) begin
    ring_prev_time = ring_time;
    ring_time      = now_ps();
    if (ring_edge >= 0)
      clock_line("ring", ring_edge + 1, ring_time, ring_prev_time);
    ring_edge++;
    $display("LATENCY_EDGE ring %0d %0d", ring_edge, ring_time);

    if (snap_ack && !snap_ack_seen)
      stamp(core_burst, "snap_ack", "ring", ring_edge - 1, ring_prev_time);
    if (!snap_ack && snap_ack_seen)
      stamp(core_burst, "snap_ack_fall", "ring", ring_edge - 1, ring_prev_time);
    if (status_ack && !status_ack_seen)
      stamp(core_burst, "status_ack", "ring", ring_edge - 1, ring_prev_time);
    if (!status_ack && status_ack_seen)
      stamp(core_burst, "status_ack_fall", "ring", ring_edge - 1, ring_prev_time);
    snap_ack_seen   = snap_ack;
    status_ack_seen = status_ack;
  end

  // ==========================================================================
  // DSP port
  // ==========================================================================
  logic port_open = 1'b0;

  always @(posedge dsp_clk) begin
    dsp_prev_time = dsp_time;
    dsp_time      = now_ps();
    dsp_edge++;
    $display("LATENCY_EDGE dsp %0d %0d", dsp_edge, dsp_time);

    if (dsp_valid === 1'b1 && dsp_first === 1'b1 && !port_open) begin
      port_burst = first_pushed.size() > 0 ? first_pushed.pop_front() : -1;
      stamp(port_burst, "port_first", "dsp", dsp_edge, dsp_time);
      port_open = 1'b1;
    end
    if (dsp_valid === 1'b1 && dsp_ready === 1'b1) begin
      if (dsp_last === 1'b1)
        stamp(port_burst, "port_last", "dsp", dsp_edge, dsp_time);
      port_open = 1'b0;
    end
  end

endmodule

bind struvite_demod latency_probe u_latency_probe (
  .core_clk        (core_clk),
  .rx_clk          (rx_clk),
  .ring_clk        (ring_clk),
  .dsp_clk         (dsp_clk),
  .test_mode       (test_mode),
  .reset_pins      ({core_rst_n, rx_rst_n, dsp_rst_n, ring_rst_n}),
  .close_now       (u_rx_ingress.close_now),
  .open_half       (u_rx_ingress.open_half),
  .full            (full),
  .full_synced     (full_synced),
  .gate_enable     (u_clock_control.gate_enable),
  .control_state   (u_burst_control.state),
  .fe_half         (fe_half),
  .n_symbols       (n_symbols),
  .cfg             (cfg),
  .snap_request    (snap_request),
  .status_request  (status_request),
  .estimator_state (u_pilot_estimator.state),
  .vector_start    (fe_vector_start),
  .vector_done     (fe_vector_done),
  .fit_start       (fe_fit_start),
  .stream_start    (fe_stream_start),
  .fe_done         (fe_done),
  .sym_valid       (sym_valid),
  .sym_ready       (sym_ready),
  .bm_valid        (eq_bm_valid),
  .acs_valid       (eq_acs_valid),
  .eq_done         (eq_done),
  .push_word       (u_stream_out.push_word),
  .fifo_ready      (u_stream_out.fifo_ready),
  .staged_first    (u_stream_out.staged_first),
  .staged_last     (u_stream_out.staged_last),
  .so_idle         (so_idle),
  .snap_ack        (snap_ack),
  .status_ack      (status_ack),
  .dsp_valid       (dsp_valid),
  .dsp_ready       (dsp_ready),
  .dsp_first       (dsp_first),
  .dsp_last        (dsp_last)
);
