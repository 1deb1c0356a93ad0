// ============================================================================
// pilot_estimator.sv
// Timing phase, frequency, channel fit and tables
// ============================================================================

module pilot_estimator
  import struvite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   fe_start,
  input  logic [9:0]             n_symbols,
  /* verilator lint_off UNUSEDSIGNAL */
  // bm_shift belongs to the equalizer
  input  config_t                cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   fe_phase,
  output logic [15:0]            fe_frequency,

  // Buffer reads, through the derotator and its read data register
  output logic                   estimator_rd_en,
  output logic [9:0]             estimator_rd_addr,
  input  logic                   buf_rd_valid,
  input  logic [2*SAMPLE_W-1:0]  rd_sample,

  // CORDIC vectoring
  output logic                   vector_start,
  output logic [15:0]            vector_x,
  output logic [15:0]            vector_y,
  input  logic                   vector_done,
  input  logic [17:0]            vector_z,

  // Derotator passes
  output logic                   fit_start,
  output logic                   stream_start,
  input  logic                   fit_valid,
  output logic                   fit_ready,
  input  logic [2*SYM_W-1:0]     fit_data,

  // Table writes
  output logic                   tab_we,
  output logic [1:0]             tab_sel,
  output logic [3:0]             tab_index,
  output logic [2*TAB_W-1:0]     tab_data,

  input  logic                   test_mode
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [9:0] LAST_PREAMBLE = 10'd17;
  localparam logic [9:0] FIRST_BLOCK   = 10'd32;

  // Quarter turns q of the preamble pilots, also used by block positions 0 to 3
  function automatic logic [1:0] pilot_quarter(input logic [4:0] position);
    case (position)
      5'd1, 5'd3, 5'd13, 5'd14, 5'd16: return 2'd2;
      5'd2, 5'd6, 5'd7, 5'd10:         return 2'd1;
      default:                         return 2'd0;
    endcase
  endfunction

  // Constellation point of a table index, I in 19:10, Q in 9:0
  function automatic logic [19:0] point(input logic apsk, input logic [3:0] index);
    if (apsk) begin
      case (index)
        4'd0:    return {10'sd71,   10'sd71};
        4'd1:    return {10'sd247,  10'sd66};
        4'd2:    return {-10'sd181, 10'sd181};
        4'd3:    return {-10'sd66,  -10'sd247};
        4'd4:    return {-10'sd71,  10'sd71};
        4'd5:    return {10'sd181,  10'sd181};
        4'd6:    return {-10'sd247, 10'sd66};
        4'd7:    return {10'sd66,   -10'sd247};
        4'd8:    return {-10'sd71,  -10'sd71};
        4'd9:    return {10'sd66,   10'sd247};
        4'd10:   return {-10'sd247, -10'sd66};
        4'd11:   return {10'sd181,  -10'sd181};
        4'd12:   return {10'sd71,   -10'sd71};
        4'd13:   return {-10'sd66,  10'sd247};
        4'd14:   return {-10'sd181, -10'sd181};
        default: return {10'sd247,  -10'sd66};
      endcase
    end
    case (index)
      4'd0:    return {10'sd181,  10'sd181};
      4'd1:    return {-10'sd181, 10'sd181};
      4'd2:    return {-10'sd181, -10'sd181};
      4'd3:    return {10'sd181,  -10'sd181};
      4'd4:    return {10'sd256,  10'sd0};
      4'd5:    return {10'sd0,    10'sd256};
      4'd6:    return {-10'sd256, 10'sd0};
      4'd7:    return {10'sd0,    -10'sd256};
      default: return '0;
    endcase
  endfunction

  // Sample times the conjugate of a pilot unit, (1+j) j^q or j^q. Each
  // part is +-I +-Q or one of them, so one adder per part takes it, with the
  // negations as ones' complement plus carry.
  function automatic logic [27:0] unit_conjugate(input logic [23:0] sample,
                                                 input logic [1:0]  quarter,
                                                 input logic        diagonal);
    logic [13:0] re;
    logic [13:0] im;
    logic [3:0]  take;
    logic [3:0]  negate;
    logic [3:0]  carry;
    logic [13:0] re_part;
    logic [13:0] im_part;
    re = 14'(signed'(sample[23:12]));
    im = 14'(signed'(sample[11:0]));

    // Terms in the order I and Q of the real part, I and Q of the imaginary
    if (diagonal) begin
      take = 4'b1111;
      case (quarter)
        2'd0:    negate = 4'b0010;
        2'd1:    negate = 4'b1011;
        2'd2:    negate = 4'b1101;
        default: negate = 4'b0100;
      endcase
    end else begin
      take = quarter[0] ? 4'b0110 : 4'b1001;
      case (quarter)
        2'd0:    negate = 4'b0000;
        2'd1:    negate = 4'b0010;
        2'd2:    negate = 4'b1001;
        default: negate = 4'b0100;
      endcase
    end
    carry = take & negate;

    re_part = (take[3] ? re ^ {14{negate[3]}} : 14'd0) + (take[2] ? im ^ {14{negate[2]}} : 14'd0)
              + 14'(carry[3]) + 14'(carry[2]);
    im_part = (take[1] ? re ^ {14{negate[1]}} : 14'd0) + (take[0] ? im ^ {14{negate[0]}} : 14'd0)
              + 14'(carry[1]) + 14'(carry[0]);
    return {re_part, im_part};
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  typedef enum logic [3:0] {
    IDLE,
    PHASE,
    PHASE_DRAIN,
    FREQUENCY,
    FREQUENCY_DRAIN,
    NORMALIZE,
    VECTOR,
    VECTOR_WAIT,
    FIT_START,
    FIT,
    TAP,
    TAP_WAIT,
    TABLE,
    TABLE_DRAIN
  } state_t;

  state_t      state;
  logic [11:0] frequency;
  logic [9:0]  pilot;
  logic        read_phase;
  logic [1:0]  cadence;
  logic [1:0]  table_number;
  logic [3:0]  table_entry;
  logic [1:0]  table_step;
  logic [4:0]  fit_symbol;

  logic [9:0]  next_phase_pilot;
  logic [9:0]  next_frequency_pilot;
  logic        pilot_last;
  logic        pipeline_idle;
  logic        multiply_idle;
  logic        round_idle;
  logic        tap_written;

  // D during the frequency pass, then the three tap sums. D takes at most
  // 30 pairs of 2^23, so 29 bits hold it.
  logic signed [28:0] sum0_re;
  logic signed [28:0] sum0_im;
  logic signed [24:0] sum1_re;
  logic signed [24:0] sum1_im;
  logic signed [24:0] sum2_re;
  logic signed [24:0] sum2_im;
  logic               in_range;
  logic               sum_zero;

  // Phase 1 metric minus phase 0 metric
  logic signed [21:0] metric_difference;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // The sequencer leaves IDLE for the whole of a burst's estimation and
  // returns only after the reads, the multiplier and the rounding have
  // drained. stream_start is the one register that still loads after that,
  // as it falls in the first IDLE cycle.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = fe_start | stream_start | (state != IDLE);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  always_comb begin
    if (pilot == LAST_PREAMBLE) begin
      next_phase_pilot = FIRST_BLOCK;
    end else if (pilot < LAST_PREAMBLE || pilot[1:0] != 2'd3) begin
      next_phase_pilot = pilot + 10'd1;
    end else begin
      next_phase_pilot = pilot + 10'd29;
    end
  end

  // Position 2 of every block, then position 3, so that each pilot pairs
  // with the one read just before it
  assign next_frequency_pilot = pilot + 10'd32;
  assign pilot_last           = pilot[1:0] == 2'd3 || pilot == LAST_PREAMBLE
                                || pilot == n_symbols - 10'd1;

  assign in_range = sum0_re[28:13] == {16{sum0_re[28]}} && sum0_im[28:13] == {16{sum0_im[28]}};
  assign sum_zero = sum0_re == '0 && sum0_im == '0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      pilot        <= '0;
      read_phase   <= 1'b0;
      cadence      <= '0;
      table_number <= '0;
      table_entry  <= '0;
      table_step   <= '0;
      fe_phase     <= 1'b0;
      frequency    <= '0;
      vector_start <= 1'b0;
      fit_start    <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      vector_start <= 1'b0;
      fit_start    <= 1'b0;
      stream_start <= 1'b0;

      if (fe_start) begin
        pilot        <= '0;
        read_phase   <= 1'b0;
        fe_phase     <= 1'b0;
        frequency    <= '0;
        if (!cfg.phase_mode) begin
          state <= PHASE;
        end else if (cfg.freq_enable) begin
          pilot   <= 10'd2;
          cadence <= '0;
          state   <= FREQUENCY;
        end else begin
          state <= FIT_START;
        end
      end else begin
        case (state)
          // Both sample phases of every pilot, phase 0 first
          PHASE: begin
            pilot <= next_phase_pilot;
            if (next_phase_pilot >= n_symbols) begin
              pilot      <= '0;
              read_phase <= 1'b1;
              if (read_phase) begin
                state <= PHASE_DRAIN;
              end
            end
          end

          PHASE_DRAIN: begin
            if (pipeline_idle) begin
              fe_phase <= metric_difference > 22'sd0;
              pilot    <= 10'd2;
              cadence  <= '0;
              state    <= cfg.freq_enable ? FREQUENCY : FIT_START;
            end
          end

          // One read per four cycles, the time of the four products
          FREQUENCY: begin
            cadence <= cadence + 2'd1;
            if (cadence == 2'd0) begin
              pilot <= next_frequency_pilot;
              if (next_frequency_pilot >= n_symbols) begin
                pilot <= 10'd3;
                if (pilot[0]) begin
                  state <= FREQUENCY_DRAIN;
                end
              end
            end
          end

          FREQUENCY_DRAIN: begin
            if (pipeline_idle && multiply_idle) begin
              state <= NORMALIZE;
            end
          end

          NORMALIZE: begin
            if (in_range) begin
              state <= VECTOR;
            end
          end

          // No pair or no signal leaves the NCO at 0
          VECTOR: begin
            if (sum_zero) begin
              state <= FIT_START;
            end else begin
              vector_start <= 1'b1;
              state        <= VECTOR_WAIT;
            end
          end

          VECTOR_WAIT: begin
            if (vector_done) begin
              frequency <= 12'(signed'(19'(signed'(vector_z)) + 19'sd64) >>> 7);
              state     <= FIT_START;
            end
          end

          FIT_START: begin
            fit_start <= 1'b1;
            state     <= FIT;
          end

          FIT: begin
            if (fit_symbol == 5'd18 && multiply_idle) begin
              table_number <= '0;
              state        <= TAP;
            end
          end

          TAP: begin
            state <= TAP_WAIT;
          end

          TAP_WAIT: begin
            if (tap_written) begin
              table_entry <= '0;
              table_step  <= '0;
              state       <= TABLE;
            end
          end

          // Four products per entry
          TABLE: begin
            table_step <= table_step + 2'd1;
            if (table_step == 2'd3) begin
              table_entry <= table_entry + 4'd1;
              if (table_entry == 4'd15) begin
                state <= TABLE_DRAIN;
              end
            end
          end

          TABLE_DRAIN: begin
            if (multiply_idle && round_idle) begin
              if (table_number == 2'd2) begin
                stream_start <= 1'b1;
                state        <= IDLE;
              end else begin
                table_number <= table_number + 2'd1;
                state        <= TAP;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // An 18-bit angle rounded by 7 bits needs 12 of the 16 bits of the word
  assign fe_frequency = 16'(signed'(frequency));

  assign vector_x = sum0_re[15:0];
  assign vector_y = sum0_im[15:0];

  // ==========================================================================
  // Pilot reads
  // ==========================================================================
  // Tags travel with each read: pilot unit, group bounds, sample phase and
  // whether the pilot closes a lag-32 pair.
  typedef struct packed {
    logic       first;
    logic       last;
    logic       phase;
    logic       pair;
    logic [1:0] quarter;
    logic       diagonal;
  } tag_t;

  logic       phase_read;
  logic       frequency_read;
  tag_t       read_tag;
  logic [2:0] flight;
  tag_t       flight_tag [2];
  tag_t       sample_tag;
  logic       sample_valid;

  // The derotator registers the request, so flight[0] marks the cycle in
  // which it is on the port.
  assign phase_read        = !fe_start && state == PHASE;
  assign frequency_read    = !fe_start && state == FREQUENCY && cadence == 2'd0;
  assign estimator_rd_en   = phase_read || frequency_read;
  assign estimator_rd_addr = {pilot[8:0], phase_read ? read_phase : fe_phase};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight       <= '0;
      sample_valid <= 1'b0;
    end else if (fe_start) begin
      flight       <= '0;
      sample_valid <= 1'b0;
    end else begin
      flight       <= {flight[1:0], estimator_rd_en};
      sample_valid <= flight[2] && buf_rd_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (estimator_rd_en) begin
      read_tag <= '{
        first:    pilot[1:0] == 2'd0,
        last:     pilot_last,
        phase:    read_phase,
        pair:     pilot >= FIRST_BLOCK,
        quarter:  pilot_quarter(pilot[4:0]),
        diagonal: cfg.modulation || !pilot[0]
      };
    end

    // Each tag moves with its read, so the stages hold between reads
    if (flight[0]) begin
      flight_tag[0] <= read_tag;
    end
    if (flight[1]) begin
      flight_tag[1] <= flight_tag[0];
    end
    if (flight[2]) begin
      sample_tag <= flight_tag[1];
    end
  end

  // --------------------------------------------------------------------------
  // Unit product
  // --------------------------------------------------------------------------
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_phase;
  logic signed [13:0] product_re;
  logic signed [13:0] product_im;

  // Shared with the fit, which runs after the pilot reads have drained
  logic               fit_issue;
  logic [23:0]        conjugate_in;
  logic [1:0]         conjugate_quarter;
  logic               conjugate_diagonal;
  logic [27:0]        conjugate_out;
  logic signed [13:0] conjugate_re;
  logic signed [13:0] conjugate_im;

  logic [2:0]         fit_count;
  logic [2:0]         fit_product;
  logic [1:0]         fit_tap;
  logic [4:0]         fit_pilot;

  assign fit_issue          = fit_count != 3'd0;
  assign fit_product        = 3'd6 - fit_count;
  assign fit_tap            = fit_product[2:1];
  assign fit_pilot          = fit_symbol - 5'(fit_tap);
  assign conjugate_in       = fit_issue ? fit_data : rd_sample;
  assign conjugate_quarter  = fit_issue ? pilot_quarter(fit_pilot) : sample_tag.quarter;
  assign conjugate_diagonal = fit_issue ? cfg.modulation || !fit_pilot[0] : sample_tag.diagonal;
  assign conjugate_out      = unit_conjugate(conjugate_in, conjugate_quarter, conjugate_diagonal);
  assign conjugate_re       = conjugate_out[27:14];
  assign conjugate_im       = conjugate_out[13:0];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (fe_start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (sample_valid) begin
      product_re    <= conjugate_re;
      product_im    <= conjugate_im;
      product_first <= sample_tag.first;
      product_last  <= sample_tag.last;
      product_phase <= sample_tag.phase;
    end
  end

  // --------------------------------------------------------------------------
  // Group sums and phase metrics
  // --------------------------------------------------------------------------
  logic               phase_pass;
  logic signed [15:0] group_re;
  logic signed [15:0] group_im;
  logic               group_done;
  logic               group_phase;
  logic [21:0]        group_re_folded;
  logic [21:0]        group_im_folded;
  logic [21:0]        group_magnitude;

  assign phase_pass = state == PHASE || state == PHASE_DRAIN;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done <= 1'b0;
    end else if (fe_start) begin
      group_done <= 1'b0;
    end else begin
      group_done <= product_valid && phase_pass && product_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (product_valid && phase_pass) begin
      group_re    <= product_first ? 16'(product_re) : group_re + 16'(product_re);
      group_im    <= product_first ? 16'(product_im) : group_im + 16'(product_im);
      group_phase <= product_phase;
    end
  end

  // |re| + |im| as ones' complement plus the two sign bits, so the metric
  // takes one adder tree
  assign group_re_folded = 22'(group_re ^ {16{group_re[15]}});
  assign group_im_folded = 22'(group_im ^ {16{group_im[15]}});
  assign group_magnitude = group_re_folded + group_im_folded
                           + 22'(group_re[15]) + 22'(group_im[15]);

  always_ff @(posedge unit_clk) begin
    if (fe_start) begin
      metric_difference <= '0;
    end else if (group_done) begin
      metric_difference <= group_phase ? metric_difference + signed'(group_magnitude)
                                       : metric_difference - signed'(group_magnitude);
    end
  end

  // --------------------------------------------------------------------------
  // Lag-32 partner
  // --------------------------------------------------------------------------
  // The product register holds z(k) for the four products of the pair, and
  // z(k) moves here as z(k+32) arrives.
  logic signed [11:0] earlier_re;
  logic signed [11:0] earlier_im;
  logic signed [11:0] later_re;
  logic signed [11:0] later_im;

  function automatic logic signed [11:0] halve(input logic signed [13:0] value);
    logic signed [13:0] half;
    half = value >>> 1;
    return half > 14'sd2047 ? 12'sd2047 : half[11:0];
  endfunction

  assign later_re = halve(product_re);
  assign later_im = halve(product_im);

  always_ff @(posedge unit_clk) begin
    if (sample_valid && !phase_pass) begin
      earlier_re <= later_re;
      earlier_im <= later_im;
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================
  logic [2:0] pair_count;
  logic [1:0] pair_product;

  // Issue
  logic               issue_valid;
  logic signed [13:0] issue_a;
  logic signed [11:0] issue_b;
  logic               issue_negate;
  logic [1:0]         issue_sum;
  logic               issue_imag;
  logic               issue_first;
  logic               issue_emit;

  logic signed [11:0] tap_re;
  logic signed [11:0] tap_im;
  logic [19:0]        table_point;
  logic signed [11:0] point_re;
  logic signed [11:0] point_im;

  assign pair_product = 2'(3'd4 - pair_count);
  assign table_point  = point(cfg.modulation, table_entry);
  assign point_re     = 12'(signed'(table_point[19:10]));
  assign point_im     = 12'(signed'(table_point[9:0]));

  always_comb begin
    issue_valid  = 1'b0;
    issue_a      = '0;
    issue_b      = '0;
    issue_negate = 1'b0;
    issue_sum    = '0;
    issue_imag   = 1'b0;
    issue_first  = 1'b0;
    issue_emit   = 1'b0;

    // D += conj(earlier) later
    if (pair_count != 3'd0) begin
      issue_valid = 1'b1;
      case (pair_product)
        2'd0: begin
          issue_a = 14'(earlier_re);
          issue_b = later_re;
        end
        2'd1: begin
          issue_a = 14'(earlier_im);
          issue_b = later_im;
        end
        2'd2: begin
          issue_a    = 14'(earlier_re);
          issue_b    = later_im;
          issue_imag = 1'b1;
        end
        default: begin
          issue_a      = 14'(earlier_im);
          issue_b      = later_re;
          issue_imag   = 1'b1;
          issue_negate = 1'b1;
        end
      endcase

    // Tap t sums 181 or 256 times y conj(unit) of pilot k - t
    end else if (fit_issue) begin
      issue_valid = 1'b1;
      issue_a     = fit_product[0] ? conjugate_im : conjugate_re;
      issue_b     = (cfg.modulation || !fit_pilot[0]) ? 12'sd181 : 12'sd256;
      issue_sum   = fit_tap;
      issue_imag  = fit_product[0];

    // Table entry h P
    end else if (state == TABLE) begin
      issue_valid = 1'b1;
      case (table_step)
        2'd0: begin
          issue_a     = 14'(tap_re);
          issue_b     = point_re;
          issue_first = 1'b1;
        end
        2'd1: begin
          issue_a      = 14'(tap_im);
          issue_b      = point_im;
          issue_negate = 1'b1;
        end
        2'd2: begin
          issue_a     = 14'(tap_re);
          issue_b     = point_im;
          issue_imag  = 1'b1;
          issue_first = 1'b1;
        end
        default: begin
          issue_a    = 14'(tap_im);
          issue_b    = point_re;
          issue_imag = 1'b1;
          issue_emit = 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Issue counters
  // --------------------------------------------------------------------------
  // A fit symbol is held by the derotator until its last product issues.
  assign fit_ready = fit_count == 3'd1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
      fit_count  <= '0;
      fit_symbol <= '0;
    end else if (fe_start) begin
      pair_count <= '0;
      fit_count  <= '0;
      fit_symbol <= '0;
    end else begin
      // The four products of a pair end as the next pilot arrives
      if (sample_valid && !phase_pass && sample_tag.pair) begin
        pair_count <= 3'd4;
      end else if (pair_count != 3'd0) begin
        pair_count <= pair_count - 3'd1;
      end

      if (state == FIT_START) begin
        fit_symbol <= 5'd2;
      end else if (fit_ready) begin
        fit_symbol <= fit_symbol + 5'd1;
      end

      if (state == FIT && fit_valid && fit_count == 3'd0) begin
        fit_count <= 3'd6;
      end else if (fit_count != 3'd0) begin
        fit_count <= fit_count - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product and accumulate
  // --------------------------------------------------------------------------
  logic               operand_valid;
  logic signed [13:0] operand_a;
  logic signed [11:0] operand_b;
  logic               operand_negate;
  logic [1:0]         operand_sum;
  logic               operand_imag;
  logic               operand_first;
  logic               operand_emit;

  logic               multiply_valid;
  logic signed [25:0] multiply_out;
  logic               multiply_negate;
  logic [1:0]         multiply_sum;
  logic               multiply_imag;
  logic               multiply_first;
  logic               multiply_emit;

  logic signed [28:0] addend;
  logic signed [28:0] base;
  logic signed [28:0] total;
  logic               clear_sums;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      multiply_valid <= 1'b0;
    end else if (fe_start) begin
      operand_valid  <= 1'b0;
      multiply_valid <= 1'b0;
    end else begin
      operand_valid  <= issue_valid;
      multiply_valid <= operand_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue_valid) begin
      operand_a      <= issue_a;
      operand_b      <= issue_b;
      operand_negate <= issue_negate;
      operand_sum    <= issue_sum;
      operand_imag   <= issue_imag;
      operand_first  <= issue_first;
      operand_emit   <= issue_emit;
    end
    if (operand_valid) begin
      multiply_out    <= operand_a * operand_b;
      multiply_negate <= operand_negate;
      multiply_sum    <= operand_sum;
      multiply_imag   <= operand_imag;
      multiply_first  <= operand_first;
      multiply_emit   <= operand_emit;
    end
  end

  always_comb begin
    addend = multiply_negate ? -29'(multiply_out) : 29'(multiply_out);
    case ({multiply_first, multiply_imag, multiply_sum})
      4'b0000: base = sum0_re;
      4'b0001: base = 29'(sum1_re);
      4'b0010: base = 29'(sum2_re);
      4'b0100: base = sum0_im;
      4'b0101: base = 29'(sum1_im);
      4'b0110: base = 29'(sum2_im);
      default: base = '0;
    endcase
    total = base + addend;
  end

  assign clear_sums = (fe_start && cfg.phase_mode) || (state == PHASE_DRAIN && pipeline_idle)
                      || state == FIT_START;

  // Accumulators, sum 0 also holds D during normalisation
  always_ff @(posedge unit_clk) begin
    if (clear_sums) begin
      sum0_re <= '0;
      sum0_im <= '0;
      sum1_re <= '0;
      sum1_im <= '0;
      sum2_re <= '0;
      sum2_im <= '0;
    end else if (state == NORMALIZE && !in_range) begin
      sum0_re <= sum0_re >>> 1;
      sum0_im <= sum0_im >>> 1;
    end else if (multiply_valid) begin
      case ({multiply_imag, multiply_sum})
        3'b000:  sum0_re <= total;
        3'b001:  sum1_re <= total[24:0];
        3'b010:  sum2_re <= total[24:0];
        3'b100:  sum0_im <= total;
        3'b101:  sum1_im <= total[24:0];
        3'b110:  sum2_im <= total[24:0];
        default: ;
      endcase
    end
  end

  assign multiply_idle = pair_count == 3'd0 && fit_count == 3'd0 && !operand_valid && !multiply_valid;

  // ==========================================================================
  // Rounding
  // ==========================================================================
  // Half away from zero by 12 bits for a tap, by 8 for a table entry, then
  // saturation to +-2047. A negative value adds one less than the half,
  // which gives the same result as rounding its magnitude.
  logic               round_request;
  logic               round_tap;
  logic [1:0]         round_source;
  logic signed [24:0] round_re;
  logic signed [24:0] round_im;
  logic [11:0]        rounded_re;
  logic [11:0]        rounded_im;
  logic               clip_valid;
  logic               clip_tap;
  logic [5:0]         write_count;

  function automatic logic [11:0] round_clip(input logic signed [24:0] value, input logic tap);
    logic signed [25:0] biased;
    logic signed [25:0] shifted;
    if (tap) begin
      biased  = 26'(value) + 26'sd2048 - 26'(value[24]);
      shifted = biased >>> 12;
    end else begin
      biased  = 26'(value) + 26'sd128 - 26'(value[24]);
      shifted = biased >>> 8;
    end
    if (shifted > 26'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -26'sd2047) begin
      return -12'sd2047;
    end
    return shifted[11:0];
  endfunction

  assign rounded_re = round_clip(round_re, round_tap);
  assign rounded_im = round_clip(round_im, round_tap);

  always_comb begin
    case (round_source)
      2'd1: begin
        round_re = sum1_re;
        round_im = sum1_im;
      end
      2'd2: begin
        round_re = sum2_re;
        round_im = sum2_im;
      end
      default: begin
        round_re = sum0_re[24:0];
        round_im = sum0_im[24:0];
      end
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_request <= 1'b0;
      clip_valid    <= 1'b0;
      tab_we        <= 1'b0;
      write_count   <= '0;
    end else if (fe_start) begin
      round_request <= 1'b0;
      clip_valid    <= 1'b0;
      tab_we        <= 1'b0;
      write_count   <= '0;
    end else begin
      round_request <= state == TAP || (multiply_valid && multiply_emit);
      clip_valid    <= round_request;
      tab_we        <= round_request && !round_tap;
      if (tab_we) begin
        write_count <= write_count + 6'd1;
      end
    end
  end

  // Reset to their IDLE values. Left unreset, they would come up random and
  // load those values at the first edge, which the unit gate may not pass.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_tap    <= 1'b0;
      round_source <= '0;
      clip_tap     <= 1'b0;
    end else begin
      round_tap    <= state == TAP;
      round_source <= state == TAP ? table_number : 2'd0;
      clip_tap     <= round_tap;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (round_request) begin
      if (round_tap) begin
        tap_re <= rounded_re;
        tap_im <= rounded_im;
      end else begin
        tab_data <= {rounded_re, rounded_im};
      end
    end
  end

  assign tab_sel     = write_count[5:4];
  assign tab_index   = write_count[3:0];
  assign tap_written = clip_valid && clip_tap;
  assign round_idle  = !round_request && !clip_valid;

  // ==========================================================================
  // Drain detection
  // ==========================================================================
  assign pipeline_idle = !estimator_rd_en && flight == 3'b000 && !sample_valid && !product_valid
                         && !group_done;

endmodule
