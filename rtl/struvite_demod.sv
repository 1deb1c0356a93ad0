// ============================================================================
// struvite_demod.sv
// GMR-1 3G burst demodulator top level
// ============================================================================

module struvite_demod
  import struvite_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic [23:0] rx_data,

  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  output logic        dsp_valid,
  output logic        dsp_first,
  output logic        dsp_last,
  output logic [31:0] dsp_data,
  input  logic        dsp_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan is inserted in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic rx_reset_n;
  logic core_reset_n;
  logic dsp_reset_n;
  logic ring_reset_n;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_dsp_reset (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dsp_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ==========================================================================
  // Sample ingress and burst buffer
  // ==========================================================================
  logic             wr_en;
  logic             wr_half;
  logic [9:0]       wr_addr;
  logic [23:0]      wr_data;
  logic [1:0]       full;
  logic [1:0][10:0] half_count;
  logic [1:0][1:0]  half_number;
  logic [1:0]       taken;
  logic             drop_request;
  logic [7:0]       drop_count;
  logic             drop_ack;

  rx_ingress u_rx_ingress (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .rx_valid     (rx_valid),
    .rx_first     (rx_first),
    .rx_last      (rx_last),
    .rx_data      (rx_data),
    .wr_en        (wr_en),
    .wr_half      (wr_half),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .full         (full),
    .half_count   (half_count),
    .half_number  (half_number),
    .taken        (taken),
    .drop_request (drop_request),
    .drop_count   (drop_count),
    .drop_ack     (drop_ack)
  );

  logic        gclk;
  logic        fe_half;
  logic        buf_rd_en;
  logic [9:0]  buf_rd_addr;
  logic        buf_rd_valid;
  logic [23:0] buf_rd_data;

  burst_buffer u_burst_buffer (
    .wr_clk   (rx_clk),
    .wr_en    (wr_en),
    .wr_half  (wr_half),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_clk   (gclk),
    .rd_rst_n (core_reset_n),
    .rd_half  (fe_half),
    .rd_en    (buf_rd_en),
    .rd_addr  (buf_rd_addr),
    .rd_valid (buf_rd_valid),
    .rd_data   (buf_rd_data),
    .test_mode (test_mode)
  );

  // ==========================================================================
  // Core clock and burst sequencing
  // ==========================================================================
  logic [1:0] full_synced;
  logic       busy;
  logic       handshake_busy;
  logic       clear_request;
  logic       clear_request_synced;
  logic       clear_busy;

  clock_control u_clock_control (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .full                 (full),
    .taken                (taken),
    .busy                 (busy),
    .handshake_busy       (handshake_busy),
    .clear_request        (clear_request),
    .clear_busy           (clear_busy),
    .full_synced          (full_synced),
    .clear_request_synced (clear_request_synced),
    .gclk                 (gclk)
  );

  logic        snap_request;
  logic        snap_ack;
  config_t     snapshot;
  logic        fe_start;
  logic [10:0] fe_count;
  logic [9:0]  n_symbols;
  config_t     cfg;
  logic        fe_done;
  logic        fe_phase;
  logic [15:0] fe_frequency;
  logic        eq_start;
  logic        eq_done;
  logic        so_idle;
  logic        status_request;
  logic        status_ack;
  logic        status_phase;
  logic [9:0]  status_symbols;
  logic [15:0] status_frequency;

  burst_control u_burst_control (
    .clk              (gclk),
    .rst_n            (core_reset_n),
    .full_synced      (full_synced),
    .half_count       (half_count),
    .half_number      (half_number),
    .taken            (taken),
    .busy             (busy),
    .handshake_busy   (handshake_busy),
    .snap_request     (snap_request),
    .snap_ack         (snap_ack),
    .snapshot         (snapshot),
    .fe_start         (fe_start),
    .fe_half          (fe_half),
    .fe_count         (fe_count),
    .n_symbols        (n_symbols),
    .cfg              (cfg),
    .fe_done          (fe_done),
    .fe_phase         (fe_phase),
    .fe_frequency     (fe_frequency),
    .eq_start         (eq_start),
    .eq_done          (eq_done),
    .so_idle          (so_idle),
    .status_request   (status_request),
    .status_ack       (status_ack),
    .status_phase     (status_phase),
    .status_symbols   (status_symbols),
    .status_frequency (status_frequency)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic        tab_we;
  logic [1:0]  tab_sel;
  logic [3:0]  tab_index;
  logic [23:0] tab_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [23:0] sym_data;
  logic        fe_vector_start;
  logic [15:0] fe_vector_x;
  logic [15:0] fe_vector_y;
  logic        fe_vector_done;
  logic        fe_rotate_valid;
  logic        fe_rotate_ready;
  logic [15:0] fe_rotate_x;
  logic [15:0] fe_rotate_y;
  logic [15:0] fe_rotate_angle;
  logic        fe_result_valid;
  logic        fe_result_ready;
  logic [15:0] fe_result_x;
  logic [15:0] fe_result_y;
  logic [17:0] fe_vector_z;
  logic        fe_fit_start;
  logic        fe_stream_start;
  logic        fe_fit_valid;
  logic        fe_fit_ready;
  logic [23:0] fe_fit_data;
  logic        fe_estimator_rd_en;
  logic [9:0]  fe_estimator_rd_addr;
  logic [23:0] fe_rd_sample;

  pilot_estimator u_pilot_estimator (
    .clk               (gclk),
    .rst_n             (core_reset_n),
    .fe_start          (fe_start),
    .n_symbols         (n_symbols),
    .cfg               (cfg),
    .fe_phase          (fe_phase),
    .fe_frequency      (fe_frequency),
    .estimator_rd_en   (fe_estimator_rd_en),
    .estimator_rd_addr (fe_estimator_rd_addr),
    .buf_rd_valid      (buf_rd_valid),
    .rd_sample         (fe_rd_sample),
    .vector_start      (fe_vector_start),
    .vector_x          (fe_vector_x),
    .vector_y          (fe_vector_y),
    .vector_done       (fe_vector_done),
    .vector_z          (fe_vector_z),
    .fit_start         (fe_fit_start),
    .stream_start      (fe_stream_start),
    .fit_valid         (fe_fit_valid),
    .fit_ready         (fe_fit_ready),
    .fit_data          (fe_fit_data),
    .tab_we            (tab_we),
    .tab_sel           (tab_sel),
    .tab_index         (tab_index),
    .tab_data          (tab_data),
    .test_mode         (test_mode)
  );

  cordic u_cordic (
    .clk          (gclk),
    .rst_n        (core_reset_n),
    .flush        (fe_start),
    .vector_start (fe_vector_start),
    .vector_x     (fe_vector_x),
    .vector_y     (fe_vector_y),
    .vector_done  (fe_vector_done),
    .rotate_valid (fe_rotate_valid),
    .rotate_ready (fe_rotate_ready),
    .rotate_x     (fe_rotate_x),
    .rotate_y     (fe_rotate_y),
    .rotate_angle (fe_rotate_angle),
    .result_valid (fe_result_valid),
    .result_ready (fe_result_ready),
    .result_x     (fe_result_x),
    .result_y     (fe_result_y),
    .vector_z     (fe_vector_z)
  );

  derotator u_derotator (
    .clk               (gclk),
    .rst_n             (core_reset_n),
    .fe_start          (fe_start),
    .n_symbols         (n_symbols),
    .phase             (fe_phase),
    .frequency         (fe_frequency),
    .fit_start         (fe_fit_start),
    .stream_start      (fe_stream_start),
    .fit_valid         (fe_fit_valid),
    .fit_ready         (fe_fit_ready),
    .fit_data          (fe_fit_data),
    .estimator_rd_en   (fe_estimator_rd_en),
    .estimator_rd_addr (fe_estimator_rd_addr),
    .buf_rd_en         (buf_rd_en),
    .buf_rd_addr       (buf_rd_addr),
    .buf_rd_valid      (buf_rd_valid),
    .buf_rd_data       (buf_rd_data),
    .rd_sample         (fe_rd_sample),
    .rotate_valid      (fe_rotate_valid),
    .rotate_ready      (fe_rotate_ready),
    .rotate_x          (fe_rotate_x),
    .rotate_y          (fe_rotate_y),
    .rotate_angle      (fe_rotate_angle),
    .result_valid      (fe_result_valid),
    .result_ready      (fe_result_ready),
    .result_x          (fe_result_x),
    .result_y          (fe_result_y),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_data          (sym_data),
    .fe_done           (fe_done)
  );

  // ==========================================================================
  // Equalizer
  // ==========================================================================
  logic        rev_we;
  logic [5:0]  rev_addr;
  logic [7:0]  rev_data;
  logic        rev_block_done;
  logic [6:0]  rev_block_len;
  logic        rev_block_last;
  logic        rev_free;

  logic                  dec_valid;
  logic [9:0]            dec_index;
  logic [63:0]           dec_word;
  logic [3:0]            dec_best_state;
  logic [3:0]            dec_best_margin;
  logic                  dec_last;
  logic [15:0][11:0]     dec_final_pm;
  logic                  dec_allow;

  localparam int UNITS  = LANES / 4;
  localparam int SLOT_W = $clog2(64 / LANES);

  logic                             eq_rd_valid;
  logic [SLOT_W-1:0]                eq_rd_slot;
  logic [9:0]                       eq_rd_symbol;
  logic                             eq_bm_valid;
  logic [SLOT_W-1:0]                eq_bm_slot;
  logic [9:0]                       eq_bm_symbol;
  logic                             eq_bm_last;
  logic [UNITS-1:0][3:0][BM_W-1:0]  eq_bm_metric;
  logic [UNITS-1:0][3:0][1:0]       eq_bm_point;
  logic                             eq_acs_valid;
  logic [9:0]                       eq_acs_symbol;
  logic [UNITS-1:0][3:0]            eq_acs_state;
  logic [UNITS-1:0][1:0]            eq_acs_choice;
  logic [UNITS-1:0][1:0]            eq_acs_point;

  branch_metric #(
    .LANES (LANES)
  ) u_branch_metric (
    .clk        (gclk),
    .rst_n      (core_reset_n),
    .eq_start   (eq_start),
    .n_symbols  (n_symbols),
    .modulation (cfg.modulation),
    .bm_shift   (cfg.bm_shift),
    .tab_we     (tab_we),
    .tab_sel    (tab_sel),
    .tab_index  (tab_index),
    .tab_data   (tab_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .dec_allow  (dec_allow),
    .rd_valid   (eq_rd_valid),
    .rd_slot    (eq_rd_slot),
    .rd_symbol  (eq_rd_symbol),
    .bm_valid   (eq_bm_valid),
    .bm_slot    (eq_bm_slot),
    .bm_symbol  (eq_bm_symbol),
    .bm_last    (eq_bm_last),
    .bm_metric  (eq_bm_metric),
    .bm_point   (eq_bm_point),
    .acs_valid  (eq_acs_valid),
    .acs_symbol (eq_acs_symbol),
    .acs_state  (eq_acs_state),
    .acs_choice (eq_acs_choice),
    .acs_point  (eq_acs_point),
    .test_mode  (test_mode)
  );

  acs_array #(
    .LANES (LANES)
  ) u_acs_array (
    .clk             (gclk),
    .rst_n           (core_reset_n),
    .eq_start        (eq_start),
    .rd_valid        (eq_rd_valid),
    .rd_slot         (eq_rd_slot),
    .rd_symbol       (eq_rd_symbol),
    .bm_valid        (eq_bm_valid),
    .bm_slot         (eq_bm_slot),
    .bm_symbol       (eq_bm_symbol),
    .bm_last         (eq_bm_last),
    .bm_metric       (eq_bm_metric),
    .bm_point        (eq_bm_point),
    .acs_valid       (eq_acs_valid),
    .acs_symbol      (eq_acs_symbol),
    .acs_state       (eq_acs_state),
    .acs_choice      (eq_acs_choice),
    .acs_point       (eq_acs_point),
    .dec_valid       (dec_valid),
    .dec_index       (dec_index),
    .dec_word        (dec_word),
    .dec_best_state  (dec_best_state),
    .dec_best_margin (dec_best_margin),
    .dec_last        (dec_last),
    .dec_final_pm    (dec_final_pm),
    .test_mode       (test_mode)
  );

  traceback u_traceback (
    .clk             (gclk),
    .rst_n           (core_reset_n),
    .eq_start        (eq_start),
    .n_symbols       (n_symbols),
    .modulation      (cfg.modulation),
    .eq_done         (eq_done),
    .dec_valid       (dec_valid),
    .dec_index       (dec_index),
    .dec_word        (dec_word),
    .dec_best_state  (dec_best_state),
    .dec_best_margin (dec_best_margin),
    .dec_last        (dec_last),
    .dec_final_pm    (dec_final_pm),
    .dec_allow       (dec_allow),
    .rev_we          (rev_we),
    .rev_addr        (rev_addr),
    .rev_data        (rev_data),
    .rev_block_done  (rev_block_done),
    .rev_block_len   (rev_block_len),
    .rev_block_last  (rev_block_last),
    .rev_free        (rev_free),
    .test_mode       (test_mode)
  );

  // ==========================================================================
  // Output stream
  // ==========================================================================
  stream_out u_stream_out (
    .clk                  (gclk),
    .rst_n                (core_reset_n),
    .rev_we               (rev_we),
    .rev_addr             (rev_addr),
    .rev_data             (rev_data),
    .rev_block_done       (rev_block_done),
    .rev_block_len        (rev_block_len),
    .rev_block_last       (rev_block_last),
    .rev_free             (rev_free),
    .so_idle              (so_idle),
    .clear_busy           (clear_busy),
    .clear_request_synced (clear_request_synced),
    .clear_request        (clear_request),
    .dsp_clk              (dsp_clk),
    .dsp_rst_n            (dsp_reset_n),
    .dsp_valid            (dsp_valid),
    .dsp_first            (dsp_first),
    .dsp_last             (dsp_last),
    .dsp_data             (dsp_data),
    .dsp_ready            (dsp_ready),
    .test_mode            (test_mode)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  reg_ring u_reg_ring (
    .clk              (ring_clk),
    .rst_n            (ring_reset_n),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_capture     (ring_capture),
    .ring_out         (ring_out),
    .snap_request     (snap_request),
    .snap_ack         (snap_ack),
    .snapshot         (snapshot),
    .status_request   (status_request),
    .status_ack       (status_ack),
    .status_phase     (status_phase),
    .status_symbols   (status_symbols),
    .status_frequency (status_frequency),
    .drop_request     (drop_request),
    .drop_ack         (drop_ack),
    .drop_count       (drop_count)
  );

endmodule
