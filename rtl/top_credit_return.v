// ============================================================================
// top_credit_return.v : pending credit counter, one pulse per cycle
// ============================================================================

module top_credit_return #(
    parameter RETURN_WIDTH = 1
) (
    input                    clk,
    input                    rst_n,
    input                    grant,
    input [RETURN_WIDTH-1:0] returned,
    output reg               credit
);

    // A channel never holds more than its 16 credits, so five bits are enough
    localparam INITIAL_CREDITS = 5'd16;

    reg  [4:0] pending;
    wire [4:0] grant_credits;
    wire [4:0] total;
    wire       credit_next;

    assign grant_credits = grant ? INITIAL_CREDITS : 5'd0;
    assign total         = pending + grant_credits + {{(5-RETURN_WIDTH){1'b0}}, returned};
    assign credit_next   = |total;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 5'd0;
            credit  <= 1'b0;
        end else begin
            pending <= total - {4'd0, credit_next};
            credit  <= credit_next;
        end
    end

endmodule
