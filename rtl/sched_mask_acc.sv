// Cone-block mask reads and the two list buffers, one accumulating and one closed.
module sched_mask_acc #(
    parameter int CONE_BLOCKS = 256
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         read_valid,     // pick register
    input  logic [6:0]   read_group,
    input  logic         swap,
    output logic [255:0] closed_list,
    input  logic [255:0] clear,
    input  logic         clear_valid,
    input  logic [1:0]   cfg_ce,
    input  logic         cfg_we,
    input  logic [5:0]   cfg_addr,
    input  logic [255:0] cfg_wdata,
    output logic [255:0] rdata_low,
    output logic [255:0] rdata_high
);

    localparam logic [255:0] BLOCKS_USED = (CONE_BLOCKS >= 256) ? {256{1'b1}} : ((256'd1 << CONE_BLOCKS) - 256'd1);

    logic         or_valid;
    logic         or_upper;
    logic         active;         // buffer taking the open edge's picks
    logic [15:0]  closed_select;  // copies of active, one per 16 bits of the closed list
    logic [255:0] blocks;
    logic [255:0] buffer_bits [2];
    logic         low_ce;
    logic         high_ce;
    logic [5:0]   low_addr;
    logic [5:0]   high_addr;

    // MASK SRAMS

    assign low_ce = read_valid | cfg_ce[0];
    assign high_ce = read_valid | cfg_ce[1];
    assign low_addr = cfg_ce[0] ? cfg_addr : read_group[5:0];
    assign high_addr = cfg_ce[1] ? cfg_addr : read_group[5:0];

    sched_sram_64x256 u_mask_low (
        .clk   (clk),
        .ce    (low_ce),
        .we    (cfg_we),
        .addr  (low_addr),
        .wdata (cfg_wdata),
        .rdata (rdata_low)
    );

    sched_sram_64x256 u_mask_high (
        .clk   (clk),
        .ce    (high_ce),
        .we    (cfg_we),
        .addr  (high_addr),
        .wdata (cfg_wdata),
        .rdata (rdata_high)
    );

    // READ STAGE

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            or_valid <= 1'b0;
            or_upper <= 1'b0;
            active   <= 1'b0;
            closed_select <= '0;
        end else begin
            or_valid <= read_valid;
            or_upper <= read_group[6];
            active   <= active ^ swap;
            closed_select <= closed_select ^ {16{swap}};
        end
    end

    // Word g mod 64 holds group g in its lower half and group g + 64 in its upper half
    assign blocks[127:0] = or_upper ? rdata_low[255:128] : rdata_low[127:0];
    assign blocks[255:128] = or_upper ? rdata_high[255:128] : rdata_high[127:0];

    // LIST BUFFERS

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
        logic         is_active;
        logic         buffer_clk;
        logic [255:0] bits;

        assign is_active = active == 1'(buffer);

        sched_clock_gate u_gate (
            .clk         (clk),
            .enable      ((or_valid & is_active) | (clear_valid & ~is_active) | ~rst_n),
            .test_enable (test_mode),
            .gated_clk   (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
            if (!rst_n) begin
                bits <= '0;
            end else if (is_active) begin
                bits <= bits | blocks;
            end else begin
                bits <= bits & ~clear;
            end
        end

        // Unused blocks read as zero, so their flops have no load and are removed
        assign buffer_bits[buffer] = bits & BLOCKS_USED;
    end

    // The closed-list select heads the compactor's one-cycle loop and drives 256 multiplexers.
    // Each 16 bits take their own copy of active, which toggles on its own so that synthesis
    // keeps the copies apart.
    for (genvar part = 0; part < 16; part++) begin : g_closed
        assign closed_list[16*part +: 16] = closed_select[part] ? buffer_bits[0][16*part +: 16] : buffer_bits[1][16*part +: 16];
    end

endmodule
