// ============================================================================
// symloop_tb.sv
// Unit testbench for the equalizer symbol loop
// ============================================================================

`timescale 1ns/1ps

module symloop_tb;

  import struvite_pkg::*;

  parameter int LANES = 8;

  localparam int UNITS          = LANES / 4;
  localparam int SLOTS          = 64 / LANES;
  localparam int SLOT_W         = $clog2(SLOTS);
  localparam int VECTOR_BURSTS  = 16;
  localparam int VECTOR_SYMBOLS = 4096;
  localparam int BURST_LIMIT    = 200000;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6.0 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic                             eq_start        = 1'b0;
  logic [9:0]                       n_symbols       = '0;
  config_t                          cfg             = '0;
  logic                             tab_we          = 1'b0;
  logic [1:0]                       tab_sel         = '0;
  logic [3:0]                       tab_index       = '0;
  logic [23:0]                      tab_data        = '0;
  logic                             sym_valid       = 1'b0;
  logic                             sym_ready;
  logic [23:0]                      sym_data        = '0;
  logic                             dec_allow       = 1'b1;
  logic                             dec_valid;
  logic [9:0]                       dec_index;
  logic [63:0]                      dec_word;
  logic [3:0]                       dec_best_state;
  logic [REL_W-1:0]                 dec_best_margin;
  logic                             dec_last;
  logic [15:0][PM_W-1:0]            dec_final_pm;

  logic                             eq_rd_valid;
  logic [SLOT_W-1:0]                eq_rd_slot;
  logic [9:0]                       eq_rd_symbol;
  logic                             eq_bm_valid;
  logic [SLOT_W-1:0]                eq_bm_slot;
  logic [9:0]                       eq_bm_symbol;
  logic                             eq_bm_last;
  logic [UNITS-1:0][3:0][BM_W-1:0]  eq_bm_metric;
  logic [UNITS-1:0][3:0][1:0]       eq_bm_point;
  logic                             eq_acs_valid;
  logic [9:0]                       eq_acs_symbol;
  logic [UNITS-1:0][3:0]            eq_acs_state;
  logic [UNITS-1:0][1:0]            eq_acs_choice;
  logic [UNITS-1:0][1:0]            eq_acs_point;

  // --------------------------------------------------------------------------
  // Input timing
  // --------------------------------------------------------------------------
  // The bench sets the inputs at the rising edge and the units take them at
  // the falling edge. The units run on gated clocks, which the simulator can
  // raise after the bench's updates at the same edge, so an input set there
  // would otherwise reach a unit one cycle early.
  logic        unit_rst_n     = 1'b0;
  logic        unit_eq_start  = 1'b0;
  logic [9:0]  unit_n_symbols = '0;
  config_t     unit_cfg       = '0;
  logic        unit_tab_we    = 1'b0;
  logic [1:0]  unit_tab_sel   = '0;
  logic [3:0]  unit_tab_index = '0;
  logic [23:0] unit_tab_data  = '0;
  logic        unit_sym_valid = 1'b0;
  logic [23:0] unit_sym_data  = '0;
  logic        unit_dec_allow = 1'b1;

  always @(negedge clk) begin
    unit_rst_n     <= rst_n;
    unit_eq_start  <= eq_start;
    unit_n_symbols <= n_symbols;
    unit_cfg       <= cfg;
    unit_tab_we    <= tab_we;
    unit_tab_sel   <= tab_sel;
    unit_tab_index <= tab_index;
    unit_tab_data  <= tab_data;
    unit_sym_valid <= sym_valid;
    unit_sym_data  <= sym_data;
    unit_dec_allow <= dec_allow;
  end

  branch_metric #(
    .LANES (LANES)
  ) u_branch_metric (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .eq_start   (unit_eq_start),
    .n_symbols  (unit_n_symbols),
    .modulation (unit_cfg.modulation),
    .bm_shift   (unit_cfg.bm_shift),
    .tab_we     (unit_tab_we),
    .tab_sel    (unit_tab_sel),
    .tab_index  (unit_tab_index),
    .tab_data   (unit_tab_data),
    .sym_valid  (unit_sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (unit_sym_data),
    .dec_allow  (unit_dec_allow),
    .rd_valid   (eq_rd_valid),
    .rd_slot    (eq_rd_slot),
    .rd_symbol  (eq_rd_symbol),
    .bm_valid   (eq_bm_valid),
    .bm_slot    (eq_bm_slot),
    .bm_symbol  (eq_bm_symbol),
    .bm_last    (eq_bm_last),
    .bm_metric  (eq_bm_metric),
    .bm_point   (eq_bm_point),
    .acs_valid  (eq_acs_valid),
    .acs_symbol (eq_acs_symbol),
    .acs_state  (eq_acs_state),
    .acs_choice (eq_acs_choice),
    .acs_point  (eq_acs_point),
    .test_mode  (1'b0)
  );

  acs_array #(
    .LANES (LANES)
  ) u_acs_array (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .eq_start        (unit_eq_start),
    .rd_valid        (eq_rd_valid),
    .rd_slot         (eq_rd_slot),
    .rd_symbol       (eq_rd_symbol),
    .bm_valid        (eq_bm_valid),
    .bm_slot         (eq_bm_slot),
    .bm_symbol       (eq_bm_symbol),
    .bm_last         (eq_bm_last),
    .bm_metric       (eq_bm_metric),
    .bm_point        (eq_bm_point),
    .acs_valid       (eq_acs_valid),
    .acs_symbol      (eq_acs_symbol),
    .acs_state       (eq_acs_state),
    .acs_choice      (eq_acs_choice),
    .acs_point       (eq_acs_point),
    .dec_valid       (dec_valid),
    .dec_index       (dec_index),
    .dec_word        (dec_word),
    .dec_best_state  (dec_best_state),
    .dec_best_margin (dec_best_margin),
    .dec_last        (dec_last),
    .dec_final_pm    (dec_final_pm),
    .test_mode       (1'b0)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [19:0]  burst_word [VECTOR_BURSTS];
  logic [23:0]  table_word [VECTOR_BURSTS * 48];
  logic [23:0]  symbol     [VECTOR_SYMBOLS];
  logic [263:0] expected   [VECTOR_SYMBOLS];
  int           burst_count;
  int           symbol_base [VECTOR_BURSTS];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string directory;
    string generator;
    int    status;
    int    symbols;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/symloop/vectors";
    end
    if (!$value$plusargs("generator=%s", generator)) begin
      generator = "tb/unit/symloop_vectors.py";
    end

    // Vectors come from the model at run time unless +keep_vectors is given
    if (!$test$plusargs("keep_vectors")) begin
      status = $system({"python3 ", generator, " ", directory});
      if (status != 0) begin
        fail($sformatf("vector generation exited with %0d", status));
        return;
      end
    end

    foreach (burst_word[i]) begin
      burst_word[i] = '0;
    end
    if (!file_present({directory, "/expected.hex"})) begin
      fail({"no vectors in ", directory});
      return;
    end
    $readmemh({directory, "/bursts.hex"}, burst_word);
    $readmemh({directory, "/tables.hex"}, table_word);
    $readmemh({directory, "/symbols.hex"}, symbol);
    $readmemh({directory, "/expected.hex"}, expected);

    symbols     = 0;
    burst_count = 0;
    while (burst_count < VECTOR_BURSTS && burst_word[burst_count][9:0] != 0) begin
      symbol_base[burst_count] = symbols;
      symbols += int'(burst_word[burst_count][9:0]);
      burst_count++;
    end
    if (burst_count == 0) begin
      fail("empty burst list");
    end
    $display("loaded %0d bursts, %0d symbols from %s", burst_count, symbols, directory);
  endtask

  // ==========================================================================
  // Decision checker
  // ==========================================================================
  int current_burst = 0;
  int current_length = 0;
  int received = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (rst_n && dec_valid) begin
      if (received >= current_length) begin
        fail($sformatf("extra decision %0d", dec_index));
      end else begin
        logic [263:0] want;
        want = expected[symbol_base[current_burst] + received];
        if (dec_index != 10'(received)) begin
          fail($sformatf("burst %0d: dec_index %0d, expected %0d", current_burst, dec_index, received));
        end
        if (dec_last != (received == current_length - 1)) begin
          fail($sformatf("burst %0d symbol %0d: dec_last %0b", current_burst, received, dec_last));
        end
        if (dec_word != want[71:8]) begin
          fail($sformatf("burst %0d symbol %0d: word %h, expected %h", current_burst, received, dec_word, want[71:8]));
        end
        if (dec_best_state != want[7:4] || dec_best_margin != want[3:0]) begin
          fail($sformatf("burst %0d symbol %0d: best state %0d margin %0d, expected %0d and %0d",
                         current_burst, received, dec_best_state, dec_best_margin, want[7:4], want[3:0]));
        end
        if (dec_final_pm != want[263:72]) begin
          fail($sformatf("burst %0d symbol %0d: path metrics %h, expected %h",
                         current_burst, received, dec_final_pm, want[263:72]));
        end
        checked++;
      end
      received++;
    end
  end

  // ==========================================================================
  // Bank checks
  // ==========================================================================
  // Every entry records the symbol that last wrote it, from the write
  // enables, and every read must find the symbol before its own.
  int pm_written  [2][16];
  int back_to_back  = 0;
  int held_by_allow = 0;
  int isi_written [2][16];

  task automatic check_read(input string bank_name, input int written, input logic [9:0] reader,
                            input int state);
    if (written != int'(reader) - 1) begin
      fail($sformatf("%s read of state %0d by symbol %0d finds symbol %0d", bank_name, state, reader, written));
    end
  endtask

  always @(posedge clk) begin
    if (eq_start || !rst_n) begin
      foreach (pm_written[b, s]) begin
        pm_written[b][s]  = -1;
        isi_written[b][s] = -1;
      end
    end else begin
      if (u_acs_array.rd_valid && u_acs_array.rd_symbol != '0) begin
        for (int u = 0; u < UNITS; u++) begin
          for (int b = 0; b < 4; b++) begin
            check_read("path metric", pm_written[u_acs_array.pm_read_bank][u_acs_array.pm_read_state[u][b]],
                       u_acs_array.rd_symbol, int'(u_acs_array.pm_read_state[u][b]));
            check_read("ISI", isi_written[u_branch_metric.isi_read_bank][u_branch_metric.isi_read_state[u][b]],
                       u_branch_metric.p1_symbol, int'(u_branch_metric.isi_read_state[u][b]));
          end
        end
      end
      if (u_branch_metric.isi_write_en && u_branch_metric.acs_symbol != '0) begin
        for (int u = 0; u < UNITS; u++) begin
          check_read("survivor", isi_written[!u_branch_metric.acs_symbol[0]][u_branch_metric.x1_read_state[u]],
                     u_branch_metric.acs_symbol, int'(u_branch_metric.x1_read_state[u]));
        end
      end

      if (u_acs_array.pm_write_en) begin
        for (int u = 0; u < UNITS; u++) begin
          pm_written[u_acs_array.pm_write_bank][u_acs_array.select_state[u]] = int'(u_acs_array.bm_symbol);
        end
      end
      if (u_branch_metric.isi_write_en) begin
        for (int u = 0; u < UNITS; u++) begin
          isi_written[u_branch_metric.isi_write_bank][u_branch_metric.isi_write_state[u]] =
            int'(u_branch_metric.acs_symbol);
        end
      end
      if (u_branch_metric.start && u_branch_metric.issue_valid) begin
        back_to_back++;
      end
      if (u_branch_metric.hold_full && u_branch_metric.boundary && !dec_allow) begin
        held_by_allow++;
      end
      if (u_branch_metric.start && !dec_allow) begin
        fail("symbol loop started while dec_allow is low");
      end
    end
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================
  // dec_allow falls for random stretches, some short and some long
  int allow_hold = 0;

  always @(posedge clk) begin
    if (allow_hold > 0) begin
      allow_hold <= allow_hold - 1;
    end else if (dec_allow && $urandom_range(99) < 3) begin
      dec_allow  <= 1'b0;
      allow_hold <= ($urandom_range(9) == 0) ? int'($urandom_range(200, 40)) : int'($urandom_range(12, 1));
    end else begin
      dec_allow <= 1'b1;
    end
  end

  // ==========================================================================
  // Symbol feed
  // ==========================================================================
  // Transfers are counted here and not in the driver task, so that they are
  // sampled at the clock edge in every simulator. sym_valid never waits on
  // sym_ready.
  logic feed_active = 1'b0;
  int   feed_base   = 0;
  int   feed_length = 0;
  int   sent        = 0;
  int   gap         = 0;

  always @(posedge clk) begin
    int pause;
    pause = ($urandom_range(3) == 0) ? int'($urandom_range(20, 1)) : 0;
    if (!feed_active) begin
      sym_valid <= 1'b0;
      sent      <= 0;
      gap       <= 0;
    end else if (sym_valid && sym_ready) begin
      sent <= sent + 1;
      if (pause == 0 && sent + 1 < feed_length) begin
        sym_data <= symbol[feed_base + sent + 1];
      end else begin
        sym_valid <= 1'b0;
        sym_data  <= 'x;
        gap       <= pause;
      end
    end else if (!sym_valid && gap > 0) begin
      gap <= gap - 1;
    end else if (!sym_valid && sent < feed_length) begin
      sym_valid <= 1'b1;
      sym_data  <= symbol[feed_base + sent];
    end
  end

  // ==========================================================================
  // Burst driver
  // ==========================================================================
  task automatic run_burst(input int index);
    int length;
    int base;
    int deadline;

    length   = int'(burst_word[index][9:0]);
    base     = symbol_base[index];
    deadline = cycle + BURST_LIMIT;

    @(posedge clk);
    current_burst  <= index;
    current_length <= length;
    received       <= 0;
    eq_start       <= 1'b1;
    n_symbols      <= 10'(length);
    cfg            <= '{phase_mode: 1'b0, freq_enable: 1'b1,
                        bm_shift: burst_word[index][19:16], modulation: burst_word[index][12]};
    @(posedge clk);
    eq_start <= 1'b0;

    for (int t = 0; t < 3; t++) begin
      for (int i = 0; i < 16; i++) begin
        tab_we    <= 1'b1;
        tab_sel   <= 2'(t);
        tab_index <= 4'(i);
        tab_data  <= table_word[48 * index + 16 * t + i];
        @(posedge clk);
        tab_we <= 1'b0;
        repeat ($urandom_range(2)) @(posedge clk);
      end
    end

    feed_base   <= base;
    feed_length <= length;
    feed_active <= 1'b1;

    while (received < length && cycle < deadline) begin
      @(posedge clk);
    end
    if (received < length) begin
      fail($sformatf("watchdog: burst %0d stopped after %0d of %0d decisions", index, received, length));
    end
    feed_active <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // Whole-run watchdog
  always @(posedge clk) begin
    if (cycle == VECTOR_BURSTS * BURST_LIMIT) begin
      $display("FAIL: watchdog at cycle %0d", cycle);
      $fatal(1, "symbol loop bench hung");
    end
  end

  initial begin
    load_vectors();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int i = 0; i < burst_count && errors == 0; i++) begin
      run_burst(i);
      $display("burst %0d: %0d symbols, modulation %0d, bm_shift %0d, cycle %0d, %0d errors so far", i,
               int'(burst_word[i][9:0]), burst_word[i][12], burst_word[i][19:16], cycle, errors);
    end

    $display("%0d symbols started back to back, %0d cycles held by dec_allow", back_to_back, held_by_allow);
    if (back_to_back == 0 || held_by_allow == 0) begin
      fail("back-to-back symbols or dec_allow stalls never seen");
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS: %0d decisions of %0d bursts match the model at LANES %0d", checked, burst_count, LANES);
      $finish;
    end else begin
      $display("FAIL: %0d errors, %0d decisions checked", errors, checked);
      $fatal(1, "symbol loop bench failed");
    end
  end

endmodule
