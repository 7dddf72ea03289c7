// ============================================================================
// grout_dir_tb.sv : self-checking top-level testbench of the directory
// ============================================================================

`timescale 1ns / 1ps

module grout_dir_tb;

    import grout_ref_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real period_ns;
    real hclk_half_ns = 2.0;
    string test_name;
    int seed;
    bit trace;

    logic clk = 0;
    logic hclk = 0;
    logic rst_n = 0;
    logic hresetn = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0666;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace = $test$plusargs("trace");
    end

    initial begin
        #0.1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // hclk starts at an unrelated phase
    initial begin
        #1.37;
        forever #(hclk_half_ns) hclk = ~hclk;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         drive_st_valid;
    logic [12:0]  w_st_addr;
    logic [255:0] w_st_data;
    logic [31:0]  w_st_be;
    logic [6:0]   w_st_src;
    logic         drive_ln_valid [2];
    logic [63:0]  w_ln0_data;
    logic [63:0]  w_ln1_data;
    logic         drive_st_credit;
    logic         drive_pk_credit [2];

    wire          w_st_valid = drive_st_valid & rst_n;
    wire          w_ln0_valid = drive_ln_valid[0] & rst_n;
    wire          w_ln1_valid = drive_ln_valid[1] & rst_n;
    wire          e_st_credit = drive_st_credit & rst_n;
    wire          e_pk0_credit = drive_pk_credit[0] & rst_n;
    wire          e_pk1_credit = drive_pk_credit[1] & rst_n;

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

    logic         ahb_hsel = 0;
    logic [11:0]  ahb_haddr = 0;
    logic [1:0]   ahb_htrans = 0;
    logic         ahb_hwrite = 0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = 0;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire          ahb_hready = ahb_hreadyout;

    wire  [15:0]  scan_out;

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
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // ------------------------------------------------------------------------
    // Message formats
    // ------------------------------------------------------------------------

    localparam [11:0] CTRL      = 12'h000;
    localparam [11:0] POLICY    = 12'h004;
    localparam [11:0] STATUS    = 12'h008;
    localparam [11:0] STORES    = 12'h00C;
    localparam [11:0] REGISTERS = 12'h010;
    localparam [11:0] RELEASES  = 12'h014;
    localparam [11:0] PACKETS   = 12'h018;
    localparam [11:0] ACKS      = 12'h01C;
    localparam [11:0] COMPLETES = 12'h020;
    localparam [11:0] ERRORS    = 12'h024;

    function automatic [63:0] message_register(int tile, int line);
        message_register = '0;
        message_register[63:62] = 2'b00;
        message_register[61:55] = tile[6:0];
        message_register[11:0] = line[11:0];
    endfunction

    function automatic [63:0] message_release(int tile, int tag);
        message_release = '0;
        message_release[63:62] = 2'b01;
        message_release[61:55] = tile[6:0];
        message_release[39:32] = tag[7:0];
    endfunction

    function automatic [63:0] message_ack(int tile, int context_id);
        message_ack = '0;
        message_ack[63:62] = 2'b10;
        message_ack[61:55] = tile[6:0];
        message_ack[44:40] = context_id[4:0];
    endfunction

    function automatic [63:0] message_unknown(int filler);
        message_unknown = {2'b11, 30'h0, filler[31:0]};
    endfunction

    // Line of bank b, dirty word w, bit position i in that word
    function automatic int line_of(int bank, int word, int position);
        return (word << 8) | (position << 2) | bank;
    endfunction

    // ------------------------------------------------------------------------
    // Shared state
    // ------------------------------------------------------------------------

    grout_ref_model model;

    longint cycle = 0;
    int     watchdog_cycles = 60000;

    typedef struct {
        bit [12:0]  addr;
        bit [255:0] data;
        bit [31:0]  be;
        bit [6:0]   src;
        longint     not_before;
        bit         exact;
        longint     sent;
    } store_t;

    typedef struct {
        bit [63:0] data;
        longint    not_before;
        bit        exact;
    } message_t;

    typedef struct {
        longint due;
        int     tile;
        int     context_id;
    } ack_t;

    store_t   store_queue [$];
    store_t   store_expect [$];
    message_t lane_queue [2][$];
    ack_t     ack_pending [$];
    ack_t     ack_held [$];

    // Mesh stop credits, usable a set number of cycles after their pulse
    int store_credits;
    int lane_credits [2];
    int store_usable;
    int lane_usable [2];
    longint store_credit_due [$];
    longint lane_credit_due [2][$];
    int store_credit_lag = 0;
    int lane_credit_lag = 0;
    int store_grants;
    int lane_grants [2];
    longint reset_rise_cycle;
    longint first_grant_cycle;

    // Scratchpad
    int     scratch_used;
    longint scratch_free [$];
    int     scratch_owed;
    longint scratch_pulses [$];
    int     scratch_delay = 2;
    bit     scratch_stall = 0;

    // Injection port, one per packet lane
    int     inject_used [2];
    longint inject_free [2][$];
    int     inject_owed [2];
    int     inject_delay [2] = '{2, 2};
    bit     inject_stall [2] = '{0, 0};

    // Sharer tiles
    int ack_delay = 6;
    bit ack_hold = 0;
    int ack_lane_mode = 0;
    bit ack_lane_next = 0;

    // Requesters
    bit     requester_busy [128];
    int     requester_tag [128];
    longint complete_cycle [128];

    // Shares of drawn stores with no byte enable and with exactly one
    int zero_enable_percent = 0;

    // Expected register contents
    bit [31:0] expect_ctrl;
    bit [31:0] expect_policy;
    int        expect_message_errors;
    int        expect_ack_errors;
    bit        config_write_busy;

    // Figures
    longint total_stores_out;
    longint total_packets;
    longint total_acks_sent;
    longint total_registers_sent;
    int     store_latency_max;

    // Packet spacing of one context, lane 0 credit pulses
    int     gap_context = -1;
    longint gap_first;
    longint gap_last;
    longint gap_max;
    bit     credit_record = 0;
    longint credit_pulses [$];

    // Packets per line and tile since reset
    int     packet_count [int];

    int     rst_low_edges;

    // ------------------------------------------------------------------------
    // clk domain: neighbours, monitors and checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : clk_side
        longint now;
        now = cycle;

        // Every valid and credit is low from the moment rst_n falls. The
        // first edges from power-up are not judged, because the reset
        // synchronizer sees no falling edge there.
        if (!rst_n) begin
            if (now >= 3) begin
                if (e_st_valid || e_pk0_valid || e_pk1_valid)
                    fail(now, "east valid while rst_n is low");
                if (w_st_credit || w_ln0_credit || w_ln1_credit)
                    fail(now, "west credit while rst_n is low");
            end
            if (rst_low_edges == 0) begin
                neighbours_reset();
                model.reset_clk(now);
            end
            rst_low_edges++;
        end else begin
            if (rst_low_edges > 0)
                reset_rise_cycle = now;
            rst_low_edges = 0;
            east_side(now);
            west_credits(now);
            neighbours(now);
            west_side(now);
        end

        drive_next(now);
        if (now > watchdog_cycles)
            fail(now, $sformatf("watchdog: %s still running", test_name));
        cycle = cycle + 1;
    end

    task automatic neighbours_reset();
        store_queue.delete();
        store_expect.delete();
        lane_queue[0].delete();
        lane_queue[1].delete();
        ack_pending.delete();
        ack_held.delete();
        store_credits = 0;
        lane_credits[0] = 0;
        lane_credits[1] = 0;
        store_usable = 0;
        lane_usable[0] = 0;
        lane_usable[1] = 0;
        store_credit_due.delete();
        lane_credit_due[0].delete();
        lane_credit_due[1].delete();
        store_grants = 0;
        lane_grants[0] = 0;
        lane_grants[1] = 0;
        first_grant_cycle = -1;
        scratch_used = 0;
        scratch_free.delete();
        scratch_owed = 0;
        scratch_pulses.delete();
        for (int lane = 0; lane < 2; lane++) begin
            inject_used[lane] = 0;
            inject_free[lane].delete();
            inject_owed[lane] = 0;
        end
        for (int tile = 0; tile < 128; tile++)
            requester_busy[tile] = 0;
        packet_count.delete();
    endtask

    task automatic east_side(longint now);
        logic       valid [2];
        logic [63:0] data [2];
        valid[0] = e_pk0_valid;
        valid[1] = e_pk1_valid;
        data[0] = e_pk0_data;
        data[1] = e_pk1_data;

        // Scratchpad
        if (e_st_valid) begin
            store_t expected;
            int latency;
            scratch_used++;
            if (scratch_used > 16)
                fail(now, "scratchpad overrun: 17 stores held");
            scratch_free.push_back(now + scratch_delay);
            total_stores_out++;
            model.stores_out++;
            if (store_expect.size() == 0) begin
                fail(now, $sformatf("store %h left east with none outstanding", e_st_addr));
            end else begin
                expected = store_expect.pop_front();
                latency = int'(now - expected.sent);
                if (e_st_addr != expected.addr || e_st_data != expected.data ||
                    e_st_be != expected.be)
                    fail(now, $sformatf("store to %h left east as %h, changed or out of order",
                                        expected.addr, e_st_addr));
                if (latency > store_latency_max)
                    store_latency_max = latency;
                if (latency > 5)
                    fail(now, $sformatf("store latency %0d cycles, limit 5", latency));
                else if (latency != 4)
                    fail(now, $sformatf("store latency %0d cycles, the interface gives 4", latency));
            end
        end
        if (store_expect.size() > 0 && now - store_expect[0].sent > 5)
            fail(now, $sformatf("store to %h not on the east pins after 5 cycles",
                                store_expect[0].addr));

        // Injection port and sharer tiles
        for (int lane = 0; lane < 2; lane++) begin
            if (valid[lane]) begin
                if (trace)
                    $display("cycle %0d east lane %0d %h", now, lane, data[lane]);
                inject_used[lane]++;
                if (inject_used[lane] > 8)
                    fail(now, $sformatf("packet lane %0d overrun: 9 packets held", lane));
                inject_free[lane].push_back(now + inject_delay[lane]);
                model.packet_out(now, data[lane]);
                if (data[lane][63:62] == 2'b10) begin
                    requester_busy[data[lane][61:55]] = 0;
                    complete_cycle[data[lane][61:55]] = now;
                end else begin
                    ack_t ack;
                    ack.due = now + ack_delay;
                    ack.tile = data[lane][61:55];
                    ack.context_id = data[lane][44:40];
                    if (ack_hold)
                        ack_held.push_back(ack);
                    else
                        ack_pending.push_back(ack);
                    total_packets++;
                    if (packet_count.exists(data[lane][11:0] * 128 + ack.tile))
                        packet_count[data[lane][11:0] * 128 + ack.tile]++;
                    else
                        packet_count[data[lane][11:0] * 128 + ack.tile] = 1;
                    if (ack.context_id == gap_context) begin
                        if (gap_last >= 0 && now - gap_last > gap_max)
                            gap_max = now - gap_last;
                        if (gap_last < 0)
                            gap_first = now;
                        gap_last = now;
                    end
                end
            end
        end
    endtask

    task automatic west_credits(longint now);
        if (w_st_credit && store_grants >= 16) begin
            if (scratch_pulses.size() == 0 || scratch_pulses[0] > now - 4)
                fail(now, "store credit passed on less than 4 cycles after its scratchpad pulse");
            else
                void'(scratch_pulses.pop_front());
        end
        if (w_st_credit) begin
            store_credits++;
            store_credit_due.push_back(now + store_credit_lag);
            store_grants++;
            if (first_grant_cycle < 0)
                first_grant_cycle = now;
            if (store_credits > 16)
                fail(now, "store credit overrun: 17 credits granted");
        end
        if (w_ln0_credit && credit_record)
            credit_pulses.push_back(now);
        if (w_ln0_credit) begin
            lane_credits[0]++;
            lane_credit_due[0].push_back(now + lane_credit_lag);
            lane_grants[0]++;
            if (first_grant_cycle < 0)
                first_grant_cycle = now;
            if (lane_credits[0] > 16)
                fail(now, "lane 0 credit overrun: 17 credits granted");
        end
        if (w_ln1_credit) begin
            lane_credits[1]++;
            lane_credit_due[1].push_back(now + lane_credit_lag);
            lane_grants[1]++;
            if (first_grant_cycle < 0)
                first_grant_cycle = now;
            if (lane_credits[1] > 16)
                fail(now, "lane 1 credit overrun: 17 credits granted");
        end
    endtask

    task automatic neighbours(longint now);
        // Scratchpad frees
        while (!scratch_stall && scratch_free.size() > 0 && scratch_free[0] <= now) begin
            void'(scratch_free.pop_front());
            scratch_owed++;
        end

        // Injection port frees
        for (int lane = 0; lane < 2; lane++) begin
            while (!inject_stall[lane] && inject_free[lane].size() > 0 &&
                   inject_free[lane][0] <= now) begin
                void'(inject_free[lane].pop_front());
                inject_owed[lane]++;
            end
        end

        // Sharer acknowledgments onto the lanes
        while (ack_pending.size() > 0 && ack_pending[0].due <= now) begin
            ack_t ack = ack_pending.pop_front();
            queue_message(ack_lane(), message_ack(ack.tile, ack.context_id), 0, 0);
        end
    endtask

    function automatic int ack_lane();
        case (ack_lane_mode)
            1: return 0;
            2: return 1;
            3: return $urandom_range(1);
            default: begin
                ack_lane_next = !ack_lane_next;
                return ack_lane_next;
            end
        endcase
    endfunction

    task automatic west_side(longint now);
        logic        valid [2];
        logic [63:0] data [2];
        valid[0] = w_ln0_valid;
        valid[1] = w_ln1_valid;
        data[0] = w_ln0_data;
        data[1] = w_ln1_data;

        if (w_st_valid)
            model.store_in(now, w_st_addr, w_st_be);
        if (trace && w_st_valid)
            $display("cycle %0d store line %0d enables %h", now, w_st_addr[12:1], w_st_be);

        // Registrations come before a RELEASE of the same cycle
        for (int lane = 0; lane < 2; lane++) begin
            if (valid[lane] && data[lane][63:62] == 2'b00) begin
                model.register_in(now, data[lane][11:0], data[lane][61:55]);
                total_registers_sent++;
            end
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (trace && valid[lane])
                $display("cycle %0d west lane %0d %h", now, lane, data[lane]);
            if (valid[lane] && data[lane][63:62] == 2'b01)
                model.release_in(now, data[lane][61:55], data[lane][39:32], east_credits_free());
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (valid[lane] && data[lane][63:62] == 2'b10) begin
                model.ack_in(now, data[lane][44:40]);
                total_acks_sent++;
            end
            if (valid[lane] && data[lane][63:62] == 2'b11)
                model.unknown_message(now);
        end
    endtask

    function automatic bit east_credits_free();
        return inject_used[0] == 0 && inject_used[1] == 0 && !inject_stall[0] && !inject_stall[1];
    endfunction

    // Drives for the next cycle
    task automatic drive_next(longint now);
        longint next = now + 1;

        drive_st_valid <= 0;
        drive_ln_valid[0] <= 0;
        drive_ln_valid[1] <= 0;
        drive_st_credit <= 0;
        drive_pk_credit[0] <= 0;
        drive_pk_credit[1] <= 0;
        if (!rst_n)
            return;

        if (scratch_owed > 0) begin
            scratch_owed--;
            scratch_used--;
            scratch_pulses.push_back(next);
            drive_st_credit <= 1;
        end
        for (int lane = 0; lane < 2; lane++) begin
            if (inject_owed[lane] > 0) begin
                inject_owed[lane]--;
                inject_used[lane]--;
                drive_pk_credit[lane] <= 1;
            end
        end

        while (store_credit_due.size() > 0 && store_credit_due[0] <= now) begin
            void'(store_credit_due.pop_front());
            store_usable++;
        end
        for (int lane = 0; lane < 2; lane++) begin
            while (lane_credit_due[lane].size() > 0 && lane_credit_due[lane][0] <= now) begin
                void'(lane_credit_due[lane].pop_front());
                lane_usable[lane]++;
            end
        end

        if (store_queue.size() > 0 && store_queue[0].not_before <= next) begin
            if (store_queue[0].exact && (store_queue[0].not_before < next || store_usable == 0))
                fail(now, "bench could not send a store in its planned cycle");
            if (store_usable > 0) begin
                store_t entry = store_queue.pop_front();
                store_usable--;
                store_credits--;
                entry.sent = next;
                store_expect.push_back(entry);
                drive_st_valid <= 1;
                w_st_addr <= entry.addr;
                w_st_data <= entry.data;
                w_st_be <= entry.be;
                w_st_src <= entry.src;
            end
        end

        for (int lane = 0; lane < 2; lane++) begin
            if (lane_queue[lane].size() > 0 && lane_queue[lane][0].not_before <= next) begin
                if (lane_queue[lane][0].exact &&
                    (lane_queue[lane][0].not_before < next || lane_usable[lane] == 0))
                    fail(now, $sformatf("bench could not send %h on lane %0d in cycle %0d, credits %0d",
                                        lane_queue[lane][0].data, lane, lane_queue[lane][0].not_before,
                                        lane_usable[lane]));
                if (lane_usable[lane] > 0) begin
                    message_t entry = lane_queue[lane].pop_front();
                    lane_usable[lane]--;
                    lane_credits[lane]--;
                    drive_ln_valid[lane] <= 1;
                    if (lane == 0)
                        w_ln0_data <= entry.data;
                    else
                        w_ln1_data <= entry.data;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // hclk domain checks
    // ------------------------------------------------------------------------

    bit hresetn_previous;

    always @(posedge hclk) begin
        if (!hresetn && !hresetn_previous) begin
            if (!ahb_hreadyout || ahb_hresp)
                fail(cycle, "AHB slave not ready and OKAY while hresetn is low");
        end
        hresetn_previous = hresetn;
    end

    // ------------------------------------------------------------------------
    // Stimulus tasks
    // ------------------------------------------------------------------------

    task automatic queue_store(bit [12:0] addr, longint not_before = 0, bit exact = 0);
        store_t entry;
        entry.addr = addr;
        entry.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        entry.be = $urandom;
        if (zero_enable_percent > 0) begin
            int draw = $urandom_range(99);
            if (draw < zero_enable_percent)
                entry.be = '0;
            else if (draw < 2 * zero_enable_percent)
                entry.be = 32'd1 << $urandom_range(31);
        end
        entry.src = $urandom;
        entry.not_before = not_before;
        entry.exact = exact;
        entry.sent = 0;
        store_queue.push_back(entry);
    endtask

    task automatic store_line(int line, longint not_before = 0, bit exact = 0);
        queue_store({line[11:0], 1'($urandom)}, not_before, exact);
    endtask

    task automatic store_enables(int line, bit [31:0] enables, longint not_before = 0,
                                 bit exact = 0);
        store_line(line, not_before, exact);
        store_queue[$].be = enables;
    endtask

    task automatic queue_message(int lane, bit [63:0] data, longint not_before = 0, bit exact = 0);
        message_t entry;
        entry.data = data;
        entry.not_before = not_before;
        entry.exact = exact;
        lane_queue[lane].push_back(entry);
    endtask

    task automatic register_line(int lane, int tile, int line, longint not_before = 0,
                                 bit exact = 0);
        queue_message(lane, message_register(tile, line), not_before, exact);
    endtask

    task automatic release_from(int lane, int tile, longint not_before = 0, bit exact = 0);
        if (requester_busy[tile])
            fail(cycle, $sformatf("bench sent a second RELEASE from tile %0d", tile));
        requester_busy[tile] = 1;
        requester_tag[tile] = (requester_tag[tile] + 1) % 256;
        queue_message(lane, message_release(tile, requester_tag[tile]), not_before, exact);
    endtask

    function automatic int free_requester(int first);
        for (int step = 0; step < 128; step++) begin
            int tile = (first + step) % 128;
            if (!requester_busy[tile])
                return tile;
        end
        return -1;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit west_idle();
        return store_queue.size() == 0 && lane_queue[0].size() == 0 && lane_queue[1].size() == 0;
    endfunction

    function automatic bit everything_idle();
        return west_idle() && store_expect.size() == 0 && ack_pending.size() == 0 &&
               ack_held.size() == 0 && model.quiet() && scratch_used == 0 &&
               inject_used[0] == 0 && inject_used[1] == 0 && store_credits == 16 &&
               lane_credits[0] == 16 && lane_credits[1] == 16;
    endfunction

    task automatic wait_west_idle(int limit = 4000);
        int waited = 0;
        while (!west_idle()) begin
            @(posedge clk);
            waited++;
            if (waited > limit)
                fail(cycle, "west queues did not drain");
        end
    endtask

    // Every message answered, every credit back home
    task automatic wait_idle(int limit = 8000);
        int waited = 0;
        while (!everything_idle()) begin
            @(posedge clk);
            waited++;
            if (waited > limit)
                fail(cycle, $sformatf("not idle after %0d cycles: %0d releases in flight, credits %0d %0d %0d, %0d held",
                                      limit, model.in_flight(), store_credits, lane_credits[0],
                                      lane_credits[1], inject_used[0] + inject_used[1]));
        end
        wait_cycles(4);
        if (!config_write_busy) begin
            model.set_home(expect_ctrl[6:0]);
            model.set_policy(expect_policy[15:0]);
        end
    endtask

    task automatic release_held_acks();
        while (ack_held.size() > 0) begin
            ack_t ack = ack_held.pop_front();
            ack.due = 0;
            ack_pending.push_back(ack);
        end
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    int last_waits;

    // A transfer cut off by hresetn returns as an error. The master drives
    // and samples at the falling edge of hclk, because the simulator runs
    // this task's assignments as blocking ones.
    task automatic ahb_transfer(input bit write, input [11:0] address, input [2:0] size,
                                input [31:0] wdata, output [31:0] rdata, output bit error,
                                output int waits);
        int limit = 3000;
        bit response_first = 0;
        bit ready;
        error = 0;
        waits = 0;
        rdata = 0;

        // Address phase
        @(negedge hclk);
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = address;
        ahb_hsize = size;
        forever begin
            ready = ahb_hready;
            @(negedge hclk);
            if (!hresetn) begin
                ahb_idle();
                error = 1;
                return;
            end
            if (ready)
                break;
        end

        // Data phase
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
        ahb_hwdata = wdata;
        forever begin
            if (ahb_hreadyout)
                break;
            response_first = ahb_hresp;
            waits++;
            if (waits > limit)
                fail(cycle, $sformatf("AHB transfer to %h waited %0d cycles", address, waits));
            @(negedge hclk);
            if (!hresetn) begin
                error = 1;
                return;
            end
        end
        error = ahb_hresp;
        rdata = ahb_hrdata;
        @(posedge hclk);
        if (trace)
            $display("cycle %0d AHB %s %h size %0d: data %h resp %0d after %0d waits", cycle,
                     write ? "write" : "read", address, size, write ? wdata : rdata, error, waits);
        if (error && (waits == 0 || !response_first))
            fail(cycle, $sformatf("AHB ERROR to %h without its two-cycle response", address));
        last_waits = waits;
    endtask

    task automatic ahb_idle();
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
    endtask

    // expect_error 2 accepts either answer
    task automatic ahb_write(input [11:0] address, input [31:0] value, input int expect_error = 0);
        bit [31:0] unused;
        bit error;
        int waits;
        bit quiet_before = model.quiet();
        if (address == CTRL || address == POLICY)
            config_write_busy = 1;
        if (address == CTRL)
            model.allow_home(value[6:0]);
        if (address == POLICY)
            model.allow_policy(value[15:0]);
        ahb_transfer(1, address, 3'b010, value, unused, error, waits);
        if (expect_error != 2 && error != expect_error)
            fail(cycle, $sformatf("AHB write to %h answered %s", address, error ? "ERROR" : "OKAY"));
        if (!error && address == CTRL)
            expect_ctrl = value & 32'h7f;
        if (!error && address == POLICY)
            expect_policy = value & 32'hffff;

        // With nothing in flight, the clk side must use the value at once
        if (!error && quiet_before && model.quiet() && rst_n) begin
            model.set_home(expect_ctrl[6:0]);
            model.set_policy(expect_policy[15:0]);
        end
        config_write_busy = 0;
    endtask

    task automatic ahb_read(input [11:0] address, output [31:0] value, input bit expect_error = 0);
        bit error;
        int waits;
        ahb_transfer(0, address, 3'b010, 0, value, error, waits);
        if (error != expect_error)
            fail(cycle, $sformatf("AHB read of %h answered %s", address, error ? "ERROR" : "OKAY"));
        if ((address == CTRL || address == POLICY) && waits != 0 && hresetn_settled)
            fail(cycle, $sformatf("AHB read of %h took %0d wait states", address, waits));
    endtask

    bit hresetn_settled = 1;

    task automatic ahb_expect(input [11:0] address, input [31:0] value);
        bit [31:0] actual;
        ahb_read(address, actual);
        if (actual != value)
            fail(cycle, $sformatf("register %h reads %h, expected %h", address, actual, value));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic hold_reset(bit clk_reset, bit hclk_reset);
        // Keep the assertion off the clk edge, where its order against the
        // monitor is not defined
        #0.05;
        if (clk_reset)
            rst_n = 0;
        if (hclk_reset) begin
            hresetn = 0;
            hresetn_settled = 0;
        end
        if (clk_reset)
            config_write_busy = 0;
        fork
            begin
                repeat (clk_reset ? 16 : 4) @(posedge clk);
            end
            begin
                repeat (4) @(posedge hclk);
            end
        join
        #(0.05 + $urandom_range(1000) / 1000.0);
        if (clk_reset)
            rst_n = 1;
        if (hclk_reset)
            hresetn = 1;
    endtask

    // Up to 300 cycles to ready, then the initial grants one per cycle
    task automatic wait_ready();
        int waited = 0;
        while (store_credits < 16 || lane_credits[0] < 16 || lane_credits[1] < 16) begin
            @(posedge clk);
            waited++;
            if (waited > 400)
                fail(cycle, $sformatf("not ready 400 cycles after rst_n: credits %0d %0d %0d",
                                      store_credits, lane_credits[0], lane_credits[1]));
        end
        if (first_grant_cycle - reset_rise_cycle > 302)
            fail(cycle, $sformatf("first credit %0d cycles after rst_n rose, ready limit 300",
                                  first_grant_cycle - reset_rise_cycle));
    endtask

    task automatic wait_hclk_load();
        bit [31:0] value;
        ahb_read(CTRL, value);
        hresetn_settled = 1;
    endtask

    // ------------------------------------------------------------------------
    // Register checks
    // ------------------------------------------------------------------------

    int contexts = 16;

    task automatic check_status_idle();
        bit [31:0] status;
        ahb_read(STATUS, status);
        if (!status[0])
            fail(cycle, $sformatf("STATUS %h: not ready", status));
        if (status[8:3] != contexts)
            fail(cycle, $sformatf("STATUS %h: %0d free contexts, expected %0d",
                                  status, status[8:3], contexts));
        if (status[10:9] != 0)
            fail(cycle, $sformatf("STATUS %h: a release waits while idle", status));
        if (model.open_known && status[2:1] != model.open_epoch)
            fail(cycle, $sformatf("STATUS %h: open epoch %0d, expected %0d",
                                  status, status[2:1], model.open_epoch));
    endtask

    task automatic check_counters();
        ahb_expect(STORES, 32'(model.stores_out));
        ahb_expect(REGISTERS, 32'(model.registers_in));
        ahb_expect(RELEASES, 32'(model.releases_in));
        ahb_expect(PACKETS, 32'(model.packets_out));
        ahb_expect(ACKS, 32'(model.acks_in));
        ahb_expect(COMPLETES, 32'(model.completes_out));
        ahb_expect(ERRORS, {16'(expect_ack_errors > 65535 ? 65535 : expect_ack_errors),
                            16'(expect_message_errors > 65535 ? 65535 : expect_message_errors)});
    endtask

    task automatic clear_expectations();
        expect_message_errors = 0;
        expect_ack_errors = 0;
    endtask

    // ------------------------------------------------------------------------
    // Run set-up and close
    // ------------------------------------------------------------------------

    task automatic start_run(bit [6:0] home, bit [15:0] policy);
        bit [31:0] status;
        expect_ctrl = 0;
        expect_policy = 0;
        model.set_home(0);
        model.set_policy(0);
        clear_expectations();
        hold_reset(1, 1);
        wait_hclk_load();
        wait_ready();
        ahb_read(STATUS, status);
        contexts = status[8:3];
        if (contexts < 8 || contexts > 32) begin
            fail(cycle, $sformatf("STATUS %h gives %0d free contexts after reset", status, contexts));
            contexts = 16;
        end
        model.contexts = contexts;
        ahb_write(CTRL, home);
        ahb_write(POLICY, policy);
        model.set_home(home);
        model.set_policy(policy);
    endtask

    task automatic finish_run();
        wait_idle();
        check_counters();
        check_status_idle();
        wait_cycles(2);
        $display("%s: %0d cycles, %0d stores, %0d registrations, %0d releases, %0d packets, %0d ACKs",
                 test_name, cycle, total_stores_out, total_registers_sent, model.releases_in,
                 total_packets, total_acks_sent);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic print_figure(string name, longint value);
        $display("FIGURE %s %0d", name, value);
    endtask

    // ------------------------------------------------------------------------
    // Common scenario pieces
    // ------------------------------------------------------------------------

    // One sharer per line, registered long enough ago to be outside any fence
    task automatic release_one_line(int line, int requester, int lane);
        longint at;
        wait_idle();
        at = cycle + 4;
        store_line(line, at, 1);
        release_from(lane, requester, at + 1, 1);
        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Background traffic
    // ------------------------------------------------------------------------

    bit traffic_on;

    task automatic traffic(int cycles, int store_percent, int register_percent,
                           int release_percent, int line_base, int line_span,
                           int release_limit = 32);
        traffic_on = 1;
        repeat (cycles) begin
            @(posedge clk);
            if (!traffic_on)
                break;
            if (!rst_n || store_credits == 0 && lane_credits[0] == 0 && lane_credits[1] == 0)
                continue;
            if (store_queue.size() < 3 && $urandom_range(99) < store_percent)
                store_line(line_base + $urandom_range(line_span - 1));
            for (int lane = 0; lane < 2; lane++) begin
                if (lane_queue[lane].size() < 3 && $urandom_range(99) < register_percent)
                    register_line(lane, $urandom_range(99), line_base + $urandom_range(line_span - 1));
            end
            if ($urandom_range(999) < release_percent * 10 && model.in_flight() < release_limit) begin
                int tile = free_requester(100 + $urandom_range(27));
                if (tile >= 100)
                    release_from($urandom_range(1), tile);
            end
        end
        traffic_on = 0;
    endtask

    task automatic wait_packets(longint count, int limit = 4000);
        int waited = 0;
        while (total_packets < count) begin
            @(posedge clk);
            waited++;
            if (waited > limit)
                fail(cycle, $sformatf("%0d of %0d packets after %0d cycles",
                                      total_packets, count, limit));
        end
    endtask

    // ------------------------------------------------------------------------
    // Test workload
    // ------------------------------------------------------------------------

    task automatic test_workload();
        int     lines = 128;
        int     registrations = 3000;
        longint start_cycle;
        longint start_count;
        longint packets_before;
        longint stores_rate;
        longint registers_rate;
        longint packets_rate;
        longint acks_rate;
        int     probe_line [8];

        watchdog_cycles = 60000;
        start_run(7'h15, 16'h0000);
        inject_delay = '{1, 1};
        ack_delay = 4;

        // Stores every cycle, registrations at full lane rate. The credit
        // round trips outside the directory are the longest that the
        // interface allows for full rate: 8 cycles for stores, 12 for lanes.
        scratch_delay = 3;
        store_credit_lag = 3;
        lane_credit_lag = 11;
        for (int i = 0; i < registrations / 2; i++)
            store_line(i % lines);
        for (int j = 0; j < registrations; j++)
            register_line(j % 2, j / lines, j % lines);

        wait_cycles(100);
        print_figure("store_start_ns", $time);
        start_cycle = cycle;
        start_count = total_stores_out;
        packets_before = total_registers_sent;
        wait_cycles(1000);
        print_figure("store_end_ns", $time);
        stores_rate = (total_stores_out - start_count) * 1000 / (cycle - start_cycle);
        registers_rate = (total_registers_sent - packets_before) * 1000 / (cycle - start_cycle);
        wait_west_idle();
        wait_idle();
        scratch_delay = 1;
        store_credit_lag = 0;
        lane_credit_lag = 0;

        // Expansion over the registered lines, ACKs held. The injection
        // port returns each credit 5 cycles after its packet, the longest
        // return at which a lane keeps one packet per cycle.
        inject_delay = '{4, 4};
        ack_hold = 1;
        packets_before = total_packets;
        release_from(0, 120);
        wait_packets(packets_before + 1);
        wait_cycles(100);
        print_figure("packet_start_ns", $time);
        start_cycle = cycle;
        start_count = total_packets;
        wait_cycles(1000);
        print_figure("packet_end_ns", $time);
        packets_rate = (total_packets - start_count) * 1000 / (cycle - start_cycle);
        wait_packets(packets_before + registrations);
        wait_cycles(20);
        if (total_packets != packets_before + registrations)
            fail(cycle, $sformatf("expansion sent %0d packets for %0d registrations",
                                  total_packets - packets_before, registrations));
        inject_delay = '{1, 1};

        // Held ACKs at full lane rate
        ack_hold = 0;
        release_held_acks();
        wait_cycles(100);
        print_figure("ack_start_ns", $time);
        start_cycle = cycle;
        start_count = total_acks_sent;
        wait_cycles(1000);
        print_figure("ack_end_ns", $time);
        acks_rate = (total_acks_sent - start_count) * 1000 / (cycle - start_cycle);
        wait_idle();

        // Uncontended releases
        for (int i = 0; i < 8; i++) begin
            probe_line[i] = line_of(i % 4, 8 + i, 5 * i + 3);
            register_line(i % 2, 30 + i, probe_line[i]);
        end
        wait_west_idle();
        wait_cycles(80);
        for (int i = 0; i < 8; i++)
            release_one_line(probe_line[i], 121 + i % 4, i % 2);
        if (model.uncontended_releases < 8)
            fail(cycle, $sformatf("only %0d of 8 latency releases were uncontended",
                                  model.uncontended_releases));

        print_figure("store_per_kcycle", stores_rate);
        print_figure("packet_per_kcycle", packets_rate);
        print_figure("ack_per_kcycle", acks_rate);
        print_figure("register_per_kcycle", registers_rate);
        print_figure("store_latency_cycles", store_latency_max);
        print_figure("release_latency_cycles", model.release_latency_max);
        print_figure("cycles", cycle);

        // Partition checks, which the partitions' own mutant runs also use
        check_dense_vectors();
        for (int bank = 0; bank < 4; bank++)
            check_deep_fence(bank);
        check_address_bits();
        for (int round = 0; round < 4; round++)
            check_walk_beside_merges(round);
        check_every_context();
        check_dense_dirty_words();
        check_walk_rate_after_reset();
        check_random_phases(3);
    endtask

    // ------------------------------------------------------------------------
    // Partition checks
    // ------------------------------------------------------------------------

    // Sharer vectors from one tile to all 128, in four overlapping releases
    task automatic check_dense_vectors();
        int         line [64];
        bit [127:0] sharers;
        int         expected = 0;
        longint     packets_before = total_packets;

        ack_delay = 3;
        ack_lane_mode = 3;
        for (int i = 0; i < 64; i++) begin
            line[i] = line_of(i % 4, i / 4, (5 * i + 1) % 64);
            case (i % 8)
                0: sharers = '1;
                1: sharers = 128'd1 << (127 - i / 8);
                2: sharers = {64{2'b01}} << (i / 8);
                3: sharers = {32'hffff_ffff, 96'd0};
                4: sharers = {96'd0, 32'hffff_ffff} << (i / 8);
                default: begin
                    for (int tile = 0; tile < 128; tile++)
                        sharers[tile] = $urandom_range(99) < 12 * (i % 8);
                end
            endcase
            for (int tile = 0; tile < 128; tile++) begin
                if (sharers[tile]) begin
                    register_line(tile % 2, tile, line[i]);
                    expected++;
                end
            end
        end
        wait_west_idle(12000);
        wait_cycles(70);
        for (int group = 0; group < 4; group++) begin
            for (int i = 16 * group; i < 16 * group + 16; i++)
                store_line(line[i]);
            wait_west_idle();
            release_from(group % 2, 124 + group);
            wait_cycles(40);
        end
        wait_idle(12000);
        if (total_packets - packets_before != expected)
            fail(cycle, $sformatf("dense vectors sent %0d packets for %0d registrations",
                                  total_packets - packets_before, expected));
        ack_lane_mode = 0;
    endtask

    // A fenced REGISTER behind a full bank queue gets its packet. The fillers
    // all use even macros, so the bank merges one every other cycle and the
    // walk reaches the line long before the last REGISTER is merged.
    task automatic check_deep_fence(int bank);
        int     line = line_of(bank, 1, 0);
        int     filler [11];
        longint at;

        ack_delay = 4;
        for (int i = 0; i < 11; i++) begin
            filler[i] = line_of(bank, 2, 2 * i);
            store_line(filler[i]);
        end
        store_line(line);
        wait_idle();
        at = cycle + 4;
        for (int step = 0; step < 11; step++) begin
            register_line(0, 2 * step, filler[step], at + step, 1);
            register_line(1, 2 * step + 1, filler[10 - step], at + step, 1);
        end
        for (int k = -2; k <= 4; k++) begin
            if (k == 0)
                release_from(0, 100 + bank, at + 13, 1);
            register_line(k & 1 ? 0 : 1, 42 + k, line, at + 13 + k, 1);
        end
        wait_idle();
    endtask

    // Each sharer word address bit on every macro of every bank: lines that
    // differ in one bit have their own sharer. A second release over the
    // same lines then finds the UPDATE regions' sharers kept and the
    // INVALIDATE regions' sharers cleared.
    task automatic check_address_bits();
        int        line [4][4][9];
        bit [15:0] policy = 16'h0014;
        int        kept = 0;
        longint    packets_before;

        ack_delay = 2;
        ahb_write(POLICY, policy);
        for (int bank = 0; bank < 4; bank++) begin
            for (int macro = 0; macro < 4; macro++) begin
                line[bank][macro][0] = line_of(bank, 0, macro);
                for (int bit_number = 0; bit_number < 4; bit_number++)
                    line[bank][macro][1 + bit_number] = line_of(bank, 0, macro | (4 << bit_number));
                for (int bit_number = 0; bit_number < 4; bit_number++)
                    line[bank][macro][5 + bit_number] = line_of(bank, 1 << bit_number, macro);
                for (int j = 0; j < 9; j++) begin
                    register_line(j % 2, 10 * j + (4 * bank + macro) % 10, line[bank][macro][j]);
                    if (policy[line[bank][macro][j] >> 8])
                        kept++;
                end
            end
        end
        wait_west_idle();
        wait_cycles(70);
        for (int pass = 0; pass < 2; pass++) begin
            foreach (line[bank, macro, j])
                store_line(line[bank][macro][j]);
            wait_west_idle();
            packets_before = total_packets;
            release_from(pass, 110);
            wait_idle();
            if (pass == 0 && total_packets - packets_before != 144)
                fail(cycle, $sformatf("address bit lines sent %0d packets, 144 expected",
                                      total_packets - packets_before));
            if (pass == 1 && total_packets - packets_before != kept)
                fail(cycle, $sformatf("second release sent %0d packets, %0d UPDATE sharers kept",
                                      total_packets - packets_before, kept));
        end
        ahb_write(POLICY, 0);
    endtask

    // A walk on bank 0 beside a merge stream on the same macro, with the
    // next epoch closed in the middle of the walk. Its fence is met, so ops
    // and merges alternate on the macro, a packet and a merge every four
    // cycles, and the walk must not wait for the later close's
    // registrations. The clean release after each round moves the walked
    // epoch on by three, so the four rounds walk every epoch.
    task automatic check_walk_beside_merges(int round);
        int     line [24];
        longint arrival;
        longint credit_gap = 0;

        ack_delay = 3;
        for (int i = 0; i < 24; i++) begin
            line[i] = line_of(0, 3 + i / 16, 4 * (i % 16));
            register_line(i % 2, (i + 7 * round) % 100, line[i]);
        end
        wait_idle();
        wait_cycles(70);
        for (int i = 0; i < 24; i++)
            store_line(line[i]);
        wait_west_idle();

        // Stream on lane 0, both RELEASEs on lane 1
        gap_context = model.release_count % model.contexts;
        gap_last = -1;
        gap_max = 0;
        credit_pulses.delete();
        credit_record = 1;
        for (int step = 0; step < 240; step++)
            register_line(0, step % 100, line_of(0, 5 + step % 3, 4 * ((step / 3) % 16)));
        while (lane_queue[0].size() > 220)
            @(posedge clk);
        release_from(1, 100);
        while (gap_last < 0)
            @(posedge clk);
        wait_cycles(20);
        release_from(1, 101);
        while (model.in_flight() == 0)
            @(posedge clk);
        arrival = model.inflight[0].arrival;
        wait_idle();
        credit_record = 0;
        gap_context = -1;

        for (int i = 1; i < credit_pulses.size(); i++) begin
            if (credit_pulses[i] > gap_first && credit_pulses[i - 1] < gap_last &&
                credit_pulses[i] - credit_pulses[i - 1] > credit_gap)
                credit_gap = credit_pulses[i] - credit_pulses[i - 1];
        end
        if (trace)
            $display("cycle %0d walk beside merges round %0d: packets %0d to %0d after RELEASE, gaps %0d, merges %0d",
                     cycle, round, gap_first - arrival, gap_last - arrival, gap_max, credit_gap);
        if (gap_last - arrival > 300)
            fail(cycle, $sformatf("walk beside merges, round %0d: last packet %0d cycles after its RELEASE",
                                  round, gap_last - arrival));
        if (gap_max > 16)
            fail(cycle, $sformatf("walk beside merges, round %0d: %0d cycles between two packets",
                                  round, gap_max));
        if (credit_gap > 16)
            fail(cycle, $sformatf("walk beside merges, round %0d: no merge for %0d cycles during the walk",
                                  round, credit_gap));
        release_from(1, 102);
        wait_idle();
    endtask

    // Every context twice, with ACKs on lane 0, lane 1, alternating and at
    // random, and two packets per cycle for one context
    task automatic check_every_context();
        int line [2];
        for (int round = 0; round < 2 * contexts + 2; round++) begin
            ack_lane_mode = round % 4;
            ack_delay = 1 + round % 5;
            for (int j = 0; j < 2; j++) begin
                int index = 2 * round + j;
                line[j] = line_of(index % 4, 6 + (index / 4) % 10, 7 * (index / 40) + 1);
                for (int tile = 0; tile < 5; tile++)
                    register_line(tile % 2, $urandom_range(127), line[j]);
            end
            wait_west_idle();
            wait_cycles(70);
            store_line(line[0]);
            store_line(line[1]);
            wait_west_idle();
            release_from(round % 2, 100 + round % 20);
            wait_idle();
        end
        ack_lane_mode = 0;
    endtask

    // Dirty words from one line to all 64, one sharer per line
    task automatic check_dense_dirty_words();
        bit [63:0] dirty;
        int        lines [$];

        ack_delay = 2;
        for (int bank = 0; bank < 4; bank++) begin
            for (int word = 10; word < 12; word++) begin
                case ((2 * bank + word) % 4)
                    0: dirty = '1;
                    1: dirty = 64'd1 << (63 - 9 * bank);
                    2: dirty = {32{2'b10}};
                    default: dirty = {$urandom, $urandom} & {$urandom, $urandom};
                endcase
                for (int position = 0; position < 64; position++) begin
                    if (dirty[position])
                        lines.push_back(line_of(bank, word, position));
                end
            end
        end
        foreach (lines[i])
            register_line(i % 2, (3 * i) % 128, lines[i]);
        wait_west_idle();
        wait_cycles(70);
        foreach (lines[i])
            store_line(lines[i]);
        wait_west_idle();
        release_from(0, 111);
        wait_idle();
    endtask

    // Each bank alone walks 128 lines of one sharer each
    task automatic measure_bank_walks(output longint rate [4]);
        for (int i = 0; i < 512; i++)
            register_line(i % 2, i % 128, line_of(i % 4, 8 + (i / 256), (i / 4) % 64));
        wait_west_idle();
        wait_cycles(70);
        for (int bank = 0; bank < 4; bank++) begin
            for (int i = 0; i < 128; i++)
                store_line(line_of(bank, 8 + i / 64, i % 64));
            wait_west_idle();
            gap_context = model.release_count % model.contexts;
            gap_last = -1;
            release_from(1, 113);
            wait_idle();
            gap_context = -1;
            rate[bank] = 127 * 1000 / (gap_last - gap_first);
            if (trace)
                $display("cycle %0d bank %0d alone: %0d packets per kcycle", cycle, bank, rate[bank]);
        end
    endtask

    // rst_n alone during a walk on every bank. Afterwards every bank must
    // walk as fast as before, so no sharer operation credit or pipeline
    // valid may survive the reset.
    task automatic check_walk_rate_after_reset();
        longint rate_first [4];
        longint rate_reset [4];
        longint packets_before;

        ack_delay = 3;
        measure_bank_walks(rate_first);
        for (int i = 0; i < 128; i++)
            register_line(i % 2, i % 128, line_of(i % 4, 12, i / 4));
        wait_west_idle();
        wait_cycles(70);
        for (int i = 0; i < 128; i++)
            store_line(line_of(i % 4, 12, i / 4));
        wait_west_idle();
        packets_before = total_packets;
        release_from(0, 112);
        wait_packets(packets_before + 1);
        hold_reset(1, 0);
        clk_reset_begin();
        wait_ready();

        measure_bank_walks(rate_reset);
        for (int bank = 0; bank < 4; bank++) begin
            if (rate_reset[bank] < rate_first[bank])
                fail(cycle, $sformatf("bank %0d walks %0d lines per kcycle after a clk reset, %0d before",
                                      bank, rate_reset[bank], rate_first[bank]));
        end
        print_figure("bank_walk_per_kcycle", rate_first[0]);
    endtask

    task automatic check_random_phases(int phases);
        for (int phase = 0; phase < phases; phase++) begin
            ack_delay = 1 + $urandom_range(30);
            ack_lane_mode = $urandom_range(3);
            inject_delay = '{1 + $urandom_range(4), 1 + $urandom_range(4)};
            fork
                traffic(400, 60, 60, 4, 0, 4096, 32);
            join_none
            wait (!traffic_on);
            wait_idle(10000);
        end
        ack_lane_mode = 0;
        inject_delay = '{1, 1};
    endtask

    // ------------------------------------------------------------------------
    // Test latency
    // ------------------------------------------------------------------------

    // R1 release latency over every bank and dirty word, clean epoch
    task automatic test_latency();
        int line [4][16];
        int sharer [4][16];
        int released = 0;

        watchdog_cycles = 12000;
        start_run(7'h5a, 16'(($urandom)));
        ack_delay = 3;
        for (int bank = 0; bank < 4; bank++) begin
            for (int word = 0; word < 16; word++) begin
                line[bank][word] = line_of(bank, word, $urandom_range(63));
                sharer[bank][word] = $urandom_range(99);
                register_line((bank + word) % 2, sharer[bank][word], line[bank][word]);
            end
        end
        wait_west_idle();
        wait_cycles(80);

        for (int word = 0; word < 16; word++) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (released % 4 == 1) begin
                    longint at;
                    wait_idle();
                    ahb_write(released % 8 == 1 ? CTRL : POLICY, $urandom & 32'h7f7f);
                    at = cycle + 2;
                    store_line(line[bank][word], at, 1);
                    release_from(released % 2, 100 + released % 8, at, 1);
                    wait_idle();
                end else begin
                    release_one_line(line[bank][word], 100 + released % 8, released % 2);
                end
                released++;
                if (model.uncontended_releases != released)
                    fail(cycle, $sformatf("release for bank %0d word %0d was not uncontended",
                                          bank, word));
            end
        end

        // Clean epoch
        release_from(1, 110);
        wait_idle();
        if (model.completes_out != released + 1)
            fail(cycle, "clean-epoch release did not complete");
        print_figure("release_latency_cycles", model.release_latency_max);
    endtask

    // ------------------------------------------------------------------------
    // Test ordering
    // ------------------------------------------------------------------------

    task automatic test_ordering();
        longint at;
        int     line_a = line_of(0, 2, 7);
        int     line_b = line_of(1, 2, 7);
        int     line_m = line_of(2, 3, 9);
        int     line_n = line_of(3, 4, 1);
        int     line_r = line_of(0, 5, 33);
        int     line_s = line_of(1, 6, 12);
        int     fence_line [6];
        ack_t   ack;

        watchdog_cycles = 20000;
        start_run(7'h33, 16'h00f0);
        ack_delay = 5;

        // Store and RELEASE in one cycle
        register_line(0, 1, line_a);
        register_line(1, 2, line_b);
        wait_idle();
        wait_cycles(70);
        at = cycle + 4;
        store_line(line_a, at, 1);
        release_from(0, 100, at, 1);
        store_line(line_b, at + 1, 1);
        wait_idle();
        release_from(1, 101);
        wait_idle();

        // Registration fence: REGISTERs queued from both lanes, RELEASE on lane 1
        for (int i = 0; i < 6; i++) begin
            fence_line[i] = line_of(1, 7 + i, 2 * i);
            store_line(fence_line[i]);
        end
        wait_idle();
        at = cycle + 4;
        for (int step = 0; step < 7; step++) begin
            register_line(0, 40 + step, fence_line[step % 6], at + step, 1);
            register_line(1, 50 + step, fence_line[(step + 3) % 6], at + step, 1);
        end
        register_line(0, 47, fence_line[0], at + 7, 1);
        release_from(1, 102, at + 7, 1);

        // REGISTERs up to four cycles after the RELEASE are fenced, later ones free
        register_line(0, 60, fence_line[0], at + 8, 1);
        register_line(1, 61, fence_line[1], at + 11, 1);
        register_line(0, 62, fence_line[2], at + 12, 1);
        register_line(1, 63, fence_line[3], at + 13, 1);
        wait_idle();
        for (int i = 0; i < 6; i++)
            store_line(fence_line[i]);
        release_from(0, 103);
        wait_idle();

        // Back-to-back REGISTERs to one line
        at = cycle + 4;
        register_line(0, 10, line_m, at, 1);
        register_line(0, 11, line_m, at + 1, 1);
        register_line(0, 12, line_m, at + 2, 1);
        register_line(1, 13, line_m, at + 2, 1);
        register_line(1, 14, line_m, at + 3, 1);
        store_line(line_m, at + 3, 1);
        release_from(0, 104, at + 10, 1);
        wait_idle();

        // RELEASE and REGISTER in one cycle, both lane orders
        store_line(line_n);
        wait_idle();
        at = cycle + 4;
        release_from(0, 105, at, 1);
        register_line(1, 20, line_n, at, 1);
        wait_idle();
        store_line(line_n);
        wait_idle();
        at = cycle + 4;
        register_line(0, 21, line_n, at, 1);
        release_from(1, 106, at, 1);
        wait_idle();

        // Two RELEASEs and a store in one cycle, and a store in the next
        register_line(0, 24, line_a);
        wait_idle();
        at = cycle + 4;
        store_line(line_n, at, 1);
        store_line(line_a, at + 1, 1);
        release_from(0, 107, at, 1);
        release_from(1, 108, at, 1);
        wait_idle();
        release_from(0, 109);
        wait_idle();

        // A lone RELEASE on lane 1 closes in its own cycle
        register_line(0, 25, line_m);
        register_line(1, 26, line_b);
        wait_idle();
        at = cycle + 4;
        store_line(line_m, at, 1);
        store_line(line_b, at + 1, 1);
        release_from(1, 110, at, 1);
        wait_idle();
        release_from(0, 111);
        wait_idle();

        // R4 burst of REGISTERs to one line just before a RELEASE
        store_line(line_r);
        wait_idle();
        at = cycle + 4;
        for (int step = 0; step < 8; step++) begin
            register_line(0, 64 + 2 * step, line_r, at + step, 1);
            register_line(1, 65 + 2 * step, line_r, at + step, 1);
        end
        release_from(0, 109, at + 8, 1);
        wait_idle();

        // R5 delayed sharer read with fast ACKs
        ack_delay = 1;
        register_line(0, 3, line_s);
        wait_idle();
        wait_cycles(70);
        at = cycle + 8;
        store_line(line_s, at, 1);
        for (int step = 0; step < 12; step++) begin
            register_line(step % 2, 80 + step, line_s + 16 * (step + 1), at + step - 4, 1);
            if (step == 5)
                release_from(0, 110, at + 1, 1);
        end
        wait_idle();
        store_line(line_of(3, 15, 63));
        register_line(1, 4, line_of(3, 15, 63));
        wait_idle();
        wait_cycles(70);
        release_from(1, 111);
        wait_idle();
        ack_delay = 5;

        // A stream of merges on one macro does not starve a walk there
        test_merge_stream();

        // ACK with nothing outstanding, unknown message
        queue_message(0, message_ack(5, 3));
        expect_ack_errors++;
        queue_message(1, message_unknown(32'h1234));
        expect_message_errors++;
        wait_idle();

        // Both lanes ACK one context whose count is one
        register_line(0, 6, line_a);
        wait_idle();
        store_line(line_a);
        ack_hold = 1;
        release_from(0, 112);
        wait_packets(total_packets + 1);
        while (ack_held.size() == 0)
            @(posedge clk);
        ack = ack_held.pop_front();
        ack_hold = 0;
        wait_cycles(4);
        at = cycle + 4;
        queue_message(0, message_ack(ack.tile, ack.context_id), at, 1);
        queue_message(1, message_ack(ack.tile, ack.context_id), at, 1);
        expect_ack_errors++;
        wait_idle();

        test_policy_during_walk();
        test_protocol_cases();
    endtask

    // ------------------------------------------------------------------------
    // Protocol model counterexamples T1 to T5
    // ------------------------------------------------------------------------

    function automatic int packets_to(int line, int tile);
        int key = line * 128 + tile;
        return packet_count.exists(key) ? packet_count[key] : 0;
    endfunction

    task automatic expect_packets(string name, int line, int tile, int count);
        if (packets_to(line, tile) != count)
            fail(cycle, $sformatf("%s: tile %0d got %0d packets for line %0d, expected %0d",
                                  name, tile, packets_to(line, tile), line, count));
    endtask

    task automatic test_protocol_cases();
        longint at;
        int     line;

        ack_delay = 4;
        ahb_write(POLICY, 0);

        // T1 REGISTER k cycles after the RELEASE, bank queue filled before it
        for (int k = 1; k <= 6; k++) begin
            line = line_of(0, 13, 4 * k);
            wait_idle();
            wait_cycles(70);
            at = cycle + 8;
            for (int i = 0; i < 8; i++)
                register_line(i % 2, 30 + i, line_of(0, 14, 8 * i + 2), at - 4 + i / 2, 1);
            store_line(line, at, 1);
            release_from(0, 100, at, 1);
            register_line(1, 90 + k, line, at + k, 1);
            wait_idle();
            if (k <= 4)
                expect_packets($sformatf("T1 k=%0d", k), line, 90 + k, 1);
        end

        // T2 store in the RELEASE's cycle, then in the cycle after
        for (int late = 0; late < 2; late++) begin
            line = line_of(1, 13, 5 + late);
            register_line(0, 70 + late, line);
            wait_idle();
            wait_cycles(70);
            at = cycle + 4;
            store_line(line, at + late, 1);
            release_from(0, 101, at, 1);
            wait_idle();
            expect_packets($sformatf("T2 store in cycle %0d", late), line, 70 + late, 1 - late);
            if (late == 1) begin
                release_from(1, 102);
                wait_idle();
                expect_packets("T2 next epoch", line, 71, 1);
            end
        end

        // T3 REGISTER on lane 1 in the RELEASE's cycle, then one cycle later
        for (int late = 0; late < 2; late++) begin
            line = line_of(2, 13, 9 + late);
            wait_idle();
            wait_cycles(70);
            at = cycle + 4;
            store_line(line, at - 1, 1);
            release_from(0, 103, at, 1);
            register_line(1, 72 + late, line, at + late, 1);
            wait_idle();
            expect_packets($sformatf("T3 REGISTER in cycle %0d", late), line, 72 + late, 1);
        end

        // T4 third sharer racing the walk of an INVALIDATE line
        for (int k = 6; k <= 16; k++) begin
            line = line_of(3, 13, k);
            wait_idle();
            wait_cycles(70);
            at = cycle + 12;
            register_line(0, 74, line, at - 8, 1);
            register_line(0, 75, line, at - 7, 1);
            store_line(line, at - 1, 1);
            release_from(1, 104, at, 1);
            register_line(0, 76, line, at + k, 1);
            wait_idle();
            store_line(line);
            wait_west_idle();
            release_from(1, 105);
            wait_idle();
            expect_packets($sformatf("T4 k=%0d tile A", k), line, 74, 1);
            expect_packets($sformatf("T4 k=%0d tile B", k), line, 75, 1);
            expect_packets($sformatf("T4 k=%0d tile C", k), line, 76, 1);
        end

        // T5 eight REGISTERs in the four cycles before the RELEASE
        line = line_of(0, 15, 21);
        wait_idle();
        wait_cycles(70);
        at = cycle + 8;
        for (int i = 0; i < 8; i++)
            register_line(i % 2, 110 + i, line, at - 4 + i / 2, 1);
        store_line(line, at - 1, 1);
        release_from(0, 106, at, 1);
        wait_idle();
        for (int i = 0; i < 8; i++)
            expect_packets("T5", line, 110 + i, 1);
    endtask

    // Merges saturate the walked line's macro, before and after the RELEASE
    task automatic test_merge_stream();
        for (int bank = 0; bank < 4; bank++) begin
            int     line_x = line_of(bank, 9, 4 + bank);
            longint arrival;
            longint packets_before;
            register_line(0, 7, line_x);
            store_line(line_x);
            wait_idle();
            wait_cycles(70);
            for (int step = 0; step < 600; step++) begin
                register_line(step % 2, 20 + step % 90,
                              line_of(bank, 10 + step % 4, 4 * ((step / 4) % 16) + bank));
                if (step == 199)
                    release_from(1, 115);
            end
            packets_before = total_packets;
            while (model.in_flight() == 0)
                @(posedge clk);
            arrival = model.inflight[0].arrival;
            wait_packets(packets_before + 1);
            if (trace)
                $display("cycle %0d merge stream on bank %0d: first packet %0d cycles after the RELEASE",
                         cycle, bank, cycle - arrival);
            if (cycle - arrival > 200)
                fail(cycle, $sformatf("walk on bank %0d waited %0d cycles behind merges on its macro",
                                      bank, cycle - arrival));
            wait_idle();
        end
    endtask

    // POLICY write during a walk, checked by a second release
    task automatic test_policy_during_walk();
        int     policy_line [64];
        longint packets_before;
        ack_delay = 8;
        for (int i = 0; i < 64; i++) begin
            policy_line[i] = line_of(i % 4, 1 + (i / 16), 2 * i % 64 + 1);
            for (int tile = 0; tile < 8; tile++)
                register_line(tile % 2, 8 * (i % 8) + tile + 20, policy_line[i]);
        end
        ahb_write(POLICY, 32'h0000_0018);
        wait_idle();
        for (int i = 0; i < 64; i++)
            store_line(policy_line[i]);
        wait_idle();
        packets_before = total_packets;
        release_from(0, 113);
        wait_packets(packets_before + 16);
        ahb_write(POLICY, 32'h0000_0006);
        wait_idle(6000);
        for (int i = 0; i < 64; i++)
            store_line(policy_line[i]);
        wait_idle();
        release_from(1, 114);
        wait_idle(6000);
    endtask

    // ------------------------------------------------------------------------
    // Test contexts
    // ------------------------------------------------------------------------

    task automatic test_contexts();
        bit [31:0] status;
        int        groups;
        int        group_line [36][4];
        int        credits_low;

        watchdog_cycles = 40000;
        start_run(7'h41, 16'h5555);
        ack_delay = 40;

        // R2, R3: four releases more than contexts, no east credit. Sharers
        // are tiles 0 to 59, requesters 60 and up.
        groups = contexts + 4;
        for (int group = 0; group < groups; group++) begin
            for (int bank = 0; bank < 4; bank++) begin
                group_line[group][bank] = line_of(bank, group % 16, (3 * group + 1) % 64);
                for (int tile = 0; tile < 3; tile++)
                    register_line((group + tile) % 2, (7 * group + 3 * bank + tile) % 60,
                                  group_line[group][bank]);
            end
        end
        wait_idle();
        inject_stall = '{1, 1};
        ack_hold = 1;
        for (int group = 0; group < contexts; group++) begin
            for (int bank = 0; bank < 4; bank++)
                store_line(group_line[group][bank]);
            release_from(group % 2, 60 + group);
            wait_cycles(3);
        end

        // Two RELEASEs, then every ACK behind them on both lanes
        wait_west_idle();
        for (int group = contexts; group < groups; group++) begin
            for (int bank = 0; bank < 4; bank++)
                store_line(group_line[group][bank]);
        end
        wait_west_idle();
        release_from(0, 60 + contexts, cycle + 3, 1);
        release_from(1, 61 + contexts, cycle + 3, 1);
        release_from(0, 62 + contexts);
        release_from(1, 63 + contexts);
        ack_hold = 0;
        release_held_acks();
        wait_west_idle();
        wait_cycles(300);

        // Lanes keep draining with the east lanes stalled
        for (int i = 0; i < 8; i++)
            register_line(i % 2, 90 + i, line_of(i % 4, 14, 60));
        for (int i = 0; i < 20; i++)
            store_line(line_of(i % 4, 13, 50));
        wait_west_idle();
        wait_cycles(100);
        if (lane_credits[0] != 16 || lane_credits[1] != 16)
            fail(cycle, $sformatf("lane credits %0d %0d with the east lanes stalled",
                                  lane_credits[0], lane_credits[1]));
        if (inject_used[0] != 8 || inject_used[1] != 8)
            fail(cycle, $sformatf("east lanes hold %0d and %0d packets, 8 each expected",
                                  inject_used[0], inject_used[1]));
        ahb_read(STATUS, status);
        if (status[8:3] != 0 || !status[9] || !status[10])
            fail(cycle, $sformatf("STATUS %h with every context busy and releases waiting",
                                  status));
        inject_stall = '{0, 0};
        wait_idle(12000);

        // Store channel starvation
        scratch_stall = 1;
        for (int i = 0; i < 40; i++)
            store_line(line_of(i % 4, 12, i));
        wait_cycles(100);
        if (scratch_used != 16 || store_credits != 0)
            fail(cycle, $sformatf("scratchpad holds %0d stores, %0d store credits left",
                                  scratch_used, store_credits));
        scratch_stall = 0;
        wait_idle();

        // West lane starvation: one bank's queue against both lanes
        credits_low = 16;
        for (int i = 0; i < 80; i++)
            register_line(i % 2, i, line_of(2, 12, i % 8));
        while (!west_idle()) begin
            @(posedge clk);
            if (lane_credits[0] < credits_low)
                credits_low = lane_credits[0];
        end
        wait_idle();
        for (int i = 0; i < 8; i++)
            store_line(line_of(2, 12, i));
        release_from(0, 120);
        wait_idle();

        // One east lane stalled at a time
        for (int lane = 0; lane < 2; lane++) begin
            for (int i = 0; i < 10; i++) begin
                for (int tile = 0; tile < 4; tile++)
                    register_line(tile % 2, 10 * tile + i, line_of(i % 4, 11, i + 8 * lane));
                store_line(line_of(i % 4, 11, i + 8 * lane));
            end
            wait_idle();
            inject_stall[lane] = 1;
            release_from(lane, 121 + lane);
            wait_cycles(200);
            if (inject_used[lane] != 8)
                fail(cycle, $sformatf("stalled lane %0d holds %0d packets", lane,
                                      inject_used[lane]));
            inject_stall[lane] = 0;
            wait_idle();
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset tests
    // ------------------------------------------------------------------------

    task automatic check_config(bit [31:0] home, bit [31:0] policy);
        ahb_expect(CTRL, home);
        ahb_expect(POLICY, policy);
    endtask

    // A release over one fresh line shows the home id in use on the clk side
    task automatic probe_home(int line, int tile, int requester);
        register_line(0, tile, line);
        wait_idle();
        store_line(line);
        release_from(1, requester);
        wait_idle();
    endtask

    task automatic clk_reset_begin();
        clear_expectations();
        model.set_home(expect_ctrl[6:0]);
        model.set_policy(expect_policy[15:0]);
    endtask

    task automatic test_reset_clk();
        bit [31:0] value;

        watchdog_cycles = 16000;
        start_run(7'h22, 16'h0f0f);
        ack_delay = 10;

        // R6 clk reset alone in mid-traffic, AHB served meanwhile
        fork
            traffic(400, 60, 40, 3, 0, 512);
        join_none
        wait_cycles(200 + $urandom_range(100));
        traffic_on = 0;
        #0.2;
        rst_n = 0;
        repeat (8) @(posedge hclk);
        ahb_read(STATUS, value, 1);
        ahb_read(STORES, value, 1);
        ahb_write(CTRL, 32'h0000_0044);
        if (last_waits > 2)
            fail(cycle, $sformatf("CTRL write during clk reset took %0d wait states", last_waits));
        check_config(32'h44, 32'h0f0f);
        hold_reset(1, 0);
        clk_reset_begin();

        // R7 first messages in the first cycle the credits allow
        store_line(line_of(1, 3, 3));
        register_line(0, 9, line_of(1, 3, 3));
        release_from(1, 100);
        wait_ready();
        wait_idle();
        check_counters();
        check_config(32'h44, 32'h0f0f);

        // clk reset alone at its minimum length in mid-traffic
        fork
            traffic(700, 60, 40, 3, 512, 512);
        join_none
        wait_cycles(150 + $urandom_range(200));
        hold_reset(1, 0);
        clk_reset_begin();
        wait (!traffic_on);
        wait_idle();
        check_counters();

        // clk reset during a CTRL write
        fork
            ahb_write(CTRL, 32'h0000_0055);
        join_none
        @(posedge hclk);
        @(posedge hclk);
        #0.3;
        hold_reset(1, 0);
        wait (!config_write_busy);
        clk_reset_begin();
        model.set_home(7'h55);
        wait_ready();
        check_config(32'h55, 32'h0f0f);
        probe_home(line_of(2, 6, 6), 12, 101);

        // First AHB access in the first hclk cycle after rst_n rises
        hold_reset(1, 0);
        clk_reset_begin();
        ahb_write(POLICY, 32'h0000_f00f);
        model.set_policy(16'hf00f);
        wait_ready();
        ahb_read(STATUS, value);
        probe_home(line_of(3, 15, 6), 13, 102);
        check_counters();
    endtask

    task automatic test_reset_hclk();
        bit [31:0] value;
        longint    packets_before;

        watchdog_cycles = 16000;
        start_run(7'h2b, 16'h00ff);
        ack_delay = 10;

        // hresetn alone during a long release with traffic around it
        for (int i = 0; i < 64; i++) begin
            for (int tile = 0; tile < 6; tile++)
                register_line(tile % 2, 6 * (i % 16) + tile, line_of(i % 4, 9, i));
            store_line(line_of(i % 4, 9, i));
        end
        wait_idle();
        inject_delay = '{20, 20};
        packets_before = total_packets;
        release_from(0, 100);
        fork
            traffic(300, 50, 20, 0, 1024, 256);
        join_none
        wait_packets(packets_before + 60);
        hold_reset(0, 1);
        wait_hclk_load();
        check_config(32'h2b, 32'h00ff);
        wait_idle(8000);
        inject_delay = '{2, 2};
        check_counters();

        // hresetn during a CTRL write: the abandoned value is either one,
        // and the clk side must agree with what CTRL reads afterwards
        fork
            ahb_write(CTRL, 32'h0000_0066, 2);
        join_none
        repeat (2) @(posedge hclk);
        #0.7;
        hold_reset(0, 1);
        wait (!config_write_busy);
        wait_hclk_load();
        ahb_read(CTRL, value);
        if (value != 32'h2b && value != 32'h66)
            fail(cycle, $sformatf("CTRL reads %h after an abandoned write", value));
        expect_ctrl = value;
        model.set_home(value[6:0]);
        probe_home(line_of(0, 10, 4), 17, 101);
        check_counters();
    endtask

    task automatic test_reset_both();
        watchdog_cycles = 16000;
        for (int round = 0; round < 3; round++) begin
            start_run(7'h30 + round, 16'h1234 << round);
            ack_delay = 4 + 10 * round;
            fork
                traffic(500, 70, 50, 4, 256 * round, 256);
            join_none
            wait_cycles(100 + $urandom_range(300));
            traffic_on = 0;
            hold_reset(1, 1);
            expect_ctrl = 0;
            expect_policy = 0;
            clk_reset_begin();
            wait_hclk_load();
            check_config(0, 0);
            wait_ready();
            probe_home(line_of(round, 2, 2), 5, 100);
            check_counters();
        end

        // rst_n alone while hresetn holds the configuration back: never ready
        hresetn = 0;
        hresetn_settled = 0;
        wait_cycles(10);
        hold_reset(1, 0);
        clk_reset_begin();
        wait_cycles(400);
        if (store_grants != 0 || lane_grants[0] != 0 || lane_grants[1] != 0)
            fail(cycle, "credits granted before the configuration came from the hclk side");
        #0.3;
        hresetn = 1;
        reset_rise_cycle = cycle;
        expect_ctrl = 0;
        expect_policy = 0;
        model.set_home(0);
        model.set_policy(0);
        wait_hclk_load();
        wait_ready();
        check_config(0, 0);
        probe_home(line_of(3, 3, 3), 6, 101);
    endtask

    // Reset asserted in each clk cycle of one transfer between the clocks,
    // a CTRL write (push) and a STATUS read (read-back)
    task automatic test_reset_sweep();
        bit [31:0] value;
        bit        error;
        int        waits;
        int        transfer_cycles;
        bit [6:0]  old_home;
        bit [6:0]  new_home;
        int        round = 0;

        watchdog_cycles = 150000;
        start_run(7'h01, 16'h0000);
        ack_delay = 2;
        ahb_write(CTRL, 32'h0000_0002);
        transfer_cycles = 4 * (last_waits + 2) + 2;

        for (int transfer = 0; transfer < 2; transfer++) begin
            for (int kind = 0; kind < 3; kind++) begin
                for (int step = 0; step <= transfer_cycles; step++) begin
                    old_home = 7'(8 + round);
                    new_home = old_home ^ 7'h40;
                    round++;
                    ahb_write(CTRL, old_home);
                    wait_idle();
                    if (trace)
                        $display("cycle %0d sweep transfer %0d kind %0d step %0d", cycle, transfer,
                                 kind, step);
                    if (transfer == 0) begin
                        fork
                            ahb_write(CTRL, new_home, kind == 0 ? 0 : 2);
                        join_none
                    end else begin
                        fork
                            ahb_transfer(0, STATUS, 3'b010, 0, value, error, waits);
                        join_none
                    end
                    @(negedge hclk);
                    repeat (step + 1) @(posedge clk);
                    #(0.1 + $urandom_range(800) / 1000.0);
                    hold_reset(kind != 1, kind != 0);
                    wait (!config_write_busy);
                    if (kind != 0)
                        wait_hclk_load();
                    if (kind != 1) begin
                        clk_reset_begin();
                        wait_ready();
                    end
                    ahb_read(CTRL, value);
                    if (transfer == 1 && kind != 2 && value != old_home)
                        fail(cycle, $sformatf("reset kind %0d in a STATUS read changed CTRL to %h",
                                              kind, value));
                    if (transfer == 0 && kind == 0 && value != new_home)
                        fail(cycle, $sformatf("clk reset at step %0d of a CTRL write: CTRL %h, expected %h",
                                              step, value, new_home));
                    if (transfer == 0 && kind == 1 && value != old_home && value != new_home)
                        fail(cycle, $sformatf("hclk reset at step %0d of a CTRL write: CTRL %h",
                                              step, value));
                    if (kind == 2 && value != 0)
                        fail(cycle, $sformatf("both resets at step %0d: CTRL %h", step, value));
                    expect_ctrl = value;
                    if (kind == 2)
                        expect_policy = 0;
                    model.set_home(value[6:0]);
                    check_status_idle();
                    if (step % 4 == kind)
                        probe_home(line_of(step % 4, kind, step), 3 + step % 90, 100 + step % 20);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Test registers
    // ------------------------------------------------------------------------

    task automatic test_registers();
        bit [31:0] value;
        bit        error;
        int        waits;
        bit [11:0] unmapped [4] = '{12'h028, 12'h02c, 12'h100, 12'hffc};

        watchdog_cycles = 80000;
        start_run(7'h00, 16'h0000);

        // Initial grants, exactly 16 each
        wait_cycles(100);
        if (store_grants != 16 || lane_grants[0] != 16 || lane_grants[1] != 16)
            fail(cycle, $sformatf("initial grants %0d %0d %0d, 16 each expected",
                                  store_grants, lane_grants[0], lane_grants[1]));
        check_status_idle();
        check_counters();

        // Read-write registers
        ahb_write(CTRL, 32'h0000_007f);
        check_config(32'h7f, 0);
        ahb_write(POLICY, 32'h0000_a5c3);
        check_config(32'h7f, 32'ha5c3);
        ahb_write(CTRL, 32'h0000_0019);
        ahb_write(POLICY, 32'h0000_0000);
        check_config(32'h19, 0);

        // Illegal sizes
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_transfer(1, CTRL, 3'(size), 32'h0000_0077, value, error, waits);
            if (!error)
                fail(cycle, $sformatf("write of size %0d answered OKAY", size));
            ahb_transfer(0, POLICY, 3'(size), 0, value, error, waits);
            if (!error)
                fail(cycle, $sformatf("read of size %0d answered OKAY", size));
        end
        check_config(32'h19, 0);

        // Unmapped addresses and read-only registers
        foreach (unmapped[i]) begin
            ahb_read(unmapped[i], value, 1);
            ahb_write(unmapped[i], 32'hffff_ffff, 1);
        end
        for (bit [11:0] address = STATUS; address <= ERRORS; address += 4)
            ahb_write(address, 32'h0000_0001, 1);
        check_config(32'h19, 0);
        model.set_home(7'h19);

        // Counters and STATUS during a release
        for (int i = 0; i < 8; i++) begin
            register_line(i % 2, i, line_of(i % 4, 0, i));
            store_line(line_of(i % 4, 0, i));
        end
        queue_message(0, message_unknown(1));
        queue_message(1, message_unknown(2));
        expect_message_errors += 2;
        wait_idle();
        ack_hold = 1;
        release_from(0, 100);
        wait_packets(8);
        wait_cycles(20);
        ahb_read(STATUS, value);
        if (value[0] != 1 || value[8:3] != contexts - 1 || value[10:9] != 0 || value[2:1] != 1)
            fail(cycle, $sformatf("STATUS %h with one release waiting for its ACKs", value));
        ack_hold = 0;
        release_held_acks();
        wait_idle();
        queue_message(1, message_ack(3, 0));
        expect_ack_errors++;
        wait_idle();
        check_counters();

        // Packet counters start at 8 per lane
        for (int i = 0; i < 24; i++)
            register_line(i % 2, 40 + i, line_of(i % 4, 1, i / 4));
        for (int i = 0; i < 24; i++)
            store_line(line_of(i % 4, 1, i / 4));
        wait_idle();
        inject_stall = '{1, 1};
        release_from(1, 101);
        wait_cycles(120);
        if (inject_used[0] != 8 || inject_used[1] != 8)
            fail(cycle, $sformatf("east lanes took %0d and %0d packets without credit returns",
                                  inject_used[0], inject_used[1]));
        inject_stall = '{0, 0};
        wait_idle();

        // Both ERRORS fields saturate
        for (int i = 0; i < 65540; i++) begin
            queue_message(i % 2, message_unknown(i));
            queue_message(i % 2, message_ack(3, 7));
        end
        expect_message_errors += 65540;
        expect_ack_errors += 65540;
        wait_idle(80000);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test random
    // ------------------------------------------------------------------------

    // About one drawn store in eight has no byte enable, as many have one
    task automatic test_random(int zero_percent = 12);
        watchdog_cycles = cycle + 20000;
        start_run(7'($urandom), 16'($urandom));
        zero_enable_percent = zero_percent;
        for (int phase = 0; phase < 10; phase++) begin
            ack_delay = 1 + $urandom_range(40);
            ack_lane_mode = $urandom_range(3);
            scratch_delay = 1 + $urandom_range(8);
            store_credit_lag = $urandom_range(6);
            lane_credit_lag = $urandom_range(12);
            inject_delay = '{1 + $urandom_range(6), 1 + $urandom_range(6)};
            fork
                traffic(500, 20 + $urandom_range(80), 10 + $urandom_range(90),
                        1 + $urandom_range(6), 0, 64 << $urandom_range(6),
                        phase % 2 == 0 ? 2 : 32);
            join_none
            repeat (5) begin
                wait_cycles(100);
                scratch_stall = $urandom_range(4) == 0;
                inject_stall[0] = $urandom_range(4) == 0;
                inject_stall[1] = $urandom_range(4) == 0;
            end
            if (phase % 3 == 1)
                ahb_write(POLICY, $urandom & 32'hffff);
            wait (!traffic_on);
            scratch_stall = 0;
            inject_stall = '{0, 0};
            wait_idle(10000);
        end
        zero_enable_percent = 0;
    endtask

    // ------------------------------------------------------------------------
    // Zero-enable stores
    // ------------------------------------------------------------------------

    // Cycles from a RELEASE on the pins to its COMPLETE
    task automatic timed_release(int lane, int tile, longint at, output longint latency);
        release_from(lane, tile, at, 1);
        wait_idle();
        latency = complete_cycle[tile] - at;
    endtask

    // A store with no enable alone in its epoch, on every bank, in the
    // RELEASE's cycle and two cycles before it. Its release must complete as
    // fast as the clean one after it, and a normal store afterwards finds
    // every sharer still registered.
    task automatic test_zero_single();
        int     line [4];
        longint at;
        longint clean_latency;
        longint zero_latency;
        longint packets_before;

        watchdog_cycles = cycle + 20000;
        start_run(7'h27, 16'h0000);
        ack_delay = 4;
        for (int bank = 0; bank < 4; bank++) begin
            line[bank] = line_of(bank, 3 + bank, 17 + 9 * bank);
            for (int tile = 0; tile < 3; tile++)
                register_line(tile % 2, 10 + 3 * bank + tile, line[bank]);
        end
        wait_west_idle();
        wait_cycles(70);

        for (int bank = 0; bank < 4; bank++) begin
            packets_before = total_packets;
            at = cycle + 4;
            store_enables(line[bank], '0, at, 1);
            timed_release(bank % 2, 101, at + (bank < 2 ? 2 : 0), zero_latency);
            timed_release(0, 100, cycle + 4, clean_latency);
            if (trace)
                $display("cycle %0d zero-enable store on bank %0d: COMPLETE after %0d cycles, clean epoch %0d",
                         cycle, bank, zero_latency, clean_latency);
            if (total_packets != packets_before)
                fail(cycle, $sformatf("zero-enable store to line %0d drew %0d packets",
                                      line[bank], total_packets - packets_before));
            if (zero_latency > clean_latency)
                fail(cycle, $sformatf("release after a zero-enable store completed in %0d cycles, a clean epoch in %0d",
                                      zero_latency, clean_latency));
            check_counters();

            store_line(line[bank]);
            wait_west_idle();
            release_from(1 - bank % 2, 102);
            wait_idle();
            for (int tile = 0; tile < 3; tile++)
                expect_packets("zero single", line[bank], 10 + 3 * bank + tile, 1);
        end
        check_counters();
        check_status_idle();
    endtask

    // One byte enable at each position marks its line. A store with no
    // enable to another line of the same dirty word, just before or just
    // after it, marks nothing.
    task automatic test_one_enable();
        int marked [32];
        int companion [32];

        watchdog_cycles = cycle + 20000;
        start_run(7'h2e, 16'h00f0);
        ack_delay = 3;
        for (int position = 0; position < 32; position++) begin
            marked[position] = line_of(position % 4, position / 4, position);
            companion[position] = line_of(position % 4, position / 4, 63 - position);
            register_line(0, position, marked[position]);
            register_line(1, 64 + position, companion[position]);
        end
        wait_west_idle();
        wait_cycles(70);

        for (int position = 0; position < 32; position++) begin
            if (position % 2 == 0)
                store_enables(companion[position], '0);
            store_enables(marked[position], 32'd1 << position);
            if (position % 2 == 1)
                store_enables(companion[position], '0);
        end
        wait_west_idle();
        release_from(0, 103);
        wait_idle();

        for (int position = 0; position < 32; position++) begin
            expect_packets($sformatf("enable %0d", position), marked[position], position, 1);
            expect_packets($sformatf("enable %0d companion", position), companion[position],
                           64 + position, 0);
        end
        check_counters();
        check_status_idle();
    endtask

    // A zero-enable store and a normal store to one line in one epoch, in
    // both orders, in adjacent cycles and one cycle apart. Each epoch first
    // sees a zero-enable store to another line of the same dirty word, and
    // every epoch's word was filled in an earlier use, so a zero-enable
    // store that counted as the word's first mark would leave stale lines
    // to be walked. Region 9 is UPDATE to keep the stale lines' sharers.
    task automatic test_zero_pairs();
        int     stale [4][8];
        int     line [4];
        int     companion [4];
        longint at;
        int     gap;

        watchdog_cycles = cycle + 20000;
        start_run(7'h39, 16'h0200);
        ack_delay = 3;
        for (int bank = 0; bank < 4; bank++) begin
            for (int j = 0; j < 8; j++) begin
                stale[bank][j] = line_of(bank, 9, 40 + j);
                register_line(j % 2, 20 + j, stale[bank][j]);
            end
            line[bank] = line_of(bank, 9, 2 + bank);
            companion[bank] = line_of(bank, 9, 20 + bank);
            register_line(0, 1, line[bank]);
            register_line(1, 2, line[bank]);
            register_line(0, 3, companion[bank]);
        end
        wait_west_idle();
        wait_cycles(70);

        // Fill word 9 of every bank in each of the four epochs
        for (int epoch = 0; epoch < 4; epoch++) begin
            foreach (stale[bank, j])
                store_line(stale[bank][j]);
            wait_west_idle();
            release_from(epoch % 2, 104);
            wait_idle();
        end

        for (int round = 0; round < 4; round++) begin
            gap = 1 + round / 2;
            at = cycle + 4;
            store_enables(companion[round], '0, at, 1);
            if (round % 2 == 0) begin
                store_enables(line[round], '0, at + 1, 1);
                store_line(line[round], at + 1 + gap, 1);
            end else begin
                store_line(line[round], at + 1, 1);
                store_enables(line[round], '0, at + 1 + gap, 1);
            end
            release_from(round % 2, 105, at + 3 + gap, 1);
            wait_idle();
            expect_packets($sformatf("pair %0d", round), line[round], 1, 1);
            expect_packets($sformatf("pair %0d", round), line[round], 2, 1);
            expect_packets($sformatf("pair %0d companion", round), companion[round], 3, 0);
        end

        foreach (stale[bank, j])
            expect_packets("stale line", stale[bank][j], 20 + j, 4);
        check_counters();
        check_status_idle();
    endtask

    // Epochs that saw only zero-enable stores, on lines with sharers: alone,
    // with one in the RELEASE's cycle and the next, and closed by two
    // RELEASEs in one cycle. A normal epoch then finds every sharer.
    task automatic test_zero_epoch();
        int     line [16];
        longint at;
        longint clean_latency;
        longint zero_latency;
        longint packets_before;

        watchdog_cycles = cycle + 20000;
        start_run(7'h4c, 16'h0000);
        ack_delay = 5;
        for (int i = 0; i < 16; i++) begin
            line[i] = line_of(i % 4, 10 + i / 4, 3 * i + 1);
            register_line(0, 30 + i, line[i]);
            register_line(1, 50 + i, line[i]);
        end
        wait_west_idle();
        wait_cycles(70);
        packets_before = total_packets;

        for (int i = 0; i < 16; i++)
            store_enables(line[i], '0);
        for (int i = 0; i < 16; i += 3)
            store_enables(line[i], '0);
        wait_west_idle();
        timed_release(0, 107, cycle + 4, zero_latency);
        timed_release(1, 106, cycle + 4, clean_latency);
        if (zero_latency > clean_latency)
            fail(cycle, $sformatf("zero-enable epoch completed in %0d cycles, a clean epoch in %0d",
                                  zero_latency, clean_latency));
        check_status_idle();

        at = cycle + 4;
        store_enables(line[0], '0, at - 1, 1);
        store_enables(line[5], '0, at, 1);
        store_enables(line[10], '0, at + 1, 1);
        release_from(1, 108, at, 1);
        wait_idle();
        check_status_idle();

        at = cycle + 4;
        store_enables(line[3], '0, at, 1);
        store_enables(line[3], '0, at + 1, 1);
        store_enables(line[12], '0, at + 2, 1);
        release_from(0, 109, at, 1);
        release_from(1, 110, at, 1);
        wait_idle();
        check_status_idle();
        if (total_packets != packets_before)
            fail(cycle, $sformatf("epochs of zero-enable stores drew %0d packets",
                                  total_packets - packets_before));
        check_counters();

        for (int i = 0; i < 16; i++)
            store_line(line[i]);
        wait_west_idle();
        release_from(0, 111);
        wait_idle();
        for (int i = 0; i < 16; i++) begin
            expect_packets("zero epoch", line[i], 30 + i, 1);
            expect_packets("zero epoch", line[i], 50 + i, 1);
        end
        check_counters();
        check_status_idle();
    endtask

    // Releases that find every context busy, each closing an epoch of
    // zero-enable stores. They arrive one at a time, so each enters the
    // release queue alone, and they complete in order with no packets.
    // Each busy release has two packets whose held ACKs are sent in one
    // cycle on the two lanes, so every context counts down by two at once.
    task automatic test_zero_waiting();
        int        busy_line [32];
        int        line [12];
        longint    packets_before;
        bit [31:0] status;

        watchdog_cycles = cycle + 30000;
        start_run(7'h52, 16'h00ff);
        ack_delay = 6;
        for (int group = 0; group < contexts; group++) begin
            busy_line[group] = line_of(group % 4, group / 4, 5 + group);
            register_line(0, group, busy_line[group]);
            register_line(1, 32 + group, busy_line[group]);
        end
        for (int i = 0; i < 12; i++) begin
            line[i] = line_of(i % 4, 12 + i / 4, 2 * i + 1);
            register_line(i % 2, 40 + i, line[i]);
        end
        wait_west_idle();
        wait_cycles(70);
        packets_before = total_packets;

        // Every context holds unacknowledged packets of its own walk
        ack_hold = 1;
        for (int group = 0; group < contexts; group++) begin
            store_line(busy_line[group]);
            release_from(group % 2, 60 + group);
            wait_cycles(30);
        end
        wait_west_idle();

        for (int i = 0; i < 6; i++) begin
            store_enables(line[2 * i], '0);
            store_enables(line[2 * i + 1], '0);
            release_from(i % 2, 100 + i);
            wait_cycles(6);
        end
        wait_west_idle();
        wait_cycles(20);
        ahb_read(STATUS, status);
        if (status[8:3] != 0 || !status[9])
            fail(cycle, $sformatf("STATUS %h with every context busy and six releases queued",
                                  status));
        ack_hold = 0;
        ack_lane_mode = 0;
        ack_lane_next = 0;
        release_held_acks();
        wait_idle(12000);

        if (total_packets - packets_before != 2 * contexts)
            fail(cycle, $sformatf("%0d packets for %0d busy releases and six over zero-enable stores",
                                  total_packets - packets_before, contexts));
        for (int i = 0; i < 12; i++)
            expect_packets("waiting release", line[i], 40 + i, 0);
        check_counters();
        check_status_idle();
    endtask

    // The store phase of the workload with every fourth store's enables
    // low, half of those to lines that no other store reaches. The store
    // rate, the store latency and the release latency keep the figures of
    // the interface (1000 per kcycle, 4 cycles, 16 or 17 cycles).
    task automatic test_zero_workload();
        int     lines = 128;
        int     registrations = 3000;
        int     zero_line_base = 128;
        int     zero_lines = 64;
        int     normal_stores = 0;
        longint start_cycle;
        longint start_count;
        longint packets_before;
        longint releases_before;
        longint stores_rate;
        int     probe_line [8];
        int     probe_partner [8];
        longint at;

        watchdog_cycles = cycle + 30000;
        start_run(7'h15, 16'h0000);
        inject_delay = '{1, 1};
        ack_delay = 4;

        scratch_delay = 3;
        store_credit_lag = 3;
        lane_credit_lag = 11;
        for (int i = 0; i < registrations / 2; i++) begin
            if (i % 4 != 3) begin
                store_line(normal_stores % lines);
                normal_stores++;
            end else if (i % 8 == 3) begin
                store_enables((i / 8) % lines, '0);
            end else begin
                store_enables(zero_line_base + (i / 8) % zero_lines, '0);
            end
        end
        for (int j = 0; j < registrations; j++)
            register_line(j % 2, j / lines, j % lines);
        for (int j = 0; j < 2 * zero_lines; j++)
            register_line(j % 2, 100 + j % 2, zero_line_base + j / 2);

        wait_cycles(100);
        start_cycle = cycle;
        start_count = total_stores_out;
        wait_cycles(1000);
        stores_rate = (total_stores_out - start_count) * 1000 / (cycle - start_cycle);
        wait_west_idle();
        wait_idle();
        scratch_delay = 1;
        store_credit_lag = 0;
        lane_credit_lag = 0;
        if (stores_rate < 1000)
            fail(cycle, $sformatf("%0d stores per kcycle with zero-enable stores mixed in",
                                  stores_rate));

        packets_before = total_packets;
        release_from(0, 120);
        wait_idle();
        if (total_packets - packets_before != registrations)
            fail(cycle, $sformatf("release after the mixed store phase sent %0d packets for %0d registrations",
                                  total_packets - packets_before, registrations));
        for (int j = 0; j < zero_lines; j++) begin
            expect_packets("zero-only line", zero_line_base + j, 100, 0);
            expect_packets("zero-only line", zero_line_base + j, 101, 0);
        end

        // Uncontended releases, each epoch with zero-enable stores to a
        // registered line before, beside and in the cycle of the RELEASE
        for (int i = 0; i < 8; i++) begin
            probe_line[i] = line_of(i % 4, 8 + i, 5 * i + 3);
            probe_partner[i] = line_of(i % 4, 8 + i, 5 * i + 4);
            register_line(i % 2, 30 + i, probe_line[i]);
            register_line(1 - i % 2, 40 + i, probe_partner[i]);
        end
        wait_west_idle();
        wait_cycles(80);
        model.release_latency_max = 0;
        releases_before = model.uncontended_releases;
        for (int i = 0; i < 8; i++) begin
            wait_idle();
            at = cycle + 4;
            store_enables(probe_partner[i], '0, at - 1, 1);
            store_line(probe_line[i], at, 1);
            store_enables(i % 2 ? probe_partner[i] : probe_line[i], '0, at + 1, 1);
            release_from(i % 2, 121 + i % 4, at + 1, 1);
            wait_idle();
            expect_packets("probe partner", probe_partner[i], 40 + i, 0);
        end
        if (model.uncontended_releases - releases_before < 8)
            fail(cycle, $sformatf("only %0d of 8 latency releases were uncontended",
                                  model.uncontended_releases - releases_before));
        if (model.release_latency_max > 17)
            fail(cycle, $sformatf("first packet %0d cycles after its RELEASE beside zero-enable stores, 17 at most",
                                  model.release_latency_max));

        print_figure("store_per_kcycle", stores_rate);
        print_figure("store_latency_cycles", store_latency_max);
        print_figure("release_latency_cycles", model.release_latency_max);
        inject_delay = '{2, 2};
        scratch_delay = 2;
        check_counters();
        check_status_idle();
    endtask

    // Every zero-enable case, then random traffic with a heavy zero share
    task automatic test_zero_enable();
        test_zero_single();
        test_one_enable();
        test_zero_pairs();
        test_zero_epoch();
        test_zero_waiting();
        test_zero_workload();
        test_random(40);
    endtask

    // ------------------------------------------------------------------------
    // Test selection
    // ------------------------------------------------------------------------

    initial begin
        model = new();
        rst_low_edges = 0;
        hresetn_previous = 1;
        total_stores_out = 0;
        total_packets = 0;
        total_acks_sent = 0;
        total_registers_sent = 0;
        store_latency_max = 0;
        expect_ctrl = 0;
        expect_policy = 0;
        expect_message_errors = 0;
        expect_ack_errors = 0;
        config_write_busy = 0;
        last_waits = 0;
        traffic_on = 0;
        ack_lane_next = 0;
        reset_rise_cycle = 0;
        for (int tile = 0; tile < 128; tile++)
            requester_tag[tile] = 0;
        neighbours_reset();
        void'($urandom(seed));
        #0.2;
        case (test_name)
            "workload":      test_workload();
            "latency":       test_latency();
            "ordering":      test_ordering();
            "contexts":      test_contexts();
            "reset_clk":     test_reset_clk();
            "reset_hclk":    test_reset_hclk();
            "reset_both":    test_reset_both();
            "reset_sweep":   test_reset_sweep();
            "registers":     test_registers();
            "random":        test_random();
            "zero_single":   test_zero_single();
            "one_enable":    test_one_enable();
            "zero_pairs":    test_zero_pairs();
            "zero_epoch":    test_zero_epoch();
            "zero_waiting":  test_zero_waiting();
            "zero_workload": test_zero_workload();
            "zero_enable":   test_zero_enable();
            default:         fail(0, $sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
