// ============================================================================
// gfr_reasm_tb.sv : unit testbench of the fragment reassembler
// ============================================================================

`timescale 1ns/1ps

module gfr_reasm_tb;

`include "gfr_params.vh"

    parameter CONTEXTS = 16;

    typedef byte unsigned bytes_t[$];

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------
    class Packet;
        bytes_t      data;
        bit          err;
        bit [15:0]   flags;
        bit          lookup;
        bit [31:0]   teid;
        bit [5:0]    qfi;
        int          group;
        int          seq;
    endclass

    class Fragment;
        bytes_t          data;
        bit              err;
        bit [DESC_W-1:0] desc;
        bit              inner;
        int              slen;
        bit [31:0]       teid;
        bit [5:0]        qfi;
        Packet           direct;
    endclass

    typedef Fragment frags_t[$];

    typedef struct packed {
        logic              valid;
        logic [511:0]      data;
        logic [63:0]       keep;
        logic              sop;
        logic              eop;
        logic              err;
        logic [DESC_W-1:0] desc;
    } beat_t;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #1 clk = ~clk;

    reg               in_valid = 1'b0;
    reg  [511:0]      in_data  = 512'd0;
    reg  [63:0]       in_keep  = 64'd0;
    reg               in_sop   = 1'b0;
    reg               in_eop   = 1'b0;
    reg               in_err   = 1'b0;
    reg  [DESC_W-1:0] in_desc  = {DESC_W{1'b0}};
    reg               replay_block  = 1'b0;
    reg  [15:0]       timeout_units = 16'h1000;

    wire              head_hold;
    wire              out_valid;
    wire [511:0]      out_data;
    wire [63:0]       out_keep;
    wire              out_sop;
    wire              out_eop;
    wire              out_err;
    wire              out_lookup;
    wire [31:0]       out_teid;
    wire [5:0]        out_qfi;
    wire [15:0]       out_flags;
    wire              reasm_busy;
    wire [5:0]        contexts_used;
    wire [7:0]        chunks_free;
    wire              st_reasm_done;
    wire              st_piece_replayed;
    wire              st_frag_passed;

    gfr_reasm #(
        .REASM_CONTEXTS (CONTEXTS)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_keep           (in_keep),
        .in_sop            (in_sop),
        .in_eop            (in_eop),
        .in_err            (in_err),
        .in_desc           (in_desc),
        .head_hold         (head_hold),
        .replay_block      (replay_block),
        .timeout_units     (timeout_units),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_keep          (out_keep),
        .out_sop           (out_sop),
        .out_eop           (out_eop),
        .out_err           (out_err),
        .out_lookup        (out_lookup),
        .out_teid          (out_teid),
        .out_qfi           (out_qfi),
        .out_flags         (out_flags),
        .reasm_busy        (reasm_busy),
        .contexts_used     (contexts_used),
        .chunks_free       (chunks_free),
        .st_reasm_done     (st_reasm_done),
        .st_piece_replayed (st_piece_replayed),
        .st_frag_passed    (st_frag_passed)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int     errors = 0;
    longint cycle  = 0;
    Packet  main_q[$];
    Packet  replay_l[$];
    int     next_seq[int];
    int     group_count = 0;
    beat_t  beat_q[$];
    int     seen_reassembled = 0;
    int     seen_replayed    = 0;
    int     seen_passed      = 0;
    int     stat_reassembled = 0;
    int     stat_replayed    = 0;
    int     stat_passed      = 0;
    bit     check_latency    = 1'b0;
    longint accept_cycle[$];
    bit     break_check      = 1'b0;
    longint block_since      = -1;
    bit     tight_spacing    = 1'b0;
    int     hold_cycles      = 0;
    int     skid_peak        = 0;
    int     held_by_replay   = 0;
    int     long_grants      = 0;

    task automatic fail(input string text);
        errors++;
        $display("[%0d] ERROR %s", cycle, text);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    // ------------------------------------------------------------------------
    // Byte helpers
    // ------------------------------------------------------------------------
    function automatic void push16(ref bytes_t q, input int value);
        q.push_back(value[15:8]);
        q.push_back(value[7:0]);
    endfunction

    function automatic void push32(ref bytes_t q, input bit [31:0] value);
        q.push_back(value[31:24]);
        q.push_back(value[23:16]);
        q.push_back(value[15:8]);
        q.push_back(value[7:0]);
    endfunction

    function automatic bytes_t random_bytes(input int count);
        bytes_t q;
        for (int i = 0; i < count; i++)
            q.push_back($urandom_range(0, 255));
        return q;
    endfunction

    function automatic bytes_t slice(input bytes_t q, input int first, input int count);
        bytes_t r;
        for (int i = 0; i < count; i++)
            r.push_back(q[first + i]);
        return r;
    endfunction

    function automatic void append(ref bytes_t q, input bytes_t tail);
        foreach (tail[i])
            q.push_back(tail[i]);
    endfunction

    function automatic bit [15:0] ip_checksum(input bytes_t h);
        int unsigned sum = 0;
        for (int i = 0; i < h.size(); i += 2)
            sum += {h[i], h[i+1]};
        while (sum >> 16)
            sum = (sum & 32'hFFFF) + (sum >> 16);
        return ~sum[15:0];
    endfunction

    function automatic bytes_t ipv4(input int ihl, input int total, input int id, input bit df, input bit mf,
                                    input int offset8, input int proto, input bit [31:0] src, input bit [31:0] dst);
        bytes_t h;
        bit [15:0] sum;
        h.push_back(8'h40 | ihl[7:0]);
        h.push_back(8'h00);
        push16(h, total);
        push16(h, id);
        push16(h, {1'b0, df, mf, offset8[12:0]});
        h.push_back(8'd64);
        h.push_back(proto[7:0]);
        push16(h, 0);
        push32(h, src);
        push32(h, dst);
        for (int i = 20; i < ihl * 4; i++)
            h.push_back(8'h01);
        sum = ip_checksum(h);
        h[10] = sum[15:8];
        h[11] = sum[7:0];
        return h;
    endfunction

    function automatic bit [DESC_W-1:0] descriptor(input int cls, input int rhdr, input bit [31:0] teid,
                                                   input bit [5:0] qfi, input bit [87:0] fkey, input int foff,
                                                   input bit fmf, input int flen, input int slen, input bit ifrag);
        bit [DESC_W-1:0] d = '0;
        d[D_CLS_LSB +: 3]    = cls[2:0];
        d[D_RHDR_LSB +: 7]   = rhdr[6:0];
        d[D_TEID_LSB +: 32]  = teid;
        d[D_QFI_LSB +: 6]    = qfi;
        d[D_FKEY_LSB +: 88]  = fkey;
        d[D_FOFF_LSB +: 13]  = foff[12:0];
        d[D_FMF_LSB]         = fmf;
        d[D_FLEN_LSB +: 16]  = flen[15:0];
        d[D_SLEN_LSB +: 16]  = slen[15:0];
        d[D_IFRAG_LSB]       = ifrag;
        return d;
    endfunction

    // Cut points in 8-byte steps, first piece at least min_first bytes
    function automatic int cuts_random(ref int cuts[$], input int total, input int pieces, input int min_first);
        int points[$];
        int tries = 0;
        cuts.delete();
        while (points.size() < pieces - 1 && tries < 1000) begin
            int p = 8 * $urandom_range((min_first + 7) / 8, (total - 1) / 8);
            tries++;
            if (p > 0 && p < total && !(p inside {points}))
                points.push_back(p);
        end
        points.sort();
        cuts.push_back(0);
        foreach (points[i])
            cuts.push_back(points[i]);
        cuts.push_back(total);
        return cuts.size() - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Datagram builders
    // ------------------------------------------------------------------------
    int next_id = 1;

    // Inner datagram split into GPDU_IFRAG pieces; the expected datagram is returned in whole
    function automatic frags_t inner_fragments(ref Packet whole, input int payload, input int cuts[$],
                                               input int ihl, input int later_ihl, input bit [31:0] teid,
                                               input bit [5:0] qfi);
        frags_t  list;
        bytes_t  body = random_bytes(payload);
        bit [31:0] src = $urandom;
        bit [31:0] dst = $urandom;
        int      id = next_id++;
        bit      df = $urandom_range(0, 1);
        int      proto = 17;
        bit [87:0] key = {src, dst, id[15:0], proto[7:0]};
        for (int i = 0; i + 1 < cuts.size(); i++) begin
            Fragment f = new;
            int      offset = cuts[i];
            int      length = cuts[i+1] - cuts[i];
            bit      more = (i + 2 < cuts.size());
            int      hl = (offset == 0) ? ihl : later_ihl;
            f.data  = ipv4(hl, hl * 4 + length, id, df, more, offset / 8, proto, src, dst);
            append(f.data, slice(body, offset, length));
            f.slen  = f.data.size();
            if ($urandom_range(0, 3) == 0)
                append(f.data, random_bytes($urandom_range(1, 30)));
            f.inner = 1'b1;
            f.teid  = teid;
            f.qfi   = qfi;
            f.desc  = descriptor(CLS_GPDU_IFRAG, hl * 4, teid, qfi, key, offset / 8, more, length, f.slen, 1'b0);
            list.push_back(f);
        end
        whole = new;
        whole.data = ipv4(ihl, ihl * 4 + payload, id, df, 1'b0, 0, proto, src, dst);
        append(whole.data, body);
        whole.flags = 16'd0;
        whole.flags[F_REASSEMBLED] = 1'b1;
        whole.lookup = 1'b1;
        whole.teid = teid;
        whole.qfi = qfi;
        return list;
    endfunction

    // Outer fragments of a G-PDU; the expected inner packet is returned in whole
    function automatic frags_t outer_fragments(ref Packet whole, input int inner_len, input int pieces,
                                               input bit vlan, input bit extension, input bit ifrag,
                                               input bit [31:0] teid, input bit [5:0] qfi);
        frags_t  list;
        bytes_t  l2;
        bytes_t  tunnel;
        bytes_t  inner = random_bytes(inner_len);
        bytes_t  payload;
        int      cuts[$];
        bit [31:0] src = $urandom;
        bit [31:0] dst = $urandom;
        int      id = next_id++;
        int      gtp_len = extension ? 16 : 8;
        bit [87:0] key = {src, dst, id[15:0], 8'd17};
        inner[0] = 8'h45;
        append(l2, random_bytes(12));
        if (vlan) begin
            push16(l2, 16'h8100);
            push16(l2, $urandom_range(0, 4095));
        end
        push16(l2, 16'h0800);
        push16(tunnel, $urandom_range(1024, 65535));
        push16(tunnel, 2152);
        push16(tunnel, 8 + gtp_len + inner_len);
        push16(tunnel, 0);
        tunnel.push_back(extension ? 8'h34 : 8'h30);
        tunnel.push_back(8'hFF);
        push16(tunnel, gtp_len - 8 + inner_len);
        push32(tunnel, teid);
        if (extension) begin
            push16(tunnel, 0);
            tunnel.push_back(8'h00);
            tunnel.push_back(8'h85);
            tunnel.push_back(8'h01);
            tunnel.push_back(8'h10);
            tunnel.push_back({2'b00, qfi});
            tunnel.push_back(8'h00);
        end
        payload = tunnel;
        append(payload, inner);
        void'(cuts_random(cuts, payload.size(), pieces, 8 + gtp_len));
        for (int i = 0; i + 1 < cuts.size(); i++) begin
            Fragment f = new;
            int      offset = cuts[i];
            int      length = cuts[i+1] - cuts[i];
            bit      more = (i + 2 < cuts.size());
            f.data = l2;
            append(f.data, ipv4(5, 20 + length, id, 1'b0, more, offset / 8, 17, src, dst));
            append(f.data, slice(payload, offset, length));
            f.slen = f.data.size();
            while (f.data.size() < 60)
                f.data.push_back(8'h00);
            f.inner = 1'b0;
            f.teid  = teid;
            f.qfi   = qfi;
            if (offset == 0)
                f.desc = descriptor(CLS_OFRAG_FIRST, l2.size() + 20 + 8 + gtp_len, teid, qfi, key, 0, more,
                                    length, f.slen, ifrag);
            else
                f.desc = descriptor(CLS_OFRAG_NEXT, l2.size() + 20, 32'd0, 6'd0, key, offset / 8, more,
                                    length, f.slen, 1'b0);
            list.push_back(f);
        end
        whole = new;
        whole.data = inner;
        whole.flags = 16'd0;
        whole.flags[F_REASSEMBLED] = 1'b1;
        whole.flags[F_INNER_FRAG] = ifrag;
        whole.lookup = 1'b1;
        whole.teid = teid;
        whole.qfi = qfi;
        return list;
    endfunction

    // ------------------------------------------------------------------------
    // Expected outputs
    // ------------------------------------------------------------------------
    function automatic Packet as_replayed(input Fragment f);
        Packet p = new;
        p.data = slice(f.data, 0, f.slen);
        p.err = f.err;
        p.flags = 16'd0;
        p.flags[F_FRAG_REPLAY] = 1'b1;
        p.flags[F_INNER_FRAG] = f.inner;
        p.flags[F_OUTER_FRAG] = ~f.inner;
        p.lookup = f.inner;
        p.teid = f.inner ? f.teid : 32'd0;
        p.qfi = f.inner ? f.qfi : 6'd0;
        return p;
    endfunction

    function automatic Packet as_passed(input Fragment f);
        Packet p = new;
        p.data = f.data;
        p.err = f.err;
        p.flags = 16'd0;
        p.flags[F_FRAG_PASS] = 1'b1;
        p.flags[F_INNER_FRAG] = f.inner;
        p.flags[F_OUTER_FRAG] = ~f.inner;
        p.lookup = f.inner;
        p.teid = f.inner ? f.teid : 32'd0;
        p.qfi = f.inner ? f.qfi : 6'd0;
        return p;
    endfunction

    function automatic int new_group();
        group_count++;
        next_seq[group_count] = 0;
        return group_count;
    endfunction

    function automatic void expect_replay(input Packet p, input int group, input int seq);
        p.group = group;
        p.seq = seq;
        replay_l.push_back(p);
    endfunction

    function automatic void expect_main(input Packet p);
        main_q.push_back(p);
    endfunction

    // ------------------------------------------------------------------------
    // Driver, the aligner output register
    // ------------------------------------------------------------------------
    task automatic queue_packet(input bytes_t data, input bit err, input bit [DESC_W-1:0] desc, input int gap);
        int beats = (data.size() + 63) / 64;
        for (int b = 0; b < beats; b++) begin
            beat_t x = '0;
            x.valid = 1'b1;
            x.sop = (b == 0);
            x.eop = (b == beats - 1);
            x.err = x.eop & err;
            x.desc = desc;
            for (int i = 0; i < 64; i++) begin
                if (b * 64 + i < data.size()) begin
                    x.data[i*8 +: 8] = data[b * 64 + i];
                    x.keep[i] = 1'b1;
                end
            end
            beat_q.push_back(x);
        end
        if (beats == 1 && !tight_spacing)
            beat_q.push_back('0);
        for (int i = 0; i < gap; i++)
            beat_q.push_back('0);
    endtask

    task automatic send_fragment(input Fragment f, input int gap);
        queue_packet(f.data, f.err, f.desc, gap);
    endtask

    task automatic send_plain(input int gap);
        Packet   p = new;
        int      len = $urandom_range(1, 200);
        bit      gpdu = $urandom_range(0, 1);
        bit [DESC_W-1:0] d;
        p.data   = random_bytes(len);
        p.err    = ($urandom_range(0, 15) == 0);
        p.flags  = 16'd0;
        p.lookup = gpdu;
        p.teid   = gpdu ? $urandom : 32'd0;
        p.qfi    = gpdu ? $urandom_range(0, 63) : 6'd0;
        if (!gpdu)
            p.flags[F_NOT_GTP] = 1'b1;
        d = descriptor(gpdu ? CLS_GPDU : CLS_PASS, 0, gpdu ? p.teid : $urandom, gpdu ? p.qfi : 6'd5,
                       {$urandom, $urandom, $urandom}, 0, 1'b0, 0, 0, 1'b0);
        expect_main(p);
        queue_packet(p.data, p.err, d, gap);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            in_valid <= 1'b0;
        end else if (!head_hold) begin
            if (beat_q.size() != 0) begin
                automatic beat_t x = beat_q.pop_front();
                in_valid <= x.valid;
                in_data  <= x.data;
                in_keep  <= x.keep;
                in_sop   <= x.sop;
                in_eop   <= x.eop;
                in_err   <= x.err;
                in_desc  <= x.desc;
            end else begin
                in_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    bytes_t    got_data;
    bit        got_open = 1'b0;
    bit [15:0] got_flags;
    bit        got_lookup;
    bit [31:0] got_teid;
    bit [5:0]  got_qfi;
    longint    got_start;
    bit        last_out_sop = 1'b0;

    function automatic bit same(input Packet a, input Packet b);
        if (a.data.size() != b.data.size())
            return 1'b0;
        foreach (a.data[i])
            if (a.data[i] != b.data[i])
                return 1'b0;
        return (a.err == b.err) && (a.flags == b.flags) && (a.lookup == b.lookup) && (a.teid == b.teid) &&
               (a.qfi == b.qfi);
    endfunction

    function automatic string describe(input Packet p);
        string text;
        $sformat(text, "len %0d err %0d flags %04h lookup %0d teid %08h qfi %0d first %02h %02h %02h %02h",
                 p.data.size(), p.err, p.flags, p.lookup, p.teid, p.qfi,
                 p.data.size() > 0 ? p.data[0] : 0, p.data.size() > 1 ? p.data[1] : 0,
                 p.data.size() > 2 ? p.data[2] : 0, p.data.size() > 3 ? p.data[3] : 0);
        return text;
    endfunction

    task automatic judge(input Packet got);
        if (got.flags[F_REASSEMBLED] | got.flags[F_FRAG_REPLAY]) begin
            int found = -1;
            foreach (replay_l[i])
                if (found < 0 && same(replay_l[i], got))
                    found = i;
            if (found < 0) begin
                fail({"unexpected replay packet: ", describe(got)});
                foreach (replay_l[i]) begin
                    $display("        expected: %s", describe(replay_l[i]));
                    if (replay_l[i].teid == got.teid)
                        foreach (got.data[k])
                            if (k < replay_l[i].data.size() && got.data[k] != replay_l[i].data[k]) begin
                                $display("        first difference at byte %0d: %02h, expected %02h", k,
                                         got.data[k], replay_l[i].data[k]);
                                break;
                            end
                end
            end else begin
                Packet want = replay_l[found];
                if (next_seq[want.group] != want.seq)
                    fail($sformatf("group %0d piece %0d out of order, expected %0d", want.group, want.seq,
                                   next_seq[want.group]));
                next_seq[want.group] = want.seq + 1;
                replay_l.delete(found);
            end
        end else begin
            if (main_q.size() == 0) begin
                fail({"unexpected packet: ", describe(got)});
            end else begin
                Packet want = main_q.pop_front();
                if (break_check)
                    want.data[0] = ~want.data[0];
                if (!same(want, got)) begin
                    fail({"mismatch, got ", describe(got)});
                    $display("        expected %s", describe(want));
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst && in_valid && !head_hold && in_sop && check_latency)
            accept_cycle.push_back(cycle);
        if (!rst) begin
            stat_reassembled += st_reasm_done;
            stat_replayed    += st_piece_replayed;
            stat_passed      += st_frag_passed;
        end
        if (!rst && head_hold) begin
            hold_cycles++;
            if (dut.owner_replay)
                held_by_replay++;
        end
        if (!rst && dut.skid_full && skid_peak < 1)
            skid_peak = 1;
        if (!rst && dut.skid_both)
            skid_peak = 2;
        if (!rst && dut.eng_grant && !dut.eng_req)
            long_grants++;
        if (!rst && replay_block && block_since < 0)
            block_since = cycle;
        if (!replay_block)
            block_since = -1;
        if (!rst && out_valid) begin
            if (out_sop && last_out_sop)
                fail("output packets start one cycle apart");
            if (out_sop) begin
                if (got_open)
                    fail("packet starts inside another packet");
                got_open   = 1'b1;
                got_data.delete();
                got_flags  = out_flags;
                got_lookup = out_lookup;
                got_teid   = out_teid;
                got_qfi    = out_qfi;
                got_start  = cycle;
                if (check_latency) begin
                    if (accept_cycle.size() == 0)
                        fail("output without input");
                    else if (cycle - accept_cycle.pop_front() != 2)
                        fail("pass-through latency is not 2 cycles");
                end
                if ((out_flags[F_REASSEMBLED] | out_flags[F_FRAG_REPLAY]) && block_since >= 0 &&
                    cycle - block_since > 400)
                    fail("replay started while replay_block was set");
            end else if (!got_open) begin
                fail("beat outside a packet");
            end else if (got_flags != out_flags || got_lookup != out_lookup || got_teid != out_teid ||
                         got_qfi != out_qfi) begin
                fail("sideband changes within a packet");
            end
            for (int i = 0; i < 64; i++) begin
                if (out_keep[i])
                    got_data.push_back(out_data[i*8 +: 8]);
                if (i > 0 && out_keep[i] && !out_keep[i-1])
                    fail("keep is not contiguous");
            end
            if (!out_eop && out_keep != {64{1'b1}})
                fail("partial beat before the end of a packet");
            if (out_keep == 64'd0)
                fail("empty beat");
            if (out_eop) begin
                automatic Packet got = new;
                got.data   = got_data;
                got.err    = out_err;
                got.flags  = got_flags;
                got.lookup = got_lookup;
                got.teid   = got_teid;
                got.qfi    = got_qfi;
                seen_reassembled += got_flags[F_REASSEMBLED];
                seen_replayed    += got_flags[F_FRAG_REPLAY];
                seen_passed      += got_flags[F_FRAG_PASS];
                judge(got);
                got_open = 1'b0;
            end
        end
        last_out_sop = !rst && out_valid && out_sop;
    end

    // ------------------------------------------------------------------------
    // Sequencing helpers
    // ------------------------------------------------------------------------
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic drain_input();
        while (beat_q.size() != 0)
            @(posedge clk);
        wait_cycles(4);
    endtask

    task automatic settle(input int limit);
        int waited = 0;
        drain_input();
        while ((reasm_busy || replay_l.size() != 0 || main_q.size() != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("not settled after %0d cycles: %0d replay and %0d main packets outstanding",
                           limit, replay_l.size(), main_q.size()));
        wait_cycles(4);
    endtask

    function automatic void shuffle_frags(ref frags_t list);
        for (int i = list.size() - 1; i > 0; i--) begin
            int      j = $urandom_range(0, i);
            Fragment t = list[i];
            list[i] = list[j];
            list[j] = t;
        end
    endfunction

    task automatic send_mixed(input frags_t list, input int plain_percent, input int max_gap);
        foreach (list[i]) begin
            while ($urandom_range(0, 99) < plain_percent)
                send_plain($urandom_range(0, max_gap));
            if (list[i].direct != null)
                expect_main(list[i].direct);
            send_fragment(list[i], $urandom_range(0, max_gap));
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    task automatic test_plain();
        $display("[%0d] test: plain packets", cycle);
        check_latency = 1'b1;
        for (int i = 0; i < 300; i++)
            send_plain($urandom_range(0, 2) == 0 ? 0 : $urandom_range(0, 3));
        settle(10000);
        check_latency = 1'b0;
        accept_cycle.delete();
    endtask

    task automatic test_inner(input int rounds);
        $display("[%0d] test: inner reassembly", cycle);
        for (int r = 0; r < rounds; r++) begin
            frags_t all;
            int     count = $urandom_range(1, 5);
            for (int d = 0; d < count; d++) begin
                Packet  whole;
                int     cuts[$];
                int     payload = $urandom_range(9, 700);
                int     ihl = $urandom_range(0, 3) == 0 ? 6 : 5;
                int     later = $urandom_range(0, 1) ? ihl : 5;
                frags_t list;
                void'(cuts_random(cuts, payload, $urandom_range(2, 8), 8));
                list = inner_fragments(whole, payload, cuts, ihl, later, $urandom, $urandom_range(0, 63));
                expect_replay(whole, new_group(), 0);
                append_frags(all, list);
            end
            shuffle_frags(all);
            send_mixed(all, 40, 2);
            settle(20000);
        end
    endtask

    // Datagrams longer than the replay queue, between plain packets
    task automatic test_long(input int rounds);
        $display("[%0d] test: long datagrams", cycle);
        for (int r = 0; r < rounds; r++) begin
            frags_t all;
            int     count = $urandom_range(1, 3);
            for (int d = 0; d < count; d++) begin
                Packet  whole;
                int     cuts[$];
                int     payload = $urandom_range(1600, 4000);
                frags_t list;
                void'(cuts_random(cuts, payload, $urandom_range(2, 4), 8));
                list = inner_fragments(whole, payload, cuts, 5, 5, $urandom, $urandom_range(0, 63));
                expect_replay(whole, new_group(), 0);
                append_frags(all, list);
            end
            shuffle_frags(all);
            send_mixed(all, 80, 1);
            settle(20000);
        end
    endtask

    task automatic test_outer(input int rounds);
        $display("[%0d] test: outer reassembly", cycle);
        for (int r = 0; r < rounds; r++) begin
            frags_t all;
            int     count = $urandom_range(1, 4);
            for (int d = 0; d < count; d++) begin
                Packet  whole;
                frags_t list;
                list = outer_fragments(whole, $urandom_range(20, 900), $urandom_range(2, 6), $urandom_range(0, 1),
                                       $urandom_range(0, 1), $urandom_range(0, 1), $urandom,
                                       $urandom_range(0, 63));
                expect_replay(whole, new_group(), 0);
                append_frags(all, list);
            end
            shuffle_frags(all);
            send_mixed(all, 40, 2);
            settle(20000);
        end
    endtask

    function automatic void append_frags(ref frags_t all, input frags_t list);
        foreach (list[i])
            all.push_back(list[i]);
    endfunction

    // Incomplete datagrams are replayed piece by piece in arrival order after the timeout
    task automatic test_timeout();
        $display("[%0d] test: timeout", cycle);
        timeout_units = 16'd2;
        for (int r = 0; r < 4; r++) begin
            Packet  whole;
            int     cuts[$];
            frags_t list;
            int     group = new_group();
            int     seq = 0;
            int     missing;
            if (r % 2 == 0) begin
                void'(cuts_random(cuts, $urandom_range(40, 500), $urandom_range(2, 6), 8));
                list = inner_fragments(whole, cuts[cuts.size()-1], cuts, 5, 5, $urandom, 6'd9);
            end else begin
                list = outer_fragments(whole, $urandom_range(40, 500), $urandom_range(2, 5), 1'b0, 1'b1, 1'b0,
                                       $urandom, 6'd3);
            end
            missing = $urandom_range(0, list.size() - 1);
            list.delete(missing);
            shuffle_frags(list);
            foreach (list[i]) begin
                expect_replay(as_replayed(list[i]), group, seq++);
                send_plain(1);
                send_fragment(list[i], $urandom_range(0, 2));
            end
        end
        settle(4000);
        timeout_units = 16'h1000;
    endtask

    // A piece with a MAC error breaks its datagram at once
    task automatic test_mac_error();
        $display("[%0d] test: MAC error", cycle);
        for (int r = 0; r < 4; r++) begin
            Packet  whole;
            int     cuts[$];
            frags_t list;
            int     group = new_group();
            if (r % 2 == 0) begin
                void'(cuts_random(cuts, $urandom_range(40, 500), $urandom_range(2, 6), 8));
                list = inner_fragments(whole, cuts[cuts.size()-1], cuts, 5, 5, $urandom, 6'd1);
            end else begin
                list = outer_fragments(whole, $urandom_range(40, 500), $urandom_range(2, 5), 1'b1, 1'b0, 1'b0,
                                       $urandom, 6'd0);
            end
            shuffle_frags(list);
            list[list.size()-1].err = 1'b1;
            foreach (list[i]) begin
                expect_replay(as_replayed(list[i]), group, i);
                send_fragment(list[i], $urandom_range(0, 2));
                send_plain(0);
            end
            settle(4000);
        end
    endtask

    // A piece right behind the piece that broke its datagram opens a new context
    task automatic test_error_follower();
        $display("[%0d] test: piece right after a breaking piece", cycle);
        timeout_units = 16'd2;
        for (int r = 0; r < 6; r++) begin
            Packet  whole;
            int     cuts[$];
            frags_t list;
            int     broken = new_group();
            int     reopened = new_group();
            int     bad;
            if (r % 2 == 0) begin
                void'(cuts_random(cuts, $urandom_range(300, 500), $urandom_range(3, 5), 8));
                list = inner_fragments(whole, cuts[cuts.size()-1], cuts, 5, 5, $urandom, 6'd21);
            end else begin
                list = outer_fragments(whole, $urandom_range(300, 500), $urandom_range(3, 5), 1'b1, 1'b0, 1'b0,
                                       $urandom, 6'd22);
            end
            bad = $urandom_range(0, list.size() - 2);
            list[bad].err = 1'b1;
            foreach (list[i]) begin
                if (i <= bad)
                    expect_replay(as_replayed(list[i]), broken, i);
                else
                    expect_replay(as_replayed(list[i]), reopened, i - bad - 1);
                send_fragment(list[i], 0);
            end
            settle(4000);
        end
        timeout_units = 16'h1000;
    endtask

    // A piece shorter than its IPv4 total length breaks its datagram like an error
    task automatic test_short_piece();
        $display("[%0d] test: short piece", cycle);
        for (int r = 0; r < 4; r++) begin
            Packet  whole;
            int     cuts[$];
            frags_t list;
            int     group = new_group();
            int     cut;
            void'(cuts_random(cuts, $urandom_range(100, 400), $urandom_range(2, 4), 8));
            list = inner_fragments(whole, cuts[cuts.size()-1], cuts, 5, 5, $urandom, 6'd12);
            shuffle_frags(list);
            cut = $urandom_range(1, list[list.size()-1].slen - 1);
            list[list.size()-1].slen = list[list.size()-1].slen - cut;
            list[list.size()-1].data = slice(list[list.size()-1].data, 0, list[list.size()-1].slen);
            foreach (list[i]) begin
                expect_replay(as_replayed(list[i]), group, i);
                send_fragment(list[i], 1);
            end
            settle(4000);
        end
    endtask

    // Overlaps: a duplicate before completion, and a gap hidden by an overlap
    task automatic test_overlap();
        Packet  whole;
        int     cuts[$];
        frags_t list;
        frags_t order;
        int     group;
        $display("[%0d] test: overlap", cycle);

        group = new_group();
        cuts = '{0, 64, 128, 200};
        list = inner_fragments(whole, 200, cuts, 5, 5, 32'h11112222, 6'd7);
        order = '{list[0], list[1], list[0], list[2]};
        foreach (order[i]) begin
            expect_replay(as_replayed(order[i]), group, i);
            send_fragment(order[i], 1);
        end
        settle(4000);

        group = new_group();
        cuts = '{0, 16, 24, 32};
        list = inner_fragments(whole, 32, cuts, 5, 5, 32'h33334444, 6'd8);
        list[1].desc[D_FOFF_LSB +: 13] = 13'd1;
        order = '{list[0], list[1], list[2]};
        foreach (order[i]) begin
            expect_replay(as_replayed(order[i]), group, i);
            send_fragment(order[i], 1);
        end
        settle(4000);
    endtask

    // Inner datagrams whose IPv4 keys are equal and whose TEIDs differ
    // belong to separate contexts
    task automatic test_same_key();
        Packet     first_whole;
        Packet     second_whole;
        int        cuts[$];
        frags_t    first_list;
        frags_t    second_list;
        bit [87:0] key;
        $display("[%0d] test: one inner key under two TEIDs", cycle);
        cuts = '{0, 96, 200};
        first_list = inner_fragments(first_whole, 200, cuts, 5, 5, 32'h55556666, 6'd9);
        second_list = inner_fragments(second_whole, 200, cuts, 5, 5, 32'h77778888, 6'd10);
        key = first_list[0].desc[D_FKEY_LSB +: 88];
        foreach (second_list[i])
            second_list[i].desc[D_FKEY_LSB +: 88] = key;
        expect_replay(first_whole, new_group(), 0);
        expect_replay(second_whole, new_group(), 0);
        send_fragment(first_list[0], 1);
        send_fragment(second_list[0], 1);
        send_fragment(second_list[1], 1);
        send_fragment(first_list[1], 1);
        settle(4000);
    endtask

    // A ninth piece passes and the eight stored ones are replayed
    task automatic test_ninth_piece();
        Packet  whole;
        int     cuts[$];
        frags_t list;
        int     group = new_group();
        int     late = new_group();
        $display("[%0d] test: ninth piece", cycle);
        cuts = '{0, 8, 16, 24, 32, 40, 48, 56, 64, 72, 90};
        list = inner_fragments(whole, 90, cuts, 5, 5, 32'h55556666, 6'd2);
        for (int i = 0; i < 9; i++) begin
            if (i < 8)
                expect_replay(as_replayed(list[i]), group, i);
            else
                expect_main(as_passed(list[i]));
            send_fragment(list[i], 0);
        end
        settle(4000);
        timeout_units = 16'd1;
        expect_replay(as_replayed(list[9]), late, 0);
        send_fragment(list[9], 0);
        settle(4000);
        timeout_units = 16'h1000;
    endtask

    // Without a free context a fragment passes straight through
    task automatic test_no_context();
        Packet  wholes[$];
        frags_t lists[$];
        Packet  whole;
        int     cuts[$];
        frags_t extra;
        int     group;
        $display("[%0d] test: no free context", cycle);
        timeout_units = 16'hFFFF;
        for (int d = 0; d < CONTEXTS; d++) begin
            frags_t list;
            cuts = '{0, 64, 100};
            list = inner_fragments(whole, 100, cuts, 5, 5, $urandom, 6'd4);
            wholes.push_back(whole);
            lists.push_back(list);
            send_fragment(list[0], 0);
        end
        cuts = '{0, 64, 128, 150};
        extra = inner_fragments(whole, 150, cuts, 5, 5, 32'h77778888, 6'd5);
        expect_main(as_passed(extra[0]));
        send_fragment(extra[0], 0);
        drain_input();
        wait_cycles(20);
        if (contexts_used != CONTEXTS)
            fail($sformatf("contexts_used is %0d", contexts_used));
        for (int d = 0; d < CONTEXTS; d++) begin
            expect_replay(wholes[d], new_group(), 0);
            send_fragment(lists[d][1], 0);
        end
        settle(20000);
        group = new_group();
        expect_replay(as_replayed(extra[1]), group, 0);
        expect_replay(as_replayed(extra[2]), group, 1);
        send_fragment(extra[1], 0);
        send_fragment(extra[2], 0);
        drain_input();
        wait_cycles(200);
        timeout_units = 16'd1;
        settle(4000);
        timeout_units = 16'h1000;
    endtask

    // Without enough free chunks a fragment passes straight through
    task automatic test_no_chunks();
        Packet  x_whole;
        Packet  y_whole;
        Packet  w_whole;
        Packet  z_whole;
        frags_t x;
        frags_t y;
        frags_t w;
        frags_t z;
        int     cuts[$];
        int     group;
        $display("[%0d] test: no free chunks", cycle);
        cuts = '{0, 1480, 2960, 4440, 5920, 7400, 8880, 10360, 10400};
        x = inner_fragments(x_whole, 10400, cuts, 5, 5, 32'hAAAA0001, 6'd1);
        cuts = '{0, 1480, 2960, 3000};
        y = inner_fragments(y_whole, 3000, cuts, 5, 5, 32'hAAAA0002, 6'd2);
        w = inner_fragments(w_whole, 3000, cuts, 5, 5, 32'hAAAA0003, 6'd3);
        z = inner_fragments(z_whole, 3000, cuts, 5, 5, 32'hAAAA0004, 6'd4);
        for (int i = 1; i < 7; i++)
            send_fragment(x[i], 0);
        for (int i = 0; i < 2; i++) begin
            send_fragment(y[i], 0);
            send_fragment(w[i], 0);
        end
        drain_input();
        wait_cycles(10);
        if (chunks_free != 8'd8)
            fail($sformatf("%0d chunks free after the fill, expected 8", chunks_free));
        expect_main(as_passed(z[0]));
        send_fragment(z[0], 0);
        expect_replay(y_whole, new_group(), 0);
        send_fragment(y[2], 0);
        settle(10000);
        expect_replay(x_whole, new_group(), 0);
        send_fragment(x[7], 0);
        send_fragment(x[0], 0);
        expect_replay(w_whole, new_group(), 0);
        send_fragment(w[2], 0);
        settle(10000);
        group = new_group();
        expect_replay(as_replayed(z[1]), group, 0);
        expect_replay(as_replayed(z[2]), group, 1);
        send_fragment(z[1], 0);
        send_fragment(z[2], 0);
        drain_input();
        timeout_units = 16'd1;
        settle(10000);
        timeout_units = 16'h1000;
    endtask

    // Dense mixed traffic with replay_block pulses
    task automatic test_stress(input int rounds);
        $display("[%0d] test: mixed traffic", cycle);
        for (int r = 0; r < rounds; r++) begin
            frags_t all;
            int     count = $urandom_range(1, 4);
            for (int d = 0; d < count; d++) begin
                Packet  whole;
                frags_t list;
                if ($urandom_range(0, 1)) begin
                    int cuts[$];
                    int payload = $urandom_range(9, 300);
                    void'(cuts_random(cuts, payload, $urandom_range(1, 5), 8));
                    list = inner_fragments(whole, payload, cuts, 5, 5, $urandom, $urandom_range(0, 63));
                end else begin
                    list = outer_fragments(whole, $urandom_range(20, 400), $urandom_range(2, 5),
                                           $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1),
                                           $urandom, $urandom_range(0, 63));
                end
                if (list.size() == 1) begin
                    list[0].direct = as_passed(list[0]);
                    list[0].direct.flags = 16'd0;
                    list[0].desc[D_CLS_LSB +: 3] = CLS_GPDU;
                end else begin
                    expect_replay(whole, new_group(), 0);
                end
                append_frags(all, list);
            end
            shuffle_frags(all);
            fork
                send_mixed(all, 60, 0);
                begin
                    if (r % 5 == 4) begin
                        replay_block = 1'b1;
                        wait_cycles($urandom_range(50, 600));
                        replay_block = 1'b0;
                    end
                end
            join
            if (r % 2 == 1)
                settle(30000);
        end
        settle(30000);
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    initial begin
        int seed = 1;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        void'($urandom(seed));
        if ($test$plusargs("break"))
            break_check = 1'b1;
        if ($test$plusargs("tight"))
            tight_spacing = 1'b1;
        repeat (5) @(posedge clk);
        rst = 1'b0;
        wait_cycles(5);
        test_plain();
        test_inner(40);
        test_outer(40);
        test_long(12);
        test_timeout();
        test_mac_error();
        test_error_follower();
        test_short_piece();
        test_overlap();
        test_same_key();
        test_ninth_piece();
        test_no_context();
        test_no_chunks();
        test_stress(60);
        wait_cycles(20);
        if (contexts_used != 0)
            fail($sformatf("%0d contexts still used", contexts_used));
        if (chunks_free != 8'd128)
            fail($sformatf("%0d chunks free at the end", chunks_free));
        if (stat_reassembled != seen_reassembled || stat_replayed != seen_replayed || stat_passed != seen_passed)
            fail($sformatf("statistics %0d/%0d/%0d, seen %0d/%0d/%0d", stat_reassembled, stat_replayed,
                           stat_passed, seen_reassembled, seen_replayed, seen_passed));
        $display("reassembled %0d, pieces replayed %0d, fragments passed %0d, cycles %0d", seen_reassembled,
                 seen_replayed, seen_passed, cycle);
        $display("hold cycles %0d, held by a replay %0d, merge skid peak %0d, grants before the end %0d",
                 hold_cycles, held_by_replay, skid_peak, long_grants);
        if (held_by_replay == 0 || skid_peak < 2)
            fail("the merge skid was not filled");
        if (long_grants == 0)
            fail("no replay started before its packet was queued whole");
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

    initial begin
        #4000000;
        $fatal(1, "FAIL: time limit");
    end

endmodule
