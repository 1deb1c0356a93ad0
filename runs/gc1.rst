=====================================
Run gc1: enable checks of clock gates
=====================================

1. Purpose
==========

Release 1.1 puts 31 clock gates below the root gate (Struvite-DEMOD
Specification, section 4.6). A gate whose enable misses a load drops data,
and the sign-off bench sees only the ports. Run gc1 checks every enable
against the registers behind its gate on all twelve runs of the sign-off
bench, and shows the check failing on two incomplete enables.

2. Method
=========

tb/gate_checks.py elaborates the RTL with yosys, finds every instance of
the kit's clock-gate cell except the root gate, and lists the registers,
memories and SRAM ports on each gate's output clock. It writes
tb/gate_enable_checks.sv, one module of checks for each RTL module that holds
gates, bound into that module. Each module forces its gates open
(GATE held at 1) and, at every edge of the gate's input clock, compares every
register behind the gate with its value at the previous edge. If the enable
was low at the previous edge and a register changed, or an SRAM port behind
the gate was selected with the enable low, the run fails with the gate and
the register. A core reset between two edges skips the comparison, because
it clears registers asynchronously. Every register keeps its own load
condition in the RTL, so a forced-open gate changes nothing when the enable
is complete.

``make gate-check`` (commit c6918bc) checks that the committed file equals a
fresh generation, builds the sign-off bench with the checks in Verilator and
runs all twelve runs. A run passes only with BENCH PASS, one summary line
for each of the 31 gates and no error. Sign-off runs the same bench as an
extra bench (signoff/struvite_demod.toml).

3. Results
==========

All twelve runs pass with every gate forced open. The gates of the workload
run are listed in the following table with the edges of their input clock
at which they were closed. The workload run has 36,915 gated core edges.

==============================================  ==============  ==========
Gate                                            Closed edges    Closed (%)
==============================================  ==============  ==========
u_burst_buffer/u_ram0, u_ram2/u_read_gate       36,155          97.9
u_burst_buffer/u_ram1, u_ram3/u_read_gate       36,243          98.2
u_traceback/u_surv0, u_surv1/u_write_gate       34,867          94.5
u_traceback/u_surv0, u_surv1/u_read_gate        33,075          89.6
u_pilot_estimator/u_unit_gate                   34,175          92.6
u_branch_metric/u_unit_gate                     4,119           11.2
u_branch_metric/u_table_gate                    36,723          99.5
u_acs_array/u_unit_gate                         4,127           11.2
u_acs_array/u_dec_word_gate                     34,867          94.5
u_traceback/u_unit_gate                         28,959          78.4
u_stream_out/u_unit_gate                        34,279          92.9
u_stream_out/u_fifo/gen_word[w]/u_word_gate,    36,882 to       99.9
w = 0 to 15                                     36,883
==============================================  ==============  ==========

4. Seen failing
===============

Two incomplete enables were put into scratch copies of the RTL at commit
c6918bc and checked with ``make gate-check``.

The traceback enable that run pw1 formed (its valid and state terms) fails
11 of 12 runs. The workload run fails at the first burst, where the
survivor write enable (surv_we) falls one cycle after the last decision of a
symbol while that enable is already low:

.. code-block:: text

   FAIL +test=workload@+lanes=4: [120415000] %Error: gate_enable_checks.sv:2599:
     Assertion failed in struvite_demod_tb.dut.u_traceback.u_gate_checks:
     GATE CHECK FAIL struvite_demod_tb.dut.u_traceback.u_gate_checks.u_unit_gate:
     u_surv0.u_write_gate.enable changed at an edge with the enable low

The stream_out enable without its staged term fails 11 of 12 runs, on the
staged flag that drops when the FIFO takes the word:

.. code-block:: text

   FAIL +test=dsp_stall@+lanes=4: [90703000] %Error: gate_enable_checks.sv:2082:
     GATE CHECK FAIL struvite_demod_tb.dut.u_stream_out.u_gate_checks.u_unit_gate:
     staged changed at an edge with the enable low

While the enables were designed, the same checks also failed on a branch-metric
enable without its held-symbol term, a dec_word gate opened in the first slot
instead of the last, a table gate narrowed to one table, and a traceback
enable with three settle cycles instead of four.

5. Not checked
==============

* The checks see the registers that the bench's stimulus moves. A load that
  no run of the bench reaches is not checked.
* The root gate is not forced open, because its closing rule is the
  clock-stop rule and the clock-stop simulation covers it.
* The four-state simulator does not run these checks, and they run on the
  RTL only. A netlist binds nothing, since the modules that hold the gates
  are flattened away.
