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
    // stage 2 selects the newest copy and adds the low bytes, stage 3 carries
    // into the high bytes and the packet count, and the result is written on
    // the second odd cycle after stage 3.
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
    reg        s2_newest_low;
    reg        s2_newest_high;
    reg        s2_older_low;
    reg        s2_older_high;

    reg        s3_load;
    reg [7:0]  s3_word;
    reg [15:0] s3_bytes_low;
    reg [15:0] s3_bytes_high;
    reg        s3_carry_low;
    reg        s3_carry_high;
    reg        s3_packet_low;
    reg        s3_packet_high;
    reg [47:0] s3_upper_low;
    reg [47:0] s3_upper_high;

    reg         write_wait;
    reg         write_now;

    always @(posedge clk) begin
        if (rst) begin
            s0_valid   <= 1'b0;
            s1_valid   <= 1'b0;
            s2_valid   <= 1'b0;
            s3_load    <= 1'b0;
            write_wait <= 1'b0;
            write_now  <= 1'b0;
        end else begin
            s0_valid   <= issue;
            s1_valid   <= s0_valid;
            s2_valid   <= s1_valid;
            s3_load    <= s2_valid & s2_count;
            write_wait <= s3_load;
            write_now  <= write_wait;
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
    // Results in flight
    // ------------------------------------------------------------------------
    // newest_data holds the last result and older_data the one before it.
    // Each stays until the next result arrives, and newest_data is what the
    // macro writes.
    reg [127:0] newest_data;
    reg [7:0]   newest_word;
    reg         newest_known;
    reg [127:0] older_data;
    reg [7:0]   older_word;
    reg         older_known;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    // The sweep writes newest_data, which reset clears and no update loads
    // until the sweep has ended.
    wire         macro_ce   = sweep | s0_valid | write_now;
    wire         macro_we   = sweep | write_now;
    wire [7:0]   macro_addr = sweep ? sweep_word : (write_now ? newest_word : s0_word);
    wire [127:0] macro_rdata;

    gfr_sram_256x128 u_macro_wrap (
        .clk   (clk),
        .ce    (macro_ce),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (newest_data),
        .rdata (macro_rdata)
    );

    reg [127:0] read_word;

    always @(posedge clk) begin
        if (s1_valid)
            read_word <= macro_rdata;
    end

    // ------------------------------------------------------------------------
    // Forward select
    // ------------------------------------------------------------------------
    // A read misses the writes of the two results before it, so stage 2 takes
    // the newest of them that holds its word. The compare looks at the
    // holding registers as they will be in stage 2, one load later.
    wire       next_newest_known = s3_load ? 1'b1 : newest_known;
    wire [7:0] next_newest_word  = s3_load ? s3_word : newest_word;
    wire       next_older_known  = s3_load ? newest_known : older_known;
    wire [7:0] next_older_word   = s3_load ? newest_word : older_word;

    wire take_newest = next_newest_known & (next_newest_word == s1_word);
    wire take_older  = ~take_newest & next_older_known & (next_older_word == s1_word);

    always @(posedge clk) begin
        s2_bytes_low   <= (s1_count & ~s1_half) ? s1_bytes : 16'd0;
        s2_bytes_high  <= (s1_count & s1_half) ? s1_bytes : 16'd0;
        s2_packet_low  <= s1_count & ~s1_half;
        s2_packet_high <= s1_count & s1_half;
        s2_newest_low  <= take_newest;
        s2_newest_high <= take_newest;
        s2_older_low   <= take_older;
        s2_older_high  <= take_older;
    end

    wire [63:0] old_low  = s2_newest_low ? newest_data[63:0] : (s2_older_low ? older_data[63:0] : read_word[63:0]);
    wire [63:0] old_high = s2_newest_high ? newest_data[127:64] : (s2_older_high ? older_data[127:64] : read_word[127:64]);

    // ------------------------------------------------------------------------
    // Low byte add
    // ------------------------------------------------------------------------
    wire [16:0] sum_low  = {1'b0, old_low[15:0]} + {1'b0, s2_bytes_low};
    wire [16:0] sum_high = {1'b0, old_high[15:0]} + {1'b0, s2_bytes_high};

    always @(posedge clk) begin
        s3_word        <= s2_word;
        s3_bytes_low   <= sum_low[15:0];
        s3_bytes_high  <= sum_high[15:0];
        s3_carry_low   <= sum_low[16];
        s3_carry_high  <= sum_high[16];
        s3_packet_low  <= s2_packet_low;
        s3_packet_high <= s2_packet_high;
        s3_upper_low   <= old_low[63:16];
        s3_upper_high  <= old_high[63:16];
    end

    // ------------------------------------------------------------------------
    // Carry and packet count
    // ------------------------------------------------------------------------
    wire [23:0] bytes_top_low    = s3_upper_low[23:0] + {23'd0, s3_carry_low};
    wire [23:0] packets_low      = s3_upper_low[47:24] + {23'd0, s3_packet_low};
    wire [23:0] bytes_top_high   = s3_upper_high[23:0] + {23'd0, s3_carry_high};
    wire [23:0] packets_high     = s3_upper_high[47:24] + {23'd0, s3_packet_high};

    always @(posedge clk) begin
        if (rst) begin
            newest_data  <= 128'd0;
            newest_known <= 1'b0;
            older_data   <= 128'd0;
            older_known  <= 1'b0;
        end else if (s3_load) begin
            newest_data  <= {packets_high, bytes_top_high, s3_bytes_high, packets_low, bytes_top_low, s3_bytes_low};
            newest_known <= 1'b1;
            older_data   <= newest_data;
            older_known  <= newest_known;
        end
    end

    always @(posedge clk) begin
        if (s3_load) begin
            newest_word <= s3_word;
            older_word  <= newest_word;
        end
    end

    // ------------------------------------------------------------------------
    // Register read result
    // ------------------------------------------------------------------------
    reg        result_valid;
    reg [63:0] result_data;

    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= s2_valid & ~s2_count;
    end

    always @(posedge clk) begin
        if (s2_valid & ~s2_count)
            result_data <= s2_half ? old_high : old_low;
    end

    assign read_valid = result_valid;
    assign read_data  = result_data;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(s0_valid && write_now)) else $error("record bank: read and write in one cycle");
            assert (!(sweep && (s0_valid || write_now))) else $error("record bank: access during sweep");
        end
    end

endmodule
