// Four-state check of the control outputs after reset, on the RTL or a netlist
`timescale 1ns/1ps

module xcheck_tb;

    localparam int ResetEdges = 8;
    localparam int IdleCycles = 300;
    localparam int TimeoutCycles = 4000;
    localparam int Reports = 3;

    logic         clk;
    logic         rst_n;
    logic         tiler_valid;
    logic         tiler_ready;
    logic [255:0] tiler_data;
    logic         quad_valid;
    logic         quad_ready;
    logic [63:0]  quad_data;
    logic         color_valid;
    logic         color_ready;
    logic [159:0] color_data;
    logic         l2_valid;
    logic         l2_ready;
    logic [127:0] l2_data;
    logic [21:0]  l2_addr;
    logic         l2_last;
    logic [31:0]  chain_in;
    logic [31:0]  chain_out;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    moraine_rast dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tiler_valid (tiler_valid),
        .tiler_ready (tiler_ready),
        .tiler_data  (tiler_data),
        .quad_valid  (quad_valid),
        .quad_ready  (quad_ready),
        .quad_data   (quad_data),
        .color_valid (color_valid),
        .color_ready (color_ready),
        .color_data  (color_data),
        .l2_valid    (l2_valid),
        .l2_ready    (l2_ready),
        .l2_data     (l2_data),
        .l2_addr     (l2_addr),
        .l2_last     (l2_last),
        .chain_in    (chain_in),
        .chain_out   (chain_out),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    int unknowns;
    int failures;

    task automatic fail(string message);
        failures++;
        $display("xcheck: %s", message);
    endtask

    function automatic logic [255:0] random_beat();
        logic [255:0] beat;
        for (int i = 0; i < 8; i++) begin
            beat[32 * i +: 32] = $urandom;
        end
        return beat;
    endfunction

    function automatic logic [159:0] random_color();
        logic [255:0] bits;
        bits = random_beat();
        return bits[159:0];
    endfunction

    // Packets
    function automatic logic [255:0] tile_begin_beat();
        logic [255:0] beat;
        beat = random_beat();
        beat[3:0] = 4'd1;
        beat[11:4] = 8'd5;
        beat[19:12] = 8'd9;
        beat[43:20] = 24'hFFFFFF;
        beat[51:44] = 8'h00;
        beat[83:52] = 32'h80402010;
        return beat;
    endfunction

    // Half of the tile, x + y < 256 in sixteenths, at one depth
    function automatic logic [255:0] triangle_beat();
        logic [255:0] beat;
        logic signed [16:0] a [3];
        logic signed [16:0] b [3];
        logic signed [26:0] c [3];
        a = '{17'sd1, 17'sd0, -17'sd1};
        b = '{17'sd0, 17'sd1, -17'sd1};
        c = '{27'sd0, 27'sd0, 27'sd256};
        beat = random_beat();
        beat[3:0] = 4'd3;
        beat[6:4] = 3'd0;
        beat[9:7] = 3'd0;
        beat[12:10] = 3'd7;
        beat[15:13] = 3'd7;
        beat[31:16] = 16'h0042;
        for (int i = 0; i < 3; i++) begin
            beat[61 * i + 32 +: 17] = a[i];
            beat[61 * i + 49 +: 17] = b[i];
            beat[61 * i + 66 +: 27] = c[i];
        end
        beat[238:215] = 24'h400000;
        return beat;
    endfunction

    function automatic logic [255:0] tile_end_beat();
        logic [255:0] beat;
        beat = random_beat();
        beat[3:0] = 4'd5;
        return beat;
    endfunction

    // Unknown or floating control outputs. In reset only the handshake
    // outputs are defined, and they must be low.
    localparam int Signals = 8;

    function automatic string signal_name(int index);
        case (index)
            0: return "tiler_ready";
            1: return "quad_valid";
            2: return "color_ready";
            3: return "l2_valid";
            4: return "l2_last";
            5: return "chain_out[3:0]";
            6: return "chain_out[31:4]";
            default: return "scan_out";
        endcase
    endfunction

    int unknown_cycles [Signals];
    int first_unknown [Signals];
    int last_unknown [Signals];
    int l2_last_qualified;

    task automatic check_outputs(int cycle, bit in_reset);
        logic [31:0] values [Signals];
        if (in_reset) begin
            if ({tiler_ready, quad_valid, color_ready, l2_valid} !== 4'b0000) begin
                fail($sformatf("cycle %0d in reset: tiler_ready %b quad_valid %b color_ready %b l2_valid %b",
                    cycle, tiler_ready, quad_valid, color_ready, l2_valid));
            end
            return;
        end
        values = '{32'(tiler_ready), 32'(quad_valid), 32'(color_ready), 32'(l2_valid), 32'(l2_last),
                   32'(chain_out[3:0]), 32'(chain_out[31:4]), 32'(scan_out)};
        for (int i = 0; i < Signals; i++) begin
            if ($isunknown(values[i])) begin
                unknowns++;
                if (unknown_cycles[i] == 0) begin
                    first_unknown[i] = cycle;
                end
                unknown_cycles[i]++;
                last_unknown[i] = cycle;
                if (unknown_cycles[i] <= Reports) begin
                    $display("xcheck: cycle %0d: %s is %h", cycle, signal_name(i), values[i]);
                end
            end
        end
        // l2_last matters only with l2_valid, so say whether it was qualified
        if ($isunknown(l2_last) && l2_valid !== 1'b0) begin
            l2_last_qualified++;
        end
    endtask

    // Shader core, {blend, mask, quad} of each quad held and its return cycle
    logic [22:0] shader [$];
    int          shader_due [$];

    function automatic logic [159:0] color_beat(logic [22:0] held);
        logic [159:0] beat;
        beat = random_color();
        beat[133:128] = held[5:0];
        beat[150:135] = held[21:6];
        beat[134] = held[22];
        beat[159:151] = '0;
        return beat;
    endfunction

    initial begin
        logic [255:0] packets [3];
        int packet;
        int cycle;
        int quads;
        int returns;
        int beats;
        int tiles_done;
        bit traffic;
        bit tiler_transfer;
        bit quad_transfer;
        bit color_transfer;
        bit l2_transfer;
        logic l2_transfer_last;
        bit last_seen;
        int finish_at;
        int seed;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        unknowns = 0;
        failures = 0;
        l2_last_qualified = 0;
        for (int i = 0; i < Signals; i++) begin
            unknown_cycles[i] = 0;
        end

        clk = 1'b0;
        rst_n = 1'b0;
        tiler_valid = 1'b0;
        tiler_data = random_beat();
        quad_ready = 1'b0;
        color_valid = 1'b0;
        color_data = random_color();
        l2_ready = 1'b0;
        chain_in = $urandom;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        packets = '{tile_begin_beat(), triangle_beat(), tile_end_beat()};
        packet = 0;
        quads = 0;
        returns = 0;
        beats = 0;
        tiles_done = 0;
        traffic = 1'b0;
        tiler_transfer = 1'b0;
        quad_transfer = 1'b0;
        color_transfer = 1'b0;
        l2_transfer = 1'b0;
        last_seen = 1'b0;
        finish_at = -1;

        // Reset for the minimum number of edges
        for (int edge_count = 1; edge_count <= ResetEdges; edge_count++) begin
            #0.5 clk = 1'b1;
            #0.5 clk = 1'b0;
            chain_in = $urandom;
            // In reset from the second edge
            if (edge_count >= 2) begin
                check_outputs(edge_count - ResetEdges, 1'b1);
            end
        end
        rst_n = 1'b1;

        for (cycle = 1; cycle <= TimeoutCycles; cycle++) begin
            #0.5 clk = 1'b1;
            #0.5 clk = 1'b0;

            check_outputs(cycle, 1'b0);

            // Transfers on the edge just taken
            if (tiler_transfer) begin
                packet++;
            end
            if (quad_transfer) begin
                shader.push_back({quad_data[54], quad_data[37:22], quad_data[21:16]});
                shader_due.push_back(cycle + 3 + $urandom_range(4));
                quads++;
            end
            if (color_transfer) begin
                void'(shader.pop_front());
                void'(shader_due.pop_front());
                returns++;
            end
            if (l2_transfer) begin
                beats++;
                if (l2_transfer_last === 1'b1) begin
                    last_seen = 1'b1;
                end
            end
            if (chain_out[0] === 1'b1) begin
                tiles_done++;
            end

            if (cycle == IdleCycles) begin
                traffic = 1'b1;
            end
            if (finish_at < 0 && tiles_done > 0) begin
                finish_at = cycle + 100;
            end
            if (cycle == finish_at) begin
                break;
            end

            // Inputs for the next edge
            chain_in = $urandom;
            tiler_valid = traffic && packet < 3;
            tiler_data = tiler_valid ? packets[packet] : random_beat();
            quad_ready = traffic && $urandom_range(3) != 0;
            l2_ready = traffic && $urandom_range(3) != 0;
            color_valid = shader.size() != 0 && shader_due[0] <= cycle;
            color_data = color_valid ? color_beat(shader[0]) : random_color();

            tiler_transfer = tiler_valid & tiler_ready;
            quad_transfer = quad_valid & quad_ready;
            color_transfer = color_valid & color_ready;
            l2_transfer = l2_valid & l2_ready;
            l2_transfer_last = l2_last;
        end

        $display("xcheck: %0d cycles after reset, %0d packets, %0d quads, %0d color returns, %0d L2 beats, %0d tiles done, %0d unknown values",
            cycle, packet, quads, returns, beats, tiles_done, unknowns);
        for (int i = 0; i < Signals; i++) begin
            if (unknown_cycles[i] != 0) begin
                string detail;
                detail = "";
                if (i == 4) begin
                    detail = $sformatf(", %0d of them with l2_valid not low", l2_last_qualified);
                end
                fail($sformatf("%s unknown in %0d cycles, from cycle %0d to %0d%s", signal_name(i), unknown_cycles[i],
                    first_unknown[i], last_unknown[i], detail));
            end
        end
        if (packet != 3 || quads == 0 || returns != quads || beats != 64 || !last_seen || tiles_done != 1) begin
            fail("the tile did not complete, so the traffic part of the check did not run");
        end
        if (failures != 0) begin
            $display("xcheck FAIL");
            $fatal(1, "xcheck failed");
        end
        $display("xcheck PASS");
        $finish;
    end

endmodule
