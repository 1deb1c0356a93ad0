// ============================================================================
// async_fifo.sv
// Dual-clock word FIFO with clear handshakes
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_cleared,
  output logic             wr_clear_busy,
  input  logic             rd_clear_request_synced,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_clear_request,

  input  logic             test_mode
);

  localparam int POINTER_W = DEPTH_LOG2 + 1;
  localparam int DEPTH     = 1 << DEPTH_LOG2;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Crossing registers
  // --------------------------------------------------------------------------
  // The pointers have no asynchronous reset. A pointer that jumped on a reset
  // could be seen by the other side before it is blocked and release stale
  // words, so each pointer is cleared only inside a clear handshake, while
  // the other side is blocked.
  logic [POINTER_W-1:0] wr_binary;
  logic [POINTER_W-1:0] wr_gray;
  logic [POINTER_W-1:0] rd_binary;
  logic [POINTER_W-1:0] rd_gray;

  logic write_pending;
  logic write_request;
  logic write_clearing;
  logic write_ack;

  logic read_pending;
  logic read_clearing;
  logic read_ack;

  // --------------------------------------------------------------------------
  // Write side synchronizers
  // --------------------------------------------------------------------------
  logic [POINTER_W-1:0] rd_gray_synced;
  logic                 read_pending_synced;
  logic                 read_ack_synced;

  for (genvar i = 0; i < POINTER_W; i++) begin : gen_rd_gray_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_synced[i])
    );
  end

  sync_bit #(.RESET_VALUE(1'b1)) u_read_pending_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_pending),
    .q     (read_pending_synced)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_read_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_ack),
    .q     (read_ack_synced)
  );

  // --------------------------------------------------------------------------
  // Write side clear handshakes
  // --------------------------------------------------------------------------
  logic write_blocked;
  logic write_serve;
  logic write_own_clear;

  assign write_blocked   = write_pending | write_ack | rd_clear_request_synced | read_pending_synced;
  assign write_serve     = rd_clear_request_synced & ~write_ack;
  assign write_own_clear = write_request & read_ack_synced & ~write_clearing;
  assign wr_cleared      = write_serve;
  assign wr_clear_busy   = write_pending | write_ack;

  // Own request after a write-side reset
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pending  <= 1'b1;
      write_request  <= 1'b0;
      write_clearing <= 1'b0;
    end else if (write_clearing) begin
      write_pending  <= 1'b0;
      write_request  <= 1'b0;
      write_clearing <= 1'b0;
    end else if (write_own_clear) begin
      write_clearing <= 1'b1;
    end else if (write_pending && !write_request && !read_ack_synced) begin
      write_request  <= 1'b1;
    end
  end

  // Answer to a read-side request
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_ack <= 1'b0;
    end else if (write_serve) begin
      write_ack <= 1'b1;
    end else if (!rd_clear_request_synced && write_ack) begin
      write_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer and storage
  // --------------------------------------------------------------------------
  logic                 full;
  logic                 push;
  logic [POINTER_W-1:0] wr_binary_next;

  assign full           = wr_gray == {~rd_gray_synced[POINTER_W-1:POINTER_W-2], rd_gray_synced[POINTER_W-3:0]};
  assign wr_ready       = ~write_blocked & ~full;
  assign push           = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (write_serve || write_own_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= to_gray(wr_binary_next);
    end
  end

  // Each word is clocked only when it is written. The words are registers of
  // their own, since one array with a write clock per word is a memory that
  // neither synthesis nor the equivalence prover maps.
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar w = 0; w < DEPTH; w++) begin : gen_word
    logic             word_enable;
    logic             word_clk;
    logic [WIDTH-1:0] word;

    assign word_enable = push & (wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(w));

    clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (word_enable),
      .test_enable (test_mode),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_enable) begin
        word <= wr_data;
      end
    end

    assign storage[w] = word;
  end

  // --------------------------------------------------------------------------
  // Read side synchronizers
  // --------------------------------------------------------------------------
  logic [POINTER_W-1:0] wr_gray_synced;
  logic                 write_pending_synced;
  logic                 write_request_synced;
  logic                 write_ack_synced;

  for (genvar i = 0; i < POINTER_W; i++) begin : gen_wr_gray_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_synced[i])
    );
  end

  sync_bit #(.RESET_VALUE(1'b1)) u_write_pending_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_pending),
    .q     (write_pending_synced)
  );

  sync_bit u_write_request_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_request),
    .q     (write_request_synced)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_write_ack_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_ack),
    .q     (write_ack_synced)
  );

  // --------------------------------------------------------------------------
  // Read side clear handshakes
  // --------------------------------------------------------------------------
  logic read_blocked;
  logic read_serve;
  logic read_own_clear;

  assign read_blocked   = read_pending | read_ack | write_request_synced | write_pending_synced;
  assign read_serve     = write_request_synced & ~read_ack;
  assign read_own_clear = rd_clear_request & write_ack_synced & ~read_clearing;

  // Own request after a read-side reset
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pending     <= 1'b1;
      rd_clear_request <= 1'b0;
      read_clearing    <= 1'b0;
    end else if (read_clearing) begin
      read_pending     <= 1'b0;
      rd_clear_request <= 1'b0;
      read_clearing    <= 1'b0;
    end else if (read_own_clear) begin
      read_clearing    <= 1'b1;
    end else if (read_pending && !rd_clear_request && !write_ack_synced) begin
      rd_clear_request <= 1'b1;
    end
  end

  // Answer to a write-side request
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_ack <= 1'b0;
    end else if (read_serve) begin
      read_ack <= 1'b1;
    end else if (!write_request_synced && read_ack) begin
      read_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer and output register
  // --------------------------------------------------------------------------
  logic                 not_empty;
  logic                 pop;
  logic [POINTER_W-1:0] rd_binary_next;

  assign not_empty      = rd_gray != wr_gray_synced;
  assign pop            = ~read_blocked & not_empty & (~rd_valid | rd_ready);
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (read_serve || read_own_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= to_gray(rd_binary_next);
    end
  end

  // A clear drops a word that is on offer but not yet accepted.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else if (read_blocked) begin
      rd_valid <= 1'b0;
    end else if (pop) begin
      rd_valid <= 1'b1;
      rd_data  <= storage[rd_binary[DEPTH_LOG2-1:0]];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

endmodule
