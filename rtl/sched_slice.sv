// One scheduler slice: 128 groups, their picks, and the slice's list of cone blocks.
module sched_slice #(
    parameter int CONE_BLOCKS = 256
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic [1:0]   slice_id,
    output logic         issue_valid,
    output logic [3:0]   issue_lane_valid,
    output logic [111:0] issue_desc,
    output logic         issue_last,
    input  logic         issue_ready,
    input  logic         enable_valid,
    input  logic [127:0] enable_vector,
    output logic         enable_ready,
    input  logic         edge_start,
    input  logic [4:0]   edge_root,
    input  logic         edge_polarity,
    input  logic         edge_close,
    output logic         edge_ready,
    output logic         busy,
    output logic         draining,
    output logic         pick,
    output logic         pending,
    output logic [3:0]   act_out_valid,
    output logic [7:0]   act_out_slice,
    output logic [27:0]  act_out_group,
    input  logic [11:0]  act_in_valid,
    input  logic [83:0]  act_in_group,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [11:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_done,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic         rst_n_q;
    logic         start;
    logic [4:0]   start_root;
    logic         start_rising;
    logic         close;
    logic         edge_open;
    logic [127:0] held_vector;
    logic [127:0] edge_enable;
    logic [127:0] matched;
    logic         pending_any;
    logic         pick_valid;
    logic [6:0]   pick_group;
    logic         read_valid;
    logic         activation_held;
    logic [255:0] closed_list;
    logic [255:0] clear;
    logic         clear_valid;
    logic [15:0]  queue_fill;
    logic         last_taken;
    logic [3:0]   push_valid;
    logic [111:0] map_rdata;
    logic         list_final;
    logic         draining_now;
    logic         spare_free;
    logic         group_write;
    logic [6:0]   group_index;
    logic [4:0]   group_root;
    logic         group_rise;
    logic         group_fall;
    logic [4:0]   group_read_root;
    logic         group_read_rise;
    logic         group_read_fall;
    logic         memory_we;
    logic         child_ce;
    logic [6:0]   child_addr;
    logic [63:0]  child_wdata;
    logic [63:0]  child_rdata;
    logic [1:0]   mask_ce;
    logic [5:0]   mask_addr;
    logic [255:0] mask_wdata;
    logic [255:0] mask_rdata_low;
    logic [255:0] mask_rdata_high;
    logic [3:0]   map_ce;
    logic [5:0]   map_addr;
    logic [27:0]  map_wdata;

    // RESET REGISTER

    always_ff @(posedge core_clk) begin
        rst_n_q <= rst_n;
    end

    // HOLDING AND EDGE CONTROL

    sched_slice_holding u_holding (
        .clk           (core_clk),
        .rst_n         (rst_n_q),
        .test_mode     (test_mode),
        .enable_valid  (enable_valid),
        .enable_vector (enable_vector),
        .enable_ready  (enable_ready),
        .edge_start    (edge_start),
        .edge_root     (edge_root),
        .edge_polarity (edge_polarity),
        .edge_close    (edge_close),
        .spare_free    (spare_free),
        .edge_ready    (edge_ready),
        .start         (start),
        .start_root    (start_root),
        .start_rising  (start_rising),
        .close         (close),
        .edge_open     (edge_open),
        .held_vector   (held_vector),
        .edge_enable   (edge_enable)
    );

    // GROUP TABLE

    sched_group_table u_group_table (
        .clk         (core_clk),
        .rst_n       (rst_n_q),
        .test_mode   (test_mode),
        .write       (group_write),
        .index       (group_index),
        .write_root  (group_root),
        .write_rise  (group_rise),
        .write_fall  (group_fall),
        .read_root   (group_read_root),
        .read_rise   (group_read_rise),
        .read_fall   (group_read_fall),
        .edge_root   (start_root),
        .edge_rising (start_rising),
        .held_vector (held_vector),
        .matched     (matched)
    );

    // PICKER

    sched_picker u_picker (
        .clk             (core_clk),
        .rst_n           (rst_n_q),
        .slice_id        (slice_id),
        .start           (start),
        .matched         (matched),
        .edge_enable     (edge_enable),
        .pending_any     (pending_any),
        .pick_valid      (pick_valid),
        .pick_group      (pick_group),
        .pending_seen    (pending),
        .read_valid      (read_valid),
        .act_out_valid   (act_out_valid),
        .act_out_slice   (act_out_slice),
        .act_out_group   (act_out_group),
        .act_in_valid    (act_in_valid),
        .act_in_group    (act_in_group),
        .activation_held (activation_held),
        .child_cfg_ce    (child_ce),
        .child_cfg_we    (memory_we),
        .child_cfg_addr  (child_addr),
        .child_cfg_wdata (child_wdata),
        .child_rdata     (child_rdata)
    );

    assign pick = pick_valid;

    // MASKS AND LIST BUFFERS

    sched_mask_acc #(
        .CONE_BLOCKS (CONE_BLOCKS)
    ) u_mask_acc (
        .clk         (core_clk),
        .rst_n       (rst_n_q),
        .test_mode   (test_mode),
        .read_valid  (pick_valid),
        .read_group  (pick_group),
        .swap        (close),
        .closed_list (closed_list),
        .clear       (clear),
        .clear_valid (clear_valid),
        .cfg_ce      (mask_ce),
        .cfg_we      (memory_we),
        .cfg_addr    (mask_addr),
        .cfg_wdata   (mask_wdata),
        .rdata_low   (mask_rdata_low),
        .rdata_high  (mask_rdata_high)
    );

    // COMPACTOR

    sched_compactor u_compactor (
        .clk          (core_clk),
        .rst_n        (rst_n_q),
        .close        (close),
        .closed_list  (closed_list),
        .clear        (clear),
        .clear_valid  (clear_valid),
        .queue_fill   (queue_fill),
        .last_taken   (last_taken),
        .push_valid   (push_valid),
        .map_rdata    (map_rdata),
        .list_final   (list_final),
        .draining_now (draining_now),
        .spare_free   (spare_free),
        .cfg_ce       (map_ce),
        .cfg_we       (memory_we),
        .cfg_addr     (map_addr),
        .cfg_wdata    (map_wdata)
    );

    // ISSUE QUEUE

    sched_issue_queue u_issue_queue (
        .clk              (core_clk),
        .rst_n            (rst_n_q),
        .test_mode        (test_mode),
        .push_valid       (push_valid),
        .push_desc        (map_rdata),
        .list_final       (list_final),
        .queue_fill       (queue_fill),
        .last_taken       (last_taken),
        .issue_valid      (issue_valid),
        .issue_lane_valid (issue_lane_valid),
        .issue_desc       (issue_desc),
        .issue_last       (issue_last),
        .issue_ready      (issue_ready)
    );

    // CONFIGURATION

    sched_slice_cfg u_cfg (
        .clk             (core_clk),
        .rst_n           (rst_n_q),
        .test_mode       (test_mode),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done),
        .cfg_rdata       (cfg_rdata),
        .group_write     (group_write),
        .group_index     (group_index),
        .group_root      (group_root),
        .group_rise      (group_rise),
        .group_fall      (group_fall),
        .group_read_root (group_read_root),
        .group_read_rise (group_read_rise),
        .group_read_fall (group_read_fall),
        .memory_we       (memory_we),
        .child_ce        (child_ce),
        .child_addr      (child_addr),
        .child_wdata     (child_wdata),
        .child_rdata     (child_rdata),
        .mask_ce         (mask_ce),
        .mask_addr       (mask_addr),
        .mask_wdata      (mask_wdata),
        .mask_rdata_low  (mask_rdata_low),
        .mask_rdata_high (mask_rdata_high),
        .map_ce          (map_ce),
        .map_addr        (map_addr),
        .map_wdata       (map_wdata),
        .map_rdata       (map_rdata)
    );

    // BUSY AND DRAINING

    always_ff @(posedge core_clk) begin
        if (!rst_n_q) begin
            busy     <= 1'b0;
            draining <= 1'b0;
        end else begin
            busy     <= pending_any | pick_valid | read_valid | (|act_out_valid) | activation_held | start | (edge_open & draining_now);
            draining <= draining_now;
        end
    end

    // SCAN

    // Chains are stitched after synthesis
    assign scan_out = '0;

endmodule
