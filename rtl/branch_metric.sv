// ============================================================================
// branch_metric.sv
// Symbol issue, ISI cancellation and branch metrics
// ============================================================================

module branch_metric
  import struvite_pkg::*;
  import state_order_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Burst
  input  logic                                 eq_start,
  input  logic [9:0]                           n_symbols,
  input  logic                                 modulation,
  input  logic [3:0]                           bm_shift,

  // Tables and symbols
  input  logic                                 tab_we,
  input  logic [1:0]                           tab_sel,
  input  logic [3:0]                           tab_index,
  input  logic [23:0]                          tab_data,
  input  logic                                 sym_valid,
  output logic                                 sym_ready,
  input  logic [23:0]                          sym_data,
  input  logic                                 dec_allow,

  // Path metric read, two cycles before the ACS
  output logic                                 rd_valid,
  output logic [$clog2(64 / LANES)-1:0]        rd_slot,
  output logic [9:0]                           rd_symbol,

  // Branch metrics, one cycle before the ACS
  output logic                                 bm_valid,
  output logic [$clog2(64 / LANES)-1:0]        bm_slot,
  output logic [9:0]                           bm_symbol,
  output logic                                 bm_last,
  output logic [LANES/4-1:0][3:0][BM_W-1:0]    bm_metric,
  output logic [LANES/4-1:0][3:0][1:0]         bm_point,

  // Survivor choice from the ACS
  input  logic                                 acs_valid,
  input  logic [9:0]                           acs_symbol,
  input  logic [LANES/4-1:0][3:0]              acs_state,
  input  logic [LANES/4-1:0][1:0]              acs_choice,
  input  logic [LANES/4-1:0][1:0]              acs_point,

  input  logic                                 test_mode
);

  localparam int UNITS  = LANES / 4;
  localparam int SLOTS  = 64 / LANES;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int U_W    = SYM_W + 1;
  localparam int E_W    = SYM_W + 2;
  localparam int V_W    = 7;

  function automatic logic [3:0] state_at(logic [SLOT_W-1:0] slot, logic unit);
    return slot_state(LANES, 4'(slot), unit);
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================
  // The tables load once per burst, so they have a gate of their own on clk
  // and stay out of the unit gate, which is open for most of a burst.
  logic [23:0] table0 [16];
  logic [23:0] table1 [16];
  logic [23:0] table2 [16];
  logic        table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (tab_we),
    .test_enable (test_mode),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (tab_we) begin
      case (tab_sel)
        2'd0:    table0[tab_index] <= tab_data;
        2'd1:    table1[tab_index] <= tab_data;
        default: table2[tab_index] <= tab_data;
      endcase
    end
  end

  // ==========================================================================
  // Symbol intake and issue
  // ==========================================================================
  logic [9:0]        symbol_count;
  logic [9:0]        taken;
  logic              hold_full;
  logic [23:0]       hold_data;
  logic [9:0]        next_symbol;
  logic              issue_valid;
  logic [SLOT_W-1:0] issue_slot;
  logic [9:0]        issue_symbol;
  logic              issue_last;
  logic [23:0]       issue_y;
  logic              take;
  logic              boundary;
  logic              start;

  // A held symbol decouples sym_ready from dec_allow and the slot counter
  assign sym_ready = (taken != symbol_count) && !hold_full;
  assign take      = sym_valid && sym_ready;
  assign boundary  = !issue_valid || (issue_slot == SLOT_W'(SLOTS - 1));
  assign start     = hold_full && dec_allow && boundary;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // One term per load: a symbol offered to an empty hold, a held symbol
  // that dec_allow lets start, a valid in any stage and an ISI bank write.
  // The data stages load only behind their valid, so they hold while the
  // tables and the configuration change between bursts.
  logic p1_valid;
  logic p2_valid;
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = eq_start | (sym_valid & ~hold_full) | (hold_full & dec_allow) | issue_valid
                       | p1_valid | p2_valid | bm_valid | acs_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      taken        <= '0;
      hold_full    <= 1'b0;
      next_symbol  <= '0;
      issue_valid  <= 1'b0;
      issue_slot   <= '0;
      issue_symbol <= '0;
      issue_last   <= 1'b0;
    end else if (eq_start) begin
      symbol_count <= n_symbols;
      taken        <= '0;
      hold_full    <= 1'b0;
      next_symbol  <= '0;
      issue_valid  <= 1'b0;
      issue_slot   <= '0;
    end else begin
      if (take) begin
        taken     <= taken + 10'd1;
        hold_full <= 1'b1;
      end else if (start) begin
        hold_full <= 1'b0;
      end

      if (start) begin
        issue_valid  <= 1'b1;
        issue_slot   <= '0;
        issue_symbol <= next_symbol;
        issue_last   <= next_symbol == symbol_count - 10'd1;
        next_symbol  <= next_symbol + 10'd1;
      end else if (boundary) begin
        issue_valid <= 1'b0;
      end else begin
        issue_slot <= issue_slot + SLOT_W'(1);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take) begin
      hold_data <= sym_data;
    end
    if (start) begin
      issue_y <= hold_data;
    end
  end

  // ==========================================================================
  // Stage 1: symbol minus reference
  // ==========================================================================
  logic [SLOT_W-1:0]    p1_slot;
  logic [9:0]           p1_symbol;
  logic                 p1_last;
  logic signed [U_W-1:0] p1_u_i [UNITS][4];
  logic signed [U_W-1:0] p1_u_q [UNITS][4];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue_valid && !eq_start;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue_valid) begin
      p1_slot   <= issue_slot;
      p1_symbol <= issue_symbol;
      p1_last   <= issue_last;
      for (int u = 0; u < UNITS; u++) begin
        for (int pt = 0; pt < 4; pt++) begin
          logic [1:0]  subset;
          logic [3:0]  index;
          logic [23:0] point;
          subset = 2'(state_at(issue_slot, 1'(u)) >> 2);
          index  = modulation ? {subset, 2'(pt)} : {1'b0, issue_symbol[0], subset};
          point        = table0[index];
          p1_u_i[u][pt] <= U_W'($signed(issue_y[23:12])) - U_W'($signed(point[23:12]));
          p1_u_q[u][pt] <= U_W'($signed(issue_y[11:0])) - U_W'($signed(point[11:0]));
        end
      end
    end
  end

  // ==========================================================================
  // ISI banks
  // ==========================================================================
  // Written the cycle after a state's ACS, into the bank of that symbol's
  // parity. x1 is kept beside the ISI for the survivor chain.
  logic signed [U_W-1:0] isi_i_bank [2][16];
  logic signed [U_W-1:0] isi_q_bank [2][16];
  logic [3:0]            x1_bank    [2][16];
  logic                  isi_write_en;
  logic                  isi_write_bank;
  logic [3:0]            isi_write_state [UNITS];
  logic [3:0]            x1_read_state   [UNITS];
  logic [3:0]            x1_new          [UNITS];
  logic signed [U_W-1:0] isi_new_i       [UNITS];
  logic signed [U_W-1:0] isi_new_q       [UNITS];

  assign isi_write_en   = acs_valid;
  assign isi_write_bank = acs_symbol[0];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic [3:0]  x2;
      logic [23:0] tap1;
      logic [23:0] tap2;
      isi_write_state[u] = acs_state[u];
      x1_read_state[u]   = {acs_state[u][1:0], acs_choice[u]};
      x1_new[u]          = modulation ? {acs_state[u][3:2], acs_point[u]} : {1'b0, acs_symbol[0], acs_state[u][3:2]};
      x2                 = x1_bank[!acs_symbol[0]][x1_read_state[u]];
      tap1               = table1[x1_new[u]];
      tap2               = (acs_symbol == '0) ? '0 : table2[x2];
      isi_new_i[u]       = U_W'($signed(tap1[23:12])) + U_W'($signed(tap2[23:12]));
      isi_new_q[u]       = U_W'($signed(tap1[11:0])) + U_W'($signed(tap2[11:0]));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (isi_write_en) begin
      for (int u = 0; u < UNITS; u++) begin
        isi_i_bank[isi_write_bank][isi_write_state[u]] <= isi_new_i[u];
        isi_q_bank[isi_write_bank][isi_write_state[u]] <= isi_new_q[u];
        x1_bank[isi_write_bank][isi_write_state[u]]    <= x1_new[u];
      end
    end
  end

  // ==========================================================================
  // Stage 2: error, magnitude and scaling
  // ==========================================================================
  logic [SLOT_W-1:0]    p2_slot;
  logic [9:0]           p2_symbol;
  logic                 p2_last;
  logic [V_W-1:0]       p2_v_i [UNITS][4][4];
  logic [V_W-1:0]       p2_v_q [UNITS][4][4];
  logic                 isi_read_bank;
  logic [3:0]           isi_read_state [UNITS][4];

  assign rd_valid      = p1_valid;
  assign rd_slot       = p1_slot;
  assign rd_symbol     = p1_symbol;
  assign isi_read_bank = !p1_symbol[0];

  function automatic logic [V_W-1:0] scaled(logic signed [E_W-1:0] error, logic [3:0] shift);
    logic [E_W-2:0] size;
    logic [E_W-2:0] shifted;
    size    = error[E_W-1] ? ~error[E_W-2:0] : error[E_W-2:0];
    shifted = size >> shift;
    return (|shifted[E_W-2:V_W]) ? {V_W{1'b1}} : shifted[V_W-1:0];
  endfunction

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid && !eq_start;
    end
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int b = 0; b < 4; b++) begin
        isi_read_state[u][b] = {2'(state_at(p1_slot, 1'(u))), 2'(b)};
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p1_valid) begin
      p2_slot   <= p1_slot;
      p2_symbol <= p1_symbol;
      p2_last   <= p1_last;
      for (int u = 0; u < UNITS; u++) begin
        for (int b = 0; b < 4; b++) begin
          logic signed [U_W-1:0] isi_i;
          logic signed [U_W-1:0] isi_q;
          isi_i = (p1_symbol == '0) ? '0 : isi_i_bank[isi_read_bank][isi_read_state[u][b]];
          isi_q = (p1_symbol == '0) ? '0 : isi_q_bank[isi_read_bank][isi_read_state[u][b]];
          for (int pt = 0; pt < 4; pt++) begin
            p2_v_i[u][b][pt] <= scaled(E_W'(p1_u_i[u][pt]) - E_W'(isi_i), bm_shift);
            p2_v_q[u][b][pt] <= scaled(E_W'(p1_u_q[u][pt]) - E_W'(isi_q), bm_shift);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stage 3: distance and best point
  // ==========================================================================
  // Squares come from a table rather than a multiplier. Synthesis builds
  // products in radix-4 digits that share no node with the RTL's, and the
  // equivalence proof then stops at the metric registers.
  localparam logic [2*V_W-1:0] SQUARES [2**V_W] = '{
    14'd0, 14'd1, 14'd4, 14'd9, 14'd16, 14'd25, 14'd36, 14'd49,
    14'd64, 14'd81, 14'd100, 14'd121, 14'd144, 14'd169, 14'd196, 14'd225,
    14'd256, 14'd289, 14'd324, 14'd361, 14'd400, 14'd441, 14'd484, 14'd529,
    14'd576, 14'd625, 14'd676, 14'd729, 14'd784, 14'd841, 14'd900, 14'd961,
    14'd1024, 14'd1089, 14'd1156, 14'd1225, 14'd1296, 14'd1369, 14'd1444, 14'd1521,
    14'd1600, 14'd1681, 14'd1764, 14'd1849, 14'd1936, 14'd2025, 14'd2116, 14'd2209,
    14'd2304, 14'd2401, 14'd2500, 14'd2601, 14'd2704, 14'd2809, 14'd2916, 14'd3025,
    14'd3136, 14'd3249, 14'd3364, 14'd3481, 14'd3600, 14'd3721, 14'd3844, 14'd3969,
    14'd4096, 14'd4225, 14'd4356, 14'd4489, 14'd4624, 14'd4761, 14'd4900, 14'd5041,
    14'd5184, 14'd5329, 14'd5476, 14'd5625, 14'd5776, 14'd5929, 14'd6084, 14'd6241,
    14'd6400, 14'd6561, 14'd6724, 14'd6889, 14'd7056, 14'd7225, 14'd7396, 14'd7569,
    14'd7744, 14'd7921, 14'd8100, 14'd8281, 14'd8464, 14'd8649, 14'd8836, 14'd9025,
    14'd9216, 14'd9409, 14'd9604, 14'd9801, 14'd10000, 14'd10201, 14'd10404, 14'd10609,
    14'd10816, 14'd11025, 14'd11236, 14'd11449, 14'd11664, 14'd11881, 14'd12100, 14'd12321,
    14'd12544, 14'd12769, 14'd12996, 14'd13225, 14'd13456, 14'd13689, 14'd13924, 14'd14161,
    14'd14400, 14'd14641, 14'd14884, 14'd15129, 14'd15376, 14'd15625, 14'd15876, 14'd16129
  };

  function automatic logic [BM_W-1:0] point_metric(logic [V_W-1:0] v_i, logic [V_W-1:0] v_q);
    logic [2*V_W-4:0] d;
    d = (2*V_W-3)'(((2*V_W+1)'(SQUARES[v_i]) + (2*V_W+1)'(SQUARES[v_q])) >> 5);
    return (|d[2*V_W-4:BM_W]) ? {BM_W{1'b1}} : d[BM_W-1:0];
  endfunction

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
    end else begin
      bm_valid <= p2_valid && !eq_start;
    end
  end

  // Ties go to the lower point, so the left pair wins an equal compare
  always_ff @(posedge unit_clk) begin
    if (p2_valid) begin
      bm_slot   <= p2_slot;
      bm_symbol <= p2_symbol;
      bm_last   <= p2_last;
      for (int u = 0; u < UNITS; u++) begin
        for (int b = 0; b < 4; b++) begin
          logic [BM_W-1:0] metric [4];
          logic [BM_W-1:0] low;
          logic [BM_W-1:0] high;
          logic [1:0]      low_point;
          logic [1:0]      high_point;
          for (int pt = 0; pt < 4; pt++) begin
            metric[pt] = point_metric(p2_v_i[u][b][pt], p2_v_q[u][b][pt]);
          end
          low        = metric[0];
          low_point  = 2'd0;
          high       = metric[2];
          high_point = 2'd2;
          if (metric[1] < metric[0]) begin
            low       = metric[1];
            low_point = 2'd1;
          end
          if (metric[3] < metric[2]) begin
            high       = metric[3];
            high_point = 2'd3;
          end
          if (modulation && high < low) begin
            bm_metric[u][b] <= high;
            bm_point[u][b]  <= high_point;
          end else if (modulation) begin
            bm_metric[u][b] <= low;
            bm_point[u][b]  <= low_point;
          end else begin
            bm_metric[u][b] <= metric[0];
            bm_point[u][b]  <= 2'd0;
          end
        end
      end
    end
  end

endmodule
