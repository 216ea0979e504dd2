// Depth and stencil test and update of one sample in cycle 2. The stored sample
// is the result register where the op one cycle ahead wrote it, else the sample
// merged in cycle 1. The compares and stencil steps are ready for both of these
// before the select, and the depth outcome picks the new sample last.
module rast_depth_lane (
    input  logic        take_result,
    input  logic [31:0] result_sample,
    input  logic [31:0] early_sample,
    input  logic [7:0]  early_increment,
    input  logic [7:0]  early_decrement,
    input  logic [2:0]  early_less,
    input  logic [2:0]  early_equal,
    input  logic        result_written,
    input  logic        written_less,
    input  logic        written_equal,
    input  logic        kept_less,
    input  logic        kept_equal,
    input  logic        covered,
    input  logic [23:0] depth,
    input  logic [2:0]  depth_func,
    input  logic        depth_write,
    input  logic [2:0]  stencil_func,
    input  logic [7:0]  stencil_ref,
    input  logic [7:0]  stencil_read_mask,
    input  logic [7:0]  stencil_write_mask,
    input  logic [2:0]  op_sfail,
    input  logic [2:0]  op_zfail,
    input  logic [2:0]  op_zpass,
    output logic [23:0] stored_depth,
    output logic [31:0] new_sample,
    output logic        depth_written,
    output logic        survives
);

    // Stencil op codes
    localparam logic [2:0] OpKeep = 3'd0;
    localparam logic [2:0] OpZero = 3'd1;
    localparam logic [2:0] OpReplace = 3'd2;
    localparam logic [2:0] OpIncrement = 3'd3;
    localparam logic [2:0] OpDecrement = 3'd4;
    localparam logic [2:0] OpInvert = 3'd5;
    localparam logic [2:0] OpIncrementWrap = 3'd6;
    localparam logic [2:0] OpDecrementWrap = 3'd7;

    logic [31:0] stored;
    logic [7:0]  stored_stencil;

    logic        result_less;
    logic        result_equal;
    logic        result_depth_pass;
    logic        early_whole_less;
    logic        early_whole_equal;
    logic        early_depth_pass;
    logic        depth_pass;

    logic [7:0]  stencil_left;
    logic        result_stencil_less;
    logic        result_stencil_equal;
    logic        result_stencil_pass;
    logic        early_stencil_less;
    logic        early_stencil_equal;
    logic        early_stencil_pass;
    logic        stencil_pass;

    logic [7:0]  result_increment;
    logic [7:0]  result_decrement;
    logic [7:0]  increment;
    logic [7:0]  decrement;
    logic        all_ones;
    logic        all_zeros;
    logic [2:0]  pass_code;
    logic [2:0]  fail_code;
    logic [7:0]  pass_stencil;
    logic [7:0]  fail_stencil;
    logic [23:0] pass_depth;

    // Op result when it takes no step, zero when it does
    function automatic logic [7:0] fixed_value(input logic [2:0] code, input logic [7:0] old_value,
                                               input logic [7:0] reference);
        case (code)
            OpKeep: return old_value;
            OpZero: return 8'd0;
            OpReplace: return reference;
            OpInvert: return ~old_value;
            default: return 8'd0;
        endcase
    endfunction

    // Masked stencil op. A saturated increment takes all ones in place of the
    // wrapped zero, and a saturated decrement clears the wrapped value.
    function automatic logic [7:0] stencil_update(
        input logic [2:0] code,
        input logic       covered_sample,
        input logic [7:0] old_value,
        input logic [7:0] reference,
        input logic [7:0] increment_value,
        input logic [7:0] decrement_value,
        input logic       saturated_high,
        input logic       saturated_low,
        input logic [7:0] write_mask
    );
        logic       step_up;
        logic       saturate_up;
        logic       step_down;
        logic [7:0] kept;
        step_up = covered_sample & ((code == OpIncrement) | (code == OpIncrementWrap));
        saturate_up = covered_sample & (code == OpIncrement) & saturated_high;
        step_down = covered_sample & ((code == OpDecrement) & ~saturated_low | (code == OpDecrementWrap));
        kept = covered_sample ? (old_value & ~write_mask) | (fixed_value(code, old_value, reference) & write_mask)
                              : old_value;
        return ({8{step_up}} & write_mask & increment_value)
             | ({8{saturate_up}} & write_mask)
             | ({8{step_down}} & write_mask & decrement_value)
             | kept;
    endfunction

    // Forward select
    assign stored = take_result ? result_sample : early_sample;
    assign stored_depth = stored[31:8];
    assign stored_stencil = stored[7:0];

    // The depth compares come registered from cycle 1, for the merged sample in
    // three bytes. For the result register they were made against both the
    // depth the op ahead wrote and the one it kept, so its write decision picks
    // one here. Function bits 0, 1 and 2 pass on less, equal and greater.
    assign result_less = result_written ? written_less : kept_less;
    assign result_equal = result_written ? written_equal : kept_equal;
    assign result_depth_pass = |(depth_func & {~result_less & ~result_equal, result_equal, result_less});
    assign early_whole_less = early_less[2] | early_equal[2] & (early_less[1] | early_equal[1] & early_less[0]);
    assign early_whole_equal = &early_equal;
    assign early_depth_pass = |(depth_func & {~early_whole_less & ~early_whole_equal, early_whole_equal,
                                              early_whole_less});
    assign depth_pass = take_result ? result_depth_pass : early_depth_pass;

    // Stencil test on both candidates ahead of the select
    assign stencil_left = stencil_ref & stencil_read_mask;

    rast_depth_compare #(.WIDTH(8)) u_result_stencil (
        .left  (stencil_left),
        .right (result_sample[7:0] & stencil_read_mask),
        .less  (result_stencil_less),
        .equal (result_stencil_equal)
    );

    rast_depth_compare #(.WIDTH(8)) u_early_stencil (
        .left  (stencil_left),
        .right (early_sample[7:0] & stencil_read_mask),
        .less  (early_stencil_less),
        .equal (early_stencil_equal)
    );

    assign result_stencil_pass = |(stencil_func & {~result_stencil_less & ~result_stencil_equal,
                                                   result_stencil_equal, result_stencil_less});
    assign early_stencil_pass = |(stencil_func & {~early_stencil_less & ~early_stencil_equal,
                                                  early_stencil_equal, early_stencil_less});
    assign stencil_pass = take_result ? result_stencil_pass : early_stencil_pass;

    // Stencil steps. Synthesis makes half-adder chains of these, so the merged
    // sample brings its own, registered in cycle 1.
    assign result_increment = result_sample[7:0] + 8'd1;
    assign result_decrement = result_sample[7:0] - 8'd1;
    assign increment = take_result ? result_increment : early_increment;
    assign decrement = take_result ? result_decrement : early_decrement;
    assign all_ones = take_result ? &result_sample[7:0] : &early_sample[7:0];
    assign all_zeros = take_result ? ~|result_sample[7:0] : ~|early_sample[7:0];

    // New stencil for either depth outcome, the depth test picks one last
    assign pass_code = stencil_pass ? op_zpass : op_sfail;
    assign fail_code = stencil_pass ? op_zfail : op_sfail;
    assign pass_stencil = stencil_update(pass_code, covered, stored_stencil, stencil_ref, increment, decrement,
                                         all_ones, all_zeros, stencil_write_mask);
    assign fail_stencil = stencil_update(fail_code, covered, stored_stencil, stencil_ref, increment, decrement,
                                         all_ones, all_zeros, stencil_write_mask);
    assign pass_depth = (covered & stencil_pass & depth_write) ? depth : stored_depth;

    assign new_sample = depth_pass ? {pass_depth, pass_stencil} : {stored_depth, fail_stencil};
    assign depth_written = covered & stencil_pass & depth_pass & depth_write;
    assign survives = covered & stencil_pass & depth_pass;

endmodule
