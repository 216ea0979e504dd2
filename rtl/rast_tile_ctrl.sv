// Resolve start once a closed tile has drained
module rast_tile_ctrl (
    input  logic clk,
    input  logic reset,
    input  logic tile_end,
    input  logic raster_idle,
    input  logic depth_idle,
    input  logic quad_out_idle,
    input  logic blend_idle,
    output logic resolve_start
);

    // The credit count covers the quad FIFO and the port register, so
    // quad_out_idle also means that both are empty.
    logic closing;
    logic drained;

    assign drained = raster_idle & depth_idle & quad_out_idle & blend_idle;

    always_ff @(posedge clk) begin
        if (reset) begin
            closing <= 1'b0;
            resolve_start <= 1'b0;
        end else begin
            resolve_start <= closing & drained;
            if (tile_end) begin
                closing <= 1'b1;
            end else if (drained) begin
                closing <= 1'b0;
            end
        end
    end

endmodule
