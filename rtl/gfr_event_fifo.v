// ============================================================================
// gfr_event_fifo.v : control-plane event FIFO, cp_clk to core
// ============================================================================

module gfr_event_fifo #(
    parameter WIDTH = 44
) (
    // Write side
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_allow,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_ready,

    // Read side
    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_pop,
    output wire             rd_empty,
    output wire [WIDTH-1:0] rd_data
);

    // ------------------------------------------------------------------------
    // Storage, written on wr_clk
    // ------------------------------------------------------------------------
    reg  [WIDTH-1:0] entry [0:7];

    reg  [3:0] wr_bin;
    reg  [3:0] wr_gray;
    reg  [3:0] rd_bin;
    reg  [3:0] rd_gray;
    wire [3:0] wr_gray_sync;
    wire [3:0] rd_gray_sync;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    wire       wr_push     = wr_valid & wr_ready;
    wire [3:0] wr_bin_next = wr_bin + {3'd0, wr_push};
    wire [3:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
    wire       wr_full_next = (wr_gray_next == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});

    always @(posedge wr_clk) begin
        if (wr_push) begin
            entry[wr_bin[2:0]] <= wr_data;
        end
    end

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_bin   <= 4'd0;
            wr_gray  <= 4'd0;
            wr_ready <= 1'b0;
        end else begin
            wr_bin   <= wr_bin_next;
            wr_gray  <= wr_gray_next;
            wr_ready <= wr_allow & ~wr_full_next;
        end
    end

    gfr_sync #(.WIDTH(4)) u_rd_gray_sync (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    gfr_sync #(.WIDTH(4)) u_wr_gray_sync (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    wire [3:0] rd_bin_next = rd_bin + 4'd1;

    // The synchronized write pointer trails a reset by two cycles, so the
    // FIFO reads as empty for the whole reset.
    assign rd_empty = rd_rst | (rd_gray == wr_gray_sync);
    assign rd_data  = entry[rd_bin[2:0]];

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_bin  <= 4'd0;
            rd_gray <= 4'd0;
        end else if (rd_pop & ~rd_empty) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

endmodule
