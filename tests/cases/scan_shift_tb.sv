// Scan shift testbench: each chain must return its pattern after exactly its length in flops.
`timescale 1ns/1ps
module scan_shift_tb;

    parameter int CHAINS = 8;
    localparam int HalfPeriod = 5;          // 100 MHz shift clock

    logic              clk = 1'b0;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    scan_shift_dut dut (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // CHAIN LENGTHS
    int    length [CHAINS];
    string lengths_file;
    int    longest;

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $fatal(1, "no +lengths=FILE");
        end
        $readmemh(lengths_file, length);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 1) begin
                $fatal(1, "chain %0d has no length in %s", chain, lengths_file);
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end
    end

    // PATTERN
    // Zeros fill every chain first. A single 1 then enters each chain at an edge of its own, so
    // that swapped chains show, and alternating bits follow for longer than the longest chain.
    int flush;
    int walk;
    int total;

    function automatic logic stream_bit(int chain, int edge_number);
        if (edge_number <= flush) begin
            return 1'b0;
        end
        if (edge_number <= flush + walk) begin
            return edge_number == flush + chain + 1;
        end
        return (edge_number - flush - walk) % 2 == 1;
    endfunction

    // SHIFT AND COMPARE
    // Each SDFH stage drives its QN into the next SI, so a chain of n flops returns the bit that
    // entered n edges earlier inverted when n is odd and unchanged when n is even.
    int   wrong [CHAINS];
    int   first_wrong [CHAINS];
    logic background [CHAINS];
    int   arrival [CHAINS];
    int   failures;

    initial begin
        #1;
        flush = longest + 8;
        walk = CHAINS + 8;
        total = flush + walk + longest + 16;
        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong[chain] = 0;
            first_wrong[chain] = 0;
            arrival[chain] = 0;
        end

        for (int edge_number = 1; edge_number <= total; edge_number++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream_bit(chain, edge_number);
            end
            #(HalfPeriod);
            clk = 1'b1;
            #(HalfPeriod);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_number >= length[chain]) begin
                    if (scan_out[chain] !== (stream_bit(chain, edge_number - length[chain] + 1) ^
                            length[chain][0])) begin
                        wrong[chain]++;
                        if (first_wrong[chain] == 0) begin
                            first_wrong[chain] = edge_number;
                        end
                    end
                end
                if (edge_number == flush) begin
                    background[chain] = scan_out[chain];
                end
                if (edge_number > flush + chain && arrival[chain] == 0 &&
                        scan_out[chain] !== background[chain]) begin
                    arrival[chain] = edge_number - flush - chain;
                end
            end
            clk = 1'b0;
        end

        // RESULTS
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] == 0) begin
                $display("PASS chain %0d: %0d flops, scan_out %0s", chain, length[chain],
                         length[chain][0] ? "inverted" : "not inverted");
            end else begin
                failures++;
                $display("FAIL chain %0d: %0d flops expected, %0d edges wrong from edge %0d, walking 1 out after %0d edges%0s",
                         chain, length[chain], wrong[chain], first_wrong[chain], arrival[chain],
                         background[chain] ? ", scan_out inverted" : ", scan_out not inverted");
            end
        end
        if (failures > 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, total);
        $finish;
    end

endmodule
