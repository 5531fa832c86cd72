// ============================================================================
// gfr_update.v : TEID table update engine and event crossing
// ============================================================================

module gfr_update (
    input  wire               clk,
    input  wire               rst,
    input  wire               cp_clk,
    input  wire               cp_rst,
    input  wire               cp_rst_core,
    input  wire               core_rst_cp,
    input  wire               sweep_done,

    input  wire [127:0]       cp_data,
    input  wire               cp_valid,
    output wire               cp_ready,

    input  wire               lookup_next,
    output wire               upd_rd,
    output wire [7:0]         upd_rd_bucket0,
    output wire [7:0]         upd_rd_bucket1,
    input  wire               upd_rd_valid,
    input  wire [127:0]       upd_rd_word0,
    input  wire [127:0]       upd_rd_word1,
    output wire               upd_wr,
    output wire               upd_wr_way,
    output wire [7:0]         upd_wr_bucket,
    output wire [127:0]       upd_wr_word,
    output wire               stash_wr,
    output wire [3:0]         stash_wr_idx,
    output wire [42:0]        stash_wr_entry,
    input  wire [16*43-1:0]   stash_all,

    output reg  [4:0]         stash_count,
    output reg  [4:0]         stash_peak,
    output reg                st_create_ok,
    output reg                st_create_rejected,
    output reg                st_modify_miss,
    output reg                st_delete_miss,
    output reg                st_event_bad
);

    localparam OP_BAD    = 2'd0;
    localparam OP_CREATE = 2'd1;
    localparam OP_MODIFY = 2'd2;
    localparam OP_DELETE = 2'd3;

    localparam S_IDLE         = 4'd0;
    localparam S_EVENT_READ   = 4'd1;
    localparam S_EVENT_WAIT   = 4'd2;
    localparam S_EVENT_DECIDE = 4'd3;
    localparam S_WRITE        = 4'd4;
    localparam S_WRITE_COPY   = 4'd5;
    localparam S_MOVE_PICK    = 4'd6;
    localparam S_MOVE_HASH    = 4'd7;
    localparam S_MOVE_READ    = 4'd8;
    localparam S_MOVE_WAIT    = 4'd9;
    localparam S_MOVE_DECIDE  = 4'd10;
    localparam S_MOVE_SELECT  = 4'd11;
    localparam S_MOVE_UNHASH1 = 4'd12;
    localparam S_MOVE_UNHASH2 = 4'd13;
    localparam S_MOVE_REHASH  = 4'd14;

    // ------------------------------------------------------------------------
    // Event crossing
    // ------------------------------------------------------------------------
    wire cp_side_rst   = cp_rst | core_rst_cp;
    wire core_side_rst = rst | cp_rst_core;

    reg  core_open;
    wire cp_open;

    always @(posedge clk) begin
        if (core_side_rst) begin
            core_open <= 1'b0;
        end else begin
            core_open <= sweep_done;
        end
    end

    gfr_sync #(.WIDTH(1)) u_open_sync (
        .clk (cp_clk),
        .d   (core_open),
        .q   (cp_open)
    );

    wire        fifo_ready;

    assign cp_ready = fifo_ready;

    wire [1:0]  cp_op = (cp_data[127:126] == 2'd0) ? cp_data[125:124] : OP_BAD;
    wire        fifo_empty;
    wire [43:0] fifo_data;
    wire        fifo_pop;

    gfr_event_fifo #(.WIDTH(44)) u_fifo (
        .wr_clk   (cp_clk),
        .wr_rst   (cp_side_rst),
        .wr_allow (cp_open),
        .wr_valid (cp_valid),
        .wr_data  ({cp_op, cp_data[41:0]}),
        .wr_ready (fifo_ready),
        .rd_clk   (clk),
        .rd_rst   (core_side_rst),
        .rd_pop   (fifo_pop),
        .rd_empty (fifo_empty),
        .rd_data  (fifo_data)
    );

    // ------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------
    reg  [3:0] state;
    reg        lookup_now;

    // Event or stash entry being worked on
    reg  [1:0]  event_op;
    reg  [9:0]  event_sub;
    reg  [31:0] event_teid;
    reg  [7:0]  event_bucket0;
    reg  [7:0]  event_bucket1;
    reg  [23:0] event_quotient0;
    reg  [23:0] event_quotient1;

    // Mover
    reg         mover_armed;
    reg  [4:0]  mover_fails;
    reg  [3:0]  mover_pointer;
    reg  [2:0]  mover_candidate;
    reg         mover_home;
    reg  [7:0]  mover_read0;
    reg  [7:0]  mover_read1;
    reg         candidate_way;
    reg  [1:0]  candidate_slot;
    reg  [9:0]  candidate_sub;
    reg  [31:0] candidate_hash;
    reg  [23:0] candidate_quotient;
    wire [31:0] candidate_teid;

    // Planned writes
    reg         plan_bucket_wr;
    reg         plan_way;
    reg  [7:0]  plan_bucket;
    reg  [2:0]  plan_slot;
    reg  [34:0] plan_entry;
    reg         plan_stash_wr;
    reg         plan_stash_set;
    reg  [3:0]  plan_stash_idx;

    wire event_waiting = ~fifo_empty;
    wire idle          = (state == S_IDLE);

    assign fifo_pop = idle & sweep_done & event_waiting;

    // ------------------------------------------------------------------------
    // Hash of the event or stash entry, and of the relocation candidate
    // ------------------------------------------------------------------------
    wire [31:0] hash_teid = (state == S_MOVE_REHASH) ? candidate_teid : event_teid;
    wire [31:0] hash0;
    wire [31:0] hash1;

    gfr_teid_hash u_hash (
        .teid  (hash_teid),
        .hash0 (hash0),
        .hash1 (hash1)
    );

    gfr_update_unhash u_unhash (
        .clk  (clk),
        .way  (candidate_way),
        .hash (candidate_hash),
        .teid (candidate_teid)
    );

    // ------------------------------------------------------------------------
    // Bucket words and stash
    // ------------------------------------------------------------------------
    wire [2:0]  valid0;
    wire [2:0]  valid1;
    wire [23:0] quotient0 [0:2];
    wire [23:0] quotient1 [0:2];
    wire [9:0]  sub0  [0:2];
    wire [9:0]  sub1  [0:2];
    wire [2:0]  match0;
    wire [2:0]  match1;
    wire [15:0] stash_valid;
    wire [31:0] stash_teid [0:15];

    genvar index;

    generate
        for (index = 0; index < 3; index = index + 1) begin : g_slot
            assign valid0[index] = upd_rd_word0[35*index+34];
            assign valid1[index] = upd_rd_word1[35*index+34];
            assign sub0[index]   = upd_rd_word0[35*index+33:35*index+24];
            assign sub1[index]   = upd_rd_word1[35*index+33:35*index+24];
            assign quotient0[index]  = upd_rd_word0[35*index+23:35*index];
            assign quotient1[index]  = upd_rd_word1[35*index+23:35*index];
            assign match0[index] = valid0[index] & (quotient0[index] == event_quotient0);
            assign match1[index] = valid1[index] & (quotient1[index] == event_quotient1);
        end
        for (index = 0; index < 16; index = index + 1) begin : g_stash
            assign stash_valid[index] = stash_all[43*index+42];
            assign stash_teid[index]  = stash_all[43*index+31:43*index];
        end
    endgenerate

    // Lowest free slot and emptier bucket
    wire [2:0] free0 = ~valid0 & {valid0[1] & valid0[0], valid0[0], 1'b1};
    wire [2:0] free1 = ~valid1 & {valid1[1] & valid1[0], valid1[0], 1'b1};
    wire [1:0] count0 = {1'b0, valid0[0]} + {1'b0, valid0[1]} + {1'b0, valid0[2]};
    wire [1:0] count1 = {1'b0, valid1[0]} + {1'b0, valid1[1]} + {1'b0, valid1[2]};
    wire       choose1 = (count1 < count0);
    wire       space   = choose1 | ~(&valid0);

    // Stash search for the current event, a cycle ahead of its decision
    reg        stash_hit;
    reg  [3:0] stash_hit_idx;
    reg        stash_free;
    reg  [3:0] stash_free_idx;
    integer    entry;

    always @(posedge clk) begin
        stash_hit      <= 1'b0;
        stash_hit_idx  <= 4'd0;
        stash_free     <= 1'b0;
        stash_free_idx <= 4'd0;
        for (entry = 15; entry >= 0; entry = entry - 1) begin
            if (stash_valid[entry] && stash_teid[entry] == event_teid) begin
                stash_hit     <= 1'b1;
                stash_hit_idx <= entry[3:0];
            end
            if (!stash_valid[entry]) begin
                stash_free     <= 1'b1;
                stash_free_idx <= entry[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event decision
    // ------------------------------------------------------------------------
    wire        found0          = |match0;
    wire        found1          = |match1;
    wire        found           = found0 | found1 | stash_hit;
    wire        is_create       = (event_op == OP_CREATE);
    wire        is_delete       = (event_op == OP_DELETE);
    wire        insert          = is_create & ~found & space;
    wire        insert_stash    = is_create & ~found & ~space & stash_free;
    wire        event_way       = found1 | (~found0 & ~stash_hit & choose1);
    wire        event_bucket_wr = found0 | found1 | insert;
    wire        event_stash_wr  = ~found0 & ~found1 & (stash_hit | insert_stash);
    wire [2:0]  event_slot      = found0  ? match0 :
                                  found1  ? match1 :
                                  choose1 ? free1  : free0;
    wire [34:0] event_entry     = is_delete ? 35'd0 : {1'b1, event_sub, event_way ? event_quotient1 : event_quotient0};

    // ------------------------------------------------------------------------
    // Mover decision
    // ------------------------------------------------------------------------
    wire        other_space      = candidate_way ? ~(&valid0) : ~(&valid1);
    wire [2:0]  other_free       = candidate_way ? free0 : free1;
    wire [2:0]  candidate_onehot = {candidate_slot == 2'd2, candidate_slot == 2'd1, candidate_slot == 2'd0};
    wire        last_candidate   = (mover_candidate == 3'd6);
    wire        mover_give_up    = mover_home ? 1'b0 : (~other_space & last_candidate);
    wire        mover_found      = mover_home ? space : other_space;

    // ------------------------------------------------------------------------
    // Macro and stash requests
    // ------------------------------------------------------------------------
    wire writing     = (state == S_WRITE) | (state == S_WRITE_COPY);
    wire bucket_fire = writing & plan_bucket_wr & ~lookup_now;
    wire event_read  = (state == S_EVENT_READ) & ~lookup_now;
    wire mover_read  = (state == S_MOVE_READ) & ~lookup_now & ~event_waiting;

    // The event's buckets go to the macros straight from the hash, which
    // keeps the hash out of the FIFO read path.
    assign upd_rd         = event_read | mover_read;
    assign upd_rd_bucket0 = (state == S_EVENT_READ) ? hash0[7:0] : mover_read0;
    assign upd_rd_bucket1 = (state == S_EVENT_READ) ? hash1[7:0] : mover_read1;

    assign upd_wr         = bucket_fire;
    assign upd_wr_way     = plan_way;
    assign upd_wr_bucket  = plan_bucket;

    wire [104:0] old_word = plan_way ? upd_rd_word1[104:0] : upd_rd_word0[104:0];

    generate
        for (index = 0; index < 3; index = index + 1) begin : g_word
            assign upd_wr_word[35*index+34:35*index] = plan_slot[index] ? plan_entry : old_word[35*index+34:35*index];
        end
    endgenerate

    assign upd_wr_word[127:105] = 23'd0;

    // A moved stash entry is cleared in the same cycle as its bucket write,
    // so every lookup finds it in one place or the other.
    assign stash_wr       = (state == S_WRITE) & plan_stash_wr & (~plan_bucket_wr | ~lookup_now);
    assign stash_wr_idx   = plan_stash_idx;
    assign stash_wr_entry = {plan_stash_set, event_sub, event_teid};

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    wire [42:0] pick_entry = stash_all[43*mover_pointer +: 43];

    always @(posedge clk) begin
        if (rst) begin
            lookup_now <= 1'b0;
        end else begin
            lookup_now <= lookup_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state              <= S_IDLE;
            mover_armed        <= 1'b0;
            mover_fails        <= 5'd0;
            mover_pointer      <= 4'd0;
            mover_candidate    <= 3'd0;
            st_create_ok       <= 1'b0;
            st_create_rejected <= 1'b0;
            st_modify_miss     <= 1'b0;
            st_delete_miss     <= 1'b0;
            st_event_bad       <= 1'b0;
        end else begin
            st_create_ok       <= 1'b0;
            st_create_rejected <= 1'b0;
            st_modify_miss     <= 1'b0;
            st_delete_miss     <= 1'b0;
            st_event_bad       <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (fifo_pop) begin
                        if (fifo_data[43:42] == OP_BAD) begin
                            st_event_bad <= 1'b1;
                        end else begin
                            state <= S_EVENT_READ;
                        end
                    end else if (mover_armed & sweep_done) begin
                        state <= S_MOVE_PICK;
                    end
                end

                // Event: read both buckets, decide, then write
                S_EVENT_READ: begin
                    if (event_read) begin
                        state <= S_EVENT_WAIT;
                    end
                end

                S_EVENT_WAIT: begin
                    state <= S_EVENT_DECIDE;
                end

                S_EVENT_DECIDE: begin
                    mover_armed        <= 1'b1;
                    mover_fails        <= 5'd0;
                    st_create_ok       <= is_create & (found | space | stash_free);
                    st_create_rejected <= is_create & ~found & ~space & ~stash_free;
                    st_modify_miss     <= (event_op == OP_MODIFY) & ~found;
                    st_delete_miss     <= is_delete & ~found;
                    if (event_bucket_wr | event_stash_wr) begin
                        state <= S_WRITE;
                    end else begin
                        state <= S_IDLE;
                    end
                end

                // Planned writes; the copy of a moved resident goes first
                S_WRITE_COPY: begin
                    if (bucket_fire) begin
                        state <= S_WRITE;
                    end
                end

                S_WRITE: begin
                    if (stash_wr && stash_wr_idx == mover_pointer)
                        mover_candidate <= 3'd0;
                    if (bucket_fire | ~plan_bucket_wr) begin
                        state <= S_IDLE;
                    end
                end

                // Mover: take the next stash entry
                S_MOVE_PICK: begin
                    if (event_waiting) begin
                        state <= S_IDLE;
                    end else if (pick_entry[42]) begin
                        state <= S_MOVE_HASH;
                    end else begin
                        mover_pointer   <= mover_pointer + 4'd1;
                        mover_candidate <= 3'd0;
                        mover_fails     <= mover_fails + 5'd1;
                        mover_armed     <= (mover_fails != 5'd15);
                        state           <= S_IDLE;
                    end
                end

                S_MOVE_HASH: begin
                    state <= event_waiting ? S_IDLE : S_MOVE_READ;
                end

                S_MOVE_READ: begin
                    if (event_waiting) begin
                        state <= S_IDLE;
                    end else if (mover_read) begin
                        state <= S_MOVE_WAIT;
                    end
                end

                S_MOVE_WAIT: begin
                    state <= S_MOVE_DECIDE;
                end

                S_MOVE_DECIDE: begin
                    if (mover_found) begin
                        mover_pointer   <= mover_pointer + 4'd1;
                        mover_candidate <= 3'd0;
                        mover_fails     <= 5'd0;
                        state           <= mover_home ? S_WRITE : S_WRITE_COPY;
                    end else if (mover_give_up) begin
                        mover_pointer   <= mover_pointer + 4'd1;
                        mover_candidate <= 3'd0;
                        mover_fails     <= mover_fails + 5'd1;
                        mover_armed     <= (mover_fails != 5'd15);
                        state           <= S_IDLE;
                    end else begin
                        if (!mover_home && mover_candidate == 3'd2)
                            mover_candidate <= 3'd4;
                        else if (!mover_home)
                            mover_candidate <= mover_candidate + 3'd1;

                        if (event_waiting)
                            state <= S_IDLE;
                        else if (!mover_home && mover_candidate == 3'd2)
                            state <= S_MOVE_READ;
                        else
                            state <= S_MOVE_SELECT;
                    end
                end

                S_MOVE_SELECT: begin
                    state <= event_waiting ? S_IDLE : S_MOVE_UNHASH1;
                end

                S_MOVE_UNHASH1: begin
                    state <= event_waiting ? S_IDLE : S_MOVE_UNHASH2;
                end

                S_MOVE_UNHASH2: begin
                    state <= event_waiting ? S_IDLE : S_MOVE_REHASH;
                end

                S_MOVE_REHASH: begin
                    state <= event_waiting ? S_IDLE : S_MOVE_READ;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Working registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        case (state)
            S_IDLE: begin
                if (fifo_pop) begin
                    event_op   <= fifo_data[43:42];
                    event_sub  <= fifo_data[41:32];
                    event_teid <= fifo_data[31:0];
                end
            end

            S_EVENT_READ: begin
                event_bucket0   <= hash0[7:0];
                event_bucket1   <= hash1[7:0];
                event_quotient0 <= hash0[31:8];
                event_quotient1 <= hash1[31:8];
            end

            S_MOVE_PICK: begin
                event_sub  <= pick_entry[41:32];
                event_teid <= pick_entry[31:0];
            end

            S_MOVE_HASH: begin
                event_bucket0   <= hash0[7:0];
                event_bucket1   <= hash1[7:0];
                event_quotient0 <= hash0[31:8];
                event_quotient1 <= hash1[31:8];
                mover_read0     <= hash0[7:0];
                mover_read1     <= hash1[7:0];
                mover_home      <= 1'b1;
            end

            S_MOVE_DECIDE: begin
                if (!mover_home && mover_candidate == 3'd2) begin
                    mover_read0     <= event_bucket0;
                    mover_read1     <= event_bucket1;
                    mover_home      <= 1'b1;
                end
            end

            S_MOVE_SELECT: begin
                candidate_way  <= mover_candidate[2];
                candidate_slot <= mover_candidate[1:0];
                candidate_sub  <= mover_candidate[2] ? sub1[mover_candidate[1:0]] : sub0[mover_candidate[1:0]];
                candidate_hash <= mover_candidate[2] ? {quotient1[mover_candidate[1:0]], event_bucket1} : {quotient0[mover_candidate[1:0]], event_bucket0};
            end

            S_MOVE_REHASH: begin
                mover_read0        <= candidate_way ? hash0[7:0] : event_bucket0;
                mover_read1        <= candidate_way ? event_bucket1 : hash1[7:0];
                candidate_quotient <= candidate_way ? hash0[31:8] : hash1[31:8];
                mover_home         <= 1'b0;
            end

            default: begin
            end
        endcase
    end

    // Write plans
    always @(posedge clk) begin
        case (state)
            S_EVENT_DECIDE: begin
                plan_bucket_wr <= event_bucket_wr;
                plan_way       <= event_way;
                plan_bucket    <= event_way ? event_bucket1 : event_bucket0;
                plan_slot      <= event_slot;
                plan_entry     <= event_entry;
                plan_stash_wr  <= event_stash_wr;
                plan_stash_set <= ~is_delete;
                plan_stash_idx <= stash_hit ? stash_hit_idx : stash_free_idx;
            end

            S_MOVE_DECIDE: begin
                plan_bucket_wr <= 1'b1;
                plan_stash_wr  <= 1'b1;
                plan_stash_set <= 1'b0;
                plan_stash_idx <= mover_pointer;
                if (mover_home) begin
                    plan_way    <= choose1;
                    plan_bucket <= choose1 ? event_bucket1 : event_bucket0;
                    plan_slot   <= choose1 ? free1 : free0;
                    plan_entry  <= {1'b1, event_sub, choose1 ? event_quotient1 : event_quotient0};
                end else begin
                    plan_way    <= ~candidate_way;
                    plan_bucket <= candidate_way ? mover_read0 : mover_read1;
                    plan_slot   <= other_free;
                    plan_entry  <= {1'b1, candidate_sub, candidate_quotient};
                end
            end

            // The resident now has its copy; overwrite its old slot
            S_WRITE_COPY: begin
                if (bucket_fire) begin
                    plan_way    <= candidate_way;
                    plan_bucket <= candidate_way ? event_bucket1 : event_bucket0;
                    plan_slot   <= candidate_onehot;
                    plan_entry  <= {1'b1, event_sub, candidate_way ? event_quotient1 : event_quotient0};
                end
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Stash occupancy
    // ------------------------------------------------------------------------
    reg [4:0] stash_used;
    integer   count_entry;

    always @(*) begin
        stash_used = 5'd0;
        for (count_entry = 0; count_entry < 16; count_entry = count_entry + 1) begin
            stash_used = stash_used + {4'd0, stash_valid[count_entry]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stash_count <= 5'd0;
            stash_peak  <= 5'd0;
        end else begin
            stash_count <= stash_used;
            if (stash_count > stash_peak) begin
                stash_peak <= stash_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst) begin
            assert (!((state == S_EVENT_DECIDE || state == S_MOVE_DECIDE) && !upd_rd_valid));
            assert (!(lookup_now & (upd_rd | upd_wr)));
        end
    end

endmodule
