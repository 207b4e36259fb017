// AHB-Lite slave on hclk and the toggle handshake that carries each transfer to the core domain.
module sched_ahb_bridge (
    input  logic        hclk,
    input  logic        hclk_rst_n,         // registered after the hclk reset synchronizer
    input  logic        hsel,
    input  logic [31:0] haddr,
    input  logic        htrans_active,      // htrans[1]: NONSEQ or SEQ
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    input  logic        core_clk,
    input  logic        core_rst_n,         // reset of the top's core registers
    input  logic        core_rst_sync_n,    // core reset synchronizer output
    output logic        req_valid,
    output logic        req_write,
    output logic [16:2] req_addr,
    output logic        req_addr_high,
    output logic [31:0] req_wdata,
    input  logic        resp_valid,
    input  logic        resp_error,
    input  logic [31:0] resp_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        DATA,
        WAIT_ARM,
        WAIT_ACK,
        ERROR
    } state_t;

    // hclk side
    state_t      state;
    logic        request;           // request toggle
    logic        ack_h;
    logic        armed_h;
    logic        core_rst_n_h;
    logic        address_phase;
    logic        send;
    logic [16:2] held_addr;
    logic        held_addr_high;
    logic        held_write;
    logic        held_bad;
    logic [31:0] held_wdata;
    logic        transfer_ready;
    logic        transfer_error;

    // core side
    logic        request_c;
    logic        hclk_rst_n_c;
    logic        ack;               // acknowledge toggle
    logic        armed;
    logic        busy;
    logic        ack_due;
    logic        start;
    logic [7:0]  ack_rst_pipe;
    logic        ack_rst_n;
    logic        done_error;
    logic [31:0] done_rdata;

    // ===================================================================
    // HCLK SIDE
    // ===================================================================

    // Synchronizers from the core domain
    sched_sync u_ack_sync (
        .clk (hclk),
        .d   (ack),
        .q   (ack_h)
    );

    sched_sync u_armed_sync (
        .clk (hclk),
        .d   (armed),
        .q   (armed_h)
    );

    sched_sync u_core_reset_sync (
        .clk (hclk),
        .d   (core_rst_sync_n),
        .q   (core_rst_n_h)
    );

    assign address_phase = hsel & hready & htrans_active;

    // Transfer payload
    // No reset. It loads only outside WAIT_ACK, which keeps it still while the core can see a request.
    always_ff @(posedge hclk) begin
        if (hclk_rst_n) begin
            if (state == IDLE && address_phase) begin
                held_addr      <= haddr[16:2];
                held_addr_high <= |haddr[31:17];
                held_write     <= hwrite;
                held_bad       <= (hsize != 3'b010) | (haddr[1:0] != 2'b00);
            end
            if (state == DATA) begin
                held_wdata <= hwdata;
            end
        end
    end

    // Request toggle
    // Without an armed core the toggle copies the acknowledge. An hclk reset holds it while the core is
    // armed, because the core may be performing the request, and its acknowledge then matches the toggle.
    assign send = ((state == DATA) & ~held_bad & core_rst_n_h & armed_h) |
                  ((state == WAIT_ARM) & core_rst_n_h & armed_h);

    always_ff @(posedge hclk) begin
        if (!armed_h) begin
            request <= ack_h;
        end else if (hclk_rst_n && send) begin
            request <= ~request;
        end
    end

    // Transfer sequence and response
    // The reset reaches these registers one hclk edge after the synchronizer, so the port shows ready
    // and OKAY from the reset register's edge on.
    assign hreadyout = transfer_ready | ~hclk_rst_n;
    assign hresp     = transfer_error & hclk_rst_n;

    always_ff @(posedge hclk) begin
        if (!hclk_rst_n) begin
            state          <= IDLE;
            transfer_ready <= 1'b1;
            transfer_error <= 1'b0;
            hrdata         <= 32'd0;
        end else begin
            hrdata <= 32'd0;
            case (state)
                IDLE: begin
                    transfer_error <= 1'b0;
                    if (address_phase) begin
                        state          <= DATA;
                        transfer_ready <= 1'b0;
                    end else begin
                        transfer_ready <= 1'b1;
                    end
                end
                DATA: begin
                    if (held_bad || !core_rst_n_h) begin
                        state          <= ERROR;
                        transfer_error <= 1'b1;
                    end else if (armed_h) begin
                        state <= WAIT_ACK;
                    end else begin
                        state <= WAIT_ARM;
                    end
                end
                WAIT_ARM: begin
                    if (!core_rst_n_h) begin
                        state          <= ERROR;
                        transfer_error <= 1'b1;
                    end else if (armed_h) begin
                        state <= WAIT_ACK;
                    end
                end
                WAIT_ACK: begin
                    if (ack_h == request) begin
                        if (done_error) begin
                            state          <= ERROR;
                            transfer_error <= 1'b1;
                        end else begin
                            state          <= IDLE;
                            transfer_ready <= 1'b1;
                            hrdata         <= done_rdata;
                        end
                    end else if (!core_rst_n_h || !armed_h) begin
                        state          <= ERROR;
                        transfer_error <= 1'b1;
                    end
                end
                ERROR: begin
                    state          <= IDLE;
                    transfer_ready <= 1'b1;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // ===================================================================
    // CORE SIDE
    // ===================================================================

    // Synchronizers from the hclk domain
    sched_sync u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_c)
    );

    sched_sync u_hclk_reset_sync (
        .clk (core_clk),
        .d   (hclk_rst_n),
        .q   (hclk_rst_n_c)
    );

    // Acknowledge reset delay
    // The toggle is cleared 8 cycles after the core reset. By then armed_h has fallen, and the hclk side
    // does not read the cleared toggle as an acknowledge.
    always_ff @(posedge core_clk) begin
        ack_rst_pipe <= {ack_rst_pipe[6:0], core_rst_n};
    end

    assign ack_rst_n = ack_rst_pipe[7];

    // Armed
    always_ff @(posedge core_clk) begin
        if (!core_rst_n || !hclk_rst_n_c) begin
            armed <= 1'b0;
        end else if (ack_rst_n && !busy && request_c == ack) begin
            armed <= 1'b1;
        end
    end

    // Operation
    // No operation starts once the core side sees the hclk reset, in the cycle before armed falls.
    assign start = armed & hclk_rst_n_c & (request_c != ack) & ~busy;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            busy      <= 1'b0;
            req_valid <= 1'b0;
            ack_due   <= 1'b0;
        end else begin
            req_valid <= start;
            ack_due   <= resp_valid & busy;
            if (start) begin
                busy <= 1'b1;
            end else if (ack_due) begin
                busy <= 1'b0;
            end
        end
    end

    // Payload capture, qualified by the synchronized request toggle
    always_ff @(posedge core_clk) begin
        if (start) begin
            req_addr      <= held_addr;
            req_addr_high <= held_addr_high;
            req_write     <= held_write;
            req_wdata     <= held_wdata;
        end
    end

    // Response, held for the hclk side until the next operation
    always_ff @(posedge core_clk) begin
        if (resp_valid && busy) begin
            done_error <= resp_error;
            done_rdata <= resp_rdata;
        end
    end

    // Acknowledge toggle
    always_ff @(posedge core_clk) begin
        if (!ack_rst_n) begin
            ack <= 1'b0;
        end else if (ack_due && core_rst_n) begin
            ack <= ~ack;
        end
    end

endmodule
