// Enable holding register, edge start and close, and the open edge's enable vector.
module sched_slice_holding (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         enable_valid,
    input  logic [127:0] enable_vector,
    output logic         enable_ready,
    input  logic         edge_start,
    input  logic [4:0]   edge_root,
    input  logic         edge_polarity,
    input  logic         edge_close,
    input  logic         spare_free,     // spare list buffer free after this cycle
    output logic         edge_ready,
    output logic         start,          // match stage of a new edge
    output logic [4:0]   start_root,
    output logic         start_rising,
    output logic         close,          // buffer swap of the closing edge
    output logic         edge_open,
    output logic [127:0] held_vector,
    output logic [127:0] edge_enable
);

    logic held;
    logic take;
    logic held_next;
    logic edge_open_next;
    logic held_clk;
    logic edge_clk;

    // EDGE REQUESTS

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start        <= 1'b0;
            start_root   <= '0;
            start_rising <= 1'b0;
            close        <= 1'b0;
        end else begin
            start        <= edge_start;
            start_root   <= edge_root;
            start_rising <= edge_polarity;
            close        <= edge_close;
        end
    end

    // HOLDING REGISTER

    assign take = enable_valid & enable_ready;
    assign held_next = take | (held & ~start);
    assign edge_open_next = start | (edge_open & ~close);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held         <= 1'b0;
            enable_ready <= 1'b0;
            edge_open    <= 1'b0;
            edge_ready   <= 1'b0;
        end else begin
            held         <= held_next;
            enable_ready <= ~held_next;
            edge_open    <= edge_open_next;
            edge_ready   <= held_next & ~edge_open_next & spare_free;
        end
    end

    sched_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (!rst_n) begin
            held_vector <= '0;
        end else begin
            held_vector <= enable_vector;
        end
    end

    // EDGE ENABLE VECTOR

    sched_clock_gate u_edge_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
        if (!rst_n) begin
            edge_enable <= '0;
        end else begin
            edge_enable <= held_vector;
        end
    end

endmodule
