// ============================================================================
// traceback_tb.sv
// Unit testbench for the traceback against the model
// ============================================================================

`timescale 1ns/1ps

module traceback_tb;

  import struvite_pkg::*;

  localparam int VECTOR_BURSTS  = 16;
  localparam int VECTOR_SYMBOLS = 4096;
  localparam int VECTOR_BLOCKS  = 128;
  localparam int BURST_LIMIT    = 100000;
  localparam int FLUSH_LIMIT    = 500;
  localparam int ABORT_AT       = 200;

  // Drain modes of the reversal buffer model
  localparam int DRAIN_FAST   = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_SLOW   = 2;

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
  // Unit under test
  // ==========================================================================
  logic                  eq_start       = 1'b0;
  logic [9:0]            n_symbols      = '0;
  logic                  modulation     = 1'b0;
  logic                  eq_done;
  logic                  dec_valid      = 1'b0;
  logic [9:0]            dec_index      = '0;
  logic [63:0]           dec_word       = '0;
  logic [3:0]            dec_best_state = '0;
  logic [REL_W-1:0]      dec_best_margin = '0;
  logic                  dec_last       = 1'b0;
  logic [15:0][PM_W-1:0] dec_final_pm   = '0;
  logic                  dec_allow;
  logic                  rev_we;
  logic [5:0]            rev_addr;
  logic [7:0]            rev_data;
  logic                  rev_block_done;
  logic [6:0]            rev_block_len;
  logic                  rev_block_last;
  logic                  rev_free       = 1'b1;

  traceback u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .eq_start        (eq_start),
    .n_symbols       (n_symbols),
    .modulation      (modulation),
    .eq_done         (eq_done),
    .dec_valid       (dec_valid),
    .dec_index       (dec_index),
    .dec_word        (dec_word),
    .dec_best_state  (dec_best_state),
    .dec_best_margin (dec_best_margin),
    .dec_last        (dec_last),
    .dec_final_pm    (dec_final_pm),
    .dec_allow       (dec_allow),
    .rev_we          (rev_we),
    .rev_addr        (rev_addr),
    .rev_data        (rev_data),
    .rev_block_done  (rev_block_done),
    .rev_block_len   (rev_block_len),
    .rev_block_last  (rev_block_last),
    .rev_free        (rev_free),
    .test_mode       (1'b0)
  );

  // ==========================================================================
  // Reference with the unit clock forced open
  // ==========================================================================
  logic             open_eq_done;
  logic             open_dec_allow;
  logic             open_rev_we;
  logic [5:0]       open_rev_addr;
  logic [7:0]       open_rev_data;
  logic             open_rev_block_done;
  logic [6:0]       open_rev_block_len;
  logic             open_rev_block_last;

  traceback u_open (
    .clk             (clk),
    .rst_n           (rst_n),
    .eq_start        (eq_start),
    .n_symbols       (n_symbols),
    .modulation      (modulation),
    .eq_done         (open_eq_done),
    .dec_valid       (dec_valid),
    .dec_index       (dec_index),
    .dec_word        (dec_word),
    .dec_best_state  (dec_best_state),
    .dec_best_margin (dec_best_margin),
    .dec_last        (dec_last),
    .dec_final_pm    (dec_final_pm),
    .dec_allow       (open_dec_allow),
    .rev_we          (open_rev_we),
    .rev_addr        (open_rev_addr),
    .rev_data        (open_rev_data),
    .rev_block_done  (open_rev_block_done),
    .rev_block_len   (open_rev_block_len),
    .rev_block_last  (open_rev_block_last),
    .rev_free        (rev_free),
    .test_mode       (1'b1)
  );

  // The macro model prints every access unless told otherwise. Verilator
  // takes no hierarchical defparam, so its log keeps those lines.
`ifndef VERILATOR
  defparam u_traceback.u_surv0.u_macro.VERBOSE = 0;
  defparam u_traceback.u_surv1.u_macro.VERBOSE = 0;
  defparam u_open.u_surv0.u_macro.VERBOSE = 0;
  defparam u_open.u_surv1.u_macro.VERBOSE = 0;
`endif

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
  logic [19:0]  burst_word     [VECTOR_BURSTS];
  logic [71:0]  decision       [VECTOR_SYMBOLS];
  logic [191:0] final_pm       [VECTOR_BURSTS];
  logic [7:0]   expected_byte  [VECTOR_SYMBOLS];
  logic [7:0]   expected_block [VECTOR_BLOCKS];
  int           burst_count;
  int           symbol_base    [VECTOR_BURSTS];
  int           block_base     [VECTOR_BURSTS];
  int           burst_length   [VECTOR_BURSTS];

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
    int    status;
    int    symbols;
    int    blocks;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/traceback/vectors";
    end

    // Vectors come from the model at run time unless +keep_vectors is given
    if (!$test$plusargs("keep_vectors")) begin
      status = $system({"python3 tb/unit/traceback_vectors.py ", directory});
      if (status != 0) begin
        fail($sformatf("vector generation exited with %0d", status));
        return;
      end
    end

    foreach (burst_word[i]) begin
      burst_word[i] = '0;
    end
    if (!file_present({directory, "/bursts.hex"})) begin
      fail({"no vectors in ", directory});
      return;
    end
    $readmemh({directory, "/bursts.hex"}, burst_word);
    $readmemh({directory, "/decisions.hex"}, decision);
    $readmemh({directory, "/final_pm.hex"}, final_pm);
    $readmemh({directory, "/bytes.hex"}, expected_byte);
    $readmemh({directory, "/blocks.hex"}, expected_block);

    symbols     = 0;
    blocks      = 0;
    burst_count = 0;
    while (burst_count < VECTOR_BURSTS && burst_word[burst_count][9:0] != 0) begin
      symbol_base[burst_count]  = symbols;
      block_base[burst_count]   = blocks;
      burst_length[burst_count] = int'(burst_word[burst_count][9:0]);
      symbols += burst_length[burst_count];
      blocks  += (burst_length[burst_count] + 63) / 64;
      burst_count++;
    end
    if (burst_count == 0) begin
      fail("empty burst list");
    end
    $display("loaded %0d bursts, %0d symbols, %0d blocks from %s", burst_count, symbols, blocks, directory);
  endtask

  // ==========================================================================
  // Reversal buffer model
  // ==========================================================================
  // rev_free falls after each rev_block_done and rises after a drain time
  // set by the current drain mode.
  int drain_mode = DRAIN_RANDOM;
  int drain_left = 0;

  always @(posedge clk) begin
    if (rev_block_done) begin
      rev_free <= 1'b0;
      case (drain_mode)
        DRAIN_FAST:   drain_left <= 17;
        DRAIN_SLOW:   drain_left <= int'($urandom_range(900, 300));
        default:      drain_left <= int'($urandom_range(60, 1));
      endcase
    end else if (!rev_free) begin
      if (drain_left <= 1) begin
        rev_free <= 1'b1;
      end
      drain_left <= drain_left - 1;
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================
  bit       checking     = 1'b0;
  int       check_burst  = 0;
  int       check_block  = 0;
  int       byte_writes  = 0;
  bit       done_last    = 1'b0;
  logic [7:0] received_byte [64];
  bit       byte_seen     [64];

  always @(posedge clk) begin
    if (rst_n) begin

      // Reversal buffer protocol
      if (rev_we && !rev_free) begin
        fail("rev_we while rev_free is low");
      end
      if (rev_block_done && !rev_free) begin
        fail("rev_block_done while rev_free is low");
      end

      // eq_done follows the last block exactly one cycle later
      if (eq_done != done_last) begin
        fail($sformatf("eq_done %0b, last block done one cycle earlier %0b", eq_done, done_last));
      end
      done_last = rev_block_done && rev_block_last;

      // Macro write and read never meet on one address
      if (u_traceback.surv_we && u_traceback.read_en &&
          u_traceback.surv_wr_addr == u_traceback.read_addr) begin
        fail("survivor write and read on one address");
      end

      if (rev_we && checking) begin
        if (byte_seen[rev_addr]) begin
          fail($sformatf("burst %0d block %0d: byte %0d written twice", check_burst, check_block, rev_addr));
        end
        received_byte[rev_addr] = rev_data;
        byte_seen[rev_addr]     = 1'b1;
        byte_writes++;
      end

      if (rev_block_done && checking) begin
        check_block_bytes();
      end
    end
  end

  task automatic check_block_bytes();
    int   base;
    int   length;
    logic expect_last;
    logic [7:0] expected;

    if (check_block >= (burst_length[check_burst] + 63) / 64) begin
      fail($sformatf("burst %0d: extra block %0d", check_burst, check_block));
      return;
    end
    length      = int'(expected_block[block_base[check_burst] + check_block][6:0]);
    expect_last = expected_block[block_base[check_burst] + check_block][7];
    base        = symbol_base[check_burst] + 64 * check_block;

    if (int'(rev_block_len) != length) begin
      fail($sformatf("burst %0d block %0d: length %0d, expected %0d",
                     check_burst, check_block, rev_block_len, length));
    end
    if (rev_block_last != expect_last) begin
      fail($sformatf("burst %0d block %0d: last %0b, expected %0b",
                     check_burst, check_block, rev_block_last, expect_last));
    end
    if (byte_writes != length) begin
      fail($sformatf("burst %0d block %0d: %0d bytes written, expected %0d",
                     check_burst, check_block, byte_writes, length));
    end
    for (int j = 0; j < length; j++) begin
      expected = expected_byte[base + j];
      if (!byte_seen[j] || received_byte[j] !== expected) begin
        fail($sformatf("burst %0d symbol %0d: byte %02h, expected %02h",
                       check_burst, 64 * check_block + j, received_byte[j], expected));
      end
    end

    for (int j = 0; j < 64; j++) begin
      byte_seen[j] = 1'b0;
    end
    byte_writes = 0;
    check_block++;
  endtask

  // ==========================================================================
  // Unit clock enable
  // ==========================================================================
  // Both instances start from the same state, so the gated one stays equal
  // to the open one exactly when its enable covers every load. Every
  // register of the unit is compared at every edge.
`define COMPARE_REGISTER(name) \
  if (u_traceback.name !== u_open.name) begin \
    fail(`"name differs from the open reference`"); \
  end

  int running_cycles = 0;
  int idle_cycles    = 0;

  task automatic compare_registers();
    `COMPARE_REGISTER(last_symbol)
    `COMPARE_REGISTER(second_last_symbol)
    `COMPARE_REGISTER(apsk)
    `COMPARE_REGISTER(surv_we)
    `COMPARE_REGISTER(surv_wr_addr)
    `COMPARE_REGISTER(surv_wr_data)
    `COMPARE_REGISTER(entry_wr_data)
    `COMPARE_REGISTER(received)
    `COMPARE_REGISTER(write_pointer)
    `COMPARE_REGISTER(dec_allow)
    `COMPARE_REGISTER(phase)
    `COMPARE_REGISTER(block)
    `COMPARE_REGISTER(plan)
    `COMPARE_REGISTER(trace_pointer)
    `COMPARE_REGISTER(decoded)
    `COMPARE_REGISTER(rev_block_done)
    `COMPARE_REGISTER(rev_block_len)
    `COMPARE_REGISTER(rev_block_last)
    `COMPARE_REGISTER(eq_done)
    `COMPARE_REGISTER(s1_valid)
    `COMPARE_REGISTER(s1_load)
    `COMPARE_REGISTER(s1_decode)
    `COMPARE_REGISTER(s1_tail_last)
    `COMPARE_REGISTER(s1_tail_second)
    `COMPARE_REGISTER(s1_symbol)
    `COMPARE_REGISTER(s1_entry_addr)
    `COMPARE_REGISTER(s2_valid)
    `COMPARE_REGISTER(s2_load)
    `COMPARE_REGISTER(s2_decode)
    `COMPARE_REGISTER(s2_tail_last)
    `COMPARE_REGISTER(s2_tail_second)
    `COMPARE_REGISTER(s2_symbol)
    `COMPARE_REGISTER(entry_rd_addr)
    `COMPARE_REGISTER(s3_valid)
    `COMPARE_REGISTER(s3_load)
    `COMPARE_REGISTER(s3_decode)
    `COMPARE_REGISTER(s3_tail_last)
    `COMPARE_REGISTER(s3_tail_second)
    `COMPARE_REGISTER(s3_symbol)
    `COMPARE_REGISTER(word)
    `COMPARE_REGISTER(path_state)
    `COMPARE_REGISTER(state_back1)
    `COMPARE_REGISTER(state_back2)
    `COMPARE_REGISTER(rev_we)
    `COMPARE_REGISTER(rev_addr)
    `COMPARE_REGISTER(rev_data)
    `COMPARE_REGISTER(start_written)
    `COMPARE_REGISTER(above_block)
    `COMPARE_REGISTER(trace_settled)
    `COMPARE_REGISTER(u_reliability_store.entry)
    `COMPARE_REGISTER(u_reliability_store.rd_data)
    `COMPARE_REGISTER(u_tail_reliability.metric)
    `COMPARE_REGISTER(u_tail_reliability.best_state)
    `COMPARE_REGISTER(u_tail_reliability.best_metric)
    `COMPARE_REGISTER(u_tail_reliability.busy)
    `COMPARE_REGISTER(u_tail_reliability.picking)
    `COMPARE_REGISTER(u_tail_reliability.best_loading)
    `COMPARE_REGISTER(u_tail_reliability.state_index)
    `COMPARE_REGISTER(u_tail_reliability.candidate_valid)
    `COMPARE_REGISTER(u_tail_reliability.candidate)
    `COMPARE_REGISTER(u_tail_reliability.candidate_state)
    `COMPARE_REGISTER(u_tail_reliability.distance)
    `COMPARE_REGISTER(u_tail_reliability.distance_state)
    `COMPARE_REGISTER(u_tail_reliability.distance_valid)
    `COMPARE_REGISTER(u_tail_reliability.ready)
    `COMPARE_REGISTER(u_tail_reliability.rel_last)
    `COMPARE_REGISTER(u_tail_reliability.rel_second)
    `COMPARE_REGISTER(u_tail_reliability.settled)
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      running_cycles++;
      if (!u_traceback.unit_enable) begin
        idle_cycles++;
      end
      compare_registers();
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  int deadline = BURST_LIMIT;

  always @(posedge clk) begin
    if (cycle > deadline) begin
      $display("FAIL traceback_tb: watchdog, burst %0d not finished within %0d cycles",
               check_burst, BURST_LIMIT);
      $fatal(1, "traceback_tb watchdog");
    end
  end

  // ==========================================================================
  // Decision driver
  // ==========================================================================
  // A symbol starts only while dec_allow is high, and its decision follows
  // after a fixed latency, so up to two symbols can be in flight.
  int allow_stalls  = 0;
  int last_delivery = 0;

  task automatic start_burst(input int burst, input bit check);
    @(negedge clk);
    deadline   = cycle + BURST_LIMIT;
    n_symbols  = burst_length[burst][9:0];
    modulation = burst_word[burst][16];
    eq_start   = 1'b1;
    @(negedge clk);
    eq_start    = 1'b0;
    checking    = check;
    check_burst = burst;
    check_block = 0;
    byte_writes = 0;
    for (int j = 0; j < 64; j++) begin
      byte_seen[j] = 1'b0;
    end
  endtask

  task automatic feed_symbols(input int burst, input int count, input int gap_min,
                              input int gap_max, input int latency);
    int delivery_time [$];
    int started;
    int delivered;
    int next_start;
    int now;
    int k;

    started    = 0;
    delivered  = 0;
    next_start = 0;
    now        = 0;
    while (delivered < count) begin
      @(negedge clk);
      now++;
      dec_valid = 1'b0;
      dec_last  = 1'b0;

      if (started < count && now >= next_start) begin
        if (dec_allow) begin
          delivery_time.push_back(now + latency);
          started++;
          next_start = now + int'($urandom_range(gap_max, gap_min));
        end else begin
          allow_stalls++;
        end
      end

      if (delivery_time.size() > 0 && delivery_time[0] == now) begin
        void'(delivery_time.pop_front());
        k               = symbol_base[burst] + delivered;
        dec_valid       = 1'b1;
        dec_index       = 10'(delivered);
        dec_word        = decision[k][71:8];
        dec_best_state  = decision[k][7:4];
        dec_best_margin = decision[k][3:0];
        dec_last        = delivered == burst_length[burst] - 1;
        dec_final_pm    = final_pm[burst];
        delivered++;
        last_delivery = cycle;
      end
    end
    @(negedge clk);
    dec_valid = 1'b0;
    dec_last  = 1'b0;
  endtask

  task automatic wait_done(input int burst);
    while (!eq_done) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (check_block != (burst_length[burst] + 63) / 64) begin
      fail($sformatf("burst %0d: %0d blocks seen, expected %0d",
                     burst, check_block, (burst_length[burst] + 63) / 64));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Per burst: drain mode and decision pacing (gap range, latency)
  localparam int PLANNED = 11;
  int drain_plan [PLANNED] = '{DRAIN_RANDOM, DRAIN_FAST, DRAIN_RANDOM, DRAIN_SLOW, DRAIN_FAST,
                               DRAIN_SLOW, DRAIN_RANDOM, DRAIN_FAST, DRAIN_SLOW, DRAIN_RANDOM,
                               DRAIN_FAST};
  int pace_plan  [PLANNED] = '{0, 1, 3, 2, 1, 0, 2, 0, 3, 1, 2};
  int pace_gap_min [4]     = '{8, 8, 1, 8};
  int pace_gap_max [4]     = '{8, 20, 10, 40};
  int pace_latency [4]     = '{10, 4, 0, 7};

  initial begin
    int pace;
    int flush;

    load_vectors();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int burst = 0; burst < burst_count && errors == 0; burst++) begin

      // A restart in mid-burst, with decoding under way
      if (burst == 4) begin
        drain_mode = DRAIN_RANDOM;
        start_burst(3, 1'b0);
        feed_symbols(3, ABORT_AT, 8, 12, 3);
        repeat (int'($urandom_range(40, 5))) @(negedge clk);
      end

      drain_mode = burst < PLANNED ? drain_plan[burst] : DRAIN_RANDOM;
      pace       = burst < PLANNED ? pace_plan[burst] : 1;

      start_burst(burst, 1'b1);
      feed_symbols(burst, burst_length[burst], pace_gap_min[pace], pace_gap_max[pace],
                   pace_latency[pace]);
      wait_done(burst);
      flush = cycle - last_delivery;
      $display("burst %0d: %s N=%0d, drain mode %0d, %0d cycles from last decision to eq_done",
               burst, burst_word[burst][16] ? "16APSK" : "pi/4-QPSK", burst_length[burst],
               drain_mode, flush);
      if (drain_mode == DRAIN_FAST && flush > FLUSH_LIMIT) begin
        fail($sformatf("burst %0d: flush of %0d cycles exceeds %0d", burst, flush, FLUSH_LIMIT));
      end
      repeat (int'($urandom_range(30, 1))) @(negedge clk);
    end

    if (allow_stalls == 0) begin
      fail("dec_allow never held back a symbol");
    end
    $display("dec_allow held back %0d symbol starts", allow_stalls);
    $display("unit clock enable low in %0d of %0d cycles", idle_cycles, running_cycles);

    if (errors == 0) begin
      $display("PASS traceback_tb: %0d bursts", burst_count);
      $finish;
    end else begin
      $display("FAIL traceback_tb: %0d errors", errors);
      $fatal(1, "traceback_tb failed");
    end
  end

endmodule
