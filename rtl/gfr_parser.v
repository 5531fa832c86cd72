// ============================================================================
// gfr_parser.v : header parse and packet descriptor
// ============================================================================

module gfr_parser (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     head_hold,

    input  wire                     in_valid,
    input  wire [511:0]             in_data,
    input  wire [63:0]              in_keep,
    input  wire                     in_sop,
    input  wire                     in_eop,
    input  wire                     in_err,

    output reg                      out_valid,
    output reg  [511:0]             out_data,
    output reg  [63:0]              out_keep,
    output reg                      out_sop,
    output reg                      out_eop,
    output reg                      out_err,
    output reg  [189:0]             out_desc,

    output wire                     busy,
    output reg                      st_not_gtp
);

`include "gfr_params.vh"

    // ------------------------------------------------------------------------
    // Header layout
    // ------------------------------------------------------------------------
    // After the UDP header every header length is a multiple of 4 and every
    // Ethernet header is 2 modulo 4 bytes long, so the UDP header, the GTP-U
    // header, each extension header and the inner packet all start on byte
    // 4m + 2. Position u (0 to 12) puts the UDP header at byte 34 + 4u and
    // the GTP-U header at 42 + 4u. Extension slot s (0 to 18) is the header
    // starting at byte 54 + 4s, whose type is the byte before it. The inner
    // packet starts at byte 4k + 2 for k = 12 to 31.
    localparam UDP_POSITIONS = 13;
    localparam SLOTS         = 19;
    localparam INNER_STARTS  = 20;
    localparam LINK_W        = 12;

    // The QFI is the low six bits of this byte of the QFI container
    localparam QFI_BYTE      = 2;

    // Slots resolved in each of the three chain stages
    localparam CHAIN_A_LOW  = 13;
    localparam CHAIN_B_LOW  = 6;

    wire adv = ~head_hold;

    // ------------------------------------------------------------------------
    // Beat delay line
    // ------------------------------------------------------------------------
    // The first two beats of a packet arrive on consecutive cycles, so while
    // the first beat is in stage n the second is in stage n - 1. Stage 0 is
    // the ingress output register.
    localparam DEPTH = 5;

    reg [DEPTH-1:0]     line_valid;
    reg [DEPTH*512-1:0] line_data;
    reg [DEPTH*64-1:0]  line_keep;
    reg [DEPTH-1:0]     line_sop;
    reg [DEPTH-1:0]     line_eop;
    reg [DEPTH-1:0]     line_err;

    always @(posedge clk) begin
        if (rst)
            line_valid <= {DEPTH{1'b0}};
        else if (adv)
            line_valid <= {line_valid[DEPTH-2:0], in_valid};
    end

    always @(posedge clk) begin
        if (adv) begin
            line_data <= {line_data[(DEPTH-1)*512-1:0], in_data};
            line_keep <= {line_keep[(DEPTH-1)*64-1:0], in_keep};
            line_sop  <= {line_sop[DEPTH-2:0], in_sop};
            line_eop  <= {line_eop[DEPTH-2:0], in_eop};
            line_err  <= {line_err[DEPTH-2:0], in_err};
        end
    end

    // Stage n of the line is bit or word n - 1
    wire [511:0] data1 = line_data[0 +: 512];
    wire [511:0] data2 = line_data[512 +: 512];
    wire [511:0] data3 = line_data[1024 +: 512];
    wire [511:0] data4 = line_data[1536 +: 512];
    wire [511:0] data5 = line_data[2048 +: 512];
    wire [63:0]  keep1 = line_keep[0 +: 64];
    wire [63:0]  keep2 = line_keep[64 +: 64];
    wire [63:0]  keep3 = line_keep[128 +: 64];
    wire [63:0]  keep4 = line_keep[192 +: 64];
    wire [63:0]  keep5 = line_keep[256 +: 64];

    // Header windows, first beat in the low half. Bytes of a second beat
    // that belongs to another packet are marked absent.
    wire [1023:0] win0  = {in_data, data1};
    wire [127:0]  pres0 = {in_keep & {64{~line_eop[0]}}, keep1};
    wire [1023:0] win1  = {data1, data2};
    wire [127:0]  pres1 = {keep1 & {64{~line_eop[1]}}, keep2};
    wire [1023:0] win2  = {data2, data3};
    wire [127:0]  pres2 = {keep2 & {64{~line_eop[2]}}, keep3};
    wire [1023:0] win3  = {data3, data4};
    wire [127:0]  pres3 = {keep3 & {64{~line_eop[3]}}, keep4};

    // ------------------------------------------------------------------------
    // Extension header chain
    // ------------------------------------------------------------------------
    // The chain is resolved from the last slot backwards, independent of
    // where it starts, so it runs alongside the outer parse. Each slot gives
    // the result of a chain entering it: {bad, qfi[5:0], end slot[4:0]}. A
    // slot is bad when its bytes are absent, its length is 0 or its header
    // runs past byte 127. The first QFI container on the chain wins.
    function automatic [SLOTS*LINK_W-1:0] chain_stage;
        input [1023:0]             win;
        input [127:0]              pres;
        input [SLOTS*LINK_W-1:0]   later;
        input integer              low;
        input integer              high;
        integer                    slot;
        integer                    step;
        reg   [7:0]                kind;
        reg   [7:0]                length;
        reg   [7:0]                qfi_byte;
        reg   [4:0]                slot_index;
        reg                        bad;
        reg                        last;
        reg                        jump;
        reg                        container;
        reg   [LINK_W-1:0]         follow;
        reg   [SLOTS*LINK_W-1:0]   links;
        begin
            links = later;
            for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
                if (slot >= low && slot <= high) begin
                    kind      = win[8*(53+4*slot) +: 8];
                    length    = win[8*(54+4*slot) +: 8];
                    qfi_byte  = win[8*(54+QFI_BYTE+4*slot) +: 8];
                    slot_index = slot;
                    bad       = ~pres[53+4*slot] | ((kind != 8'd0) & (~pres[54+QFI_BYTE+4*slot] | (length == 8'd0) | (length > SLOTS - 1 - slot)));
                    last      = ~bad & (kind == 8'd0);
                    jump      = ~bad & ~last;
                    container = jump & (kind == 8'h85);
                    // The nearest slot is ORed in last, being the latest
                    follow = {bad, (container ? qfi_byte[5:0] : 6'd0), (last ? slot_index : 5'd0)};
                    for (step = SLOTS - 1; step > 0; step = step - 1) begin
                        if (slot + step < SLOTS)
                            follow = follow | ({jump & (length == step), {6{jump & ~container & (length == step)}}, {5{jump & (length == step)}}} & links[LINK_W*(slot+step) +: LINK_W]);
                    end
                    links[LINK_W*slot +: LINK_W] = follow;
                end
            end
            chain_stage = links;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage P0 : Ethernet and outer IP
    // ------------------------------------------------------------------------
    function automatic is_tpid;
        input [15:0] value;
        begin
            is_tpid = (value == 16'h8100) | (value == 16'h88A8);
        end
    endfunction

    // Network-order word at a byte offset
    function automatic [31:0] word_at;
        input [1023:0] win;
        input integer  at;
        begin
            word_at = {win[8*at +: 8], win[8*(at+1) +: 8], win[8*(at+2) +: 8], win[8*(at+3) +: 8]};
        end
    endfunction

    wire tag0 = pres0[13] & is_tpid({win0[8*12 +: 8], win0[8*13 +: 8]});
    wire tag1 = pres0[17] & is_tpid({win0[8*16 +: 8], win0[8*17 +: 8]});

    // One-hot Ethernet header length: 14, 18 or 22 bytes
    wire [2:0] l2 = {tag0 & tag1, tag0 & ~tag1, ~tag0};

    reg [2:0]             opt_v4;
    reg [2:0]             opt_v6;
    reg [UDP_POSITIONS-1:0] p0_udp_at;
    reg [3:0]             p0_ihl;
    reg [15:0]            p0_total;
    reg [15:0]            p0_ident;
    reg [15:0]            p0_frag;
    reg [7:0]             p0_proto;
    reg [31:0]            p0_src;
    reg [31:0]            p0_dst;
    reg [7:0]             version;
    integer               option;
    integer               base;
    integer               ihl;

    always @(*) begin
        p0_udp_at = {UDP_POSITIONS{1'b0}};
        p0_ihl    = 4'd0;
        p0_total  = 16'd0;
        p0_ident  = 16'd0;
        p0_frag   = 16'd0;
        p0_proto  = 8'd0;
        p0_src    = 32'd0;
        p0_dst    = 32'd0;
        for (option = 0; option < 3; option = option + 1) begin
            base    = 14 + 4 * option;
            version = win0[8*base +: 8];
            opt_v4[option] = pres0[base+19] & ({win0[8*(base-2) +: 8], win0[8*(base-1) +: 8]} == 16'h0800) & (version[7:4] == 4'd4) & (version[3:0] >= 4'd5);
            opt_v6[option] = pres0[base+39] & ({win0[8*(base-2) +: 8], win0[8*(base-1) +: 8]} == 16'h86DD) & (version[7:4] == 4'd6) & (win0[8*(base+6) +: 8] == 8'd17);
            for (ihl = 5; ihl < 16; ihl = ihl + 1)
                p0_udp_at[option+ihl-5] = p0_udp_at[option+ihl-5] | (l2[option] & opt_v4[option] & (version[3:0] == ihl));
            p0_udp_at[option+5] = p0_udp_at[option+5] | (l2[option] & opt_v6[option]);
            p0_ihl   = p0_ihl   | ({4{l2[option]}}  & version[3:0]);
            p0_total = p0_total | ({16{l2[option]}} & {win0[8*(base+2) +: 8], win0[8*(base+3) +: 8]});
            p0_ident = p0_ident | ({16{l2[option]}} & {win0[8*(base+4) +: 8], win0[8*(base+5) +: 8]});
            p0_frag  = p0_frag  | ({16{l2[option]}} & {win0[8*(base+6) +: 8], win0[8*(base+7) +: 8]});
            p0_proto = p0_proto | ({8{l2[option]}}  & win0[8*(base+9) +: 8]);
            p0_src   = p0_src   | ({32{l2[option]}} & word_at(win0, base + 12));
            p0_dst   = p0_dst   | ({32{l2[option]}} & word_at(win0, base + 16));
        end
    end

    wire [SLOTS*LINK_W-1:0] chain0 = chain_stage(win0, pres0, {SLOTS*LINK_W{1'b0}}, CHAIN_A_LOW, SLOTS - 1);

    reg                     p1_ip4;
    reg                     p1_ip6;
    reg [2:0]               p1_l2;
    reg [UDP_POSITIONS-1:0] p1_udp_at;
    reg [3:0]               p1_ihl;
    reg [15:0]              p1_total;
    reg [15:0]              p1_ident;
    reg [15:0]              p1_frag;
    reg [7:0]               p1_proto;
    reg [31:0]              p1_src;
    reg [31:0]              p1_dst;
    reg [SLOTS*LINK_W-1:0]  p1_chain;

    always @(posedge clk) begin
        if (adv) begin
            p1_ip4    <= |(l2 & opt_v4);
            p1_ip6    <= |(l2 & opt_v6);
            p1_l2     <= l2;
            p1_udp_at <= p0_udp_at;
            p1_ihl    <= p0_ihl;
            p1_total  <= p0_total;
            p1_ident  <= p0_ident;
            p1_frag   <= p0_frag;
            p1_proto  <= p0_proto;
            p1_src    <= p0_src;
            p1_dst    <= p0_dst;
            p1_chain  <= chain0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage P1 : UDP and GTP-U header
    // ------------------------------------------------------------------------
    reg        p1_gtp_hit;
    reg        p1_optional;
    reg        p1_extended;
    reg        p1_outer_present;
    reg [31:0] p1_teid;
    reg [3:0]  p1_udp_index;
    reg [7:0]  flags;
    integer    position;
    integer    udp;
    integer    gtp;

    always @(*) begin
        p1_gtp_hit       = 1'b0;
        p1_optional      = 1'b0;
        p1_extended      = 1'b0;
        p1_outer_present = 1'b0;
        p1_teid          = 32'd0;
        p1_udp_index     = 4'd0;
        for (position = 0; position < UDP_POSITIONS; position = position + 1) begin
            udp   = 34 + 4 * position;
            gtp   = udp + 8;
            flags = win1[8*gtp +: 8];
            p1_gtp_hit       = p1_gtp_hit | (p1_udp_at[position] & pres1[gtp+7] & ({win1[8*(udp+2) +: 8], win1[8*(udp+3) +: 8]} == 16'd2152) & (flags[7:4] == 4'b0011) & (win1[8*(gtp+1) +: 8] == 8'hFF));
            p1_optional      = p1_optional | (p1_udp_at[position] & pres1[gtp+7] & (flags[2:0] != 3'd0));
            p1_extended      = p1_extended | (p1_udp_at[position] & pres1[gtp+7] & flags[2]);
            p1_outer_present = p1_outer_present | (p1_udp_at[position] & pres1[udp-1]);
            p1_teid          = p1_teid | ({32{p1_udp_at[position]}} & word_at(win1, gtp + 4));
            p1_udp_index     = p1_udp_index | ({4{p1_udp_at[position]}} & position[3:0]);
        end
    end

    wire        p1_udp  = p1_ip6 | (p1_ip4 & (p1_proto == 8'd17));
    wire [5:0]  p1_hlen = {p1_ihl, 2'b00};
    wire [16:0] p1_flen = {1'b0, p1_total} - {11'd0, p1_hlen};
    wire [4:0]  p1_l2_len = p1_l2[0] ? 5'd14 : (p1_l2[1] ? 5'd18 : 5'd22);

    wire [SLOTS*LINK_W-1:0] chain1 = chain_stage(win1, pres1, p1_chain, CHAIN_B_LOW, CHAIN_A_LOW - 1);

    reg                     p2_gtp;
    reg                     p2_optional;
    reg                     p2_extended;
    reg                     p2_outer_frag;
    reg                     p2_outer_next;
    reg                     p2_outer_ok;
    reg [UDP_POSITIONS-1:0] p2_udp_at;
    reg [3:0]               p2_udp_index;
    reg [31:0]              p2_teid;
    reg [87:0]              p2_outer_key;
    reg [12:0]              p2_outer_offset;
    reg                     p2_outer_more;
    reg [15:0]              p2_outer_flen;
    reg [15:0]              p2_outer_slen;
    reg [SLOTS*LINK_W-1:0]  p2_chain;

    always @(posedge clk) begin
        if (adv) begin
            p2_gtp          <= p1_udp & p1_gtp_hit;
            p2_optional     <= p1_optional;
            p2_extended     <= p1_extended;
            p2_outer_frag   <= p1_ip4 & (p1_frag[13] | (p1_frag[12:0] != 13'd0));
            p2_outer_next   <= p1_ip4 & (p1_frag[12:0] != 13'd0);
            p2_outer_ok     <= p1_outer_present & ~p1_flen[16];
            p2_udp_at       <= p1_udp_at;
            p2_udp_index    <= p1_udp_index;
            p2_teid         <= p1_teid;
            p2_outer_key    <= {p1_proto, p1_ident, p1_dst, p1_src};
            p2_outer_offset <= p1_frag[12:0];
            p2_outer_more   <= p1_frag[13];
            p2_outer_flen   <= p1_flen[15:0];
            p2_outer_slen   <= p1_total + {11'd0, p1_l2_len};
            p2_chain        <= chain1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage P2 : end of the extension header chain
    // ------------------------------------------------------------------------
    wire [SLOTS*LINK_W-1:0] chain2 = chain_stage(win2, pres2, p2_chain, 0, CHAIN_B_LOW - 1);

    reg [LINK_W-1:0] p2_entry;
    integer          entry;

    always @(*) begin
        p2_entry = {LINK_W{1'b0}};
        for (entry = 0; entry < UDP_POSITIONS; entry = entry + 1)
            p2_entry = p2_entry | ({LINK_W{p2_udp_at[entry]}} & chain2[LINK_W*entry +: LINK_W]);
    end

    reg                     p3_gtp;
    reg                     p3_optional;
    reg                     p3_extended;
    reg                     p3_chain_bad;
    reg [4:0]               p3_chain_end;
    reg [5:0]               p3_qfi;
    reg                     p3_outer_frag;
    reg                     p3_outer_next;
    reg                     p3_outer_ok;
    reg [UDP_POSITIONS-1:0] p3_udp_at;
    reg [3:0]               p3_udp_index;
    reg [31:0]              p3_teid;
    reg [87:0]              p3_outer_key;
    reg [12:0]              p3_outer_offset;
    reg                     p3_outer_more;
    reg [15:0]              p3_outer_flen;
    reg [15:0]              p3_outer_slen;

    always @(posedge clk) begin
        if (adv) begin
            p3_gtp          <= p2_gtp;
            p3_optional     <= p2_optional;
            p3_extended     <= p2_extended;
            p3_chain_bad    <= p2_entry[11];
            p3_chain_end    <= p2_entry[4:0];
            p3_qfi          <= p2_extended ? p2_entry[10:5] : 6'd0;
            p3_outer_frag   <= p2_outer_frag;
            p3_outer_next   <= p2_outer_next;
            p3_outer_ok     <= p2_outer_ok;
            p3_udp_at       <= p2_udp_at;
            p3_udp_index    <= p2_udp_index;
            p3_teid         <= p2_teid;
            p3_outer_key    <= p2_outer_key;
            p3_outer_offset <= p2_outer_offset;
            p3_outer_more   <= p2_outer_more;
            p3_outer_flen   <= p2_outer_flen;
            p3_outer_slen   <= p2_outer_slen;
        end
    end

    // ------------------------------------------------------------------------
    // Stage P3 : inner packet
    // ------------------------------------------------------------------------
    // Inner start k - 12 as a one-hot vector. Without optional fields the
    // inner packet follows the 8-byte GTP-U header, with optional fields but
    // without E it follows them, and with E it follows the last extension.
    reg [SLOTS-1:0]        end_slot;
    reg [INNER_STARTS-1:0] inner_at;
    integer                index;

    always @(*) begin
        for (index = 0; index < SLOTS; index = index + 1)
            end_slot[index] = (p3_chain_end == index);
        if (~p3_optional)
            inner_at = {{(INNER_STARTS-UDP_POSITIONS){1'b0}}, p3_udp_at};
        else if (~p3_extended)
            inner_at = {{(INNER_STARTS-UDP_POSITIONS-1){1'b0}}, p3_udp_at, 1'b0};
        else
            inner_at = {end_slot, 1'b0};
    end

    wire [4:0] start_word = p3_optional & p3_extended ? p3_chain_end + 5'd13 : {1'b0, p3_udp_index} + (p3_optional ? 5'd13 : 5'd12);
    wire [6:0] inner_start = {start_word, 2'b10};

    // Inner IPv4 header, read only where its first 20 bytes fit the window
    reg        p3_have_byte;
    reg        p3_inner_v4;
    reg        p3_inner_full;
    reg        p3_inner_frag;
    reg        p3_inner_ihl_ok;
    reg [3:0]  p3_inner_ihl;
    reg [15:0] p3_inner_total;
    reg [15:0] p3_inner_ident;
    reg [15:0] p3_inner_fragw;
    reg [7:0]  p3_inner_proto;
    reg [31:0] p3_inner_src;
    reg [31:0] p3_inner_dst;
    reg [7:0]  first_byte;
    reg [15:0] fragw;
    integer    start;
    integer    at;

    always @(*) begin
        p3_have_byte    = 1'b0;
        p3_inner_v4     = 1'b0;
        p3_inner_full   = 1'b0;
        p3_inner_frag   = 1'b0;
        p3_inner_ihl_ok = 1'b0;
        p3_inner_ihl    = 4'd0;
        p3_inner_total  = 16'd0;
        p3_inner_ident  = 16'd0;
        p3_inner_fragw  = 16'd0;
        p3_inner_proto  = 8'd0;
        p3_inner_src    = 32'd0;
        p3_inner_dst    = 32'd0;
        for (start = 0; start < INNER_STARTS; start = start + 1) begin
            at         = 50 + 4 * start;
            first_byte = win3[8*at +: 8];
            p3_have_byte = p3_have_byte | (inner_at[start] & pres3[at]);
            p3_inner_v4  = p3_inner_v4  | (inner_at[start] & pres3[at] & (first_byte[7:4] == 4'd4));
            if (at + 19 < 128) begin
                fragw = {win3[8*(at+6) +: 8], win3[8*(at+7) +: 8]};
                p3_inner_full   = p3_inner_full   | (inner_at[start] & pres3[at+19]);
                p3_inner_frag   = p3_inner_frag   | (inner_at[start] & pres3[at+19] & (fragw[13] | (fragw[12:0] != 13'd0)));
                p3_inner_ihl_ok = p3_inner_ihl_ok | (inner_at[start] & pres3[at+19] & (first_byte[3:0] >= 4'd5));
                p3_inner_ihl    = p3_inner_ihl    | ({4{inner_at[start]}}  & first_byte[3:0]);
                p3_inner_total  = p3_inner_total  | ({16{inner_at[start]}} & {win3[8*(at+2) +: 8], win3[8*(at+3) +: 8]});
                p3_inner_ident  = p3_inner_ident  | ({16{inner_at[start]}} & {win3[8*(at+4) +: 8], win3[8*(at+5) +: 8]});
                p3_inner_fragw  = p3_inner_fragw  | ({16{inner_at[start]}} & fragw);
                p3_inner_proto  = p3_inner_proto  | ({8{inner_at[start]}}  & win3[8*(at+9) +: 8]);
                p3_inner_src    = p3_inner_src    | ({32{inner_at[start]}} & word_at(win3, at + 12));
                p3_inner_dst    = p3_inner_dst    | ({32{inner_at[start]}} & word_at(win3, at + 16));
            end
        end
    end

    // A tunnel is complete when its headers end inside the window and the
    // packet, at least one inner byte follows, and an inner IPv4 header is
    // whole inside both.
    wire p3_tunnel = p3_gtp & ~(p3_optional & p3_extended & p3_chain_bad) & p3_have_byte & (~p3_inner_v4 | p3_inner_full);

    reg        p4_tunnel;
    reg        p4_inner_frag;
    reg        p4_inner_ihl_ok;
    reg [3:0]  p4_inner_ihl;
    reg [15:0] p4_inner_total;
    reg [87:0] p4_inner_key;
    reg [12:0] p4_inner_offset;
    reg        p4_inner_more;
    reg [6:0]  p4_inner_start;
    reg [31:0] p4_teid;
    reg [5:0]  p4_qfi;
    reg        p4_outer_frag;
    reg        p4_outer_next;
    reg        p4_outer_ok;
    reg [6:0]  p4_outer_hdr;
    reg [87:0] p4_outer_key;
    reg [12:0] p4_outer_offset;
    reg        p4_outer_more;
    reg [15:0] p4_outer_flen;
    reg [15:0] p4_outer_slen;

    always @(posedge clk) begin
        if (adv) begin
            p4_tunnel       <= p3_tunnel;
            p4_inner_frag   <= p3_inner_v4 & p3_inner_frag;
            p4_inner_ihl_ok <= p3_inner_ihl_ok;
            p4_inner_ihl    <= p3_inner_ihl;
            p4_inner_total  <= p3_inner_total;
            p4_inner_key    <= {p3_inner_proto, p3_inner_ident, p3_inner_dst, p3_inner_src};
            p4_inner_offset <= p3_inner_fragw[12:0];
            p4_inner_more   <= p3_inner_fragw[13];
            p4_inner_start  <= inner_start;
            p4_teid         <= p3_teid;
            p4_qfi          <= p3_qfi;
            p4_outer_frag   <= p3_outer_frag;
            p4_outer_next   <= p3_outer_next;
            p4_outer_ok     <= p3_outer_ok;
            p4_outer_hdr    <= {p3_udp_index + 5'd8, 2'b10};
            p4_outer_key    <= p3_outer_key;
            p4_outer_offset <= p3_outer_offset;
            p4_outer_more   <= p3_outer_more;
            p4_outer_flen   <= p3_outer_flen;
            p4_outer_slen   <= p3_outer_slen;
        end
    end

    // ------------------------------------------------------------------------
    // Stage P4 : class and descriptor
    // ------------------------------------------------------------------------
    wire [5:0]  p4_inner_hlen = {p4_inner_ihl, 2'b00};
    wire [16:0] p4_inner_flen = {1'b0, p4_inner_total} - {11'd0, p4_inner_hlen};
    wire        p4_inner_ok   = p4_inner_ihl_ok & ~p4_inner_flen[16];

    reg [2:0] p4_class;

    always @(*) begin
        if (p4_outer_frag & p4_outer_next)
            p4_class = p4_outer_ok ? CLS_OFRAG_NEXT : CLS_PASS;
        else if (p4_outer_frag)
            p4_class = (p4_outer_ok & p4_tunnel) ? CLS_OFRAG_FIRST : CLS_PASS;
        else if (p4_tunnel & p4_inner_frag)
            p4_class = p4_inner_ok ? CLS_GPDU_IFRAG : CLS_PASS;
        else if (p4_tunnel)
            p4_class = CLS_GPDU;
        else
            p4_class = CLS_PASS;
    end

    wire is_gpdu  = (p4_class == CLS_GPDU);
    wire is_ifrag = (p4_class == CLS_GPDU_IFRAG);
    wire is_first = (p4_class == CLS_OFRAG_FIRST);
    wire is_next  = (p4_class == CLS_OFRAG_NEXT);
    wire is_outer = is_first | is_next;
    wire has_teid = is_gpdu | is_ifrag | is_first;

    reg [DESC_W-1:0] desc;

    always @(*) begin
        desc = {DESC_W{1'b0}};
        desc[D_CLS_LSB +: 3] = p4_class;
        if (is_gpdu | is_ifrag)
            desc[D_STRIP_LSB +: 7] = p4_inner_start;
        if (is_ifrag)
            desc[D_RHDR_LSB +: 7] = {1'b0, p4_inner_hlen};
        else if (is_first)
            desc[D_RHDR_LSB +: 7] = p4_inner_start;
        else if (is_next)
            desc[D_RHDR_LSB +: 7] = p4_outer_hdr;
        if (has_teid) begin
            desc[D_TEID_LSB +: 32] = p4_teid;
            desc[D_QFI_LSB +: 6]   = p4_qfi;
        end
        if (is_ifrag) begin
            desc[D_FKEY_LSB +: 88] = p4_inner_key;
            desc[D_FOFF_LSB +: 13] = p4_inner_offset;
            desc[D_FMF_LSB]        = p4_inner_more;
            desc[D_FLEN_LSB +: 16] = p4_inner_flen[15:0];
            desc[D_SLEN_LSB +: 16] = p4_inner_total;
        end else if (is_outer) begin
            desc[D_FKEY_LSB +: 88] = p4_outer_key;
            desc[D_FOFF_LSB +: 13] = p4_outer_offset;
            desc[D_FMF_LSB]        = p4_outer_more;
            desc[D_FLEN_LSB +: 16] = p4_outer_flen;
            desc[D_SLEN_LSB +: 16] = p4_outer_slen;
        end
        desc[D_IFRAG_LSB] = is_first & p4_inner_frag;
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    wire head = line_valid[4] & line_sop[4];

    // Flags are reset so that none is unknown next to a low valid
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_sop   <= 1'b0;
            out_eop   <= 1'b0;
            out_err   <= 1'b0;
        end else if (adv) begin
            out_valid <= line_valid[4];
            out_sop   <= line_sop[4];
            out_eop   <= line_eop[4];
            out_err   <= line_err[4];
        end
    end

    always @(posedge clk) begin
        if (adv) begin
            out_data <= data5;
            out_keep <= keep5;
        end
        if (adv & head)
            out_desc <= desc;
    end

    always @(posedge clk) begin
        if (rst)
            st_not_gtp <= 1'b0;
        else
            st_not_gtp <= adv & head & (p4_class == CLS_PASS);
    end

    assign busy = (|line_valid) | out_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg in_last_sop;
    reg out_last_sop;

    always @(posedge clk) begin
        if (rst) begin
            in_last_sop  <= 1'b0;
            out_last_sop <= 1'b0;
        end else if (adv) begin
            in_last_sop  <= in_valid & in_sop;
            out_last_sop <= out_valid & out_sop;
        end
    end

    always @(posedge clk) begin
        if (~rst & adv) begin
            assert (~(in_valid & in_sop & in_last_sop))
                else $error("gfr_parser: input packet starts less than 2 cycles apart");
            assert (~(out_valid & out_sop & out_last_sop))
                else $error("gfr_parser: output packet starts less than 2 cycles apart");
        end
    end

endmodule
