// ============================================================================
// engine_find_first.v : lowest set bit of a word
// ============================================================================

module engine_find_first #(
    parameter WIDTH       = 64,
    parameter INDEX_WIDTH = 6
) (
    input      [WIDTH-1:0]       vector,
    output                       found,
    output                       multiple,
    output reg [INDEX_WIDTH-1:0] index,
    output     [WIDTH-1:0]       rest
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3*WIDTH-1:0] rank;
    wire [2:0]         total;
    /* verilator lint_on UNUSEDSIGNAL */

    engine_bit_rank #(
        .WIDTH (WIDTH)
    ) u_rank (
        .vector (vector),
        .rank   (rank),
        .total  (total)
    );

    assign found    = total[0];
    assign multiple = total[1];

    // =========================================================================
    // Lowest bit and the bits above it
    // =========================================================================

    wire [WIDTH-1:0] lowest;

    genvar bit_number;

    generate
        for (bit_number = 0; bit_number < WIDTH; bit_number = bit_number + 1) begin : split
            assign lowest[bit_number] = vector[bit_number] & ~rank[3*bit_number];
            assign rest[bit_number]   = vector[bit_number] & rank[3*bit_number];
        end
    endgenerate

    integer position;

    always @* begin
        index = {INDEX_WIDTH{1'b0}};
        for (position = 0; position < WIDTH; position = position + 1) begin
            index = index | ({INDEX_WIDTH{lowest[position]}} & position[INDEX_WIDTH-1:0]);
        end
    end

endmodule
