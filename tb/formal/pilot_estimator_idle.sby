# ==============================================================================
# pilot_estimator_idle.sby
# Multiplier idle flag of the pilot estimator
# ==============================================================================

[tasks]
prove default
# The witness of the first table operand lies 122 cycles from reset and took
# 69 minutes, so the cover task is run by name only
cover

[options]
prove: mode prove
prove: depth 16
cover: mode cover
cover: depth 130

[engines]
smtbmc yices

[script]
read_slang --top pilot_estimator_idle struvite_pkg.sv clock_gate.sv pilot_estimator.sv pilot_estimator_idle.sv
prep -flatten -top pilot_estimator_idle
# The unit gate becomes a clock enable on clk, so a step is one core cycle.
# The latch is first stripped of its undefined hold value, or the enable
# would take it.
opt_expr -mux_undef
formalff -declockgate

# Paths are taken from the top of the repository
[files]
rtl/struvite_pkg.sv
rtl/clock_gate.sv
rtl/pilot_estimator.sv
tb/formal/pilot_estimator_idle.sv
