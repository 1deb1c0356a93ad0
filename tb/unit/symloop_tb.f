--timescale 1ns/1ps
rtl/struvite_pkg.sv
rtl/state_order_pkg.sv
rtl/branch_metric.sv
rtl/acs_array.sv
tb/unit/symloop_tb.sv
