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
# The chip joins its own straps to the ends of the block's met5 straps, so
# every strap is fed at its west and east end. The points follow the current
# outline and must be renewed whenever it changes.
[power]
workload = "test=workload"
sources.VDD = [
  ["met5", 12.04, 38.08], ["met5", 2104.88, 38.08], ["met5", 12.04, 65.28], ["met5", 2104.88, 65.28],
  ["met5", 12.04, 92.48], ["met5", 2104.88, 92.48], ["met5", 12.04, 119.68], ["met5", 2104.88, 119.68],
  ["met5", 12.04, 146.88], ["met5", 2104.88, 146.88], ["met5", 12.04, 174.08], ["met5", 2104.88, 174.08],
  ["met5", 12.04, 201.28], ["met5", 2104.88, 201.28], ["met5", 12.04, 228.48], ["met5", 2104.88, 228.48],
  ["met5", 12.04, 255.68], ["met5", 2104.88, 255.68], ["met5", 12.04, 282.88], ["met5", 2104.88, 282.88],
  ["met5", 12.04, 310.08], ["met5", 2104.88, 310.08], ["met5", 12.04, 337.28], ["met5", 2104.88, 337.28],
  ["met5", 12.04, 364.48], ["met5", 2104.88, 364.48], ["met5", 12.04, 391.68], ["met5", 2104.88, 391.68],
  ["met5", 12.04, 418.88], ["met5", 2104.88, 418.88], ["met5", 12.04, 446.08], ["met5", 2104.88, 446.08],
  ["met5", 12.04, 473.28], ["met5", 2104.88, 473.28], ["met5", 12.04, 500.48], ["met5", 2104.88, 500.48],
  ["met5", 12.04, 527.68], ["met5", 2104.88, 527.68], ["met5", 12.04, 554.88], ["met5", 2104.88, 554.88],
  ["met5", 12.04, 582.08], ["met5", 2104.88, 582.08], ["met5", 12.04, 609.28], ["met5", 2104.88, 609.28],
  ["met5", 12.04, 636.48], ["met5", 2104.88, 636.48], ["met5", 12.04, 663.68], ["met5", 2104.88, 663.68],
  ["met5", 12.04, 690.88], ["met5", 2104.88, 690.88], ["met5", 12.04, 718.08], ["met5", 2104.88, 718.08],
  ["met5", 12.04, 745.28], ["met5", 2104.88, 745.28], ["met5", 12.04, 772.48], ["met5", 2104.88, 772.48],
  ["met5", 12.04, 799.68], ["met5", 2104.88, 799.68], ["met5", 12.04, 826.88], ["met5", 2104.88, 826.88],
  ["met5", 12.04, 854.08], ["met5", 2104.88, 854.08], ["met5", 12.04, 881.28], ["met5", 2104.88, 881.28],
  ["met5", 12.04, 908.48], ["met5", 2104.88, 908.48], ["met5", 12.04, 935.68], ["met5", 2104.88, 935.68],
  ["met5", 12.04, 962.88], ["met5", 2104.88, 962.88], ["met5", 12.04, 990.08], ["met5", 2104.88, 990.08],
  ["met5", 12.04, 1017.28], ["met5", 2104.88, 1017.28], ["met5", 12.04, 1044.48], ["met5", 2104.88, 1044.48],
  ["met5", 12.04, 1071.68], ["met5", 2104.88, 1071.68], ["met5", 12.04, 1098.88], ["met5", 2104.88, 1098.88],
  ["met5", 12.04, 1126.08], ["met5", 2104.88, 1126.08], ["met5", 12.04, 1153.28], ["met5", 2104.88, 1153.28],
  ["met5", 12.04, 1180.48], ["met5", 2104.88, 1180.48], ["met5", 12.04, 1207.68], ["met5", 2104.88, 1207.68],
  ["met5", 12.04, 1234.88], ["met5", 2104.88, 1234.88], ["met5", 12.04, 1262.08], ["met5", 2104.88, 1262.08],
  ["met5", 12.04, 1289.28], ["met5", 2104.88, 1289.28], ["met5", 12.04, 1316.48], ["met5", 2104.88, 1316.48]
]
sources.VSS = [
  ["met5", 12.04, 24.48], ["met5", 2104.88, 24.48], ["met5", 12.04, 51.68], ["met5", 2104.88, 51.68],
  ["met5", 12.04, 78.88], ["met5", 2104.88, 78.88], ["met5", 12.04, 106.08], ["met5", 2104.88, 106.08],
  ["met5", 12.04, 133.28], ["met5", 2104.88, 133.28], ["met5", 12.04, 160.48], ["met5", 2104.88, 160.48],
  ["met5", 12.04, 187.68], ["met5", 2104.88, 187.68], ["met5", 12.04, 214.88], ["met5", 2104.88, 214.88],
  ["met5", 12.04, 242.08], ["met5", 2104.88, 242.08], ["met5", 12.04, 269.28], ["met5", 2104.88, 269.28],
  ["met5", 12.04, 296.48], ["met5", 2104.88, 296.48], ["met5", 12.04, 323.68], ["met5", 2104.88, 323.68],
  ["met5", 12.04, 350.88], ["met5", 2104.88, 350.88], ["met5", 12.04, 378.08], ["met5", 2104.88, 378.08],
  ["met5", 12.04, 405.28], ["met5", 2104.88, 405.28], ["met5", 12.04, 432.48], ["met5", 2104.88, 432.48],
  ["met5", 12.04, 459.68], ["met5", 2104.88, 459.68], ["met5", 12.04, 486.88], ["met5", 2104.88, 486.88],
  ["met5", 12.04, 514.08], ["met5", 2104.88, 514.08], ["met5", 12.04, 541.28], ["met5", 2104.88, 541.28],
  ["met5", 12.04, 568.48], ["met5", 2104.88, 568.48], ["met5", 12.04, 595.68], ["met5", 2104.88, 595.68],
  ["met5", 12.04, 622.88], ["met5", 2104.88, 622.88], ["met5", 12.04, 650.08], ["met5", 2104.88, 650.08],
  ["met5", 12.04, 677.28], ["met5", 2104.88, 677.28], ["met5", 12.04, 704.48], ["met5", 2104.88, 704.48],
  ["met5", 12.04, 731.68], ["met5", 2104.88, 731.68], ["met5", 12.04, 758.88], ["met5", 2104.88, 758.88],
  ["met5", 12.04, 786.08], ["met5", 2104.88, 786.08], ["met5", 12.04, 813.28], ["met5", 2104.88, 813.28],
  ["met5", 12.04, 840.48], ["met5", 2104.88, 840.48], ["met5", 12.04, 867.68], ["met5", 2104.88, 867.68],
  ["met5", 12.04, 894.88], ["met5", 2104.88, 894.88], ["met5", 12.04, 922.08], ["met5", 2104.88, 922.08],
  ["met5", 12.04, 949.28], ["met5", 2104.88, 949.28], ["met5", 12.04, 976.48], ["met5", 2104.88, 976.48],
  ["met5", 12.04, 1003.68], ["met5", 2104.88, 1003.68], ["met5", 12.04, 1030.88], ["met5", 2104.88, 1030.88],
  ["met5", 12.04, 1058.08], ["met5", 2104.88, 1058.08], ["met5", 12.04, 1085.28], ["met5", 2104.88, 1085.28],
  ["met5", 12.04, 1112.48], ["met5", 2104.88, 1112.48], ["met5", 12.04, 1139.68], ["met5", 2104.88, 1139.68],
  ["met5", 12.04, 1166.88], ["met5", 2104.88, 1166.88], ["met5", 12.04, 1194.08], ["met5", 2104.88, 1194.08],
  ["met5", 12.04, 1221.28], ["met5", 2104.88, 1221.28], ["met5", 12.04, 1248.48], ["met5", 2104.88, 1248.48],
  ["met5", 12.04, 1275.68], ["met5", 2104.88, 1275.68], ["met5", 12.04, 1302.88], ["met5", 2104.88, 1302.88]
]
