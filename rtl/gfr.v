// ============================================================================
// gfr.v : Coshocton-GFR top level
// ============================================================================

module gfr #(
    parameter REASM_CONTEXTS = 8
) (
    input  wire         pll_a_clk,
    input  wire         pll_b_clk,
    input  wire         cp_clk,
    input  wire         reg_clk,
    input  wire         scan_clk,
    input  wire         core_rst_n,
    input  wire         cp_rst_n,
    input  wire         reg_rst_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire [63:0]  m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,

    input  wire [127:0] cp_data,
    input  wire         cp_valid,
    output wire         cp_ready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack
);

`include "gfr_params.vh"

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire core_clk;
    wire cp_clk_t;
    wire reg_clk_t;
    // One core reset copy per unit
    localparam RST_INGRESS = 0;
    localparam RST_PARSER  = 1;
    localparam RST_ALIGNER = 2;
    localparam RST_REASM   = 3;
    localparam RST_TEID    = 4;
    localparam RST_UPDATE  = 5;
    localparam RST_EGRESS  = 6;
    localparam RST_RECORD  = 7;
    localparam RST_REGS    = 8;
    localparam RST_UNITS   = 9;

    wire [RST_UNITS-1:0] core_rst;
    wire                 core_por;
    wire cp_rst;
    wire reg_rst;
    wire cp_rst_core;
    wire core_rst_cp;
    wire reg_rst_core;
    wire core_rst_reg;
    wire reg_por;
    wire core_rst_port;
    wire rate_sel;
    wire rate_leg_a_on;
    wire rate_leg_b_on;

    gfr_clkctl #(
        .UNITS (RST_UNITS)
    ) u_clkctl (
        .pll_a_clk     (pll_a_clk),
        .pll_b_clk     (pll_b_clk),
        .cp_clk        (cp_clk),
        .reg_clk       (reg_clk),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .core_rst_n    (core_rst_n),
        .cp_rst_n      (cp_rst_n),
        .reg_rst_n     (reg_rst_n),
        .rate_sel      (rate_sel),
        .core_clk      (core_clk),
        .cp_clk_t      (cp_clk_t),
        .reg_clk_t     (reg_clk_t),
        .rate_leg_a_on (rate_leg_a_on),
        .rate_leg_b_on (rate_leg_b_on),
        .core_rst      (),
        .core_por      (),
        .cp_rst        (cp_rst),
        .reg_rst       (reg_rst),
        .cp_rst_core   (cp_rst_core),
        .core_rst_cp   (core_rst_cp),
        .reg_rst_core  (reg_rst_core),
        .core_rst_reg  (core_rst_reg),
        .reg_por       (reg_por),
        .core_rst_port (core_rst_port),
        .core_rst_unit (core_rst),
        .core_por_unit (core_por)
    );

    // ------------------------------------------------------------------------
    // Shared core signals
    // ------------------------------------------------------------------------
    wire        head_hold;
    wire        rate_hold;
    wire        replay_block;
    wire [15:0] timeout_units;
    wire        teid_sweep_done;
    wire        rec_sweep_done;
    wire        sweep_done = teid_sweep_done & rec_sweep_done;
    wire        reasm_busy;
    wire        egress_busy;
    wire        ingress_busy;

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    wire         ing_valid;
    wire [511:0] ing_data;
    wire [63:0]  ing_keep;
    wire         ing_sop;
    wire         ing_eop;
    wire         ing_err;
    wire         st_rx_packet;
    wire         st_rx_mac_error;
    wire         st_discarded_beat;

    gfr_ingress u_ingress (
        .clk              (core_clk),
        .rst              (core_rst[RST_INGRESS]),
        .rst_port         (core_rst_port),
        .por              (core_por),
        .sweep_done       (sweep_done),
        .rate_hold        (rate_hold),
        .head_hold        (head_hold),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .ing_valid        (ing_valid),
        .ing_data         (ing_data),
        .ing_keep         (ing_keep),
        .ing_sop          (ing_sop),
        .ing_eop          (ing_eop),
        .ing_err          (ing_err),
        .ingress_busy     (ingress_busy),
        .st_rx_packet     (st_rx_packet),
        .st_rx_mac_error  (st_rx_mac_error),
        .st_discarded_beat(st_discarded_beat)
    );

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------
    wire              prs_valid;
    wire [511:0]      prs_data;
    wire [63:0]       prs_keep;
    wire              prs_sop;
    wire              prs_eop;
    wire              prs_err;
    wire [DESC_W-1:0] prs_desc;
    wire              prs_busy;
    wire              st_not_gtp;

    gfr_parser u_parser (
        .clk        (core_clk),
        .rst        (core_rst[RST_PARSER]),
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

    // ------------------------------------------------------------------------
    // Aligner
    // ------------------------------------------------------------------------
    wire              aln_valid;
    wire [511:0]      aln_data;
    wire [63:0]       aln_keep;
    wire              aln_sop;
    wire              aln_eop;
    wire              aln_err;
    wire [DESC_W-1:0] aln_desc;
    wire              aln_busy;

    gfr_aligner u_aligner (
        .clk       (core_clk),
        .rst       (core_rst[RST_ALIGNER]),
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
    // Fragment reassembler
    // ------------------------------------------------------------------------
    wire         rsm_valid;
    wire [511:0] rsm_data;
    wire [63:0]  rsm_keep;
    wire         rsm_sop;
    wire         rsm_eop;
    wire         rsm_err;
    wire         rsm_lookup;
    wire [31:0]  rsm_teid;
    wire [5:0]   rsm_qfi;
    wire [15:0]  rsm_flags;
    wire         st_reasm_done;
    wire         st_piece_replayed;
    wire         st_frag_passed;
    wire [5:0]   contexts_used;
    wire [7:0]   chunks_free;

    gfr_reasm #(
        .REASM_CONTEXTS (REASM_CONTEXTS)
    ) u_reasm (
        .clk               (core_clk),
        .rst               (core_rst[RST_REASM]),
        .in_valid          (aln_valid),
        .in_data           (aln_data),
        .in_keep           (aln_keep),
        .in_sop            (aln_sop),
        .in_eop            (aln_eop),
        .in_err            (aln_err),
        .in_desc           (aln_desc),
        .head_hold         (head_hold),
        .replay_block      (replay_block),
        .timeout_units     (timeout_units),
        .out_valid         (rsm_valid),
        .out_data          (rsm_data),
        .out_keep          (rsm_keep),
        .out_sop           (rsm_sop),
        .out_eop           (rsm_eop),
        .out_err           (rsm_err),
        .out_lookup        (rsm_lookup),
        .out_teid          (rsm_teid),
        .out_qfi           (rsm_qfi),
        .out_flags         (rsm_flags),
        .reasm_busy        (reasm_busy),
        .contexts_used     (contexts_used),
        .chunks_free       (chunks_free),
        .st_reasm_done     (st_reasm_done),
        .st_piece_replayed (st_piece_replayed),
        .st_frag_passed    (st_frag_passed)
    );

    // ------------------------------------------------------------------------
    // TEID table and update engine
    // ------------------------------------------------------------------------
    wire                  tid_valid;
    wire [511:0]          tid_data;
    wire [63:0]           tid_keep;
    wire                  tid_sop;
    wire                  tid_eop;
    wire                  tid_err;
    wire [9:0]            tid_sub;
    wire                  tid_hit;
    wire [31:0]           tid_teid;
    wire [5:0]            tid_qfi;
    wire [15:0]           tid_flags;
    wire                  teid_busy;
    wire                  lookup_next;
    wire                  upd_rd;
    wire [7:0]            upd_rd_bucket0;
    wire [7:0]            upd_rd_bucket1;
    wire                  upd_rd_valid;
    wire [127:0]          upd_rd_word0;
    wire [127:0]          upd_rd_word1;
    wire                  upd_wr;
    wire                  upd_wr_way;
    wire [7:0]            upd_wr_bucket;
    wire [127:0]          upd_wr_word;
    wire                  stash_wr;
    wire [3:0]            stash_wr_idx;
    wire [STASH_W-1:0]    stash_wr_entry;
    wire [16*STASH_W-1:0] stash_all;
    wire                  st_gpdu_hit;
    wire                  st_teid_miss;

    gfr_teid u_teid (
        .clk             (core_clk),
        .rst             (core_rst[RST_TEID]),
        .in_valid        (rsm_valid),
        .in_data         (rsm_data),
        .in_keep         (rsm_keep),
        .in_sop          (rsm_sop),
        .in_eop          (rsm_eop),
        .in_err          (rsm_err),
        .in_lookup       (rsm_lookup),
        .in_teid         (rsm_teid),
        .in_qfi          (rsm_qfi),
        .in_flags        (rsm_flags),
        .out_valid       (tid_valid),
        .out_data        (tid_data),
        .out_keep        (tid_keep),
        .out_sop         (tid_sop),
        .out_eop         (tid_eop),
        .out_err         (tid_err),
        .out_sub         (tid_sub),
        .out_hit         (tid_hit),
        .out_teid        (tid_teid),
        .out_qfi         (tid_qfi),
        .out_flags       (tid_flags),
        .busy            (teid_busy),
        .lookup_next     (lookup_next),
        .upd_rd          (upd_rd),
        .upd_rd_bucket0  (upd_rd_bucket0),
        .upd_rd_bucket1  (upd_rd_bucket1),
        .upd_rd_valid    (upd_rd_valid),
        .upd_rd_word0    (upd_rd_word0),
        .upd_rd_word1    (upd_rd_word1),
        .upd_wr          (upd_wr),
        .upd_wr_way      (upd_wr_way),
        .upd_wr_bucket   (upd_wr_bucket),
        .upd_wr_word     (upd_wr_word),
        .stash_wr        (stash_wr),
        .stash_wr_idx    (stash_wr_idx),
        .stash_wr_entry  (stash_wr_entry),
        .stash_all       (stash_all),
        .sweep_done      (teid_sweep_done),
        .st_gpdu_hit     (st_gpdu_hit),
        .st_teid_miss    (st_teid_miss)
    );

    wire       st_create_ok;
    wire       st_create_rejected;
    wire       st_modify_miss;
    wire       st_delete_miss;
    wire       st_event_bad;
    wire [4:0] stash_count;
    wire [4:0] stash_peak;

    gfr_update u_update (
        .clk                (core_clk),
        .rst                (core_rst[RST_UPDATE]),
        .cp_clk             (cp_clk_t),
        .cp_rst             (cp_rst),
        .cp_rst_core        (cp_rst_core),
        .core_rst_cp        (core_rst_cp),
        .sweep_done         (sweep_done),
        .cp_data            (cp_data),
        .cp_valid           (cp_valid),
        .cp_ready           (cp_ready),
        .lookup_next        (lookup_next),
        .upd_rd             (upd_rd),
        .upd_rd_bucket0     (upd_rd_bucket0),
        .upd_rd_bucket1     (upd_rd_bucket1),
        .upd_rd_valid       (upd_rd_valid),
        .upd_rd_word0       (upd_rd_word0),
        .upd_rd_word1       (upd_rd_word1),
        .upd_wr             (upd_wr),
        .upd_wr_way         (upd_wr_way),
        .upd_wr_bucket      (upd_wr_bucket),
        .upd_wr_word        (upd_wr_word),
        .stash_wr           (stash_wr),
        .stash_wr_idx       (stash_wr_idx),
        .stash_wr_entry     (stash_wr_entry),
        .stash_all          (stash_all),
        .stash_count        (stash_count),
        .stash_peak         (stash_peak),
        .st_create_ok       (st_create_ok),
        .st_create_rejected (st_create_rejected),
        .st_modify_miss     (st_modify_miss),
        .st_delete_miss     (st_delete_miss),
        .st_event_bad       (st_event_bad)
    );

    // ------------------------------------------------------------------------
    // Egress and subscriber records
    // ------------------------------------------------------------------------
    wire        rec_upd;
    wire [9:0]  rec_upd_sub;
    wire [15:0] rec_upd_bytes;
    wire        st_tx_packet;

    gfr_egress u_egress (
        .clk           (core_clk),
        .rst           (core_rst[RST_EGRESS]),
        .rst_port      (core_rst_port),
        .por           (core_por),
        .in_valid      (tid_valid),
        .in_data       (tid_data),
        .in_keep       (tid_keep),
        .in_sop        (tid_sop),
        .in_eop        (tid_eop),
        .in_err        (tid_err),
        .in_sub        (tid_sub),
        .in_hit        (tid_hit),
        .in_teid       (tid_teid),
        .in_qfi        (tid_qfi),
        .in_flags      (tid_flags),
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

    wire        rec_rd_req;
    wire [9:0]  rec_rd_idx;
    wire        rec_rd_ack;
    wire [63:0] rec_rd_data;

    gfr_record u_record (
        .clk           (core_clk),
        .rst           (core_rst[RST_RECORD]),
        .rec_upd       (rec_upd),
        .rec_upd_sub   (rec_upd_sub),
        .rec_upd_bytes (rec_upd_bytes),
        .rec_rd_req    (rec_rd_req),
        .rec_rd_idx    (rec_rd_idx),
        .rec_rd_ack    (rec_rd_ack),
        .rec_rd_data   (rec_rd_data),
        .sweep_done    (rec_sweep_done)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    wire pipe_busy = ingress_busy | prs_busy | aln_busy | reasm_busy | teid_busy | egress_busy;

    gfr_regs u_regs (
        .clk                (core_clk),
        .rst                (core_rst[RST_REGS]),
        .por                (core_por),
        .reg_clk            (reg_clk_t),
        .reg_rst            (reg_rst),
        .reg_rst_core       (reg_rst_core),
        .core_rst_reg       (core_rst_reg),
        .reg_por            (reg_por),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_ack            (reg_ack),
        .sweep_done         (sweep_done),
        .pipe_busy          (pipe_busy),
        .rate_sel           (rate_sel),
        .rate_leg_a_on      (rate_leg_a_on),
        .rate_leg_b_on      (rate_leg_b_on),
        .rate_hold          (rate_hold),
        .replay_block       (replay_block),
        .timeout_units      (timeout_units),
        .rec_rd_req         (rec_rd_req),
        .rec_rd_idx         (rec_rd_idx),
        .rec_rd_ack         (rec_rd_ack),
        .rec_rd_data        (rec_rd_data),
        .stash_count        (stash_count),
        .stash_peak         (stash_peak),
        .contexts_used      (contexts_used),
        .chunks_free        (chunks_free),
        .st_rx_packet       (st_rx_packet),
        .st_tx_packet       (st_tx_packet),
        .st_gpdu_hit        (st_gpdu_hit),
        .st_teid_miss       (st_teid_miss),
        .st_not_gtp         (st_not_gtp),
        .st_rx_mac_error    (st_rx_mac_error),
        .st_reasm_done      (st_reasm_done),
        .st_piece_replayed  (st_piece_replayed),
        .st_frag_passed     (st_frag_passed),
        .st_create_ok       (st_create_ok),
        .st_create_rejected (st_create_rejected),
        .st_modify_miss     (st_modify_miss),
        .st_delete_miss     (st_delete_miss),
        .st_event_bad       (st_event_bad),
        .st_discarded_beat  (st_discarded_beat)
    );

endmodule
