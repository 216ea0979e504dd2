--- a/rtl/rast_input.sv
+++ b/rtl/rast_input.sv
@@ -6,7 +6,7 @@
 // take the packet: triangles go to the descriptor register for the raster,
 // STATE waits for the raster and depth units to drain, and TILE_BEGIN waits
 // until the previous tile has been resolved. Refused packets are dropped with
-// an error pulse.
+// an error pulse, as are beats with a reserved bit set.
 module rast_input (
     input  logic               clk,
     input  logic               reset,
@@ -14,10 +14,8 @@
 
     input  logic               tiler_valid,
     output logic               tiler_ready,
-    // Packets use bits 238:0 of a beat
-    /* verilator lint_off UNUSEDSIGNAL */
+    // Packets use bits 238:0 of a beat, bits 255:239 are reserved
     input  logic [255:0]       tiler_data,
-    /* verilator lint_on UNUSEDSIGNAL */
 
     output logic               triangle_valid,
     input  logic               triangle_ready,
@@ -94,6 +92,7 @@
     logic port_open;
     logic port_begin;
     logic port_refuse;
+    logic port_reserved;
 
     assign port_type = tiler_data[3:0];
     assign port_begin = accept & ~port_plane & (port_type == 4'd1) & ~port_open;
@@ -103,6 +102,8 @@
         | (port_type > 4'd5)
         | (((port_type == 4'd3) | (port_type == 4'd4) | (port_type == 4'd5)) & ~port_open)
         | ((port_type == 4'd1) & port_open));
+    // Reserved bits are checked on every accepted beat, plane beats too
+    assign port_reserved = accept & (|tiler_data[255:BeatBits]);
     assign closing_next = (closing | port_end) & ~closing_clear;
 
     always_ff @(posedge clk) begin
@@ -129,7 +130,7 @@
                 port_open <= 1'b0;
             end
             closing <= closing_next;
-            input_error <= port_refuse;
+            input_error <= port_refuse | port_reserved;
         end
     end
 
