// ============================================================================
// root_gate_idle_check.sv
// Counts gated core edges in the testbench idle window
// ============================================================================

module root_gate_idle_check (
  input logic GCLK
);

  initial struvite_demod_tb.idle_watch = 1'b1;

  always @(posedge GCLK)
    if (struvite_demod_tb.core_idle)
      struvite_demod_tb.idle_edges++;

endmodule

// Every clock gate of the RTL is this cell. The gates below the root gate
// pulse only when the root gate does, so any counted edge in the idle window
// still means that the root gate was open.
bind sky130_fd_sc_hd__sdlclkp_4 root_gate_idle_check u_idle_check (.GCLK(GCLK));
