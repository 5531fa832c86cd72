// ============================================================================
// gfr_egress.v : analytics port registers and record updates
// ============================================================================

module gfr_egress (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_port,
    input  wire         por,
    input  wire         in_valid,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_keep,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire         in_err,
    input  wire [9:0]   in_sub,
    input  wire         in_hit,
    input  wire [31:0]  in_teid,
    input  wire [5:0]   in_qfi,
    input  wire [15:0]  in_flags,
    output reg  [511:0] m_axis_tdata,
    output reg  [63:0]  m_axis_tkeep,
    output reg  [63:0]  m_axis_tuser,
    output reg          m_axis_tlast,
    output reg          m_axis_tvalid,
    output reg          rec_upd,
    output reg  [9:0]   rec_upd_sub,
    output reg  [15:0]  rec_upd_bytes,
    output wire         egress_busy,
    output reg          st_tx_packet
);

`include "gfr_params.vh"

    // ------------------------------------------------------------------------
    // Packet descriptor
    // ------------------------------------------------------------------------
    // The descriptor is valid with sop, so it is held for the later beats.
    reg        held_hit;
    reg [9:0]  held_sub;
    reg [5:0]  held_qfi;
    reg [31:0] held_teid;
    reg [7:0]  held_flags;

    always @(posedge clk) begin
        if (in_valid & in_sop) begin
            held_hit   <= in_hit;
            held_sub   <= in_sub;
            held_qfi   <= in_qfi;
            held_teid  <= in_teid;
            held_flags <= in_flags[7:0];
        end
    end

    wire        beat_hit   = in_sop ? in_hit : held_hit;
    wire [9:0]  beat_sub   = (in_sop ? in_sub : held_sub) & {10{beat_hit}};
    wire [5:0]  beat_qfi   = in_sop ? in_qfi : held_qfi;
    wire [31:0] beat_teid  = in_sop ? in_teid : held_teid;
    wire [7:0]  beat_flags = in_sop ? in_flags[7:0] : held_flags;
    wire        beat_error = in_eop & in_err;

    wire [63:0] beat_user = {6'd0, 1'b0, beat_error, beat_flags, beat_teid, beat_qfi, beat_sub};

    // ------------------------------------------------------------------------
    // Open packet and truncation
    // ------------------------------------------------------------------------
    // A packet left open at the port by a core reset is closed by one
    // truncated beat in the second cycle after the reset. out_pkt and
    // truncate_pending survive a core reset and clear only on power-on.
    reg       out_pkt;
    reg       truncate_pending;
    reg [7:0] truncate_lane;

    always @(posedge clk) begin
        if (por)
            truncate_pending <= 1'b0;
        else if (rst)
            truncate_pending <= out_pkt;
        else
            truncate_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            truncate_lane <= 8'd0;
        else
            truncate_lane <= {8{truncate_pending}};
    end

    // out_pkt follows exactly the beats that the port registers load, so it
    // takes the same reset terms as m_axis_tvalid.
    wire port_running = ~rst & ~rst_port;

    always @(posedge clk) begin
        if (por)
            out_pkt <= 1'b0;
        else if (port_running && truncate_lane[0])
            out_pkt <= 1'b0;
        else if (port_running && in_valid)
            out_pkt <= ~in_eop;
    end

    localparam [63:0] TRUNCATED_KEEP = 64'h1;
    localparam [63:0] TRUNCATED_USER = (64'd1 << (48 + F_TRUNCATED)) | (64'd1 << (48 + F_MAC_ERROR));

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    integer lane;

    always @(posedge clk) begin
        if (rst | rst_port)
            m_axis_tvalid <= 1'b0;
        else
            m_axis_tvalid <= in_valid | truncate_lane[0];
    end

    always @(posedge clk) begin
        m_axis_tlast <= in_eop | truncate_lane[0];
        for (lane = 0; lane < 8; lane = lane + 1) begin
            m_axis_tdata[64*lane +: 64] <= in_data[64*lane +: 64] & {64{~truncate_lane[lane]}};
            m_axis_tkeep[8*lane +: 8]   <= truncate_lane[lane] ? TRUNCATED_KEEP[8*lane +: 8] : in_keep[8*lane +: 8];
            m_axis_tuser[8*lane +: 8]   <= truncate_lane[lane] ? TRUNCATED_USER[8*lane +: 8] : beat_user[8*lane +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Byte count
    // ------------------------------------------------------------------------
    // tkeep is a run of ones from byte 0, so bit j of the count is set where
    // the run ends inside the upper half of an aligned block of 2^(j+1) bytes.
    reg [6:0] keep_count;
    integer   bit_index;
    integer   block;

    always @(*) begin
        keep_count    = 7'd0;
        keep_count[6] = in_keep[63];
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
            for (block = 0; block < (64 >> (bit_index + 1)); block = block + 1) begin
                keep_count[bit_index] = keep_count[bit_index]
                    | (in_keep[block * (2 << bit_index) + (1 << bit_index) - 1]
                       & ~in_keep[(block + 1) * (2 << bit_index) - 1]);
            end
        end
    end

    reg       count_valid;
    reg       count_sop;
    reg       count_eop;
    reg       count_record;
    reg [9:0] count_sub;
    reg [6:0] count_bytes;

    always @(posedge clk) begin
        if (rst)
            count_valid <= 1'b0;
        else
            count_valid <= in_valid;
    end

    always @(posedge clk) begin
        count_sop    <= in_sop;
        count_eop    <= in_eop;
        count_record <= beat_hit & ~in_err;
        count_sub    <= beat_sub;
        count_bytes  <= keep_count;
    end

    // ------------------------------------------------------------------------
    // Record update
    // ------------------------------------------------------------------------
    reg  [15:0] packet_bytes;
    wire [15:0] packet_total = (count_sop ? 16'd0 : packet_bytes) + {9'd0, count_bytes};

    always @(posedge clk) begin
        if (count_valid)
            packet_bytes <= packet_total;
    end

    always @(posedge clk) begin
        if (rst)
            rec_upd <= 1'b0;
        else
            rec_upd <= count_valid & count_eop & count_record;
    end

    always @(posedge clk) begin
        if (count_valid & count_eop) begin
            rec_upd_sub   <= count_sub;
            rec_upd_bytes <= packet_total;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    assign egress_busy = m_axis_tvalid | count_valid | rec_upd | out_pkt | truncate_pending | truncate_lane[0];

    always @(posedge clk) begin
        if (rst)
            st_tx_packet <= 1'b0;
        else
            st_tx_packet <= in_valid & in_sop;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg sop_last;

    always @(posedge clk) begin
        if (rst)
            sop_last <= 1'b0;
        else
            sop_last <= in_valid & in_sop;
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(in_valid && in_sop && sop_last)) else $error("egress: packet starts one cycle apart");
            assert (!(in_valid && truncate_lane[0])) else $error("egress: beat during the truncated beat");
        end
    end

endmodule
