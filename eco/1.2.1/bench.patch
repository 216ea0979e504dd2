diff --git a/model/rast_model.sv b/model/rast_model.sv
index 1c8961c..b67290f 100644
--- a/model/rast_model.sv
+++ b/model/rast_model.sv
@@ -81,6 +81,11 @@ package rast_model_pkg;
         return z;
     endfunction
 
+    // Bits 255:239 of a tiler beat are reserved
+    function automatic bit reserved_set(logic [255:0] beat);
+        return beat[255:239] != '0;
+    endfunction
+
     function automatic bit [7:0] resolve_channel(bit [7:0] c0, bit [7:0] c1, bit [7:0] c2, bit [7:0] c3);
         int sum;
         sum = c0 + c1 + c2 + c3 + 2;
@@ -189,6 +194,9 @@ package rast_model_pkg;
 
         // Whether a beat offered now would raise the error event
         function bit beat_raises_error(logic [255:0] beat);
+            if (reserved_set(beat)) begin
+                return 1'b1;
+            end
             if (plane_due) begin
                 return !plane_tile_open;
             end
@@ -203,15 +211,20 @@ package rast_model_pkg;
         endfunction
 
         // One accepted tiler beat. Returns a message when the block should
-        // not have accepted it.
+        // not have accepted it. A beat counts one error at most, and a
+        // type-4 triangle with no tile open counts its error at the first
+        // beat.
         function string tiler_beat(logic [255:0] beat);
             string message;
+            bit refused;
             message = "";
+            refused = 1'b0;
             if (plane_due) begin
                 plane_due = 1'b0;
                 if (plane_tile_open) begin
                     triangle(first_beat, longint'($signed(beat[39:0])), longint'($signed(beat[71:40])), longint'($signed(beat[103:72])));
-                end else begin
+                end
+                if (reserved_set(beat)) begin
                     errors++;
                 end
                 return message;
@@ -220,7 +233,7 @@ package rast_model_pkg;
             case (beat[3:0])
                 4'd1: begin
                     if (tile_open) begin
-                        errors++;
+                        refused = 1'b1;
                     end else if (tile_live) begin
                         message = $sformatf("TILE_BEGIN (packet %0d) accepted before the last L2 beat of tile (%0d, %0d)", packets, tile_x, tile_y);
                         begin_tile(beat);
@@ -244,13 +257,14 @@ package rast_model_pkg;
                     if (tile_open) begin
                         triangle(beat, longint'(beat[238:215]) * 256, 0, 0);
                     end else begin
-                        errors++;
+                        refused = 1'b1;
                     end
                 end
                 4'd4: begin
                     plane_due = 1'b1;
                     plane_tile_open = tile_open;
                     first_beat = beat;
+                    refused = !tile_open;
                 end
                 4'd5: begin
                     if (tile_open) begin
@@ -258,13 +272,16 @@ package rast_model_pkg;
                         tile_ended = 1'b1;
                         try_resolve();
                     end else begin
-                        errors++;
+                        refused = 1'b1;
                     end
                 end
                 default: begin
-                    errors++;
+                    refused = 1'b1;
                 end
             endcase
+            if (refused || reserved_set(beat)) begin
+                errors++;
+            end
             return message;
         endfunction
 
diff --git a/tb/moraine_rast_tb.sv b/tb/moraine_rast_tb.sv
index 00dff45..5b2d301 100644
--- a/tb/moraine_rast_tb.sv
+++ b/tb/moraine_rast_tb.sv
@@ -117,14 +117,21 @@ package rast_bench_pkg;
             return low + int'($urandom_range(32'(high - low), 0));
         endfunction
 
+        // Reserved bits 255:239 stay clear, since any of them raises the
+        // error event
         function logic [255:0] random_bits();
             logic [255:0] bits;
             for (int i = 0; i < 8; i++) begin
                 bits[32 * i +: 32] = $urandom;
             end
+            bits[255:239] = '0;
             return bits;
         endfunction
 
+        function bit [16:0] random_reserved();
+            return 17'(pick(1, 17'h1FFFF));
+        endfunction
+
         // ------------------------------------------------------------------
         // Packets
 
@@ -215,6 +222,11 @@ package rast_bench_pkg;
             tiler_queue.push_back(item);
         endfunction
 
+        // Reserved bits on the beat queued last
+        function void reserve_last(bit [16:0] bits);
+            tiler_queue[tiler_queue.size() - 1].data[255:239] = bits;
+        endfunction
+
         function void push_tile_begin(int x, int y, bit [23:0] clear_depth, bit [7:0] clear_stencil, bit [31:0] clear_color, int gap = 0);
             tile_x_now = x;
             tile_y_now = y;
@@ -832,6 +844,8 @@ module moraine_rast_tb;
     int          last_tiler_transfer;
     int          last_tiler_error;
     int          plane_first_cycle;
+    int          reserved_transfer;
+    int          reserved_held;
 
     // Shader core
     held_quad_t shader_held [$];
@@ -1207,6 +1221,13 @@ module moraine_rast_tb;
             rel = cycle - rst_start;
         end
 
+        // A beat taken while the head is stalled fills the skid buffer, and
+        // tiler_ready falls on the next cycle. A TILE_END closes the port in
+        // the same way, so it does not count.
+        if (cycle == reserved_transfer + 1 && !rst_running && tiler_ready === 1'b0 && !model.tile_ended) begin
+            reserved_held++;
+        end
+
         // Tiler
         if (rst_running && rel == 10) begin
             tiler_valid = 1'b0;
@@ -1214,7 +1235,9 @@ module moraine_rast_tb;
         end
         if (!tiler_valid) begin
             if (window) begin
+                // Reserved bits are set because a beat in reset must raise nothing
                 tiler_data = stim.beat_tile_begin(stim.pick(0, 255), stim.pick(0, 255), 0, 0, 0);
+                tiler_data[255:239] = '1;
                 tiler_valid = 1'b1;
                 tiler_stale = 1'b1;
             end else if (stim.tiler_queue.size() > 0 && !focus_off(TILER) && cycle >= stray_guard_until && !stray_request) begin
@@ -1420,27 +1443,29 @@ module moraine_rast_tb;
                     fail(message);
                 end
                 // A two-beat triangle with no tile open may raise its error at
-                // either beat, so its window stays open until the second
-                if (model.plane_due) begin
-                    plane_first_cycle = cycle;
-                    if (!model.plane_tile_open) begin
-                        expect_pulse(pending_error, cycle + 1);
-                        pending_error[pending_error.size() - 1].latest = cycle + 100000;
-                        last_tiler_error = cycle;
+                // either beat, so its window stays open until the second. A
+                // reserved bit on the first beat ties the error to that beat.
+                if (second_beat) begin
+                    foreach (pending_error[i]) begin
+                        if (pending_error[i].cause == plane_first_cycle && pending_error[i].latest > cycle + 5) begin
+                            pending_error[i].latest = cycle + 5;
+                            last_tiler_error = cycle;
+                        end
                     end
                 end
                 if (model.errors != errors_before) begin
-                    if (second_beat) begin
-                        foreach (pending_error[i]) begin
-                            if (pending_error[i].cause == plane_first_cycle) begin
-                                pending_error[i].latest = cycle + 5;
-                            end
-                        end
-                    end else begin
-                        expect_pulse(pending_error, cycle + 1);
+                    expect_pulse(pending_error, cycle + 1);
+                    if (model.plane_due && !model.plane_tile_open && !reserved_set(tiler_data)) begin
+                        pending_error[pending_error.size() - 1].latest = cycle + 100000;
                     end
                     last_tiler_error = cycle;
                 end
+                if (model.plane_due) begin
+                    plane_first_cycle = cycle;
+                end
+                if (reserved_set(tiler_data)) begin
+                    reserved_transfer = cycle;
+                end
                 tiler_gap_left = stim.tiler_queue.size() > 0 ? stim.tiler_queue[0].gap : 0;
                 if (trigger_kind == TRIGGER_PLANE && model.plane_due) begin
                     start_reset();
@@ -1608,6 +1633,25 @@ module moraine_rast_tb;
                 bad++;
             end
         end
+        begin
+            // Reserved bits: an unknown type with bit 255 set is one error, and
+            // a STATE with bit 239 set is one error and still takes effect
+            rast_model probe;
+            logic [255:0] beat;
+            probe = new();
+            beat = '0;
+            beat[3:0] = 4'd9;
+            beat[255] = 1'b1;
+            void'(probe.tiler_beat(beat));
+            beat = '0;
+            beat[3:0] = 4'd2;
+            beat[6:4] = LESS;
+            beat[239] = 1'b1;
+            void'(probe.tiler_beat(beat));
+            if (probe.errors != 2 || probe.depth_func != LESS) begin
+                bad++;
+            end
+        end
         if (bad != 0) begin
             fail($sformatf("model arithmetic disagrees with %0d hand-worked cases", bad));
         end
@@ -2125,11 +2169,176 @@ module moraine_rast_tb;
         active_percent[L2] = 100;
         stim.push_random_tile(14, 34, 6, 30);
         wait_idle();
-        errors_expected = 3 + 11 + 1 + 6 + 2 + 8 + 4 + 2 + 1 + 3;
+
+        // Each reserved bit alone on good packets
+        for (int index = 0; index < 17; index++) begin
+            bit [16:0] bits;
+            bits = 17'(1 << index);
+            stim.depth_center = stim.pick(1 << 20, 1 << 23);
+            stim.push_tile_begin(20 + index, 35, 24'hFFFFFF, 8'(stim.pick(0, 3)), $urandom, 4);
+            stim.reserve_last(bits);
+            s = stim.default_state();
+            s.depth_func = index % 2 == 0 ? ALWAYS : LEQUAL;
+            s.blend = index % 2;
+            stim.push_state(s, 4);
+            stim.reserve_last(bits);
+            shape = stim.full_tile_triangle();
+            shape.plane = 1'b0;
+            stim.push_triangle(shape, 4);
+            stim.reserve_last(bits);
+            shape = stim.random_triangle();
+            shape.plane = 1'b1;
+            stim.push(stim.beat_triangle(shape), 4);
+            stim.reserve_last(bits);
+            stim.push(stim.beat_plane(shape), 0);
+            shape = stim.random_triangle();
+            shape.plane = 1'b1;
+            stim.push_triangle(shape, 4);
+            stim.reserve_last(bits);
+            stim.push_tile_end(4);
+            stim.reserve_last(bits);
+        end
+        wait_idle();
+
+        // Reserved bits on refused packets, one error a beat. The plane beat
+        // of a refused triangle raises its own error.
+        shape = stim.random_triangle();
+        shape.plane = 1'b0;
+        stim.push_triangle(shape, 4);
+        stim.reserve_last(stim.random_reserved());
+        shape.plane = 1'b1;
+        stim.push(stim.beat_triangle(shape), 4);
+        stim.reserve_last(stim.random_reserved());
+        stim.push(stim.beat_plane(shape), 0);
+        stim.push(stim.beat_triangle(shape), 4);
+        beat = stim.beat_plane(shape);
+        beat[3:0] = 4'd1;
+        stim.push(beat, 0);
+        stim.reserve_last(stim.random_reserved());
+        stim.push_tile_end(4);
+        stim.reserve_last(stim.random_reserved());
+        for (int type_code = 0; type_code < 16; type_code++) begin
+            if (type_code == 0 || type_code >= 6) begin
+                beat = stim.random_bits();
+                beat[3:0] = 4'(type_code);
+                stim.push(beat, 4);
+                stim.reserve_last(stim.random_reserved());
+            end
+        end
+        stim.push_tile_begin(37, 35, 24'hFFFFFF, 0, $urandom, 4);
+        stim.push(stim.beat_tile_begin(99, 98, 24'h000000, 8'hFF, 32'hFFFFFFFF), 4);
+        stim.reserve_last(stim.random_reserved());
+        for (int i = 0; i < 4; i++) begin
+            stim.push_triangle(stim.random_triangle(), 0);
+            beat = stim.random_bits();
+            beat[3:0] = 4'(i == 0 ? 0 : stim.pick(6, 15));
+            stim.push(beat, 4);
+            stim.reserve_last(stim.random_reserved());
+        end
+        stim.push_tile_end(4);
+        wait_idle();
+
+        // Reserved bits back to back
+        for (int i = 0; i < 8; i++) begin
+            case (i % 4)
+                0: begin
+                    beat = stim.random_bits();
+                    beat[3:0] = 4'(stim.pick(6, 15));
+                    stim.push(beat, 0);
+                end
+                1: stim.push_state(stim.random_state(), 0);
+                2: begin
+                    shape = stim.random_triangle();
+                    shape.plane = 1'b0;
+                    stim.push_triangle(shape, 0);
+                end
+                default: stim.push_tile_end(0);
+            endcase
+            stim.reserve_last(stim.random_reserved());
+        end
+        wait_idle();
+
+        // Reserved bits on beats that wait in the skid buffer behind a STATE,
+        // which holds the head until a full-tile triangle has been tested,
+        // and on the beat that then waits at the port
+        reserved_held = 0;
+        stim.depth_center = 1 << 22;
+        stim.push_tile_begin(38, 35, 24'hFFFFFF, 0, $urandom, 4);
+        for (int i = 0; i < 3; i++) begin
+            shape = stim.full_tile_triangle();
+            shape.plane = 1'b0;
+            stim.push_triangle(shape, 4);
+            s = stim.default_state();
+            s.blend = i % 2;
+            stim.push_state(s, 0);
+            if (i == 2) begin
+                stim.reserve_last(stim.random_reserved());
+            end
+            beat = stim.random_bits();
+            beat[3:0] = 4'(stim.pick(6, 15));
+            shape = stim.random_depth(stim.full_tile_triangle());
+            shape.plane = i == 2;
+            case (i)
+                0: begin
+                    stim.push(stim.beat_triangle(shape), 0);
+                    stim.reserve_last(stim.random_reserved());
+                    stim.push(beat, 0);
+                    stim.reserve_last(stim.random_reserved());
+                end
+                1: begin
+                    stim.push(beat, 0);
+                    stim.reserve_last(stim.random_reserved());
+                    stim.push(stim.beat_triangle(shape), 0);
+                    stim.reserve_last(stim.random_reserved());
+                end
+                default: begin
+                    stim.push(stim.beat_triangle(shape), 0);
+                    stim.reserve_last(stim.random_reserved());
+                    stim.push(stim.beat_plane(shape), 0);
+                    stim.reserve_last(stim.random_reserved());
+                end
+            endcase
+        end
+        stim.push_tile_end(0);
+        wait_idle();
+        if (reserved_held == 0) begin
+            fail("errors: no beat with reserved bits waited in the skid buffer");
+        end
+
+        // Reserved bits offered in reset: first a beat held at the port,
+        // closed for the resolve, then the bench's own beat in the reset window
+        stim.push_random_tile(39, 35, 6, 30);
+        beat = stim.random_bits();
+        beat[3:0] = 4'(stim.pick(6, 15));
+        stim.push(beat, 0);
+        stim.reserve_last(stim.random_reserved());
+        while (!(model.tile_ended && tiler_valid && reserved_set(tiler_data))) begin
+            @(posedge clk);
+        end
+        trigger_kind = TRIGGER_RESOLVE;
+        while (trigger_kind != TRIGGER_NONE || rst_running) begin
+            @(posedge clk);
+        end
+        wait_cycles(stim.pick(10, 40));
+        trigger_cycle = cycle;
+        trigger_kind = TRIGGER_AT;
+        while (trigger_kind != TRIGGER_NONE || rst_running) begin
+            @(posedge clk);
+        end
+        stim.push_tile_begin(40, 35, 24'hFFFFFF, 0, $urandom);
+        stim.reserve_last(stim.random_reserved());
+        shape = stim.random_depth(stim.full_tile_triangle());
+        stim.push_triangle(shape);
+        stim.reserve_last(stim.random_reserved());
+        stim.push_tile_end();
+        wait_idle();
+
+        errors_expected = 3 + 11 + 1 + 6 + 2 + 8 + 4 + 2 + 1 + 3 + 17 * 6 + 16 + 5 + 8 + 7 + 2;
         if (model.errors != errors_expected) begin
             fail($sformatf("errors: the model counted %0d error events, the run makes %0d", model.errors, errors_expected));
         end
-        $display("errors: %0d error events, %0d of them stray returns", model.errors, model.strays);
+        $display("errors: %0d error events, %0d of them stray returns, %0d beats with reserved bits held in the skid buffer",
+            model.errors, model.strays, reserved_held);
     endtask
 
     task automatic run_random();
@@ -2193,6 +2402,8 @@ module moraine_rast_tb;
         last_tiler_transfer = -100;
         last_tiler_error = -100;
         plane_first_cycle = 0;
+        reserved_transfer = -100;
+        reserved_held = 0;
         latency_min = 2;
         latency_max = 10;
         shader_hold = 1'b0;
