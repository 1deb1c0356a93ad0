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
name   = ["u_burst_buffer.u_ram*.u_macro/addr0*",
          "u_burst_buffer.u_ram*.u_macro/wmask0*",
          "u_burst_buffer.u_ram*.u_macro/addr1*",
          "u_traceback.u_surv*.u_macro/addr0*",
          "u_traceback.u_surv*.u_macro/wmask0*",
          "u_traceback.u_surv*.u_macro/addr1*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no kit cell can drive; the SDC's 0.5 ns limit holds instead"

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
reason = "scan flops and chains are added during layout; the RTL has the scan ports, with scan_out tied low"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
