// ============================================================================
// gfr_regs_core.v : core registers, counters and rate sequencer
// ============================================================================

module gfr_regs_core (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,
    input  wire        reg_rst,
    input  wire        access_toggle,
    input  wire        access_we,
    input  wire [13:0] access_addr,
    input  wire [15:0] access_wdata,
    output reg         done_toggle,
    output reg  [31:0] done_rdata,
    input  wire        rate_request,
    input  wire        sweep_done,
    input  wire        pipe_busy,
    output reg         rate_sel,
    output reg         rate_hold,
    output reg  [15:0] timeout_units,
    output reg         rec_rd_req,
    output wire [9:0]  rec_rd_idx,
    input  wire        rec_rd_ack,
    input  wire [63:0] rec_rd_data,
    input  wire [4:0]  stash_count,
    input  wire [4:0]  stash_peak,
    input  wire [5:0]  contexts_used,
    input  wire [7:0]  chunks_free,
    input  wire [14:0] stat_pulse
);

    localparam [13:0] A_RESUME  = 14'h0002;
    localparam [13:0] A_TIMEOUT = 14'h0040;
    localparam [13:0] A_STATUS  = 14'h0041;
    localparam [13:0] A_COUNTER = 14'h0044;

    localparam [1:0] S_IDLE   = 2'd0;
    localparam [1:0] S_EXEC   = 2'd1;
    localparam [1:0] S_RECORD = 2'd2;
    localparam [1:0] S_DONE   = 2'd3;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    wire access_seen;
    wire request_seen;

    gfr_sync #(.WIDTH(2)) u_sync (
        .clk (clk),
        .d   ({access_toggle, rate_request}),
        .q   ({access_seen, request_seen})
    );

    // ------------------------------------------------------------------------
    // Access capture
    // ------------------------------------------------------------------------
    // A register reset on the reg side also clears this side of the
    // handshake, and core accesses wait for the table sweep.
    wire link_rst = rst | reg_rst;

    reg [1:0]  state;
    reg        cap_we;
    reg [13:0] cap_addr;
    reg [15:0] cap_wdata;

    wire start = (state == S_IDLE) & sweep_done & (access_seen != done_toggle);

    always @(posedge clk) begin
        if (start) begin
            cap_we    <= access_we;
            cap_addr  <= access_addr;
            cap_wdata <= access_wdata;
        end
    end

    wire record_window = (cap_addr[13:11] == 3'b001);
    wire record_low    = record_window & ~cap_addr[0];
    wire write_timeout = (state == S_EXEC) & cap_we & (cap_addr == A_TIMEOUT);
    wire write_resume  = (state == S_EXEC) & cap_we & (cap_addr == A_RESUME) & cap_wdata[0];

    assign rec_rd_idx = cap_addr[10:1];

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    reg [14:0]     stat_q;
    reg [15*32-1:0] counters;
    integer         index;
    integer         slot;

    always @(posedge clk) begin
        if (rst)
            stat_q <= 15'd0;
        else
            stat_q <= stat_pulse;
    end

    always @(posedge clk) begin
        for (index = 0; index < 15; index = index + 1) begin
            if (rst)
                counters[32*index +: 32] <= 32'd0;
            else if (stat_q[index])
                counters[32*index +: 32] <= counters[32*index +: 32] + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read select
    // ------------------------------------------------------------------------
    reg [31:0] record_high;
    reg [31:0] read_value;

    wire [31:0] status = {chunks_free, 2'd0, contexts_used, 3'd0, stash_peak, 3'd0, stash_count};

    always @(*) begin
        read_value = 32'd0;
        read_value = read_value | ({32{cap_addr == A_TIMEOUT}} & {16'd0, timeout_units});
        read_value = read_value | ({32{cap_addr == A_STATUS}} & status);
        read_value = read_value | ({32{record_window & cap_addr[0]}} & record_high);
        for (slot = 0; slot < 15; slot = slot + 1)
            read_value = read_value | ({32{cap_addr == A_COUNTER + slot[13:0]}} & counters[32*slot +: 32]);
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (link_rst) begin
            state       <= S_IDLE;
            done_toggle <= 1'b0;
            rec_rd_req  <= 1'b0;
        end else begin
            rec_rd_req <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (start)
                        state <= S_EXEC;
                end
                S_EXEC: begin
                    if (record_low && !cap_we) begin
                        state      <= S_RECORD;
                        rec_rd_req <= 1'b1;
                    end else begin
                        state <= S_DONE;
                    end
                end
                S_RECORD: begin
                    if (rec_rd_ack)
                        state <= S_DONE;
                end
                default: begin
                    state       <= S_IDLE;
                    done_toggle <= ~done_toggle;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == S_EXEC)
            done_rdata <= read_value;
        else if (state == S_RECORD && rec_rd_ack)
            done_rdata <= rec_rd_data[31:0];
    end

    // Only the upper half of the captured record is ever read back, so the
    // lower half is returned directly and not held.
    always @(posedge clk) begin
        if (rst)
            record_high <= 32'd0;
        else if (state == S_RECORD && rec_rd_ack)
            record_high <= rec_rd_data[63:32];
    end

    always @(posedge clk) begin
        if (rst)
            timeout_units <= 16'h1000;
        else if (write_timeout)
            timeout_units <= cap_wdata;
    end

    // ------------------------------------------------------------------------
    // Rate switch
    // ------------------------------------------------------------------------
    // The select changes only after the pipeline has been seen empty for 16
    // cycles, which covers the beats accepted while tready was falling.
    reg       busy_q;
    reg [3:0] quiet_cycles;

    wire switch_wanted = (request_seen != rate_sel);

    always @(posedge clk) begin
        busy_q <= pipe_busy;
    end

    always @(posedge clk) begin
        if (rst || !rate_hold || !switch_wanted || busy_q)
            quiet_cycles <= 4'd0;
        else
            quiet_cycles <= quiet_cycles + 4'd1;
    end

    always @(posedge clk) begin
        if (por)
            rate_sel <= 1'b0;
        else if (!rst && quiet_cycles == 4'hF)
            rate_sel <= request_seen;
    end

    // The hold outlives a core reset, because the neighbours may still run
    // at the old rate until software writes RESUME.
    always @(posedge clk) begin
        if (por)
            rate_hold <= 1'b0;
        else if (switch_wanted)
            rate_hold <= 1'b1;
        else if (write_resume)
            rate_hold <= 1'b0;
    end

endmodule
