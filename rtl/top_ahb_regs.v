// ============================================================================
// top_ahb_regs.v : AHB-Lite slave and hclk configuration registers
// ============================================================================

module top_ahb_regs (
    input             hclk,
    input             hclk_rst_n,
    input             hresetn,

    input             ahb_hsel,
    input      [11:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output     [31:0] ahb_hrdata,
    output            ahb_hreadyout,
    output            ahb_hresp,

    output reg [6:0]  home,
    output reg [15:0] policy,

    input             clk_in_reset,
    input             reload_busy,
    input             reload_load,
    input             push_pending,
    input             read_done,
    input      [31:0] read_data,
    output            write_commit,
    output            read_request,
    output     [3:0]  read_select
);

    localparam SIZE_WORD     = 3'b010;
    localparam SELECT_CTRL   = 4'd0;
    localparam SELECT_POLICY = 4'd1;
    localparam SELECT_LAST   = 4'd9;

    localparam PHASE_START   = 2'd0;
    localparam PHASE_ERROR   = 2'd1;
    localparam PHASE_PUSH    = 2'd2;
    localparam PHASE_READ    = 2'd3;

    // ========================================================================
    // Address phase
    // ========================================================================

    // These registers have no reset. They must capture a transfer whose
    // address phase falls in the cycles before the reset synchronizer
    // releases. While hresetn is low the slave is ready and the manager
    // drives IDLE, so the first edge of every reset clears address_valid.
    reg       address_valid;
    reg       address_write;
    reg       address_error;
    reg [3:0] address_select;

    wire [3:0] select_in;
    wire       mapped_in;
    wire       read_only_in;

    assign select_in    = ahb_haddr[5:2];
    assign mapped_in    = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (select_in <= SELECT_LAST);
    assign read_only_in = select_in > SELECT_POLICY;

    always @(posedge hclk) begin
        if (ahb_hready) begin
            address_valid  <= ahb_hsel & ahb_htrans[1];
            address_write  <= ahb_hwrite;
            address_error  <= (ahb_hsize != SIZE_WORD) | ~mapped_in | (ahb_hwrite & read_only_in);
            address_select <= select_in;
        end
    end

    // ========================================================================
    // Data phase
    // ========================================================================

    reg  [1:0] phase;
    reg  [1:0] phase_next;
    reg        ready;
    reg        error;
    reg        commit;
    reg        request;
    reg        fast_read;
    reg        slow_read_done;
    wire       configuration;

    assign configuration = address_select <= SELECT_POLICY;

    always @(*) begin
        phase_next     = phase;
        ready          = 1'b0;
        error          = 1'b0;
        commit         = 1'b0;
        request        = 1'b0;
        fast_read      = 1'b0;
        slow_read_done = 1'b0;
        case (phase)
            PHASE_START: begin
                if (!address_valid) begin
                    ready = 1'b1;
                end else if (reload_busy) begin
                    ready = 1'b0;
                end else if (address_error) begin
                    error      = 1'b1;
                    phase_next = PHASE_ERROR;
                end else if (address_write) begin
                    // During a clk reset a write completes at once
                    commit = 1'b1;
                    if (clk_in_reset) begin
                        ready = 1'b1;
                    end else begin
                        phase_next = PHASE_PUSH;
                    end
                end else if (configuration) begin
                    ready     = 1'b1;
                    fast_read = 1'b1;
                end else if (clk_in_reset) begin
                    error      = 1'b1;
                    phase_next = PHASE_ERROR;
                end else begin
                    request    = 1'b1;
                    phase_next = PHASE_READ;
                end
            end
            PHASE_ERROR: begin
                ready      = 1'b1;
                error      = 1'b1;
                phase_next = PHASE_START;
            end
            PHASE_PUSH: begin
                if (!push_pending || clk_in_reset) begin
                    ready      = 1'b1;
                    phase_next = PHASE_START;
                end
            end
            default: begin
                if (read_done) begin
                    ready          = 1'b1;
                    slow_read_done = 1'b1;
                    phase_next     = PHASE_START;
                end else if (clk_in_reset) begin
                    error      = 1'b1;
                    phase_next = PHASE_ERROR;
                end
            end
        endcase
    end

    always @(posedge hclk) begin
        if (!hclk_rst_n) begin
            phase <= PHASE_START;
        end else begin
            phase <= phase_next;
        end
    end

    assign write_commit = commit;
    assign read_request = request;
    assign read_select  = address_select;

    // ========================================================================
    // Configuration registers
    // ========================================================================

    always @(posedge hclk) begin
        if (!hclk_rst_n) begin
            home   <= 7'd0;
            policy <= 16'd0;
        end else if (reload_load) begin
            home   <= read_data[6:0];
            policy <= read_data[22:7];
        end else if (commit) begin
            if (address_select == SELECT_CTRL) begin
                home <= ahb_hwdata[6:0];
            end else begin
                policy <= ahb_hwdata[15:0];
            end
        end
    end

    // ========================================================================
    // Response
    // ========================================================================

    // hresetn itself holds the slave ready while it is low, because the
    // synchronized reset releases two cycles after the pin.
    wire [31:0] configuration_word;

    assign configuration_word = (address_select == SELECT_CTRL) ? {25'd0, home} : {16'd0, policy};

    assign ahb_hrdata    = fast_read ? configuration_word : slow_read_done ? read_data : 32'd0;
    assign ahb_hreadyout = ~hresetn | ready;
    assign ahb_hresp     = hresetn & error;

endmodule
