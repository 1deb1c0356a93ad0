// ============================================================================
// struvite_pkg.sv
// Shared widths and configuration record
// ============================================================================

package struvite_pkg;

  // Sample and symbol widths
  localparam int SAMPLE_W    = 12;
  localparam int SYM_W       = 12;
  localparam int TAB_W       = 12;

  // Trellis widths
  localparam int BM_W        = 8;
  localparam int PM_W        = 12;
  localparam int REL_W       = 4;

  // Burst limits
  localparam int MAX_SYMBOLS = 512;
  localparam int MAX_SAMPLES = 1024;
  localparam int MIN_SAMPLES = 64;

  // Configuration snapshot
  typedef struct packed {
    logic       phase_mode;
    logic       freq_enable;
    logic [3:0] bm_shift;
    logic       modulation;
  } config_t;

endpackage
