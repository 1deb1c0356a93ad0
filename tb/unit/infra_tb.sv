// ============================================================================
// infra_tb.sv
// Unit testbench for crossings, handshakes and resets
// ============================================================================

`timescale 1ns/1ps

module infra_tb;

  import struvite_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic rx_clk     = 1'b0;
  logic dsp_clk    = 1'b0;
  logic ring_clk   = 1'b0;
  logic dsp_run    = 1'b1;
  logic core_rst_n = 1'b1;
  logic rx_rst_n   = 1'b1;
  logic dsp_rst_n  = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode  = 1'b1;

  always #6.0 core_clk = ~core_clk;

  initial begin
    #2.3;
    forever #53.4 rx_clk = ~rx_clk;
  end

  initial begin
    #4.1;
    forever #50.0 ring_clk = ~ring_clk;
  end

  // dsp_clk stops low when dsp_run falls
  initial begin
    #1.7;
    forever begin
      #10.0;
      if (dsp_run || dsp_clk) begin
        dsp_clk = ~dsp_clk;
      end
    end
  end

  logic rx_reset_n;
  logic core_reset_n;
  logic dsp_reset_n;
  logic ring_reset_n;

  reset_sync u_rx_reset   (.clk(rx_clk),   .rst_n_in(rx_rst_n),   .test_mode(test_mode), .rst_n_out(rx_reset_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(test_mode), .rst_n_out(core_reset_n));
  reset_sync u_dsp_reset  (.clk(dsp_clk),  .rst_n_in(dsp_rst_n),  .test_mode(test_mode), .rst_n_out(dsp_reset_n));
  reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .test_mode(test_mode), .rst_n_out(ring_reset_n));

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic             rx_valid = 1'b0;
  logic             rx_first = 1'b0;
  logic             rx_last  = 1'b0;
  logic [23:0]      rx_data  = '0;
  logic             wr_en;
  logic             wr_half;
  logic [9:0]       wr_addr;
  logic [23:0]      wr_data;
  logic [1:0]       full;
  logic [1:0][10:0] half_count;
  logic [1:0][1:0]  half_number;
  logic [1:0]       taken;
  logic             drop_request;
  logic [7:0]       drop_count;
  logic             drop_ack;

  rx_ingress u_rx_ingress (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .rx_valid     (rx_valid),
    .rx_first     (rx_first),
    .rx_last      (rx_last),
    .rx_data      (rx_data),
    .wr_en        (wr_en),
    .wr_half      (wr_half),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .full         (full),
    .half_count   (half_count),
    .half_number  (half_number),
    .taken        (taken),
    .drop_request (drop_request),
    .drop_count   (drop_count),
    .drop_ack     (drop_ack)
  );

  logic        gclk;
  logic        fe_half;
  logic        buf_rd_en   = 1'b0;
  logic [9:0]  buf_rd_addr = '0;
  logic        buf_rd_valid;
  logic [23:0] buf_rd_data;

  burst_buffer u_burst_buffer (
    .wr_clk    (rx_clk),
    .wr_en     (wr_en),
    .wr_half   (wr_half),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_clk    (gclk),
    .rd_rst_n  (core_reset_n),
    .rd_half   (fe_half),
    .rd_en     (buf_rd_en),
    .rd_addr   (buf_rd_addr),
    .rd_valid  (buf_rd_valid),
    .rd_data   (buf_rd_data),
    .test_mode (1'b0)
  );


  logic [1:0] full_synced;
  logic       busy;
  logic       clear_request;
  logic       clear_request_synced;
  logic       clear_busy;

  clock_control u_clock_control (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .full                 (full),
    .taken                (taken),
    .busy                 (busy),
    .clear_request        (clear_request),
    .clear_busy           (clear_busy),
    .full_synced          (full_synced),
    .clear_request_synced (clear_request_synced),
    .gclk                 (gclk)
  );

  logic        snap_request;
  logic        snap_ack;
  config_t     snapshot;
  logic        fe_start;
  logic [10:0] fe_count;
  logic [9:0]  n_symbols;
  config_t     cfg;
  logic        fe_done      = 1'b0;
  logic        fe_phase     = 1'b0;
  logic [15:0] fe_frequency = '0;
  logic        eq_start;
  logic        eq_done      = 1'b0;
  logic        so_idle;
  logic        status_request;
  logic        status_ack;
  logic        status_phase;
  logic [9:0]  status_symbols;
  logic [15:0] status_frequency;

  burst_control u_burst_control (
    .clk              (gclk),
    .rst_n            (core_reset_n),
    .full_synced      (full_synced),
    .half_count       (half_count),
    .half_number      (half_number),
    .taken            (taken),
    .busy             (busy),
    .snap_request     (snap_request),
    .snap_ack         (snap_ack),
    .snapshot         (snapshot),
    .fe_start         (fe_start),
    .fe_half          (fe_half),
    .fe_count         (fe_count),
    .n_symbols        (n_symbols),
    .cfg              (cfg),
    .fe_done          (fe_done),
    .fe_phase         (fe_phase),
    .fe_frequency     (fe_frequency),
    .eq_start         (eq_start),
    .eq_done          (eq_done),
    .so_idle          (so_idle),
    .status_request   (status_request),
    .status_ack       (status_ack),
    .status_phase     (status_phase),
    .status_symbols   (status_symbols),
    .status_frequency (status_frequency)
  );

  logic        rev_we         = 1'b0;
  logic [5:0]  rev_addr       = '0;
  logic [7:0]  rev_data       = '0;
  logic        rev_block_done = 1'b0;
  logic [6:0]  rev_block_len  = '0;
  logic        rev_block_last = 1'b0;
  logic        rev_free;
  logic        dsp_valid;
  logic        dsp_first;
  logic        dsp_last;
  logic [31:0] dsp_data;
  logic        dsp_ready = 1'b0;

  stream_out u_stream_out (
    .clk                  (gclk),
    .rst_n                (core_reset_n),
    .rev_we               (rev_we),
    .rev_addr             (rev_addr),
    .rev_data             (rev_data),
    .rev_block_done       (rev_block_done),
    .rev_block_len        (rev_block_len),
    .rev_block_last       (rev_block_last),
    .rev_free             (rev_free),
    .so_idle              (so_idle),
    .clear_busy           (clear_busy),
    .clear_request_synced (clear_request_synced),
    .clear_request        (clear_request),
    .dsp_clk              (dsp_clk),
    .dsp_rst_n            (dsp_reset_n),
    .dsp_valid            (dsp_valid),
    .dsp_first            (dsp_first),
    .dsp_last             (dsp_last),
    .dsp_data             (dsp_data),
    .dsp_ready            (dsp_ready),
    .test_mode            (1'b0)
  );

  logic ring_in      = 1'b0;
  logic ring_shift   = 1'b0;
  logic ring_update  = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_out;

  reg_ring u_reg_ring (
    .clk              (ring_clk),
    .rst_n            (ring_reset_n),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_capture     (ring_capture),
    .ring_out         (ring_out),
    .snap_request     (snap_request),
    .snap_ack         (snap_ack),
    .snapshot         (snapshot),
    .status_request   (status_request),
    .status_ack       (status_ack),
    .status_phase     (status_phase),
    .status_symbols   (status_symbols),
    .status_frequency (status_frequency),
    .drop_request     (drop_request),
    .drop_ack         (drop_ack),
    .drop_count       (drop_count)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int errors   = 0;
  bit checking = 1'b0;

  typedef struct {
    int         id;
    int         count;
    logic [6:0] config_word;
  } burst_t;

  burst_t expected_bursts[$];
  burst_t sent_bursts[$];
  int     completed  = 0;
  int     cuts_allowed = 0;

  function automatic logic [23:0] sample_word(int id, int index);
    return {8'(id), 10'(index), 6'(index * 7 + id)};
  endfunction

  function automatic logic [7:0] symbol_byte(int id, int k);
    return 8'(id * 37 + k * 11 + 5);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================
  // Drives count samples of burst id. first and last may be left off to make
  // stray runs and unterminated bursts. With at_once the first sample is
  // driven without waiting for an edge, so it is transferred at the next one.
  task automatic rx_send(input int id, input int count, input bit mark_first, input bit mark_last,
                         input bit at_once = 1'b0);
    for (int i = 0; i < count; i++) begin
      if (i > 0 || !at_once) begin
        @(posedge rx_clk);
      end
      #1;
      rx_valid = 1'b1;
      rx_first = mark_first && i == 0;
      rx_last  = mark_last && i == count - 1;
      rx_data  = sample_word(id, i);
    end
    @(posedge rx_clk);
    #1;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_last  = 1'b0;
  endtask

  task automatic rx_burst(input int id, input int count, input bit accepted);
    burst_t burst;
    burst.id          = id;
    burst.count       = count;
    burst.config_word = 7'h7f;
    if (accepted) begin
      expected_bursts.push_back(burst);
    end
    rx_send(id, count, 1'b1, 1'b1);
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  // ==========================================================================
  // Core stub in place of the front end and the equalizer
  // ==========================================================================
  logic        stub_hold = 1'b0;
  logic [23:0] read_samples[$];

  // Stub inputs change 1 ns after the gated edge, clear of every sampling edge
  task automatic core_step();
    @(posedge gclk);
    #1;
  endtask

  always @(posedge gclk) begin
    if (buf_rd_valid) begin
      read_samples.push_back(buf_rd_data);
    end
  end

  task automatic stub_burst();
    burst_t     burst;
    int         count;
    int         symbols;
    int         id;
    int         blocks;
    logic [6:0] config_word;

    do @(posedge gclk); while (!fe_start);
    count       = int'(fe_count);
    symbols     = int'(n_symbols);
    config_word = 7'(cfg);
    read_samples.delete();

    if (expected_bursts.size() == 0) begin
      fail($sformatf("core started an unexpected burst of %0d samples", count));
      id = -1;
    end else begin
      burst = expected_bursts.pop_front();
      id    = burst.id;
      if (burst.count != count) begin
        fail($sformatf("burst %0d: count %0d, expected %0d", id, count, burst.count));
      end
      if (symbols != count / 2) begin
        fail($sformatf("burst %0d: n_symbols %0d", id, symbols));
      end
      if (burst.config_word != 7'h7f && burst.config_word != config_word) begin
        fail($sformatf("burst %0d: configuration %h, expected %h", id, config_word, burst.config_word));
      end
    end

    while (stub_hold) @(posedge gclk);

    // Read every sample of the half
    for (int i = 0; i < count; i++) begin
      core_step();
      buf_rd_en   = 1'b1;
      buf_rd_addr = 10'(i);
    end
    core_step();
    buf_rd_en = 1'b0;
    repeat (3) @(posedge gclk);
    if (read_samples.size() != count) begin
      fail($sformatf("burst %0d: %0d samples read back, expected %0d", id, read_samples.size(), count));
    end
    for (int i = 0; i < read_samples.size(); i++) begin
      if (read_samples[i] !== sample_word(id, i)) begin
        fail($sformatf("burst %0d: sample %0d is %h, expected %h", id, i, read_samples[i], sample_word(id, i)));
        break;
      end
    end
    if (id < 0) begin
      id = int'(read_samples[0][23:16]);
    end

    core_step();
    fe_phase     = id[0];
    fe_frequency = {8'(id), 8'h5a};
    fe_done      = 1'b1;
    core_step();
    fe_done = 1'b0;

    burst.id          = id;
    burst.count       = count;
    burst.config_word = config_word;
    sent_bursts.push_back(burst);

    // Decode blocks backwards into the reversal buffer
    blocks = (symbols + 63) / 64;
    for (int b = 0; b < blocks; b++) begin
      int length;
      length = (symbols - 64 * b) > 64 ? 64 : symbols - 64 * b;
      do @(posedge gclk); while (!rev_free);
      #1;
      for (int k = 64 * b + length - 1; k >= 64 * b; k--) begin
        rev_we   = 1'b1;
        rev_addr = 6'(k);
        rev_data = symbol_byte(id, k);
        core_step();
      end
      rev_we         = 1'b0;
      rev_block_done = 1'b1;
      rev_block_len  = 7'(length);
      rev_block_last = b == blocks - 1;
      core_step();
      rev_block_done = 1'b0;
    end
    eq_done = 1'b1;
    core_step();
    eq_done = 1'b0;
  endtask

  task automatic stub_idle();
    buf_rd_en      = 1'b0;
    fe_done        = 1'b0;
    eq_done        = 1'b0;
    rev_we         = 1'b0;
    rev_block_done = 1'b0;
  endtask

  // A core reset abandons the burst in the stub as in the real units
  initial begin
    forever begin
      wait (checking && core_reset_n);
      fork
        forever stub_burst();
        @(negedge core_reset_n);
      join_any
      disable fork;
      stub_idle();
    end
  end

  // ==========================================================================
  // DSP sink and checker
  // ==========================================================================
  int ready_percent = 100;
  int words_taken   = 0;
  int word_index    = 0;
  bit in_burst      = 1'b0;
  bit expect_first  = 1'b0;
  burst_t current;

  // After a clear of either side the next word must open a burst
  always @(negedge dsp_reset_n or posedge u_stream_out.u_fifo.read_ack) begin
    expect_first = 1'b1;
  end

  always @(posedge dsp_clk) begin
    dsp_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic check_word(input logic first, input logic last, input logic [31:0] data);
    int symbols;
    int words;
    logic [31:0] expected;

    if (expect_first && !first) begin
      fail($sformatf("word %h after a clear is not a first word", data));
    end
    expect_first = 1'b0;

    if (first) begin
      if (in_burst) begin
        if (cuts_allowed == 0) begin
          fail($sformatf("burst %0d cut at word %0d", current.id, word_index));
        end else begin
          cuts_allowed--;
        end
      end
      in_burst = 1'b0;
      while (sent_bursts.size() > 0) begin
        current = sent_bursts[0];
        if (data[7:0] == symbol_byte(current.id, 0)) begin
          break;
        end
        if (cuts_allowed == 0) begin
          fail($sformatf("burst %0d never sent", current.id));
        end else begin
          cuts_allowed--;
        end
        void'(sent_bursts.pop_front());
      end
      if (sent_bursts.size() == 0) begin
        fail($sformatf("first word %h matches no burst", data));
        return;
      end
      void'(sent_bursts.pop_front());
      in_burst   = 1'b1;
      word_index = 0;
    end else if (!in_burst) begin
      fail($sformatf("word %h without a first word", data));
      return;
    end

    symbols = current.count / 2;
    words   = (symbols + 3) / 4;
    for (int j = 0; j < 4; j++) begin
      int k;
      k = 4 * word_index + j;
      expected[8*j +: 8] = k < symbols ? symbol_byte(current.id, k) : 8'd0;
    end
    if (data !== expected) begin
      fail($sformatf("burst %0d word %0d is %h, expected %h", current.id, word_index, data, expected));
    end
    if (first != (word_index == 0) || last != (word_index == words - 1)) begin
      fail($sformatf("burst %0d word %0d flags first %b last %b", current.id, word_index, first, last));
    end
    word_index++;
    if (last) begin
      in_burst = 1'b0;
      completed++;
    end
  endtask

  always @(posedge dsp_clk) begin
    if (checking && dsp_valid && dsp_ready) begin
      words_taken++;
      check_word(dsp_first, dsp_last, dsp_data);
    end
  end

  // Withdrawn only by a reset: a held word must not change
  logic        offer_valid = 1'b0;
  logic [33:0] offer_word;

  always @(posedge dsp_clk) begin
    if (checking && offer_valid && dsp_reset_n && !dsp_valid && cuts_allowed == 0) begin
      fail("dsp_valid withdrawn without a reset");
    end
    if (checking && offer_valid && dsp_valid && {dsp_first, dsp_last, dsp_data} != offer_word) begin
      fail("word changed while on offer");
    end
    offer_valid <= dsp_valid && !dsp_ready;
    offer_word  <= {dsp_first, dsp_last, dsp_data};
  end

  // ==========================================================================
  // Output FIFO clear checks
  // ==========================================================================
  // Each side changes only on its own clock edge or its own reset.
  realtime write_side_event = 0.0;
  realtime read_side_event  = 0.0;

  always @(posedge gclk or negedge core_reset_n) begin
    write_side_event = $realtime;
  end

  always @(posedge dsp_clk or negedge dsp_reset_n) begin
    read_side_event = $realtime;
  end

  always @(u_stream_out.u_fifo.wr_binary or u_stream_out.u_fifo.wr_gray
           or u_stream_out.u_fifo.write_pending or u_stream_out.u_fifo.write_request
           or u_stream_out.u_fifo.write_clearing or u_stream_out.u_fifo.write_ack
           or u_stream_out.u_fifo.rd_gray_synced or u_stream_out.u_fifo.read_pending_synced
           or u_stream_out.u_fifo.read_ack_synced) begin
    if (checking && $realtime != write_side_event) begin
      fail("write side of the output FIFO changed off its own clock and reset");
    end
  end

  always @(u_stream_out.u_fifo.rd_binary or u_stream_out.u_fifo.rd_gray
           or u_stream_out.u_fifo.read_pending or u_stream_out.u_fifo.rd_clear_request
           or u_stream_out.u_fifo.read_clearing or u_stream_out.u_fifo.read_ack
           or u_stream_out.u_fifo.rd_valid or u_stream_out.u_fifo.wr_gray_synced
           or u_stream_out.u_fifo.write_pending_synced or u_stream_out.u_fifo.write_request_synced
           or u_stream_out.u_fifo.write_ack_synced) begin
    if (checking && $realtime != read_side_event) begin
      fail("read side of the output FIFO changed off its own clock and reset");
    end
  end

  // A clear request is withdrawn only after its acknowledge was seen
  logic read_request_held  = 1'b0;
  logic write_request_held = 1'b0;

  always @(posedge dsp_clk) begin
    if (checking && dsp_reset_n && read_request_held && !u_stream_out.u_fifo.rd_clear_request) begin
      fail("DSP-side clear request withdrawn before its acknowledge");
    end
    read_request_held <= u_stream_out.u_fifo.rd_clear_request && !u_stream_out.u_fifo.write_ack_synced;
  end

  always @(posedge gclk) begin
    if (checking && core_reset_n && write_request_held && !u_stream_out.u_fifo.write_request) begin
      fail("core-side clear request withdrawn before its acknowledge");
    end
    write_request_held <= u_stream_out.u_fifo.write_request && !u_stream_out.u_fifo.read_ack_synced;
  end

  // No word is offered while the DSP side clears, nor later than the third
  // dsp_clk edge after the core side starts its own clear.
  int core_clear_edges = 0;

  always @(posedge dsp_clk) begin
    if (u_stream_out.u_fifo.write_pending) begin
      core_clear_edges++;
    end else begin
      core_clear_edges = 0;
    end
    if (checking && dsp_valid && (core_clear_edges > 3 || u_stream_out.u_fifo.read_pending
                                  || u_stream_out.u_fifo.read_ack)) begin
      fail("word offered while the output FIFO is clearing");
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================
  task automatic ring_write_config(input logic [6:0] value);
    logic [63:0] word;
    word = {57'd0, value};
    for (int i = 0; i < 64; i++) begin
      @(posedge ring_clk);
      #1;
      ring_shift = 1'b1;
      ring_in    = word[i];
    end
    @(posedge ring_clk);
    #1;
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_update = 1'b0;
  endtask

  task automatic ring_read(output logic [63:0] word);
    @(posedge ring_clk);
    #1;
    ring_capture = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_capture = 1'b0;
    for (int i = 0; i < 64; i++) begin
      word[i] = ring_out;
      ring_shift = 1'b1;
      ring_in    = 1'b0;
      @(posedge ring_clk);
      #1;
    end
    ring_shift = 1'b0;
  endtask

  task automatic check_status(input int dropped, input int done_count, input string label);
    logic [63:0] word;
    ring_read(word);
    if (dropped >= 0 && int'(word[14:7]) != dropped) begin
      fail($sformatf("%s: dropped count %0d, expected %0d", label, word[14:7], dropped));
    end
    if (done_count >= 0 && int'(word[22:15]) != done_count) begin
      fail($sformatf("%s: completed count %0d, expected %0d", label, word[22:15], done_count));
    end
    if (word[63:60] != 4'd2 || word[59:51] != 0) begin
      fail($sformatf("%s: bits 63:51 %h, not revision 2 and zeros", label, word[63:51]));
    end
    $display("%0t status %s: config %h dropped %0d completed %0d phase %b symbols %0d frequency %h",
             $time, label, word[6:0], word[14:7], word[22:15], word[23], word[33:24], word[49:34]);
  endtask

  // ==========================================================================
  // Clock start and stop checks
  // ==========================================================================
  realtime full_rise[2];
  bit      full_wait[2];
  realtime last_gclk = 0.0;

  always @(posedge gclk) begin
    last_gclk = $realtime;
    for (int h = 0; h < 2; h++) begin
      if (full_wait[h]) begin
        full_wait[h] = 1'b0;
        if ($realtime - full_rise[h] > 72.0) begin
          fail($sformatf("first gated edge %0.1f ns after full", $realtime - full_rise[h]));
        end
      end
    end
  end

  always @(posedge full[0]) begin
    full_rise[0] = $realtime;
    full_wait[0] = core_reset_n;
  end

  always @(posedge full[1]) begin
    full_rise[1] = $realtime;
    full_wait[1] = core_reset_n;
  end

  always @(negedge core_reset_n) begin
    full_wait = '{default: 1'b0};
  end

  // Gate assertions on work in flight, as bound into the top level
  clock_gate_checks u_clock_gate_checks (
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

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_drained(input string label);
    int timeout;
    timeout = 0;
    while ((expected_bursts.size() != 0 || sent_bursts.size() != 0 || in_burst || busy) && timeout < 400000) begin
      @(posedge core_clk);
      timeout++;
    end
    if (timeout >= 400000) begin
      fail($sformatf("%s: traffic did not drain, %0d expected, %0d sent", label,
                     expected_bursts.size(), sent_bursts.size()));
      expected_bursts.delete();
      sent_bursts.delete();
    end
    repeat (40) @(posedge ring_clk);
  endtask

  // Delays chosen at run time, in whole nanoseconds
  task automatic delay_ns(input int ns);
    repeat (ns) #1;
  endtask

  task automatic pulse_reset(ref logic pin, input int width);
    pin = 1'b0;
    delay_ns(width);
    pin = 1'b1;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  int dropped_expected = 0;
  int completed_ring   = 0;

  initial begin
    logic [63:0] word;
    int          gclk_edges;

    // Power-up. The resets fall through the scan bypass, so that a
    // two-state start still gives every flop a reset edge.
    #50;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    dsp_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    checking   = 1'b1;
    #10;
    test_mode  = 1'b0;
    #440;
    ring_rst_n = 1'b1;
    #130;
    dsp_rst_n  = 1'b1;
    #70;
    rx_rst_n   = 1'b1;
    #90;
    core_rst_n = 1'b1;
    #2000;

    // ------------------------------------------------------------------------
    $display("%0t --- normal traffic", $time);
    ready_percent = 70;
    check_status(0, 0, "after power-up");
    rx_burst(1, 128, 1'b1);
    rx_burst(2, 1024, 1'b1);
    rx_idle(3);
    rx_burst(3, 129, 1'b1);

    // Burst 3 waits in half 0 while burst 2 is processed, so burst 4 must
    // wait for half 1 to be released.
    rx_idle(250);
    rx_burst(4, 64, 1'b1);
    wait_drained("normal");
    completed_ring += 4;
    check_status(0, completed_ring, "normal");

    // Stopped core clock between bursts
    gclk_edges = 0;
    fork
      begin
        repeat (200) @(posedge core_clk);
      end
      forever begin
        @(posedge gclk);
        gclk_edges++;
      end
    join_any
    disable fork;
    if (gclk_edges != 0) begin
      fail($sformatf("gated clock ran %0d edges while idle", gclk_edges));
    end

    // ------------------------------------------------------------------------
    $display("%0t --- drop rules", $time);
    rx_burst(10, 63, 1'b0);
    dropped_expected++;
    rx_send(11, 1, 1'b1, 1'b1);
    dropped_expected++;
    rx_send(12, 5, 1'b0, 1'b1);
    dropped_expected++;
    rx_send(13, 50, 1'b1, 1'b0);
    dropped_expected++;
    rx_burst(14, 80, 1'b1);
    rx_burst(15, 1025, 1'b0);
    dropped_expected++;
    wait_drained("drops");
    completed_ring += 1;

    stub_hold = 1'b1;
    rx_burst(16, 100, 1'b1);
    rx_burst(17, 100, 1'b1);
    rx_burst(18, 100, 1'b0);
    dropped_expected++;
    rx_idle(20);
    stub_hold = 1'b0;
    wait_drained("no free half");
    completed_ring += 2;
    check_status(dropped_expected, completed_ring, "drops");

    // ------------------------------------------------------------------------
    $display("%0t --- ring configuration", $time);
    ring_write_config(7'b1_0_0101_1);
    begin
      burst_t burst;
      burst.id          = 20;
      burst.count       = 200;
      burst.config_word = 7'b1_0_0101_1;
      expected_bursts.push_back(burst);
      rx_send(20, 200, 1'b1, 1'b1);
    end
    wait_drained("configuration");
    completed_ring += 1;
    ring_read(word);
    if (word[6:0] != 7'b1_0_0101_1) begin
      fail($sformatf("configuration read-back %h", word[6:0]));
    end
    if (word[33:24] != 10'd100 || word[49:34] != {8'd20, 8'h5a} || word[23] != 1'b0) begin
      fail($sformatf("last burst status %h", word));
    end

    // ------------------------------------------------------------------------
    $display("%0t --- dsp_clk stops and stalls", $time);
    ready_percent = 30;
    fork
      begin
        rx_burst(21, 1024, 1'b1);
        rx_burst(22, 300, 1'b1);
      end
      begin
        repeat (60) begin
          delay_ns($urandom_range(4000, 200));
          dsp_run = 1'b0;
          delay_ns($urandom_range(3000, 10));
          dsp_run = 1'b1;
        end
      end
    join
    dsp_run = 1'b0;
    #20000;
    dsp_run = 1'b1;
    wait_drained("dsp stalls");
    completed_ring += 2;
    ready_percent = 100;

    // ------------------------------------------------------------------------
    $display("%0t --- dsp reset in mid-burst", $time);
    fork
      rx_burst(30, 1024, 1'b1);
      begin
        wait (sent_bursts.size() != 0);
        wait (words_taken > 0 && in_burst && word_index > 40);
        cuts_allowed = 1;
        pulse_reset(dsp_rst_n, 45);
      end
    join
    rx_burst(31, 150, 1'b1);
    wait_drained("dsp reset");
    completed_ring += 2;
    if (cuts_allowed != 0) begin
      fail("dsp reset did not cut the burst");
      cuts_allowed = 0;
    end

    // DSP reset with the clock stopped, then a word at the first edge
    dsp_run = 1'b0;
    #100;
    dsp_rst_n = 1'b0;
    #300;
    dsp_rst_n = 1'b1;
    #300;
    dsp_run = 1'b1;
    rx_burst(32, 90, 1'b1);
    wait_drained("dsp reset, clock stopped");
    completed_ring += 1;

    // ------------------------------------------------------------------------
    $display("%0t --- core reset in mid-burst", $time);
    fork
      begin
        rx_burst(40, 1024, 1'b1);
        rx_burst(41, 200, 1'b1);
      end
      begin
        wait (sent_bursts.size() != 0 && sent_bursts[0].id == 40);
        wait (words_taken > 0 && in_burst && word_index > 20);
        cuts_allowed = 1;
        pulse_reset(core_rst_n, 40);
      end
    join
    wait_drained("core reset");
    completed_ring += 1;
    cuts_allowed = 0;

    // Core reset with a burst in progress and one waiting in half 1. The
    // reset frees half 0, which takes a newer burst while the core is held in
    // reset, so the older burst of half 1 must be taken first.
    stub_hold = 1'b1;
    rx_burst(42, 100, 1'b1);
    rx_burst(43, 120, 1'b1);
    rx_idle(4);
    core_rst_n = 1'b0;
    rx_idle(10);
    rx_burst(44, 140, 1'b1);
    rx_idle(4);
    stub_hold  = 1'b0;
    core_rst_n = 1'b1;
    wait_drained("core reset with a waiting half");
    completed_ring += 2;
    check_status(dropped_expected, completed_ring, "core reset");

    // ------------------------------------------------------------------------
    $display("%0t --- rx reset", $time);
    stub_hold = 1'b1;
    rx_burst(50, 100, 1'b1);
    rx_burst(51, 100, 1'b0);
    rx_idle(4);
    fork
      rx_send(52, 300, 1'b1, 1'b1);
      begin
        rx_idle(100);
        pulse_reset(rx_rst_n, 150);
      end
    join

    // Half 0 is still held by the core, so the next burst must go to half 1
    // and the one after it must be dropped.
    rx_burst(55, 100, 1'b1);
    rx_burst(56, 100, 1'b0);
    rx_idle(4);
    stub_hold = 1'b0;
    wait_drained("rx reset, waiting half");
    completed_ring += 2;
    check_status(2, completed_ring, "rx reset, held half");

    // First sample after the rx logic leaves reset finds no free half
    rx_rst_n = 1'b0;
    #400;
    rx_rst_n = 1'b1;
    @(posedge rx_reset_n);
    rx_send(53, 100, 1'b1, 1'b1, 1'b1);
    rx_burst(54, 100, 1'b1);
    wait_drained("rx reset, first sample");
    completed_ring += 1;
    dropped_expected = 1;
    check_status(dropped_expected, completed_ring, "rx reset");

    // ------------------------------------------------------------------------
    $display("%0t --- ring reset", $time);
    pulse_reset(ring_rst_n, 250);
    // A capture before the ring logic leaves reset is ignored and reads 0,
    // which the revision field tells from a real capture.
    repeat (4) @(posedge ring_clk);
    check_status(0, 0, "ring reset");
    ring_read(word);
    if (word[6:0] != 7'h24) begin
      fail($sformatf("configuration after ring reset %h", word[6:0]));
    end

    // Ring reset while a snapshot request waits
    ring_write_config(7'b0_1_0011_1);
    fork
      rx_burst(60, 100, 1'b1);
      begin
        wait (snap_request);
        pulse_reset(ring_rst_n, 150);
      end
    join
    wait_drained("ring reset during snapshot");
    rx_burst(61, 100, 1'b1);
    wait_drained("after ring reset");
    check_status(-1, 2, "ring reset during snapshot");

    // ------------------------------------------------------------------------
    errors += u_clock_control.gate_failures + u_clock_gate_checks.failures;
    if (errors == 0) begin
      $display("PASS infra_tb: %0d bursts delivered, %0d words", completed, words_taken);
      $finish;
    end else begin
      $fatal(1, "FAIL infra_tb: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL infra_tb: timeout");
  end

endmodule
