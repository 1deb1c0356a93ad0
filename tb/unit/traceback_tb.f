--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/struvite_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/reliability_store.sv
rtl/tail_reliability.sv
rtl/traceback.sv
tb/unit/traceback_tb.sv
