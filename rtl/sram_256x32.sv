// ============================================================================
// sram_256x32.sv
// Survivor memory macro, write and read ports
// ============================================================================

module sram_256x32 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        test_mode
);

  logic [31:0] port0_unused;
  logic        write_clk;
  logic        read_clk;

  // Each port clocked only in its access cycles
  clock_gate u_write_gate (
    .clk         (wr_clk),
    .enable      (wr_en),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  // Port 0 writes only
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (port0_unused),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
