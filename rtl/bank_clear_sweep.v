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

    reg       active;
    reg [7:0] word;
    reg       done;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b1;
            word   <= 8'd0;
            done   <= 1'b0;
        end else if (active) begin
            word <= word + 8'd1;
            if (word == 8'd255) begin
                active <= 1'b0;
                done   <= 1'b1;
            end
        end
    end

    assign sweeping   = active;
    assign sweep_word = word;
    assign ready      = done;

endmodule
