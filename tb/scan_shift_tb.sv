// Scan shift through all chains of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int Chains = 16;

    logic         clk;
    logic         rst_n;
    logic         tiler_ready;
    logic         quad_valid;
    logic [63:0]  quad_data;
    logic         color_ready;
    logic         l2_valid;
    logic [127:0] l2_data;
    logic [21:0]  l2_addr;
    logic         l2_last;
    logic [31:0]  chain_out;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    moraine_rast dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tiler_valid (1'b0),
        .tiler_ready (tiler_ready),
        .tiler_data  (256'd0),
        .quad_valid  (quad_valid),
        .quad_ready  (1'b0),
        .quad_data   (quad_data),
        .color_valid (1'b0),
        .color_ready (color_ready),
        .color_data  (160'd0),
        .l2_valid    (l2_valid),
        .l2_ready    (1'b0),
        .l2_data     (l2_data),
        .l2_addr     (l2_addr),
        .l2_last     (l2_last),
        .chain_in    (32'd0),
        .chain_out   (chain_out),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Runs can share the chains out, and chains outside the run's group
    // shift zeros, which keeps their logic quiet
    int group;
    int groups;
    logic [Chains-1:0] active;

    int length [Chains];
    int inverters [Chains];
    int traced [Chains];
    int unchained;
    int checked [Chains];
    int mismatches [Chains];
    logic [Chains-1:0] stream [];

    // Chain table from the netlist trace: chain, flops, inverters, traced
    task automatic read_table();
        string path;
        int file;
        int chain;
        int flops;
        int inverter_count;
        int reached;
        int rows;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift: no +chains= table");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift: cannot open %s", path);
        end
        for (int i = 0; i < Chains; i++) begin
            length[i] = 0;
            traced[i] = 0;
        end
        unchained = -1;
        rows = 0;
        while ($fscanf(file, "%d %d %d %d\n", chain, flops, inverter_count, reached) == 4) begin
            if (chain == -1) begin
                unchained = flops;
            end else if (chain >= 0 && chain < Chains) begin
                length[chain] = flops;
                inverters[chain] = inverter_count;
                traced[chain] = reached;
                rows++;
            end
        end
        $fclose(file);
        if (rows != Chains || unchained < 0) begin
            $fatal(1, "scan_shift: %s has %0d chain rows, expected %0d and a total", path, rows, Chains);
        end
    endtask

    initial begin
        int longest;
        int cycles;
        int failures;
        int seed;

        read_table();
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("groups=%d", groups)) begin
            groups = 1;
        end
        if (!$value$plusargs("group=%d", group)) begin
            group = 0;
        end
        seed += group;
        void'($urandom(seed));
        for (int i = 0; i < Chains; i++) begin
            active[i] = i % groups == group;
        end

        longest = 1;
        for (int i = 0; i < Chains; i++) begin
            longest = active[i] && length[i] > longest ? length[i] : longest;
            checked[i] = 0;
            mismatches[i] = 0;
        end

        // Zeros and then ones fill every chain, and a random stream twice the
        // longest chain follows, with one more chain length to bring it out
        cycles = 5 * longest + 64;
        stream = new[cycles];
        for (int k = 0; k < cycles; k++) begin
            if (k < longest) begin
                stream[k] = '0;
            end else if (k < 2 * longest) begin
                stream[k] = '1;
            end else begin
                stream[k] = Chains'($urandom);
            end
            stream[k] &= active;
        end

        clk = 1'b0;
        rst_n = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = stream[0];

        // Each flop inverts, so a bit leaves a chain of odd length inverted
        for (int k = 0; k < cycles; k++) begin
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            for (int i = 0; i < Chains; i++) begin
                if (active[i] && length[i] > 0 && k + 1 >= length[i]) begin
                    logic [Chains-1:0] sent;
                    logic expected;
                    sent = stream[k + 1 - length[i]];
                    expected = sent[i] ^ length[i][0];
                    checked[i]++;
                    if (scan_out[i] !== expected) begin
                        mismatches[i]++;
                    end
                end
            end
            if (k + 1 < cycles) begin
                scan_in = stream[k + 1];
            end
        end

        failures = 0;
        for (int i = 0; i < Chains; i++) begin
            bit good;
            string notes;
            if (!active[i]) begin
                continue;
            end
            good = length[i] > 0 && traced[i] == 1 && mismatches[i] == 0 && checked[i] > 2 * length[i];
            failures += good ? 0 : 1;
            notes = "";
            if (length[i][0]) begin
                notes = {notes, " (inverting)"};
            end
            if (inverters[i] != 0) begin
                notes = {notes, $sformatf(", %0d inverters on the path", inverters[i])};
            end
            if (traced[i] != 1) begin
                notes = {notes, ", trace does not reach its scan_in"};
            end
            $display("scan_shift: chain %2d: %4d flops%s, %0d bits checked, %0d mismatches, %s",
                i, length[i], notes, checked[i], mismatches[i], good ? "PASS" : "FAIL");
        end
        if (group == 0 && unchained != 0) begin
            $display("scan_shift: %0d scan flops on no chain", unchained);
            failures++;
        end
        if (failures != 0) begin
            $display("scan_shift group %0d of %0d FAIL", group, groups);
            $fatal(1, "scan_shift failed");
        end
        $display("scan_shift group %0d of %0d PASS", group, groups);
        $finish;
    end

endmodule
