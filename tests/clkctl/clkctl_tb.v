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
    integer start_seed;
    real    start_a;
    real    start_b;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        start_seed = seed;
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
    wire core_rst_port;
    wire reg_por;
    wire [8:0] core_rst_unit;
    wire core_por_unit;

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
        .core_rst_reg  (core_rst_reg),
        .reg_por       (reg_por),
        .core_rst_port (core_rst_port),
        .core_rst_unit (core_rst_unit),
        .core_por_unit (core_por_unit)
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
    // Power-on reference
    // ------------------------------------------------------------------------
    // A power-on is taken from the inputs alone: core_rst_n and reg_rst_n low
    // together for a time above zero. RATE_SEL clears with it.
    reg     both_low = 1'b0;
    real    both_low_start = 0.0;
    real    overlap = 0.0;
    integer power_ons = 0;

    always @(core_rst_n or reg_rst_n) begin
        if (!core_rst_n && !reg_rst_n && !both_low) begin
            both_low       = 1'b1;
            both_low_start = $realtime;
        end
        if ((core_rst_n || reg_rst_n) && both_low) begin
            both_low = 1'b0;
            overlap  = $realtime - both_low_start;
            if (overlap > 0.0) begin
                power_ons   = power_ons + 1;
                rate_target = 1'b0;
            end
        end
    end

    // Bad-input option: a power-on that lasts 1 ns past the rising reset
    reg  core_rst_n_late = 1'b0;
    reg  reg_rst_n_late  = 1'b0;
    wire wide_por_n = (core_rst_n & core_rst_n_late) | (reg_rst_n & reg_rst_n_late);

    always @(core_rst_n)
        core_rst_n_late <= #1.0 core_rst_n;

    always @(reg_rst_n)
        reg_rst_n_late <= #1.0 reg_rst_n;

    // ------------------------------------------------------------------------
    // Crossing monitor
    // ------------------------------------------------------------------------
    reg     watch = 1'b0;
    real    watch_edge = 0.0;
    real    pulse;
    real    window_shortest;
    real    window_shortest_end;
    integer short_pulses;
    integer short_outside_reset;
    integer short_rst_copies;
    integer short_por_copy;
    integer clean_reset_edges;
    integer both_on_edges;
    integer por_rises;
    real    por_first;
    integer leg_changes;
    real    leg_first;
    real    a_off_time;
    real    a_back_time;
    real    b_on_time;
    reg     a_off_por;
    reg     a_off_rst;
    reg     rise_rst;
    reg     rise_por;
    reg     rise_rst_copies;
    reg     rise_por_copy;
    reg     edge_rst;
    reg     edge_por;

    always @(core_clk) begin
        pulse = $realtime - watch_edge;
        if (watch && !scan_mode) begin
            if (pulse < window_shortest) begin
                window_shortest     = pulse;
                window_shortest_end = $realtime;
            end

            // A short low pulse ends at the rising edge that it disturbs, and
            // a short high pulse starts at it. The resets are read before the
            // flops take that edge.
            if (pulse < LIMIT) begin
                edge_rst          = core_clk ? core_rst : rise_rst;
                edge_por          = core_clk ? core_por : rise_por;
                short_pulses      = short_pulses + 1;
                clean_reset_edges = 0;
                if (core_clk ? &core_rst_unit : rise_rst_copies)
                    short_rst_copies = short_rst_copies + 1;
                if (core_clk ? core_por_unit : rise_por_copy)
                    short_por_copy = short_por_copy + 1;
                if (!(edge_rst && edge_por)) begin
                    short_outside_reset = short_outside_reset + 1;
                    $display("      %s pulse of %0.4f ns ending at %0.4f ns, core_rst %b core_por %b at its rising edge",
                             core_clk ? "low" : "high", pulse, $realtime, edge_rst, edge_por);
                end
            end else if (core_clk && (&core_rst_unit) && core_por_unit) begin
                clean_reset_edges = clean_reset_edges + 1;
            end
        end

        if (core_clk) begin
            rise_rst        = core_rst;
            rise_por        = core_por;
            rise_rst_copies = &core_rst_unit;
            rise_por_copy   = core_por_unit;
        end
        watch_edge = $realtime;
    end

    always @(posedge core_clk) begin
        if (watch && rate_leg_a_on && rate_leg_b_on)
            both_on_edges = both_on_edges + 1;
    end

    always @(posedge core_por) begin
        if (watch) begin
            if (por_rises == 0)
                por_first = $realtime;
            por_rises = por_rises + 1;
        end
    end

    always @(rate_leg_a_on or rate_leg_b_on) begin
        if (watch) begin
            if (leg_changes == 0)
                leg_first = $realtime;
            leg_changes = leg_changes + 1;
        end
    end

    // Leg a falling or leg b rising after a forced change to pll_a
    always @(negedge rate_leg_a_on) begin
        if (watch && a_off_time < 0.0) begin
            a_off_time = $realtime;
            a_off_por  = core_por;
            a_off_rst  = core_rst;
        end
    end

    always @(posedge rate_leg_a_on) begin
        if (watch && a_off_time >= 0.0 && a_back_time < 0.0)
            a_back_time = $realtime;
    end

    always @(posedge rate_leg_b_on) begin
        if (watch && b_on_time < 0.0)
            b_on_time = $realtime;
    end

    // ------------------------------------------------------------------------
    // Reset crossing
    // ------------------------------------------------------------------------
    // The first reset is held alone, rises as the second falls, and the
    // second is then held alone. Each is low for at least 100 ns.
    reg             core_first;
    reg             fall_first;
    real            offset;
    real            first_hold;
    real            second_hold;
    real            fall_time;
    real            rise_time;
    reg             middle_a;
    reg             middle_b;
    reg             middle_por;
    reg             release_select;
    reg             expect_por;
    integer         ons_before;
    integer         errors_before;
    integer         faults;
    integer         stops;
    real            stop_shortest;
    real            stop_longest;
    reg             stopped;
    reg [8*64-1:0]  label;
    reg [8*160-1:0] detail;

    task release_first;
        begin
            if (core_first)
                core_rst_n = 1'b1;
            else
                reg_rst_n = 1'b1;
        end
    endtask

    task assert_second;
        begin
            if (core_first)
                reg_rst_n = 1'b0;
            else
                core_rst_n = 1'b0;
        end
    endtask

    task release_second;
        begin
            if (core_first)
                reg_rst_n = 1'b1;
            else
                core_rst_n = 1'b1;
        end
    endtask

    task fault;
        input [8*160-1:0] text;
        begin
            faults = faults + 1;
            errors = errors + 1;
            $display("FAIL: %0s: %0s", label, text);
        end
    endtask

    // The clock stop after a short overlap is the item reset_crossing of
    // the pending file: the pll_a leg drops with rate_sel still 1 at the
    // rise and comes back.  It is counted apart from the faults.
    task clock_stop;
        input [8*160-1:0] text;
        real length;
        begin
            length = a_back_time - a_off_time;
            stops = stops + 1;
            stopped = 1'b1;
            if (length < stop_shortest)
                stop_shortest = length;
            if (length > stop_longest)
                stop_longest = length;
            $display("STOP: %0s: %0s", label, text);
        end
    endtask

    task reset_crossing;
        begin
            if (!rate_leg_b_on || rate_sel !== 1'b1)
                switch_to(1'b1);
            #(({$random(seed)} % 1707) / 1000.0);

            if (offset == 0.0)
                $sformat(label, "%0s falls as %0s rises, offset 0, %0s first",
                         core_first ? "reg_rst_n" : "core_rst_n", core_first ? "core_rst_n" : "reg_rst_n",
                         fall_first ? "fall" : "rise");
            else
                $sformat(label, "%0s falls as %0s rises, offset %0.4f ns",
                         core_first ? "reg_rst_n" : "core_rst_n", core_first ? "core_rst_n" : "reg_rst_n", offset);

            // Window opens
            faults              = 0;
            stopped             = 1'b0;
            errors_before       = errors;
            ons_before          = power_ons;
            window_shortest     = 100.0;
            window_shortest_end = 0.0;
            short_pulses        = 0;
            short_outside_reset = 0;
            short_rst_copies    = 0;
            short_por_copy      = 0;
            clean_reset_edges   = 0;
            both_on_edges       = 0;
            por_rises           = 0;
            leg_changes         = 0;
            a_off_time          = -1.0;
            a_back_time         = -1.0;
            b_on_time           = -1.0;
            middle_a            = 1'b0;
            middle_b            = 1'b1;
            middle_por          = 1'b0;
            judge = 1'b0;
            watch = 1'b1;

            // First reset alone
            first_hold  = 100.0 + ({$random(seed)} % 1707) / 1000.0;
            second_hold = 100.0 + ({$random(seed)} % 1707) / 1000.0;
            if (core_first)
                core_rst_n = 1'b0;
            else
                reg_rst_n = 1'b0;

            // Crossing, with the inputs sampled in the middle of any overlap
            if (offset > 0.0) begin
                #(first_hold - offset);
                assert_second;
                fall_time = $realtime;
                #(offset / 2.0);
                middle_a   = rate_leg_a_on;
                middle_b   = rate_leg_b_on;
                middle_por = core_por;
                #(offset - offset / 2.0);
                release_first;
                rise_time      = $realtime;
                release_select = rate_sel;
            end else if (offset == 0.0 && fall_first) begin
                #(first_hold);
                assert_second;
                release_first;
                fall_time = $realtime;
                rise_time = $realtime;
            end else begin
                #(first_hold);
                release_first;
                rise_time = $realtime;
                if (offset < 0.0)
                    #(-offset);
                assert_second;
                fall_time = $realtime;
            end

            // Second reset alone
            #5.0;
            expect_por = (power_ons != ons_before);
            measure_period(expect_por ? 2.0 * HALF_A : 2.0 * HALF_B);
            #(fall_time + second_hold - $realtime);
            release_second;

            // Released
            #40;
            if ({core_rst, core_por, cp_rst, reg_rst, cp_rst_core, core_rst_cp, reg_rst_core, core_rst_reg,
                 core_rst_port, reg_por, core_rst_unit, core_por_unit} !== 20'd0)
                fault("a reset output is still asserted after release");
            measure_period(expect_por ? 2.0 * HALF_A : 2.0 * HALF_B);
            watch = 1'b0;
            judge = 1'b1;
            if (errors != errors_before + faults)
                fault("core_clk period after the crossing");

            // Outcome
            if (both_on_edges != 0)
                fault("both legs on at a core_clk edge");
            if (short_outside_reset != 0)
                fault("short core_clk pulse while core_rst or core_por is released");
            if (short_pulses != 0 && clean_reset_edges == 0)
                fault("no clean core_clk edge with every unit copy asserted after the short pulse");
            if (expect_por) begin
                if (por_rises == 0)
                    fault("no power-on although both resets were low together");
                else if (por_first < fall_time)
                    fault("core_por asserted before the overlap");
                if (!middle_a || middle_b || !middle_por)
                    fault("not forced to pll_a with core_por asserted during the overlap");
                if (leg_changes == 0 || leg_first < fall_time)
                    fault("leg changed before the overlap");
                if (a_off_time >= 0.0) begin
                    $sformat(detail, "pll_a leg off from %0.4f to %0.4f ns, %0.4f ns after the rise, core_por %b core_rst %b, rate_sel %b at the rise",
                             a_off_time, a_back_time, a_off_time - rise_time, a_off_por, a_off_rst, release_select);
                    if (release_select === 1'b1 && a_back_time > a_off_time && a_off_time >= rise_time)
                        clock_stop(detail);
                    else
                        fault(detail);
                end
                if (b_on_time >= 0.0) begin
                    $sformat(detail, "pll_b leg on after the power-on at %0.4f ns", b_on_time);
                    fault(detail);
                end
                if (!rate_leg_a_on || rate_leg_b_on || rate_sel !== 1'b0)
                    fault("not on pll_a with rate_sel 0 after the power-on");
            end else begin
                if (por_rises != 0)
                    fault("power-on without overlap");
                if (short_pulses != 0)
                    fault("short core_clk pulse without power-on");
                if (leg_changes != 0 || !rate_leg_b_on || rate_leg_a_on || rate_sel !== 1'b1)
                    fault("rate not kept without power-on");
            end

            $display("  %-52s  %8.4f  %8d  %8d  %8.4f  %11.4f  %5d  %10d  %8d  %5d  %0s",
                     label, rise_time - fall_time, expect_por, por_rises != 0, window_shortest,
                     window_shortest_end, short_pulses, short_rst_copies, short_por_copy,
                     clean_reset_edges, faults != 0 ? "FAIL" : stopped ? "stop" : "ok");
        end
    endtask

    // ------------------------------------------------------------------------
    // Crossing run
    // ------------------------------------------------------------------------
    real    magnitudes [0:9];
    real    run_shortest;
    integer phases;
    integer direction;
    integer step;
    integer phase;
    integer order;
    integer crossings;

    task crossing_run;
        begin
            if (!$value$plusargs("phases=%d", phases))
                phases = 4;
            magnitudes[0] = 0.5;
            magnitudes[1] = 0.3;
            magnitudes[2] = 0.2;
            magnitudes[3] = 0.1;
            magnitudes[4] = 0.05;
            magnitudes[5] = 0.02;
            magnitudes[6] = 0.01;
            magnitudes[7] = 0.005;
            magnitudes[8] = 0.002;
            magnitudes[9] = 0.001;

            // Bad-input options
            if ($test$plusargs("no_power_on"))
                force u_dut.por_n = 1'b1;
            if ($test$plusargs("wide_power_on"))
                force u_dut.por_n = wide_por_n;

            // Short pulses are counted with those met by asserted unit
            // copies, and clean edges with every copy asserted after the last
            $display("  %-52s  %8s  %8s  %8s  %8s  %11s  %5s  %10s  %8s  %5s  %0s", "crossing", "overlap",
                     "power-on", "core_por", "shortest", "at (ns)", "short", "rst copies", "por copy", "clean",
                     "result");
            crossings     = 0;
            run_shortest  = 100.0;
            stops         = 0;
            stop_shortest = 100.0;
            stop_longest  = 0.0;
            for (direction = 0; direction < 2; direction = direction + 1) begin
                core_first = (direction == 0);
                for (step = -10; step <= 10; step = step + 1) begin
                    for (order = 0; order < (step == 0 ? 2 : 1); order = order + 1) begin
                        if (step < 0)
                            offset = -magnitudes[step + 10];
                        else if (step > 0)
                            offset = magnitudes[10 - step];
                        else
                            offset = 0.0;
                        fall_first = (order == 0);
                        for (phase = 0; phase < phases; phase = phase + 1) begin
                            reset_crossing;
                            crossings = crossings + 1;
                            if (window_shortest < run_shortest)
                                run_shortest = window_shortest;
                        end
                    end
                end
            end

            $display("crossings %0d, power-ons %0d, shortest core_clk pulse %0.6f ns, limit outside power-on %0.6f ns",
                     crossings, power_ons, run_shortest, LIMIT);
            // Case is the seed, figure the longest stop
            if (stops == 0)
                $display("ITEM reset_crossing PASS seed%0d 0.00 ns, core_clk never stops after the overlap in %0d crossings",
                         start_seed, crossings);
            else
                $display("ITEM reset_crossing FAIL seed%0d %0.2f ns, core_clk stops for %0.2f to %0.2f ns after the overlap in %0d of %0d crossings",
                         start_seed, stop_longest, stop_shortest, stop_longest, stops, crossings);
        end
    endtask

    // ------------------------------------------------------------------------
    // Switch run
    // ------------------------------------------------------------------------
    integer switch_count;
    integer i;

    task switch_run;
        begin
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
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    reg crossing;

    initial begin
        crossing = $test$plusargs("crossing");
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

        if (crossing)
            crossing_run;
        else
            switch_run;

        if (errors == 0)
            $display("PASS clkctl_tb%0s", crossing ? " crossing" : "");
        else
            $display("FAIL clkctl_tb%0s: %0d errors", crossing ? " crossing" : "", errors);
        $finish;
    end

endmodule
