// Moraine-RAST top level: reset synchronizer, reset gating of the handshake
// outputs and the wiring of the units.
`ifndef RAST_BLEND_LANES
`define RAST_BLEND_LANES 2
`endif
module moraine_rast #(
    parameter int BLEND_LANES = `RAST_BLEND_LANES
) (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            tiler_valid,
    output logic            tiler_ready,
    input  logic [255:0]    tiler_data,

    output logic            quad_valid,
    input  logic            quad_ready,
    output logic [63:0]     quad_data,

    input  logic            color_valid,
    output logic            color_ready,
    input  logic [159:0]    color_data,

    output logic            l2_valid,
    input  logic            l2_ready,
    output logic [127:0]    l2_data,
    output logic [21:0]     l2_addr,
    output logic            l2_last,

    input  logic [31:0]     chain_in,
    output logic [31:0]     chain_out,

    // Scan is stitched in the flow, so the RTL leaves these ports open
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic            test_mode,
    input  logic            scan_en,
    input  logic [15:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]     scan_out
);

    if (BLEND_LANES != 2 && BLEND_LANES != 4 && BLEND_LANES != 8) begin : g_lane_check
        $error("BLEND_LANES must be 2, 4 or 8");
    end

    assign scan_out = '0;

    // Reset
    logic reset;

    rast_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    // Input
    logic               triangle_valid;
    logic               triangle_ready;
    logic [2:0]         triangle_qx0;
    logic [2:0]         triangle_qy0;
    logic [2:0]         triangle_qx1;
    logic [2:0]         triangle_qy1;
    logic [15:0]        triangle_tag;
    logic [2:0][16:0]   triangle_a;
    logic [2:0][16:0]   triangle_b;
    logic [2:0][26:0]   triangle_c;
    logic [39:0]        triangle_z0;
    logic [31:0]        triangle_dzx;
    logic [31:0]        triangle_dzy;

    logic [2:0]         state_depth_func;
    logic               state_depth_write;
    logic [2:0]         state_stencil_func;
    logic [7:0]         state_stencil_ref;
    logic [7:0]         state_stencil_read_mask;
    logic [7:0]         state_stencil_write_mask;
    logic [2:0]         state_op_sfail;
    logic [2:0]         state_op_zfail;
    logic [2:0]         state_op_zpass;
    logic               state_blend_enable;

    logic [7:0]         tile_x;
    logic [7:0]         tile_y;
    logic [23:0]        clear_depth;
    logic [7:0]         clear_stencil;
    logic [31:0]        clear_color;
    logic               tile_begin;
    logic               tile_end;
    logic               tile_active;
    logic               input_error;

    logic               tiler_ready_register;
    logic               raster_idle;
    logic               depth_idle;
    logic               resolve_done;

    rast_input u_input (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .tiler_valid              (tiler_valid),
        .tiler_ready              (tiler_ready_register),
        .tiler_data               (tiler_data),
        .triangle_valid           (triangle_valid),
        .triangle_ready           (triangle_ready),
        .triangle_qx0             (triangle_qx0),
        .triangle_qy0             (triangle_qy0),
        .triangle_qx1             (triangle_qx1),
        .triangle_qy1             (triangle_qy1),
        .triangle_tag             (triangle_tag),
        .triangle_a               (triangle_a),
        .triangle_b               (triangle_b),
        .triangle_c               (triangle_c),
        .triangle_z0              (triangle_z0),
        .triangle_dzx             (triangle_dzx),
        .triangle_dzy             (triangle_dzy),
        .raster_idle              (raster_idle),
        .depth_idle               (depth_idle),
        .resolve_done             (resolve_done),
        .state_depth_func         (state_depth_func),
        .state_depth_write        (state_depth_write),
        .state_stencil_func       (state_stencil_func),
        .state_stencil_ref        (state_stencil_ref),
        .state_stencil_read_mask  (state_stencil_read_mask),
        .state_stencil_write_mask (state_stencil_write_mask),
        .state_op_sfail           (state_op_sfail),
        .state_op_zfail           (state_op_zfail),
        .state_op_zpass           (state_op_zpass),
        .state_blend_enable       (state_blend_enable),
        .tile_x                   (tile_x),
        .tile_y                   (tile_y),
        .clear_depth              (clear_depth),
        .clear_stencil            (clear_stencil),
        .clear_color              (clear_color),
        .tile_begin               (tile_begin),
        .tile_end                 (tile_end),
        .tile_active              (tile_active),
        .input_error              (input_error)
    );

    // Raster
    logic               issue_allowed;
    logic               op_valid;
    logic [5:0]         op_quad;
    logic               op_pair;
    logic [7:0]         op_coverage;
    logic [191:0]       op_depth;
    logic               op_last;
    logic               issue_last;
    logic [15:0]        op_tag;

    rast_raster u_raster (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .triangle_valid (triangle_valid),
        .triangle_ready (triangle_ready),
        .triangle_qx0   (triangle_qx0),
        .triangle_qy0   (triangle_qy0),
        .triangle_qx1   (triangle_qx1),
        .triangle_qy1   (triangle_qy1),
        .triangle_tag   (triangle_tag),
        .triangle_a     (triangle_a),
        .triangle_b     (triangle_b),
        .triangle_c     (triangle_c),
        .triangle_z0    (triangle_z0),
        .triangle_dzx   (triangle_dzx),
        .triangle_dzy   (triangle_dzy),
        .issue_allowed  (issue_allowed),
        .op_valid       (op_valid),
        .op_quad        (op_quad),
        .op_pair        (op_pair),
        .op_coverage    (op_coverage),
        .op_depth       (op_depth),
        .op_last        (op_last),
        .issue_last     (issue_last),
        .op_tag         (op_tag),
        .raster_idle    (raster_idle)
    );

    // Depth and stencil
    logic               depth_valid;
    logic [5:0]         depth_quad;
    logic [15:0]        depth_coverage;
    logic [15:0]        depth_tag;
    logic               depth_blend;

    rast_depth u_depth (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .tile_begin               (tile_begin),
        .clear_depth              (clear_depth),
        .clear_stencil            (clear_stencil),
        .state_depth_func         (state_depth_func),
        .state_depth_write        (state_depth_write),
        .state_stencil_func       (state_stencil_func),
        .state_stencil_ref        (state_stencil_ref),
        .state_stencil_read_mask  (state_stencil_read_mask),
        .state_stencil_write_mask (state_stencil_write_mask),
        .state_op_sfail           (state_op_sfail),
        .state_op_zfail           (state_op_zfail),
        .state_op_zpass           (state_op_zpass),
        .state_blend_enable       (state_blend_enable),
        .op_valid                 (op_valid),
        .op_quad                  (op_quad),
        .op_pair                  (op_pair),
        .op_coverage              (op_coverage),
        .op_depth                 (op_depth),
        .op_last                  (op_last),
        .op_tag                   (op_tag),
        .out_valid                (depth_valid),
        .out_quad                 (depth_quad),
        .out_coverage             (depth_coverage),
        .out_tag                  (depth_tag),
        .out_blend                (depth_blend),
        .depth_idle               (depth_idle)
    );

    // Quad output
    logic               quad_valid_register;
    logic               color_return;
    logic               link_outstanding_zero;
    logic               quad_out_idle;

    rast_quad_out u_quad_out (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .issue_last            (issue_last),
        .op_valid              (op_valid),
        .op_last               (op_last),
        .depth_valid           (depth_valid),
        .depth_quad            (depth_quad),
        .depth_coverage        (depth_coverage),
        .depth_tag             (depth_tag),
        .depth_blend           (depth_blend),
        .tile_x                (tile_x),
        .tile_y                (tile_y),
        .quad_valid            (quad_valid_register),
        .quad_ready            (quad_ready),
        .quad_data             (quad_data),
        .color_return          (color_return),
        .issue_allowed         (issue_allowed),
        .link_outstanding_zero (link_outstanding_zero),
        .quad_out_idle         (quad_out_idle)
    );

    // Blend
    logic               color_ready_register;
    logic               color_stray;
    logic               blend_idle;
    logic               resolve_read_valid;
    logic [6:0]         resolve_read_address;
    logic [255:0]       resolve_read_data;
    logic [3:0]         resolve_read_flags;

    rast_blend #(
        .BLEND_LANES (BLEND_LANES)
    ) u_blend (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .tile_begin            (tile_begin),
        .clear_color           (clear_color),
        .color_valid           (color_valid),
        .color_ready           (color_ready_register),
        .color_data            (color_data),
        .link_outstanding_zero (link_outstanding_zero),
        .color_return          (color_return),
        .color_stray           (color_stray),
        .blend_idle            (blend_idle),
        .resolve_read_valid    (resolve_read_valid),
        .resolve_read_address  (resolve_read_address),
        .resolve_read_data     (resolve_read_data),
        .resolve_read_flags    (resolve_read_flags)
    );

    // Resolve
    logic               resolve_start;
    logic               l2_valid_register;
    logic               l2_last_register;

    rast_resolve u_resolve (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .resolve_start        (resolve_start),
        .tile_x               (tile_x),
        .tile_y               (tile_y),
        .clear_color          (clear_color),
        .resolve_read_valid   (resolve_read_valid),
        .resolve_read_address (resolve_read_address),
        .resolve_read_data    (resolve_read_data),
        .resolve_read_flags   (resolve_read_flags),
        .l2_valid             (l2_valid_register),
        .l2_ready             (l2_ready),
        .l2_data              (l2_data),
        .l2_addr              (l2_addr),
        .l2_last              (l2_last_register),
        .resolve_done         (resolve_done),
        // The tiler port is held closed until resolve_done, so nothing
        // needs the busy level
        /* verilator lint_off PINCONNECTEMPTY */
        .resolve_busy         ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    rast_tile_ctrl u_tile_ctrl (
        .clk           (clk),
        .reset         (reset),
        .tile_end      (tile_end),
        .raster_idle   (raster_idle),
        .depth_idle    (depth_idle),
        .quad_out_idle (quad_out_idle),
        .blend_idle    (blend_idle),
        .resolve_start (resolve_start)
    );

    rast_chain u_chain (
        .clk                   (clk),
        .reset                 (reset),
        .chain_in              (chain_in),
        .tile_done             (resolve_done),
        .error                 (input_error | color_stray),
        .tile_active           (tile_active),
        .link_outstanding_zero (link_outstanding_zero),
        .chain_out             (chain_out)
    );

    // No transfer completes while the units behind a port are in reset. The
    // last-beat flag is gated with its valid, since it reads 0 whenever l2_valid is low.
    assign tiler_ready = tiler_ready_register & ~reset;
    assign color_ready = color_ready_register & ~reset;
    assign quad_valid = quad_valid_register & ~reset;
    assign l2_valid = l2_valid_register & ~reset;
    assign l2_last = l2_last_register & ~reset;

endmodule
