Release 2.1.1, model. The status line of the cases carries the revision in
bits 31:28 and the burst's modulation in bit 16. Applied with patch -p1 from
the repository root.

--- a/model/struvite_model.py
+++ b/model/struvite_model.py
@@ -11,6 +11,9 @@
 MASK12 = 0xFFF
 DEFAULT_BM_SHIFT = 2
 
+# Ring status bits 63:60 (Interface Specification, section 5.3)
+STATUS_REVISION = 1
+
 
 # ----------------------------------------------------------------------------
 # Configuration field (ring bits 6:0)
@@ -88,6 +91,7 @@
         "phase": front["phase"],
         "n_symbols": n_symbols,
         "freq_word": front["freq_word"] & 0xFFFF,
+        "modulation": fields["modulation"],
     }
     return {
         "count": count,
@@ -99,6 +103,12 @@
     }
 
 
+def status_line(status):
+    """Status line of the cases: 31:28 revision, 27 phase, 26:17 N, 16 modulation, 15:0 frequency."""
+    return ((STATUS_REVISION << 28) | (status["phase"] << 27) | (status["n_symbols"] << 17)
+            | (status["modulation"] << 16) | status["freq_word"])
+
+
 # ----------------------------------------------------------------------------
 # Burst framing and drop rules
 # ----------------------------------------------------------------------------
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -140,9 +140,7 @@
         for word in words:
             dsp_lines.append(hex_line((word["first"] << 33) | (word["last"] << 32) | word["data"], 34))
 
-        status = result["status"]
-        status_lines.append(hex_line(
-            (status["phase"] << 27) | (status["n_symbols"] << 17) | status["freq_word"], 28))
+        status_lines.append(hex_line(struvite_model.status_line(result["status"]), 32))
 
         if spec["spike"] is not None:
             disturbed_lines.append(hex_line(spec["spike"][0], 10))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -161,6 +161,19 @@
         assert result["equalizer"]["symbols"] == made["values"]
 
 
+def test_status_line():
+    for modulation in (QPSK, APSK):
+        made = generator.make_burst(modulation, 64, 41 + modulation, freq=0.004, phase=1)
+        config = struvite_model.config_bits(modulation=modulation)
+        result = struvite_model.run_burst(made["samples"], config)
+        line = struvite_model.status_line(result["status"])
+        assert line >> 28 == struvite_model.STATUS_REVISION == 1
+        assert (line >> 27) & 1 == 1
+        assert (line >> 17) & 0x3FF == 64
+        assert (line >> 16) & 1 == modulation
+        assert line & 0xFFFF == result["status"]["freq_word"]
+
+
 def test_vectors_regenerate():
     with tempfile.TemporaryDirectory() as folder:
         subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_vectors.py"), "--out", folder],
