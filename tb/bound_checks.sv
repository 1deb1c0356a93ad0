// ============================================================================
// bound_checks.sv
// Bound checks of gate edges, synchronizer resets, operand runs
// ============================================================================

package bound_checks_pkg;

  bit      reset_seen;
  bit      gates_forced;
  realtime core_rise;
  realtime core_fall;

  int      gate_cells;
  int      gate_wrappers;
  int      gate_errors;
  int      traceback_gates;
  longint  traceback_edges;
  longint  traceback_open;

endpackage

// ============================================================================
// Clock gate cells
// ============================================================================
// Bound to the kit cells rather than to clock_gate, so that the checks also
// run on a netlist that keeps its cells (the mutant netlist and the routed
// netlist with the kit's models). The traceback unit gate is found by its
// instance path, whose separators are dots in the RTL and the mutant netlist
// and slashes in the routed netlist.
module bound_gate_edges (
  input wire CLK,
  input wire GCLK
);

  import bound_checks_pkg::*;

  bit traceback;
  int errors;

  function automatic string dotted(input string path);
    string name;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/")
        name = {name, "."};
      else if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    end
    return name;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    gate_cells++;
    traceback = contains(dotted($sformatf("%m")), ".u_traceback.u_unit_gate.u_cell.");
    if (traceback)
      traceback_gates++;
  end

  // Gated edges on rising core_clk only. The watcher of core_clk may not
  // have run yet in the time step of a rising edge, so a fall newer than the
  // last recorded rise also means that core_clk is rising now.
  always @(posedge GCLK)
    if (reset_seen) begin
      if (!(struvite_demod_tb.core_clk === 1'b1 &&
            (core_rise == $realtime || core_fall > core_rise))) begin
        errors++;
        gate_errors++;
        if (errors <= 3)
          $error("BOUND CHECK FAIL gate edge %m: GCLK rose at %0.3f ns without a rising edge of core_clk",
                 $realtime);
      end
    end

  // Traceback unit gate
  always @(posedge CLK)
    if (reset_seen && traceback)
      traceback_edges++;

  always @(posedge GCLK)
    if (reset_seen && traceback)
      traceback_open++;

endmodule

// Present in the RTL only, where every kit cell sits in this wrapper. A
// bench that forces the cells open (the enable checks) makes the closed
// share meaningless, which shows here as a GATE pin that differs from the
// enable.
module bound_gate_wrapper (
  input logic clk,
  input logic enable,
  input logic cell_gate
);

  import bound_checks_pkg::*;

  initial gate_wrappers++;

  always @(posedge clk)
    if (reset_seen && !gates_forced && cell_gate !== enable) begin
      gates_forced = 1'b1;
      $display("BOUND CHECK traceback share not run: the gate of %m is forced open");
    end

endmodule

// ============================================================================
// Gate summary and traceback share
// ============================================================================
// The traceback unit gate must be closed at no less than the 78.4% of the
// gated core edges of the workload run that the Specification gives in
// section 4.6. The run measured 78.45% at a 12 ns core period and 78.49% at
// 10 ns, the same for every seed and start state tried, so the limit is the
// lower figure less that 0.04 point spread, rounded down to 78.4%. No wider
// margin is taken, because an enable that also opens the gate on every
// waiting walk step adds only 40 open edges (0.11 point).
module bound_gate_summary (
  input logic core_clk,
  input logic core_rst_n,
  input logic core_idle,
  input logic verdict_started
);

  import bound_checks_pkg::*;

  localparam real TRACEBACK_CLOSED_MIN = 78.4;

  string  test;
  real    closed_share;
  bit     share_due;
  bit     share_failed;
  longint judged_edges = -1;

  always @(core_clk) begin
    if (core_clk === 1'b1)
      core_rise = $realtime;
    else
      core_fall = $realtime;
  end

  // Every check waits for the bench's first core reset
  always @(core_rst_n)
    if (core_rst_n === 1'b0)
      reset_seen = 1'b1;

  // Cells register at time zero. A netlist whose cells are inlined, as in
  // sign-off's gate-level runs, leaves nothing to bind to, and the run then
  // only says that these checks did not run.
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    #1;
    if (gate_cells == 0 && gate_wrappers == 0)
      $display("BOUND CHECK gate edges and traceback share not run: no kit clock-gate cell in this design");
    else if (gate_cells < gate_wrappers)
      $error("BOUND CHECK FAIL gate edge: %0d clock-gate cells bound for %0d clock_gate instances",
             gate_cells, gate_wrappers);
    else if (traceback_gates != 1)
      $error("BOUND CHECK FAIL traceback share: %0d traceback unit gates among %0d clock-gate cells",
             traceback_gates, gate_cells);
  end

  // Share judgement
  function automatic void judge_share(input bit ahead);
    longint edges;
    real    share;
    judged_edges = traceback_edges;
    edges        = traceback_edges + longint'(ahead);
    share        = edges == 0 ? 0.0 : 100.0 * real'(traceback_edges - traceback_open) / real'(edges);
    if (share_failed || gate_cells == 0 || gates_forced)
      return;
    if (traceback_gates != 1 || traceback_edges == 0) begin
      share_failed = 1'b1;
      $error("BOUND CHECK FAIL traceback share: no gated core edge counted at the traceback unit gate");
    end else if (share < TRACEBACK_CLOSED_MIN) begin
      share_failed = 1'b1;
      $error("BOUND CHECK FAIL traceback share: closed at %0.3f%% of %0d gated core edges%s, below %0.1f%%",
             share, edges, ahead ? " with the next one open" : "", TRACEBACK_CLOSED_MIN);
    end
  endfunction

  // The bench prints its verdict and calls $finish in one time step. Once
  // $finish has run, a Verilator build ignores $error and $fatal, so a
  // failure found at the verdict or in a final block leaves exit code 0.
  // The share is therefore judged where the bench's idle window ends, with
  // the core stopped and every burst done, and again at the next falling
  // core_clk edge whenever a later gated edge moves the count. A run that
  // another probe ends before that window (a power window) is not judged.
  //
  // A gated edge in the verdict step itself falls after the last judgement,
  // and judging it would come after $finish. Each judgement therefore counts
  // the next gated edge as an open one (ahead), which applies the limit one
  // edge early (0.002 point of the workload run's 36,961 edges).
  always @(negedge core_idle)
    if (test == "workload" && !share_due) begin
      share_due = 1'b1;
      judge_share(1'b1);
    end

  always @(negedge core_clk)
    if (share_due && traceback_edges != judged_edges)
      judge_share(1'b1);

  // A workload run that reached its verdict without a judgement, or with
  // edges after the last one, is judged here on its own count. Only the
  // four-state simulator then exits with an error.
  final begin
    if (test == "workload" && verdict_started && (!share_due || traceback_edges != judged_edges))
      judge_share(1'b0);
    closed_share = traceback_edges == 0 ? 0.0
                 : 100.0 * real'(traceback_edges - traceback_open) / real'(traceback_edges);

    // Asked for by plusarg, because the bench's last line must stay its verdict
    if ($test$plusargs("bound_summary")) begin
      $display("BOUND CHECK gate edges: %0d clock-gate cells, %0d clock_gate instances, %0d edges off core_clk",
               gate_cells, gate_wrappers, gate_errors);
      $display("BOUND CHECK traceback share: %0d gated core edges, %0d closed, %0.2f%% closed, limit %0.1f%% in the workload run",
               traceback_edges, traceback_edges - traceback_open, closed_share, TRACEBACK_CLOSED_MIN);
    end
  end

endmodule

// ============================================================================
// Synchronizer stages in reset
// ============================================================================
// Both stages must hold the reset value while the domain's reset is low. They
// are checked 1 ps after the reset falls and 1 ps after each clock edge in
// reset, once the flops have acted on it. The value held as the reset came
// is counted, to show which runs reset a stage that held the other value.
module bound_sync_reset #(
  parameter bit RESET_VALUE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic meta,
  input logic q
);

  string scope;
  logic  held_meta;
  logic  held_q;
  int    resets;
  int    other_meta;
  int    other_q;
  int    later_other_meta;
  int    later_other_q;
  int    errors;

  initial scope = $sformatf("%m");

  task automatic check_stages(input string moment);
    if (rst_n === 1'b0 && (meta !== RESET_VALUE || q !== RESET_VALUE)) begin
      errors++;
      if (errors <= 3)
        $error("BOUND CHECK FAIL sync reset %s: meta %b and q %b %s, reset value %b",
               scope, meta, q, moment, RESET_VALUE);
    end
  endtask

  // Values held out of reset
  always @(meta or q)
    if (rst_n === 1'b1) begin
      held_meta = meta;
      held_q    = q;
    end

  // The first reset finds the start state, so later resets are also
  // counted alone
  always @(negedge rst_n) begin
    resets++;
    if (held_meta === !RESET_VALUE) begin
      other_meta++;
      if (resets > 1)
        later_other_meta++;
    end
    if (held_q === !RESET_VALUE) begin
      other_q++;
      if (resets > 1)
        later_other_q++;
    end
    #1ps;
    check_stages("1 ps after the reset fell");
  end

  always @(posedge clk)
    if (rst_n === 1'b0) begin
      #1ps;
      check_stages("1 ps after a clock edge in reset");
    end

  final
    if ($test$plusargs("bound_summary"))
      $display("BOUND CHECK sync reset %m: %0d resets, meta at the other value in %0d (%0d after the first), q in %0d (%0d after the first)",
               resets, other_meta, later_other_meta, other_q, later_other_q);

endmodule

// ============================================================================
// Estimator operand runs
// ============================================================================
// A run of operand_valid that starts with pair_count and fit_count at zero
// would reach the !operand_valid term of multiply_idle, which multiply_valid
// covers in every other cycle. Pair and fit runs start with their count
// still above zero. The first product of a table starts with both counts at
// zero, and is allowed because the state machine does not read
// multiply_idle in TABLE.
module bound_operand_runs (
  input logic clk,
  input logic rst_n,
  input logic operand_valid,
  input logic multiply_valid,
  input logic counts_zero,
  input logic table_start
);

  import bound_checks_pkg::*;

  longint starts;
  longint table_starts;
  int     errors;

  always @(posedge clk)
    if (reset_seen && rst_n === 1'b1) begin
      if ($isunknown({operand_valid, multiply_valid, counts_zero})) begin
        errors++;
        if (errors <= 3)
          $error("BOUND CHECK FAIL operand runs %m: unknown operand or multiply valid or count");
      end else if (operand_valid && !multiply_valid) begin
        starts++;
        if (table_start === 1'b1) begin
          table_starts++;
        end else if (counts_zero) begin
          errors++;
          if (errors <= 3)
            $error("BOUND CHECK FAIL operand runs %m: a run starts with pair_count and fit_count at zero outside the first table product");
        end
      end
    end

  final
    if ($test$plusargs("bound_summary"))
      $display("BOUND CHECK operand runs %m: %0d run starts, %0d at the first table product",
               starts, table_starts);

endmodule

// ============================================================================
// Binds
// ============================================================================
bind struvite_demod_tb bound_gate_summary u_bound_gates (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .core_idle       (core_idle),
  .verdict_started (verdict_started)
);

bind clock_gate bound_gate_wrapper u_bound_wrapper (
  .clk       (clk),
  .enable    (enable),
  .cell_gate (u_cell.GATE)
);

bind sky130_fd_sc_hd__sdlclkp_4 bound_gate_edges u_bound_edges (.CLK(CLK), .GCLK(GCLK));

// A bind to a missing module whose name holds a double underscore is an
// error in Verilator, and the cell models of sign-off's RTL, mutant and
// netlist builds have no _1 or _2 cell. These two binds are therefore
// compiled only after the kit's cell library, which the routed netlist needs.
`ifdef SKY130_FD_SC_HD__SDLCLKP_1_V
bind sky130_fd_sc_hd__sdlclkp_1 bound_gate_edges u_bound_edges (.CLK(CLK), .GCLK(GCLK));
`endif
`ifdef SKY130_FD_SC_HD__SDLCLKP_2_V
bind sky130_fd_sc_hd__sdlclkp_2 bound_gate_edges u_bound_edges (.CLK(CLK), .GCLK(GCLK));
`endif

// The RTL modules below are flattened away in every netlist, where these two
// binds bind nothing.
bind sync_bit bound_sync_reset #(.RESET_VALUE(RESET_VALUE)) u_bound_reset (
  .clk   (clk),
  .rst_n (rst_n),
  .meta  (meta),
  .q     (q)
);

bind pilot_estimator bound_operand_runs u_bound_runs (
  .clk            (unit_clk),
  .rst_n          (rst_n),
  .operand_valid  (operand_valid),
  .multiply_valid (multiply_valid),
  .counts_zero    (pair_count == 3'd0 && fit_count == 3'd0),
  .table_start    (state == TABLE && table_entry == 4'd0 && table_step == 2'd1)
);
