// ============================================================================
// gfr_shell.v : timed gate netlist with clock pulse monitors
// ============================================================================
`timescale 1ns / 1fs

module gfr (
    input  wire         pll_a_clk,
    input  wire         pll_b_clk,
    input  wire         cp_clk,
    input  wire         reg_clk,
    input  wire         scan_clk,
    input  wire         core_rst_n,
    input  wire         cp_rst_n,
    input  wire         reg_rst_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire [63:0]  m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,

    input  wire [127:0] cp_data,
    input  wire         cp_valid,
    output wire         cp_ready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack
);

    // ========================================================================
    // PLL inputs ahead of the testbench
    // ========================================================================
    // The MAC and the analytics neighbour run on the block's PLL outputs, and
    // their clock arrives at the mean latency of the block's core registers
    // (the reference of the port budgets). The netlist therefore gets each
    // PLL clock that much ahead of the testbench, made as a copy delayed by
    // one period less the latency.
    real lead_a;
    real lead_b;
    real rise_early;
    reg  early_a = 1'b0;
    reg  early_b = 1'b0;

    initial begin
        if (!$value$plusargs("lead_a_ps=%f", lead_a))
            lead_a = 0.0;
        if (!$value$plusargs("lead_b_ps=%f", lead_b))
            lead_b = 0.0;
        if (!$value$plusargs("pll_a_rise_early_ps=%f", rise_early))
            rise_early = 0.0;
        lead_a = lead_a / 1000.0;
        lead_b = lead_b / 1000.0;
        rise_early = rise_early / 1000.0;
    end

    // On the RTL, pll_a may rise early at the block to stand for the duty
    // cycle distortion of the tree, which shortens every low pulse of R400
    always @(pll_a_clk)
        early_a <= #(gfr_tb.pll_a_period - lead_a - (pll_a_clk ? rise_early : 0.0)) pll_a_clk;

    always @(pll_b_clk)
        early_b <= #(gfr_tb.pll_b_period - lead_b) pll_b_clk;

    // ========================================================================
    // Netlist
    // ========================================================================
    gfr_gate core (
        .pll_a_clk     (early_a),
        .pll_b_clk     (early_b),
        .cp_clk        (cp_clk),
        .reg_clk       (reg_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (core_rst_n),
        .cp_rst_n      (cp_rst_n),
        .reg_rst_n     (reg_rst_n),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .cp_data       (cp_data),
        .cp_valid      (cp_valid),
        .cp_ready      (cp_ready),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack)
    );

`ifdef RATE_RTL
    // Broken copy on the RTL: each leg ignores the other's enable, so both
    // legs run together for a few cycles at a switch
    initial begin
        if ($test$plusargs("no_interlock")) begin
            force core.u_clkctl.u_leg_a.other_sync = 1'b0;
            force core.u_clkctl.u_leg_b.other_sync = 1'b0;
        end
    end
`endif

    // ========================================================================
    // Pulse monitors
    // ========================================================================
    // Pulses are judged from the end of the power-on reset, because the
    // forced return to pll_a may cut a pulse before it.
    reg judge = 1'b0;

    initial begin
        @(posedge core_rst_n);
        judge = 1'b1;
    end

    rate_pulse #(.NAME("switch output")) u_switch (
        .clock (`RATE_SWITCH_CLOCK),
        .judge (judge)
    );

    rate_pulse #(.NAME("tree root")) u_root (
        .clock (`RATE_ROOT_CLOCK),
        .judge (judge)
    );

    rate_pulse #(.NAME("earliest sink")) u_early (
        .clock (`RATE_EARLY_SINK_CLOCK),
        .judge (judge)
    );

    rate_pulse #(.NAME("latest sink")) u_late (
        .clock (`RATE_LATE_SINK_CLOCK),
        .judge (judge)
    );

    // ========================================================================
    // Phases
    // ========================================================================
    // A phase starts when the testbench takes the new rate, after RATE_SEL
    // shows the switch done.
    integer phase = 0;
    integer phase_packets [0:7];
    integer phase_cycles [0:7];
    real    phase_start [0:7];

    initial begin
        phase_start[0] = 0.0;
        forever begin
            @(gfr_tb.rate_b);
            if (phase < 7) begin
                phase_packets[phase] = gfr_tb.matched_total;
                phase_cycles[phase] = gfr_tb.cycle;
                phase = phase + 1;
                phase_start[phase] = $realtime;
                $display("rate_switch: phase %0d (%s) from %0.3f us, %0d packets matched before it", phase,
                         gfr_tb.rate_b ? "R200" : "R400", $realtime / 1000.0, gfr_tb.matched_total);
                $fflush;
            end
        end
    end

    // ========================================================================
    // Verdicts
    // ========================================================================
    // Short low pulses of steady running are the item rate_switch of the
    // pending file. Every other short pulse, a short pulse beside a switch
    // and a missing or extra gap fail the run itself.
    string  corner;
    real    steady_low;
    string  steady_point;
    string  steady_case;
    integer steady_count;

    initial begin
        if (!$value$plusargs("corner=%s", corner))
            corner = "an unnamed corner";
    end

    task steady_figure;
        input real    shortest;
        input integer count;
        input string  point;
        input string  label;
        begin
            steady_count = steady_count + count;
            if (shortest < steady_low) begin
                steady_low = shortest;
                steady_point = point;
                steady_case = label;
            end
        end
    endtask

    final begin
        integer k;
        phase_packets[phase] = gfr_tb.matched_total;
        phase_cycles[phase] = gfr_tb.cycle;
        for (k = 0; k <= phase; k = k + 1)
            $display("rate_switch: phase %0d packets %0d core cycles %0d", k,
                     phase_packets[k] - (k > 0 ? phase_packets[k - 1] : 0),
                     phase_cycles[k] - (k > 0 ? phase_cycles[k - 1] : 0));
        u_switch.report;
        u_root.report;
        u_early.report;
        u_late.report;
        if (u_switch.short_pulses + u_root.short_pulses + u_early.short_pulses + u_late.short_pulses == 0
            && u_root.gaps == phase)
            $display("rate_switch: PASS clock pulses");
        else
            $display("rate_switch: FAIL clock pulses");

        // The item's case is the point of the shortest pulse and the corner
        steady_low = 1.0e9;
        steady_point = "none";
        steady_case = "none";
        steady_count = 0;
        steady_figure(u_switch.shortest_steady, u_switch.short_steady, "switch output", "switch_output");
        steady_figure(u_root.shortest_steady, u_root.short_steady, "tree root", "tree_root");
        steady_figure(u_early.shortest_steady, u_early.short_steady, "earliest sink", "earliest_sink");
        steady_figure(u_late.shortest_steady, u_late.short_steady, "latest sink", "latest_sink");
        if (steady_low > 1.0e8)
            $display("rate_switch: no steady low pulse was measured");
        else
            $display("ITEM rate_switch %s %0s/%0s %0.1f ps, steady low pulse at the %0s at %0s against %0.1f ps, %0d short at the four points",
                     steady_count ? "FAIL" : "PASS", steady_case, corner, 1000.0 * steady_low, steady_point, corner,
                     500.0 * gfr_tb.pll_a_period, steady_count);
    end

    // ========================================================================
    // Progress
    // ========================================================================
    initial begin
        forever begin
            #1000.0;
            $display("rate_switch: %0.1f us, core cycle %0d, %0d packets matched", $realtime / 1000.0,
                     gfr_tb.cycle, gfr_tb.matched_total);
            $fflush;
        end
    end

endmodule

// ============================================================================
// Pulse widths at one point of the core clock
// ============================================================================
module rate_pulse #(
    parameter NAME = "clock"
) (
    input wire clock,
    input wire judge
);

    // Every high and low pulse is judged against half a pll_a period. A low
    // time longer than a pll_b period can only be the gap of a switch, and
    // the high pulses on either side of it are reported as the switch's own.
    // A short low pulse that makes a whole pll_a period (within 1%) with the
    // high pulse before it is counted apart as steady running, because the
    // duty cycle moved but no edge was lost or added.
    real    last_edge;
    real    last_high;
    real    shortest_high;
    real    shortest_low;
    real    shortest_beside;
    real    shortest_steady;
    integer pulses;
    integer short_pulses;
    integer short_beside;
    integer short_steady;
    integer gaps;
    reg     after_gap;
    reg     stop_at_switch;

    initial begin
        last_edge = -1.0;
        last_high = 0.0;
        shortest_high = 1.0e9;
        shortest_low = 1.0e9;
        shortest_beside = 1.0e9;
        shortest_steady = 1.0e9;
        pulses = 0;
        short_pulses = 0;
        short_beside = 0;
        short_steady = 0;
        gaps = 0;
        after_gap = 1'b0;
        stop_at_switch = $test$plusargs("stop_at_switch");
    end

    function steady;
        input real low;
        begin
            steady = low + last_high > 0.99 * gfr_tb.pll_a_period && low + last_high < 1.01 * gfr_tb.pll_a_period;
        end
    endfunction

    task beside_gap;
        input real pulse;
        input [8*6-1:0] side;
        begin
            if (pulse < shortest_beside)
                shortest_beside = pulse;
            $display("rate_switch: %s switch %0d, high pulse %0s the gap %0.4f ns", NAME, gaps, side, pulse);
            if (pulse < gfr_tb.pll_a_period / 2.0) begin
                short_beside = short_beside + 1;
                $display("rate_switch: FAIL %s high pulse of %0.4f ns beside switch %0d", NAME, pulse, gaps);
                if (stop_at_switch)
                    $finish;
            end
        end
    endtask

    always @(clock) begin : width
        real pulse;
        pulse = $realtime - last_edge;
        if (judge && last_edge >= 0.0 && (clock === 1'b0 || clock === 1'b1)) begin
            pulses = pulses + 1;
            if (clock === 1'b0) begin
                if (pulse < shortest_high)
                    shortest_high = pulse;
                if (after_gap) begin
                    after_gap = 1'b0;
                    beside_gap(pulse, "after");
                end
            end else if (pulse > gfr_tb.pll_b_period) begin
                gaps = gaps + 1;
                $display("rate_switch: %s gap %0d of %0.3f ns ends at %0.3f ns", NAME, gaps, pulse, $realtime);
                beside_gap(last_high, "before");
                after_gap = 1'b1;
            end else if (pulse < shortest_low) begin
                shortest_low = pulse;
            end
            if (clock === 1'b1 && steady(pulse)) begin
                if (pulse < shortest_steady)
                    shortest_steady = pulse;
                if (pulse < gfr_tb.pll_a_period / 2.0)
                    short_steady = short_steady + 1;
            end else if (pulse < gfr_tb.pll_a_period / 2.0) begin
                short_pulses = short_pulses + 1;
                if (short_pulses <= 3)
                    $display("rate_switch: FAIL %s %s pulse of %0.4f ns ends at %0.3f ns", NAME,
                             clock ? "low" : "high", pulse, $realtime);
            end
        end
        if (last_edge >= 0.0 && clock === 1'b0)
            last_high = pulse;
        if (clock !== 1'bx)
            last_edge = $realtime;
    end

    task report;
        $display("rate_switch: %-14s %0d edges, shortest high %0.4f ns, shortest low %0.4f ns, %0d short steady lows, %0d other short; %0d gaps, shortest beside them %0.4f ns, %0d short",
                 NAME, pulses, shortest_high, shortest_low, short_steady, short_pulses, gaps, shortest_beside,
                 short_beside);
    endtask

endmodule
