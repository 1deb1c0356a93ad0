// ============================================================================
// tail_reliability.sv
// Reliability of the last two symbols from final metrics
// ============================================================================

module tail_reliability
  import struvite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  clear,
  input  logic                  start,
  input  logic [15:0][PM_W-1:0] final_pm,
  input  logic [3:0]            final_state,

  output logic                  ready,
  output logic [REL_W-1:0]      rel_last,
  output logic [REL_W-1:0]      rel_second,
  output logic                  active
);

  localparam logic [REL_W-1:0] REL_MAX = '1;

  // --------------------------------------------------------------------------
  // Metric capture
  // --------------------------------------------------------------------------
  logic [15:0][PM_W-1:0] metric;
  logic [3:0]            best_state;
  logic [PM_W-1:0]       best_metric;

  always_ff @(posedge clk) begin
    if (start) begin
      metric     <= final_pm;
      best_state <= final_state;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The best metric is picked first, then the 16 states pass one a cycle
  // through a registered select, so one subtractor serves them all. The
  // result is ready 20 cycles after start.
  logic       busy;
  logic       picking;
  logic       best_loading;
  logic [3:0] state_index;
  logic       candidate_valid;
  logic [3:0] candidate_state;
  logic       distance_valid;
  logic [3:0] distance_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      picking         <= 1'b0;
      best_loading    <= 1'b0;
      state_index     <= '0;
      candidate_valid <= 1'b0;
      ready           <= 1'b0;
    end else if (clear) begin
      busy            <= 1'b0;
      picking         <= 1'b0;
      best_loading    <= 1'b0;
      state_index     <= '0;
      candidate_valid <= 1'b0;
      ready           <= 1'b0;
    end else if (start) begin
      busy            <= 1'b1;
      picking         <= 1'b1;
      best_loading    <= 1'b0;
      state_index     <= '0;
      candidate_valid <= 1'b0;
      ready           <= 1'b0;
    end else begin
      best_loading    <= busy & picking;
      candidate_valid <= busy & !picking;
      if (busy && picking) begin
        picking <= 1'b0;
      end else if (busy) begin
        state_index <= state_index + 4'd1;
        if (state_index == 4'd15) begin
          busy <= 1'b0;
        end
      end
      if (distance_valid && distance_state == 4'd15) begin
        ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Metric select
  // --------------------------------------------------------------------------
  logic [PM_W-1:0] candidate;

  always_ff @(posedge clk) begin
    candidate       <= metric[picking ? best_state : state_index];
    candidate_state <= state_index;
    if (best_loading) begin
      best_metric <= candidate;
    end
  end

  // --------------------------------------------------------------------------
  // Distance to the best metric
  // --------------------------------------------------------------------------
  logic [PM_W-1:0]  difference;
  logic [REL_W-1:0] distance;

  assign difference = candidate - best_metric;

  always_ff @(posedge clk) begin
    distance       <= |difference[PM_W-1:REL_W] ? REL_MAX : difference[REL_W-1:0];
    distance_state <= candidate_state;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= candidate_valid & !clear & !start;
    end
  end

  // --------------------------------------------------------------------------
  // Running minima
  // --------------------------------------------------------------------------
  // rel_last excludes the states of the final subset c_f, rel_second the
  // states whose older subset equals a_f.
  always_ff @(posedge clk) begin
    if (start) begin
      rel_last   <= REL_MAX;
      rel_second <= REL_MAX;
    end else if (distance_valid) begin
      if (distance_state[3:2] != best_state[3:2] && distance < rel_last) begin
        rel_last <= distance;
      end
      if (distance_state[1:0] != best_state[1:0] && distance < rel_second) begin
        rel_second <= distance;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  // The metric select, the distance and the outputs trail the sequence by
  // up to three cycles on free-running loads, and active stays high until
  // settled is all ones. It clears to zero, the value that simulators
  // without a reset edge start from.
  logic [2:0] settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= '0;
    end else begin
      settled <= {settled[1:0], !(start | clear | busy)};
    end
  end

  assign active = start | clear | busy | !(&settled);

endmodule
