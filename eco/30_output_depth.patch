--- a/rtl/tde.sv
+++ b/rtl/tde.sv
@@ -4,9 +4,9 @@
 
 // Words that each output stream holds, its output register included. The blend begins a word of
 // eight pixels only with eight credits, so either stream can run 32 words ahead of the other from
-// every state only with 39. The frozen releases keep 32, and with it their netlists.
+// every state only with 39.
 `ifndef TDE_OUTPUT_DEPTH
-`define TDE_OUTPUT_DEPTH 32
+`define TDE_OUTPUT_DEPTH 39
 `endif
 
 module tde
