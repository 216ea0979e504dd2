// Tiler port, packet decode, STATE and tile registers.
//
// Beats enter a head register through a one-entry skid buffer, so tiler_ready
// can come straight from a flop and a beat accepted in the cycle the head
// stalls is still kept. The decode takes the head once the unit it feeds can
// take the packet: triangles go to the descriptor register for the raster,
// STATE waits for the raster and depth units to drain, and TILE_BEGIN waits
// until the previous tile has been resolved. Refused packets are dropped with
// an error pulse, as are beats with a reserved bit set.
module rast_input (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    input  logic               tiler_valid,
    output logic               tiler_ready,
    // Packets use bits 238:0 of a beat, bits 255:239 are reserved
    input  logic [255:0]       tiler_data,

    output logic               triangle_valid,
    input  logic               triangle_ready,
    output logic [2:0]         triangle_qx0,
    output logic [2:0]         triangle_qy0,
    output logic [2:0]         triangle_qx1,
    output logic [2:0]         triangle_qy1,
    output logic [15:0]        triangle_tag,
    output logic [2:0][16:0]   triangle_a,
    output logic [2:0][16:0]   triangle_b,
    output logic [2:0][26:0]   triangle_c,
    output logic [39:0]        triangle_z0,
    output logic [31:0]        triangle_dzx,
    output logic [31:0]        triangle_dzy,

    input  logic               raster_idle,
    input  logic               depth_idle,
    input  logic               resolve_done,

    output logic [2:0]         state_depth_func,
    output logic               state_depth_write,
    output logic [2:0]         state_stencil_func,
    output logic [7:0]         state_stencil_ref,
    output logic [7:0]         state_stencil_read_mask,
    output logic [7:0]         state_stencil_write_mask,
    output logic [2:0]         state_op_sfail,
    output logic [2:0]         state_op_zfail,
    output logic [2:0]         state_op_zpass,
    output logic               state_blend_enable,

    output logic [7:0]         tile_x,
    output logic [7:0]         tile_y,
    output logic [23:0]        clear_depth,
    output logic [7:0]         clear_stencil,
    output logic [31:0]        clear_color,
    output logic               tile_begin,
    output logic               tile_end,
    output logic               tile_active,
    output logic               input_error
);

    localparam int BeatBits = 239;

    // Port register and skid buffer
    logic                head_valid;
    logic [BeatBits-1:0] head_data;
    logic                skid_valid;
    logic [BeatBits-1:0] skid_data;
    logic                ready_register;
    logic                head_take;

    logic accept;
    logic head_open;
    logic skid_valid_next;

    assign accept = tiler_valid & ready_register;
    assign head_open = ~head_valid | head_take;
    assign skid_valid_next = ~head_open & (skid_valid | accept);
    assign tiler_ready = ready_register;

    // The port stops taking beats once it has taken a TILE_END, so that the
    // next TILE_BEGIN stays outside until the tile is resolved. The port
    // tracks two-beat triangles itself to avoid reading a plane beat as a type.
    logic port_plane;
    logic port_end;
    logic closing;
    logic closing_clear;
    logic closing_next;

    // The port also follows the tile open state in packet order, so that a
    // refused packet raises its error when it is accepted, even while an
    // earlier triangle still waits for the raster.
    logic [3:0] port_type;
    logic port_open;
    logic port_begin;
    logic port_refuse;
    logic port_reserved;
    logic reserved_set;

    assign port_type = tiler_data[3:0];
    assign port_begin = accept & ~port_plane & (port_type == 4'd1) & ~port_open;
    assign port_end = accept & ~port_plane & (port_type == 4'd5) & port_open;
    assign port_refuse = accept & ~port_plane
        & ((port_type == 4'd0)
        | (port_type > 4'd5)
        | (((port_type == 4'd3) | (port_type == 4'd4) | (port_type == 4'd5)) & ~port_open)
        | ((port_type == 4'd1) & port_open));
    // Reserved bits are checked on every accepted beat, plane beats too
    rast_input_reserved #(
        .Bits(256 - BeatBits)
    ) u_reserved (
        .reserved(tiler_data[255:BeatBits]),
        .reserved_set(reserved_set)
    );
    assign port_reserved = accept & reserved_set;
    assign closing_next = (closing | port_end) & ~closing_clear;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_register <= 1'b1;
            port_plane <= 1'b0;
            port_open <= 1'b0;
            closing <= 1'b0;
            input_error <= 1'b0;
        end else begin
            if (head_open) begin
                head_valid <= skid_valid | accept;
            end
            skid_valid <= skid_valid_next;
            ready_register <= ~skid_valid_next & ~closing_next;
            if (accept) begin
                port_plane <= ~port_plane & (tiler_data[3:0] == 4'd4);
            end
            if (port_begin) begin
                port_open <= 1'b1;
            end else if (port_end) begin
                port_open <= 1'b0;
            end
            closing <= closing_next;
            input_error <= port_refuse | port_reserved;
        end
    end

    logic head_clk;
    logic skid_clk;

    rast_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_open | reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    rast_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (ready_register | reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= skid_valid ? skid_data : tiler_data[BeatBits-1:0];
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= tiler_data[BeatBits-1:0];
    end

    // Packet decode
    logic tile_open;
    logic plane_beat;

    logic [3:0] head_type;
    logic is_begin;
    logic is_state;
    logic is_flat;
    logic is_plane;
    logic is_end;
    logic is_unknown;
    logic is_triangle;

    assign head_type = head_data[3:0];
    assign is_begin = ~plane_beat & (head_type == 4'd1);
    assign is_state = ~plane_beat & (head_type == 4'd2);
    assign is_flat = ~plane_beat & (head_type == 4'd3);
    assign is_plane = ~plane_beat & (head_type == 4'd4);
    assign is_end = ~plane_beat & (head_type == 4'd5);
    assign is_unknown = ~plane_beat & ((head_type == 4'd0) | (head_type > 4'd5));
    assign is_triangle = is_flat | is_plane;

    logic refuse;
    logic triangle_take;
    logic state_take;
    logic begin_take;
    logic end_take;

    assign refuse = is_unknown | ((is_triangle | is_end) & ~tile_open) | (is_begin & tile_open);
    // The raster's ready is a flop, so the descriptor register can be
    // reloaded in the cycle in which the raster lets go of it. A type-4
    // triangle waits until its plane beat is in the skid buffer or on the
    // port, so that edges and plane load in one cycle and the descriptor is
    // never loaded without being valid.
    assign triangle_take = tile_open & (~triangle_valid | triangle_ready) & (is_flat | (is_plane & (skid_valid | accept)));
    assign state_take = is_state & ~triangle_valid & raster_idle & depth_idle;
    // The port stays closed from TILE_END to the end of the resolve, so a
    // TILE_BEGIN that reaches the decode never waits for the previous tile
    assign begin_take = is_begin & ~tile_open;
    assign end_take = is_end & tile_open & ~triangle_valid;

    assign head_take = head_valid & (plane_beat | refuse | triangle_take | state_take | begin_take | end_take);

    assign closing_clear = resolve_done;

    // The plane beat reaches the head after its triangle has been loaded or
    // refused, so the head only drops it
    always_ff @(posedge clk) begin
        if (reset) begin
            plane_beat <= 1'b0;
        end else if (head_valid) begin
            if (plane_beat) begin
                plane_beat <= 1'b0;
            end else if (is_plane & (refuse | triangle_take)) begin
                plane_beat <= 1'b1;
            end
        end
    end

    // Triangle descriptor
    logic load_triangle;
    logic [103:0] plane_data;

    assign load_triangle = head_valid & triangle_take;
    assign plane_data = skid_valid ? skid_data[103:0] : tiler_data[103:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            triangle_valid <= 1'b0;
        end else if (load_triangle) begin
            triangle_valid <= 1'b1;
        end else if (triangle_ready) begin
            triangle_valid <= 1'b0;
        end
    end

    logic triangle_clk;

    rast_clock_gate u_triangle_gate (
        .clk         (clk),
        .enable      (load_triangle | reset),
        .test_enable (scan_en),
        .gated_clk   (triangle_clk)
    );

    always_ff @(posedge triangle_clk) begin
        triangle_qx0 <= head_data[6:4];
        triangle_qy0 <= head_data[9:7];
        triangle_qx1 <= head_data[12:10];
        triangle_qy1 <= head_data[15:13];
        triangle_tag <= head_data[31:16];
        for (int e = 0; e < 3; e++) begin
            triangle_a[e] <= head_data[61*e+32 +: 17];
            triangle_b[e] <= head_data[61*e+49 +: 17];
            triangle_c[e] <= head_data[61*e+66 +: 27];
        end
        if (is_plane) begin
            triangle_z0 <= plane_data[39:0];
            triangle_dzx <= plane_data[71:40];
            triangle_dzy <= plane_data[103:72];
        end else begin
            triangle_z0 <= {8'd0, head_data[238:215], 8'd0};
            triangle_dzx <= '0;
            triangle_dzy <= '0;
        end
    end

    // STATE registers
    logic state_clk;

    rast_clock_gate u_state_gate (
        .clk         (clk),
        .enable      ((head_valid & state_take) | reset),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (reset) begin
            state_depth_func <= 3'd7;
            state_depth_write <= 1'b1;
            state_stencil_func <= 3'd7;
            state_stencil_ref <= 8'h00;
            state_stencil_read_mask <= 8'hff;
            state_stencil_write_mask <= 8'hff;
            state_op_sfail <= 3'd0;
            state_op_zfail <= 3'd0;
            state_op_zpass <= 3'd0;
            state_blend_enable <= 1'b0;
        end else begin
            state_depth_func <= head_data[6:4];
            state_depth_write <= head_data[7];
            state_stencil_func <= head_data[10:8];
            state_stencil_ref <= head_data[18:11];
            state_stencil_read_mask <= head_data[26:19];
            state_stencil_write_mask <= head_data[34:27];
            state_op_sfail <= head_data[37:35];
            state_op_zfail <= head_data[40:38];
            state_op_zpass <= head_data[43:41];
            state_blend_enable <= head_data[44];
        end
    end

    // Tile registers
    logic tile_clk;

    rast_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      ((head_valid & begin_take) | reset),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
        tile_x <= head_data[11:4];
        tile_y <= head_data[19:12];
        clear_depth <= head_data[43:20];
        clear_stencil <= head_data[51:44];
        clear_color <= head_data[83:52];
    end

    // Tile open runs from TILE_BEGIN to TILE_END as the tiler sees it. Tile
    // active lasts until the tile's last L2 beat and holds off the next
    // TILE_BEGIN.
    always_ff @(posedge clk) begin
        if (reset) begin
            tile_open <= 1'b0;
            tile_active <= 1'b0;
            tile_begin <= 1'b0;
            tile_end <= 1'b0;
        end else begin
            tile_begin <= head_valid & begin_take;
            tile_end <= head_valid & end_take;
            if (head_valid & begin_take) begin
                tile_open <= 1'b1;
            end else if (head_valid & end_take) begin
                tile_open <= 1'b0;
            end
            if (head_valid & begin_take) begin
                tile_active <= 1'b1;
            end else if (resolve_done) begin
                tile_active <= 1'b0;
            end
        end
    end

endmodule
