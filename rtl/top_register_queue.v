// ============================================================================
// top_register_queue.v : registration queue and reg_ hop for one bank
// ============================================================================

module top_register_queue (
    input            clk,
    input            rst_n,
    input            scan_en,

    input            lane0_push,
    input     [63:0] lane0_message,
    input            lane1_push,
    input     [63:0] lane1_message,

    output reg       reg_valid,
    output reg [9:0] reg_index,
    output reg [6:0] reg_tile,
    input            reg_credit,

    output           returned_lane0,
    output           returned_lane1
);

    // ========================================================================
    // Queue
    // ========================================================================

    // An entry is {lane, index, tile}. Lane 0 is written first in a cycle.
    wire [17:0] lane0_entry;
    wire [17:0] lane1_entry;
    wire [17:0] head_entry;
    wire        empty;
    wire        pop;

    assign lane0_entry = {1'b0, lane0_message[11:2], lane0_message[61:55]};
    assign lane1_entry = {1'b1, lane1_message[11:2], lane1_message[61:55]};

    top_queue_storage #(
        .WIDTH      (18),
        .ADDR_WIDTH (5)
    ) u_storage (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .first_valid  (lane0_push | lane1_push),
        .first_data   (lane0_push ? lane0_entry : lane1_entry),
        .second_valid (lane0_push & lane1_push),
        .second_data  (lane1_entry),
        .pop          (pop),
        .head_data    (head_entry),
        .empty        (empty)
    );

    // ========================================================================
    // Bank credits
    // ========================================================================

    reg       reg_credit_q;
    reg [2:0] bank_credits;

    assign pop = ~empty & (bank_credits != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_credit_q <= 1'b0;
            bank_credits <= 3'd4;
        end else begin
            reg_credit_q <= reg_credit;
            bank_credits <= bank_credits - {2'd0, pop} + {2'd0, reg_credit_q};
        end
    end

    // ========================================================================
    // Output hop
    // ========================================================================

    reg  reg_lane;
    wire hop_clk;

    grout_clock_gate u_hop_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (hop_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_valid <= 1'b0;
        end else begin
            reg_valid <= pop;
        end
    end

    always @(posedge hop_clk) begin
        reg_lane  <= head_entry[17];
        reg_index <= head_entry[16:7];
        reg_tile  <= head_entry[6:0];
    end

    // The lane credit goes back once the registration has left the queue
    assign returned_lane0 = reg_valid & ~reg_lane;
    assign returned_lane1 = reg_valid & reg_lane;

endmodule
