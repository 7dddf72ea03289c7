// ============================================================================
// engine_completion.v : in-order release completion
// ============================================================================

module engine_completion #(
    parameter RELEASE_CONTEXTS = 16
) (
    input                           clk,
    input                           rst_n,
    input                           scan_en,

    input  [RELEASE_CONTEXTS-1:0]   walk_done,
    input  [RELEASE_CONTEXTS-1:0]   count_zero,
    input  [7*RELEASE_CONTEXTS-1:0] tiles,
    input  [8*RELEASE_CONTEXTS-1:0] tags,
    input  [6:0]                    home,
    input                           cpl_credit,

    output                          complete,
    output reg [4:0]                complete_context,

    output reg                      cpl_valid,
    output [63:0]                   cpl_data,
    output reg                      epoch_context_free
);

    localparam integer LAST = RELEASE_CONTEXTS - 1;

    // =========================================================================
    // Completion buffer credits
    // =========================================================================

    reg [2:0] credits;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'd4;
        end else begin
            credits <= credits + {2'b00, cpl_credit} - {2'b00, complete};
        end
    end

    // =========================================================================
    // Oldest context
    // =========================================================================

    // complete_context is the ring head, the oldest context not yet freed
    reg     head_ready;
    integer context_number;

    always @* begin
        head_ready = 1'b0;
        for (context_number = 0; context_number < RELEASE_CONTEXTS; context_number = context_number + 1) begin
            if (complete_context == context_number[4:0]) begin
                head_ready = walk_done[context_number] & count_zero[context_number];
            end
        end
    end

    assign complete = head_ready & ((credits != 3'd0) | cpl_credit);

    always @(posedge clk) begin
        if (!rst_n) begin
            complete_context <= 5'd0;
        end else if (complete) begin
            complete_context <= (complete_context == LAST[4:0]) ? 5'd0 : complete_context + 5'd1;
        end
    end

    // =========================================================================
    // COMPLETE packet
    // =========================================================================

    reg [6:0] packet_dest;
    reg [6:0] packet_home;
    reg [4:0] packet_context;
    reg [7:0] packet_tag;

    wire packet_clk;

    grout_clock_gate u_gate_packet (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (packet_clk)
    );

    always @(posedge packet_clk) begin
        packet_dest    <= tiles[7*complete_context +: 7];
        packet_home    <= home;
        packet_context <= complete_context;
        packet_tag     <= tags[8*complete_context +: 8];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid          <= 1'b0;
            epoch_context_free <= 1'b0;
        end else begin
            cpl_valid          <= complete;
            epoch_context_free <= complete;
        end
    end

    assign cpl_data = {2'b10, packet_dest, packet_home, 3'b000, packet_context, packet_tag, 32'd0};

endmodule
