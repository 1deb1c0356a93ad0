// ==============================================================================
// force_port.sv
// Force on a gate cell's input pin reaches the enable
// ==============================================================================
`timescale 1ns/1ps

// Latch gate with a plain input net, as the kit's sdlclkp model
module gate_cell (input CLK, input GATE, output GCLK);
  wire open_n;
  reg  latched_n;
  nor (open_n, GATE, 1'b0);
  always @* if (!CLK) latched_n = open_n;
  and (GCLK, ~latched_n, CLK);
endmodule

module clock_gate (input logic clk, input logic enable, output logic gclk);
  gate_cell u_cell (.CLK(clk), .GATE(enable), .GCLK(gclk));
endmodule

// Table with a gate of its own and a complete load condition
module table_unit (input logic clk, input logic we, input logic [1:0] index, input logic [7:0] data);
  logic [7:0] entry [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  logic       table_clk;
  clock_gate u_gate (.clk(clk), .enable(we), .gclk(table_clk));
  always_ff @(posedge table_clk) if (we) entry[index] <= data;
endmodule

module force_port_tb;
  logic       clk = 0;
  logic       we = 0;
  logic [1:0] index = 0;
  logic [7:0] data = 0;
  table_unit dut (.clk, .we, .index, .data);

  always #5 clk = ~clk;

  int clk_edges;
  int gated_edges;
  always @(posedge clk) clk_edges++;
  always @(posedge dut.table_clk) gated_edges++;

`ifdef FORCE_INTERNAL
  initial force dut.u_gate.u_cell.open_n = 1'b0;
`else
  initial force dut.u_gate.u_cell.GATE = 1'b1;
`endif

  // Writes entries 0 and 1, then the pointer moves on with data held
  initial begin
    repeat (2) @(negedge clk);
    {we, index, data} = {1'b1, 2'd0, 8'hA0};
    @(negedge clk) {we, index, data} = {1'b1, 2'd1, 8'hB1};
    @(negedge clk) {we, index} = {1'b0, 2'd2};
    repeat (3) @(negedge clk);
    $display("enable: driven %b, table_unit.we %b, clock_gate.enable %b; gated edges %0d of %0d",
             we, dut.we, dut.u_gate.enable, gated_edges, clk_edges);
    $display("entry[0]=%h entry[1]=%h entry[2]=%h (expected a0 b1 00)", dut.entry[0], dut.entry[1], dut.entry[2]);
    if (dut.entry[2] !== 8'h00) $display("FORCE CASE FAIL: entry 2 written with the enable low");
    else                        $display("FORCE CASE PASS");
    $finish;
  end
endmodule
