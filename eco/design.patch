--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "ldpc_dec",
   "files": [
-    "rtl/ldpc_pkg.sv",
-    "rtl/ldpc_code_pkg.sv",
-    "rtl/clk_gate.sv",
-    "rtl/reset_reg.sv",
-    "rtl/skid_buffer.sv",
-    "rtl/event_pulse.sv",
-    "rtl/ram_1r1w_128x64.sv",
-    "rtl/llr_gen.sv",
-    "rtl/load_ctrl.sv",
-    "rtl/vn_lane.sv",
-    "rtl/presort.sv",
-    "rtl/bubble_cn.sv",
-    "rtl/wb_lane.sv",
-    "rtl/cnu.sv",
-    "rtl/cnu_feed.sv",
-    "rtl/sym_port.sv",
-    "rtl/msg_port.sv",
-    "rtl/sched.sv",
-    "rtl/dec_out.sv",
-    "rtl/axil_regs.sv",
-    "rtl/ldpc_dec.sv"
+    "build/eco1/source/rtl/ldpc_pkg.sv",
+    "build/eco1/source/rtl/ldpc_code_pkg.sv",
+    "build/eco1/source/rtl/clk_gate.sv",
+    "build/eco1/source/rtl/reset_reg.sv",
+    "build/eco1/source/rtl/skid_buffer.sv",
+    "build/eco1/source/rtl/event_pulse.sv",
+    "build/eco1/source/rtl/ram_1r1w_128x64.sv",
+    "build/eco1/source/rtl/llr_gen.sv",
+    "build/eco1/source/rtl/load_ctrl.sv",
+    "build/eco1/source/rtl/vn_lane.sv",
+    "build/eco1/source/rtl/presort.sv",
+    "build/eco1/source/rtl/bubble_cn.sv",
+    "build/eco1/source/rtl/wb_lane.sv",
+    "build/eco1/source/rtl/cnu.sv",
+    "build/eco1/source/rtl/cnu_feed.sv",
+    "build/eco1/source/rtl/sym_port.sv",
+    "build/eco1/source/rtl/msg_port.sv",
+    "build/eco1/source/rtl/sched.sv",
+    "build/eco1/source/rtl/dec_out.sv",
+    "build/eco1/source/rtl/axil_regs.sv",
+    "build/eco1/source/rtl/ldpc_dec.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,11 +51,11 @@
   "bench": {
     "top": "ldpc_dec_tb",
     "files": [
-      "tb/ldpc_dec_tb.sv"
+      "build/eco1/source/tb/ldpc_dec_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/source/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
