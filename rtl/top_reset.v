// ============================================================================
// top_reset.v : reset synchronizers and partition reset pipeline
// ============================================================================

module top_reset (
    input            clk,
    input            rst_n,
    input            hclk,
    input            hresetn,
    input            scan_mode,

    output           clk_rst_n,
    output reg [7:0] top_rst_n,
    output reg       bank0_rst_n,
    output reg       bank1_rst_n,
    output reg       bank2_rst_n,
    output reg       bank3_rst_n,
    output reg       engine_rst_n,
    output           hclk_rst_n,

    output           clk_in_reset_hclk,
    output           hclk_in_reset_clk
);

    // ========================================================================
    // clk domain
    // ========================================================================

    grout_reset_sync u_clk_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (clk_rst_n)
    );

    // The top reset has one copy per group of units, to keep each net to
    // about a hundred loads. Each partition gets a register of its own, placed
    // at its pin.
    reg clk_reset_state;

    always @(posedge clk) begin
        top_rst_n       <= {8{clk_rst_n}};
        clk_reset_state <= ~clk_rst_n;
        bank0_rst_n     <= top_rst_n[6];
        bank1_rst_n     <= top_rst_n[6];
        bank2_rst_n     <= top_rst_n[6];
        bank3_rst_n     <= top_rst_n[6];
        engine_rst_n    <= top_rst_n[6];
    end

    // ========================================================================
    // hclk domain
    // ========================================================================

    grout_reset_sync u_hclk_reset_sync (
        .clk       (hclk),
        .arst_n    (hresetn),
        .scan_mode (scan_mode),
        .rst_n_out (hclk_rst_n)
    );

    reg hclk_reset_state;

    always @(posedge hclk) begin
        hclk_reset_state <= ~hclk_rst_n;
    end

    // ========================================================================
    // Reset state across the clocks
    // ========================================================================

    // Each side crosses as an in-reset flag. A synchronizer that is still in
    // its own reset then reports the other clock as running, and that state
    // never starts a configuration push.
    grout_sync #(.WIDTH(1)) u_clk_state_to_hclk (
        .clk   (hclk),
        .rst_n (hclk_rst_n),
        .d     (clk_reset_state),
        .q     (clk_in_reset_hclk)
    );

    grout_sync #(.WIDTH(1)) u_hclk_state_to_clk (
        .clk   (clk),
        .rst_n (top_rst_n[7]),
        .d     (hclk_reset_state),
        .q     (hclk_in_reset_clk)
    );

endmodule
