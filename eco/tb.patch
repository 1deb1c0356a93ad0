Release 2.1.1, bench. The status checks of revision 1 with last_modulation,
the cases read from the copy, and the cases in the handshake windows.
Applied with patch -p1 from the repository root.

--- a/tb/struvite_demod_tb.sv
+++ b/tb/struvite_demod_tb.sv
@@ -26,6 +26,10 @@
 
   localparam logic [6:0] CONFIG_RESET = 7'h24;
 
+  // Bits 63:60 of the status map. Release 2.1 reads 0 in bits 63:50, and
+  // +status_revision=0 judges that RTL.
+  localparam logic [3:0] STATUS_REVISION = 4'd1;
+
   localparam int STATUS_NONE = 0;
   localparam int STATUS_YES  = 1;
 
@@ -206,7 +210,7 @@
   int          burst_word_start   [MAX_BURSTS];
   int          burst_words        [MAX_BURSTS];
   logic [6:0]  burst_config       [MAX_BURSTS];
-  logic [27:0] burst_status       [MAX_BURSTS];
+  logic [31:0] burst_status       [MAX_BURSTS];
   bit          burst_vectored     [MAX_BURSTS];
   int          burst_shifts       [MAX_BURSTS];
   int          burst_disturbed    [MAX_BURSTS];
@@ -214,7 +218,7 @@
   logic [25:0] rx_file        [8192];
   logic [33:0] dsp_file       [1024];
   logic [39:0] bursts_file    [8];
-  logic [27:0] status_file    [8];
+  logic [31:0] status_file    [8];
   logic [9:0]  disturbed_file [8];
 
   // Load one case after the ones already loaded, and return its first burst
@@ -225,7 +229,7 @@
     int    samples;
     int    words;
 
-    prefix = {"tests/cases/", name};
+    prefix = {"build/eco1/src/tests/cases/", name};
     foreach (rx_file[i]) rx_file[i] = '1;
     foreach (dsp_file[i]) dsp_file[i] = '1;
     foreach (bursts_file[i]) bursts_file[i] = '1;
@@ -264,6 +268,9 @@
       // Framing of the files themselves
       if (status_file[b] === '1)
         fail($sformatf("case %s burst %0d has no status line", name, b));
+      else if (status_file[b][31:28] !== STATUS_REVISION || status_file[b][16] !== bursts_file[b][22])
+        fail($sformatf("case %s burst %0d status line is not of revision %0d with its modulation", name, b,
+                       STATUS_REVISION));
       if (rx_file[samples][25] !== 1'b1 || rx_file[samples + burst_samples[id] - 1][24] !== 1'b1)
         fail($sformatf("case %s burst %0d sample flags do not frame %0d samples", name, b, burst_samples[id]));
       if (burst_words[id] != (burst_samples[id] / 2 + 3) / 4)
@@ -646,13 +653,15 @@
   int          captures        = 0;
   logic [63:0] last_capture    = '0;
 
+  int status_revision = STATUS_REVISION;
+
   function automatic void check_status(input logic [63:0] word, input realtime captured_at);
     int reports;
 
     captures++;
     last_capture = word;
-    if (word[63:50] !== '0)
-      fail($sformatf("status bits 63:50 not 0: %016x", word));
+    if (word[63:51] !== {4'(status_revision), 9'd0})
+      fail($sformatf("status bits 63:51 not revision %0d and zeros: %016x", status_revision, word));
     if (word[6:0] !== ring_config_now)
       fail($sformatf("configuration read-back %02x, expected %02x", word[6:0], ring_config_now));
     if (captured_at - drop_time >= DROP_LATENCY && word[14:7] !== 8'(drop_field))
@@ -672,13 +681,18 @@
     completed_seen = int'(word[22:15]);
 
     if (status_last < 0) begin
-      if (word[49:23] !== '0)
+      if (word[50:23] !== '0)
         fail($sformatf("last-burst fields not 0 before any status: %016x", word));
     end else begin
       int          burst;
-      logic [27:0] status;
-      burst  = entry_burst[status_last];
-      status = (burst >= 0) ? burst_status[burst] : '0;
+      logic [31:0] status;
+      logic        modulation;
+      burst      = entry_burst[status_last];
+      status     = (burst >= 0) ? burst_status[burst] : '0;
+      modulation = (status_revision == 0) ? 1'b0 : entry_config[status_last][0];
+      if (word[50] !== modulation)
+        fail($sformatf("entry %0d last_modulation %b, expected %b of configuration %02x", status_last,
+                       word[50], modulation, entry_config[status_last]));
       if (int'(word[33:24]) != entry_symbols[status_last])
         fail($sformatf("entry %0d last_symbols %0d, expected %0d", status_last, word[33:24],
                        entry_symbols[status_last]));
@@ -688,6 +702,10 @@
     end
   endfunction
 
+  function automatic logic [63:0] reset_word();
+    return {4'(status_revision), 53'd0, CONFIG_RESET};
+  endfunction
+
   task automatic capture_check();
     logic [63:0] word;
     realtime     captured_at;
@@ -785,7 +803,7 @@
   endfunction
 
   // rx_clk cycles to hold the last sample, from the next edge on
-  task automatic placement_wait(input int burst, output int cycles);
+  task automatic placement_wait(input int burst, output int cycles, input real floor = PLACE_FLOOR);
     realtime recorded;
     @(posedge rx_clk);
     #1.0;
@@ -793,7 +811,7 @@
     for (int m = 1; m <= PLACE_TRIES; m++) begin
       real offset;
       offset = request_offset(recorded + m * 2.0 * RX_HALF);
-      if (offset >= PLACE_FLOOR && offset <= place_window()) begin
+      if (offset >= floor && offset <= place_window()) begin
         cycles = m - 1;
         return;
       end
@@ -1111,10 +1129,115 @@
       fail("core reset: the abandoned burst was not cut short");
     wait (late_sent);
     wait_all_done();
+
+    // Reset in the status handshake, with the next burst waiting
+    core_reset_window(qpsk + 1, qpsk + 0);
+    wait_all_done();
     final_checks();
   endtask
 
   // ------------------------------------------------------------------------
+  // core reset in the status handshake
+  // ------------------------------------------------------------------------
+  // The status request rises two core edges after the burst's last write
+  // into the output FIFO (Interface Specification, section 8.8). The ring's
+  // first stage takes it at ring_1, and the ring loads the status at ring_3.
+  // A core reset between the two must leave either no new status or the
+  // burst's own figures. The first word appears at dsp_4 of its write, which
+  // places that write within a core period, and the last write follows at
+  // the offsets of section 8.7. The reset falls just after ring_1 and lasts
+  // one core period while the next burst waits in the other half, so the
+  // core has taken that burst and cleared its output FIFO before the ring
+  // loads the status. A held copy that reloads outside DRAIN then shows the
+  // next burst's figures.
+  localparam real WINDOW_MARGIN = 20.0;
+  localparam int  WINDOW_PULSE  = 1;
+
+  task automatic core_reset_window(input int burst, input int next_burst);
+    int          e;
+    int          next_entry;
+    int          observed;
+    int          completed_before;
+    int          reported;
+    int          errors_before;
+    int          offsets [$];
+    realtime     request;
+    realtime     opened;
+    realtime     closed;
+    realtime     reset_at;
+    realtime     captured_at;
+    logic [63:0] word;
+
+    // Earlier reports read first, so that the window burst's stands alone
+    ring_take();
+    ring.idle(10);
+    capture_check();
+    completed_before = completed_seen;
+
+    send_burst(burst, e);
+    entry_may_cut[e] = 1'b1;
+    send_burst(next_burst, next_entry);
+    wait (entry_word_count[e] > 0);
+    if (entry_state[next_entry] != ENTRY_PENDING || entry_last_sample[next_entry] == 0.0)
+      fail("core reset window: the next burst is not waiting in its half");
+
+    // The window common to every write edge that fits the first word
+    offsets  = write_offsets(entry_symbols[e]);
+    observed = word_appear[entry_first_word[e]];
+    opened   = 0.0;
+    closed   = NEVER;
+    for (int w = edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 6), 0);
+         w <= edge_after(CLOCK_CORE, edge_time(CLOCK_DSP, observed - 2), 1); w++) begin
+      realtime first_stage;
+      realtime load;
+      if (edge_after(CLOCK_DSP, edge_time(CLOCK_CORE, w), 4) != observed)
+        continue;
+      request     = edge_time(CLOCK_CORE, w)
+                  + (offsets[offsets.size() - 1] - offsets[0] + 2) * core_period;
+      first_stage = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, request, 1);
+      load        = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, request, 3);
+      if (first_stage > opened)
+        opened = first_stage;
+      if (load < closed)
+        closed = load;
+    end
+    if (closed - opened < 4.0 * WINDOW_MARGIN || opened <= $realtime) begin
+      fail($sformatf("core reset window: no window from the first word at %0.1f ns",
+                     edge_time(CLOCK_DSP, observed)));
+      return;
+    end
+
+    // The pin falls and rises between core edges, as for every other core
+    // reset, and the core leaves reset at the third core edge after it rises
+    #(opened - $realtime);
+    @(negedge core_clk);
+    #(core_pin_delay(50));
+    reset_at   = $realtime;
+    core_rst_n = 1'b0;
+    repeat (WINDOW_PULSE) @(negedge core_clk);
+    #(core_pin_delay(50));
+    core_rst_n = 1'b1;
+    if (reset_at > closed - WINDOW_MARGIN || $realtime + 3.0 * core_period > closed - WINDOW_MARGIN)
+      fail($sformatf("core reset window: reset from %0.1f to %0.1f ns, not early in %0.1f to %0.1f ns",
+                     reset_at, $realtime, opened, closed));
+
+    // One report or none
+    #(closed + WINDOW_MARGIN - $realtime);
+    ring.capture_read(word, captured_at);
+    reported = (int'(word[22:15]) - completed_before) & 255;
+    if (reported > 1)
+      fail($sformatf("core reset window: completed_bursts moved by %0d", reported));
+    entry_status[e] = (reported == 1) ? STATUS_YES : STATUS_NONE;
+    $display("NOTE core_reset window: ring first stage at %0.1f ns, status load at %0.1f ns, core reset from %0.1f ns for %0d core periods, %s",
+             opened, closed, reset_at, WINDOW_PULSE, (reported == 1) ? "status accepted" : "no status");
+    errors_before = errors;
+    check_status(word, captured_at);
+    if (errors != errors_before)
+      fail($sformatf("core reset window: status %016x is not entry %0d's own", word, e));
+    poll_enable = 1'b1;
+  endtask
+
+  // ------------------------------------------------------------------------
   // dsp reset
   // ------------------------------------------------------------------------
   task automatic run_dsp_reset();
@@ -1254,7 +1377,7 @@
     ring.exchange(64'd0, word);
     ring.idle(1);
     check_status(word, captured_at);
-    if (word !== {57'd0, CONFIG_RESET})
+    if (word !== reset_word())
       fail($sformatf("ring reset: first capture %016x, expected reset values", word));
 
     // Configuration again, rx total on the next drop
@@ -1265,9 +1388,70 @@
     if (drop_field != 2)
       fail("ring reset: bench drop count out of step");
     wait_all_done();
+
+    // Reset in the snapshot handshake
+    snapshot_ring_reset(nopair + 0);
+    wait_all_done();
     final_checks();
   endtask
 
+  // The ring accepts the snapshot request of a burst placed on the idle core
+  // at G = ring_3(t(C + 3)) (Interface Specification, section 8.3). A ring
+  // reset SNAPSHOT_RESET_DELAY after G drops the acknowledge before the next
+  // core edge, so the core never sees it, and the ring serves the request
+  // again after the reset with the reset configuration. The burst's samples
+  // are those of a case decoded in the reset configuration, and the
+  // configuration before the reset differs in the modulation.
+  localparam real SNAPSHOT_RESET_DELAY = 5.0;
+  localparam real SNAPSHOT_PLACE_FLOOR = 6.5;
+
+  task automatic snapshot_ring_reset(input int burst);
+    int      e;
+    int      count;
+    int      cycles;
+    bit      accepted;
+    realtime full_seen;
+    realtime accepting;
+    realtime core_next;
+
+    if (burst_config[burst] !== CONFIG_RESET)
+      fail($sformatf("ring reset: case configuration %02x is not the reset value", burst_config[burst]));
+    ring_take();
+    ring_write(CONFIG_RESET ^ 7'h01);
+    capture_check();
+
+    wait_free_half();
+    e     = push_entry(burst, 0, CONFIG_RESET);
+    count = burst_samples[burst];
+    send_slice(burst, 0, count - 1, 1'b1, 1'b0);
+    placement_wait(burst, cycles, SNAPSHOT_PLACE_FLOOR);
+    rx_idle(cycles);
+    rx_send(1'b0, 1'b1, sample_of(burst, count - 1), accepted);
+    entry_last_sample[e] = rx_edge_time;
+    if (!accepted)
+      fail($sformatf("burst %0d was not accepted by the framing rules", burst));
+
+    full_seen = edge_ahead(core_edge[core_edge.size() - 1], core_period, rx_edge_time + 6.0 * RX_HALF, 2);
+    accepting = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF, full_seen + 3.0 * core_period, 3);
+    core_next = edge_ahead(core_edge[core_edge.size() - 1], core_period, accepting, 1);
+    if (core_next - accepting < SNAPSHOT_RESET_DELAY + 1.0)
+      fail($sformatf("ring reset: core edge %0.1f ns after the accepting ring edge", core_next - accepting));
+    #(accepting + SNAPSHOT_RESET_DELAY - $realtime);
+    ring_rst_n = 1'b0;
+    $display("NOTE ring_reset snapshot: accepted at %0.1f ns, ring reset at %0.1f ns, next core edge at %0.1f ns",
+             accepting, $realtime, core_next);
+
+    repeat (3) @(negedge ring_clk);
+    #($urandom_range(50, 400) * 0.1);
+    ring_rst_n = 1'b1;
+    ring_config_now = CONFIG_RESET;
+    drop_field      = 0;
+    completed_seen  = 0;
+    status_last     = -1;
+    ring.idle(3);
+    poll_enable = 1'b1;
+  endtask
+
   // ------------------------------------------------------------------------
   // dsp_clk stops
   // ------------------------------------------------------------------------
@@ -1384,7 +1568,7 @@
   endtask
 
   function automatic logic [63:0] status_word();
-    return {14'd0, 16'd0, 10'd0, 1'b0, 8'd0, 8'(drop_field), ring_config_now};
+    return {4'(status_revision), 10'd0, 16'd0, 10'd0, 1'b0, 8'd0, 8'(drop_field), ring_config_now};
   endfunction
 
   task automatic run_ring_config();
@@ -1399,7 +1583,7 @@
     ready_mode = READY_HIGH;
 
     // Reset values
-    expect_capture({57'd0, CONFIG_RESET}, "after reset");
+    expect_capture(reset_word(), "after reset");
 
     // Full 64-bit path
     pattern = {$urandom, $urandom};
@@ -1479,7 +1663,7 @@
     ring_reset_pulse();
     ring.exchange(64'd0, word);
     ring.idle(1);
-    if (word !== {57'd0, CONFIG_RESET})
+    if (word !== reset_word())
       fail($sformatf("ring reset: first capture %016x, expected reset values", word));
 
     // rx total on the next drop
@@ -1491,6 +1675,91 @@
     ring.write_config(7'h33);
     ring_config_now = 7'h33;
     expect_capture(status_word(), "write after a ring reset");
+
+    ring_config_bursts();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Modulation in the status map
+  // ------------------------------------------------------------------------
+  // The short case alternates the modulation. The second burst's
+  // configuration lands while the first burst runs, after its snapshot and
+  // before its first word, and must not show in the first burst's status.
+  // The third burst's configuration lands after its last sample and before
+  // the earliest snapshot, three rx_clk edges and two ring_clk edges later,
+  // and applies to it. The snapshot of a burst on an idle core is accepted
+  // within snapshot_bound() of its last sample (Interface Specification,
+  // sections 8.2 and 8.3, every crossing one edge late).
+  function automatic real snapshot_bound();
+    return 8.0 * RX_HALF + 6.0 * core_period + 8.0 * RING_HALF;
+  endfunction
+
+  task automatic ring_config_update(output realtime updated);
+    logic sampled;
+    ring.step(1'b0, 1'b1, 1'b0, 1'b0, sampled);
+    updated = $realtime + RING_HALF;
+    ring.idle(1);
+  endtask
+
+  task automatic ring_config_bursts();
+    int          short_case;
+    int          e;
+    int          count;
+    bit          accepted;
+    bit          shifted;
+    realtime     updated;
+    logic [63:0] noise;
+    logic [63:0] unused;
+
+    short_case = load_case("short");
+
+    // First burst, then the second's configuration behind its snapshot
+    ring.write_config(burst_config[short_case + 0]);
+    ring_config_now = burst_config[short_case + 0];
+    send_burst(short_case + 0, e);
+    noise = {$urandom, $urandom};
+    ring.exchange({noise[56:0], burst_config[short_case + 1]}, unused);
+    ring_config_update(updated);
+    ring_config_now = burst_config[short_case + 1];
+    if (updated < entry_last_sample[e] + snapshot_bound() || entry_state[e] != ENTRY_PENDING)
+      fail($sformatf("modulation: update at %0.1f ns not between the snapshot and the first word of entry %0d",
+                     updated, e));
+    wait_all_done();
+    ring.idle(10);
+    capture_check();
+
+    // Second burst in the configuration already written
+    send_burst(short_case + 1, e);
+    wait_all_done();
+    ring.idle(10);
+    capture_check();
+
+    // Third burst, its configuration shifted in while its samples arrive
+    // and updated after its last sample
+    wait_free_half();
+    e       = push_entry(short_case + 2, 0, burst_config[short_case + 2]);
+    count   = burst_samples[short_case + 2];
+    noise   = {$urandom, $urandom};
+    shifted = 1'b0;
+    fork
+      begin
+        ring.exchange({noise[56:0], burst_config[short_case + 2]}, unused);
+        ring.idle(1);
+        shifted = 1'b1;
+      end
+    join_none
+    send_slice(short_case + 2, 0, count - 1, 1'b1, 1'b0);
+    wait (shifted);
+    rx_send(1'b0, 1'b1, sample_of(short_case + 2, count - 1), accepted);
+    entry_last_sample[e] = rx_edge_time;
+    if (!accepted)
+      fail($sformatf("burst %0d was not accepted by the framing rules", short_case + 2));
+    ring_config_update(updated);
+    ring_config_now = burst_config[short_case + 2];
+    if (updated >= entry_last_sample[e] + 6.0 * RX_HALF)
+      fail($sformatf("modulation: update at %0.1f ns too late for the snapshot of entry %0d", updated, e));
+    wait_all_done();
+    final_checks();
   endtask
 
   // ------------------------------------------------------------------------
@@ -1612,6 +1881,52 @@
     settle_drops("the first drop after the rx resets");
   endtask
 
+  // ------------------------------------------------------------------------
+  // rx reset in the drop handshake
+  // ------------------------------------------------------------------------
+  // A lone drop raises the rx request two rx_clk edges after its sample. The
+  // ring's first stage takes it at ring_1 and the ring loads the count at
+  // ring_3. An rx reset between the two clears the held count under the
+  // ring, and the field must then keep its old value or show the new count
+  // (Interface Specification, section 6), never 0. Release 2.1.1 leaves
+  // this open, so no sign-off run holds it.
+  task automatic run_drop_window();
+    int          field_before;
+    realtime     first_stage;
+    realtime     reset_at;
+    realtime     captured_at;
+    logic [63:0] word;
+
+    send_strays(1, 1'b1);
+    rx_idle(2);
+    send_strays(1, 1'b1);
+    #(DROP_LATENCY);
+    capture_check();
+    field_before = int'(last_capture[14:7]);
+
+    send_strays(1, 1'b1);
+    first_stage = edge_ahead(ring_edge[ring_edge.size() - 1], 2.0 * RING_HALF,
+                             rx_edge_time + 4.0 * RX_HALF, 1);
+    #(first_stage + RING_HALF - $realtime);
+    reset_at = $realtime;
+    rx_rst_n = 1'b0;
+    rx_idle(3);
+    @(negedge rx_clk);
+    #($urandom_range(50, 450) * 0.1);
+    rx_rst_n = 1'b1;
+    rx_idle(4);
+
+    #(DROP_LATENCY);
+    ring.capture_read(word, captured_at);
+    $display("NOTE drop_window: ring first stage at %0.1f ns, count load at %0.1f ns, rx reset at %0.1f ns",
+             first_stage, first_stage + 4.0 * RING_HALF, reset_at);
+    if (int'(word[14:7]) != field_before && int'(word[14:7]) != (field_before + 1) % 256)
+      fail($sformatf("drop window: dropped_bursts %0d after an rx reset in the handshake, expected %0d or %0d",
+                     word[14:7], field_before, (field_before + 1) % 256));
+    drop_field = int'(word[14:7]);
+    check_status(word, captured_at);
+  endtask
+
   // ==========================================================================
   // Latency reference (Interface Specification, section 8)
   // ==========================================================================
@@ -2279,6 +2594,7 @@
       "busy_core":   run_busy_core();
       "ring_config": begin ring_take(); run_ring_config(); end
       "drops":       begin ring_take(); run_drops(); end
+      "drop_window": begin ring_take(); run_drop_window(); end
       default:       fail({"unknown test '", test_name, "'"});
     endcase
     run_ended = 1'b1;
@@ -2294,6 +2610,7 @@
   task automatic main_sequence();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    void'($value$plusargs("status_revision=%d", status_revision));
 
     // LANES sets the symbol period and comes from the run, never from the design
     if (!$value$plusargs("lanes=%d", lanes) || (lanes != 4 && lanes != 8)) begin
