// ============================================================================
// top_store_pipe.v : west to east store pass-through and credits
// ============================================================================

module top_store_pipe (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          grant,

    input          w_st_valid,
    input  [12:0]  w_st_addr,
    input  [255:0] w_st_data,
    input  [31:0]  w_st_be,
    output         w_st_credit,

    output         e_st_valid,
    output [12:0]  e_st_addr,
    output [255:0] e_st_data,
    output [31:0]  e_st_be,
    input          e_st_credit,

    output         store_valid,
    output [12:0]  store_addr
);

    // ========================================================================
    // Stages S0 to S3
    // ========================================================================

    wire         s0_valid;
    wire         s1_valid;
    wire         s2_valid;
    wire [300:0] s0_payload;
    wire [300:0] s1_payload;
    wire [300:0] s2_payload;
    wire [300:0] s3_payload;

    top_store_stage u_s0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (w_st_valid),
        .in_payload  ({w_st_addr, w_st_be, w_st_data}),
        .out_valid   (s0_valid),
        .out_payload (s0_payload)
    );

    top_store_stage u_s1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (s0_valid),
        .in_payload  (s0_payload),
        .out_valid   (s1_valid),
        .out_payload (s1_payload)
    );

    top_store_stage u_s2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (s1_valid),
        .in_payload  (s1_payload),
        .out_valid   (s2_valid),
        .out_payload (s2_payload)
    );

    top_store_stage u_s3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (s2_valid),
        .in_payload  (s2_payload),
        .out_valid   (e_st_valid),
        .out_payload (s3_payload)
    );

    assign e_st_addr   = s3_payload[300:288];
    assign e_st_be     = s3_payload[287:256];
    assign e_st_data   = s3_payload[255:0];

    // A store with no byte enable changes no byte of the scratchpad, so it
    // passes to the east edge but marks no line. The two halves of the
    // enables are reduced as the store enters S0, in registers of their own.
    reg enables_low;
    reg enables_high;

    always @(posedge clk) begin
        enables_low  <= |w_st_be[15:0];
        enables_high <= |w_st_be[31:16];
    end

    assign store_valid = s0_valid & (enables_low | enables_high);
    assign store_addr  = s0_payload[300:288];

    // ========================================================================
    // Credit return
    // ========================================================================

    reg [2:0] credit_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_delay <= 3'd0;
        end else begin
            credit_delay <= {credit_delay[1:0], e_st_credit};
        end
    end

    top_credit_return #(.RETURN_WIDTH(1)) u_credit (
        .clk      (clk),
        .rst_n    (rst_n),
        .grant    (grant),
        .returned (credit_delay[2]),
        .credit   (w_st_credit)
    );

endmodule
