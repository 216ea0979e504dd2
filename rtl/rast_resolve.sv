// Tile resolve. For each quad we read word pair 0 and then word pair 1 of the
// four color macros, register the read data at once, keep the channel sums of
// the first pair and finish the rounded mean from the second. Beats go to a
// two-entry output queue whose head is the L2 port register. Up to three quads
// may be started and not yet accepted: two wait in the queue and the third
// waits in the read data register, which holds while the queue is full.
module rast_resolve (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         resolve_start,
    input  logic [7:0]   tile_x,
    input  logic [7:0]   tile_y,
    input  logic [31:0]  clear_color,
    output logic         resolve_read_valid,
    output logic [6:0]   resolve_read_address,
    input  logic [255:0] resolve_read_data,
    input  logic [3:0]   resolve_read_flags,
    output logic         l2_valid,
    input  logic         l2_ready,
    output logic [127:0] l2_data,
    output logic [21:0]  l2_addr,
    output logic         l2_last,
    output logic         resolve_done,
    output logic         resolve_busy
);

    logic gate_enable;
    logic gated_clk;
    logic beat_accept;
    logic final_accept;

    assign beat_accept = l2_valid & l2_ready;
    assign final_accept = beat_accept & l2_last;

    // Busy and done, on the free clock
    always_ff @(posedge clk) begin
        if (reset) begin
            resolve_busy <= 1'b0;
            resolve_done <= 1'b0;
        end else begin
            resolve_busy <= resolve_start | (resolve_busy & ~final_accept);
            resolve_done <= final_accept;
        end
    end

    assign gate_enable = reset | resolve_start | resolve_busy;

    rast_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Read sequence
    logic       quads_pending;
    logic [5:0] read_quad;
    logic       read_pair;
    logic [1:0] quads_open;
    logic       start_quad;

    assign start_quad = (resolve_start | quads_pending)
                      & ~(resolve_read_valid & ~read_pair)
                      & ((quads_open != 2'd3) | beat_accept);

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            quads_pending <= 1'b0;
            read_quad <= 6'd63;
            read_pair <= 1'b0;
            resolve_read_valid <= 1'b0;
            quads_open <= 2'd0;
        end else begin
            if (start_quad) begin
                quads_pending <= read_quad != 6'd62;
                read_quad <= read_quad + 1'b1;
                read_pair <= 1'b0;
                resolve_read_valid <= 1'b1;
            end else begin
                read_pair <= 1'b1;
                resolve_read_valid <= resolve_read_valid & ~read_pair;
            end
            quads_open <= quads_open + 2'(start_quad) - 2'(beat_accept);
        end
    end

    assign resolve_read_address = {read_quad, read_pair};

    // Read data register. Data arrives the cycle after its read. A second
    // pair holds here while the queue is full, and the quad count keeps any
    // further read from arriving until it has moved on.
    logic         arrive;
    logic         arrive_pair;
    logic [5:0]   arrive_quad;
    logic         data_valid;
    logic         data_pair;
    logic [5:0]   data_quad;
    logic [255:0] data_words;
    logic [3:0]   data_flags;
    logic         push;
    logic         hold;

    assign hold = data_valid & data_pair & ~push;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            arrive <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            arrive <= resolve_read_valid;
            data_valid <= arrive | hold;
        end
        arrive_pair <= read_pair;
        arrive_quad <= read_quad;
        if (arrive) begin
            data_pair <= arrive_pair;
            data_quad <= arrive_quad;
            data_words <= resolve_read_data;
            data_flags <= resolve_read_flags;
        end
    end

    // Channel sums. A word whose flag is clear reads as two clear samples.
    logic [8:0]   pair_sum [4][4];
    logic [8:0]   first_sum [4][4];
    logic [127:0] beat;

    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            for (int channel = 0; channel < 4; channel++) begin
                logic [9:0] total;
                if (data_flags[pixel]) begin
                    pair_sum[pixel][channel] = 9'(data_words[64 * pixel + 8 * channel +: 8])
                                             + 9'(data_words[64 * pixel + 32 + 8 * channel +: 8]);
                end else begin
                    pair_sum[pixel][channel] = {clear_color[8 * channel +: 8], 1'b0};
                end
                total = 10'(first_sum[pixel][channel]) + 10'(pair_sum[pixel][channel]) + 10'd2;
                beat[32 * pixel + 8 * channel +: 8] = total[9:2];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (data_valid & ~data_pair) begin
            first_sum <= pair_sum;
        end
    end

    // Output queue: the L2 port register and one beat behind it
    logic         skid_valid;
    logic [127:0] skid_data;
    logic [5:0]   skid_quad;
    logic [5:0]   l2_quad;

    assign push = data_valid & data_pair & ~skid_valid;

    // The head is refilled only while empty, so L2 sees at most one beat every
    // two cycles even when the skid beat follows a stall.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            l2_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (~l2_valid) begin
                l2_valid <= skid_valid | push;
                skid_valid <= 1'b0;
            end else begin
                l2_valid <= ~l2_ready;
                skid_valid <= skid_valid | push;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (~l2_valid) begin
            l2_data <= skid_valid ? skid_data : beat;
            l2_quad <= skid_valid ? skid_quad : data_quad;
        end
        if (push) begin
            skid_data <= beat;
            skid_quad <= data_quad;
        end
    end

    assign l2_addr = {tile_y, tile_x, l2_quad};
    // The quad register has no reset, so the flag is qualified with valid to
    // stay known from reset to the first beat
    assign l2_last = l2_valid & (&l2_quad);

endmodule
