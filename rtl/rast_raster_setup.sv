// Triangle setup: the per-sample edge and depth constants and the edge and
// depth values at the first quad of the bounding box.
//
// Every result is an accumulator that takes three passes, adding at most two
// shifted terms a pass, so a pass is one carry-save level and one
// carry-propagate add. The first pass reads the descriptor, the later ones
// read the local copies, which keeps the long wires out of the accumulations. The first pass may start in
// the cycle in which the walk takes the previous result, so a triangle can be
// set up every three cycles. The top-left rule is folded into the sample
// constants as a bias of -1 on edges that are neither top nor left, so the
// walk only needs the sign of each sum.
module rast_raster_setup (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                triangle_valid,
    output logic                triangle_ready,
    input  logic [2:0]          triangle_qx0,
    input  logic [2:0]          triangle_qy0,
    input  logic [2:0]          triangle_qx1,
    input  logic [2:0]          triangle_qy1,
    input  logic [15:0]         triangle_tag,
    input  logic [2:0][16:0]    triangle_a,
    input  logic [2:0][16:0]    triangle_b,
    input  logic [2:0][26:0]    triangle_c,
    input  logic [39:0]         triangle_z0,
    input  logic [31:0]         triangle_dzx,
    input  logic [31:0]         triangle_dzy,

    input  logic                start,
    output logic                setup_done,
    output logic                setup_idle,

    output logic [2:0]          setup_qx0,
    output logic [2:0]          setup_qy0,
    output logic [2:0]          setup_qx1,
    output logic [2:0]          setup_qy1,
    output logic [15:0]         setup_tag,
    output logic [2:0][16:0]    setup_a,
    output logic [2:0][16:0]    setup_b,
    output logic [2:0][17:0]    setup_ab,
    output logic [31:0]         setup_dzx,
    output logic [31:0]         setup_dzy,
    output logic [32:0]         setup_dzxy,
    output logic [2:0][3:0][21:0] setup_edge_sample,
    output logic [3:0][36:0]    setup_depth_sample,
    output logic [2:0][27:0]    setup_edge_start,
    output logic [41:0]         setup_depth_start
);

    // Pass control. The descriptor stays valid until the third pass.
    logic first_pass;
    logic second_pass;
    logic third_pass;
    logic box_empty;

    assign first_pass = triangle_valid & ~second_pass & ~third_pass & (~setup_done | start);
    assign triangle_ready = third_pass;
    assign box_empty = (triangle_qx0 > triangle_qx1) | (triangle_qy0 > triangle_qy1);
    assign setup_idle = ~second_pass & ~third_pass & ~setup_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            second_pass <= 1'b0;
            third_pass <= 1'b0;
            setup_done <= 1'b0;
        end else begin
            second_pass <= first_pass;
            third_pass <= second_pass;
            if (third_pass) begin
                setup_done <= ~box_empty;
            end else if (start) begin
                setup_done <= 1'b0;
            end
        end
    end

    logic setup_clk;

    rast_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (first_pass | second_pass | third_pass | reset),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    // Copies for the walk and the later passes, loaded in every pass from the
    // descriptor, which is held until the third pass
    always_ff @(posedge setup_clk) begin
        setup_qx0 <= triangle_qx0;
        setup_qy0 <= triangle_qy0;
        setup_qx1 <= triangle_qx1;
        setup_qy1 <= triangle_qy1;
        setup_tag <= triangle_tag;
        setup_a <= triangle_a;
        setup_b <= triangle_b;
        setup_dzx <= triangle_dzx;
        setup_dzy <= triangle_dzy;
        for (int e = 0; e < 3; e++) begin
            setup_ab[e] <= 18'(signed'(triangle_a[e])) + 18'(signed'(triangle_b[e]));
        end
        setup_dzxy <= 33'(signed'(triangle_dzx)) + 33'(signed'(triangle_dzy));
    end

    // Edge constants. Sample offsets in sixteenths are 0 (6, 2), 1 (14, 6),
    // 2 (2, 10) and 3 (10, 14). Each product is 2x plus one more power of two,
    // with 14x as 16x - 2x. The first pass adds the A terms, the second the B
    // terms and the third the bias.
    logic [2:0][3:0][21:0] edge_sample_next;

    always_comb begin
        for (int e = 0; e < 3; e++) begin
            logic [21:0] a;
            logic [21:0] b;
            logic top_left;
            logic bias;
            a = 22'(signed'(triangle_a[e]));
            b = 22'(signed'(setup_b[e]));
            top_left = (~setup_a[e][16] & (setup_a[e] != '0))
                | ((setup_a[e] == '0) & ~setup_b[e][16] & (setup_b[e] != '0));
            bias = ~top_left;
            if (second_pass) begin
                edge_sample_next[e][0] = setup_edge_sample[e][0] + (b << 1);
                edge_sample_next[e][1] = setup_edge_sample[e][1] + (b << 2) + (b << 1);
                edge_sample_next[e][2] = setup_edge_sample[e][2] + (b << 3) + (b << 1);
                edge_sample_next[e][3] = setup_edge_sample[e][3] + (b << 4) + ~(b << 1) + 22'd1;
            end else if (third_pass) begin
                for (int s = 0; s < 4; s++) begin
                    edge_sample_next[e][s] = setup_edge_sample[e][s] - 22'(bias);
                end
            end else begin
                edge_sample_next[e][0] = (a << 2) + (a << 1);
                edge_sample_next[e][1] = (a << 4) + ~(a << 1) + 22'd1;
                edge_sample_next[e][2] = a << 1;
                edge_sample_next[e][3] = (a << 3) + (a << 1);
            end
        end
    end

    // Depth constants, the same products of DZX and DZY
    logic [3:0][36:0] depth_sample_next;

    always_comb begin
        logic [36:0] x;
        logic [36:0] y;
        x = 37'(signed'(triangle_dzx));
        y = 37'(signed'(setup_dzy));
        if (second_pass) begin
            depth_sample_next[0] = setup_depth_sample[0] + (y << 1);
            depth_sample_next[1] = setup_depth_sample[1] + (y << 2) + (y << 1);
            depth_sample_next[2] = setup_depth_sample[2] + (y << 3) + (y << 1);
            depth_sample_next[3] = setup_depth_sample[3] + (y << 4) + ~(y << 1) + 37'd1;
        end else if (third_pass) begin
            depth_sample_next = setup_depth_sample;
        end else begin
            depth_sample_next[0] = (x << 2) + (x << 1);
            depth_sample_next[1] = (x << 4) + ~(x << 1) + 37'd1;
            depth_sample_next[2] = x << 1;
            depth_sample_next[3] = (x << 3) + (x << 1);
        end
    end

    // Start values at the first quad: C + 32 A qx0 + 32 B qy0 and the same
    // for the depth plane, two of the six terms a pass
    logic [2:0][27:0] edge_start_next;
    logic [41:0] depth_start_next;

    always_comb begin
        for (int e = 0; e < 3; e++) begin
            logic [27:0] a;
            logic [27:0] a_copy;
            logic [27:0] b;
            a = 28'(signed'(triangle_a[e]));
            a_copy = 28'(signed'(setup_a[e]));
            b = 28'(signed'(setup_b[e]));
            if (second_pass) begin
                edge_start_next[e] = setup_edge_start[e]
                    + (setup_qx0[2] ? a_copy << 7 : '0)
                    + (setup_qy0[0] ? b << 5 : '0);
            end else if (third_pass) begin
                edge_start_next[e] = setup_edge_start[e]
                    + (setup_qy0[1] ? b << 6 : '0)
                    + (setup_qy0[2] ? b << 7 : '0);
            end else begin
                edge_start_next[e] = 28'(signed'(triangle_c[e]))
                    + (triangle_qx0[0] ? a << 5 : '0)
                    + (triangle_qx0[1] ? a << 6 : '0);
            end
        end
    end

    always_comb begin
        logic [41:0] x;
        logic [41:0] x_copy;
        logic [41:0] y;
        x = 42'(signed'(triangle_dzx));
        x_copy = 42'(signed'(setup_dzx));
        y = 42'(signed'(setup_dzy));
        if (second_pass) begin
            depth_start_next = setup_depth_start
                + (setup_qx0[2] ? x_copy << 7 : '0)
                + (setup_qy0[0] ? y << 5 : '0);
        end else if (third_pass) begin
            depth_start_next = setup_depth_start
                + (setup_qy0[1] ? y << 6 : '0)
                + (setup_qy0[2] ? y << 7 : '0);
        end else begin
            depth_start_next = 42'(signed'(triangle_z0))
                + (triangle_qx0[0] ? x << 5 : '0)
                + (triangle_qx0[1] ? x << 6 : '0);
        end
    end

    always_ff @(posedge setup_clk) begin
        setup_edge_sample <= edge_sample_next;
        setup_depth_sample <= depth_sample_next;
        setup_edge_start <= edge_start_next;
        setup_depth_start <= depth_start_next;
    end

endmodule
