// Unsigned magnitude compare as a balanced tree of less and equal pairs
module rast_depth_compare #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] left,
    input  logic [WIDTH-1:0] right,
    output logic             less,
    output logic             equal
);

    localparam int Levels = $clog2(WIDTH);
    localparam int Padded = 1 << Levels;

    logic [Padded-1:0] less_level [Levels + 1];
    logic [Padded-1:0] equal_level [Levels + 1];

    // Bits above WIDTH compare equal
    always_comb begin
        less_level[0] = '0;
        equal_level[0] = '1;
        less_level[0][WIDTH-1:0] = ~left & right;
        equal_level[0][WIDTH-1:0] = ~(left ^ right);
        for (int level = 1; level <= Levels; level++) begin
            less_level[level] = '0;
            equal_level[level] = '0;
            for (int pair = 0; pair < (Padded >> level); pair++) begin
                less_level[level][pair] = less_level[level - 1][2 * pair + 1]
                                        | equal_level[level - 1][2 * pair + 1] & less_level[level - 1][2 * pair];
                equal_level[level][pair] = equal_level[level - 1][2 * pair + 1] & equal_level[level - 1][2 * pair];
            end
        end
    end

    assign less = less_level[Levels][0];
    assign equal = equal_level[Levels][0];

endmodule
