# ==============================================================================
# struvite_demod.toml
# Sign-off configuration of the demodulator block
# ==============================================================================

include = "signoff/struvite_demod.limits.toml"
design  = "design.json"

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
# ends every traffic run.
[[extra_bench]]
top       = "struvite_demod_tb"
files     = ["tb/ring_master.sv", "tb/dsp_monitor.sv", "tb/struvite_demod_tb.sv",
             "tb/root_gate_idle_check.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=qpsk"]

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
from   = ["u_stream_out.u_fifo.storage"]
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
workload = "test=workload"
# >>> Generated by flow/feed_points.py from the routed DEF. Do not edit by hand.
sources.VDD = [
  ["met5", 11.84, 38.08], ["met5", 2696.64, 38.08],
  ["met5", 11.84, 65.28], ["met5", 2696.64, 65.28],
  ["met5", 11.84, 92.48], ["met5", 2696.64, 92.48],
  ["met5", 11.84, 119.68], ["met5", 2696.64, 119.68],
  ["met5", 11.84, 146.88], ["met5", 2696.64, 146.88],
  ["met5", 11.84, 174.08], ["met5", 2696.64, 174.08],
  ["met5", 11.84, 201.28], ["met5", 2696.64, 201.28],
  ["met5", 11.84, 228.48], ["met5", 2696.64, 228.48],
  ["met5", 11.84, 255.68], ["met5", 2696.64, 255.68],
  ["met5", 11.84, 282.88], ["met5", 2696.64, 282.88],
  ["met5", 11.84, 310.08], ["met5", 2696.64, 310.08],
  ["met5", 11.84, 337.28], ["met5", 2696.64, 337.28],
  ["met5", 11.84, 364.48], ["met5", 2696.64, 364.48],
  ["met5", 11.84, 391.68], ["met5", 2696.64, 391.68],
  ["met5", 11.84, 418.88], ["met5", 2696.64, 418.88],
  ["met5", 11.84, 446.08], ["met5", 2696.64, 446.08],
  ["met5", 11.84, 473.28], ["met5", 2696.64, 473.28],
  ["met5", 11.84, 500.48], ["met5", 2696.64, 500.48],
  ["met5", 11.84, 527.68], ["met5", 2696.64, 527.68],
  ["met5", 11.84, 554.88], ["met5", 2696.64, 554.88],
  ["met5", 11.84, 582.08], ["met5", 2696.64, 582.08],
  ["met5", 11.84, 609.28], ["met5", 2696.64, 609.28],
  ["met5", 11.84, 636.48], ["met5", 2696.64, 636.48],
  ["met5", 11.84, 663.68], ["met5", 2696.64, 663.68],
  ["met5", 11.84, 690.88], ["met5", 2696.64, 690.88],
  ["met5", 11.84, 718.08], ["met5", 2696.64, 718.08],
  ["met5", 11.84, 745.28], ["met5", 2696.64, 745.28],
  ["met5", 11.84, 772.48], ["met5", 2696.64, 772.48],
  ["met5", 11.84, 799.68], ["met5", 2696.64, 799.68],
  ["met5", 11.84, 826.88], ["met5", 2696.64, 826.88],
  ["met5", 11.84, 854.08], ["met5", 2696.64, 854.08],
  ["met5", 11.84, 881.28], ["met5", 2696.64, 881.28],
  ["met5", 11.84, 908.48], ["met5", 2696.64, 908.48],
  ["met5", 11.84, 935.68], ["met5", 2696.64, 935.68],
  ["met5", 11.84, 962.88], ["met5", 2696.64, 962.88],
  ["met5", 11.84, 990.08], ["met5", 2696.64, 990.08],
  ["met5", 11.84, 1017.28], ["met5", 2696.64, 1017.28],
  ["met5", 11.84, 1044.48], ["met5", 2696.64, 1044.48],
  ["met5", 11.84, 1071.68], ["met5", 2696.64, 1071.68],
  ["met5", 11.84, 1098.88], ["met5", 2696.64, 1098.88],
  ["met5", 11.84, 1126.08], ["met5", 2696.64, 1126.08],
  ["met5", 11.84, 1153.28], ["met5", 2696.64, 1153.28],
  ["met5", 11.84, 1180.48], ["met5", 2696.64, 1180.48],
  ["met5", 11.84, 1207.68], ["met5", 2696.64, 1207.68],
  ["met5", 11.84, 1234.88], ["met5", 2696.64, 1234.88],
  ["met5", 11.84, 1262.08], ["met5", 2696.64, 1262.08],
  ["met5", 11.84, 1289.28], ["met5", 2696.64, 1289.28],
  ["met5", 11.84, 1316.48], ["met5", 2696.64, 1316.48],
  ["met5", 11.84, 1343.68], ["met5", 2696.64, 1343.68],
  ["met5", 11.84, 1370.88], ["met5", 2696.64, 1370.88],
  ["met5", 11.84, 1398.08], ["met5", 2696.64, 1398.08],
  ["met5", 11.84, 1425.28], ["met5", 2696.64, 1425.28],
  ["met5", 11.84, 1452.48], ["met5", 2696.64, 1452.48],
  ["met5", 11.84, 1479.68], ["met5", 2696.64, 1479.68],
  ["met5", 11.84, 1506.88], ["met5", 2696.64, 1506.88],
  ["met5", 11.84, 1534.08], ["met5", 2696.64, 1534.08],
  ["met5", 11.84, 1561.28], ["met5", 2696.64, 1561.28],
  ["met5", 11.84, 1588.48], ["met5", 2696.64, 1588.48],
  ["met5", 11.84, 1615.68], ["met5", 2696.64, 1615.68],
  ["met5", 11.84, 1642.88], ["met5", 2696.64, 1642.88],
  ["met5", 11.84, 1670.08], ["met5", 2696.64, 1670.08]
]
sources.VSS = [
  ["met5", 11.84, 24.48], ["met5", 2696.64, 24.48],
  ["met5", 11.84, 51.68], ["met5", 2696.64, 51.68],
  ["met5", 11.84, 78.88], ["met5", 2696.64, 78.88],
  ["met5", 11.84, 106.08], ["met5", 2696.64, 106.08],
  ["met5", 11.84, 133.28], ["met5", 2696.64, 133.28],
  ["met5", 11.84, 160.48], ["met5", 2696.64, 160.48],
  ["met5", 11.84, 187.68], ["met5", 2696.64, 187.68],
  ["met5", 11.84, 214.88], ["met5", 2696.64, 214.88],
  ["met5", 11.84, 242.08], ["met5", 2696.64, 242.08],
  ["met5", 11.84, 269.28], ["met5", 2696.64, 269.28],
  ["met5", 11.84, 296.48], ["met5", 2696.64, 296.48],
  ["met5", 11.84, 323.68], ["met5", 2696.64, 323.68],
  ["met5", 11.84, 350.88], ["met5", 2696.64, 350.88],
  ["met5", 11.84, 378.08], ["met5", 2696.64, 378.08],
  ["met5", 11.84, 405.28], ["met5", 2696.64, 405.28],
  ["met5", 11.84, 432.48], ["met5", 2696.64, 432.48],
  ["met5", 11.84, 459.68], ["met5", 2696.64, 459.68],
  ["met5", 11.84, 486.88], ["met5", 2696.64, 486.88],
  ["met5", 11.84, 514.08], ["met5", 2696.64, 514.08],
  ["met5", 11.84, 541.28], ["met5", 2696.64, 541.28],
  ["met5", 11.84, 568.48], ["met5", 2696.64, 568.48],
  ["met5", 11.84, 595.68], ["met5", 2696.64, 595.68],
  ["met5", 11.84, 622.88], ["met5", 2696.64, 622.88],
  ["met5", 11.84, 650.08], ["met5", 2696.64, 650.08],
  ["met5", 11.84, 677.28], ["met5", 2696.64, 677.28],
  ["met5", 11.84, 704.48], ["met5", 2696.64, 704.48],
  ["met5", 11.84, 731.68], ["met5", 2696.64, 731.68],
  ["met5", 11.84, 758.88], ["met5", 2696.64, 758.88],
  ["met5", 11.84, 786.08], ["met5", 2696.64, 786.08],
  ["met5", 11.84, 813.28], ["met5", 2696.64, 813.28],
  ["met5", 11.84, 840.48], ["met5", 2696.64, 840.48],
  ["met5", 11.84, 867.68], ["met5", 2696.64, 867.68],
  ["met5", 11.84, 894.88], ["met5", 2696.64, 894.88],
  ["met5", 11.84, 922.08], ["met5", 2696.64, 922.08],
  ["met5", 11.84, 949.28], ["met5", 2696.64, 949.28],
  ["met5", 11.84, 976.48], ["met5", 2696.64, 976.48],
  ["met5", 11.84, 1003.68], ["met5", 2696.64, 1003.68],
  ["met5", 11.84, 1030.88], ["met5", 2696.64, 1030.88],
  ["met5", 11.84, 1058.08], ["met5", 2696.64, 1058.08],
  ["met5", 11.84, 1085.28], ["met5", 2696.64, 1085.28],
  ["met5", 11.84, 1112.48], ["met5", 2696.64, 1112.48],
  ["met5", 11.84, 1139.68], ["met5", 2696.64, 1139.68],
  ["met5", 11.84, 1166.88], ["met5", 2696.64, 1166.88],
  ["met5", 11.84, 1194.08], ["met5", 2696.64, 1194.08],
  ["met5", 11.84, 1221.28], ["met5", 2696.64, 1221.28],
  ["met5", 11.84, 1248.48], ["met5", 2696.64, 1248.48],
  ["met5", 11.84, 1275.68], ["met5", 2696.64, 1275.68],
  ["met5", 11.84, 1302.88], ["met5", 2696.64, 1302.88],
  ["met5", 11.84, 1330.08], ["met5", 2696.64, 1330.08],
  ["met5", 11.84, 1357.28], ["met5", 2696.64, 1357.28],
  ["met5", 11.84, 1384.48], ["met5", 2696.64, 1384.48],
  ["met5", 11.84, 1411.68], ["met5", 2696.64, 1411.68],
  ["met5", 11.84, 1438.88], ["met5", 2696.64, 1438.88],
  ["met5", 11.84, 1466.08], ["met5", 2696.64, 1466.08],
  ["met5", 11.84, 1493.28], ["met5", 2696.64, 1493.28],
  ["met5", 11.84, 1520.48], ["met5", 2696.64, 1520.48],
  ["met5", 11.84, 1547.68], ["met5", 2696.64, 1547.68],
  ["met5", 11.84, 1574.88], ["met5", 2696.64, 1574.88],
  ["met5", 11.84, 1602.08], ["met5", 2696.64, 1602.08],
  ["met5", 11.84, 1629.28], ["met5", 2696.64, 1629.28],
  ["met5", 11.84, 1656.48], ["met5", 2696.64, 1656.48],
  ["met5", 11.84, 1683.68], ["met5", 2696.64, 1683.68]
]
# <<< End of the generated feed points
