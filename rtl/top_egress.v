// ============================================================================
// top_egress.v : packet and completion arbitration to the east lanes
// ============================================================================

module top_egress (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             pk0_valid,
    input      [63:0] pk0_data,
    output            pk0_credit,
    input             pk1_valid,
    input      [63:0] pk1_data,
    output            pk1_credit,
    input             cpl_valid,
    input      [63:0] cpl_data,
    output            cpl_credit,

    output reg        e_pk0_valid,
    output     [63:0] e_pk0_data,
    input             e_pk0_credit,
    output reg        e_pk1_valid,
    output     [63:0] e_pk1_data,
    input             e_pk1_credit,

    output     [1:0]  packet_count,
    output     [1:0]  complete_count
);

    localparam TYPE_COMPLETE = 2'b10;

    // ========================================================================
    // Stream buffers
    // ========================================================================

    // Only the bits that carry a field are buffered. The engine holds the
    // rest at zero or at the type, and flops fed from those pins would be
    // left without a timing path.
    wire [31:0] pk0_fields;
    wire [31:0] pk1_fields;
    wire [26:0] cpl_fields;

    assign pk0_fields = {pk0_data[62:48], pk0_data[44:40], pk0_data[11:0]};
    assign pk1_fields = {pk1_data[62:48], pk1_data[44:40], pk1_data[11:0]};
    assign cpl_fields = {cpl_data[61:48], cpl_data[44:32]};

    wire        pk0_head_valid;
    wire [31:0] pk0_head;
    wire        pk0_pop;
    wire        pk1_head_valid;
    wire [31:0] pk1_head;
    wire        pk1_pop;
    wire        cpl_head_valid;
    wire [26:0] cpl_head;
    wire        cpl_pop;

    top_egress_buffer #(
        .WIDTH (32)
    ) u_pk0_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (pk0_valid),
        .in_data    (pk0_fields),
        .in_credit  (pk0_credit),
        .head_valid (pk0_head_valid),
        .head_data  (pk0_head),
        .pop        (pk0_pop)
    );

    top_egress_buffer #(
        .WIDTH (32)
    ) u_pk1_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (pk1_valid),
        .in_data    (pk1_fields),
        .in_credit  (pk1_credit),
        .head_valid (pk1_head_valid),
        .head_data  (pk1_head),
        .pop        (pk1_pop)
    );

    top_egress_buffer #(
        .WIDTH (27)
    ) u_cpl_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (cpl_valid),
        .in_data    (cpl_fields),
        .in_credit  (cpl_credit),
        .head_valid (cpl_head_valid),
        .head_data  (cpl_head),
        .pop        (cpl_pop)
    );

    // ========================================================================
    // Carried bits of each stream
    // ========================================================================

    // Packet bits 63:48, 44:32 and 11:0, in that order
    wire [40:0] pk0_carried;
    wire [40:0] pk1_carried;
    wire [40:0] cpl_carried;

    assign pk0_carried = {1'b0, pk0_head[31:12], 8'd0, pk0_head[11:0]};
    assign pk1_carried = {1'b0, pk1_head[31:12], 8'd0, pk1_head[11:0]};
    assign cpl_carried = {TYPE_COMPLETE, cpl_head, 12'd0};

    // ========================================================================
    // East lane credits
    // ========================================================================

    // The open flags are registers, so that a send only selects between
    // precomputed counts and never waits for a compare.
    reg        lane0_credit_q;
    reg        lane1_credit_q;
    reg  [3:0] lane0_credits;
    reg  [3:0] lane1_credits;
    reg        lane0_open;
    reg        lane1_open;
    wire       send0;
    wire       send1;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_credit_q <= 1'b0;
            lane1_credit_q <= 1'b0;
            lane0_credits  <= 4'd8;
            lane1_credits  <= 4'd8;
            lane0_open     <= 1'b1;
            lane1_open     <= 1'b1;
        end else begin
            lane0_credit_q <= e_pk0_credit;
            lane1_credit_q <= e_pk1_credit;
            if (send0 && !lane0_credit_q) begin
                lane0_credits <= lane0_credits - 4'd1;
                lane0_open    <= lane0_credits != 4'd1;
            end else if (!send0 && lane0_credit_q) begin
                lane0_credits <= lane0_credits + 4'd1;
                lane0_open    <= 1'b1;
            end
            if (send1 && !lane1_credit_q) begin
                lane1_credits <= lane1_credits - 4'd1;
                lane1_open    <= lane1_credits != 4'd1;
            end else if (!send1 && lane1_credit_q) begin
                lane1_credits <= lane1_credits + 4'd1;
                lane1_open    <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Arbitration
    // ========================================================================

    // A COMPLETE goes ahead of the packets, on lane 0 when it has a credit
    wire cpl_to_lane0;
    wire cpl_to_lane1;

    assign cpl_to_lane0 = cpl_head_valid & lane0_open;
    assign cpl_to_lane1 = cpl_head_valid & ~lane0_open & lane1_open;
    assign cpl_pop      = cpl_to_lane0 | cpl_to_lane1;
    assign pk0_pop      = pk0_head_valid & lane0_open & ~cpl_to_lane0;
    assign pk1_pop      = pk1_head_valid & lane1_open & ~cpl_to_lane1;
    assign send0        = cpl_to_lane0 | pk0_pop;
    assign send1        = cpl_to_lane1 | pk1_pop;

    // ========================================================================
    // East output registers
    // ========================================================================

    wire lane0_clk;
    wire lane1_clk;

    grout_clock_gate u_lane0_gate (
        .clk         (clk),
        .enable      (send0),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    grout_clock_gate u_lane1_gate (
        .clk         (clk),
        .enable      (send1),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            e_pk0_valid <= 1'b0;
            e_pk1_valid <= 1'b0;
        end else begin
            e_pk0_valid <= send0;
            e_pk1_valid <= send1;
        end
    end

    // Bits 47:45 and 31:12 are zero in every packet type and are driven as
    // constants.
    reg [40:0] lane0_carried;
    reg [40:0] lane1_carried;

    always @(posedge lane0_clk) begin
        lane0_carried <= cpl_to_lane0 ? cpl_carried : pk0_carried;
    end

    always @(posedge lane1_clk) begin
        lane1_carried <= cpl_to_lane1 ? cpl_carried : pk1_carried;
    end

    assign e_pk0_data = {lane0_carried[40:25], 3'b000, lane0_carried[24:12], 20'd0, lane0_carried[11:0]};
    assign e_pk1_data = {lane1_carried[40:25], 3'b000, lane1_carried[24:12], 20'd0, lane1_carried[11:0]};

    // ========================================================================
    // Event counts at the east pins
    // ========================================================================

    wire lane0_complete;
    wire lane1_complete;

    assign lane0_complete = e_pk0_valid & (e_pk0_data[63:62] == TYPE_COMPLETE);
    assign lane1_complete = e_pk1_valid & (e_pk1_data[63:62] == TYPE_COMPLETE);

    assign packet_count   = {1'b0, e_pk0_valid & ~lane0_complete} + {1'b0, e_pk1_valid & ~lane1_complete};
    assign complete_count = {1'b0, lane0_complete} + {1'b0, lane1_complete};

endmodule
