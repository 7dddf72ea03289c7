// ============================================================================
// grout_xcheck_tb.sv : four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module grout_xcheck_tb;

    // ------------------------------------------------------------------------
    // Clocks, resets and design
    // ------------------------------------------------------------------------

    logic clk = 0;
    logic hclk = 0;
    logic rst_n = 0;
    logic hresetn = 0;

    always #0.5333 clk = ~clk;

    initial begin
        #1.37;
        forever #2.0 hclk = ~hclk;
    end

    logic         w_st_valid = 0;
    logic [12:0]  w_st_addr = 0;
    logic [255:0] w_st_data = 0;
    logic [31:0]  w_st_be = 0;
    logic [6:0]   w_st_src = 0;
    logic         w_ln0_valid = 0;
    logic [63:0]  w_ln0_data = 0;
    logic         w_ln1_valid = 0;
    logic [63:0]  w_ln1_data = 0;
    logic         e_st_credit = 0;
    logic         e_pk0_credit = 0;
    logic         e_pk1_credit = 0;
    logic         ahb_hsel = 0;
    logic [11:0]  ahb_haddr = 0;
    logic [1:0]   ahb_htrans = 0;
    logic         ahb_hwrite = 0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = 0;

    wire          w_st_credit;
    wire          w_ln0_credit;
    wire          w_ln1_credit;
    wire          e_st_valid;
    wire [12:0]   e_st_addr;
    wire [255:0]  e_st_data;
    wire [31:0]   e_st_be;
    wire          e_pk0_valid;
    wire [63:0]   e_pk0_data;
    wire          e_pk1_valid;
    wire [63:0]   e_pk1_data;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire [15:0]   scan_out;

    grout_dir dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .w_st_valid    (w_st_valid),
        .w_st_addr     (w_st_addr),
        .w_st_data     (w_st_data),
        .w_st_be       (w_st_be),
        .w_st_src      (w_st_src),
        .w_st_credit   (w_st_credit),
        .w_ln0_valid   (w_ln0_valid),
        .w_ln0_data    (w_ln0_data),
        .w_ln0_credit  (w_ln0_credit),
        .w_ln1_valid   (w_ln1_valid),
        .w_ln1_data    (w_ln1_data),
        .w_ln1_credit  (w_ln1_credit),
        .e_st_valid    (e_st_valid),
        .e_st_addr     (e_st_addr),
        .e_st_data     (e_st_data),
        .e_st_be       (e_st_be),
        .e_st_credit   (e_st_credit),
        .e_pk0_valid   (e_pk0_valid),
        .e_pk0_data    (e_pk0_data),
        .e_pk0_credit  (e_pk0_credit),
        .e_pk1_valid   (e_pk1_valid),
        .e_pk1_data    (e_pk1_data),
        .e_pk1_credit  (e_pk1_credit),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // ------------------------------------------------------------------------
    // Unknown control outputs
    // ------------------------------------------------------------------------

    int  errors = 0;
    int  clk_cycles_out_of_reset = 0;
    int  hclk_cycles_out_of_reset = 0;
    int  packets = 0;
    int  last_context = 0;

    always @(posedge clk) begin
        if (rst_n && hresetn)
            clk_cycles_out_of_reset++;
        else
            clk_cycles_out_of_reset = 0;
        if (clk_cycles_out_of_reset > 20) begin
            if ($isunknown({w_st_credit, w_ln0_credit, w_ln1_credit, e_st_valid,
                            e_pk0_valid, e_pk1_valid})) begin
                errors++;
                $display("ERROR %0t: unknown clk control output: credits %b%b%b valids %b%b%b",
                         $time, w_st_credit, w_ln0_credit, w_ln1_credit, e_st_valid,
                         e_pk0_valid, e_pk1_valid);
            end
        end
        e_st_credit <= e_st_valid === 1'b1;
        e_pk0_credit <= e_pk0_valid === 1'b1;
        e_pk1_credit <= e_pk1_valid === 1'b1;
        if (e_pk0_valid === 1'b1 || e_pk1_valid === 1'b1) begin
            packets++;
            last_context = (e_pk0_valid === 1'b1) ? e_pk0_data[44:40] : e_pk1_data[44:40];
        end
    end

    always @(posedge hclk) begin
        if (rst_n && hresetn)
            hclk_cycles_out_of_reset++;
        else
            hclk_cycles_out_of_reset = 0;
        if (hclk_cycles_out_of_reset > 20 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
            errors++;
            $display("ERROR %0t: unknown AHB control output: hreadyout %b hresp %b",
                     $time, ahb_hreadyout, ahb_hresp);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic lane0(input [63:0] message);
        @(negedge clk);
        w_ln0_data = message;
        w_ln0_valid = 1;
        @(negedge clk);
        w_ln0_valid = 0;
    endtask

    task automatic ahb_read(input [11:0] address);
        @(negedge hclk);
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = 0;
        @(negedge hclk);
        while (!ahb_hreadyout)
            @(negedge hclk);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        @(negedge hclk);
        while (!ahb_hreadyout)
            @(negedge hclk);
    endtask

    initial begin
        repeat (20) @(posedge clk);
        repeat (2) @(posedge hclk);
        rst_n = 1;
        hresetn = 1;

        // Ready and the initial credits
        repeat (400) @(posedge clk);

        // One store, one registration, one release of that line
        lane0({2'b00, 7'd9, 43'd0, 12'd5});
        @(negedge clk);
        w_st_addr = 13'd10;
        w_st_data = {8{32'h1234_5678}};
        w_st_be = 32'hffff_ffff;
        w_st_valid = 1;
        @(negedge clk);
        w_st_valid = 0;
        repeat (20) @(posedge clk);
        lane0({2'b01, 7'd100, 15'd0, 8'd1, 32'd0});
        repeat (40) @(posedge clk);
        lane0({2'b10, 7'd9, 10'd0, 5'(last_context), 40'd0});
        ahb_read(12'h008);
        ahb_read(12'h000);
        repeat (100) @(posedge clk);

        // The INVALIDATE and the COMPLETE must both have left
        if (packets < 2) begin
            errors++;
            $display("ERROR: %0d of 2 packets seen, the traffic did not run", packets);
        end
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d unknown control outputs", errors);
            $error("unknown control outputs after reset");
        end
        $finish;
    end

endmodule
