// ============================================================================
// front_tb.v : unit testbench of ingress, parser and aligner
// ============================================================================

`timescale 1ns / 1ps

module front_tb;

`include "gfr_params.vh"

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          por = 1'b1;
    reg          sweep_done = 1'b0;
    reg          rate_hold = 1'b0;
    reg          head_hold = 1'b0;

    reg  [511:0] s_axis_tdata = 512'd0;
    reg  [63:0]  s_axis_tkeep = 64'd0;
    reg          s_axis_tuser = 1'b0;
    reg          s_axis_tlast = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;

    wire         ing_valid;
    wire [511:0] ing_data;
    wire [63:0]  ing_keep;
    wire         ing_sop;
    wire         ing_eop;
    wire         ing_err;
    wire         ingress_busy;
    wire         st_rx_packet;
    wire         st_rx_mac_error;
    wire         st_discarded_beat;

    wire              prs_valid;
    wire [511:0]      prs_data;
    wire [63:0]       prs_keep;
    wire              prs_sop;
    wire              prs_eop;
    wire              prs_err;
    wire [DESC_W-1:0] prs_desc;
    wire              prs_busy;
    wire              st_not_gtp;

    wire              aln_valid;
    wire [511:0]      aln_data;
    wire [63:0]       aln_keep;
    wire              aln_sop;
    wire              aln_eop;
    wire              aln_err;
    wire [DESC_W-1:0] aln_desc;
    wire              aln_busy;

    always #0.4267 clk = ~clk;

    gfr_ingress u_ingress (
        .clk               (clk),
        .rst               (rst),
        .rst_port          (rst),
        .por               (por),
        .sweep_done        (sweep_done),
        .rate_hold         (rate_hold),
        .head_hold         (head_hold),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tkeep      (s_axis_tkeep),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .ing_valid         (ing_valid),
        .ing_data          (ing_data),
        .ing_keep          (ing_keep),
        .ing_sop           (ing_sop),
        .ing_eop           (ing_eop),
        .ing_err           (ing_err),
        .ingress_busy      (ingress_busy),
        .st_rx_packet      (st_rx_packet),
        .st_rx_mac_error   (st_rx_mac_error),
        .st_discarded_beat (st_discarded_beat)
    );

    gfr_parser u_parser (
        .clk        (clk),
        .rst        (rst),
        .head_hold  (head_hold),
        .in_valid   (ing_valid),
        .in_data    (ing_data),
        .in_keep    (ing_keep),
        .in_sop     (ing_sop),
        .in_eop     (ing_eop),
        .in_err     (ing_err),
        .out_valid  (prs_valid),
        .out_data   (prs_data),
        .out_keep   (prs_keep),
        .out_sop    (prs_sop),
        .out_eop    (prs_eop),
        .out_err    (prs_err),
        .out_desc   (prs_desc),
        .busy       (prs_busy),
        .st_not_gtp (st_not_gtp)
    );

    gfr_aligner u_aligner (
        .clk       (clk),
        .rst       (rst),
        .head_hold (head_hold),
        .in_valid  (prs_valid),
        .in_data   (prs_data),
        .in_keep   (prs_keep),
        .in_sop    (prs_sop),
        .in_eop    (prs_eop),
        .in_err    (prs_err),
        .in_desc   (prs_desc),
        .out_valid (aln_valid),
        .out_data  (aln_data),
        .out_keep  (aln_keep),
        .out_sop   (aln_sop),
        .out_eop   (aln_eop),
        .out_err   (aln_err),
        .out_desc  (aln_desc),
        .busy      (aln_busy)
    );

    // ------------------------------------------------------------------------
    // Packet store
    // ------------------------------------------------------------------------
    localparam MAX_PACKETS = 1024;
    localparam MAX_BYTES   = 1600;

    reg [7:0]        packet_byte [0:MAX_PACKETS*MAX_BYTES-1];
    integer          packet_length [0:MAX_PACKETS-1];
    reg [DESC_W-1:0] expect_desc [0:MAX_PACKETS-1];
    reg              expect_err  [0:MAX_PACKETS-1];
    integer          packet_count;
    integer          expect_pass;
    integer          expect_mac_error;

    integer errors;
    integer seed;
    integer cycle;
    reg     break_expect;

    task fail;
        input [8*96-1:0] text;
        begin
            $display("FAIL %0s (cycle %0d)", text, cycle);
            errors = errors + 1;
        end
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Frame builder
    // ------------------------------------------------------------------------
    // Settings of the next frame
    integer b_vlans;
    integer b_l3;           // 0 IPv4, 1 IPv6, 2 ARP
    integer b_ihl;
    integer b_proto;
    integer b_more;
    integer b_offset;
    integer b_dport;
    integer b_gtp_flags;    // E, S, PN in bits 2:0
    integer b_message;
    reg [31:0] b_teid;
    integer b_next_unused;  // next-type byte sent when E is 0
    integer b_ext_count;
    integer b_ext_type [0:7];
    integer b_ext_len  [0:7];
    integer b_ext_qfi  [0:7];
    integer b_inner;        // 0 IPv4, 1 IPv6, 2 raw bytes
    integer b_inner_len;
    integer b_inner_ihl;
    integer b_inner_more;
    integer b_inner_offset;
    integer b_raw;          // 1: outer IPv4 header then raw bytes (later fragment)
    integer b_err;
    integer b_class;

    integer write_at;

    task put8;
        input [7:0] value;
        begin
            packet_byte[packet_count*MAX_BYTES + write_at] = value;
            write_at = write_at + 1;
        end
    endtask

    task put16;
        input [15:0] value;
        begin
            put8(value[15:8]);
            put8(value[7:0]);
        end
    endtask

    task put32;
        input [31:0] value;
        begin
            put16(value[31:16]);
            put16(value[15:0]);
        end
    endtask

    task defaults;
        integer index;
        begin
            b_vlans        = 0;
            b_l3           = 0;
            b_ihl          = 5;
            b_proto        = 17;
            b_more         = 0;
            b_offset       = 0;
            b_dport        = 2152;
            b_gtp_flags    = 0;
            b_message      = 255;
            b_teid         = $random(seed);
            b_next_unused  = 0;
            b_ext_count    = 0;
            for (index = 0; index < 8; index = index + 1) begin
                b_ext_type[index] = 8'h40;
                b_ext_len[index]  = 1;
                b_ext_qfi[index]  = 0;
            end
            b_inner        = 0;
            b_inner_len    = 100;
            b_inner_ihl    = 5;
            b_inner_more   = 0;
            b_inner_offset = 0;
            b_raw          = 0;
            b_err          = 0;
            b_class        = CLS_GPDU;
        end
    endtask

    task build;
        integer l2;
        integer l3;
        integer headers;
        integer gtp_extra;
        integer index;
        integer fill;
        integer outer_total;
        integer inner_start;
        integer qfi;
        integer qfi_found;
        reg [31:0] outer_src;
        reg [31:0] outer_dst;
        reg [15:0] outer_id;
        reg [31:0] inner_src;
        reg [31:0] inner_dst;
        reg [15:0] inner_id;
        reg [7:0]  inner_proto;
        reg [DESC_W-1:0] desc;
        begin
            write_at  = 0;
            l2        = 14 + 4 * b_vlans;
            l3        = (b_l3 == 1) ? 40 : 4 * b_ihl;
            gtp_extra = 0;
            if (b_gtp_flags != 0)
                gtp_extra = 4;
            if (b_gtp_flags[2])
                for (index = 0; index < b_ext_count; index = index + 1)
                    gtp_extra = gtp_extra + 4 * b_ext_len[index];
            headers     = l2 + l3 + 16 + gtp_extra;
            outer_src   = $random(seed);
            outer_dst   = $random(seed);
            outer_id    = $random(seed);
            inner_src   = $random(seed);
            inner_dst   = $random(seed);
            inner_id    = $random(seed);
            inner_proto = 6;
            if (b_raw)
                outer_total = l3 + b_inner_len;
            else
                outer_total = l3 + 16 + gtp_extra + b_inner_len;

            // Ethernet
            put32(32'h02000000);
            put16(16'h0001);
            put32(32'h02000000);
            put16(16'h0002);
            if (b_vlans == 2) begin
                put16(16'h88A8);
                put16(16'h0064);
            end
            if (b_vlans >= 1) begin
                put16(16'h8100);
                put16(16'h00C8);
            end
            if (b_l3 == 0)
                put16(16'h0800);
            else if (b_l3 == 1)
                put16(16'h86DD);
            else
                put16(16'h0806);

            // Outer IP
            if (b_l3 == 0) begin
                put8(8'h40 | b_ihl);
                put8(8'h00);
                put16(outer_total);
                put16(outer_id);
                put16({2'b00, b_more[0], b_offset[12:0]});
                put8(8'd64);
                put8(b_proto);
                put16(16'h0000);
                put32(outer_src);
                put32(outer_dst);
                for (index = 5; index < b_ihl; index = index + 1)
                    put32(32'h01010101);
            end else if (b_l3 == 1) begin
                put32(32'h60000000);
                put16(outer_total - 40);
                put8(b_proto);
                put8(8'd64);
                for (index = 0; index < 8; index = index + 1)
                    put32($random(seed));
            end

            if (b_raw) begin
                for (index = 0; index < b_inner_len; index = index + 1)
                    put8($random(seed));
            end else begin
                // UDP
                put16(16'd2152);
                put16(b_dport);
                put16(outer_total - l3);
                put16(16'h0000);

                // GTP-U
                put8(8'h30 | b_gtp_flags);
                put8(b_message);
                put16(gtp_extra + b_inner_len);
                put32(b_teid);
                if (b_gtp_flags != 0) begin
                    put16(16'h1234);
                    put8(8'h00);
                    if (b_gtp_flags[2])
                        put8(b_ext_count > 0 ? b_ext_type[0] : 0);
                    else
                        put8(b_next_unused);
                end
                if (b_gtp_flags[2]) begin
                    for (index = 0; index < b_ext_count; index = index + 1) begin
                        put8(b_ext_len[index]);
                        put8(8'hEE);
                        put8(b_ext_type[index] == 8'h85 ? b_ext_qfi[index] : 8'hEE);
                        for (fill = 3; fill < 4 * b_ext_len[index] - 1; fill = fill + 1)
                            put8(8'hA0 + fill);
                        put8(index + 1 < b_ext_count ? b_ext_type[index + 1] : 0);
                    end
                end

                // Inner packet
                inner_start = write_at;
                if (b_inner == 0) begin
                    put8(8'h40 | b_inner_ihl);
                    put8(8'h00);
                    put16(b_inner_len);
                    put16(inner_id);
                    put16({2'b00, b_inner_more[0], b_inner_offset[12:0]});
                    put8(8'd63);
                    put8(inner_proto);
                    put16(16'h0000);
                    put32(inner_src);
                    put32(inner_dst);
                end else if (b_inner == 1) begin
                    put32(32'h60000000);
                end else begin
                    put8(8'h60 | ($random(seed) & 8'h0F));
                end
                while (write_at < inner_start + b_inner_len)
                    put8($random(seed));
                write_at = inner_start + b_inner_len;
            end
            packet_length[packet_count] = write_at;

            // Expected descriptor
            qfi       = 0;
            qfi_found = 0;
            if (b_gtp_flags[2])
                for (index = 0; index < b_ext_count; index = index + 1)
                    if (b_ext_type[index] == 8'h85 && !qfi_found) begin
                        qfi       = b_ext_qfi[index] & 8'h3F;
                        qfi_found = 1;
                    end
            desc = {DESC_W{1'b0}};
            desc[D_CLS_LSB +: 3] = b_class;
            if (b_class == CLS_GPDU || b_class == CLS_GPDU_IFRAG)
                desc[D_STRIP_LSB +: 7] = headers;
            if (b_class == CLS_GPDU || b_class == CLS_GPDU_IFRAG || b_class == CLS_OFRAG_FIRST) begin
                desc[D_TEID_LSB +: 32] = b_teid;
                desc[D_QFI_LSB +: 6]   = qfi;
            end
            if (b_class == CLS_GPDU_IFRAG) begin
                desc[D_RHDR_LSB +: 7]  = 4 * b_inner_ihl;
                desc[D_FKEY_LSB +: 88] = {inner_proto, inner_id, inner_dst, inner_src};
                desc[D_FOFF_LSB +: 13] = b_inner_offset;
                desc[D_FMF_LSB]        = b_inner_more;
                desc[D_FLEN_LSB +: 16] = b_inner_len - 4 * b_inner_ihl;
                desc[D_SLEN_LSB +: 16] = b_inner_len;
            end
            if (b_class == CLS_OFRAG_FIRST || b_class == CLS_OFRAG_NEXT) begin
                desc[D_RHDR_LSB +: 7]  = (b_class == CLS_OFRAG_FIRST) ? headers : l2 + l3;
                desc[D_FKEY_LSB +: 88] = {b_proto[7:0], outer_id, outer_dst, outer_src};
                desc[D_FOFF_LSB +: 13] = b_offset;
                desc[D_FMF_LSB]        = b_more;
                desc[D_FLEN_LSB +: 16] = outer_total - l3;
                desc[D_SLEN_LSB +: 16] = l2 + outer_total;
            end
            if (b_class == CLS_OFRAG_FIRST)
                desc[D_IFRAG_LSB] = (b_inner == 0) && (b_inner_more || b_inner_offset != 0);
            expect_desc[packet_count] = desc;
            expect_err[packet_count]  = b_err;
            if (b_class == CLS_PASS)
                expect_pass = expect_pass + 1;
            if (b_err)
                expect_mac_error = expect_mac_error + 1;
            packet_count = packet_count + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // MAC driver
    // ------------------------------------------------------------------------
    integer send_packet;
    integer send_offset;
    integer send_limit;
    integer gap_percent;
    integer sops_accepted;
    integer beats_accepted;

    task load_beat;
        integer index;
        integer remaining;
        begin
            remaining = packet_length[send_packet] - send_offset;
            for (index = 0; index < 64; index = index + 1) begin
                if (index < remaining) begin
                    s_axis_tdata[8*index +: 8] <= packet_byte[send_packet*MAX_BYTES + send_offset + index];
                    s_axis_tkeep[index]        <= 1'b1;
                end else begin
                    s_axis_tdata[8*index +: 8] <= 8'hxx;
                    s_axis_tkeep[index]        <= 1'b0;
                end
            end
            s_axis_tlast  <= (remaining <= 64);
            s_axis_tuser  <= (remaining <= 64) ? expect_err[send_packet] : 1'bx;
            s_axis_tvalid <= 1'b1;
        end
    endtask

    always @(posedge clk) begin
        if (s_axis_tvalid & s_axis_tready) begin
            beats_accepted = beats_accepted + 1;
            if (send_offset == 0)
                sops_accepted = sops_accepted + 1;
            if (s_axis_tlast) begin
                send_packet = send_packet + 1;
                send_offset = 0;
            end else begin
                send_offset = send_offset + 64;
            end
        end
        if (~s_axis_tvalid | s_axis_tready) begin
            if (send_packet < send_limit && ($urandom(seed) % 100) >= gap_percent)
                load_beat;
            else begin
                s_axis_tvalid <= 1'b0;
                s_axis_tdata  <= {512{1'bx}};
                s_axis_tkeep  <= {64{1'bx}};
                s_axis_tlast  <= 1'bx;
                s_axis_tuser  <= 1'bx;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Hold
    // ------------------------------------------------------------------------
    integer hold_percent;

    always @(posedge clk) begin
        if (hold_percent == 0)
            head_hold <= 1'b0;
        else if (head_hold)
            head_hold <= ($urandom(seed) % 100) < 70;
        else
            head_hold <= ($urandom(seed) % 100) < hold_percent;
    end

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------
    integer check_packet;
    integer check_offset;
    integer check_open;
    integer packets_out;
    integer index_out;
    integer keep_run;

    always @(posedge clk) begin
        if (~rst & aln_valid & ~head_hold) begin
            keep_run = 1;
            for (index_out = 0; index_out < 64; index_out = index_out + 1) begin
                if (aln_keep[index_out] & ~keep_run)
                    fail("aligner keep is not contiguous");
                keep_run = keep_run & aln_keep[index_out];
            end
            if (~aln_keep[0])
                fail("aligner beat without bytes");
            if (aln_sop) begin
                if (check_open)
                    fail("sop inside an open packet");
                if (check_packet >= packet_count)
                    fail("more packets out than sent");
                check_open   = 1;
                check_offset = expect_desc[check_packet][D_STRIP_LSB +: 7];
                if (break_expect && check_packet == 3)
                    check_offset = check_offset + 2;
                if (aln_desc !== expect_desc[check_packet]) begin
                    $display("  packet %0d desc %h expected %h", check_packet, aln_desc, expect_desc[check_packet]);
                    $display("  class %0d/%0d strip %0d/%0d rhdr %0d/%0d", aln_desc[D_CLS_LSB +: 3], expect_desc[check_packet][D_CLS_LSB +: 3], aln_desc[D_STRIP_LSB +: 7], expect_desc[check_packet][D_STRIP_LSB +: 7], aln_desc[D_RHDR_LSB +: 7], expect_desc[check_packet][D_RHDR_LSB +: 7]);
                    fail("descriptor mismatch");
                end
            end
            if (!check_open) begin
                fail("beat outside a packet");
            end else begin
                for (index_out = 0; index_out < 64; index_out = index_out + 1) begin
                    if (aln_keep[index_out]) begin
                        if (aln_data[8*index_out +: 8] !== packet_byte[check_packet*MAX_BYTES + check_offset]) begin
                            $display("  packet %0d byte %0d is %h expected %h", check_packet, check_offset, aln_data[8*index_out +: 8], packet_byte[check_packet*MAX_BYTES + check_offset]);
                            fail("data mismatch");
                        end
                        check_offset = check_offset + 1;
                    end
                end
                if (aln_eop) begin
                    if (check_offset != packet_length[check_packet]) begin
                        $display("  packet %0d ends at %0d of %0d", check_packet, check_offset, packet_length[check_packet]);
                        fail("length mismatch");
                    end
                    if (aln_err !== expect_err[check_packet])
                        fail("error flag mismatch");
                    check_open   = 0;
                    check_packet = check_packet + 1;
                    packets_out  = packets_out + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    integer count_rx;
    integer count_mac_error;
    integer count_discarded;
    integer count_not_gtp;

    always @(posedge clk) begin
        count_rx        = count_rx + (st_rx_packet === 1'b1);
        count_mac_error = count_mac_error + (st_rx_mac_error === 1'b1);
        count_discarded = count_discarded + (st_discarded_beat === 1'b1);
        count_not_gtp   = count_not_gtp + (st_not_gtp === 1'b1);
    end

    // Interface spacing at the ingress output
    reg ing_last_sop;

    always @(posedge clk) begin
        if (rst)
            ing_last_sop <= 1'b0;
        else if (~head_hold) begin
            if (ing_valid & ing_sop & ing_last_sop)
                fail("ingress packet starts less than 2 cycles apart");
            ing_last_sop <= ing_valid & ing_sop;
        end
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    task run_all;
        input integer limit_cycles;
        integer start;
        begin
            send_limit = packet_count;
            start      = cycle;
            while ((check_packet < packet_count || ingress_busy || prs_busy || aln_busy) && cycle - start < limit_cycles)
                @(posedge clk);
            if (check_packet < packet_count) begin
                $display("  %0d of %0d packets out", check_packet, packet_count);
                fail("packets missing at the aligner output");
            end
        end
    endtask


    integer test;
    integer length;
    integer wait_cycles;
    integer ready_low;
    integer start_sops;
    integer start_discarded;
    integer count;
    integer lost_until;
    integer discard_expected;

    initial begin
        errors           = 0;
        cycle            = 0;
        packet_count     = 0;
        expect_pass      = 0;
        expect_mac_error = 0;
        send_packet      = 0;
        send_offset      = 0;
        send_limit       = 0;
        gap_percent      = 0;
        hold_percent     = 0;
        sops_accepted    = 0;
        beats_accepted   = 0;
        check_packet     = 0;
        check_offset     = 0;
        check_open       = 0;
        packets_out      = 0;
        count_rx         = 0;
        count_mac_error  = 0;
        count_discarded  = 0;
        count_not_gtp    = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        break_expect = $test$plusargs("break_expect");

        repeat (4) @(negedge clk);
        por = 1'b0;
        rst = 1'b0;
        repeat (20) @(negedge clk);
        sweep_done = 1'b1;

        // --------------------------------------------------------------------
        // Hand-built frames
        // --------------------------------------------------------------------
        // Plain G-PDU
        defaults;
        build;

        // QFI container, with high bits set in the QFI byte
        defaults;
        b_gtp_flags = 3'b100;
        b_ext_count = 1;
        b_ext_type[0] = 8'h85;
        b_ext_qfi[0]  = 8'hEA;
        build;

        // One tag, sequence number only, a stale next-type byte
        defaults;
        b_vlans       = 1;
        b_gtp_flags   = 3'b010;
        b_next_unused = 8'h85;
        build;

        // Two tags, IPv4 options, two extensions, strip above 64
        defaults;
        b_vlans       = 2;
        b_ihl         = 7;
        b_gtp_flags   = 3'b101;
        b_ext_count   = 2;
        b_ext_type[0] = 8'h40;
        b_ext_len[0]  = 2;
        b_ext_type[1] = 8'h85;
        b_ext_qfi[1]  = 8'h05;
        build;

        // IPv6 outer, inner IPv6
        defaults;
        b_l3          = 1;
        b_gtp_flags   = 3'b100;
        b_ext_count   = 1;
        b_ext_type[0] = 8'h85;
        b_ext_qfi[0]  = 8'h11;
        b_inner       = 1;
        b_inner_len   = 300;
        build;

        // IPv6 outer, two tags, three extensions, inner IPv4 header ends at 126
        defaults;
        b_l3          = 1;
        b_vlans       = 2;
        b_gtp_flags   = 3'b100;
        b_ext_count   = 3;
        b_ext_len[0]  = 1;
        b_ext_len[1]  = 2;
        b_ext_len[2]  = 3;
        b_ext_type[1] = 8'h85;
        b_ext_qfi[1]  = 8'h3F;
        b_ext_type[2] = 8'h85;
        b_ext_qfi[2]  = 8'h01;
        build;

        // Inner IPv4 header past byte 127
        defaults;
        b_l3          = 1;
        b_vlans       = 2;
        b_gtp_flags   = 3'b100;
        b_ext_count   = 2;
        b_ext_len[0]  = 4;
        b_ext_len[1]  = 4;
        b_class       = CLS_PASS;
        build;

        // Same headers, inner IPv6 needs one byte only
        defaults;
        b_l3          = 1;
        b_vlans       = 2;
        b_gtp_flags   = 3'b100;
        b_ext_count   = 2;
        b_ext_len[0]  = 4;
        b_ext_len[1]  = 4;
        b_inner       = 1;
        build;

        // Extension chain running past byte 127
        defaults;
        b_l3          = 1;
        b_vlans       = 2;
        b_gtp_flags   = 3'b100;
        b_ext_count   = 1;
        b_ext_len[0]  = 20;
        b_class       = CLS_PASS;
        build;

        // Not GTP-U: other port, TCP, ARP, echo request
        defaults;
        b_dport = 53;
        b_class = CLS_PASS;
        build;
        defaults;
        b_proto = 6;
        b_class = CLS_PASS;
        build;
        defaults;
        b_l3    = 2;
        b_raw   = 1;
        b_inner_len = 28;
        b_class = CLS_PASS;
        build;
        defaults;
        b_message = 1;
        b_class   = CLS_PASS;
        build;

        // Inner fragments
        defaults;
        b_inner_more = 1;
        b_inner_len  = 600;
        b_class      = CLS_GPDU_IFRAG;
        build;
        defaults;
        b_vlans        = 1;
        b_gtp_flags    = 3'b100;
        b_ext_count    = 1;
        b_ext_type[0]  = 8'h85;
        b_ext_qfi[0]   = 8'h09;
        b_inner_ihl    = 6;
        b_inner_offset = 75;
        b_inner_len    = 181;
        b_class        = CLS_GPDU_IFRAG;
        build;

        // Outer fragments
        defaults;
        b_more      = 1;
        b_inner_len = 400;
        b_class     = CLS_OFRAG_FIRST;
        build;
        defaults;
        b_more       = 1;
        b_gtp_flags  = 3'b100;
        b_ext_count  = 1;
        b_ext_type[0] = 8'h85;
        b_ext_qfi[0] = 8'h07;
        b_inner_more = 1;
        b_inner_len  = 1000;
        b_class      = CLS_OFRAG_FIRST;
        build;
        defaults;
        b_offset    = 185;
        b_raw       = 1;
        b_inner_len = 300;
        b_class     = CLS_OFRAG_NEXT;
        build;
        defaults;
        b_vlans     = 1;
        b_more      = 1;
        b_offset    = 3;
        b_raw       = 1;
        b_inner_len = 5;
        b_class     = CLS_OFRAG_NEXT;
        build;
        defaults;
        b_more      = 1;
        b_proto     = 6;
        b_class     = CLS_PASS;
        build;

        // One-beat frames back to back, and one before a G-PDU
        for (count = 0; count < 8; count = count + 1) begin
            defaults;
            b_dport = 80;
            b_inner_len = 14;
            b_class = CLS_PASS;
            build;
        end
        for (count = 0; count < 4; count = count + 1) begin
            defaults;
            b_inner = 2;
            b_inner_len = 14;
            build;
        end
        defaults;
        build;

        // MAC errors
        defaults;
        b_err = 1;
        build;
        defaults;
        b_dport = 80;
        b_err   = 1;
        b_class = CLS_PASS;
        build;

        gap_percent = 0;
        run_all(20000);
        $display("hand-built frames: %0d packets out, errors %0d", packets_out, errors);

        // --------------------------------------------------------------------
        // Length sweep at four strip values, with gaps
        // --------------------------------------------------------------------
        for (test = 0; test < 4; test = test + 1) begin
            for (length = 1; length < 200; length = length + 3) begin
                defaults;
                b_inner = 2;
                b_inner_len = length;
                if (test >= 1) begin
                    b_gtp_flags   = 3'b100;
                    b_ext_count   = 1;
                    b_ext_type[0] = 8'h85;
                end
                if (test >= 2) begin
                    b_vlans = 2;
                    b_ihl   = 7;
                    b_ext_count = 2;
                end
                if (test == 3) begin
                    b_l3        = 1;
                    b_ext_count = 3;
                    b_ext_len[2] = 3;
                end
                b_err = (length % 7) == 0;
                build;
            end
        end
        gap_percent = 20;
        run_all(40000);
        $display("length sweep: %0d packets out, errors %0d", packets_out, errors);

        // --------------------------------------------------------------------
        // Random traffic with hold and gaps
        // --------------------------------------------------------------------
        for (count = 0; count < 300; count = count + 1) begin
            defaults;
            test = $urandom(seed) % 6;
            b_vlans = $urandom(seed) % 3;
            b_inner_len = 1 + $urandom(seed) % 300;
            b_inner = 2;
            if (test == 0) begin
                b_dport = 4789;
                b_class = CLS_PASS;
            end else if (test == 1) begin
                b_l3 = 1;
            end else if (test == 2) begin
                b_gtp_flags   = 3'b100;
                b_ext_count   = 1 + $urandom(seed) % 2;
                b_ext_type[0] = 8'h85;
                b_ext_qfi[0]  = $urandom(seed);
            end else if (test == 3) begin
                b_inner      = 0;
                b_inner_len  = 20 + $urandom(seed) % 300;
                b_inner_more = 1;
                b_class      = CLS_GPDU_IFRAG;
            end else if (test == 4) begin
                b_ihl = 5 + $urandom(seed) % 11;
            end else begin
                b_inner_len = 1 + $urandom(seed) % 20;
            end
            b_err = ($urandom(seed) % 10) == 0;
            build;
        end
        gap_percent  = 10;
        hold_percent = 20;
        run_all(60000);
        hold_percent = 0;
        $display("random traffic with hold: %0d packets out, errors %0d", packets_out, errors);

        if (count_rx != packet_count)
            fail("rx_packet count");
        if (count_not_gtp != expect_pass)
            fail("not_gtp count");
        if (count_mac_error != expect_mac_error)
            fail("mac_error count");
        $display("counters: rx %0d not_gtp %0d mac_error %0d", count_rx, count_not_gtp, count_mac_error);

        // --------------------------------------------------------------------
        // Throughput without gaps
        // --------------------------------------------------------------------
        for (count = 0; count < 40; count = count + 1) begin
            defaults;
            b_inner = 2;
            b_inner_len = 200 + $urandom(seed) % 800;
            build;
        end
        gap_percent = 0;
        send_limit  = packet_count;
        wait_cycles = 0;
        ready_low   = 0;
        while (send_packet < send_limit) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
            ready_low   = ready_low + (s_axis_tvalid & ~s_axis_tready);
        end
        run_all(20000);
        $display("long packets: %0d cycles with tready low of %0d", ready_low, wait_cycles);
        if (ready_low > 1)
            fail("tready fell during long packets");

        for (count = 0; count < 40; count = count + 1) begin
            defaults;
            b_dport = 80;
            b_inner_len = 14;
            b_class = CLS_PASS;
            build;
        end
        start_sops  = sops_accepted;
        send_limit  = packet_count;
        wait_cycles = 0;
        while (send_packet < send_limit) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        run_all(20000);
        $display("one-beat packets: %0d in %0d cycles", sops_accepted - start_sops, wait_cycles);
        if (wait_cycles > 2 * (sops_accepted - start_sops) + 4)
            fail("one-beat packets slower than one every two cycles");

        // --------------------------------------------------------------------
        // Rate hold in mid-packet
        // --------------------------------------------------------------------
        // A packet whose first beat is already offered may start, and every
        // open packet must finish.
        for (test = 0; test < 8; test = test + 1) begin
            for (count = 0; count < 4; count = count + 1) begin
                defaults;
                b_inner = 2;
                b_inner_len = 400;
                build;
            end
            send_limit = packet_count;
            while (!(send_packet == packet_count - 3 && send_offset == 64 * test))
                @(posedge clk);
            @(negedge clk);
            rate_hold  = 1'b1;
            start_sops = sops_accepted;
            repeat (100) @(negedge clk);
            if (sops_accepted > start_sops + (test == 0))
                fail("a packet started under rate hold");
            if (send_offset != 0)
                fail("the open packet did not finish under rate hold");
            if (ingress_busy | prs_busy | aln_busy | s_axis_tready)
                fail("head segment not empty under rate hold");
            rate_hold = 1'b0;
            run_all(20000);
        end
        $display("rate hold: %0d packets out, errors %0d", packets_out, errors);

        // --------------------------------------------------------------------
        // Core reset between packets
        // --------------------------------------------------------------------
        start_discarded = count_discarded;
        @(negedge clk);
        rst        = 1'b1;
        sweep_done = 1'b0;
        repeat (40) @(negedge clk);
        rst = 1'b0;
        repeat (20) @(negedge clk);
        sweep_done = 1'b1;
        for (count = 0; count < 3; count = count + 1) begin
            defaults;
            build;
        end
        run_all(20000);
        if (count_discarded != start_discarded)
            fail("beats discarded after a reset between packets");

        // --------------------------------------------------------------------
        // Core reset in mid-packet
        // --------------------------------------------------------------------
        for (count = 0; count < 6; count = count + 1) begin
            defaults;
            b_inner = 2;
            b_inner_len = 500;
            build;
        end
        gap_percent = 0;
        send_limit  = packet_count;
        while (!(send_packet == packet_count - 4 && send_offset == 192))
            @(posedge clk);
        @(negedge clk);
        rst        = 1'b1;
        sweep_done = 1'b0;
        @(posedge clk);
        #0.1;
        lost_until       = send_packet + 1;
        discard_expected = (packet_length[send_packet] + 63) / 64 - send_offset / 64;
        repeat (40) @(negedge clk);
        rst = 1'b0;
        repeat (20) @(negedge clk);
        sweep_done = 1'b1;
        while (send_packet < lost_until)
            @(posedge clk);
        check_packet = lost_until;
        check_open   = 0;
        run_all(20000);
        $display("core reset: resumed at packet %0d, %0d beats discarded, %0d expected", lost_until, count_discarded - start_discarded, discard_expected);
        if (count_discarded - start_discarded != discard_expected)
            fail("discarded beat count");

        // --------------------------------------------------------------------
        // Result
        // --------------------------------------------------------------------
        if (errors == 0)
            $display("PASS front_tb: %0d packets", packets_out);
        else
            $display("FAIL front_tb: %0d errors", errors);
        $finish;
    end

endmodule
