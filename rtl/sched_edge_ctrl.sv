// Edge start and close, the trace log and the activity counters.
module sched_edge_ctrl (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             go_awaited,
    input  logic [39:0]      current_time,
    input  logic             esync_in_valid,
    input  logic [5:0]       esync_in_edge,     // root and polarity of the go
    output logic             esync_in_ready,
    output logic             go_taken,

    input  logic [3:0]       slice_edge_ready,
    input  logic [3:0]       slice_busy,
    input  logic [3:0]       slice_pick,
    input  logic [3:0]       slice_pending,
    input  logic             router_busy,
    output logic             edge_start,
    output logic [4:0]       edge_root,
    output logic             edge_polarity,
    output logic             edge_close,
    output logic             edge_open,

    output logic [31:0]      edge_count,
    output logic [31:0]      trace_count,
    output logic [3:0][31:0] pick_count,
    output logic [3:0][31:0] pending_count,

    input  logic             log_read,
    input  logic [7:0]       log_entry,
    output logic             log_read_grant,
    output logic [63:0]      log_data
);

    logic [2:0] hold_off;       // cycles left in which edge_ready is not trusted
    logic [1:0] quiet_cycles;
    logic       quiet;
    logic       close_now;
    logic [7:0] edge_cycles;
    logic [9:0] edge_picks;
    logic [3:0] pick_seen;
    logic [3:0] pending_seen;
    logic [2:0] picks_now;

    // GO ACCEPTANCE
    assign go_taken = esync_in_valid & esync_in_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            esync_in_ready <= 1'b0;
        end else begin
            esync_in_ready <= go_awaited & ~go_taken & ~edge_open & (hold_off == 3'd0) & (&slice_edge_ready);
        end
    end

    // QUIET WINDOW
    // The start cycle itself is not counted, because the slices cannot show busy before they see the start.
    assign quiet     = ~(|slice_busy) & ~router_busy;
    assign close_now = edge_open & ~edge_start & quiet & (quiet_cycles == 2'd3);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_cycles <= 2'd0;
        end else if (go_taken || close_now) begin
            quiet_cycles <= 2'd0;
        end else if (edge_open && !edge_start) begin
            quiet_cycles <= quiet ? quiet_cycles + 2'd1 : 2'd0;
        end
    end

    // START AND CLOSE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_start <= 1'b0;
            edge_close <= 1'b0;
            edge_open  <= 1'b0;
            hold_off   <= 3'd0;
        end else begin
            edge_start <= go_taken;
            edge_close <= close_now;

            if (go_taken) begin
                edge_open <= 1'b1;
            end else if (close_now) begin
                edge_open <= 1'b0;
            end

            if (go_taken || close_now) begin
                hold_off <= 3'd4;
            end else if (hold_off != 3'd0) begin
                hold_off <= hold_off - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_root     <= 5'd0;
            edge_polarity <= 1'b0;
        end else if (go_taken) begin
            edge_root     <= esync_in_edge[5:1];
            edge_polarity <= esync_in_edge[0];
        end
    end

    // SLICE ACTIVITY
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_seen    <= 4'd0;
            pending_seen <= 4'd0;
        end else begin
            pick_seen    <= slice_pick;
            pending_seen <= slice_pending;
        end
    end

    assign picks_now = 3'(pick_seen[0]) + 3'(pick_seen[1]) + 3'(pick_seen[2]) + 3'(pick_seen[3]);

    // EDGE RECORD FIELDS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_cycles <= 8'd0;
            edge_picks  <= 10'd0;
        end else if (go_taken) begin
            edge_cycles <= 8'd0;
            edge_picks  <= 10'd0;
        end else if (edge_open) begin
            if (edge_cycles != 8'hff) begin
                edge_cycles <= edge_cycles + 8'd1;
            end
            edge_picks <= edge_picks + 10'(picks_now);
        end
    end

    // COUNTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_count  <= 32'd0;
            trace_count <= 32'd0;
        end else if (edge_close) begin
            edge_count  <= edge_count + 32'd1;
            trace_count <= trace_count + 32'd1;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_rate
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pick_count[s]    <= 32'd0;
                pending_count[s] <= 32'd0;
            end else begin
                pick_count[s]    <= pick_count[s] + 32'(pick_seen[s]);
                pending_count[s] <= pending_count[s] + 32'(pending_seen[s]);
            end
        end
    end

    // TRACE LOG
    // The record is written in the cycle of the close pulse, and a register read waits for it.
    assign log_read_grant = log_read & ~edge_close;

    sched_sram_256x64 u_trace_log (
        .clk   (clk),
        .ce    (edge_close | log_read),
        .we    (edge_close),
        .addr  (edge_close ? trace_count[7:0] : log_entry),
        .wdata ({current_time, edge_root, edge_polarity, edge_picks, edge_cycles}),
        .rdata (log_data)
    );

endmodule
