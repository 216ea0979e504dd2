--- a/tb/column_tb.sv
+++ b/tb/column_tb.sv
@@ -103,6 +103,8 @@
     function automatic logic [255:0] packet(int kind);
         logic [255:0] beat;
         beat = random_beat();
+        // A reserved bit set is an error of its own
+        beat[255:239] = '0;
         case (kind)
             TILE_BEGIN: beat[3:0] = 4'd1;
             TILE_END: beat[3:0] = 4'd5;
