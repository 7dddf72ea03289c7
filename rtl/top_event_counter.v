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

    wire [WIDTH:0] sum;
    wire           count_clk;

    assign sum = {1'b0, count} + {{(WIDTH+1-INCREMENT_WIDTH){1'b0}}, increment};

    grout_clock_gate u_count_gate (
        .clk         (clk),
        .enable      ((|increment) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            count <= {WIDTH{1'b0}};
        end else if (SATURATE != 0 && sum[WIDTH]) begin
            count <= {WIDTH{1'b1}};
        end else begin
            count <= sum[WIDTH-1:0];
        end
    end

endmodule
