// Word flags of the four depth macros, in clock-gated groups of 32
module rast_depth_flag_bank (
    input  logic       clk,
    input  logic       reset,
    input  logic       scan_en,
    input  logic       tile_begin,
    input  logic [6:0] read_address,
    output logic [3:0] read_flags,
    input  logic [3:0] set_enable,
    input  logic [6:0] set_address
);

    logic        wipe;
    logic [31:0] word_select;

    assign wipe = reset | tile_begin;

    // Set decode shared by all groups
    always_comb begin
        word_select = '0;
        word_select[set_address[4:0]] = 1'b1;
    end

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
        logic [127:0] pixel_flags;

        for (genvar group = 0; group < 4; group++) begin : g_group
            logic        gate_enable;
            logic        gated_clk;
            logic [31:0] flags;

            // A group only sees a clock edge for a wipe or for a set inside it, so
            // the set needs no decode of the pixel or the upper address bits here.
            assign gate_enable = wipe | (set_enable[pixel] & (set_address[6:5] == 2'(group)));

            rast_clock_gate u_gate (
                .clk         (clk),
                .enable      (gate_enable),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                if (wipe) begin
                    flags <= '0;
                end else begin
                    flags <= flags | word_select;
                end
            end

            assign pixel_flags[32 * group +: 32] = flags;
        end

        assign read_flags[pixel] = pixel_flags[read_address];
    end

endmodule
