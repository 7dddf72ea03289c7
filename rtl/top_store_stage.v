// ============================================================================
// top_store_stage.v : one register stage of the store pipe
// ============================================================================

module top_store_stage #(
    parameter WIDTH = 301
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,
    input                  in_valid,
    input      [WIDTH-1:0] in_payload,
    output reg             out_valid,
    output reg [WIDTH-1:0] out_payload
);

    wire payload_clk;

    grout_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge payload_clk) begin
        out_payload <= in_payload;
    end

endmodule
