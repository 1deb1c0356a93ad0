// ============================================================================
// stream_out.sv
// Reversal buffer, word packing and output FIFO
// ============================================================================

module stream_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rev_we,
  input  logic [5:0]  rev_addr,
  input  logic [7:0]  rev_data,
  input  logic        rev_block_done,
  input  logic [6:0]  rev_block_len,
  input  logic        rev_block_last,
  output logic        rev_free,
  output logic        so_idle,

  output logic        clear_busy,
  input  logic        clear_request_synced,
  output logic        clear_request,

  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  output logic        dsp_valid,
  output logic        dsp_first,
  output logic        dsp_last,
  output logic [31:0] dsp_data,
  input  logic        dsp_ready,

  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // The reversal, drain, staging and discard registers run on unit_clk. The
  // FIFO's write side stays on clk, because its synchronizers must sample in
  // every cycle while the DSP drains the FIFO.
  logic staged;
  logic fifo_cleared;
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = rev_we | rev_block_done | ~rev_free | staged | fifo_cleared;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Reversal buffer
  // --------------------------------------------------------------------------
  // Sixteen words of four bytes, byte j of word w holding symbol 4w+j of the
  // block. Data only, no reset.
  logic [15:0][3:0][7:0] reversal;

  always_ff @(posedge unit_clk) begin
    if (rev_we) begin
      reversal[rev_addr[5:2]][rev_addr[1:0]] <= rev_data;
    end
  end

  // --------------------------------------------------------------------------
  // Block drain
  // --------------------------------------------------------------------------
  // Every block except the last of a burst is a whole number of words, so
  // each block starts on a word boundary.
  logic       block_last;
  logic [6:0] block_len;
  logic [3:0] word_index;
  logic [3:0] final_word;
  logic       final_byte_valid [4];
  logic [31:0] drain_word;
  logic       drain_final;

  logic        staged_first;
  logic        staged_last;
  logic [31:0] staged_data;
  logic        staged_taken;
  logic        stage_load;
  logic        first_pending;

  assign final_word  = 4'((block_len - 7'd1) >> 2);
  assign drain_final = word_index == final_word;
  assign stage_load  = ~rev_free & (~staged | staged_taken);

  // Zero the bytes past the end of the block
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      final_byte_valid[j] = {1'b0, word_index, 2'(j)} < block_len;
      drain_word[8*j +: 8] = final_byte_valid[j] ? reversal[word_index][j] : 8'd0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_free   <= 1'b1;
      block_last <= 1'b0;
      block_len  <= 7'd64;
      word_index <= '0;
    end else if (rev_block_done) begin
      rev_free   <= 1'b0;
      block_last <= rev_block_last;
      block_len  <= rev_block_len;
      word_index <= '0;
    end else if (stage_load) begin
      rev_free   <= drain_final;
      word_index <= word_index + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Staging word
  // --------------------------------------------------------------------------
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged        <= 1'b0;
      staged_first  <= 1'b0;
      staged_last   <= 1'b0;
      staged_data   <= '0;
      first_pending <= 1'b1;
    end else if (stage_load) begin
      staged        <= 1'b1;
      staged_first  <= first_pending;
      staged_last   <= block_last & drain_final;
      staged_data   <= drain_word;
      first_pending <= block_last & drain_final;
    end else if (staged_taken) begin
      staged        <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Discard after a clear
  // --------------------------------------------------------------------------
  // When the read side clears the FIFO in mid-burst, the rest of that burst
  // is dropped, so the DSP never receives a tail without its head. A later
  // clear during the discard keeps it, since in_burst is already low then.
  logic fifo_ready;
  logic fifo_clear_busy;
  logic in_burst;
  logic discard;
  logic drop_word;
  logic push_word;

  assign drop_word    = staged & discard & ~staged_first;
  assign push_word    = staged & ~drop_word;
  assign staged_taken = drop_word | (push_word & fifo_ready);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      discard  <= 1'b0;
    end else if (fifo_cleared) begin
      in_burst <= 1'b0;
      discard  <= discard | in_burst;
    end else if (push_word && fifo_ready) begin
      in_burst <= ~staged_last;
      discard  <= 1'b0;
    end
  end

  assign clear_busy = fifo_clear_busy;
  assign so_idle    = rev_free & ~staged & ~fifo_clear_busy & ~clear_request_synced;

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------
  logic [33:0] fifo_out;

  async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .wr_clk                  (clk),
    .wr_rst_n                (rst_n),
    .wr_valid                (push_word),
    .wr_data                 ({staged_first, staged_last, staged_data}),
    .wr_ready                (fifo_ready),
    .wr_cleared              (fifo_cleared),
    .wr_clear_busy           (fifo_clear_busy),
    .rd_clear_request_synced (clear_request_synced),
    .rd_clk                  (dsp_clk),
    .rd_rst_n                (dsp_rst_n),
    .rd_valid                (dsp_valid),
    .rd_data                 (fifo_out),
    .rd_ready                (dsp_ready),
    .rd_clear_request        (clear_request),
    .test_mode               (test_mode)
  );

  assign dsp_first = fifo_out[33];
  assign dsp_last  = fifo_out[32];
  assign dsp_data  = fifo_out[31:0];

endmodule
