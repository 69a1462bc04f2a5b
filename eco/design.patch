--- a/design.json
+++ b/design.json
@@ -16,7 +16,7 @@
     "rtl/l1d_store_buffer.sv",
     "rtl/l1d_miss_queue.sv",
     "rtl/l1d_replacement.sv",
-    "rtl/l1d_ahb_regs.sv",
+    "build/eco/src/rtl/l1d_ahb_regs.sv",
     "rtl/l1d_sensor_if.sv",
     "rtl/toliara_l1d.sv"
   ],
@@ -48,8 +48,8 @@
   "bench": {
     "top": "toliara_l1d_tb",
     "files": [
-      "tb/l1d_bench_pkg.sv",
-      "tb/toliara_l1d_tb.sv"
+      "build/eco/src/tb/l1d_bench_pkg.sv",
+      "build/eco/src/tb/toliara_l1d_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -58,7 +58,7 @@
       "+test=workload",
       "+test=latency",
       "+test=resets",
-      "+test=sensor+forwarding",
+      "+test=sensor+forwarding+alarm_seen",
       "+test=review",
       "+test=random +seed=1",
       "+test=random +seed=2",
--- a/design_1ghz.json
+++ b/design_1ghz.json
@@ -16,7 +16,7 @@
     "rtl/l1d_store_buffer.sv",
     "rtl/l1d_miss_queue.sv",
     "rtl/l1d_replacement.sv",
-    "rtl/l1d_ahb_regs.sv",
+    "build/eco/src/rtl/l1d_ahb_regs.sv",
     "rtl/l1d_sensor_if.sv",
     "rtl/toliara_l1d.sv"
   ],
@@ -48,8 +48,8 @@
   "bench": {
     "top": "toliara_l1d_tb",
     "files": [
-      "tb/l1d_bench_pkg.sv",
-      "tb/toliara_l1d_tb.sv"
+      "build/eco/src/tb/l1d_bench_pkg.sv",
+      "build/eco/src/tb/toliara_l1d_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -58,7 +58,7 @@
       "+test=workload",
       "+test=latency",
       "+test=resets",
-      "+test=sensor+forwarding",
+      "+test=sensor+forwarding+alarm_seen",
       "+test=review",
       "+test=random +seed=1",
       "+test=random +seed=2",
