// ============================================================================
// derotator.sv
// NCO, symbol derotation and buffer read port
// ============================================================================

module derotator
  import struvite_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     fe_start,
  input  logic [9:0]               n_symbols,
  input  logic                     phase,
  input  logic [15:0]              frequency,

  // Passes started by the estimator
  input  logic                     fit_start,
  input  logic                     stream_start,
  output logic                     fit_valid,
  input  logic                     fit_ready,
  output logic [2*SYM_W-1:0]       fit_data,

  // Buffer read port
  input  logic                     estimator_rd_en,
  input  logic [9:0]               estimator_rd_addr,
  output logic                     buf_rd_en,
  output logic [9:0]               buf_rd_addr,
  input  logic                     buf_rd_valid,
  input  logic [2*SAMPLE_W-1:0]    buf_rd_data,
  output logic [2*SAMPLE_W-1:0]    rd_sample,

  // CORDIC rotation
  output logic                     rotate_valid,
  input  logic                     rotate_ready,
  output logic [15:0]              rotate_x,
  output logic [15:0]              rotate_y,
  output logic [15:0]              rotate_angle,
  input  logic                     result_valid,
  output logic                     result_ready,
  input  logic [15:0]              result_x,
  input  logic [15:0]              result_y,

  // Symbol stream
  output logic                     sym_valid,
  input  logic                     sym_ready,
  output logic [2*SYM_W-1:0]       sym_data,
  output logic                     fe_done
);

  // The fit pass derotates pilots 2 to 17 of the preamble
  localparam logic [9:0] FIT_FIRST = 10'd2;
  localparam logic [9:0] FIT_END   = 10'd18;

  // ==========================================================================
  // Pass control
  // ==========================================================================
  logic       active;
  logic       streaming;
  logic [9:0] read_symbol;
  logic [9:0] sent_count;
  logic       reads_left;

  assign reads_left = read_symbol != (streaming ? n_symbols : FIT_END);

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------
  // At most one sample is in flight or waiting for the CORDIC, and the next
  // read goes out as the CORDIC takes the held one. Its data lands within
  // four cycles, well inside the eight cycles of a rotation.
  logic [2:0]                read_flight;
  logic                      hold_valid;
  logic [2*SAMPLE_W-1:0]     hold_data;
  logic                      hold_taken;
  logic                      issue;

  assign hold_taken = hold_valid && rotate_ready;
  assign issue      = active && reads_left && read_flight == 3'b000 && (!hold_valid || hold_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      streaming   <= 1'b0;
      read_symbol <= '0;
      read_flight <= '0;
      hold_valid  <= 1'b0;
    end else if (fe_start) begin
      active      <= 1'b0;
      streaming   <= 1'b0;
      read_flight <= '0;
      hold_valid  <= 1'b0;
    end else begin
      read_flight <= {read_flight[1:0], issue};

      if (fit_start) begin
        active      <= 1'b1;
        streaming   <= 1'b0;
        read_symbol <= FIT_FIRST;
      end else if (stream_start) begin
        active      <= 1'b1;
        streaming   <= 1'b1;
        read_symbol <= '0;
      end else if (issue) begin
        read_symbol <= read_symbol + 10'd1;
      end

      if (read_flight[2] && buf_rd_valid) begin
        hold_valid <= 1'b1;
      end else if (hold_taken) begin
        hold_valid <= 1'b0;
      end

      if (fe_done) begin
        active <= 1'b0;
      end
    end
  end

  // Shared read port, the estimator reads only while no pass runs here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_en <= 1'b0;
    end else begin
      buf_rd_en <= !fe_start && (issue || estimator_rd_en);
    end
  end

  always_ff @(posedge clk) begin
    if (issue || estimator_rd_en) begin
      buf_rd_addr <= issue ? {read_symbol[8:0], phase} : estimator_rd_addr;
    end
  end

  // Read data register, also the estimator's
  always_ff @(posedge clk) begin
    if (buf_rd_valid) begin
      hold_data <= buf_rd_data;
    end
  end

  assign rd_sample = hold_data;

  // ==========================================================================
  // NCO
  // ==========================================================================
  // Symbol k turns by -k times the frequency word. The fit pass starts at
  // symbol 2.
  logic [15:0] nco_angle;

  always_ff @(posedge clk) begin
    if (fit_start) begin
      nco_angle <= -{frequency[14:0], 1'b0};
    end else if (stream_start) begin
      nco_angle <= '0;
    end else if (hold_taken) begin
      nco_angle <= nco_angle - frequency;
    end
  end

  assign rotate_valid = hold_valid;
  assign rotate_x     = {{2{hold_data[23]}}, hold_data[23:12], 2'b00};
  assign rotate_y     = {{2{hold_data[11]}}, hold_data[11:0], 2'b00};
  assign rotate_angle = nco_angle;

  // ==========================================================================
  // Output scaling
  // ==========================================================================
  // Round half up by three bits, then saturate to 12 bits
  function automatic logic [SYM_W-1:0] scale(input logic [15:0] value);
    logic signed [16:0] rounded;
    logic signed [13:0] shifted;
    rounded = $signed({value[15], value}) + 17'sd4;
    shifted = 14'(rounded >>> 3);
    if (shifted > 14'sd2047) begin
      return 12'h7FF;
    end else if (shifted < -14'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  logic [2*SYM_W-1:0] scaled;
  logic               sym_free;
  logic               fit_free;
  logic               sym_take;
  logic               last_symbol;

  assign scaled       = {scale(result_x), scale(result_y)};
  assign sym_free     = !sym_valid || sym_ready;
  assign fit_free     = !fit_valid || fit_ready;
  assign result_ready = active && (streaming ? sym_free : fit_free);
  assign sym_take     = sym_valid && sym_ready;
  assign last_symbol  = sent_count == n_symbols - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid  <= 1'b0;
      fit_valid  <= 1'b0;
      sent_count <= '0;
      fe_done    <= 1'b0;
    end else if (fe_start) begin
      sym_valid  <= 1'b0;
      fit_valid  <= 1'b0;
      sent_count <= '0;
      fe_done    <= 1'b0;
    end else begin
      fe_done <= streaming && sym_take && last_symbol;

      if (sym_take) begin
        sent_count <= sent_count + 10'd1;
      end

      if (active && streaming && result_valid && sym_free) begin
        sym_valid <= 1'b1;
      end else if (sym_ready) begin
        sym_valid <= 1'b0;
      end

      if (active && !streaming && result_valid && fit_free) begin
        fit_valid <= 1'b1;
      end else if (fit_ready) begin
        fit_valid <= 1'b0;
      end
    end
  end

  // One output register serves the fit and the stream
  logic [2*SYM_W-1:0] output_data;

  always_ff @(posedge clk) begin
    if (result_valid && result_ready) begin
      output_data <= scaled;
    end
  end

  assign sym_data = output_data;
  assign fit_data = output_data;

endmodule
