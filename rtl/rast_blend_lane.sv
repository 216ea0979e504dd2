// Source-over blend of one sample. The destination select feeds the multiply
// register, the multiply leaves a carry-save sum for the divide register, and
// the divide leaves the write data. Each product s * a + d * (255 - a) is built
// as eight rows, row i being s when bit i of a is set and d when it is clear,
// so a channel costs one row multiplier instead of two.
module rast_blend_lane (
    input  logic        clk,
    input  logic        blend_enable,
    input  logic [31:0] source_color,
    input  logic [31:0] destination_color,
    output logic [31:0] result
);

    // One carry-save level, {carry, sum}
    function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
        logic [15:0] sum;
        logic [15:0] carry;
        sum = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    logic        multiply_blend;
    logic [31:0] multiply_source;
    logic [31:0] multiply_destination;
    logic [7:0]  factor;
    logic [15:0] partial_sum [4];
    logic [15:0] partial_carry [4];
    logic [15:0] divide_sum [4];
    logic [15:0] divide_carry [4];
    logic [15:0] quotient_sum [4];

    // Multiply stage
    always_ff @(posedge clk) begin
        multiply_blend <= blend_enable;
        multiply_source <= source_color;
        multiply_destination <= destination_color;
    end

    // With blending off the factor is 255, so every row takes the source and
    // the divide returns it exactly.
    assign factor = multiply_blend ? multiply_source[31:24] : 8'd255;

    // Alpha is sA + div255(dA * (255 - sA)), which equals div255(255 * sA +
    // dA * (255 - sA)). That is the same row multiply with 255 in place of the
    // source channel and sA as the factor, and with dA forced to 0 when
    // blending is off.
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic [7:0]  upper;
            logic [7:0]  lower;
            logic [7:0]  select;
            logic [15:0] row [8];
            logic [31:0] level1 [3];
            logic [31:0] level2 [2];
            logic [31:0] level3;
            logic [31:0] level4;

            if (channel == 3) begin
                upper = 8'd255;
                lower = multiply_blend ? multiply_destination[31:24] : 8'd0;
                select = multiply_source[31:24];
            end else begin
                upper = multiply_source[8 * channel +: 8];
                lower = multiply_destination[8 * channel +: 8];
                select = factor;
            end

            for (int index = 0; index < 8; index++) begin
                row[index] = 16'(select[index] ? upper : lower) << index;
            end

            // Eight rows and the +128 of the divide, reduced to two in four levels
            level1[0] = compress(row[0], row[1], row[2]);
            level1[1] = compress(row[3], row[4], row[5]);
            level1[2] = compress(row[6], row[7], 16'd128);
            level2[0] = compress(level1[0][15:0], level1[0][31:16], level1[1][15:0]);
            level2[1] = compress(level1[1][31:16], level1[2][15:0], level1[2][31:16]);
            level3 = compress(level2[0][15:0], level2[0][31:16], level2[1][15:0]);
            level4 = compress(level3[15:0], level3[31:16], level2[1][31:16]);
            partial_sum[channel] = level4[15:0];
            partial_carry[channel] = level4[31:16];
        end
    end

    // Divide stage
    always_ff @(posedge clk) begin
        divide_sum <= partial_sum;
        divide_carry <= partial_carry;
    end

    // With t = x + 128, floor((x + 127) / 255) = (t + (t >> 8)) >> 8 for every
    // x up to 65025. The rows are non-negative and t stays below 2^16, so the
    // carry-save pair never wraps and t >> 8 is the sum of the two high bytes
    // plus the carry out of the two low bytes. That leaves one carry-propagate
    // add in this stage instead of two.
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic [8:0]  low_sum;
            logic [31:0] merged;
            logic [31:0] folded;
            low_sum = {1'b0, divide_sum[channel][7:0]} + {1'b0, divide_carry[channel][7:0]};
            merged = compress(divide_sum[channel], divide_carry[channel], {8'd0, divide_sum[channel][15:8]});
            folded = compress(merged[15:0], merged[31:16], {8'd0, divide_carry[channel][15:8]});
            quotient_sum[channel] = folded[15:0] + folded[31:16] + 16'(low_sum[8]);
        end
    end

    // Write stage
    always_ff @(posedge clk) begin
        for (int channel = 0; channel < 4; channel++) begin
            result[8 * channel +: 8] <= quotient_sum[channel][15:8];
        end
    end

endmodule
