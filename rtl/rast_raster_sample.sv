// Sample test and depth interpolation of one quad a cycle, in two stages.
//
// The first stage adds the four sample constants to the quad's corner values.
// The second adds the offset of each pixel (16 A, 16 B or both), keeps the
// sign of the three edge sums and clamps the shifted depth. The pixel offsets
// are copied from the walk's constants when a triangle's first quad enters
// the first stage, because the walk has moved on to the next triangle by then.
module rast_raster_sample (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    input  logic                advance,

    input  logic                walk_valid,
    input  logic                walk_first,
    input  logic [5:0]          walk_quad,
    input  logic [2:0][27:0]    walk_edge,
    input  logic [41:0]         walk_depth,
    input  logic [15:0]         walk_tag,
    input  logic [2:0][16:0]    walk_a,
    input  logic [2:0][16:0]    walk_b,
    input  logic [2:0][17:0]    walk_ab,
    input  logic [31:0]         walk_dzx,
    input  logic [31:0]         walk_dzy,
    input  logic [32:0]         walk_dzxy,
    input  logic [2:0][3:0][21:0] walk_edge_sample,
    input  logic [3:0][36:0]    walk_depth_sample,

    output logic                sample_busy,
    output logic                tested_valid,
    output logic [5:0]          tested_quad,
    output logic [15:0]         tested_tag,
    output logic [15:0]         tested_coverage,
    output logic [15:0][33:0]   tested_depth,
    output logic [1:0]          tested_pairs
);

    // Both stages are clocked only when the raster advances
    logic stage_clk;

    rast_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Stage one: sample rows
    logic                   row_valid;
    logic [5:0]             row_quad;
    logic [15:0]            row_tag;
    logic [2:0][3:0][27:0]  row_edge;
    logic [3:0][41:0]       row_depth;

    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else if (advance) begin
            row_valid <= walk_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        row_quad <= walk_quad;
        row_tag <= walk_tag;
        for (int e = 0; e < 3; e++) begin
            for (int s = 0; s < 4; s++) begin
                row_edge[e][s] <= walk_edge[e] + 28'(signed'(walk_edge_sample[e][s]));
            end
        end
        for (int s = 0; s < 4; s++) begin
            row_depth[s] <= walk_depth + 42'(signed'(walk_depth_sample[s]));
        end
    end

    // Pixel offsets of the triangle in stage one
    logic               offset_clk;
    logic [2:0][16:0]   a;
    logic [2:0][16:0]   b;
    logic [2:0][17:0]   ab;
    logic [31:0]        dzx;
    logic [31:0]        dzy;
    logic [32:0]        dzxy;

    rast_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      ((advance & walk_valid & walk_first) | reset),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
        a <= walk_a;
        b <= walk_b;
        ab <= walk_ab;
        dzx <= walk_dzx;
        dzy <= walk_dzy;
        dzxy <= walk_dzxy;
    end

    // Stage two: edge signs and depth sums. The clamp is left to the op
    // register, which handles eight samples instead of sixteen.
    logic [15:0]        coverage;
    logic [15:0][33:0]  depth;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [2:0][27:0] edge_offset;
            logic [41:0] depth_offset;
            for (int e = 0; e < 3; e++) begin
                case (k)
                    0: edge_offset[e] = '0;
                    1: edge_offset[e] = 28'(signed'(a[e])) << 4;
                    2: edge_offset[e] = 28'(signed'(b[e])) << 4;
                    default: edge_offset[e] = 28'(signed'(ab[e])) << 4;
                endcase
            end
            case (k)
                0: depth_offset = '0;
                1: depth_offset = 42'(signed'(dzx)) << 4;
                2: depth_offset = 42'(signed'(dzy)) << 4;
                default: depth_offset = 42'(signed'(dzxy)) << 4;
            endcase
            for (int s = 0; s < 4; s++) begin
                logic covered;
                // Only the sign of each edge sum and bits 41:8 of the depth
                // sum are used
                /* verilator lint_off UNUSEDSIGNAL */
                logic [41:0] z;
                /* verilator lint_on UNUSEDSIGNAL */
                covered = 1'b1;
                for (int e = 0; e < 3; e++) begin
                    /* verilator lint_off UNUSEDSIGNAL */
                    logic [27:0] value;
                    /* verilator lint_on UNUSEDSIGNAL */
                    value = row_edge[e][s] + edge_offset[e];
                    covered = covered & ~value[27];
                end
                coverage[4*k+s] = covered;
                z = row_depth[s] + depth_offset;
                depth[4*k+s] = z[41:8];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tested_valid <= 1'b0;
        end else if (advance) begin
            tested_valid <= row_valid;
        end
    end

    always_ff @(posedge stage_clk) begin
        tested_quad <= row_quad;
        tested_tag <= row_tag;
        tested_coverage <= coverage;
        tested_depth <= depth;
        tested_pairs[0] <= |(coverage & 16'h3333);
        tested_pairs[1] <= |(coverage & 16'hcccc);
    end

    assign sample_busy = row_valid | tested_valid;

endmodule
