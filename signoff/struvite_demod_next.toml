# ==============================================================================
# struvite_demod_next.toml
# The block judged with the bench that the lock takes next
# ==============================================================================

# The bench in tb/next is the bench of record with the cases of the core
# reset's settling count (Interface Specification, section 6) added, which
# await renewal in the lock. This configuration runs every check of the
# block's own configuration with it. Only the bench files differ.
include = "signoff/struvite_demod.limits.toml"
design  = "tb/next/design.json"

# About 36,000 cells and six SRAMs take longer than the default time-outs
patience = 2

# ------------------------------------------------------------------------------
# Build outputs
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/results/sky130hd/struvite_demod/base/1_2_yosys.v"
def   = "build/flow/results/sky130hd/struvite_demod/base/6_final.def"
gds   = "build/flow/results/sky130hd/struvite_demod/base/6_final.gds"

# ------------------------------------------------------------------------------
# Release 1.1
# ------------------------------------------------------------------------------
# Release 1.1 adds clock gates, so cells, placement and routing change and the
# comparison with release 1.0's routed layout ([frozen]) ends here. The
# outline, every pin and the met5 straps stay those of release 1.0.1, which
# make abstract-compare holds. Release 1.0.1 is built from commit df6bde2.

# Workload power at tt_025C_1v80, 15% below release 1.0.1's 75.45 mW
[[goal]]
figure = "power_mw"
max    = 64.0

# The 100 MHz speed grade of release 2.0
[[goal]]
figure = "period_core_clk_ns"
max    = 10.0

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's SRAM LEFs carry no antenna values. The flow makes run-time copies
# with an ANTENNAGATEAREA on every input pin, and the layout is built with them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_burst_buffer/u_ram*/u_macro/addr0*",
          "u_burst_buffer/u_ram*/u_macro/wmask0*",
          "u_burst_buffer/u_ram*/u_macro/addr1*",
          "u_traceback/u_surv*/u_macro/addr0*",
          "u_traceback/u_surv*/u_macro/wmask0*",
          "u_traceback/u_surv*/u_macro/addr1*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no kit cell can drive, so the 0.5 ns limit of the constraints holds instead"

# ------------------------------------------------------------------------------
# Idle clock check
# ------------------------------------------------------------------------------
# The bench sees only the ports, so a root gate that stays open while the core
# is idle shows in no output. This second build of the bench binds a counter
# to the root gate cell and fails on a gated core edge in the idle window that
# ends every traffic run. Sign-off refuses a bind in the design's own bench,
# so the checks of tb/bound_checks.sv come here too: every gated edge on a
# rising core_clk edge, the traceback gate's closed share in the workload
# run, both stages of every synchronizer at their reset value in reset, and
# the estimator's operand runs.
[[extra_bench]]
top       = "struvite_demod_tb"
files     = ["tb/ring_master.sv", "tb/dsp_monitor.sv",
             "tb/next/struvite_demod_tb.sv",
             "tb/root_gate_idle_check.sv", "tb/bound_checks.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=qpsk +lanes=4 +period_ns=10.0", "+test=workload +lanes=4 +period_ns=10.0",
             "+test=qpsk +lanes=4 +period_ns=12.0", "+test=workload +lanes=4 +period_ns=12.0"]

# Clock gate enables. Every gate below the root gate is forced open by checks
# bound into the top, which fail when a register behind a gate changes at an
# edge with the gate's enable low. Written by tb/gate_checks.py.
[[extra_bench]]
top       = "struvite_demod_tb"
files     = ["tb/ring_master.sv", "tb/dsp_monitor.sv",
             "tb/next/struvite_demod_tb.sv",
             "tb/gate_enable_checks.sv", "tb/bound_checks.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +lanes=4 +period_ns=10.0", "+test=qpsk +lanes=4 +period_ns=10.0",
             "+test=apsk +lanes=4 +period_ns=10.0", "+test=reliability +lanes=4 +period_ns=10.0",
             "+test=rx_reset +lanes=4 +period_ns=10.0", "+test=core_reset +lanes=4 +period_ns=10.0",
             "+test=dsp_reset +lanes=4 +period_ns=10.0", "+test=ring_reset +lanes=4 +period_ns=10.0",
             "+test=dsp_stall +lanes=4 +period_ns=10.0", "+test=busy_core +lanes=4 +period_ns=10.0",
             "+test=ring_config +lanes=4 +period_ns=10.0", "+test=drops +lanes=4 +period_ns=10.0"]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Samples to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_ingress.full"]
reason = "half full levels, each through a sync_bit on the ungated core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_ingress.half_count", "u_rx_ingress.half_number"]
reason = "sample count and burst number, held by the rx side while the half's full level is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_burst_control.taken"]
reason = "half taken levels, each through a sync_bit that resets to 1 on the rx side"

# Core and register ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_burst_control.snap_request", "u_burst_control.status_request",
          "u_reg_ring.snap_ack", "u_reg_ring.status_ack"]
reason = "four-phase request and acknowledge levels of the configuration snapshot and the status"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_ring.snapshot"]
reason = "configuration snapshot, held by the ring side while the snapshot acknowledge is high"

[[crossing]]
scheme = "qualified"
from   = ["u_burst_control.status_phase", "u_burst_control.status_symbols",
          "u_burst_control.status_frequency"]
reason = "burst status, held by the core side while the status request is high"

# Samples and register ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_ingress.drop_request", "u_reg_ring.drop_ack"]
reason = "four-phase request and acknowledge levels of the dropped-burst count"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_ingress.drop_count"]
reason = "dropped-burst count, held by the rx side while the request is high"

# Output FIFO between core and DSP
[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_out.u_fifo.wr_gray", "u_stream_out.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one sync_bit per bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_out.u_fifo.write_pending", "u_stream_out.u_fifo.write_request",
          "u_stream_out.u_fifo.write_ack", "u_stream_out.u_fifo.read_pending",
          "u_stream_out.u_fifo.read_ack", "u_stream_out.u_fifo.rd_clear_request"]
reason = "FIFO clear request and acknowledge levels, held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_out.u_fifo.gen_word[*].word"]
reason = "FIFO words, read by the DSP side only at entries that the synchronized write pointer marks as written"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n", "dsp_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own two-stage reset_sync"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added during layout, and the RTL has the scan ports with scan_out tied low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes from one clock domain to the next"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The chip joins its own straps to both ends of every met5 strap of the
# block, so each strap is fed at its west and east end. The points sit half a
# strap width inside the ends and are written from the routed DEF.
[power]
workload = "test=workload,lanes=4,period_ns=10.0"
# >>> Generated by flow/feed_points.py from the routed DEF. Do not edit by hand.
sources.VDD = [
  ["met5", 0.8, 38.08], ["met5", 2707.82, 38.08],
  ["met5", 0.8, 65.28], ["met5", 2707.82, 65.28],
  ["met5", 0.8, 92.48], ["met5", 2707.82, 92.48],
  ["met5", 0.8, 119.68], ["met5", 2707.82, 119.68],
  ["met5", 0.8, 146.88], ["met5", 2707.82, 146.88],
  ["met5", 0.8, 174.08], ["met5", 2707.82, 174.08],
  ["met5", 0.8, 201.28], ["met5", 2707.82, 201.28],
  ["met5", 0.8, 228.48], ["met5", 2707.82, 228.48],
  ["met5", 0.8, 255.68], ["met5", 2707.82, 255.68],
  ["met5", 0.8, 282.88], ["met5", 2707.82, 282.88],
  ["met5", 0.8, 310.08], ["met5", 2707.82, 310.08],
  ["met5", 0.8, 337.28], ["met5", 2707.82, 337.28],
  ["met5", 0.8, 364.48], ["met5", 2707.82, 364.48],
  ["met5", 0.8, 391.68], ["met5", 2707.82, 391.68],
  ["met5", 0.8, 418.88], ["met5", 2707.82, 418.88],
  ["met5", 0.8, 446.08], ["met5", 2707.82, 446.08],
  ["met5", 0.8, 473.28], ["met5", 2707.82, 473.28],
  ["met5", 0.8, 500.48], ["met5", 2707.82, 500.48],
  ["met5", 0.8, 527.68], ["met5", 2707.82, 527.68],
  ["met5", 0.8, 554.88], ["met5", 2707.82, 554.88],
  ["met5", 0.8, 582.08], ["met5", 2707.82, 582.08],
  ["met5", 0.8, 609.28], ["met5", 2707.82, 609.28],
  ["met5", 0.8, 636.48], ["met5", 2707.82, 636.48],
  ["met5", 0.8, 663.68], ["met5", 2707.82, 663.68],
  ["met5", 0.8, 690.88], ["met5", 2707.82, 690.88],
  ["met5", 0.8, 718.08], ["met5", 2707.82, 718.08],
  ["met5", 0.8, 745.28], ["met5", 2707.82, 745.28],
  ["met5", 0.8, 772.48], ["met5", 2707.82, 772.48],
  ["met5", 0.8, 799.68], ["met5", 2707.82, 799.68],
  ["met5", 0.8, 826.88], ["met5", 2707.82, 826.88],
  ["met5", 0.8, 854.08], ["met5", 2707.82, 854.08],
  ["met5", 0.8, 881.28], ["met5", 2707.82, 881.28],
  ["met5", 0.8, 908.48], ["met5", 2707.82, 908.48],
  ["met5", 0.8, 935.68], ["met5", 2707.82, 935.68],
  ["met5", 0.8, 962.88], ["met5", 2707.82, 962.88],
  ["met5", 0.8, 990.08], ["met5", 2707.82, 990.08],
  ["met5", 0.8, 1017.28], ["met5", 2707.82, 1017.28],
  ["met5", 0.8, 1044.48], ["met5", 2707.82, 1044.48],
  ["met5", 0.8, 1071.68], ["met5", 2707.82, 1071.68],
  ["met5", 0.8, 1098.88], ["met5", 2707.82, 1098.88],
  ["met5", 0.8, 1126.08], ["met5", 2707.82, 1126.08],
  ["met5", 0.8, 1153.28], ["met5", 2707.82, 1153.28],
  ["met5", 0.8, 1180.48], ["met5", 2707.82, 1180.48],
  ["met5", 0.8, 1207.68], ["met5", 2707.82, 1207.68],
  ["met5", 0.8, 1234.88], ["met5", 2707.82, 1234.88],
  ["met5", 0.8, 1262.08], ["met5", 2707.82, 1262.08],
  ["met5", 0.8, 1289.28], ["met5", 2707.82, 1289.28],
  ["met5", 0.8, 1316.48], ["met5", 2707.82, 1316.48],
  ["met5", 0.8, 1343.68], ["met5", 2707.82, 1343.68],
  ["met5", 0.8, 1370.88], ["met5", 2707.82, 1370.88],
  ["met5", 0.8, 1398.08], ["met5", 2707.82, 1398.08],
  ["met5", 0.8, 1425.28], ["met5", 2707.82, 1425.28],
  ["met5", 0.8, 1452.48], ["met5", 2707.82, 1452.48],
  ["met5", 0.8, 1479.68], ["met5", 2707.82, 1479.68],
  ["met5", 0.8, 1506.88], ["met5", 2707.82, 1506.88],
  ["met5", 0.8, 1534.08], ["met5", 2707.82, 1534.08],
  ["met5", 0.8, 1561.28], ["met5", 2707.82, 1561.28],
  ["met5", 0.8, 1588.48], ["met5", 2707.82, 1588.48],
  ["met5", 0.8, 1615.68], ["met5", 2707.82, 1615.68],
  ["met5", 0.8, 1642.88], ["met5", 2707.82, 1642.88],
  ["met5", 0.8, 1670.08], ["met5", 2707.82, 1670.08]
]
sources.VSS = [
  ["met5", 0.8, 24.48], ["met5", 2707.82, 24.48],
  ["met5", 0.8, 51.68], ["met5", 2707.82, 51.68],
  ["met5", 0.8, 78.88], ["met5", 2707.82, 78.88],
  ["met5", 0.8, 106.08], ["met5", 2707.82, 106.08],
  ["met5", 0.8, 133.28], ["met5", 2707.82, 133.28],
  ["met5", 0.8, 160.48], ["met5", 2707.82, 160.48],
  ["met5", 0.8, 187.68], ["met5", 2707.82, 187.68],
  ["met5", 0.8, 214.88], ["met5", 2707.82, 214.88],
  ["met5", 0.8, 242.08], ["met5", 2707.82, 242.08],
  ["met5", 0.8, 269.28], ["met5", 2707.82, 269.28],
  ["met5", 0.8, 296.48], ["met5", 2707.82, 296.48],
  ["met5", 0.8, 323.68], ["met5", 2707.82, 323.68],
  ["met5", 0.8, 350.88], ["met5", 2707.82, 350.88],
  ["met5", 0.8, 378.08], ["met5", 2707.82, 378.08],
  ["met5", 0.8, 405.28], ["met5", 2707.82, 405.28],
  ["met5", 0.8, 432.48], ["met5", 2707.82, 432.48],
  ["met5", 0.8, 459.68], ["met5", 2707.82, 459.68],
  ["met5", 0.8, 486.88], ["met5", 2707.82, 486.88],
  ["met5", 0.8, 514.08], ["met5", 2707.82, 514.08],
  ["met5", 0.8, 541.28], ["met5", 2707.82, 541.28],
  ["met5", 0.8, 568.48], ["met5", 2707.82, 568.48],
  ["met5", 0.8, 595.68], ["met5", 2707.82, 595.68],
  ["met5", 0.8, 622.88], ["met5", 2707.82, 622.88],
  ["met5", 0.8, 650.08], ["met5", 2707.82, 650.08],
  ["met5", 0.8, 677.28], ["met5", 2707.82, 677.28],
  ["met5", 0.8, 704.48], ["met5", 2707.82, 704.48],
  ["met5", 0.8, 731.68], ["met5", 2707.82, 731.68],
  ["met5", 0.8, 758.88], ["met5", 2707.82, 758.88],
  ["met5", 0.8, 786.08], ["met5", 2707.82, 786.08],
  ["met5", 0.8, 813.28], ["met5", 2707.82, 813.28],
  ["met5", 0.8, 840.48], ["met5", 2707.82, 840.48],
  ["met5", 0.8, 867.68], ["met5", 2707.82, 867.68],
  ["met5", 0.8, 894.88], ["met5", 2707.82, 894.88],
  ["met5", 0.8, 922.08], ["met5", 2707.82, 922.08],
  ["met5", 0.8, 949.28], ["met5", 2707.82, 949.28],
  ["met5", 0.8, 976.48], ["met5", 2707.82, 976.48],
  ["met5", 0.8, 1003.68], ["met5", 2707.82, 1003.68],
  ["met5", 0.8, 1030.88], ["met5", 2707.82, 1030.88],
  ["met5", 0.8, 1058.08], ["met5", 2707.82, 1058.08],
  ["met5", 0.8, 1085.28], ["met5", 2707.82, 1085.28],
  ["met5", 0.8, 1112.48], ["met5", 2707.82, 1112.48],
  ["met5", 0.8, 1139.68], ["met5", 2707.82, 1139.68],
  ["met5", 0.8, 1166.88], ["met5", 2707.82, 1166.88],
  ["met5", 0.8, 1194.08], ["met5", 2707.82, 1194.08],
  ["met5", 0.8, 1221.28], ["met5", 2707.82, 1221.28],
  ["met5", 0.8, 1248.48], ["met5", 2707.82, 1248.48],
  ["met5", 0.8, 1275.68], ["met5", 2707.82, 1275.68],
  ["met5", 0.8, 1302.88], ["met5", 2707.82, 1302.88],
  ["met5", 0.8, 1330.08], ["met5", 2707.82, 1330.08],
  ["met5", 0.8, 1357.28], ["met5", 2707.82, 1357.28],
  ["met5", 0.8, 1384.48], ["met5", 2707.82, 1384.48],
  ["met5", 0.8, 1411.68], ["met5", 2707.82, 1411.68],
  ["met5", 0.8, 1438.88], ["met5", 2707.82, 1438.88],
  ["met5", 0.8, 1466.08], ["met5", 2707.82, 1466.08],
  ["met5", 0.8, 1493.28], ["met5", 2707.82, 1493.28],
  ["met5", 0.8, 1520.48], ["met5", 2707.82, 1520.48],
  ["met5", 0.8, 1547.68], ["met5", 2707.82, 1547.68],
  ["met5", 0.8, 1574.88], ["met5", 2707.82, 1574.88],
  ["met5", 0.8, 1602.08], ["met5", 2707.82, 1602.08],
  ["met5", 0.8, 1629.28], ["met5", 2707.82, 1629.28],
  ["met5", 0.8, 1656.48], ["met5", 2707.82, 1656.48],
  ["met5", 0.8, 1683.68], ["met5", 2707.82, 1683.68]
]
# <<< End of the generated feed points
