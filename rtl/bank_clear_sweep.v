// ============================================================================
// bank_clear_sweep.v : sharer macro clear after reset
// ============================================================================

module bank_clear_sweep (
    input        clk,
    input        rst_n,
    output       sweeping,
    output [7:0] sweep_word,
    output       ready
);

    reg [7:0] word;
    reg       done;

    always @(posedge clk) begin
        if (!rst_n) begin
            word <= 8'd0;
            done <= 1'b0;
        end else if (!done) begin
            word <= word + 8'd1;
            if (word == 8'd255) begin
                done <= 1'b1;
            end
        end
    end

    assign sweeping   = !done;
    assign sweep_word = word;
    assign ready      = done;

endmodule
