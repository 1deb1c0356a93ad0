Release 2.1.1, clock-stop bench. The status lines of the copy's cases carry
the revision and the modulation, and the status word reads revision 1 in
bits 63:60 and last_modulation in bit 50. Applied with patch -p1 from the
repository root.

--- a/tb/clock_stop_tb.sv
+++ b/tb/clock_stop_tb.sv
@@ -247,7 +247,7 @@
   logic [25:0] rx_mem      [MAX_SAMPLES];
   logic [33:0] dsp_mem     [MAX_WORDS];
   logic [39:0] bursts_mem  [MAX_BURSTS];
-  logic [27:0] status_mem  [MAX_BURSTS];
+  logic [31:0] status_mem  [MAX_BURSTS];
   int          burst_total = 0;
   int          burst_samples      [MAX_BURSTS];
   int          burst_sample_start [MAX_BURSTS];
@@ -420,8 +420,8 @@
     int reports;
 
     captures++;
-    if (word[63:50] !== '0)
-      fail($sformatf("status bits 63:50 not 0: %016x", word));
+    if (word[63:60] !== 4'd1 || word[59:51] !== '0)
+      fail($sformatf("status bits 63:51 not revision 1 and zero: %016x", word));
     if (word[6:0] !== ring_config_now)
       fail($sformatf("configuration read-back %02x, expected %02x", word[6:0], ring_config_now));
     if (word[14:7] !== 8'd0)
@@ -436,13 +436,14 @@
     end
     if (reports > 0) begin
       int          e;
-      logic [27:0] status;
+      logic [31:0] status;
       e      = status_next + reports - 1;
       status = status_mem[entry_burst[e]];
       if (int'(word[33:24]) != int'(status[26:17]) || word[23] !== status[27] ||
-          word[49:34] !== status[15:0])
-        fail($sformatf("entry %0d status N %0d phase %0d frequency %04x, expected %0d %0d %04x", e,
-                       word[33:24], word[23], word[49:34], status[26:17], status[27], status[15:0]));
+          word[49:34] !== status[15:0] || word[50] !== status[16])
+        fail($sformatf("entry %0d status N %0d phase %0d frequency %04x modulation %0d, expected %0d %0d %04x %0d",
+                       e, word[33:24], word[23], word[49:34], word[50], status[26:17], status[27], status[15:0],
+                       status[16]));
       entry_status_seen[e] = 1'b1;
       status_next += reports;
     end
