// Package widths that this unit does not use
-Wno-UNUSEDPARAM
--timescale 1ns/1ps
rtl/struvite_pkg.sv
rtl/cordic.sv
rtl/pilot_estimator.sv
rtl/derotator.sv
tb/unit/frontend_tb.sv
