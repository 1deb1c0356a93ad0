// ============================================================================
// pilot_estimator_idle.sv
// Multiplier idle flag of the pilot estimator, formal
// ============================================================================

// ----------------------------------------------------------------------------
// Gate cell model
// ----------------------------------------------------------------------------
// Same function as the kit cell: the latch is transparent while CLK is low
// and holds GATE or SCE, and GCLK is CLK and the latch.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule

// ----------------------------------------------------------------------------
// Properties, bound into the estimator
// ----------------------------------------------------------------------------
module pilot_estimator_idle_check (
  input logic       operand_valid,
  input logic       multiply_valid,
  input logic [2:0] pair_count,
  input logic [2:0] fit_count,
  input logic [2:0] flight,
  input logic       sample_valid,
  input logic       idle,
  input logic       idle_read,
  input logic       table_first_operand
);

  // The cycles in which the !operand_valid term of multiply_idle decides it
  logic term_decides;

  assign term_decides = operand_valid && !multiply_valid && pair_count == 3'd0 && fit_count == 3'd0;

  // The sequencer reads multiply_idle only in FREQUENCY_DRAIN, FIT and
  // TABLE_DRAIN, so the term changes no register unless both hold at once.
  always_comb begin
    idle_unchanged: assert (!(term_decides && idle_read));
    first_table_operand_only: assert (!term_decides || table_first_operand);
    term_reached: cover (term_decides);
  end

  // Induction strengthening. With the unit gate closed, IDLE holds its
  // registers for any number of cycles, so no induction length reaches past
  // a bad state parked there. IDLE is shown to be empty instead.
  always_comb begin
    idle_empty: assert (!idle || (pair_count == 3'd0 && fit_count == 3'd0 && !operand_valid
                                  && !multiply_valid && flight == 3'd0 && !sample_valid));
  end

endmodule

bind pilot_estimator pilot_estimator_idle_check u_idle_check (
  .operand_valid       (operand_valid),
  .multiply_valid      (multiply_valid),
  .pair_count          (pair_count),
  .fit_count           (fit_count),
  .flight              (flight),
  .sample_valid        (sample_valid),
  .idle                (state == IDLE),
  .idle_read           (state == FREQUENCY_DRAIN || state == FIT || state == TABLE_DRAIN),
  .table_first_operand (state == TABLE && table_entry == 4'd0 && table_step == 2'd1)
);

// ----------------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------------
// Every input is free in every cycle, test_mode, cfg and n_symbols included,
// which is more than the block allows. The one assumption is the core reset
// in the first cycle, which the reset synchronizer asserts at power-up.
// After that the reset is free too, as it can assert at any time.
module pilot_estimator_idle
  import struvite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fe_start,
  input  logic [9:0]            n_symbols,
  input  config_t               cfg,
  input  logic                  buf_rd_valid,
  input  logic [2*SAMPLE_W-1:0] rd_sample,
  input  logic                  vector_done,
  input  logic [17:0]           vector_z,
  input  logic                  fit_valid,
  input  logic [2*SYM_W-1:0]    fit_data,
  input  logic                  test_mode
);

  // Reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Estimator
  logic                 fe_phase;
  logic [15:0]          fe_frequency;
  logic                 estimator_rd_en;
  logic [9:0]           estimator_rd_addr;
  logic                 vector_start;
  logic [15:0]          vector_x;
  logic [15:0]          vector_y;
  logic                 fit_start;
  logic                 stream_start;
  logic                 fit_ready;
  logic                 tab_we;
  logic [1:0]           tab_sel;
  logic [3:0]           tab_index;
  logic [2*TAB_W-1:0]   tab_data;

  pilot_estimator u_pilot_estimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .fe_start          (fe_start),
    .n_symbols         (n_symbols),
    .cfg               (cfg),
    .fe_phase          (fe_phase),
    .fe_frequency      (fe_frequency),
    .estimator_rd_en   (estimator_rd_en),
    .estimator_rd_addr (estimator_rd_addr),
    .buf_rd_valid      (buf_rd_valid),
    .rd_sample         (rd_sample),
    .vector_start      (vector_start),
    .vector_x          (vector_x),
    .vector_y          (vector_y),
    .vector_done       (vector_done),
    .vector_z          (vector_z),
    .fit_start         (fit_start),
    .stream_start      (stream_start),
    .fit_valid         (fit_valid),
    .fit_ready         (fit_ready),
    .fit_data          (fit_data),
    .tab_we            (tab_we),
    .tab_sel           (tab_sel),
    .tab_index         (tab_index),
    .tab_data          (tab_data),
    .test_mode         (test_mode)
  );

endmodule
