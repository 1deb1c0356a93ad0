--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/struvite_pkg.sv
rtl/sram_256x32.sv
rtl/reliability_store.sv
rtl/tail_reliability.sv
rtl/traceback.sv
tb/unit/traceback_tb.sv
