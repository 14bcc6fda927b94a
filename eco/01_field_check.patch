--- a/rtl/crop_load.sv
+++ b/rtl/crop_load.sv
@@ -28,7 +28,7 @@
     logic [3:0] used;
     logic legal;
     count = field[10:8];
-    legal = (count != 3'd0) && (count <= 3'd4);
+    legal = (count != 3'd0) && (count <= 3'd4) && (field[15:11] == 5'd0);
     used = '0;
     for (int s = 0; s < 4; s++) begin
       if ({1'b0, field[2*s +: 2]} >= count) begin
@@ -44,7 +44,7 @@
     return legal;
   endfunction
 
-  // Replace illegal fields and clear reserved bits
+  // Replace illegal fields
   function automatic logic [WORD_BITS-1:0] repair(input logic [WORD_BITS-1:0] word);
     logic [WORD_BITS-1:0] result;
     for (int p = 0; p < 4; p++) begin
