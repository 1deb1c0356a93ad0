// ============================================================================
// rx_ingress.sv
// Sample capture, burst framing and half selection
// ============================================================================

module rx_ingress (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             rx_valid,
  input  logic             rx_first,
  input  logic             rx_last,
  input  logic [23:0]      rx_data,

  output logic             wr_en,
  output logic             wr_half,
  output logic [9:0]       wr_addr,
  output logic [23:0]      wr_data,

  output logic [1:0]       full,
  output logic [1:0][10:0] half_count,
  output logic [1:0][1:0]  half_number,
  input  logic [1:0]       taken,

  output logic             drop_request,
  output logic [7:0]       drop_count,
  input  logic             drop_ack
);

  import struvite_pkg::*;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  // The taken flags reset to 1, so no half looks free after an rx reset
  // until the core's real levels have come through.
  logic [1:0] taken_synced;
  logic       drop_ack_synced;

  sync_bit #(.RESET_VALUE(1'b1)) u_taken0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (taken[0]),
    .q     (taken_synced[0])
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_taken1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (taken[1]),
    .q     (taken_synced[1])
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_drop_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_ack),
    .q     (drop_ack_synced)
  );

  // --------------------------------------------------------------------------
  // Sample register
  // --------------------------------------------------------------------------
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [23:0] sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
      sample_first <= rx_valid & rx_first;
      sample_last  <= rx_valid & rx_last;
    end
  end

  // Data pipeline register, no reset
  always_ff @(posedge clk) begin
    sample_data <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------
  logic        burst_open;
  logic        skipping;
  logic        open_half;
  logic [10:0] fill_count;
  logic [1:0]  close_stage;
  logic        close_half;
  logic [1:0]  next_number;

  // Free halves
  logic [1:0] closing;
  logic [1:0] handing;
  logic [1:0] free;
  logic       any_free;
  logic       chosen_half;

  assign closing[0]  = (|close_stage) & ~close_half;
  assign closing[1]  = (|close_stage) & close_half;
  assign free        = ~full & ~taken_synced & ~closing & ~handing;
  assign any_free    = |free;
  assign chosen_half = ~free[0];

  // Sample decisions
  logic        start_sample;
  logic        body_sample;
  logic        stray_sample;
  logic        overlong;
  logic        open_new;
  logic        write_sample;
  logic        close_now;
  logic        short_burst;
  logic [10:0] new_count;
  logic        abort_drop;
  logic        burst_drop;

  assign start_sample = sample_valid & sample_first;
  assign body_sample  = sample_valid & ~sample_first & burst_open;
  assign stray_sample = sample_valid & ~sample_first & ~burst_open & ~skipping;
  assign overlong     = body_sample & (fill_count == 11'(MAX_SAMPLES));
  assign open_new     = start_sample & any_free & ~sample_last;
  assign write_sample = (start_sample & any_free) | (body_sample & ~overlong);
  assign new_count    = fill_count + 11'd1;
  assign short_burst  = new_count < 11'(MIN_SAMPLES);
  assign close_now    = body_sample & ~overlong & sample_last & ~short_burst;

  assign abort_drop = start_sample & burst_open;
  assign burst_drop = (start_sample & ~any_free)
                    | (start_sample & sample_last)
                    | overlong
                    | (body_sample & sample_last & short_burst)
                    | stray_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      skipping   <= 1'b0;
      open_half  <= 1'b0;
      fill_count <= '0;
    end else if (start_sample) begin
      burst_open <= open_new;
      skipping   <= ~any_free & ~sample_last;
      open_half  <= chosen_half;
      fill_count <= 11'd1;
    end else if (body_sample) begin
      burst_open <= ~overlong & ~sample_last;
      skipping   <= overlong & ~sample_last;
      fill_count <= new_count;
    end else if (sample_valid) begin
      skipping   <= ~sample_last;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_half <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en   <= write_sample;
      wr_half <= start_sample ? chosen_half : open_half;
      wr_addr <= start_sample ? 10'd0 : fill_count[9:0];
    end
  end

  // Data pipeline register, no reset
  always_ff @(posedge clk) begin
    wr_data <= sample_data;
  end

  // --------------------------------------------------------------------------
  // Half flags
  // --------------------------------------------------------------------------
  // Full rises two edges after the last write leaves the register, once the
  // macro has stored that sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stage <= '0;
      close_half  <= 1'b0;
      next_number <= '0;
    end else begin
      close_stage <= {close_stage[0], close_now};
      if (close_now) begin
        close_half  <= open_half;
        next_number <= next_number + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (close_stage[1] && close_half == 1'(h)) begin
          full[h] <= 1'b1;
        end else if (full[h] && taken_synced[h]) begin
          full[h] <= 1'b0;
        end
      end
    end
  end

  // A core reset withdraws taken, and the core can then take the half again
  // from a full level up to two core periods old. The half stays out of use
  // for two rx edges after full falls, until such a retake has passed both
  // synchronizer stages, and only then does a low taken level free it.
  logic [1:0] hand_stage [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_stage <= '{default: '0};
    end else begin
      hand_stage[0] <= full & taken_synced;
      hand_stage[1] <= hand_stage[0];
    end
  end

  assign handing = hand_stage[0] | hand_stage[1];

  // Count and burst number are held data, read by the core only while the
  // half is full. They have no reset, so an rx reset cannot change them under
  // a core that is taking the half.
  always_ff @(posedge clk) begin
    if (close_now) begin
      half_count[open_half]  <= new_count;
      half_number[open_half] <= next_number;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped bursts
  // --------------------------------------------------------------------------
  logic [7:0] dropped;
  logic [7:0] dropped_next;
  logic [1:0] drop_increment;

  assign drop_increment = {1'b0, abort_drop} + {1'b0, burst_drop};
  assign dropped_next   = dropped + {6'd0, drop_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped_next;
    end
  end

  // --------------------------------------------------------------------------
  // Drop report to the ring
  // --------------------------------------------------------------------------
  // Four-phase handshake. A drop sets the pending flag, which raises the
  // request once the request and the synchronized acknowledge are both low,
  // so a drop decided during a handshake is sent by the next one.
  logic       drop_idle;
  logic       drop_pending;
  logic       drop_launch;

  assign drop_idle = ~drop_request & ~drop_ack_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else if (drop_increment != 2'd0) begin
      drop_pending <= 1'b1;
    end else if (drop_launch) begin
      drop_pending <= 1'b0;
    end
  end

  // The launch flag sits one edge ahead of the request, so the count is
  // already stable at the edge where the request rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_launch <= 1'b0;
    end else begin
      drop_launch <= drop_idle & drop_pending & ~drop_launch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_request <= 1'b0;
    end else if (drop_request) begin
      if (drop_ack_synced) begin
        drop_request <= 1'b0;
      end
    end else if (drop_launch) begin
      drop_request <= 1'b1;
    end
  end

  // The count that crosses has no reset, so an rx reset during a handshake
  // cannot change it under the ring. It follows the counter only while no
  // handshake is in flight. The acknowledge's synchronizer resets to 1, so
  // the count also holds through an rx reset until the ring's acknowledge is
  // seen low.
  always_ff @(posedge clk) begin
    if (drop_idle && !drop_launch) begin
      drop_count <= dropped_next;
    end
  end

endmodule
