--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "sfb",
   "files": [
-    "build/eco/src/rtl/*.sv"
+    "build/rev1_3/src/rtl/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -31,8 +31,8 @@
   "bench": {
     "top": "sfb_tb",
     "files": [
-      "build/eco/src/tb/sfb_tb_pkg.sv",
-      "build/eco/src/tb/sfb_tb.sv"
+      "build/rev1_3/src/tb/sfb_tb_pkg.sv",
+      "build/rev1_3/src/tb/sfb_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -65,7 +65,7 @@
   "flow": {
     "config": "Makefile",
     "sdc": [
-      "build/eco/src/constraints/func.sdc"
+      "build/rev1_3/src/constraints/func.sdc"
     ]
   },
   "goal": {
