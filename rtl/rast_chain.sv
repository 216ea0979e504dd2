// Event chain register
module rast_chain (
    input  logic        clk,
    input  logic        reset,
    // Bits 31:28 leave the chain here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] chain_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        tile_done,
    input  logic        error,
    input  logic        tile_active,
    input  logic        link_outstanding_zero,
    output logic [31:0] chain_out
);

    logic [27:0] passed;
    logic [3:0]  events;

    // The passed bits have no reset, so a core held in reset still passes on
    // the events of the cores north of it.
    always_ff @(posedge clk) begin
        passed <= chain_in[27:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            events <= 4'd0;
        end else begin
            events <= {~link_outstanding_zero, tile_active, error, tile_done};
        end
    end

    assign chain_out = {passed, events};

endmodule
