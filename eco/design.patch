--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "sfb",
   "files": [
-    "rtl/*.sv"
+    "build/eco/src/rtl/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -31,8 +31,8 @@
   "bench": {
     "top": "sfb_tb",
     "files": [
-      "tb/sfb_tb_pkg.sv",
-      "tb/sfb_tb.sv"
+      "build/eco/src/tb/sfb_tb_pkg.sv",
+      "build/eco/src/tb/sfb_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -65,7 +65,7 @@
   "flow": {
     "config": "Makefile",
     "sdc": [
-      "constraints/func.sdc"
+      "build/eco/src/constraints/func.sdc"
     ]
   },
   "goal": {
