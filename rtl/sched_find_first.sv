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

    // Level n+1 holds, in each bit, the OR of every request from the start of its
    // aligned block of 2**(n+1) up to itself. The ORs of each level are kept as nets,
    // because synthesis otherwise folds the tree into one long chain.
    logic [LEVELS:0][WIDTH-1:0] covered;
    (* keep *) logic [LEVELS-1:0][WIDTH/2-1:0] joined;

    assign covered[0] = request;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar pair = 0; pair < WIDTH / 2; pair++) begin : g_join
            localparam int Upper = ((pair >> level) << (level + 1)) | (1 << level) | (pair & ((1 << level) - 1));
            localparam int Lower = ((Upper >> level) << level) - 1;
            assign joined[level][pair] = covered[level][Upper] | covered[level][Lower];
            assign covered[level+1][Upper] = joined[level][pair];
            assign covered[level+1][Upper-(1<<level)] = covered[level][Upper-(1<<level)];
        end
    end

    // ONE-HOT AND INDEX

    assign first = request & ~{covered[LEVELS][WIDTH-2:0], 1'b0};
    assign any = covered[LEVELS][WIDTH-1];

    for (genvar bit_number = 0; bit_number < LEVELS; bit_number++) begin : g_index
        assign index[bit_number] = |(first & index_members(bit_number));
    end

endmodule
