// Lowest-index find-first over a request vector, built as a balanced prefix tree.
module sched_find_first #(
    parameter int WIDTH = 128
) (
    input  logic [WIDTH-1:0]         request,
    output logic [WIDTH-1:0]         first,
    output logic [$clog2(WIDTH)-1:0] index,
    output logic                     any
);

    localparam int LEVELS = $clog2(WIDTH);

    function automatic logic [WIDTH-1:0] index_members(input int bit_number);
        for (int position = 0; position < WIDTH; position++) begin
            index_members[position] = ((position >> bit_number) & 1) == 1;
        end
    endfunction

    // PREFIX OR

    // After each level a bit holds the OR of every request from the start of
    // its aligned block up to itself, so the depth is log2(WIDTH) and not WIDTH.
    logic [WIDTH-1:0] covered;

    always_comb begin
        covered = request;
        for (int level = 0; level < LEVELS; level++) begin
            for (int position = 0; position < WIDTH; position++) begin
                if (((position >> level) & 1) == 1) begin
                    covered[position] = covered[position] | covered[((position >> level) << level) - 1];
                end
            end
        end
    end

    // ONE-HOT AND INDEX

    assign first = request & ~{covered[WIDTH-2:0], 1'b0};
    assign any = covered[WIDTH-1];

    for (genvar bit_number = 0; bit_number < LEVELS; bit_number++) begin : g_index
        assign index[bit_number] = |(first & index_members(bit_number));
    end

endmodule
