// Table reads and writes of the slice, with read-modify-write through a staging register.
module sched_slice_cfg (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [11:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_done,
    output logic [31:0]  cfg_rdata,
    output logic         group_write,
    output logic [6:0]   group_index,
    output logic [4:0]   group_root,
    output logic         group_rise,
    output logic         group_fall,
    input  logic [4:0]   group_read_root,
    input  logic         group_read_rise,
    input  logic         group_read_fall,
    output logic         memory_we,
    output logic         child_ce,
    output logic [6:0]   child_addr,
    output logic [63:0]  child_wdata,
    input  logic [63:0]  child_rdata,
    output logic [1:0]   mask_ce,
    output logic [5:0]   mask_addr,
    output logic [255:0] mask_wdata,
    input  logic [255:0] mask_rdata_low,
    input  logic [255:0] mask_rdata_high,
    output logic [3:0]   map_ce,
    output logic [5:0]   map_addr,
    output logic [27:0]  map_wdata,
    input  logic [111:0] map_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        READ_DATA,
        WRITE_BACK
    } state_t;

    state_t       state;
    logic         request_valid;
    logic         request_write;
    logic [11:0]  request_addr;
    logic [31:0]  request_wdata;
    logic         is_group;
    logic         is_child;
    logic         is_mask;
    logic         is_map;
    logic         dispatch;
    logic         needs_read;
    logic         staged_access;
    logic [2:0]   field;
    logic [255:0] mask_word;
    logic [255:0] source;
    logic [31:0]  read_word;
    logic [255:0] staging;
    logic [255:0] merged;
    logic         staging_clk;
    logic         done_next;
    logic [31:0]  rdata_next;

    // REQUEST REGISTER

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else begin
            request_valid <= cfg_valid;
            if (cfg_valid) begin
                request_write <= cfg_write;
                request_addr  <= cfg_addr;
                request_wdata <= cfg_wdata;
            end
        end
    end

    // DECODE

    assign is_group = request_addr[11:9] == 3'b000;
    assign is_child = request_addr[11:9] == 3'b001;
    assign is_mask = request_addr[11:10] == 2'b01;
    assign is_map = request_addr[11];
    assign dispatch = (state == IDLE) & request_valid;
    assign needs_read = is_child | is_mask | ((is_map | is_group) & ~request_write);
    assign staged_access = (dispatch & (is_child | is_mask)) | (state == WRITE_BACK);

    // 32-bit field within the staged word
    assign field = is_mask ? {request_addr[9], request_addr[1:0]} : {2'b00, request_addr[0]};

    // MEMORY PORTS

    assign group_write = dispatch & is_group & request_write;
    assign group_index = request_addr[6:0];
    assign group_root = request_wdata[4:0];
    assign group_rise = request_wdata[8];
    assign group_fall = request_wdata[9];

    assign memory_we = (state == WRITE_BACK) | (dispatch & is_map & request_write);

    assign child_ce = staged_access & is_child;
    assign child_addr = request_addr[7:1];
    assign child_wdata = staging[63:0];

    assign mask_ce[0] = staged_access & is_mask & ~request_addr[2];
    assign mask_ce[1] = staged_access & is_mask & request_addr[2];
    assign mask_addr = request_addr[8:3];
    assign mask_wdata = staging;

    for (genvar bank = 0; bank < 4; bank++) begin : g_map_ce
        assign map_ce[bank] = dispatch & is_map & (request_addr[1:0] == 2'(bank));
    end
    assign map_addr = request_addr[7:2];
    assign map_wdata = request_wdata[27:0];

    // READ DATA AND MERGE

    assign mask_word = request_addr[2] ? mask_rdata_high : mask_rdata_low;
    assign source = is_mask ? mask_word : {192'd0, child_rdata};

    always_comb begin
        if (is_group) begin
            read_word = {22'd0, group_read_fall, group_read_rise, 3'd0, group_read_root};
        end else if (is_map) begin
            read_word = {4'd0, map_rdata[28*request_addr[1:0] +: 28]};
        end else begin
            read_word = source[32*field +: 32];
        end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_merge
        assign merged[32*slot +: 32] = (field == 3'(slot)) ? request_wdata : source[32*slot +: 32];
    end

    // STAGING REGISTER

    sched_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (((state == READ_DATA) & request_write) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        if (!rst_n) begin
            staging <= '0;
        end else begin
            staging <= merged;
        end
    end

    // SEQUENCE

    always_comb begin
        done_next = 1'b0;
        rdata_next = '0;
        case (state)
            IDLE: begin
                done_next = dispatch & ~needs_read;
            end
            READ_DATA: begin
                done_next = ~request_write;
                if (~request_write) begin
                    rdata_next = read_word;
                end
            end
            default: begin
                done_next = 1'b1;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            cfg_done  <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_done  <= done_next;
            cfg_rdata <= rdata_next;
            case (state)
                IDLE: begin
                    if (dispatch & needs_read) begin
                        state <= READ_DATA;
                    end
                end
                READ_DATA: begin
                    if (request_write) begin
                        state <= WRITE_BACK;
                    end else begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
