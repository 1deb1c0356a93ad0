// ============================================================================
// ring_master.sv
// Register ring driver for the testbench
// ============================================================================

`timescale 1ns/1ps

module ring_master (
  input  logic ring_clk,
  input  logic ring_out,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_update,
  output logic ring_capture
);

  initial begin
    ring_in      = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    ring_capture = 1'b0;
  end

  // Controls change on the falling edge and act on the next rising edge.
  // The bit read back is ring_out as the previous rising edge left it.
  task automatic step(input logic shift, input logic update, input logic capture,
                      input logic data, output logic sampled);
    @(negedge ring_clk);
    sampled      = ring_out;
    ring_shift   = shift;
    ring_update  = update;
    ring_capture = capture;
    ring_in      = data;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int cycle = 0; cycle < cycles; cycle++)
      step(1'b0, 1'b0, 1'b0, 1'b0, unused);
  endtask

  // Shift a whole ring word in, bit 0 first, and collect what falls out
  task automatic exchange(input logic [63:0] value, output logic [63:0] previous);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      step(1'b1, 1'b0, 1'b0, value[bit_index], previous[bit_index]);
  endtask

  task automatic update();
    logic unused;
    step(1'b0, 1'b1, 1'b0, 1'b0, unused);
    idle(1);
  endtask

  // Ring bits 63:7 are ignored by the update, so they carry noise
  task automatic write_config(input logic [6:0] value);
    logic [63:0] unused;
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    exchange({noise[56:0], value}, unused);
    update();
  endtask

  // Capture, then shift the word out. The capture acts on the rising edge
  // half a period after the request, which is returned as the capture time.
  task automatic capture_read(output logic [63:0] value, output realtime captured_at);
    logic unused;
    step(1'b0, 1'b0, 1'b1, 1'b0, unused);
    @(posedge ring_clk);
    captured_at = $realtime;
    exchange(64'd0, value);
    idle(1);
  endtask

  // Capture, then shift the word out while a new configuration goes in
  task automatic capture_write(input logic [6:0] config_value, output logic [63:0] value,
                               output realtime captured_at);
    logic        unused;
    logic [63:0] noise;
    step(1'b0, 1'b0, 1'b1, 1'b0, unused);
    @(posedge ring_clk);
    captured_at = $realtime;
    noise = {$urandom, $urandom};
    exchange({noise[56:0], config_value}, value);
    update();
  endtask

endmodule
