--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/struvite_pkg.sv
rtl/clock_gate.sv
rtl/state_order_pkg.sv
rtl/branch_metric.sv
rtl/acs_array.sv
tb/unit/symloop_tb.sv
