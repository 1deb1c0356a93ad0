# Struvite-DEMOD sign-off limits, from the specification

kind = "block"
kit  = "sky130hd"

# Planned size is about 36,000 cells; this is a ceiling at twice that
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0

[timing]
max_delay_ns = 12.0

# ------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func"]
period_ns      = 106.8
uncertainty_ns = [0.05, 3.204]

[[timing.clock]]
name           = "dsp_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

# ------------------------------------------------------------------
# Clocks, scan shift: one 20 MHz test clock on all four clock ports
# ------------------------------------------------------------------
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------
# Samples
[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.0, 45.0]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

# Decision stream
[[timing.port]]
name      = "dsp_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Register ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 50.0]
output_ns = [0.0, 50.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Other ports
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------
# Last sample to last decision of a 512-symbol burst, in core cycles
[[goal]]
figure = "bench_burst_cycles"
max    = 12000

# Outline at RTL freeze: 1.6:1, long side south, sized at 45% utilization
# from the routed cell area; die 2,708.6 um by 1,702.7 um
[[goal]]
figure = "die_area_um2"
max    = 4620000
