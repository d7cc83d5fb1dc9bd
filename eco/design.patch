--- a/design.json
+++ b/design.json
@@ -1,29 +1,29 @@
 {
   "top": "dpfe",
   "files": [
-    "rtl/dpfe_pkg.sv",
-    "rtl/dpfe_afout.sv",
-    "rtl/dpfe_afout_read.sv",
-    "rtl/dpfe_afout_write.sv",
-    "rtl/dpfe_clock_gate.sv",
-    "rtl/dpfe_combine.sv",
-    "rtl/dpfe_corr.sv",
-    "rtl/dpfe_corr_lanes.sv",
-    "rtl/dpfe_corr_window.sv",
-    "rtl/dpfe_gain.sv",
-    "rtl/dpfe_gain_distance.sv",
-    "rtl/dpfe_gain_fifo.sv",
-    "rtl/dpfe_gain_lane.sv",
-    "rtl/dpfe_gain_sequencer.sv",
-    "rtl/dpfe_gain_sqrt.sv",
-    "rtl/dpfe_packet.sv",
-    "rtl/dpfe_reset_sync.sv",
-    "rtl/dpfe_sram_256x128.sv",
-    "rtl/dpfe_sram_256x256.sv",
-    "rtl/dpfe_sram_256x64.sv",
-    "rtl/dpfe_stats.sv",
-    "rtl/dpfe_sync.sv",
-    "rtl/dpfe.sv"
+    "build/eco/src/rtl/dpfe_pkg.sv",
+    "build/eco/src/rtl/dpfe_afout.sv",
+    "build/eco/src/rtl/dpfe_afout_read.sv",
+    "build/eco/src/rtl/dpfe_afout_write.sv",
+    "build/eco/src/rtl/dpfe_clock_gate.sv",
+    "build/eco/src/rtl/dpfe_combine.sv",
+    "build/eco/src/rtl/dpfe_corr.sv",
+    "build/eco/src/rtl/dpfe_corr_lanes.sv",
+    "build/eco/src/rtl/dpfe_corr_window.sv",
+    "build/eco/src/rtl/dpfe_gain.sv",
+    "build/eco/src/rtl/dpfe_gain_distance.sv",
+    "build/eco/src/rtl/dpfe_gain_fifo.sv",
+    "build/eco/src/rtl/dpfe_gain_lane.sv",
+    "build/eco/src/rtl/dpfe_gain_sequencer.sv",
+    "build/eco/src/rtl/dpfe_gain_sqrt.sv",
+    "build/eco/src/rtl/dpfe_packet.sv",
+    "build/eco/src/rtl/dpfe_reset_sync.sv",
+    "build/eco/src/rtl/dpfe_sram_256x128.sv",
+    "build/eco/src/rtl/dpfe_sram_256x256.sv",
+    "build/eco/src/rtl/dpfe_sram_256x64.sv",
+    "build/eco/src/rtl/dpfe_stats.sv",
+    "build/eco/src/rtl/dpfe_sync.sv",
+    "build/eco/src/rtl/dpfe.sv"
   ],
   "inc": [],
   "clocks": [
@@ -53,31 +53,31 @@
   "bench": {
     "top": "dpfe_tb",
     "files": [
-      "tb/dpfe_tb.sv"
+      "build/eco/src/tb/dpfe_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=pix_reset",
-      "+test=af_reset",
-      "+test=packets",
-      "+test=new_set",
+      "+test=workload +then=swap_workload",
+      "+test=pix_reset +then=swap_pix_reset",
+      "+test=af_reset +then=swap_af_reset,readback_train +missing_readback_train=gap-readback +af_period_ns_readback_train=2.51",
+      "+test=packets +then=swap_frames",
+      "+test=new_set +then=readback_full_gap +missing_readback_full_gap=window,gap-readback",
-      "+test=geometry",
+      "+test=geometry +then=readback_double_gap,readback_short_highs +missing_readback_double_gap=window,gap-readback +ready_af_readback_double_gap +missing_readback_short_highs=window,gap-readback",
-      "+test=extremes",
-      "+test=ready_gap",
-      "+test=markers",
-      "+test=readback_queue",
-      "+test=zone_tail",
-      "+test=record_enables"
+      "+test=extremes +then=readback_gaps +missing_readback_gaps=gap-readback",
+      "+test=ready_gap +then=readback_band_end +missing_readback_band_end=gap-readback",
+      "+test=markers +then=readback_train +missing_readback_train=gap-readback",
+      "+test=readback_queue +then=readback_gap,readback_after_gap +missing_readback_gap=gap-readback +missing_readback_after_gap=window",
+      "+test=zone_tail +then=zone_race,readback_drain +missing_zone_race=overrun",
+      "+test=record_enables +then=readback_train +missing_readback_train=gap-readback +af_period_ns_readback_train=2.48"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/dpfe_model.py",
+  "model": "build/eco/src/model/dpfe_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64",
