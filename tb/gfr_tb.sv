// ============================================================================
// gfr_tb.sv : self-checking testbench of the gfr block
// ============================================================================
`timescale 1ns/1ps

module gfr_tb;

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------
    localparam MAX_BEATS   = 32768;
    localparam MAX_FRAMES  = 8192;
    localparam MAX_PACKETS = 8192;
    localparam MAX_EVENTS  = 4096;
    localparam MAX_OPS     = 2048;
    localparam OUT_BEATS   = 256;
    localparam MAX_ERRORS  = 25;

    localparam OP_END        = 0;
    localparam OP_CP         = 1;
    localparam OP_GUARD      = 2;
    localparam OP_SEND       = 3;
    localparam OP_WAIT_SENT  = 4;
    localparam OP_DRAIN      = 5;
    localparam OP_WRITE      = 6;
    localparam OP_READ       = 7;
    localparam OP_TALLY      = 8;
    localparam OP_POLL       = 9;
    localparam OP_WAIT_NS    = 10;
    localparam OP_RATE       = 11;
    localparam OP_RESET      = 12;
    localparam OP_AFTER      = 13;
    localparam OP_DUE        = 14;
    localparam OP_FIG_RATE   = 15;
    localparam OP_FIG_STATUS = 16;
    localparam OP_FIG_REASM  = 17;
    localparam OP_SNAPSHOT   = 18;
    localparam OP_REC_RANGE  = 19;
    localparam OP_SWEEP_CP   = 20;
    localparam OP_SWEEP_REG  = 21;
    localparam OP_RANGE      = 22;
    localparam OP_THROUGHPUT = 23;
    localparam OP_NO_ACCEPT  = 24;
    localparam OP_BACKLOG    = 25;
    localparam OP_SCAN       = 26;

    localparam MODE_SATURATE  = 0;
    localparam MODE_GAPS      = 1;
    localparam MODE_WORD_RATE = 2;
    localparam MODE_LINE      = 3;
    localparam MODE_WIRE      = 4;
    localparam MODE_LATE      = 5;
    localparam WIRE_EXTRA     = 24;

    localparam RESET_CORE = 1;
    localparam RESET_CP   = 2;
    localparam RESET_REG  = 4;

    localparam RESET_AT_ONCE     = 0;
    localparam RESET_MID_PACKET  = 1;
    localparam RESET_RANDOM      = 2;
    localparam RESET_OPEN_OUTPUT = 3;
    localparam RESET_FIRST_BEAT  = 4;
    localparam RESET_LAST_BEAT   = 5;
    localparam RESET_CP_EVENT    = 6;

    localparam KIND_FREE     = 1;
    localparam KIND_RACE     = 2;
    localparam KIND_ERR      = 4;
    localparam KIND_EITHER   = 8;
    localparam KIND_TIMED    = 16;
    localparam KIND_DEFERRED = 32;

    localparam F_HIT         = 48;
    localparam F_MISS        = 49;
    localparam F_REASSEMBLED = 51;
    localparam F_MAC_ERROR   = 56;
    localparam F_TRUNCATED   = 57;

    localparam [15:0] REG_ID       = 16'h0000;
    localparam [15:0] REG_RATE_SEL = 16'h0004;
    localparam [15:0] REG_STATUS   = 16'h0104;
    localparam [15:0] REG_TX       = 16'h0114;
    localparam [15:0] REG_HIT      = 16'h0118;
    localparam [15:0] REG_MISS     = 16'h011C;
    localparam [15:0] REG_DISCARD  = 16'h0148;
    localparam [15:0] REG_REC      = 16'h2000;

    localparam SWEEP_CYCLES = 256;
    localparam GUARD_NS     = 30.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real pll_a_period;
    real pll_b_period;
    real cp_period;
    real reg_period;
    real scan_period;

    reg pll_a_clk;
    reg pll_b_clk;
    reg cp_clk;
    reg reg_clk;
    reg scan_clk;

    initial begin
        pll_a_period = 0.853333;
        pll_b_period = 1.706667;
        cp_period = 2.0;
        reg_period = 10.0;
        scan_period = 10.0;
        if ($value$plusargs("period_ns=%f", pll_a_period)) begin
        end
        pll_a_clk = 1'b0;
        pll_b_clk = 1'b0;
        cp_clk = 1'b0;
        reg_clk = 1'b0;
        scan_clk = 1'b0;
    end

    // Leg phases are offset so that no two clocks share an edge
    initial begin
        #0.05;
        forever #(pll_a_period / 2.0) pll_a_clk = ~pll_a_clk;
    end

    initial begin
        #0.31;
        forever #(pll_b_period / 2.0) pll_b_clk = ~pll_b_clk;
    end

    initial begin
        #0.17;
        forever #(cp_period / 2.0) cp_clk = ~cp_clk;
    end

    initial begin
        #1.3;
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
    end

    initial begin
        #2.1;
        forever #(scan_period / 2.0) scan_clk = ~scan_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    reg          core_rst_n;
    reg          cp_rst_n;
    reg          reg_rst_n;
    reg          scan_mode;
    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;
    reg  [511:0] s_axis_tdata;
    reg  [63:0]  s_axis_tkeep;
    reg          s_axis_tuser;
    reg          s_axis_tlast;
    reg          s_axis_tvalid;
    wire         s_axis_tready;
    wire [511:0] m_axis_tdata;
    wire [63:0]  m_axis_tkeep;
    wire [63:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    reg  [127:0] cp_data;
    reg          cp_valid;
    wire         cp_ready;
    reg          reg_req;
    reg          reg_we;
    reg  [15:0]  reg_addr;
    reg  [31:0]  reg_wdata;
    wire [31:0]  reg_rdata;
    wire         reg_ack;

    gfr dut (
        .pll_a_clk     (pll_a_clk),
        .pll_b_clk     (pll_b_clk),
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

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    reg [583:0] in_mem     [0:MAX_BEATS-1];
    reg [63:0]  frame_mem  [0:MAX_FRAMES-1];
    reg [575:0] out_mem    [0:MAX_BEATS-1];
    reg [335:0] packet_mem [0:MAX_PACKETS-1];
    reg [159:0] event_mem  [0:MAX_EVENTS-1];
    reg [159:0] op_mem     [0:MAX_OPS-1];

    string test_name;
    string figure_name;
    string case_dir;
    int    frame_count;
    int    packet_count;
    int    event_count;
    int    seed;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    int     errors;
    longint cycle;
    bit     rate_b;
    bit     scan_on;
    int     epoch;

    // Input frames
    byte    frame_state     [0:MAX_FRAMES-1];
    int     frame_epoch     [0:MAX_FRAMES-1];
    longint frame_sop_cycle [0:MAX_FRAMES-1];
    real    frame_sop_time  [0:MAX_FRAMES-1];

    // Expected packets
    byte    matched     [0:MAX_PACKETS-1];
    bit     released    [0:255];
    byte    group_next  [0:MAX_PACKETS-1];
    int     lowest_open;
    int     ordered_open;

    // Events
    bit     event_done    [0:MAX_EVENTS-1];
    real    event_time    [0:MAX_EVENTS-1];
    real    event_visible [0:MAX_EVENTS-1];
    real    last_event_time;
    real    visible_all;

    // Driver
    bit     drv_busy;
    int     drv_seg;
    int     drv_frame;
    int     drv_last;
    int     drv_beat;
    int     drv_mode;
    bit     drv_idle_once;
    bit     drv_discarding;
    bit     drv_abandon;
    bit     ready_q;
    int     drv_beats_accepted;
    int     measure_skip;
    int     measure_frames;
    longint measure_first;
    longint measure_last_beat;
    longint measure_last_sop;
    int     measure_beats;
    int     measure_packets;
    longint send_first_cycle;
    real    send_first_time;
    longint send_last_cycle;
    int     tokens;
    int     token_phase;
    int     token_budget;
    int     backlog_max;
    int     seg_beats_left;
    int     line_credit;
    real    wire_credit;
    real    wire_budget;
    real    wire_next;
    real    backlog_bytes;

    // Output collector
    reg [511:0] out_data [0:OUT_BEATS-1];
    reg [63:0]  out_keep [0:OUT_BEATS-1];
    int         out_count;
    reg [63:0]  out_tuser;
    longint     out_start_cycle;
    real        out_start_time;
    int         out_start_epoch;
    int         idle_cycles;
    bit         truncated_expected;
    bit         skip_sample;
    bit         monitor_on;
    longint     last_sop_cycle;

    // Bad-input option: packet lose_packet on m_axis is dropped unseen
    int         lose_packet = 0;
    int         packets_started = 0;
    bit         losing = 0;

    // Tallies since the last core reset
    int          tally_tx;
    int          tally_hit;
    int          tally_miss;
    int          tally_truncated;
    int          tally_discarded;
    reg [23:0]   record_packets [0:1023];
    reg [39:0]   record_bytes   [0:1023];
    reg [23:0]   record_seen    [0:1023];
    int          matched_total;
    int          matched_free;
    int          matched_race;
    int          matched_timed;
    longint      latency_min;
    longint      latency_max;
    int          reads_checked;
    int          resets_fired;
    int          reasm_count   [0:255];
    real         reasm_last    [0:255];

    // Reset windows in which a port must not accept
    real    core_block_from;
    real    core_block_to;
    real    cp_block_from;
    real    cp_block_to;
    real    reg_block_from;
    real    reg_block_to;
    longint core_release_cycle;
    bit     core_release_seen;

    // Clock edges since the last reset fell, the first one being edge 1
    int     core_reset_edge;
    int     cp_reset_edge;

    // Transfers seen at the ports at edge 1
    bit     core_edge1_valid;
    bit     core_edge1_ready;
    bit     core_edge1_last;
    bit     cp_edge1_transfer;
    reg [127:0] cp_edge1_data;

    // Core reset handed to the MAC step
    bit     fire_request;
    int     fire_mask;
    int     fire_mode;
    bit     fire_done;

    // Beat at edge 1 of a core reset, and the beat aimed there
    bit     edge1_pending;
    int     aim_frame;
    int     aim_beat;

    // Register host
    bit     reg_abort;
    bit     reg_busy;
    int     reg_waits;
    real    last_reset_time;
    bit     rec_early_noted;

    // First accesses after a reset
    int     after_reg_addr;
    reg [31:0] after_value;
    reg [31:0] after_mask;
    int     after_cp_seg;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    task automatic fail(input string text);
        errors++;
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL %0d errors in run %s, stopped", errors, test_name);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    reg [31:0] random_state;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Field access
    // ------------------------------------------------------------------------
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

    function automatic reg [63:0] packet_alt(input int index);
        return packet_mem[index][127:64];
    endfunction

    function automatic int packet_first(input int index);
        return packet_mem[index][159:128];
    endfunction

    function automatic int packet_beats(input int index);
        return packet_mem[index][175:160];
    endfunction

    function automatic int packet_src(input int index);
        return packet_mem[index][191:176];
    endfunction

    function automatic int packet_group(input int index);
        return packet_mem[index][207:192];
    endfunction

    function automatic int packet_seq(input int index);
        return packet_mem[index][215:208];
    endfunction

    function automatic int packet_kind(input int index);
        return packet_mem[index][223:216];
    endfunction

    function automatic int packet_race(input int index);
        return packet_mem[index][239:224];
    endfunction

    function automatic int packet_seg(input int index);
        return packet_mem[index][255:240];
    endfunction

    function automatic int packet_ref(input int index);
        return packet_mem[index][271:256];
    endfunction

    function automatic longint packet_low(input int index);
        return packet_mem[index][303:272];
    endfunction

    function automatic longint packet_high(input int index);
        return packet_mem[index][335:304];
    endfunction

    function automatic real core_period();
        if (scan_on)
            return scan_period;
        return rate_b ? pll_b_period : pll_a_period;
    endfunction

    function automatic int frame_bytes(input int index);
        return 64 * (frame_beats(index) - 1)
               + popcount64(in_mem[frame_first(index) + frame_beats(index) - 1][575:512]);
    endfunction

    function automatic int popcount64(input reg [63:0] value);
        int total;
        total = 0;
        for (int k = 0; k < 64; k++)
            total += value[k];
        return total;
    endfunction

    function automatic reg [511:0] byte_mask(input reg [63:0] keep);
        reg [511:0] mask;
        for (int k = 0; k < 64; k++)
            mask[8*k +: 8] = {8{keep[k]}};
        return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Load a case
    // ------------------------------------------------------------------------
    task automatic load_case();
        string stem;
        stem = {case_dir, "/", test_name};
        $readmemh({stem, "_in.mem"}, in_mem);
        $readmemh({stem, "_frm.mem"}, frame_mem);
        $readmemh({stem, "_out.mem"}, out_mem);
        $readmemh({stem, "_pkt.mem"}, packet_mem);
        $readmemh({stem, "_cp.mem"}, event_mem);
        $readmemh({stem, "_ops.mem"}, op_mem);

        frame_count = 0;
        while (frame_count < MAX_FRAMES && frame_mem[frame_count][63:48] !== 16'hFFFF)
            frame_count++;
        packet_count = 0;
        while (packet_count < MAX_PACKETS && packet_mem[packet_count][255:240] !== 16'hFFFF)
            packet_count++;
        event_count = 0;
        while (event_count < MAX_EVENTS && event_mem[event_count][159:144] !== 16'hFFFF)
            event_count++;
        $display("case %s: %0d frames in, %0d packets out, %0d events", test_name, frame_count, packet_count,
                 event_count);
        if (frame_count == MAX_FRAMES || packet_count == MAX_PACKETS || event_count == MAX_EVENTS)
            fail("case files are missing or have no end marker");
    endtask

    task automatic clear_state();
        for (int k = 0; k < MAX_FRAMES; k++) begin
            frame_state[k] = 0;
            frame_epoch[k] = 0;
            frame_sop_cycle[k] = 0;
            frame_sop_time[k] = 0.0;
        end
        for (int k = 0; k < MAX_PACKETS; k++) begin
            matched[k] = 0;
            group_next[k] = 0;
        end
        for (int k = 0; k < 256; k++) begin
            released[k] = 0;
            reasm_count[k] = 0;
            reasm_last[k] = 0.0;
        end
        for (int k = 0; k < MAX_EVENTS; k++) begin
            event_done[k] = 0;
            event_time[k] = 0.0;
            event_visible[k] = 0.0;
        end
        visible_all = 0.0;
        clear_tallies();
        lowest_open = 0;
        ordered_open = 0;
        last_event_time = 0.0;
        errors = 0;
        cycle = 0;
        rate_b = 0;
        scan_on = 0;
        epoch = 0;
        drv_busy = 0;
        drv_seg = 0;
        drv_frame = 0;
        drv_last = 0;
        drv_beat = 0;
        drv_mode = 0;
        drv_idle_once = 0;
        drv_discarding = 0;
        drv_abandon = 0;
        ready_q = 0;
        drv_beats_accepted = 0;
        measure_skip = 0;
        measure_frames = 0;
        measure_first = 0;
        measure_last_beat = 0;
        measure_last_sop = 0;
        measure_beats = 0;
        measure_packets = 0;
        send_first_cycle = -1;
        send_first_time = 0.0;
        send_last_cycle = 0;
        tokens = 0;
        token_phase = 0;
        token_budget = 0;
        backlog_max = 0;
        seg_beats_left = 0;
        line_credit = 0;
        wire_credit = 0.0;
        wire_budget = 0.0;
        wire_next = 0.0;
        backlog_bytes = 0.0;
        out_count = 0;
        out_tuser = 0;
        out_start_cycle = 0;
        out_start_time = 0.0;
        out_start_epoch = 0;
        idle_cycles = 0;
        truncated_expected = 0;
        skip_sample = 0;
        monitor_on = 0;
        last_sop_cycle = -10;
        matched_total = 0;
        matched_free = 0;
        matched_race = 0;
        matched_timed = 0;
        latency_min = 1000000;
        latency_max = 0;
        reads_checked = 0;
        resets_fired = 0;
        core_block_from = 1.0e30;
        core_block_to = 0.0;
        cp_block_from = 1.0e30;
        cp_block_to = 0.0;
        reg_block_from = 1.0e30;
        reg_block_to = 0.0;
        core_release_cycle = 0;
        core_release_seen = 1;
        core_reset_edge = 0;
        cp_reset_edge = 0;
        fire_request = 0;
        fire_mask = 0;
        fire_mode = RESET_AT_ONCE;
        fire_done = 0;
        edge1_pending = 0;
        aim_frame = 0;
        aim_beat = 0;
        core_edge1_valid = 0;
        core_edge1_ready = 0;
        core_edge1_last = 0;
        cp_edge1_transfer = 0;
        cp_edge1_data = 0;
        reg_abort = 0;
        reg_busy = 0;
        reg_waits = 0;
        last_reset_time = 0.0;
        rec_early_noted = 0;
        after_reg_addr = 16'hFFFF;
        after_value = 0;
        after_mask = 0;
        after_cp_seg = 16'hFFFF;
    endtask

    task automatic clear_tallies();
        tally_tx = 0;
        tally_hit = 0;
        tally_miss = 0;
        tally_truncated = 0;
        tally_discarded = 0;
        for (int k = 0; k < 1024; k++) begin
            record_packets[k] = 0;
            record_bytes[k] = 0;
            record_seen[k] = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // MAC clock: every core cycle, on the falling edge of the leg in use
    // ------------------------------------------------------------------------
    always @(negedge pll_a_clk)
        if (!rate_b && !scan_on)
            mac_step();

    always @(negedge pll_b_clk)
        if (rate_b && !scan_on)
            mac_step();

    always @(negedge scan_clk)
        if (scan_on)
            mac_step();

    // Reset edge counts, with the ports sampled at edge 1 before the design
    // updates them
    always @(posedge pll_a_clk)
        if (!rate_b && !scan_on)
            core_edge();

    always @(posedge pll_b_clk)
        if (rate_b && !scan_on)
            core_edge();

    always @(posedge scan_clk)
        if (scan_on)
            core_edge();

    always @(posedge cp_clk) begin
        cp_reset_edge++;
        if (cp_reset_edge == 1) begin
            cp_edge1_transfer = cp_valid && cp_ready;
            cp_edge1_data = cp_data;
        end
    end

    task automatic core_edge();
        core_reset_edge++;
        if (core_reset_edge == 1) begin
            core_edge1_valid = s_axis_tvalid;
            core_edge1_ready = s_axis_tready;
            core_edge1_last = s_axis_tlast;
        end
    endtask

    task automatic mac_step();
        bit accepted;
        bit power_on;
        real now;
        cycle++;
        now = $realtime;
        collect_beat(now);

        // Beat presented in the last cycle
        accepted = s_axis_tvalid && ready_q;
        if (edge1_pending) begin
            edge1_pending = 0;
            check_edge1_beat();
        end
        if (accepted) begin
            beat_accepted(now);
            idle_cycles = 0;
        end

        // Core reset
        // A beat may be taken at the first edge of a core reset. At a power-on
        // the core clock moves to pll_a as the reset falls and the MAC drops
        // its frame, so it offers nothing at that edge.
        power_on = (fire_mask & RESET_REG) != 0;
        if (fire_request && !(power_on && s_axis_tvalid && !accepted && s_axis_tready)) begin
            if (fire_due()) begin
                edge1_pending = !power_on;
                aim_frame = drv_frame;
                aim_beat = drv_beat;
                fire_resets(fire_mask);
                fire_request = 0;
                fire_done = 1;
                drv_idle_once = power_on;

                // The MAC still offers the aimed first beat and stops after its frame
                if (fire_mode == RESET_FIRST_BEAT)
                    drv_busy = 1;
            end
        end

        present_beat(accepted);
        ready_q = s_axis_tready;

        // Word-rate credit of the MAC
        if (drv_mode == MODE_WORD_RATE && drv_busy) begin
            token_phase += 2;
            if (token_phase >= 3) begin
                token_phase -= 3;
                if (token_budget > 0) begin
                    tokens++;
                    token_budget--;
                end
            end
            if (tokens > backlog_max)
                backlog_max = tokens;
        end
        if (drv_mode == MODE_LINE && line_credit < 22)
            line_credit += 10;

        // 400GbE wire: 50 bytes a ns, each frame with preamble, gap and FCS
        if (drv_mode == MODE_WIRE && drv_busy) begin
            if (wire_budget > 0.0) begin
                wire_credit += 50.0 * core_period();
                wire_budget -= 50.0 * core_period();
            end
            if (wire_credit - wire_next > backlog_bytes)
                backlog_bytes = wire_credit - wire_next;
        end
    endtask

    // s_axis_tready at this falling edge holds until edge 1, so the beat that
    // the MAC offers now is transferred there.
    function automatic bit fire_due();
        bit offered;
        int beats;
        offered = drv_busy && !drv_idle_once && drv_mode == MODE_SATURATE && s_axis_tready;
        beats = frame_beats(drv_frame);
        case (fire_mode)
            RESET_MID_PACKET: return drv_busy && drv_beat > 0;
            RESET_OPEN_OUTPUT: return drv_busy && drv_beat > 0 && out_count > 0;
            RESET_FIRST_BEAT: return offered && beats > 1 && drv_beat == 0;
            RESET_LAST_BEAT: return offered && beats > 1 && drv_beat == beats - 1;
            default: return 1;
        endcase
    endfunction

    // ready_q still holds s_axis_tready from the falling edge before edge 1
    task automatic check_edge1_beat();
        string which;
        if (ready_q != core_edge1_ready)
            fail($sformatf("s_axis_tready changed between core clock edges as core_rst_n fell: %0d before, %0d at edge 1",
                           ready_q, core_edge1_ready));
        if (fire_mode != RESET_FIRST_BEAT && fire_mode != RESET_LAST_BEAT)
            return;
        which = fire_mode == RESET_FIRST_BEAT ? "first beat" : "tlast beat";
        if (!core_edge1_valid || !core_edge1_ready || drv_frame != aim_frame || drv_beat != aim_beat
            || core_edge1_last != (fire_mode == RESET_LAST_BEAT))
            fail($sformatf("the %s of frame %0d was not transferred at core clock edge 1 of the core reset", which,
                           aim_frame));
        else
            $display("s_axis %s of frame %0d (%0d beats) transferred at core clock edge 1 of the core reset", which,
                     aim_frame, frame_beats(aim_frame));
    endtask

    // ------------------------------------------------------------------------
    // s_axis driver
    // ------------------------------------------------------------------------
    task automatic beat_accepted(input real now);
        int f;
        int beats;
        bit cut;
        f = drv_frame;
        beats = frame_beats(f);
        if (now >= core_block_from && now < core_block_to && core_reset_edge >= 2)
            fail($sformatf("s_axis accepted a beat at core clock edge %0d after core_rst_n fell, none after edge 1",
                           core_reset_edge));

        // A beat taken at edge 1 of a core reset belongs to the frame the reset cuts
        cut = !core_rst_n && reg_rst_n && core_reset_edge == 1;
        if (!core_release_seen) begin
            core_release_seen = 1;
            if (cycle - core_release_cycle < SWEEP_CYCLES || cycle - core_release_cycle > SWEEP_CYCLES + 144)
                fail($sformatf("first s_axis transfer %0d cycles after core_rst_n rose, expected 256 to 400",
                               cycle - core_release_cycle));
            else
                $display("s_axis took its first beat %0d cycles after core_rst_n rose", cycle - core_release_cycle);
        end
        drv_beats_accepted++;
        if (drv_mode == MODE_WORD_RATE && tokens > 0)
            tokens--;
        if (drv_discarding && !cut)
            tally_discarded++;
        if (drv_beat == 0) begin
            frame_state[f] = 1;
            frame_epoch[f] = cut ? epoch - 1 : epoch;
            frame_sop_cycle[f] = cycle;
            frame_sop_time[f] = now - core_period() / 2.0;
            if (send_first_cycle < 0) begin
                send_first_cycle = cycle;
                send_first_time = frame_sop_time[f];
            end
            if (measure_frames == measure_skip && measure_skip > 0)
                measure_first = cycle;
            if (measure_frames >= measure_skip && measure_skip > 0) begin
                measure_packets++;
                measure_last_sop = cycle;
            end
            measure_frames++;
        end
        if (measure_skip > 0 && measure_frames > measure_skip) begin
            measure_beats++;
            measure_last_beat = cycle;
        end
        send_last_cycle = cycle;
        if (drv_beat == beats - 1) begin
            frame_state[f] = 2;
            drv_beat = 0;
            if (drv_discarding || drv_abandon) begin
                drv_discarding = 0;
                drv_abandon = 0;
                drv_busy = 0;
            end else begin
                next_frame();
            end
        end else begin
            drv_beat++;
        end

        // The tail of a cut frame is sent after the sweep and discarded there
        if (cut && drv_beat > 0) begin
            drv_busy = 1;
            drv_discarding = 1;
            drv_abandon = 1;
        end
    endtask

    task automatic next_frame();
        int f;
        f = drv_frame + 1;
        while (f <= drv_last && frame_seg(f) != drv_seg)
            f++;
        if (f > drv_last)
            drv_busy = 0;
        else
            drv_frame = f;
    endtask

    task automatic present_beat(input bit accepted);
        reg [583:0] beat;
        bit offer;
        if (s_axis_tvalid && !accepted)
            return;
        offer = drv_busy && !drv_idle_once;
        drv_idle_once = 0;
        if (offer && drv_mode == MODE_GAPS && drv_beat == 0 && next_random() % 4 == 0)
            offer = 0;
        if (offer && drv_mode == MODE_WORD_RATE && tokens == 0)
            offer = 0;
        if (offer && drv_mode == MODE_LATE && next_random() % 3 == 0)
            offer = 0;
        if (offer && drv_mode == MODE_WIRE && drv_beat == 0) begin
            wire_next = frame_bytes(drv_frame) + WIRE_EXTRA;
            if (wire_credit < wire_next)
                offer = 0;
            else
                wire_credit -= wire_next;
        end
        if (offer && drv_mode == MODE_LINE && drv_beat == 0) begin
            if (line_credit < 22)
                offer = 0;
            else
                line_credit -= 22;
        end
        if (!offer) begin
            s_axis_tvalid = 0;
            return;
        end
        beat = in_mem[frame_first(drv_frame) + drv_beat];
        s_axis_tdata = beat[511:0];
        s_axis_tkeep = beat[575:512];
        s_axis_tlast = beat[576];
        s_axis_tuser = beat[577];
        s_axis_tvalid = 1;
    endtask

    task automatic start_send(input int seg, input int mode, input int skip);
        int first;
        int last;
        first = -1;
        last = -1;
        seg_beats_left = 0;
        wire_budget = 0.0;
        for (int f = 0; f < frame_count; f++) begin
            if (frame_seg(f) == seg) begin
                if (first < 0)
                    first = f;
                last = f;
                seg_beats_left += frame_beats(f);
                wire_budget += frame_bytes(f) + WIRE_EXTRA;
            end
        end
        if (first < 0) begin
            fail($sformatf("segment %0d has no frames", seg));
            return;
        end
        drv_seg = seg;
        drv_frame = first;
        drv_last = last;
        drv_beat = 0;
        drv_mode = mode;
        drv_beats_accepted = 0;
        measure_skip = skip;
        measure_frames = 0;
        measure_beats = 0;
        measure_packets = 0;
        send_first_cycle = -1;
        tokens = 0;
        token_phase = 0;
        token_budget = seg_beats_left;
        backlog_max = 0;
        wire_credit = 0.0;
        backlog_bytes = 0.0;
        drv_busy = 1;
    endtask

    // ------------------------------------------------------------------------
    // m_axis collector
    // ------------------------------------------------------------------------
    task automatic collect_beat(input real now);
        reg [63:0] keep;
        reg [63:0] tuser;

        // Outputs are judged once the first reset has acted
        if (!monitor_on)
            return;

        // The first sample on a new leg after a power-on, taken before that
        // leg's first edge, repeats the beat sampled as the reset fell.
        if (skip_sample) begin
            skip_sample = 0;
            if (core_reset_edge == 0)
                return;
        end
        if (!m_axis_tvalid) begin
            idle_cycles++;
            return;
        end
        idle_cycles = 0;
        if (out_count == 0 && !losing) begin
            packets_started++;
            losing = packets_started == lose_packet;
            if (losing)
                $display("m_axis packet %0d dropped at cycle %0d (+lose_packet)", packets_started, cycle);
        end
        if (losing) begin
            losing = !m_axis_tlast;
            return;
        end

        // A sample shows the beat of the next edge
        if (!core_rst_n && core_reset_edge >= 2)
            fail($sformatf("m_axis beat at core clock edge %0d after core_rst_n fell, none after edge 2",
                           core_reset_edge + 1));
        keep = m_axis_tkeep;
        tuser = m_axis_tuser;
        if (out_count >= OUT_BEATS) begin
            fail("m_axis packet longer than the collector holds");
            out_count = 0;
        end
        if (out_count == 0) begin
            if (cycle - last_sop_cycle < 2)
                fail("m_axis packets start less than two cycles apart");
            last_sop_cycle = cycle;
            out_start_cycle = cycle;
            out_start_time = now;
            out_start_epoch = (!core_rst_n && core_reset_edge < 2) ? epoch - 1 : epoch;
            out_tuser = tuser;
        end

        // Beat rules
        if (keep == 0 || (keep & (keep + 64'd1)) != 0)
            fail($sformatf("m_axis tkeep %h is empty or not contiguous", keep));
        if (out_count > 0 && out_keep[out_count-1] != {64{1'b1}} && !tuser[F_TRUNCATED])
            fail("m_axis partial beat before tlast");
        if (tuser[63:58] != 0)
            fail($sformatf("m_axis tuser %h has reserved bits set", tuser));
        if (!tuser[F_TRUNCATED]) begin
            if ((tuser ^ out_tuser) & ~(64'd1 << F_MAC_ERROR))
                fail($sformatf("m_axis tuser changed within a packet: %h then %h", out_tuser, tuser));
            if (tuser[F_MAC_ERROR] && !m_axis_tlast)
                fail("m_axis MAC_ERROR set before tlast");
        end

        out_data[out_count] = m_axis_tdata;
        out_keep[out_count] = keep;
        out_count++;
        if (m_axis_tlast) begin
            finish_packet(tuser);
            out_count = 0;
        end
    endtask

    task automatic finish_packet(input reg [63:0] last_tuser);
        int j;
        if (last_tuser[F_TRUNCATED]) begin
            if (out_keep[out_count-1] != 64'h1 || out_data[out_count-1] != 0
                || last_tuser != ((64'd1 << F_TRUNCATED) | (64'd1 << F_MAC_ERROR)))
                fail($sformatf("TRUNCATED closing beat malformed: tkeep %h tuser %h", out_keep[out_count-1],
                               last_tuser));
            if (!truncated_expected)
                fail("TRUNCATED closing beat with no packet open at a core reset");
            truncated_expected = 0;
            tally_truncated++;
            $display("TRUNCATED closing beat after %0d beats of the open packet, %0d cycles after core_rst_n rose",
                     out_count - 1, cycle - core_release_cycle);
            if (cycle - core_release_cycle > 8)
                fail("TRUNCATED closing beat later than expected after the reset");
            return;
        end
        if (truncated_expected) begin
            fail("the first packet after a core reset is not the TRUNCATED closing beat of the open one");
            truncated_expected = 0;
        end
        j = find_match(last_tuser[F_MAC_ERROR]);
        if (j < 0) begin
            report_unexpected(last_tuser);
            return;
        end
        accept_match(j, last_tuser[F_MAC_ERROR]);
    endtask

    // ------------------------------------------------------------------------
    // Matching
    // ------------------------------------------------------------------------
    function automatic bit packet_due(input int j);
        int kind;
        kind = packet_kind(j);
        if (frame_state[packet_src(j)] == 0)
            return 0;
        if ((kind & KIND_DEFERRED) && !released[packet_race(j)])
            return 0;
        return 1;
    endfunction

    function automatic bit packet_lossable(input int j);
        return frame_state[packet_src(j)] != 0 && frame_epoch[packet_src(j)] < epoch;
    endfunction

    function automatic bit tuser_fits(input int j, input reg [63:0] seen);
        reg [63:0] later;
        reg [63:0] earlier;
        int kind;
        int race;
        kind = packet_kind(j);
        later = packet_tuser(j);
        earlier = packet_alt(j);
        if (kind & KIND_EITHER)
            return seen == later || seen == earlier;
        if (kind & KIND_RACE) begin
            race = packet_race(j);
            if (seen == later)
                return event_done[race] && out_start_time >= event_time[race];
            if (seen == earlier)
                return !event_done[race] || frame_sop_time[packet_src(j)] < event_visible[race];
            return 0;
        end
        return seen == later;
    endfunction

    function automatic bit content_fits(input int j);
        int first;
        reg [575:0] expected;
        first = packet_first(j);
        for (int b = 0; b < out_count; b++) begin
            expected = out_mem[first + b];
            if (expected[575:512] != out_keep[b])
                return 0;
            if (((expected[511:0] ^ out_data[b]) & byte_mask(out_keep[b])) != 0)
                return 0;
        end
        return 1;
    endfunction

    function automatic int find_match(input bit err);
        reg [63:0] seen;
        seen = out_tuser & ~(64'd1 << F_MAC_ERROR);
        for (int j = lowest_open; j < packet_count; j++) begin
            if (matched[j] != 0 || !packet_due(j))
                continue;
            if (packet_beats(j) != out_count || ((packet_kind(j) & KIND_ERR) != 0) != err)
                continue;
            if (!tuser_fits(j, seen))
                continue;
            if (content_fits(j))
                return j;
        end
        return -1;
    endfunction

    task automatic accept_match(input int j, input bit err);
        int kind;
        int group;
        int src;
        int bytes;
        int sub;
        longint delay;
        kind = packet_kind(j);
        src = packet_src(j);
        matched[j] = 1;
        matched_total++;

        // Order among packets that do not touch the reassembler
        if (!(kind & KIND_FREE)) begin
            for (int k = ordered_open; k < j; k++) begin
                if (matched[k] != 0 || (packet_kind(k) & KIND_FREE))
                    continue;
                if (packet_lossable(k)) begin
                    matched[k] = 2;
                    continue;
                end
                if (packet_due(k))
                    fail($sformatf("expected packet %0d (frame %0d) is lost or overtaken by packet %0d (frame %0d)",
                                   k, packet_src(k), j, src));
                matched[k] = 3;
            end
            while (ordered_open < packet_count && (matched[ordered_open] != 0
                   || (packet_kind(ordered_open) & KIND_FREE)))
                ordered_open++;
        end else begin
            matched_free++;
        end
        while (lowest_open < packet_count && matched[lowest_open] != 0)
            lowest_open++;

        if (frame_epoch[src] < out_start_epoch)
            fail($sformatf("packet %0d from frame %0d, taken before a core reset, left after it", j, src));

        // Pieces of one datagram leave in arrival order
        group = packet_group(j);
        if (group != 0) begin
            if (packet_seq(j) != group_next[group])
                fail($sformatf("replayed piece %0d of datagram %0d left out of arrival order", packet_seq(j), group));
            group_next[group] = packet_seq(j) + 1;
        end

        if (kind & KIND_TIMED) begin
            matched_timed++;
            delay = out_start_cycle - frame_sop_cycle[packet_ref(j)];
            if (delay < packet_low(j) || delay > packet_high(j))
                fail($sformatf("packet %0d left %0d cycles after frame %0d, expected %0d to %0d", j, delay,
                               packet_ref(j), packet_low(j), packet_high(j)));
        end
        if (kind & KIND_RACE)
            matched_race++;
        if (!(kind & KIND_FREE)) begin
            delay = out_start_cycle - frame_sop_cycle[src];
            if (delay > latency_max)
                latency_max = delay;
            if (delay < latency_min)
                latency_min = delay;
        end

        // Tallies
        tally_tx++;
        if (out_tuser[F_HIT])
            tally_hit++;
        if (out_tuser[F_MISS])
            tally_miss++;
        bytes = 64 * (out_count - 1) + popcount64(out_keep[out_count-1]);
        sub = out_tuser[9:0];
        if (out_tuser[F_HIT] && !err) begin
            record_packets[sub] = record_packets[sub] + 1;
            record_bytes[sub] = record_bytes[sub] + bytes;
        end
        if (out_tuser[F_REASSEMBLED] && packet_seg(j) < 256) begin
            reasm_count[packet_seg(j)]++;
            reasm_last[packet_seg(j)] = out_start_time;
        end
    endtask

    task automatic report_unexpected(input reg [63:0] last_tuser);
        int j;
        fail($sformatf("unexpected m_axis packet: %0d beats, tuser %h, tlast tuser %h, started cycle %0d",
                       out_count, out_tuser, last_tuser, out_start_cycle));
        $display("  seen     beat 0: keep %h data %h", out_keep[0], out_data[0]);
        for (j = lowest_open; j < packet_count; j++)
            if (matched[j] == 0 && packet_due(j))
                break;
        if (j < packet_count) begin
            $display("  expected packet %0d (frame %0d, segment %0d): %0d beats, tuser %h or %h", j, packet_src(j),
                     packet_seg(j), packet_beats(j), packet_tuser(j), packet_alt(j));
            $display("  expected beat 0: keep %h data %h", out_mem[packet_first(j)][575:512],
                     out_mem[packet_first(j)][511:0]);
        end
    endtask

    task automatic check_lost();
        int lost;
        lost = 0;
        if (out_count != 0)
            fail($sformatf("m_axis stopped inside a packet after %0d beats", out_count));
        if (truncated_expected)
            fail("a packet open on m_axis at a core reset was never closed by a TRUNCATED beat");
        for (int j = 0; j < packet_count; j++) begin
            if (matched[j] == 0 && packet_due(j) && frame_state[packet_src(j)] == 2 && !packet_lossable(j)) begin
                lost++;
                if (lost <= 5)
                    fail($sformatf("expected packet %0d (frame %0d, segment %0d, tuser %h) never left", j,
                                   packet_src(j), packet_seg(j), packet_tuser(j)));
            end
        end
        if (lost > 5)
            fail($sformatf("%0d expected packets never left", lost));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic fire_resets(input int mask);
        real now;
        now = $realtime;
        resets_fired++;
        last_reset_time = now;
        if (mask & RESET_CORE) begin
            core_rst_n = 0;
            core_block_from = now;
            core_block_to = 1.0e30;
            core_reset_edge = 0;
            cp_block_from = now;
            cp_block_to = 1.0e30;
            cp_reset_edge = 0;
            epoch++;
            if (drv_busy) begin
                if (drv_beat > 0 && !(mask & RESET_REG))
                    drv_discarding = 1;
                else if (drv_beat > 0)
                    drv_busy = 0;
                drv_abandon = 1;
                if (drv_beat == 0)
                    drv_busy = 0;
            end
            if (mask & RESET_REG) begin
                rate_b = 0;
                skip_sample = 1;
            end
        end
        if (mask & RESET_CP) begin
            cp_rst_n = 0;
            cp_block_from = now;
            cp_block_to = 1.0e30;
            cp_reset_edge = 0;
        end
        if (mask & RESET_REG) begin
            reg_rst_n = 0;
            reg_abort = 1;
            reg_block_from = now + reg_period;
            reg_block_to = 1.0e30;
        end
    endtask

    task automatic release_resets(input int mask);
        real now;
        now = $realtime;
        if (mask & RESET_CORE) begin
            core_rst_n = 1;
            core_block_to = now + SWEEP_CYCLES * core_period();
            cp_block_to = now + SWEEP_CYCLES * core_period();
            core_release_cycle = cycle;
            core_release_seen = !drv_busy;

            // Beats at edges 1 and 2 are settled, and a packet they leave open
            // is closed after a core reset but stays open after a power-on.
            if (mask & RESET_REG)
                out_count = 0;
            truncated_expected = out_count > 0;
            clear_tallies();
        end
        if (mask & RESET_CP) begin
            cp_rst_n = 1;
            if (!(mask & RESET_CORE))
                cp_block_to = now;
        end
        if (mask & RESET_REG) begin
            reg_rst_n = 1;
            reg_block_to = now;
            reg_abort = 0;
        end
    endtask

    // reg_ack must stay low while the register half is in reset
    always @(negedge reg_clk) begin
        if (reg_ack && $realtime >= reg_block_from && $realtime < reg_block_to)
            fail("reg_ack raised while reg_rst_n was asserted");
    end

    // ------------------------------------------------------------------------
    // Register port host
    // ------------------------------------------------------------------------
    task automatic reg_access(input bit we, input reg [15:0] addr, input reg [31:0] wdata, output reg [31:0] rdata,
                              output bit ok);
        int waited;
        ok = 0;
        rdata = 0;
        wait (!reg_busy);
        reg_busy = 1;
        @(negedge reg_clk);
        reg_req = 1;
        reg_we = we;
        reg_addr = addr;
        reg_wdata = wdata;
        waited = 0;
        while (!reg_ack) begin
            @(negedge reg_clk);
            waited++;
            if (reg_abort) begin
                reg_req = 0;
                reg_busy = 0;
                return;
            end
            if (waited > 20000) begin
                fail($sformatf("register access to %h not acknowledged", addr));
                reg_req = 0;
                reg_busy = 0;
                return;
            end
        end
        rdata = reg_rdata;
        reg_waits = waited;
        reg_req = 0;
        waited = 0;
        while (reg_ack) begin
            @(negedge reg_clk);
            waited++;
            if (reg_abort)
                break;
            if (waited > 1000) begin
                fail($sformatf("reg_ack stuck high after access to %h", addr));
                break;
            end
        end
        @(negedge reg_clk);
        reg_busy = 0;
        ok = 1;
    endtask

    task automatic reg_read(input reg [15:0] addr, output reg [31:0] value);
        bit ok;
        reg_access(0, addr, 0, value, ok);
    endtask

    task automatic reg_write(input reg [15:0] addr, input reg [31:0] value);
        reg [31:0] ignored;
        bit ok;
        reg_access(1, addr, value, ignored, ok);
    endtask

    // ------------------------------------------------------------------------
    // Control-plane port
    // ------------------------------------------------------------------------
    bit cp_busy;

    task automatic cp_push(input int index, input real not_before);
        int waited;
        wait (!cp_busy);
        cp_busy = 1;
        @(negedge cp_clk);
        while ($realtime < not_before)
            @(negedge cp_clk);
        cp_data = event_mem[index][127:0];
        cp_valid = 1;
        waited = 0;
        while (!cp_ready) begin
            @(negedge cp_clk);
            waited++;
            if (waited > 200000) begin
                fail($sformatf("control-plane event %0d never accepted", index));
                cp_valid = 0;
                cp_busy = 0;
                return;
            end
        end
        event_time[index] = $realtime + cp_period / 2.0;
        if (event_time[index] >= cp_block_from && event_time[index] < cp_block_to && cp_reset_edge >= 1)
            fail($sformatf("cp port accepted an event at cp_clk edge %0d after a reset fell, none after edge 1",
                           cp_reset_edge + 1));
        event_done[index] = 1;
        last_event_time = event_time[index];

        // An event taken at edge 1 of a reset is lost with the FIFO
        if (event_time[index] >= cp_block_from && event_time[index] < cp_block_to && cp_reset_edge == 0) begin
            event_time[index] = 1.0e30;
            event_visible[index] = 1.0e30;
            $display("control-plane event %0d taken at cp_clk edge 1 of a reset, counted as lost", index);
        end else begin
            note_visibility(index);
        end
        @(negedge cp_clk);
        cp_valid = 0;
        cp_busy = 0;
    endtask

    // Visible from t + 30 ns + 14 N T, N counting earlier events not yet visible at t
    task automatic note_visibility(input int index);
        int queued;
        queued = 0;
        for (int k = 0; k < event_count; k++)
            if (k != index && event_done[k] && event_time[k] <= event_time[index]
                && event_visible[k] > event_time[index])
                queued++;
        event_visible[index] = event_time[index] + GUARD_NS + 14.0 * queued * core_period();
        if (event_visible[index] > visible_all)
            visible_all = event_visible[index];
    endtask

    task automatic cp_segment(input int seg, input real spacing);
        int sent;
        sent = 0;
        for (int k = 0; k < event_count; k++) begin
            if (event_mem[k][159:144] == seg) begin
                cp_push(k, sent > 0 ? last_event_time + spacing : 0.0);
                sent++;
            end
        end
    endtask

    function automatic int first_event(input int seg);
        for (int k = 0; k < event_count; k++)
            if (event_mem[k][159:144] == seg)
                return k;
        return -1;
    endfunction

    // Event offered while cp_ready is 1, and the reset asserted before the next edge
    task automatic cp_event_at_edge1(input int mask, input int index);
        if (index < 0 || ((mask & RESET_CORE) && drv_busy)) begin
            fail("a control-plane event at cp_clk edge 1 needs an event and an idle s_axis");
            return;
        end
        wait (!cp_busy);
        cp_busy = 1;
        @(negedge cp_clk);
        while (!cp_ready)
            @(negedge cp_clk);
        cp_data = event_mem[index][127:0];
        cp_valid = 1;
        #0.013;
        fire_resets(mask);
        if (mask & RESET_CORE)
            fire_done = 1;

        // Lost with the FIFO, so no packet may see it
        event_done[index] = 1;
        event_time[index] = 1.0e30;
        event_visible[index] = 1.0e30;
        fork
            begin
                @(negedge cp_clk);
                cp_valid = 0;
                cp_busy = 0;
                if (!cp_edge1_transfer || cp_edge1_data != event_mem[index][127:0])
                    fail($sformatf("control-plane event %0d was not transferred at cp_clk edge 1 of reset mask %0d",
                                   index, mask));
                else
                    $display("control-plane event %0d transferred at cp_clk edge 1 of reset mask %0d, %s", index, mask,
                             "to be lost with the FIFO");
            end
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Waits
    // ------------------------------------------------------------------------
    task automatic wait_sent();
        longint start;
        start = cycle;
        while (drv_busy) begin
            #(core_period());
            if (cycle - start > 50000) begin
                fail("s_axis driver stalled: frames were not accepted");
                drv_busy = 0;
            end
        end
    endtask

    task automatic drain(input int quiet);
        longint start;
        start = cycle;
        wait_sent();
        idle_cycles = 0;
        while (idle_cycles < quiet || out_count != 0) begin
            #(core_period());
            if (cycle - start > 50000) begin
                fail("m_axis never went quiet");
                break;
            end
        end
        check_lost();
    endtask

    task automatic wait_ns(input real delay);
        #(delay);
    endtask

    // ------------------------------------------------------------------------
    // Register checks
    // ------------------------------------------------------------------------
    task automatic check_read(input reg [15:0] addr, input reg [31:0] value, input reg [31:0] mask,
                              input bit has_alt, input reg [31:0] alt);
        reg [31:0] seen;
        reg_read(addr, seen);
        reads_checked++;
        check_latency(addr);
        if ((seen & mask) != (value & mask) && !(has_alt && (seen & mask) == (alt & mask)))
            fail($sformatf("register %h read %h, expected %h%s (mask %h)", addr, seen, value,
                           has_alt ? $sformatf(" or %h", alt) : "", mask));
    endtask

    // reg_ack is first seen high at edge 3 (register domain), by edge 8 (core)
    // or by edge 10 (REC_LO) in both rate modes
    task automatic check_latency(input reg [15:0] addr);
        int limit;
        if ($realtime < last_reset_time + 2000.0 || drv_busy || scan_on)
            return;
        limit = addr < 16'h0100 ? 2 : (addr >= REG_REC && !addr[2]) ? 9 : 7;
        if (addr < 16'h0100 && reg_waits != limit)
            fail($sformatf("register %h acknowledged at reg_clk edge %0d after the request, expected edge %0d", addr,
                           reg_waits + 1, limit + 1));
        else if (reg_waits > limit)
            fail($sformatf("register %h acknowledged at reg_clk edge %0d after the request, limit edge %0d", addr,
                           reg_waits + 1, limit + 1));
    endtask

    task automatic check_tally(input reg [15:0] addr);
        reg [31:0] seen;
        longint low;
        longint high;
        int sub;
        reg_read(addr, seen);
        reads_checked++;
        sub = (addr - REG_REC) >> 3;
        case (addr)
            REG_TX: begin
                low = tally_tx;
                high = low;
            end
            REG_HIT: begin
                low = tally_hit;
                high = low;
            end
            REG_MISS: begin
                low = tally_miss;
                high = low;
            end
            REG_DISCARD: begin
                low = tally_discarded;
                high = low;
            end
            default: begin
                low = addr[2] ? {record_packets[sub], record_bytes[sub][39:32]} : record_bytes[sub][31:0];
                high = low;
            end
        endcase
        if (seen < low || seen > high)
            fail($sformatf("register %h read %0d, the outputs seen give %0d to %0d", addr, seen, low, high));
    endtask

    task automatic poll(input reg [15:0] addr, input reg [31:0] value, input reg [31:0] mask, input int tries);
        reg [31:0] seen;
        for (int k = 0; k < tries; k++) begin
            reg_read(addr, seen);
            if ((seen & mask) == (value & mask))
                return;
        end
        fail($sformatf("register %h still reads %h after %0d reads, waiting for %h (mask %h)", addr, seen, tries,
                       value, mask));
    endtask

    // ------------------------------------------------------------------------
    // Reset operation and the first accesses after it
    // ------------------------------------------------------------------------
    task automatic reset_operation(input int mask, input real length, input int mode, input real delay_max,
                                   input int aim_seg);
        real asserted;
        real released_at;
        int cp_index;
        reg [31:0] seen;
        bit ok;
        bit reg_done;
        bit cp_pending;

        if (mode == RESET_RANDOM)
            #(delay_max * (next_random() % 1000) / 1000.0);

        // Assert
        if (mode == RESET_CP_EVENT) begin
            cp_event_at_edge1(mask, first_event(aim_seg));
        end else if (mask & RESET_CORE) begin
            fire_mask = mask;
            fire_mode = mode;
            fire_done = 0;
            fire_request = 1;
            wait (fire_done);
        end else begin
            #0.013;
            fire_resets(mask);
        end
        asserted = $realtime;
        $display("reset mask %0d asserted at %0.3f ns (core cycle %0d), %0.0f ns long", mask, asserted, cycle,
                  length);

        // The control-plane event is offered from inside the reset onward
        cp_index = after_cp_seg != 16'hFFFF ? first_event(after_cp_seg) : -1;
        cp_pending = cp_index >= 0;
        if (cp_pending && (mask & (RESET_CORE | RESET_CP)))
            fork
                cp_push(cp_index, asserted + 2.0 * cp_period);
            join_none

        #(length);
        release_resets(mask);
        released_at = $realtime;

        // Register access in the first register cycle after the release
        reg_done = after_reg_addr == 16'hFFFF;
        if (!reg_done) begin
            reg_access(0, after_reg_addr[15:0], 0, seen, ok);
            reads_checked++;
            if (!ok)
                fail("register access after the reset was aborted");
            else if ((seen & after_mask) != (after_value & after_mask))
                fail($sformatf("first register read after reset: %h read %h, expected %h", after_reg_addr, seen,
                               after_value));
            else
                $display("register %h read %h in the first access after the reset, %0.1f ns after release",
                         after_reg_addr, seen, $realtime - released_at);
        end
        if (cp_pending && !(mask & (RESET_CORE | RESET_CP)))
            cp_push(cp_index, 0.0);
        if (cp_pending) begin
            wait (event_done[cp_index]);
            if ((mask & RESET_CORE) && event_time[cp_index] < released_at + SWEEP_CYCLES * core_period())
                fail("control-plane event accepted before the sweep could have ended");
            $display("control-plane event accepted %0.1f ns after the release", event_time[cp_index] - released_at);
        end
        after_reg_addr = 16'hFFFF;
        after_cp_seg = 16'hFFFF;
    endtask

    // ------------------------------------------------------------------------
    // Scan mode entered or left under a power-on reset
    // ------------------------------------------------------------------------
    // scan_mode is static, so it changes only while every domain is in reset.
    // With scan_en at 0 the core then runs on scan_clk, and the frames of seg
    // are offered from the release on, so the sweep is timed in scan_clk
    // cycles.
    task automatic scan_reset(input bit on, input real length, input int seg);
        fire_mask = RESET_CORE | RESET_CP | RESET_REG;
        fire_mode = RESET_AT_ONCE;
        fire_done = 0;
        fire_request = 1;
        wait (fire_done);
        #(0.013);
        scan_mode = on;
        scan_en = 0;
        scan_on = on;
        skip_sample = 1;
        $display("power-on reset at %0.3f ns, scan_mode %0d, %0.0f ns long", $realtime, on, length);

        #(length);
        if (seg != 16'hFFFF)
            start_send(seg, MODE_SATURATE, 0);
        release_resets(RESET_CORE | RESET_CP | RESET_REG);
        if (seg == 16'hFFFF)
            return;

        // s_axis_tready must rise when the sweep ends, counted in cycles of the clock in use
        while (!core_release_seen && cycle - core_release_cycle <= SWEEP_CYCLES + 144)
            #(core_period());
        // Without a core clock the rest of the script can only time out, so the run stops here
        if (!core_release_seen) begin
            fail($sformatf("s_axis took no beat within %0d cycles of core_rst_n rising with scan_mode %0d",
                           SWEEP_CYCLES + 144, on));
            $display("BENCH FAIL %0d errors in run %s", errors, test_name);
            $finish;
        end
    endtask

    task automatic sweep_cp(input int mask, input real offset, input int victim_seg, input int follower_seg);
        int victim;
        int follower;
        victim = first_event(victim_seg);
        follower = first_event(follower_seg);

        // Offer the victim where it will be taken at the next edge, so the offset can start at that edge
        wait (!cp_busy);
        cp_busy = 1;
        @(negedge cp_clk);
        while (!cp_ready)
            @(negedge cp_clk);
        cp_data = event_mem[victim][127:0];
        cp_valid = 1;
        event_time[victim] = $realtime + cp_period / 2.0;
        event_done[victim] = 1;
        last_event_time = event_time[victim];
        note_visibility(victim);
        fork
            begin
                @(negedge cp_clk);
                cp_valid = 0;
                cp_busy = 0;
            end
        join_none
        #(cp_period / 2.0 + offset + 0.011);

        fire_resets(mask);
        if (mask & RESET_CORE)
            fire_done = 1;
        fork
            cp_push(follower, $realtime + 2.0 * cp_period);
        join_none
        #(100.0);
        release_resets(mask);
        wait (event_done[follower]);
    endtask

    task automatic sweep_reg(input int mask, input real offset, input reg [15:0] addr, input reg [31:0] value);
        real start;
        bit write_done;
        write_done = 0;
        fork
            begin
                reg [31:0] ignored;
                bit ok;
                reg_access(1, addr, value, ignored, ok);
                write_done = 1;
            end
        join_none
        @(negedge reg_clk);
        start = $realtime;
        #(offset);
        fire_resets(mask);
        #(100.0);
        release_resets(mask);
        wait (write_done);
    endtask

    // ------------------------------------------------------------------------
    // Records read with traffic running
    // ------------------------------------------------------------------------
    task automatic record_read(input int sub, output reg [23:0] packets, output reg [39:0] bytes);
        reg [31:0] low;
        reg [31:0] high;
        reg_read(REG_REC + 8 * sub, low);
        reg_read(REG_REC + 8 * sub + 4, high);
        packets = high[31:8];
        bytes = {high[7:0], low};
    endtask

    task automatic record_range(input int sub, input int size, input int max_waits);
        reg [23:0] packets;
        reg [39:0] bytes;
        reg [23:0] earlier;
        reg [31:0] low;
        reg [31:0] high;
        earlier = record_packets[sub];
        #(50.0);
        reg_read(REG_REC + 8 * sub, low);
        if (max_waits != 0 && reg_waits > max_waits)
            fail($sformatf("REC_LO read waited %0d reg_clk cycles at the line rate", reg_waits));
        if (record_packets[sub] == earlier)
            $display("note: record %0d read while none of its packets left", sub);
        packets = record_packets[sub];
        reg_read(REG_REC + 8 * sub + 4, high);
        reads_checked++;
        if (high[31:8] < record_seen[sub] || high[31:8] < earlier || high[31:8] > packets)
            fail($sformatf("record %0d read %0d packets mid-traffic; earlier read %0d, outputs seen %0d to %0d",
                           sub, high[31:8], record_seen[sub], earlier, packets));
        bytes = {high[7:0], low};
        if (size != 0 && bytes != high[31:8] * size)
            fail($sformatf("record %0d read %0d packets and %0d bytes, packets of %0d bytes", sub, high[31:8], bytes,
                           size));
        record_seen[sub] = high[31:8];
    endtask

    task automatic snapshot(input int sub, input int size);
        reg [31:0] low;
        reg [31:0] high;
        reg [39:0] bytes;
        reg [23:0] packets;
        reg_read(REG_REC + 8 * sub, low);
        #(300.0);
        reg_read(REG_REC + 8 * sub + 4, high);
        reads_checked++;
        packets = high[31:8];
        bytes = {high[7:0], low};
        if (bytes != packets * size)
            fail($sformatf("REC_HI %0d does not belong to the REC_LO read before it: %0d packets, %0d bytes", sub,
                           packets, bytes));
        else if (packets == record_packets[sub])
            fail("holding register check saw no traffic between REC_LO and REC_HI");
        else
            $display("holding register: %0d packets at REC_LO, %0d seen by REC_HI time", packets,
                     record_packets[sub]);
    endtask

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------
    task automatic figure_rate(input int max_packets, input int max_beats);
        real per_beats;
        real per_packets;
        if (measure_beats < 2 || measure_packets < 2) begin
            fail("no steady window was measured");
            return;
        end
        per_beats = 100.0 * (measure_last_beat - measure_first) / (measure_beats - 1);
        per_packets = 100.0 * (measure_last_sop - measure_first) / (measure_packets - 1);
        $display("FIGURE cycles_per_100_beats %0.1f", per_beats);
        $display("FIGURE cycles_per_100_packets %0.1f", per_packets);
        $display("steady window: %0d beats and %0d packets in %0d core cycles", measure_beats, measure_packets,
                 measure_last_beat - measure_first);
        if (per_packets > max_packets + 0.05 || per_beats > max_beats + 0.05)
            fail($sformatf("throughput below one packet every two cycles: %0.1f cycles per 100 packets", per_packets));
    endtask

    task automatic figure_status(input string name);
        reg [31:0] status;
        reg_read(REG_STATUS, status);
        reads_checked++;
        $display("FIGURE %s %0d", name, status[12:8]);
        $display("STATUS %h: stash %0d, peak %0d, contexts %0d, free chunks %0d", status, status[4:0], status[12:8],
                 status[21:16], status[31:24]);
        if (status[4:0] > status[12:8] || status[12:8] > 16)
            fail($sformatf("STATUS %h: stash count above its peak or peak above 16", status));
    endtask

    task automatic figure_reassembly(input int seg, input int expected, input int backlog_limit);
        real window;
        real rate;
        int backlog;
        window = reasm_last[seg] - send_first_time;
        rate = window > 0.0 ? reasm_count[seg] * 1000.0 / window : 0.0;
        backlog = drv_mode == MODE_WIRE ? (backlog_bytes + 63.0) / 64.0 : backlog_max;
        if (figure_name != "")
            $display("FIGURE %s %0.2f", figure_name, rate);
        $display("reassembly: %0d of %0d datagrams in %0.1f ns (%0.2f per us), MAC backlog peak %0d beats",
                 reasm_count[seg], expected, window, rate, backlog);
        $display("s_axis took %0d beats in %0d cycles (%0.3f a cycle)", drv_beats_accepted,
                 send_last_cycle - send_first_cycle + 1,
                 1.0 * drv_beats_accepted / (send_last_cycle - send_first_cycle + 1));
        if (reasm_count[seg] != expected)
            fail($sformatf("%0d of %0d datagrams reassembled at half line rate", reasm_count[seg], expected));
        if (backlog > backlog_limit)
            fail($sformatf("the MAC had to hold %0d beats at half line rate of fragments", backlog));
    endtask

    task automatic throughput(input int ideal, input int slack);
        longint span;
        span = send_last_cycle - send_first_cycle + 1;
        $display("segment took %0d core cycles at s_axis, %0d at one beat a cycle and a packet every two", span,
                 ideal);
        if (span > ideal + slack)
            fail($sformatf("s_axis took %0d cycles for a segment that needs %0d", span, ideal));
    endtask

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------
    task automatic run_script();
        reg [159:0] line;
        int code;
        int a;
        reg [31:0] b;
        reg [31:0] c;
        reg [31:0] d;
        reg [31:0] e;
        for (int pc = 0; pc < MAX_OPS; pc++) begin
            line = op_mem[pc];
            code = line[159:152];
            a = line[151:128];
            b = line[127:96];
            c = line[95:64];
            d = line[63:32];
            e = line[31:0];
            case (code)
                OP_END: return;
                OP_CP: cp_segment(a, b);
                OP_GUARD: begin
                    if ($realtime < visible_all)
                        #(visible_all - $realtime);
                end
                OP_SEND: start_send(a, b, c);
                OP_WAIT_SENT: wait_sent();
                OP_DRAIN: drain(a);
                OP_WRITE: reg_write(b, c);
                OP_READ: check_read(b, c, d, a[0], e);
                OP_TALLY: check_tally(b);
                OP_POLL: poll(b, c, d, e);
                OP_WAIT_NS: wait_ns(a);
                OP_RATE: rate_b = a[0];
                OP_AFTER: begin
                    after_reg_addr = b;
                    after_value = c;
                    after_mask = d;
                    after_cp_seg = e;
                end
                OP_RESET: reset_operation(a, b, c, d, e);
                OP_DUE: released[a] = 1;
                OP_FIG_RATE: figure_rate(b, c);
                OP_FIG_STATUS: figure_status(a == 0 ? "stash_peak" : "stash_peak_turnover");
                OP_FIG_REASM: begin
                    figure_name = d == 1 ? "reassembly_datagrams_per_us" : "";
                    figure_reassembly(a, b, c);
                end
                OP_SNAPSHOT: snapshot(b, c);
                OP_REC_RANGE: record_range(b, c, d);
                OP_SWEEP_CP: sweep_cp(a, b / 1000.0, c, d);
                OP_SWEEP_REG: sweep_reg(a, b / 1000.0, c, d);
                OP_RANGE: begin
                    reg [31:0] seen;
                    reg_read(b, seen);
                    reads_checked++;
                    if (seen < c || seen > d)
                        fail($sformatf("register %h read %h, expected %h to %h", b, seen, c, d));
                end
                OP_THROUGHPUT: throughput(b, c);
                OP_SCAN: scan_reset(a[0], b, c);
                OP_NO_ACCEPT: begin
                    if (drv_beats_accepted != 0)
                        fail($sformatf("s_axis accepted %0d beats while the rate-switch hold was on",
                                       drv_beats_accepted));
                end
                OP_BACKLOG: begin
                    $display("wire-rate segment: MAC backlog peak %0.0f bytes, s_axis took %0d beats in %0d cycles",
                             backlog_bytes, drv_beats_accepted, send_last_cycle - send_first_cycle + 1);
                    if (backlog_bytes > b)
                        fail($sformatf("the MAC had to hold %0.0f bytes at the 400GbE wire rate", backlog_bytes));
                end
                default: fail($sformatf("unknown script operation %0d", code));
            endcase
        end
        fail("script has no end");
    endtask

    // An if chain, not a case on the string: Icarus Verilog 13 compiles a
    // case on a string argument into vector compares of the wrong width,
    // reports "VVP ERROR: %cmp/u operand width mismatch" and takes the first
    // label for every name.
    function automatic string purpose(input string name);
        if (name == "workload")    return "one-beat G-PDUs back to back, beat and packet rate, output in order";
        if (name == "mixed")       return "every class and header form, late second beats, MAC errors, exact counters and records";
        if (name == "rate")        return "R400 to R200 and back with traffic paused, hold until RESUME, core reset in the hold";
        if (name == "cp")          return "1,024 tunnels, turnover, duplicates, stash, events racing lookups in R400 and R200";
        if (name == "records")     return "one subscriber and a shared record word at one packet every two cycles, reads mid-traffic";
        if (name == "resets_r400") return "each reset alone in mid-traffic in R400, first accesses after release, transfers at edge 1";
        if (name == "resets_r200") return "each reset alone in mid-traffic in R200, first accesses after release, transfers at edge 1";
        if (name == "reset_len")   return "100 ns resets from random states, power-on from R200, reset edges across crossings, scan mode";
        if (name == "frag")        return "reassembly in any order, half line rate, timeout, overlap, nine pieces, full contexts, replay under load";
        if (name == "spacing")     return "one-beat frames back to back and before G-PDUs, smallest G-PDUs at wire rate";
        if (name == "replay")      return "one-beat pieces replayed between G-PDUs, rate switch with a replay pending";
        return "case files given by +test";
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        core_rst_n = 0;
        cp_rst_n = 0;
        reg_rst_n = 0;
        scan_mode = 0;
        scan_en = 0;
        scan_in = 0;
        s_axis_tdata = 0;
        s_axis_tkeep = 0;
        s_axis_tuser = 0;
        s_axis_tlast = 0;
        s_axis_tvalid = 0;
        cp_data = 0;
        cp_valid = 0;
        cp_busy = 0;
        reg_req = 0;
        reg_we = 0;
        reg_addr = 0;
        reg_wdata = 0;
        clear_state();

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("lose_packet=%d", lose_packet))
            lose_packet = 0;
        random_state = 32'h2545F491 ^ seed;
        if (random_state == 0)
            random_state = 1;
        load_case();

        // Power-on reset, both PLLs running
        #(60.0);
        monitor_on = 1;
        #(60.0);
        core_rst_n = 1;
        cp_rst_n = 1;
        reg_rst_n = 1;

        run_script();
        drain(16);

        $display("run %s: %s", test_name, purpose(test_name));
        $display("checked: %0d packets matched (%0d free order, %0d racing events, %0d timed), %0d register reads,",
                 matched_total, matched_free, matched_race, matched_timed, reads_checked);
        $display("         %0d events, %0d resets, %0d core cycles, %0.1f us", event_count, resets_fired, cycle,
                 $realtime / 1000.0);
        $display("         s_axis to m_axis latency of packets in arrival order: %0d to %0d core cycles", latency_min,
                 latency_max);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in run %s", errors, test_name);
        $finish;
    end

    // Watchdog
    initial begin
        #(2000000.0);
        $display("BENCH FAIL watchdog: run %s did not finish within 2 ms of simulated time", test_name);
        $finish;
    end

endmodule
