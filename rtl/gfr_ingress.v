// ============================================================================
// gfr_ingress.v : MAC port registers, skid buffer and packet spacing
// ============================================================================

module gfr_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_port,
    input  wire         por,
    input  wire         sweep_done,
    input  wire         rate_hold,
    input  wire         head_hold,

    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire         ing_valid,
    output wire [511:0] ing_data,
    output wire [63:0]  ing_keep,
    output wire         ing_sop,
    output wire         ing_eop,
    output wire         ing_err,

    output wire         ingress_busy,
    output reg          st_rx_packet,
    output reg          st_rx_mac_error,
    output reg          st_discarded_beat
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    // No logic sits between a port and these flops. port_ready is the value
    // s_axis_tready had at the edge that loaded them, so port_valid and
    // port_ready together mark a completed transfer.
    reg [511:0] port_data;
    reg [63:0]  port_keep;
    reg         port_user;
    reg         port_last;
    reg         port_valid;
    reg         port_ready;
    reg         ready_q;

    always @(posedge clk) begin
        port_data  <= s_axis_tdata;
        port_keep  <= s_axis_tkeep;
        port_user  <= s_axis_tuser;
        port_last  <= s_axis_tlast;
        port_valid <= s_axis_tvalid;
        port_ready <= s_axis_tready;
    end

    // The port's reset copy is registered, so ready falls at the second edge
    // of a core reset. A beat taken at the first edge is dropped with its frame.
    assign s_axis_tready = ready_q & ~rst_port;

    wire accepted = port_valid & port_ready;

    // ------------------------------------------------------------------------
    // Packet framing at the port
    // ------------------------------------------------------------------------
    // in_pkt follows the MAC's framing through a core reset, so the tail of a
    // packet cut by the reset is recognized and dropped afterwards.
    reg  in_pkt;
    reg  discard;
    wire in_pkt_next = accepted ? ~port_last : in_pkt;
    wire port_sop    = ~in_pkt;
    wire take        = accepted & ~discard & ~rst;

    always @(posedge clk) begin
        if (por)
            in_pkt <= 1'b0;
        else
            in_pkt <= in_pkt_next;
    end

    always @(posedge clk) begin
        if (rst)
            discard <= in_pkt_next;
        else if (accepted & port_last)
            discard <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------
    reg [511:0] skid_data [0:1];
    reg [63:0]  skid_keep [0:1];
    reg         skid_sop  [0:1];
    reg         skid_eop  [0:1];
    reg         skid_err  [0:1];
    reg [1:0]   skid_count;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    reg         out_full;
    reg [511:0] out_data;
    reg [63:0]  out_keep;
    reg         out_sop;
    reg         out_eop;
    reg         out_err;

    // Next beat, from the skid head or straight from the port registers
    wire         source_valid = (skid_count != 2'd0) | take;
    wire [511:0] source_data  = (skid_count != 2'd0) ? skid_data[0] : port_data;
    wire [63:0]  source_keep  = (skid_count != 2'd0) ? skid_keep[0] : port_keep;
    wire         source_sop   = (skid_count != 2'd0) ? skid_sop[0]  : port_sop;
    wire         source_eop   = (skid_count != 2'd0) ? skid_eop[0]  : port_last;
    wire         source_err   = (skid_count != 2'd0) ? skid_err[0]  : port_user;

    // A first beat leaves only when its second beat is already here, so the
    // first two beats of a packet are on consecutive cycles downstream and
    // the parser sees both in one window.
    wire out_release = out_full & (~out_sop | out_eop | source_valid);
    wire out_free    = ~out_full | out_release;

    // Packet spacing: one idle cycle after a one-beat packet
    wire spacing_ok  = ~(source_sop & out_full & out_sop);

    wire load = ~head_hold & out_free & source_valid & spacing_ok;
    wire pop  = load & (skid_count != 2'd0);
    wire push = take & ~(load & (skid_count == 2'd0));

    wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (rst)
            skid_count <= 2'd0;
        else
            skid_count <= skid_count_next;
    end

    always @(posedge clk) begin
        if (pop & push & (skid_count == 2'd1)) begin
            skid_data[0] <= port_data;
            skid_keep[0] <= port_keep;
            skid_sop[0]  <= port_sop;
            skid_eop[0]  <= port_last;
            skid_err[0]  <= port_user;
        end else if (pop) begin
            skid_data[0] <= skid_data[1];
            skid_keep[0] <= skid_keep[1];
            skid_sop[0]  <= skid_sop[1];
            skid_eop[0]  <= skid_eop[1];
            skid_err[0]  <= skid_err[1];
        end else if (push & (skid_count == 2'd0)) begin
            skid_data[0] <= port_data;
            skid_keep[0] <= port_keep;
            skid_sop[0]  <= port_sop;
            skid_eop[0]  <= port_last;
            skid_err[0]  <= port_user;
        end
    end

    always @(posedge clk) begin
        if (push & (skid_count_next == 2'd2)) begin
            skid_data[1] <= port_data;
            skid_keep[1] <= port_keep;
            skid_sop[1]  <= port_sop;
            skid_eop[1]  <= port_last;
            skid_err[1]  <= port_user;
        end
    end

    always @(posedge clk) begin
        if (rst)
            out_full <= 1'b0;
        else if (~head_hold)
            out_full <= load | (out_full & ~out_release);
    end

    // Flags are reset so that none is unknown next to a low valid
    always @(posedge clk) begin
        if (rst) begin
            out_sop <= 1'b0;
            out_eop <= 1'b0;
            out_err <= 1'b0;
        end else if (load) begin
            out_sop <= source_sop;
            out_eop <= source_eop;
            out_err <= source_err;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            out_data <= source_data;
            out_keep <= source_keep;
        end
    end

    assign ing_valid = out_release;
    assign ing_data  = out_data;
    assign ing_keep  = out_keep;
    assign ing_sop   = out_sop;
    assign ing_eop   = out_eop;
    assign ing_err   = out_err;

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // A beat can still arrive in each of the next two cycles after tready is
    // decided, and the output may not drain in either, so tready stays high
    // only if the skid has room for both. Under rate_hold an open packet is
    // let through one beat at a time, so its end is always seen before the
    // next beat is allowed and no new packet can start.
    wire room      = ({1'b0, skid_count_next} + {2'b00, ready_q}) <= 3'd1;
    wire rate_open = ~rate_hold | (in_pkt_next & ~ready_q);

    always @(posedge clk) begin
        if (rst)
            ready_q <= 1'b0;
        else
            ready_q <= sweep_done & room & rate_open;
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    assign ingress_busy = accepted | (skid_count != 2'd0) | out_full | in_pkt;

    always @(posedge clk) begin
        if (rst) begin
            st_rx_packet      <= 1'b0;
            st_rx_mac_error   <= 1'b0;
            st_discarded_beat <= 1'b0;
        end else begin
            st_rx_packet      <= take & port_sop;
            st_rx_mac_error   <= take & port_last & port_user;
            st_discarded_beat <= accepted & discard;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg last_sop;

    always @(posedge clk) begin
        if (rst)
            last_sop <= 1'b0;
        else if (~head_hold)
            last_sop <= ing_valid & ing_sop;
    end

    always @(posedge clk) begin
        if (~rst) begin
            assert (~(push & (skid_count == 2'd2) & ~pop))
                else $error("gfr_ingress: skid overflow");
            assert (~(~head_hold & ing_valid & ing_sop & last_sop))
                else $error("gfr_ingress: packet starts less than 2 cycles apart");
        end
    end

endmodule
