// ============================================================================
// traceback.sv
// Survivor memory, block traceback and reliability output
// ============================================================================

module traceback
  import struvite_pkg::*;
(
  input  logic                  clk,
  // The protocol checks use rst_n in disable iff
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                  eq_start,
  input  logic [9:0]            n_symbols,
  input  logic                  modulation,
  output logic                  eq_done,

  input  logic                  dec_valid,
  // Bits 9:8 of dec_index are read by the protocol checks only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]            dec_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]           dec_word,
  input  logic [3:0]            dec_best_state,
  input  logic [REL_W-1:0]      dec_best_margin,
  input  logic                  dec_last,
  input  logic [15:0][PM_W-1:0] dec_final_pm,
  output logic                  dec_allow,

  output logic                  rev_we,
  output logic [5:0]            rev_addr,
  output logic [7:0]            rev_data,
  output logic                  rev_block_done,
  output logic [6:0]            rev_block_len,
  output logic                  rev_block_last,
  input  logic                  rev_free,

  input  logic                  test_mode
);

  // ==========================================================================
  // Block plan
  // ==========================================================================
  typedef struct packed {
    logic [9:0] last;
    logic [9:0] start;
    logic [6:0] length;
    logic       final_block;
    logic       needs_tail;
  } plan_t;

  // Block b covers 64b to min(64b+63, N-1) and is traced from
  // K_b = min(64b+127, N-1). Blocks that hold N-2 or N-1 need the tail.
  function automatic plan_t block_plan(input logic [2:0] block, input logic [9:0] last_symbol);
    plan_t      plan;
    logic [9:0] block_end;
    logic [9:0] train_end;

    block_end = {1'b0, block, 6'h3f};
    train_end = {4'({1'b0, block} + 4'd1), 6'h3f};

    plan.last        = block_end < last_symbol ? block_end : last_symbol;
    plan.start       = train_end < last_symbol ? train_end : last_symbol;
    plan.length      = {1'b0, plan.last[5:0]} + 7'd1;
    plan.final_block = block_end >= last_symbol;
    plan.needs_tail  = plan.last >= last_symbol - 10'd1;
    return plan;
  endfunction

  // ==========================================================================
  // Unit clock
  // ==========================================================================
  // Every register of the unit runs on unit_clk, the survivor macros on clk
  // behind their own port gates.
  logic unit_enable;
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // ==========================================================================
  // Burst registers
  // ==========================================================================
  logic [9:0] last_symbol;
  logic [9:0] second_last_symbol;
  logic       apsk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_symbol        <= '0;
      second_last_symbol <= '0;
      apsk               <= 1'b0;
    end else if (eq_start) begin
      last_symbol        <= n_symbols - 10'd1;
      second_last_symbol <= n_symbols - 10'd2;
      apsk               <= modulation;
    end
  end

  // ==========================================================================
  // Decision capture
  // ==========================================================================
  logic        surv_we;
  logic [7:0]  surv_wr_addr;
  logic [63:0] surv_wr_data;
  logic [7:0]  entry_wr_data;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_we <= 1'b0;
    end else begin
      surv_we <= dec_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (dec_valid) begin
      surv_wr_addr  <= dec_index[7:0];
      surv_wr_data  <= dec_word;
      entry_wr_data <= {dec_best_state, dec_best_margin};
    end
  end

  // ==========================================================================
  // Write pointer and block release
  // ==========================================================================
  // received counts delivered decisions, write_pointer the symbols that the
  // macros and the store hold. decoded counts finished blocks.
  logic [9:0]  received;
  logic [9:0]  write_pointer;
  logic [3:0]  decoded;
  logic [4:0]  look_ahead_block;

  // Look two symbols past the delivered ones, because the symbol loop starts
  // symbol k before the decision of k-1 arrives.
  assign look_ahead_block = 5'(({1'b0, received} + 11'(dec_valid) + 11'd2) >> 6);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      received      <= '0;
      write_pointer <= '0;
      dec_allow     <= 1'b1;
    end else if (eq_start) begin
      received      <= '0;
      write_pointer <= '0;
      dec_allow     <= 1'b1;
    end else begin
      if (dec_valid) begin
        received <= received + 10'd1;
      end
      if (surv_we) begin
        write_pointer <= write_pointer + 10'd1;
      end
      dec_allow <= look_ahead_block < {1'b0, decoded} + 5'd4;
    end
  end

  // ==========================================================================
  // Survivor memory
  // ==========================================================================
  logic        read_en;
  logic [7:0]  read_addr;
  logic [63:0] read_data;

  sram_256x32 u_surv0 (
    .wr_clk  (clk),
    .wr_en   (surv_we),
    .wr_addr (surv_wr_addr),
    .wr_data (surv_wr_data[31:0]),
    .rd_clk  (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data   (read_data[31:0]),
    .test_mode (test_mode)
  );

  sram_256x32 u_surv1 (
    .wr_clk  (clk),
    .wr_en   (surv_we),
    .wr_addr (surv_wr_addr),
    .wr_data (surv_wr_data[63:32]),
    .rd_clk  (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data   (read_data[63:32]),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Reliability store and tail
  // ==========================================================================
  logic             entry_rd_en;
  logic [7:0]       entry_rd_addr;
  logic [7:0]       entry;
  logic             tail_ready;
  logic [REL_W-1:0] rel_last;
  logic [REL_W-1:0] rel_second;
  logic             tail_active;

  reliability_store u_reliability_store (
    .clk     (unit_clk),
    .wr_en   (surv_we),
    .wr_addr (surv_wr_addr),
    .wr_data (entry_wr_data),
    .rd_en   (entry_rd_en),
    .rd_addr (entry_rd_addr),
    .rd_data (entry)
  );

  tail_reliability u_tail_reliability (
    .clk         (unit_clk),
    .rst_n       (rst_n),
    .clear       (eq_start),
    .start       (dec_valid & dec_last),
    .final_pm    (dec_final_pm),
    .final_state (dec_best_state),
    .ready       (tail_ready),
    .rel_last    (rel_last),
    .rel_second  (rel_second),
    .active      (tail_active)
  );

  // ==========================================================================
  // Trace and decode control
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE,
    PLAN_BLOCK,
    WAIT_START,
    LOAD_START,
    WALK,
    FLUSH
  } phase_t;

  phase_t     phase;
  logic [2:0] block;
  plan_t      plan;
  plan_t      next_plan;
  logic [9:0] trace_pointer;
  logic       training;
  logic       issue;
  logic       pipe_empty;

  // Stage tags
  logic       s1_valid;
  logic       s1_load;
  logic       s1_decode;
  logic       s1_tail_last;
  logic       s1_tail_second;
  logic [7:0] s1_symbol;
  logic [7:0] s1_entry_addr;
  logic       s2_valid;
  logic       s2_load;
  logic       s2_decode;
  logic       s2_tail_last;
  logic       s2_tail_second;
  logic [5:0] s2_symbol;
  logic       s3_valid;
  logic       s3_load;
  logic       s3_decode;
  logic       s3_tail_last;
  logic       s3_tail_second;
  logic [5:0] s3_symbol;

  // Bytes are only issued into a free reversal buffer. rev_free falls only
  // after rev_block_done, so it stays high until the block is finished.
  assign training   = trace_pointer > plan.last;
  assign issue      = phase == WALK && (training || rev_free);
  assign pipe_empty = !s1_valid && !s2_valid && !s3_valid && !rev_we;
  assign next_plan  = block_plan(block, last_symbol);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      block          <= '0;
      plan           <= '0;
      trace_pointer  <= '0;
      decoded        <= '0;
      rev_block_done <= 1'b0;
      rev_block_len  <= '0;
      rev_block_last <= 1'b0;
    end else if (eq_start) begin
      phase          <= PLAN_BLOCK;
      block          <= '0;
      trace_pointer  <= '0;
      decoded        <= '0;
      rev_block_done <= 1'b0;
      rev_block_len  <= '0;
      rev_block_last <= 1'b0;
    end else begin
      rev_block_done <= 1'b0;

      case (phase)
        PLAN_BLOCK: begin
          plan  <= next_plan;
          phase <= WAIT_START;
        end

        WAIT_START: begin
          if (write_pointer > plan.start && (!plan.needs_tail || tail_ready)) begin
            phase <= LOAD_START;
          end
        end

        // Start state s*_{K_b} comes from the reliability store
        LOAD_START: begin
          trace_pointer <= plan.start;
          phase         <= WALK;
        end

        WALK: begin
          if (issue) begin
            trace_pointer <= trace_pointer - 10'd1;
            if (!training && trace_pointer[5:0] == 6'd0) begin
              phase <= FLUSH;
            end
          end
        end

        FLUSH: begin
          if (pipe_empty && rev_free) begin
            rev_block_done <= 1'b1;
            rev_block_len  <= plan.length;
            rev_block_last <= plan.final_block;
            decoded        <= decoded + 4'd1;
            block          <= block + 3'd1;
            phase          <= plan.final_block ? IDLE : PLAN_BLOCK;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_done <= 1'b0;
    end else begin
      eq_done <= rev_block_done & rev_block_last;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  // Stage 1 drives the macros' read port, stage 2 the store's read address.
  // Survivor word and store entry both land at stage 3.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_load  <= 1'b0;
      s2_valid <= 1'b0;
      s2_load  <= 1'b0;
      s3_valid <= 1'b0;
      s3_load  <= 1'b0;
    end else if (eq_start) begin
      s1_valid <= 1'b0;
      s1_load  <= 1'b0;
      s2_valid <= 1'b0;
      s2_load  <= 1'b0;
      s3_valid <= 1'b0;
      s3_load  <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_load  <= phase == LOAD_START;
      s2_valid <= s1_valid;
      s2_load  <= s1_load;
      s3_valid <= s2_valid;
      s3_load  <= s2_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    s1_decode      <= !training;
    s1_tail_last   <= trace_pointer == last_symbol;
    s1_tail_second <= trace_pointer == second_last_symbol;
    s1_symbol      <= trace_pointer[7:0];
    s1_entry_addr  <= phase == LOAD_START ? plan.start[7:0] : trace_pointer[7:0] + 8'd2;

    s2_decode      <= s1_decode;
    s2_tail_last   <= s1_tail_last;
    s2_tail_second <= s1_tail_second;
    s2_symbol      <= s1_symbol[5:0];
    entry_rd_addr  <= s1_entry_addr;

    s3_decode      <= s2_decode;
    s3_tail_last   <= s2_tail_last;
    s3_tail_second <= s2_tail_second;
    s3_symbol      <= s2_symbol;
  end

  assign read_en     = s1_valid;
  assign read_addr   = s1_symbol;
  assign entry_rd_en = s2_valid | s2_load;

  // Macro read data is valid after the falling edge
  logic [63:0] word;

  always_ff @(posedge unit_clk) begin
    if (s2_valid) begin
      word <= read_data;
    end
  end

  // ==========================================================================
  // Path state and output byte
  // ==========================================================================
  // path_state is the trace state at the stage 3 symbol t. The two older
  // states give the state at t+2 for the reliability check.
  logic [3:0]       path_state;
  logic [3:0]       state_back1;
  logic [3:0]       state_back2;
  logic [3:0]       nibble;
  logic [3:0]       symbol_value;
  logic [REL_W-1:0] reliability;

  assign nibble       = word[4*path_state +: 4];
  assign symbol_value = apsk ? {path_state[3:2], nibble[3:2]} : {2'b00, path_state[3:2]};

  always_comb begin
    if (s3_tail_last) begin
      reliability = rel_last;
    end else if (s3_tail_second) begin
      reliability = rel_second;
    end else if (state_back2 == entry[7:4]) begin
      reliability = entry[3:0];
    end else begin
      reliability = '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (s3_load) begin
      path_state  <= entry[7:4];
      state_back1 <= entry[7:4];
      state_back2 <= entry[7:4];
    end else if (s3_valid) begin
      path_state  <= {path_state[1:0], nibble[1:0]};
      state_back1 <= path_state;
      state_back2 <= state_back1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_we <= 1'b0;
    end else if (eq_start) begin
      rev_we <= 1'b0;
    end else begin
      rev_we <= s3_valid & s3_decode;
    end
  end

  always_ff @(posedge unit_clk) begin
    rev_addr <= s3_symbol;
    rev_data <= {symbol_value, reliability};
  end

  // ==========================================================================
  // Unit clock enable
  // ==========================================================================
  // start_written and above_block hold write_pointer > plan.start and
  // trace_pointer > plan.last. They load from next-state values, so that the
  // enable needs no comparator.
  logic [9:0] next_write_pointer;
  logic [9:0] next_start;
  logic [9:0] next_trace_pointer;
  logic [9:0] next_last;
  logic       start_written;
  logic       above_block;

  assign next_write_pointer = write_pointer + 10'(surv_we);
  assign next_start         = phase == PLAN_BLOCK ? next_plan.start : plan.start;
  assign next_last          = phase == PLAN_BLOCK ? next_plan.last : plan.last;

  always_comb begin
    if (phase == LOAD_START) begin
      next_trace_pointer = plan.start;
    end else if (issue) begin
      next_trace_pointer = trace_pointer - 10'd1;
    end else begin
      next_trace_pointer = trace_pointer;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_written <= 1'b0;
      above_block   <= 1'b0;
    end else if (eq_start) begin
      start_written <= 1'b0;
      above_block   <= 1'b0;
    end else begin
      start_written <= next_write_pointer > next_start;
      above_block   <= next_trace_pointer > next_last;
    end
  end

  // Loads of the control registers
  logic start_go;
  logic walk_go;
  logic flush_go;

  assign start_go = phase == WAIT_START && start_written && (!plan.needs_tail || tail_ready);
  assign walk_go  = phase == WALK && (above_block || rev_free);
  assign flush_go = phase == FLUSH && rev_free;

  // The stage tags and the output byte follow trace_pointer, plan and phase
  // on free-running loads, up to four cycles later. The clock runs until
  // trace_settled is all ones. It clears to zero, the value that simulators
  // without a reset edge start from, so the first four edges always pass.
  logic       trace_load;
  logic [3:0] trace_settled;

  assign trace_load = eq_start || phase == PLAN_BLOCK || phase == LOAD_START || walk_go;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_settled <= '0;
    end else begin
      trace_settled <= {trace_settled[2:0], !trace_load};
    end
  end

  // The write pointer and the store load one cycle after dec_valid, and
  // dec_allow one cycle after rev_block_done.
  assign unit_enable = dec_valid || surv_we || tail_active ||
                       trace_load || !(&trace_settled) ||
                       start_go || flush_go || rev_block_done || eq_done;

  // ==========================================================================
  // Protocol checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Decisions arrive in order and only into a released block
  assert property (@(posedge clk) disable iff (!rst_n || eq_start)
    dec_valid |-> dec_index == received);
  assert property (@(posedge clk) disable iff (!rst_n || eq_start)
    dec_valid |-> {1'b0, dec_index[9:6]} < {1'b0, decoded} + 5'd4);

  // Traces read written symbols only
  assert property (@(posedge clk) disable iff (!rst_n || eq_start)
    issue |-> trace_pointer < write_pointer);

  // Bytes and block ends only while the reversal buffer is free
  assert property (@(posedge clk) disable iff (!rst_n)
    (rev_we || rev_block_done) |-> rev_free);

  // The copies in the enable equal the comparisons they stand for. Where the
  // reset pins start high, a four-state run releases rst_n before the first
  // reset pulse with every register unknown, so the check waits for known
  // operands. An unknown copy beside known operands still fails.
  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && !$isunknown({write_pointer, plan.start}) |->
      start_written == (write_pointer > plan.start));
  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && !$isunknown({trace_pointer, plan.last}) |->
      above_block == training);
`endif

endmodule
