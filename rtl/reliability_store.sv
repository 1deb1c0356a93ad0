// ============================================================================
// reliability_store.sv
// Best state and margin of every stored symbol
// ============================================================================

module reliability_store (
  input  logic       clk,

  input  logic       wr_en,
  input  logic [7:0] wr_addr,
  input  logic [7:0] wr_data,

  input  logic       rd_en,
  input  logic [7:0] rd_addr,
  output logic [7:0] rd_data
);

  // Entry k mod 256 holds {s*_k, m_k}. Data only, no reset.
  logic [7:0] entry [256];

  always_ff @(posedge clk) begin
    if (wr_en) begin
      entry[wr_addr] <= wr_data;
    end
  end

  // Read address arrives from a flop, so the whole cycle goes to the mux
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= entry[rd_addr];
    end
  end

endmodule
