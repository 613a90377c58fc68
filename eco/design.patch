--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "gibbon_ske",
   "files": [
-    "rtl/ske_pkg.sv",
-    "rtl/ske_sync.sv",
-    "rtl/ske_reset_mux.sv",
-    "rtl/ske_clock_gate.sv",
-    "rtl/ske_sram_sp256x32.sv",
-    "rtl/ske_sram_1r1w128x64.sv",
-    "rtl/ske_sram_sp256x64.sv",
-    "rtl/ske_passthrough.sv",
-    "rtl/ske_capture.sv",
-    "rtl/ske_bank_array.sv",
-    "rtl/ske_fft.sv",
-    "rtl/ske_lane.sv",
-    "rtl/ske_accumulate.sv",
-    "rtl/ske_solver.sv",
-    "rtl/ske_fit.sv",
-    "rtl/ske_sequencer.sv",
-    "rtl/ske_regs.sv",
-    "rtl/gibbon_ske.sv"
+    "build/metal_eco/src/rtl/ske_pkg.sv",
+    "build/metal_eco/src/rtl/ske_sync.sv",
+    "build/metal_eco/src/rtl/ske_reset_mux.sv",
+    "build/metal_eco/src/rtl/ske_clock_gate.sv",
+    "build/metal_eco/src/rtl/ske_sram_sp256x32.sv",
+    "build/metal_eco/src/rtl/ske_sram_1r1w128x64.sv",
+    "build/metal_eco/src/rtl/ske_sram_sp256x64.sv",
+    "build/metal_eco/src/rtl/ske_passthrough.sv",
+    "build/metal_eco/src/rtl/ske_capture.sv",
+    "build/metal_eco/src/rtl/ske_bank_array.sv",
+    "build/metal_eco/src/rtl/ske_fft.sv",
+    "build/metal_eco/src/rtl/ske_lane.sv",
+    "build/metal_eco/src/rtl/ske_accumulate.sv",
+    "build/metal_eco/src/rtl/ske_solver.sv",
+    "build/metal_eco/src/rtl/ske_fit.sv",
+    "build/metal_eco/src/rtl/ske_sequencer.sv",
+    "build/metal_eco/src/rtl/ske_regs.sv",
+    "build/metal_eco/src/rtl/gibbon_ske.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,9 +48,9 @@
   "bench": {
     "top": "gibbon_ske_tb",
     "files": [
-      "tb/gibbon_ske_ahb_checker.sv",
-      "tb/gibbon_ske_monitor_checker.sv",
-      "tb/gibbon_ske_tb.sv"
+      "build/metal_eco/src/tb/gibbon_ske_ahb_checker.sv",
+      "build/metal_eco/src/tb/gibbon_ske_monitor_checker.sv",
+      "build/metal_eco/src/tb/gibbon_ske_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -68,7 +68,8 @@
       "+test=resets +reset=both",
       "+test=regs",
       "+test=results +names=band_50,band_65,band_80,band_90,band_pilot,band_floor,band_edge,band_strong",
-      "+test=band"
+      "+test=band",
+      "+test=abort"
     ]
   },
   "spec": "doc/specification.rst",
