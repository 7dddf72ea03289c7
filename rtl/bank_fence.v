// ============================================================================
// bank_fence.v : registration fence per release epoch
// ============================================================================

module bank_fence (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        merge_started,
    input        close_valid,
    input  [1:0] close_epoch,
    input [15:0] close_count,
    output [3:0] fence_met
);

    // Started-merge counter
    wire        started_clk;
    reg  [15:0] started;

    grout_clock_gate u_started_gate (
        .clk         (clk),
        .enable      (merge_started || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (started_clk)
    );

    always @(posedge started_clk) begin
        if (!rst_n) begin
            started <= 16'd0;
        end else begin
            started <= started + 16'd1;
        end
    end

    // Fence count and met flag per epoch
    // The met flag is sticky until the next close of its epoch. A long walk
    // can see more than 2^15 later merges, and the signed difference alone
    // would then turn negative again and stall the walk.
    genvar epoch;
    generate
        for (epoch = 0; epoch < 4; epoch = epoch + 1) begin : g_epoch
            wire        close_here = close_valid && close_epoch == epoch;
            wire        fence_clk;
            reg  [15:0] fence;
            wire [15:0] difference = started - fence;
            reg         met;

            grout_clock_gate u_fence_gate (
                .clk         (clk),
                .enable      (close_here || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (fence_clk)
            );

            always @(posedge fence_clk) begin
                if (!rst_n) begin
                    fence <= 16'd0;
                end else begin
                    fence <= close_count;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    met <= 1'b0;
                end else if (close_here) begin
                    met <= 1'b0;
                end else if (!difference[15]) begin
                    met <= 1'b1;
                end
            end

            assign fence_met[epoch] = met;
        end
    endgenerate

endmodule
