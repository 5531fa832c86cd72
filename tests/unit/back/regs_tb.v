// ============================================================================
// regs_tb.v : unit testbench of gfr_regs with gfr_clkctl
// ============================================================================

`timescale 1ns / 1fs

module regs_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg pll_a_clk = 1'b0;
    reg pll_b_clk = 1'b0;
    reg cp_clk    = 1'b0;
    reg reg_clk   = 1'b0;
    reg core_rst_n = 1'b0;
    reg reg_rst_n  = 1'b0;
    reg cp_rst_n   = 1'b0;

    always #0.4266665 pll_a_clk = ~pll_a_clk;
    always #0.853333  pll_b_clk = ~pll_b_clk;
    always #1.0       cp_clk    = ~cp_clk;
    always #5.0       reg_clk   = ~reg_clk;

    wire core_clk;
    wire cp_clk_t;
    wire reg_clk_t;
    wire rate_sel;
    wire rate_leg_a_on;
    wire rate_leg_b_on;
    wire core_rst;
    wire core_por;
    wire cp_rst;
    wire reg_rst;
    wire cp_rst_core;
    wire core_rst_cp;
    wire reg_rst_core;
    wire core_rst_reg;
    wire reg_por;

    gfr_clkctl u_clkctl (
        .pll_a_clk     (pll_a_clk),
        .pll_b_clk     (pll_b_clk),
        .cp_clk        (cp_clk),
        .reg_clk       (reg_clk),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .core_rst_n    (core_rst_n),
        .cp_rst_n      (cp_rst_n),
        .reg_rst_n     (reg_rst_n),
        .rate_sel      (rate_sel),
        .core_clk      (core_clk),
        .cp_clk_t      (cp_clk_t),
        .reg_clk_t     (reg_clk_t),
        .rate_leg_a_on (rate_leg_a_on),
        .rate_leg_b_on (rate_leg_b_on),
        .core_rst      (core_rst),
        .core_por      (core_por),
        .cp_rst        (cp_rst),
        .reg_rst       (reg_rst),
        .cp_rst_core   (cp_rst_core),
        .core_rst_cp   (core_rst_cp),
        .reg_rst_core  (reg_rst_core),
        .core_rst_reg  (core_rst_reg),
        .reg_por       (reg_por)
    );

    // ------------------------------------------------------------------------
    // Core side stand-ins
    // ------------------------------------------------------------------------
    reg         sweep_done = 1'b0;
    reg         pipe_busy  = 1'b0;
    reg  [14:0] stat_pulse = 15'd0;
    reg         rec_rd_ack = 1'b0;
    reg  [63:0] rec_rd_data = 64'd0;
    wire        rec_rd_req;
    wire [9:0]  rec_rd_idx;
    wire        rate_hold;
    wire        replay_block;
    wire [15:0] timeout_units;

    reg  [4:0]  stash_count   = 5'd19;
    reg  [4:0]  stash_peak    = 5'd27;
    reg  [5:0]  contexts_used = 6'd42;
    reg  [7:0]  chunks_free   = 8'h80;

    integer sweep_cycles;

    always @(posedge core_clk) begin
        if (core_rst) begin
            sweep_done   <= 1'b0;
            sweep_cycles <= 0;
        end else if (!sweep_done) begin
            sweep_cycles <= sweep_cycles + 1;
            if (sweep_cycles == 255)
                sweep_done <= 1'b1;
        end
    end

    // Record read stand-in: the record of n holds {n, ~n, n + 7, n * 3}
    function [63:0] record_of;
        input [9:0] n;
        begin
            record_of = {6'd0, n, ~{6'd0, n}, {6'd0, n} + 16'd7, {6'd0, n} * 16'd3};
        end
    endfunction

    integer record_delay;
    reg [9:0] record_index;

    always @(posedge core_clk) begin
        rec_rd_ack <= 1'b0;
        if (rec_rd_req) begin
            record_index <= rec_rd_idx;
            record_delay <= 3 + ($random & 7);
        end else if (record_delay > 0) begin
            record_delay <= record_delay - 1;
            if (record_delay == 1) begin
                rec_rd_ack  <= 1'b1;
                rec_rd_data <= record_of(record_index);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    reg         reg_req   = 1'b0;
    reg         reg_we    = 1'b0;
    reg  [15:0] reg_addr  = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_ack;

    gfr_regs u_dut (
        .clk                (core_clk),
        .rst                (core_rst),
        .por                (core_por),
        .reg_clk            (reg_clk_t),
        .reg_rst            (reg_rst),
        .reg_rst_core       (reg_rst_core),
        .core_rst_reg       (core_rst_reg),
        .reg_por            (reg_por),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_ack            (reg_ack),
        .sweep_done         (sweep_done),
        .pipe_busy          (pipe_busy),
        .rate_sel           (rate_sel),
        .rate_leg_a_on      (rate_leg_a_on),
        .rate_leg_b_on      (rate_leg_b_on),
        .rate_hold          (rate_hold),
        .replay_block       (replay_block),
        .timeout_units      (timeout_units),
        .rec_rd_req         (rec_rd_req),
        .rec_rd_idx         (rec_rd_idx),
        .rec_rd_ack         (rec_rd_ack),
        .rec_rd_data        (rec_rd_data),
        .stash_count        (stash_count),
        .stash_peak         (stash_peak),
        .contexts_used      (contexts_used),
        .chunks_free        (chunks_free),
        .st_rx_packet       (stat_pulse[0]),
        .st_tx_packet       (stat_pulse[1]),
        .st_gpdu_hit        (stat_pulse[2]),
        .st_teid_miss       (stat_pulse[3]),
        .st_not_gtp         (stat_pulse[4]),
        .st_rx_mac_error    (stat_pulse[5]),
        .st_reasm_done      (stat_pulse[6]),
        .st_piece_replayed  (stat_pulse[7]),
        .st_frag_passed     (stat_pulse[8]),
        .st_create_ok       (stat_pulse[9]),
        .st_create_rejected (stat_pulse[10]),
        .st_modify_miss     (stat_pulse[11]),
        .st_delete_miss     (stat_pulse[12]),
        .st_event_bad       (stat_pulse[13]),
        .st_discarded_beat  (stat_pulse[14])
    );

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------
    integer errors = 0;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    // Protocol monitor: reg_ack rises only while reg_req is high and falls
    // only after reg_req has fallen
    reg ack_last = 1'b0;
    reg req_last = 1'b0;

    always @(posedge reg_clk) begin
        if (reg_ack && !ack_last && !req_last)
            fail("reg_ack rose without a request");
        if (!reg_ack && ack_last && req_last && reg_rst_n)
            fail("reg_ack fell while the request was high");
        if (!reg_rst_n && reg_ack)
            fail("reg_ack while reg_rst_n is asserted");
        ack_last <= reg_ack;
        req_last <= reg_req;
    end

    reg [31:0] read_data;
    integer    ack_cycles;

    task access;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(posedge reg_clk);
            reg_req   <= 1'b1;
            reg_we    <= write;
            reg_addr  <= address;
            reg_wdata <= data;
            ack_cycles = 0;
            @(posedge reg_clk);
            while (!reg_ack) begin
                ack_cycles = ack_cycles + 1;
                @(posedge reg_clk);
            end
            read_data = reg_rdata;
            reg_req  <= 1'b0;
            reg_addr <= 16'hxxxx;
            reg_we   <= 1'bx;
            reg_wdata <= 32'hxxxxxxxx;
            @(posedge reg_clk);
            while (reg_ack) begin
                if (reg_rdata !== read_data)
                    fail("reg_rdata changed while acknowledged");
                @(posedge reg_clk);
            end
        end
    endtask

    task read_expect;
        input [15:0] address;
        input [31:0] expected;
        begin
            access(1'b0, address, 32'd0);
            if (read_data !== expected) begin
                fail("read value");
                $display("      address %h read %h expected %h", address, read_data, expected);
            end
        end
    endtask

    task write;
        input [15:0] address;
        input [31:0] data;
        begin
            access(1'b1, address, data);
        end
    endtask

    task wait_reg;
        input integer cycles;
        begin
            repeat (cycles) @(posedge reg_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Counter stimulus
    // ------------------------------------------------------------------------
    reg     pulses_on = 1'b0;
    integer expected_count [0:14];
    integer bit_index;

    always @(posedge core_clk) begin
        if (pulses_on && !core_rst) begin
            stat_pulse <= $random & $random;
        end else begin
            stat_pulse <= 15'd0;
        end
        for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1)
            if (core_rst)
                expected_count[bit_index] = 0;
            else if (stat_pulse[bit_index])
                expected_count[bit_index] = expected_count[bit_index] + 1;
    end

    task clear_expected;
        begin
            for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1)
                expected_count[bit_index] = 0;
        end
    endtask

    task check_counters;
        integer k;
        begin
            for (k = 0; k < 15; k = k + 1)
                read_expect(16'h0110 + 4 * k, expected_count[k]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer k;
    integer n;
    reg [31:0] status_value;

    initial begin
        clear_expected;
        if ($test$plusargs("break_holding"))
            force u_dut.u_core.record_high = 32'd0;

        // Power-on
        #120;
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        cp_rst_n   = 1'b1;

        // Local registers answer during the sweep, core ones wait for it
        wait_reg(3);
        read_expect(16'h0000, 32'h47465201);
        $display("local read: acknowledge after %0d reg_clk cycles", ack_cycles + 1);
        if (sweep_done)
            fail("sweep already done at the first local read");
        read_expect(16'h0004, 32'h0);
        read_expect(16'h0100, 32'h00001000);
        if (!sweep_done)
            fail("core read completed before the sweep");

        // Unmapped and read-only
        read_expect(16'h0010, 32'h0);
        read_expect(16'h0008, 32'h0);
        read_expect(16'h0200, 32'h0);
        read_expect(16'h1FFC, 32'h0);
        write(16'h0000, 32'h12345678);
        read_expect(16'h0000, 32'h47465201);
        write(16'h0104, 32'hFFFFFFFF);
        read_expect(16'h0003, 32'h47465201);

        // TIMEOUT and STATUS
        write(16'h0100, 32'hABCD1234);
        read_expect(16'h0100, 32'h00001234);
        $display("core read in R400: acknowledge after %0d reg_clk cycles", ack_cycles + 1);
        if (timeout_units !== 16'h1234)
            fail("timeout_units");
        status_value = {chunks_free, 2'd0, contexts_used, 3'd0, stash_peak, 3'd0, stash_count};
        read_expect(16'h0104, status_value);

        // Counters
        pulses_on = 1'b1;
        wait_reg(40);
        pulses_on = 1'b0;
        wait_reg(2);
        check_counters;

        // Counting continues during reads
        pulses_on = 1'b1;
        for (k = 0; k < 15; k = k + 1)
            access(1'b0, 16'h0110 + 4 * k, 32'd0);
        pulses_on = 1'b0;
        wait_reg(2);
        check_counters;

        // Record window and holding register
        read_expect(16'h2004, 32'd0);
        for (k = 0; k < 24; k = k + 1) begin
            n = (k < 4) ? (k * 341) : ($random & 1023);
            read_expect(16'h2000 + 8 * n, record_of(n) & 32'hFFFFFFFF);
            read_expect(16'h2004 + 8 * n, record_of(n) >> 32);
            read_expect(16'h2004 + 8 * ((n + 5) & 1023), record_of(n) >> 32);
        end

        // Rate switch to pll_b with the pipeline busy for a while
        pipe_busy = 1'b1;
        write(16'h0004, 32'h1);
        wait_reg(2);
        if (!rate_hold || !replay_block)
            fail("hold not raised by the rate request");
        read_expect(16'h0004, 32'b1101);
        wait_reg(4);
        if (rate_sel !== 1'b0)
            fail("rate_sel changed while the pipeline was busy");
        pipe_busy = 1'b0;
        wait_reg(6);
        if (rate_sel !== 1'b1)
            fail("rate_sel did not change");
        read_expect(16'h0004, 32'b1011);
        if (!rate_leg_b_on || rate_leg_a_on)
            fail("legs after switching to pll_b");
        read_expect(16'h0100, 32'h00001234);
        $display("core read in R200: acknowledge after %0d reg_clk cycles", ack_cycles + 1);
        read_expect(16'h2000, record_of(0) & 32'hFFFFFFFF);
        $display("record read in R200: acknowledge after %0d reg_clk cycles", ack_cycles + 1);

        // The hold outlives a core reset
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        read_expect(16'h0004, 32'b1011);
        if (!rate_hold)
            fail("core reset released the hold");
        read_expect(16'h0100, 32'h00001000);
        write(16'h0100, 32'h1234);
        write(16'h0008, 32'h1);
        wait_reg(3);
        if (rate_hold)
            fail("hold not released by RESUME");
        read_expect(16'h0004, 32'b0011);

        // A reset of one domain alone keeps the rate
        reg_rst_n = 1'b0;
        #100;
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        read_expect(16'h0004, 32'b0011);
        read_expect(16'h0100, 32'h00001234);

        clear_expected;
        pulses_on = 1'b1;
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        read_expect(16'h0004, 32'b0011);
        if (!rate_leg_b_on || rate_sel !== 1'b1)
            fail("core reset changed the rate");
        read_expect(16'h0100, 32'h00001000);
        read_expect(16'h2004, 32'd0);
        pulses_on = 1'b0;
        wait_reg(2);
        check_counters;

        // A core access cut by a core reset completes after it
        fork
            read_expect(16'h0104, status_value);
            begin
                wait_reg(2);
                core_rst_n = 1'b0;
                #100;
                core_rst_n = 1'b1;
            end
        join
        if (ack_cycles < 20)
            fail("access cut by the core reset completed early");

        // A register reset in the middle of a core access; the core side
        // may or may not have read the record when the reset cut it
        @(posedge reg_clk);
        reg_req  <= 1'b1;
        reg_we   <= 1'b0;
        reg_addr <= 16'h2008;
        wait_reg(2);
        reg_rst_n = 1'b0;
        reg_req  <= 1'b0;
        #100;
        reg_rst_n = 1'b1;
        access(1'b0, 16'h2004, 32'd0);
        if (read_data !== 32'd0 && read_data !== (record_of(1) >> 32))
            fail("holding register after a cut record read");
        read_expect(16'h0000, 32'h47465201);

        // RESUME while draining is ignored, and a new request redirects
        pipe_busy = 1'b1;
        write(16'h0004, 32'h0);
        write(16'h0008, 32'h1);
        wait_reg(3);
        if (!rate_hold)
            fail("RESUME while draining released the hold");
        write(16'h0004, 32'h1);
        pipe_busy = 1'b0;
        wait_reg(8);
        if (rate_sel !== 1'b1 || !rate_leg_b_on)
            fail("redirected request switched");
        read_expect(16'h0004, 32'b1011);
        write(16'h0008, 32'h1);
        read_expect(16'h0004, 32'b0011);

        // Switch back to pll_a
        write(16'h0004, 32'h0);
        wait_reg(8);
        read_expect(16'h0004, 32'b1000);
        write(16'h0008, 32'h1);
        read_expect(16'h0004, 32'b0000);

        // Power-on returns to pll_a, from pll_b
        write(16'h0004, 32'h1);
        wait_reg(8);
        write(16'h0008, 32'h1);
        read_expect(16'h0004, 32'b0011);
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        #100;
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        read_expect(16'h0004, 32'b0000);
        if (rate_sel !== 1'b0 || !rate_leg_a_on || rate_leg_b_on)
            fail("power-on did not return to pll_a");
        read_expect(16'h0100, 32'h00001000);

        if (errors == 0)
            $display("PASS regs_tb");
        else
            $display("FAIL regs_tb: %0d errors", errors);
        $finish;
    end

endmodule
