// ============================================================================
// frontend_tb.sv
// Unit testbench of the front end against model vectors
// ============================================================================

`timescale 1ns/1ps

module frontend_tb;

  import struvite_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int CASES_MAX      = 32;
  localparam int SAMPLES_MAX    = CASES_MAX * MAX_SAMPLES;
  localparam int SYMBOLS_MAX    = CASES_MAX * MAX_SYMBOLS;
  localparam int TABLE_ENTRIES  = 48;
  localparam int ESTIMATE_LIMIT = 1000;
  localparam int SYMBOL_GAP     = 8;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  // Every input of the front end changes at the falling edge
  logic clk;
  logic core_reset_n;

  initial begin
    clk = 1'b0;
    forever #6.0 clk = ~clk;
  end

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic        fe_start;
  logic [10:0] fe_count;
  logic [9:0]  n_symbols;
  config_t     cfg;
  logic        fe_done;
  logic        fe_phase;
  logic [15:0] fe_frequency;

  logic        buf_rd_en;
  logic [9:0]  buf_rd_addr;
  logic        buf_rd_valid;
  logic [23:0] buf_rd_data;

  logic        tab_we;
  logic [1:0]  tab_sel;
  logic [3:0]  tab_index;
  logic [23:0] tab_data;

  logic        sym_valid;
  logic        sym_ready;
  logic [23:0] sym_data;

  logic        fe_vector_start;
  logic [15:0] fe_vector_x;
  logic [15:0] fe_vector_y;
  logic        fe_vector_done;
  logic        fe_rotate_valid;
  logic        fe_rotate_ready;
  logic [15:0] fe_rotate_x;
  logic [15:0] fe_rotate_y;
  logic [15:0] fe_rotate_angle;
  logic        fe_result_valid;
  logic        fe_result_ready;
  logic [15:0] fe_result_x;
  logic [15:0] fe_result_y;
  logic [17:0] fe_vector_z;
  logic        fe_fit_start;
  logic        fe_stream_start;
  logic        fe_fit_valid;
  logic        fe_fit_ready;
  logic [23:0] fe_fit_data;
  logic        fe_estimator_rd_en;
  logic [9:0]  fe_estimator_rd_addr;
  logic [23:0] fe_rd_sample;

  pilot_estimator u_pilot_estimator (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .fe_start          (fe_start),
    .n_symbols         (n_symbols),
    .cfg               (cfg),
    .fe_phase          (fe_phase),
    .fe_frequency      (fe_frequency),
    .estimator_rd_en   (fe_estimator_rd_en),
    .estimator_rd_addr (fe_estimator_rd_addr),
    .buf_rd_valid      (buf_rd_valid),
    .rd_sample         (fe_rd_sample),
    .vector_start      (fe_vector_start),
    .vector_x          (fe_vector_x),
    .vector_y          (fe_vector_y),
    .vector_done       (fe_vector_done),
    .vector_z          (fe_vector_z),
    .fit_start         (fe_fit_start),
    .stream_start      (fe_stream_start),
    .fit_valid         (fe_fit_valid),
    .fit_ready         (fe_fit_ready),
    .fit_data          (fe_fit_data),
    .tab_we            (tab_we),
    .tab_sel           (tab_sel),
    .tab_index         (tab_index),
    .tab_data          (tab_data),
    .test_mode         (1'b0)
  );

  cordic u_cordic (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .flush        (fe_start),
    .vector_start (fe_vector_start),
    .vector_x     (fe_vector_x),
    .vector_y     (fe_vector_y),
    .vector_done  (fe_vector_done),
    .rotate_valid (fe_rotate_valid),
    .rotate_ready (fe_rotate_ready),
    .rotate_x     (fe_rotate_x),
    .rotate_y     (fe_rotate_y),
    .rotate_angle (fe_rotate_angle),
    .result_valid (fe_result_valid),
    .result_ready (fe_result_ready),
    .result_x     (fe_result_x),
    .result_y     (fe_result_y),
    .vector_z     (fe_vector_z)
  );

  derotator u_derotator (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .fe_start          (fe_start),
    .n_symbols         (n_symbols),
    .phase             (fe_phase),
    .frequency         (fe_frequency),
    .fit_start         (fe_fit_start),
    .stream_start      (fe_stream_start),
    .fit_valid         (fe_fit_valid),
    .fit_ready         (fe_fit_ready),
    .fit_data          (fe_fit_data),
    .estimator_rd_en   (fe_estimator_rd_en),
    .estimator_rd_addr (fe_estimator_rd_addr),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .buf_rd_valid      (buf_rd_valid),
    .buf_rd_data       (buf_rd_data),
    .rd_sample         (fe_rd_sample),
    .rotate_valid      (fe_rotate_valid),
    .rotate_ready      (fe_rotate_ready),
    .rotate_x          (fe_rotate_x),
    .rotate_y          (fe_rotate_y),
    .rotate_angle      (fe_rotate_angle),
    .result_valid      (fe_result_valid),
    .result_ready      (fe_result_ready),
    .result_x          (fe_result_x),
    .result_y          (fe_result_y),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_data          (sym_data),
    .fe_done           (fe_done)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [59:0] case_words   [CASES_MAX];
  logic [23:0] sample_words [SAMPLES_MAX];
  logic [23:0] table_words  [CASES_MAX * TABLE_ENTRIES];
  logic [23:0] symbol_words [SYMBOLS_MAX];
  int          case_count   = 0;
  int          sample_count = 0;
  int          table_count  = 0;
  int          symbol_count = 0;
  int          sample_start [CASES_MAX];
  int          symbol_start [CASES_MAX];
  string       vector_dir;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Reads one hex word a line and returns the number of words
  task automatic load_words(input string name, input int limit, output int count);
    int          fd;
    int          status;
    logic [59:0] word;
    count = 0;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s", vector_dir, name));
      return;
    end
    while (!$feof(fd) && count <= limit) begin
      status = $fscanf(fd, "%h\n", word);
      if (status != 1) begin
        break;
      end
      if (count == limit) begin
        fail($sformatf("%s holds more than %0d words", name, limit));
        break;
      end
      case (name)
        "fe_cases.hex":   case_words[count]   = word;
        "fe_samples.hex": sample_words[count] = word[23:0];
        "fe_tables.hex":  table_words[count]  = word[23:0];
        default:          symbol_words[count] = word[23:0];
      endcase
      count++;
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Buffer read port
  // ==========================================================================
  // A read at edge t is answered in the cycle after edge t+2
  logic [23:0] buffer [MAX_SAMPLES];
  logic [1:0]  read_pending;
  logic [9:0]  read_address [2];

  initial begin
    read_pending = '0;
    buf_rd_valid = 1'b0;
    buf_rd_data  = '0;
    forever begin
      @(negedge clk);
      buf_rd_valid    = read_pending[1];
      buf_rd_data     = read_pending[1] ? buffer[read_address[1]] : 24'($urandom);
      read_pending    = {read_pending[0], buf_rd_en};
      read_address[1] = read_address[0];
      read_address[0] = buf_rd_addr;
      if (core_reset_n && buf_rd_en && 11'(buf_rd_addr) >= fe_count) begin
        fail($sformatf("read of sample %0d beyond the count %0d", buf_rd_addr, fe_count));
      end
    end
  end

  // ==========================================================================
  // Symbol sink
  // ==========================================================================
  // ready_mode 0 holds sym_ready high, 1 toggles it at random with some long
  // stalls.
  int ready_mode;
  int stall_left;

  initial begin
    ready_mode = 0;
    stall_left = 0;
    sym_ready  = 1'b0;
    forever begin
      @(negedge clk);
      if (ready_mode == 0) begin
        sym_ready = 1'b1;
      end else if (stall_left > 0) begin
        stall_left--;
        sym_ready = 1'b0;
      end else if ($urandom_range(0, 99) == 0) begin
        stall_left = $urandom_range(20, 300);
        sym_ready  = 1'b0;
      end else begin
        sym_ready = $urandom_range(0, 2) == 0;
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  logic        checking;
  int          active_case;
  int          expected_n;
  int          received;
  int          tables_seen;
  bit          written [TABLE_ENTRIES];
  bit          done_seen;
  bit          first_symbol;
  longint      cycle;
  longint      start_cycle;
  longint      last_transfer;
  int          estimate_worst;
  int          gap_worst;
  int          symbols_checked;
  int          entries_checked;
  logic        held_valid;
  logic [23:0] held_data;

  task automatic check_table_write();
    int entry;
    entry = 16 * int'(tab_sel) + int'(tab_index);
    if (tab_sel == 2'd3) begin
      fail($sformatf("case %0d: write to table 3", active_case));
    end else if (written[entry]) begin
      fail($sformatf("case %0d: table %0d entry %0d written twice", active_case, tab_sel, tab_index));
    end else begin
      written[entry] = 1'b1;
      tables_seen++;
      entries_checked++;
      if (tab_data !== table_words[TABLE_ENTRIES * active_case + entry]) begin
        fail($sformatf("case %0d: table %0d entry %0d is %h, expected %h", active_case, tab_sel,
                       tab_index, tab_data, table_words[TABLE_ENTRIES * active_case + entry]));
      end
    end
  endtask

  task automatic check_symbol();
    if (sym_valid && tables_seen != TABLE_ENTRIES) begin
      fail($sformatf("case %0d: symbol before all tables are written", active_case));
    end
    if (held_valid && (!sym_valid || sym_data !== held_data)) begin
      fail($sformatf("case %0d: symbol %0d changed while stalled", active_case, received));
    end
    if (sym_valid && first_symbol) begin
      first_symbol = 1'b0;
      if (int'(cycle - start_cycle) > estimate_worst) begin
        estimate_worst = int'(cycle - start_cycle);
      end
    end
    if (sym_valid && sym_ready) begin
      if (received >= expected_n) begin
        fail($sformatf("case %0d: symbol %0d beyond N", active_case, received));
      end else if (sym_data !== symbol_words[symbol_start[active_case] + received]) begin
        fail($sformatf("case %0d: symbol %0d is %h, expected %h", active_case, received, sym_data,
                       symbol_words[symbol_start[active_case] + received]));
      end
      if (ready_mode == 0 && received > 0 && int'(cycle - last_transfer) > gap_worst) begin
        gap_worst = int'(cycle - last_transfer);
      end
      last_transfer = cycle;
      received++;
      symbols_checked++;
    end
    held_valid = sym_valid && !sym_ready;
    held_data  = sym_data;
  endtask

  task automatic check_done();
    if (done_seen) begin
      fail($sformatf("case %0d: second fe_done", active_case));
    end
    done_seen = 1'b1;
    if (received != expected_n) begin
      fail($sformatf("case %0d: fe_done after %0d of %0d symbols", active_case, received, expected_n));
    end
    if (fe_phase !== case_words[active_case][40]) begin
      fail($sformatf("case %0d: phase %0d, expected %0d", active_case, fe_phase,
                     case_words[active_case][40]));
    end
    if (fe_frequency !== case_words[active_case][39:24]) begin
      fail($sformatf("case %0d: frequency word %h, expected %h", active_case, fe_frequency,
                     case_words[active_case][39:24]));
    end
  endtask

  // Samples the outputs at the rising edge
  initial begin
    checking        = 1'b0;
    cycle           = 0;
    estimate_worst  = 0;
    gap_worst       = 0;
    symbols_checked = 0;
    entries_checked = 0;
    held_valid      = 1'b0;
    forever begin
      @(posedge clk);
      cycle++;
      if (checking && core_reset_n) begin
        if (tab_we) begin
          check_table_write();
        end
        check_symbol();
        if (fe_done) begin
          check_done();
        end
      end else begin
        held_valid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Burst driver
  // ==========================================================================
  // Runs one case. A positive abort_after pulls the reset that many cycles
  // in, a negative one leaves the burst to the next fe_start.
  task automatic run_case(input int index, input int mode, input int abort_after);
    logic [6:0] config_bits;
    int         limit;
    bit         timed_out;

    for (int s = 0; s < MAX_SAMPLES; s++) begin
      buffer[s] = s < int'(case_words[index][58:48]) ? sample_words[sample_start[index] + s]
                                                     : 24'($urandom);
    end
    config_bits = case_words[index][47:41];
    @(negedge clk);
    ready_mode  = mode;
    fe_count    = case_words[index][58:48];
    n_symbols   = case_words[index][58:49];
    cfg         = '{phase_mode:  config_bits[6], freq_enable: config_bits[5],
                    bm_shift:    config_bits[4:1], modulation: config_bits[0]};
    active_case = index;
    expected_n  = int'(case_words[index][58:49]);
    if (int'(fe_count) < MIN_SAMPLES) begin
      fail($sformatf("case %0d: %0d samples, below the minimum burst", index, fe_count));
    end

    @(negedge clk);
    received     = 0;
    tables_seen  = 0;
    done_seen    = 1'b0;
    first_symbol = 1'b1;
    start_cycle  = cycle;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      written[e] = 1'b0;
    end
    fe_start = 1'b1;
    @(negedge clk);
    fe_start = 1'b0;

    // Outputs of an abandoned burst may still show in the fe_start cycle
    checking = abort_after == 0;

    if (abort_after > 0) begin
      repeat (abort_after) @(negedge clk);
      core_reset_n = 1'b0;
      repeat (3) @(negedge clk);
      core_reset_n = 1'b1;
      repeat (2) @(negedge clk);
      return;
    end
    if (abort_after < 0) begin
      repeat (-abort_after) @(negedge clk);
      return;
    end

    limit     = 3000 + (mode == 0 ? 12 : 200) * expected_n;
    timed_out = 1'b1;
    for (int c = 0; c < limit; c++) begin
      @(negedge clk);
      if (done_seen) begin
        timed_out = 1'b0;
        break;
      end
    end
    if (timed_out) begin
      fail($sformatf("case %0d: no fe_done within %0d cycles (%0d symbols, %0d table entries)",
                     index, limit, received, tables_seen));
    end
    repeat (4) @(negedge clk);
    if (sym_valid) begin
      fail($sformatf("case %0d: symbol offered after fe_done", index));
    end
    checking = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    core_reset_n = 1'b0;
    fe_start     = 1'b0;
    fe_count     = '0;
    n_symbols    = '0;
    cfg          = '0;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/frontend/vectors";
    end
    load_words("fe_cases.hex", CASES_MAX, case_count);
    load_words("fe_samples.hex", SAMPLES_MAX, sample_count);
    load_words("fe_tables.hex", CASES_MAX * TABLE_ENTRIES, table_count);
    load_words("fe_symbols.hex", SYMBOLS_MAX, symbol_count);

    // Offsets of each case in the sample and symbol files
    begin
      int samples_total;
      int symbols_total;
      samples_total = 0;
      symbols_total = 0;
      for (int c = 0; c < case_count; c++) begin
        sample_start[c] = samples_total;
        symbol_start[c] = symbols_total;
        samples_total  += int'(case_words[c][58:48]);
        symbols_total  += int'(case_words[c][58:49]);
      end
      if (case_count == 0 || samples_total != sample_count || symbols_total != symbol_count
          || table_count != TABLE_ENTRIES * case_count) begin
        fail($sformatf("vectors in %s do not fit together: %0d cases, %0d samples, %0d tables, %0d symbols",
                       vector_dir, case_count, sample_count, table_count, symbol_count));
      end
    end

    if (errors == 0) begin
      repeat (4) @(negedge clk);
      core_reset_n = 1'b1;
      repeat (2) @(negedge clk);

      $display("%0t --- %0d cases, sym_ready high", $time, case_count);
      for (int c = 0; c < case_count; c++) begin
        run_case(c, 0, 0);
      end

      $display("%0t --- %0d cases, sym_ready at random", $time, case_count);
      for (int c = 0; c < case_count; c++) begin
        run_case(c, 1, 0);
      end

      // Reset during estimation and during the stream, then a full burst
      $display("%0t --- core reset inside a burst", $time);
      run_case(0, 1, 300);
      run_case(1, 1, 900);
      run_case(1, 1, 0);
      run_case(4, 0, 2000);
      run_case(6, 0, 0);

      $display("%0t --- new burst inside a burst", $time);
      run_case(2, 1, -150);
      run_case(3, 1, 0);
      run_case(5, 0, -750);
      run_case(2, 0, 0);
      run_case(0, 1, -1500);
      run_case(5, 1, 0);
    end

    if (gap_worst > SYMBOL_GAP) begin
      fail($sformatf("%0d cycles between symbols with sym_ready high", gap_worst));
    end
    if (estimate_worst > ESTIMATE_LIMIT) begin
      fail($sformatf("%0d cycles from fe_start to the first symbol", estimate_worst));
    end

    if (errors == 0) begin
      $display("PASS frontend_tb: %0d bursts, %0d symbols and %0d table entries checked, first symbol after at most %0d cycles, %0d cycles between symbols",
               case_count * 2 + 5, symbols_checked, entries_checked, estimate_worst, gap_worst);
      $finish;
    end else begin
      $display("FAIL frontend_tb: %0d errors", errors);
      $fatal(1, "frontend_tb failed");
    end
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL frontend_tb: watchdog at %0t", $time);
    $fatal(1, "frontend_tb watchdog");
  end

endmodule
