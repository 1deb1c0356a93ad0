// ============================================================================
// acs_array.sv
// Add-compare-select, path metric banks and decisions
// ============================================================================

module acs_array
  import struvite_pkg::*;
  import state_order_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 eq_start,

  // Path metric read
  input  logic                                 rd_valid,
  input  logic [$clog2(64 / LANES)-1:0]        rd_slot,
  input  logic [9:0]                           rd_symbol,

  // Branch metrics
  input  logic                                 bm_valid,
  input  logic [$clog2(64 / LANES)-1:0]        bm_slot,
  input  logic [9:0]                           bm_symbol,
  input  logic                                 bm_last,
  input  logic [LANES/4-1:0][3:0][BM_W-1:0]    bm_metric,
  input  logic [LANES/4-1:0][3:0][1:0]         bm_point,

  // Survivor choice
  output logic                                 acs_valid,
  output logic [9:0]                           acs_symbol,
  output logic [LANES/4-1:0][3:0]              acs_state,
  output logic [LANES/4-1:0][1:0]              acs_choice,
  output logic [LANES/4-1:0][1:0]              acs_point,

  // Decisions
  output logic                                 dec_valid,
  output logic [9:0]                           dec_index,
  output logic [63:0]                          dec_word,
  output logic [3:0]                           dec_best_state,
  output logic [REL_W-1:0]                     dec_best_margin,
  output logic                                 dec_last,
  output logic [15:0][PM_W-1:0]                dec_final_pm,

  input  logic                                 test_mode
);

  localparam int UNITS  = LANES / 4;
  localparam int SLOTS  = 64 / LANES;
  localparam int SLOT_W = $clog2(SLOTS);

  function automatic logic [3:0] state_at(logic [SLOT_W-1:0] slot, logic unit);
    return slot_state(LANES, 4'(slot), unit);
  endfunction

  // Modulo-4096 order, then the lower state on equal metrics
  function automatic logic ranks_before(logic [PM_W-1:0] pm_a, logic [3:0] state_a,
                                  logic [PM_W-1:0] pm_b, logic [3:0] state_b);
    logic [PM_W-1:0] difference;
    difference = pm_a - pm_b;
    return difference[PM_W-1] || (difference == '0 && state_a < state_b);
  endfunction

  logic pm_valid;
  logic slot_valid;

  // ==========================================================================
  // Path metric banks
  // ==========================================================================
  logic [PM_W-1:0] pm_bank [2][16];
  logic            pm_read_bank;
  logic [3:0]      pm_read_state [UNITS][4];
  logic [PM_W-1:0] p2_pm [UNITS][4];

  assign pm_read_bank = !rd_symbol[0];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int b = 0; b < 4; b++) begin
        pm_read_state[u][b] = {2'(state_at(rd_slot, 1'(u))), 2'(b)};
      end
    end
  end

  // Every path metric starts at zero, so symbol 0 reads zeros
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      for (int u = 0; u < UNITS; u++) begin
        for (int b = 0; b < 4; b++) begin
          p2_pm[u][b] <= (rd_symbol == '0) ? '0 : pm_bank[pm_read_bank][pm_read_state[u][b]];
        end
      end
    end
  end

  // ==========================================================================
  // Metric differences
  // ==========================================================================
  logic [PM_W-1:0] p3_pm      [UNITS][4];
  logic [PM_W-1:0] p3_pm_diff [UNITS][4][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pm_valid <= 1'b0;
    end else begin
      pm_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pm_valid) begin
      for (int u = 0; u < UNITS; u++) begin
        for (int i = 0; i < 4; i++) begin
          p3_pm[u][i] <= p2_pm[u][i];
          for (int j = 0; j < 4; j++) begin
            p3_pm_diff[u][i][j] <= p2_pm[u][i] - p2_pm[u][j];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Compare and select
  // ==========================================================================
  // The scans keep the first strict minimum in index order, exactly as the
  // reference does, so the result holds even where the modulo compare is not
  // transitive.
  logic [3:0]       select_state  [UNITS];
  logic [1:0]       select_choice [UNITS];
  logic [1:0]       select_point  [UNITS];
  logic [PM_W-1:0]  select_pm     [UNITS];
  logic [REL_W-1:0] select_margin [UNITS];
  logic             pm_write_en;
  logic             pm_write_bank;

  assign pm_write_en   = bm_valid;
  assign pm_write_bank = bm_symbol[0];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic [PM_W-1:0] difference [4][4];
      logic [PM_W-1:0] candidate  [4];
      logic [1:0]      best;
      logic [1:0]      second;
      logic [PM_W-1:0] gap;

      for (int i = 0; i < 4; i++) begin
        candidate[i] = p3_pm[u][i] + PM_W'(bm_metric[u][i]);
        for (int j = 0; j < 4; j++) begin
          difference[i][j] = p3_pm_diff[u][i][j] + PM_W'(bm_metric[u][i]) - PM_W'(bm_metric[u][j]);
        end
      end

      best = 2'd0;
      for (int b = 1; b < 4; b++) begin
        if (difference[b][best][PM_W-1]) begin
          best = 2'(b);
        end
      end

      second = (best == 2'd0) ? 2'd1 : 2'd0;
      for (int b = 1; b < 4; b++) begin
        if (2'(b) != best && 2'(b) != second && difference[b][second][PM_W-1]) begin
          second = 2'(b);
        end
      end

      gap               = difference[second][best];
      select_state[u]   = state_at(bm_slot, 1'(u));
      select_choice[u]  = best;
      select_point[u]   = bm_point[u][best];
      select_pm[u]      = candidate[best];
      select_margin[u]  = (gap > PM_W'(15)) ? 4'd15 : gap[REL_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pm_write_en) begin
      for (int u = 0; u < UNITS; u++) begin
        pm_bank[pm_write_bank][select_state[u]] <= select_pm[u];
      end
    end
  end

  // ==========================================================================
  // ACS results
  // ==========================================================================
  logic                acs_first_slot;
  logic                acs_last_slot;
  logic                acs_last_symbol;
  logic [PM_W-1:0]     acs_pm     [UNITS];
  logic [REL_W-1:0]    acs_margin [UNITS];
  logic [63:0]         decision_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= bm_valid && !eq_start;
    end
  end

  always_ff @(posedge clk) begin
    if (bm_valid) begin
      acs_symbol      <= bm_symbol;
      acs_first_slot  <= bm_slot == '0;
      acs_last_slot   <= bm_slot == SLOT_W'(SLOTS - 1);
      acs_last_symbol <= bm_last;
      for (int u = 0; u < UNITS; u++) begin
        acs_state[u]  <= select_state[u];
        acs_choice[u] <= select_choice[u];
        acs_point[u]  <= select_point[u];
        acs_pm[u]     <= select_pm[u];
        acs_margin[u] <= select_margin[u];
      end
    end
  end

  // Each nibble has its own enable. The front end that the mutation run uses
  // read a left-hand part-select with a variable base as a write to nibble 0.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (bm_valid && select_state[u] == 4'(s)) begin
          decision_word[4 * s +: 4] <= {select_point[u], select_choice[u]};
        end
      end
    end
  end

  // ==========================================================================
  // Best state of the slot
  // ==========================================================================
  logic             slot_first;
  logic             slot_last;
  logic [9:0]       slot_symbol;
  logic             slot_last_symbol;
  logic [PM_W-1:0]  slot_best_pm;
  logic [3:0]       slot_best_state;
  logic [REL_W-1:0] slot_best_margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= acs_valid && !eq_start;
    end
  end

  always_ff @(posedge clk) begin
    logic [PM_W-1:0]  pm;
    logic [3:0]       state;
    logic [REL_W-1:0] margin;
    pm     = acs_pm[0];
    state  = acs_state[0];
    margin = acs_margin[0];
    for (int u = 1; u < UNITS; u++) begin
      if (ranks_before(acs_pm[u], acs_state[u], pm, state)) begin
        pm     = acs_pm[u];
        state  = acs_state[u];
        margin = acs_margin[u];
      end
    end
    if (acs_valid) begin
      slot_first       <= acs_first_slot;
      slot_last        <= acs_last_slot;
      slot_symbol      <= acs_symbol;
      slot_last_symbol <= acs_last_symbol;
      slot_best_pm     <= pm;
      slot_best_state  <= state;
      slot_best_margin <= margin;
    end
  end

  // --------------------------------------------------------------------------
  // Decision word
  // --------------------------------------------------------------------------
  // The word is complete one cycle after the last slot's ACS, before the
  // next symbol's first nibbles land in it. It loads once per symbol, so the
  // bank has a gate of its own on clk.
  logic dec_word_load;
  logic dec_word_clk;

  assign dec_word_load = acs_valid & acs_last_slot;

  clock_gate u_dec_word_gate (
    .clk         (clk),
    .enable      (dec_word_load),
    .test_enable (test_mode),
    .gclk        (dec_word_clk)
  );

  always_ff @(posedge dec_word_clk) begin
    if (dec_word_load) begin
      dec_word <= decision_word;
    end
  end

  // ==========================================================================
  // Best state of the symbol
  // ==========================================================================
  logic [PM_W-1:0]  best_pm;
  logic [3:0]       best_state;
  logic [REL_W-1:0] best_margin;
  logic             replace;

  assign replace = slot_first || ranks_before(slot_best_pm, slot_best_state, best_pm, best_state);

  always_ff @(posedge clk) begin
    if (slot_valid && replace) begin
      best_pm     <= slot_best_pm;
      best_state  <= slot_best_state;
      best_margin <= slot_best_margin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid       <= 1'b0;
      dec_index       <= '0;
      dec_best_state  <= '0;
      dec_best_margin <= '0;
      dec_last        <= 1'b0;
    end else begin
      dec_valid <= slot_valid && slot_last && !eq_start;
      if (slot_valid && slot_last) begin
        dec_index       <= slot_symbol;
        dec_best_state  <= replace ? slot_best_state : best_state;
        dec_best_margin <= replace ? slot_best_margin : best_margin;
        dec_last        <= slot_last_symbol;
      end
    end
  end

  // Bank k mod 2 holds the metrics after symbol k until symbol k+2 starts
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      dec_final_pm[s] = pm_bank[dec_index[0]][s];
    end
  end

endmodule
