// Walk of the bounding box in quad order, one quad a cycle.
//
// The walk register holds the quad position and the three edge values and
// the depth at the quad's top left corner. Moving right adds 32 A, moving to
// the next row adds 32 B to the row start. When the last quad of a triangle
// moves on and the next setup is done, the next triangle's first quad follows
// in the same cycle, and its constants are copied from the setup registers.
module rast_raster_walk (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    input  logic                advance,

    input  logic                setup_done,
    output logic                start,
    input  logic [2:0]          setup_qx0,
    input  logic [2:0]          setup_qy0,
    input  logic [2:0]          setup_qx1,
    input  logic [2:0]          setup_qy1,
    input  logic [15:0]         setup_tag,
    input  logic [2:0][16:0]    setup_a,
    input  logic [2:0][16:0]    setup_b,
    input  logic [2:0][17:0]    setup_ab,
    input  logic [31:0]         setup_dzx,
    input  logic [31:0]         setup_dzy,
    input  logic [32:0]         setup_dzxy,
    input  logic [2:0][3:0][21:0] setup_edge_sample,
    input  logic [3:0][36:0]    setup_depth_sample,
    input  logic [2:0][27:0]    setup_edge_start,
    input  logic [41:0]         setup_depth_start,

    output logic                walk_valid,
    output logic                walk_first,
    output logic [5:0]          walk_quad,
    output logic [2:0][27:0]    walk_edge,
    output logic [41:0]         walk_depth,
    output logic [15:0]         walk_tag,
    output logic [2:0][16:0]    walk_a,
    output logic [2:0][16:0]    walk_b,
    output logic [2:0][17:0]    walk_ab,
    output logic [31:0]         walk_dzx,
    output logic [31:0]         walk_dzy,
    output logic [32:0]         walk_dzxy,
    output logic [2:0][3:0][21:0] walk_edge_sample,
    output logic [3:0][36:0]    walk_depth_sample
);

    logic [2:0] qx;
    logic [2:0] qy;
    logic [2:0] qx0;
    logic [2:0] qx1;
    logic [2:0] qy1;
    logic [2:0][27:0] row_edge;
    logic [41:0] row_depth;

    // Row end and last quad are kept as flags so that the data path selects
    // come straight from flops
    logic row_end;
    logic last;
    logic move;
    logic load;

    assign move = advance | ~walk_valid;
    assign load = ~walk_valid | last;
    assign start = move & load & setup_done;
    assign walk_quad = {qy, qx};

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_valid <= 1'b0;
            walk_first <= 1'b0;
        end else if (move) begin
            walk_valid <= ~load | setup_done;
            walk_first <= load;
        end
    end

    // Triangle constants, loaded at the start
    logic constant_clk;

    rast_clock_gate u_constant_gate (
        .clk         (clk),
        .enable      (start | reset),
        .test_enable (scan_en),
        .gated_clk   (constant_clk)
    );

    always_ff @(posedge constant_clk) begin
        qx0 <= setup_qx0;
        qx1 <= setup_qx1;
        qy1 <= setup_qy1;
        walk_tag <= setup_tag;
        walk_a <= setup_a;
        walk_b <= setup_b;
        walk_ab <= setup_ab;
        walk_dzx <= setup_dzx;
        walk_dzy <= setup_dzy;
        walk_dzxy <= setup_dzxy;
        walk_edge_sample <= setup_edge_sample;
        walk_depth_sample <= setup_depth_sample;
    end

    // Position and values. The gate stops them while the raster stalls.
    logic position_clk;

    rast_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (move | reset),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    // The edges share one adder between the row start plus 32 B and the
    // value plus 32 A. The depth is wider, so both of its sums are formed and
    // the row end only selects the result.
    logic [2:0][27:0] edge_sum;
    logic [41:0] depth_column_sum;
    logic [41:0] depth_row_sum;

    always_comb begin
        for (int e = 0; e < 3; e++) begin
            edge_sum[e] = (row_end ? row_edge[e] : walk_edge[e])
                + (28'(signed'(row_end ? walk_b[e] : walk_a[e])) << 5);
        end
        depth_column_sum = walk_depth + (42'(signed'(walk_dzx)) << 5);
        depth_row_sum = row_depth + (42'(signed'(walk_dzy)) << 5);
    end

    logic [2:0] qx_next;
    logic [2:0] qy_next;
    logic [2:0] qx1_next;
    logic [2:0] qy1_next;

    always_comb begin
        if (load) begin
            qx_next = setup_qx0;
            qy_next = setup_qy0;
            qx1_next = setup_qx1;
            qy1_next = setup_qy1;
        end else begin
            qx_next = row_end ? qx0 : qx + 3'd1;
            qy_next = row_end ? qy + 3'd1 : qy;
            qx1_next = qx1;
            qy1_next = qy1;
        end
    end

    always_ff @(posedge position_clk) begin
        qx <= qx_next;
        qy <= qy_next;
        row_end <= qx_next == qx1_next;
        last <= (qx_next == qx1_next) & (qy_next == qy1_next);
        if (load) begin
            walk_edge <= setup_edge_start;
            row_edge <= setup_edge_start;
            walk_depth <= setup_depth_start;
            row_depth <= setup_depth_start;
        end else if (row_end) begin
            walk_edge <= edge_sum;
            row_edge <= edge_sum;
            walk_depth <= depth_row_sum;
            row_depth <= depth_row_sum;
        end else begin
            walk_edge <= edge_sum;
            walk_depth <= depth_column_sum;
        end
    end

endmodule
