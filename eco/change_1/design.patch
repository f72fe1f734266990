--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "mudanjiang_idc",
   "files": [
-    "rtl/idc_pkg.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sync_cell.sv",
-    "rtl/clock_gate.sv",
-    "rtl/tie_cell.sv",
-    "rtl/sram_128x64.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_256x32.sv",
-    "rtl/cdc_fifo.sv",
-    "rtl/schedule_port.sv",
-    "rtl/timeline.sv",
-    "rtl/window_tracker.sv",
-    "rtl/symbol_timer.sv",
-    "rtl/window_predictor.sv",
-    "rtl/mask_writer.sv",
-    "rtl/mask_store.sv",
-    "rtl/llr_lookup.sv",
-    "rtl/soft_bit_lane.sv",
-    "rtl/ring_node.sv",
-    "rtl/register_bridge.sv",
-    "rtl/mudanjiang_idc.sv"
+    "build/a1/change_1/rtl/idc_pkg.sv",
+    "build/a1/change_1/rtl/reset_sync.sv",
+    "build/a1/change_1/rtl/sync_cell.sv",
+    "build/a1/change_1/rtl/clock_gate.sv",
+    "build/a1/change_1/rtl/tie_cell.sv",
+    "build/a1/change_1/rtl/sram_128x64.sv",
+    "build/a1/change_1/rtl/sram_256x64.sv",
+    "build/a1/change_1/rtl/sram_256x32.sv",
+    "build/a1/change_1/rtl/cdc_fifo.sv",
+    "build/a1/change_1/rtl/schedule_port.sv",
+    "build/a1/change_1/rtl/timeline.sv",
+    "build/a1/change_1/rtl/window_tracker.sv",
+    "build/a1/change_1/rtl/symbol_timer.sv",
+    "build/a1/change_1/rtl/window_predictor.sv",
+    "build/a1/change_1/rtl/mask_writer.sv",
+    "build/a1/change_1/rtl/mask_store.sv",
+    "build/a1/change_1/rtl/llr_lookup.sv",
+    "build/a1/change_1/rtl/soft_bit_lane.sv",
+    "build/a1/change_1/rtl/ring_node.sv",
+    "build/a1/change_1/rtl/register_bridge.sv",
+    "build/a1/change_1/rtl/mudanjiang_idc.sv"
   ],
   "inc": [],
   "clocks": [
@@ -61,12 +61,15 @@
   "bench": {
     "top": "mudanjiang_idc_tb",
     "files": [
-      "tb/ring_master.sv",
-      "tb/mudanjiang_idc_tb.sv"
+      "build/a1/change_1/tb/ring_master.sv",
+      "build/a1/change_1/tb/mudanjiang_idc_tb.sv"
     ],
     "inc": [],
+    "defines": {
+      "CASE_ROOT": "\"build/a1/change_1/\""
+    },
     "data": [
-      "tests/cases"
+      "build/a1/change_1/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -82,7 +85,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/idc_model.py",
+  "model": "build/a1/change_1/model/idc_model.py",
   "macros": [
     "fakeram7_128x64",
     "fakeram_256x64",
