// Scan shift through all 32 chains of a netlist, against the traced lengths and parities
module scan_shift_tb #(
    parameter string LEVEL = "qht_tile"
);

    localparam int CHAINS = 32;
    localparam int MAX_LENGTH = 4096;
    localparam realtime PERIOD = 5ns;

    logic        scan_clk = 1'b0;
    logic [31:0] scan_in = '0;
    wire  [31:0] scan_out;

    // device in shift mode
    if (LEVEL == "qht_top") begin : g_top
        // clk is stopped, rst_n stays high and trst_n holds the TAP in reset
        qht_top u_dut (
            .clk(1'b0),
            .rst_n(1'b1),
            .scan_clk(scan_clk),
            .scan_en(1'b1),
            .test_mode(1'b1),
            .scan_in(scan_in),
            .scan_out(scan_out),
            .stub0_valid(1'b0),
            .stub0_data(64'd0),
            .stub1_valid(1'b0),
            .stub1_data(64'd0),
            .stub_ready(),
            .cand0_valid(),
            .cand0_data(),
            .cand0_credit(1'b0),
            .cand0_ready(),
            .cand1_valid(),
            .cand1_data(),
            .cand1_credit(1'b0),
            .cand1_ready(),
            .thru_in(288'd0),
            .thru_out(),
            .tck(1'b0),
            .tms(1'b1),
            .tdi(1'b0),
            .trst_n(1'b0),
            .tdo()
        );
    end else begin : g_tile
        // the tile's clk carries scan_clk in shift
        qht_tile u_dut (
            .lane0_in_valid(1'b0),
            .lane0_in_kind(2'd0),
            .lane0_in_data(42'd0),
            .lane1_in_valid(1'b0),
            .lane1_in_kind(2'd0),
            .lane1_in_data(42'd0),
            .ro_in_valid(1'b0),
            .ro_in_data(68'd0),
            .thru_in(288'd0),
            .scan_in(scan_in),
            .lane0_out_valid(),
            .lane0_out_kind(),
            .lane0_out_data(),
            .lane1_out_valid(),
            .lane1_out_kind(),
            .lane1_out_data(),
            .ro_out_valid(),
            .ro_out_data(),
            .thru_out(),
            .scan_out(scan_out),
            .clk(scan_clk),
            .rst(1'b0),
            .scan_en(1'b1),
            .tile_id(3'd0)
        );
    end

    int          length [CHAINS];
    bit          parity [CHAINS];
    logic [31:0] sent [2 * MAX_LENGTH + 1];

    // chain table: one line "chain length parity" for each chain
    task automatic read_chains();
        string path;
        int    handle;
        int    chain;
        int    flops;
        int    inverted;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain table given (+chains=FILE)");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "can't open the chain table %s", path);
        end
        for (int index = 0; index < CHAINS; index++) begin
            length[index] = 0;
        end
        while ($fscanf(handle, "%d %d %d", chain, flops, inverted) == 3) begin
            if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
                $fatal(1, "bad chain table line: %0d %0d %0d", chain, flops, inverted);
            end
            length[chain] = flops;
            parity[chain] = inverted[0];
        end
        $fclose(handle);
        for (int index = 0; index < CHAINS; index++) begin
            if (length[index] == 0) begin
                $fatal(1, "chain %0d is missing from %s", index, path);
            end
        end
    endtask

    // Tester timing of the shift constraints: scan_in changes 1 ns after the
    // rising edge and scan_out is strobed 1 ns before the next one. A bit driven
    // in cycle c is taken by the first flop at the edge of cycle c + 1, and
    // reaches scan_out in cycle c + length, once the chain's last lockup latch
    // has opened on the falling edge.
    initial begin
        int seed;
        int longest;
        int cycles;
        int checked [CHAINS];
        int errors [CHAINS];
        int total_errors;
        logic expected;

        read_chains();
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = length[chain] > longest ? length[chain] : longest;
            checked[chain] = 0;
            errors[chain] = 0;
        end

        // load one pattern, then unload it while the next goes in
        cycles = 2 * longest + 1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_clk = 1'b1;
            #(PERIOD / 5);
            sent[cycle] = $urandom();
            scan_in = sent[cycle];
            #(PERIOD / 2 - PERIOD / 5);
            scan_clk = 1'b0;
            #(PERIOD / 2 - PERIOD / 5);

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < length[chain]) begin
                    continue;
                end
                expected = sent[cycle - length[chain]][chain] ^ parity[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 3) begin
                        $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the load)",
                                 chain, cycle, scan_out[chain], expected, cycle - length[chain]);
                    end
                    errors[chain]++;
                end
            end
            #(PERIOD / 5);
        end

        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            total_errors += errors[chain];
            if (errors[chain] > 0) begin
                $display("chain %0d: %0d of %0d bits wrong (length %0d, parity %0d)",
                         chain, errors[chain], checked[chain], length[chain], parity[chain]);
            end
        end
        $display("scan shift of %s: %0d chains, %0d cycles, longest %0d flops, %0d wrong bits",
                 LEVEL, CHAINS, cycles, longest, total_errors);
        if (total_errors > 0) begin
            $error("scan shift of %s failed", LEVEL);
        end
        $finish;
    end

endmodule
