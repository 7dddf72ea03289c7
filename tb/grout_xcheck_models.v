// ============================================================================
// grout_xcheck_models.v : kit cell and SRAM models for four-state runs
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

// ----------------------------------------------------------------------------
// Sharer SRAM
// ----------------------------------------------------------------------------

// A write replaces the word, and the read data is unknown after an edge
// without chip enable, as in the kit's own view.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 128'bx;
        end
    end

endmodule
