// Top of the scheduler: reset pipeline, the four slices and the shared control logic.
module sched_top (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         hclk,
    input  logic         hresetn,
    output logic         issue0_valid,
    output logic [3:0]   issue0_lane_valid,
    output logic [111:0] issue0_desc,
    output logic         issue0_last,
    input  logic         issue0_ready,
    output logic         issue1_valid,
    output logic [3:0]   issue1_lane_valid,
    output logic [111:0] issue1_desc,
    output logic         issue1_last,
    input  logic         issue1_ready,
    output logic         issue2_valid,
    output logic [3:0]   issue2_lane_valid,
    output logic [111:0] issue2_desc,
    output logic         issue2_last,
    input  logic         issue2_ready,
    output logic         issue3_valid,
    output logic [3:0]   issue3_lane_valid,
    output logic [111:0] issue3_desc,
    output logic         issue3_last,
    input  logic         issue3_ready,

    input  logic         enable0_valid,
    input  logic [127:0] enable0_vector,
    output logic         enable0_ready,
    input  logic         enable1_valid,
    input  logic [127:0] enable1_vector,
    output logic         enable1_ready,
    input  logic         enable2_valid,
    input  logic [127:0] enable2_vector,
    output logic         enable2_ready,
    input  logic         enable3_valid,
    input  logic [127:0] enable3_vector,
    output logic         enable3_ready,

    output logic         esync_out_valid,
    output logic [45:0]  esync_out_edge,
    input  logic         esync_out_ready,
    input  logic         esync_in_valid,
    input  logic [45:0]  esync_in_edge,
    output logic         esync_in_ready,

    input  logic         hsel,
    input  logic [31:0]  haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]   htrans,            // bit 0 tells SEQ from NONSEQ and IDLE from BUSY, neither needed here
    // verilator lint_on UNUSEDSIGNAL
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0]   hburst,            // bursts are taken as single transfers
    input  logic [3:0]   hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [39:0]  scan_in,           // bits 39:32 are stitched after synthesis
    // verilator lint_on UNUSEDSIGNAL
    output logic [39:0]  scan_out
);

    // RESETS
    logic core_rst_sync_n;
    logic rst_tree1;
    logic rst_tree2;
    logic rst_tree3;
    logic hclk_rst_n;
    logic hclk_rst_tree;

    sched_reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sync_n)
    );

    // Reset pipeline
    // Stage 2 feeds the slices. They register it once more and leave reset on the same edge as the top.
    always_ff @(posedge core_clk) begin
        rst_tree1 <= core_rst_sync_n;
        rst_tree2 <= rst_tree1;
        rst_tree3 <= rst_tree2;
    end

    sched_reset_sync u_hclk_rst_sync (
        .clk       (hclk),
        .rst_n_pin (hresetn),
        .test_mode (test_mode),
        .rst_n     (hclk_rst_n)
    );

    // The synchronizer clears its output as soon as hresetn falls. Registered once more, the reset
    // reaches every register of the bridge's hclk side at one hclk edge, through a timed path.
    always_ff @(posedge hclk) begin
        hclk_rst_tree <= hclk_rst_n;
    end

    // SLICE SIGNALS
    logic [3:0]             slice_edge_ready;
    logic [3:0]             slice_busy;
    logic [3:0]             slice_draining;
    logic [3:0]             slice_pick;
    logic [3:0]             slice_pending;
    logic [3:0][3:0]        act_out_valid;
    logic [3:0][3:0][1:0]   act_out_slice;
    logic [3:0][3:0][6:0]   act_out_group;
    logic [3:0][11:0]       act_in_valid;
    logic [3:0][11:0][6:0]  act_in_group;
    logic [3:0]             cfg_valid;
    logic                   cfg_write;
    logic [11:0]            cfg_addr;
    logic [31:0]            cfg_wdata;
    logic [3:0]             cfg_done;
    logic [3:0][31:0]       cfg_rdata;
    logic                   edge_start;
    logic [4:0]             edge_root;
    logic                   edge_polarity;
    logic                   edge_close;

    // CONTROL SIGNALS
    logic                   router_busy;
    logic                   go_taken;
    logic                   go_awaited;
    logic                   sequencer_active;
    logic                   mismatch;
    logic                   mismatch_clear;
    logic                   run;
    logic                   edge_open;
    logic [39:0]            current_time;
    logic                   time_low_write;
    logic                   time_high_write;
    logic                   next_low_write;
    logic                   next_high_write;
    logic                   root_write;
    logic [4:0]             root_select;
    logic [31:0]            write_data;
    logic [39:0]            root_next_time;
    logic                   root_enable;
    logic                   root_phase;
    logic                   period_access;
    logic                   period_write;
    logic [4:0]             period_root;
    logic [45:0]            period_wdata;
    logic [45:0]            period_rdata;
    logic [31:0]            edge_count;
    logic [31:0]            trace_count;
    logic [3:0][31:0]       pick_count;
    logic [3:0][31:0]       pending_count;
    logic                   log_read;
    logic [7:0]             log_entry;
    logic                   log_read_grant;
    logic [63:0]            log_data;
    logic                   req_valid;
    logic                   req_write;
    logic [16:2]            req_addr;
    logic                   req_addr_high;
    logic [31:0]            req_wdata;
    logic                   resp_valid;
    logic                   resp_error;
    logic [31:0]            resp_rdata;

    // SLICES
    sched_slice u_slice0 (
        .core_clk         (core_clk),
        .rst_n            (rst_tree2),
        .slice_id         (2'd0),
        .issue_valid      (issue0_valid),
        .issue_lane_valid (issue0_lane_valid),
        .issue_desc       (issue0_desc),
        .issue_last       (issue0_last),
        .issue_ready      (issue0_ready),
        .enable_valid     (enable0_valid),
        .enable_vector    (enable0_vector),
        .enable_ready     (enable0_ready),
        .edge_start       (edge_start),
        .edge_root        (edge_root),
        .edge_polarity    (edge_polarity),
        .edge_close       (edge_close),
        .edge_ready       (slice_edge_ready[0]),
        .busy             (slice_busy[0]),
        .draining         (slice_draining[0]),
        .pick             (slice_pick[0]),
        .pending          (slice_pending[0]),
        .act_out_valid    (act_out_valid[0]),
        .act_out_slice    (act_out_slice[0]),
        .act_out_group    (act_out_group[0]),
        .act_in_valid     (act_in_valid[0]),
        .act_in_group     (act_in_group[0]),
        .cfg_valid        (cfg_valid[0]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[0]),
        .cfg_rdata        (cfg_rdata[0]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:0]),
        .scan_out         (scan_out[7:0])
    );

    sched_slice u_slice1 (
        .core_clk         (core_clk),
        .rst_n            (rst_tree2),
        .slice_id         (2'd1),
        .issue_valid      (issue1_valid),
        .issue_lane_valid (issue1_lane_valid),
        .issue_desc       (issue1_desc),
        .issue_last       (issue1_last),
        .issue_ready      (issue1_ready),
        .enable_valid     (enable1_valid),
        .enable_vector    (enable1_vector),
        .enable_ready     (enable1_ready),
        .edge_start       (edge_start),
        .edge_root        (edge_root),
        .edge_polarity    (edge_polarity),
        .edge_close       (edge_close),
        .edge_ready       (slice_edge_ready[1]),
        .busy             (slice_busy[1]),
        .draining         (slice_draining[1]),
        .pick             (slice_pick[1]),
        .pending          (slice_pending[1]),
        .act_out_valid    (act_out_valid[1]),
        .act_out_slice    (act_out_slice[1]),
        .act_out_group    (act_out_group[1]),
        .act_in_valid     (act_in_valid[1]),
        .act_in_group     (act_in_group[1]),
        .cfg_valid        (cfg_valid[1]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[1]),
        .cfg_rdata        (cfg_rdata[1]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:8]),
        .scan_out         (scan_out[15:8])
    );

    sched_slice u_slice2 (
        .core_clk         (core_clk),
        .rst_n            (rst_tree2),
        .slice_id         (2'd2),
        .issue_valid      (issue2_valid),
        .issue_lane_valid (issue2_lane_valid),
        .issue_desc       (issue2_desc),
        .issue_last       (issue2_last),
        .issue_ready      (issue2_ready),
        .enable_valid     (enable2_valid),
        .enable_vector    (enable2_vector),
        .enable_ready     (enable2_ready),
        .edge_start       (edge_start),
        .edge_root        (edge_root),
        .edge_polarity    (edge_polarity),
        .edge_close       (edge_close),
        .edge_ready       (slice_edge_ready[2]),
        .busy             (slice_busy[2]),
        .draining         (slice_draining[2]),
        .pick             (slice_pick[2]),
        .pending          (slice_pending[2]),
        .act_out_valid    (act_out_valid[2]),
        .act_out_slice    (act_out_slice[2]),
        .act_out_group    (act_out_group[2]),
        .act_in_valid     (act_in_valid[2]),
        .act_in_group     (act_in_group[2]),
        .cfg_valid        (cfg_valid[2]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[2]),
        .cfg_rdata        (cfg_rdata[2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[23:16]),
        .scan_out         (scan_out[23:16])
    );

    sched_slice u_slice3 (
        .core_clk         (core_clk),
        .rst_n            (rst_tree2),
        .slice_id         (2'd3),
        .issue_valid      (issue3_valid),
        .issue_lane_valid (issue3_lane_valid),
        .issue_desc       (issue3_desc),
        .issue_last       (issue3_last),
        .issue_ready      (issue3_ready),
        .enable_valid     (enable3_valid),
        .enable_vector    (enable3_vector),
        .enable_ready     (enable3_ready),
        .edge_start       (edge_start),
        .edge_root        (edge_root),
        .edge_polarity    (edge_polarity),
        .edge_close       (edge_close),
        .edge_ready       (slice_edge_ready[3]),
        .busy             (slice_busy[3]),
        .draining         (slice_draining[3]),
        .pick             (slice_pick[3]),
        .pending          (slice_pending[3]),
        .act_out_valid    (act_out_valid[3]),
        .act_out_slice    (act_out_slice[3]),
        .act_out_group    (act_out_group[3]),
        .act_in_valid     (act_in_valid[3]),
        .act_in_group     (act_in_group[3]),
        .cfg_valid        (cfg_valid[3]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done[3]),
        .cfg_rdata        (cfg_rdata[3]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[31:24]),
        .scan_out         (scan_out[31:24])
    );

    // Chains 39:32 are stitched after synthesis
    assign scan_out[39:32] = 8'd0;

    // ACTIVATION ROUTER
    sched_router u_router (
        .clk           (core_clk),
        .rst_n         (rst_tree3),
        .act_out_valid (act_out_valid),
        .act_out_slice (act_out_slice),
        .act_out_group (act_out_group),
        .act_in_valid  (act_in_valid),
        .act_in_group  (act_in_group),
        .busy          (router_busy)
    );

    // SEQUENCER
    sched_sequencer u_sequencer (
        .clk             (core_clk),
        .rst_n           (rst_tree3),
        .test_mode       (test_mode),
        .run             (run),
        .esync_out_valid (esync_out_valid),
        .esync_out_edge  (esync_out_edge),
        .esync_out_ready (esync_out_ready),
        .go_taken        (go_taken),
        .go_edge         (esync_in_edge),
        .go_awaited      (go_awaited),
        .active          (sequencer_active),
        .mismatch        (mismatch),
        .mismatch_clear  (mismatch_clear),
        .current_time    (current_time),
        .time_low_write  (time_low_write),
        .time_high_write (time_high_write),
        .next_low_write  (next_low_write),
        .next_high_write (next_high_write),
        .root_write      (root_write),
        .root_select     (root_select),
        .write_data      (write_data),
        .root_next_time  (root_next_time),
        .root_enable     (root_enable),
        .root_phase      (root_phase),
        .period_access   (period_access),
        .period_write    (period_write),
        .period_root     (period_root),
        .period_wdata    (period_wdata),
        .period_rdata    (period_rdata)
    );

    // EDGE CONTROL
    sched_edge_ctrl u_edge_ctrl (
        .clk              (core_clk),
        .rst_n            (rst_tree3),
        .go_awaited       (go_awaited),
        .current_time     (current_time),
        .esync_in_valid   (esync_in_valid),
        .esync_in_edge    (esync_in_edge[5:0]),
        .esync_in_ready   (esync_in_ready),
        .go_taken         (go_taken),
        .slice_edge_ready (slice_edge_ready),
        .slice_busy       (slice_busy),
        .slice_pick       (slice_pick),
        .slice_pending    (slice_pending),
        .router_busy      (router_busy),
        .edge_start       (edge_start),
        .edge_root        (edge_root),
        .edge_polarity    (edge_polarity),
        .edge_close       (edge_close),
        .edge_open        (edge_open),
        .edge_count       (edge_count),
        .trace_count      (trace_count),
        .pick_count       (pick_count),
        .pending_count    (pending_count),
        .log_read         (log_read),
        .log_entry        (log_entry),
        .log_read_grant   (log_read_grant),
        .log_data         (log_data)
    );

    // REGISTERS
    sched_regs u_regs (
        .clk              (core_clk),
        .rst_n            (rst_tree3),
        .req_valid        (req_valid),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_addr_high    (req_addr_high),
        .req_wdata        (req_wdata),
        .resp_valid       (resp_valid),
        .resp_error       (resp_error),
        .resp_rdata       (resp_rdata),
        .run              (run),
        .sequencer_active (sequencer_active),
        .mismatch         (mismatch),
        .mismatch_clear   (mismatch_clear),
        .edge_open        (edge_open),
        .edge_close       (edge_close),
        .slice_draining   (slice_draining),
        .current_time     (current_time),
        .time_low_write   (time_low_write),
        .time_high_write  (time_high_write),
        .next_low_write   (next_low_write),
        .next_high_write  (next_high_write),
        .root_write       (root_write),
        .root_select      (root_select),
        .write_data       (write_data),
        .root_next_time   (root_next_time),
        .root_enable      (root_enable),
        .root_phase       (root_phase),
        .period_access    (period_access),
        .period_write     (period_write),
        .period_root      (period_root),
        .period_wdata     (period_wdata),
        .period_rdata     (period_rdata),
        .edge_count       (edge_count),
        .trace_count      (trace_count),
        .pick_count       (pick_count),
        .pending_count    (pending_count),
        .log_read         (log_read),
        .log_entry        (log_entry),
        .log_read_grant   (log_read_grant),
        .log_data         (log_data),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_done         (cfg_done),
        .cfg_rdata        (cfg_rdata)
    );

    // AHB BRIDGE
    sched_ahb_bridge u_ahb_bridge (
        .hclk            (hclk),
        .hclk_rst_n      (hclk_rst_tree),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans_active   (htrans[1]),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .core_clk        (core_clk),
        .core_rst_n      (rst_tree3),
        .core_rst_sync_n (core_rst_sync_n),
        .req_valid       (req_valid),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_addr_high   (req_addr_high),
        .req_wdata       (req_wdata),
        .resp_valid      (resp_valid),
        .resp_error      (resp_error),
        .resp_rdata      (resp_rdata)
    );

    // CHECKS
    // Every register request of the bridge must follow an AHB transfer of its own, taken at the port
    // since the previous request. Only the top's ports and req_valid are read, and the check starts
    // once the core reset has been seen. The counters serve the assertion alone, so synthesis, which
    // ignores assertions, removes them.
    logic [31:0] transfers_taken = 32'd0;
    logic [31:0] transfers_requested = 32'd0;
    logic        request_reset_seen = 1'b0;

    always_ff @(posedge hclk) begin
        if (hresetn && hsel && hready && htrans[1]) begin
            transfers_taken <= transfers_taken + 32'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_reset_seen <= 1'b1;
        end else if (request_reset_seen && req_valid) begin
            request_after_transfer: assert (transfers_taken != transfers_requested);
            transfers_requested <= transfers_taken;
        end
    end

endmodule
