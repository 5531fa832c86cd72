// ============================================================================
// gfr_record_bank.v : one record macro and its update loop
// ============================================================================

module gfr_record_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        sweep,
    input  wire [7:0]  sweep_word,
    input  wire        issue,
    input  wire        issue_count,
    input  wire [7:0]  issue_word,
    input  wire        issue_half,
    input  wire [15:0] issue_bytes,
    output wire        read_valid,
    output wire [63:0] read_data
);

    // ------------------------------------------------------------------------
    // Slot pipeline
    // ------------------------------------------------------------------------
    // Stage 0 reads on an even cycle, stage 1 registers the macro output,
    // stage 2 adds and stage 3 writes on the following odd cycle.
    reg        s0_valid;
    reg        s0_count;
    reg [7:0]  s0_word;
    reg        s0_half;
    reg [15:0] s0_bytes;

    reg        s1_valid;
    reg        s1_count;
    reg [7:0]  s1_word;
    reg        s1_half;
    reg [15:0] s1_bytes;

    reg        s2_valid;
    reg        s2_count;
    reg [7:0]  s2_word;
    reg        s2_half;
    reg [15:0] s2_bytes_low;
    reg [15:0] s2_bytes_high;
    reg        s2_packet_low;
    reg        s2_packet_high;
    reg        s2_forward_low;
    reg        s2_forward_high;

    reg [127:0] read_word;
    reg [127:0] write_data;
    reg [7:0]   write_word;
    reg         write_known;
    reg         s3_write;

    always @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_write <= 1'b0;
        end else begin
            s0_valid <= issue;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_write <= s2_valid & s2_count;
        end
    end

    always @(posedge clk) begin
        s0_count <= issue_count;
        s0_word  <= issue_word;
        s0_half  <= issue_half;
        s0_bytes <= issue_bytes;

        s1_count <= s0_count;
        s1_word  <= s0_word;
        s1_half  <= s0_half;
        s1_bytes <= s0_bytes;

        s2_count <= s1_count;
        s2_word  <= s1_word;
        s2_half  <= s1_half;
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    // The sweep writes write_data, which reset clears and no update loads
    // until the sweep has ended.
    wire         macro_ce   = sweep | s0_valid | s3_write;
    wire         macro_we   = sweep | s3_write;
    wire [7:0]   macro_addr = sweep ? sweep_word : (s3_write ? write_word : s0_word);
    wire [127:0] macro_rdata;

    gfr_sram_256x128 u_macro_wrap (
        .clk   (clk),
        .ce    (macro_ce),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (write_data),
        .rdata (macro_rdata)
    );

    always @(posedge clk) begin
        if (s1_valid)
            read_word <= macro_rdata;
    end

    // ------------------------------------------------------------------------
    // Increments and forward select
    // ------------------------------------------------------------------------
    // write_data always holds the newest contents of write_word, so a read of
    // that word takes it instead of the macro word, which is older when the
    // read came one slot before the write.
    wire forward = write_known & (write_word == s1_word);

    always @(posedge clk) begin
        s2_bytes_low    <= (s1_count & ~s1_half) ? s1_bytes : 16'd0;
        s2_bytes_high   <= (s1_count & s1_half) ? s1_bytes : 16'd0;
        s2_packet_low   <= s1_count & ~s1_half;
        s2_packet_high  <= s1_count & s1_half;
        s2_forward_low  <= forward;
        s2_forward_high <= forward;
    end

    // ------------------------------------------------------------------------
    // Update loop
    // ------------------------------------------------------------------------
    // One cycle from write_data through the select and the 40-bit add back to
    // write_data, so back-to-back packets of one word need no stall.
    wire [63:0] old_low  = s2_forward_low ? write_data[63:0] : read_word[63:0];
    wire [63:0] old_high = s2_forward_high ? write_data[127:64] : read_word[127:64];

    wire [39:0] new_bytes_low    = old_low[39:0] + {24'd0, s2_bytes_low};
    wire [23:0] new_packets_low  = old_low[63:40] + {23'd0, s2_packet_low};
    wire [39:0] new_bytes_high   = old_high[39:0] + {24'd0, s2_bytes_high};
    wire [23:0] new_packets_high = old_high[63:40] + {23'd0, s2_packet_high};

    always @(posedge clk) begin
        if (rst) begin
            write_data  <= 128'd0;
            write_known <= 1'b0;
        end else if (s2_valid & s2_count) begin
            write_data  <= {new_packets_high, new_bytes_high, new_packets_low, new_bytes_low};
            write_known <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (s2_valid & s2_count)
            write_word <= s2_word;
    end

    // ------------------------------------------------------------------------
    // Register read result
    // ------------------------------------------------------------------------
    assign read_valid = s2_valid & ~s2_count;
    assign read_data  = s2_half ? old_high : old_low;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(s0_valid && s3_write)) else $error("record bank: read and write in one cycle");
            assert (!(sweep && (s0_valid || s3_write))) else $error("record bank: access during sweep");
        end
    end

endmodule
