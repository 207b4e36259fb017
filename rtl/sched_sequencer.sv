// Root state, period table and the search for the next edge to propose.
module sched_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        run,

    output logic        esync_out_valid,
    output logic [45:0] esync_out_edge,
    input  logic        esync_out_ready,

    input  logic        go_taken,
    input  logic [45:0] go_edge,
    output logic        go_awaited,
    output logic        active,
    output logic        mismatch,
    input  logic        mismatch_clear,

    output logic [39:0] current_time,
    input  logic        time_low_write,
    input  logic        time_high_write,
    input  logic        next_low_write,
    input  logic        next_high_write,
    input  logic        root_write,
    input  logic [4:0]  root_select,
    input  logic [31:0] write_data,
    output logic [39:0] root_next_time,
    output logic        root_enable,
    output logic        root_phase,

    input  logic        period_access,
    input  logic        period_write,
    input  logic [4:0]  period_root,
    input  logic [45:0] period_wdata,
    output logic [45:0] period_rdata
);

    // Search node: {valid, rank[24:0], root[4:0]}
    localparam int NodeBits = 31;
    localparam int RankTop  = 29;
    localparam int RankLow  = 5;

    logic [31:0]       enable;
    logic [31:0]       phase;
    logic [31:0][39:0] next_time;
    logic [31:0]       low_gate_enable;
    logic [31:0]       high_gate_enable;
    logic [31:0]       low_clk;
    logic [31:0]       high_clk;
    logic [39:0]       new_time;
    logic [31:0]       low_bus;
    logic [7:0]        high_bus;
    logic [4:0]        selected_root;

    logic [39:0] go_time;
    logic [4:0]  go_root;
    logic        go_rising;
    logic [1:0]  execute;       // steps 1 and 2 after the go
    logic [22:0] half_period;
    logic [23:0] sum_low;
    logic        sum_carry;
    logic        state_write;
    logic [2:0]  settle;        // cycles until the search reflects the root state

    logic [31:0]               behind;      // next time below the current time in its low 24 bits
    logic [31:0][23:0]         next_low;    // low 24 bits of each next time
    logic [31:0]               behind_held;
    logic [31:0][NodeBits-1:0] leaf;
    logic [15:0][NodeBits-1:0] level1;
    logic [15:0][NodeBits-1:0] level1_held;
    logic [7:0][NodeBits-1:0]  level2;
    logic [7:0][NodeBits-1:0]  level2_held;
    logic [3:0][NodeBits-1:0]  level3;
    logic [3:0][NodeBits-1:0]  level3_held;
    logic [1:0][NodeBits-1:0]  level4;
    logic [1:0][NodeBits-1:0]  level4_held;
    logic [NodeBits-1:0]       level5;
    logic                      best_valid;
    logic [4:0]                best_root;
    logic                      load;

    // Side a is the lower-numbered one and wins a tie
    function automatic logic [NodeBits-1:0] earlier(input logic [NodeBits-1:0] a,
                                                    input logic [NodeBits-1:0] b);
        if (a[NodeBits-1] && (!b[NodeBits-1] || a[RankTop:RankLow] <= b[RankTop:RankLow])) begin
            return a;
        end
        return b;
    endfunction

    // GO CAPTURE
    always_ff @(posedge clk) begin
        if (go_taken) begin
            go_time   <= go_edge[45:6];
            go_root   <= go_edge[5:1];
            go_rising <= go_edge[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            execute <= 2'd0;
        end else begin
            execute <= {execute[0], go_taken};
        end
    end

    // PERIOD TABLE
    // The go's word is read in the cycle the go is taken, straight from the port. Register accesses are
    // refused while a go can arrive, and the two users do not meet.
    sched_sram_32x46 u_period_table (
        .clk   (clk),
        .ce    (go_taken | period_access),
        .we    (period_access & period_write),
        .addr  (go_taken ? go_edge[5:1] : period_root),
        .wdata (period_wdata),
        .rdata (period_rdata)
    );

    // NEXT TIME ADDITION
    assign half_period = go_rising ? period_rdata[45:23] : period_rdata[22:0];

    always_ff @(posedge clk) begin
        if (execute[0]) begin
            {sum_carry, sum_low} <= {1'b0, go_time[23:0]} + {2'b00, half_period};
        end
    end

    // CURRENT TIME
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_time <= 40'd0;
        end else if (execute[0]) begin
            current_time <= go_time;
        end else begin
            if (time_low_write) begin
                current_time[31:0] <= write_data;
            end
            if (time_high_write) begin
                current_time[39:32] <= write_data[7:0];
            end
        end
    end

    // ROOT STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= '0;
            phase  <= '0;
        end else begin
            if (root_write) begin
                enable[root_select] <= write_data[0];
                phase[root_select]  <= write_data[1];
            end
            if (execute[0]) begin
                phase[go_root] <= go_rising;
            end
        end
    end

    // Next-edge times
    // Each root's word sits behind two clock gates (bits 31:0 and 39:32). All roots then share one
    // write bus instead of a hold multiplexer per flop. Reset opens every gate and drives the bus to zero.
    assign new_time = {go_time[39:24] + 16'(sum_carry), sum_low};
    assign low_bus  = !rst_n ? 32'd0 : execute[1] ? new_time[31:0] : write_data;
    assign high_bus = !rst_n ? 8'd0 : execute[1] ? new_time[39:32] : write_data[7:0];

    for (genvar r = 0; r < 32; r++) begin : g_root
        assign low_gate_enable[r]  = !rst_n | (next_low_write & (root_select == 5'(r))) |
                                     (execute[1] & (go_root == 5'(r)));
        assign high_gate_enable[r] = !rst_n | (next_high_write & (root_select == 5'(r))) |
                                     (execute[1] & (go_root == 5'(r)));

        sched_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (low_gate_enable[r]),
            .test_enable (test_mode),
            .gated_clk   (low_clk[r])
        );

        sched_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (high_gate_enable[r]),
            .test_enable (test_mode),
            .gated_clk   (high_clk[r])
        );

        logic [31:0] low_word;
        logic [7:0]  high_word;

        always_ff @(posedge low_clk[r]) begin
            low_word <= low_bus;
        end

        always_ff @(posedge high_clk[r]) begin
            high_word <= high_bus;
        end

        assign next_time[r] = {high_word, low_word};
    end

    // Readback and proposal share one selector. Register reads of a root are refused while run is set,
    // and a proposal is only loaded while it is set.
    assign selected_root  = run ? best_root : root_select;
    assign root_next_time = next_time[selected_root];
    assign root_enable    = enable[selected_root];
    assign root_phase     = phase[selected_root];

    // MISMATCH
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
        end else if (execute[0] && {go_time, go_root, go_rising} != esync_out_edge) begin
            mismatch <= 1'b1;
        end else if (mismatch_clear) begin
            mismatch <= 1'b0;
        end
    end

    // SEARCH ORDER
    // The key (next_time - current_time) mod 2^24 orders roots exactly as the rank {behind, next_time[23:0]},
    // where behind is the borrow of that subtraction. The borrow is registered first, then the tree
    // compares ranks one level per cycle.
    for (genvar r = 0; r < 32; r++) begin : g_next_low
        assign next_low[r] = next_time[r][23:0];
    end

    always_comb begin
        for (int r = 0; r < 32; r++) begin
            behind[r] = next_low[r] < current_time[23:0];
            leaf[r]   = {enable[r], behind_held[r], next_low[r], 5'(r)};
        end
        for (int i = 0; i < 16; i++) begin
            level1[i] = earlier(leaf[2*i], leaf[2*i+1]);
        end
        for (int i = 0; i < 8; i++) begin
            level2[i] = earlier(level1_held[2*i], level1_held[2*i+1]);
        end
        for (int i = 0; i < 4; i++) begin
            level3[i] = earlier(level2_held[2*i], level2_held[2*i+1]);
        end
        for (int i = 0; i < 2; i++) begin
            level4[i] = earlier(level3_held[2*i], level3_held[2*i+1]);
        end
        level5 = earlier(level4_held[0], level4_held[1]);
    end

    always_ff @(posedge clk) begin
        behind_held <= behind;
        level1_held <= level1;
        level2_held <= level2;
        level3_held <= level3;
        level4_held <= level4;
        best_valid  <= level5[NodeBits-1];
        best_root   <= level5[4:0];
    end

    // SETTLING
    // Any write of root state or time restarts the count, and no proposal is taken from stale ranks.
    assign state_write = execute[0] | execute[1] | time_low_write | time_high_write |
                         next_low_write | next_high_write | root_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= 3'd6;
        end else if (state_write) begin
            settle <= 3'd6;
        end else if (settle != 3'd0) begin
            settle <= settle - 3'd1;
        end
    end

    // PROPOSAL AND GO HANDSHAKE
    assign load = run & ~esync_out_valid & ~go_awaited & ~(|execute) & (settle == 3'd0) & best_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            esync_out_valid <= 1'b0;
            go_awaited      <= 1'b0;
            esync_out_edge  <= 46'd0;
        end else begin
            esync_out_valid <= load | (esync_out_valid & ~esync_out_ready);

            if (esync_out_valid && esync_out_ready) begin
                go_awaited <= 1'b1;
            end else if (go_taken) begin
                go_awaited <= 1'b0;
            end

            if (load) begin
                esync_out_edge <= {root_next_time, best_root, ~root_phase};
            end
        end
    end

    assign active = esync_out_valid | go_awaited | (|execute);

endmodule
