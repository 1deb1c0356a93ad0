--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/struvite_pkg.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/async_fifo.sv
rtl/rx_ingress.sv
rtl/burst_buffer.sv
rtl/clock_control.sv
rtl/burst_control.sv
rtl/cordic.sv
rtl/pilot_estimator.sv
rtl/derotator.sv
rtl/state_order_pkg.sv
rtl/branch_metric.sv
rtl/acs_array.sv
rtl/reliability_store.sv
rtl/tail_reliability.sv
rtl/traceback.sv
rtl/stream_out.sv
rtl/reg_ring.sv
rtl/struvite_demod.sv
tb/ring_master.sv
tb/dsp_monitor.sv
tb/struvite_demod_tb.sv
tb/bound_checks.sv
