// ============================================================================
// burst_control.sv
// Burst sequencing on the gated core clock
// ============================================================================

module burst_control
  import struvite_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       full_synced,
  input  logic [1:0][10:0] half_count,
  input  logic [1:0][1:0]  half_number,
  output logic [1:0]       taken,
  output logic             busy,
  output logic             handshake_busy,

  output logic             snap_request,
  input  logic             snap_ack,
  input  config_t          snapshot,

  output logic             fe_start,
  output logic             fe_half,
  output logic [10:0]      fe_count,
  output logic [9:0]       n_symbols,
  output config_t          cfg,
  input  logic             fe_done,
  input  logic             fe_phase,
  input  logic [15:0]      fe_frequency,

  output logic             eq_start,
  input  logic             eq_done,
  input  logic             so_idle,

  output logic             status_request,
  input  logic             status_ack,
  output logic             status_phase,
  output logic [9:0]       status_symbols,
  output logic [15:0]      status_frequency
);

  localparam config_t CONFIG_RESET = '{
    phase_mode:  1'b0,
    freq_enable: 1'b1,
    bm_shift:    4'd2,
    modulation:  1'b0
  };

  // --------------------------------------------------------------------------
  // Acknowledge synchronizers
  // --------------------------------------------------------------------------
  // Both reset to 1, so a request is raised only after a real low acknowledge.
  logic snap_ack_synced;
  logic status_ack_synced;

  sync_bit #(.RESET_VALUE(1'b1)) u_snap_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_synced)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  // --------------------------------------------------------------------------
  // Settling after a core reset
  // --------------------------------------------------------------------------
  // A core reset withdraws a pending request, which the ring can still accept
  // and answer up to about three ring_clk periods later. No request is raised
  // for 63 core periods after the reset, so that such a late acknowledge is
  // never taken for the answer to a new request.
  logic [5:0] settle_count;
  logic       settling;

  assign settling = settle_count != 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // The synchronizers and the count run on the gated clock, so the root gate
  // stays open until the count ends and both have seen the ring's
  // acknowledges low. A late acknowledge is then never left in a first stage
  // behind the closed gate.
  assign handshake_busy = settling | snap_ack_synced | status_ack_synced;

  // --------------------------------------------------------------------------
  // Half selection
  // --------------------------------------------------------------------------
  // When both halves wait, the older burst is the one whose number is one
  // below the other's, modulo 4.
  logic [1:0] candidate;
  logic       half1_older;
  logic       pick;

  assign candidate   = full_synced & ~taken;
  assign half1_older = (half_number[0] - half_number[1]) == 2'd1;
  assign pick        = candidate[1] & (~candidate[0] | half1_older);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    SNAPSHOT,
    START,
    RUN,
    DRAIN,
    STATUS,
    RELEASE
  } state_t;

  state_t state;
  logic   fe_done_seen;
  logic   eq_done_seen;

  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      taken            <= '0;
      fe_half          <= 1'b0;
      fe_count         <= '0;
      n_symbols        <= '0;
      cfg              <= CONFIG_RESET;
      snap_request     <= 1'b0;
      fe_start         <= 1'b0;
      eq_start         <= 1'b0;
      fe_done_seen     <= 1'b0;
      eq_done_seen     <= 1'b0;
      status_request   <= 1'b0;
    end else begin
      fe_start <= 1'b0;
      eq_start <= 1'b0;

      case (state)
        IDLE: begin
          if (|candidate) begin
            taken[pick] <= 1'b1;
            fe_half     <= pick;
            fe_count    <= half_count[pick];
            n_symbols   <= half_count[pick][10:1];
            state       <= SNAPSHOT;
          end
        end

        // Configuration snapshot, four-phase
        SNAPSHOT: begin
          if (!snap_request && !snap_ack_synced && !settling) begin
            snap_request <= 1'b1;
          end else if (snap_request && snap_ack_synced) begin
            snap_request <= 1'b0;
            cfg          <= snapshot;
            state        <= START;
          end
        end

        START: begin
          fe_start     <= 1'b1;
          eq_start     <= 1'b1;
          fe_done_seen <= 1'b0;
          eq_done_seen <= 1'b0;
          state        <= RUN;
        end

        RUN: begin
          if (fe_done) begin
            fe_done_seen <= 1'b1;
          end
          if (eq_done) begin
            eq_done_seen <= 1'b1;
          end
          if (fe_done_seen && eq_done_seen) begin
            state <= DRAIN;
          end
        end

        // Wait for the last word to reach the output FIFO
        DRAIN: begin
          if (so_idle) begin
            state <= STATUS;
          end
        end

        // Status report, four-phase
        STATUS: begin
          if (!status_request && !status_ack_synced && !settling) begin
            status_request <= 1'b1;
          end else if (status_request && status_ack_synced) begin
            status_request <= 1'b0;
            state          <= RELEASE;
          end
        end

        // Release the half once rx has lowered full and the ring has closed
        // the status handshake.
        RELEASE: begin
          if (!status_ack_synced && !full_synced[fe_half]) begin
            taken[fe_half] <= 1'b0;
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status held for the ring
  // --------------------------------------------------------------------------
  // The copy has no reset, so a core reset that falls while the ring is
  // taking the request cannot clear the figures under it.
  always_ff @(posedge clk) begin
    if (state == DRAIN && so_idle) begin
      status_phase     <= fe_phase;
      status_symbols   <= n_symbols;
      status_frequency <= fe_frequency;
    end
  end

endmodule
