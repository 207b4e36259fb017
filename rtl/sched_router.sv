// Activation register between the four slices.
module sched_router (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [3:0][3:0]       act_out_valid,    // [source slice][lane]
    input  logic [3:0][3:0][1:0]  act_out_slice,
    input  logic [3:0][3:0][6:0]  act_out_group,

    output logic [3:0][11:0]      act_in_valid,     // [destination slice][lane]
    output logic [3:0][11:0][6:0] act_in_group,
    output logic                  busy
);

    logic [3:0][3:0]      held_valid;
    logic [3:0][3:0][1:0] held_slice;
    logic [3:0][3:0][6:0] held_group;

    // ACTIVATION REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= '0;
        end else begin
            held_valid <= act_out_valid;
        end
    end

    always_ff @(posedge clk) begin
        held_slice <= act_out_slice;
        held_group <= act_out_group;
    end

    assign busy = |held_valid;

    // DESTINATION LANES
    // Lane j of slice d is lane j mod 4 of the (j/4)-th other slice in index order.
    for (genvar d = 0; d < 4; d++) begin : g_destination
        for (genvar j = 0; j < 12; j++) begin : g_lane
            localparam int Source = (j / 4 < d) ? j / 4 : j / 4 + 1;
            localparam int Lane   = j % 4;

            assign act_in_valid[d][j] = held_valid[Source][Lane] & (held_slice[Source][Lane] == 2'(d));
            assign act_in_group[d][j] = held_group[Source][Lane];
        end
    end

endmodule
