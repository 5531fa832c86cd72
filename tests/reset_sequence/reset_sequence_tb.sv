// ============================================================================
// reset_sequence_tb.sv : core and register resets in sequence, R200
// ============================================================================
`timescale 1ns/1ps

module reset_sequence_tb;

`include "block_bench.svh"

    // ========================================================================
    // Settings
    // ========================================================================
    localparam real STAGGER_NS   = 40.0;
    localparam real SEND_NS      = 600.0;
    localparam real DRAIN_NS     = 400.0;
    localparam real SWEEP_NS     = 5000.0;
    localparam real PERIOD_SLACK = 0.01;

    localparam GAPS   = 18;
    localparam PHASES = 5;

    localparam MAX_BEATS   = 1024;
    localparam MAX_FRAMES  = 256;
    localparam MAX_PACKETS = 256;
    localparam MAX_EVENTS  = 64;

    localparam [15:0] REG_RATE_SEL = 16'h0004;
    localparam [15:0] REG_RESUME   = 16'h0008;

    // RATE_SEL bits 3:0 (hold, pending, leg_on, requested)
    localparam [3:0] RATE_R400 = 4'h0;
    localparam [3:0] RATE_R200 = 4'h3;

    // Gap from the release of the first reset to the assertion of the
    // second, and phase of that release after a rising reg_clk edge
    real gap_ns   [0:GAPS-1];
    real phase_ns [0:PHASES-1];

    initial begin
        gap_ns = '{0.1, 0.5, 1.0, 2.0, 3.0, 5.0, 7.5, 9.5, 10.5, 12.5, 15.0, 17.5, 19.5, 20.5, 22.5, 25.0, 30.0,
                   40.0};
        phase_ns = '{0.3, 2.9, 5.1, 7.7, 9.6};
    end

    // ========================================================================
    // Case files
    // ========================================================================
    reg [583:0] in_mem     [0:MAX_BEATS-1];
    reg [63:0]  frame_mem  [0:MAX_FRAMES-1];
    reg [575:0] out_mem    [0:MAX_BEATS-1];
    reg [335:0] packet_mem [0:MAX_PACKETS-1];
    reg [159:0] event_mem  [0:MAX_EVENTS-1];

    string case_dir;
    int    frame_count;
    int    packet_count;
    int    event_count;
    int    segments;

    task automatic load_case();
        string stem;
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        stem = {case_dir, "/reset_sequence"};
        $readmemh({stem, "_in.mem"}, in_mem);
        $readmemh({stem, "_frm.mem"}, frame_mem);
        $readmemh({stem, "_out.mem"}, out_mem);
        $readmemh({stem, "_pkt.mem"}, packet_mem);
        $readmemh({stem, "_cp.mem"}, event_mem);

        frame_count = 0;
        segments = 0;
        while (frame_count < MAX_FRAMES && frame_mem[frame_count][63:48] !== 16'hFFFF) begin
            if (frame_mem[frame_count][63:48] > segments)
                segments = frame_mem[frame_count][63:48];
            frame_count++;
        end
        packet_count = 0;
        while (packet_count < MAX_PACKETS && packet_mem[packet_count][255:240] !== 16'hFFFF)
            packet_count++;
        event_count = 0;
        while (event_count < MAX_EVENTS && event_mem[event_count][159:144] !== 16'hFFFF)
            event_count++;

        // One bit of the first expected packet flipped, which the first pair must report
        if ($test$plusargs("wrong_expected"))
            out_mem[packet_first(0)][0] = ~out_mem[packet_first(0)][0];
        $display("case reset_sequence: %0d frames in %0d segments, %0d packets, %0d events", frame_count, segments,
                 packet_count, event_count);
        if (frame_count == MAX_FRAMES || packet_count == MAX_PACKETS || event_count == MAX_EVENTS
            || frame_count == 0 || packet_count == 0 || event_count == 0) begin
            $display("FAIL case files in %0s are missing or have no end marker", case_dir);
            $finish;
        end
    endtask

    function automatic int frame_seg(input int index);
        return frame_mem[index][63:48];
    endfunction

    function automatic int frame_beats(input int index);
        return frame_mem[index][47:32];
    endfunction

    function automatic int frame_first(input int index);
        return frame_mem[index][31:0];
    endfunction

    function automatic reg [63:0] packet_tuser(input int index);
        return packet_mem[index][63:0];
    endfunction

    function automatic int packet_first(input int index);
        return packet_mem[index][159:128];
    endfunction

    function automatic int packet_beats(input int index);
        return packet_mem[index][175:160];
    endfunction

    function automatic int packet_seg(input int index);
        return packet_mem[index][255:240];
    endfunction

    function automatic reg [511:0] byte_mask(input reg [63:0] keep);
        reg [511:0] mask;
        for (int k = 0; k < 64; k++)
            mask[8*k +: 8] = {8{keep[k]}};
        return mask;
    endfunction

    // ========================================================================
    // Core clock watch
    // ========================================================================
    // Every rising edge of the core clock is compared with the period of the
    // leg in use, so a switch, a stop or a short pulse anywhere in a pair is
    // seen, not only at its end.
    bit  watch_on;
    real watch_period;
    real core_rise_last;
    int  wrong_periods;
    real first_wrong_at;
    real first_wrong_period;

    always @(posedge dut.core_clk) begin
        real interval;
        interval = $realtime - core_rise_last;
        if (watch_on && core_rise_last > 0.0
            && (interval > watch_period + PERIOD_SLACK || interval < watch_period - PERIOD_SLACK)) begin
            if (wrong_periods == 0) begin
                first_wrong_at = $realtime;
                first_wrong_period = interval;
            end
            wrong_periods++;
        end
        core_rise_last = $realtime;
    end

    task automatic watch_core(input real period);
        watch_period = period;
        wrong_periods = 0;
        watch_on = 1;
    endtask

    // A stopped clock gives no edge to compare, so the time since the last
    // edge is checked as well.
    function automatic bit core_clock_fits();
        return wrong_periods == 0 && $realtime - core_rise_last < 2.0 * watch_period + PERIOD_SLACK;
    endfunction

    // ========================================================================
    // MAC and analytics neighbours
    // ========================================================================
    // Both neighbours run on the leg that the rate selects, and step on its
    // falling edge, as the top testbench does.
    bit mac_b;
    bit ready_q;
    bit send_on;
    int send_frame;
    int send_last;
    int send_beat;
    int frames_taken;

    bit expect_on;
    int expect_packet;
    int expect_last;
    int expect_beat;
    bit packet_bad;
    int packets_good;
    int packets_altered;
    int beats_unexpected;

    always @(negedge pll_a_clk)
        if (!mac_b)
            mac_step();

    always @(negedge pll_b_clk)
        if (mac_b)
            mac_step();

    task automatic mac_step();
        bit accepted;
        reg [583:0] beat;

        collect_beat();

        // Beat presented in the last cycle
        accepted = s_axis_tvalid && ready_q;
        if (accepted) begin
            if (s_axis_tlast) begin
                frames_taken++;
                if (send_frame == send_last)
                    send_on = 0;
                send_frame++;
                send_beat = 0;
            end else begin
                send_beat++;
            end
        end

        // Next beat, or the same one again
        if (!s_axis_tvalid || accepted) begin
            if (send_on) begin
                beat = in_mem[frame_first(send_frame) + send_beat];
                s_axis_tdata = beat[511:0];
                s_axis_tkeep = beat[575:512];
                s_axis_tlast = beat[576];
                s_axis_tuser = beat[577];
                s_axis_tvalid = 1;
            end else begin
                s_axis_tvalid = 0;
            end
        end
        ready_q = s_axis_tready;
    endtask

    // Packets of the segment must leave in order, each exactly as expected
    task automatic collect_beat();
        reg [575:0] expected;
        int j;
        if (!m_axis_tvalid)
            return;
        if (!expect_on || expect_packet > expect_last) begin
            beats_unexpected++;
            report($sformatf("m_axis beat with no packet expected, tuser %h", m_axis_tuser));
            return;
        end
        j = expect_packet;
        if (expect_beat >= packet_beats(j)) begin
            packet_bad = 1;
        end else begin
            expected = out_mem[packet_first(j) + expect_beat];
            if (expected[575:512] != m_axis_tkeep
                || ((expected[511:0] ^ m_axis_tdata) & byte_mask(m_axis_tkeep)) != 0
                || m_axis_tuser != packet_tuser(j)
                || m_axis_tlast != (expect_beat == packet_beats(j) - 1))
                packet_bad = 1;
        end
        if (m_axis_tlast) begin
            if (packet_bad) begin
                packets_altered++;
                report($sformatf("packet %0d altered (tuser %h, expected %h)", j, m_axis_tuser, packet_tuser(j)));
            end else begin
                packets_good++;
            end
            expect_packet++;
            expect_beat = 0;
            packet_bad = 0;
        end else begin
            expect_beat++;
        end
    endtask

    task automatic start_segment(input int seg);
        send_frame = -1;
        send_last = -1;
        for (int f = 0; f < frame_count; f++) begin
            if (frame_seg(f) == seg) begin
                if (send_frame < 0)
                    send_frame = f;
                send_last = f;
            end
        end
        expect_packet = -1;
        expect_last = -1;
        for (int j = 0; j < packet_count; j++) begin
            if (packet_seg(j) == seg) begin
                if (expect_packet < 0)
                    expect_packet = j;
                expect_last = j;
            end
        end
        send_beat = 0;
        expect_beat = 0;
        packet_bad = 0;
        packets_good = 0;
        packets_altered = 0;
        beats_unexpected = 0;
        frames_taken = 0;
        expect_on = 1;
        send_on = 1;
    endtask

    // Frames not taken within SEND_NS and packets not out DRAIN_NS later
    // count as lost.
    task automatic finish_segment(output int lost);
        real deadline;
        deadline = $realtime + SEND_NS;
        while (send_on && $realtime < deadline)
            #(10.0);
        deadline = $realtime + DRAIN_NS;
        while (expect_packet <= expect_last && $realtime < deadline)
            #(10.0);
        #(50.0);
        lost = expect_last - expect_packet + 1;
        send_on = 0;
        expect_on = 0;
        s_axis_tvalid = 0;
    endtask

    // ========================================================================
    // Tunnels
    // ========================================================================
    // Every event of segment 0 is pushed after a core reset. A G-PDU whose
    // first beat comes 30 ns + 14 N T after the last event sees them all.
    task automatic load_tunnels(output bit ok);
        bit pushed_ok;
        int pushed;
        ok = 0;
        pushed = 0;
        for (int k = 0; k < event_count; k++) begin
            if (event_mem[k][159:144] != 0)
                continue;
            push_event(event_mem[k][127:0], int'(SWEEP_NS / CP_PERIOD), pushed_ok);
            if (!pushed_ok) begin
                report("tunnels not loaded");
                return;
            end
            pushed++;
        end
        #(30.0 + 14.0 * pushed * PLL_B_PERIOD);
        ok = 1;
    endtask

    // ========================================================================
    // Rate register
    // ========================================================================
    task automatic read_rate(output reg [3:0] value);
        reg [31:0] seen;
        bit ok;
        reg_access(0, REG_RATE_SEL, 0, seen, ok);
        value = ok ? seen[3:0] : 4'hF;
    endtask

    // Rate switch with traffic paused, as software does it
    task automatic switch_rate(input bit leg, output bit ok);
        reg [31:0] ignored;
        reg [3:0] value;
        bit done;
        ok = 0;
        reg_access(1, REG_RATE_SEL, {31'd0, leg}, ignored, done);
        for (int k = 0; k < 400; k++) begin
            read_rate(value);
            if (value == {2'b10, leg, leg})
                break;
        end
        if (value != {2'b10, leg, leg}) begin
            report($sformatf("switch to leg %0d not reported, RATE_SEL reads %h", leg, value));
            return;
        end
        mac_b = leg;
        reg_access(1, REG_RESUME, 1, ignored, done);
        for (int k = 0; k < 100; k++) begin
            read_rate(value);
            if (value == {2'b00, leg, leg})
                break;
        end
        if (value != {2'b00, leg, leg}) begin
            report($sformatf("hold not released after RESUME, RATE_SEL reads %h", value));
            return;
        end
        ok = 1;
    endtask

    // ========================================================================
    // Power-on reset
    // ========================================================================
    // Both PLLs run, and the neighbours move to pll_a with the block.
    task automatic power_on();
        watch_on = 0;
        send_on = 0;
        expect_on = 0;
        s_axis_tvalid = 0;
        mac_b = 0;
        pulse_power_on();
    endtask

    // ========================================================================
    // Traffic and checks after a pair of resets
    // ========================================================================
    int       pair_index;
    int       pairs_failed;
    reg [3:0] rate_seen;
    int       lost;
    bit       clock_fits;

    task automatic traffic_and_checks(input reg [3:0] rate_expected, output bit ok);
        bit loaded;
        load_tunnels(loaded);
        start_segment(pair_index % segments + 1);
        finish_segment(lost);
        read_rate(rate_seen);
        clock_fits = core_clock_fits();
        watch_on = 0;
        ok = loaded && rate_seen == rate_expected && clock_fits && lost == 0 && packets_altered == 0
             && beats_unexpected == 0;
    endtask

    function automatic string outcome(input reg [3:0] rate_expected);
        string clock_text;
        if (wrong_periods > 0)
            clock_text = $sformatf("%0d core periods off %0.3f ns, the first %0.3f ns at %0.1f ns", wrong_periods,
                                   watch_period, first_wrong_period, first_wrong_at);
        else if (!clock_fits)
            clock_text = $sformatf("core clock stopped since %0.1f ns", core_rise_last);
        else
            clock_text = $sformatf("core period %0.3f ns throughout", watch_period);
        return $sformatf("RATE_SEL %h (expected %h), %0s, %0d frames taken, %0d packets intact, %0d altered, %0d lost, %0d stray beats",
                         rate_seen, rate_expected, clock_text, frames_taken, packets_good, packets_altered, lost,
                         beats_unexpected);
    endfunction

    // ========================================================================
    // One reset after the other, never both asserted at the ports
    // ========================================================================
    task automatic reset_pair(input bit core_first, input real gap, input real phase, output bit ok);
        watch_core(PLL_B_PERIOD);

        if (core_first)
            core_rst_n = 0;
        else
            reg_rst_n = 0;
        #(RESET_NS);
        @(posedge reg_clk);
        #(phase);
        if (core_first)
            core_rst_n = 1;
        else
            reg_rst_n = 1;

        #(gap);
        if (core_first)
            reg_rst_n = 0;
        else
            core_rst_n = 0;
        #(RESET_NS);
        core_rst_n = 1;
        reg_rst_n = 1;

        traffic_and_checks(RATE_R200, ok);
    endtask

    // ========================================================================
    // Power-on controls: the two resets overlap at the ports
    // ========================================================================
    task automatic control_pair(input bit core_first, output bit ok);
        bit settled;
        watch_on = 0;
        if (core_first)
            core_rst_n = 0;
        else
            reg_rst_n = 0;
        #(STAGGER_NS);
        if (core_first)
            reg_rst_n = 0;
        else
            core_rst_n = 0;
        mac_b = 0;
        #(RESET_NS);
        if (core_first)
            core_rst_n = 1;
        else
            reg_rst_n = 1;
        #(STAGGER_NS);
        core_rst_n = 1;
        reg_rst_n = 1;

        // Watched from the end of the switch to pll_a
        #(5.0 * REG_PERIOD);
        watch_core(PLL_A_PERIOD);
        traffic_and_checks(RATE_R400, ok);
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    bit pair_failed [0:1][0:PHASES-1][0:GAPS-1];
    int controls_failed;

    function automatic string gap_list(input bit order, input int p, input bit failed);
        string text;
        text = "";
        for (int g = 0; g < GAPS; g++)
            if (pair_failed[order][p][g] == failed)
                text = {text, text == "" ? "" : " ", $sformatf("%0.1f", gap_ns[g])};
        return text == "" ? "none" : {text, " ns"};
    endfunction

    function automatic string order_name(input bit core_first);
        return core_first ? "core_rst_n then reg_rst_n" : "reg_rst_n then core_rst_n";
    endfunction

    initial begin
        bit ok;
        bit recovered;

        idle_inputs();
        mac_b = 0;
        watch_on = 0;
        core_rise_last = 0.0;
        pair_index = 0;
        pairs_failed = 0;
        controls_failed = 0;
        reports = 0;
        load_case();

        // Power-on, then R200
        power_on();
        switch_rate(1, ok);
        if (!ok) begin
            $display("FAIL the block did not reach R200 after power-on");
            $finish;
        end
        $display("R200 reached at %0.1f ns", $realtime);

        // Gap sweep, both orders
        for (int order = 1; order >= 0; order--) begin
            for (int p = 0; p < PHASES; p++) begin
                for (int g = 0; g < GAPS; g++) begin
                    reset_pair(order, gap_ns[g], phase_ns[p], ok);
                    pair_failed[order][p][g] = !ok;
                    $display("pair %0d, %0s, phase %0.1f ns, gap %0.1f ns: %0s, %0s", pair_index, order_name(order),
                             phase_ns[p], gap_ns[g], ok ? "passed" : "failed", outcome(RATE_R200));
                    if (!ok) begin
                        pairs_failed++;

                        // Back to R200 from a clean state
                        power_on();
                        switch_rate(1, recovered);
                        if (!recovered) begin
                            $display("FAIL no recovery to R200 after pair %0d", pair_index);
                            $finish;
                        end
                    end
                    pair_index++;
                end
            end
        end

        // Controls from R200, the second reset asserted before the first is released
        for (int order = 1; order >= 0; order--) begin
            if (order == 0) begin
                switch_rate(1, ok);
                if (!ok) begin
                    $display("FAIL the block did not return to R200 for the second control");
                    $finish;
                end
            end
            control_pair(order, ok);
            $display("control, %0s, overlapping by %0.0f ns: %0s, %0s", order_name(order), RESET_NS,
                     ok ? "passed" : "failed", outcome(RATE_R400));
            if (!ok)
                controls_failed++;
            pair_index++;
        end

        // Summary
        for (int order = 1; order >= 0; order--) begin
            for (int p = 0; p < PHASES; p++) begin
                $display("%0s, phase %0.1f ns: failed at gaps %0s, passed at gaps %0s", order_name(order),
                         phase_ns[p], gap_list(order, p, 1), gap_list(order, p, 0));
            end
        end
        $display("%0d pairs and %0d controls in %0.1f us", pair_index - 2, 2, $realtime / 1000.0);
        if (pairs_failed == 0 && controls_failed == 0)
            $display("PASS reset_sequence: every pair kept R200, every control returned to R400");
        else
            $display("FAIL reset_sequence: %0d of %0d pairs and %0d of 2 controls failed", pairs_failed,
                     pair_index - 2, controls_failed);
        $finish;
    end

    // Watchdog
    initial begin
        #(5000000.0);
        $display("FAIL watchdog: the run did not end within 5 ms of simulated time");
        $finish;
    end

endmodule
