// ============================================================================
// grout_reset_sync.v : reset synchronizer, asynchronous assert
// ============================================================================

module grout_reset_sync (
    input  clk,
    input  arst_n,
    input  scan_mode,
    output rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan test drives the reset straight from the pin
    assign rst_n_out = scan_mode ? arst_n : stage2;

endmodule
