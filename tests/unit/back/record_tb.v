// ============================================================================
// record_tb.v : unit testbench of gfr_record
// ============================================================================

`timescale 1ns / 1ps

module record_tb;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         rec_upd = 1'b0;
    reg  [9:0]  rec_upd_sub = 10'd0;
    reg  [15:0] rec_upd_bytes = 16'd0;
    reg         rec_rd_req = 1'b0;
    reg  [9:0]  rec_rd_idx = 10'd0;
    wire        rec_rd_ack;
    wire [63:0] rec_rd_data;
    wire        sweep_done;

    always #0.5 clk = ~clk;

    gfr_record u_dut (
        .clk           (clk),
        .rst           (rst),
        .rec_upd       (rec_upd),
        .rec_upd_sub   (rec_upd_sub),
        .rec_upd_bytes (rec_upd_bytes),
        .rec_rd_req    (rec_rd_req),
        .rec_rd_idx    (rec_rd_idx),
        .rec_rd_ack    (rec_rd_ack),
        .rec_rd_data   (rec_rd_data),
        .sweep_done    (sweep_done)
    );

    // ------------------------------------------------------------------------
    // Reference and update log
    // ------------------------------------------------------------------------
    localparam LOG_SIZE = 65536;

    reg [39:0] ref_bytes   [0:1023];
    reg [23:0] ref_packets [0:1023];
    reg [9:0]  log_sub     [0:LOG_SIZE-1];
    reg [15:0] log_bytes   [0:LOG_SIZE-1];
    integer    log_cycle   [0:LOG_SIZE-1];
    reg [39:0] base_bytes  [0:1023];
    reg [23:0] base_packets[0:1023];
    integer    log_count;
    integer    cycle;
    integer    errors;
    integer    reads_done;
    integer    read_wait_max;
    integer    read_wait_min;
    integer    seed;
    integer    i;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL: %0s at cycle %0d", text, cycle);
        end
    endtask

    task send_update;
        input [9:0]  sub;
        input [15:0] bytes;
        begin
            rec_upd       <= 1'b1;
            rec_upd_sub   <= sub;
            rec_upd_bytes <= bytes;
            ref_bytes[sub]   = ref_bytes[sub] + {24'd0, bytes};
            ref_packets[sub] = ref_packets[sub] + 24'd1;
            log_sub[log_count]   = sub;
            log_bytes[log_count] = bytes;
            log_cycle[log_count] = cycle;
            log_count = log_count + 1;
            @(posedge clk);
            rec_upd <= 1'b0;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------
    // A read racing updates of its own record may see any prefix of them
    // that includes every update sent 12 or more cycles before the request.
    reg        read_busy = 1'b0;
    reg [9:0]  read_sub;
    integer    read_cycle;

    task start_read;
        input [9:0] sub;
        begin
            if (!read_busy) begin
                read_busy  = 1'b1;
                read_sub   = sub;
                read_cycle = cycle;
                rec_rd_req <= 1'b1;
                rec_rd_idx <= sub;
                @(posedge clk);
                rec_rd_req <= 1'b0;
            end
        end
    endtask

    reg [39:0] prefix_bytes;
    reg [23:0] prefix_packets;
    reg        matched;
    reg        must_match;
    integer    entry;

    always @(posedge clk) begin
        if (rec_rd_ack) begin
            if (!read_busy)
                fail("acknowledge without a read");
            if (cycle - read_cycle > read_wait_max)
                read_wait_max = cycle - read_cycle;
            if (cycle - read_cycle < read_wait_min)
                read_wait_min = cycle - read_cycle;
            prefix_bytes   = base_bytes[read_sub];
            prefix_packets = base_packets[read_sub];
            matched        = (rec_rd_data == {prefix_packets, prefix_bytes});
            must_match     = 1'b0;
            for (entry = 0; entry < log_count; entry = entry + 1) begin
                if (log_sub[entry] == read_sub) begin
                    if (log_cycle[entry] <= read_cycle - 12)
                        matched = 1'b0;
                    prefix_bytes   = prefix_bytes + {24'd0, log_bytes[entry]};
                    prefix_packets = prefix_packets + 24'd1;
                    if (rec_rd_data == {prefix_packets, prefix_bytes})
                        matched = 1'b1;
                end
            end
            if (!matched) begin
                fail("record read does not match any allowed state");
                $display("      sub %0d read %h expected %h", read_sub, rec_rd_data,
                         {ref_packets[read_sub], ref_bytes[read_sub]});
            end
            reads_done = reads_done + 1;
            read_busy  = 1'b0;
        end
    end

    task read_exact;
        input [9:0] sub;
        begin
            start_read(sub);
            while (read_busy)
                @(posedge clk);
            if (rec_rd_data !== {ref_packets[sub], ref_bytes[sub]}) begin
                fail("quiet record read differs");
                $display("      sub %0d read %h expected %h", sub, rec_rd_data,
                         {ref_packets[sub], ref_bytes[sub]});
            end
        end
    endtask

    task read_all_exact;
        integer sub;
        begin
            idle(16);
            for (sub = 0; sub < 1024; sub = sub + 1)
                read_exact(sub);
        end
    endtask

    // Reads of this phase start from a known state of every record
    task new_base;
        integer sub;
        begin
            for (sub = 0; sub < 1024; sub = sub + 1) begin
                base_bytes[sub]   = ref_bytes[sub];
                base_packets[sub] = ref_packets[sub];
            end
            log_count = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic of packets with the spacing rule
    // ------------------------------------------------------------------------
    // Packet starts are at least two cycles apart, so two packet ends can
    // still fall in consecutive cycles after a longer packet.
    task packet_stream;
        input integer packets;
        input integer sub_mode;
        input integer read_every;
        integer packet;
        integer length;
        integer gap;
        reg [9:0] sub;
        begin
            for (packet = 0; packet < packets; packet = packet + 1) begin
                length = 1 + ($random(seed) & 3);
                gap    = (length == 1) ? 1 : 0;
                if (($random(seed) & 7) == 0)
                    gap = gap + ($random(seed) & 3);
                if (sub_mode == 0)
                    sub = 10'd37;
                else if (sub_mode == 1)
                    sub = (packet & 1) ? 10'd38 : 10'd36;
                else
                    sub = $random(seed);
                if (read_every != 0 && ($random(seed) % read_every) == 0)
                    fork
                        start_read(($random(seed) & 1) ? sub : $random(seed));
                    join_none
                idle(length - 1);
                send_update(sub, $random(seed));
                idle(gap);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer sweep_cycles;
    integer break_forward;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        break_forward = $test$plusargs("break_forward");
        errors        = 0;
        reads_done    = 0;
        read_wait_max = 0;
        read_wait_min = 1000000;
        cycle         = 0;
        log_count     = 0;
        for (i = 0; i < 1024; i = i + 1) begin
            ref_bytes[i]   = 40'd0;
            ref_packets[i] = 24'd0;
        end

        // Bad-input option: no forwarding, so a read one slot before the
        // previous write of its word takes the stale macro word
        if (break_forward) begin
            force u_dut.u_bank0.s2_newest_low  = 1'b0;
            force u_dut.u_bank0.s2_newest_high = 1'b0;
            force u_dut.u_bank0.s2_older_low   = 1'b0;
            force u_dut.u_bank0.s2_older_high  = 1'b0;
            force u_dut.u_bank1.s2_newest_low  = 1'b0;
            force u_dut.u_bank1.s2_newest_high = 1'b0;
            force u_dut.u_bank1.s2_older_low   = 1'b0;
            force u_dut.u_bank1.s2_older_high  = 1'b0;
        end

        // Reset and sweep
        idle(4);
        rst <= 1'b0;
        sweep_cycles = 0;
        @(posedge clk);
        while (!sweep_done) begin
            sweep_cycles = sweep_cycles + 1;
            @(posedge clk);
        end
        $display("sweep: %0d cycles", sweep_cycles);
        if (sweep_cycles != 256)
            fail("sweep length is not 256 cycles");
        new_base;
        read_exact(10'd0);
        read_exact(10'd1023);

        // Bad-input option: updates in every cycle overrun the queue
        if ($test$plusargs("overrun"))
            for (i = 0; i < 12; i = i + 1)
                send_update(10'd5, 16'd1);

        // One subscriber, one packet every two cycles
        for (i = 0; i < 400; i = i + 1) begin
            send_update(10'd5, $random(seed));
            idle(1);
        end
        read_all_exact;
        new_base;

        // Two subscribers sharing a word, alternating
        for (i = 0; i < 400; i = i + 1) begin
            send_update((i & 1) ? 10'd6 : 10'd4, $random(seed));
            idle(1);
        end
        read_all_exact;
        new_base;

        // Both halves, both banks, with register reads in the middle
        packet_stream(3000, 0, 16);
        packet_stream(3000, 1, 16);
        packet_stream(10000, 2, 8);
        while (read_busy)
            @(posedge clk);
        read_all_exact;
        new_base;

        // Full rate on one subscriber with reads, so reads must wait
        fork
            begin
                for (i = 0; i < 2000; i = i + 1) begin
                    send_update(10'd9, 16'hFFFF);
                    idle(1);
                end
            end
            begin
                repeat (40) begin
                    idle(30);
                    start_read(10'd9);
                end
            end
        join
        while (read_busy)
            @(posedge clk);
        read_all_exact;

        // Wrap of both counts, preloaded in the macro
        u_dut.u_bank1.u_macro_wrap.u_macro.mem[8'd50] = {24'hFFFFFF, 40'hFFFFFFFF00, ref_packets[201], ref_bytes[201]};
        ref_bytes[10'd203]   = 40'hFFFFFFFF00;
        ref_packets[10'd203] = 24'hFFFFFF;
        new_base;
        send_update(10'd203, 16'h0180);
        idle(1);
        send_update(10'd203, 16'h0001);
        read_all_exact;
        if (ref_bytes[203] != 40'h81 || ref_packets[203] != 24'd1)
            fail("wrap reference");

        $display("reads: %0d, request to acknowledge %0d to %0d cycles", reads_done, read_wait_min, read_wait_max);
        if (errors == 0)
            $display("PASS record_tb");
        else
            $display("FAIL record_tb: %0d errors", errors);
        $finish;
    end

endmodule
