// ============================================================================
// gfr_reasm.v : fragment reassembler, store point and merge
// ============================================================================

module gfr_reasm #(
    parameter REASM_CONTEXTS = 16
) (
    clk,
    rst,
    in_valid,
    in_data,
    in_keep,
    in_sop,
    in_eop,
    in_err,
    in_desc,
    head_hold,
    replay_block,
    timeout_units,
    out_valid,
    out_data,
    out_keep,
    out_sop,
    out_eop,
    out_err,
    out_lookup,
    out_teid,
    out_qfi,
    out_flags,
    reasm_busy,
    contexts_used,
    chunks_free,
    st_reasm_done,
    st_piece_replayed,
    st_frag_passed
);

`include "gfr_params.vh"

    input  wire              clk;
    input  wire              rst;
    input  wire              in_valid;
    input  wire [511:0]      in_data;
    input  wire [63:0]       in_keep;
    input  wire              in_sop;
    input  wire              in_eop;
    input  wire              in_err;
    input  wire [DESC_W-1:0] in_desc;
    output reg               head_hold;
    input  wire              replay_block;
    input  wire [15:0]       timeout_units;
    output reg               out_valid;
    output reg  [511:0]      out_data;
    output reg  [63:0]       out_keep;
    output reg               out_sop;
    output reg               out_eop;
    output reg               out_err;
    output reg               out_lookup;
    output reg  [31:0]       out_teid;
    output reg  [5:0]        out_qfi;
    output reg  [15:0]       out_flags;
    output wire              reasm_busy;
    output reg  [5:0]        contexts_used;
    output reg  [7:0]        chunks_free;
    output reg               st_reasm_done;
    output reg               st_piece_replayed;
    output reg               st_frag_passed;

    function automatic integer clog2;
        input integer value;
        integer i;
        begin
            clog2 = 1;
            for (i = 2; i < value; i = i * 2)
                clog2 = clog2 + 1;
        end
    endfunction

    // Number of bytes in a contiguous keep mask, each bit a flat OR of edges
    function automatic [6:0] keep_count;
        input [63:0] keep;
        reg   [63:0] ones;
        integer      bit_index;
        integer      step;
        begin
            ones = keep;
            keep_count = 7'd0;
            keep_count[6] = keep[63];
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
                for (step = 0; step < 64; step = step + (2 << bit_index))
                    keep_count[bit_index] = keep_count[bit_index] |
                        (ones[step + (1 << bit_index) - 1] & ~ones[step + (2 << bit_index) - 1]);
            if (keep[63])
                keep_count = 7'd64;
        end
    endfunction

    // Position of the last byte of a contiguous keep mask
    function automatic [5:0] top_byte;
        input [63:0] keep;
        integer      bit_index;
        integer      position;
        begin
            top_byte = 6'd0;
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
                for (position = 0; position < 64; position = position + 1)
                    if (position[bit_index])
                        top_byte[bit_index] = top_byte[bit_index] |
                            (keep[position] & ((position == 63) | ~keep[(position + 1) & 63]));
        end
    endfunction

    function automatic [63:0] below;
        input [6:0] count;
        integer i;
        begin
            for (i = 0; i < 64; i = i + 1)
                below[i] = (i < count);
        end
    endfunction

    // One's complement sum of two 16-bit words. The end-around carry picks
    // one of two sums formed side by side instead of rippling a second adder.
    function automatic [15:0] ones_add;
        input [15:0] a;
        input [15:0] b;
        reg   [16:0] sum;
        reg   [15:0] sum_plus;
        begin
            sum      = {1'b0, a} + {1'b0, b};
            sum_plus = a + b + 16'd1;
            ones_add = sum[16] ? sum_plus : sum[15:0];
        end
    endfunction

    localparam NC           = REASM_CONTEXTS;
    localparam CW           = clog2(NC);
    localparam NP           = NC * 8;
    localparam KW           = 89;
    localparam PIECE_W      = 43;
    localparam MAX_SLEN     = 16'd16384;
    localparam REPLAY_DEPTH = 24;
    localparam STARVE_PART  = 6'd63;

    // ------------------------------------------------------------------------
    // Context table
    // ------------------------------------------------------------------------
    reg  [NC-1:0] ctx_valid;
    reg  [NC-1:0] ctx_open;
    reg  [NC-1:0] ctx_broken;
    reg  [NC-1:0] ctx_complete;
    reg  [NC-1:0] ctx_pending;
    reg  [NC-1:0] ctx_last;
    reg  [NC-1:0] ctx_dup;
    reg  [NC-1:0] ctx_ifrag;
    reg  [KW-1:0] ctx_key   [0:NC-1];
    reg  [31:0]   ctx_teid  [0:NC-1];
    reg  [5:0]    ctx_qfi   [0:NC-1];
    reg  [16:0]   ctx_sum   [0:NC-1];
    reg  [16:0]   ctx_total [0:NC-1];
    reg  [3:0]    ctx_count [0:NC-1];
    reg  [15:0]   ctx_stamp [0:NC-1];
    reg  [6:0]    ctx_rhdr  [0:NC-1];
    reg  [15:0]   ctx_csum  [0:NC-1];
    reg  [1:0]    ctx_flags [0:NC-1];

    reg  [12:0]   pc_start  [0:NP-1];
    reg  [14:0]   pc_len    [0:NP-1];
    reg  [6:0]    pc_hdr    [0:NP-1];
    reg  [6:0]    pc_chunk  [0:NP-1];
    reg  [NP-1:0] pc_err;

    wire [NC-1:0] ctx_full;
    wire [NC-1:0] ctx_ready = ctx_valid & ~ctx_open & ~ctx_pending;

    genvar gc;
    generate
        for (gc = 0; gc < NC; gc = gc + 1) begin : g_full
            assign ctx_full[gc] = ctx_count[gc][3];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Chunk pool
    // ------------------------------------------------------------------------
    reg  [127:0] chunk_free;
    reg  [6:0]   chunk_next [0:127];
    reg  [6:0]   free_first;
    reg  [6:0]   free_other;
    reg          pop_last;
    reg  [7:0]   free_count;
    reg  [7:0]   chunk_avail;

    // Lowest set bit, as a tree of 16-bit groups
    function automatic [6:0] lowest;
        input [127:0] vector;
        reg   [7:0]   group_any;
        reg   [3:0]   group_low [0:7];
        reg   [2:0]   group_first;
        integer       gi;
        integer       gb;
        begin
            for (gi = 0; gi < 8; gi = gi + 1) begin
                group_any[gi] = |vector[gi*16 +: 16];
                group_low[gi] = 4'd0;
                for (gb = 15; gb >= 0; gb = gb - 1)
                    if (vector[gi*16 + gb])
                        group_low[gi] = gb[3:0];
            end
            group_first = 3'd0;
            for (gi = 7; gi >= 0; gi = gi - 1)
                if (group_any[gi])
                    group_first = gi[2:0];
            lowest = {group_first, group_low[group_first]};
        end
    endfunction

    // The search runs one cycle behind the pool, so a chunk taken in the
    // previous cycle can still be free_first. free_other leaves it out and is
    // used after a take, because a piece can now start in the cycle after the
    // last beat of the piece before it.
    wire [127:0] free_others = chunk_free & ~({127'd0, 1'b1} << free_first);
    wire [6:0]   chunk_pick  = pop_last ? free_other : free_first;

    // ------------------------------------------------------------------------
    // Input stage decision
    // ------------------------------------------------------------------------
    wire        accept    = in_valid & ~head_hold;
    wire [2:0]  a_cls     = in_desc[D_CLS_LSB +: 3];
    wire [6:0]  a_rhdr    = in_desc[D_RHDR_LSB +: 7];
    wire [31:0] a_teid    = in_desc[D_TEID_LSB +: 32];
    wire [5:0]  a_qfi     = in_desc[D_QFI_LSB +: 6];
    wire [87:0] a_fkey    = in_desc[D_FKEY_LSB +: 88];
    wire [12:0] a_foff    = in_desc[D_FOFF_LSB +: 13];
    wire        a_fmf     = in_desc[D_FMF_LSB];
    wire [15:0] a_flen    = in_desc[D_FLEN_LSB +: 16];
    wire [15:0] a_slen    = in_desc[D_SLEN_LSB +: 16];
    wire        a_ifrag   = in_desc[D_IFRAG_LSB];

    wire        a_inner   = (a_cls == CLS_GPDU_IFRAG);
    wire        a_frag    = a_inner | (a_cls == CLS_OFRAG_FIRST) | (a_cls == CLS_OFRAG_NEXT);
    wire [KW-1:0] a_key   = {a_inner, a_fkey};

    // The TEID of an inner context is part of its key and is kept only in
    // ctx_teid, which every piece of that context writes with the same value.
    wire [NC-1:0] a_match;
    reg           end_closes_q;
    reg  [NC-1:0] p_sel;
    generate
        for (gc = 0; gc < NC; gc = gc + 1) begin : g_match
            assign a_match[gc] = ctx_open[gc] & ~(end_closes_q & p_sel[gc]) & (ctx_key[gc] == a_key) &
                                 (~a_inner | (ctx_teid[gc] == a_teid));
        end
    endgenerate

    wire [NC-1:0] a_unused   = ~ctx_valid;
    wire [NC-1:0] a_free_sel = a_unused & (~a_unused + {{(NC-1){1'b0}}, 1'b1});
    wire          a_matched  = |a_match;
    wire          a_any_free = |a_unused;
    wire          a_full     = |(a_match & ctx_full);
    wire [9:0]    a_needed   = {1'b0, a_slen[15:7]} + {9'd0, |a_slen[6:0]};
    wire          a_room     = ({1'b0, a_slen[15:7]} < {2'b0, chunk_avail}) |
                               (({1'b0, a_slen[15:7]} == {2'b0, chunk_avail}) & (a_slen[6:0] == 7'd0));
    wire          a_fits     = (a_slen != 16'd0) & (a_slen <= MAX_SLEN) & a_room;
    wire          a_store    = a_frag & a_fits & (a_matched ? ~a_full : a_any_free);
    wire          a_break    = a_frag & a_matched & a_full;
    wire [NC-1:0] a_sel      = a_matched ? a_match : a_free_sel;

    reg  [15:0]   a_flags;
    reg           a_lookup;

    always @(*) begin
        a_flags  = 16'd0;
        a_lookup = 1'b0;
        if (a_cls == CLS_GPDU) begin
            a_lookup = 1'b1;
        end else if (a_inner) begin
            a_lookup           = 1'b1;
            a_flags[F_FRAG_PASS]  = 1'b1;
            a_flags[F_INNER_FRAG] = 1'b1;
        end else if (a_frag) begin
            a_flags[F_FRAG_PASS]  = 1'b1;
            a_flags[F_OUTER_FRAG] = 1'b1;
        end else begin
            a_flags[F_NOT_GTP] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Store stage registers
    // ------------------------------------------------------------------------
    reg           b_valid;
    reg  [511:0]  b_data;
    reg           b_sop;
    reg           b_eop;
    reg           b_err;
    reg  [8:0]    b_index;
    reg           b_in_range;
    reg  [6:0]    b_count;
    reg  [9:0]    b_index_next;

    reg           p_store;
    reg           p_frag;
    reg           p_break;
    reg           p_alloc;
    reg           p_inner;
    reg  [KW-1:0] p_key;
    reg  [31:0]   p_teid;
    reg  [5:0]    p_qfi;
    reg           p_ifrag;
    reg  [12:0]   p_foff;
    reg           p_fmf;
    reg  [15:0]   p_flen;
    reg  [15:0]   p_slen;
    reg  [15:0]   p_slen_m1;
    reg  [6:0]    p_rhdr;
    reg  [8:0]    p_needed;
    reg  [9:0]    p_beats;
    reg  [15:0]   p_flags;
    reg           p_lookup;
    reg           in_packet;

    always @(posedge clk) begin
        if (rst) begin
            b_valid   <= 1'b0;
            b_sop     <= 1'b0;
            b_eop     <= 1'b0;
            b_err     <= 1'b0;
            b_index   <= 9'd0;
            b_index_next <= 10'd1;
            b_in_range <= 1'b0;
            p_store   <= 1'b0;
            p_frag    <= 1'b0;
            p_break   <= 1'b0;
            in_packet <= 1'b0;
        end else begin
            b_valid <= accept;
            if (accept) begin
                b_sop     <= in_sop;
                b_eop     <= in_eop;
                b_err     <= in_err;
                in_packet <= ~in_eop;
                if (in_sop) begin
                    b_index      <= 9'd0;
                    b_index_next <= 10'd1;
                    b_in_range   <= 1'b1;
                end else if (b_index != 9'h1FF) begin
                    b_index      <= b_index + 9'd1;
                    b_index_next <= b_index_next + 10'd1;
                    b_in_range   <= (b_index_next < p_beats);
                end
            end
            if (accept & in_sop) begin
                p_store <= a_store;
                p_frag  <= a_frag;
                p_break <= a_break;
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            b_data  <= in_data;
            b_count <= keep_count(in_keep);
        end
        if (accept & in_sop) begin
            p_alloc  <= ~a_matched;
            p_sel    <= a_sel;
            p_inner  <= a_inner;
            p_key    <= a_key;
            p_teid   <= a_teid;
            p_qfi    <= a_qfi;
            p_ifrag  <= a_ifrag;
            p_foff   <= a_foff;
            p_fmf    <= a_fmf;
            p_flen   <= a_flen;
            p_slen   <= a_slen;
            p_slen_m1 <= a_slen - 16'd1;
            p_rhdr   <= a_rhdr;
            p_needed <= a_needed[8:0];
            p_beats  <= a_slen[15:6] + {9'd0, |a_slen[5:0]};
            p_flags  <= a_flags;
            p_lookup <= a_lookup;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer writes
    // ------------------------------------------------------------------------
    wire        b_commit   = b_valid & b_sop & p_store;
    wire        b_cut      = b_valid & b_sop & p_break;
    // b_in_range is worked out as the beat is accepted, so the write strobe
    // and the buffer address come from flops
    wire        b_write    = b_valid & p_store & b_in_range;
    wire        b_pop      = b_write & ~b_index[0];
    reg  [6:0]  store_chunk;
    reg  [8:0]  store_unused;
    wire [6:0]  b_chunk    = b_pop ? chunk_pick : store_chunk;
    wire [7:0]  b_addr     = {b_chunk, b_index[0]};
    wire [15:0] b_received = {1'b0, b_index, 6'd0} + {9'd0, b_count};
    wire [9:0]  b_whole    = b_count[6] ? b_index_next : {1'b0, b_index};
    wire        b_short    = (b_whole < p_slen[15:6]) | ((b_whole == p_slen[15:6]) & (b_count[5:0] < p_slen[5:0]));
    wire [14:0] b_stored   = b_short ? b_received[14:0] : p_slen[14:0];
    wire [8:0]  b_unused   = (b_sop ? p_needed : store_unused) - {8'd0, b_pop};

    always @(posedge clk) begin
        if (b_pop)
            store_chunk <= chunk_pick;
        if (b_valid & p_store)
            store_unused <= b_unused;
    end

    // Piece completion, one cycle late for one-beat pieces so that the sums of
    // the commit in the same cycle are visible
    wire          fin_now = b_valid & b_eop & p_store & ~b_sop;
    reg           fin_late;
    reg  [NC-1:0] fin_late_sel;
    reg  [14:0]   fin_late_len;
    reg           fin_late_err;
    reg           fin_late_short;
    reg  [8:0]    fin_late_unused;

    always @(posedge clk) begin
        if (rst)
            fin_late <= 1'b0;
        else
            fin_late <= b_valid & b_eop & p_store & b_sop;
        fin_late_sel    <= p_sel;
        fin_late_len    <= b_stored;
        fin_late_err    <= b_err;
        fin_late_short  <= b_short;
        fin_late_unused <= b_unused;
    end

    wire          fin       = fin_now | fin_late;
    wire [NC-1:0] fin_sel   = fin_late ? fin_late_sel    : p_sel;
    wire [14:0]   fin_len   = fin_late ? fin_late_len    : b_stored;
    wire          fin_bad   = fin_late ? (fin_late_err | fin_late_short) : (b_err | b_short);
    wire [8:0]    fin_back  = fin_late ? fin_late_unused : b_unused;
    wire          fin_err   = fin_late ? fin_late_err    : b_err;

    // ------------------------------------------------------------------------
    // Piece end seen one cycle ahead
    // ------------------------------------------------------------------------
    // A stored piece of two or more beats finishes in the cycle after its last
    // beat is accepted, while the next packet can already be at the input. If
    // the finish will close the context, that packet must not match it, so
    // the outcome is worked out from the last input beat and the context as
    // the piece's commit left it. A piece that commits in the same cycle, or
    // that comes up short and returns chunks, holds the input instead.
    wire [NC-1:0] ctx_closing;

    generate
        for (gc = 0; gc < NC; gc = gc + 1) begin : g_closing
            assign ctx_closing[gc] = ctx_dup[gc] | ctx_broken[gc] | (ctx_last[gc] & (ctx_sum[gc] >= ctx_total[gc]));
        end
    endgenerate

    wire          piece_end  = accept & in_eop & ~in_sop & p_store;
    wire          end_short  = ({b_index_next, top_byte(in_keep)} < p_slen_m1);
    wire          end_closes = in_err | (|(p_sel & ctx_closing));

    always @(posedge clk) begin
        if (rst)
            end_closes_q <= 1'b0;
        else
            end_closes_q <= piece_end & end_closes;
    end

    // ------------------------------------------------------------------------
    // Header checksum of the first inner piece
    // ------------------------------------------------------------------------
    reg           csum1_valid;
    reg  [NC-1:0] csum1_sel;
    reg  [15:0]   csum1_hc;
    reg  [15:0]   csum1_tl;
    reg  [15:0]   csum1_fo;
    reg           csum2_valid;
    reg  [NC-1:0] csum2_sel;
    reg  [15:0]   csum2_sum;
    reg  [15:0]   csum2_fo;

    always @(posedge clk) begin
        if (rst) begin
            csum1_valid <= 1'b0;
            csum2_valid <= 1'b0;
        end else begin
            csum1_valid <= b_commit & p_inner & (p_foff == 13'd0);
            csum2_valid <= csum1_valid;
        end
        csum1_sel <= p_sel;
        csum1_tl  <= {b_data[23:16], b_data[31:24]};
        csum1_fo  <= {b_data[55:48], b_data[63:56]};
        csum1_hc  <= {b_data[87:80], b_data[95:88]};
        csum2_sel <= csum1_sel;
        csum2_sum <= ones_add(~csum1_hc, ~csum1_tl);
        csum2_fo  <= csum1_fo;
    end

    // ------------------------------------------------------------------------
    // Timeout scanner
    // ------------------------------------------------------------------------
    reg  [7:0]    unit_div;
    reg  [15:0]   unit_now;
    reg  [CW-1:0] scan_index;
    reg  [CW-1:0] scan_hit_index;
    reg  [15:0]   scan_stamp;
    reg           scan_open;

    reg  [CW-1:0] scan_old_index;
    reg           scan_old;

    wire [15:0]   scan_limit   = (timeout_units == 16'd0) ? 16'd1 : timeout_units;
    wire [15:0]   scan_age     = unit_now - scan_stamp;
    wire          scan_block   = accept & in_sop & a_frag;
    wire          scan_expire  = scan_old & ctx_open[scan_old_index] & ~scan_block;

    always @(posedge clk) begin
        if (rst) begin
            unit_div   <= 8'd0;
            unit_now   <= 16'd0;
            scan_index <= {CW{1'b0}};
            scan_open  <= 1'b0;
            scan_old   <= 1'b0;
        end else begin
            unit_div <= unit_div + 8'd1;
            if (unit_div == 8'hFF)
                unit_now <= unit_now + 16'd1;
            if (scan_index == NC - 1)
                scan_index <= {CW{1'b0}};
            else
                scan_index <= scan_index + {{(CW-1){1'b0}}, 1'b1};
            scan_open <= ctx_open[scan_index];
            scan_old  <= scan_open & (scan_age > scan_limit);
        end
        scan_hit_index <= scan_index;
        scan_stamp     <= ctx_stamp[scan_index];
        scan_old_index <= scan_hit_index;
    end

    // ------------------------------------------------------------------------
    // Replay engine
    // ------------------------------------------------------------------------
    wire               eng_take;
    wire [NC-1:0]      eng_sel;
    wire [6:0]         eng_next_addr;
    wire               eng_free;
    wire [6:0]         eng_free_chunk;
    wire               eng_read;
    wire [7:0]         eng_read_addr;
    wire [511:0]       buf_rdata;
    wire               eng_req;
    wire               eng_grant;
    wire               rp_pop;
    wire               eng_part;
    wire               rp_valid;
    wire [511:0]       rp_data;
    wire [6:0]         rp_count;
    wire               rp_sop;
    wire               rp_eop;
    wire               rp_err;
    wire               rp_lookup;
    wire [31:0]        rp_teid;
    wire [5:0]         rp_qfi;
    wire [15:0]        rp_flags;
    wire               eng_busy;
    wire               read_block = accept & (in_sop ? a_frag : p_frag);

    reg                rec_inner;
    reg  [31:0]        rec_teid;
    reg  [5:0]         rec_qfi;
    reg                rec_ifrag;
    reg                rec_complete;
    reg  [3:0]         rec_count;
    reg  [16:0]        rec_total;
    reg  [6:0]         rec_rhdr;
    reg  [15:0]        rec_csum;
    reg  [1:0]         rec_flags;
    reg  [8*PIECE_W-1:0] rec_pieces;

    reg  [CW-1:0]      eng_index;
    integer ri;
    integer rs;

    always @(*) begin
        eng_index = {CW{1'b0}};
        for (ri = 0; ri < NC; ri = ri + 1)
            if (eng_sel[ri])
                eng_index = eng_index | ri[CW-1:0];
    end

    always @(*) begin
        rec_inner    = ctx_key[eng_index][KW-1];
        rec_teid     = ctx_teid[eng_index];
        rec_qfi      = ctx_qfi[eng_index];
        rec_ifrag    = ctx_ifrag[eng_index];
        rec_complete = ctx_complete[eng_index];
        rec_count    = ctx_count[eng_index];
        rec_total    = ctx_total[eng_index];
        rec_rhdr     = ctx_rhdr[eng_index];
        rec_csum     = ctx_csum[eng_index];
        rec_flags    = ctx_flags[eng_index];
        for (rs = 0; rs < 8; rs = rs + 1)
            rec_pieces[rs*PIECE_W +: PIECE_W] = {pc_err[{eng_index, rs[2:0]}], pc_chunk[{eng_index, rs[2:0]}],
                                                  pc_hdr[{eng_index, rs[2:0]}], pc_len[{eng_index, rs[2:0]}],
                                                  pc_start[{eng_index, rs[2:0]}]};
    end

    gfr_reasm_replay #(
        .CONTEXTS (NC),
        .DEPTH    (REPLAY_DEPTH)
    ) u_replay (
        .clk          (clk),
        .rst          (rst),
        .replay_block (replay_block),
        .ready        (ctx_ready),
        .take         (eng_take),
        .sel          (eng_sel),
        .rec_inner    (rec_inner),
        .rec_teid     (rec_teid),
        .rec_qfi      (rec_qfi),
        .rec_ifrag    (rec_ifrag),
        .rec_complete (rec_complete),
        .rec_count    (rec_count),
        .rec_total    (rec_total),
        .rec_rhdr     (rec_rhdr),
        .rec_csum     (rec_csum),
        .rec_flags    (rec_flags),
        .rec_pieces   (rec_pieces),
        .next_addr    (eng_next_addr),
        .next_chunk   (chunk_next[eng_next_addr]),
        .free         (eng_free),
        .free_chunk   (eng_free_chunk),
        .read_block   (read_block),
        .read         (eng_read),
        .read_addr    (eng_read_addr),
        .read_data    (buf_rdata),
        .req          (eng_req),
        .req_part     (eng_part),
        .pop          (rp_pop),
        .rp_valid     (rp_valid),
        .rp_data      (rp_data),
        .rp_count     (rp_count),
        .rp_sop       (rp_sop),
        .rp_eop       (rp_eop),
        .rp_err       (rp_err),
        .rp_lookup    (rp_lookup),
        .rp_teid      (rp_teid),
        .rp_qfi       (rp_qfi),
        .rp_flags     (rp_flags),
        .busy         (eng_busy)
    );

    // ------------------------------------------------------------------------
    // Fragment buffer
    // ------------------------------------------------------------------------
    wire       buf_ce   = b_write | eng_read;
    wire [7:0] buf_addr = b_write ? b_addr : eng_read_addr;

    gfr_sram_256x128 u_buf0 (
        .clk   (clk),
        .ce    (buf_ce),
        .we    (b_write),
        .addr  (buf_addr),
        .wdata (b_data[127:0]),
        .rdata (buf_rdata[127:0])
    );

    gfr_sram_256x128 u_buf1 (
        .clk   (clk),
        .ce    (buf_ce),
        .we    (b_write),
        .addr  (buf_addr),
        .wdata (b_data[255:128]),
        .rdata (buf_rdata[255:128])
    );

    gfr_sram_256x128 u_buf2 (
        .clk   (clk),
        .ce    (buf_ce),
        .we    (b_write),
        .addr  (buf_addr),
        .wdata (b_data[383:256]),
        .rdata (buf_rdata[383:256])
    );

    gfr_sram_256x128 u_buf3 (
        .clk   (clk),
        .ce    (buf_ce),
        .we    (b_write),
        .addr  (buf_addr),
        .wdata (b_data[511:384]),
        .rdata (buf_rdata[511:384])
    );

    // ------------------------------------------------------------------------
    // Chunk pool update
    // ------------------------------------------------------------------------
    wire [8:0] avail_add = {8'd0, eng_free} + (fin ? fin_back : 9'd0);
    wire [8:0] avail_sub = b_commit ? p_needed : 9'd0;
    integer ci;

    always @(posedge clk) begin
        if (rst) begin
            chunk_free  <= {128{1'b1}};
            free_count  <= 8'd128;
            chunk_avail <= 8'd128;
            free_first  <= 7'd0;
            free_other  <= 7'd1;
            pop_last    <= 1'b0;
        end else begin
            for (ci = 0; ci < 128; ci = ci + 1) begin
                if (b_pop && chunk_pick == ci)
                    chunk_free[ci] <= 1'b0;
                if (eng_free && eng_free_chunk == ci)
                    chunk_free[ci] <= 1'b1;
            end
            free_count  <= free_count + {7'd0, eng_free} - {7'd0, b_pop};
            chunk_avail <= chunk_avail + avail_add[7:0] - avail_sub[7:0];
            free_first  <= lowest(chunk_free);
            free_other  <= lowest(free_others);
            pop_last    <= b_pop;
        end
        if (b_pop && b_index != 9'd0)
            chunk_next[store_chunk] <= chunk_pick;
    end

    // ------------------------------------------------------------------------
    // Context update
    // ------------------------------------------------------------------------
    integer c;
    integer cd;
    integer s;

    always @(posedge clk) begin
        if (rst) begin
            ctx_valid    <= {NC{1'b0}};
            ctx_open     <= {NC{1'b0}};
            ctx_broken   <= {NC{1'b0}};
            ctx_complete <= {NC{1'b0}};
            ctx_pending  <= {NC{1'b0}};
            ctx_last     <= {NC{1'b0}};
            ctx_dup      <= {NC{1'b0}};
        end else begin
            for (c = 0; c < NC; c = c + 1) begin
                // New piece
                if (b_commit && p_sel[c]) begin
                    ctx_pending[c] <= 1'b1;
                    if (p_alloc) begin
                        ctx_valid[c]    <= 1'b1;
                        ctx_open[c]     <= 1'b1;
                        ctx_broken[c]   <= 1'b0;
                        ctx_complete[c] <= 1'b0;
                        ctx_last[c]     <= ~p_fmf;
                        ctx_dup[c]      <= 1'b0;
                    end else if (~p_fmf) begin
                        ctx_last[c] <= 1'b1;
                        if (ctx_last[c])
                            ctx_dup[c] <= 1'b1;
                    end
                end

                // Ninth piece
                if (b_cut && p_sel[c]) begin
                    ctx_open[c]   <= 1'b0;
                    ctx_broken[c] <= 1'b1;
                end

                // Piece stored
                if (fin && fin_sel[c]) begin
                    ctx_pending[c] <= 1'b0;
                    if (fin_bad || ctx_dup[c] || ctx_broken[c] || (ctx_last[c] && ctx_sum[c] > ctx_total[c])) begin
                        ctx_open[c]   <= 1'b0;
                        ctx_broken[c] <= 1'b1;
                    end else if (ctx_last[c] && ctx_sum[c] == ctx_total[c]) begin
                        ctx_open[c]     <= 1'b0;
                        ctx_complete[c] <= 1'b1;
                    end
                end

                // Timeout
                if (scan_expire && scan_old_index == c) begin
                    ctx_open[c]   <= 1'b0;
                    ctx_broken[c] <= 1'b1;
                end

                // Taken by the replay engine
                if (eng_take && eng_sel[c])
                    ctx_valid[c] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (cd = 0; cd < NC; cd = cd + 1) begin
            if (b_commit && p_sel[cd]) begin
                // A matched piece at offset 0 rewrites the key with the equal
                // value it matched, so that the key and the first piece's
                // fields share one enable.
                if (p_alloc || p_foff == 13'd0) begin
                    ctx_key[cd]   <= p_key;
                    ctx_teid[cd]  <= p_teid;
                    ctx_qfi[cd]   <= p_qfi;
                    ctx_ifrag[cd] <= p_ifrag & (p_foff == 13'd0);
                    ctx_rhdr[cd]  <= p_rhdr;
                end
                if (p_alloc) begin
                    ctx_sum[cd]   <= {1'b0, p_flen};
                    ctx_count[cd] <= 4'd1;
                    ctx_stamp[cd] <= unit_now;
                    ctx_csum[cd]  <= 16'd0;
                    ctx_flags[cd] <= 2'd0;
                end else begin
                    ctx_sum[cd]   <= ctx_sum[cd] + {1'b0, p_flen};
                    ctx_count[cd] <= ctx_count[cd] + 4'd1;
                end
                if (~p_fmf && ~(ctx_last[cd] && ~p_alloc))
                    ctx_total[cd] <= {1'b0, p_foff, 3'd0} + {1'b0, p_flen};

                // Pieces shift one slot per commit, so slot 0 is the newest
                // and one enable loads the whole context row
                pc_start[cd*8] <= p_foff;
                pc_hdr[cd*8]   <= p_slen[6:0] - p_flen[6:0];
                pc_chunk[cd*8] <= chunk_pick;
                for (s = 1; s < 8; s = s + 1) begin
                    pc_start[cd*8+s] <= pc_start[cd*8+s-1];
                    pc_hdr[cd*8+s]   <= pc_hdr[cd*8+s-1];
                    pc_chunk[cd*8+s] <= pc_chunk[cd*8+s-1];
                    pc_len[cd*8+s]   <= pc_len[cd*8+s-1];
                    pc_err[cd*8+s]   <= pc_err[cd*8+s-1];
                end
            end

            // A piece ends before the next piece of its context commits
            if (fin && fin_sel[cd]) begin
                pc_len[cd*8] <= fin_len;
                pc_err[cd*8] <= fin_err;
            end
            if (csum2_valid && csum2_sel[cd]) begin
                ctx_csum[cd]  <= ones_add(csum2_sum, ~csum2_fo);
                ctx_flags[cd] <= csum2_fo[15:14];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------
    localparam SKID_W = 512 + 7 + 3 + 1 + 32 + 6 + 16;

    wire              b_pass     = b_valid & ~p_store;
    wire [31:0]       b_out_teid = p_lookup ? p_teid : 32'd0;
    wire [5:0]        b_out_qfi  = p_lookup ? p_qfi : 6'd0;
    wire [SKID_W-1:0] b_entry    = {b_data, b_count, b_sop, b_eop, b_err, p_lookup, b_out_teid, b_out_qfi, p_flags};

    reg  [SKID_W-1:0] skid;
    reg  [SKID_W-1:0] skid_second;
    reg               skid_full;
    reg               skid_both;
    reg               owner_replay;
    reg               main_open;
    reg               fragment_end;
    reg  [5:0]        starve;

    wire              main_valid = skid_full | b_pass;
    wire [SKID_W-1:0] main_entry = skid_full ? skid : b_entry;
    wire              main_sop   = main_entry[57];
    wire              main_eop   = main_entry[56];
    wire [6:0]        out_count  = owner_replay ? rp_count : main_entry[64:58];
    wire              main_go    = ~owner_replay & main_valid & ~(main_sop & out_valid & out_sop);

    // A replayed packet gets the merge while a fragment is being stored or
    // the input is idle, so that its beats leave during stores rather than in
    // front of pass-through packets. A packet queued whole takes the next
    // packet boundary after 15 cycles, a longer one after STARVE_PART.
    wire              eng_want   = eng_req | eng_part;
    wire              starved    = eng_req ? (starve >= 6'd15) : (starve == STARVE_PART);
    assign eng_grant             = eng_want & ((b_valid & p_store) | ~(b_valid | in_valid) | starved) &
                                   ~owner_replay & ~skid_full & ~b_pass & ~main_open;

    // The hold rises in the cycle after a beat enters the skid, so one more
    // beat can follow it there. Stored fragments keep moving while the replay
    // owns the merge.
    wire              skid_pop   = main_go & skid_full;
    wire              skid_push  = b_pass & ~(main_go & ~skid_full);
    wire              skid_next  = skid_both | (skid_full & ~skid_pop) | skid_push;
    wire              both_next  = skid_both ? ~skid_pop | skid_push : skid_full & ~skid_pop & skid_push;
    assign rp_pop                = owner_replay & rp_valid & ~(rp_sop & out_valid & out_sop);
    wire              owner_next = eng_grant | (owner_replay & ~(rp_pop & rp_eop));
    wire              frag_eop   = accept & in_eop & (in_sop ? a_frag : p_store & (b_commit | end_short));
    wire              open_next  = accept ? ~in_eop : in_packet;
    wire              hold_next  = skid_next | frag_eop | fragment_end | (starved & ~open_next);

    always @(posedge clk) begin
        if (rst) begin
            skid_full    <= 1'b0;
            skid_both    <= 1'b0;
            owner_replay <= 1'b0;
            main_open    <= 1'b0;
            head_hold    <= 1'b0;
            fragment_end <= 1'b0;
            starve       <= 6'd0;
            out_valid    <= 1'b0;
            out_sop      <= 1'b0;
            out_eop      <= 1'b0;
        end else begin
            skid_full    <= skid_next;
            skid_both    <= both_next;
            owner_replay <= owner_next;
            head_hold    <= hold_next;
            fragment_end <= frag_eop & in_sop;
            if (main_go)
                main_open <= ~main_eop;
            // The packet that owns the merge keeps eng_req up until its
            // last beat leaves, so the wait count restarts at the grant.
            if (~eng_want | eng_grant | owner_replay)
                starve <= 6'd0;
            else if (starve != 6'h3F)
                starve <= starve + 6'd1;
            if (owner_replay) begin
                out_valid <= rp_pop;
                out_sop   <= rp_sop;
                out_eop   <= rp_eop;
            end else begin
                out_valid <= main_go;
                out_sop   <= main_sop;
                out_eop   <= main_eop;
            end
        end
    end

    always @(posedge clk) begin
        out_keep <= below(out_count);
        if (skid_pop)
            skid <= skid_both ? skid_second : b_entry;
        else if (skid_push & ~skid_full)
            skid <= b_entry;
        if (skid_push & (skid_both | (skid_full & ~skid_pop)))
            skid_second <= b_entry;
        if (owner_replay) begin
            out_data   <= rp_data;
            out_err    <= rp_err;
            out_lookup <= rp_lookup;
            out_teid   <= rp_teid;
            out_qfi    <= rp_qfi;
            out_flags  <= rp_flags;
        end else begin
            out_data   <= main_entry[SKID_W-1 -: 512];
            out_err    <= main_entry[55];
            out_lookup <= main_entry[54];
            out_teid   <= main_entry[53:22];
            out_qfi    <= main_entry[21:16];
            out_flags  <= main_entry[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Status and statistics
    // ------------------------------------------------------------------------
    reg [5:0] used_sum;
    integer ui;

    always @(*) begin
        used_sum = 6'd0;
        for (ui = 0; ui < NC; ui = ui + 1)
            used_sum = used_sum + {5'd0, ctx_valid[ui]};
    end

    always @(posedge clk) begin
        if (rst) begin
            contexts_used     <= 6'd0;
            chunks_free       <= 8'd128;
            st_reasm_done     <= 1'b0;
            st_piece_replayed <= 1'b0;
            st_frag_passed    <= 1'b0;
        end else begin
            contexts_used     <= used_sum;
            chunks_free       <= free_count;
            st_reasm_done     <= out_valid & out_eop & out_flags[F_REASSEMBLED];
            st_piece_replayed <= out_valid & out_eop & out_flags[F_FRAG_REPLAY];
            st_frag_passed    <= out_valid & out_eop & out_flags[F_FRAG_PASS];
        end
    end

    assign reasm_busy = in_valid | b_valid | in_packet | fin_late | skid_full | out_valid |
                        main_open | owner_replay | eng_busy;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg in_sop_last;
    reg out_sop_last;

    always @(posedge clk) begin
        if (rst) begin
            in_sop_last  <= 1'b0;
            out_sop_last <= 1'b0;
        end else begin
            in_sop_last  <= accept & in_sop;
            out_sop_last <= out_valid & out_sop;
        end
    end

    always @(posedge clk) begin
        if (~rst) begin
            assert (~(accept & in_sop & in_sop_last))
                else $error("gfr_reasm: input packets start less than 2 cycles apart");
            assert (~(out_valid & out_sop & out_sop_last))
                else $error("gfr_reasm: output packets start less than 2 cycles apart");
            assert (~(skid_push & skid_both & ~skid_pop))
                else $error("gfr_reasm: merge skid overflow");
            assert (~(b_write & eng_read))
                else $error("gfr_reasm: buffer write and replay read in one cycle");
            assert (~(b_pop & ~chunk_free[chunk_pick]))
                else $error("gfr_reasm: chunk taken twice");
            assert (~(b_commit & ~p_alloc & ~(|(p_sel & ctx_open))))
                else $error("gfr_reasm: piece added to a closed context");
            assert (~(owner_replay & hold_next & ~skid_next & ~frag_eop & ~fragment_end))
                else $error("gfr_reasm: head held for a replay that owns the merge");
        end
    end

endmodule
