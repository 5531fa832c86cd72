// ============================================================================
// gfr_record.v : subscriber byte and packet counts
// ============================================================================

module gfr_record (
    input  wire        clk,
    input  wire        rst,
    input  wire        rec_upd,
    input  wire [9:0]  rec_upd_sub,
    input  wire [15:0] rec_upd_bytes,
    input  wire        rec_rd_req,
    input  wire [9:0]  rec_rd_idx,
    output reg         rec_rd_ack,
    output reg  [63:0] rec_rd_data,
    output reg         sweep_done
);

    // ------------------------------------------------------------------------
    // Slot parity and sweep
    // ------------------------------------------------------------------------
    reg       odd_cycle;
    reg       sweeping;
    reg [7:0] sweep_word;

    always @(posedge clk) begin
        if (rst)
            odd_cycle <= 1'b0;
        else
            odd_cycle <= ~odd_cycle;
    end

    always @(posedge clk) begin
        if (rst) begin
            sweeping   <= 1'b1;
            sweep_word <= 8'd0;
            sweep_done <= 1'b0;
        end else if (sweeping) begin
            sweep_word <= sweep_word + 8'd1;
            if (sweep_word == 8'hFF) begin
                sweeping   <= 1'b0;
                sweep_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update queue
    // ------------------------------------------------------------------------
    reg [25:0] queue [0:3];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [2:0]  queue_count;

    wire [25:0] head_entry   = queue[queue_head];
    wire        head_present = (queue_count != 3'd0);
    wire        head_bank    = head_entry[16];
    wire        queue_pop;

    always @(posedge clk) begin
        if (rec_upd)
            queue[queue_tail] <= {rec_upd_sub, rec_upd_bytes};
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (rec_upd)
                queue_tail <= queue_tail + 2'd1;
            if (queue_pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, rec_upd} - {2'd0, queue_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Register read request
    // ------------------------------------------------------------------------
    reg       read_pending;
    reg [9:0] read_index;
    wire      read_issue;

    always @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else if (rec_rd_req)
            read_pending <= 1'b1;
        else if (read_issue)
            read_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (rec_rd_req)
            read_index <= rec_rd_idx;
    end

    // ------------------------------------------------------------------------
    // Slot assignment
    // ------------------------------------------------------------------------
    // Slots are assigned on odd cycles for the reads of the next even cycle.
    // A register read waits while three or more updates are queued, because
    // the update it displaces and two arrivals in consecutive cycles must
    // still fit before the next pop.
    wire slot_open = odd_cycle & ~sweeping;

    assign read_issue = slot_open & read_pending & (queue_count <= 3'd2);

    wire displaced = read_issue & (head_bank == read_index[0]);

    assign queue_pop = slot_open & head_present & ~displaced;

    wire issue0 = (read_issue & ~read_index[0]) | (queue_pop & ~head_bank);
    wire issue1 = (read_issue & read_index[0]) | (queue_pop & head_bank);

    wire [9:0]  op_sub0 = (read_issue & ~read_index[0]) ? read_index : head_entry[25:16];
    wire [9:0]  op_sub1 = (read_issue & read_index[0]) ? read_index : head_entry[25:16];
    wire        count0  = ~(read_issue & ~read_index[0]);
    wire        count1  = ~(read_issue & read_index[0]);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    wire        read_valid0;
    wire        read_valid1;
    wire [63:0] read_data0;
    wire [63:0] read_data1;

    gfr_record_bank u_bank0 (
        .clk         (clk),
        .rst         (rst),
        .sweep       (sweeping),
        .sweep_word  (sweep_word),
        .issue       (issue0),
        .issue_count (count0),
        .issue_word  (op_sub0[9:2]),
        .issue_half  (op_sub0[1]),
        .issue_bytes (head_entry[15:0]),
        .read_valid  (read_valid0),
        .read_data   (read_data0)
    );

    gfr_record_bank u_bank1 (
        .clk         (clk),
        .rst         (rst),
        .sweep       (sweeping),
        .sweep_word  (sweep_word),
        .issue       (issue1),
        .issue_count (count1),
        .issue_word  (op_sub1[9:2]),
        .issue_half  (op_sub1[1]),
        .issue_bytes (head_entry[15:0]),
        .read_valid  (read_valid1),
        .read_data   (read_data1)
    );

    // ------------------------------------------------------------------------
    // Read result
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst)
            rec_rd_ack <= 1'b0;
        else
            rec_rd_ack <= read_valid0 | read_valid1;
    end

    always @(posedge clk) begin
        if (read_valid0 | read_valid1)
            rec_rd_data <= read_valid1 ? read_data1 : read_data0;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(rec_upd && queue_count == 3'd4 && !queue_pop)) else $error("record: update queue overflow");
            assert (!(rec_rd_req && read_pending)) else $error("record: read request while one is pending");
        end
    end

endmodule
