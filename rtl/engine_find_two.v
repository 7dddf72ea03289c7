// ============================================================================
// engine_find_two.v : two lowest sharers of a vector
// ============================================================================

module engine_find_two (
    input      [127:0] vector,
    output             first_valid,
    output reg [6:0]   first_index,
    output             second_valid,
    output reg [6:0]   second_index,
    output             more,
    output     [127:0] rest_one,
    output     [127:0] rest_two
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [383:0] rank;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]   total;

    engine_bit_rank #(
        .WIDTH (128)
    ) u_rank (
        .vector (vector),
        .rank   (rank),
        .total  (total)
    );

    assign first_valid  = total[0];
    assign second_valid = total[1];
    assign more         = total[2];

    // =========================================================================
    // First and second set bits
    // =========================================================================

    wire [127:0] first_bit;
    wire [127:0] second_bit;

    genvar bit_number;

    generate
        for (bit_number = 0; bit_number < 128; bit_number = bit_number + 1) begin : split
            assign first_bit[bit_number]  = vector[bit_number] & ~rank[3*bit_number];
            assign second_bit[bit_number] = vector[bit_number] & rank[3*bit_number] & ~rank[3*bit_number+1];
            assign rest_one[bit_number]   = vector[bit_number] & rank[3*bit_number];
            assign rest_two[bit_number]   = vector[bit_number] & rank[3*bit_number+1];
        end
    endgenerate

    integer position;

    always @* begin
        first_index  = 7'd0;
        second_index = 7'd0;
        for (position = 0; position < 128; position = position + 1) begin
            first_index  = first_index | ({7{first_bit[position]}} & position[6:0]);
            second_index = second_index | ({7{second_bit[position]}} & position[6:0]);
        end
    end

endmodule
