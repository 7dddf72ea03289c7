// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg scan_en = 1'b1;
    reg scan_mode = 1'b1;

    `include "scan_setup.vh"

    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    `include "scan_dut.vh"

    integer errors [0:CHAINS-1];
    integer checked [0:CHAINS-1];

    // Both clocks shift at 100 MHz, hclk a quarter period behind clk
    always #5 clk = ~clk;

    initial begin
        #2.5;
        forever #5 hclk = ~hclk;
    end

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // Bit of a chain's pattern at a shift cycle, from a multiplicative hash
    function automatic pattern_bit(input integer chain, input integer cycle);
        reg [31:0] mixed;
        begin
            mixed = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
            mixed = mixed ^ (mixed >> 15);
            mixed = mixed * 32'h2C1B3C6D;
            pattern_bit = mixed[17];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // A bit driven before rising edge n leaves the chain after edge
    // n + length - 1, so it is compared at the falling edge after that
    task automatic shift_domain(input reg on_hclk);
        integer cycle;
        integer chain;
        reg expected;
        begin
            for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
                if (on_hclk) begin
                    @(negedge hclk);
                end else begin
                    @(negedge clk);
                end
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (CHAIN_ON_HCLK[chain] == on_hclk && CHAIN_LENGTH[chain] > 0) begin
                        if (cycle >= CHAIN_LENGTH[chain]) begin
                            expected = pattern_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERSION[chain];
                            checked[chain] = checked[chain] + 1;
                            if (scan_out[chain] !== expected) begin
                                errors[chain] = errors[chain] + 1;
                                if (errors[chain] <= 4) begin
                                    $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b",
                                             chain, cycle, scan_out[chain], expected);
                                end
                            end
                        end
                        scan_in[chain] = pattern_bit(chain, cycle);
                    end
                end
            end
        end
    endtask

    integer chain;
    integer failed;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain] = 0;
            checked[chain] = 0;
        end

        fork
            shift_domain(1'b0);
            shift_domain(1'b1);
        join

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, inversion %0d, %0d bits compared, %0d mismatches",
                     chain, CHAIN_LENGTH[chain], CHAIN_INVERSION[chain], checked[chain], errors[chain]);
            if (errors[chain] > 0 || checked[chain] == 0) begin
                failed = failed + 1;
            end
        end
        if (failed > 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
