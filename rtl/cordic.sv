// ============================================================================
// cordic.sv
// Shared CORDIC, two micro-rotations a cycle
// ============================================================================

module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        vector_start,
  input  logic [15:0] vector_x,
  input  logic [15:0] vector_y,
  output logic        vector_done,

  input  logic        rotate_valid,
  output logic        rotate_ready,
  input  logic [15:0] rotate_x,
  input  logic [15:0] rotate_y,
  input  logic [15:0] rotate_angle,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [15:0] result_x,
  output logic [15:0] result_y,
  output logic [17:0] vector_z
);

  // --------------------------------------------------------------------------
  // Arctangent table
  // --------------------------------------------------------------------------
  // atan(2^-i) in units of 2 pi / 2^18
  function automatic logic [17:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0:    return 18'd32768;
      4'd1:    return 18'd19344;
      4'd2:    return 18'd10221;
      4'd3:    return 18'd5188;
      4'd4:    return 18'd2604;
      4'd5:    return 18'd1303;
      4'd6:    return 18'd652;
      4'd7:    return 18'd326;
      4'd8:    return 18'd163;
      4'd9:    return 18'd81;
      4'd10:   return 18'd41;
      4'd11:   return 18'd20;
      4'd12:   return 18'd10;
      4'd13:   return 18'd5;
      4'd14:   return 18'd3;
      default: return 18'd1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Iteration state
  // --------------------------------------------------------------------------
  logic               busy;
  logic               vectoring;
  logic [2:0]         pair;
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [17:0] z;

  // --------------------------------------------------------------------------
  // Two micro-rotations
  // --------------------------------------------------------------------------
  logic [3:0]         first_step;
  logic [3:0]         second_step;
  logic               first_up;
  logic               second_up;
  logic signed [15:0] x_mid;
  logic signed [15:0] y_mid;
  logic signed [17:0] z_mid;
  logic signed [15:0] x_next;
  logic signed [15:0] y_next;
  logic signed [17:0] z_next;

  assign first_step  = {pair, 1'b0};
  assign second_step = {pair, 1'b1};

  always_comb begin
    first_up = vectoring ? y[15] : ~z[17];
    if (first_up) begin
      x_mid = x - (y >>> first_step);
      y_mid = y + (x >>> first_step);
      z_mid = z - arctangent(first_step);
    end else begin
      x_mid = x + (y >>> first_step);
      y_mid = y - (x >>> first_step);
      z_mid = z + arctangent(first_step);
    end

    second_up = vectoring ? y_mid[15] : ~z_mid[17];
    if (second_up) begin
      x_next = x_mid - (y_mid >>> second_step);
      y_next = y_mid + (x_mid >>> second_step);
      z_next = z_mid - arctangent(second_step);
    end else begin
      x_next = x_mid + (y_mid >>> second_step);
      y_next = y_mid - (x_mid >>> second_step);
      z_next = z_mid + arctangent(second_step);
    end
  end

  // --------------------------------------------------------------------------
  // Start and finish
  // --------------------------------------------------------------------------
  logic        finish;
  logic        rotate_load;
  logic [17:0] start_angle;
  logic        rotate_flip;

  assign finish       = busy && pair == 3'd7 && (vectoring || !result_valid || result_ready);
  assign rotate_ready = !vector_start && (!busy || finish);
  assign rotate_load  = rotate_valid && rotate_ready;

  // Angles in the second and third quadrant start from the negated vector
  assign start_angle = {rotate_angle, 2'b00};
  assign rotate_flip = start_angle[17] ^ start_angle[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      vectoring    <= 1'b0;
      pair         <= '0;
      result_valid <= 1'b0;
      vector_done  <= 1'b0;
    end else begin
      vector_done <= busy && vectoring && finish;

      if (result_ready) begin
        result_valid <= 1'b0;
      end
      if (finish && !vectoring) begin
        result_valid <= 1'b1;
      end

      if (flush) begin
        busy         <= 1'b0;
        result_valid <= 1'b0;
        vector_done  <= 1'b0;
      end else if (vector_start || rotate_load) begin
        busy      <= 1'b1;
        vectoring <= vector_start;
        pair      <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy && pair != 3'd7) begin
        pair <= pair + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data path
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (vector_start) begin
      x <= vector_x[15] ? -vector_x : vector_x;
      y <= vector_x[15] ? -vector_y : vector_y;
      z <= {vector_x[15], 17'd0};
    end else if (rotate_load) begin
      x <= rotate_flip ? -rotate_x : rotate_x;
      y <= rotate_flip ? -rotate_y : rotate_y;
      z <= {start_angle[17] ^ rotate_flip, start_angle[16:0]};
    end else if (busy && (pair != 3'd7 || finish)) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end

    if (finish) begin
      result_x <= x_next;
      result_y <= y_next;
    end
  end

  // The angle of a vectoring stays in z until the next start
  assign vector_z = z;

endmodule
