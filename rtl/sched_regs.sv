// Register decode, table accesses and the configuration bus to the slices.
module sched_regs (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             req_valid,
    input  logic             req_write,
    input  logic [16:2]      req_addr,
    input  logic             req_addr_high,     // some of address bits 31:17 set
    input  logic [31:0]      req_wdata,
    output logic             resp_valid,
    output logic             resp_error,
    output logic [31:0]      resp_rdata,

    output logic             run,
    input  logic             sequencer_active,
    input  logic             mismatch,
    output logic             mismatch_clear,
    input  logic             edge_open,
    input  logic             edge_close,
    input  logic [3:0]       slice_draining,

    input  logic [39:0]      current_time,
    output logic             time_low_write,
    output logic             time_high_write,
    output logic             next_low_write,
    output logic             next_high_write,
    output logic             root_write,
    output logic [4:0]       root_select,
    output logic [31:0]      write_data,
    input  logic [39:0]      root_next_time,
    input  logic             root_enable,
    input  logic             root_phase,

    output logic             period_access,
    output logic             period_write,
    output logic [4:0]       period_root,
    output logic [45:0]      period_wdata,
    input  logic [45:0]      period_rdata,

    input  logic [31:0]      edge_count,
    input  logic [31:0]      trace_count,
    input  logic [3:0][31:0] pick_count,
    input  logic [3:0][31:0] pending_count,

    output logic             log_read,
    output logic [7:0]       log_entry,
    input  logic             log_read_grant,
    input  logic [63:0]      log_data,

    output logic [3:0]       cfg_valid,
    output logic             cfg_write,
    output logic [11:0]      cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_done,
    input  logic [3:0][31:0] cfg_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        PERIOD_DATA,
        PERIOD_WRITE,
        LOG_READ,
        LOG_DATA,
        CFG_WAIT
    } state_t;

    state_t state;

    logic [16:2] address;       // byte address bits
    logic [5:0]  word;
    logic [1:0]  slice;
    logic [13:2] offset;

    logic low_space;
    logic register_space;
    logic root_space;
    logic period_space;
    logic trace_space;
    logic slice_space;
    logic register_mapped;
    logic time_low;
    logic time_high;
    logic mapped;
    logic table_access;
    logic active;
    logic [2:0]  closed_recently;   // close pulses of the last three cycles
    logic refused;
    logic capture_hit;
    logic immediate;
    logic accepted;

    logic [31:0] register_value;
    logic [22:0] kept_half;
    logic [7:0]  time_captured;
    logic [31:0] trace_captured;
    logic [7:0]  trace_captured_entry;
    logic        trace_captured_valid;

    // ADDRESS DECODE
    assign address = req_addr;
    assign word    = address[7:2];
    assign slice   = address[15:14];
    assign offset  = address[13:2];

    assign low_space      = ~address[16] & (address[15:12] == 4'h0);
    assign register_space = low_space & (address[11:8] == 4'h0);
    assign root_space     = low_space & ((address[11:8] == 4'h1) | (address[11:8] == 4'h2)) & (address[3:2] != 2'b11);
    assign period_space   = low_space & (address[11:8] == 4'h4);
    assign trace_space    = low_space & address[11];
    assign slice_space    = address[16] & ((offset[13:9] == 5'b00000) |     // group
                                           (offset[13:10] == 4'b0010) |     // child
                                           (offset[13:12] == 2'b01) |       // mask
                                           (offset[13:10] == 4'b1000));     // map

    // CTRL, STATUS, CLEAR, TIME_LO, TIME_HI, EDGE_COUNT, TRACE_COUNT, PICKS and PENDING_CYCLES
    assign register_mapped = register_space & (word != 6'd3) & (word < 6'd16);
    assign time_low        = register_space & (word == 6'd4);
    assign time_high       = register_space & (word == 6'd5);

    assign mapped       = ~req_addr_high & (register_mapped | root_space | period_space | trace_space | slice_space);
    assign table_access = (req_write & (time_low | time_high)) | root_space | period_space | slice_space;
    assign active       = run | sequencer_active | edge_open | edge_close | (|closed_recently) | (|slice_draining);
    assign refused      = ~mapped | (table_access & active);

    assign root_select = {address[9], address[7:4]};
    assign period_root = address[7:3];
    assign log_entry   = address[10:3];

    assign capture_hit = trace_captured_valid & (trace_captured_entry == log_entry);
    assign immediate   = register_mapped | root_space | (trace_space & (req_write | (address[2] & capture_hit)));
    assign accepted    = (state == IDLE) & req_valid & ~refused;

    // CLOSE WINDOW
    // A slice shows draining from the 3rd cycle after the close pulse, and its map reads start after
    // that. The scheduler stays active from the close pulse on, so that no table request reaches a
    // slice between the close and its draining.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            closed_recently <= 3'd0;
        end else begin
            closed_recently <= {closed_recently[1:0], edge_close};
        end
    end

    // READ VALUES
    always_comb begin
        register_value = 32'd0;
        if (register_space) begin
            case (word)
                6'd0:    register_value = {31'd0, run};
                6'd1:    register_value = {24'd0, slice_draining, 1'b0, edge_open, mismatch, active};
                6'd4:    register_value = current_time[31:0];
                6'd5:    register_value = {24'd0, time_captured};
                6'd6:    register_value = edge_count;
                6'd7:    register_value = trace_count;
                default: begin
                    if (word[5:3] == 3'b001) begin
                        register_value = word[0] ? pending_count[word[2:1]] : pick_count[word[2:1]];
                    end
                end
            endcase
        end else if (root_space) begin
            case (address[3:2])
                2'd0:    register_value = root_next_time[31:0];
                2'd1:    register_value = {24'd0, root_next_time[39:32]};
                default: register_value = {30'd0, root_phase, root_enable};
            endcase
        end else if (trace_space) begin
            register_value = trace_captured;
        end
    end

    // REGISTER WRITES
    assign write_data      = req_wdata;
    assign time_low_write  = accepted & req_write & time_low;
    assign time_high_write = accepted & req_write & time_high;
    assign next_low_write  = accepted & req_write & root_space & (address[3:2] == 2'd0);
    assign next_high_write = accepted & req_write & root_space & (address[3:2] == 2'd1);
    assign root_write      = accepted & req_write & root_space & (address[3:2] == 2'd2);
    assign mismatch_clear  = accepted & req_write & register_space & (word == 6'd2) & req_wdata[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run           <= 1'b0;
            time_captured <= 8'd0;
        end else begin
            if (accepted && req_write && register_space && word == 6'd0) begin
                run <= req_wdata[0];
            end
            if (accepted && !req_write && time_low) begin
                time_captured <= current_time[39:32];
            end
        end
    end

    // PERIOD TABLE
    // A 32-bit write is a read-modify-write of the 46-bit word, keeping the other half here.
    // The access is held off in reset to keep a cut-off write out of the macro.
    assign period_access = rst_n & ((accepted & period_space) | (state == PERIOD_WRITE));
    assign period_write  = (state == PERIOD_WRITE);
    assign period_wdata  = address[2] ? {req_wdata[22:0], kept_half} : {kept_half, req_wdata[22:0]};

    always_ff @(posedge clk) begin
        if (state == PERIOD_DATA) begin
            kept_half <= address[2] ? period_rdata[22:0] : period_rdata[45:23];
        end
    end

    // TRACE LOG READS
    assign log_read = (state == LOG_READ);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trace_captured_valid <= 1'b0;
            trace_captured_entry <= 8'd0;
            trace_captured       <= 32'd0;
        end else if (state == LOG_DATA && !address[2]) begin
            trace_captured_valid <= 1'b1;
            trace_captured_entry <= log_entry;
            trace_captured       <= log_data[63:32];
        end
    end

    // SLICE CONFIGURATION BUS
    // Registered here because the bus runs the length of the strip.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 4'd0;
            cfg_write <= 1'b0;
            cfg_addr  <= 12'd0;
            cfg_wdata <= 32'd0;
        end else begin
            cfg_valid <= 4'd0;
            if (accepted && slice_space) begin
                cfg_valid <= 4'd1 << slice;
                cfg_write <= req_write;
                cfg_addr  <= offset;
                cfg_wdata <= req_wdata;
            end
        end
    end

    // ACCESS SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (accepted) begin
                        if (period_space) begin
                            state <= PERIOD_DATA;
                        end else if (slice_space) begin
                            state <= CFG_WAIT;
                        end else if (!immediate) begin
                            state <= LOG_READ;
                        end
                    end
                end
                PERIOD_DATA: begin
                    if (req_write) begin
                        state <= PERIOD_WRITE;
                    end else begin
                        state <= IDLE;
                    end
                end
                PERIOD_WRITE: state <= IDLE;
                LOG_READ: begin
                    if (log_read_grant) begin
                        state <= LOG_DATA;
                    end
                end
                LOG_DATA: state <= IDLE;
                CFG_WAIT: begin
                    if (cfg_done[slice]) begin
                        state <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // RESPONSE
    always_comb begin
        resp_valid = 1'b0;
        resp_error = 1'b0;
        resp_rdata = 32'd0;
        case (state)
            IDLE: begin
                if (req_valid && refused) begin
                    resp_valid = 1'b1;
                    resp_error = 1'b1;
                end else if (req_valid && immediate) begin
                    resp_valid = 1'b1;
                    resp_rdata = register_value;
                end
            end
            PERIOD_DATA: begin
                resp_valid = ~req_write;
                resp_rdata = {9'd0, address[2] ? period_rdata[45:23] : period_rdata[22:0]};
            end
            PERIOD_WRITE: resp_valid = 1'b1;
            LOG_DATA: begin
                resp_valid = 1'b1;
                resp_rdata = address[2] ? log_data[63:32] : log_data[31:0];
            end
            CFG_WAIT: begin
                resp_valid = cfg_done[slice];
                resp_rdata = cfg_rdata[slice];
            end
            default: ;
        endcase
        if (req_write) begin
            resp_rdata = 32'd0;
        end
    end

endmodule
