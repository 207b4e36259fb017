// Four 8-entry lane queues behind a registered issue beat.
module sched_issue_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [3:0]   push_valid,
    input  logic [111:0] push_desc,
    input  logic         list_final,
    output logic [15:0]  queue_fill,     // four bits per lane
    output logic         last_taken,
    output logic         issue_valid,
    output logic [3:0]   issue_lane_valid,
    output logic [111:0] issue_desc,
    output logic         issue_last,
    input  logic         issue_ready
);

    // The beat registers are the head of each lane, so the issue outputs come
    // straight from flops. A lane that is empty when a beat forms stays out of
    // it until the beat is taken, and its arrivals wait in the lane's storage.
    logic       advance;
    logic       last_next;
    logic [3:0] next_valid;
    logic [3:0] drained;

    assign advance = ~issue_valid | issue_ready;

    // LANES

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [27:0] entries [8];
        logic [2:0]  read_pointer;
        logic [2:0]  write_pointer;
        logic [3:0]  count;
        logic        empty;
        logic        from_store;
        logic        bypass;
        logic        store_write;
        logic        head_valid;
        logic [27:0] head;
        logic        head_clk;

        assign empty = count == 4'd0;
        assign from_store = advance & ~empty;
        assign bypass = advance & empty & push_valid[lane];
        assign store_write = push_valid[lane] & ~bypass;
        assign next_valid[lane] = ~empty | push_valid[lane];
        assign drained[lane] = empty | ((count == 4'd1) & ~push_valid[lane]);

        // Storage
        for (genvar entry = 0; entry < 8; entry++) begin : g_entry
            logic        entry_clk;
            logic [27:0] data;

            sched_clock_gate u_gate (
                .clk         (clk),
                .enable      ((store_write & (write_pointer == 3'(entry))) | ~rst_n),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                if (!rst_n) begin
                    data <= '0;
                end else begin
                    data <= push_desc[28*lane +: 28];
                end
            end

            assign entries[entry] = data;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_pointer  <= '0;
                write_pointer <= '0;
                count         <= '0;
                head_valid    <= 1'b0;
            end else begin
                read_pointer  <= read_pointer + 3'(from_store);
                write_pointer <= write_pointer + 3'(store_write);
                count         <= count + 4'(store_write) - 4'(from_store);
                if (advance) begin
                    head_valid <= next_valid[lane];
                end
            end
        end

        // Head of the lane
        sched_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (from_store | bypass | ~rst_n),
            .test_enable (test_mode),
            .gated_clk   (head_clk)
        );

        always_ff @(posedge head_clk) begin
            if (!rst_n) begin
                head <= '0;
            end else if (empty) begin
                head <= push_desc[28*lane +: 28];
            end else begin
                head <= entries[read_pointer];
            end
        end

        assign queue_fill[4*lane +: 4] = count + 4'(head_valid);
        assign issue_lane_valid[lane] = head_valid;
        assign issue_desc[28*lane +: 28] = head;
    end

    // BEAT

    // A last beat forms once nothing more can arrive and every lane is down
    // to the entry now moving into its head.
    assign last_next = list_final & (&drained) & ~(issue_valid & issue_last);
    assign last_taken = issue_valid & issue_ready & issue_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_last  <= 1'b0;
        end else if (advance) begin
            issue_valid <= (|next_valid) | last_next;
            issue_last  <= last_next;
        end
    end

endmodule
