// Turns the closed list into map reads, one block per lane and cycle.
module sched_compactor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         close,
    input  logic [255:0] closed_list,
    output logic [255:0] clear,
    output logic         clear_valid,
    input  logic [15:0]  queue_fill,     // four bits per lane
    input  logic         last_taken,
    output logic [3:0]   push_valid,
    output logic [111:0] map_rdata,
    output logic         list_final,     // nothing more will be pushed for the open list
    output logic         draining_now,
    output logic         spare_free,     // spare list buffer free after this cycle
    input  logic [3:0]   cfg_ce,
    input  logic         cfg_we,
    input  logic [5:0]   cfg_addr,
    input  logic [27:0]  cfg_wdata
);

    logic       list_waiting;   // closed, behind the previous list's last beat
    logic       list_open;      // scan started, last beat not yet taken
    logic       scanning;
    logic       scan_start;
    logic       scan_left;
    logic       list_waiting_next;
    logic       scanning_next;
    logic [3:0] lane_any;
    logic [3:0] lane_go;
    logic [3:0] address_valid;

    // LIST STATE

    assign scan_start = list_waiting & (~list_open | last_taken);
    assign scan_left = scanning & (|lane_any);
    assign list_waiting_next = close | (list_waiting & ~scan_start);
    assign scanning_next = scan_start | scan_left;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_waiting <= 1'b0;
            list_open    <= 1'b0;
            scanning     <= 1'b0;
        end else begin
            list_waiting <= list_waiting_next;
            list_open    <= scan_start | (list_open & ~last_taken);
            scanning     <= scanning_next;
        end
    end

    assign list_final = list_open & ~scan_left & ~(|address_valid);
    assign draining_now = list_waiting | scan_left | (|address_valid) | (|push_valid);
    assign spare_free = ~list_waiting_next;
    // The closed buffer's clock gate opens for the whole scan. Taken from lane_go, its enable
    // would sit behind the find-first and miss the gate's early setup.
    assign clear_valid = scanning;

    // LANES

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [63:0] lane_bits;
        logic [63:0] first;
        logic [5:0]  index;
        logic [3:0]  occupancy;
        logic [5:0]  address;
        logic        bank_ce;
        logic [5:0]  bank_addr;

        for (genvar word = 0; word < 64; word++) begin : g_word
            assign lane_bits[word] = closed_list[4*word+lane];
            assign clear[4*word+lane] = lane_go[lane] & first[word];
        end

        sched_find_first #(
            .WIDTH (64)
        ) u_find_first (
            .request (lane_bits),
            .first   (first),
            .index   (index),
            .any     (lane_any[lane])
        );

        // Queue entries plus reads in flight stay within the lane's 8 entries
        assign occupancy = queue_fill[4*lane +: 4] + {3'd0, address_valid[lane]} + {3'd0, push_valid[lane]};
        assign lane_go[lane] = scanning & lane_any[lane] & ~occupancy[3];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                address_valid[lane] <= 1'b0;
                address             <= '0;
                push_valid[lane]    <= 1'b0;
            end else begin
                address_valid[lane] <= lane_go[lane];
                address             <= index;
                push_valid[lane]    <= address_valid[lane];
            end
        end

        // Map bank
        assign bank_ce = address_valid[lane] | cfg_ce[lane];
        assign bank_addr = cfg_ce[lane] ? cfg_addr : address;

        sched_sram_64x28 u_bank (
            .clk   (clk),
            .ce    (bank_ce),
            .we    (cfg_we),
            .addr  (bank_addr),
            .wdata (cfg_wdata),
            .rdata (map_rdata[28*lane +: 28])
        );
    end

endmodule
