// Four-state testbench that checks every control output of sched_top is known after minimum-length resets.
`timescale 1ps/1ps
module four_state_tb;

    localparam int CorePeriod  = 1250;
    localparam int HclkPeriod  = 2500;
    localparam int HclkOffset  = 310;     // keeps hclk edges away from core_clk edges
    localparam int CoreReset   = 16;
    localparam int HclkReset   = 32;
    localparam int CheckCycles = 256;

    // PORTS
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b1;
    logic         issue0_valid;
    logic [3:0]   issue0_lane_valid;
    logic [111:0] issue0_desc;
    logic         issue0_last;
    logic         issue0_ready = 1'b1;
    logic         issue1_valid;
    logic [3:0]   issue1_lane_valid;
    logic [111:0] issue1_desc;
    logic         issue1_last;
    logic         issue1_ready = 1'b1;
    logic         issue2_valid;
    logic [3:0]   issue2_lane_valid;
    logic [111:0] issue2_desc;
    logic         issue2_last;
    logic         issue2_ready = 1'b1;
    logic         issue3_valid;
    logic [3:0]   issue3_lane_valid;
    logic [111:0] issue3_desc;
    logic         issue3_last;
    logic         issue3_ready = 1'b1;
    logic         enable0_valid = 1'b0;
    logic [127:0] enable0_vector = '0;
    logic         enable0_ready;
    logic         enable1_valid = 1'b0;
    logic [127:0] enable1_vector = '0;
    logic         enable1_ready;
    logic         enable2_valid = 1'b0;
    logic [127:0] enable2_vector = '0;
    logic         enable2_ready;
    logic         enable3_valid = 1'b0;
    logic [127:0] enable3_vector = '0;
    logic         enable3_ready;
    logic         esync_out_valid;
    logic [45:0]  esync_out_edge;
    logic         esync_out_ready = 1'b1;
    logic         esync_in_valid = 1'b0;
    logic [45:0]  esync_in_edge = '0;
    logic         esync_in_ready;
    logic         hsel = 1'b0;
    logic [31:0]  haddr = '0;
    logic [1:0]   htrans = '0;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'd2;
    logic [2:0]   hburst = '0;
    logic [3:0]   hprot = '0;
    logic [31:0]  hwdata = '0;
    logic         hready = 1'b1;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [39:0]  scan_in = '0;
    logic [39:0]  scan_out;

    sched_top dut (.*);

    // CLOCKS
    always #(CorePeriod / 2) core_clk = ~core_clk;

    initial begin
        #HclkOffset;
        forever #(HclkPeriod / 2) hclk = ~hclk;
    end

    // RESETS
    // Both resets fall just after time zero, so that the synchronizers see a falling edge.
    logic core_checked = 1'b0;
    logic hclk_checked = 1'b0;

    initial begin
        #1;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                repeat (CoreReset) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
                core_checked = 1'b1;
            end
            begin
                repeat (HclkReset) @(posedge hclk);
                @(negedge hclk);
                hresetn = 1'b1;
                hclk_checked = 1'b1;
            end
        join
    end

    // CHECKS
    int    unknown_samples = 0;
    int    cycle = 0;
    string first_unknown = "";

    task automatic check(input string name, input logic [3:0] value);
        if ($isunknown(value)) begin
            if (unknown_samples == 0) begin
                first_unknown = $sformatf("%s unknown at cycle %0d after core_rst_n rose", name, cycle);
            end
            unknown_samples++;
        end
    endtask

    always @(negedge core_clk) begin
        if (core_checked) begin
            check("issue0_valid", issue0_valid);
            check("issue0_lane_valid", issue0_lane_valid);
            check("issue0_last", issue0_last);
            check("issue1_valid", issue1_valid);
            check("issue1_lane_valid", issue1_lane_valid);
            check("issue1_last", issue1_last);
            check("issue2_valid", issue2_valid);
            check("issue2_lane_valid", issue2_lane_valid);
            check("issue2_last", issue2_last);
            check("issue3_valid", issue3_valid);
            check("issue3_lane_valid", issue3_lane_valid);
            check("issue3_last", issue3_last);
            check("enable0_ready", enable0_ready);
            check("enable1_ready", enable1_ready);
            check("enable2_ready", enable2_ready);
            check("enable3_ready", enable3_ready);
            check("esync_out_valid", esync_out_valid);
            check("esync_in_ready", esync_in_ready);
            cycle++;
        end
        if (hclk_checked) begin
            check("hreadyout", hreadyout);
            check("hresp", hresp);
        end
    end

    // RESULT
    // scan_out carries data and is only reported.
    initial begin
        wait (core_checked && hclk_checked);
        wait (cycle == CheckCycles);
        $display("scan_out: %0d of 40 bits unknown", $countbits(scan_out, 1'bx, 1'bz));
        if (unknown_samples == 0) begin
            $display("PASS four-state: every control output known for %0d core_clk cycles after reset", cycle);
        end else begin
            $display("FAIL four-state: %0d unknown samples, first %s", unknown_samples, first_unknown);
        end
        $finish;
    end

endmodule
