// ============================================================================
// gfr_regs.v : register file across reg_clk and core_clk
// ============================================================================

module gfr_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        reg_rst_core,
    input  wire        core_rst_reg,
    input  wire        reg_por,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,
    input  wire        sweep_done,
    input  wire        pipe_busy,
    output wire        rate_sel,
    input  wire        rate_leg_a_on,
    input  wire        rate_leg_b_on,
    output wire        rate_hold,
    output wire        replay_block,
    output wire [15:0] timeout_units,
    output wire        rec_rd_req,
    output wire [9:0]  rec_rd_idx,
    input  wire        rec_rd_ack,
    input  wire [63:0] rec_rd_data,
    input  wire [4:0]  stash_count,
    input  wire [4:0]  stash_peak,
    input  wire [5:0]  contexts_used,
    input  wire [7:0]  chunks_free,
    input  wire        st_rx_packet,
    input  wire        st_tx_packet,
    input  wire        st_gpdu_hit,
    input  wire        st_teid_miss,
    input  wire        st_not_gtp,
    input  wire        st_rx_mac_error,
    input  wire        st_reasm_done,
    input  wire        st_piece_replayed,
    input  wire        st_frag_passed,
    input  wire        st_create_ok,
    input  wire        st_create_rejected,
    input  wire        st_modify_miss,
    input  wire        st_delete_miss,
    input  wire        st_event_bad,
    input  wire        st_discarded_beat
);

    // ------------------------------------------------------------------------
    // Crossing between the halves
    // ------------------------------------------------------------------------
    wire        access_toggle;
    wire        access_we;
    wire [13:0] access_addr;
    wire [15:0] access_wdata;
    wire        done_toggle;
    wire [31:0] done_rdata;
    wire        rate_request;

    // ------------------------------------------------------------------------
    // reg_clk side
    // ------------------------------------------------------------------------
    gfr_regs_port u_port (
        .clk           (reg_clk),
        .rst           (reg_rst),
        .core_rst      (core_rst_reg),
        .por           (reg_por),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .access_toggle (access_toggle),
        .access_we     (access_we),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .done_toggle   (done_toggle),
        .done_rdata    (done_rdata),
        .rate_request  (rate_request),
        .rate_hold     (rate_hold),
        .rate_leg_a_on (rate_leg_a_on),
        .rate_leg_b_on (rate_leg_b_on)
    );

    // ------------------------------------------------------------------------
    // core_clk side
    // ------------------------------------------------------------------------
    // Counter order follows the register map from RX_PACKETS upwards.
    wire [14:0] stat_pulse = {
        st_discarded_beat,
        st_event_bad,
        st_delete_miss,
        st_modify_miss,
        st_create_rejected,
        st_create_ok,
        st_frag_passed,
        st_piece_replayed,
        st_reasm_done,
        st_rx_mac_error,
        st_not_gtp,
        st_teid_miss,
        st_gpdu_hit,
        st_tx_packet,
        st_rx_packet
    };

    gfr_regs_core u_core (
        .clk           (clk),
        .rst           (rst),
        .por           (por),
        .reg_rst       (reg_rst_core),
        .access_toggle (access_toggle),
        .access_we     (access_we),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .done_toggle   (done_toggle),
        .done_rdata    (done_rdata),
        .rate_request  (rate_request),
        .sweep_done    (sweep_done),
        .pipe_busy     (pipe_busy),
        .rate_sel      (rate_sel),
        .rate_hold     (rate_hold),
        .timeout_units (timeout_units),
        .rec_rd_req    (rec_rd_req),
        .rec_rd_idx    (rec_rd_idx),
        .rec_rd_ack    (rec_rd_ack),
        .rec_rd_data   (rec_rd_data),
        .stash_count   (stash_count),
        .stash_peak    (stash_peak),
        .contexts_used (contexts_used),
        .chunks_free   (chunks_free),
        .stat_pulse    (stat_pulse)
    );

    assign replay_block = rate_hold;

endmodule
