// ============================================================================
// xcheck_tb.v : four-state reset check of the gfr top level
// ============================================================================

`timescale 1ns / 1fs

module xcheck_tb;

    // ========================================================================
    // Settings
    // ========================================================================
    localparam real PLL_A_HALF  = 0.4266665;
    localparam real PLL_B_HALF  = 0.8533335;
    localparam real CP_HALF     = 1.0;
    localparam real REG_HALF    = 5.0;
    localparam real SCAN_HALF   = 5.0;

    localparam real RESET_NS    = 100.0;
    localparam real SETTLE_NS   = 400.0;
    localparam real TRAFFIC_NS  = 3000.0;

    localparam [15:0] ADDR_ID       = 16'h0000;
    localparam [15:0] ADDR_RATE_SEL = 16'h0004;
    localparam [15:0] ADDR_TIMEOUT  = 16'h0100;
    localparam [15:0] ADDR_STATUS   = 16'h0104;
    localparam [15:0] ADDR_REC      = 16'h2000;

    integer seed;
    integer first_seed;
    reg     bad_reset;
    reg     mac_in_reset;
    reg     cp_in_reset;
    reg     host_in_reset;
    reg     armed;
    reg     traffic;
    integer phase;
    reg [8*8-1:0] phase_name;
    integer failures;
    integer x_reports;

    // ========================================================================
    // Ports
    // ========================================================================
    reg          pll_a_clk;
    reg          pll_b_clk;
    reg          cp_clk;
    reg          reg_clk;
    reg          scan_clk;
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

    // ========================================================================
    // Clocks
    // ========================================================================
    // Each clock starts at its own random phase, because the five are
    // asynchronous on the chip.
    real phase_a;
    real phase_b;
    real phase_cp;
    real phase_reg;
    real phase_scan;

    initial begin
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
        bad_reset = $test$plusargs("bad_reset");
        phase_a    = ($random(seed) & 1023) / 1024.0 * 2.0 * PLL_A_HALF;
        phase_b    = ($random(seed) & 1023) / 1024.0 * 2.0 * PLL_B_HALF;
        phase_cp   = ($random(seed) & 1023) / 1024.0 * 2.0 * CP_HALF;
        phase_reg  = ($random(seed) & 1023) / 1024.0 * 2.0 * REG_HALF;
        phase_scan = ($random(seed) & 1023) / 1024.0 * 2.0 * SCAN_HALF;
    end

    initial begin
        pll_a_clk = 1'b0;
        #(phase_a + 0.001);
        forever #(PLL_A_HALF) pll_a_clk = ~pll_a_clk;
    end

    initial begin
        pll_b_clk = 1'b0;
        #(phase_b + 0.001);
        forever #(PLL_B_HALF) pll_b_clk = ~pll_b_clk;
    end

    initial begin
        cp_clk = 1'b0;
        #(phase_cp + 0.001);
        forever #(CP_HALF) cp_clk = ~cp_clk;
    end

    initial begin
        reg_clk = 1'b0;
        #(phase_reg + 0.001);
        forever #(REG_HALF) reg_clk = ~reg_clk;
    end

    initial begin
        scan_clk = 1'b0;
        #(phase_scan + 0.001);
        forever #(SCAN_HALF) scan_clk = ~scan_clk;
    end

    // ========================================================================
    // Activity
    // ========================================================================
    // Every phase must move traffic through each port after its reset, so
    // that a port stuck at 0 cannot pass the check.
    integer beats_in;
    integer beats_out;
    integer events;
    integer accesses;
    reg     seen_beat_in;
    reg     seen_beat_out;
    reg     seen_event;
    reg     seen_access;

    initial begin
        beats_in  = 0;
        beats_out = 0;
        events    = 0;
        accesses  = 0;
    end

    task clear_activity;
        begin
            seen_beat_in  = 1'b0;
            seen_beat_out = 1'b0;
            seen_event    = 1'b0;
            seen_access   = 1'b0;
        end
    endtask

    task check_activity;
        begin
            if (!seen_beat_in) begin
                $display("FAIL %0s phase: no beat accepted on s_axis", phase_name);
                failures = failures + 1;
            end
            if (!seen_beat_out) begin
                $display("FAIL %0s phase: no beat sent on m_axis", phase_name);
                failures = failures + 1;
            end
            if (!seen_event) begin
                $display("FAIL %0s phase: no event accepted on cp", phase_name);
                failures = failures + 1;
            end
            if (!seen_access) begin
                $display("FAIL %0s phase: no register access acknowledged", phase_name);
                failures = failures + 1;
            end
        end
    endtask

    always @(posedge pll_a_clk) begin
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
            beats_in     = beats_in + 1;
            seen_beat_in = 1'b1;
        end
        if (m_axis_tvalid === 1'b1) begin
            beats_out     = beats_out + 1;
            seen_beat_out = 1'b1;
        end
    end

    // ========================================================================
    // Reset sequence
    // ========================================================================
    // A neighbour drives X while its own domain is in reset and 0 on its
    // valid from the moment the reset is released.
    task wait_random_ns;
        input real base;
        input integer spread;
        begin
            #(base + ($random(seed) & 32'h7fffffff) % (spread + 1));
        end
    endtask

    task end_phase;
        begin
            check_activity;
            clear_activity;
        end
    endtask

    initial begin
        failures      = 0;
        x_reports     = 0;
        armed         = 1'b0;
        traffic       = 1'b0;
        phase         = 0;
        phase_name    = "power-on";
        mac_in_reset  = 1'b1;
        cp_in_reset   = 1'b1;
        host_in_reset = 1'b1;

        // Static pins
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 16'hxxxx;

        // Power-on: the three resets asserted together from the start
        core_rst_n = 1'b0;
        cp_rst_n   = 1'b0;
        reg_rst_n  = 1'b0;
        #0.001;
        wait_random_ns(RESET_NS, 20);
        core_rst_n    = 1'b1;
        cp_rst_n      = 1'b1;
        reg_rst_n     = 1'b1;
        release_mac;
        release_cp;
        release_host;
        traffic = 1'b1;
        #(SETTLE_NS);
        armed = 1'b1;
        clear_activity;
        #(TRAFFIC_NS);
        end_phase;

        // Core reset alone, in mid-traffic
        phase      = 1;
        phase_name = "core";
        wait_random_ns(0.0, 20);
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
        #(SETTLE_NS);
        clear_activity;
        #(TRAFFIC_NS);
        end_phase;

        // Control-plane reset alone
        phase      = 2;
        phase_name = "cp";
        wait_random_ns(0.0, 20);
        cp_rst_n      = 1'b0;
        cp_in_reset   = 1'b1;
        #(RESET_NS);
        cp_rst_n      = 1'b1;
        release_cp;
        #(SETTLE_NS);
        clear_activity;
        #(TRAFFIC_NS);
        end_phase;

        // Register port reset alone
        phase      = 3;
        phase_name = "reg";
        wait_random_ns(0.0, 20);
        reg_rst_n     = 1'b0;
        host_in_reset = 1'b1;
        #(RESET_NS);
        reg_rst_n     = 1'b1;
        release_host;
        #(SETTLE_NS);
        clear_activity;
        #(TRAFFIC_NS);
        end_phase;

        // Verdict
        $display("SUMMARY beats_in=%0d beats_out=%0d events=%0d accesses=%0d x_reports=%0d",
                 beats_in, beats_out, events, accesses, x_reports);
        if (failures == 0) begin
            $display("PASS xcheck seed=%0d", first_seed);
        end else begin
            $display("FAIL xcheck seed=%0d: %0d failures", first_seed, failures);
        end
        $finish;
    end

    // ========================================================================
    // Leaving out one reset
    // ========================================================================
    // With +bad_reset the skid count of the ingress keeps X through the
    // power-on reset, as if its reset term were missing. The run must fail.
    initial begin
        #0.0005;
        if (bad_reset) begin
            force dut.u_ingress.skid_count = 2'bxx;
            @(negedge dut.core_rst);
            release dut.u_ingress.skid_count;
        end
    end

    // ========================================================================
    // Unknown control outputs
    // ========================================================================
    task report_x;
        input [8*24-1:0] name;
        begin
            failures  = failures + 1;
            x_reports = x_reports + 1;
            if (x_reports <= 20)
                $display("FAIL at %0.3f ns, %0s phase: %0s is unknown", $realtime, phase_name, name);
        end
    endtask

    always @(posedge pll_a_clk) begin
        if (armed) begin
            if (^s_axis_tready === 1'bx)
                report_x("s_axis_tready");
            if (^m_axis_tvalid === 1'bx)
                report_x("m_axis_tvalid");
            if (^m_axis_tlast === 1'bx)
                report_x("m_axis_tlast");
            if (m_axis_tvalid === 1'b1 && ^m_axis_tuser === 1'bx)
                report_x("m_axis_tuser");
            if (m_axis_tvalid === 1'b1 && ^m_axis_tkeep === 1'bx)
                report_x("m_axis_tkeep");
        end
    end

    always @(posedge cp_clk) begin
        if (armed && ^cp_ready === 1'bx)
            report_x("cp_ready");
    end

    always @(posedge reg_clk) begin
        if (armed && ^reg_ack === 1'bx)
            report_x("reg_ack");
        if (armed && reg_ack === 1'b1 && ^reg_rdata === 1'bx)
            report_x("reg_rdata");
    end

    always @(posedge scan_clk) begin
        if (armed && ^scan_out === 1'bx)
            report_x("scan_out");
    end

    // ========================================================================
    // MAC
    // ========================================================================
    reg [7:0] frame [0:191];
    integer   frame_length;
    integer   frame_offset;
    integer   frame_error;
    integer   byte_index;
    integer   gap;

    task put8;
        input integer offset;
        input [7:0] value;
        begin
            frame[offset] = value;
        end
    endtask

    task put16;
        input integer offset;
        input [15:0] value;
        begin
            frame[offset]     = value[15:8];
            frame[offset + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer offset;
        input [31:0] value;
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    // Small pools, so that pieces meet in a context and events hit tunnels
    function [31:0] pick_teid;
        input integer draw;
        begin
            pick_teid = 32'h1000_0000 + (draw & 7) * 32'h0101_0011;
        end
    endfunction

    task put_ipv4;
        input integer offset;
        input integer total;
        input [15:0] id;
        input [15:0] fragment;
        input [7:0] protocol;
        begin
            put8(offset, 8'h45);
            put8(offset + 1, 8'h00);
            put16(offset + 2, total);
            put16(offset + 4, id);
            put16(offset + 6, fragment);
            put8(offset + 8, 8'd64);
            put8(offset + 9, protocol);
            put16(offset + 10, 16'h0000);
            put32(offset + 12, 32'h0a00_0001 + (id & 1));
            put32(offset + 16, 32'h0a00_0100);
        end
    endtask

    // GTP-U header with or without a PDU session container, returns its size
    task put_gtp;
        input integer offset;
        input integer length;
        input [31:0] teid;
        input        with_qfi;
        output integer size;
        begin
            size = with_qfi ? 16 : 8;
            put8(offset, with_qfi ? 8'h34 : 8'h30);
            put8(offset + 1, 8'hff);
            put16(offset + 2, length + size - 8);
            put32(offset + 4, teid);
            if (with_qfi) begin
                put32(offset + 8, 32'h0000_0085);
                put8(offset + 12, 8'h01);
                put8(offset + 13, $random(seed) & 8'h3f);
                put8(offset + 14, 8'h00);
                put8(offset + 15, 8'h00);
            end
        end
    endtask

    task build_frame;
        integer kind;
        integer payload;
        integer gtp_size;
        integer inner;
        integer udp;
        integer piece;
        reg [15:0] id;
        begin
            for (byte_index = 0; byte_index < 192; byte_index = byte_index + 1)
                frame[byte_index] = $random(seed);
            kind = ($random(seed) & 32'h7fffffff) % 8;
            id   = $random(seed) & 1;
            put16(12, 16'h0800);

            if (kind < 2) begin
                // Not GTP-U
                frame_length = 60 + ($random(seed) & 32'h7fffffff) % 132;
            end else if (kind < 5) begin
                // G-PDU, inner packet whole or a piece of one
                piece   = (kind == 4) ? (1 + ($random(seed) & 1)) : 0;
                payload = (piece == 1) ? 8 * (1 + ($random(seed) & 7))
                                       : 1 + ($random(seed) & 32'h7fffffff) % 90;
                udp     = 34;
                put_gtp(udp + 8, 20 + payload, pick_teid($random(seed)), $random(seed) & 1, gtp_size);
                inner   = udp + 8 + gtp_size;
                put_ipv4(inner, 20 + payload, id,
                         (piece == 1) ? 16'h2000 : ((piece == 2) ? 16'd2 : 16'd0), 8'd17);
                put16(udp, 16'd4000);
                put16(udp + 2, 16'd2152);
                put16(udp + 4, 8 + gtp_size + 20 + payload);
                put16(udp + 6, 16'd0);
                put_ipv4(14, 28 + gtp_size + 20 + payload, 16'h0100 | id, 16'h0000, 8'd17);
                frame_length = inner + 20 + payload;
            end else begin
                // Outer fragment, first or later piece
                piece = 1 + ($random(seed) & 1);
                if (piece == 1) begin
                    payload = 8 * (8 + ($random(seed) & 7));
                    udp     = 34;
                    put16(udp, 16'd4000);
                    put16(udp + 2, 16'd2152);
                    put16(udp + 4, payload + 40);
                    put16(udp + 6, 16'd0);
                    put_gtp(udp + 8, payload + 32, pick_teid($random(seed)), 1'b0, gtp_size);
                    put_ipv4(udp + 8 + gtp_size, payload + 32, id, 16'h0000, 8'd17);
                    put_ipv4(14, 20 + payload, 16'h0200 | id, 16'h2000, 8'd17);
                end else begin
                    payload = 1 + ($random(seed) & 32'h7fffffff) % 100;
                    put_ipv4(14, 20 + payload, 16'h0200 | id, 16'd8 + (id & 7), 8'd17);
                end
                frame_length = 34 + payload;
            end

            frame_offset = 0;
            frame_error  = (($random(seed) & 15) == 0);
        end
    endtask

    // Drives the next beat of the frame, or starts a new frame
    task drive_beat;
        integer lane;
        integer count;
        begin
            if (frame_offset >= frame_length)
                build_frame;
            count = frame_length - frame_offset;
            if (count > 64)
                count = 64;
            s_axis_tdata <= {512{1'bx}};
            for (lane = 0; lane < 64; lane = lane + 1) begin
                if (lane < count)
                    s_axis_tdata[8 * lane +: 8] <= frame[frame_offset + lane];
            end
            s_axis_tkeep  <= ~(64'hffff_ffff_ffff_ffff << count);
            s_axis_tlast  <= (frame_offset + count >= frame_length);
            s_axis_tuser  <= (frame_offset + count >= frame_length) ? frame_error : 1'bx;
            s_axis_tvalid <= 1'b1;
            frame_offset = frame_offset + count;
        end
    endtask

    task drive_idle;
        begin
            s_axis_tvalid <= 1'b0;
            s_axis_tdata  <= {512{1'bx}};
            s_axis_tkeep  <= {64{1'bx}};
            s_axis_tlast  <= 1'bx;
            s_axis_tuser  <= 1'bx;
        end
    endtask

    task release_mac;
        begin
            mac_in_reset  = 1'b0;
            s_axis_tvalid = 1'b0;
            frame_length  = 0;
            frame_offset  = 0;
            gap           = 0;
        end
    endtask

    // The MAC is not reset with the core, so a core reset alone leaves
    // its beat waiting and the packet continues after the reset.
    always @(posedge pll_a_clk) begin
        if (mac_in_reset) begin
            s_axis_tvalid <= 1'bx;
            s_axis_tdata  <= {512{1'bx}};
            s_axis_tkeep  <= {64{1'bx}};
            s_axis_tlast  <= 1'bx;
            s_axis_tuser  <= 1'bx;
        end else if (s_axis_tvalid !== 1'b1 || s_axis_tready === 1'b1) begin
            if (!traffic) begin
                drive_idle;
            end else if (frame_offset < frame_length) begin
                drive_beat;
            end else if (gap > 0) begin
                gap = gap - 1;
                drive_idle;
            end else begin
                gap = (($random(seed) & 3) == 0) ? ($random(seed) & 7) : 0;
                drive_beat;
            end
        end
    end

    // ========================================================================
    // Control plane
    // ========================================================================
    task release_cp;
        begin
            cp_in_reset = 1'b0;
            cp_valid    = 1'b0;
        end
    endtask

    always @(posedge cp_clk) begin
        if (cp_in_reset) begin
            cp_valid <= 1'bx;
            cp_data  <= {128{1'bx}};
        end else if (cp_valid !== 1'b1 || cp_ready === 1'b1) begin
            if (cp_valid === 1'b1) begin
                events     = events + 1;
                seen_event = 1'b1;
            end
            if (traffic && ($random(seed) & 7) == 0) begin
                cp_valid          <= 1'b1;
                cp_data           <= {128{1'bx}};
                cp_data[127:124]  <= (($random(seed) & 15) == 0) ? 4'd7 : 4'd1 + ($random(seed) & 32'h7fffffff) % 3;
                cp_data[41:32]    <= $random(seed);
                cp_data[31:0]     <= pick_teid($random(seed));
            end else begin
                cp_valid <= 1'b0;
                cp_data  <= {128{1'bx}};
            end
        end
    end

    // ========================================================================
    // Register host
    // ========================================================================
    localparam HOST_IDLE = 2'd0;
    localparam HOST_REQ  = 2'd1;
    localparam HOST_DROP = 2'd2;

    reg [1:0] host_state;
    reg       host_first;
    integer   host_wait;

    task release_host;
        begin
            host_in_reset = 1'b0;
            reg_req       = 1'b0;
            host_state    = HOST_IDLE;
            host_first    = 1'b1;
            host_wait     = 1;
        end
    endtask

    // The first access after a reset sets the shortest timeout, so that
    // open contexts are replayed within the run.
    task pick_access;
        integer choice;
        begin
            choice = ($random(seed) & 32'h7fffffff) % 8;
            reg_we    <= 1'b0;
            reg_wdata <= 32'hxxxx_xxxx;
            if (host_first) begin
                reg_we    <= 1'b1;
                reg_addr  <= ADDR_TIMEOUT;
                reg_wdata <= 32'd1;
            end else if (choice == 0) begin
                reg_addr <= ADDR_ID;
            end else if (choice == 1) begin
                reg_addr <= ADDR_RATE_SEL;
            end else if (choice == 2) begin
                reg_addr <= ADDR_STATUS;
            end else if (choice < 5) begin
                reg_addr <= 16'h0110 + 4 * (($random(seed) & 32'h7fffffff) % 15);
            end else if (choice < 7) begin
                reg_addr <= ADDR_REC + 4 * ($random(seed) & 16'h7ff);
            end else begin
                // Read-only and unmapped core addresses only, because a
                // write to RATE_SEL would start a rate switch.
                reg_we    <= 1'b1;
                reg_addr  <= 16'h0104 + 4 * (($random(seed) & 32'h7fffffff) % 63);
                reg_wdata <= $random(seed);
            end
            host_first = 1'b0;
        end
    endtask

    always @(posedge reg_clk) begin
        if (host_in_reset) begin
            reg_req   <= 1'bx;
            reg_we    <= 1'bx;
            reg_addr  <= 16'hxxxx;
            reg_wdata <= 32'hxxxx_xxxx;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (host_wait > 0) begin
                        host_wait = host_wait - 1;
                    end else if (traffic) begin
                        pick_access;
                        reg_req    <= 1'b1;
                        host_state = HOST_REQ;
                    end
                end
                HOST_REQ: begin
                    if (reg_ack === 1'b1) begin
                        reg_req    <= 1'b0;
                        reg_we     <= 1'bx;
                        reg_addr   <= 16'hxxxx;
                        reg_wdata  <= 32'hxxxx_xxxx;
                        host_state = HOST_DROP;
                    end
                end
                default: begin
                    if (reg_ack === 1'b0) begin
                        accesses    = accesses + 1;
                        seen_access = 1'b1;
                        host_wait   = ($random(seed) & 3) + 1;
                        host_state  = HOST_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
