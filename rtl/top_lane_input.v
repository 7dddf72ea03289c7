// ============================================================================
// top_lane_input.v : west lane input register and type decode
// ============================================================================

module top_lane_input (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             lane_valid,
    input      [63:0] lane_data,

    output reg [63:0] message,
    output reg        is_register,
    output reg        is_release,
    output reg        is_ack,
    output reg        is_unknown,
    output reg [3:0]  register_bank
);

    localparam TYPE_REGISTER = 2'b00;
    localparam TYPE_RELEASE  = 2'b01;
    localparam TYPE_ACK      = 2'b10;

    wire [1:0] message_type;
    wire       register_next;
    wire       message_clk;

    assign message_type  = lane_data[63:62];
    assign register_next = lane_valid & (message_type == TYPE_REGISTER);

    // Type flags
    always @(posedge clk) begin
        if (!rst_n) begin
            is_register   <= 1'b0;
            is_release    <= 1'b0;
            is_ack        <= 1'b0;
            is_unknown    <= 1'b0;
            register_bank <= 4'd0;
        end else begin
            is_register   <= register_next;
            is_release    <= lane_valid & (message_type == TYPE_RELEASE);
            is_ack        <= lane_valid & (message_type == TYPE_ACK);
            is_unknown    <= lane_valid & (&message_type);
            register_bank <= {4{register_next}} & (4'd1 << lane_data[1:0]);
        end
    end

    // Message body
    grout_clock_gate u_message_gate (
        .clk         (clk),
        .enable      (lane_valid),
        .test_enable (scan_en),
        .gated_clk   (message_clk)
    );

    always @(posedge message_clk) begin
        message <= lane_data;
    end

endmodule
