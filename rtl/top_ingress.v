// ============================================================================
// top_ingress.v : west lanes, acknowledgments and lane credits
// ============================================================================

module top_ingress (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         grant,

    input         w_ln0_valid,
    input  [63:0] w_ln0_data,
    output        w_ln0_credit,
    input         w_ln1_valid,
    input  [63:0] w_ln1_data,
    output        w_ln1_credit,

    output [63:0] lane0_message,
    output        lane0_register,
    output        lane0_release,
    output [3:0]  lane0_register_bank,
    output [63:0] lane1_message,
    output        lane1_register,
    output        lane1_release,
    output [3:0]  lane1_register_bank,
    output [1:0]  unknown_count,

    input  [3:0]  register_returned0,
    input  [3:0]  register_returned1,

    output reg       ack0_valid,
    output reg [4:0] ack0_context,
    output reg       ack1_valid,
    output reg [4:0] ack1_context
);

    // ========================================================================
    // Lane input registers
    // ========================================================================

    wire lane0_ack;
    wire lane0_unknown;
    wire lane1_ack;
    wire lane1_unknown;

    top_lane_input u_lane0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .lane_valid    (w_ln0_valid),
        .lane_data     (w_ln0_data),
        .message       (lane0_message),
        .is_register   (lane0_register),
        .is_release    (lane0_release),
        .is_ack        (lane0_ack),
        .is_unknown    (lane0_unknown),
        .register_bank (lane0_register_bank)
    );

    top_lane_input u_lane1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .lane_valid    (w_ln1_valid),
        .lane_data     (w_ln1_data),
        .message       (lane1_message),
        .is_register   (lane1_register),
        .is_release    (lane1_release),
        .is_ack        (lane1_ack),
        .is_unknown    (lane1_unknown),
        .register_bank (lane1_register_bank)
    );

    assign unknown_count = {1'b0, lane0_unknown} + {1'b0, lane1_unknown};

    // ========================================================================
    // Acknowledgments to the engine
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            ack0_valid <= 1'b0;
            ack1_valid <= 1'b0;
        end else begin
            ack0_valid <= lane0_ack;
            ack1_valid <= lane1_ack;
        end
    end

    always @(posedge clk) begin
        ack0_context <= lane0_message[44:40];
        ack1_context <= lane1_message[44:40];
    end

    // ========================================================================
    // Lane credits
    // ========================================================================

    // Everything but a REGISTER returns its credit as soon as it is decoded
    wire       lane0_immediate;
    wire       lane1_immediate;
    wire [2:0] lane0_returned;
    wire [2:0] lane1_returned;

    assign lane0_immediate = lane0_release | lane0_ack | lane0_unknown;
    assign lane1_immediate = lane1_release | lane1_ack | lane1_unknown;

    assign lane0_returned = {2'd0, lane0_immediate}
                          + {2'd0, register_returned0[0]}
                          + {2'd0, register_returned0[1]}
                          + {2'd0, register_returned0[2]}
                          + {2'd0, register_returned0[3]};

    assign lane1_returned = {2'd0, lane1_immediate}
                          + {2'd0, register_returned1[0]}
                          + {2'd0, register_returned1[1]}
                          + {2'd0, register_returned1[2]}
                          + {2'd0, register_returned1[3]};

    top_credit_return #(.RETURN_WIDTH(3)) u_lane0_credit (
        .clk      (clk),
        .rst_n    (rst_n),
        .grant    (grant),
        .returned (lane0_returned),
        .credit   (w_ln0_credit)
    );

    top_credit_return #(.RETURN_WIDTH(3)) u_lane1_credit (
        .clk      (clk),
        .rst_n    (rst_n),
        .grant    (grant),
        .returned (lane1_returned),
        .credit   (w_ln1_credit)
    );

endmodule
