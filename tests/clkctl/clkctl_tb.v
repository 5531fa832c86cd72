// ============================================================================
// clkctl_tb.v : rate switch pulse widths and resets of gfr_clkctl
// ============================================================================

`timescale 1ns / 1fs

module clkctl_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // pll_b carries up to 20 ps of jitter on every half period, so its phase
    // against pll_a wanders and the switches meet every alignment.
    localparam real HALF_A = 0.4266665;
    localparam real HALF_B = 0.8533335;

    reg pll_a_clk = 1'b0;
    reg pll_b_clk = 1'b0;
    reg cp_clk    = 1'b0;
    reg reg_clk   = 1'b0;
    reg scan_clk  = 1'b0;
    reg scan_mode = 1'b0;

    integer seed;
    real    start_a;
    real    start_b;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        start_a = ({$random(seed)} % 1000) / 1000.0;
        start_b = ({$random(seed)} % 2000) / 1000.0;
        fork
            begin
                #(start_a);
                forever #(HALF_A) pll_a_clk = ~pll_a_clk;
            end
            begin
                #(start_b);
                forever #(HALF_B + (($random(seed) % 21) / 1000.0)) pll_b_clk = ~pll_b_clk;
            end
        join
    end

    always #1.0 cp_clk   = ~cp_clk;
    always #5.0 reg_clk  = ~reg_clk;
    always #5.0 scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    reg  core_rst_n = 1'b0;
    reg  cp_rst_n   = 1'b0;
    reg  reg_rst_n  = 1'b0;
    reg  rate_sel   = 1'b0;
    reg  rate_target = 1'b0;
    wire core_clk;
    wire cp_clk_t;
    wire reg_clk_t;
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

    gfr_clkctl u_dut (
        .pll_a_clk     (pll_a_clk),
        .pll_b_clk     (pll_b_clk),
        .cp_clk        (cp_clk),
        .reg_clk       (reg_clk),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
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
        .core_rst_reg  (core_rst_reg)
    );

    // The select is a core_clk flop, reset only on power-on, as in the
    // register file
    always @(posedge core_clk) begin
        if (core_por)
            rate_sel <= 1'b0;
        else
            rate_sel <= rate_target;
    end

    // ------------------------------------------------------------------------
    // Pulse monitor
    // ------------------------------------------------------------------------
    // Pulses are judged outside power-on, where both legs may run together.
    localparam real LIMIT = HALF_A - 0.000002;

    integer errors = 0;
    integer pulses = 0;
    real    last_edge = 0.0;
    real    shortest = 100.0;
    reg     judge = 1'b0;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    always @(core_clk) begin
        if (judge && !scan_mode) begin
            pulses = pulses + 1;
            if ($realtime - last_edge < shortest)
                shortest = $realtime - last_edge;
            if ($realtime - last_edge < LIMIT) begin
                fail("short core_clk pulse");
                $display("      %s pulse of %0.4f ns ending at %0.4f ns", core_clk ? "low" : "high",
                         $realtime - last_edge, $realtime);
            end
        end
        last_edge = $realtime;
    end

    always @(posedge core_clk) begin
        if (judge && rate_leg_a_on && rate_leg_b_on)
            fail("both legs on");
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    real period_start;

    task measure_period;
        input real expected;
        real period;
        begin
            @(posedge core_clk);
            period_start = $realtime;
            repeat (8) @(posedge core_clk);
            period = ($realtime - period_start) / 8.0;
            if (period < expected - 0.03 || period > expected + 0.03) begin
                fail("core_clk period");
                $display("      period %0.4f ns, expected %0.4f ns", period, expected);
            end
        end
    endtask

    task switch_to;
        input target;
        integer waited;
        begin
            rate_target = target;
            waited = 0;
            while ((target ? !rate_leg_b_on : !rate_leg_a_on) && waited < 200) begin
                #1.0;
                waited = waited + 1;
            end
            if (waited >= 200)
                fail("switch did not complete");
            if (target ? rate_leg_a_on : rate_leg_b_on)
                fail("old leg still on");
        end
    endtask

    task random_wait;
        begin
            #(({$random(seed)} % 40000) / 1000.0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer switch_count;
    integer i;

    initial begin
        if ($test$plusargs("no_interlock")) begin
            // Bad-input option: each leg ignores the other's enable
            force u_dut.u_leg_a.other_sync = 1'b0;
            force u_dut.u_leg_b.other_sync = 1'b0;
        end

        // Power-on, then every reset output released
        #100;
        if (!rate_leg_a_on || rate_leg_b_on)
            fail("power-on leg is not pll_a");
        if (!(core_rst && core_por && cp_rst && reg_rst && cp_rst_core && core_rst_cp && reg_rst_core && core_rst_reg))
            fail("a reset output is not asserted in power-on");
        core_rst_n = 1'b1;
        cp_rst_n   = 1'b1;
        reg_rst_n  = 1'b1;
        #40;
        if (core_rst || core_por || cp_rst || reg_rst || cp_rst_core || core_rst_cp || reg_rst_core || core_rst_reg)
            fail("a reset output is still asserted");
        judge = 1'b1;
        measure_period(2.0 * HALF_A);

        // Switches at random times
        switch_count = 0;
        for (i = 0; i < 400; i = i + 1) begin
            random_wait;
            switch_to(1'b1);
            if (i % 50 == 0)
                measure_period(2.0 * HALF_B);
            random_wait;
            switch_to(1'b0);
            if (i % 50 == 0)
                measure_period(2.0 * HALF_A);
            switch_count = switch_count + 2;
        end

        // Back again as soon as the new leg is on
        for (i = 0; i < 100; i = i + 1) begin
            switch_to(1'b1);
            switch_to(1'b0);
            switch_count = switch_count + 2;
        end

        // A reset of one domain alone keeps the rate
        switch_to(1'b1);
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
        #20;
        if (!rate_leg_b_on || rate_leg_a_on)
            fail("core reset alone changed the leg");
        if (core_por)
            fail("core reset alone raised core_por");
        reg_rst_n = 1'b0;
        #100;
        reg_rst_n = 1'b1;
        #20;
        if (!rate_leg_b_on || rate_leg_a_on)
            fail("register reset alone changed the leg");
        measure_period(2.0 * HALF_B);

        // Power-on from pll_b returns to pll_a at once
        judge = 1'b0;
        random_wait;
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        #0.01;
        if (!rate_leg_a_on || rate_leg_b_on)
            fail("power-on did not return to pll_a at once");
        #100;
        rate_target = 1'b0;
        core_rst_n  = 1'b1;
        reg_rst_n   = 1'b1;
        #20;
        judge = 1'b1;
        if (rate_sel !== 1'b0 || !rate_leg_a_on || rate_leg_b_on)
            fail("not on pll_a after power-on");
        measure_period(2.0 * HALF_A);

        // Scan shift takes scan_clk on every tree
        scan_mode = 1'b1;
        #1;
        measure_period(10.0);
        if (cp_clk_t !== scan_clk || reg_clk_t !== scan_clk)
            fail("cp or reg tree not on scan_clk");
        scan_mode = 1'b0;

        $display("switches %0d, core_clk pulses judged %0d, shortest %0.6f ns, limit %0.6f ns",
                 switch_count, pulses, shortest, LIMIT);
        if (errors == 0)
            $display("PASS clkctl_tb");
        else
            $display("FAIL clkctl_tb: %0d errors", errors);
        $finish;
    end

endmodule
