// ============================================================================
// grout_ref_model.sv : transaction-level reference model of the directory
// ============================================================================

`timescale 1ns / 1ps

package grout_ref_pkg;

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------

    int unsigned error_count = 0;

    function automatic void fail(longint cycle, string text);
        error_count++;
        $display("ERROR cycle %0d: %s", cycle, text);
        $display("BENCH FAIL");
        $error("%s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    localparam int LINES = 4096;
    localparam int TILES = 128;
    localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

    localparam int KIND_INVALIDATE = 0;
    localparam int KIND_UPDATE = 1;
    localparam int KIND_COMPLETE = 2;

    // REGISTERs up to this many cycles after a RELEASE are fenced with it
    localparam int FENCE_AFTER = 4;

    typedef struct {
        longint cycle;
        int     tile;
        bit     maybe_cleared;
    } registration_t;

    typedef struct {
        int     line;
        int     tile;
        int     kind;
        longint cycle;
    } packet_t;

    class release_t;
        int      index;
        int      tile;
        int      tag;
        int      context_id;
        longint  arrival;
        bit      certain;
        int      epoch;
        byte     dirty [int];
        packet_t packets [$];
        bit      seen [int];
        int      line_kind [int];
        int      acks;
        longint  first_packet;
        bit      uncontended;
    endclass

    // ------------------------------------------------------------------------
    // Directory model
    // ------------------------------------------------------------------------

    class grout_ref_model;

        int contexts = 16;

        // Sharer vectors. A bit is set, maybe set, or clear. Registrations
        // stay pending until a walk's fence folds them into the vector.
        bit [TILES-1:0] sharer_set [LINES];
        bit [TILES-1:0] sharer_maybe [LINES];
        registration_t  pending [LINES][$];

        // Open epoch. 2 means a store of the epoch touched the line, 1 that
        // it may have.
        byte    open_dirty [LINES];
        longint open_first [LINES];
        int     open_lines [$];
        int     open_epoch;
        bit     open_known;

        release_t epoch_walker [4];
        release_t inflight [$];
        int       release_count;

        // The second RELEASE of a cycle may close its epoch one cycle late,
        // so a store of the next cycle may belong to either epoch.
        release_t late_release;
        longint   late_cycle;
        longint   last_release_cycle;

        // While closes cannot be placed in time, the walks are checked as one
        // group when the last release of the group completes.
        bit      fuzzy;
        longint  fuzzy_start;
        longint  fuzzy_last_release;
        longint  fuzzy_store_min [int];
        longint  fuzzy_store_max [int];
        packet_t fuzzy_last [int];

        // Configuration that the clk side may be using
        bit [15:0] policy_can_invalidate;
        bit [15:0] policy_can_update;
        bit        home_ok [int];

        // Event counts since rst_n
        longint stores_out;
        longint registers_in;
        longint releases_in;
        longint packets_out;
        longint acks_in;
        longint completes_out;
        longint unknown_in;
        longint acks_unmatched;

        // Figures
        int     release_latency_max;
        int     uncontended_releases;
        longint last_register;

        function new();
            release_latency_max = 0;
            uncontended_releases = 0;
            reset_clk(0);
            set_policy(16'h0000);
            set_home(0);
        endfunction

        // --------------------------------------------------------------------
        // Reset and configuration
        // --------------------------------------------------------------------

        function void reset_clk(longint cycle);
            for (int line = 0; line < LINES; line++) begin
                sharer_set[line] = '0;
                sharer_maybe[line] = '0;
                pending[line].delete();
                open_dirty[line] = 0;
                open_first[line] = NEVER;
            end
            open_lines.delete();
            open_epoch = 0;
            open_known = 1;
            for (int epoch = 0; epoch < 4; epoch++)
                epoch_walker[epoch] = null;
            inflight.delete();
            release_count = 0;
            late_release = null;
            late_cycle = -1;
            last_release_cycle = -1;
            fuzzy = 0;
            fuzzy_store_min.delete();
            fuzzy_store_max.delete();
            fuzzy_last.delete();
            stores_out = 0;
            registers_in = 0;
            releases_in = 0;
            packets_out = 0;
            acks_in = 0;
            completes_out = 0;
            unknown_in = 0;
            acks_unmatched = 0;
            last_register = -1000;
        endfunction

        function void set_policy(bit [15:0] value);
            policy_can_invalidate = ~value;
            policy_can_update = value;
        endfunction

        function void allow_policy(bit [15:0] value);
            policy_can_invalidate |= ~value;
            policy_can_update |= value;
        endfunction

        function void set_home(int value);
            home_ok.delete();
            home_ok[value] = 1;
        endfunction

        function void allow_home(int value);
            home_ok[value] = 1;
        endfunction

        function bit quiet();
            return inflight.size() == 0;
        endfunction

        function int in_flight();
            return inflight.size();
        endfunction

        // --------------------------------------------------------------------
        // West pins
        // --------------------------------------------------------------------

        // A store with no byte enable changes no byte, so from release 1.2
        // it is not logged and leaves every line and dirty word as it was.
        function void store_in(longint cycle, bit [12:0] address, bit [31:0] enables);
            int line = address[12:1];
            if (enables == 0)
                return;
            if (fuzzy) begin
                if (!fuzzy_store_min.exists(line) || fuzzy_store_min[line] == NEVER)
                    fuzzy_store_min[line] = cycle;
                fuzzy_store_max[line] = cycle;
                return;
            end
            if (late_release != null && cycle == late_cycle) begin
                if (!late_release.dirty.exists(line))
                    late_release.dirty[line] = 1;
                if (open_dirty[line] == 0) begin
                    open_lines.push_back(line);
                    open_dirty[line] = 1;
                end
                return;
            end
            if (open_dirty[line] == 0)
                open_lines.push_back(line);
            if (open_dirty[line] != 2)
                open_first[line] = cycle;
            open_dirty[line] = 2;
        endfunction

        function void register_in(longint cycle, int line, int tile);
            registration_t entry;
            entry.cycle = cycle;
            entry.tile = tile;
            entry.maybe_cleared = 0;
            pending[line].push_back(entry);
            registers_in++;
            last_register = cycle;
        endfunction

        function void unknown_message(longint cycle);
            unknown_in++;
        endfunction

        function void ack_in(longint cycle, int context_id);
            acks_in++;
            foreach (inflight[i]) begin
                if (inflight[i].context_id == context_id &&
                    inflight[i].acks < inflight[i].packets.size()) begin
                    inflight[i].acks++;
                    return;
                end
            end
            acks_unmatched++;
        endfunction

        function void release_in(longint cycle, int tile, int tag, bit east_free);
            release_t entry = new();
            bit immediate;
            entry.index = release_count;
            entry.tile = tile;
            entry.tag = tag;
            entry.context_id = release_count % contexts;
            entry.arrival = cycle;
            entry.acks = 0;
            entry.first_packet = -1;
            release_count++;
            releases_in++;

            immediate = !fuzzy && inflight.size() < contexts &&
                        epoch_walker[(open_epoch + 1) % 4] == null;
            entry.uncontended = immediate && inflight.size() == 0 && east_free;

            if (immediate) begin
                entry.certain = 1;
                entry.epoch = open_epoch;
                foreach (open_lines[i]) begin
                    entry.dirty[open_lines[i]] = open_dirty[open_lines[i]];
                    open_dirty[open_lines[i]] = 0;
                    open_first[open_lines[i]] = NEVER;
                end
                open_lines.delete();
                epoch_walker[open_epoch] = entry;
                open_epoch = (open_epoch + 1) % 4;
                if (cycle == last_release_cycle) begin
                    late_release = entry;
                    late_cycle = cycle + 1;
                end

                // The latency holds only when every walked line has a sharer
                if (entry.uncontended) begin
                    if (entry.dirty.size() == 0)
                        entry.uncontended = 0;
                    foreach (entry.dirty[line]) begin
                        fold(line, cycle);
                        if (entry.dirty[line] != 2 || sharer_set[line] == 0 || sharer_maybe[line] != 0)
                            entry.uncontended = 0;
                    end
                end
            end else begin
                entry.certain = 0;
                entry.epoch = -1;
                if (!fuzzy)
                    start_fuzzy(cycle);
                fuzzy_last_release = cycle;
            end
            last_release_cycle = cycle;
            inflight.push_back(entry);
        endfunction

        // --------------------------------------------------------------------
        // East pins
        // --------------------------------------------------------------------

        function void packet_out(longint cycle, bit [63:0] data);
            int       kind = data[63:62];
            int       home = data[54:48];
            int       dest = data[61:55];
            int       context_id = data[44:40];
            int       line = data[11:0];
            int       key = line * TILES + dest;
            release_t owner = null;
            packet_t  packet;

            if (kind == 3) begin
                fail(cycle, $sformatf("east packet with type 2'b11: %h", data));
                return;
            end
            if (!home_ok.exists(home))
                fail(cycle, $sformatf("packet %h carries home %0d", data, home));
            if (kind == KIND_COMPLETE) begin
                complete_out(cycle, data);
                return;
            end
            if (data[47:45] != 0 || data[39:12] != 0)
                fail(cycle, $sformatf("packet %h has unused bits set", data));

            foreach (inflight[i]) begin
                if (owner == null && inflight[i].context_id == context_id)
                    owner = inflight[i];
            end
            if (owner == null) begin
                fail(cycle, $sformatf("packet %h for context %0d, which has no release",
                                      data, context_id));
                return;
            end
            if (owner.seen.exists(key))
                fail(cycle, $sformatf("second packet to tile %0d for line %0d in one walk",
                                      dest, line));
            if (kind == KIND_INVALIDATE && !policy_can_invalidate[line[11:8]])
                fail(cycle, $sformatf("INVALIDATE for line %0d in an UPDATE region", line));
            if (kind == KIND_UPDATE && !policy_can_update[line[11:8]])
                fail(cycle, $sformatf("UPDATE for line %0d in an INVALIDATE region", line));
            if (owner.line_kind.exists(line) && owner.line_kind[line] != kind)
                fail(cycle, $sformatf("line %0d sent both packet types in one walk", line));
            if (owner.certain && !owner.dirty.exists(line))
                fail(cycle, $sformatf("packet for line %0d, which no store of the epoch touched",
                                      line));
            if (!owner.certain && !fuzzy_store_min.exists(line))
                fail(cycle, $sformatf("packet for line %0d, which no store touched", line));
            if (!could_be_sharer(line, dest, cycle))
                fail(cycle, $sformatf("packet for line %0d to tile %0d, which never registered",
                                      line, dest));

            packet.line = line;
            packet.tile = dest;
            packet.kind = kind;
            packet.cycle = cycle;
            owner.packets.push_back(packet);
            owner.seen[key] = 1;
            owner.line_kind[line] = kind;
            if (!owner.certain)
                fuzzy_last[key] = packet;
            packets_out++;

            if (owner.first_packet < 0) begin
                owner.first_packet = cycle;
                if (owner.uncontended && inflight.size() == 1 &&
                    last_register < owner.arrival - 64) begin
                    int latency = int'(cycle - owner.arrival);
                    uncontended_releases++;
                    if (latency > release_latency_max)
                        release_latency_max = latency;
                    if (latency > 18)
                        fail(cycle, $sformatf("first packet %0d cycles after its RELEASE, limit 18",
                                              latency));
                end
            end
        endfunction

        function void complete_out(longint cycle, bit [63:0] data);
            release_t entry;
            int       context_id = data[44:40];

            if (data[47:45] != 0 || data[31:0] != 0)
                fail(cycle, $sformatf("COMPLETE %h has unused bits set", data));
            if (inflight.size() == 0) begin
                fail(cycle, $sformatf("COMPLETE %h with no release in flight", data));
                return;
            end
            entry = inflight[0];
            if (context_id != entry.context_id || data[61:55] != entry.tile ||
                data[39:32] != entry.tag) begin
                fail(cycle, $sformatf("COMPLETE %h, expected context %0d tile %0d tag %0d",
                                      data, entry.context_id, entry.tile, entry.tag));
                return;
            end
            if (entry.acks < entry.packets.size())
                hand_on_packets(cycle, entry);
            if (entry.certain)
                resolve_walk(cycle, entry);
            if (entry.certain && epoch_walker[entry.epoch] == entry)
                epoch_walker[entry.epoch] = null;
            void'(inflight.pop_front());
            completes_out++;
            if (inflight.size() == 0 && fuzzy)
                end_fuzzy(cycle);
        endfunction

        // A packet of a later release on the same context can be taken for an
        // older one whose COMPLETE is still in the egress. Unacknowledged
        // packets then move to that release, else the COMPLETE was early.
        function void hand_on_packets(longint cycle, release_t entry);
            release_t later = null;
            int       extra = entry.packets.size() - entry.acks;
            for (int i = 1; i < inflight.size(); i++) begin
                if (later == null && inflight[i].context_id == entry.context_id)
                    later = inflight[i];
            end
            if (later == null || entry.certain) begin
                fail(cycle, $sformatf("COMPLETE for context %0d with %0d packets unacknowledged",
                                      entry.context_id, extra));
                return;
            end
            repeat (extra) begin
                packet_t packet = entry.packets.pop_back();
                later.packets.push_front(packet);
                later.seen[packet.line * TILES + packet.tile] = 1;
                if (later.first_packet < 0 || packet.cycle < later.first_packet)
                    later.first_packet = packet.cycle;
            end
        endfunction

        // --------------------------------------------------------------------
        // Sharer state
        // --------------------------------------------------------------------

        function bit could_be_sharer(int line, int tile, longint cycle);
            if (sharer_set[line][tile] || sharer_maybe[line][tile])
                return 1;
            foreach (pending[line][i]) begin
                if (pending[line][i].tile == tile && pending[line][i].cycle < cycle)
                    return 1;
            end
            return 0;
        endfunction

        // Registrations up to a walk's fence are merged before it reads
        function void fold(int line, longint fence);
            while (pending[line].size() > 0 && pending[line][0].cycle <= fence) begin
                registration_t entry = pending[line].pop_front();
                if (entry.maybe_cleared) begin
                    if (!sharer_set[line][entry.tile])
                        sharer_maybe[line][entry.tile] = 1;
                end else begin
                    sharer_set[line][entry.tile] = 1;
                    sharer_maybe[line][entry.tile] = 0;
                end
            end
        endfunction

        // The read of a line sent packet (or not) to tile; update its bit and
        // mark the later registrations that the read may have cleared.
        function void after_read(int line, int tile, int kind, longint packet_cycle);
            if (kind == KIND_UPDATE) begin
                sharer_set[line][tile] = 1;
                sharer_maybe[line][tile] = 0;
                return;
            end
            sharer_set[line][tile] = 0;
            sharer_maybe[line][tile] = 0;
            foreach (pending[line][i]) begin
                if (pending[line][i].tile == tile && pending[line][i].cycle <= packet_cycle)
                    pending[line][i].maybe_cleared = 1;
            end
        endfunction

        function void resolve_walk(longint cycle, release_t entry);
            packet_t by_line [int][$];
            foreach (entry.packets[i])
                by_line[entry.packets[i].line].push_back(entry.packets[i]);

            foreach (entry.dirty[line]) begin
                bit [TILES-1:0] sent;
                bit             walked;
                packet_t        line_packets [$];
                sent = '0;
                line_packets.delete();
                if (by_line.exists(line))
                    line_packets = by_line[line];
                fold(line, entry.arrival + FENCE_AFTER);
                foreach (line_packets[i]) begin
                    sent[line_packets[i].tile] = 1;
                    if (!could_be_sharer(line, line_packets[i].tile, line_packets[i].cycle))
                        fail(cycle, $sformatf("release %0d sent line %0d to tile %0d, not a sharer at its read",
                                              entry.index, line, line_packets[i].tile));
                end
                walked = entry.dirty[line] == 2 || sent != 0;
                if (walked) begin
                    bit [TILES-1:0] missing = sharer_set[line] & ~sent;
                    if (missing != 0)
                        fail(cycle, $sformatf("release %0d completed without a packet for line %0d to sharers %h",
                                              entry.index, line, missing));
                    sharer_maybe[line] &= sent;
                end
                foreach (line_packets[i])
                    after_read(line, line_packets[i].tile, line_packets[i].kind,
                               line_packets[i].cycle);
            end
        endfunction

        function void start_fuzzy(longint cycle);
            fuzzy = 1;
            fuzzy_start = cycle;
            foreach (open_lines[i]) begin
                int line = open_lines[i];
                fuzzy_store_min[line] = (open_dirty[line] == 2) ? open_first[line] : NEVER;
                fuzzy_store_max[line] = -1;
                open_dirty[line] = 0;
                open_first[line] = NEVER;
            end
            open_lines.delete();
        endfunction

        // Every store up to the group's last RELEASE has been walked by now,
        // so each sharer set at the group's first fence got a packet. A bind
        // only moves a fence later, so the first RELEASE gives a safe bound.
        function void end_fuzzy(longint cycle);
            foreach (fuzzy_store_min[line]) begin
                fold(line, fuzzy_start + FENCE_AFTER);
                if (fuzzy_store_min[line] <= fuzzy_last_release) begin
                    for (int tile = 0; tile < TILES; tile++) begin
                        if (sharer_set[line][tile] && !fuzzy_last.exists(line * TILES + tile))
                            fail(cycle, $sformatf("no packet for line %0d to sharer %0d in the releases since cycle %0d",
                                                  line, tile, fuzzy_start));
                    end
                end
                for (int tile = 0; tile < TILES; tile++) begin
                    int key = line * TILES + tile;
                    if (fuzzy_last.exists(key))
                        after_read(line, tile, fuzzy_last[key].kind, fuzzy_last[key].cycle);
                end
                if (fuzzy_store_max[line] > fuzzy_last_release) begin
                    if (open_dirty[line] == 0)
                        open_lines.push_back(line);
                    if (open_dirty[line] == 0)
                        open_dirty[line] = 1;
                end
            end
            fuzzy_store_min.delete();
            fuzzy_store_max.delete();
            fuzzy_last.delete();
            fuzzy = 0;
            for (int epoch = 0; epoch < 4; epoch++)
                epoch_walker[epoch] = null;
            open_known = 0;
        endfunction

    endclass

endpackage
