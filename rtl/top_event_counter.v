// ============================================================================
// top_event_counter.v : wrapping or saturating event counter
// ============================================================================

module top_event_counter #(
    parameter WIDTH           = 32,
    parameter INCREMENT_WIDTH = 2,
    parameter SATURATE        = 0
) (
    input                       clk,
    input                       rst_n,
    input                       scan_en,
    input [INCREMENT_WIDTH-1:0] increment,
    output reg [WIDTH-1:0]      count
);

    localparam SEGMENT  = 8;
    localparam SEGMENTS = WIDTH / SEGMENT;

    // ========================================================================
    // Carry-select sum
    // ========================================================================

    // Only the lowest byte adds the increment. Every upper byte has its +1
    // and its all-ones flag ready from the count register, and the carry
    // into it is the low carry gated by the all-ones flags below it.
    wire [SEGMENT:0]   low_sum;
    wire [SEGMENTS:1]  carry;
    wire [WIDTH-1:0]   sum;
    wire               count_clk;

    assign low_sum          = {1'b0, count[SEGMENT-1:0]} + {{(SEGMENT+1-INCREMENT_WIDTH){1'b0}}, increment};
    assign sum[SEGMENT-1:0] = low_sum[SEGMENT-1:0];
    assign carry[1]         = low_sum[SEGMENT];

    genvar segment;

    generate
        for (segment = 1; segment < SEGMENTS; segment = segment + 1) begin : g_segment
            wire [SEGMENT-1:0] value;
            wire [SEGMENT-1:0] value_plus_one;

            assign value                           = count[segment*SEGMENT +: SEGMENT];
            assign value_plus_one                  = value + {{(SEGMENT-1){1'b0}}, 1'b1};
            assign sum[segment*SEGMENT +: SEGMENT] = carry[segment] ? value_plus_one : value;
            assign carry[segment+1]                = carry[segment] & (&value);
        end
    endgenerate

    // ========================================================================
    // Count register
    // ========================================================================

    // A local copy of the reset keeps the shared reset net off the sum
    reg clear_n;

    always @(posedge clk) begin
        clear_n <= rst_n;
    end

    grout_clock_gate u_count_gate (
        .clk         (clk),
        .enable      ((|increment) | ~clear_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!clear_n) begin
            count <= {WIDTH{1'b0}};
        end else if (SATURATE != 0 && carry[SEGMENTS]) begin
            count <= {WIDTH{1'b1}};
        end else begin
            count <= sum;
        end
    end

endmodule
