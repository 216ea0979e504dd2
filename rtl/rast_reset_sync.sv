// Two-stage reset synchronizer. Both edges of rst_n are sampled as data, so
// assertion and release are synchronous and the block has no asynchronous reset.
module rast_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    assign reset = ~second_stage;

endmodule
