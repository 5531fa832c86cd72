// ============================================================================
// gfr_teid.v : TEID lookup table with stash and hazard compare
// ============================================================================

module gfr_teid (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 in_valid,
    input  wire [511:0]         in_data,
    input  wire [63:0]          in_keep,
    input  wire                 in_sop,
    input  wire                 in_eop,
    input  wire                 in_err,
    input  wire                 in_lookup,
    input  wire [31:0]          in_teid,
    input  wire [5:0]           in_qfi,
    input  wire [15:0]          in_flags,

    output reg                  out_valid,
    output reg  [511:0]         out_data,
    output reg  [63:0]          out_keep,
    output reg                  out_sop,
    output reg                  out_eop,
    output reg                  out_err,
    output reg  [9:0]           out_sub,
    output reg                  out_hit,
    output reg  [31:0]          out_teid,
    output reg  [5:0]           out_qfi,
    output reg  [15:0]          out_flags,
    output wire                 busy,

    output wire                 lookup_next,
    input  wire                 upd_rd,
    input  wire [7:0]           upd_rd_bucket0,
    input  wire [7:0]           upd_rd_bucket1,
    output reg                  upd_rd_valid,
    output wire [127:0]         upd_rd_word0,
    output wire [127:0]         upd_rd_word1,
    input  wire                 upd_wr,
    input  wire                 upd_wr_way,
    input  wire [7:0]           upd_wr_bucket,
    input  wire [127:0]         upd_wr_word,
    input  wire                 stash_wr,
    input  wire [3:0]           stash_wr_idx,
    input  wire [42:0]          stash_wr_entry,
    output wire [16*43-1:0]     stash_all,

    output reg                  sweep_done,
    output reg                  st_gpdu_hit,
    output reg                  st_teid_miss
);

`include "gfr_params.vh"

    // A bucket word holds three entries {valid, sub[9:0], quotient[23:0]} in
    // bits 104:0; bits 127:105 are always written as zero and are not stored.
    localparam WORD_USED = 105;

    // ------------------------------------------------------------------------
    // Stage 1: hash
    // ------------------------------------------------------------------------
    wire        lookup_start = in_valid & in_sop & in_lookup;
    wire [31:0] in_hash0;
    wire [31:0] in_hash1;

    gfr_teid_hash u_hash (
        .teid  (in_teid),
        .hash0 (in_hash0),
        .hash1 (in_hash1)
    );

    assign lookup_next = lookup_start;

    reg          s1_valid;
    reg          s1_sop;
    reg          s1_eop;
    reg          s1_err;
    reg          s1_lookup;
    reg  [511:0] s1_data;
    reg  [63:0]  s1_keep;
    reg  [31:0]  s1_teid;
    reg  [5:0]   s1_qfi;
    reg  [15:0]  s1_flags;
    reg  [7:0]   s1_bucket0;
    reg  [7:0]   s1_bucket1;
    reg  [23:0]  s1_quotient0;
    reg  [23:0]  s1_quotient1;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid  <= 1'b0;
            s1_sop    <= 1'b0;
            s1_eop    <= 1'b0;
            s1_err    <= 1'b0;
            s1_lookup <= 1'b0;
        end else begin
            s1_valid  <= in_valid;
            s1_sop    <= in_sop;
            s1_eop    <= in_eop;
            s1_err    <= in_err;
            s1_lookup <= lookup_start;
        end
    end

    always @(posedge clk) begin
        s1_data      <= in_data;
        s1_keep      <= in_keep;
        s1_teid      <= in_teid;
        s1_qfi       <= in_qfi;
        s1_flags     <= in_flags;
        s1_bucket0   <= in_hash0[7:0];
        s1_bucket1   <= in_hash1[7:0];
        s1_quotient0 <= in_hash0[31:8];
        s1_quotient1 <= in_hash1[31:8];
    end

    // ------------------------------------------------------------------------
    // Bucket macros and sweep
    // ------------------------------------------------------------------------
    reg        sweep_active;
    reg  [7:0] sweep_addr;

    always @(posedge clk) begin
        if (rst) begin
            sweep_active <= 1'b1;
            sweep_addr   <= 8'd0;
            sweep_done   <= 1'b0;
        end else if (sweep_active) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweep_active <= 1'b0;
                sweep_done   <= 1'b1;
            end
        end
    end

    // Lookup, update read, update write and sweep never meet in one cycle,
    // so the address is a plain AND-OR of the four sources.
    wire         write0 = upd_wr & ~upd_wr_way;
    wire         write1 = upd_wr & upd_wr_way;
    wire         ce0    = sweep_active | s1_lookup | upd_rd | write0;
    wire         ce1    = sweep_active | s1_lookup | upd_rd | write1;
    wire         we0    = sweep_active | write0;
    wire         we1    = sweep_active | write1;
    wire [127:0] wdata  = upd_wr_word & {128{~sweep_active}};

    wire [7:0] addr0 = ({8{sweep_active}} & sweep_addr)
                     | ({8{s1_lookup}}    & s1_bucket0)
                     | ({8{upd_rd}}       & upd_rd_bucket0)
                     | ({8{write0}}       & upd_wr_bucket);
    wire [7:0] addr1 = ({8{sweep_active}} & sweep_addr)
                     | ({8{s1_lookup}}    & s1_bucket1)
                     | ({8{upd_rd}}       & upd_rd_bucket1)
                     | ({8{write1}}       & upd_wr_bucket);

    wire [127:0] rdata0;
    wire [127:0] rdata1;

    gfr_sram_256x128 u_bucket0 (
        .clk   (clk),
        .ce    (ce0),
        .we    (we0),
        .addr  (addr0),
        .wdata (wdata),
        .rdata (rdata0)
    );

    gfr_sram_256x128 u_bucket1 (
        .clk   (clk),
        .ce    (ce1),
        .we    (we1),
        .addr  (addr1),
        .wdata (wdata),
        .rdata (rdata1)
    );

    // ------------------------------------------------------------------------
    // Update read return
    // ------------------------------------------------------------------------
    reg                  upd_rd_late;
    reg  [WORD_USED-1:0] upd_word0;
    reg  [WORD_USED-1:0] upd_word1;

    always @(posedge clk) begin
        if (rst) begin
            upd_rd_late  <= 1'b0;
            upd_rd_valid <= 1'b0;
        end else begin
            upd_rd_late  <= upd_rd;
            upd_rd_valid <= upd_rd_late;
        end
    end

    // The words are held until the next update read, so the update engine
    // can build its writes from them.
    always @(posedge clk) begin
        if (upd_rd_late) begin
            upd_word0 <= rdata0[WORD_USED-1:0];
            upd_word1 <= rdata1[WORD_USED-1:0];
        end
    end

    assign upd_rd_word0 = {{(128-WORD_USED){1'b0}}, upd_word0};
    assign upd_rd_word1 = {{(128-WORD_USED){1'b0}}, upd_word1};

    // ------------------------------------------------------------------------
    // Stage 2: read data and hazard compare
    // ------------------------------------------------------------------------
    reg          s2_valid;
    reg          s2_sop;
    reg          s2_eop;
    reg          s2_err;
    reg          s2_lookup;
    reg  [511:0] s2_data;
    reg  [63:0]  s2_keep;
    reg  [31:0]  s2_teid;
    reg  [5:0]   s2_qfi;
    reg  [15:0]  s2_flags;
    reg  [7:0]   s2_bucket0;
    reg  [7:0]   s2_bucket1;
    reg  [23:0]  s2_quotient0;
    reg  [23:0]  s2_quotient1;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid  <= 1'b0;
            s2_sop    <= 1'b0;
            s2_eop    <= 1'b0;
            s2_err    <= 1'b0;
            s2_lookup <= 1'b0;
        end else begin
            s2_valid  <= s1_valid;
            s2_sop    <= s1_sop;
            s2_eop    <= s1_eop;
            s2_err    <= s1_err;
            s2_lookup <= s1_lookup;
        end
    end

    always @(posedge clk) begin
        s2_data      <= s1_data;
        s2_keep      <= s1_keep;
        s2_teid      <= s1_teid;
        s2_qfi       <= s1_qfi;
        s2_flags     <= s1_flags;
        s2_bucket0   <= s1_bucket0;
        s2_bucket1   <= s1_bucket1;
        s2_quotient0 <= s1_quotient0;
        s2_quotient1 <= s1_quotient1;
    end

    // A write in the cycle after the lookup's read is not in the read data,
    // so the written word replaces it when the bucket matches. Writes before
    // the read are in the macro and writes from the next cycle on are left
    // to later lookups.
    wire forward0 = write0 & (upd_wr_bucket == s2_bucket0);
    wire forward1 = write1 & (upd_wr_bucket == s2_bucket1);

    reg                  s3_valid;
    reg                  s3_sop;
    reg                  s3_eop;
    reg                  s3_err;
    reg                  s3_lookup;
    reg  [511:0]         s3_data;
    reg  [63:0]          s3_keep;
    reg  [31:0]          s3_teid;
    reg  [5:0]           s3_qfi;
    reg  [15:0]          s3_flags;
    reg  [23:0]          s3_quotient0;
    reg  [23:0]          s3_quotient1;
    reg  [WORD_USED-1:0] s3_word0;
    reg  [WORD_USED-1:0] s3_word1;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid  <= 1'b0;
            s3_sop    <= 1'b0;
            s3_eop    <= 1'b0;
            s3_err    <= 1'b0;
            s3_lookup <= 1'b0;
        end else begin
            s3_valid  <= s2_valid;
            s3_sop    <= s2_sop;
            s3_eop    <= s2_eop;
            s3_err    <= s2_err;
            s3_lookup <= s2_lookup;
        end
    end

    always @(posedge clk) begin
        s3_data      <= s2_data;
        s3_keep      <= s2_keep;
        s3_teid      <= s2_teid;
        s3_qfi       <= s2_qfi;
        s3_flags     <= s2_flags;
        s3_quotient0 <= s2_quotient0;
        s3_quotient1 <= s2_quotient1;
        s3_word0     <= forward0 ? wdata[WORD_USED-1:0] : rdata0[WORD_USED-1:0];
        s3_word1     <= forward1 ? wdata[WORD_USED-1:0] : rdata1[WORD_USED-1:0];
    end

    // ------------------------------------------------------------------------
    // Stash
    // ------------------------------------------------------------------------
    reg  [15:0] stash_valid;
    reg  [9:0]  stash_sub  [0:15];
    reg  [31:0] stash_teid [0:15];

    always @(posedge clk) begin
        if (rst) begin
            stash_valid <= 16'd0;
        end else if (stash_wr) begin
            stash_valid[stash_wr_idx] <= stash_wr_entry[42];
        end
    end

    always @(posedge clk) begin
        if (stash_wr) begin
            stash_sub[stash_wr_idx]  <= stash_wr_entry[41:32];
            stash_teid[stash_wr_idx] <= stash_wr_entry[31:0];
        end
    end

    genvar index;

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_stash_all
            assign stash_all[43*index+42:43*index] = {stash_valid[index], stash_sub[index], stash_teid[index]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 3: compare and select
    // ------------------------------------------------------------------------
    wire [5:0]  bucket_match;
    wire [15:0] stash_match;
    wire [9:0]  bucket_sub [0:5];

    generate
        for (index = 0; index < 3; index = index + 1) begin : g_bucket_match
            assign bucket_match[index]   = s3_word0[35*index+34] & (s3_word0[35*index+23:35*index] == s3_quotient0);
            assign bucket_match[index+3] = s3_word1[35*index+34] & (s3_word1[35*index+23:35*index] == s3_quotient1);
            assign bucket_sub[index]     = s3_word0[35*index+33:35*index+24];
            assign bucket_sub[index+3]   = s3_word1[35*index+33:35*index+24];
        end
        for (index = 0; index < 16; index = index + 1) begin : g_stash_match
            assign stash_match[index] = stash_valid[index] & (stash_teid[index] == s3_teid);
        end
    endgenerate

    reg [9:0] match_sub;
    integer   slot;

    always @(*) begin
        match_sub = 10'd0;
        for (slot = 0; slot < 6; slot = slot + 1) begin
            match_sub = match_sub | ({10{bucket_match[slot]}} & bucket_sub[slot]);
        end
        for (slot = 0; slot < 16; slot = slot + 1) begin
            match_sub = match_sub | ({10{stash_match[slot]}} & stash_sub[slot]);
        end
    end

    wire match_any = (|bucket_match) | (|stash_match);
    wire hit       = s3_lookup & match_any;
    wire miss      = s3_lookup & ~match_any;

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            out_valid    <= 1'b0;
            out_sop      <= 1'b0;
            out_eop      <= 1'b0;
            out_err      <= 1'b0;
            st_gpdu_hit  <= 1'b0;
            st_teid_miss <= 1'b0;
        end else begin
            out_valid    <= s3_valid;
            out_sop      <= s3_sop;
            out_eop      <= s3_eop;
            out_err      <= s3_err;
            st_gpdu_hit  <= hit;
            st_teid_miss <= miss;
        end
    end

    always @(posedge clk) begin
        out_data  <= s3_data;
        out_keep  <= s3_keep;
        out_teid  <= s3_teid;
        out_qfi   <= s3_qfi;
        out_sub   <= {10{hit}} & match_sub;
        out_hit   <= hit;
        out_flags <= s3_flags | ({15'd0, hit} << F_HIT) | ({15'd0, miss} << F_MISS);
    end

    assign busy = s1_valid | s2_valid | s3_valid | out_valid;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    reg sop_last;

    always @(posedge clk) begin
        if (rst) begin
            sop_last <= 1'b0;
        end else begin
            sop_last <= in_valid & in_sop;
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(in_valid & in_sop & sop_last));
            assert (!(s1_lookup & (upd_rd | upd_wr)));
            assert (!(upd_rd & upd_wr));
            assert (!(sweep_active & (s1_lookup | upd_rd | upd_wr | stash_wr)));
        end
    end

    // Two matches are legal only while the update engine moves an entry to
    // its other bucket, and then both carry the same subscriber.
    integer check;

    always @(posedge clk) begin
        if (!rst && s3_lookup) begin
            for (check = 0; check < 6; check = check + 1) begin
                assert (!bucket_match[check] || bucket_sub[check] == match_sub);
            end
            for (check = 0; check < 16; check = check + 1) begin
                assert (!stash_match[check] || stash_sub[check] == match_sub);
            end
        end
    end

endmodule
