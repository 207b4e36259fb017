// Stand-in for sched_top in which no reset reaches the go-ready register.
// Expected: FAIL four-state unreset: .*first esync_in_ready unknown
module sched_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    output logic        issue0_valid,
    output logic [3:0]  issue0_lane_valid,
    output logic        issue0_last,
    output logic        issue1_valid,
    output logic [3:0]  issue1_lane_valid,
    output logic        issue1_last,
    output logic        issue2_valid,
    output logic [3:0]  issue2_lane_valid,
    output logic        issue2_last,
    output logic        issue3_valid,
    output logic [3:0]  issue3_lane_valid,
    output logic        issue3_last,
    output logic        enable0_ready,
    output logic        enable1_ready,
    output logic        enable2_ready,
    output logic        enable3_ready,
    output logic        esync_out_valid,
    input  logic        esync_in_valid,
    output logic        esync_in_ready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [39:0] scan_out
);

    logic core_rst_sync_n;
    logic hclk_rst_sync_n;

    sched_reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .test_mode (1'b0),
        .rst_n     (core_rst_sync_n)
    );

    sched_reset_sync u_hclk_rst_sync (
        .clk       (hclk),
        .rst_n_pin (hresetn),
        .test_mode (1'b0),
        .rst_n     (hclk_rst_sync_n)
    );

    // CORE OUTPUTS
    always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            issue0_valid <= 1'b0;
            issue0_lane_valid <= '0;
            issue0_last <= 1'b0;
            issue1_valid <= 1'b0;
            issue1_lane_valid <= '0;
            issue1_last <= 1'b0;
            issue2_valid <= 1'b0;
            issue2_lane_valid <= '0;
            issue2_last <= 1'b0;
            issue3_valid <= 1'b0;
            issue3_lane_valid <= '0;
            issue3_last <= 1'b0;
            enable0_ready <= 1'b0;
            enable1_ready <= 1'b0;
            enable2_ready <= 1'b0;
            enable3_ready <= 1'b0;
            esync_out_valid <= 1'b0;
        end else begin
            enable0_ready <= 1'b1;
            enable1_ready <= 1'b1;
            enable2_ready <= 1'b1;
            enable3_ready <= 1'b1;
        end
    end

    // The ready flag only clears on a go and is never reset.
    always_ff @(posedge core_clk) begin
        esync_in_ready <= esync_in_ready & ~esync_in_valid;
    end

    // AHB OUTPUTS
    always_ff @(posedge hclk) begin
        if (!hclk_rst_sync_n) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end
    end

    assign scan_out = '0;

endmodule
