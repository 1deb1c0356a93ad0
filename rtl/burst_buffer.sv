// ============================================================================
// burst_buffer.sv
// Ping-pong sample buffer of four 512x32 macros
// ============================================================================

module burst_buffer (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [9:0]  wr_addr,
  input  logic [23:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_half,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic        rd_valid,
  output logic [23:0] rd_data,

  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Macro selects
  // --------------------------------------------------------------------------
  // Macro 2h holds samples 0 to 511 of half h, macro 2h+1 samples 512 to 1023.
  logic [1:0]  write_macro;
  logic [1:0]  read_macro;
  logic [3:0]  write_enable;
  logic [3:0]  read_enable;

  assign write_macro = {wr_half, wr_addr[9]};
  assign read_macro  = {rd_half, rd_addr[9]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = wr_en & (write_macro == 2'(m));
      read_enable[m]  = rd_en & (read_macro == 2'(m));
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [3:0][23:0] macro_data;

  sram_512x32 u_ram0 (
    .wr_clk  (wr_clk),
    .wr_en   (write_enable[0]),
    .wr_addr (wr_addr[8:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (read_enable[0]),
    .rd_addr (rd_addr[8:0]),
    .rd_data   (macro_data[0]),
    .test_mode (test_mode)
  );

  sram_512x32 u_ram1 (
    .wr_clk  (wr_clk),
    .wr_en   (write_enable[1]),
    .wr_addr (wr_addr[8:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (read_enable[1]),
    .rd_addr (rd_addr[8:0]),
    .rd_data   (macro_data[1]),
    .test_mode (test_mode)
  );

  sram_512x32 u_ram2 (
    .wr_clk  (wr_clk),
    .wr_en   (write_enable[2]),
    .wr_addr (wr_addr[8:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (read_enable[2]),
    .rd_addr (rd_addr[8:0]),
    .rd_data   (macro_data[2]),
    .test_mode (test_mode)
  );

  sram_512x32 u_ram3 (
    .wr_clk  (wr_clk),
    .wr_en   (write_enable[3]),
    .wr_addr (wr_addr[8:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (read_enable[3]),
    .rd_addr (rd_addr[8:0]),
    .rd_data   (macro_data[3]),
    .test_mode (test_mode)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // The select follows the request by one edge, so the mux is steered while
  // the macro drives the data. Data is taken only in that cycle because the
  // macro output is undefined between reads.
  logic       read_pending;
  logic [1:0] read_select;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pending <= 1'b0;
      read_select  <= '0;
      rd_valid     <= 1'b0;
    end else begin
      read_pending <= rd_en;
      read_select  <= read_macro;
      rd_valid     <= read_pending;
    end
  end

  // Data register, loaded only with valid macro data
  always_ff @(posedge rd_clk) begin
    if (read_pending) begin
      rd_data <= macro_data[read_select];
    end
  end

endmodule
