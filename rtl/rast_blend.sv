// Blend unit. A color return waits in the port register (with one skid beat
// behind it) and is issued to the lanes in 16 / BLEND_LANES steps. Each step
// reads one word pair of the four color macros, takes every lane's destination
// from an in-flight result, the clear color or the macro, blends it over two
// stages and writes the result back under the sample mask. A step that would
// need a result still inside the blend stages is held at the port register.
module rast_blend #(
    parameter int BLEND_LANES = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         tile_begin,
    input  logic [31:0]  clear_color,
    input  logic         color_valid,
    output logic         color_ready,
    input  logic [159:0] color_data,
    input  logic         link_outstanding_zero,
    output logic         color_return,
    output logic         color_stray,
    output logic         blend_idle,
    input  logic         resolve_read_valid,
    input  logic [6:0]   resolve_read_address,
    output logic [255:0] resolve_read_data,
    output logic [3:0]   resolve_read_flags
);

    localparam int STEPS = 16 / BLEND_LANES;
    localparam int STEP_BITS = $clog2(STEPS);

    if (BLEND_LANES != 2 && BLEND_LANES != 4 && BLEND_LANES != 8) begin : g_lanes_check
        $error("rast_blend: BLEND_LANES must be 2, 4 or 8");
    end

    // Lane mapping. With eight lanes step t covers word pair t of every pixel,
    // with four it covers sample t of every pixel, and with two it covers
    // sample t / 2 of pixels 0 and 1 (t even) or 2 and 3 (t odd). Macro half h
    // of pixel k is always served by the same lane, so a lane only ever
    // forwards its own earlier results.
    function automatic logic [1:0] lane_pixel(input int lane, input logic [2:0] step);
        if (BLEND_LANES == 8) begin
            return 2'(lane / 2);
        end
        if (BLEND_LANES == 4) begin
            return 2'(lane);
        end
        return {step[0], 1'(lane)};
    endfunction

    function automatic logic lane_half(input int lane, input logic [2:0] step);
        if (BLEND_LANES == 8) begin
            return 1'(lane % 2);
        end
        if (BLEND_LANES == 4) begin
            return step[0];
        end
        return step[1];
    endfunction

    function automatic int macro_lane(input int pixel, input int half);
        if (BLEND_LANES == 8) begin
            return 2 * pixel + half;
        end
        if (BLEND_LANES == 4) begin
            return pixel;
        end
        return pixel % 2;
    endfunction

    // Port register and skid
    logic                 port_valid;
    logic                 skid_empty;
    logic [150:0]         port_beat;
    logic [150:0]         skid_beat;
    logic [STEP_BITS-1:0] port_step;
    logic                 accept;
    logic                 load;
    logic                 hazard;
    logic                 issue;
    logic                 last_step;
    logic                 port_free;
    logic                 port_valid_next;
    logic                 skid_empty_next;
    logic                 port_gate_enable;
    logic                 port_clk;

    // The top gates color_ready with reset, so a beat offered during reset is
    // no transfer and must not count as a return or a stray.
    assign accept = color_valid & skid_empty & ~reset;
    assign load = accept & ~link_outstanding_zero;
    assign color_ready = skid_empty;
    assign color_return = load;

    // Registered, like the input port's error, so that two errors accepted
    // in one cycle give one pulse
    always_ff @(posedge clk) begin
        if (reset) begin
            color_stray <= 1'b0;
        end else begin
            color_stray <= accept & link_outstanding_zero;
        end
    end

    assign issue = port_valid & ~hazard;
    assign last_step = port_step == STEP_BITS'(STEPS - 1);
    assign port_free = ~port_valid | (issue & last_step);
    assign port_valid_next = port_free ? (~skid_empty | load) : 1'b1;
    assign skid_empty_next = port_free | (skid_empty & ~load);

    always_ff @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
            skid_empty <= 1'b1;
            port_step <= '0;
        end else begin
            port_valid <= port_valid_next;
            skid_empty <= skid_empty_next;
            if (issue) begin
                port_step <= last_step ? '0 : port_step + 1'b1;
            end
        end
    end

    // The beats are clocked only when one moves. A stray is never loaded.
    assign port_gate_enable = reset | load | (port_free & ~skid_empty);

    rast_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        if (port_free) begin
            port_beat <= skid_empty ? color_data[150:0] : skid_beat;
        end else begin
            skid_beat <= color_data[150:0];
        end
    end

    // Issue step
    logic [5:0]             issue_quad;
    logic                   issue_blend;
    logic [15:0]            issue_mask;
    logic [2:0]             issue_step;
    logic                   issue_pair;
    logic [BLEND_LANES-1:0] issue_write;
    logic [31:0]            issue_color [BLEND_LANES];
    logic [3:0]             issue_macro_write;

    assign issue_quad = port_beat[133:128];
    assign issue_blend = port_beat[134];
    assign issue_mask = port_beat[150:135];
    assign issue_step = 3'(port_step);
    assign issue_pair = port_step[STEP_BITS-1];

    always_comb begin
        issue_macro_write = '0;
        for (int lane = 0; lane < BLEND_LANES; lane++) begin
            logic [1:0] pixel;
            logic       half;
            pixel = lane_pixel(lane, issue_step);
            half = lane_half(lane, issue_step);
            issue_write[lane] = issue_mask[{pixel, issue_pair, half}];
            issue_color[lane] = port_beat[32 * pixel +: 32];
            issue_macro_write[pixel] = issue_macro_write[pixel] | issue_write[lane];
        end
    end

    // Pipeline registers behind the port register
    logic                   fetch_valid;
    logic [5:0]             fetch_quad;
    logic [STEP_BITS-1:0]   fetch_step;
    logic                   fetch_blend;
    logic [BLEND_LANES-1:0] fetch_write;
    logic [31:0]            fetch_color [BLEND_LANES];

    logic                   multiply_valid;
    logic [5:0]             multiply_quad;
    logic [STEP_BITS-1:0]   multiply_step;
    logic [BLEND_LANES-1:0] multiply_write;
    logic [7:0]             multiply_written;
    logic [7:0]             multiply_computed;
    logic [3:0]             multiply_first;

    logic                   divide_valid;
    logic [6:0]             divide_address;
    logic [7:0]             divide_written;
    logic [7:0]             divide_computed;
    logic [3:0]             divide_first;

    logic                   write_valid;
    logic [6:0]             write_address;
    logic [7:0]             write_written;
    logic [7:0]             write_computed;
    logic [3:0]             write_first;
    logic [31:0]            write_result [BLEND_LANES];

    logic                   landed_valid;
    logic [6:0]             landed_address;
    logic [7:0]             landed_written;
    logic [7:0]             landed_computed;
    logic [31:0]            landed_result [BLEND_LANES];

    logic                   pipe_gate_enable;
    logic                   pipe_clk;

    // A step waits while an op one or two steps ahead computes one of its
    // samples, because that result is not ready when the destination is picked.
    // Steps cover disjoint samples, so the same sample means the same quad,
    // step and lane.
    assign hazard = (fetch_valid
                     & (fetch_quad == issue_quad)
                     & (fetch_step == port_step)
                     & |(fetch_write & issue_write))
                  | (multiply_valid
                     & (multiply_quad == issue_quad)
                     & (multiply_step == port_step)
                     & |(multiply_write & issue_write));

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            multiply_valid <= 1'b0;
            divide_valid <= 1'b0;
            write_valid <= 1'b0;
            landed_valid <= 1'b0;
        end else begin
            fetch_valid <= issue;
            multiply_valid <= fetch_valid;
            divide_valid <= multiply_valid;
            write_valid <= divide_valid;
            landed_valid <= write_valid;
        end
    end

    // Idle from the edge on which the last write lands
    always_ff @(posedge clk) begin
        if (reset) begin
            blend_idle <= 1'b1;
        end else begin
            blend_idle <= ~port_valid_next & skid_empty_next & ~issue & ~fetch_valid & ~multiply_valid & ~divide_valid;
        end
    end

    assign pipe_gate_enable = reset | issue | fetch_valid | multiply_valid | divide_valid | write_valid;

    rast_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // Macro read port, lent to the resolve while the unit is idle
    logic [6:0]  read_address;
    logic [3:0]  read_enable;
    logic [3:0]  flag_lookup;
    logic [3:0]  read_flags;
    logic [63:0] read_data [4];
    logic [3:0]  write_enable;
    logic [63:0] write_data [4];
    logic [63:0] write_mask [4];

    assign read_address = resolve_read_valid ? resolve_read_address : {issue_quad, issue_pair};
    assign read_enable = {4{resolve_read_valid}} | ({4{port_valid}} & issue_macro_write);

    rast_blend_flag_bank u_flags (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .tile_begin   (tile_begin),
        .read_address (read_address),
        .read_flags   (flag_lookup),
        .set_enable   ({4{write_valid}} & write_first),
        .set_address  (write_address)
    );

    // Flags of the last read, beside the macro read data
    always_ff @(posedge clk) begin
        read_flags <= flag_lookup;
    end

    assign resolve_read_flags = read_flags;

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
        rast_sram_128x64 u_sram (
            .clk           (clk),
            .read_enable   (read_enable[pixel]),
            .read_address  (read_address),
            .read_data     (read_data[pixel]),
            .write_enable  (write_enable[pixel]),
            .write_address (write_address),
            .write_data    (write_data[pixel]),
            .write_mask    (write_mask[pixel])
        );

        assign resolve_read_data[64 * pixel +: 64] = read_data[pixel];
    end

    // Fetch step: read data and flags arrive
    always_ff @(posedge pipe_clk) begin
        fetch_quad <= issue_quad;
        fetch_step <= port_step;
        fetch_blend <= issue_blend;
        fetch_write <= issue_write;
        fetch_color <= issue_color;
    end

    logic [2:0]             fetch_step_wide;
    logic [6:0]             fetch_address;
    logic                   multiply_match;
    logic                   divide_match;
    logic                   write_match;
    logic                   landed_match;
    logic [7:0]             fetch_computed;
    logic [7:0]             fetch_written;
    logic [3:0]             fetch_first;
    logic [31:0]            fetch_destination [BLEND_LANES];

    assign fetch_step_wide = 3'(fetch_step);
    assign fetch_address = {fetch_quad, fetch_step[STEP_BITS-1]};
    assign multiply_match = multiply_valid & ({multiply_quad, multiply_step[STEP_BITS-1]} == fetch_address);
    assign divide_match = divide_valid & (divide_address == fetch_address);
    assign write_match = write_valid & (write_address == fetch_address);
    assign landed_match = landed_valid & (landed_address == fetch_address);

    // Destination select. The macro and flag reads miss every write that lands
    // up to their own read edge, so the four stages ahead are searched, the
    // youngest first. An op still in the multiply or divide stage can only hold
    // a sample of this word as the clear fill of a first touch, because the
    // hazard check keeps computed samples at least three steps apart.
    always_comb begin
        fetch_computed = '0;
        for (int lane = 0; lane < BLEND_LANES; lane++) begin
            logic [1:0] pixel;
            logic       half;
            logic [2:0] slot;
            pixel = lane_pixel(lane, fetch_step_wide);
            half = lane_half(lane, fetch_step_wide);
            slot = {pixel, half};
            fetch_computed[slot] = fetch_write[lane];
            if ((multiply_match & multiply_written[slot]) | (divide_match & divide_written[slot])) begin
                fetch_destination[lane] = clear_color;
            end else if (write_match & write_written[slot]) begin
                fetch_destination[lane] = write_computed[slot] ? write_result[lane] : clear_color;
            end else if (landed_match & landed_written[slot]) begin
                fetch_destination[lane] = landed_computed[slot] ? landed_result[lane] : clear_color;
            end else if (read_flags[pixel]) begin
                fetch_destination[lane] = read_data[pixel][32 * half +: 32];
            end else begin
                fetch_destination[lane] = clear_color;
            end
        end
    end

    // First touch: flag clear and no write to the word in flight. It writes
    // the whole word, with the clear color in a sample it does not compute.
    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            logic in_flight;
            logic computes;
            in_flight = (multiply_match & |multiply_written[2 * pixel +: 2])
                      | (divide_match & |divide_written[2 * pixel +: 2])
                      | (write_match & |write_written[2 * pixel +: 2])
                      | (landed_match & |landed_written[2 * pixel +: 2]);
            computes = |fetch_computed[2 * pixel +: 2];
            fetch_first[pixel] = computes & ~read_flags[pixel] & ~in_flight;
            fetch_written[2 * pixel +: 2] = fetch_first[pixel] ? 2'b11 : fetch_computed[2 * pixel +: 2];
        end
    end

    // Lanes
    for (genvar lane = 0; lane < BLEND_LANES; lane++) begin : g_lane
        rast_blend_lane u_lane (
            .clk               (pipe_clk),
            .blend_enable      (fetch_blend),
            .source_color      (fetch_color[lane]),
            .destination_color (fetch_destination[lane]),
            .result            (write_result[lane])
        );
    end

    // Write bookkeeping, alongside the lanes
    always_ff @(posedge pipe_clk) begin
        multiply_quad <= fetch_quad;
        multiply_step <= fetch_step;
        multiply_write <= fetch_write;
        multiply_written <= fetch_written;
        multiply_computed <= fetch_computed;
        multiply_first <= fetch_first;

        divide_address <= {multiply_quad, multiply_step[STEP_BITS-1]};
        divide_written <= multiply_written;
        divide_computed <= multiply_computed;
        divide_first <= multiply_first;

        write_address <= divide_address;
        write_written <= divide_written;
        write_computed <= divide_computed;
        write_first <= divide_first;

        landed_address <= write_address;
        landed_written <= write_written;
        landed_computed <= write_computed;
        landed_result <= write_result;
    end

    // Masked write, landing on the edge that ends the write step
    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            write_enable[pixel] = write_valid & |write_written[2 * pixel +: 2];
            for (int half = 0; half < 2; half++) begin
                if (write_computed[2 * pixel + half]) begin
                    write_data[pixel][32 * half +: 32] = write_result[macro_lane(pixel, half)];
                end else begin
                    write_data[pixel][32 * half +: 32] = clear_color;
                end
                write_mask[pixel][32 * half +: 32] = {32{write_written[2 * pixel + half]}};
            end
        end
    end

endmodule
