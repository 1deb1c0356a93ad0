// ============================================================================
// sram_512x32.sv
// Burst buffer macro, 24-bit write and read ports
// ============================================================================

module sram_512x32 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [23:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [23:0] rd_data,
  input  logic        test_mode
);

  logic [7:0]  read_unused;
  logic [31:0] port0_unused;
  logic        read_clk;

  // Read clock only in access cycles
  clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  // Port 0 writes only, bits 31:24 masked off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'b0111),
    .addr0  (wr_addr),
    .din0   ({8'd0, wr_data}),
    .dout0  (port0_unused),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  ({read_unused, rd_data})
  );

endmodule
