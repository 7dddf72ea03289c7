// ============================================================================
// engine_bit_rank.v : saturating count of set bits below each bit
// ============================================================================

module engine_bit_rank #(
    parameter WIDTH = 128
) (
    input  [WIDTH-1:0]   vector,
    output [3*WIDTH-1:0] rank,
    output [2:0]         total
);

    // Counts are thermometer codes: bit 0 at least one, bit 1 at least two,
    // bit 2 at least three.

    localparam GROUPS = WIDTH / 8;
    localparam LEVELS = level_count(GROUPS);

    function integer level_count;
        input integer size;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < size; span = span * 2) begin
                level_count = level_count + 1;
            end
        end
    endfunction

    function [2:0] add_saturated;
        input [2:0] low;
        input [2:0] high;
        begin
            add_saturated[0] = low[0] | high[0];
            add_saturated[1] = low[1] | high[1] | (low[0] & high[0]);
            add_saturated[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
        end
    endfunction

    // =========================================================================
    // Rank inside each group of eight
    // =========================================================================

    reg [3*WIDTH-1:0]  local_rank;
    reg [3*GROUPS-1:0] group_total;
    reg [2:0]          running;
    integer            group;
    integer            position;

    always @* begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            running = 3'b000;
            for (position = 0; position < 8; position = position + 1) begin
                local_rank[3*(8*group+position) +: 3] = running;
                running = add_saturated(running, {2'b00, vector[8*group+position]});
            end
            group_total[3*group +: 3] = running;
        end
    end

    // =========================================================================
    // Prefix over the groups
    // =========================================================================

    wire [3*GROUPS*(LEVELS+1)-1:0] prefix;

    assign prefix[3*GROUPS-1:0] = group_total;

    genvar level;
    genvar slot;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
            for (slot = 0; slot < GROUPS; slot = slot + 1) begin : prefix_slot
                if (slot >= (1 << level)) begin : combine
                    assign prefix[3*(GROUPS*(level+1)+slot) +: 3] =
                        add_saturated(prefix[3*(GROUPS*level+slot-(1 << level)) +: 3],
                                      prefix[3*(GROUPS*level+slot) +: 3]);
                end else begin : pass
                    assign prefix[3*(GROUPS*(level+1)+slot) +: 3] =
                        prefix[3*(GROUPS*level+slot) +: 3];
                end
            end
        end
    endgenerate

    assign total = prefix[3*(GROUPS*LEVELS+GROUPS-1) +: 3];

    // =========================================================================
    // Rank of every bit
    // =========================================================================

    genvar bit_number;

    generate
        for (bit_number = 0; bit_number < WIDTH; bit_number = bit_number + 1) begin : rank_bit
            if (bit_number < 8) begin : first_group
                assign rank[3*bit_number +: 3] = local_rank[3*bit_number +: 3];
            end else begin : later_group
                assign rank[3*bit_number +: 3] =
                    add_saturated(prefix[3*(GROUPS*LEVELS+bit_number/8-1) +: 3],
                                  local_rank[3*bit_number +: 3]);
            end
        end
    endgenerate

endmodule
