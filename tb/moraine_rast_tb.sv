// Self-checking top-level testbench of moraine_rast

// Stimulus for the testbench. The generators are class methods so that the
// simulator compiles each of them once instead of expanding it at every call.
package rast_bench_pkg;

    import rast_model_pkg::*;

    localparam int TILER = 0;
    localparam int QUAD = 1;
    localparam int COLOR = 2;
    localparam int L2 = 3;

    localparam int QUAD_RANDOM = 0;
    localparam int QUAD_TOGGLE = 1;
    localparam int QUAD_EVERY_TWO = 2;

    localparam int COLORS_RANDOM = 0;
    localparam int COLORS_MID_ALPHA = 1;
    localparam int COLORS_DIV255 = 2;

    localparam int MASK_FULL = 0;
    localparam int MASK_MIXED = 1;

    localparam int TRIGGER_NONE = 0;
    localparam int TRIGGER_LINK = 1;
    localparam int TRIGGER_PLANE = 2;
    localparam int TRIGGER_RESOLVE = 3;
    localparam int TRIGGER_AT = 4;

    localparam bit [2:0] NEVER = 3'd0;
    localparam bit [2:0] LESS = 3'd1;
    localparam bit [2:0] EQUAL = 3'd2;
    localparam bit [2:0] LEQUAL = 3'd3;
    localparam bit [2:0] GREATER = 3'd4;
    localparam bit [2:0] NOTEQUAL = 3'd5;
    localparam bit [2:0] GEQUAL = 3'd6;
    localparam bit [2:0] ALWAYS = 3'd7;

    localparam bit [2:0] KEEP = 3'd0;
    localparam bit [2:0] REPLACE = 3'd2;
    localparam bit [2:0] INCR = 3'd3;
    localparam bit [2:0] INVERT = 3'd5;
    localparam bit [2:0] INCR_WRAP = 3'd6;
    localparam bit [2:0] DECR_WRAP = 3'd7;

    typedef struct {
        bit [2:0] depth_func;
        bit       depth_write;
        bit [2:0] stencil_func;
        bit [7:0] stencil_ref;
        bit [7:0] read_mask;
        bit [7:0] write_mask;
        bit [2:0] sfail;
        bit [2:0] zfail;
        bit [2:0] zpass;
        bit       blend;
    } state_t;

    typedef struct {
        int        qx0;
        int        qy0;
        int        qx1;
        int        qy1;
        bit [15:0] tag;
        longint    a [3];
        longint    b [3];
        longint    c [3];
        bit        plane;
        bit [23:0] z;
        longint    z0;
        longint    dzx;
        longint    dzy;
    } triangle_t;

    typedef struct {
        logic [255:0] data;
        int           gap;
    } tiler_item_t;

    typedef struct {
        logic [63:0] quad;
        int          due;
    } held_quad_t;

    typedef struct {
        int earliest;
        int latest;
        int cause;
    } pulse_t;

    class rast_stimulus;

        tiler_item_t tiler_queue [$];
        int          color_mode;
        int          mask_mode;
        int          tag_next;
        int          tile_x_now;
        int          tile_y_now;
        int          depth_center;

        function new();
            color_mode = COLORS_RANDOM;
            mask_mode = MASK_FULL;
            tag_next = 1;
            tile_x_now = 0;
            tile_y_now = 0;
            depth_center = 1 << 23;
        endfunction

        function bit chance(int percent);
            return $urandom_range(99, 0) < percent;
        endfunction

        // $urandom_range takes unsigned bounds, so offset from the low end
        function int pick(int low, int high);
            return low + int'($urandom_range(32'(high - low), 0));
        endfunction

        // Reserved bits 255:239 stay clear, since any of them raises the
        // error event
        function logic [255:0] random_bits();
            logic [255:0] bits;
            for (int i = 0; i < 8; i++) begin
                bits[32 * i +: 32] = $urandom;
            end
            bits[255:239] = '0;
            return bits;
        endfunction

        function bit [16:0] random_reserved();
            return 17'(pick(1, 17'h1FFFF));
        endfunction

        // ------------------------------------------------------------------
        // Packets

        function state_t default_state();
            state_t s;
            s.depth_func = ALWAYS;
            s.depth_write = 1'b1;
            s.stencil_func = ALWAYS;
            s.stencil_ref = 8'h00;
            s.read_mask = 8'hFF;
            s.write_mask = 8'hFF;
            s.sfail = KEEP;
            s.zfail = KEEP;
            s.zpass = KEEP;
            s.blend = 1'b0;
            return s;
        endfunction

        function logic [255:0] beat_tile_begin(int x, int y, bit [23:0] clear_depth, bit [7:0] clear_stencil, bit [31:0] clear_color);
            logic [255:0] beat;
            beat = random_bits();
            beat[3:0] = 4'd1;
            beat[11:4] = 8'(x);
            beat[19:12] = 8'(y);
            beat[43:20] = clear_depth;
            beat[51:44] = clear_stencil;
            beat[83:52] = clear_color;
            return beat;
        endfunction

        function logic [255:0] beat_state(state_t s);
            logic [255:0] beat;
            beat = random_bits();
            beat[3:0] = 4'd2;
            beat[6:4] = s.depth_func;
            beat[7] = s.depth_write;
            beat[10:8] = s.stencil_func;
            beat[18:11] = s.stencil_ref;
            beat[26:19] = s.read_mask;
            beat[34:27] = s.write_mask;
            beat[37:35] = s.sfail;
            beat[40:38] = s.zfail;
            beat[43:41] = s.zpass;
            beat[44] = s.blend;
            return beat;
        endfunction

        function logic [255:0] beat_triangle(triangle_t t);
            logic [255:0] beat;
            beat = random_bits();
            beat[3:0] = t.plane ? 4'd4 : 4'd3;
            beat[6:4] = 3'(t.qx0);
            beat[9:7] = 3'(t.qy0);
            beat[12:10] = 3'(t.qx1);
            beat[15:13] = 3'(t.qy1);
            beat[31:16] = t.tag;
            for (int i = 0; i < 3; i++) begin
                beat[61 * i + 32 +: 17] = 17'(t.a[i]);
                beat[61 * i + 49 +: 17] = 17'(t.b[i]);
                beat[61 * i + 66 +: 27] = 27'(t.c[i]);
            end
            if (!t.plane) begin
                beat[238:215] = t.z;
            end
            return beat;
        endfunction

        function logic [255:0] beat_plane(triangle_t t);
            logic [255:0] beat;
            beat = random_bits();
            beat[39:0] = 40'(t.z0);
            beat[71:40] = 32'(t.dzx);
            beat[103:72] = 32'(t.dzy);
            return beat;
        endfunction

        function logic [255:0] beat_tile_end();
            logic [255:0] beat;
            beat = random_bits();
            beat[3:0] = 4'd5;
            return beat;
        endfunction

        function void push(logic [255:0] data, int gap = 0);
            tiler_item_t item;
            item.data = data;
            item.gap = gap;
            tiler_queue.push_back(item);
        endfunction

        // Reserved bits on the beat queued last
        function void reserve_last(bit [16:0] bits);
            tiler_queue[tiler_queue.size() - 1].data[255:239] = bits;
        endfunction

        function void push_tile_begin(int x, int y, bit [23:0] clear_depth, bit [7:0] clear_stencil, bit [31:0] clear_color, int gap = 0);
            tile_x_now = x;
            tile_y_now = y;
            push(beat_tile_begin(x, y, clear_depth, clear_stencil, clear_color), gap);
        endfunction

        function void push_state(state_t s, int gap = 0);
            push(beat_state(s), gap);
        endfunction

        function void push_triangle(triangle_t t, int gap = 0);
            push(beat_triangle(t), gap);
            if (t.plane) begin
                push(beat_plane(t), chance(80) ? 0 : pick(1, 3));
            end
        endfunction

        function void push_tile_end(int gap = 0);
            push(beat_tile_end(), gap);
        endfunction

        // ------------------------------------------------------------------
        // Triangles

        function longint saturate_c(longint value);
            if (value > (64'sd1 <<< 26) - 1) begin
                return (64'sd1 <<< 26) - 1;
            end
            if (value < -(64'sd1 <<< 26)) begin
                return -(64'sd1 <<< 26);
            end
            return value;
        endfunction

        function triangle_t blank_triangle();
            triangle_t t;
            t.qx0 = 0;
            t.qy0 = 0;
            t.qx1 = 7;
            t.qy1 = 7;
            t.tag = 16'(tag_next);
            tag_next++;
            for (int i = 0; i < 3; i++) begin
                t.a[i] = 0;
                t.b[i] = 0;
                t.c[i] = 1;
            end
            t.plane = 1'b0;
            t.z = 24'(depth_center);
            t.z0 = longint'(depth_center) * 256;
            t.dzx = 0;
            t.dzy = 0;
            return t;
        endfunction

        // Edge through two points, positive on the left of the walk from the
        // first to the second (y down)
        function triangle_t set_edge(triangle_t t, int i, longint x0, longint y0, longint x1, longint y1);
            t.a[i] = y0 - y1;
            t.b[i] = x1 - x0;
            t.c[i] = saturate_c(x0 * y1 - x1 * y0);
            return t;
        endfunction

        function longint clamp_screen(longint value, int tile);
            longint low;
            longint high;
            low = -256 * longint'(tile);
            high = 65535 - 256 * longint'(tile);
            if (value < low) begin
                return low;
            end
            if (value > high) begin
                return high;
            end
            return value;
        endfunction

        function int quad_span(longint value);
            if (value < 0) begin
                return -1;
            end
            return int'(value / 32);
        endfunction

        function triangle_t from_vertices(longint x0, longint y0, longint x1, longint y1, longint x2, longint y2);
            triangle_t t;
            longint orientation;
            longint xs [3];
            longint ys [3];
            int low;
            int high;
            t = blank_triangle();
            xs[0] = clamp_screen(x0, tile_x_now);
            ys[0] = clamp_screen(y0, tile_y_now);
            xs[1] = clamp_screen(x1, tile_x_now);
            ys[1] = clamp_screen(y1, tile_y_now);
            xs[2] = clamp_screen(x2, tile_x_now);
            ys[2] = clamp_screen(y2, tile_y_now);
            orientation = (ys[0] - ys[1]) * xs[2] + (xs[1] - xs[0]) * ys[2] + xs[0] * ys[1] - xs[1] * ys[0];
            if (orientation < 0) begin
                longint swap;
                swap = xs[1];
                xs[1] = xs[2];
                xs[2] = swap;
                swap = ys[1];
                ys[1] = ys[2];
                ys[2] = swap;
            end
            for (int i = 0; i < 3; i++) begin
                t = set_edge(t, i, xs[i], ys[i], xs[(i + 1) % 3], ys[(i + 1) % 3]);
            end

            // Bounding box in quads, empty when the triangle misses the tile
            low = quad_span(xs[0] < xs[1] ? (xs[0] < xs[2] ? xs[0] : xs[2]) : (xs[1] < xs[2] ? xs[1] : xs[2]));
            high = quad_span(xs[0] > xs[1] ? (xs[0] > xs[2] ? xs[0] : xs[2]) : (xs[1] > xs[2] ? xs[1] : xs[2]));
            t.qx0 = low < 0 ? 0 : (low > 7 ? 7 : low);
            t.qx1 = high > 7 ? 7 : high;
            if (high < 0 || low > 7) begin
                t.qx0 = 5;
                t.qx1 = 2;
            end
            low = quad_span(ys[0] < ys[1] ? (ys[0] < ys[2] ? ys[0] : ys[2]) : (ys[1] < ys[2] ? ys[1] : ys[2]));
            high = quad_span(ys[0] > ys[1] ? (ys[0] > ys[2] ? ys[0] : ys[2]) : (ys[1] > ys[2] ? ys[1] : ys[2]));
            t.qy0 = low < 0 ? 0 : (low > 7 ? 7 : low);
            t.qy1 = high > 7 ? 7 : high;
            if (high < 0 || low > 7) begin
                t.qy0 = 6;
                t.qy1 = 1;
            end
            return t;
        endfunction

        // Right-angled triangle with its corner just outside the tile, reaching
        // towards the middle of the screen so that no vertex is clamped inwards
        function triangle_t full_tile_triangle();
            longint corner_x;
            longint corner_y;
            longint step_x;
            longint step_y;
            corner_x = tile_x_now < 128 ? -16 : 271;
            corner_y = tile_y_now < 128 ? -16 : 271;
            step_x = tile_x_now < 128 ? 3000 : -3000;
            step_y = tile_y_now < 128 ? 3000 : -3000;
            return from_vertices(corner_x, corner_y, corner_x + step_x, corner_y, corner_x, corner_y + step_y);
        endfunction

        // A sample position of the grid around the tile, so edges run exactly
        // through samples
        function void sample_point(output longint x, output longint y, input int spread);
            int s;
            s = pick(0, 3);
            x = 16 * longint'(pick(-spread, 15 + spread)) + SAMPLE_X[s];
            s = chance(70) ? s : pick(0, 3);
            y = 16 * longint'(pick(-spread, 15 + spread)) + SAMPLE_Y[s];
        endfunction

        function triangle_t random_triangle();
            triangle_t t;
            longint x [3];
            longint y [3];
            int kind;
            kind = pick(0, 9);
            if (kind <= 4) begin
                for (int i = 0; i < 3; i++) begin
                    sample_point(x[i], y[i], kind == 4 ? 12 : 3);
                end
                t = from_vertices(x[0], y[0], x[1], y[1], x[2], y[2]);
            end else if (kind == 5) begin
                // Axis-aligned edges through sample rows and columns
                sample_point(x[0], y[0], 1);
                sample_point(x[1], y[1], 1);
                if (chance(50)) begin
                    t = from_vertices(x[0], y[0], x[1], y[0], x[0], y[1]);
                end else begin
                    t = from_vertices(x[0], y[0], x[1], y[1], x[1], y[0]);
                end
            end else if (kind == 6) begin
                t = full_tile_triangle();
            end else if (kind == 7) begin
                for (int i = 0; i < 3; i++) begin
                    x[i] = pick(-400, 655);
                    y[i] = pick(-400, 655);
                end
                t = from_vertices(x[0], y[0], x[1], y[1], x[2], y[2]);
            end else begin
                // Raw half-planes over the full field ranges
                t = blank_triangle();
                for (int i = 0; i < 3; i++) begin
                    if (chance(50)) begin
                        t.a[i] = longint'($signed(17'($urandom)));
                        t.b[i] = longint'($signed(17'($urandom)));
                        t.c[i] = longint'($signed(27'($urandom)));
                    end else begin
                        t.a[i] = pick(-64, 64);
                        t.b[i] = pick(-64, 64);
                        t.c[i] = -(t.a[i] * pick(0, 255) + t.b[i] * pick(0, 255)) + pick(-2, 2);
                    end
                end
            end
            if (chance(12)) begin
                t.qx0 = pick(0, 7);
                t.qy0 = pick(0, 7);
                t.qx1 = pick(0, 7);
                t.qy1 = pick(0, 7);
            end
            return random_depth(t);
        endfunction

        function triangle_t random_depth(triangle_t t);
            int kind;
            kind = pick(0, 19);
            if (kind < 7) begin
                t.plane = 1'b0;
                t.z = chance(80) ? 24'(depth_center + pick(-3000, 3000)) : 24'($urandom);
            end else if (kind < 15) begin
                t.plane = 1'b1;
                t.dzx = pick(-20000, 20000);
                t.dzy = pick(-20000, 20000);
                t.z0 = (longint'(depth_center) + pick(-3000, 3000)) * 256 - t.dzx * 128 - t.dzy * 128;
            end else if (kind < 17) begin
                t.plane = 1'b1;
                t.dzx = longint'($signed(32'($urandom)));
                t.dzy = longint'($signed(32'($urandom)));
                t.z0 = longint'($signed({8'($urandom), 32'($urandom)}));
            end else begin
                // Planes that cross 0 or 2^24-1 inside the tile
                t.plane = 1'b1;
                t.dzx = pick(-(1 << 22), 1 << 22);
                t.dzy = pick(-(1 << 22), 1 << 22);
                t.z0 = (chance(50) ? longint'(0) : (longint'(1) << 32)) - t.dzx * pick(0, 255) - t.dzy * pick(0, 255) + pick(-300, 300);
            end
            return t;
        endfunction

        // Single-quad triangle covering part of one sample pair: band 0 and 2
        // hold pair 0 of the top and bottom pixels, band 1 and 3 pair 1
        function triangle_t pair_triangle(int q, int band, bit cut);
            triangle_t t;
            longint x0;
            longint y0;
            t = blank_triangle();
            t.qx0 = q % 8;
            t.qx1 = q % 8;
            t.qy0 = q / 8;
            t.qy1 = q / 8;
            x0 = 32 * (q % 8);
            y0 = 32 * (q / 8) + 8 * band;
            t.a[0] = 0;
            t.b[0] = 1;
            t.c[0] = -y0;
            t.a[1] = 0;
            t.b[1] = -1;
            t.c[1] = y0 + 8;
            if (cut) begin
                longint xs;
                longint ys;
                int s;
                s = (band % 2) * 2 + pick(0, 1);
                xs = x0 + 16 * pick(0, 1) + SAMPLE_X[s];
                ys = 32 * (q / 8) + 16 * (band / 2) + SAMPLE_Y[s];
                t.a[2] = pick(-24, 24);
                t.b[2] = pick(-24, 24);
                t.c[2] = -(t.a[2] * xs + t.b[2] * ys);
            end
            return t;
        endfunction

        function triangle_t near_depth(triangle_t t, int q, int spread);
            if (chance(50)) begin
                t.plane = 1'b0;
                t.z = 24'(depth_center + pick(0, spread));
            end else begin
                t.plane = 1'b1;
                t.dzx = pick(-96, 96);
                t.dzy = pick(-96, 96);
                t.z0 = longint'(depth_center + pick(0, spread)) * 256 + pick(0, 255) - t.dzx * (32 * (q % 8) + 16) - t.dzy * (32 * (q / 8) + 16);
            end
            return t;
        endfunction

        function state_t random_state();
            state_t s;
            s.depth_func = chance(40) ? (chance(50) ? LESS : LEQUAL) : 3'(pick(0, 7));
            s.depth_write = chance(80);
            s.stencil_func = chance(50) ? ALWAYS : 3'(pick(0, 7));
            s.stencil_ref = chance(50) ? 8'(pick(0, 3)) : 8'($urandom);
            s.read_mask = chance(60) ? 8'hFF : 8'($urandom);
            s.write_mask = chance(60) ? 8'hFF : 8'($urandom);
            s.sfail = 3'(pick(0, 7));
            s.zfail = 3'(pick(0, 7));
            s.zpass = 3'(pick(0, 7));
            s.blend = chance(50);
            return s;
        endfunction

        function void push_random_tile(int x, int y, int triangles, int state_percent);
            depth_center = pick(1 << 20, (1 << 24) - (1 << 20));
            push_tile_begin(x, y, chance(70) ? 24'hFFFFFF : 24'($urandom), chance(50) ? 8'(pick(0, 3)) : 8'($urandom), $urandom, pick(0, 2));
            for (int i = 0; i < triangles; i++) begin
                if (chance(state_percent)) begin
                    push_state(random_state(), pick(0, 1));
                end
                push_triangle(random_triangle(), chance(70) ? 0 : pick(1, 4));
            end
            push_tile_end(pick(0, 2));
        endfunction

        // ------------------------------------------------------------------
        // Shader core colors

        function logic [31:0] random_color();
            logic [31:0] c;
            c = $urandom;
            case (pick(0, 5))
                0: c[31:24] = 8'h00;
                1: c[31:24] = 8'hFF;
                default: ;
            endcase
            return c;
        endfunction

        function logic [159:0] make_color(logic [63:0] quad);
            logic [159:0] beat;
            bit [15:0] survivors;
            bit [15:0] mask;
            int q;
            q = quad[21:16];
            survivors = quad[37:22];
            for (int i = 0; i < 5; i++) begin
                beat[32 * i +: 32] = $urandom;
            end
            for (int k = 0; k < 4; k++) begin
                case (color_mode)
                    COLORS_DIV255: begin
                        int p;
                        p = 4 * q + k;
                        beat[32 * k +: 32] = {8'd1, 8'(p), 8'(p), 8'(p)};
                    end
                    COLORS_MID_ALPHA: begin
                        beat[32 * k +: 24] = 24'($urandom);
                        beat[32 * k + 24 +: 8] = 8'(pick(1, 254));
                    end
                    default: beat[32 * k +: 32] = random_color();
                endcase
            end
            mask = survivors;
            if (mask_mode == MASK_MIXED) begin
                int roll;
                roll = pick(0, 99);
                if (roll < 25) begin
                    mask = survivors & 16'($urandom);
                end else if (roll < 30) begin
                    mask = '0;
                end
            end
            beat[133:128] = 6'(q);
            beat[134] = quad[54];
            beat[150:135] = mask;
            return beat;
        endfunction

        // Overlapping single-pair triangles on a few quads, back to back or a
        // few cycles apart, with follow-ups that hit a triangle's last word
        function void push_overlap_tile(int x, int y, int count, int max_gap);
            state_t s;
            int targets [3];
            int probed [$];
            depth_center = pick(1 << 20, 1 << 23);
            s = default_state();
            s.depth_func = pick(0, 3) == 0 ? NOTEQUAL : (chance(50) ? LEQUAL : GREATER);
            s.stencil_func = chance(50) ? ALWAYS : NOTEQUAL;
            s.stencil_ref = 8'(pick(0, 3));
            s.read_mask = chance(50) ? 8'hFF : 8'h03;
            s.sfail = INCR_WRAP;
            s.zfail = DECR_WRAP;
            s.zpass = INCR_WRAP;
            s.blend = chance(50);
            push_state(s);
            push_tile_begin(x, y, 24'(depth_center + 4), 8'(pick(0, 3)), $urandom);
            targets[0] = pick(1, 63);
            targets[1] = targets[0] - 1;
            targets[2] = pick(0, 63);
            for (int i = 0; i < count; i++) begin
                int q;
                int gap;
                q = targets[pick(0, 2)];
                gap = chance(40) ? 0 : pick(0, max_gap);
                if (chance(12) && q % 8 != 0) begin
                    triangle_t wide;
                    wide = blank_triangle();
                    wide.qx0 = q % 8 - 1;
                    wide.qx1 = q % 8;
                    wide.qy0 = q / 8;
                    wide.qy1 = q / 8;
                    push_triangle(near_depth(wide, q, 8), gap);
                    push_triangle(near_depth(pair_triangle(q, chance(50) ? 1 : 3, chance(50)), q, 8), chance(70) ? 0 : 1);
                end else begin
                    push_triangle(near_depth(pair_triangle(q, pick(0, 3), chance(60)), q, 8), gap);
                end
            end

            probed.push_back(targets[0]);
            probed.push_back(targets[1]);
            push_stencil_probes(probed);
            s = default_state();
            s.depth_func = EQUAL;
            s.depth_write = 1'b0;
            push_state(s);
            for (int j = 0; j < 3; j++) begin
                push_triangle(near_depth(quad_triangle(targets[j]), targets[j], 8));
            end
            push_tile_end();
        endfunction

        function triangle_t quad_triangle(int q);
            triangle_t t;
            t = blank_triangle();
            t.qx0 = q % 8;
            t.qx1 = q % 8;
            t.qy0 = q / 8;
            t.qy1 = q / 8;
            return t;
        endfunction

        // Stencil probes, one bit at a time, with writes off
        function void push_stencil_probes(int quads [$]);
            state_t s;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                s = default_state();
                s.depth_write = 1'b0;
                s.stencil_func = EQUAL;
                s.stencil_ref = 8'(1 << bit_index);
                s.read_mask = 8'(1 << bit_index);
                push_state(s);
                foreach (quads[j]) begin
                    push_triangle(quad_triangle(quads[j]));
                end
            end
        endfunction

        // Ops that meet on one word at distance 1 to 3, all at exactly the
        // stored depth. A band triangle that fails its depth test ends on quad
        // q, and the op behind it compares equal against the depth it kept, in
        // every lane of the band. Each op steps or inverts the stencil it is
        // handed, so a stale forward shows up in the probes at the end.
        function void push_forward_tile(int x, int y, bit [2:0] func);
            state_t s;
            int targets [$];
            bit [23:0] miss;
            depth_center = pick(1 << 20, 1 << 23);
            miss = 24'(func == GEQUAL ? depth_center - 1 : depth_center + 1);
            s = default_state();
            s.depth_func = func;
            s.zfail = INCR_WRAP;
            s.zpass = INVERT;
            s.blend = chance(50);
            push_state(s);
            push_tile_begin(x, y, 24'(depth_center), 8'($urandom), $urandom);
            while (targets.size() < 4) begin
                int q;
                q = 8 * pick(0, 7) + pick(2, 7);
                if (!(q inside {targets})) begin
                    targets.push_back(q);
                end
            end
            for (int round = 0; round < 3; round++) begin
                foreach (targets[j]) begin
                    int q;
                    q = targets[j];
                    for (int band = 0; band < 4; band++) begin
                        triangle_t ahead;
                        triangle_t behind;

                        // Distance 1 on the band's word
                        ahead = pair_triangle(q, band, 1'b0);
                        ahead.qx0 = pick(0, q % 8 - 2);
                        ahead.z = miss;
                        behind = pair_triangle(q, band, 1'b0);
                        behind.z = 24'(depth_center);
                        push_triangle(ahead);
                        push_triangle(behind);

                        // Distance 3, the triangle setup interval
                        if (chance(50)) begin
                            behind = pair_triangle(q, band, chance(30));
                            behind.z = 24'(depth_center);
                            push_triangle(behind);
                        end
                    end

                    // Distance 2 on both words of the quad
                    begin
                        triangle_t ahead;
                        triangle_t behind;
                        ahead = blank_triangle();
                        ahead.qx0 = pick(0, q % 8 - 1);
                        ahead.qx1 = q % 8;
                        ahead.qy0 = q / 8;
                        ahead.qy1 = q / 8;
                        ahead.z = miss;
                        behind = quad_triangle(q);
                        behind.z = 24'(depth_center);
                        push_triangle(ahead);
                        push_triangle(behind);
                    end
                end
            end
            push_stencil_probes(targets);
            s = default_state();
            s.depth_func = EQUAL;
            s.depth_write = 1'b0;
            push_state(s);
            foreach (targets[j]) begin
                triangle_t probe;
                probe = quad_triangle(targets[j]);
                probe.z = 24'(depth_center);
                push_triangle(probe);
            end
            push_tile_end();
        endfunction

        function void push_fill_tile(int x, int y);
            state_t s;
            triangle_t t;
            s = default_state();
            s.stencil_func = ALWAYS;
            s.zpass = REPLACE;
            s.stencil_ref = $urandom;
            push_state(s);
            depth_center = pick(0, 1 << 24);
            push_tile_begin(x, y, $urandom, $urandom, $urandom);
            t = full_tile_triangle();
            t.plane = 1'b1;
            t.dzx = pick(-100, 100);
            t.dzy = pick(-100, 100);
            t.z0 = longint'(depth_center) * 256;
            push_triangle(t);
            push_tile_end();
        endfunction

    endclass

endpackage

module moraine_rast_tb;

    import rast_model_pkg::*;
    import rast_bench_pkg::*;

    logic         clk;
    logic         rst_n;
    logic         tiler_valid;
    logic         tiler_ready;
    logic [255:0] tiler_data;
    logic         quad_valid;
    logic         quad_ready;
    logic [63:0]  quad_data;
    logic         color_valid;
    logic         color_ready;
    logic [159:0] color_data;
    logic         l2_valid;
    logic         l2_ready;
    logic [127:0] l2_data;
    logic [21:0]  l2_addr;
    logic         l2_last;
    logic [31:0]  chain_in;
    logic [31:0]  chain_out;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    moraine_rast dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tiler_valid (tiler_valid),
        .tiler_ready (tiler_ready),
        .tiler_data  (tiler_data),
        .quad_valid  (quad_valid),
        .quad_ready  (quad_ready),
        .quad_data   (quad_data),
        .color_valid (color_valid),
        .color_ready (color_ready),
        .color_data  (color_data),
        .l2_valid    (l2_valid),
        .l2_ready    (l2_ready),
        .l2_data     (l2_data),
        .l2_addr     (l2_addr),
        .l2_last     (l2_last),
        .chain_in    (chain_in),
        .chain_out   (chain_out),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    rast_model    model;
    rast_stimulus stim;
    string     test_name;
    int        cycle;
    int        failures;
    int        max_failures;
    int        max_cycles;
    bit        judged;
    int        last_progress;
    bit        trace;

    // Tiler
    tiler_item_t restart_queue [$];
    int          tiler_gap_left;
    bit          tiler_taken;
    bit          tiler_stale;
    int          last_tiler_transfer;
    int          last_tiler_error;
    int          plane_first_cycle;
    int          reserved_transfer;
    int          reserved_held;

    // Shader core
    held_quad_t shader_held [$];
    int         latency_min;
    int         latency_max;
    bit         shader_hold;
    int         shader_batch;
    bit         shader_returning;
    int         color_kind;
    bit         color_taken;
    bit         stray_request;
    int         stray_guard_until;
    int         strays_sent;
    int         quad_mode;
    int         quad_hold_low;
    bit         drain_armed;
    int         drains;
    int         last_quad_transfer;
    int         last_stray;

    // Per-link activity and long stalls
    int active_percent [4];
    int stall_percent [4];
    int stall_min [4];
    int stall_max [4];
    int stall_left [4];

    // Reset sequencing
    bit rst_running;
    int rst_start;
    int trigger_kind;
    int trigger_link;
    int trigger_phase;
    int trigger_cycle;
    int focus_link;
    int focus_on;
    bit access_at_release;
    int resets_done;
    int focus_transfer;
    int beats_at_reset;
    int quads_at_reset;

    // Reset with the last L2 beat waiting
    bit last_beat_armed;
    bit last_beat_hold;
    int last_beat_cycle;

    // Reset length and the first edge out of reset
    localparam int RESET_EDGES = 8;
    int      reset_edges;
    int      reset_low_edges;
    realtime reset_fall_ns;
    realtime reset_low_ns;
    bit      first_tiler;
    bit      first_color;
    bit      first_quad;
    bit      first_l2;
    int      reset_cases;
    int      reset_cases_reached;
    int      reset_cases_exact;
    int      first_tiler_count;
    int      first_color_count;

    // Events on the chain
    pulse_t     pending_done [$];
    pulse_t     pending_error [$];
    int         events_quiet_until;
    bit         open_history [16];
    bit         outstanding_history [16];

    // Output stability
    bit           quad_was_waiting;
    logic [63:0]  quad_data_previous;
    bit           l2_was_waiting;
    logic [150:0] l2_previous;

    // Workload figure
    int quad_transfers;
    int figure_first;
    int figure_last;
    bit measure_figure;

    // One-quad triangle rate
    bit rate_measure;
    int rate_base;
    int rate_first;
    int rate_last;

    // Divide coverage
    bit dividend_seen [65026];

    int       resolve_count;

    // ------------------------------------------------------------------
    // Reporting

    function automatic void fail(string message);
        failures++;
        $display("MISMATCH cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
        if (failures >= max_failures) begin
            $display("%0d mismatches, stopping", failures);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    // Record the blend dividends that a div255 return reaches
    function automatic void note_dividends(logic [159:0] beat);
        int q;
        q = beat[133:128];
        if (!beat[134]) begin
            return;
        end
        for (int k = 0; k < 4; k++) begin
            if (beat[150:135] & (16'hF << (4 * k))) begin
                int alpha;
                alpha = beat[32 * k + 24 +: 8];
                for (int channel = 0; channel < 3; channel++) begin
                    int x;
                    x = beat[32 * k + 8 * channel +: 8] * alpha + model.color[q][4 * k][8 * channel +: 8] * (255 - alpha);
                    dividend_seen[x] = 1'b1;
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Reset length at the port, in rising edges of clk with rst_n low

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            reset_edges++;
        end
    end

    always @(negedge rst_n) begin
        reset_edges = 0;
        reset_fall_ns = $realtime;
    end

    always @(posedge rst_n) begin
        reset_low_edges = reset_edges;
        reset_low_ns = $realtime - reset_fall_ns;
        if (reset_edges != RESET_EDGES) begin
            fail($sformatf("rst_n was low for %0d rising edges of clk, the reset is exactly %0d", reset_edges, RESET_EDGES));
        end
    end

    function automatic string link_name(int link);
        case (link)
            TILER: return "tiler";
            QUAD: return "quad";
            COLOR: return "color";
            default: return "L2";
        endcase
    endfunction

    function automatic string trigger_name(int kind, int link, int phase);
        case (kind)
            TRIGGER_LINK: return $sformatf("trigger link, %s link, phase %0d", link_name(link), phase);
            TRIGGER_PLANE: return "trigger plane, tiler link, phase 2 on the second beat";
            TRIGGER_RESOLVE: return "trigger resolve, L2 link, phase -";
            TRIGGER_AT: return "trigger random cycle, any link, phase -";
            default: return "power-on, no link, phase -";
        endcase
    endfunction

    // One line for each reset of the reset run, once the block is out of reset
    function automatic void report_reset(string trigger, bit focused);
        reset_cases++;
        reset_cases_reached++;
        if (reset_low_edges == RESET_EDGES) begin
            reset_cases_exact++;
        end
        first_tiler_count += first_tiler;
        first_color_count += first_color;
        $display("reset %0d: %s, reached, rst_n fell at cycle %0d and was low %0d edges (%0.3f ns), first edge out of reset moved tiler %0d color %0d quad %0d L2 %0d%s, lost %0d L2 beats and %0d quads",
            reset_cases, trigger, rst_start, reset_low_edges, reset_low_ns, first_tiler, first_color, first_quad, first_l2,
            focus_transfer >= 0 ? $sformatf(", the link moved on edge %0d after the fall", focus_transfer + 1) : focused ? ", the link did not move after the fall" : "",
            beats_at_reset, quads_at_reset);
    endfunction

    // ------------------------------------------------------------------
    // Per-cycle driving and checking, at the falling edge. Outputs sampled
    // here are the values that the next rising edge will see, so a
    // transfer decided here happens at that edge.

    function automatic bit link_active(int link);
        if (stall_left[link] > 0) begin
            stall_left[link]--;
            return 1'b0;
        end
        if (stim.chance(stall_percent[link])) begin
            stall_left[link] = stim.pick(stall_min[link], stall_max[link]);
            return 1'b0;
        end
        return stim.chance(active_percent[link]);
    endfunction

    function automatic bit focus_off(int link);
        return rst_running && focus_link == link && cycle < focus_on;
    endfunction

    function automatic bit focus_forced(int link);
        return rst_running && focus_link == link && cycle >= focus_on;
    endfunction

    function automatic void start_reset();
        focus_transfer = -1;
        rst_n = 1'b0;
        rst_running = 1'b1;
        rst_start = cycle;
        trigger_kind = TRIGGER_NONE;
    endfunction

    function automatic void expect_pulse(ref pulse_t pending [$], input int earliest);
        pulse_t p;
        p.earliest = earliest;
        p.latest = cycle + 5;
        p.cause = cycle;
        pending.push_back(p);
    endfunction

    function automatic void match_pulses(ref pulse_t pending [$], input bit seen, input string name);
        if (seen) begin
            int index;
            index = -1;
            for (int i = 0; i < pending.size(); i++) begin
                if (pending[i].earliest <= cycle && cycle <= pending[i].latest) begin
                    index = i;
                    break;
                end
            end
            if (index >= 0) begin
                int cause;
                cause = pending[index].cause;
                pending.delete(index);
                // Two events of one cycle give one pulse
                for (int i = pending.size() - 1; i >= 0; i--) begin
                    if (pending[i].cause == cause) begin
                        pending.delete(i);
                    end
                end
            end else if (cycle > events_quiet_until) begin
                fail($sformatf("%s pulse on chain_out with no cause", name));
            end
        end
        while (pending.size() > 0 && pending[0].latest < cycle) begin
            fail($sformatf("%s event from the transfer at cycle %0d missing on chain_out", name, pending[0].cause));
            void'(pending.pop_front());
        end
    endfunction

    // Event levels may lag their cause by one to five cycles
    function automatic bit history_holds(bit history [16], bit seen);
        for (int lag = 1; lag <= 5; lag++) begin
            if (history[(cycle - lag) % 16] == seen) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit stray_allowed();
        if (model.link_outstanding != 0 || cycle - last_quad_transfer < 6 || cycle - last_tiler_error < 6) begin
            return 1'b0;
        end
        if (tiler_valid && model.beat_raises_error(tiler_data)) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    always @(negedge clk) begin
        int rel;
        bit window;
        bit power_on;
        bit xfer_tiler;
        bit xfer_quad;
        bit xfer_color;
        bit xfer_l2;
        int errors_before;
        string message;

        cycle++;
        rel = rst_running ? cycle - rst_start : -1;
        window = rst_running && rel >= 2 && rel <= 9;

        // Until the power-on reset has acted, the handshake outputs show the
        // flip-flops' starting values, so the bench offers them no transfer
        power_on = rst_running && resets_done == 0 && rel < 2;

        // A beat that transferred at the last edge leaves the link now
        if (tiler_taken) begin
            tiler_valid = 1'b0;
            tiler_taken = 1'b0;
        end
        if (color_taken) begin
            color_valid = 1'b0;
            color_taken = 1'b0;
        end

        if (cycle > max_cycles) begin
            fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
            $display("BENCH FAIL");
            $finish;
        end
        if (judged && cycle - last_progress > 4000) begin
            fail("watchdog: no transfer on any link for 4000 cycles");
            $display("BENCH FAIL");
            $finish;
        end

        if (rst_running && rel == RESET_EDGES) begin
            rst_n = 1'b1;
        end

        // Reset at its minimum length: nothing may move while the block is
        // in reset, and both inputs take a beat in the first cycle after
        if (window) begin
            if (tiler_ready !== 1'b0 || color_ready !== 1'b0 || quad_valid !== 1'b0 || l2_valid !== 1'b0) begin
                fail($sformatf("handshake output high in reset (%0d cycles after rst_n fell): tiler_ready %b color_ready %b quad_valid %b l2_valid %b",
                    rel, tiler_ready, color_ready, quad_valid, l2_valid));
            end
        end
        if (rst_running && rel == 10) begin
            if (tiler_ready !== 1'b1 || color_ready !== 1'b1) begin
                fail($sformatf("first cycle after reset: tiler_ready %b color_ready %b, both should be high", tiler_ready, color_ready));
            end
            judged = 1'b1;
        end

        // Chain, events and held beats
        if (cycle >= 3) begin
            // chain_in still holds the value that the last edge captured
            if (chain_out[31:4] !== chain_in[27:0]) begin
                fail($sformatf("chain_out[31:4] %07h, expected chain_in[27:0] of the previous cycle %07h", chain_out[31:4], chain_in[27:0]));
            end
        end
        if (judged && !window && !(rst_running && rel == 10)) begin
            match_pulses(pending_done, chain_out[0], "tile done");
            match_pulses(pending_error, chain_out[1], "error");
            if (!history_holds(open_history, chain_out[2])) begin
                fail($sformatf("chain_out[2] tile open is %b, expected %b", chain_out[2], open_history[(cycle - 1) % 16]));
            end
            if (!history_holds(outstanding_history, chain_out[3])) begin
                fail($sformatf("chain_out[3] quads outstanding is %b, expected %b", chain_out[3], outstanding_history[(cycle - 1) % 16]));
            end
        end
        if (window && rel >= 3 && chain_out[3:0] !== 4'b0000) begin
            fail($sformatf("chain_out[3:0] %b in reset", chain_out[3:0]));
        end
        if (judged && !(rst_running && rel >= 2)) begin
            if (quad_was_waiting && (quad_valid !== 1'b1 || quad_data !== quad_data_previous)) begin
                fail($sformatf("quad beat changed before its transfer: valid %b, %s was %s", quad_valid, model.describe_quad(quad_data), model.describe_quad(quad_data_previous)));
            end
            if (l2_was_waiting && (l2_valid !== 1'b1 || {l2_last, l2_addr, l2_data} !== l2_previous)) begin
                fail($sformatf("L2 beat changed before its transfer: valid %b address %06h, was address %06h", l2_valid, l2_addr, l2_previous[149:128]));
            end
        end

        // l2_last low whenever l2_valid is low, reset included
        if (!power_on && l2_valid !== 1'b1 && l2_last !== 1'b0) begin
            fail($sformatf("l2_last is %b while l2_valid is %b%s", l2_last, l2_valid,
                rst_running ? $sformatf(", %0d cycles after rst_n fell", rel) : ""));
        end

        // Reset triggers that act on this cycle's drive
        if (trigger_kind == TRIGGER_AT && cycle >= trigger_cycle) begin
            start_reset();
        end
        if (trigger_kind == TRIGGER_RESOLVE && model.tile_resolved && model.tile_live && model.beats.size() > 8 && model.beats.size() < 56 && l2_valid) begin
            start_reset();
        end
        if (trigger_kind == TRIGGER_LINK) begin
            bit hit;
            case (trigger_link)
                TILER: hit = !tiler_valid && stim.tiler_queue.size() > 0 && tiler_gap_left == 0 && tiler_ready === 1'b1 && cycle >= stray_guard_until;
                QUAD: hit = quad_valid === 1'b1;
                COLOR: hit = !color_valid && shader_held.size() > 0 && !shader_hold && color_ready === 1'b1;
                default: hit = l2_valid === 1'b1;
            endcase
            if (hit) begin
                start_reset();
                focus_link = trigger_link;
                focus_on = cycle + trigger_phase;
            end
        end
        if (rst_running) begin
            rel = cycle - rst_start;
        end

        // A beat taken while the head is stalled fills the skid buffer, and
        // tiler_ready falls on the next cycle. A TILE_END closes the port in
        // the same way, so it does not count.
        if (cycle == reserved_transfer + 1 && !rst_running && tiler_ready === 1'b0 && !model.tile_ended) begin
            reserved_held++;
        end

        // Tiler
        if (rst_running && rel == 10) begin
            tiler_valid = 1'b0;
            tiler_stale = 1'b0;
        end
        if (!tiler_valid) begin
            if (window) begin
                // Reserved bits are set because a beat in reset must raise nothing
                tiler_data = stim.beat_tile_begin(stim.pick(0, 255), stim.pick(0, 255), 0, 0, 0);
                tiler_data[255:239] = '1;
                tiler_valid = 1'b1;
                tiler_stale = 1'b1;
            end else if (stim.tiler_queue.size() > 0 && !focus_off(TILER) && cycle >= stray_guard_until && !stray_request) begin
                if (tiler_gap_left > 0 && !(rst_running && rel == 10)) begin
                    tiler_gap_left--;
                end else if (focus_forced(TILER) || (rst_running && rel == 10) || link_active(TILER)) begin
                    tiler_item_t item;
                    item = stim.tiler_queue.pop_front();
                    tiler_data = item.data;
                    tiler_valid = 1'b1;
                end
            end
        end
        if (rst_running && rel == 10 && access_at_release && tiler_valid !== 1'b1) begin
            fail("no TILE_BEGIN ready for the first cycle after reset");
        end

        // Quad link
        if (drain_armed && quad_valid === 1'b1 && model.tile_ended && model.quads.size() == 1) begin
            quad_hold_low = 300;
            drain_armed = 1'b0;
            drains++;
        end
        if (window || focus_forced(QUAD)) begin
            quad_ready = 1'b1;
        end else if (power_on || focus_off(QUAD) || quad_hold_low > 0 || stray_request || cycle < stray_guard_until) begin
            quad_ready = 1'b0;
            if (quad_hold_low > 0) begin
                quad_hold_low--;
            end
        end else begin
            case (quad_mode)
                QUAD_TOGGLE: quad_ready = cycle[0];
                QUAD_EVERY_TWO: quad_ready = cycle - last_quad_transfer >= 2;
                default: quad_ready = link_active(QUAD);
            endcase
        end

        // Color link
        if (rst_running && rel == 10) begin
            color_valid = 1'b0;
            if (access_at_release) begin
                color_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
                color_valid = 1'b1;
                color_kind = 1;
            end
        end
        if (shader_batch > 0) begin
            if (shader_held.size() >= shader_batch || (shader_held.size() > 0 && cycle - last_quad_transfer > 24)) begin
                shader_returning = 1'b1;
            end
            if (shader_held.size() == 0) begin
                shader_returning = 1'b0;
            end
        end else begin
            shader_returning = 1'b1;
        end
        if (!color_valid) begin
            if (window) begin
                color_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
                color_valid = 1'b1;
                color_kind = 2;
            end else if (stray_request && !rst_running && stray_allowed()) begin
                color_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
                color_valid = 1'b1;
                color_kind = 1;
            end else if (shader_held.size() > 0 && !shader_hold && shader_returning && !focus_off(COLOR)
                         && (shader_held[0].due <= cycle || focus_forced(COLOR))) begin
                if (focus_forced(COLOR) || link_active(COLOR)) begin
                    color_data = stim.make_color(shader_held[0].quad);
                    color_valid = 1'b1;
                    color_kind = 0;
                end
            end
        end

        // L2 link
        if (last_beat_armed && l2_valid === 1'b1 && l2_last === 1'b1) begin
            last_beat_armed = 1'b0;
            last_beat_hold = 1'b1;
            last_beat_cycle = cycle;
        end
        if (last_beat_hold) begin
            l2_ready = 1'b0;
        end else if (window || focus_forced(L2)) begin
            l2_ready = 1'b1;
        end else if (power_on || focus_off(L2)) begin
            l2_ready = 1'b0;
        end else begin
            l2_ready = link_active(L2);
        end

        // Quad and L2 are offered ready on the first edge out of reset, after
        // the usual draws so that the random sequence stays as it was
        if (rst_running && rel == 10) begin
            quad_ready = 1'b1;
            l2_ready = 1'b1;
        end

        // Transfers at the coming edge, in the order L2, color, quad, tiler
        xfer_tiler = tiler_valid && tiler_ready === 1'b1;
        xfer_quad = quad_valid === 1'b1 && quad_ready;
        xfer_color = color_valid && color_ready === 1'b1;
        xfer_l2 = l2_valid === 1'b1 && l2_ready;
        if (rst_running && cycle - rst_start <= 1 && focus_link >= 0) begin
            if (focus_transfer < 0 && ((focus_link == TILER && xfer_tiler) || (focus_link == QUAD && xfer_quad) || (focus_link == COLOR && xfer_color) || (focus_link == L2 && xfer_l2))) begin
                focus_transfer = cycle - rst_start;
            end
        end
        if (xfer_tiler || xfer_quad || xfer_color || xfer_l2) begin
            last_progress = cycle;
        end

        // First edge out of reset. Nothing is left to send after reset, so
        // quad and L2 must stay idle whatever their ready.
        if (rst_running && rel == 10) begin
            first_tiler = xfer_tiler;
            first_color = xfer_color;
            first_quad = xfer_quad;
            first_l2 = xfer_l2;
            if (access_at_release && !(xfer_tiler && xfer_color)) begin
                fail($sformatf("first edge out of reset: tiler transfer %b color transfer %b, both expected", xfer_tiler, xfer_color));
            end
            if (quad_valid !== 1'b0 || l2_valid !== 1'b0) begin
                fail($sformatf("first edge out of reset: quad_valid %b l2_valid %b with nothing to send", quad_valid, l2_valid));
            end
        end
        if (trace) begin
            $display("cycle %0d: chain_out[3:0] %b%s%s%s%s", cycle, chain_out[3:0],
                xfer_tiler ? $sformatf(" tiler type %0d", tiler_data[3:0]) : "",
                xfer_quad ? $sformatf(" quad %s", model.describe_quad(quad_data)) : "",
                xfer_color ? $sformatf(" color quad %0d kind %0d", color_data[133:128], color_kind) : "",
                xfer_l2 ? $sformatf(" l2 %06h", l2_addr) : "");
        end

        if (xfer_l2) begin
            int done_before;
            done_before = model.tiles_done;
            message = model.l2_transfer(l2_data, l2_addr, l2_last);
            if (message != "") begin
                fail(message);
            end
            if (model.tiles_done != done_before) begin
                expect_pulse(pending_done, cycle + 1);
                resolve_count++;
            end
        end

        if (xfer_color) begin
            color_taken = 1'b1;
            if (color_kind == 2) begin
                fail("color return accepted in reset");
            end else begin
                errors_before = model.errors;
                if (stim.color_mode == COLORS_DIV255 && color_kind == 0) begin
                    note_dividends(color_data);
                end
                model.color_transfer(color_data);
                if (color_kind == 1) begin
                    strays_sent++;
                    stray_request = 1'b0;
                    stray_guard_until = cycle + 7;
                    last_stray = cycle;
                    if (model.errors == errors_before) begin
                        fail("a stray color return was taken as a real one by the model");
                    end
                end else begin
                    void'(shader_held.pop_front());
                end
                if (model.errors != errors_before) begin
                    expect_pulse(pending_error, cycle + 1);
                end
            end
        end

        if (xfer_quad) begin
            held_quad_t held;
            message = model.quad_transfer(quad_data);
            if (message != "") begin
                fail(message);
            end
            if (model.link_outstanding > 64) begin
                fail($sformatf("%0d quads outstanding at the shader core, the limit is 64", model.link_outstanding));
            end
            held.quad = quad_data;
            held.due = cycle + stim.pick(latency_min, latency_max);
            shader_held.push_back(held);
            last_quad_transfer = cycle;
            if (measure_figure && quad_transfers / 64 == 1) begin
                if (quad_transfers % 64 == 0) begin
                    figure_first = cycle;
                end
                figure_last = cycle;
            end
            if (rate_measure && quad_transfers == rate_base) begin
                rate_first = cycle;
            end
            if (rate_measure && quad_transfers == rate_base + 59) begin
                rate_last = cycle;
            end
            quad_transfers++;
        end

        if (xfer_tiler) begin
            tiler_taken = 1'b1;
            last_tiler_transfer = cycle;
            if (tiler_stale) begin
                fail("tiler beat accepted in reset");
                tiler_stale = 1'b0;
            end else begin
                bit second_beat;
                second_beat = model.plane_due;
                errors_before = model.errors;
                message = model.tiler_beat(tiler_data);
                if (message != "") begin
                    fail(message);
                end
                // A two-beat triangle with no tile open may raise its error at
                // either beat, so its window stays open until the second. A
                // reserved bit on the first beat ties the error to that beat.
                if (second_beat) begin
                    foreach (pending_error[i]) begin
                        if (pending_error[i].cause == plane_first_cycle && pending_error[i].latest > cycle + 5) begin
                            pending_error[i].latest = cycle + 5;
                            last_tiler_error = cycle;
                        end
                    end
                end
                if (model.errors != errors_before) begin
                    expect_pulse(pending_error, cycle + 1);
                    if (model.plane_due && !model.plane_tile_open && !reserved_set(tiler_data)) begin
                        pending_error[pending_error.size() - 1].latest = cycle + 100000;
                    end
                    last_tiler_error = cycle;
                end
                if (model.plane_due) begin
                    plane_first_cycle = cycle;
                end
                if (reserved_set(tiler_data)) begin
                    reserved_transfer = cycle;
                end
                tiler_gap_left = stim.tiler_queue.size() > 0 ? stim.tiler_queue[0].gap : 0;
                if (trigger_kind == TRIGGER_PLANE && model.plane_due) begin
                    start_reset();
                    focus_link = TILER;
                    focus_on = cycle + 2;
                end
            end
        end

        quad_was_waiting = quad_valid === 1'b1 && !quad_ready;
        quad_data_previous = quad_data;
        l2_was_waiting = l2_valid === 1'b1 && !l2_ready;
        l2_previous = {l2_last, l2_addr, l2_data};

        // The block is in reset from the second edge: the work in flight is
        // lost, the tiler restarts and the shader core drops its quads
        if (rst_running && cycle - rst_start == 1) begin
            beats_at_reset = model.beats.size();
            quads_at_reset = model.quads.size();
            model.reset();
            stim.tiler_queue = restart_queue;
            restart_queue.delete();
            tiler_gap_left = 0;
            shader_held.delete();
            shader_returning = 1'b0;
            pending_done.delete();
            pending_error.delete();
            events_quiet_until = cycle + 1;
            quad_hold_low = 0;
            drain_armed = 1'b0;
            stray_request = 1'b0;
            plane_first_cycle = cycle;
        end
        if (rst_running && cycle - rst_start == 10) begin
            rst_running = 1'b0;
            last_beat_hold = 1'b0;
            focus_link = -1;
            resets_done++;
            last_progress = cycle;
        end

        open_history[cycle % 16] = rst_running && cycle - rst_start >= 1 ? 1'b0 : model.tile_live;
        outstanding_history[cycle % 16] = rst_running && cycle - rst_start >= 1 ? 1'b0 : model.link_outstanding > 0;

        chain_in = $urandom;
    end

    // ------------------------------------------------------------------
    // Scenario steps, run at the rising edge so they never race the
    // falling-edge driver

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit bench_idle();
        return stim.tiler_queue.size() == 0 && !tiler_valid && model.idle() && shader_held.size() == 0 && !color_valid
            && pending_done.size() == 0 && pending_error.size() == 0 && !rst_running && !stray_request;
    endfunction

    task automatic wait_idle(int limit = 60000);
        int waited;
        int quiet;
        waited = 0;
        quiet = 0;
        while (quiet < 8) begin
            @(posedge clk);
            quiet = bench_idle() ? quiet + 1 : 0;
            waited++;
            if (waited > limit) begin
                fail($sformatf("no idle after %0d cycles: %0d beats to send, %0d quads expected, %0d outstanding, %0d L2 beats expected, %0d held",
                    limit, stim.tiler_queue.size(), model.quads.size(), model.link_outstanding, model.beats.size(), shader_held.size()));
                $display("BENCH FAIL");
                $finish;
            end
        end
    endtask

    task automatic wait_tiler_below(int count);
        while (stim.tiler_queue.size() > count) begin
            @(posedge clk);
        end
    endtask

    function automatic void set_links(int tiler, int quad, int color, int l2);
        active_percent[TILER] = tiler;
        active_percent[QUAD] = quad;
        active_percent[COLOR] = color;
        active_percent[L2] = l2;
        quad_mode = QUAD_RANDOM;
    endfunction

    function automatic void set_stalls(int percent, int low, int high);
        for (int link = 0; link < 4; link++) begin
            stall_percent[link] = percent;
            stall_min[link] = low;
            stall_max[link] = high;
            stall_left[link] = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Arithmetic of the model against hand-worked values

    task automatic check_model_arithmetic();
        int bad;
        bad = 0;
        if (div255(0) != 0 || div255(127) != 0 || div255(128) != 1 || div255(65025) != 255 || div255(382) != 1 || div255(383) != 2) begin
            bad++;
        end
        if (blend_over(32'h80FF0000, 32'hFF0000FF) != 32'hFF80007F) begin
            bad++;
        end
        if (blend_over(32'h0112345F, 32'hFFFFFFFF) != 32'hFFFEFEFE) begin
            bad++;
        end
        // Left edge x = 6 of pixel 0 passes through sample 0 only when A > 0
        if (!edge_inside(0, 1, 0) || edge_inside(0, -1, 0) || !edge_inside(0, 0, 1) || edge_inside(0, 0, -1) || !edge_inside(1, -5, -5)) begin
            bad++;
        end
        if (plane_depth(-256, 0, 0, 0, 0) != 0 || plane_depth(-1, 0, 0, 0, 0) != 0 || plane_depth(255, 0, 0, 0, 0) != 0
            || plane_depth(longint'(1) << 32, 0, 0, 0, 0) != 24'hFFFFFF || plane_depth((longint'(1) << 32) - 1, 0, 0, 0, 0) != 24'hFFFFFF
            || plane_depth((longint'(1) << 32) - 257, 0, 0, 0, 0) != 24'hFFFFFE || plane_depth(1000, -3, 0, 6, 2) != 3) begin
            bad++;
        end
        if (resolve_channel(1, 1, 1, 0) != 1 || resolve_channel(1, 1, 0, 0) != 1 || resolve_channel(1, 0, 0, 0) != 0
            || resolve_channel(255, 255, 255, 254) != 255 || resolve_channel(3, 3, 3, 4) != 3) begin
            bad++;
        end
        if (stencil_op(3, 8'hFF, 0) != 8'hFF || stencil_op(4, 0, 0) != 0 || stencil_op(6, 8'hFF, 0) != 0 || stencil_op(7, 0, 0) != 8'hFF
            || stencil_op(2, 8'h12, 8'h34) != 8'h34 || stencil_op(5, 8'h0F, 0) != 8'hF0) begin
            bad++;
        end
        begin
            // One triangle through sample 0 of pixel 0 of quad 9: (38, 34).
            // The vertical edge x = 38 keeps the sample only as a left edge.
            rast_model probe;
            logic [255:0] beat;
            probe = new();
            void'(probe.tiler_beat(stim.beat_tile_begin(1, 2, 24'h123456, 8'h00, 32'h0)));
            beat = '0;
            beat[3:0] = 4'd3;
            beat[6:4] = 3'd1;
            beat[9:7] = 3'd1;
            beat[12:10] = 3'd1;
            beat[15:13] = 3'd1;
            beat[48:32] = 17'd1;
            beat[92:66] = 27'(-38);
            beat[61 + 32 +: 17] = 17'd0;
            beat[61 + 49 +: 17] = 17'd1;
            beat[61 + 66 +: 27] = 27'(-32);
            beat[122 + 32 +: 17] = 17'd0;
            beat[122 + 49 +: 17] = 17'h1FFFF;
            beat[122 + 66 +: 27] = 27'd40;
            beat[238:215] = 24'h000100;
            void'(probe.tiler_beat(beat));
            // Rows 34 and 38 hold samples 0 and 1 of pixels 0 and 1, at x 38, 46, 54 and 62
            if (probe.quads.size() != 1 || probe.quads[0].data[37:22] != 16'h0033) begin
                bad++;
            end
            beat[48:32] = 17'h1FFFF;
            beat[92:66] = 27'd38;
            void'(probe.tiler_beat(beat));
            // Mirrored edge, x < 38 is inside, and the edge is now a right edge
            if (probe.quads.size() != 1) begin
                bad++;
            end
        end
        begin
            // Reserved bits: an unknown type with bit 255 set is one error, and
            // a STATE with bit 239 set is one error and still takes effect
            rast_model probe;
            logic [255:0] beat;
            probe = new();
            beat = '0;
            beat[3:0] = 4'd9;
            beat[255] = 1'b1;
            void'(probe.tiler_beat(beat));
            beat = '0;
            beat[3:0] = 4'd2;
            beat[6:4] = LESS;
            beat[239] = 1'b1;
            void'(probe.tiler_beat(beat));
            if (probe.errors != 2 || probe.depth_func != LESS) begin
                bad++;
            end
        end
        if (bad != 0) begin
            fail($sformatf("model arithmetic disagrees with %0d hand-worked cases", bad));
        end
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic run_workload();
        state_t s;
        set_links(100, 100, 100, 100);
        quad_mode = QUAD_EVERY_TWO;
        latency_min = 10;
        latency_max = 24;
        stim.color_mode = COLORS_RANDOM;
        stim.mask_mode = MASK_FULL;
        measure_figure = 1'b1;
        s = stim.default_state();
        s.depth_func = LESS;
        s.zpass = INCR;
        s.blend = 1'b1;
        stim.push_state(s);
        for (int t = 0; t < 8; t++) begin
            triangle_t shape;
            stim.depth_center = stim.pick(1 << 16, 1 << 23);
            stim.push_tile_begin(16 + t, 40, 24'hFFFFFF, 8'h00, $urandom);
            shape = stim.full_tile_triangle();
            shape.plane = 1'b1;
            shape.dzx = stim.pick(-2000, 2000);
            shape.dzy = stim.pick(-2000, 2000);
            shape.z0 = longint'(stim.depth_center) * 256;
            stim.push_triangle(shape);
            stim.push_tile_end();
        end
        wait_idle();
        if (figure_last <= figure_first) begin
            fail("workload: no second fully covered tile to measure");
        end else begin
            $display("FIGURE depth_tile_cycles %0d", figure_last - figure_first + 2);
        end
    endtask

    task automatic run_overlap();
        set_links(100, 100, 100, 90);
        latency_min = 4;
        latency_max = 16;
        stim.mask_mode = MASK_MIXED;
        stim.push_fill_tile(3, 3);
        for (int t = 0; t < 5; t++) begin
            stim.push_overlap_tile(4 + t, 3, 120, 4);
        end
        stim.push_forward_tile(9, 3, LEQUAL);
        stim.push_forward_tile(10, 3, EQUAL);
        stim.push_forward_tile(11, 3, GEQUAL);
        wait_idle();
    endtask

    task automatic run_drain();
        state_t s;
        set_links(100, 100, 100, 80);
        latency_min = 4;
        latency_max = 20;
        stim.mask_mode = MASK_MIXED;
        for (int t = 0; t < 3; t++) begin
            triangle_t shape;
            s = stim.random_state();
            s.depth_func = ALWAYS;
            s.stencil_func = ALWAYS;
            stim.push_state(s);
            stim.depth_center = stim.pick(1 << 20, 1 << 23);
            stim.push_tile_begin(100 + t, 7, 24'hFFFFFF, 0, $urandom);
            for (int i = 0; i < 6; i++) begin
                stim.push_triangle(stim.random_triangle());
            end
            shape = stim.full_tile_triangle();
            stim.push_triangle(stim.random_depth(shape));
            stim.push_tile_end();
            while (!model.tile_live || stim.tiler_queue.size() > 0) begin
                @(posedge clk);
            end
            drain_armed = 1'b1;
            wait_idle();
            if (drain_armed) begin
                fail("drain: the last quad of the tile never waited at the output");
                drain_armed = 1'b0;
            end
        end
        stim.push_random_tile(110, 8, 10, 20);
        wait_idle();
    endtask

    // Sixty one-quad triangles, fully covered and each on its own quad, with
    // every beat offered back to back. The shader core keeps all returns
    // until the last quad, which stays under the limit of 64, so only the
    // raster sets the pace.
    task automatic measure_triangle_rate(bit plane, output int cycles);
        int waited;
        set_links(100, 100, 100, 100);
        stim.push_state(stim.default_state());
        stim.depth_center = stim.pick(1 << 20, 1 << 23);
        stim.push_tile_begin(50 + plane, 41, 24'hFFFFFF, 0, $urandom);
        for (int q = 0; q < 60; q++) begin
            triangle_t shape;
            shape = stim.full_tile_triangle();
            shape.qx0 = q % 8;
            shape.qx1 = q % 8;
            shape.qy0 = q / 8;
            shape.qy1 = q / 8;
            shape.plane = plane;
            shape.dzx = stim.pick(-64, 64);
            shape.dzy = stim.pick(-64, 64);
            shape.z0 = longint'(stim.depth_center) * 256;
            stim.push(stim.beat_triangle(shape), 0);
            if (plane) begin
                stim.push(stim.beat_plane(shape), 0);
            end
        end
        stim.push_tile_end();

        shader_hold = 1'b1;
        rate_base = quad_transfers;
        rate_first = -1;
        rate_last = -1;
        rate_measure = 1'b1;
        waited = 0;
        while (quad_transfers < rate_base + 60 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        rate_measure = 1'b0;
        shader_hold = 1'b0;
        wait_idle();
        cycles = rate_first >= 0 && rate_last >= 0 ? rate_last - rate_first : -1;
    endtask

    task automatic run_credit();
        state_t s;
        int stable;
        int seen;
        set_links(100, 100, 100, 100);
        latency_min = 2;
        latency_max = 8;
        stim.mask_mode = MASK_MIXED;
        s = stim.default_state();
        s.blend = 1'b1;
        stim.push_state(s);
        stim.depth_center = 1 << 22;
        stim.push_tile_begin(30, 31, 24'hFFFFFF, 0, $urandom);
        for (int i = 0; i < 5; i++) begin
            stim.push_triangle(stim.random_depth(stim.full_tile_triangle()));
        end
        stim.push_tile_end();
        for (int round = 0; round < 3; round++) begin
            shader_hold = 1'b1;
            stable = 0;
            seen = quad_transfers;
            while (stable < 150) begin
                @(posedge clk);
                stable = (quad_transfers == seen) ? stable + 1 : 0;
                seen = quad_transfers;
            end
            if (model.quads.size() == 0) begin
                fail("credit: the tile ran out of quads before the limit was reached");
            end else if (model.link_outstanding != 64) begin
                fail($sformatf("credit: the block stopped at %0d quads outstanding with %0d more to send, expected exactly 64", model.link_outstanding, model.quads.size()));
            end
            $display("credit: the block stopped issuing at %0d quads outstanding", model.link_outstanding);
            shader_hold = 1'b0;
            wait_cycles(stim.pick(20, 60));
        end
        wait_idle();

        // Stray returns during a resolve and between tiles
        active_percent[L2] = 25;
        for (int t = 0; t < 3; t++) begin
            stim.push_random_tile(40 + t, 41, 8, 20);
            while (!(model.tile_resolved && model.tile_live && model.beats.size() < 50 && model.beats.size() > 0)) begin
                @(posedge clk);
            end
            stray_request = 1'b1;
            while (stray_request) begin
                @(posedge clk);
            end
            wait_idle();
            stray_request = 1'b1;
            while (stray_request) begin
                @(posedge clk);
            end
        end
        wait_idle();

        // One-quad triangle rate, flat and plane
        for (int plane = 0; plane < 2; plane++) begin
            int cycles;
            string figure;
            figure = "flat_triangle_cycles";
            if (plane) begin
                figure = "plane_triangle_cycles";
            end
            measure_triangle_rate(plane, cycles);
            if (cycles < 0) begin
                fail($sformatf("credit: fewer than 60 quads of one-quad triangles of type %0d reached the quad link", 3 + plane));
            end else begin
                $display("FIGURE %s %0d", figure, cycles);
                if (cycles > 59 * 3) begin
                    fail($sformatf("credit: 60 one-quad triangles of type %0d took %0d cycles from the first quad transfer to the last, at most %0d (3 cycles a triangle)",
                        3 + plane, cycles, 59 * 3));
                end
            end
        end
    endtask

    // Resets at every phase of a transfer on each link, mid-resolve, between
    // the two beats of a triangle and at random cycles
    task automatic reset_once(int kind, int link, int phase);
        int waited;
        // Traffic first, then the trigger
        for (int t = 0; t < 3; t++) begin
            stim.push_random_tile(stim.pick(0, 255), stim.pick(0, 255), stim.pick(6, 14), 25);
        end
        if (kind == TRIGGER_PLANE) begin
            triangle_t shape;
            shape = stim.random_triangle();
            shape.plane = 1'b1;
            stim.push_tile_begin(stim.pick(0, 255), stim.pick(0, 255), 24'hFFFFFF, 0, 0);
            stim.push_triangle(shape, 3);
            stim.push_tile_end();
        end
        wait_cycles(stim.pick(30, 300));
        restart_queue.delete();
        begin
            tiler_item_t item;
            item.data = stim.beat_tile_begin(stim.pick(0, 255), stim.pick(0, 255), $urandom, $urandom, $urandom);
            item.gap = 0;
            restart_queue.push_back(item);
        end
        trigger_link = link;
        trigger_phase = phase;
        trigger_cycle = cycle + stim.pick(0, 200);
        trigger_kind = kind;
        waited = 0;
        while (trigger_kind != TRIGGER_NONE) begin
            @(posedge clk);
            if (stim.tiler_queue.size() < 6) begin
                stim.push_random_tile(stim.pick(0, 255), stim.pick(0, 255), stim.pick(4, 12), 25);
            end
            waited++;
            if (waited > 6000) begin
                reset_cases++;
                fail($sformatf("reset %0d: %s, not reached in 6000 cycles", reset_cases, trigger_name(kind, link, phase)));
                trigger_kind = TRIGGER_NONE;
                return;
            end
        end
        while (rst_running) begin
            @(posedge clk);
        end
        report_reset(trigger_name(kind, link, phase), kind == TRIGGER_LINK || kind == TRIGGER_PLANE);
        // The restarted tile gets some work before the next reset
        for (int i = 0; i < stim.pick(0, 6); i++) begin
            stim.push_triangle(stim.random_triangle());
        end
        stim.push_tile_end();
    endtask

    // An empty tile resolves at full L2 rate until the beat of quad 63, which
    // the L2 link then refuses. Reset falls a few cycles later, so it gates
    // l2_valid while that beat is still offered with l2_last high.
    task automatic reset_at_last_beat();
        int waited;
        set_links(80, 70, 80, 100);
        set_stalls(0, 0, 0);
        restart_queue.delete();
        begin
            tiler_item_t item;
            item.data = stim.beat_tile_begin(stim.pick(0, 255), stim.pick(0, 255), $urandom, $urandom, $urandom);
            item.gap = 0;
            restart_queue.push_back(item);
        end
        stim.push_tile_begin(stim.pick(0, 255), stim.pick(0, 255), 24'hFFFFFF, 0, $urandom);
        stim.push_tile_end();
        last_beat_armed = 1'b1;

        waited = 0;
        while (!last_beat_hold) begin
            @(posedge clk);
            waited++;
            if (waited > 2000) begin
                reset_cases++;
                fail($sformatf("reset %0d: trigger last L2 beat, not reached in 2000 cycles", reset_cases));
                last_beat_armed = 1'b0;
                return;
            end
        end
        if (model.beats.size() != 1) begin
            fail($sformatf("reset: quad 63 was offered at cycle %0d with %0d L2 beats still due, expected 1", last_beat_cycle, model.beats.size()));
        end

        trigger_cycle = cycle + stim.pick(2, 4);
        trigger_kind = TRIGGER_AT;
        while (trigger_kind != TRIGGER_NONE || rst_running) begin
            @(posedge clk);
        end
        report_reset("trigger last L2 beat held, L2 link, phase -", 1'b0);
        if (beats_at_reset != 1) begin
            fail($sformatf("reset: %0d L2 beats were due as reset fell, expected the beat of quad 63 alone", beats_at_reset));
        end
        stim.push_tile_end();
        set_links(80, 70, 80, 70);
        set_stalls(1, 5, 30);
    endtask

    // The block has one clock and one reset, so there is no other reset to
    // combine with this one and no transfer between clocks to reset in. Every
    // case runs in traffic at the minimum length. The power-on case starts from
    // whatever the flip-flops hold, which is random in the gate-level runs.
    task automatic run_reset();
        report_reset(trigger_name(TRIGGER_NONE, 0, 0), 1'b0);
        for (int i = 0; i < stim.pick(0, 6); i++) begin
            stim.push_triangle(stim.random_triangle());
        end
        stim.push_tile_end();

        set_links(80, 70, 80, 70);
        set_stalls(1, 5, 30);
        latency_min = 2;
        latency_max = 30;
        stim.mask_mode = MASK_MIXED;
        for (int link = 0; link < 4; link++) begin
            for (int phase = 0; phase < 3; phase++) begin
                if (link == QUAD || link == L2) begin
                    active_percent[link] = 40;
                end
                reset_once(TRIGGER_LINK, link, phase);
                set_links(80, 70, 80, 70);
            end
        end
        reset_once(TRIGGER_RESOLVE, 0, 0);
        reset_once(TRIGGER_PLANE, 0, 0);
        reset_once(TRIGGER_AT, 0, 0);
        reset_once(TRIGGER_AT, 0, 0);
        wait_idle();
        reset_at_last_beat();
        wait_idle();
        stim.push_random_tile(255, 0, 12, 30);
        wait_idle();

        // Totals
        $display("reset: %0d cases, %0d reached, %0d with rst_n low exactly %0d edges, first edge out of reset moved tiler in %0d and color in %0d",
            reset_cases, reset_cases_reached, reset_cases_exact, RESET_EDGES, first_tiler_count, first_color_count);
        $display("reset: quad and L2 cannot move on the first edge out of reset, since reset leaves no quad and no tile and the first beat the block takes is a TILE_BEGIN");
        if (reset_cases_reached != reset_cases || reset_cases_exact != reset_cases
            || first_tiler_count != reset_cases || first_color_count != reset_cases) begin
            fail("reset: a case did not run in full");
        end
    endtask

    task automatic run_stalls();
        set_links(100, 100, 100, 100);
        latency_min = 2;
        latency_max = 10;
        stim.mask_mode = MASK_MIXED;
        quad_mode = QUAD_TOGGLE;
        stim.push_fill_tile(60, 61);
        stim.push_overlap_tile(61, 61, 100, 2);
        stim.push_overlap_tile(62, 61, 100, 2);
        wait_idle();
        set_links(90, 90, 90, 90);
        set_stalls(2, 20, 150);
        stim.push_overlap_tile(63, 61, 100, 2);
        stim.push_random_tile(64, 61, 16, 20);
        stim.push_overlap_tile(65, 61, 100, 2);
        stim.push_forward_tile(66, 61, LEQUAL);
        wait_idle();
    endtask

    // Returns that hit the same samples one, two and three returns apart
    task automatic run_blend_order();
        state_t s;
        set_links(100, 100, 100, 100);
        latency_min = 1;
        latency_max = 1;
        shader_batch = 12;
        stim.color_mode = COLORS_MID_ALPHA;
        stim.mask_mode = MASK_FULL;
        s = stim.default_state();
        s.blend = 1'b1;
        stim.push_state(s);
        for (int t = 0; t < 3; t++) begin
            stim.push_tile_begin(200 + t, 9, 24'hFFFFFF, 0, $urandom);
            for (int group = 0; group < 40; group++) begin
                int order;
                int p;
                int q;
                int r;
                triangle_t shape;
                order = group % 3;
                p = stim.pick(0, 63);
                q = (p + stim.pick(1, 62)) % 64;
                r = (q + 1) % 64 == p ? (q + 2) % 64 : (q + 1) % 64;
                shape = stim.blank_triangle();
                shape.qx0 = p % 8;
                shape.qx1 = p % 8;
                shape.qy0 = p / 8;
                shape.qy1 = p / 8;
                stim.push_triangle(shape);
                if (order >= 1) begin
                    triangle_t other;
                    other = stim.blank_triangle();
                    other.qx0 = q % 8;
                    other.qx1 = q % 8;
                    other.qy0 = q / 8;
                    other.qy1 = q / 8;
                    stim.push_triangle(other);
                end
                if (order == 2) begin
                    triangle_t other;
                    other = stim.blank_triangle();
                    other.qx0 = r % 8;
                    other.qx1 = r % 8;
                    other.qy0 = r / 8;
                    other.qy1 = r / 8;
                    stim.push_triangle(other);
                end
                shape.tag = 16'(stim.tag_next);
                stim.tag_next++;
                stim.push_triangle(shape);
            end
            stim.push_tile_end();
        end
        wait_idle();
        stim.mask_mode = MASK_MIXED;
        stim.color_mode = COLORS_RANDOM;
        stim.push_tile_begin(210, 9, 24'hFFFFFF, 0, $urandom);
        for (int i = 0; i < 60; i++) begin
            triangle_t shape;
            shape = stim.blank_triangle();
            shape.qx0 = stim.pick(0, 1);
            shape.qx1 = shape.qx0;
            shape.qy0 = 0;
            shape.qy1 = 0;
            stim.push_triangle(shape);
        end
        stim.push_tile_end();
        wait_idle();
    endtask

    // Source alpha 1 over the clear color reaches x = s + 254 d for every
    // s and three values of d a tile
    task automatic run_div255();
        state_t s;
        int missing;
        set_links(100, 100, 100, 100);
        latency_min = 2;
        latency_max = 6;
        stim.color_mode = COLORS_DIV255;
        stim.mask_mode = MASK_FULL;
        s = stim.default_state();
        s.blend = 1'b1;
        stim.push_state(s);
        foreach (dividend_seen[i]) dividend_seen[i] = 1'b0;
        for (int t = 0; t < 86; t++) begin
            bit [31:0] clear;
            for (int channel = 0; channel < 3; channel++) begin
                int d;
                d = 3 * t + channel;
                clear[8 * channel +: 8] = d > 255 ? 8'($urandom) : 8'(d);
            end
            clear[31:24] = $urandom;
            wait_tiler_below(8);
            stim.push_tile_begin(t, 255 - t, 24'hFFFFFF, 0, clear);
            stim.push_triangle(stim.full_tile_triangle());
            stim.push_tile_end();
        end
        wait_idle(200000);
        missing = 0;
        foreach (dividend_seen[i]) begin
            if (!dividend_seen[i]) begin
                missing++;
            end
        end
        if (missing != 0) begin
            fail($sformatf("div255: %0d dividends of 0 to 65025 not reached", missing));
        end else begin
            $display("div255: all 65026 dividends reached and resolved");
        end
    endtask

    task automatic run_state();
        set_links(100, 90, 100, 90);
        latency_min = 20;
        latency_max = 40;
        stim.mask_mode = MASK_MIXED;
        for (int t = 0; t < 3; t++) begin
            stim.depth_center = stim.pick(1 << 20, 1 << 23);
            stim.push_tile_begin(70 + t, 71, 24'(stim.depth_center + 2000), 8'(stim.pick(0, 3)), $urandom);
            for (int i = 0; i < 48; i++) begin
                state_t s;
                int step;
                step = 48 * t + i;
                s.depth_func = 3'(step);
                s.depth_write = step % 3 != 2;
                s.stencil_func = 3'(step / 8 + step);
                s.stencil_ref = 8'(stim.pick(0, 4));
                s.read_mask = stim.chance(70) ? 8'hFF : 8'h03;
                s.write_mask = stim.chance(60) ? 8'hFF : 8'($urandom);
                s.sfail = 3'(step + step / 8 * 3);
                s.zfail = 3'(step * 3 + step / 8 + 3);
                s.zpass = 3'(step * 5 + step / 8 * 7 + 6);
                s.blend = step % 2;
                stim.push_state(s);
                for (int j = 0; j < stim.pick(1, 2); j++) begin
                    triangle_t shape;
                    longint x [3];
                    longint y [3];
                    for (int v = 0; v < 3; v++) begin
                        x[v] = stim.pick(-40, 100);
                        y[v] = stim.pick(-40, 70);
                    end
                    shape = stim.from_vertices(x[0], y[0], x[1], y[1], x[2], y[2]);
                    if (stim.chance(30)) begin
                        shape = stim.full_tile_triangle();
                        shape.qx1 = 2;
                        shape.qy1 = 1;
                    end
                    shape.plane = 1'b1;
                    shape.dzx = stim.pick(-8, 8);
                    shape.dzy = stim.pick(-8, 8);
                    shape.z0 = longint'(stim.depth_center + stim.pick(-4, 4)) * 256;
                    stim.push_triangle(shape);
                end
            end
            stim.push_tile_end();
        end
        wait_idle();
        for (int slot = 0; slot < 3; slot++) begin
            for (int op = 0; op < 8; op++) begin
                if (model.op_count[slot][op] == 0) begin
                    $display("state: note, op %0d in slot %0d never applied", op, slot);
                end
            end
        end
        for (int f = 0; f < 8; f++) begin
            $display("state: depth function %0d failed %0d passed %0d, stencil function %0d failed %0d passed %0d",
                f, model.depth_func_count[f][0], model.depth_func_count[f][1], f, model.stencil_func_count[f][0], model.stencil_func_count[f][1]);
        end
    endtask

    task automatic run_errors();
        state_t s;
        triangle_t shape;
        logic [255:0] beat;
        int errors_expected;
        set_links(100, 100, 100, 100);
        latency_min = 2;
        latency_max = 10;
        stim.mask_mode = MASK_MIXED;

        // Nothing open
        shape = stim.random_triangle();
        shape.plane = 1'b0;
        stim.push_triangle(shape, 4);
        shape.plane = 1'b1;
        stim.push(stim.beat_triangle(shape), 4);
        beat = stim.beat_plane(shape);
        beat[3:0] = 4'd1;
        stim.push(beat, 0);
        stim.push_tile_end(4);
        for (int type_code = 0; type_code < 16; type_code++) begin
            if (type_code == 0 || type_code >= 6) begin
                beat = stim.random_bits();
                beat[3:0] = 4'(type_code);
                stim.push(beat, 4);
            end
        end
        s = stim.random_state();
        stim.push_state(s, 4);

        // An open tile: TILE_BEGIN again and unknown types change nothing
        stim.depth_center = 1 << 22;
        stim.push_tile_begin(12, 34, 24'hFFFFFF, 0, 32'h80402010, 4);
        stim.push(stim.beat_tile_begin(99, 98, 24'h000000, 8'hFF, 32'hFFFFFFFF), 4);
        for (int i = 0; i < 6; i++) begin
            stim.push_triangle(stim.random_triangle(), 0);
            beat = stim.random_bits();
            beat[3:0] = 4'(stim.pick(6, 15));
            stim.push(beat, 4);
        end
        stim.push_tile_end(4);
        shape = stim.random_triangle();
        shape.plane = 1'b0;
        stim.push_triangle(shape, 4);
        stim.push_tile_end(4);
        wait_idle();

        // Back to back
        for (int i = 0; i < 8; i++) begin
            beat = stim.random_bits();
            beat[3:0] = 4'(i % 2 == 0 ? 0 : stim.pick(6, 15));
            stim.push(beat, 0);
        end
        for (int i = 0; i < 4; i++) begin
            stim.push_tile_end(0);
        end
        wait_idle();

        // Strays, during a resolve and with nothing in flight
        active_percent[L2] = 20;
        stim.push_random_tile(13, 34, 10, 30);
        while (!(model.tile_resolved && model.tile_live && model.beats.size() < 56 && model.beats.size() > 0)) begin
            @(posedge clk);
        end
        stray_request = 1'b1;
        while (stray_request) begin
            @(posedge clk);
        end
        shape = stim.random_triangle();
        shape.plane = 1'b1;
        stim.push_triangle(shape, 4);
        stim.push_tile_end(4);
        wait_idle();
        for (int i = 0; i < 3; i++) begin
            stray_request = 1'b1;
            while (stray_request) begin
                @(posedge clk);
            end
        end
        active_percent[L2] = 100;
        stim.push_random_tile(14, 34, 6, 30);
        wait_idle();

        // Each reserved bit alone on good packets
        for (int index = 0; index < 17; index++) begin
            bit [16:0] bits;
            bits = 17'(1 << index);
            stim.depth_center = stim.pick(1 << 20, 1 << 23);
            stim.push_tile_begin(20 + index, 35, 24'hFFFFFF, 8'(stim.pick(0, 3)), $urandom, 4);
            stim.reserve_last(bits);
            s = stim.default_state();
            s.depth_func = index % 2 == 0 ? ALWAYS : LEQUAL;
            s.blend = index % 2;
            stim.push_state(s, 4);
            stim.reserve_last(bits);
            shape = stim.full_tile_triangle();
            shape.plane = 1'b0;
            stim.push_triangle(shape, 4);
            stim.reserve_last(bits);
            shape = stim.random_triangle();
            shape.plane = 1'b1;
            stim.push(stim.beat_triangle(shape), 4);
            stim.reserve_last(bits);
            stim.push(stim.beat_plane(shape), 0);
            shape = stim.random_triangle();
            shape.plane = 1'b1;
            stim.push_triangle(shape, 4);
            stim.reserve_last(bits);
            stim.push_tile_end(4);
            stim.reserve_last(bits);
        end
        wait_idle();

        // Reserved bits on refused packets, one error a beat. The plane beat
        // of a refused triangle raises its own error.
        shape = stim.random_triangle();
        shape.plane = 1'b0;
        stim.push_triangle(shape, 4);
        stim.reserve_last(stim.random_reserved());
        shape.plane = 1'b1;
        stim.push(stim.beat_triangle(shape), 4);
        stim.reserve_last(stim.random_reserved());
        stim.push(stim.beat_plane(shape), 0);
        stim.push(stim.beat_triangle(shape), 4);
        beat = stim.beat_plane(shape);
        beat[3:0] = 4'd1;
        stim.push(beat, 0);
        stim.reserve_last(stim.random_reserved());
        stim.push_tile_end(4);
        stim.reserve_last(stim.random_reserved());
        for (int type_code = 0; type_code < 16; type_code++) begin
            if (type_code == 0 || type_code >= 6) begin
                beat = stim.random_bits();
                beat[3:0] = 4'(type_code);
                stim.push(beat, 4);
                stim.reserve_last(stim.random_reserved());
            end
        end
        stim.push_tile_begin(37, 35, 24'hFFFFFF, 0, $urandom, 4);
        stim.push(stim.beat_tile_begin(99, 98, 24'h000000, 8'hFF, 32'hFFFFFFFF), 4);
        stim.reserve_last(stim.random_reserved());
        for (int i = 0; i < 4; i++) begin
            stim.push_triangle(stim.random_triangle(), 0);
            beat = stim.random_bits();
            beat[3:0] = 4'(i == 0 ? 0 : stim.pick(6, 15));
            stim.push(beat, 4);
            stim.reserve_last(stim.random_reserved());
        end
        stim.push_tile_end(4);
        wait_idle();

        // Reserved bits back to back
        for (int i = 0; i < 8; i++) begin
            case (i % 4)
                0: begin
                    beat = stim.random_bits();
                    beat[3:0] = 4'(stim.pick(6, 15));
                    stim.push(beat, 0);
                end
                1: stim.push_state(stim.random_state(), 0);
                2: begin
                    shape = stim.random_triangle();
                    shape.plane = 1'b0;
                    stim.push_triangle(shape, 0);
                end
                default: stim.push_tile_end(0);
            endcase
            stim.reserve_last(stim.random_reserved());
        end
        wait_idle();

        // Reserved bits on beats that wait in the skid buffer behind a STATE,
        // which holds the head until a full-tile triangle has been tested,
        // and on the beat that then waits at the port
        reserved_held = 0;
        stim.depth_center = 1 << 22;
        stim.push_tile_begin(38, 35, 24'hFFFFFF, 0, $urandom, 4);
        for (int i = 0; i < 3; i++) begin
            shape = stim.full_tile_triangle();
            shape.plane = 1'b0;
            stim.push_triangle(shape, 4);
            s = stim.default_state();
            s.blend = i % 2;
            stim.push_state(s, 0);
            if (i == 2) begin
                stim.reserve_last(stim.random_reserved());
            end
            beat = stim.random_bits();
            beat[3:0] = 4'(stim.pick(6, 15));
            shape = stim.random_depth(stim.full_tile_triangle());
            shape.plane = i == 2;
            case (i)
                0: begin
                    stim.push(stim.beat_triangle(shape), 0);
                    stim.reserve_last(stim.random_reserved());
                    stim.push(beat, 0);
                    stim.reserve_last(stim.random_reserved());
                end
                1: begin
                    stim.push(beat, 0);
                    stim.reserve_last(stim.random_reserved());
                    stim.push(stim.beat_triangle(shape), 0);
                    stim.reserve_last(stim.random_reserved());
                end
                default: begin
                    stim.push(stim.beat_triangle(shape), 0);
                    stim.reserve_last(stim.random_reserved());
                    stim.push(stim.beat_plane(shape), 0);
                    stim.reserve_last(stim.random_reserved());
                end
            endcase
        end
        stim.push_tile_end(0);
        wait_idle();
        if (reserved_held == 0) begin
            fail("errors: no beat with reserved bits waited in the skid buffer");
        end

        // Reserved bits offered in reset: first a beat held at the port,
        // closed for the resolve, then the bench's own beat in the reset window
        stim.push_random_tile(39, 35, 6, 30);
        beat = stim.random_bits();
        beat[3:0] = 4'(stim.pick(6, 15));
        stim.push(beat, 0);
        stim.reserve_last(stim.random_reserved());
        while (!(model.tile_ended && tiler_valid && reserved_set(tiler_data))) begin
            @(posedge clk);
        end
        trigger_kind = TRIGGER_RESOLVE;
        while (trigger_kind != TRIGGER_NONE || rst_running) begin
            @(posedge clk);
        end
        wait_cycles(stim.pick(10, 40));
        trigger_cycle = cycle;
        trigger_kind = TRIGGER_AT;
        while (trigger_kind != TRIGGER_NONE || rst_running) begin
            @(posedge clk);
        end
        stim.push_tile_begin(40, 35, 24'hFFFFFF, 0, $urandom);
        stim.reserve_last(stim.random_reserved());
        shape = stim.random_depth(stim.full_tile_triangle());
        stim.push_triangle(shape);
        stim.reserve_last(stim.random_reserved());
        stim.push_tile_end();
        wait_idle();

        errors_expected = 3 + 11 + 1 + 6 + 2 + 8 + 4 + 2 + 1 + 3 + 17 * 6 + 16 + 5 + 8 + 7 + 2;
        if (model.errors != errors_expected) begin
            fail($sformatf("errors: the model counted %0d error events, the run makes %0d", model.errors, errors_expected));
        end
        $display("errors: %0d error events, %0d of them stray returns, %0d beats with reserved bits held in the skid buffer",
            model.errors, model.strays, reserved_held);
    endtask

    task automatic run_random();
        triangle_t shape;
        set_links(80, 70, 80, 70);
        set_stalls(1, 5, 60);
        latency_min = 1;
        latency_max = 40;
        stim.mask_mode = MASK_MIXED;

        // Round trip at the last tile and quad
        stim.depth_center = 1 << 23;
        stim.push_tile_begin(255, 255, 24'hFFFFFF, 8'hA5, $urandom);
        shape = stim.blank_triangle();
        shape.qx0 = 7;
        shape.qy0 = 7;
        stim.push_triangle(stim.random_depth(shape));
        stim.push_tile_end();
        for (int t = 0; t < 14; t++) begin
            wait_tiler_below(30);
            set_links(stim.pick(40, 100), stim.pick(30, 100), stim.pick(40, 100), stim.pick(30, 100));
            if (t % 4 == 3) begin
                quad_mode = QUAD_TOGGLE;
            end
            stim.push_random_tile(t == 5 ? 0 : stim.pick(0, 255), t == 5 ? 0 : stim.pick(0, 255), stim.pick(8, 30), 30);
        end
        wait_idle();
    endtask

    // ------------------------------------------------------------------

    initial begin
        real period_ns;
        int seed;
        int high_ps;
        int low_ps;

        clk = 1'b0;
        rst_n = 1'b0;
        tiler_valid = 1'b0;
        tiler_data = '0;
        quad_ready = 1'b0;
        color_valid = 1'b0;
        color_data = '0;
        l2_ready = 1'b0;
        chain_in = '0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        cycle = 1;
        failures = 0;
        max_failures = 10;
        max_cycles = 150000;
        judged = 1'b0;
        last_progress = 0;
        tiler_gap_left = 0;
        tiler_taken = 1'b0;
        color_taken = 1'b0;
        tiler_stale = 1'b0;
        last_tiler_transfer = -100;
        last_tiler_error = -100;
        plane_first_cycle = 0;
        reserved_transfer = -100;
        reserved_held = 0;
        latency_min = 2;
        latency_max = 10;
        shader_hold = 1'b0;
        shader_batch = 0;
        shader_returning = 1'b0;
        color_kind = 0;
        stray_request = 1'b0;
        stray_guard_until = 0;
        strays_sent = 0;
        quad_mode = QUAD_RANDOM;
        quad_hold_low = 0;
        drain_armed = 1'b0;
        drains = 0;
        last_quad_transfer = -100;
        last_stray = -100;
        for (int link = 0; link < 4; link++) begin
            active_percent[link] = 100;
            stall_percent[link] = 0;
            stall_min[link] = 0;
            stall_max[link] = 0;
            stall_left[link] = 0;
        end
        trigger_kind = TRIGGER_NONE;
        trigger_link = 0;
        trigger_phase = 0;
        trigger_cycle = 0;
        focus_link = -1;
        focus_on = 0;
        access_at_release = 1'b0;
        resets_done = 0;
        focus_transfer = -1;
        beats_at_reset = 0;
        quads_at_reset = 0;
        last_beat_armed = 1'b0;
        last_beat_hold = 1'b0;
        last_beat_cycle = 0;
        reset_edges = 0;
        reset_low_edges = 0;
        reset_fall_ns = 0.0;
        reset_low_ns = 0.0;
        first_tiler = 1'b0;
        first_color = 1'b0;
        first_quad = 1'b0;
        first_l2 = 1'b0;
        reset_cases = 0;
        reset_cases_reached = 0;
        reset_cases_exact = 0;
        first_tiler_count = 0;
        first_color_count = 0;
        events_quiet_until = 0;
        for (int i = 0; i < 16; i++) begin
            open_history[i] = 1'b0;
            outstanding_history[i] = 1'b0;
        end
        quad_was_waiting = 1'b0;
        quad_data_previous = '0;
        l2_was_waiting = 1'b0;
        l2_previous = '0;
        quad_transfers = 0;
        figure_first = 0;
        figure_last = 0;
        measure_figure = 1'b0;
        rate_measure = 1'b0;
        rate_base = 0;
        rate_first = -1;
        rate_last = -1;
        resolve_count = 0;
        model = new();
        stim = new();

        // Power-on reset, held for the minimum eight edges
        rst_running = 1'b1;
        rst_start = 1;

        trace = $test$plusargs("trace");
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.943;
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end

        // In the reset run, both inputs take a beat on the first edge out of
        // every reset, the power-on reset included
        if (test_name == "reset") begin
            tiler_item_t item;
            item.data = stim.beat_tile_begin(stim.pick(0, 255), stim.pick(0, 255), $urandom, $urandom, $urandom);
            item.gap = 0;
            restart_queue.push_back(item);
            access_at_release = 1'b1;
        end
        high_ps = int'(period_ns * 1000.0) / 2;
        low_ps = int'(period_ns * 1000.0) - high_ps;

        fork
            forever begin
                #(real'(low_ps) / 1000.0);
                clk = 1'b1;
                #(real'(high_ps) / 1000.0);
                clk = 1'b0;
            end
        join_none

        check_model_arithmetic();
        while (rst_running) begin
            @(posedge clk);
        end
        wait_cycles(2);

        case (test_name)
            "workload": run_workload();
            "overlap": run_overlap();
            "drain": run_drain();
            "credit": run_credit();
            "reset": run_reset();
            "stalls": run_stalls();
            "blend_order": run_blend_order();
            "div255": run_div255();
            "state": run_state();
            "errors": run_errors();
            "random": run_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_idle();
        wait_cycles(4);

        if (chain_out[2] !== 1'b0 || chain_out[3] !== 1'b0) begin
            fail($sformatf("chain_out[3:2] is %b with the block idle", chain_out[3:2]));
        end
        $display("%s: %0d cycles, %0d packets, %0d quads, %0d color returns, %0d strays, %0d L2 beats, %0d tiles resolved, %0d error events, %0d resets, %0d drains",
            test_name, cycle, model.packets, model.quads_sent, model.returns, model.strays, model.beats_sent, resolve_count, model.errors, resets_done, drains);
        if (failures != 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
