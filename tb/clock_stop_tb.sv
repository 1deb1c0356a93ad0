// ============================================================================
// clock_stop_tb.sv
// Core clock stops and dsp_clk stops against the model
// ============================================================================

`timescale 1ns/1ps

module clock_stop_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real RX_HALF   = 53.4;
  localparam real DSP_HALF  = 10.0;
  localparam real RING_HALF = 50.0;

  localparam int  CORE_CYCLE_LIMIT = 50000;
  localparam int  RANDOM_STOPS     = 100;
  localparam int  LONG_STOP_SYMBOL = 100;
  localparam real LONG_STOP        = 25000.0;
  localparam int  STRAND_CYCLES    = 5000;
  localparam real WATCHDOG_MARGIN  = 100000.0;
  localparam real MIN_CORE_PERIOD  = 5.0;

  // The core releases its half after the status handshake on ring_clk, which
  // ends well within 2 us of the last word reaching the DSP.
  localparam real SETTLE = 2000.0;

  // Idle gated edges allowed per gap
  localparam int IDLE_EDGE_LIMIT = 0;

  localparam int MAX_BURSTS  = 8;
  localparam int MAX_ENTRIES = 8;
  localparam int MAX_GAPS    = 8;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_WORDS   = 1024;
  localparam int MAX_ERRORS  = 12;

  localparam logic [6:0] CONFIG_RESET = 7'h24;

  // Revision in bits 63:60 of the status map. An older RTL is judged with
  // +status_revision=1 (release 2.1.1) or +status_revision=0 (release 2.1,
  // which reads 0 in bits 63:50).
  localparam logic [3:0] STATUS_REVISION = 4'd2;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period = 12.0;
  logic core_clk    = 1'b0;
  logic rx_clk      = 1'b0;
  logic dsp_clk     = 1'b0;
  logic ring_clk    = 1'b0;
  bit   random_hold = 1'b0;
  bit   long_hold   = 1'b0;
  int   dsp_edges   = 0;

  // core_clk period from +period_ns. Below 5 ns the window for the core
  // reset release in initial_resets closes.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < MIN_CORE_PERIOD) begin
      $display("FAIL clock_stop_tb: +period_ns %0.3f is under %0.1f ns", core_period, MIN_CORE_PERIOD);
      $fatal(1);
    end
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.9;
    forever #(RX_HALF) rx_clk = ~rx_clk;
  end

  initial begin
    #27.7;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // dsp_clk holds its level while either stop is on
  initial begin
    #3.1;
    forever begin
      #(DSP_HALF);
      if (random_hold || long_hold) begin
        wait (!random_hold && !long_hold);
        #(DSP_HALF);
      end
      dsp_clk = ~dsp_clk;
    end
  end

  always @(posedge dsp_clk)
    dsp_edges++;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        core_rst_n = 1'b1;
  logic        rx_rst_n   = 1'b1;
  logic        dsp_rst_n  = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rx_valid   = 1'b0;
  logic        rx_first   = 1'b0;
  logic        rx_last    = 1'b0;
  logic [23:0] rx_data    = '0;
  logic        dsp_ready  = 1'b0;
  logic        dsp_valid;
  logic        dsp_first;
  logic        dsp_last;
  logic [31:0] dsp_data;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_capture;
  logic        ring_out;
  logic [7:0]  scan_out;

  struvite_demod dut (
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  ring_master ring (
    .ring_clk     (ring_clk),
    .ring_out     (ring_out),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture)
  );

  bit monitor_armed = 1'b0;
  int monitor_errors;

  dsp_monitor monitor (
    .armed      (monitor_armed),
    .dsp_clk    (dsp_clk),
    .dsp_rst_n  (dsp_rst_n),
    .core_rst_n (core_rst_n),
    .dsp_valid  (dsp_valid),
    .dsp_first  (dsp_first),
    .dsp_last   (dsp_last),
    .dsp_data   (dsp_data),
    .dsp_ready  (dsp_ready),
    .errors     (monitor_errors)
  );

  // ==========================================================================
  // Root gate assertions
  // ==========================================================================
  // A survivor read registered at gated edge t is sampled by the macro at
  // t+1 and captured at t+2, so the access is held one gated edge past the
  // read enable.
  logic survivor_request;
  logic survivor_capture;
  logic survivor_access;

  assign survivor_request = dut.u_traceback.u_surv0.wr_en | dut.u_traceback.u_surv1.wr_en |
                            dut.u_traceback.u_surv0.rd_en | dut.u_traceback.u_surv1.rd_en;

  always @(posedge dut.gclk or negedge dut.core_reset_n)
    if (!dut.core_reset_n)
      survivor_capture <= 1'b0;
    else
      survivor_capture <= dut.u_traceback.u_surv0.rd_en | dut.u_traceback.u_surv1.rd_en;

  assign survivor_access = survivor_request | survivor_capture;

  // Checks held off until the reset pulse, because the pins start high and
  // the core leaves its synchronizer before any register has been reset
  logic checks_armed = 1'b0;
  logic checks_reset_n;

  assign checks_reset_n = dut.core_reset_n & checks_armed;

  clock_gate_checks gate_checks (
    .clk             (core_clk),
    .gclk            (dut.gclk),
    .rst_n           (checks_reset_n),
    .test_mode       (1'b0),
    .gate_enable     (dut.u_clock_control.gate_enable),
    .buffer_read     ({dut.buf_rd_en, dut.u_burst_buffer.read_pending}),
    .survivor_access (survivor_access),
    .eq_start        (dut.eq_start),
    .status_request  (dut.status_request),
    .rev_free        (dut.rev_free)
  );

  // ==========================================================================
  // Edge counts
  // ==========================================================================
  int  core_cycles  = 0;
  int  gated_edges  = 0;
  int  access_edges = 0;
  bit  counting     = 1'b0;

  always @(posedge core_clk)
    if (counting)
      core_cycles++;

  realtime last_gated_time = 0.0;

  always @(posedge dut.gclk) begin
    gated_edges++;
    last_gated_time = $realtime;
    if (survivor_access)
      access_edges++;
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  string first_error = "";
  int    errors      = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns %s", $realtime, message);
    if (first_error == "")
      first_error = message;
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  string       case_dir = "tests/cases";
  logic [25:0] rx_mem      [MAX_SAMPLES];
  logic [33:0] dsp_mem     [MAX_WORDS];
  logic [39:0] bursts_mem  [MAX_BURSTS];
  logic [31:0] status_mem  [MAX_BURSTS];
  int          burst_total = 0;
  int          burst_samples      [MAX_BURSTS];
  int          burst_sample_start [MAX_BURSTS];
  int          burst_words        [MAX_BURSTS];
  int          burst_word_start   [MAX_BURSTS];
  logic [6:0]  burst_config       [MAX_BURSTS];

  task automatic load_case(input string name);
    string prefix;
    int    samples;
    int    words;

    void'($value$plusargs("cases=%s", case_dir));
    prefix = {case_dir, "/", name};
    foreach (rx_mem[i]) rx_mem[i] = '1;
    foreach (dsp_mem[i]) dsp_mem[i] = '1;
    foreach (bursts_mem[i]) bursts_mem[i] = '1;
    foreach (status_mem[i]) status_mem[i] = '1;
    $readmemh({prefix, ".rx.hex"}, rx_mem);
    $readmemh({prefix, ".dsp.hex"}, dsp_mem);
    $readmemh({prefix, ".bursts.hex"}, bursts_mem);
    $readmemh({prefix, ".status.hex"}, status_mem);

    samples = 0;
    words   = 0;
    while (burst_total < MAX_BURSTS && bursts_mem[burst_total] !== '1) begin
      int b;
      b = burst_total;
      burst_samples[b]      = int'(bursts_mem[b][39:29]);
      burst_config[b]       = bursts_mem[b][28:22];
      burst_words[b]        = int'(bursts_mem[b][21:12]);
      burst_sample_start[b] = samples;
      burst_word_start[b]   = words;
      if (status_mem[b] === '1)
        fail($sformatf("case %s burst %0d has no status line", name, b));
      else if (status_mem[b][31:28] !== STATUS_REVISION || status_mem[b][16] !== bursts_mem[b][22])
        fail($sformatf("case %s burst %0d status line is not of revision %0d with its modulation", name, b,
                       STATUS_REVISION));
      if (rx_mem[samples][25] !== 1'b1 || rx_mem[samples + burst_samples[b] - 1][24] !== 1'b1)
        fail($sformatf("case %s burst %0d sample flags do not frame its samples", name, b));
      if (dsp_mem[words][33] !== 1'b1 || dsp_mem[words + burst_words[b] - 1][32] !== 1'b1)
        fail($sformatf("case %s burst %0d word flags do not frame its words", name, b));
      samples += burst_samples[b];
      words   += burst_words[b];
      burst_total++;
    end
    if (burst_total != 4)
      fail($sformatf("case %s has %0d bursts, expected 4", name, burst_total));
    if (dsp_mem[words - 1] === '1 || dsp_mem[words] !== '1)
      fail({"word count of case ", name, " does not match its stream file"});
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int      entry_tail = 0;
  int      entry_head = 0;
  int      word_index = 0;
  int      words_taken = 0;
  int      entry_burst        [MAX_ENTRIES];
  bit      entry_started      [MAX_ENTRIES];
  bit      entry_done         [MAX_ENTRIES];
  bit      entry_status_seen  [MAX_ENTRIES];
  realtime entry_last_sample  [MAX_ENTRIES];
  realtime entry_end_time     [MAX_ENTRIES];
  int      entry_edges_start  [MAX_ENTRIES];
  int      entry_edges        [MAX_ENTRIES];

  function automatic int push_entry(input int burst);
    int e;
    e = entry_tail;
    entry_tail++;
    entry_burst[e]       = burst;
    entry_started[e]     = 1'b0;
    entry_done[e]        = 1'b0;
    entry_status_seen[e] = 1'b0;
    return e;
  endfunction

  function automatic void take_word(input logic first, input logic last, input logic [31:0] data);
    int          e;
    logic [33:0] expected;

    words_taken++;
    if (entry_head >= entry_tail) begin
      fail($sformatf("unexpected word %b %b %08x", first, last, data));
      return;
    end
    e        = entry_head;
    expected = dsp_mem[burst_word_start[entry_burst[e]] + word_index];
    entry_started[e] = 1'b1;
    if ({first, last, data} !== expected)
      fail($sformatf("entry %0d word %0d: got %b %b %08x, expected %b %b %08x", e, word_index,
                     first, last, data, expected[33], expected[32], expected[31:0]));

    if (word_index == burst_words[entry_burst[e]] - 1) begin
      entry_done[e]     = 1'b1;
      entry_end_time[e] = $realtime;
      entry_edges[e]    = gated_edges - entry_edges_start[e];
      entry_head++;
      word_index = 0;
    end else begin
      word_index++;
    end
  endfunction

  bit sink_armed = 1'b0;

  always @(posedge dsp_clk)
    if (sink_armed && dsp_valid === 1'b1 && dsp_ready === 1'b1)
      take_word(dsp_first, dsp_last, dsp_data);

  // dsp_ready changes after the edge, mostly high
  always @(posedge dsp_clk) begin
    #2.0;
    dsp_ready = $urandom_range(0, 99) < 90;
  end

  // ==========================================================================
  // Random dsp_clk stops
  // ==========================================================================
  // Each stop starts and ends at a random 0.1 ns step, so dsp_clk comes back
  // at a new phase against the other three clocks.
  int random_stops = 0;
  bit stops_enabled = 1'b0;

  task automatic random_stopper();
    while (random_stops < RANDOM_STOPS) begin
      #($urandom_range(5000, 45000) * 0.1);
      wait (stops_enabled && !long_hold);
      random_hold = 1'b1;
      random_stops++;
      #($urandom_range(100, 15000) * 0.1);
      random_hold = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sample side
  // ==========================================================================
  realtime rx_edge_time = 0.0;

  task automatic rx_send(input bit first, input bit last, input logic [23:0] data);
    @(negedge rx_clk);
    rx_valid = 1'b1;
    rx_first = first;
    rx_last  = last;
    rx_data  = data;
    @(posedge rx_clk);
    rx_edge_time = $realtime;

    // Flags and data carry noise while rx_valid is low
    #2.0;
    rx_valid = 1'b0;
    rx_first = 1'($urandom);
    rx_last  = 1'($urandom);
    rx_data  = 24'($urandom);
  endtask

  // ==========================================================================
  // Register ring service
  // ==========================================================================
  bit          poll_enable     = 1'b0;
  bit          ring_busy       = 1'b0;
  bit          config_request  = 1'b0;
  logic [6:0]  config_value    = CONFIG_RESET;
  logic [6:0]  ring_config_now = CONFIG_RESET;
  int          completed_seen  = 0;
  int          status_next     = 0;
  int          captures        = 0;
  int          status_revision = STATUS_REVISION;

  initial void'($value$plusargs("status_revision=%d", status_revision));

  function automatic void check_status(input logic [63:0] word);
    int reports;

    captures++;
    if (word[63:51] !== {4'(status_revision), 9'd0})
      fail($sformatf("status bits 63:51 not revision %0d and zeros: %016x", status_revision, word));
    if (word[6:0] !== ring_config_now)
      fail($sformatf("configuration read-back %02x, expected %02x", word[6:0], ring_config_now));
    if (word[14:7] !== 8'd0)
      fail($sformatf("dropped_bursts %0d, expected 0", word[14:7]));

    reports = (int'(word[22:15]) - completed_seen) & 255;
    if (reports > 1)
      fail($sformatf("completed_bursts stepped by %0d between captures", reports));
    if (status_next + reports > entry_tail) begin
      fail($sformatf("completed_bursts %0d counts a burst that was not sent", word[22:15]));
      reports = entry_tail - status_next;
    end
    if (reports > 0) begin
      int          e;
      logic [31:0] status;
      e      = status_next + reports - 1;
      status = status_mem[entry_burst[e]];
      if (int'(word[33:24]) != int'(status[26:17]) || word[23] !== status[27] ||
          word[49:34] !== status[15:0] || word[50] !== (status[16] & (status_revision != 0)))
        fail($sformatf("entry %0d status N %0d phase %0d frequency %04x modulation %0d, expected %0d %0d %04x %0d",
                       e, word[33:24], word[23], word[49:34], word[50], status[26:17], status[27], status[15:0],
                       status[16]));
      entry_status_seen[e] = 1'b1;
      status_next += reports;
    end
    completed_seen = int'(word[22:15]);
  endfunction

  task automatic ring_service();
    logic [63:0] word;
    realtime     captured_at;
    forever begin
      if (config_request) begin
        ring_busy = 1'b1;
        ring.write_config(config_value);
        ring_config_now = config_value;
        config_request  = 1'b0;
        ring_busy       = 1'b0;
      end else if (poll_enable) begin
        ring_busy = 1'b1;
        ring.capture_read(word, captured_at);
        check_status(word);
        ring_busy = 1'b0;
      end else begin
        wait (config_request || poll_enable);
      end
    end
  endtask

  // ==========================================================================
  // Idle gaps
  // ==========================================================================
  int      gap_count = 0;
  bit      gap_open  = 1'b0;
  int      gap_start_edges;
  realtime gap_start_time;
  int      gap_edges  [MAX_GAPS];
  real     gap_length [MAX_GAPS];

  task automatic open_gap();
    gap_open        = 1'b1;
    gap_start_edges = gated_edges;
    gap_start_time  = $realtime;
  endtask

  // Closed at the rx_clk edge of the next burst's last sample, which is the
  // earliest event that can wake the core
  function automatic void close_gap();
    if (!gap_open) begin
      fail($sformatf("idle gap %0d was never opened", gap_count));
      return;
    end
    gap_open              = 1'b0;
    gap_edges[gap_count]  = gated_edges - gap_start_edges;
    gap_length[gap_count] = ($realtime - gap_start_time) / 1000.0;
    gap_count++;
  endfunction

  task automatic open_gap_after(input int e);
    wait (entry_done[e]);
    #(SETTLE);
    $display("NOTE last gated edge %0.0f ns after the last word of entry %0d",
             last_gated_time - entry_end_time[e], e);
    open_gap();
  endtask

  // ==========================================================================
  // Bursts
  // ==========================================================================
  // Entry number is entry_tail at the call. A configuration change is
  // written on the ring while the samples stream in, and must be done before
  // the last sample to apply to this burst (Struvite-DEMOD Interface
  // Specification, section 5.2).
  task automatic send_burst(input int burst, input bit closes_gap);
    int e;
    int start;
    int count;

    if (burst_config[burst] !== ring_config_now) begin
      config_value   = burst_config[burst];
      config_request = 1'b1;
    end
    e     = push_entry(burst);
    start = burst_sample_start[burst];
    count = burst_samples[burst];
    for (int i = 0; i < count; i++) begin
      if (i == count - 1 && config_request) begin
        fail($sformatf("burst %0d: configuration write still pending at the last sample", burst));
        wait (!config_request);
      end
      rx_send(i == 0, i == count - 1, rx_mem[start + i][23:0]);
    end
    entry_last_sample[e] = rx_edge_time;
    entry_edges_start[e] = gated_edges;
    if (closes_gap)
      close_gap();
  endtask

  // ==========================================================================
  // Long dsp_clk stops
  // ==========================================================================
  int  long_stops        = 0;
  int  stop_decisions    = 0;
  int  stop_full_edges   = 0;
  int  stop_writer_waits = 0;
  int  stop_gated_edges  = 0;
  bit  in_long_stop      = 1'b0;

  always @(posedge dut.gclk)
    if (in_long_stop) begin
      stop_gated_edges++;
      if (dut.dec_valid)
        stop_decisions++;
      if (!dut.u_stream_out.fifo_ready)
        stop_full_edges++;
      if (!dut.dec_allow)
        stop_writer_waits++;
    end

  task automatic long_stop_begin();
    wait (!random_hold);
    long_hold    = 1'b1;
    in_long_stop = 1'b1;
    long_stops++;
    #(DSP_HALF + 1.0);
  endtask

  task automatic long_stop_end(input int edges_before, input int words_before, input string what);
    if (dsp_edges != edges_before || words_taken != words_before)
      fail($sformatf("%s: dsp_clk ran during the stop", what));
    long_hold    = 1'b0;
    in_long_stop = 1'b0;
  endtask

  // 25 us stop at decision 100 of the 512-symbol burst
  task automatic stop_mid_burst();
    int edges_before;
    int words_before;
    int decision_index;

    do
      @(posedge dut.gclk);
    while (dut.dec_valid !== 1'b1 || dut.dec_index != 10'(LONG_STOP_SYMBOL));
    long_stop_begin();
    edges_before = dsp_edges;
    words_before = words_taken;
    #(LONG_STOP);
    decision_index = int'(dut.dec_index);
    long_stop_end(edges_before, words_before, "mid-burst stop");
    if (stop_gated_edges == 0)
      fail("mid-burst stop: the core clock stopped before the last word");
    if (stop_full_edges == 0)
      fail("mid-burst stop: the output FIFO never filled");
    $display("FIGURE stop_decisions %0d", stop_decisions);
    $display("FIGURE stop_fifo_full_edges %0d", stop_full_edges);
    $display("FIGURE stop_writer_wait_edges %0d", stop_writer_waits);
    $display("NOTE mid-burst stop ended at decision %0d", decision_index);
  endtask

  // Burst N stalled by the DSP while N+1 arrives whole
  int e_n;
  int e_next;

  task automatic stalled_pair(input int burst_n, input int burst_next);
    int edges_before;
    int words_before;

    if (burst_config[burst_next] !== burst_config[burst_n])
      fail("stalled pair: the second burst needs a configuration of its own");
    e_n = entry_tail;
    send_burst(burst_n, 1'b1);
    wait (entry_started[e_n]);
    long_stop_begin();
    edges_before = dsp_edges;
    words_before = words_taken;
    e_next = entry_tail;
    send_burst(burst_next, 1'b0);

    // Full flag across and the gate path settled, with N still in the core
    #3000.0;
    if (entry_done[e_n])
      fail("stalled pair: burst N ended before N+1 was complete");
    if (dut.u_clock_control.gate_enable !== 1'b1)
      fail("stalled pair: gate closed while N was stalled");
    long_stop_end(edges_before, words_before, "stalled pair");

    // N+1 needs about 1,700 core cycles once N is out
    fork
      begin
        fork
          wait (entry_done[e_next]);
          begin
            wait (entry_done[e_n]);
            #(STRAND_CYCLES * core_period);
            fail("stalled pair: burst N+1 stranded after burst N");
          end
        join_any
        disable fork;
      end
    join
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The pins start high and fall after a few edges, because a two-state
  // start gives no falling edge for the asynchronous resets.
  task automatic initial_resets();
    #450.0;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    dsp_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (5) @(negedge ring_clk);
        #($urandom_range(50, 400) * 0.1);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge rx_clk);
        #($urandom_range(50, 400) * 0.1);
        rx_rst_n = 1'b1;
      end
      // Released from 0.5 ns after a falling edge to 2 ns before the next rising one
      begin
        repeat (20) @(negedge core_clk);
        #($urandom_range(5, int'((core_period / 2.0 - 2.0) * 10.0)) * 0.1);
        core_rst_n = 1'b1;
      end
      begin
        repeat (20) @(negedge dsp_clk);
        #($urandom_range(10, 80) * 0.1);
        dsp_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge rx_clk);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  bit run_ended = 1'b0;

  task automatic run();
    int e;

    load_case("qpsk");
    initial_resets();
    checks_armed  = 1'b1;
    counting      = 1'b1;
    monitor_armed = 1'b1;
    sink_armed    = 1'b1;
    poll_enable   = 1'b1;
    stops_enabled = 1'b1;
    fork
      ring_service();
      random_stopper();
    join_none

    // Four bursts, each followed by a core clock stop
    #(SETTLE);
    open_gap();
    e = entry_tail;
    send_burst(1, 1'b1);
    fork open_gap_after(e); join_none
    wait (entry_done[e]);

    fork stop_mid_burst(); join_none
    e = entry_tail;
    send_burst(3, 1'b1);
    fork open_gap_after(e); join_none
    wait (entry_done[e]);

    e = entry_tail;
    send_burst(2, 1'b1);
    fork open_gap_after(e); join_none
    wait (entry_done[e]);

    e = entry_tail;
    send_burst(0, 1'b1);
    fork open_gap_after(e); join_none
    wait (entry_done[e]);

    // Stalled pair, then the last stop
    e = entry_tail + 1;
    stalled_pair(1, 0);
    wait (entry_done[e]);
    #(SETTLE);
    open_gap();
    #10000.0;
    close_gap();

    // Last status, and nothing more on the stream
    stops_enabled = 1'b0;
    wait (captures > 0 && status_next == entry_tail);
    run_ended = 1'b1;
  endtask

  // The margin is waited first, so that core_period already holds the
  // plusarg when the cycle limit is turned into time.
  task automatic watchdog();
    #(WATCHDOG_MARGIN);
    #(CORE_CYCLE_LIMIT * core_period);
    fail($sformatf("watchdog at %0.0f us: %0d of %0d bursts done, %0d words, %0d statuses",
                   $realtime / 1000.0, entry_head, entry_tail, words_taken, status_next));
    run_ended = 1'b1;
  endtask

  task automatic verdict();
    int total;

    for (int e = 0; e < entry_tail; e++) begin
      if (!entry_done[e])
        fail($sformatf("entry %0d incomplete", e));
      else if (entry_edges[e] <= 0)
        fail($sformatf("entry %0d: no gated core edge during the burst", e));
      if (!entry_status_seen[e])
        fail($sformatf("entry %0d: status never seen on the ring", e));
    end
    if (entry_tail != 6)
      fail($sformatf("%0d bursts sent, expected 6", entry_tail));
    if (gap_count != 6)
      fail($sformatf("%0d idle gaps measured, expected 6", gap_count));
    for (int g = 0; g < gap_count; g++)
      if (gap_edges[g] > IDLE_EDGE_LIMIT)
        fail($sformatf("idle gap %0d: %0d gated core edges", g, gap_edges[g]));
    if (random_stops != RANDOM_STOPS)
      fail($sformatf("%0d random dsp_clk stops, expected %0d", random_stops, RANDOM_STOPS));
    if (long_stops != 2)
      fail($sformatf("%0d long dsp_clk stops, expected 2", long_stops));
    if (core_cycles > CORE_CYCLE_LIMIT)
      fail($sformatf("run took %0d core cycles, limit %0d", core_cycles, CORE_CYCLE_LIMIT));
    if (access_edges == 0)
      fail("no survivor memory access seen by the gate checker");

    $display("NOTE core_clk period %0.3f ns", core_period);
    $display("FIGURE core_cycles %0d", core_cycles);
    $display("FIGURE dsp_stops %0d", random_stops + long_stops);
    for (int g = 0; g < gap_count; g++)
      $display("FIGURE idle_gated_edges gap %0d %0d (%0.1f us)", g, gap_edges[g], gap_length[g]);
    for (int e = 0; e < entry_tail; e++)
      $display("FIGURE burst_gated_edges entry %0d %0d", e, entry_edges[e]);
    $display("FIGURE survivor_access_edges %0d", access_edges);

    total = errors + monitor_errors + gate_checks.failures + dut.u_clock_control.gate_failures;
    if (total == 0) begin
      $display("PASS clock_stop_tb: %0d bursts, %0d words, %0d captures", entry_tail, words_taken, captures);
      $finish;
      return;
    end
    if (first_error == "")
      first_error = monitor.first_message;
    if (first_error == "")
      first_error = "gate assertion";
    $display("FAIL clock_stop_tb: %0d errors, first: %s", total, first_error);
    $fatal(1);
  endtask

  always @(errors or monitor_errors)
    if (errors + monitor_errors >= MAX_ERRORS)
      run_ended = 1'b1;

  initial begin
    fork
      run();
      watchdog();
    join_none
    wait (run_ended);
    verdict();
  end

endmodule
