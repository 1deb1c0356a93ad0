// ============================================================================
// reg_ring.sv
// Register ring, configuration and status
// ============================================================================

module reg_ring
  import struvite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,

  input  logic        snap_request,
  output logic        snap_ack,
  output config_t     snapshot,

  input  logic        status_request,
  output logic        status_ack,
  input  logic        status_phase,
  input  logic [9:0]  status_symbols,
  input  logic [15:0] status_frequency,

  input  logic        drop_request,
  output logic        drop_ack,
  input  logic [7:0]  drop_count
);

  localparam int         RING_LENGTH  = 64;
  localparam logic [3:0] REVISION     = 4'd2;
  localparam config_t    CONFIG_RESET = '{
    phase_mode:  1'b0,
    freq_enable: 1'b1,
    bm_shift:    4'd2,
    modulation:  1'b0
  };

  // --------------------------------------------------------------------------
  // Request synchronizers
  // --------------------------------------------------------------------------
  logic snap_request_synced;
  logic status_request_synced;
  logic drop_request_synced;

  sync_bit u_snap_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_request),
    .q     (snap_request_synced)
  );

  sync_bit u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  sync_bit u_drop_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_request),
    .q     (drop_request_synced)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [RING_LENGTH-1:0] ring;
  config_t                config_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= CONFIG_RESET;
    end else if (ring_update) begin
      config_q <= config_t'(ring[6:0]);
    end
  end

  // Snapshot for the core, four-phase. The held copy has no reset, so a ring
  // reset that drops the acknowledge cannot change it under a core that is
  // reading it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_request_synced && !snap_ack) begin
      snap_ack <= 1'b1;
    end else if (!snap_request_synced && snap_ack) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_request_synced && !snap_ack) begin
      snapshot <= config_q;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic [7:0]  dropped_bursts;
  logic [7:0]  completed_bursts;
  logic        last_phase;
  logic [9:0]  last_symbols;
  logic [15:0] last_frequency;
  logic        last_modulation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack       <= 1'b0;
      completed_bursts <= '0;
      last_phase       <= 1'b0;
      last_symbols     <= '0;
      last_frequency   <= '0;
      last_modulation  <= 1'b0;
    end else if (status_request_synced && !status_ack) begin
      status_ack       <= 1'b1;
      completed_bursts <= completed_bursts + 8'd1;
      last_phase       <= status_phase;
      last_symbols     <= status_symbols;
      last_frequency   <= status_frequency;
      last_modulation  <= snapshot.modulation;
    end else if (!status_request_synced && status_ack) begin
      status_ack       <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_ack       <= 1'b0;
      dropped_bursts <= '0;
    end else if (drop_request_synced && !drop_ack) begin
      drop_ack       <= 1'b1;
      dropped_bursts <= drop_count;
    end else if (!drop_request_synced && drop_ack) begin
      drop_ack       <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring register
  // --------------------------------------------------------------------------
  logic [RING_LENGTH-1:0] capture_word;

  assign capture_word = {
    REVISION,
    9'd0,
    last_modulation,
    last_frequency,
    last_symbols,
    last_phase,
    completed_bursts,
    dropped_bursts,
    7'(config_q)
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else if (ring_capture) begin
      ring <= capture_word;
    end else if (ring_shift) begin
      ring <= {ring_in, ring[RING_LENGTH-1:1]};
    end
  end

  assign ring_out = ring[0];

endmodule
