// ============================================================================
// gfr_reasm_replay.v : replay engine, piece concatenation, output queue
// ============================================================================

module gfr_reasm_replay #(
    parameter CONTEXTS = 16,
    parameter DEPTH    = 16,
    parameter HEADS    = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                replay_block,

    input  wire [CONTEXTS-1:0] ready,
    output wire                take,
    output reg  [CONTEXTS-1:0] sel,
    input  wire                rec_inner,
    input  wire [31:0]         rec_teid,
    input  wire [5:0]          rec_qfi,
    input  wire                rec_ifrag,
    input  wire                rec_complete,
    input  wire [3:0]          rec_count,
    input  wire [16:0]         rec_total,
    input  wire [6:0]          rec_rhdr,
    input  wire [15:0]         rec_csum,
    input  wire [1:0]          rec_flags,
    input  wire [8*43-1:0]     rec_pieces,

    output wire [6:0]          next_addr,
    input  wire [6:0]          next_chunk,
    output reg                 free,
    output reg  [6:0]          free_chunk,

    input  wire                read_block,
    output reg                 read,
    output reg  [7:0]          read_addr,
    input  wire [511:0]        read_data,

    output wire                req,
    output wire                req_part,
    input  wire                pop,
    output wire                rp_valid,
    output wire [511:0]        rp_data,
    output wire [6:0]          rp_count,
    output wire                rp_sop,
    output wire                rp_eop,
    output wire                rp_err,
    output wire                rp_lookup,
    output wire [31:0]         rp_teid,
    output wire [5:0]          rp_qfi,
    output wire [15:0]         rp_flags,
    output wire                busy
);

`include "gfr_params.vh"

    // The end-around carry selects between two sums formed side by side, so
    // the carry does not ripple through a second adder.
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

    function automatic [63:0] below;
        input [6:0] count;
        integer i;
        begin
            for (i = 0; i < 64; i = i + 1)
                below[i] = (i < count);
        end
    endfunction

    function automatic integer clog2;
        input integer value;
        integer n;
        begin
            clog2 = 1;
            for (n = 2; n < value; n = n * 2)
                clog2 = clog2 + 1;
        end
    endfunction

    localparam AW      = clog2(DEPTH);
    localparam HW      = clog2(HEADS);
    localparam META_W  = 43;

    localparam S_IDLE   = 4'd0;
    localparam S_TAKE   = 4'd1;
    localparam S_PREP   = 4'd2;
    localparam S_PREP2  = 4'd3;
    localparam S_WALK   = 4'd4;
    localparam S_CHECK  = 4'd5;
    localparam S_PATCH1 = 4'd6;
    localparam S_PATCH2 = 4'd7;
    localparam S_PATCH3 = 4'd8;
    localparam S_PIECES = 4'd9;
    localparam S_HAND   = 4'd10;

    localparam T_IDLE   = 3'd0;
    localparam T_SEG    = 3'd1;
    localparam T_SEG2   = 3'd2;
    localparam T_BEAT   = 3'd3;
    localparam T_FLUSH  = 3'd4;
    localparam T_NEXT   = 3'd5;

    reg [3:0] state;
    reg [2:0] beat_state;

    // ------------------------------------------------------------------------
    // Context choice, round robin
    // ------------------------------------------------------------------------
    reg  [CONTEXTS-1:0] last_sel;
    wire [CONTEXTS-1:0] upper   = ready & ~((last_sel << 1) - {{(CONTEXTS-1){1'b0}}, 1'b1});
    wire [CONTEXTS-1:0] pool    = (|upper) ? upper : ready;
    wire [CONTEXTS-1:0] pick    = pool & (~pool + {{(CONTEXTS-1){1'b0}}, 1'b1});

    assign take = (state == S_TAKE);

    // ------------------------------------------------------------------------
    // Context copy for the order check
    // ------------------------------------------------------------------------
    reg          e_inner;
    reg  [31:0]  e_teid;
    reg  [5:0]   e_qfi;
    reg          e_ifrag;
    reg          e_complete;
    reg  [3:0]   e_count;
    reg  [16:0]  e_total;
    reg  [6:0]   e_rhdr;
    reg  [15:0]  e_csum;
    reg  [1:0]   e_flags;
    reg  [12:0]  e_start [0:7];
    reg  [14:0]  e_len   [0:7];
    reg  [6:0]   e_hdr   [0:7];
    reg  [6:0]   e_chunk [0:7];
    reg  [7:0]   e_err;
    reg  [7:0]   e_empty;
    reg  [16:0]  e_end   [0:7];
    reg  [META_W-1:0] e_meta;

    // ------------------------------------------------------------------------
    // Offset order
    // ------------------------------------------------------------------------
    reg  [2:0]   order [0:7];
    reg  [7:0]   used;
    reg  [3:0]   step;
    reg  [16:0]  cursor;
    reg  [6:0]   first_hdr;
    reg  [15:0]  new_tl;
    reg  [15:0]  csum_part;
    reg  [15:0]  new_hc;

    reg  [7:0]   hit;
    reg  [7:0]   hit_first;
    reg          hit_seen;
    reg  [2:0]   hit_index;
    reg  [16:0]  hit_end;
    integer      j;

    // Lowest hit as a one-hot vector, and its fields by AND-OR, to keep the
    // walk step within one cycle
    always @(*) begin
        for (j = 0; j < 8; j = j + 1)
            hit[j] = (j < e_count) & ~used[j] & ({1'b0, e_start[j], 3'd0} == cursor);
        hit_seen = 1'b0;
        for (j = 0; j < 8; j = j + 1) begin
            hit_first[j] = hit[j] & ~hit_seen;
            hit_seen     = hit_seen | hit[j];
        end
        hit_index = 3'd0;
        hit_end   = 17'd0;
        for (j = 0; j < 8; j = j + 1) begin
            hit_index = hit_index | ({3{hit_first[j]}} & j[2:0]);
            hit_end   = hit_end | ({17{hit_first[j]}} & e_end[j]);
        end
    end

    wire walk_fail = ~(|hit) | (|(hit_first & e_empty));

    // ------------------------------------------------------------------------
    // Context copy for the beat sequencer
    // ------------------------------------------------------------------------
    reg          s_inner;
    reg          s_complete;
    reg  [3:0]   s_count;
    reg  [6:0]   s_rhdr;
    reg  [15:0]  s_tl;
    reg  [15:0]  s_hc;
    reg  [1:0]   s_flags;
    reg  [2:0]   s_order [0:7];
    reg  [14:0]  s_len   [0:7];
    reg  [6:0]   s_hdr   [0:7];
    reg  [6:0]   s_chunk [0:7];
    reg  [7:0]   s_err;

    // Output queue space, counting beats still in the read pipeline
    reg  [AW:0]  level;
    wire         room = (level < DEPTH);

    // Context fields for the merge, one entry per context from handover
    // until its last beat leaves the queue
    reg  [HW:0]  meta_count;
    wire         meta_room = (meta_count < HEADS);

    // ------------------------------------------------------------------------
    // Segment and beat sequencing
    // ------------------------------------------------------------------------
    reg  [6:0]   seg_skip;
    reg  [8:0]   seg_last_beat;
    reg  [6:0]   seg_last_count;
    reg          seg_err;
    reg          seg_final;
    reg  [6:0]   chunk;
    reg  [6:0]   chunk_after;
    reg  [8:0]   beat;
    reg  [5:0]   fill;
    reg          sop_pending;
    reg          patch_pending;
    reg  [3:0]   k;

    wire [2:0]   slot        = s_order[k[2:0]];
    wire [6:0]   slot_skip   = ~s_complete ? 7'd0 :
                               (k != 4'd0) ? s_hdr[slot] :
                               s_inner ? 7'd0 : s_rhdr;
    wire [14:0]  slot_len_m1 = s_len[slot] - 15'd1;

    // Byte range of the current beat, set up one beat ahead
    reg  [5:0]   beat_lo;
    reg  [6:0]   beat_count;
    reg          beat_last;
    reg  [8:0]   beats_left;

    wire [6:0]   beat_sum    = {1'b0, fill} + beat_count;
    wire         beat_final  = seg_final & beat_last;
    wire         beat_flush  = beat_final & (beat_sum > 7'd64);
    wire         beat_full   = (beat_sum >= 7'd64);
    wire         beat_end    = beat_final & ~beat_flush;
    wire         beat_emit   = beat_full | beat_end;
    wire [5:0]   beat_rot    = fill - beat_lo;
    wire         beat_issue  = (beat_state == T_BEAT) & ~read_block & room;
    wire         flush_issue = (beat_state == T_FLUSH) & room;
    wire         more_pieces = ~s_complete & (k + 4'd1 < s_count);
    wire         stream_free = (beat_state == T_IDLE) | ((beat_state == T_NEXT) & ~more_pieces);
    wire         handover    = (state == S_HAND) & stream_free & meta_room;

    assign next_addr = chunk;

    // ------------------------------------------------------------------------
    // Order check and header patch
    // ------------------------------------------------------------------------
    integer      i;

    always @(posedge clk) begin
        if (rst) begin
            state    <= S_IDLE;
            sel      <= {CONTEXTS{1'b0}};
            last_sel <= {CONTEXTS{1'b0}};
        end else begin
            case (state)
                S_IDLE: begin
                    if ((|ready) & ~replay_block) begin
                        sel      <= pick;
                        last_sel <= pick;
                        state    <= S_TAKE;
                    end
                end

                S_TAKE: begin
                    e_complete <= rec_complete;
                    state      <= S_PREP;
                end

                S_PREP: begin
                    state <= S_PREP2;
                end

                S_PREP2: begin
                    step   <= 4'd0;
                    used   <= 8'd0;
                    cursor <= 17'd0;
                    state  <= e_complete ? S_WALK : S_PIECES;
                end

                S_WALK: begin
                    if (walk_fail) begin
                        state <= S_PIECES;
                    end else begin
                        order[step[2:0]] <= hit_index;
                        used             <= used | hit_first;
                        cursor           <= hit_end;
                        step             <= step + 4'd1;
                        if (step + 4'd1 == e_count)
                            state <= S_CHECK;
                    end
                end

                S_CHECK: begin
                    first_hdr <= e_hdr[order[0]];
                    state <= (cursor == e_total) ? S_PATCH1 : S_PIECES;
                end

                S_PATCH1: begin
                    new_tl <= {9'd0, first_hdr} + e_total[15:0];
                    state  <= S_PATCH2;
                end

                S_PATCH2: begin
                    csum_part <= ones_add(e_csum, new_tl);
                    state     <= S_PATCH3;
                end

                S_PATCH3: begin
                    new_hc <= ~ones_add(csum_part, {e_flags, 14'd0});
                    e_meta <= {1'b1, e_teid, e_qfi, 1'b1, 1'b0, ~e_inner & e_ifrag, 1'b0};
                    state  <= S_HAND;
                end

                S_PIECES: begin
                    e_complete <= 1'b0;
                    e_meta     <= {e_inner, e_inner ? e_teid : 32'd0, e_inner ? e_qfi : 6'd0,
                                   1'b0, 1'b1, e_inner, ~e_inner};
                    state      <= S_HAND;
                end

                S_HAND: begin
                    if (handover)
                        state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == S_TAKE) begin
            e_inner    <= rec_inner;
            e_teid     <= rec_teid;
            e_qfi      <= rec_qfi;
            e_ifrag    <= rec_ifrag;
            e_count    <= rec_count;
            e_total    <= rec_total;
            e_rhdr     <= rec_rhdr;
            e_csum     <= rec_csum;
            e_flags    <= rec_flags;
            for (i = 0; i < 8; i = i + 1) begin
                e_start[i] <= rec_pieces[i*43 +: 13];
                e_len[i]   <= rec_pieces[i*43+13 +: 15];
                e_hdr[i]   <= rec_pieces[i*43+28 +: 7];
                e_chunk[i] <= rec_pieces[i*43+35 +: 7];
                e_err[i]   <= rec_pieces[i*43+42];
            end
        end
        if (state == S_PREP) begin
            for (i = 0; i < 8; i = i + 1) begin
                e_end[i]   <= {1'b0, e_start[i], 3'd0} + {2'd0, e_len[i]};
                e_empty[i] <= (e_len[i] <= {8'd0, e_hdr[i]});
            end
        end
        if (state == S_PREP2) begin
            for (i = 0; i < 8; i = i + 1)
                e_end[i] <= e_end[i] - {10'd0, e_hdr[i]};
        end
        if (handover) begin
            s_inner    <= e_inner;
            s_complete <= e_complete;
            s_count    <= e_count;
            s_rhdr     <= e_rhdr;
            s_tl       <= new_tl;
            s_hc       <= new_hc;
            s_flags    <= e_flags;
            s_err      <= e_err;
            for (i = 0; i < 8; i = i + 1) begin
                s_order[i] <= e_complete ? order[i] : e_count[2:0] - 3'd1 - i[2:0];
                s_len[i]   <= e_len[i];
                s_hdr[i]   <= e_hdr[i];
                s_chunk[i] <= e_chunk[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat sequencer
    // ------------------------------------------------------------------------
    reg          t1_valid;
    reg          t1_read;
    reg  [4:0]   t1_rot;
    reg  [4:0]   t1_fill;
    reg  [6:0]   t1_stop;
    reg  [6:0]   t1_keep;
    reg          t1_full;
    reg          t1_end;
    reg          t1_sop;
    reg          t1_err;
    reg          t1_patch;
    reg          t1_last;
    reg  [33:0]  patch_header;

    always @(posedge clk) begin
        if (rst) begin
            beat_state       <= T_IDLE;
            t1_valid      <= 1'b0;
            read          <= 1'b0;
            free          <= 1'b0;
            sop_pending   <= 1'b0;
            patch_pending <= 1'b0;
            fill          <= 6'd0;
            k             <= 4'd0;
        end else begin
            t1_valid <= 1'b0;
            read     <= 1'b0;
            free     <= 1'b0;
            case (beat_state)
                T_SEG: begin
                    if (slot_len_m1 < {8'd0, slot_skip}) begin
                        // First outer piece that holds only headers
                        free       <= 1'b1;
                        free_chunk <= s_chunk[slot];
                        k          <= k + 4'd1;
                        beat_state    <= T_SEG;
                    end else begin
                        beat_state    <= T_SEG2;
                    end
                    seg_skip       <= slot_skip;
                    seg_last_beat  <= slot_len_m1[14:6];
                    seg_last_count <= {1'b0, slot_len_m1[5:0]} + 7'd1;
                    seg_err        <= s_err[slot] & ~s_complete;
                    seg_final      <= ~s_complete | (k + 4'd1 == s_count);
                    patch_pending  <= s_complete & s_inner & (k == 4'd0);
                    beat           <= {8'd0, slot_skip[6]};
                    chunk          <= s_chunk[slot];
                end

                T_SEG2: begin
                    beat_lo    <= seg_skip[5:0];
                    beats_left <= seg_last_beat - {8'd0, seg_skip[6]};
                    beat_last  <= (seg_last_beat == {8'd0, seg_skip[6]});
                    beat_count <= ((seg_last_beat == {8'd0, seg_skip[6]}) ? seg_last_count : 7'd64) -
                                  {1'b0, seg_skip[5:0]};
                    beat_state    <= T_BEAT;
                end

                T_BEAT: begin
                    if (beat_issue) begin
                        t1_valid      <= 1'b1;
                        t1_read       <= 1'b1;
                        t1_rot        <= beat_rot[5:1];
                        t1_fill       <= fill[5:1];
                        t1_stop       <= beat_sum;
                        t1_keep       <= beat_end ? beat_sum : 7'd64;
                        t1_full       <= beat_full;
                        t1_end        <= beat_end;
                        t1_sop        <= sop_pending & beat_emit;
                        t1_err        <= seg_err & beat_end;
                        t1_patch      <= patch_pending;
                        t1_last       <= beat_end & (k + 4'd1 == s_count);
                        read          <= 1'b1;
                        read_addr     <= {chunk, beat[0]};
                        sop_pending   <= sop_pending & ~beat_emit;
                        patch_pending <= 1'b0;
                        beat          <= beat + 9'd1;
                        beats_left    <= beats_left - 9'd1;
                        beat_lo       <= 6'd0;
                        beat_last     <= (beats_left == 9'd1);
                        beat_count    <= (beats_left == 9'd1) ? seg_last_count : 7'd64;
                        if (beat[0] | beat_last) begin
                            free       <= 1'b1;
                            free_chunk <= chunk;
                        end
                        if (beat[0] & ~beat_last)
                            chunk <= chunk_after;
                        if (beat_flush)
                            fill <= beat_sum[5:0];
                        else if (beat_final)
                            fill <= 6'd0;
                        else
                            fill <= beat_sum[5:0];
                        if (beat_last) begin
                            if (beat_flush) begin
                                beat_state <= T_FLUSH;
                            end else if (beat_final) begin
                                beat_state <= T_NEXT;
                            end else begin
                                k       <= k + 4'd1;
                                beat_state <= T_SEG;
                            end
                        end
                    end
                end

                T_FLUSH: begin
                    if (flush_issue) begin
                        t1_valid <= 1'b1;
                        t1_read  <= 1'b0;
                        t1_rot   <= 5'd0;
                        t1_fill  <= 5'd0;
                        t1_stop  <= 7'd0;
                        t1_keep  <= {1'b0, fill};
                        t1_full  <= 1'b0;
                        t1_end   <= 1'b1;
                        t1_sop   <= 1'b0;
                        t1_err   <= seg_err;
                        t1_patch <= 1'b0;
                        t1_last  <= (k + 4'd1 == s_count);
                        fill     <= 6'd0;
                        beat_state  <= T_NEXT;
                    end
                end

                T_NEXT: begin
                    if (more_pieces) begin
                        k           <= k + 4'd1;
                        sop_pending <= 1'b1;
                        fill        <= 6'd0;
                        beat_state     <= T_SEG;
                    end else begin
                        beat_state     <= T_IDLE;
                    end
                end

                default: begin
                    beat_state <= T_IDLE;
                end
            endcase

            // Next context, as the last one leaves the sequencer
            if (handover) begin
                k           <= 4'd0;
                sop_pending <= 1'b1;
                fill        <= 6'd0;
                beat_state     <= T_SEG;
            end
        end
    end

    always @(posedge clk) begin
        chunk_after <= next_chunk;
        // Only the first beat of a context is patched, and the next context's
        // first beat issues at least four cycles later, so one copy taken at
        // issue lasts until the beat reaches the patch stage.
        if (beat_issue & patch_pending)
            patch_header <= {s_flags, s_hc, s_tl};
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    reg          t2_valid;
    reg          t2_read;
    reg  [4:0]   t2_rot;
    reg  [4:0]   t2_fill;
    reg  [6:0]   t2_stop;
    reg  [6:0]   t2_keep;
    reg          t2_full;
    reg          t2_end;
    reg          t2_sop;
    reg          t2_err;
    reg          t2_patch;
    reg          t2_last;

    reg          t3_valid;
    reg          t3_read;
    reg  [4:0]   t3_fill;
    reg  [6:0]   t3_stop;
    reg  [6:0]   t3_keep;
    reg          t3_full;
    reg          t3_end;
    reg          t3_sop;
    reg          t3_err;
    reg          t3_patch;
    reg          t3_last;
    reg  [511:0] t3_data;
    reg  [39:0]  t3_rot_lane;

    always @(posedge clk) begin
        if (rst) begin
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
        end else begin
            t2_valid <= t1_valid;
            t3_valid <= t2_valid;
        end
        t2_read     <= t1_read;
        t2_rot      <= t1_rot;
        t2_fill     <= t1_fill;
        t2_stop     <= t1_stop;
        t2_keep     <= t1_keep;
        t2_full     <= t1_full;
        t2_end      <= t1_end;
        t2_sop      <= t1_sop;
        t2_err      <= t1_err;
        t2_patch    <= t1_patch;
        t2_last     <= t1_last;
        t3_read     <= t2_read;
        t3_fill     <= t2_fill;
        t3_stop     <= t2_stop;
        t3_keep     <= t2_keep;
        t3_full     <= t2_full;
        t3_end      <= t2_end;
        t3_sop      <= t2_sop;
        t3_err      <= t2_err;
        t3_patch    <= t2_patch;
        t3_last     <= t2_last;
        t3_data     <= read_data;
        t3_rot_lane <= {8{t2_rot}};
    end

    // Header fields of a reassembled inner datagram
    reg [511:0] patched;

    always @(*) begin
        patched = t3_data;
        if (t3_patch) begin
            patched[23:16] = patch_header[15:8];
            patched[31:24] = patch_header[7:0];
            patched[55:48] = {patch_header[33:32], 6'd0};
            patched[63:56] = 8'd0;
            patched[87:80] = patch_header[31:24];
            patched[95:88] = patch_header[23:16];
        end
    end

    // Rotation in 2-byte steps, select copied per 64-bit lane
    reg [511:0] rotate_step [0:5];
    integer     rotate_level;
    integer     rotate_byte;

    always @(*) begin
        rotate_step[0] = patched;
        for (rotate_level = 0; rotate_level < 5; rotate_level = rotate_level + 1) begin
            for (rotate_byte = 0; rotate_byte < 64; rotate_byte = rotate_byte + 1) begin
                if (t3_rot_lane[(rotate_byte/8)*5 + rotate_level])
                    rotate_step[rotate_level+1][rotate_byte*8 +: 8] = rotate_step[rotate_level][((rotate_byte - (2 << rotate_level)) & 63)*8 +: 8];
                else
                    rotate_step[rotate_level+1][rotate_byte*8 +: 8] = rotate_step[rotate_level][rotate_byte*8 +: 8];
            end
        end
    end

    reg          t4_valid;
    reg          t4_full;
    reg          t4_end;
    reg          t4_sop;
    reg          t4_err;
    reg  [511:0] t4_data;
    reg  [63:0]  t4_mask;
    reg  [5:0]   t4_keep;
    reg          t4_last;
    reg  [511:0] residue;

    always @(posedge clk) begin
        if (rst)
            t4_valid <= 1'b0;
        else
            t4_valid <= t3_valid;
        t4_full <= t3_full;
        t4_end  <= t3_end;
        t4_sop  <= t3_sop;
        t4_err  <= t3_err;
        t4_data <= rotate_step[5];
        t4_mask <= below(t3_read ? t3_stop : 7'd0) & ~below({1'b0, t3_fill, 1'b0});
        t4_keep <= t3_keep[5:0];
        t4_last <= t3_last;
    end

    // ------------------------------------------------------------------------
    // Concatenation with the residue of earlier beats
    // ------------------------------------------------------------------------
    // Bytes of a beat that wrap past the end of the output beat are left out
    // of the mask and reach the residue through t4_data.
    reg [511:0] joined;
    integer     join_byte;

    always @(*) begin
        for (join_byte = 0; join_byte < 64; join_byte = join_byte + 1)
            joined[join_byte*8 +: 8] = t4_mask[join_byte] ? t4_data[join_byte*8 +: 8] : residue[join_byte*8 +: 8];
    end

    always @(posedge clk) begin
        if (t4_valid)
            residue <= (t4_full & ~t4_end) ? t4_data : joined;
    end

    wire t4_emit = t4_valid & (t4_full | t4_end);
    wire t4_drop = t4_valid & ~(t4_full | t4_end);

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    // Only the last beat of a packet can be partial, so a beat carries its
    // byte count modulo 64 and 0 stands for a full beat.
    reg  [511:0]       queue_data [0:DEPTH-1];
    reg  [6:0]         queue_side [0:DEPTH-1];
    reg  [DEPTH-1:0]   queue_sop;
    reg  [DEPTH-1:0]   queue_eop;
    reg  [DEPTH-1:0]   queue_last;
    reg  [AW-1:0]      queue_write;
    reg  [AW-1:0]      queue_read;
    reg  [8*AW-1:0]    queue_step_lane;
    reg  [AW:0]        queue_count;
    reg  [AW:0]        queue_ends;
    reg  [511:0]       head_data;
    reg                head_sop;
    reg                head_eop;
    reg                head_last;
    reg  [6:0]         head_side;

    wire               queue_any  = (queue_count != {(AW+1){1'b0}});
    wire               queue_pop  = pop & queue_any;
    wire [AW-1:0]      write_step = (queue_write == DEPTH - 1) ? {AW{1'b0}} : queue_write + {{(AW-1){1'b0}}, 1'b1};
    wire [AW-1:0]      read_step  = (queue_read == DEPTH - 1) ? {AW{1'b0}} : queue_read + {{(AW-1){1'b0}}, 1'b1};
    wire [AW-1:0]      read_after = (read_step == DEPTH - 1) ? {AW{1'b0}} : read_step + {{(AW-1){1'b0}}, 1'b1};

    always @(posedge clk) begin
        if (t4_emit) begin
            queue_data[queue_write] <= joined;
            queue_side[queue_write] <= {t4_keep, t4_err};
            queue_sop[queue_write]  <= t4_sop;
            queue_eop[queue_write]  <= t4_end;
            queue_last[queue_write] <= t4_last;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write     <= {AW{1'b0}};
            queue_read      <= {AW{1'b0}};
            queue_step_lane <= {8{{{(AW-1){1'b0}}, 1'b1}}};
            queue_count     <= {(AW+1){1'b0}};
            queue_ends      <= {(AW+1){1'b0}};
            level           <= {(AW+1){1'b0}};
        end else begin
            if (t4_emit)
                queue_write <= write_step;
            if (queue_pop) begin
                queue_read      <= read_step;
                queue_step_lane <= {8{read_after}};
            end
            queue_count <= queue_count + {{AW{1'b0}}, t4_emit} - {{AW{1'b0}}, queue_pop};
            queue_ends  <= queue_ends + {{AW{1'b0}}, t4_emit & t4_end} - {{AW{1'b0}}, queue_pop & head_eop};
            level       <= level + {{AW{1'b0}}, beat_issue | flush_issue} - {{AW{1'b0}}, queue_pop} -
                           {{AW{1'b0}}, t4_drop};
        end
    end

    // Queue head in flops
    // The head is loaded one cycle ahead from the entry behind it, read per
    // 64-bit lane with its own pointer copy, or from the beat being written.
    // The merge then takes the head without a queue read in its path.
    integer      lane;

    wire         write_at_read = t4_emit & (queue_write == queue_read);
    wire         write_at_step = t4_emit & (queue_write == read_step);
    wire         head_joined   = queue_pop ? write_at_step : write_at_read;

    always @(posedge clk) begin
        if (head_joined) begin
            head_data <= joined;
            head_sop  <= t4_sop;
            head_eop  <= t4_end;
            head_last <= t4_last;
            head_side <= {t4_keep, t4_err};
        end else if (queue_pop) begin
            for (lane = 0; lane < 8; lane = lane + 1)
                head_data[lane*64 +: 64] <= queue_data[queue_step_lane[lane*AW +: AW]][lane*64 +: 64];
            head_sop  <= queue_sop[read_step];
            head_eop  <= queue_eop[read_step];
            head_last <= queue_last[read_step];
            head_side <= queue_side[read_step];
        end
    end

    // ------------------------------------------------------------------------
    // Context fields queue
    // ------------------------------------------------------------------------
    reg  [META_W-1:0]  meta_data [0:HEADS-1];
    reg  [HW-1:0]      meta_write;
    reg  [HW-1:0]      meta_read;

    wire               meta_pop  = queue_pop & head_last;
    wire [META_W-1:0]  head_meta = meta_data[meta_read];

    always @(posedge clk) begin
        if (handover)
            meta_data[meta_write] <= e_meta;
    end

    always @(posedge clk) begin
        if (rst) begin
            meta_write <= {HW{1'b0}};
            meta_read  <= {HW{1'b0}};
            meta_count <= {(HW+1){1'b0}};
        end else begin
            if (handover)
                meta_write <= meta_write + {{(HW-1){1'b0}}, 1'b1};
            if (meta_pop)
                meta_read <= meta_read + {{(HW-1){1'b0}}, 1'b1};
            meta_count <= meta_count + {{HW{1'b0}}, handover} - {{HW{1'b0}}, meta_pop};
        end
    end

    // A packet may start at the merge once it is queued whole, or once the
    // queue is nearly full for a packet longer than the queue.
    assign req       = (queue_ends != {(AW+1){1'b0}});
    assign req_part  = (queue_count >= DEPTH - 4);

    assign rp_valid  = queue_any;
    assign rp_data   = head_data;
    assign rp_count  = {head_side[6:1] == 6'd0, head_side[6:1]};
    assign rp_sop    = head_sop;
    assign rp_eop    = head_eop;
    assign rp_err    = head_side[0];
    assign rp_lookup = head_meta[42];
    assign rp_teid   = head_meta[41:10];
    assign rp_qfi    = head_meta[9:4];

    reg [15:0] head_flags;

    always @(*) begin
        head_flags                = 16'd0;
        head_flags[F_REASSEMBLED] = head_meta[3];
        head_flags[F_FRAG_REPLAY] = head_meta[2];
        head_flags[F_INNER_FRAG]  = head_meta[1];
        head_flags[F_OUTER_FRAG]  = head_meta[0];
    end

    assign rp_flags  = head_flags;

    assign busy = (state != S_IDLE) | (beat_state != T_IDLE) | t1_valid | t2_valid | t3_valid | t4_valid |
                  queue_any;

    always @(posedge clk) begin
        if (~rst) begin
            assert (~(beat_state == T_BEAT & beat_issue & (beat_count == 7'd0)))
                else $error("gfr_reasm_replay: empty beat");
            assert (~(t4_emit & (queue_count == DEPTH)))
                else $error("gfr_reasm_replay: output queue overflow");
            assert (~(beat_issue & fill[0]))
                else $error("gfr_reasm_replay: read beat placed at an odd byte");
            assert (~(beat_issue & patch_pending & ((t1_valid & t1_patch) | (t2_valid & t2_patch) | (t3_valid & t3_patch))))
                else $error("gfr_reasm_replay: patch header replaced while in use");
            assert (~(pop & ~rp_valid))
                else $error("gfr_reasm_replay: pop of an empty queue");
            assert (~(meta_pop & (meta_count == {(HW+1){1'b0}})))
                else $error("gfr_reasm_replay: context end without context fields");
        end
    end

endmodule
