// ============================================================================
// egress_tb.v : unit testbench of gfr_egress
// ============================================================================

`timescale 1ns / 1ps

module egress_tb;

    reg clk = 1'b0;
    reg rst_port = 1'b1;
    reg rst      = 1'b1;
    reg por_in   = 1'b1;
    reg por      = 1'b1;

    always #0.5 clk = ~clk;

    // Unit resets arrive one cycle after the port copy, as at the top level
    always @(posedge clk) begin
        rst <= rst_port;
        por <= por_in;
    end

    reg          in_valid = 1'b0;
    reg  [511:0] in_data  = 512'd0;
    reg  [63:0]  in_keep  = 64'd0;
    reg          in_sop   = 1'b0;
    reg          in_eop   = 1'b0;
    reg          in_err   = 1'b0;
    reg  [9:0]   in_sub   = 10'd0;
    reg          in_hit   = 1'b0;
    reg  [31:0]  in_teid  = 32'd0;
    reg  [5:0]   in_qfi   = 6'd0;
    reg  [15:0]  in_flags = 16'd0;

    wire [511:0] m_axis_tdata;
    wire [63:0]  m_axis_tkeep;
    wire [63:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire         rec_upd;
    wire [9:0]   rec_upd_sub;
    wire [15:0]  rec_upd_bytes;
    wire         egress_busy;
    wire         st_tx_packet;

    gfr_egress u_dut (
        .clk           (clk),
        .rst           (rst),
        .rst_port      (rst_port),
        .por           (por),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_keep       (in_keep),
        .in_sop        (in_sop),
        .in_eop        (in_eop),
        .in_err        (in_err),
        .in_sub        (in_sub),
        .in_hit        (in_hit),
        .in_teid       (in_teid),
        .in_qfi        (in_qfi),
        .in_flags      (in_flags),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .rec_upd       (rec_upd),
        .rec_upd_sub   (rec_upd_sub),
        .rec_upd_bytes (rec_upd_bytes),
        .egress_busy   (egress_busy),
        .st_tx_packet  (st_tx_packet)
    );

    // ------------------------------------------------------------------------
    // Scoreboards
    // ------------------------------------------------------------------------
    localparam DEPTH = 1 << 16;

    reg [511:0] exp_data [0:DEPTH-1];
    reg [63:0]  exp_keep [0:DEPTH-1];
    reg [63:0]  exp_user [0:DEPTH-1];
    reg         exp_last [0:DEPTH-1];
    integer     beat_in;
    integer     beat_out;

    reg [9:0]   exp_sub   [0:DEPTH-1];
    reg [15:0]  exp_bytes [0:DEPTH-1];
    integer     upd_in;
    integer     upd_out;

    integer errors;
    integer packets_sent;
    integer tx_pulses;
    integer seed;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    always @(posedge clk) begin
        if (m_axis_tvalid) begin
            if (beat_out >= beat_in) begin
                fail("unexpected beat");
            end else begin
                if (m_axis_tdata !== exp_data[beat_out % DEPTH])
                    fail("tdata");
                if (m_axis_tkeep !== exp_keep[beat_out % DEPTH])
                    fail("tkeep");
                if (m_axis_tlast !== exp_last[beat_out % DEPTH])
                    fail("tlast");
                if (m_axis_tuser !== exp_user[beat_out % DEPTH]) begin
                    fail("tuser");
                    $display("      got %h expected %h", m_axis_tuser, exp_user[beat_out % DEPTH]);
                end
            end
            beat_out = beat_out + 1;
        end
        if (rec_upd) begin
            if (upd_out >= upd_in) begin
                fail("unexpected record update");
            end else begin
                if (rec_upd_sub !== exp_sub[upd_out % DEPTH] || rec_upd_bytes !== exp_bytes[upd_out % DEPTH]) begin
                    fail("record update");
                    $display("      got %0d/%0d expected %0d/%0d", rec_upd_sub, rec_upd_bytes,
                             exp_sub[upd_out % DEPTH], exp_bytes[upd_out % DEPTH]);
                end
            end
            upd_out = upd_out + 1;
        end
        if (st_tx_packet)
            tx_pulses = tx_pulses + 1;
    end

    // ------------------------------------------------------------------------
    // Packet source
    // ------------------------------------------------------------------------
    // Descriptor inputs carry noise outside the sop beat, because they are
    // only valid with sop.
    task expect_beat;
        input [511:0] data;
        input [63:0]  keep;
        input [63:0]  user;
        input         last;
        begin
            exp_data[beat_in % DEPTH] = data;
            exp_keep[beat_in % DEPTH] = keep;
            exp_user[beat_in % DEPTH] = user;
            exp_last[beat_in % DEPTH] = last;
            beat_in = beat_in + 1;
        end
    endtask

    task send_packet;
        input integer beats;
        input integer gap_chance;
        integer beat;
        integer tail;
        integer total;
        reg [9:0]  sub;
        reg        hit;
        reg [31:0] teid;
        reg [5:0]  qfi;
        reg [7:0]  flags;
        reg        error;
        reg [63:0] user;
        reg [63:0] keep;
        reg [511:0] data;
        begin
            sub   = $random(seed);
            hit   = $random(seed);
            teid  = $random(seed);
            qfi   = $random(seed);
            flags = $random(seed);
            error = (($random(seed) & 7) == 0);
            tail  = 1 + ({$random(seed)} % 64);
            total = 0;
            user  = {6'd0, 1'b0, 1'b0, flags, teid, qfi, hit ? sub : 10'd0};
            for (beat = 0; beat < beats; beat = beat + 1) begin
                while (beat > 0 && ($random(seed) % 100) < gap_chance) begin
                    in_valid <= 1'b0;
                    in_sop   <= $random(seed);
                    in_eop   <= $random(seed);
                    @(posedge clk);
                end
                keep = (beat == beats - 1) ? ({64{1'b1}} >> (64 - tail)) : {64{1'b1}};
                data = {$random(seed), $random(seed), $random(seed), $random(seed),
                        $random(seed), $random(seed), $random(seed), $random(seed),
                        $random(seed), $random(seed), $random(seed), $random(seed),
                        $random(seed), $random(seed), $random(seed), $random(seed)};
                total = total + ((beat == beats - 1) ? tail : 64);
                in_valid <= 1'b1;
                in_data  <= data;
                in_keep  <= keep;
                in_sop   <= (beat == 0);
                in_eop   <= (beat == beats - 1);
                in_err   <= (beat == beats - 1) ? error : $random(seed);
                in_sub   <= (beat == 0) ? sub : $random(seed);
                in_hit   <= (beat == 0) ? hit : $random(seed);
                in_teid  <= (beat == 0) ? teid : $random(seed);
                in_qfi   <= (beat == 0) ? qfi : $random(seed);
                in_flags <= (beat == 0) ? {8'h00, flags} : $random(seed);
                expect_beat(data, keep, user | ((beat == beats - 1 && error) ? (64'd1 << 56) : 64'd0),
                            beat == beats - 1);
                @(posedge clk);
            end
            in_valid <= 1'b0;
            packets_sent = packets_sent + 1;
            if (hit && !error) begin
                exp_sub[upd_in % DEPTH]   = sub;
                exp_bytes[upd_in % DEPTH] = total;
                upd_in = upd_in + 1;
            end
            if (beats == 1)
                @(posedge clk);
        end
    endtask

    task idle;
        input integer cycles;
        begin
            in_valid <= 1'b0;
            repeat (cycles) @(posedge clk);
        end
    endtask

    task core_reset;
        input integer cycles;
        begin
            rst_port <= 1'b1;
            repeat (cycles) @(posedge clk);
            rst_port <= 1'b0;
        end
    endtask

    task send_open_beat;
        reg [511:0] data;
        reg [9:0]   sub;
        reg [31:0]  teid;
        begin
            data = {16{$random(seed)}};
            sub  = $random(seed);
            teid = $random(seed);
            in_valid <= 1'b1;
            in_sop   <= 1'b1;
            in_eop   <= 1'b0;
            in_err   <= 1'b0;
            in_keep  <= {64{1'b1}};
            in_data  <= data;
            in_hit   <= 1'b1;
            in_sub   <= sub;
            in_teid  <= teid;
            in_qfi   <= 6'd5;
            in_flags <= 16'h0001;
            expect_beat(data, {64{1'b1}}, {16'h0001, teid, 6'd5, sub}, 1'b0);
            packets_sent = packets_sent + 1;
            @(posedge clk);
            in_valid <= 1'b0;
        end
    endtask

    localparam [63:0] TRUNCATED_USER = (64'd1 << 57) | (64'd1 << 56);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer i;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if ($test$plusargs("break_count"))
            force u_dut.count_bytes = 7'd64;
        errors       = 0;
        beat_in      = 0;
        beat_out     = 0;
        upd_in       = 0;
        upd_out      = 0;
        packets_sent = 0;
        tx_pulses    = 0;

        idle(4);
        por_in <= 1'b0;
        rst_port <= 1'b0;
        idle(4);
        if (egress_busy)
            fail("busy after power-on");

        // Back-to-back packets, one-beat packets with their idle cycle
        for (i = 0; i < 3000; i = i + 1)
            send_packet(1 + ($random(seed) & 3), 0);

        // Packets with gaps inside
        for (i = 0; i < 1000; i = i + 1)
            send_packet(1 + ($random(seed) & 15), 20);
        idle(4);
        if (egress_busy)
            fail("busy when idle");

        // Core reset in mid-packet, then a truncated beat before anything else
        for (i = 0; i < 20; i = i + 1) begin
            send_packet(1 + ($random(seed) & 3), 0);
            send_open_beat;
            core_reset(1 + ($random(seed) & 7));
            expect_beat(512'd0, 64'h1, TRUNCATED_USER, 1'b1);
            if (!egress_busy)
                fail("not busy with a truncation pending");
            idle(4);
            if (beat_out != beat_in)
                fail("no truncated beat after the reset");
        end

        // Core reset whose first edge holds back the last beat of an open
        // packet, so the packet is still open at the port
        for (i = 0; i < 4; i = i + 1) begin
            send_open_beat;
            in_valid <= 1'b1;
            in_sop   <= 1'b0;
            in_eop   <= 1'b1;
            in_keep  <= 64'h1;
            in_data  <= {16{$random(seed)}};
            rst_port <= 1'b1;
            @(posedge clk);
            in_valid <= 1'b0;
            repeat (1 + i) @(posedge clk);
            rst_port <= 1'b0;
            expect_beat(512'd0, 64'h1, TRUNCATED_USER, 1'b1);
            idle(4);
            if (beat_out != beat_in)
                fail("no truncated beat after a reset on the last beat");
        end

        // Core reset between packets: nothing is sent
        core_reset(3);
        idle(4);

        // Power-on with a packet open: nothing is sent
        send_open_beat;
        por_in <= 1'b1;
        core_reset(4);
        por_in <= 1'b0;
        idle(6);

        for (i = 0; i < 500; i = i + 1)
            send_packet(1 + ($random(seed) & 7), 10);
        idle(6);

        if (beat_out != beat_in)
            fail("beats missing at the end");
        if (upd_out != upd_in)
            fail("record updates missing at the end");
        if (tx_pulses != packets_sent)
            fail("tx_packet pulses differ from packets sent");
        $display("beats %0d, packets %0d, record updates %0d, tx pulses %0d", beat_out, packets_sent, upd_out, tx_pulses);
        if (errors == 0)
            $display("PASS egress_tb");
        else
            $display("FAIL egress_tb: %0d errors", errors);
        $finish;
    end

endmodule
