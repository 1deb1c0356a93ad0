// Package widths that this unit does not use
-Wno-UNUSEDPARAM
--timescale 1ns/1ps
-DFUNCTIONAL
-DUNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/struvite_pkg.sv
rtl/clock_gate.sv
rtl/cordic.sv
rtl/pilot_estimator.sv
rtl/derotator.sv
tb/unit/frontend_tb.sv
