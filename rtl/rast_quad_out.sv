// Quad FIFO, quad port register and the counts of quads at the shader.
//
// Every depth answer with a surviving sample is pushed into the FIFO and
// counted against the 64-quad credit until its color returns. The raster may
// issue while the FIFO has room for every quad that could still leave the
// depth pipeline and the credit can cover them. issue_allowed is a register,
// so the credit check counts the quad being issued in this cycle as well and
// leaves room for one more, which the next cycle may issue. A quad leaves the
// in-flight count in the cycle its push reaches the credit.
module rast_quad_out (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                issue_last,
    input  logic                op_valid,
    input  logic                op_last,

    input  logic                depth_valid,
    input  logic [5:0]          depth_quad,
    input  logic [15:0]         depth_coverage,
    input  logic [15:0]         depth_tag,
    input  logic                depth_blend,

    input  logic [7:0]          tile_x,
    input  logic [7:0]          tile_y,

    output logic                quad_valid,
    input  logic                quad_ready,
    output logic [63:0]         quad_data,

    input  logic                color_return,

    output logic                issue_allowed,
    output logic                link_outstanding_zero,
    output logic                quad_out_idle
);

    localparam int FifoDepth = 8;
    localparam int PointerBits = 3;
    localparam int CreditLimit = 64;

    // Quads still in the depth pipeline, cycles 1 to 3
    logic [2:0] last_in_flight;
    logic [2:0] in_flight;

    always_ff @(posedge clk) begin
        if (reset) begin
            last_in_flight <= '0;
        end else begin
            last_in_flight <= {last_in_flight[1:0], op_valid & op_last};
        end
    end

    assign in_flight = 3'(op_valid & op_last) + 3'(last_in_flight[0])
        + 3'(last_in_flight[1]) + 3'(last_in_flight[2]);

    // FIFO
    logic [FifoDepth-1:0][38:0] entry;
    logic [PointerBits-1:0] write_pointer;
    logic [PointerBits-1:0] read_pointer;
    logic [PointerBits:0]   fifo_count;
    logic                   push;
    logic                   pop;

    assign push = depth_valid & (depth_coverage != '0);
    assign pop = (fifo_count != '0) & (~quad_valid | quad_ready);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            fifo_count <= fifo_count + (PointerBits+1)'(push) - (PointerBits+1)'(pop);
        end
    end

    // One clock gate for each entry, opened by the push that writes it
    for (genvar i = 0; i < FifoDepth; i++) begin : g_entry
        logic entry_clk;
        logic [38:0] data;

        rast_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((push & (write_pointer == PointerBits'(i))) | reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= {depth_blend, depth_tag, depth_coverage, depth_quad};
        end

        assign entry[i] = data;
    end

    // Port register. Tile x and y are constant while any quad of the tile is
    // at the port, so they come straight from the tile registers.
    logic [38:0] port;

    always_ff @(posedge clk) begin
        if (reset) begin
            quad_valid <= 1'b0;
        end else if (~quad_valid | quad_ready) begin
            quad_valid <= pop;
        end
    end

    logic port_clk;

    rast_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (pop | reset),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port <= entry[read_pointer];
    end

    assign quad_data = {9'd0, port, tile_y, tile_x};

    // Credit and link counts. The color return and the quad handshake come
    // late from the ports, so they only select among values computed from
    // the count registers, zero flags included.
    logic [6:0] credit;
    logic [6:0] link_count;
    logic       transfer;

    assign transfer = quad_valid & quad_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            credit <= '0;
            quad_out_idle <= 1'b1;
        end else begin
            case ({push, color_return})
                2'b10: begin
                    credit <= credit + 7'd1;
                    quad_out_idle <= 1'b0;
                end
                2'b01: begin
                    credit <= credit - 7'd1;
                    quad_out_idle <= credit == 7'd1;
                end
                default: begin
                    quad_out_idle <= credit == 7'd0;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            link_count <= '0;
            link_outstanding_zero <= 1'b1;
        end else begin
            case ({transfer, color_return})
                2'b10: begin
                    link_count <= link_count + 7'd1;
                    link_outstanding_zero <= 1'b0;
                end
                2'b01: begin
                    link_count <= link_count - 7'd1;
                    link_outstanding_zero <= link_count == 7'd1;
                end
                default: begin
                    link_outstanding_zero <= link_count == 7'd0;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_allowed <= 1'b0;
        end else begin
            issue_allowed <= ((PointerBits+2)'(fifo_count) + (PointerBits+2)'(in_flight) <= (PointerBits+2)'(FifoDepth - 2))
                & (credit + 7'(in_flight) + 7'(issue_last) <= 7'(CreditLimit - 1));
        end
    end

endmodule
