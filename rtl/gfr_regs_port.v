// ============================================================================
// gfr_regs_port.v : register port and local registers, reg_clk side
// ============================================================================

module gfr_regs_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_rst,
    input  wire        por,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,
    output reg         access_toggle,
    output wire        access_we,
    output wire [13:0] access_addr,
    output wire [15:0] access_wdata,
    input  wire        done_toggle,
    input  wire [31:0] done_rdata,
    output reg         rate_request,
    input  wire        rate_hold,
    input  wire        rate_leg_a_on,
    input  wire        rate_leg_b_on
);

    localparam [31:0] ID_VALUE = 32'h47465201;

    localparam [13:0] A_ID       = 14'h0000;
    localparam [13:0] A_RATE_SEL = 14'h0001;
    localparam [13:0] A_RESUME   = 14'h0002;

    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_ISSUE = 2'd1;
    localparam [1:0] S_WAIT  = 2'd2;
    localparam [1:0] S_ACK   = 2'd3;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg        req_q;
    reg        we_q;
    reg [13:0] addr_q;
    reg [15:0] wdata_q;

    always @(posedge clk) begin
        if (rst)
            req_q <= 1'b0;
        else
            req_q <= reg_req;
    end

    always @(posedge clk) begin
        we_q    <= reg_we;
        addr_q  <= reg_addr[15:2];
        wdata_q <= reg_wdata[15:0];
    end

    // The host holds the access stable until it sees reg_ack, so the input
    // registers also carry the access across to the core side.
    assign access_we    = we_q;
    assign access_addr  = addr_q;
    assign access_wdata = wdata_q;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    wire done_seen;
    wire hold_seen;
    wire leg_a_seen;
    wire leg_b_seen;

    gfr_sync #(.WIDTH(4)) u_sync (
        .clk (clk),
        .d   ({done_toggle, rate_hold, rate_leg_a_on, rate_leg_b_on}),
        .q   ({done_seen, hold_seen, leg_a_seen, leg_b_seen})
    );

    // ------------------------------------------------------------------------
    // Local registers
    // ------------------------------------------------------------------------
    // The requested rate survives a reset of either domain alone and returns
    // to pll_a only when both reset pins are low together.
    wire pending   = rate_request ? ~leg_b_seen : ~leg_a_seen;

    wire core_access = (addr_q[13:6] != 8'd0) | ((addr_q == A_RESUME) & we_q);
    wire link_rst    = rst | core_rst;

    reg [31:0] local_read;
    reg [1:0]  state;

    always @(*) begin
        case (addr_q)
            A_ID:       local_read = ID_VALUE;
            A_RATE_SEL: local_read = {28'd0, hold_seen, pending, leg_b_seen, rate_request};
            default:    local_read = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (por)
            rate_request <= 1'b0;
        else if (state == S_IDLE && req_q && !core_access && we_q && addr_q == A_RATE_SEL)
            rate_request <= wdata_q[0];
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------
    // A core access cut by a reset of either side is issued again once both
    // sides are out of reset, because the core side has lost it.
    always @(posedge clk) begin
        if (rst) begin
            state   <= S_IDLE;
            reg_ack <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (req_q && core_access) begin
                        state <= S_ISSUE;
                    end else if (req_q) begin
                        state   <= S_ACK;
                        reg_ack <= 1'b1;
                    end
                end
                S_ISSUE: begin
                    if (!link_rst)
                        state <= S_WAIT;
                end
                S_WAIT: begin
                    if (link_rst) begin
                        state <= S_ISSUE;
                    end else if (done_seen == access_toggle) begin
                        state   <= S_ACK;
                        reg_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!req_q) begin
                        state   <= S_IDLE;
                        reg_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (link_rst)
            access_toggle <= 1'b0;
        else if (state == S_ISSUE)
            access_toggle <= ~access_toggle;
    end

    always @(posedge clk) begin
        if (state == S_IDLE && req_q && !core_access)
            reg_rdata <= local_read;
        else if (state == S_WAIT && done_seen == access_toggle)
            reg_rdata <= done_rdata;
    end

endmodule
