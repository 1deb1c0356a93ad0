// ============================================================================
// struvite_demod_tb.sv
// Self-checking top-level testbench of the demodulator
// ============================================================================

`timescale 1ns/1ps

module struvite_demod_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real RX_HALF        = 53.4;
  localparam real DSP_HALF       = 10.0;
  localparam real DSP_FAST_HALF  = 4.0;
  localparam real RING_HALF      = 50.0;
  localparam real NOMINAL_PERIOD = 12.0;
  localparam real DROP_LATENCY   = 2500.0;
  localparam real RELEASE_MARGIN = 6000.0;

  localparam int MAX_ENTRIES  = 64;
  localparam int MAX_BURSTS   = 24;
  localparam int MAX_SAMPLES  = 12288;
  localparam int MAX_WORDS    = 2048;
  localparam int MAX_ERRORS   = 12;

  localparam logic [6:0] CONFIG_RESET = 7'h24;

  // Revision in bits 63:60 of the status map and in the cases' status
  // lines. An older RTL is judged with +status_revision=1 (release 2.1.1) or
  // +status_revision=0 (release 2.1, which reads 0 in bits 63:50).
  localparam logic [3:0] STATUS_REVISION = 4'd2;

  localparam int STATUS_NONE = 0;
  localparam int STATUS_YES  = 1;

  localparam int ENTRY_PENDING = 0;
  localparam int ENTRY_STARTED = 1;
  localparam int ENTRY_DONE    = 2;
  localparam int ENTRY_CUT     = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MANUAL = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period = NOMINAL_PERIOD;
  real  dsp_half    = DSP_HALF;
  logic core_clk    = 1'b0;
  logic rx_clk      = 1'b0;
  logic dsp_clk     = 1'b0;
  logic ring_clk    = 1'b0;
  bit   dsp_hold    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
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

  // Stoppable dsp_clk, held at its present level
  initial begin
    #3.1;
    forever begin
      #(dsp_half);
      if (dsp_hold) begin
        wait (!dsp_hold);
        #(dsp_half);
      end
      dsp_clk = ~dsp_clk;
    end
  end

  // Delay of a core reset pin after a falling core_clk edge, 0.5 ns up to
  // longest tenths of a ns, and always 1 ns or more before the rising edge
  function automatic real core_pin_delay(input int longest);
    int limit;
    limit = int'($floor(10.0 * (core_period / 2.0 - 1.0)));
    if (limit > longest)
      limit = longest;
    return $urandom_range(5, limit) * 0.1;
  endfunction

  // A new half period is set 1 ns after a rising edge, so the half in
  // progress keeps its length and no pulse is cut short
  task automatic set_dsp_half(input real half);
    @(posedge dsp_clk);
    #1.0;
    dsp_half = half;
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        core_rst_n   = 1'b1;
  logic        rx_rst_n     = 1'b1;
  logic        dsp_rst_n    = 1'b1;
  logic        ring_rst_n   = 1'b1;
  logic        rx_valid     = 1'b0;
  logic        rx_first     = 1'b0;
  logic        rx_last      = 1'b0;
  logic [23:0] rx_data      = '0;
  logic        dsp_ready    = 1'b0;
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

  // The busy_core run keeps test_mode high, with scan_en low. The reset pins
  // then act directly and the root gate stays open, and every burst must
  // still come out exactly.
  logic test_mode = 1'b0;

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
    .test_mode    (test_mode),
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
  // Error reporting
  // ==========================================================================
  string test_name   = "";
  string first_error = "";
  int    errors      = 0;

  // Name of the reset case in progress, put in front of every error while
  // it runs, so that an error raised by the scoreboard names the case too
  string case_label  = "";

  function automatic void fail(input string message);
    string text;
    text = (case_label == "") ? message : {case_label, ": ", message};
    errors++;
    $display("ERROR %0.1f ns %s", $realtime, text);
    if (first_error == "")
      first_error = text;
  endfunction

  function automatic void case_fail(input string name, input string message);
    string saved;
    saved      = case_label;
    case_label = name;
    fail(message);
    case_label = saved;
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  logic [25:0] rx_mem     [MAX_SAMPLES];
  logic [33:0] dsp_mem    [MAX_WORDS];
  int          rx_total   = 0;
  int          dsp_total  = 0;
  int          burst_total = 0;
  int          burst_sample_start [MAX_BURSTS];
  int          burst_samples      [MAX_BURSTS];
  int          burst_word_start   [MAX_BURSTS];
  int          burst_words        [MAX_BURSTS];
  logic [6:0]  burst_config       [MAX_BURSTS];
  logic [31:0] burst_status       [MAX_BURSTS];
  bit          burst_vectored     [MAX_BURSTS];
  int          burst_shifts       [MAX_BURSTS];
  int          burst_disturbed    [MAX_BURSTS];

  logic [25:0] rx_file        [8192];
  logic [33:0] dsp_file       [1024];
  logic [39:0] bursts_file    [8];
  logic [31:0] status_file    [8];
  logic [9:0]  disturbed_file [8];

  // Load one case after the ones already loaded, and return its first burst
  function automatic int load_case(input string name);
    string prefix;
    int    first_burst;
    int    count;
    int    samples;
    int    words;

    prefix = {"tests/cases/", name};
    foreach (rx_file[i]) rx_file[i] = '1;
    foreach (dsp_file[i]) dsp_file[i] = '1;
    foreach (bursts_file[i]) bursts_file[i] = '1;
    foreach (status_file[i]) status_file[i] = '1;
    foreach (disturbed_file[i]) disturbed_file[i] = '1;
    $readmemh({prefix, ".rx.hex"}, rx_file);
    $readmemh({prefix, ".dsp.hex"}, dsp_file);
    $readmemh({prefix, ".bursts.hex"}, bursts_file);
    $readmemh({prefix, ".status.hex"}, status_file);
    if (name == "reliability")
      $readmemh({prefix, ".disturbed.hex"}, disturbed_file);

    count = 0;
    while (count < 8 && bursts_file[count] !== '1)
      count++;
    if (count == 0)
      fail({"no bursts in case ", name});

    first_burst = burst_total;
    samples     = 0;
    words       = 0;
    for (int b = 0; b < count; b++) begin
      int id;
      id = burst_total;
      burst_total++;
      burst_samples[id]      = int'(bursts_file[b][39:29]);
      burst_config[id]       = bursts_file[b][28:22];
      burst_words[id]        = int'(bursts_file[b][21:12]);
      burst_sample_start[id] = rx_total + samples;
      burst_word_start[id]   = dsp_total + words;
      burst_status[id]       = status_file[b];
      burst_disturbed[id]    = (name == "reliability") ? int'(disturbed_file[b]) : -1;
      burst_vectored[id]     = bursts_file[b][5];
      burst_shifts[id]       = int'(bursts_file[b][4:0]);

      // Framing of the files themselves
      if (status_file[b] === '1)
        fail($sformatf("case %s burst %0d has no status line", name, b));
      else if (status_file[b][31:28] !== STATUS_REVISION || status_file[b][16] !== bursts_file[b][22])
        fail($sformatf("case %s burst %0d status line is not of revision %0d with its modulation", name, b,
                       STATUS_REVISION));
      if (rx_file[samples][25] !== 1'b1 || rx_file[samples + burst_samples[id] - 1][24] !== 1'b1)
        fail($sformatf("case %s burst %0d sample flags do not frame %0d samples", name, b, burst_samples[id]));
      if (burst_words[id] != (burst_samples[id] / 2 + 3) / 4)
        fail($sformatf("case %s burst %0d word count does not match its samples", name, b));
      if (dsp_file[words][33] !== 1'b1 || dsp_file[words + burst_words[id] - 1][32] !== 1'b1)
        fail($sformatf("case %s burst %0d word flags do not frame %0d words", name, b, burst_words[id]));
      if (burst_disturbed[id] >= burst_samples[id] / 2)
        fail($sformatf("case %s burst %0d has no disturbed symbol", name, b));
      if (bursts_file[b][11:6] !== '0)
        fail($sformatf("case %s burst %0d has bits 11:6 set", name, b));
      samples += burst_samples[id];
      words   += burst_words[id];
    end
    if (rx_file[samples - 1] === '1 || rx_file[samples] !== '1)
      fail({"sample count of case ", name, " does not match its samples file"});
    if (dsp_file[words - 1] === '1 || dsp_file[words] !== '1)
      fail({"word count of case ", name, " does not match its stream file"});

    for (int i = 0; i < samples; i++)
      rx_mem[rx_total + i] = rx_file[i];
    for (int i = 0; i < words; i++)
      dsp_mem[dsp_total + i] = dsp_file[i];
    rx_total  += samples;
    dsp_total += words;
    return first_burst;
  endfunction

  // ==========================================================================
  // Scoreboard of expected bursts, in burst number order
  // ==========================================================================
  int         entry_tail = 0;
  int         entry_head = 0;
  int         word_index = 0;
  int         started_count = 0;
  int         words_taken = 0;
  int         bursts_done = 0;
  int         entry_burst       [MAX_ENTRIES];
  int         entry_words       [MAX_ENTRIES];
  int         entry_symbols     [MAX_ENTRIES];
  logic [6:0] entry_config      [MAX_ENTRIES];
  int         entry_status      [MAX_ENTRIES];
  int         entry_state       [MAX_ENTRIES];
  bit         entry_may_cut     [MAX_ENTRIES];
  bit         entry_must_cut    [MAX_ENTRIES];
  bit         entry_half_free   [MAX_ENTRIES];
  realtime    entry_last_sample [MAX_ENTRIES];
  realtime    entry_first_time  [MAX_ENTRIES];
  realtime    entry_end_time    [MAX_ENTRIES];
  int         entry_rel_hit     [MAX_ENTRIES];
  int         entry_rel_other   [MAX_ENTRIES];
  bit         entry_placed      [MAX_ENTRIES];
  bit         entry_fast        [MAX_ENTRIES];
  bit         entry_held        [MAX_ENTRIES];
  int         worst_cycles = 0;

  // Case burst, or -1 for a made-up one
  function automatic int push_entry(input int burst, input int symbols, input logic [6:0] config_value);
    int e;
    e = entry_tail;
    if (e >= MAX_ENTRIES) begin
      fail("scoreboard full");
      return 0;
    end
    entry_tail++;
    entry_burst[e]       = burst;
    entry_symbols[e]     = (burst >= 0) ? burst_samples[burst] / 2 : symbols;
    entry_words[e]       = (entry_symbols[e] + 3) / 4;
    entry_config[e]      = config_value;
    entry_status[e]      = STATUS_YES;
    entry_state[e]       = ENTRY_PENDING;
    entry_may_cut[e]     = 1'b0;
    entry_must_cut[e]    = 1'b0;
    entry_half_free[e]   = 1'b0;
    entry_last_sample[e] = 0.0;
    entry_first_time[e]  = 0.0;
    entry_end_time[e]    = 0.0;
    entry_rel_hit[e]     = -1;
    entry_rel_other[e]   = 16;
    entry_placed[e]      = 1'b0;
    entry_fast[e]        = 1'b0;
    entry_held[e]        = 1'b0;
    entry_first_word[e]  = -1;
    entry_word_count[e]  = 0;
    entry_release[e].delete();
    return e;
  endfunction

  function automatic logic [33:0] expected_word(input int e, input int index);
    logic [33:0] word;
    if (entry_burst[e] >= 0)
      return dsp_mem[burst_word_start[entry_burst[e]] + index];
    word = '0;
    word[33] = index == 0;
    word[32] = index == entry_words[e] - 1;
    return word;
  endfunction

  // Made-up burst, padding and QPSK fields only
  function automatic void check_made_up_word(input int e, input int index, input logic [31:0] data);
    for (int j = 0; j < 4; j++) begin
      if (4 * index + j >= entry_symbols[e] && data[8*j +: 8] != 8'd0)
        fail($sformatf("entry %0d word %0d: byte %0d past the last symbol is not 0", e, index, j));
      if (entry_config[e][0] == 1'b0 && data[8*j + 6 +: 2] != 2'd0)
        fail($sformatf("entry %0d word %0d: pi/4-QPSK symbol %0d has bits 3:2 set", e, index, j));
    end
  endfunction

  function automatic void note_reliability(input int e, input int index, input logic [31:0] data);
    int target;
    target = burst_disturbed[entry_burst[e]];
    for (int j = 0; j < 4; j++) begin
      int symbol;
      int reliability;
      symbol      = 4 * index + j;
      reliability = int'(data[8*j +: 4]);
      if (symbol == target)
        entry_rel_hit[e] = reliability;
      else if (symbol < entry_symbols[e] && reliability < entry_rel_other[e])
        entry_rel_other[e] = reliability;
    end
  endfunction

  logic [33:0] last_taken_word = '0;

  function automatic void take_word(input logic first, input logic last, input logic [31:0] data);
    int          e;
    logic [33:0] expected;

    words_taken++;
    last_taken_word = {first, last, data};
    if (entry_head >= entry_tail) begin
      fail($sformatf("unexpected word %b %b %08x", first, last, data));
      return;
    end
    e = entry_head;

    // A word with dsp_first in mid-burst ends a burst that a reset cut short
    if (word_index > 0 && first) begin
      if (!entry_may_cut[e]) begin
        fail($sformatf("entry %0d cut short after %0d of %0d words", e, word_index, entry_words[e]));
      end
      entry_state[e]    = ENTRY_CUT;
      entry_end_time[e] = $realtime;
      entry_head++;
      word_index = 0;
      if (entry_head >= entry_tail) begin
        fail($sformatf("unexpected burst start %08x", data));
        return;
      end
      e = entry_head;
    end

    if (word_index == 0) begin
      entry_state[e]      = ENTRY_STARTED;
      entry_first_time[e] = $realtime;
      started_count       = e + 1;
    end

    if (word_index >= entry_words[e]) begin
      fail($sformatf("entry %0d runs past its %0d words", e, entry_words[e]));
      return;
    end

    note_word_timing(e, word_index);
    expected = expected_word(e, word_index);
    if (entry_burst[e] >= 0) begin
      if ({first, last, data} !== expected)
        fail($sformatf("entry %0d word %0d: got %b %b %08x, expected %b %b %08x", e, word_index,
                       first, last, data, expected[33], expected[32], expected[31:0]));
      if (burst_disturbed[entry_burst[e]] >= 0)
        note_reliability(e, word_index, data);
    end else begin
      if ({first, last} !== expected[33:32])
        fail($sformatf("entry %0d word %0d: flags %b %b, expected %b %b", e, word_index,
                       first, last, expected[33], expected[32]));
      check_made_up_word(e, word_index, data);
    end

    if (last) begin
      int cycles;
      entry_state[e]    = ENTRY_DONE;
      entry_end_time[e] = $realtime;
      cycles = int'($ceil(($realtime - entry_last_sample[e]) / core_period));
      if (cycles > worst_cycles)
        worst_cycles = cycles;
      entry_head++;
      bursts_done++;
      word_index = 0;
    end else begin
      word_index++;
    end
  endfunction

  // Transfers
  bit sink_armed = 1'b0;

  // Edge record, then the word offered and taken at this edge
  always @(posedge dsp_clk) begin
    int position;
    position = dsp_edge.size();
    dsp_edge.push_back($realtime);
    dsp_ready_low.push_back(((position > 0) ? dsp_ready_low[position - 1] : 0) + int'(dsp_ready !== 1'b1));
    dsp_slow.push_back(((position > 0) ? dsp_slow[position - 1] : 0)
                       + int'(position > 0 && $realtime - dsp_edge[position - 1] > 3.0 * core_period));
    if (dsp_valid !== 1'b1)
      offer_edge = -1;
    else if (offer_edge < 0)
      offer_edge = position;
    if (sink_armed && dsp_valid === 1'b1 && dsp_ready === 1'b1) begin
      take_word(dsp_first, dsp_last, dsp_data);
      offer_edge = -1;
    end
  end

  // ==========================================================================
  // DSP side stimulus
  // ==========================================================================
  int ready_mode    = READY_LOW;
  int ready_percent = 70;

  always @(posedge dsp_clk) begin
    #2.0;
    case (ready_mode)
      READY_HIGH:   dsp_ready = 1'b1;
      READY_LOW:    dsp_ready = 1'b0;
      READY_RANDOM: dsp_ready = $urandom_range(0, 99) < ready_percent;
      default:      ;
    endcase
  end

  // Random dsp_clk stops
  bit stalls_enabled = 1'b0;
  int stall_count    = 0;

  task automatic random_stalls(input int max_gap_ns, input int max_stop_ns);
    while (stalls_enabled) begin
      #($urandom_range(20, max_gap_ns) * 1.0 + $urandom_range(0, 9) * 0.1);
      if (!stalls_enabled)
        break;
      dsp_hold = 1'b1;
      stall_count++;
      #($urandom_range(15, max_stop_ns) * 1.0);
      dsp_hold = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sample side stimulus and framing reference
  // ==========================================================================
  int      rx_release_edges = 0;
  realtime rx_edge_time     = 0.0;
  bit      frame_open       = 1'b0;
  bit      frame_discard    = 1'b0;
  int      frame_count      = 0;
  bit      force_no_free    = 1'b0;
  int      rx_drops         = 0;
  int      drop_field       = 0;
  realtime drop_time        = 0.0;

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n)
      rx_release_edges <= 0;
    else if (rx_release_edges < 3)
      rx_release_edges <= rx_release_edges + 1;

  // An rx reset drops the open burst without counting it and clears the
  // domain's counter. The status field keeps its value until the next drop.
  always @(negedge rx_rst_n) begin
    frame_open    = 1'b0;
    frame_discard = 1'b0;
    rx_drops      = 0;
  end

  function automatic void frame_drop();
    rx_drops++;
    drop_field = rx_drops % 256;
    drop_time  = rx_edge_time;
  endfunction

  // Drop rules, 1 when the sample closes an accepted burst
  function automatic bit frame_sample(input bit first, input bit last, input bit no_free);
    if (first) begin
      if (frame_open)
        frame_drop();
      frame_open    = 1'b0;
      frame_discard = 1'b0;
      frame_count   = 1;
      if (no_free) begin
        frame_drop();
        frame_discard = !last;
      end else if (last) begin
        frame_drop();
      end else begin
        frame_open = 1'b1;
      end
      return 1'b0;
    end

    if (frame_open) begin
      frame_count++;
      if (frame_count > 1024) begin
        frame_drop();
        frame_open    = 1'b0;
        frame_discard = !last;
        return 1'b0;
      end
      if (last) begin
        frame_open = 1'b0;
        if (frame_count < 64) begin
          frame_drop();
          return 1'b0;
        end
        return 1'b1;
      end
      return 1'b0;
    end

    if (frame_discard) begin
      frame_discard = !last;
      return 1'b0;
    end

    frame_drop();
    frame_discard = !last;
    return 1'b0;
  endfunction

  // One sample, set up at the falling edge and taken at the rising edge.
  // The edge count is read at the falling edge, where it cannot move.
  task automatic rx_send(input bit first, input bit last, input logic [23:0] data, output bit accepted);
    int edges;
    @(negedge rx_clk);
    edges    = rx_release_edges;
    rx_valid = 1'b1;
    rx_first = first;
    rx_last  = last;
    rx_data  = data;
    @(posedge rx_clk);
    rx_edge_time = $realtime;
    accepted = 1'b0;
    if (edges >= 2 && rx_rst_n === 1'b1)
      accepted = frame_sample(first, last, force_no_free || edges == 2);

    // Flags and data carry noise while rx_valid is low
    #2.0;
    rx_valid = 1'b0;
    rx_first = 1'($urandom);
    rx_last  = 1'($urandom);
    rx_data  = 24'($urandom);
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  function automatic logic [23:0] sample_of(input int burst, input int index);
    return rx_mem[burst_sample_start[burst] + index % burst_samples[burst]][23:0];
  endfunction

  // Sample slice, wrapping for long runs
  task automatic send_slice(input int burst, input int from, input int count,
                            input bit first, input bit last);
    bit accepted;
    for (int i = 0; i < count; i++)
      rx_send(first && i == 0, last && i == count - 1, sample_of(burst, from + i), accepted);
  endtask

  task automatic send_strays(input int count, input bit last);
    send_slice(0, 7, count, 1'b0, last);
  endtask

  // ==========================================================================
  // Register ring service
  // ==========================================================================
  bit          poll_enable     = 1'b0;
  bit          ring_busy       = 1'b0;
  bit          config_request  = 1'b0;
  logic [6:0]  config_value    = CONFIG_RESET;
  logic [6:0]  ring_config_now = CONFIG_RESET;
  int          status_next     = 0;
  int          status_last     = -1;
  int          completed_seen  = 0;
  int          captures        = 0;
  logic [63:0] last_capture    = '0;

  int status_revision = STATUS_REVISION;

  function automatic void check_status(input logic [63:0] word, input realtime captured_at);
    int reports;

    captures++;
    last_capture = word;
    if (word[63:51] !== {4'(status_revision), 9'd0})
      fail($sformatf("status bits 63:51 not revision %0d and zeros: %016x", status_revision, word));
    if (word[6:0] !== ring_config_now)
      fail($sformatf("configuration read-back %02x, expected %02x", word[6:0], ring_config_now));
    if (captured_at - drop_time >= DROP_LATENCY && word[14:7] !== 8'(drop_field))
      fail($sformatf("dropped_bursts %0d, expected %0d", word[14:7], drop_field));

    reports = (int'(word[22:15]) - completed_seen) & 255;
    for (int r = 0; r < reports; r++) begin
      while (status_next < entry_tail && entry_status[status_next] == STATUS_NONE)
        status_next++;
      if (status_next >= entry_tail) begin
        fail($sformatf("completed_bursts %0d counts a burst that was not accepted", word[22:15]));
        break;
      end
      status_last = status_next;
      status_next++;
    end
    completed_seen = int'(word[22:15]);

    if (status_last < 0) begin
      if (word[50:23] !== '0)
        fail($sformatf("last-burst fields not 0 before any status: %016x", word));
    end else begin
      int          burst;
      logic [31:0] status;
      logic        modulation;
      burst      = entry_burst[status_last];
      status     = (burst >= 0) ? burst_status[burst] : '0;
      modulation = (status_revision == 0) ? 1'b0 : entry_config[status_last][0];
      if (word[50] !== modulation)
        fail($sformatf("entry %0d last_modulation %b, expected %b of configuration %02x", status_last,
                       word[50], modulation, entry_config[status_last]));
      if (int'(word[33:24]) != entry_symbols[status_last])
        fail($sformatf("entry %0d last_symbols %0d, expected %0d", status_last, word[33:24],
                       entry_symbols[status_last]));
      if (burst >= 0 && (word[23] !== status[27] || word[49:34] !== status[15:0]))
        fail($sformatf("entry %0d last_phase %0d last_frequency %04x, expected %0d %04x", status_last,
                       word[23], word[49:34], status[27], status[15:0]));
    end
  endfunction

  function automatic logic [63:0] reset_word();
    return {4'(status_revision), 53'd0, CONFIG_RESET};
  endfunction

  task automatic capture_check();
    logic [63:0] word;
    realtime     captured_at;
    ring.capture_read(word, captured_at);
    check_status(word, captured_at);
  endtask

  int ring_writes;

  task automatic ring_service();
    forever begin
      if (config_request) begin
        ring_busy = 1'b1;
        ring_writes++;
        ring.write_config(config_value);
        ring_config_now = config_value;
        config_request  = 1'b0;
        ring_busy       = 1'b0;
      end else if (poll_enable) begin
        ring_busy = 1'b1;
        capture_check();
        ring_busy = 1'b0;
      end else begin
        wait (config_request || poll_enable);
      end
    end
  endtask

  task automatic ring_write(input logic [6:0] value);
    config_value   = value;
    config_request = 1'b1;
    wait (!config_request);
  endtask

  // Ring handed to the test sequence
  task automatic ring_take();
    poll_enable = 1'b0;
    wait (!ring_busy && !config_request);
  endtask

  // Final capture and totals
  task automatic final_status();
    ring_take();
    ring.idle(60);
    capture_check();
    for (int e = status_next; e < entry_tail; e++)
      if (entry_status[e] == STATUS_YES)
        fail($sformatf("no status reached the ring for entry %0d", e));
  endtask

  // ==========================================================================
  // Burst sequencing
  // ==========================================================================
  // A half is taken to be free when fewer than two accepted bursts are
  // outstanding or ended within RELEASE_MARGIN, because the half is released
  // only after the status handshake that follows the last word.
  task automatic wait_free_half();
    forever begin
      int held;
      held = 0;
      for (int e = 0; e < entry_tail; e++)
        if (entry_half_free[e])
          continue;
        else if (entry_state[e] == ENTRY_PENDING || entry_state[e] == ENTRY_STARTED)
          held++;
        else if ($realtime - entry_end_time[e] < RELEASE_MARGIN)
          held++;
      if (held < 2)
        break;
      #500.0;
    end
  endtask

  // A configuration written after the previous burst's first word and before
  // this burst's last sample applies to this burst.
  task automatic prepare_config(input int e, output bit done);
    done = 1'b0;
    wait (started_count >= e);
    if (entry_config[e] !== ring_config_now)
      ring_write(entry_config[e]);
    done = 1'b1;
  endtask

  // The snapshot request T + 1 of a placed burst, on an idle core, falls 1 to
  // 10 ns after a rising ring_clk edge, and at least 1 ns less than one core
  // period. A clock start one core cycle early then puts the request before
  // that ring edge and the whole burst one ring period early, which no
  // tolerance of section 8 allows, since every tolerance is later.
  localparam real PLACE_WINDOW = 10.0;
  localparam real PLACE_FLOOR  = 1.0;
  localparam int  PLACE_TRIES  = 100;

  function automatic real place_window();
    return (core_period - PLACE_FLOOR < PLACE_WINDOW) ? core_period - PLACE_FLOOR : PLACE_WINDOW;
  endfunction

  // rx_clk cycles to hold the last sample, from the next edge on
  task automatic placement_wait(input int burst, output int cycles, input real floor = PLACE_FLOOR);
    realtime recorded;
    @(posedge rx_clk);
    #1.0;
    recorded = rx_edge[rx_edge.size() - 1];
    for (int m = 1; m <= PLACE_TRIES; m++) begin
      real offset;
      offset = request_offset(recorded + m * 2.0 * RX_HALF);
      if (offset >= floor && offset <= place_window()) begin
        cycles = m - 1;
        return;
      end
    end
    fail($sformatf("burst %0d: no rx_clk edge in %0d places the snapshot request", burst, PLACE_TRIES));
    cycles = 0;
  endtask

  // Accepted case burst, its last sample held back when placed
  task automatic send_burst(input int burst, output int e, input bit placed = 1'b0);
    bit accepted;
    bit config_done;
    int count;
    int cycles;

    wait_free_half();
    e     = push_entry(burst, 0, burst_config[burst]);
    count = burst_samples[burst];
    config_done = 1'b0;
    fork
      prepare_config(e, config_done);
    join_none
    send_slice(burst, 0, count - 1, 1'b1, 1'b0);
    wait (config_done);
    if (placed) begin
      placement_wait(burst, cycles);
      rx_idle(cycles);
    end
    rx_send(1'b0, 1'b1, sample_of(burst, count - 1), accepted);
    entry_last_sample[e] = rx_edge_time;
    entry_placed[e]      = placed;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", burst));
  endtask

  task automatic wait_words(input int count);
    wait (words_taken >= count);
  endtask

  task automatic wait_all_done();
    wait (entry_head >= entry_tail);
  endtask

  // Root gate idle window. The core releases its half after the status
  // handshake on ring_clk, well within IDLE_SETTLE of the last word, and then
  // no gated core edge may come until the next burst. Only a checker bound
  // to the root gate cell sees those edges, so idle_watch tells whether one
  // is present in this build.
  localparam real IDLE_SETTLE = 2000.0;

  bit core_idle;
  bit idle_watch;
  int idle_edges;

  function automatic bit idle_expected();
    return entry_head >= entry_tail && !frame_open && test_mode == 1'b0
           && core_rst_n && rx_rst_n && dsp_rst_n && ring_rst_n;
  endfunction

  // End of a traffic run
  task automatic final_checks();
    int taken_before;

    taken_before = words_taken;
    #(IDLE_SETTLE);
    core_idle = idle_expected();
    #(5000.0 - IDLE_SETTLE);
    core_idle = 1'b0;
    if (idle_edges != 0)
      fail($sformatf("%0d gated core edges while the core was idle", idle_edges));
    if (entry_head < entry_tail && word_index > 0 && entry_may_cut[entry_head]) begin
      entry_state[entry_head] = ENTRY_CUT;
      entry_head++;
      word_index = 0;
    end
    for (int e = 0; e < entry_tail; e++) begin
      if (entry_state[e] != ENTRY_DONE && entry_state[e] != ENTRY_CUT)
        fail($sformatf("entry %0d incomplete (%0d of %0d words)", e, (e == entry_head) ? word_index : 0,
                       entry_words[e]));
      if (entry_must_cut[e] && entry_state[e] != ENTRY_CUT)
        fail($sformatf("entry %0d was sent whole, but its rest must be discarded", e));
    end
    if (words_taken != taken_before)
      fail("words arrived after the last expected burst");
    final_status();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The pins start high and fall after a few clock edges, because a
  // two-state start gives no falling edge for the asynchronous resets behind
  // the synchronizers. They rise between edges of their own clock, so each
  // domain leaves reset at the second rising edge after the pin.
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
      begin
        repeat (20) @(negedge core_clk);
        #(core_pin_delay(40));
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
  // Runs
  // ==========================================================================
  int base = 0;

  // One case, back to back
  task automatic run_case(input string name);
    int e;
    base = load_case(name);
    poll_enable = 1'b1;
    for (int b = 0; b < burst_total; b++)
      send_burst(base + b, e);
    wait_all_done();
    final_checks();
  endtask

  task automatic run_workload();
    ready_mode = READY_HIGH;
    run_case("workload");
    if (bursts_done == 0)
      fail("no burst finished, so no figure");
    $display("FIGURE burst_cycles %0d", worst_cycles);
  endtask

  // Case bursts, then the first again, placed on the idle core
  task automatic run_qpsk();
    int e;
    ready_mode = READY_HIGH;
    base = load_case("qpsk");
    poll_enable = 1'b1;
    for (int b = 0; b < burst_total; b++)
      send_burst(base + b, e);
    wait_all_done();
    send_burst(base + 0, e, 1'b1);
    wait_all_done();
    final_checks();
  endtask

  task automatic run_reliability();
    ready_mode = READY_HIGH;
    run_case("reliability");
    for (int e = 0; e < entry_tail; e++) begin
      if (entry_rel_hit[e] < 0)
        fail($sformatf("entry %0d: disturbed symbol never received", e));
      else if (entry_rel_hit[e] >= entry_rel_other[e])
        fail($sformatf("entry %0d: disturbed symbol %0d has reliability %0d, not below %0d", e,
                       burst_disturbed[entry_burst[e]], entry_rel_hit[e], entry_rel_other[e]));
    end
  endtask

  // ------------------------------------------------------------------------
  // rx reset in the drop handshake
  // ------------------------------------------------------------------------
  // The rx side raises the request of a lone drop some rx_clk edges after
  // the edge that takes the deciding sample, the ring's first stage takes it
  // at the next ring_clk edge and the ring loads the count two edges later.
  // The request's edge is not seen at the ports, so case k places the reset
  // just after the first ring_clk edge that follows rx_clk edge k, counted
  // from the deciding edge. At the request's own edge the reset then falls
  // in the same rx_clk cycle, after the first stage has taken the request
  // and before the load. The ring must show the count from before or the
  // count with the drop, and it is read at the fourth ring_clk edge after
  // the reset, which is after any load of the count in flight and before
  // the next drop can reach the ring.
  //
  // The count before is odd and has several bits set, so that 0 or a mix of
  // old and cleared bits matches neither value. The next drop is a burst
  // opened at the first rx_clk edge after the rx logic leaves reset, which
  // finds no free half and must read 1.
  localparam int  DROP_WINDOW_EDGES  = 8;
  localparam int  DROP_WINDOW_COUNT  = 11;
  localparam int  DROP_WINDOW_BURST  = 64;
  localparam real DROP_WINDOW_SETTLE = DROP_LATENCY + 500.0;

  int drop_window_old = -1;
  int drop_window_new = -1;

  task automatic drop_window_next(input int burst);
    rx_idle(3);
    @(negedge rx_clk);
    #($urandom_range(50, 450) * 0.1);
    rx_rst_n = 1'b1;
    @(negedge rx_clk);
    if (rx_release_edges != 1)
      fail("drop window: release not between edges");
    send_slice(burst, 0, DROP_WINDOW_BURST, 1'b1, 1'b1);
    if (rx_drops != 1 || drop_field != 1)
      fail("drop window: the burst after the reset was not dropped by the framing rules");
  endtask

  task automatic drop_window_read(input realtime reset_at, output logic [63:0] word,
                                  output realtime captured_at);
    realtime target;
    target = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, reset_at, 4);
    #(target - 2.0 * RING_HALF + 1.0 - $realtime);
    ring.capture_read(word, captured_at);
    if (captured_at < target - 1.0 || captured_at > target + 1.0)
      fail($sformatf("drop window: capture at %0.1f ns, planned for %0.1f ns", captured_at, target));
  endtask

  task automatic drop_window_case(input int step, input int burst);
    int          count_before;
    int          field;
    realtime     decided;
    realtime     first_stage;
    realtime     reset_at;
    realtime     captured_at;
    logic [63:0] word;

    // Known count, with every earlier handshake over
    count_before = DROP_WINDOW_COUNT + 2 * step;
    while (rx_drops < count_before)
      send_strays(1, 1'b1);
    #(DROP_WINDOW_SETTLE);
    capture_check();
    if (int'(last_capture[14:7]) != count_before)
      fail($sformatf("drop window: dropped_bursts %0d before case %0d, expected %0d", last_capture[14:7],
                     step, count_before));

    // The drop, and the reset after the ring_clk edge that follows rx_clk edge step
    send_strays(1, 1'b1);
    decided     = rx_edge_time;
    first_stage = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF,
                             decided + step * 2.0 * RX_HALF, 1);
    reset_at    = first_stage + $urandom_range(10, 40) * 0.1;
    if (reset_at > $realtime)
      #(reset_at - $realtime);
    reset_at = $realtime;
    rx_rst_n = 1'b0;

    fork
      drop_window_read(reset_at, word, captured_at);
      drop_window_next(burst);
    join

    field = int'(word[14:7]);
    $display("NOTE drop window case %0d: drop decided at %0.1f ns, rx reset at %0.1f ns after the ring_clk edge at %0.1f ns, capture at %0.1f ns, dropped_bursts %0d, %0d before",
             step, decided, reset_at, first_stage, captured_at, field, count_before);
    if (field == count_before) begin
      drop_window_old = step;
    end else if (field == (count_before + 1) % 256) begin
      if (drop_window_new < 0)
        drop_window_new = step;
    end else begin
      fail($sformatf("drop window: dropped_bursts %0d after an rx reset in case %0d, expected %0d or %0d",
                     field, step, count_before, (count_before + 1) % 256));
    end
    check_status(word, captured_at);

    // The next drop reports 1
    if ($realtime - drop_time < DROP_LATENCY)
      #(DROP_LATENCY - ($realtime - drop_time));
    capture_check();
    if (last_capture[14:7] !== 8'd1)
      fail($sformatf("drop window: dropped_bursts %0d after the burst opened at the first rx_clk edge in case %0d, expected 1",
                     last_capture[14:7], step));
  endtask

  // ------------------------------------------------------------------------
  // rx reset
  // ------------------------------------------------------------------------
  task automatic run_rx_reset();
    int qpsk;
    int apsk;
    int nopair;
    int e;
    int late_bursts;
    int seen;

    qpsk   = load_case("qpsk");
    apsk   = load_case("apsk");
    nopair = load_case("nopair");
    ready_mode  = READY_HIGH;
    poll_enable = 1'b1;

    // Two drops before the reset
    send_strays(3, 1'b1);
    rx_idle(2);
    send_strays(2, 1'b1);

    // Burst taken by the core
    send_burst(qpsk + 1, e);

    // Reset in mid-burst, samples ignored
    rx_idle(5);
    send_slice(qpsk + 3, 0, 150, 1'b1, 1'b0);
    @(negedge rx_clk);
    #($urandom_range(50, 450) * 0.1);
    rx_rst_n = 1'b0;
    send_slice(qpsk + 3, 150, 3, 1'b0, 1'b0);
    send_slice(qpsk + 0, 0, 4, 1'b1, 1'b1);
    if (drop_field != 2)
      fail("rx reset: bench drop count out of step");

    // The field keeps its value while the rx side is in reset
    ring_take();
    capture_check();
    if (last_capture[14:7] !== 8'd2)
      fail($sformatf("rx reset: dropped_bursts %0d during the reset, expected 2", last_capture[14:7]));

    // Release between edges, then open a burst at the first edge after the
    // domain leaves reset. It finds no free half and counts as drop 1.
    @(negedge rx_clk);
    #($urandom_range(50, 450) * 0.1);
    rx_rst_n = 1'b1;
    @(negedge rx_clk);
    if (rx_release_edges != 1)
      fail("rx reset: release not between edges");
    send_slice(qpsk + 0, 0, burst_samples[qpsk + 0], 1'b1, 1'b1);
    if (drop_field != 1 || rx_drops != 1)
      fail("rx reset: the first burst after the reset was not dropped by the framing rules");
    #(DROP_LATENCY);
    capture_check();
    if (last_capture[14:7] !== 8'd1)
      fail($sformatf("rx reset: dropped_bursts %0d after the reset, expected 1", last_capture[14:7]));
    poll_enable = 1'b1;

    // Later bursts exact
    send_burst(apsk + 1, e);

    // Second reset in mid-burst. The rest of the burst arrives without
    // rx_first and counts once as a stray run, so the field steps 2 to 1.
    send_strays(2, 1'b1);
    wait_free_half();
    send_slice(qpsk + 2, 0, 60, 1'b1, 1'b0);
    @(negedge rx_clk);
    #($urandom_range(50, 450) * 0.1);
    rx_rst_n = 1'b0;
    send_slice(qpsk + 2, 60, 3, 1'b0, 1'b0);
    @(negedge rx_clk);
    #($urandom_range(50, 450) * 0.1);
    rx_rst_n = 1'b1;
    send_slice(qpsk + 2, 63, burst_samples[qpsk + 2] - 63, 1'b0, 1'b1);
    if (rx_drops != 1)
      fail("rx reset: the rest of the burst was not counted as one stray run");
    wait_all_done();

    // Resets in the drop handshake
    ring_take();
    $display("NOTE drop window: rx resets from the deciding rx_clk edge of a drop on, %0d cases",
             DROP_WINDOW_EDGES);
    for (int step = 0; step < DROP_WINDOW_EDGES; step++)
      drop_window_case(step, qpsk + 0);
    $display("NOTE drop window: old count up to case %0d, count with the drop from case %0d",
             drop_window_old, drop_window_new);
    poll_enable = 1'b1;

    // Late acknowledge of a request that a core reset withdrew
    late_acks(qpsk + 0, nopair + 0, nopair + 1, late_bursts);

    final_checks();
    seen = completed_seen;
    if (seen != 2 + late_bursts)
      fail($sformatf("rx reset: completed_bursts %0d, expected %0d", seen, 2 + late_bursts));
  endtask

  // ------------------------------------------------------------------------
  // core reset
  // ------------------------------------------------------------------------
  bit late_sent = 1'b0;

  // A burst opened during the core reset, once the cleared taken flag has
  // crossed to the rx side and freed the abandoned burst's half
  task automatic send_during_core_reset(input int victim, input int burst);
    int e;
    #800.0;
    entry_half_free[victim] = 1'b1;
    send_burst(burst, e);
    late_sent = 1'b1;
  endtask

  task automatic run_core_reset();
    int qpsk;
    int short_case;
    int nopair;
    int victim;
    int waiting;
    int taken_at_reset;

    qpsk       = load_case("qpsk");
    short_case = load_case("short");
    nopair     = load_case("nopair");
    ready_mode  = READY_HIGH;
    poll_enable = 1'b1;

    // Resets after a snapshot and around the take of a half. The first
    // cases start in the reset configuration and hand over in that of the
    // second.
    core_abandon_cases(nopair + 1, nopair + 0, nopair + 1, burst_config[qpsk + 0]);
    core_retake_cases(qpsk + 0, short_case + 0);

    send_burst(qpsk + 3, victim);
    send_burst(qpsk + 1, waiting);

    // Reset while the long burst streams and the next one waits in full.
    // The pause lets the waiting burst's full flag cross to the core.
    #2000.0;
    wait (entry_head == victim && word_index >= 40);
    if (entry_state[victim] != ENTRY_STARTED)
      fail("core reset: the long burst finished before the reset");
    entry_may_cut[victim]  = 1'b1;
    entry_must_cut[victim] = 1'b1;
    entry_status[victim]   = STATUS_NONE;
    @(negedge core_clk);
    #(core_pin_delay(50));
    core_rst_n = 1'b0;
    taken_at_reset = words_taken;
    fork
      send_during_core_reset(victim, qpsk + 0);
    join_none

    // At most three more words
    #($urandom_range(1500, 2500) * 1.0);
    if (words_taken - taken_at_reset > 3)
      fail($sformatf("core reset: %0d words taken after core_rst_n fell", words_taken - taken_at_reset));
    @(negedge core_clk);
    #(core_pin_delay(50));
    core_rst_n = 1'b1;

    // Waiting burst, then the late one
    wait (entry_head > victim);
    if (entry_state[victim] != ENTRY_CUT)
      fail("core reset: the abandoned burst was not cut short");
    wait (late_sent);
    wait_all_done();

    // Reset with dsp_ready low and the output FIFO full
    core_full_fifo_reset(qpsk + 1, qpsk + 0);

    // Reset in the status handshake, with the next burst waiting
    core_reset_window(qpsk + 1, qpsk + 0);
    wait_all_done();
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // core reset with the output FIFO full
  // ------------------------------------------------------------------------
  // dsp_ready falls after the burst's first words, so the FIFO fills and the
  // next word waits in the core with the rest of the burst behind it. The
  // reset lasts past the fourth dsp_clk edge, because dsp_monitor takes a
  // word withdrawn after core_rst_n has risen for a protocol error.
  localparam int  FULL_FIFO_WORDS  = 16;
  localparam int  FULL_FIFO_MARGIN = 50;
  localparam real FULL_FIFO_LIMIT  = 100000.0;

  task automatic stall_after_first_word(input int e);
    wait (entry_head == e && word_index >= 1);
    ready_mode = READY_MANUAL;
    @(negedge dsp_clk);
    dsp_ready = 1'b0;
  endtask

  task automatic core_full_fifo_reset(input int burst, input int next_burst);
    int      e;
    int      next_entry;
    int      count;
    int      taken;
    int      pulse;
    int      errors_before;
    int      offsets [$];
    string   name;
    realtime appeared;
    realtime written;
    realtime reset_at;
    realtime released_at;
    realtime offered_at;

    name = "core reset full FIFO";

    // Stall after the first word, next burst waiting
    send_burst(burst, e);
    fork
      stall_after_first_word(e);
    join_none
    send_burst(next_burst, next_entry);
    wait (ready_mode == READY_MANUAL && dsp_ready === 1'b0);
    count = entry_word_count[e];
    if (entry_words[e] - count < FULL_FIFO_WORDS + 2)
      case_fail(name, $sformatf("entry %0d has %0d words left, too few to fill the FIFO", e,
                                entry_words[e] - count));

    // Every word due, and the next burst's full flag across
    appeared = edge_time(CLOCK_DSP, word_appear[entry_first_word[e]]);
    offsets  = write_offsets(entry_symbols[e]);
    written  = appeared + (offsets[offsets.size() - 1] - offsets[0] + FULL_FIFO_MARGIN) * core_period;
    #2000.0;
    if (written > $realtime)
      #(written - $realtime);
    if (entry_state[next_entry] != ENTRY_PENDING)
      case_fail(name, $sformatf("entry %0d is not waiting in its half", next_entry));
    if (dsp_valid !== 1'b1)
      case_fail(name, "no word offered before the reset");

    entry_may_cut[e]  = 1'b1;
    entry_must_cut[e] = 1'b1;
    entry_status[e]   = STATUS_NONE;
    case_label    = name;
    errors_before = errors;
    taken         = words_taken;
    @(negedge core_clk);
    #(core_pin_delay(50));
    reset_at   = $realtime;
    core_rst_n = 1'b0;
    repeat (4) @(posedge dsp_clk);
    pulse = $urandom_range(1, 20);
    repeat (pulse) @(negedge core_clk);
    #(core_pin_delay(50));
    core_rst_n  = 1'b1;
    released_at = $realtime;

    // First word offered after the reset, still with dsp_ready low
    do
      @(posedge dsp_clk);
    while (dsp_valid !== 1'b1 && $realtime < released_at + FULL_FIFO_LIMIT);
    offered_at = $realtime;
    if (dsp_valid !== 1'b1)
      fail($sformatf("no word offered within %0.0f us of the reset", FULL_FIFO_LIMIT / 1000.0));
    else if (dsp_first !== 1'b1)
      fail($sformatf("word %b %b %08x offered after the reset, not the dsp_first word of a later burst",
                     dsp_first, dsp_last, dsp_data));
    ready_mode = READY_HIGH;
    $display("NOTE core reset full FIFO: entry %0d with %0d of %0d words taken, dsp_ready low, core_rst_n low from %0.1f to %0.1f ns, first word after it offered at %0.1f ns",
             e, count, entry_words[e], reset_at, released_at, offered_at);

    // Later burst whole, nothing of the abandoned one
    wait (words_taken > taken);
    if (entry_head <= e || last_taken_word[33] !== 1'b1)
      fail($sformatf("word %b %b %08x taken after the reset, not the dsp_first word of a later burst",
                     last_taken_word[33], last_taken_word[32], last_taken_word[31:0]));
    if (entry_word_count[e] != count)
      fail($sformatf("%0d words of entry %0d after the reset", entry_word_count[e] - count, e));
    wait (entry_head > next_entry);
    if (entry_state[next_entry] != ENTRY_DONE)
      fail($sformatf("entry %0d not received whole", next_entry));
    if (errors == errors_before)
      $display("NOTE core reset full FIFO: no word of entry %0d after the reset, entry %0d received whole",
               e, next_entry);
    case_label = "";
  endtask

  // ------------------------------------------------------------------------
  // core reset in the status handshake
  // ------------------------------------------------------------------------
  // The status request rises two core edges after the burst's last write
  // into the output FIFO (Interface Specification, section 8.8). The ring's
  // first stage takes it at ring_1, and the ring loads the status at ring_3.
  // A core reset between the two must leave either no new status or the
  // burst's own figures. The first word appears at dsp_4 of its write, which
  // places that write within a core period, and the last write follows at
  // the offsets of section 8.7. The reset falls just after ring_1 and lasts
  // one core period while the next burst waits in the other half, so the
  // core has taken that burst and cleared its output FIFO before the ring
  // loads the status. A held copy that reloads outside DRAIN then shows the
  // next burst's figures.
  localparam real WINDOW_MARGIN = 20.0;
  localparam int  WINDOW_PULSE  = 1;

  task automatic core_reset_window(input int burst, input int next_burst);
    int          e;
    int          next_entry;
    int          observed;
    int          completed_before;
    int          reported;
    int          errors_before;
    int          offsets [$];
    realtime     request;
    realtime     opened;
    realtime     closed;
    realtime     reset_at;
    realtime     captured_at;
    logic [63:0] word;

    // Earlier reports read first, so that the window burst's stands alone
    ring_take();
    ring.idle(10);
    capture_check();
    completed_before = completed_seen;

    send_burst(burst, e);
    entry_may_cut[e] = 1'b1;
    send_burst(next_burst, next_entry);
    wait (entry_word_count[e] > 0);
    if (entry_state[next_entry] != ENTRY_PENDING || entry_last_sample[next_entry] == 0.0)
      fail("core reset window: the next burst is not waiting in its half");

    // The window common to every write edge that fits the first word
    offsets  = write_offsets(entry_symbols[e]);
    observed = word_appear[entry_first_word[e]];
    opened   = 0.0;
    closed   = NEVER;
    for (int w = edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 6), 0);
         w <= edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 2), 1); w++) begin
      realtime first_stage;
      realtime load;
      if (edge_after(CLOCK_DSP, edge_time(CLOCK_CORE, w), 4) != observed)
        continue;
      request     = edge_time(CLOCK_CORE, w)
                  + (offsets[offsets.size() - 1] - offsets[0] + 2) * core_period;
      first_stage = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, request, 1);
      load        = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, request, 3);
      if (first_stage > opened)
        opened = first_stage;
      if (load < closed)
        closed = load;
    end
    if (closed - opened < 4.0 * WINDOW_MARGIN || opened <= $realtime) begin
      fail($sformatf("core reset window: no window from the first word at %0.1f ns",
                     edge_time(CLOCK_DSP, observed)));
      return;
    end

    // The pin falls and rises between core edges, as for every other core
    // reset, and the core leaves reset at the third core edge after it rises
    #(opened - $realtime);
    @(negedge core_clk);
    #(core_pin_delay(50));
    reset_at   = $realtime;
    core_rst_n = 1'b0;
    repeat (WINDOW_PULSE) @(negedge core_clk);
    #(core_pin_delay(50));
    core_rst_n = 1'b1;
    if (reset_at > closed - WINDOW_MARGIN || $realtime + 3.0 * core_period > closed - WINDOW_MARGIN)
      fail($sformatf("core reset window: reset from %0.1f to %0.1f ns, not early in %0.1f to %0.1f ns",
                     reset_at, $realtime, opened, closed));

    // One report or none
    #(closed + WINDOW_MARGIN - $realtime);
    ring.capture_read(word, captured_at);
    reported = (int'(word[22:15]) - completed_before) & 255;
    if (reported > 1)
      fail($sformatf("core reset window: completed_bursts moved by %0d", reported));
    entry_status[e] = (reported == 1) ? STATUS_YES : STATUS_NONE;
    $display("NOTE core_reset window: ring first stage at %0.1f ns, status load at %0.1f ns, core reset from %0.1f ns for %0d core periods, %s",
             opened, closed, reset_at, WINDOW_PULSE, (reported == 1) ? "status accepted" : "no status");
    errors_before = errors;
    check_status(word, captured_at);
    if (errors != errors_before)
      fail($sformatf("core reset window: status %016x is not entry %0d's own", word, e));
    poll_enable = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Placement helpers for the core reset cases
  // ------------------------------------------------------------------------
  // A reset pin or a crossing kept at least EDGE_CLEARANCE from the edges
  // of the receiving clock, so that no case depends on the order of events
  // within one time step
  localparam real EDGE_CLEARANCE = 1.0;

  function automatic bit near_edge(input realtime recorded, input real period, input realtime t);
    realtime previous;
    previous = edge_ahead(recorded, period, t, 0);
    return t - previous < EDGE_CLEARANCE || previous + period - t < EDGE_CLEARANCE;
  endfunction

  function automatic bit near_core_edge(input realtime t);
    return near_edge(core_edge[core_edge.size() - 1], core_period, t);
  endfunction

  function automatic bit near_rx_edge(input realtime t);
    return near_edge(rx_edge[rx_edge.size() - 1], 2.0 * RX_HALF, t);
  endfunction

  function automatic bit near_ring_edge(input realtime t);
    return near_edge(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, t);
  endfunction

  // Reset pin change moved clear of the core_clk and rx_clk edges
  function automatic realtime pin_time(input realtime t);
    realtime moved;
    moved = t;
    while (near_core_edge(moved) || near_rx_edge(moved))
      moved += 0.5;
    return moved;
  endfunction

  // T of a burst whose last sample is taken at last_sample, on an idle core
  function automatic realtime take_time(input realtime last_sample);
    realtime full_seen;
    full_seen = edge_ahead(core_edge[core_edge.size() - 1], core_period, last_sample + 6.0 * RX_HALF, 2);
    return full_seen + 2.0 * core_period;
  endfunction

  // Every burst before entry upto ended and its half released, so the core
  // is idle
  task automatic wait_core_idle(input int upto);
    wait (entry_head >= upto);
    for (int e = 0; e < upto; e++)
      if ($realtime < entry_end_time[e] + RELEASE_WINDOW)
        #(entry_end_time[e] + RELEASE_WINDOW - $realtime);
  endtask

  task automatic core_reset_pulse_at(input realtime from, input realtime to);
    #(from - $realtime);
    core_rst_n = 1'b0;
    #(to - $realtime);
    core_rst_n = 1'b1;
  endtask

  // Bounded wait for the scoreboard to pass entry e
  task automatic wait_entry_passed(input int e, input real limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (entry_head <= e && $realtime < deadline)
      #1000.0;
  endtask

  // ------------------------------------------------------------------------
  // core reset just after the core takes a half
  // ------------------------------------------------------------------------
  // A burst closed on an idle core is taken at T = C + 2. The rx side's
  // first stage takes the taken flag at rx_1(t(T)), and the rx side lowers
  // full at rx_3(t(T)) (Interface Specification, section 8.2). Case k drops
  // core_rst_n RETAKE_LEAD[k] before rx_2(t(T)) for RETAKE_PULSE[k], so the
  // taken flag is withdrawn between the two stages and the core leaves reset
  // after rx_2. The next burst opens at rx_3(t(T)). The reset falls before
  // the rx side lowers full, so the first burst must be taken again and sent
  // whole, and the next one must be written into the other half and sent
  // whole after it.
  //
  // The next burst of case k is closed on the idle core once the first one
  // has been released, and it is the first burst of case k + 1.
  localparam int  RETAKE_CASES = 3;
  localparam real RETAKE_PULSE [RETAKE_CASES] = '{3.0, 13.0, 40.0};
  localparam real RETAKE_LEAD  [RETAKE_CASES] = '{9.0, 21.0, 30.0};
  localparam real RETAKE_LIMIT = 100000.0;

  // rx_clk cycles to hold the last sample, so that neither crossing of the
  // take meets an edge of its receiving clock
  task automatic retake_wait(output int cycles);
    realtime recorded;
    @(posedge rx_clk);
    #1.0;
    recorded = rx_edge[rx_edge.size() - 1];
    for (int m = 1; m <= PLACE_TRIES; m++) begin
      realtime last_sample;
      last_sample = recorded + m * 2.0 * RX_HALF;
      if (!near_core_edge(last_sample + 6.0 * RX_HALF) && !near_rx_edge(take_time(last_sample))) begin
        cycles = m - 1;
        return;
      end
    end
    fail($sformatf("no rx_clk edge in %0d places the take clear of the rx_clk edges", PLACE_TRIES));
    cycles = 0;
  endtask

  // Entry a's samples but the last are sent. Its last sample is placed on
  // the idle core, and the next burst is opened and sent but its last sample.
  task automatic core_retake_case(input int step, input int a, input int next_burst, output int c);
    int      count;
    int      cycles;
    bit      accepted;
    realtime take;
    realtime second_stage;
    realtime opening;
    realtime pin_low;
    realtime pin_high;

    // Last sample on the idle core
    wait_core_idle(a);
    if (step > 0 && entry_state[a - 1] != ENTRY_DONE)
      fail($sformatf("entry %0d not received whole, %0d of %0d words", a - 1, entry_word_count[a - 1],
                     entry_words[a - 1]));
    case_label = $sformatf("core reset retake case %0d", step);
    if (burst_config[next_burst] !== entry_config[a] || entry_config[a] !== ring_config_now)
      fail("the bursts differ from the ring in configuration");
    count = burst_samples[entry_burst[a]];
    retake_wait(cycles);
    rx_idle(cycles);
    rx_send(1'b0, 1'b1, sample_of(entry_burst[a], count - 1), accepted);
    entry_last_sample[a] = rx_edge_time;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", entry_burst[a]));

    // Reset around rx_2(t(T)), next burst from rx_3(t(T))
    take         = take_time(rx_edge_time);
    second_stage = edge_ahead(rx_edge[rx_edge.size() - 1], 2.0 * RX_HALF, take, 2);
    opening      = second_stage + 2.0 * RX_HALF;
    pin_low      = pin_time(second_stage - RETAKE_LEAD[step]);
    pin_high     = pin_time(pin_low + RETAKE_PULSE[step]);
    fork
      core_reset_pulse_at(pin_low, pin_high);
    join_none
    c     = push_entry(next_burst, 0, burst_config[next_burst]);
    count = burst_samples[next_burst];
    #(opening - 2.0 * RX_HALF + 1.0 - $realtime);
    send_slice(next_burst, 0, count - 1, 1'b1, 1'b0);
    if (rx_edge[rx_edge.size() - count + 1] > opening + EDGE_CLEARANCE
        || rx_edge[rx_edge.size() - count + 1] < opening - EDGE_CLEARANCE)
      fail($sformatf("next burst opened at %0.1f ns, planned for %0.1f ns", rx_edge[rx_edge.size() - count + 1],
                     opening));
    $display("NOTE core reset retake case %0d: entry %0d taken at T %0.1f ns, core_rst_n low from %0.1f ns (%0.1f ns after T) for %0.1f ns, rx_2(t(T)) at %0.1f ns, entry %0d opened at %0.1f ns",
             step, a, take, pin_low, pin_low - take, pin_high - pin_low, second_stage, c, opening);
  endtask

  task automatic core_retake_cases(input int first_burst, input int second_burst);
    int a;
    int c;
    int count;
    bit accepted;

    $display("NOTE core reset retake: core resets as the rx side takes the taken flag, %0d cases", RETAKE_CASES);
    wait_free_half();
    if (burst_config[first_burst] !== ring_config_now)
      ring_write(burst_config[first_burst]);
    a = push_entry(first_burst, 0, burst_config[first_burst]);
    send_slice(first_burst, 0, burst_samples[first_burst] - 1, 1'b1, 1'b0);
    for (int step = 0; step < RETAKE_CASES; step++) begin
      core_retake_case(step, a, (step % 2 == 0) ? second_burst : first_burst, c);
      a = c;
    end

    // Last burst closed at once
    count = burst_samples[entry_burst[c]];
    rx_send(1'b0, 1'b1, sample_of(entry_burst[c], count - 1), accepted);
    entry_last_sample[c] = rx_edge_time;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", entry_burst[c]));
    fork
      retake_check(c);
    join_none
  endtask

  // Both bursts of the last case whole
  task automatic retake_check(input int c);
    string name;
    name = $sformatf("core reset retake case %0d", RETAKE_CASES - 1);
    wait_entry_passed(c, RETAKE_LIMIT);
    for (int e = c - 1; e <= c; e++)
      if (entry_state[e] != ENTRY_DONE)
        case_fail(name, $sformatf("entry %0d not received whole, %0d of %0d words", e, entry_word_count[e],
                                  entry_words[e]));
    $display("NOTE core reset retake: entries %0d to %0d received whole", c - RETAKE_CASES, c);
    if (case_label == name)
      case_label = "";
  endtask

  // ------------------------------------------------------------------------
  // Snapshot request after a core reset
  // ------------------------------------------------------------------------
  // A burst closed on an idle core raises its snapshot request at T + 1, the
  // ring accepts it at G = ring_3(t(T + 1)), and the core takes the snapshot
  // at K = core_3(t(G)) (Interface Specification, section 8.3). Case k drops
  // core_rst_n ABANDON_AFTER_K[k] after K, for ABANDON_PULSE[k], once the
  // core has seen the rx side lower the burst's full flag. The burst is then
  // abandoned while the ring still holds its acknowledge high, and the core
  // is idle. The next burst is placed so that its T + 1 falls less than one
  // core period before a ring_clk edge, and ring_update is raised at its G.
  // Its snapshot must be accepted at G with the configuration from before
  // the update, and its first word must appear at the edge that G gives.
  localparam int  ABANDON_CASES = 2;
  localparam real ABANDON_AFTER_K [ABANDON_CASES] = '{30.0, 60.0};
  localparam real ABANDON_PULSE   [ABANDON_CASES] = '{17.0, 8.0};
  localparam real ABANDON_SEEN    = 10.0;
  localparam real ABANDON_LIMIT   = 60000.0;

  // Snapshot edges of a burst whose last sample is taken at last_sample
  function automatic realtime accept_time(input realtime last_sample);
    return edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, take_time(last_sample) + core_period, 3);
  endfunction

  function automatic realtime snapshot_time(input realtime last_sample);
    return edge_ahead(core_edge[core_edge.size() - 1], core_period, accept_time(last_sample), 3);
  endfunction

  // rx_clk cycles to hold the last sample of the abandoned burst, so that the
  // core sees its full flag low in time for a reset after_k after K
  task automatic abandon_wait(input real after_k, output int cycles);
    realtime recorded;
    @(posedge rx_clk);
    #1.0;
    recorded = rx_edge[rx_edge.size() - 1];
    for (int m = 1; m <= PLACE_TRIES; m++) begin
      realtime last_sample;
      realtime take;
      realtime full_low;
      realtime low_seen;
      last_sample = recorded + m * 2.0 * RX_HALF;
      take        = take_time(last_sample);
      full_low    = edge_ahead(rx_edge[rx_edge.size() - 1], 2.0 * RX_HALF, take, 3);
      low_seen    = edge_ahead(core_edge[core_edge.size() - 1], core_period, full_low, 2);
      if (!near_core_edge(last_sample + 6.0 * RX_HALF) && !near_rx_edge(take)
          && !near_ring_edge(take + core_period) && !near_core_edge(full_low)
          && !near_core_edge(accept_time(last_sample))
          && low_seen + ABANDON_SEEN <= snapshot_time(last_sample) + after_k) begin
        cycles = m - 1;
        return;
      end
    end
    fail($sformatf("no rx_clk edge in %0d places the reset after the full flag is seen low", PLACE_TRIES));
    cycles = 0;
  endtask

  // rx_clk cycles to hold the last sample, so that T + 1 falls less than one
  // core period before a ring_clk edge and T + 2 after it
  task automatic late_request_wait(output int cycles);
    realtime recorded;
    @(posedge rx_clk);
    #1.0;
    recorded = rx_edge[rx_edge.size() - 1];
    for (int m = 1; m <= PLACE_TRIES; m++) begin
      realtime last_sample;
      real     offset;
      last_sample = recorded + m * 2.0 * RX_HALF;
      offset      = request_offset(last_sample);
      if (offset >= 2.0 * RING_HALF - core_period + EDGE_CLEARANCE && offset <= 2.0 * RING_HALF - EDGE_CLEARANCE
          && !near_core_edge(last_sample + 6.0 * RX_HALF) && !near_core_edge(accept_time(last_sample))) begin
        cycles = m - 1;
        return;
      end
    end
    fail($sformatf("no rx_clk edge in %0d places T + 1 just before a ring_clk edge", PLACE_TRIES));
    cycles = 0;
  endtask

  task automatic core_abandon_case(input int step, input int abandoned, input int burst, input logic [6:0] update);
    int          b;
    int          count;
    int          cycles;
    bit          accepted;
    bit          shifted;
    logic        sampled;
    logic [6:0]  old_config;
    logic [6:0]  new_config;
    logic [63:0] noise;
    logic [63:0] unused;
    realtime     snapshot;
    realtime     pin_low;
    realtime     pin_high;
    realtime     request;
    realtime     accepting;

    old_config = burst_config[burst];
    new_config = update;
    if (new_config[0] === old_config[0])
      case_fail($sformatf("snapshot after core reset case %0d", step),
                "the update keeps the modulation of the next burst");

    // Configuration of the next burst in the registers, once every earlier
    // burst has its snapshot, and the update waiting in the ring register
    // while the samples arrive
    shifted = 1'b0;
    fork
      begin
        ring_take();
        if (ring_config_now !== old_config) begin
          wait (started_count >= entry_tail);
          ring.write_config(old_config);
          ring_config_now = old_config;
        end
        noise = {$urandom, $urandom};
        ring.exchange({noise[56:0], new_config}, unused);
        ring.idle(1);
        shifted = 1'b1;
      end
    join_none

    // Burst abandoned by a reset after its snapshot, closed on the idle core
    wait_free_half();
    count = burst_samples[abandoned];
    send_slice(abandoned, 0, count - 1, 1'b1, 1'b0);
    wait_core_idle(entry_tail);
    case_label = $sformatf("snapshot after core reset case %0d", step);
    abandon_wait(ABANDON_AFTER_K[step], cycles);
    rx_idle(cycles);
    rx_send(1'b0, 1'b1, sample_of(abandoned, count - 1), accepted);
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", abandoned));
    snapshot = snapshot_time(rx_edge_time);
    pin_low  = pin_time(snapshot + ABANDON_AFTER_K[step]);
    pin_high = pin_time(pin_low + ABANDON_PULSE[step]);
    fork
      core_reset_pulse_at(pin_low, pin_high);
    join_none

    // Next burst, its snapshot request just before a ring_clk edge
    b     = push_entry(burst, 0, old_config);
    count = burst_samples[burst];
    send_slice(burst, 0, count - 1, 1'b1, 1'b0);
    wait (shifted);
    late_request_wait(cycles);
    rx_idle(cycles);
    rx_send(1'b0, 1'b1, sample_of(burst, count - 1), accepted);
    entry_last_sample[b] = rx_edge_time;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", burst));
    request   = take_time(rx_edge_time) + core_period;
    accepting = accept_time(rx_edge_time);

    // ring_update at G
    #(accepting - 2.0 * RING_HALF + 1.0 - $realtime);
    ring.step(1'b0, 1'b1, 1'b0, 1'b0, sampled);
    ring.idle(1);
    ring_config_now = new_config;
    poll_enable     = 1'b1;
    $display("NOTE snapshot after core reset case %0d: K at %0.1f ns, core_rst_n low from %0.1f ns (%0.1f ns after K) for %0.1f ns, next request T + 1 at %0.1f ns, G at %0.1f ns with ring_update from %02x to %02x",
             step, snapshot, pin_low, pin_low - snapshot, pin_high - pin_low, request, accepting, old_config, new_config);
    fork
      abandon_check(step, b, accepting);
    join_none
  endtask

  // First word at the edge that G gives, and the burst whole in the
  // configuration from before the update
  task automatic abandon_check(input int step, input int b, input realtime accepting);
    string name;
    name = $sformatf("snapshot after core reset case %0d", step);
    snapshot_word_check(name, b, accepting, ABANDON_LIMIT);
    if (case_label == name)
      case_label = "";
  endtask

  // First word of entry b at the edge that a snapshot accepted at accepting
  // gives, and the entry whole in its configuration
  task automatic snapshot_word_check(input string name, input int b, input realtime accepting, input real limit);
    int      offsets [$];
    int      expected;
    realtime deadline;

    deadline = $realtime + limit;
    while (entry_word_count[b] == 0 && $realtime < deadline)
      #1000.0;
    if (entry_word_count[b] == 0) begin
      case_fail(name, $sformatf("no word of entry %0d", b));
    end else begin
      offsets  = write_offsets(entry_symbols[b]);
      expected = edge_after(CLOCK_CORE, accepting, 3) + start_cycles(b) + offsets[0];
      expected = edge_after(CLOCK_DSP, edge_time(CLOCK_CORE, expected), 4);
      if (word_appear[entry_first_word[b]] != expected)
        case_fail(name, $sformatf("first word of entry %0d at %0.1f ns, expected at %0.1f ns from G at %0.1f ns", b,
                                  edge_time(CLOCK_DSP, word_appear[entry_first_word[b]]),
                                  edge_time(CLOCK_DSP, expected), accepting));
    end

    wait_entry_passed(b, limit);
    if (entry_state[b] != ENTRY_DONE)
      case_fail(name, $sformatf("entry %0d not received whole, %0d of %0d words", b, entry_word_count[b],
                                entry_words[b]));
    else
      $display("NOTE %s: entry %0d received whole in configuration %02x, first word at %0.1f ns",
               name, b, entry_config[b], edge_time(CLOCK_DSP, word_appear[entry_first_word[b]]));
  endtask

  // Each update writes the configuration of the burst that follows, so no
  // ring write is needed in between
  task automatic core_abandon_cases(input int abandoned, input int first_burst, input int second_burst,
                                    input logic [6:0] last_update);
    $display("NOTE snapshot after core reset: core resets after a snapshot, then a ring_update at the next G, %0d cases",
             ABANDON_CASES);
    for (int step = 0; step < ABANDON_CASES; step++)
      if (step % 2 == 0)
        core_abandon_case(step, abandoned, first_burst,
                          (step == ABANDON_CASES - 1) ? last_update : burst_config[second_burst]);
      else
        core_abandon_case(step, abandoned, second_burst,
                          (step == ABANDON_CASES - 1) ? last_update : burst_config[first_burst]);
  endtask

  // ------------------------------------------------------------------------
  // Snapshot request withdrawn by a core reset
  // ------------------------------------------------------------------------
  // A burst closed on an idle core raises its snapshot request at T + 1, and
  // the ring's first stage takes it at ring_1(t(T + 1)). Case k drops
  // core_rst_n WITHDRAW_AFTER[k] after that edge, for WITHDRAW_PULSE[k], so
  // the ring can still accept the withdrawn request at G = ring_3(t(T + 1)).
  // The rx side still shows the half full when the core leaves reset at L,
  // so the core takes the burst again, and ring_update is raised
  // WITHDRAW_UPDATE[k] ring_clk edges after G. After a core reset the core
  // raises no request before L + 65 (Interface Specification, sections 6
  // and 8.3), so the burst's request is accepted at ring_3(t(L + 65)), after
  // the update. Its words, the edge of its first word and the
  // last_modulation of its status must all come from the configuration that
  // the update wrote.
  //
  // Each update writes the configuration of the burst, which differs from
  // the one before it in the modulation. The bursts alternate, so no ring
  // write is needed between the cases.
  localparam int  WITHDRAW_CASES = 3;
  localparam real WITHDRAW_AFTER  [WITHDRAW_CASES] = '{40.0, 95.0, 8.0};
  localparam real WITHDRAW_PULSE  [WITHDRAW_CASES] = '{10.0, 20.0, 35.0};
  localparam int  WITHDRAW_UPDATE [WITHDRAW_CASES] = '{1, 2, 1};
  localparam int  SETTLE_EDGES    = 65;
  localparam real WITHDRAW_LIMIT  = 80000.0;

  // Planned edges for the last sample at last_sample, with leaving at L,
  // the core edge at which the core's logic leaves reset
  function automatic void withdraw_plan(input int step, input realtime last_sample, output realtime take,
                                        output realtime first_stage, output realtime pin_low,
                                        output realtime pin_high, output realtime leaving);
    take        = take_time(last_sample);
    first_stage = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, take + core_period, 1);
    pin_low     = pin_time(first_stage + WITHDRAW_AFTER[step]);
    pin_high    = pin_time(pin_low + WITHDRAW_PULSE[step]);
    leaving     = edge_ahead(core_edge[core_edge.size() - 1], core_period, pin_high, 2);
  endfunction

  // rx_clk cycles to hold the last sample, so that the crossings of the take
  // and of both requests keep clear of their receiving clocks' edges, and
  // the rx side lowers the full flag, at rx_3(t(T)), more than a core period
  // after L
  task automatic withdraw_wait(input int step, output int cycles);
    realtime recorded;
    @(posedge rx_clk);
    #1.0;
    recorded = rx_edge[rx_edge.size() - 1];
    for (int m = 1; m <= PLACE_TRIES; m++) begin
      realtime last_sample;
      realtime take;
      realtime first_stage;
      realtime pin_low;
      realtime pin_high;
      realtime leaving;
      realtime full_low;
      last_sample = recorded + m * 2.0 * RX_HALF;
      withdraw_plan(step, last_sample, take, first_stage, pin_low, pin_high, leaving);
      full_low = edge_ahead(rx_edge[rx_edge.size() - 1], 2.0 * RX_HALF, take, 3);
      if (!near_core_edge(last_sample + 6.0 * RX_HALF) && !near_rx_edge(take)
          && !near_ring_edge(take + core_period) && !near_ring_edge(leaving + SETTLE_EDGES * core_period)
          && full_low > leaving + core_period + EDGE_CLEARANCE) begin
        cycles = m - 1;
        return;
      end
    end
    fail($sformatf("no rx_clk edge in %0d places the reset before the rx side lowers the full flag", PLACE_TRIES));
    cycles = 0;
  endtask

  task automatic withdraw_case(input int step, input int burst);
    int          e;
    int          count;
    int          cycles;
    int          errors_before;
    int          completed_before;
    bit          accepted;
    bit          shifted;
    logic        sampled;
    logic [6:0]  old_config;
    logic [6:0]  new_config;
    logic [63:0] noise;
    logic [63:0] unused;
    logic [63:0] word;
    string       name;
    realtime     take;
    realtime     first_stage;
    realtime     pin_low;
    realtime     pin_high;
    realtime     leaving;
    realtime     updating;
    realtime     accepting;
    realtime     captured_at;

    name       = $sformatf("withdrawn request case %0d", step);
    old_config = ring_config_now;
    new_config = burst_config[burst];
    if (new_config[0] === old_config[0])
      case_fail(name, $sformatf("configuration %02x keeps the modulation of %02x", new_config, old_config));

    // The update waits in the ring register while the samples arrive
    ring_take();
    wait_free_half();
    e       = push_entry(burst, 0, new_config);
    count   = burst_samples[burst];
    shifted = 1'b0;
    fork
      begin
        noise = {$urandom, $urandom};
        ring.exchange({noise[56:0], new_config}, unused);
        ring.idle(1);
        shifted = 1'b1;
      end
    join_none
    send_slice(burst, 0, count - 1, 1'b1, 1'b0);
    wait (shifted);

    // Last sample on the idle core, then the reset after the ring's first stage
    wait_core_idle(e);
    case_label = name;
    withdraw_wait(step, cycles);
    rx_idle(cycles);
    rx_send(1'b0, 1'b1, sample_of(burst, count - 1), accepted);
    entry_last_sample[e] = rx_edge_time;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", burst));
    withdraw_plan(step, rx_edge_time, take, first_stage, pin_low, pin_high, leaving);
    updating  = first_stage + (2 + WITHDRAW_UPDATE[step]) * 2.0 * RING_HALF;
    accepting = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF,
                           leaving + SETTLE_EDGES * core_period, 3);
    fork
      core_reset_pulse_at(pin_low, pin_high);
    join_none

    // ring_update after G
    #(updating - 2.0 * RING_HALF + 1.0 - $realtime);
    ring.step(1'b0, 1'b1, 1'b0, 1'b0, sampled);
    ring.idle(1);
    ring_config_now = new_config;
    $display("NOTE withdrawn request case %0d: T + 1 at %0.1f ns, ring first stage at %0.1f ns, core_rst_n low from %0.1f ns (%0.1f ns after it) for %0.1f ns, L at %0.1f ns, ring_update at G + %0d (%0.1f ns) from %02x to %02x, request at L + %0d accepted at %0.1f ns",
             step, take + core_period, first_stage, pin_low, pin_low - first_stage, pin_high - pin_low, leaving,
             WITHDRAW_UPDATE[step], updating, old_config, new_config, SETTLE_EDGES, accepting);
    snapshot_word_check(name, e, accepting, WITHDRAW_LIMIT);

    // last_modulation once the status has reached the ring
    if ($realtime < entry_end_time[e] + RELEASE_WINDOW)
      #(entry_end_time[e] + RELEASE_WINDOW - $realtime);
    completed_before = completed_seen;
    errors_before    = errors;
    ring.capture_read(word, captured_at);
    check_status(word, captured_at);
    if (((completed_seen - completed_before) & 255) != 1 || status_last != e)
      fail($sformatf("capture at %0.1f ns does not hold the status of entry %0d", captured_at, e));
    else if (errors == errors_before)
      $display("NOTE withdrawn request case %0d: status of entry %0d with last_modulation %b", step, e, word[50]);
    if (case_label == name)
      case_label = "";
  endtask

  task automatic withdrawn_requests(input int first_burst, input int second_burst);
    $display("NOTE withdrawn request: core resets after the ring's first stage takes a snapshot request, %0d cases",
             WITHDRAW_CASES);

    // Earlier reports read first, so that each case's status stands alone
    wait_core_idle(entry_tail);
    ring_take();
    capture_check();
    for (int step = 0; step < WITHDRAW_CASES; step++)
      withdraw_case(step, (step % 2 == 0) ? first_burst : second_burst);
    poll_enable = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Late acknowledge after a core reset
  // ------------------------------------------------------------------------
  // A burst closed on an idle core raises its snapshot request at T + 1, and
  // the ring's first stage takes it at ring_1(t(T + 1)). An rx reset
  // LATE_RX_AFTER after T empties the half, and a core reset LATE_AFTER[k]
  // after that ring_clk edge, for LATE_PULSE[k], abandons the burst for
  // good. The ring still accepts the withdrawn request at G = ring_3(t(T + 1))
  // and raises its acknowledge, which the core must see low again before
  // the root gate closes. The next burst on the idle core must then raise
  // its request at T + 1. It is placed so that a ring_clk edge falls between
  // its T + 1 and T + 2, and ring_update is raised at its G. Its snapshot
  // must be accepted at G with the configuration from before the update,
  // and its first word must appear at the edge that G gives.
  //
  // dsp_clk stops after the abandoned burst's last sample. The clear of the
  // output FIFO that the core reset starts holds the root gate open
  // (Interface Specification, section 8.2) and waits for dsp_clk, whose
  // first rising edge after the stop comes two dsp_clk periods and
  // LATE_RESTART[k] core periods before the first core edge after G.
  // Without the settling count the gate then closes at that edge, where the
  // acknowledge synchronizer's first stage takes the acknowledge and keeps
  // it behind the closed gate. The restarts lie within one core period, so
  // each case meets that edge at 10.0 and 12.0 ns. With the bench's clock
  // phases no placement of the reset alone meets it at 10.0 ns, because the
  // clear can end only on every other core edge there.
  localparam int  LATE_CASES = 3;
  localparam real LATE_AFTER   [LATE_CASES] = '{5.0, 12.0, 3.0};
  localparam real LATE_PULSE   [LATE_CASES] = '{10.0, 6.0, 20.0};
  localparam real LATE_RESTART [LATE_CASES] = '{4.5, 4.25, 4.75};
  localparam real LATE_RX_AFTER = 5.0;
  localparam real LATE_RX_PULSE = 190.0;
  localparam int  LATE_SAMPLES  = 64;
  localparam real LATE_LIMIT    = 60000.0;

  task automatic rx_reset_pulse_at(input realtime from, input realtime to);
    #(from - $realtime);
    rx_rst_n = 1'b0;
    #(to - $realtime);
    rx_rst_n = 1'b1;
  endtask

  // dsp_clk held high from the next rising edge, with its first rising edge
  // after the stop at first_edge
  task automatic dsp_stop_until(input realtime first_edge);
    @(posedge dsp_clk);
    #1.0;
    dsp_hold = 1'b1;
    #(first_edge - 2.0 * dsp_half - $realtime);
    dsp_hold = 1'b0;
  endtask

  // rx_clk cycles to hold the last sample of the abandoned burst, so that
  // the crossings of its full flag and its request keep clear of the edges
  task automatic late_abandon_wait(output int cycles);
    realtime recorded;
    @(posedge rx_clk);
    #1.0;
    recorded = rx_edge[rx_edge.size() - 1];
    for (int m = 1; m <= PLACE_TRIES; m++) begin
      realtime last_sample;
      last_sample = recorded + m * 2.0 * RX_HALF;
      if (!near_core_edge(last_sample + 6.0 * RX_HALF) && !near_ring_edge(take_time(last_sample) + core_period)) begin
        cycles = m - 1;
        return;
      end
    end
    fail($sformatf("no rx_clk edge in %0d places the request clear of the ring_clk edges", PLACE_TRIES));
    cycles = 0;
  endtask

  task automatic late_ack_case(input int step, input int abandoned, input int burst, input logic [6:0] update);
    int          b;
    int          count;
    int          cycles;
    bit          accepted;
    bit          shifted;
    logic        sampled;
    logic [6:0]  old_config;
    logic [6:0]  new_config;
    logic [63:0] noise;
    logic [63:0] unused;
    string       name;
    realtime     take;
    realtime     first_stage;
    realtime     ack_edge;
    realtime     restart_edge;
    realtime     pin_low;
    realtime     pin_high;
    realtime     rx_low;
    realtime     rx_high;
    realtime     request;
    realtime     accepting;

    name       = $sformatf("late acknowledge case %0d", step);
    old_config = burst_config[burst];
    new_config = update;
    if (new_config[0] === old_config[0])
      case_fail(name, "the update keeps the modulation of the next burst");

    // Configuration of the next burst in the registers, once every earlier
    // burst has its snapshot, and the update waiting in the ring register
    shifted = 1'b0;
    fork
      begin
        ring_take();
        if (ring_config_now !== old_config) begin
          wait (started_count >= entry_tail);
          ring.write_config(old_config);
          ring_config_now = old_config;
        end
        noise = {$urandom, $urandom};
        ring.exchange({noise[56:0], new_config}, unused);
        ring.idle(1);
        shifted = 1'b1;
      end
    join_none

    // Burst abandoned after its request, closed on the idle core
    wait_free_half();
    send_slice(abandoned, 0, LATE_SAMPLES - 1, 1'b1, 1'b0);
    wait_core_idle(entry_tail);
    case_label = name;
    late_abandon_wait(cycles);
    rx_idle(cycles);
    rx_send(1'b0, 1'b1, sample_of(abandoned, LATE_SAMPLES - 1), accepted);
    if (!accepted)
      fail($sformatf("the %0d samples of burst %0d were not accepted by the framing rules", LATE_SAMPLES,
                     abandoned));
    take         = take_time(rx_edge_time);
    first_stage  = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, take + core_period, 1);
    ack_edge     = edge_ahead(core_edge[core_edge.size() - 1], core_period, first_stage + 4.0 * RING_HALF, 1);
    restart_edge = ack_edge - 4.0 * dsp_half - LATE_RESTART[step] * core_period;
    rx_low       = pin_time(take + LATE_RX_AFTER);
    rx_high      = pin_time(rx_low + LATE_RX_PULSE);
    pin_low      = pin_time(first_stage + LATE_AFTER[step]);
    pin_high     = pin_time(pin_low + LATE_PULSE[step]);
    fork
      dsp_stop_until(restart_edge);
      rx_reset_pulse_at(rx_low, rx_high);
      core_reset_pulse_at(pin_low, pin_high);
    join
    $display("NOTE late acknowledge case %0d: T + 1 at %0.1f ns, rx_rst_n low from %0.1f ns for %0.1f ns, ring first stage at %0.1f ns, core_rst_n low from %0.1f ns (%0.1f ns after it) for %0.1f ns, first dsp_clk edge after the stop at %0.1f ns, %0.2f core periods and two dsp_clk periods before the core edge at %0.1f ns after G",
             step, take + core_period, rx_low, rx_high - rx_low, first_stage, pin_low, pin_low - first_stage,
             pin_high - pin_low, restart_edge, (ack_edge - restart_edge - 4.0 * dsp_half) / core_period, ack_edge);

    // Next burst, opened once the rx side has a free half again, with its
    // snapshot request just before a ring_clk edge
    rx_idle(3);
    b     = push_entry(burst, 0, old_config);
    count = burst_samples[burst];
    send_slice(burst, 0, count - 1, 1'b1, 1'b0);
    wait (shifted);
    late_request_wait(cycles);
    rx_idle(cycles);
    rx_send(1'b0, 1'b1, sample_of(burst, count - 1), accepted);
    entry_last_sample[b] = rx_edge_time;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", burst));
    request   = take_time(rx_edge_time) + core_period;
    accepting = accept_time(rx_edge_time);

    // ring_update at G
    #(accepting - 2.0 * RING_HALF + 1.0 - $realtime);
    ring.step(1'b0, 1'b1, 1'b0, 1'b0, sampled);
    ring.idle(1);
    ring_config_now = new_config;
    poll_enable     = 1'b1;
    $display("NOTE late acknowledge case %0d: next request T + 1 at %0.1f ns, G at %0.1f ns with ring_update from %02x to %02x",
             step, request, accepting, old_config, new_config);
    fork
      late_ack_check(name, b, accepting);
    join_none
  endtask

  task automatic late_ack_check(input string name, input int b, input realtime accepting);
    snapshot_word_check(name, b, accepting, LATE_LIMIT);
    if (case_label == name)
      case_label = "";
  endtask

  // Each update writes the configuration of the burst that follows, and
  // every case adds one status
  task automatic late_acks(input int abandoned, input int first_burst, input int second_burst,
                           output int bursts);
    $display("NOTE late acknowledge: core resets after the ring's first stage takes a request of a burst that an rx reset emptied, %0d cases",
             LATE_CASES);
    for (int step = 0; step < LATE_CASES; step++)
      if (step % 2 == 0)
        late_ack_case(step, abandoned, first_burst, burst_config[second_burst]);
      else
        late_ack_case(step, abandoned, second_burst, burst_config[first_burst]);
    wait_all_done();
    bursts = LATE_CASES;
  endtask

  // ------------------------------------------------------------------------
  // dsp reset
  // ------------------------------------------------------------------------
  task automatic run_dsp_reset();
    int qpsk;
    int apsk;
    int victim;
    int waiting;
    int e;

    qpsk = load_case("qpsk");
    apsk = load_case("apsk");
    ready_mode  = READY_HIGH;
    poll_enable = 1'b1;

    // Two resets in one burst, the second while it is discarded
    dsp_double_resets(qpsk + 2, apsk + 2);

    send_burst(qpsk + 3, victim);
    send_burst(qpsk + 1, waiting);

    #2000.0;
    wait (entry_head == victim && word_index >= 40);
    entry_may_cut[victim]  = 1'b1;
    entry_must_cut[victim] = 1'b1;

    // Reset with dsp_ready low, then raise it for the first edge after the
    // domain leaves reset. dsp_valid stays low there, because the FIFO
    // clear cannot have closed yet.
    ready_mode = READY_MANUAL;
    @(negedge dsp_clk);
    #($urandom_range(10, 80) * 0.1);
    dsp_rst_n = 1'b0;
    dsp_ready = 1'b0;
    repeat (6) @(posedge dsp_clk);
    @(negedge dsp_clk);
    #($urandom_range(10, 80) * 0.1);
    dsp_rst_n = 1'b1;
    @(posedge dsp_clk);
    @(posedge dsp_clk);
    #2.0;
    dsp_ready = 1'b1;
    @(posedge dsp_clk);
    if (dsp_valid !== 1'b0)
      fail("dsp reset: dsp_valid high at the first edge after the reset");
    ready_mode = READY_HIGH;

    wait (entry_head > victim);
    send_burst(qpsk + 0, e);
    wait_all_done();
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Second dsp reset while a burst is discarded
  // ------------------------------------------------------------------------
  // A dsp reset after a burst's first words leaves the rest of the burst to
  // be discarded, and a second reset while the core is still writing that
  // burst must not end the discard. Case k holds dsp_rst_n low for
  // DOUBLE_FIRST[k], and again DOUBLE_DELAY[k] after the first fall for
  // DOUBLE_SECOND[k]. The delay is cut so that the second reset ends at
  // least DOUBLE_ROOM before the earliest edge at which the core can write
  // the burst's last word, which follows the first word's write by the
  // offsets of the Interface Specification, section 8.7. That write is at
  // least five dsp_clk periods before the word appears (section 8.8).
  localparam int  DOUBLE_CASES = 2;
  localparam real DOUBLE_DELAY  [DOUBLE_CASES] = '{5000.0, 20000.0};
  localparam real DOUBLE_FIRST  [DOUBLE_CASES] = '{1900.0, 400.0};
  localparam real DOUBLE_SECOND [DOUBLE_CASES] = '{1400.0, 600.0};
  localparam real DOUBLE_AFTER_WORD = 500.0;
  localparam real DOUBLE_ROOM       = 1000.0;
  localparam real DOUBLE_MIN_DELAY  = 5000.0;

  int double_entry [DOUBLE_CASES];

  task automatic dsp_reset_pin(input logic level);
    @(negedge dsp_clk);
    #($urandom_range(10, 80) * 0.1);
    dsp_rst_n = level;
  endtask

  task automatic dsp_double_reset_case(input int step);
    int      e;
    int      offsets [$];
    int      count;
    int      taken;
    string   name;
    realtime appeared;
    realtime last_write;
    realtime first_low;
    realtime first_high;
    realtime second_low;
    realtime second_high;
    real     delay;

    name = $sformatf("dsp double reset case %0d", step);
    wait (double_entry[step] >= 0);
    e = double_entry[step];
    entry_may_cut[e]  = 1'b1;
    entry_must_cut[e] = 1'b1;

    // Earliest write of the last word, from the first word
    wait (entry_word_count[e] > 0);
    appeared   = edge_time(CLOCK_DSP, word_appear[entry_first_word[e]]);
    offsets    = write_offsets(entry_symbols[e]);
    last_write = appeared - 5.0 * 2.0 * DSP_HALF
               + (offsets[offsets.size() - 1] - offsets[0]) * core_period;

    // First reset after the first words
    if (appeared + DOUBLE_AFTER_WORD > $realtime)
      #(appeared + DOUBLE_AFTER_WORD - $realtime);
    case_label = name;
    dsp_reset_pin(1'b0);
    first_low = $realtime;
    count     = entry_word_count[e];
    taken     = words_taken;
    #(DOUBLE_FIRST[step]);
    dsp_reset_pin(1'b1);
    first_high = $realtime;

    // Second reset while the core still writes the burst
    delay = last_write - DOUBLE_ROOM - DOUBLE_SECOND[step] - 2.0 * 2.0 * DSP_HALF - first_low;
    if (delay > DOUBLE_DELAY[step])
      delay = DOUBLE_DELAY[step];
    if (delay < DOUBLE_MIN_DELAY || first_low + delay < first_high + 4.0 * DSP_HALF)
      fail($sformatf("no room for a second reset %0.1f us after the first in entry %0d", DOUBLE_MIN_DELAY / 1000.0, e));
    #(first_low + delay - $realtime);
    dsp_reset_pin(1'b0);
    second_low = $realtime;
    #(DOUBLE_SECOND[step]);
    dsp_reset_pin(1'b1);
    second_high = $realtime;
    $display("NOTE dsp double reset case %0d: entry %0d first word at %0.1f ns, dsp_rst_n low from %0.1f to %0.1f ns and from %0.1f to %0.1f ns (%0.1f us after the first), last word written not before %0.1f ns, %0d words before the first reset",
             step, e, appeared, first_low, first_high, second_low, second_high, (second_low - first_low) / 1000.0,
             last_write, count);

    // The next word opens a later burst
    wait (words_taken > taken);
    if (entry_head <= e || last_taken_word[33] !== 1'b1)
      case_fail(name, $sformatf("word %b %b %08x after the dsp resets, not the dsp_first word of a later burst",
                                last_taken_word[33], last_taken_word[32], last_taken_word[31:0]));
    if (entry_word_count[e] != count)
      case_fail(name, $sformatf("%0d words of entry %0d after the first dsp reset", entry_word_count[e] - count, e));
    else
      $display("NOTE dsp double reset case %0d: no word of entry %0d after the first reset, the next word opens entry %0d",
               step, e, entry_head);
    if (case_label == name)
      case_label = "";
  endtask

  // The resets run in one thread beside the samples of the next burst, and
  // the last case ends at the first word of the burst sent after it. Case
  // k + 1 starts at the word that ends case k, its burst's first word.
  task automatic dsp_double_resets(input int first_burst, input int second_burst);
    int e;
    $display("NOTE dsp double reset: a second dsp reset while a burst is discarded, %0d cases", DOUBLE_CASES);
    foreach (double_entry[step])
      double_entry[step] = -1;
    fork
      for (int step = 0; step < DOUBLE_CASES; step++)
        dsp_double_reset_case(step);
    join_none
    for (int step = 0; step < DOUBLE_CASES; step++) begin
      send_burst((step % 2 == 0) ? first_burst : second_burst, e);
      double_entry[step] = e;
    end
  endtask

  // ------------------------------------------------------------------------
  // ring reset
  // ------------------------------------------------------------------------
  task automatic ring_reset_pulse();
    logic sampled;

    // Reset in mid-shift
    repeat (20) ring.step(1'b1, 1'b0, 1'b0, 1'($urandom), sampled);
    #($urandom_range(10, 450) * 0.1);
    ring_rst_n = 1'b0;
    #1.0;
    if (ring_out !== 1'b0)
      fail("ring reset: ring_out not 0 at the reset");

    // Controls are ignored in reset, and ring_out stays 0. The last request
    // set here also meets the first edge after the pin rises.
    repeat (4) begin
      ring.step(1'($urandom), 1'($urandom), 1'($urandom), 1'($urandom), sampled);
      if (sampled !== 1'b0)
        fail("ring reset: ring_out not 0 during the reset");
    end
    ring.step(1'b1, 1'b1, 1'b0, 1'b1, sampled);
    @(negedge ring_clk);
    #($urandom_range(50, 400) * 0.1);
    ring_rst_n = 1'b1;

    // The second edge still ignores the controls. An update there would
    // load 0 and show in the capture at the third edge.
    ring.step(1'b1, 1'b1, 1'b0, 1'b1, sampled);
    ring.step(1'b0, 1'b0, 1'b1, 1'b0, sampled);
    if (sampled !== 1'b0)
      fail("ring reset: ring_out not 0 right after the reset");
    ring_config_now = CONFIG_RESET;
    drop_field      = 0;
    completed_seen  = 0;
    status_last     = -1;
  endtask

  // Fast dsp_clk period of 8 ns while that is shorter than the core period,
  // else two thirds of the core period
  function automatic real dsp_fast_half();
    return (2.0 * DSP_FAST_HALF < core_period) ? DSP_FAST_HALF : core_period / 3.0;
  endfunction

  task automatic nominal_dsp_after(input int e);
    wait (entry_state[e] == ENTRY_DONE);
    set_dsp_half(DSP_HALF);
  endtask

  task automatic run_ring_reset();
    int          qpsk;
    int          apsk;
    int          nopair;
    int          short_case;
    int          fast;
    int          victim;
    int          e;
    logic [63:0] word;
    realtime     captured_at;

    qpsk       = load_case("qpsk");
    apsk       = load_case("apsk");
    nopair     = load_case("nopair");
    short_case = load_case("short");
    ready_mode  = READY_HIGH;
    poll_enable = 1'b1;

    // First burst in the reset configuration, with no ring write before it.
    // dsp_clk runs faster than core_clk until its last word, so its words
    // leave at the spacing of their core edges.
    if (burst_config[nopair] !== CONFIG_RESET)
      fail($sformatf("ring reset: case configuration %02x is not the reset value %02x",
                     burst_config[nopair], CONFIG_RESET));
    set_dsp_half(dsp_fast_half());
    send_burst(nopair + 0, fast);
    entry_fast[fast] = 1'b1;
    fork
      nominal_dsp_after(fast);
    join_none
    if (ring_writes != 0)
      fail($sformatf("ring reset: %0d ring writes before the reset-configuration burst", ring_writes));

    send_strays(2, 1'b1);
    send_burst(qpsk + 3, victim);

    // Reset after the snapshot
    wait (entry_head == victim && word_index >= 8);
    ring_take();
    ring_reset_pulse();
    @(posedge ring_clk);
    captured_at = $realtime;
    ring.exchange(64'd0, word);
    ring.idle(1);
    check_status(word, captured_at);
    if (word !== reset_word())
      fail($sformatf("ring reset: first capture %016x, expected reset values", word));

    // Configuration again, rx total on the next drop
    poll_enable = 1'b1;
    send_burst(apsk + 1, e);
    send_burst(nopair + 1, e);
    send_strays(1, 1'b1);
    if (drop_field != 2)
      fail("ring reset: bench drop count out of step");
    wait_all_done();

    // Reset in the snapshot handshake
    snapshot_ring_reset(nopair + 0);
    wait_all_done();

    // Core resets that withdraw a snapshot request, from the reset
    // configuration on
    withdrawn_requests(short_case + 1, nopair + 0);
    final_checks();
  endtask

  // The ring accepts the snapshot request of a burst placed on the idle core
  // at G = ring_3(t(C + 3)) (Interface Specification, section 8.3). A ring
  // reset SNAPSHOT_RESET_DELAY after G drops the acknowledge before the next
  // core edge, so the core never sees it, and the ring serves the request
  // again after the reset with the reset configuration. The burst's samples
  // are those of a case decoded in the reset configuration, and the
  // configuration before the reset differs in the modulation.
  localparam real SNAPSHOT_RESET_DELAY = 5.0;
  localparam real SNAPSHOT_PLACE_FLOOR = 6.5;

  task automatic snapshot_ring_reset(input int burst);
    int      e;
    int      count;
    int      cycles;
    bit      accepted;
    realtime full_seen;
    realtime accepting;
    realtime core_next;

    if (burst_config[burst] !== CONFIG_RESET)
      fail($sformatf("ring reset: case configuration %02x is not the reset value", burst_config[burst]));
    ring_take();
    ring_write(CONFIG_RESET ^ 7'h01);
    capture_check();

    wait_free_half();
    e     = push_entry(burst, 0, CONFIG_RESET);
    count = burst_samples[burst];
    send_slice(burst, 0, count - 1, 1'b1, 1'b0);
    placement_wait(burst, cycles, SNAPSHOT_PLACE_FLOOR);
    rx_idle(cycles);
    rx_send(1'b0, 1'b1, sample_of(burst, count - 1), accepted);
    entry_last_sample[e] = rx_edge_time;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", burst));

    full_seen = edge_ahead(core_edge[core_edge.size() - 1], core_period, rx_edge_time + 6.0 * RX_HALF, 2);
    accepting = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, full_seen + 3.0 * core_period, 3);
    core_next = edge_ahead(core_edge[core_edge.size() - 1], core_period, accepting, 1);
    if (core_next - accepting < SNAPSHOT_RESET_DELAY + 1.0)
      fail($sformatf("ring reset: core edge %0.1f ns after the accepting ring edge", core_next - accepting));
    #(accepting + SNAPSHOT_RESET_DELAY - $realtime);
    ring_rst_n = 1'b0;
    $display("NOTE ring_reset snapshot: accepted at %0.1f ns, ring reset at %0.1f ns, next core edge at %0.1f ns",
             accepting, $realtime, core_next);

    repeat (3) @(negedge ring_clk);
    #($urandom_range(50, 400) * 0.1);
    ring_rst_n = 1'b1;
    ring_config_now = CONFIG_RESET;
    drop_field      = 0;
    completed_seen  = 0;
    status_last     = -1;
    ring.idle(3);
    poll_enable = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // dsp_clk stops
  // ------------------------------------------------------------------------
  bit sending_done = 1'b0;

  // The held burst is sent with dsp_clk stopped, and the clock returns
  // HOLD_CYCLES core periods after its last sample. At LANES 4 the survivor
  // write of symbol 384 of a 512-symbol burst comes about 6,930 core cycles
  // after the last sample (Interface Specification, sections 8.6 and 8.10),
  // so the writer waits about 1,000 cycles for the clock.
  localparam int HOLD_CYCLES = 8000;

  realtime hold_to = 0.0;

  task automatic send_held_burst(input int burst);
    int e;
    repeat (2) @(posedge dsp_clk);
    dsp_hold = 1'b1;
    send_burst(burst, e);
    entry_held[e] = 1'b1;
    #(HOLD_CYCLES * core_period - ($realtime - entry_last_sample[e]));
    dsp_hold = 1'b0;
    hold_to  = $realtime;
  endtask

  task automatic send_stall_bursts(input int short_case, input int qpsk);
    int e;
    send_burst(qpsk + 2, e);
    for (int b = 0; b < 4; b++)
      send_burst(short_case + b, e);
    sending_done = 1'b1;
  endtask

  task automatic run_dsp_stall();
    int short_case;
    int qpsk;

    short_case = load_case("short");
    qpsk       = load_case("qpsk");
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    poll_enable   = 1'b1;

    stalls_enabled = 1'b1;
    fork
      send_stall_bursts(short_case, qpsk);
      random_stalls(1500, 800);
    join_none

    // One stop longer than a burst, which takes up to about 9,213 core
    // cycles (Interface Specification, section 8.10)
    wait (entry_head == 0 && word_index >= 20);
    stalls_enabled = 1'b0;
    #1000.0;
    dsp_hold = 1'b1;
    #((10000.0 * core_period > 120000.0) ? 10000.0 * core_period : 120000.0);
    dsp_hold = 1'b0;

    stalls_enabled = 1'b1;
    fork
      random_stalls(1500, 800);
    join_none
    wait (sending_done);
    wait_all_done();
    stalls_enabled = 1'b0;
    #2000.0;
    dsp_hold = 1'b0;
    if (stall_count < 40)
      fail($sformatf("dsp stall: only %0d stops", stall_count));

    // Survivor writer held up by a stop
    ready_mode = READY_HIGH;
    send_held_burst(qpsk + 3);
    wait_all_done();
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Burst completed while the core is busy
  // ------------------------------------------------------------------------
  task automatic run_busy_core();
    int qpsk;
    int first_entry;
    int second_entry;
    int e;

    qpsk = load_case("qpsk");
    ready_mode  = READY_HIGH;
    poll_enable = 1'b1;

    send_burst(qpsk + 2, first_entry);
    send_burst(qpsk + 1, second_entry);
    if (entry_state[first_entry] == ENTRY_DONE)
      fail("busy core: the first burst ended before the second was complete");
    wait_all_done();

    // Wake from an idle core
    #30000.0;
    send_burst(qpsk + 0, e);
    wait_all_done();
    final_checks();
  endtask

  // ------------------------------------------------------------------------
  // Register ring map and colliding requests
  // ------------------------------------------------------------------------
  task automatic expect_capture(input logic [63:0] expected, input string what);
    logic [63:0] word;
    realtime     captured_at;
    ring.capture_read(word, captured_at);
    check_status(word, captured_at);
    if (word !== expected)
      fail($sformatf("%s: captured %016x, expected %016x", what, word, expected));
  endtask

  function automatic logic [63:0] status_word();
    return {4'(status_revision), 10'd0, 16'd0, 10'd0, 1'b0, 8'd0, 8'(drop_field), ring_config_now};
  endfunction

  task automatic run_ring_config();
    logic [63:0] pattern;
    logic [63:0] word;
    logic [63:0] expected;
    logic [6:0]  value;
    logic        sampled;
    int          values [$];
    int          last_seen;
    realtime     captured_at;

    ready_mode = READY_HIGH;

    // Reset values
    expect_capture(reset_word(), "after reset");

    // Full 64-bit path
    pattern = {$urandom, $urandom};
    ring.exchange(pattern, word);
    ring.exchange(~pattern, word);
    if (word !== pattern)
      fail($sformatf("ring path: shifted %016x back out as %016x", pattern, word));

    // Configuration write and read-back, each captured word shifted out
    // while the next value goes in
    values = '{'h00, 'h7f, 'h55, 'h2a, 'h01, 'h40};
    repeat (6) values.push_back($urandom_range(0, 127));
    ring.write_config(7'(values[0]));
    ring_config_now = 7'(values[0]);
    for (int i = 1; i <= values.size(); i++) begin
      expected = status_word();
      if (i < values.size())
        ring.capture_write(7'(values[i]), word, captured_at);
      else
        ring.capture_read(word, captured_at);
      check_status(word, captured_at);
      if (word !== expected)
        fail($sformatf("read-back of %02x: captured %016x, expected %016x", values[i - 1], word, expected));
      if (i < values.size())
        ring_config_now = 7'(values[i]);
    end

    // Capture and shift at one edge: the capture wins and ring_in is lost
    ring.exchange({$urandom, $urandom}, word);
    ring.step(1'b1, 1'b0, 1'b1, 1'b1, sampled);
    ring.exchange(64'd0, word);
    ring.idle(1);
    if (word !== status_word())
      fail($sformatf("capture with shift: read %016x, expected %016x", word, status_word()));

    // Update and capture at one edge: old configuration in the capture
    expected = status_word();
    value    = ~ring_config_now;
    ring.exchange({57'h0abcdef, value}, word);
    ring.step(1'b0, 1'b1, 1'b1, 1'b0, sampled);
    ring.exchange(64'd0, word);
    ring.idle(1);
    ring_config_now = value;
    if (word !== expected)
      fail($sformatf("update with capture: read %016x, expected the old %016x", word, expected));
    expect_capture(status_word(), "configuration after update with capture");

    // Update and shift at one edge: the update takes ring[6:0] before the shift
    value = 7'h5b;
    ring.exchange({56'd0, 1'b0, value}, word);
    ring.step(1'b1, 1'b1, 1'b0, 1'b1, sampled);
    ring.idle(1);
    ring_config_now = value;
    expect_capture(status_word(), "update with shift");

    // Update after a capture
    ring.step(1'b0, 1'b0, 1'b1, 1'b0, sampled);
    ring.update();
    expect_capture(status_word(), "update after capture");

    // Drops arriving around captures: the field steps from the old value
    // to the new one and never shows anything else
    fork
      begin
        rx_idle(3);
        send_strays(1, 1'b1);
      end
    join_none
    last_seen = drop_field;
    repeat (24) begin
      ring.step(1'b0, 1'b0, 1'b1, 1'b0, sampled);
      for (int i = 0; i < 15; i++)
        ring.step(1'b1, 1'b0, 1'b0, 1'b0, word[i]);
      if (word[14:7] != 8'(last_seen) && word[14:7] != 8'(last_seen + 1))
        fail($sformatf("capture during a drop: dropped_bursts %0d", word[14:7]));
      if (word[14:7] == 8'(last_seen + 1))
        last_seen++;
      if (word[6:0] !== ring_config_now)
        fail("capture during a drop: configuration read-back changed");
    end
    if (drop_field != 1 || last_seen != 1)
      fail("capture during a drop: the drop never appeared");
    ring.idle(1);

    // Ring reset, capture at the first edge
    ring_reset_pulse();
    ring.exchange(64'd0, word);
    ring.idle(1);
    if (word !== reset_word())
      fail($sformatf("ring reset: first capture %016x, expected reset values", word));

    // rx total on the next drop
    send_strays(2, 1'b1);
    #(DROP_LATENCY);
    expect_capture(status_word(), "drop after a ring reset");
    if (drop_field != 2)
      fail("ring reset: bench drop count out of step");
    ring.write_config(7'h33);
    ring_config_now = 7'h33;
    expect_capture(status_word(), "write after a ring reset");

    ring_config_bursts();
  endtask

  // ------------------------------------------------------------------------
  // Modulation in the status map
  // ------------------------------------------------------------------------
  // The short case alternates the modulation. The second burst's
  // configuration lands while the first burst runs, after its snapshot and
  // before its first word, and must not show in the first burst's status.
  // The third burst's configuration lands after its last sample and before
  // the earliest snapshot, three rx_clk edges and two ring_clk edges later,
  // and applies to it. The snapshot of a burst on an idle core is accepted
  // within snapshot_bound() of its last sample (Interface Specification,
  // sections 8.2 and 8.3, every crossing one edge late).
  function automatic real snapshot_bound();
    return 8.0 * RX_HALF + 6.0 * core_period + 8.0 * RING_HALF;
  endfunction

  task automatic ring_config_update(output realtime updated);
    logic sampled;
    ring.step(1'b0, 1'b1, 1'b0, 1'b0, sampled);
    updated = $realtime + RING_HALF;
    ring.idle(1);
  endtask

  task automatic ring_config_bursts();
    int          short_case;
    int          e;
    int          count;
    bit          accepted;
    bit          shifted;
    realtime     updated;
    logic [63:0] noise;
    logic [63:0] unused;

    short_case = load_case("short");

    // First burst, then the second's configuration behind its snapshot
    ring.write_config(burst_config[short_case + 0]);
    ring_config_now = burst_config[short_case + 0];
    send_burst(short_case + 0, e);
    noise = {$urandom, $urandom};
    ring.exchange({noise[56:0], burst_config[short_case + 1]}, unused);
    ring_config_update(updated);
    ring_config_now = burst_config[short_case + 1];
    if (updated < entry_last_sample[e] + snapshot_bound() || entry_state[e] != ENTRY_PENDING)
      fail($sformatf("modulation: update at %0.1f ns not between the snapshot and the first word of entry %0d",
                     updated, e));
    wait_all_done();
    ring.idle(10);
    capture_check();

    // Second burst in the configuration already written
    send_burst(short_case + 1, e);
    capture_in_status_handshake(e);
    wait_all_done();

    // Third burst, its configuration shifted in while its samples arrive
    // and updated after its last sample
    wait_free_half();
    e       = push_entry(short_case + 2, 0, burst_config[short_case + 2]);
    count   = burst_samples[short_case + 2];
    noise   = {$urandom, $urandom};
    shifted = 1'b0;
    fork
      begin
        ring.exchange({noise[56:0], burst_config[short_case + 2]}, unused);
        ring.idle(1);
        shifted = 1'b1;
      end
    join_none
    send_slice(short_case + 2, 0, count - 1, 1'b1, 1'b0);
    wait (shifted);
    rx_send(1'b0, 1'b1, sample_of(short_case + 2, count - 1), accepted);
    entry_last_sample[e] = rx_edge_time;
    if (!accepted)
      fail($sformatf("burst %0d was not accepted by the framing rules", short_case + 2));
    ring_config_update(updated);
    ring_config_now = burst_config[short_case + 2];
    if (updated >= entry_last_sample[e] + 6.0 * RX_HALF)
      fail($sformatf("modulation: update at %0.1f ns too late for the snapshot of entry %0d", updated, e));
    capture_in_status_handshake(e);
    wait_all_done();
    final_checks();
  endtask

  // The ring loads a burst's status at H1 = ring_3(t(Z + 1)) and lowers its
  // acknowledge at H2, three ring_clk edges later (Interface Specification,
  // section 8.8). Z + 1 follows from the first word's write edge and the
  // offsets of section 8.7. A capture one edge after the latest H1 must
  // show last_modulation with the burst's other figures, which a
  // last_modulation loaded at any later edge of the handshake does not.
  task automatic capture_in_status_handshake(input int e);
    int          observed;
    int          completed_before;
    int          offsets [$];
    realtime     load_first;
    realtime     load_last;
    realtime     target;
    realtime     captured_at;
    logic [63:0] word;

    wait (entry_word_count[e] > 0);
    offsets    = write_offsets(entry_symbols[e]);
    observed   = word_appear[entry_first_word[e]];
    load_first = NEVER;
    load_last  = 0.0;
    for (int w = edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 6), 0);
         w <= edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 2), 1); w++) begin
      realtime request;
      realtime load;
      if (edge_after(CLOCK_DSP, edge_time(CLOCK_CORE, w), 4) != observed)
        continue;
      request = edge_time(CLOCK_CORE, w) + (offsets[offsets.size() - 1] - offsets[0] + 2) * core_period;
      load    = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, request, 3);
      if (load < load_first)
        load_first = load;
      if (load > load_last)
        load_last = load;
    end
    target = load_last + 2.0 * RING_HALF;
    if (load_first == NEVER || target > load_first + 4.0 * RING_HALF + EDGE_EPSILON
        || target - 2.0 * RING_HALF < $realtime) begin
      fail($sformatf("modulation: no capture edge in the status handshake of entry %0d", e));
      return;
    end

    #(target - 2.0 * RING_HALF + 1.0 - $realtime);
    completed_before = completed_seen;
    ring.capture_read(word, captured_at);
    check_status(word, captured_at);
    if (((completed_seen - completed_before) & 255) != 1)
      fail($sformatf("modulation: capture at %0.1f ns does not hold the status of entry %0d", captured_at, e));
    $display("NOTE modulation: entry %0d status load at %0.1f ns, capture at %0.1f ns, last_modulation %b",
             e, load_last, captured_at, word[50]);
  endtask

  // ------------------------------------------------------------------------
  // Drop rules
  // ------------------------------------------------------------------------
  task automatic settle_drops(input string what);
    int errors_before;
    errors_before = errors;
    #(DROP_LATENCY);
    capture_check();
    if (errors != errors_before)
      fail({"drops: after ", what});
  endtask

  // The ring's first stage has taken the request of a lone drop well before
  // 600 ns, and the ring still sees the request at 750 ns. An rx reset at
  // either time clears the rx counter while the ring's synchronized request
  // is high, and the field must keep the count with the drop.
  localparam real HANDSHAKE_RESET_NS [2] = '{600.0, 750.0};

  task automatic drop_then_rx_reset(input real reset_after);
    send_strays(1, 1'b1);
    #(reset_after - ($realtime - rx_edge_time));
    rx_rst_n = 1'b0;
    rx_idle(3);
    @(negedge rx_clk);
    #($urandom_range(50, 450) * 0.1);
    rx_rst_n = 1'b1;
    rx_idle(4);
    settle_drops($sformatf("an rx reset %0.0f ns after a drop", reset_after));
  endtask

  task automatic run_drops();
    int short_case;
    int qpsk;
    int workload;
    int expected;

    short_case = load_case("short");
    qpsk       = load_case("qpsk");
    workload   = load_case("workload");

    // No word is ever taken, so the bursts that are accepted hold their halves
    ready_mode = READY_LOW;

    // Stray runs, closed by rx_last and by the next rx_first
    send_strays(4, 1'b1);
    settle_drops("a stray run closed by rx_last");
    send_strays(3, 1'b0);
    send_slice(short_case + 1, 0, 40, 1'b1, 1'b1);
    if (rx_drops != 3)
      fail("drops: bench count out of step after stray runs");
    settle_drops("a stray run and a 40-sample burst");

    // Short bursts, at count 1 and one under the limit
    send_slice(short_case + 0, 0, 1, 1'b1, 1'b1);
    send_slice(short_case + 0, 0, 63, 1'b1, 1'b1);
    settle_drops("bursts of 1 and 63 samples");

    // A burst cut by a new rx_first
    send_slice(short_case + 2, 0, 100, 1'b1, 1'b0);
    send_slice(short_case + 3, 0, 50, 1'b1, 1'b1);
    if (rx_drops != 7)
      fail("drops: bench count out of step after the cut burst");
    settle_drops("a burst cut by rx_first");

    // Over 1,024 samples, closed by rx_last and by the next rx_first
    send_slice(workload + 0, 0, 1030, 1'b1, 1'b1);
    settle_drops("a burst of 1,030 samples");
    send_slice(workload + 1, 0, 1025, 1'b1, 1'b0);
    send_slice(short_case + 1, 0, 10, 1'b1, 1'b1);
    if (rx_drops != 10)
      fail("drops: bench count out of step after the long bursts");
    settle_drops("a burst of 1,025 samples cut by rx_first");

    // The counter wraps at 8 bits. The runs come at every rx_clk edge, so
    // most of them are decided while a handshake is in flight.
    expected = (rx_drops + 257) % 256;
    for (int i = 0; i < 257; i++)
      send_strays(1, 1'b1);
    settle_drops("257 single-sample stray runs");
    if (int'(last_capture[14:7]) != expected)
      fail($sformatf("drops: dropped_bursts %0d after 257 stray runs, expected %0d", last_capture[14:7], expected));

    // Bursts at 64 samples and over the FIFO's worth of words are accepted
    // and hold both halves, because no word is taken
    expected = rx_drops;
    send_slice(qpsk + 2, 0, burst_samples[qpsk + 2], 1'b1, 1'b1);
    rx_idle(40);
    send_slice(short_case + 0, 0, 64, 1'b1, 1'b1);
    if (rx_drops != expected)
      fail("drops: bench counted an accepted burst");
    settle_drops("two accepted bursts");

    // No free half, alone and cut by another burst that finds none either
    force_no_free = 1'b1;
    send_slice(short_case + 2, 0, burst_samples[short_case + 2], 1'b1, 1'b1);
    settle_drops("a burst with no free half");
    send_slice(short_case + 1, 0, 70, 1'b1, 1'b0);
    send_slice(short_case + 3, 0, burst_samples[short_case + 3], 1'b1, 1'b1);
    settle_drops("two bursts with no free half");
    send_slice(workload + 2, 0, 1026, 1'b1, 1'b1);
    settle_drops("a long burst with no free half");
    if (rx_drops != expected + 4)
      fail("drops: bench count out of step with no free half");
    force_no_free = 1'b0;

    // Nothing completed
    ring.idle(100);
    capture_check();
    if (last_capture[22:15] !== 8'd0)
      fail($sformatf("drops: completed_bursts %0d, expected 0", last_capture[22:15]));
    if (words_taken != 0)
      fail("drops: words taken with dsp_ready low");

    // rx reset during the drop handshake
    foreach (HANDSHAKE_RESET_NS[i])
      drop_then_rx_reset(HANDSHAKE_RESET_NS[i]);
    send_strays(1, 1'b1);
    if (drop_field != 1)
      fail("drops: bench count out of step after the rx resets");
    settle_drops("the first drop after the rx resets");
  endtask

  // ==========================================================================
  // Latency reference (Interface Specification, section 8)
  // ==========================================================================
  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_RX   = 1;
  localparam int CLOCK_RING = 2;
  localparam int CLOCK_DSP  = 3;

  // Edge times closer than EDGE_EPSILON are one instant
  localparam real EDGE_EPSILON = 0.0005;
  localparam real NEVER        = 1.0e15;

  // The release follows the last word within a few ring round trips, so a
  // reset this long after the last word still counts against the burst.
  localparam real RELEASE_WINDOW = 2000.0;

  typedef int edge_set_t[$];

  int lanes         = 0;
  int symbol_period = 0;

  // Rising edges of the four clocks
  realtime core_edge [$];
  realtime rx_edge   [$];
  realtime ring_edge [$];
  realtime dsp_edge  [$];

  // Running counts over the dsp_clk edges, for the conditions of section 8.9
  int dsp_ready_low [$];
  int dsp_slow      [$];

  always @(posedge core_clk) core_edge.push_back($realtime);
  always @(posedge rx_clk)   rx_edge.push_back($realtime);
  always @(posedge ring_clk) ring_edge.push_back($realtime);

  // Reset pin intervals, any domain
  realtime reset_from [$];
  realtime reset_to   [$];
  bit      reset_low = 1'b0;

  always @(core_rst_n or rx_rst_n or dsp_rst_n or ring_rst_n) begin
    bit asserted;
    asserted = !(core_rst_n === 1'b1 && rx_rst_n === 1'b1 && dsp_rst_n === 1'b1 && ring_rst_n === 1'b1);
    if (asserted && !reset_low)
      reset_from.push_back($realtime);
    if (!asserted && reset_low)
      reset_to.push_back($realtime);
    reset_low = asserted;
  end

  // Words as observed at the port
  int word_records = 0;
  int word_entry    [MAX_WORDS];
  int word_number   [MAX_WORDS];
  int word_appear   [MAX_WORDS];
  int word_transfer [MAX_WORDS];
  int offer_edge    = -1;

  int        entry_first_word [MAX_ENTRIES];
  int        entry_word_count [MAX_ENTRIES];
  edge_set_t entry_release    [MAX_ENTRIES];

  int exact_checks   = 0;
  int bounded_checks = 0;
  int burst_checks   = 0;

  function automatic void note_word_timing(input int e, input int index);
    int k;
    k = word_records;
    if (k >= MAX_WORDS)
      return;
    word_records++;
    word_entry[k]    = e;
    word_number[k]   = index;
    word_appear[k]   = offer_edge;
    word_transfer[k] = dsp_edge.size() - 1;
    if (entry_word_count[e] == 0)
      entry_first_word[e] = k;
    entry_word_count[e]++;
  endfunction

  // --------------------------------------------------------------------------
  // Edge arithmetic
  // --------------------------------------------------------------------------
  function automatic int edge_count(input int clock);
    case (clock)
      CLOCK_CORE: return core_edge.size();
      CLOCK_RX:   return rx_edge.size();
      CLOCK_RING: return ring_edge.size();
      default:    return dsp_edge.size();
    endcase
  endfunction

  // Edges after the end of the run lie at NEVER
  function automatic realtime edge_time(input int clock, input int index);
    if (index < 0)
      return -NEVER;
    if (index >= edge_count(clock))
      return NEVER;
    case (clock)
      CLOCK_CORE: return core_edge[index];
      CLOCK_RX:   return rx_edge[index];
      CLOCK_RING: return ring_edge[index];
      default:    return dsp_edge[index];
    endcase
  endfunction

  // X_k(t), the k-th rising edge strictly after t
  function automatic int edge_after(input int clock, input realtime t, input int k);
    int low;
    int high;
    low  = 0;
    high = edge_count(clock);
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (edge_time(clock, middle) > t + EDGE_EPSILON)
        high = middle;
      else
        low = middle + 1;
    end
    return low + k - 1;
  endfunction

  // X_k(t) ahead of the simulation, from a recorded edge and the period.
  // k = 0 gives the last edge at or before t.
  function automatic realtime edge_ahead(input realtime recorded, input real period, input realtime t, input int k);
    return recorded + ($floor((t + EDGE_EPSILON - recorded) / period) + k) * period;
  endfunction

  // Time from the last ring_clk edge to the request T + 1 = C + 3, for the
  // last sample taken at rx edge time last_sample
  function automatic real request_offset(input realtime last_sample);
    realtime full_seen;
    realtime request;
    realtime ring_before;
    full_seen   = edge_ahead(core_edge[core_edge.size() - 1], core_period, last_sample + 6.0 * RX_HALF, 2);
    request     = full_seen + 3.0 * core_period;
    ring_before = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, request, 0);
    return request - ring_before;
  endfunction

  function automatic void set_add(ref edge_set_t members, input int value);
    int position;
    position = 0;
    while (position < members.size() && members[position] < value)
      position++;
    if (position < members.size() && members[position] == value)
      return;
    members.insert(position, value);
  endfunction

  function automatic edge_set_t set_shift(input edge_set_t members, input int cycles);
    edge_set_t result;
    foreach (members[i])
      result.push_back(members[i] + cycles);
    return result;
  endfunction

  // X_3(t) of every sending edge, and the one later edge of the crossing
  function automatic edge_set_t crossing(input int from, input edge_set_t members, input int to, input int k);
    edge_set_t result;
    foreach (members[i]) begin
      int target;
      target = edge_after(to, edge_time(from, members[i]), k);
      set_add(result, target);
      set_add(result, target + 1);
    end
    return result;
  endfunction

  function automatic bit set_has(input edge_set_t members, input int value);
    foreach (members[i])
      if (members[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string edge_list(input int clock, input edge_set_t members);
    string text;
    text = "";
    foreach (members[i]) begin
      if (i > 0)
        text = {text, ", "};
      if (members[i] >= edge_count(clock))
        text = {text, "after the run"};
      else
        text = {text, $sformatf("%0.1f ns", edge_time(clock, members[i]))};
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Conditions
  // --------------------------------------------------------------------------
  function automatic bit reset_between(input realtime from, input realtime to);
    foreach (reset_from[i]) begin
      realtime ended;
      ended = (i < reset_to.size()) ? reset_to[i] : NEVER;
      if (reset_from[i] <= to && ended >= from)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // dsp_ready high and dsp_clk no slower than three core periods
  function automatic bit stream_clean(input realtime from, input realtime to);
    int first;
    int last;
    first = edge_after(CLOCK_DSP, from, 1);
    last  = edge_after(CLOCK_DSP, to, 0);
    if (last >= dsp_edge.size())
      last = dsp_edge.size() - 1;
    if (last < first)
      return 1'b1;
    if (dsp_ready_low[last] != ((first > 0) ? dsp_ready_low[first - 1] : 0))
      return 1'b0;
    return dsp_slow[last] == ((first > 0) ? dsp_slow[first - 1] : 0);
  endfunction

  // --------------------------------------------------------------------------
  // Cycle counts of sections 8.4 to 8.7
  // --------------------------------------------------------------------------
  // Core edges from K to Y
  function automatic int start_cycles(input int e);
    int         symbols;
    int         burst;
    int         cycles;
    logic [6:0] settings;

    symbols  = entry_symbols[e];
    burst    = entry_burst[e];
    settings = entry_config[e];

    // U = K + 1, V = U + 1 + T_phase + T_freq + 362, Y = V + 1
    cycles = 3 + 362;

    // Phase pass
    if (settings[6] == 1'b0) begin
      int pilots;
      pilots = 18;
      for (int b = 1; b <= 15; b++)
        pilots += (symbols - 32 * b >= 4) ? 4 : (symbols - 32 * b > 0) ? symbols - 32 * b : 0;
      cycles += 2 * pilots + 7;
    end

    // Frequency pass
    if (settings[5] == 1'b1) begin
      int pairs;
      pairs   = (symbols + 29) / 32 + (symbols + 28) / 32;
      cycles += 4 * pairs - 3;
      cycles += (symbols >= 36) ? 11 : (symbols == 35) ? 7 : 6;
      cycles += burst_shifts[burst] + 1;
      cycles += burst_vectored[burst] ? 11 : 1;
    end
    return cycles;
  endfunction

  // W_j - Y for every word of a burst
  function automatic edge_set_t write_offsets(input int symbols);
    edge_set_t offsets;
    int        blocks;
    int        done_before;
    int        words_before;

    blocks = (symbols + 63) / 64;
    done_before  = 0;
    words_before = 0;
    for (int b = 0; b < blocks; b++) begin
      int last_symbol;
      int start_symbol;
      int decoded;
      int training;
      int words;
      int ready;
      int trace;
      int decode;
      int done;

      last_symbol  = (64 * b + 63 < symbols - 1) ? 64 * b + 63 : symbols - 1;
      start_symbol = (64 * b + 127 < symbols - 1) ? 64 * b + 127 : symbols - 1;
      decoded      = last_symbol - 64 * b + 1;
      training     = start_symbol - last_symbol;
      words        = (decoded + 3) / 4;

      // A tail block waits for the tail reliability
      if (last_symbol >= symbols - 2)
        ready = 42 + symbol_period * symbols;
      else
        ready = 24 + symbol_period * (start_symbol + 1);

      if (b == 0) begin
        trace  = ready;
        decode = trace + 2 + training;
      end else begin
        trace  = (ready > done_before + 2) ? ready : done_before + 2;
        decode = trace + 2 + training;
        if (done_before + 2 + words_before > decode)
          decode = done_before + 2 + words_before;
      end
      done = decode + decoded + 4;

      for (int i = 0; i < words; i++)
        offsets.push_back(done + 3 + i);
      done_before  = done;
      words_before = words;
    end
    return offsets;
  endfunction

  // O_j for a word written at core edge W, after the previous transfer
  function automatic edge_set_t word_edges(input int write_edge, input int previous);
    edge_set_t edges;
    int        fourth;
    fourth = edge_after(CLOCK_DSP, edge_time(CLOCK_CORE, write_edge), 4);
    set_add(edges, (fourth > previous + 1) ? fourth : previous + 1);
    set_add(edges, (fourth + 1 > previous + 1) ? fourth + 1 : previous + 1);
    return edges;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  function automatic string word_name(input int e, input int index);
    if (index == 0)
      return "0 (first)";
    if (index == entry_words[e] - 1)
      return $sformatf("%0d (last)", index);
    return $sformatf("%0d", index);
  endfunction

  // Exact check of one word, keeping the start edges Y that explain it
  function automatic void check_word_exact(input int e, input int k, ref edge_set_t starts,
                                           input edge_set_t offsets);
    edge_set_t allowed;
    edge_set_t kept;
    int        previous;
    int        index;

    previous = (k > 0) ? word_transfer[k - 1] : -1;
    index    = word_number[k];
    foreach (starts[i]) begin
      edge_set_t edges;
      edges = word_edges(starts[i] + offsets[index], previous);
      foreach (edges[j])
        set_add(allowed, edges[j]);
      if (set_has(edges, word_appear[k]))
        kept.push_back(starts[i]);
    end
    exact_checks++;
    if (kept.size() == 0)
      fail($sformatf("latency %s burst %0d word %s: appeared at %0.1f ns, allowed dsp_clk edges %s",
                     test_name, e, word_name(e, index), edge_time(CLOCK_DSP, word_appear[k]),
                     edge_list(CLOCK_DSP, allowed)));
    else
      starts = kept;
  endfunction

  // Bounded check: never before the earliest allowed edge
  function automatic void check_word_bound(input int e, input int k, input int start, input edge_set_t offsets);
    int earliest;
    earliest = edge_after(CLOCK_DSP, edge_time(CLOCK_CORE, start + offsets[word_number[k]]), 4);
    bounded_checks++;
    if (word_appear[k] < earliest)
      fail($sformatf("latency %s burst %0d word %s: appeared at %0.1f ns, before the earliest allowed dsp_clk edge %s",
                     test_name, e, word_name(e, word_number[k]), edge_time(CLOCK_DSP, word_appear[k]),
                     edge_list(CLOCK_DSP, '{earliest})));
  endfunction

  // Start edges Y, not before the bound, that place the first word where it
  // appeared. None when the previous word governs its edge.
  function automatic edge_set_t infer_starts(input int k, input int lowest, input edge_set_t offsets);
    edge_set_t starts;
    int        previous;
    int        observed;
    int        from;
    int        to;

    previous = (k > 0) ? word_transfer[k - 1] : -1;
    observed = word_appear[k];
    if (observed <= previous + 1 || observed < 6)
      return starts;
    from = edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 6), 0);
    to   = edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 2), 1);
    for (int w = from; w <= to; w++)
      if (w - offsets[0] >= lowest && set_has(word_edges(w, previous), observed))
        starts.push_back(w - offsets[0]);
    return starts;
  endfunction

  // E from the start edges, through the status handshake
  function automatic edge_set_t release_edges(input edge_set_t starts, input edge_set_t offsets);
    edge_set_t edges;
    edges = set_shift(starts, offsets[offsets.size() - 1] + 2);
    edges = crossing(CLOCK_CORE, edges, CLOCK_RING, 3);
    edges = crossing(CLOCK_RING, edges, CLOCK_CORE, 3);
    edges = crossing(CLOCK_CORE, edges, CLOCK_RING, 3);
    return crossing(CLOCK_RING, edges, CLOCK_CORE, 3);
  endfunction

  // The placed burst must be taken by an idle core and checked exactly, with
  // its request where it was placed
  function automatic string placement_note(input int e, input int full_seen, input bit exact);
    realtime request;
    real     offset;
    bit      idle;
    string   checked;

    checked = exact ? "exact" : "not exact";
    request = edge_time(CLOCK_CORE, full_seen + 3);
    offset  = request - edge_time(CLOCK_RING, edge_after(CLOCK_RING, request, 0));
    idle    = test_mode == 1'b0;
    if (e > 0)
      foreach (entry_release[e - 1][i])
        if (entry_release[e - 1][i] >= full_seen)
          idle = 1'b0;
    if (!exact || !idle || offset < PLACE_FLOOR || offset > place_window())
      fail($sformatf("latency %s burst %0d: placement not met (%s, %s core, request %0.1f ns after a ring_clk edge)",
                     test_name, e, checked, idle ? "idle" : "busy", offset));
    return $sformatf(", request %0.1f ns after a ring_clk edge", offset);
  endfunction

  // The fast burst must be checked exactly, every word must appear at a
  // dsp_clk period under the core period, and some word must wait for its
  // write rather than follow the word before it
  function automatic string fast_note(input int e, input bit exact);
    int    first;
    int    count;
    int    slow;
    int    waited;
    string checked;

    checked = exact ? "exact" : "not exact";
    first   = entry_first_word[e];
    count   = entry_word_count[e];
    slow    = 0;
    waited  = 0;
    for (int k = first; k < first + count; k++) begin
      if (edge_time(CLOCK_DSP, word_appear[k]) - edge_time(CLOCK_DSP, word_appear[k] - 1) >= core_period)
        slow++;
      if (k > first && word_appear[k] > word_transfer[k - 1] + 1)
        waited++;
    end
    if (!exact || slow > 0 || waited == 0)
      fail($sformatf("latency %s burst %0d: fast dsp_clk not met (%s, %0d words at a slow edge, %0d waited)",
                     test_name, e, checked, slow, waited));
    return $sformatf(", fast dsp_clk, %0d of %0d words waited for their write", waited, count);
  endfunction

  // Words that can leave the reversal buffer while the FIFO's read side has
  // no clock: the 16 of the output FIFO and the staged word (Specification,
  // sections 4.6 and 6)
  localparam int HELD_WORDS = 17;

  // The held burst must start exactly, dsp_clk must stop before its earliest
  // first write, and it must restart after the latest edge at which the
  // survivor writer needs the place of a block that cannot be decoded yet.
  // With the read side stopped only HELD_WORDS words leave the reversal
  // buffer. The next block then fills the buffer, the one after it cannot
  // be decoded, and the writer needs its place four blocks later, because
  // the survivor memory holds four blocks.
  function automatic void writer_wait_note(input int e, input edge_set_t front, input edge_set_t offsets,
                                           input bit front_exact);
    int      restart;
    int      undecoded;
    int      symbol;
    realtime stopped;
    realtime restarted;
    realtime first_write;
    realtime needed;
    string   start;

    start       = front_exact ? "exact start" : "start not exact";
    restart     = edge_after(CLOCK_DSP, hold_to, 1);
    stopped     = edge_time(CLOCK_DSP, restart - 1);
    restarted   = edge_time(CLOCK_DSP, restart);
    first_write = edge_time(CLOCK_CORE, front[0] + offsets[0]);
    undecoded   = HELD_WORDS / 16 + 1;
    symbol      = 64 * (undecoded + 4);
    needed      = edge_time(CLOCK_CORE, front[front.size() - 1] + 23 + symbol_period * (symbol + 1));
    if (!front_exact || symbol >= entry_symbols[e] || stopped >= first_write || restarted <= needed) begin
      fail($sformatf("latency %s burst %0d: writer wait not shown (%s, symbol %0d of %0d, dsp_clk stopped %0.1f to %0.1f ns, first write from %0.1f ns, symbol %0d stored by %0.1f ns)",
                     test_name, e, start, symbol, entry_symbols[e],
                     stopped, restarted, first_write, symbol, needed));
      return;
    end
    $display("NOTE %s burst %0d: dsp_clk stopped from %0.1f ns (first write not before %0.1f ns) to %0.1f ns, block %0d undecoded until then, symbol %0d due in the survivor memory by %0.1f ns: the survivor writer waited at least %0.1f ns",
             test_name, e, stopped, first_write, restarted, undecoded, symbol, needed, restarted - needed);
  endfunction

  function automatic void check_burst_latency(input int e);
    edge_set_t offsets;
    edge_set_t starts;
    edge_set_t front;
    edge_set_t taken;
    int        count;
    int        first;
    int        last_sample;
    int        full_seen;
    int        checks_before;
    int        gap;
    int        lowest;
    realtime   last_time;
    bit        clean;
    bit        front_exact;
    bit        back_exact;
    string     how;

    count = entry_word_count[e];
    first = entry_first_word[e];
    if (count == 0)
      return;
    checks_before = exact_checks + bounded_checks;
    offsets   = write_offsets(entry_symbols[e]);
    last_time = edge_time(CLOCK_DSP, word_transfer[first + count - 1]);

    // Section 8.9, with the release taken as RELEASE_WINDOW after the last word
    clean      = !reset_between(entry_last_sample[e], last_time + RELEASE_WINDOW);
    back_exact = clean && entry_state[e] == ENTRY_DONE && stream_clean(entry_last_sample[e], last_time);

    // C, then T on an idle core or after the previous release
    last_sample = edge_after(CLOCK_RX, entry_last_sample[e] - 2.0 * EDGE_EPSILON, 1);
    full_seen   = edge_after(CLOCK_CORE, edge_time(CLOCK_RX, last_sample + 3), 2);
    gap         = test_mode ? 1 : 2;
    front_exact = clean;
    if (e > 0 && entry_release[e - 1].size() > 0) begin
      foreach (entry_release[e - 1][i])
        for (int c = full_seen; c <= full_seen + 1; c++)
          set_add(taken, (c <= entry_release[e - 1][i]) ? entry_release[e - 1][i] + 1 : c + gap);
    end else if (e == 0 || (entry_word_count[e - 1] > 0 && edge_time(CLOCK_CORE, full_seen) >
             edge_time(CLOCK_DSP, word_transfer[entry_first_word[e - 1] + entry_word_count[e - 1] - 1])
             + RELEASE_WINDOW)) begin
      set_add(taken, full_seen + gap);
      set_add(taken, full_seen + 1 + gap);
    end else begin
      front_exact = 1'b0;
    end

    // A late or held take only moves T later, and a pending FIFO clear
    // takes at C + 1, so C + 1 bounds every case
    if (!front_exact)
      taken = '{full_seen + 1};

    // Snapshot, estimator and the stream pass
    starts = crossing(CLOCK_CORE, set_shift(taken, 1), CLOCK_RING, 3);
    starts = crossing(CLOCK_RING, starts, CLOCK_CORE, 3);
    starts = set_shift(starts, start_cycles(e));
    if (!front_exact)
      starts = '{starts[0]};
    front = starts;

    lowest = starts[0];
    if (front_exact && back_exact) begin
      how = "exact";
      for (int k = first; k < first + count; k++)
        check_word_exact(e, k, starts, offsets);
    end else if (back_exact) begin
      // The back of the chain counts from the burst's own Y, placed by its
      // first word, which is only bounded by the front
      check_word_bound(e, first, lowest, offsets);
      starts = infer_starts(first, lowest, offsets);
      if (starts.size() > 0) begin
        how = "first word bounded, rest exact";
        for (int k = first + 1; k < first + count; k++)
          check_word_exact(e, k, starts, offsets);
      end else begin
        how = "bounded, start not placed";
        for (int k = first + 1; k < first + count; k++)
          check_word_bound(e, k, lowest, offsets);
      end
    end else begin
      how = !clean ? "bounded, reset" : (entry_state[e] != ENTRY_DONE) ? "bounded, cut" : "bounded, dsp stall";
      for (int k = first; k < first + count; k++)
        check_word_bound(e, k, lowest, offsets);
    end

    if (entry_placed[e])
      how = {how, placement_note(e, full_seen, front_exact && back_exact)};
    if (entry_fast[e])
      how = {how, fast_note(e, front_exact && back_exact)};
    if (entry_held[e])
      writer_wait_note(e, front, offsets, front_exact);

    if (back_exact && starts.size() > 0)
      entry_release[e] = release_edges(starts, offsets);

    if (exact_checks + bounded_checks == checks_before)
      fail($sformatf("latency %s burst %0d: %0d words and no check", test_name, e, count));
    else
      burst_checks++;
    $display("LATENCY %s burst %0d: N %0d, %0d words, %s", test_name, e, entry_symbols[e], count, how);
  endfunction

  function automatic void check_latency();
    if (symbol_period == 0)
      return;
    for (int e = 0; e < entry_tail; e++)
      if (errors < MAX_ERRORS)
        check_burst_latency(e);
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================
  bit verdict_started = 1'b0;

  task automatic finish_run();
    int total;
    int cut;
    if (verdict_started)
      return;
    verdict_started = 1'b1;
    check_latency();
    cut = 0;
    for (int e = 0; e < entry_tail; e++)
      if (entry_state[e] == ENTRY_CUT)
        cut++;
    $display("SUMMARY %s: %0d bursts done, %0d cut, %0d words, %0d captures, %0d drops, %0d stops, %s, %s",
             test_name, bursts_done, cut, words_taken, captures, rx_drops, stall_count,
             idle_watch ? $sformatf("%0d idle gated edges", idle_edges) : "idle edges not watched",
             $sformatf("latency %0d exact and %0d bounded checks in %0d bursts", exact_checks,
                       bounded_checks, burst_checks));
    $display("NOTE run time %0.1f us of a %0.0f us watchdog", $realtime / 1000.0, watchdog_us);
    total = errors + monitor_errors;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    if (first_error == "")
      first_error = monitor.first_message;
    $display("BENCH FAIL %s: %0d errors, first: %s", test_name, total, first_error);
    $fatal(1);
  endtask

  always @(errors or monitor_errors)
    if (errors + monitor_errors >= MAX_ERRORS && !verdict_started)
      finish_run();

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  real watchdog_us = 0.0;
  bit  run_ended   = 1'b0;

  task automatic run_selected();
    if (test_name == "busy_core")
      test_mode = 1'b1;
    initial_resets();
    monitor_armed = 1'b1;
    sink_armed    = 1'b1;
    fork
      ring_service();
    join_none

    case (test_name)
      "workload":    run_workload();
      "qpsk":        run_qpsk();
      "apsk":        begin ready_mode = READY_RANDOM; ready_percent = 75; run_case("apsk"); end
      "reliability": run_reliability();
      "rx_reset":    run_rx_reset();
      "core_reset":  run_core_reset();
      "dsp_reset":   run_dsp_reset();
      "ring_reset":  run_ring_reset();
      "dsp_stall":   run_dsp_stall();
      "busy_core":   run_busy_core();
      "ring_config": begin ring_take(); run_ring_config(); end
      "drops":       begin ring_take(); run_drops(); end
      default:       fail({"unknown test '", test_name, "'"});
    endcase
    run_ended = 1'b1;
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog at %0.0f us: %0d of %0d bursts done, %0d words taken, %0d captures",
                   watchdog_us, entry_head, entry_tail, words_taken, captures));
    run_ended = 1'b1;
  endtask

  task automatic main_sequence();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("status_revision=%d", status_revision));

    // LANES sets the symbol period and comes from the run, never from the design
    if (!$value$plusargs("lanes=%d", lanes) || (lanes != 4 && lanes != 8)) begin
      fail("plusarg +lanes missing or not 4 or 8");
      finish_run();
    end
    symbol_period = 64 / lanes;

    case (test_name)
      "workload":    watchdog_us = 900.0;
      "dsp_stall":   watchdog_us = 900.0;
      "drops":       watchdog_us = 900.0;
      "reliability": watchdog_us = 400.0;
      "busy_core":   watchdog_us = 500.0;
      "ring_config": watchdog_us = 500.0;
      default:       watchdog_us = 600.0;
    endcase
    if (core_period > NOMINAL_PERIOD)
      watchdog_us = watchdog_us * core_period / NOMINAL_PERIOD;

    fork
      run_selected();
      watchdog();
    join_none
    wait (run_ended);
    finish_run();
  endtask

  initial main_sequence();

endmodule
