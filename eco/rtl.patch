Release 2.1.1, RTL. The core's held status copy has no reset, and the ring's
status map gains last_modulation in bit 50 and the revision 1 in bits
63:60. Applied with patch -p1 from the repository root.

--- a/rtl/burst_control.sv
+++ b/rtl/burst_control.sv
@@ -113,9 +113,6 @@
       fe_done_seen     <= 1'b0;
       eq_done_seen     <= 1'b0;
       status_request   <= 1'b0;
-      status_phase     <= 1'b0;
-      status_symbols   <= '0;
-      status_frequency <= '0;
     end else begin
       fe_start <= 1'b0;
       eq_start <= 1'b0;
@@ -165,10 +162,7 @@
         // Wait for the last word to reach the output FIFO
         DRAIN: begin
           if (so_idle) begin
-            status_phase     <= fe_phase;
-            status_symbols   <= n_symbols;
-            status_frequency <= fe_frequency;
-            state            <= STATUS;
+            state <= STATUS;
           end
         end
 
@@ -198,4 +192,17 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Status held for the ring
+  // --------------------------------------------------------------------------
+  // The copy has no reset, so a core reset that falls while the ring is
+  // taking the request cannot clear the figures under it.
+  always_ff @(posedge clk) begin
+    if (state == DRAIN && so_idle) begin
+      status_phase     <= fe_phase;
+      status_symbols   <= n_symbols;
+      status_frequency <= fe_frequency;
+    end
+  end
+
 endmodule
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -30,8 +30,9 @@
   input  logic [7:0]  drop_count
 );
 
-  localparam int      RING_LENGTH  = 64;
-  localparam config_t CONFIG_RESET = '{
+  localparam int         RING_LENGTH  = 64;
+  localparam logic [3:0] REVISION     = 4'd1;
+  localparam config_t    CONFIG_RESET = '{
     phase_mode:  1'b0,
     freq_enable: 1'b1,
     bm_shift:    4'd2,
@@ -107,6 +108,7 @@
   logic        last_phase;
   logic [9:0]  last_symbols;
   logic [15:0] last_frequency;
+  logic        last_modulation;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -115,12 +117,14 @@
       last_phase       <= 1'b0;
       last_symbols     <= '0;
       last_frequency   <= '0;
+      last_modulation  <= 1'b0;
     end else if (status_request_synced && !status_ack) begin
       status_ack       <= 1'b1;
       completed_bursts <= completed_bursts + 8'd1;
       last_phase       <= status_phase;
       last_symbols     <= status_symbols;
       last_frequency   <= status_frequency;
+      last_modulation  <= snapshot.modulation;
     end else if (!status_request_synced && status_ack) begin
       status_ack       <= 1'b0;
     end
@@ -144,7 +148,9 @@
   logic [RING_LENGTH-1:0] capture_word;
 
   assign capture_word = {
-    14'd0,
+    REVISION,
+    9'd0,
+    last_modulation,
     last_frequency,
     last_symbols,
     last_phase,
