// Depth and stencil unit. Each op tests one sample pair of a quad's four pixels
// against depth macro k (pixel k) and writes the results back three cycles
// later, without stalling. An op on a word still in flight takes each sample
// from the youngest op that writes it, and a word whose flag is clear reads as
// the clear value. The surviving samples of a quad's ops form one answer.
module rast_depth (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         tile_begin,
    input  logic [23:0]  clear_depth,
    input  logic [7:0]   clear_stencil,
    input  logic [2:0]   state_depth_func,
    input  logic         state_depth_write,
    input  logic [2:0]   state_stencil_func,
    input  logic [7:0]   state_stencil_ref,
    input  logic [7:0]   state_stencil_read_mask,
    input  logic [7:0]   state_stencil_write_mask,
    input  logic [2:0]   state_op_sfail,
    input  logic [2:0]   state_op_zfail,
    input  logic [2:0]   state_op_zpass,
    input  logic         state_blend_enable,
    input  logic         op_valid,
    input  logic [5:0]   op_quad,
    input  logic         op_pair,
    input  logic [7:0]   op_coverage,
    input  logic [191:0] op_depth,
    input  logic         op_last,
    input  logic [15:0]  op_tag,
    output logic         out_valid,
    output logic [5:0]   out_quad,
    output logic [15:0]  out_coverage,
    output logic [15:0]  out_tag,
    output logic         out_blend,
    output logic         depth_idle
);

    // Cycle 1, macro read
    logic         read_valid;
    logic [6:0]   read_address;
    logic [7:0]   read_coverage;
    logic [191:0] read_depth;
    logic         read_last;
    logic [15:0]  read_tag;
    logic [3:0]   read_flags;
    logic         read_match_test;
    logic         read_match_result;
    logic         read_match_delay;
    logic [3:0]   flags;
    logic [255:0] read_data;

    // Cycle 1 forward decode and merge
    logic [7:0]   hit_test;
    logic [7:0]   hit_result;
    logic [7:0]   hit_delay;
    logic [7:0]   in_flight;
    logic [255:0] early_data;
    logic [63:0]  early_increment;
    logic [63:0]  early_decrement;
    logic [23:0]  early_less;
    logic [23:0]  early_equal;
    logic [7:0]   written_less;
    logic [7:0]   written_equal;
    logic [7:0]   kept_less;
    logic [7:0]   kept_equal;
    logic [7:0]   write_mask;

    // Cycle 2, test
    logic         test_valid;
    logic [6:0]   test_address;
    logic [7:0]   test_coverage;
    logic [191:0] test_depth;
    logic         test_pair;
    logic         test_last;
    logic [15:0]  test_tag;
    logic [7:0]   test_take_result;
    logic [255:0] test_early;
    logic [63:0]  test_early_increment;
    logic [63:0]  test_early_decrement;
    logic [23:0]  test_early_less;
    logic [23:0]  test_early_equal;
    logic [7:0]   test_written_less;
    logic [7:0]   test_written_equal;
    logic [7:0]   test_kept_less;
    logic [7:0]   test_kept_equal;
    logic [191:0] stored_depth;
    logic [7:0]   depth_written;
    logic [7:0]   test_mask;
    logic [255:0] new_data;
    logic [7:0]   survives;
    logic [15:0]  survivors;
    logic [15:0]  quad_survivors;

    // Cycle 3, result and write, then the delay registers
    logic [6:0]   result_address;
    logic [7:0]   result_mask;
    logic [255:0] result_data;
    logic [7:0]   result_written;
    logic [7:0]   delay_mask;
    logic [255:0] delay_data;
    logic [3:0]   word_write;

    // Flags
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_word_write
        assign word_write[pixel] = |result_mask[2 * pixel +: 2];
    end

    rast_depth_flag_bank u_flag_bank (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .tile_begin   (tile_begin),
        .read_address ({op_quad, op_pair}),
        .read_flags   (flags),
        .set_enable   (word_write),
        .set_address  (result_address)
    );

    // Cycle 0 to 1. The address matches against the ops ahead are registered
    // here, so that cycle 1 only masks them.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= op_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= {op_quad, op_pair};
        read_coverage <= op_coverage;
        read_depth <= op_depth;
        read_last <= op_last;
        read_tag <= op_tag;
        read_flags <= flags;
        read_match_test <= {op_quad, op_pair} == read_address;
        read_match_result <= {op_quad, op_pair} == test_address;
        read_match_delay <= {op_quad, op_pair} == result_address;
    end

    // Forward decode. The op now in cycle 2 sits in the result register during
    // our cycle 2, so it is selected there. The ops now in the result and delay
    // registers are merged with the read data here, which leaves one select in
    // cycle 2 and saves a second delay register. The stencil steps of the merged
    // sample are formed here too, because their carry chains would not fit in
    // cycle 2 behind that select.
    for (genvar lane = 0; lane < 8; lane++) begin : g_decode
        localparam int Pixel = lane / 2;

        logic [31:0] stored;

        assign hit_test[lane] = test_mask[lane] & read_match_test;
        assign hit_result[lane] = result_mask[lane] & read_match_result;
        assign hit_delay[lane] = delay_mask[lane] & read_match_delay;
        assign in_flight[lane] = hit_test[lane] | hit_result[lane] | hit_delay[lane];

        assign stored = read_flags[Pixel] ? read_data[32 * lane +: 32] : {clear_depth, clear_stencil};
        assign early_data[32 * lane +: 32] = hit_result[lane] ? result_data[32 * lane +: 32]
                                           : hit_delay[lane] ? delay_data[32 * lane +: 32]
                                           : stored;
        assign early_increment[8 * lane +: 8] = early_data[32 * lane +: 8] + 8'd1;
        assign early_decrement[8 * lane +: 8] = early_data[32 * lane +: 8] - 8'd1;

        // Depth compares for cycle 2. The merged sample waits for the macro, so
        // it is only compared byte by byte here. The op now in cycle 2 may write
        // either its own depth or the one it holds, so both are compared.
        for (genvar part = 0; part < 3; part++) begin : g_early
            rast_depth_compare #(.WIDTH(8)) u_early (
                .left  (read_depth[24 * lane + 8 * part +: 8]),
                .right (early_data[32 * lane + 8 + 8 * part +: 8]),
                .less  (early_less[3 * lane + part]),
                .equal (early_equal[3 * lane + part])
            );
        end

        rast_depth_compare #(.WIDTH(24)) u_written (
            .left  (read_depth[24 * lane +: 24]),
            .right (test_depth[24 * lane +: 24]),
            .less  (written_less[lane]),
            .equal (written_equal[lane])
        );

        rast_depth_compare #(.WIDTH(24)) u_kept (
            .left  (read_depth[24 * lane +: 24]),
            .right (stored_depth[24 * lane +: 24]),
            .less  (kept_less[lane]),
            .equal (kept_equal[lane])
        );
    end

    // Write mask, a first touch writes the whole word
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_mask
        logic touched;
        logic first_touch;

        assign touched = read_valid & |read_coverage[2 * pixel +: 2];
        assign first_touch = ~read_flags[pixel] & ~|in_flight[2 * pixel +: 2];
        assign write_mask[2 * pixel] = read_valid & read_coverage[2 * pixel] | touched & first_touch;
        assign write_mask[2 * pixel + 1] = read_valid & read_coverage[2 * pixel + 1] | touched & first_touch;
    end

    // Cycle 1 to 2
    always_ff @(posedge clk) begin
        if (reset) begin
            test_valid <= 1'b0;
            test_mask <= '0;
        end else begin
            test_valid <= read_valid;
            test_mask <= write_mask;
        end
    end

    always_ff @(posedge clk) begin
        test_address <= read_address;
        test_coverage <= read_coverage;
        test_depth <= read_depth;
        test_last <= read_last;
        test_tag <= read_tag;
        test_take_result <= hit_test;
        test_early <= early_data;
        test_early_increment <= early_increment;
        test_early_decrement <= early_decrement;
        test_early_less <= early_less;
        test_early_equal <= early_equal;
        test_written_less <= written_less;
        test_written_equal <= written_equal;
        test_kept_less <= kept_less;
        test_kept_equal <= kept_equal;
    end

    assign test_pair = test_address[0];

    // Macros and lanes of each pixel
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
        rast_sram_128x64 u_sram (
            .clk           (clk),
            .read_enable   (op_valid),
            .read_address  ({op_quad, op_pair}),
            .read_data     (read_data[64 * pixel +: 64]),
            .write_enable  (word_write[pixel]),
            .write_address (result_address),
            .write_data    (result_data[64 * pixel +: 64]),
            .write_mask    ({{32{result_mask[2 * pixel + 1]}}, {32{result_mask[2 * pixel]}}})
        );

        for (genvar sample = 0; sample < 2; sample++) begin : g_lane
            localparam int Lane = 2 * pixel + sample;

            rast_depth_lane u_lane (
                .take_result        (test_take_result[Lane]),
                .result_sample      (result_data[32 * Lane +: 32]),
                .early_sample       (test_early[32 * Lane +: 32]),
                .early_increment    (test_early_increment[8 * Lane +: 8]),
                .early_decrement    (test_early_decrement[8 * Lane +: 8]),
                .early_less         (test_early_less[3 * Lane +: 3]),
                .early_equal        (test_early_equal[3 * Lane +: 3]),
                .result_written     (result_written[Lane]),
                .written_less       (test_written_less[Lane]),
                .written_equal      (test_written_equal[Lane]),
                .kept_less          (test_kept_less[Lane]),
                .kept_equal         (test_kept_equal[Lane]),
                .covered            (test_coverage[Lane]),
                .depth              (test_depth[24 * Lane +: 24]),
                .depth_func         (state_depth_func),
                .depth_write        (state_depth_write),
                .stencil_func       (state_stencil_func),
                .stencil_ref        (state_stencil_ref),
                .stencil_read_mask  (state_stencil_read_mask),
                .stencil_write_mask (state_stencil_write_mask),
                .op_sfail           (state_op_sfail),
                .op_zfail           (state_op_zfail),
                .op_zpass           (state_op_zpass),
                .stored_depth       (stored_depth[24 * Lane +: 24]),
                .new_sample         (new_data[32 * Lane +: 32]),
                .depth_written      (depth_written[Lane]),
                .survives           (survives[Lane])
            );

            assign survivors[4 * pixel + sample] = survives[Lane] & ~test_pair;
            assign survivors[4 * pixel + sample + 2] = survives[Lane] & test_pair;
        end
    end

    // Survivors of the quad's earlier op
    always_ff @(posedge clk) begin
        if (reset) begin
            quad_survivors <= '0;
        end else if (test_valid) begin
            quad_survivors <= test_last ? '0 : quad_survivors | survivors;
        end
    end

    // Cycle 2 to 3
    always_ff @(posedge clk) begin
        if (reset) begin
            result_mask <= '0;
            out_valid <= 1'b0;
        end else begin
            result_mask <= test_mask;
            out_valid <= test_valid & test_last;
        end
    end

    always_ff @(posedge clk) begin
        result_address <= test_address;
        result_data <= new_data;
        result_written <= depth_written;
        out_coverage <= quad_survivors | survivors;
        out_tag <= test_tag;
        out_blend <= state_blend_enable;
    end

    assign out_quad = result_address[6:1];

    // Delay register, the op whose write landed on the edge of our macro read
    always_ff @(posedge clk) begin
        if (reset) begin
            delay_mask <= '0;
        end else begin
            delay_mask <= result_mask;
        end
    end

    always_ff @(posedge clk) begin
        delay_data <= result_data;
    end

    // Idle when cycles 1 to 3 are empty
    always_ff @(posedge clk) begin
        if (reset) begin
            depth_idle <= 1'b1;
        end else begin
            depth_idle <= ~(op_valid | read_valid | test_valid);
        end
    end

endmodule
