// Reset synchronizer: asynchronous assertion, two-flop release, test bypass.
module sched_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_pin) begin
        if (!rst_n_pin) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan controls the reset directly in test
    assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
