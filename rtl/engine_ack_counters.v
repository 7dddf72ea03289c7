// ============================================================================
// engine_ack_counters.v : outstanding acknowledgment count per context
// ============================================================================

module engine_ack_counters #(
    parameter RELEASE_CONTEXTS = 16
) (
    input                         clk,
    input                         rst_n,
    input                         scan_en,

    input                         issue0_valid,
    input  [4:0]                  issue0_context,
    input                         issue1_valid,
    input  [4:0]                  issue1_context,

    input                         ack0_valid,
    input  [4:0]                  ack0_context,
    input                         ack1_valid,
    input  [4:0]                  ack1_context,

    output [RELEASE_CONTEXTS-1:0] count_zero,
    output reg [1:0]              sts_ack_dropped
);

    wire [RELEASE_CONTEXTS-1:0] taken0;
    wire [RELEASE_CONTEXTS-1:0] taken1;

    genvar context_number;

    generate
        for (context_number = 0; context_number < RELEASE_CONTEXTS; context_number = context_number + 1) begin : counter

            // =================================================================
            // Events of this cycle
            // =================================================================

            wire issue0_hit = issue0_valid & (issue0_context == context_number);
            wire issue1_hit = issue1_valid & (issue1_context == context_number);
            wire ack0_hit   = ack0_valid & (ack0_context == context_number);
            wire ack1_hit   = ack1_valid & (ack1_context == context_number);

            reg  [19:0] count;
            reg         zero;

            wire count_one = (count == 20'd1);
            wire count_two = (count == 20'd2);

            // Lane 0 takes the last packet when both lanes ack a count of one
            assign taken0[context_number] = ack0_hit & ~zero;
            assign taken1[context_number] = ack1_hit & ~zero & ~(ack0_hit & count_one);

            wire [1:0] issued = {issue0_hit & issue1_hit, issue0_hit ^ issue1_hit};
            wire [1:0] taken  = {taken0[context_number] & taken1[context_number],
                                 taken0[context_number] ^ taken1[context_number]};

            // =================================================================
            // Update and zero test
            // =================================================================

            // The zero flag is decided from the old count and the two small
            // deltas, never from the new count, so the wide adder and the
            // zero detect stay side by side instead of in series.

            wire [19:0] plus_one  = count + 20'd1;
            wire [19:0] plus_two  = count + 20'd2;
            wire [19:0] minus_one = count - 20'd1;
            wire [19:0] minus_two = count - 20'd2;

            reg  [19:0] count_next;
            reg         zero_next;

            always @* begin
                case ({issued, taken})
                    {2'd0, 2'd1},
                    {2'd1, 2'd2}: begin
                        count_next = minus_one;
                        zero_next  = count_one;
                    end
                    {2'd0, 2'd2}: begin
                        count_next = minus_two;
                        zero_next  = count_two;
                    end
                    {2'd1, 2'd0},
                    {2'd2, 2'd1}: begin
                        count_next = plus_one;
                        zero_next  = 1'b0;
                    end
                    {2'd2, 2'd0}: begin
                        count_next = plus_two;
                        zero_next  = 1'b0;
                    end
                    default: begin
                        count_next = count;
                        zero_next  = zero;
                    end
                endcase
            end

            wire counter_clk;

            grout_clock_gate u_gate_counter (
                .clk         (clk),
                .enable      (issue0_hit | issue1_hit | ack0_hit | ack1_hit | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk) begin
                if (!rst_n) begin
                    count <= 20'd0;
                    zero  <= 1'b1;
                end else begin
                    count <= count_next;
                    zero  <= zero_next;
                end
            end

            assign count_zero[context_number] = zero;
        end
    endgenerate

    // =========================================================================
    // Dropped acknowledgments
    // =========================================================================

    wire dropped0 = ack0_valid & ~(|taken0);
    wire dropped1 = ack1_valid & ~(|taken1);

    always @(posedge clk) begin
        if (!rst_n) begin
            sts_ack_dropped <= 2'd0;
        end else begin
            sts_ack_dropped <= {dropped0 & dropped1, dropped0 ^ dropped1};
        end
    end

endmodule
