// ============================================================================
// grout_sram_dirty.v : 64x64 dirty bitmap register file wrapper
// ============================================================================

module grout_sram_dirty (
    input         rclk,
    input         wclk,
    input         ren,
    input  [5:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [5:0]  waddr,
    input  [63:0] wdata,
    input  [63:0] wmask
);

    fakeregfile_64x64 u_regfile (
        .rclk      (rclk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (wclk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
