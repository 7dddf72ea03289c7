--- a/tb/grout_dir_tb.sv
+++ b/tb/grout_dir_tb.sv
@@ -253,8 +253,12 @@
     bit ack_lane_next = 0;
 
     // Requesters
-    bit requester_busy [128];
-    int requester_tag [128];
+    bit     requester_busy [128];
+    int     requester_tag [128];
+    longint complete_cycle [128];
+
+    // Shares of drawn stores with no byte enable and with exactly one
+    int zero_enable_percent = 0;
 
     // Expected register contents
     bit [31:0] expect_ctrl;
@@ -407,6 +411,7 @@
                 model.packet_out(now, data[lane]);
                 if (data[lane][63:62] == 2'b10) begin
                     requester_busy[data[lane][61:55]] = 0;
+                    complete_cycle[data[lane][61:55]] = now;
                 end else begin
                     ack_t ack;
                     ack.due = now + ack_delay;
@@ -515,9 +520,9 @@
         data[1] = w_ln1_data;
 
         if (w_st_valid)
-            model.store_in(now, w_st_addr);
+            model.store_in(now, w_st_addr, w_st_be);
         if (trace && w_st_valid)
-            $display("cycle %0d store line %0d", now, w_st_addr[12:1]);
+            $display("cycle %0d store line %0d enables %h", now, w_st_addr[12:1], w_st_be);
 
         // Registrations come before a RELEASE of the same cycle
         for (int lane = 0; lane < 2; lane++) begin
@@ -645,6 +650,13 @@
         entry.addr = addr;
         entry.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
         entry.be = $urandom;
+        if (zero_enable_percent > 0) begin
+            int draw = $urandom_range(99);
+            if (draw < zero_enable_percent)
+                entry.be = '0;
+            else if (draw < 2 * zero_enable_percent)
+                entry.be = 32'd1 << $urandom_range(31);
+        end
         entry.src = $urandom;
         entry.not_before = not_before;
         entry.exact = exact;
@@ -656,6 +668,12 @@
         queue_store({line[11:0], 1'($urandom)}, not_before, exact);
     endtask
 
+    task automatic store_enables(int line, bit [31:0] enables, longint not_before = 0,
+                                 bit exact = 0);
+        store_line(line, not_before, exact);
+        store_queue[$].be = enables;
+    endtask
+
     task automatic queue_message(int lane, bit [63:0] data, longint not_before = 0, bit exact = 0);
         message_t entry;
         entry.data = data;
@@ -2334,9 +2352,11 @@
     // Test random
     // ------------------------------------------------------------------------
 
-    task automatic test_random();
-        watchdog_cycles = 20000;
+    // About one drawn store in eight has no byte enable, as many have one
+    task automatic test_random(int zero_percent = 12);
+        watchdog_cycles = cycle + 20000;
         start_run(7'($urandom), 16'($urandom));
+        zero_enable_percent = zero_percent;
         for (int phase = 0; phase < 10; phase++) begin
             ack_delay = 1 + $urandom_range(40);
             ack_lane_mode = $urandom_range(3);
@@ -2362,8 +2382,418 @@
             inject_stall = '{0, 0};
             wait_idle(10000);
         end
+        zero_enable_percent = 0;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Zero-enable stores
+    // ------------------------------------------------------------------------
+
+    // Cycles from a RELEASE on the pins to its COMPLETE
+    task automatic timed_release(int lane, int tile, longint at, output longint latency);
+        release_from(lane, tile, at, 1);
+        wait_idle();
+        latency = complete_cycle[tile] - at;
+    endtask
+
+    // A store with no enable alone in its epoch, on every bank, in the
+    // RELEASE's cycle and two cycles before it. Its release must complete as
+    // fast as the clean one after it, and a normal store afterwards finds
+    // every sharer still registered.
+    task automatic test_zero_single();
+        int     line [4];
+        longint at;
+        longint clean_latency;
+        longint zero_latency;
+        longint packets_before;
+
+        watchdog_cycles = cycle + 20000;
+        start_run(7'h27, 16'h0000);
+        ack_delay = 4;
+        for (int bank = 0; bank < 4; bank++) begin
+            line[bank] = line_of(bank, 3 + bank, 17 + 9 * bank);
+            for (int tile = 0; tile < 3; tile++)
+                register_line(tile % 2, 10 + 3 * bank + tile, line[bank]);
+        end
+        wait_west_idle();
+        wait_cycles(70);
+
+        for (int bank = 0; bank < 4; bank++) begin
+            packets_before = total_packets;
+            at = cycle + 4;
+            store_enables(line[bank], '0, at, 1);
+            timed_release(bank % 2, 101, at + (bank < 2 ? 2 : 0), zero_latency);
+            timed_release(0, 100, cycle + 4, clean_latency);
+            if (trace)
+                $display("cycle %0d zero-enable store on bank %0d: COMPLETE after %0d cycles, clean epoch %0d",
+                         cycle, bank, zero_latency, clean_latency);
+            if (total_packets != packets_before)
+                fail(cycle, $sformatf("zero-enable store to line %0d drew %0d packets",
+                                      line[bank], total_packets - packets_before));
+            if (zero_latency > clean_latency)
+                fail(cycle, $sformatf("release after a zero-enable store completed in %0d cycles, a clean epoch in %0d",
+                                      zero_latency, clean_latency));
+            check_counters();
+
+            store_line(line[bank]);
+            wait_west_idle();
+            release_from(1 - bank % 2, 102);
+            wait_idle();
+            for (int tile = 0; tile < 3; tile++)
+                expect_packets("zero single", line[bank], 10 + 3 * bank + tile, 1);
+        end
+        check_counters();
+        check_status_idle();
+    endtask
+
+    // One byte enable at each position marks its line. A store with no
+    // enable to another line of the same dirty word, just before or just
+    // after it, marks nothing.
+    task automatic test_one_enable();
+        int marked [32];
+        int companion [32];
+
+        watchdog_cycles = cycle + 20000;
+        start_run(7'h2e, 16'h00f0);
+        ack_delay = 3;
+        for (int position = 0; position < 32; position++) begin
+            marked[position] = line_of(position % 4, position / 4, position);
+            companion[position] = line_of(position % 4, position / 4, 63 - position);
+            register_line(0, position, marked[position]);
+            register_line(1, 64 + position, companion[position]);
+        end
+        wait_west_idle();
+        wait_cycles(70);
+
+        for (int position = 0; position < 32; position++) begin
+            if (position % 2 == 0)
+                store_enables(companion[position], '0);
+            store_enables(marked[position], 32'd1 << position);
+            if (position % 2 == 1)
+                store_enables(companion[position], '0);
+        end
+        wait_west_idle();
+        release_from(0, 103);
+        wait_idle();
+
+        for (int position = 0; position < 32; position++) begin
+            expect_packets($sformatf("enable %0d", position), marked[position], position, 1);
+            expect_packets($sformatf("enable %0d companion", position), companion[position],
+                           64 + position, 0);
+        end
+        check_counters();
+        check_status_idle();
+    endtask
+
+    // A zero-enable store and a normal store to one line in one epoch, in
+    // both orders, in adjacent cycles and one cycle apart. Each epoch first
+    // sees a zero-enable store to another line of the same dirty word, and
+    // every epoch's word was filled in an earlier use, so a zero-enable
+    // store that counted as the word's first mark would leave stale lines
+    // to be walked. Region 9 is UPDATE to keep the stale lines' sharers.
+    task automatic test_zero_pairs();
+        int     stale [4][8];
+        int     line [4];
+        int     companion [4];
+        longint at;
+        int     gap;
+
+        watchdog_cycles = cycle + 20000;
+        start_run(7'h39, 16'h0200);
+        ack_delay = 3;
+        for (int bank = 0; bank < 4; bank++) begin
+            for (int j = 0; j < 8; j++) begin
+                stale[bank][j] = line_of(bank, 9, 40 + j);
+                register_line(j % 2, 20 + j, stale[bank][j]);
+            end
+            line[bank] = line_of(bank, 9, 2 + bank);
+            companion[bank] = line_of(bank, 9, 20 + bank);
+            register_line(0, 1, line[bank]);
+            register_line(1, 2, line[bank]);
+            register_line(0, 3, companion[bank]);
+        end
+        wait_west_idle();
+        wait_cycles(70);
+
+        // Fill word 9 of every bank in each of the four epochs
+        for (int epoch = 0; epoch < 4; epoch++) begin
+            foreach (stale[bank, j])
+                store_line(stale[bank][j]);
+            wait_west_idle();
+            release_from(epoch % 2, 104);
+            wait_idle();
+        end
+
+        for (int round = 0; round < 4; round++) begin
+            gap = 1 + round / 2;
+            at = cycle + 4;
+            store_enables(companion[round], '0, at, 1);
+            if (round % 2 == 0) begin
+                store_enables(line[round], '0, at + 1, 1);
+                store_line(line[round], at + 1 + gap, 1);
+            end else begin
+                store_line(line[round], at + 1, 1);
+                store_enables(line[round], '0, at + 1 + gap, 1);
+            end
+            release_from(round % 2, 105, at + 3 + gap, 1);
+            wait_idle();
+            expect_packets($sformatf("pair %0d", round), line[round], 1, 1);
+            expect_packets($sformatf("pair %0d", round), line[round], 2, 1);
+            expect_packets($sformatf("pair %0d companion", round), companion[round], 3, 0);
+        end
+
+        foreach (stale[bank, j])
+            expect_packets("stale line", stale[bank][j], 20 + j, 4);
+        check_counters();
+        check_status_idle();
+    endtask
+
+    // Epochs that saw only zero-enable stores, on lines with sharers: alone,
+    // with one in the RELEASE's cycle and the next, and closed by two
+    // RELEASEs in one cycle. A normal epoch then finds every sharer.
+    task automatic test_zero_epoch();
+        int     line [16];
+        longint at;
+        longint clean_latency;
+        longint zero_latency;
+        longint packets_before;
+
+        watchdog_cycles = cycle + 20000;
+        start_run(7'h4c, 16'h0000);
+        ack_delay = 5;
+        for (int i = 0; i < 16; i++) begin
+            line[i] = line_of(i % 4, 10 + i / 4, 3 * i + 1);
+            register_line(0, 30 + i, line[i]);
+            register_line(1, 50 + i, line[i]);
+        end
+        wait_west_idle();
+        wait_cycles(70);
+        packets_before = total_packets;
+
+        for (int i = 0; i < 16; i++)
+            store_enables(line[i], '0);
+        for (int i = 0; i < 16; i += 3)
+            store_enables(line[i], '0);
+        wait_west_idle();
+        timed_release(0, 107, cycle + 4, zero_latency);
+        timed_release(1, 106, cycle + 4, clean_latency);
+        if (zero_latency > clean_latency)
+            fail(cycle, $sformatf("zero-enable epoch completed in %0d cycles, a clean epoch in %0d",
+                                  zero_latency, clean_latency));
+        check_status_idle();
+
+        at = cycle + 4;
+        store_enables(line[0], '0, at - 1, 1);
+        store_enables(line[5], '0, at, 1);
+        store_enables(line[10], '0, at + 1, 1);
+        release_from(1, 108, at, 1);
+        wait_idle();
+        check_status_idle();
+
+        at = cycle + 4;
+        store_enables(line[3], '0, at, 1);
+        store_enables(line[3], '0, at + 1, 1);
+        store_enables(line[12], '0, at + 2, 1);
+        release_from(0, 109, at, 1);
+        release_from(1, 110, at, 1);
+        wait_idle();
+        check_status_idle();
+        if (total_packets != packets_before)
+            fail(cycle, $sformatf("epochs of zero-enable stores drew %0d packets",
+                                  total_packets - packets_before));
+        check_counters();
+
+        for (int i = 0; i < 16; i++)
+            store_line(line[i]);
+        wait_west_idle();
+        release_from(0, 111);
+        wait_idle();
+        for (int i = 0; i < 16; i++) begin
+            expect_packets("zero epoch", line[i], 30 + i, 1);
+            expect_packets("zero epoch", line[i], 50 + i, 1);
+        end
+        check_counters();
+        check_status_idle();
+    endtask
+
+    // Releases that find every context busy, each closing an epoch of
+    // zero-enable stores. They arrive one at a time, so each enters the
+    // release queue alone, and they complete in order with no packets.
+    // Each busy release has two packets whose held ACKs are sent in one
+    // cycle on the two lanes, so every context counts down by two at once.
+    task automatic test_zero_waiting();
+        int        busy_line [32];
+        int        line [12];
+        longint    packets_before;
+        bit [31:0] status;
+
+        watchdog_cycles = cycle + 30000;
+        start_run(7'h52, 16'h00ff);
+        ack_delay = 6;
+        for (int group = 0; group < contexts; group++) begin
+            busy_line[group] = line_of(group % 4, group / 4, 5 + group);
+            register_line(0, group, busy_line[group]);
+            register_line(1, 32 + group, busy_line[group]);
+        end
+        for (int i = 0; i < 12; i++) begin
+            line[i] = line_of(i % 4, 12 + i / 4, 2 * i + 1);
+            register_line(i % 2, 40 + i, line[i]);
+        end
+        wait_west_idle();
+        wait_cycles(70);
+        packets_before = total_packets;
+
+        // Every context holds unacknowledged packets of its own walk
+        ack_hold = 1;
+        for (int group = 0; group < contexts; group++) begin
+            store_line(busy_line[group]);
+            release_from(group % 2, 60 + group);
+            wait_cycles(30);
+        end
+        wait_west_idle();
+
+        for (int i = 0; i < 6; i++) begin
+            store_enables(line[2 * i], '0);
+            store_enables(line[2 * i + 1], '0);
+            release_from(i % 2, 100 + i);
+            wait_cycles(6);
+        end
+        wait_west_idle();
+        wait_cycles(20);
+        ahb_read(STATUS, status);
+        if (status[8:3] != 0 || !status[9])
+            fail(cycle, $sformatf("STATUS %h with every context busy and six releases queued",
+                                  status));
+        ack_hold = 0;
+        ack_lane_mode = 0;
+        ack_lane_next = 0;
+        release_held_acks();
+        wait_idle(12000);
+
+        if (total_packets - packets_before != 2 * contexts)
+            fail(cycle, $sformatf("%0d packets for %0d busy releases and six over zero-enable stores",
+                                  total_packets - packets_before, contexts));
+        for (int i = 0; i < 12; i++)
+            expect_packets("waiting release", line[i], 40 + i, 0);
+        check_counters();
+        check_status_idle();
+    endtask
+
+    // The store phase of the workload with every fourth store's enables
+    // low, half of those to lines that no other store reaches. The store
+    // rate, the store latency and the release latency keep the figures of
+    // the interface (1000 per kcycle, 4 cycles, 16 or 17 cycles).
+    task automatic test_zero_workload();
+        int     lines = 128;
+        int     registrations = 3000;
+        int     zero_line_base = 128;
+        int     zero_lines = 64;
+        int     normal_stores = 0;
+        longint start_cycle;
+        longint start_count;
+        longint packets_before;
+        longint releases_before;
+        longint stores_rate;
+        int     probe_line [8];
+        int     probe_partner [8];
+        longint at;
+
+        watchdog_cycles = cycle + 30000;
+        start_run(7'h15, 16'h0000);
+        inject_delay = '{1, 1};
+        ack_delay = 4;
+
+        scratch_delay = 3;
+        store_credit_lag = 3;
+        lane_credit_lag = 11;
+        for (int i = 0; i < registrations / 2; i++) begin
+            if (i % 4 != 3) begin
+                store_line(normal_stores % lines);
+                normal_stores++;
+            end else if (i % 8 == 3) begin
+                store_enables((i / 8) % lines, '0);
+            end else begin
+                store_enables(zero_line_base + (i / 8) % zero_lines, '0);
+            end
+        end
+        for (int j = 0; j < registrations; j++)
+            register_line(j % 2, j / lines, j % lines);
+        for (int j = 0; j < 2 * zero_lines; j++)
+            register_line(j % 2, 100 + j % 2, zero_line_base + j / 2);
+
+        wait_cycles(100);
+        start_cycle = cycle;
+        start_count = total_stores_out;
+        wait_cycles(1000);
+        stores_rate = (total_stores_out - start_count) * 1000 / (cycle - start_cycle);
+        wait_west_idle();
+        wait_idle();
+        scratch_delay = 1;
+        store_credit_lag = 0;
+        lane_credit_lag = 0;
+        if (stores_rate < 1000)
+            fail(cycle, $sformatf("%0d stores per kcycle with zero-enable stores mixed in",
+                                  stores_rate));
+
+        packets_before = total_packets;
+        release_from(0, 120);
+        wait_idle();
+        if (total_packets - packets_before != registrations)
+            fail(cycle, $sformatf("release after the mixed store phase sent %0d packets for %0d registrations",
+                                  total_packets - packets_before, registrations));
+        for (int j = 0; j < zero_lines; j++) begin
+            expect_packets("zero-only line", zero_line_base + j, 100, 0);
+            expect_packets("zero-only line", zero_line_base + j, 101, 0);
+        end
+
+        // Uncontended releases, each epoch with zero-enable stores to a
+        // registered line before, beside and in the cycle of the RELEASE
+        for (int i = 0; i < 8; i++) begin
+            probe_line[i] = line_of(i % 4, 8 + i, 5 * i + 3);
+            probe_partner[i] = line_of(i % 4, 8 + i, 5 * i + 4);
+            register_line(i % 2, 30 + i, probe_line[i]);
+            register_line(1 - i % 2, 40 + i, probe_partner[i]);
+        end
+        wait_west_idle();
+        wait_cycles(80);
+        model.release_latency_max = 0;
+        releases_before = model.uncontended_releases;
+        for (int i = 0; i < 8; i++) begin
+            wait_idle();
+            at = cycle + 4;
+            store_enables(probe_partner[i], '0, at - 1, 1);
+            store_line(probe_line[i], at, 1);
+            store_enables(i % 2 ? probe_partner[i] : probe_line[i], '0, at + 1, 1);
+            release_from(i % 2, 121 + i % 4, at + 1, 1);
+            wait_idle();
+            expect_packets("probe partner", probe_partner[i], 40 + i, 0);
+        end
+        if (model.uncontended_releases - releases_before < 8)
+            fail(cycle, $sformatf("only %0d of 8 latency releases were uncontended",
+                                  model.uncontended_releases - releases_before));
+        if (model.release_latency_max > 17)
+            fail(cycle, $sformatf("first packet %0d cycles after its RELEASE beside zero-enable stores, 17 at most",
+                                  model.release_latency_max));
+
+        print_figure("store_per_kcycle", stores_rate);
+        print_figure("store_latency_cycles", store_latency_max);
+        print_figure("release_latency_cycles", model.release_latency_max);
+        inject_delay = '{2, 2};
+        scratch_delay = 2;
+        check_counters();
+        check_status_idle();
     endtask
 
+    // Every zero-enable case, then random traffic with a heavy zero share
+    task automatic test_zero_enable();
+        test_zero_single();
+        test_one_enable();
+        test_zero_pairs();
+        test_zero_epoch();
+        test_zero_waiting();
+        test_zero_workload();
+        test_random(40);
+    endtask
 
     // ------------------------------------------------------------------------
     // Test selection
@@ -2403,6 +2833,13 @@
             "reset_sweep":   test_reset_sweep();
             "registers":     test_registers();
             "random":        test_random();
+            "zero_single":   test_zero_single();
+            "one_enable":    test_one_enable();
+            "zero_pairs":    test_zero_pairs();
+            "zero_epoch":    test_zero_epoch();
+            "zero_waiting":  test_zero_waiting();
+            "zero_workload": test_zero_workload();
+            "zero_enable":   test_zero_enable();
             default:         fail(0, $sformatf("unknown test %s", test_name));
         endcase
         finish_run();
