// ============================================================================
// reset_copies_tb.sv : reset falls swept across one clock period
// ============================================================================
`timescale 1ns/1ps

module reset_copies_tb #(
    parameter real LATE_NS = 0.1
);

`include "block_bench.svh"

    // ========================================================================
    // Settings
    // ========================================================================
    localparam real SETTLE_NS    = 0.001;
    localparam real FIRST_NS     = 0.01;
    localparam real CORE_STEP_NS = 0.02;
    localparam real REG_STEP_NS  = 0.05;
    localparam real READY_NS     = 3000.0;
    localparam real OUTPUT_NS    = 3000.0;
    localparam real STRAY_NS     = 300.0;
    localparam real QUIET_NS     = 1000.0;
    localparam real MOVER_NS     = 1000.0;
    localparam int  CP_WAIT      = 2500;
    localparam int  REG_WAIT     = 500;
    localparam int  ATTEMPTS     = 400;

    localparam [15:0] REG_ID              = 16'h0000;
    localparam [15:0] REG_RATE_SEL        = 16'h0004;
    localparam [15:0] REG_TIMEOUT         = 16'h0100;
    localparam [15:0] REG_CREATE_OK       = 16'h0134;
    localparam [15:0] REG_CREATE_REJECTED = 16'h0138;
    localparam [15:0] REG_MODIFY_MISS     = 16'h013C;
    localparam [15:0] REG_DELETE_MISS     = 16'h0140;
    localparam [15:0] REG_EVENT_BAD       = 16'h0144;

    localparam [31:0] ID_VALUE        = 32'h47465201;
    localparam [31:0] TIMEOUT_RESET   = 32'h00001000;
    localparam [31:0] TIMEOUT_WRITTEN = 32'h00001234;

    localparam [3:0] OP_CREATE = 4'd1;
    localparam [3:0] OP_MODIFY = 4'd2;
    localparam [3:0] OP_DELETE = 4'd3;

    localparam F_HIT       = 48;
    localparam F_MISS      = 49;
    localparam F_NOT_GTP   = 50;
    localparam F_MAC_ERROR = 56;
    localparam F_TRUNCATED = 57;

    localparam [63:0] TRUNCATED_USER = (64'd1 << F_TRUNCATED) | (64'd1 << F_MAC_ERROR);

    // Sequencer states of gfr_update and gfr_regs_port, for aiming only
    localparam [3:0] S_MOVE_HASH = 4'd7;
    localparam [3:0] S_MOVE_READ = 4'd8;
    localparam [1:0] S_WAIT      = 2'd2;

    // ========================================================================
    // Tunnels
    // ========================================================================
    // S, six residents that fill both buckets of S, a tunnel apart from
    // them, and TEIDs for modifies that miss
    localparam TEIDS = 56;

    reg [31:0] teid_mem [0:TEIDS-1];

    function automatic reg [31:0] stash_teid();
        return teid_mem[0];
    endfunction

    function automatic reg [31:0] resident(input int index);
        return teid_mem[1 + index];
    endfunction

    function automatic reg [31:0] extra_teid();
        return teid_mem[7];
    endfunction

    function automatic reg [31:0] miss_teid(input int index);
        return teid_mem[8 + index % (TEIDS - 8)];
    endfunction

    function automatic reg [127:0] event_word(input reg [3:0] opcode, input reg [9:0] sub, input reg [31:0] teid);
        return {opcode, 82'd0, sub, teid};
    endfunction

    // ========================================================================
    // Frames
    // ========================================================================
    typedef byte unsigned bytes_t[$];

    function automatic void put16(ref bytes_t frame, input int value);
        frame.push_back(value[15:8]);
        frame.push_back(value[7:0]);
    endfunction

    function automatic void put32(ref bytes_t frame, input reg [31:0] value);
        put16(frame, value[31:16]);
        put16(frame, value[15:0]);
    endfunction

    function automatic void put_ethernet(ref bytes_t frame, input int ethertype);
        put32(frame, 32'h02000000);
        put16(frame, 16'h0001);
        put32(frame, 32'h02000000);
        put16(frame, 16'h0002);
        put16(frame, ethertype);
    endfunction

    // Inner IPv4 and UDP headers, 28 bytes, with the tag as identification
    function automatic bytes_t inner_packet(input int tag);
        bytes_t inner;
        put32(inner, 32'h4500001C);
        put16(inner, tag);
        put16(inner, 16'h0000);
        put32(inner, 32'h40110000);
        put32(inner, 32'h0A000001);
        put32(inner, 32'h0A000002);
        put16(inner, tag);
        put16(inner, 5000);
        put32(inner, 32'h00080000);
        return inner;
    endfunction

    // G-PDU of 78 bytes in two beats
    function automatic bytes_t gpdu(input reg [31:0] teid, input int tag);
        bytes_t frame;
        bytes_t inner;
        inner = inner_packet(tag);
        put_ethernet(frame, 16'h0800);
        put32(frame, {16'h4500, 16'(20 + 8 + 8 + inner.size())});
        put32(frame, 32'h00000000);
        put32(frame, 32'h40110000);
        put32(frame, 32'hC0A80001);
        put32(frame, 32'hC0A80002);
        put16(frame, 2152);
        put16(frame, 2152);
        put16(frame, 8 + 8 + inner.size());
        put16(frame, 0);
        put32(frame, {16'h30FF, 16'(inner.size())});
        put32(frame, teid);
        foreach (inner[k])
            frame.push_back(inner[k]);
        return frame;
    endfunction

    // Frame of a local ethertype, which leaves unchanged as NOT_GTP
    function automatic bytes_t pass_frame(input int length, input int tag);
        bytes_t frame;
        put_ethernet(frame, 16'h88B5);
        while (frame.size() < length)
            frame.push_back(8'(tag + frame.size()));
        return frame;
    endfunction

    function automatic reg [63:0] lookup_user(input bit hit, input reg [9:0] sub, input reg [31:0] teid);
        return (64'd1 << (hit ? F_HIT : F_MISS)) | {16'd0, teid, 6'd0, hit ? sub : 10'd0};
    endfunction

    localparam [63:0] PASS_USER = 64'd1 << F_NOT_GTP;

    // ========================================================================
    // MAC
    // ========================================================================
    // The MAC takes a beat as sent when it samples s_axis_tready high at a
    // core_clk edge, as a flop of its own would. The late view of tready is
    // one side of the MAC case.
    typedef struct packed {
        logic [511:0] data;
        logic [63:0]  keep;
        logic         last;
        logic [15:0]  frame;
    } beat_t;

    beat_t mac_beats[$];
    int    frame_number;
    bit    mac_late;

    wire mac_ready_late;
    assign #(LATE_NS) mac_ready_late = s_axis_tready;
    wire mac_ready = mac_late ? mac_ready_late : s_axis_tready;

    function automatic int queue_frame(input bytes_t frame);
        beat_t beat;
        frame_number++;
        beat = '0;
        beat.frame = 16'(frame_number);
        foreach (frame[k]) begin
            beat.data[8 * (k % 64) +: 8] = frame[k];
            beat.keep[k % 64] = 1'b1;
            if (k % 64 == 63 || k == frame.size() - 1) begin
                beat.last = (k == frame.size() - 1);
                mac_beats.push_back(beat);
                beat = '0;
                beat.frame = 16'(frame_number);
            end
        end
        return frame_number;
    endfunction

    always @(posedge dut.core_clk) begin
        if (s_axis_tvalid && mac_ready && mac_beats.size() > 0)
            void'(mac_beats.pop_front());
        if (mac_beats.size() > 0) begin
            s_axis_tdata  <= mac_beats[0].data;
            s_axis_tkeep  <= mac_beats[0].keep;
            s_axis_tlast  <= mac_beats[0].last;
            s_axis_tvalid <= 1'b1;
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    function automatic int offered_frame();
        return (s_axis_tvalid && mac_beats.size() > 0) ? int'(mac_beats[0].frame) : -1;
    endfunction

    // ========================================================================
    // Analytics neighbour
    // ========================================================================
    class packet_c;
        byte unsigned data[$];
        reg [63:0]    tuser;
        bit           truncated;
        bit           stray;
        bit           mixed;
        bit           appended;
    endclass

    packet_c   out_packets[$];
    packet_c   out_current;
    bit        out_open;
    real       out_open_since;
    real       core_release_at;
    int        release_index;
    bit        open_at_release;
    int        truncated_bad;

    always @(posedge dut.core_clk) begin
        if (m_axis_tvalid) begin
            if (m_axis_tuser[F_TRUNCATED]) begin
                if (!m_axis_tlast || m_axis_tkeep != 64'h1 || m_axis_tdata[7:0] != 8'd0 || m_axis_tuser != TRUNCATED_USER)
                    truncated_bad++;
                if (!out_open) begin
                    out_current = new();
                    out_current.stray = 1;
                end
                out_current.truncated = 1;
                out_packets.push_back(out_current);
                out_open = 0;
            end else begin
                if (!out_open) begin
                    out_current = new();
                    out_current.tuser = m_axis_tuser;
                    out_open = 1;
                    out_open_since = $realtime;
                end else begin
                    if ((m_axis_tuser ^ out_current.tuser) & ~(64'd1 << F_MAC_ERROR))
                        out_current.mixed = 1;
                    if (out_open_since < core_release_at && $realtime > core_release_at)
                        out_current.appended = 1;
                end
                for (int k = 0; k < 64; k++)
                    if (m_axis_tkeep[k])
                        out_current.data.push_back(m_axis_tdata[8 * k +: 8]);
                if (m_axis_tlast) begin
                    out_current.tuser = m_axis_tuser;
                    out_packets.push_back(out_current);
                    out_open = 0;
                end
            end
        end
    end

    // ========================================================================
    // Port rules during a reset
    // ========================================================================
    // Edges are counted from the fall of the reset input. s_axis_tready must
    // be 0 from the second core edge, m_axis_tvalid from the third, and
    // cp_ready from the second cp_clk edge.
    int core_edges;
    int cp_edges;
    int rule_breaks;

    task automatic rule_broken(input string text);
        rule_breaks++;
        report(text);
    endtask

    always @(negedge core_rst_n)
        core_edges = 0;

    always @(negedge cp_rst_n or negedge core_rst_n)
        cp_edges = 0;

    always @(posedge core_rst_n) begin
        core_release_at = $realtime;
        release_index = out_packets.size();
        open_at_release = out_open;
    end

    always @(posedge dut.core_clk) begin
        if (!core_rst_n) begin
            core_edges++;
            if (core_edges >= 3 && s_axis_tready)
                rule_broken($sformatf("s_axis_tready high at core edge %0d of the reset", core_edges));
            if (core_edges >= 4 && m_axis_tvalid)
                rule_broken($sformatf("m_axis_tvalid high at core edge %0d of the reset", core_edges));
        end
    end

    always @(posedge cp_clk) begin
        if (!cp_rst_n || !core_rst_n) begin
            cp_edges++;
            if (cp_edges >= 3 && cp_ready)
                rule_broken($sformatf("cp_ready high at cp_clk edge %0d of the reset", cp_edges));
        end
    end

    real ack_rise_at;

    always @(posedge reg_ack)
        ack_rise_at = $realtime;

    // ========================================================================
    // Helpers
    // ========================================================================
    string problems;
    string note;

    function automatic void problem(input string text);
        problems = {problems, problems == "" ? "" : ", ", text};
    endfunction

    task automatic wait_ready(output bit ok);
        real deadline;
        deadline = $realtime + READY_NS;
        ok = 0;
        while ($realtime < deadline) begin
            @(posedge dut.core_clk);
            if (s_axis_tready) begin
                ok = 1;
                return;
            end
        end
        problem("s_axis_tready did not rise after the reset");
    endtask

    task automatic power_on(output bit ok);
        mac_beats.delete();
        pulse_power_on();
        wait_ready(ok);
        #(STRAY_NS);
        out_packets.delete();
    endtask

    // Waits until offset before the edge that follows the one at edge_at
    task automatic before_next_edge(input real edge_at, input real period, input real offset);
        real fall_at;
        fall_at = edge_at + period - offset;
        if (fall_at > $realtime)
            #(fall_at - $realtime);
        else
            problem($sformatf("fall at %0.3f ns was already past", fall_at));
    endtask

    task automatic push(input reg [127:0] word, output bit ok);
        push_event(word, CP_WAIT, ok);
        if (!ok)
            problem("an event was not accepted");
    endtask

    task automatic read_register(input reg [15:0] addr, output reg [31:0] value, output bit ok);
        reg_access(0, addr, 0, value, ok);
        if (!ok)
            problem($sformatf("read of %h not acknowledged", addr));
    endtask

    task automatic expect_register(input reg [15:0] addr, input reg [31:0] low, input reg [31:0] high,
                                   input string name);
        reg [31:0] value;
        bit ok;
        read_register(addr, value, ok);
        if (ok && (value < low || value > high)) begin
            if (low == high)
                problem($sformatf("%0s %0d, expected %0d", name, value, low));
            else
                problem($sformatf("%0s %0d, expected %0d to %0d", name, value, low, high));
        end
    endtask

    // ========================================================================
    // Output check
    // ========================================================================
    // From index start on, m_axis must carry one TRUNCATED beat first when a
    // packet was open at the release, and then exactly the expected packets.
    // Each expected packet allows two TUSER values.
    bytes_t    expected_data [$];
    reg [63:0] expected_user [$];
    reg [63:0] expected_other [$];

    function automatic void expect_packet(input bytes_t data, input reg [63:0] tuser, input reg [63:0] other);
        expected_data.push_back(data);
        expected_user.push_back(tuser);
        expected_other.push_back(other);
    endfunction

    task automatic check_outputs(input int start, input bit truncation_allowed);
        real deadline;
        int index;
        int wanted;
        packet_c packet;
        bytes_t data;

        wanted = expected_data.size() + ((truncation_allowed && open_at_release) ? 1 : 0);
        deadline = $realtime + OUTPUT_NS;
        while (out_packets.size() < start + wanted && $realtime < deadline)
            #(10.0);
        #(STRAY_NS);

        index = start;
        if (truncation_allowed && open_at_release) begin
            if (index >= out_packets.size() || !out_packets[index].truncated)
                problem("packet open at the reset not closed by a TRUNCATED beat");
            else
                index++;
        end
        for (int j = index; j < out_packets.size(); j++) begin
            if (out_packets[j].truncated)
                problem(out_packets[j].stray ? "stray TRUNCATED packet" : "TRUNCATED beat after the first");
            if (out_packets[j].appended)
                problem("beats appended to the packet open at the reset");
        end
        if (truncated_bad > 0)
            problem($sformatf("%0d TRUNCATED beats of the wrong form", truncated_bad));

        for (int e = 0; e < expected_data.size(); e++) begin
            if (index >= out_packets.size()) begin
                problem($sformatf("%0d of %0d expected packets missing", expected_data.size() - e,
                                  expected_data.size()));
                break;
            end
            packet = out_packets[index];
            data = expected_data[e];
            if (packet.truncated) begin
                index++;
                e--;
                continue;
            end
            if (packet.mixed)
                problem($sformatf("packet %0d has beats of two TUSER values", e));
            if (packet.tuser != expected_user[e] && packet.tuser != expected_other[e])
                problem($sformatf("packet %0d TUSER %h (%0d bytes), expected %h", e, packet.tuser, packet.data.size(),
                                  expected_user[e]));
            else if (packet.data != data)
                problem($sformatf("packet %0d data of %0d bytes, expected %0d bytes as sent", e, packet.data.size(),
                                  data.size()));
            index++;
        end
        if (index < out_packets.size())
            problem($sformatf("%0d packets more than expected (first TUSER %h, %0d bytes)", out_packets.size() - index,
                              out_packets[index].tuser, out_packets[index].data.size()));

        expected_data.delete();
        expected_user.delete();
        expected_other.delete();
    endtask

    // ========================================================================
    // Table setup and check
    // ========================================================================
    task automatic create_tunnels(input bit with_stash, output bit ok);
        bit pushed;
        ok = 0;
        for (int k = 0; k < 6; k++) begin
            push(event_word(OP_CREATE, 10'(k + 1), resident(k)), pushed);
            if (!pushed)
                return;
        end
        if (with_stash) begin
            push(event_word(OP_CREATE, 10'd7, stash_teid()), pushed);
            if (!pushed)
                return;
        end
        ok = 1;
    endtask

    // Core reset, then the six residents and S
    task automatic fresh_table(output bit ok);
        core_rst_n = 0;
        #(RESET_NS);
        core_rst_n = 1;
        wait_ready(ok);
        if (ok)
            create_tunnels(1, ok);
    endtask

    // Lookups of every tunnel, where the extra tunnel may be present or not
    task automatic check_table(input bit first_deleted, input bit extra_either);
        int start;
        for (int k = 0; k < 6; k++)
            void'(queue_frame(gpdu(resident(k), k)));
        void'(queue_frame(gpdu(stash_teid(), 6)));
        void'(queue_frame(gpdu(extra_teid(), 7)));

        for (int k = 0; k < 6; k++) begin
            if (k == 0 && first_deleted)
                expect_packet(inner_packet(k), lookup_user(0, 0, resident(k)), lookup_user(0, 0, resident(k)));
            else
                expect_packet(inner_packet(k), lookup_user(1, 10'(k + 1), resident(k)),
                              lookup_user(1, 10'(k + 1), resident(k)));
        end
        expect_packet(inner_packet(6), lookup_user(1, 10'd7, stash_teid()), lookup_user(1, 10'd7, stash_teid()));
        expect_packet(inner_packet(7), lookup_user(0, 0, extra_teid()),
                      extra_either ? lookup_user(1, 10'd9, extra_teid()) : lookup_user(0, 0, extra_teid()));
        start = out_packets.size();
        check_outputs(start, 0);
    endtask

    // Event counters once the table has settled
    task automatic expect_counters(input int created, input int missed_low, input int missed_high);
        expect_register(REG_CREATE_OK, created, created, "CREATE_OK");
        expect_register(REG_CREATE_REJECTED, 0, 0, "CREATE_REJECTED");
        expect_register(REG_MODIFY_MISS, missed_low, missed_high, "MODIFY_MISS");
        expect_register(REG_DELETE_MISS, 0, 0, "DELETE_MISS");
        expect_register(REG_EVENT_BAD, 0, 0, "EVENT_BAD");
    endtask

    function automatic bit extra_present(input int start);
        for (int j = start; j < out_packets.size(); j++)
            if (out_packets[j].tuser[47:16] == extra_teid())
                return out_packets[j].tuser[F_HIT];
        return 0;
    endfunction

    // ========================================================================
    // Aimed reset
    // ========================================================================
    // The trigger of a case is sampled SETTLE_NS after each edge of its clock,
    // which is reg_clk for the register case and the core clock for the rest.
    // The reset then falls offset before the next edge.
    int cut_frame;

    function automatic bit triggered();
        case (case_name)
            "event_pop": return dut.u_update.fifo_pop;
            "analytics": return dut.u_egress.in_valid && dut.u_egress.in_eop;
            "mac":       return offered_frame() == cut_frame && s_axis_tlast && s_axis_tready;
            "register":  return dut.u_regs.u_port.state == S_WAIT
                                && dut.u_regs.u_port.done_seen == dut.u_regs.u_port.access_toggle;
            default:     return 0;
        endcase
    endfunction

    // cp_rst_n in the event_pop and mover_read cases, core_rst_n in the rest
    task automatic pulse_reset(input real edge_at, input real offset);
        if (case_name == "register")
            before_next_edge(edge_at, reg_period, offset);
        else
            before_next_edge(edge_at, core_period, offset);
        if (case_name == "event_pop" || case_name == "mover_read") begin
            cp_rst_n = 0;
            #(RESET_NS);
            cp_rst_n = 1;
        end else begin
            core_rst_n = 0;
            #(RESET_NS);
            core_rst_n = 1;
        end
    endtask

    task automatic aim_reset(input int edges, input real offset, output bit fired);
        real edge_at;
        fired = 0;
        for (int k = 0; k < edges && !fired; k++) begin
            if (case_name == "register")
                @(posedge reg_clk);
            else
                @(posedge dut.core_clk);
            edge_at = $realtime;
            #(SETTLE_NS);
            fired = triggered();
        end
        if (fired)
            pulse_reset(edge_at, offset);
    endtask

    // ========================================================================
    // Case event_pop: cp_rst_n at the edge that pops an event
    // ========================================================================
    // The previous event deleted a resident and the mover then put S back in
    // its bucket, so the event registers hold a delete of S. The waiting
    // event creates the extra tunnel.
    task automatic event_pop_case(input real offset);
        bit done;
        bit pushed;
        bit fired;
        int start;

        fresh_table(done);
        if (!done)
            return;
        push(event_word(OP_DELETE, 10'd0, resident(0)), pushed);
        #(MOVER_NS);

        fork
            push(event_word(OP_CREATE, 10'd9, extra_teid()), pushed);
            aim_reset(400, offset, fired);
        join
        if (!fired) begin
            problem("the event was never popped");
            return;
        end
        #(STRAY_NS);

        start = out_packets.size();
        check_table(1, 1);
        #(QUIET_NS);
        note = extra_present(start) ? "event applied" : "event dropped";
        expect_counters(7 + extra_present(start), 0, 0);
    endtask

    // ========================================================================
    // Case mover_read: cp_rst_n as an event meets the mover's read
    // ========================================================================
    // S cannot move, and every event is a modify that misses, whose read
    // leaves empty words behind. Events are sent until one arrives just as
    // the mover enters S_MOVE_READ from S_MOVE_HASH.
    task automatic mover_read_case(input real offset);
        bit done;
        bit fired;
        bit pushing;
        int pushed;
        int pushed_at_fire;
        real edge_at;
        reg [3:0] state;
        reg [3:0] state_before;

        fresh_table(done);
        if (!done)
            return;
        #(MOVER_NS);

        fired = 0;
        pushing = 1;
        pushed = 0;
        pushed_at_fire = 0;
        fork
            begin
                // Events 4 to 10 ns apart, around the seven core cycles from
                // one event's pop to the mover's read of S
                for (int attempt = 0; attempt < ATTEMPTS && !fired; attempt++) begin
                    push(event_word(OP_MODIFY, 10'd11, miss_teid(attempt)), done);
                    if (done)
                        pushed++;
                    repeat (attempt % 4)
                        @(negedge cp_clk);
                end
                pushing = 0;
            end
            begin
                state_before = 0;
                while (pushing && !fired) begin
                    @(posedge dut.core_clk);
                    edge_at = $realtime;
                    #(SETTLE_NS);
                    state = dut.u_update.state;
                    if (state == S_MOVE_READ && state_before == S_MOVE_HASH && dut.u_update.event_waiting
                        && !dut.u_update.lookup_now) begin
                        fired = 1;
                        pushed_at_fire = pushed;
                        pulse_reset(edge_at, offset);
                    end
                    state_before = state;
                end
            end
        join
        if (!fired) begin
            problem($sformatf("no event met the mover's read in %0d attempts", ATTEMPTS));
            return;
        end
        #(STRAY_NS);

        check_table(0, 0);
        note = $sformatf("event %0d met the read", pushed_at_fire);
        #(QUIET_NS);
        expect_counters(7, pushed_at_fire > 0 ? pushed_at_fire - 1 : 0, pushed);
    endtask

    // ========================================================================
    // Case analytics: core_rst_n as the last beat of a packet leaves
    // ========================================================================
    task automatic analytics_case(input real offset);
        bit done;
        bit fired;
        bytes_t second;

        void'(queue_frame(pass_frame(500, 1)));
        aim_reset(2000, offset, fired);
        if (!fired) begin
            problem("the packet never reached the egress");
            return;
        end
        wait_ready(done);
        if (!done)
            return;

        second = pass_frame(150, 2);
        void'(queue_frame(second));
        void'(queue_frame(gpdu(extra_teid(), 3)));
        expect_packet(second, PASS_USER, PASS_USER);
        expect_packet(inner_packet(3), lookup_user(0, 0, extra_teid()), lookup_user(0, 0, extra_teid()));
        note = open_at_release ? "packet closed after the reset" : "last beat sent";
        check_outputs(release_index, 1);
    endtask

    // ========================================================================
    // Case mac: core_rst_n as the MAC offers a tlast beat
    // ========================================================================
    task automatic mac_case(input real offset);
        bit done;
        bit fired;
        bytes_t third;

        cut_frame = queue_frame(pass_frame(250, 1));
        void'(queue_frame(gpdu(extra_teid(), 2)));
        third = pass_frame(100, 3);
        void'(queue_frame(third));
        aim_reset(2000, offset, fired);
        if (!fired) begin
            problem("the tlast beat was never offered");
            return;
        end
        note = (mac_beats.size() > 0 && mac_beats[0].frame == 16'(cut_frame)) ? "tlast beat offered again"
                                                                               : "tlast beat sent";
        wait_ready(done);
        if (!done)
            return;

        expect_packet(inner_packet(2), lookup_user(0, 0, extra_teid()), lookup_user(0, 0, extra_teid()));
        expect_packet(third, PASS_USER, PASS_USER);
        check_outputs(release_index, 1);
        if (mac_beats.size() > 0)
            problem($sformatf("the MAC still holds %0d beats", mac_beats.size()));
    endtask

    // ========================================================================
    // Case register: core_rst_n as a TIMEOUT write is acknowledged
    // ========================================================================
    // An acknowledge that comes before the reset ends belongs to a write done
    // before the reset, which the reset then clears. A later one belongs to
    // the write done again after the sweep.
    task automatic register_case(input real offset);
        bit done;
        bit fired;
        bit acked;
        bit early;
        real rise_at;
        reg [31:0] value;

        fired = 0;
        acked = 0;
        rise_at = 0.0;
        ack_rise_at = 0.0;
        fork
            reg_access(1, REG_TIMEOUT, TIMEOUT_WRITTEN, value, acked);
            begin
                aim_reset(100, offset, fired);
                if (fired)
                    rise_at = $realtime;
            end
        join
        if (!fired) begin
            problem("the write was never acknowledged by the core");
            return;
        end
        if (!acked)
            problem("the TIMEOUT write was not acknowledged");
        early = ack_rise_at < rise_at;
        note = early ? "acknowledged before the reset ended" : "acknowledged after the sweep";

        read_register(REG_ID, value, done);
        if (done && value != ID_VALUE)
            problem($sformatf("ID %h", value));
        read_register(REG_RATE_SEL, value, done);
        if (done && value != 32'd0)
            problem($sformatf("RATE_SEL %h", value));
        wait_ready(done);
        if (acked)
            expect_register(REG_TIMEOUT, early ? TIMEOUT_RESET : TIMEOUT_WRITTEN, early ? TIMEOUT_RESET : TIMEOUT_WRITTEN,
                            early ? "TIMEOUT after an acknowledge in the reset" : "TIMEOUT after an acknowledge past the sweep");
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    string case_name;
    string late_name;
    real   core_period;
    real   reg_period;

    task automatic measure_periods();
        real first;
        @(posedge dut.core_clk);
        first = $realtime;
        @(posedge dut.core_clk);
        core_period = $realtime - first;
        @(posedge reg_clk);
        first = $realtime;
        @(posedge reg_clk);
        reg_period = $realtime - first;
    endtask

    task automatic run_case(input real offset, output bit ok);
        problems = "";
        note = "";
        rule_breaks = 0;
        truncated_bad = 0;
        reports = 0;
        case (case_name)
            "event_pop":  event_pop_case(offset);
            "mover_read": mover_read_case(offset);
            "analytics":  analytics_case(offset);
            "mac":        mac_case(offset);
            "register":   register_case(offset);
            default:      problem({"unknown case ", case_name});
        endcase
        if (rule_breaks > 0)
            problem($sformatf("%0d ready or valid samples high in the reset", rule_breaks));
        ok = (problems == "");
    endtask

    initial begin
        string tunnels;
        bit ok;
        bit recovered;
        real period;
        real step;
        real offset;
        int offsets;
        int failed;
        string failed_list;
        int note_counts [string];
        string outcomes;

        idle_inputs();
        frame_number = 0;
        core_release_at = 0.0;
        reg_wait_cycles = REG_WAIT;

        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if (!$value$plusargs("late=%s", late_name))
            late_name = "none";
        mac_late = (late_name == "mac_ready");
        if (!$value$plusargs("tunnels=%s", tunnels))
            tunnels = "tunnels.mem";
        teid_mem[TEIDS - 1] = 32'hx;
        $readmemh(tunnels, teid_mem);
        if ($isunknown(teid_mem[TEIDS - 1])) begin
            $display("FAIL reset_copies: %0s does not hold %0d TEIDs", tunnels, TEIDS);
            $finish;
        end

        problems = "";
        power_on(ok);
        if (!ok) begin
            $display("FAIL reset_copies: the block did not come out of power-on");
            $finish;
        end
        measure_periods();
        period = (case_name == "register") ? reg_period : core_period;
        step = (case_name == "register") ? REG_STEP_NS : CORE_STEP_NS;
        if (step >= LATE_NS) begin
            $display("FAIL reset_copies: step %0.3f ns is not below the late delay %0.3f ns", step, LATE_NS);
            $finish;
        end
        $display("case %0s, late %0s: offsets %0.3f ns apart before an edge of the %0.3f ns clock, late delay %0.3f ns",
                 case_name, late_name, step, period, LATE_NS);

        offsets = 0;
        failed = 0;
        failed_list = "";
        for (int i = 0; FIRST_NS + i * step < period; i++) begin
            offset = FIRST_NS + i * step;
            run_case(offset, ok);
            offsets++;
            if (ok) begin
                $display("offset %0.3f ns: passed, %0s", offset, note);
                note_counts[note]++;
            end
            else
                $display("offset %0.3f ns: failed, %0s", offset, problems);
            if (!ok) begin
                failed++;
                failed_list = {failed_list, failed_list == "" ? "" : " ", $sformatf("%0.3f", offset)};
                problems = "";
                power_on(recovered);
                if (!recovered) begin
                    $display("FAIL reset_copies %0s %0s: no recovery after offset %0.3f ns", case_name, late_name,
                             offset);
                    $finish;
                end
            end
        end

        outcomes = "";
        foreach (note_counts[text])
            outcomes = {outcomes, $sformatf(", %0s at %0d", text, note_counts[text])};
        $display("%0s, late %0s: failed at offsets %0s, passed at %0d of %0d offsets%0s", case_name, late_name,
                 failed == 0 ? "none" : {failed_list, " ns"}, offsets - failed, offsets, outcomes);
        if (failed == 0)
            $display("PASS reset_copies %0s %0s", case_name, late_name);
        else
            $display("FAIL reset_copies %0s %0s: %0d of %0d offsets failed", case_name, late_name, failed, offsets);
        $finish;
    end

    // Watchdog
    initial begin
        #(20000000.0);
        $display("FAIL watchdog: the run did not end within 20 ms of simulated time");
        $finish;
    end

endmodule
