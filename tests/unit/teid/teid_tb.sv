// ============================================================================
// teid_tb.sv : unit testbench of gfr_teid and gfr_update
// ============================================================================

`timescale 1ps / 1ps

module teid_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    localparam CORE_HALF = 427;
    localparam CP_HALF   = 1000;

    reg clk        = 1'b0;
    reg cp_clk     = 1'b0;
    reg core_rst_n = 1'b0;
    reg cp_rst_n   = 1'b0;

    always #(CORE_HALF) clk = ~clk;
    always #(CP_HALF) cp_clk = ~cp_clk;

    wire rst;
    wire cp_rst;
    wire cp_rst_core;
    wire core_rst_cp;

    gfr_rst_sync u_core_rst    (.clk(clk),    .rst_n_async(core_rst_n), .rst(rst));
    gfr_rst_sync u_cp_rst      (.clk(cp_clk), .rst_n_async(cp_rst_n),   .rst(cp_rst));
    gfr_rst_sync u_cp_rst_core (.clk(clk),    .rst_n_async(cp_rst_n),   .rst(cp_rst_core));
    gfr_rst_sync u_core_rst_cp (.clk(cp_clk), .rst_n_async(core_rst_n), .rst(core_rst_cp));

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    reg          in_valid  = 1'b0;
    reg  [511:0] in_data   = 512'd0;
    reg  [63:0]  in_keep   = 64'd0;
    reg          in_sop    = 1'b0;
    reg          in_eop    = 1'b0;
    reg          in_err    = 1'b0;
    reg          in_lookup = 1'b0;
    reg  [31:0]  in_teid   = 32'd0;
    reg  [5:0]   in_qfi    = 6'd0;
    reg  [15:0]  in_flags  = 16'd0;

    wire         out_valid;
    wire [511:0] out_data;
    wire [63:0]  out_keep;
    wire         out_sop;
    wire         out_eop;
    wire         out_err;
    wire [9:0]   out_sub;
    wire         out_hit;
    wire [31:0]  out_teid;
    wire [5:0]   out_qfi;
    wire [15:0]  out_flags;
    wire         busy;

    wire         lookup_next;
    wire         upd_rd;
    wire [7:0]   upd_rd_bucket0;
    wire [7:0]   upd_rd_bucket1;
    wire         upd_rd_valid;
    wire [127:0] upd_rd_word0;
    wire [127:0] upd_rd_word1;
    wire         upd_wr;
    wire         upd_wr_way;
    wire [7:0]   upd_wr_bucket;
    wire [127:0] upd_wr_word;
    wire         stash_wr;
    wire [3:0]   stash_wr_idx;
    wire [42:0]  stash_wr_entry;
    wire [16*43-1:0] stash_all;
    wire         sweep_done;
    wire         st_gpdu_hit;
    wire         st_teid_miss;

    reg  [127:0] cp_data  = 128'd0;
    reg          cp_valid = 1'b0;
    wire         cp_ready;
    wire [4:0]   stash_count;
    wire [4:0]   stash_peak;
    wire         st_create_ok;
    wire         st_create_rejected;
    wire         st_modify_miss;
    wire         st_delete_miss;
    wire         st_event_bad;

    gfr_teid u_teid (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .in_keep        (in_keep),
        .in_sop         (in_sop),
        .in_eop         (in_eop),
        .in_err         (in_err),
        .in_lookup      (in_lookup),
        .in_teid        (in_teid),
        .in_qfi         (in_qfi),
        .in_flags       (in_flags),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_keep       (out_keep),
        .out_sop        (out_sop),
        .out_eop        (out_eop),
        .out_err        (out_err),
        .out_sub        (out_sub),
        .out_hit        (out_hit),
        .out_teid       (out_teid),
        .out_qfi        (out_qfi),
        .out_flags      (out_flags),
        .busy           (busy),
        .lookup_next    (lookup_next),
        .upd_rd         (upd_rd),
        .upd_rd_bucket0 (upd_rd_bucket0),
        .upd_rd_bucket1 (upd_rd_bucket1),
        .upd_rd_valid   (upd_rd_valid),
        .upd_rd_word0   (upd_rd_word0),
        .upd_rd_word1   (upd_rd_word1),
        .upd_wr         (upd_wr),
        .upd_wr_way     (upd_wr_way),
        .upd_wr_bucket  (upd_wr_bucket),
        .upd_wr_word    (upd_wr_word),
        .stash_wr       (stash_wr),
        .stash_wr_idx   (stash_wr_idx),
        .stash_wr_entry (stash_wr_entry),
        .stash_all      (stash_all),
        .sweep_done     (sweep_done),
        .st_gpdu_hit    (st_gpdu_hit),
        .st_teid_miss   (st_teid_miss)
    );

    gfr_update u_update (
        .clk                (clk),
        .rst                (rst),
        .cp_clk             (cp_clk),
        .cp_rst             (cp_rst),
        .cp_rst_core        (cp_rst_core),
        .core_rst_cp        (core_rst_cp),
        .sweep_done         (sweep_done),
        .cp_data            (cp_data),
        .cp_valid           (cp_valid),
        .cp_ready           (cp_ready),
        .lookup_next        (lookup_next),
        .upd_rd             (upd_rd),
        .upd_rd_bucket0     (upd_rd_bucket0),
        .upd_rd_bucket1     (upd_rd_bucket1),
        .upd_rd_valid       (upd_rd_valid),
        .upd_rd_word0       (upd_rd_word0),
        .upd_rd_word1       (upd_rd_word1),
        .upd_wr             (upd_wr),
        .upd_wr_way         (upd_wr_way),
        .upd_wr_bucket      (upd_wr_bucket),
        .upd_wr_word        (upd_wr_word),
        .stash_wr           (stash_wr),
        .stash_wr_idx       (stash_wr_idx),
        .stash_wr_entry     (stash_wr_entry),
        .stash_all          (stash_all),
        .stash_count        (stash_count),
        .stash_peak         (stash_peak),
        .st_create_ok       (st_create_ok),
        .st_create_rejected (st_create_rejected),
        .st_modify_miss     (st_modify_miss),
        .st_delete_miss     (st_delete_miss),
        .st_event_bad       (st_event_bad)
    );

    // ------------------------------------------------------------------------
    // Hash functions of the specification
    // ------------------------------------------------------------------------
    function automatic [31:0] hash0(input [31:0] teid);
        reg [31:0] x;
        begin
            x = teid;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            hash0 = x ^ 32'h9E3779B9;
        end
    endfunction

    function automatic [31:0] hash1(input [31:0] teid);
        reg [31:0] x;
        begin
            x = teid ^ 32'h7F4A7C15;
            x = x ^ (x >> 16);
            x = x ^ (x << 9);
            x = x ^ (x >> 11);
            hash1 = x ^ (x << 3);
        end
    endfunction

    // TEID with a given way-0 bucket and way-1 bucket, searched by quotient
    function automatic [31:0] teid_for(input [7:0] bucket0, input [7:0] bucket1, input integer start);
        reg [31:0] candidate;
        reg [31:0] other;
        integer    quot;
        begin
            teid_for = 32'd0;
            for (quot = start; quot < start + (1 << 20); quot = quot + 1) begin
                candidate = unhash0({quot[23:0], bucket0});
                other     = hash1(candidate);
                if (other[7:0] == bucket1) begin
                    teid_for = candidate;
                    break;
                end
            end
        end
    endfunction

    function automatic [31:0] unhash0(input [31:0] h);
        reg [31:0] y;
        begin
            y = h ^ 32'h9E3779B9;
            y = y ^ (y << 5);
            y = y ^ (y << 10);
            y = y ^ (y << 20);
            y = y ^ (y >> 17);
            y = y ^ (y << 13);
            unhash0 = y ^ (y << 26);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Cycle count, errors
    // ------------------------------------------------------------------------
    integer cycle  = 0;
    integer errors = 0;
    integer seed;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("FAIL cycle %0d: %s", cycle, text);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference table and event log
    // ------------------------------------------------------------------------
    // Events are logged in the order they are sent. Each gets its pop cycle
    // from the FIFO read side and, for a create, its outcome from the stats.
    localparam LOG = 1 << 17;

    reg  [1:0]  log_op    [0:LOG-1];
    reg  [31:0] log_teid  [0:LOG-1];
    reg  [9:0]  log_sub   [0:LOG-1];
    integer     log_pop   [0:LOG-1];
    reg         log_known [0:LOG-1];
    reg         log_taken [0:LOG-1];
    integer     log_sent   = 0;
    integer     log_popped = 0;
    integer     log_base   = 0;
    integer     log_applied = 0;

    // Committed table: every event popped at least 7 cycles count_before a compare
    int         table_sub [int unsigned];
    // Sequential table: every popped event, to predict the stat pulses
    int         seq_sub   [int unsigned];
    // Outstanding stat pulses, one code per event in pop order
    int         pulse_queue [$];
    int         pulse_event [$];

    localparam P_CREATE = 0;
    localparam P_MODIFY = 1;
    localparam P_DELETE = 2;
    localparam P_BAD    = 3;

    integer events_lost    = 0;
    integer count_ok       = 0;
    integer count_rejected = 0;
    integer count_mmiss    = 0;
    integer count_dmiss    = 0;
    integer count_bad      = 0;

    function automatic int apply_event(input int value, input integer event_index);
        begin
            apply_event = value;
            case (log_op[event_index])
                2'd1: if (log_taken[event_index]) apply_event = log_sub[event_index];
                2'd2: if (value >= 0) apply_event = log_sub[event_index];
                2'd3: apply_event = -1;
                default: ;
            endcase
        end
    endfunction

    function automatic int lookup_table(input int unsigned teid);
        begin
            lookup_table = table_sub.exists(teid) ? table_sub[teid] : -1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pop and stat monitor
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst) begin
            if (st_create_ok | st_create_rejected | st_modify_miss | st_delete_miss | st_event_bad) begin
                int code;
                int index;
                if (pulse_queue.size() == 0) begin
                    fail("stat pulse with no event outstanding");
                end else begin
                    code  = pulse_queue.pop_front();
                    index = pulse_event.pop_front();
                    if (code == P_CREATE && (st_create_ok | st_create_rejected)) begin
                        log_known[index] = 1'b1;
                        log_taken[index] = st_create_ok;
                        if (st_create_rejected) begin
                            if (seq_sub.exists(log_teid[index]) && seq_sub[log_teid[index]] == -2) begin
                                seq_sub.delete(log_teid[index]);
                            end
                        end else if (seq_sub.exists(log_teid[index]) && seq_sub[log_teid[index]] == -2) begin
                            seq_sub[log_teid[index]] = log_sub[index];
                        end
                    end else if (!((code == P_MODIFY && st_modify_miss) || (code == P_DELETE && st_delete_miss)
                                   || (code == P_BAD && st_event_bad))) begin
                        fail($sformatf("stat pulse ok=%0d rej=%0d mm=%0d dm=%0d bad=%0d, expected code %0d",
                                       st_create_ok, st_create_rejected, st_modify_miss, st_delete_miss, st_event_bad, code));
                    end
                end
                count_ok       = count_ok + st_create_ok;
                count_rejected = count_rejected + st_create_rejected;
                count_mmiss    = count_mmiss + st_modify_miss;
                count_dmiss    = count_dmiss + st_delete_miss;
                count_bad      = count_bad + st_event_bad;
            end

            // A cp reset empties the FIFO; what it held never takes effect
            if (cp_rst_core) begin
                while (log_popped < log_sent) begin
                    log_op[log_popped]  = 2'd0;
                    log_pop[log_popped] = cycle;
                    log_popped = log_popped + 1;
                    events_lost = events_lost + 1;
                end
            end

            if (u_update.fifo_pop) begin
                if (log_popped >= log_sent) begin
                    fail("pop with no event sent");
                end else begin
                    if (u_update.fifo_data[43:42] != log_op[log_popped] ||
                        u_update.fifo_data[41:32] != log_sub[log_popped] ||
                        u_update.fifo_data[31:0]  != log_teid[log_popped]) begin
                        fail($sformatf("popped event %0d differs from the one sent", log_popped));
                    end
                    log_pop[log_popped] = cycle;
                    case (log_op[log_popped])
                        2'd1: begin
                            pulse_queue.push_back(P_CREATE);
                            pulse_event.push_back(log_popped);
                            if (seq_sub.exists(log_teid[log_popped])) begin
                                seq_sub[log_teid[log_popped]] = log_sub[log_popped];
                                log_known[log_popped] = 1'b1;
                                log_taken[log_popped] = 1'b1;
                            end else begin
                                seq_sub[log_teid[log_popped]] = -2;
                            end
                        end
                        2'd2: begin
                            if (seq_sub.exists(log_teid[log_popped])) begin
                                seq_sub[log_teid[log_popped]] = log_sub[log_popped];
                            end else begin
                                pulse_queue.push_back(P_MODIFY);
                                pulse_event.push_back(log_popped);
                            end
                        end
                        2'd3: begin
                            if (seq_sub.exists(log_teid[log_popped])) begin
                                seq_sub.delete(log_teid[log_popped]);
                            end else begin
                                pulse_queue.push_back(P_DELETE);
                                pulse_event.push_back(log_popped);
                            end
                        end
                        default: begin
                            pulse_queue.push_back(P_BAD);
                            pulse_event.push_back(log_popped);
                        end
                    endcase
                    log_popped = log_popped + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookup source
    // ------------------------------------------------------------------------
    integer      lookup_mode   = 0;   // 0 off, 1 random, 2 line rate, 3 one TEID
    reg          break_spacing = 1'b0;
    reg  [31:0]  focus_teid    = 32'd0;
    integer      beats_left    = 0;
    integer      last_sop      = -10;
    int unsigned pool [$];

    function automatic [31:0] pick_teid();
        integer choice;
        begin
            choice = $urandom % 10;
            if (lookup_mode == 3) begin
                pick_teid = focus_teid;
            end else if (choice < 7 && pool.size() > 0) begin
                pick_teid = pool[$urandom % pool.size()];
            end else begin
                pick_teid = $urandom;
            end
        end
    endfunction

    always @(posedge clk) begin
        reg start;
        integer length;
        integer word;
        start = 1'b0;
        if (rst || !sweep_done || lookup_mode == 0) begin
            in_valid <= 1'b0;
            in_sop   <= 1'b0;
            in_eop   <= 1'b0;
            beats_left = 0;
        end else begin
            if (beats_left == 0) begin
                if (cycle + 1 - last_sop >= (break_spacing ? 1 : 2)) begin
                    start = (lookup_mode >= 2) ? 1'b1 : (($urandom % 4) != 0);
                end
            end
            if (start) begin
                length = (lookup_mode == 1) ? 1 + $urandom % 3 : (lookup_mode == 2 ? 2 : 1);
                in_valid  <= 1'b1;
                in_sop    <= 1'b1;
                in_eop    <= (length == 1);
                in_lookup <= (lookup_mode >= 2) ? 1'b1 : (($urandom % 8) != 0);
                in_teid   <= pick_teid();
                in_qfi    <= $urandom;
                in_flags  <= $urandom & 16'hFCFC;
                in_err    <= ($urandom % 16) == 0;
                last_sop  = cycle + 1;
                beats_left = length - 1;
            end else if (beats_left > 0) begin
                in_valid  <= 1'b1;
                in_sop    <= 1'b0;
                in_eop    <= (beats_left == 1);
                in_err    <= ($urandom % 16) == 0;
                in_lookup <= $urandom;
                in_teid   <= $urandom;
                beats_left = beats_left - 1;
            end else begin
                in_valid  <= 1'b0;
                in_sop    <= $urandom;
                in_eop    <= $urandom;
                in_lookup <= $urandom;
                in_teid   <= $urandom;
            end
            for (word = 0; word < 16; word = word + 1) begin
                in_data[32*word +: 32] <= $urandom;
            end
            in_keep <= {$urandom, $urandom};
        end
    end

    // ------------------------------------------------------------------------
    // Output check: fixed latency of 4 cycles and the lookup result
    // ------------------------------------------------------------------------
    localparam LATENCY = 4;

    reg          hist_valid  [0:7];
    reg  [511:0] hist_data   [0:7];
    reg  [63:0]  hist_keep   [0:7];
    reg          hist_sop    [0:7];
    reg          hist_eop    [0:7];
    reg          hist_err    [0:7];
    reg          hist_lookup [0:7];
    reg  [31:0]  hist_teid   [0:7];
    reg  [5:0]   hist_qfi    [0:7];
    reg  [15:0]  hist_flags  [0:7];

    integer lookups      = 0;
    integer lookup_hits  = 0;
    integer window_new   = 0;
    integer window_old   = 0;
    integer earliest_new = 99;

    always @(posedge clk) begin
        integer slot;
        integer compare;
        int     expected;
        int     value;
        int     result;
        int     choices [$];
        integer index;
        integer position;
        reg     matched;
        slot = cycle % 8;
        hist_valid[slot]  = in_valid & !rst;
        hist_data[slot]   = in_data;
        hist_keep[slot]   = in_keep;
        hist_sop[slot]    = in_sop;
        hist_eop[slot]    = in_eop;
        hist_err[slot]    = in_err;
        hist_lookup[slot] = in_valid & in_sop & in_lookup & !rst;
        hist_teid[slot]   = in_teid;
        hist_qfi[slot]    = in_qfi;
        hist_flags[slot]  = in_flags;

        if (!rst && cycle >= LATENCY + 8) begin
            slot = (cycle - LATENCY) % 8;
            if (out_valid !== hist_valid[slot]) begin
                fail("out_valid is not in_valid delayed by 4");
            end else if (out_valid) begin
                if (out_data !== hist_data[slot] || out_keep !== hist_keep[slot] || out_sop !== hist_sop[slot] ||
                    out_eop !== hist_eop[slot] || out_err !== hist_err[slot] || out_teid !== hist_teid[slot] ||
                    out_qfi !== hist_qfi[slot]) begin
                    fail("beat fields differ from the input delayed by 4");
                end
            end
            if (out_valid && !hist_lookup[slot]) begin
                if (out_hit !== 1'b0 || out_sub !== 10'd0 || out_flags !== hist_flags[slot]) begin
                    fail("result on a beat without lookup");
                end
            end
            if (hist_lookup[slot]) begin
                compare = cycle - 1;
                lookups = lookups + 1;

                // Events popped 7 or more cycles count_before the compare are due
                while (log_applied < log_popped && log_pop[log_applied] <= compare - 7) begin
                    if (log_op[log_applied] == 2'd1 && !log_known[log_applied]) begin
                        fail($sformatf("create %0d has no outcome 7 cycles after its pop", log_applied));
                    end
                    value = lookup_table(log_teid[log_applied]);
                    value = apply_event(value, log_applied);
                    if (value < 0) begin
                        table_sub.delete(log_teid[log_applied]);
                    end else begin
                        table_sub[log_teid[log_applied]] = value;
                    end
                    log_applied = log_applied + 1;
                end

                // Later events may or may not be seen, in order
                expected = lookup_table(hist_teid[slot]);
                choices.delete();
                choices.push_back(expected);
                value = expected;
                for (index = log_applied; index < log_popped; index = index + 1) begin
                    if (log_teid[index] == hist_teid[slot] && log_pop[index] < compare) begin
                        if (log_op[index] == 2'd1 && !log_known[index]) begin
                            log_taken[index] = 1'b1;
                        end
                        value = apply_event(value, index);
                        choices.push_back(value);
                    end
                end

                result = out_hit ? int'(out_sub) : -1;
                matched = 1'b0;
                for (position = 0; position < choices.size(); position = position + 1) begin
                    if (choices[position] == result) begin
                        matched = 1'b1;
                        if (position > 0) begin
                            window_new = window_new + 1;
                        end
                    end
                end
                if (choices.size() > 1 && result == choices[0]) begin
                    window_old = window_old + 1;
                end
                if (!matched) begin
                    fail($sformatf("lookup %08x: hit %0d sub %0d, expected %0d (%0d choices)",
                                   hist_teid[slot], out_hit, out_sub, expected, choices.size()));
                end
                if (out_hit && out_sub == 10'd0 && result != 0) begin
                    fail("hit without subscriber");
                end
                if (out_flags !== (hist_flags[slot] | (out_hit ? 16'h0001 : 16'h0002))) begin
                    fail("HIT or MISS flag wrong");
                end
                if (out_hit) begin
                    lookup_hits = lookup_hits + 1;
                end
            end
        end
    end

    // Earliest compare that saw a new value, relative to its pop
    integer focus_pop    = -1;
    integer focus_expect = -1;

    always @(posedge clk) begin
        if (!rst && lookup_mode == 3 && focus_pop >= 0 && out_valid && out_sop) begin
            if (out_hit && out_sub == focus_expect && cycle - 1 - focus_pop < earliest_new) begin
                earliest_new = cycle - 1 - focus_pop;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control-plane driver
    // ------------------------------------------------------------------------
    task automatic send_event(input [3:0] opcode, input [31:0] teid, input [9:0] sub);
        begin
            @(negedge cp_clk);
            cp_valid = 1'b1;
            cp_data  = {opcode, 82'd0, sub, teid} | ({$urandom, $urandom, $urandom, $urandom} & 128'h0FFFFFFF_FFFFFFFF_FFFFFC00_00000000);
            while (!cp_ready) @(negedge cp_clk);
            @(negedge cp_clk);
            log_op[log_sent]    = (opcode >= 4'd1 && opcode <= 4'd3) ? opcode[1:0] : 2'd0;
            log_teid[log_sent]  = teid;
            log_sub[log_sent]   = sub;
            log_known[log_sent] = 1'b0;
            log_taken[log_sent] = 1'b0;
            log_pop[log_sent]   = -1;
            log_sent = log_sent + 1;
            cp_valid = 1'b0;
        end
    endtask

    task automatic wait_idle;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 64) begin
                @(posedge clk);
                if (log_popped == log_sent && u_update.state == 0 && u_update.fifo_empty) quiet = quiet + 1;
                else quiet = 0;
            end
        end
    endtask

    task automatic wait_settled;
        begin
            wait_idle();
            while (u_update.mover_armed) @(posedge clk);
            wait_idle();
        end
    endtask

    task automatic core_cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Coverage counters
    // ------------------------------------------------------------------------
    integer moves_free     = 0;
    integer moves_resident = 0;
    integer moves_way1     = 0;
    integer mover_aborts   = 0;
    integer forwards       = 0;
    integer stash_samples  = 0;
    integer stash_sum      = 0;
    integer stash_max      = 0;
    integer event_pop      = 0;
    reg     event_active   = 1'b0;
    reg     stash_wr_last  = 1'b0;
    integer write_latency_max = 0;
    integer write_latency_min = 99;

    always @(posedge clk) begin
        if (!rst) begin
            if (u_update.state == 10 && u_update.mover_found) begin
                if (u_update.mover_home) moves_free = moves_free + 1;
                else moves_resident = moves_resident + 1;
                if (!u_update.mover_home && u_update.candidate_way) moves_way1 = moves_way1 + 1;
            end
            if (u_update.event_waiting && ((u_update.state >= 6 && u_update.state <= 8) || u_update.state >= 11 ||
                (u_update.state == 10 && !u_update.mover_found && !u_update.mover_give_up))) begin
                mover_aborts = mover_aborts + 1;
            end
            if (u_update.fifo_pop) begin
                event_pop    = cycle;
                event_active = 1'b1;
            end else if (u_update.state == 0) begin
                event_active = 1'b0;
            end
            if (event_active && u_update.state == 4 && (upd_wr || stash_wr)) begin
                if (cycle - event_pop > write_latency_max) write_latency_max = cycle - event_pop;
                if (cycle - event_pop < write_latency_min) write_latency_min = cycle - event_pop;
            end

            if ((u_teid.forward0 | u_teid.forward1) & u_teid.s2_lookup) forwards = forwards + 1;
            if (stash_count != $countones({stash_all[42], stash_all[85], stash_all[128], stash_all[171],
                                          stash_all[214], stash_all[257], stash_all[300], stash_all[343],
                                          stash_all[386], stash_all[429], stash_all[472], stash_all[515],
                                          stash_all[558], stash_all[601], stash_all[644], stash_all[687]})
                && !stash_wr && !stash_wr_last) begin
                fail("stash_count differs from the stash");
            end
            stash_wr_last = stash_wr;
        end
    end

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------
    task automatic reset_all;
        begin
            core_rst_n = 1'b0;
            cp_rst_n   = 1'b0;
            core_cycles(120);
            core_rst_n = 1'b1;
            cp_rst_n   = 1'b1;
            table_sub.delete();
            seq_sub.delete();
            pulse_queue.delete();
            pulse_event.delete();
            log_applied = log_sent;
            log_popped  = log_sent;
            pool.delete();
        end
    endtask

    task automatic check_sweep;
        integer start;
        integer ready_seen;
        begin
            @(posedge clk);
            while (rst) @(posedge clk);
            start = cycle;
            ready_seen = 0;
            while (!sweep_done) begin
                @(posedge clk);
                if (cp_ready) ready_seen = 1;
            end
            $display("sweep: %0d cycles after reset", cycle - start);
            if (cycle - start < 256 || cycle - start > 258) fail("sweep length");
            if (ready_seen) fail("cp_ready count_before the sweep ended");
            while (!cp_ready) @(posedge clk);
        end
    endtask

    task automatic scenario_visibility;
        reg [31:0] teid;
        integer    round;
        begin
            $display("scenario: visibility at line rate");
            teid = $urandom;
            focus_teid = teid;
            lookup_mode = 3;
            for (round = 0; round < 40; round = round + 1) begin
                core_cycles($urandom % 7);
                focus_expect = round % 1000 + 1;
                focus_pop = -1;
                send_event((round % 3 == 2) ? 4'd2 : 4'd1, teid, focus_expect[9:0]);
                while (log_popped < log_sent) @(posedge clk);
                focus_pop = log_pop[log_sent - 1];
                core_cycles(24);
                if (round % 5 == 4) begin
                    focus_expect = -1;
                    send_event(4'd3, teid, 10'd0);
                    wait_idle();
                end
            end
            lookup_mode = 0;
            wait_idle();
            $display("visibility: earliest compare that saw a new value: pop + %0d cycles", earliest_new);
        end
    endtask

    task automatic scenario_basic;
        reg [31:0] teid;
        begin
            $display("scenario: duplicate create, modify, delete, misses, bad opcodes");
            lookup_mode = 1;
            teid = $urandom;
            pool.push_back(teid);
            send_event(4'd1, teid, 10'd11);
            send_event(4'd1, teid, 10'd22);
            send_event(4'd2, teid, 10'd33);
            send_event(4'd2, teid ^ 32'h1, 10'd44);
            send_event(4'd3, teid ^ 32'h1, 10'd0);
            send_event(4'd0, teid, 10'd55);
            send_event(4'd7, teid, 10'd56);
            send_event(4'd15, teid, 10'd57);
            wait_idle();
            if (stash_count != 0) fail("stash used by a single tunnel");
            send_event(4'd3, teid, 10'd0);
            send_event(4'd2, teid, 10'd66);
            send_event(4'd1, teid, 10'd77);
            core_cycles(200);
            lookup_mode = 0;
            wait_idle();
        end
    endtask

    // Directed relocation cases on bucket pair (A, B) of an empty table
    task automatic scenario_relocation;
        reg [31:0] pair  [0:23];
        reg [31:0] resident;
        reg [31:0] spare_teid;
        integer    index;
        integer    count_before;
        integer    rejected_before;
        begin
            $display("scenario: relocation, free slot");
            for (index = 0; index < 24; index = index + 1) begin
                pair[index] = teid_for(8'd17, 8'd201, 1000 + 4096 * index);
                pool.push_back(pair[index]);
            end
            lookup_mode = 1;
            for (index = 0; index < 7; index = index + 1) send_event(4'd1, pair[index], 10'd100 + index);
            wait_settled();
            if (stash_count != 1) fail("seventh entry of a bucket pair not in the stash");
            send_event(4'd1, pair[6], 10'd999);
            send_event(4'd2, pair[6], 10'd998);
            wait_settled();
            if (stash_count != 1) fail("duplicate create of a stash entry not applied in place");
            count_before = moves_free;
            send_event(4'd3, pair[2], 10'd0);
            wait_settled();
            if (stash_count != 0 || moves_free != count_before + 1) fail("stash entry not moved into the freed slot");

            $display("scenario: stash full and rejection");
            rejected_before = count_rejected;
            for (index = 7; index < 24; index = index + 1) send_event(4'd1, pair[index], 10'd100 + index);
            wait_settled();
            if (stash_count != 16 || count_rejected != rejected_before + 1) fail("stash not full with exactly one rejection");
            for (index = 0; index < 24; index = index + 1) send_event(4'd3, pair[index], 10'd0);
            wait_settled();
            if (stash_count != 0) fail("stash not empty after deleting the pair");
            lookup_mode = 0;
            wait_idle();

            $display("scenario: relocation of a way-0 resident");
            resident = teid_for(8'd40, 8'd90, 7);
            pool.push_back(resident);
            send_event(4'd1, resident, 10'd500);
            for (index = 0; index < 6; index = index + 1) pair[index] = teid_for(8'd40, 8'd41, 100000 + 4096 * index);
            for (index = 0; index < 6; index = index + 1) pool.push_back(pair[index]);
            lookup_mode = 2;
            for (index = 0; index < 5; index = index + 1) send_event(4'd1, pair[index], 10'd600 + index);
            count_before = moves_resident;
            send_event(4'd1, pair[5], 10'd605);
            wait_settled();
            if (stash_count != 0 || moves_resident != count_before + 1) fail("way-0 resident not relocated");
            lookup_mode = 1;
            core_cycles(300);
            lookup_mode = 0;
            wait_idle();

            $display("scenario: relocation of a way-1 resident");
            spare_teid   = teid_for(8'd60, 8'd61, 11);
            resident = teid_for(8'd60, 8'd70, 13);
            pool.push_back(spare_teid);
            pool.push_back(resident);
            send_event(4'd1, spare_teid, 10'd700);
            send_event(4'd1, resident, 10'd701);
            for (index = 0; index < 6; index = index + 1) pair[index] = teid_for(8'd62, 8'd70, 200000 + 4096 * index);
            for (index = 0; index < 6; index = index + 1) pool.push_back(pair[index]);
            lookup_mode = 2;
            for (index = 0; index < 5; index = index + 1) send_event(4'd1, pair[index], 10'd710 + index);
            count_before = moves_way1;
            send_event(4'd1, pair[5], 10'd715);
            wait_settled();
            if (stash_count != 0 || moves_way1 != count_before + 1) fail("way-1 resident not relocated");
            lookup_mode = 1;
            core_cycles(300);
            lookup_mode = 0;
            wait_idle();
        end
    endtask

    // Control-plane reset alone while events stream in
    task automatic scenario_cp_reset;
        integer index;
        reg [31:0] teid;
        begin
            $display("scenario: cp reset alone with events in flight");
            lookup_mode = 1;
            fork
                begin
                    for (index = 0; index < 60; index = index + 1) begin
                        teid = $urandom;
                        live.push_back(teid);
                        pool.push_back(teid);
                        send_event(4'd1, teid, next_sub[9:0]);
                        next_sub = next_sub % 1023 + 1;
                    end
                end
                begin
                    #(20000);
                    cp_rst_n = 1'b0;
                    #(100000);
                    cp_rst_n = 1'b1;
                end
                begin
                    #(20000);
                    @(posedge cp_clk);
                    while (cp_rst_n == 1'b0) begin
                        @(negedge cp_clk);
                        if (cp_ready) fail("cp_ready during cp reset");
                    end
                end
            join
            wait_idle();
            lookup_mode = 0;
            wait_idle();
            $display("cp reset: %0d events lost in the FIFO", events_lost);
            if (events_lost == 0 || events_lost > 9) fail("events lost in a cp reset out of range");
        end
    endtask

    // Fill of 1,024 random tunnels, then every tunnel looked up once
    int unsigned live [$];
    integer      next_sub = 1;

    task automatic scenario_fill;
        reg [31:0] teid;
        integer    index;
        integer    hits_before;
        integer    lookups_before;
        begin
            $display("scenario: fill of 1024 random tunnels");
            lookup_mode = 1;
            while (live.size() < 1024) begin
                teid = $urandom;
                if (!seq_sub.exists(teid)) begin
                    live.push_back(teid);
                    pool.push_back(teid);
                    send_event(4'd1, teid, next_sub[9:0]);
                    next_sub = next_sub % 1023 + 1;
                end
            end
            wait_idle();
            lookup_mode = 0;
            wait_idle();
            $display("fill: rejected %0d, stash %0d, stash peak %0d", count_rejected, stash_count, stash_peak);
            if (count_rejected != 0) fail("create rejected during the fill");

            hits_before    = lookup_hits;
            lookups_before = lookups;
            for (index = 0; index < 1024; index = index + 1) begin
                focus_teid = live[index];
                lookup_mode = 3;
                @(posedge clk);
                @(posedge clk);
            end
            lookup_mode = 0;
            core_cycles(10);
            $display("fill: %0d of %0d lookups hit", lookup_hits - hits_before, lookups - lookups_before);
            if (lookup_hits - hits_before != lookups - lookups_before) fail("a filled tunnel missed");
        end
    endtask

    // Steady turnover around 1,024 tunnels
    task automatic scenario_turnover(input integer events, input integer gap);
        reg [31:0] teid;
        integer    index;
        integer    choice;
        integer    position;
        begin
            $display("scenario: turnover, %0d events, mean gap %0d cycles", events, gap);
            stash_samples = 0;
            stash_sum     = 0;
            stash_max     = 0;
            lookup_mode = 1;
            for (index = 0; index < events; index = index + 1) begin
                choice = $urandom % 100;
                if (choice < 90) begin
                    choice = (live.size() >= 1024) ? 0 : 50;
                end
                if (choice < 45 && live.size() > 0) begin
                    position = $urandom % live.size();
                    send_event(4'd3, live[position], 10'd0);
                    live.delete(position);
                end else if (choice < 90 || live.size() == 0) begin
                    teid = $urandom;
                    live.push_back(teid);
                    pool.push_back(teid);
                    if (pool.size() > 4096) void'(pool.pop_front());
                    send_event(4'd1, teid, next_sub[9:0]);
                    next_sub = next_sub % 1023 + 1;
                end else if (choice < 96 && live.size() > 0) begin
                    send_event(4'd2, live[$urandom % live.size()], next_sub[9:0]);
                    next_sub = next_sub % 1023 + 1;
                end else if (choice < 98) begin
                    send_event(4'd3, $urandom, 10'd0);
                end else begin
                    send_event(4'd9, $urandom, 10'd0);
                end
                while (live.size() > 1040) begin
                    position = $urandom % live.size();
                    send_event(4'd3, live[position], 10'd0);
                    live.delete(position);
                end
                if (gap > 0) core_cycles($urandom % (2 * gap + 1));
                if (index % 16 == 0) begin
                    stash_samples = stash_samples + 1;
                    stash_sum = stash_sum + stash_count;
                    if (stash_count > stash_max) stash_max = stash_count;
                end
            end
            lookup_mode = 0;
            wait_idle();
            $display("turnover: live %0d, rejected %0d, stash mean %0.2f, max %0d, peak register %0d",
                     live.size(), count_rejected, real'(stash_sum) / stash_samples, stash_max, stash_peak);
        end
    endtask

    // ------------------------------------------------------------------------
    // Paced event streams
    // ------------------------------------------------------------------------
    localparam longint FILL_PERIOD = 80000;
    localparam longint PAIR_PERIOD = 24000;

    longint      paced_origin = 0;
    integer      paced_late   = 0;
    int          present_sub [int unsigned];
    int unsigned removed [$];

    // Start 1 ps after a falling cp_clk edge. Each send then waits for the
    // next falling edge, which keeps the event period exact.
    task automatic set_paced_origin;
        begin
            @(negedge cp_clk);
            #1;
            paced_origin = $time;
        end
    endtask

    task automatic send_paced(input longint slot, input [3:0] opcode, input [31:0] teid, input [9:0] sub);
        begin
            if ($time > slot) paced_late = paced_late + 1;
            else if ($time < slot) #(slot - $time);
            send_event(opcode, teid, sub);
        end
    endtask

    function automatic [31:0] fresh_teid();
        reg [31:0] teid;
        begin
            teid = $urandom;
            while (present_sub.exists(teid) || seq_sub.exists(teid)) teid = $urandom;
            fresh_teid = teid;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Settled table against the sent events
    // ------------------------------------------------------------------------
    reg     sweep_check = 1'b0;
    int     sweep_seen [int unsigned];
    integer sweep_hits  = 0;

    always @(posedge clk) begin
        if (!rst && sweep_check && out_valid && out_sop) begin
            sweep_seen[out_teid] = 1;
            if (present_sub.exists(out_teid)) begin
                if (out_hit !== 1'b1 || out_sub != present_sub[out_teid][9:0]) begin
                    fail($sformatf("settled lookup %08x: hit %0d sub %0d, expected sub %0d",
                                   out_teid, out_hit, out_sub, present_sub[out_teid]));
                end else begin
                    sweep_hits = sweep_hits + 1;
                end
            end else if (out_hit !== 1'b0) begin
                fail($sformatf("settled lookup %08x: hit sub %0d, expected a miss", out_teid, out_sub));
            end
        end
    end

    // Four cycles per TEID, to give each at least one lookup
    task automatic sweep_table(input int unsigned teids [$]);
        integer index;
        integer missing;
        begin
            sweep_seen.delete();
            sweep_hits  = 0;
            sweep_check = 1'b1;
            for (index = 0; index < teids.size(); index = index + 1) begin
                focus_teid  = teids[index];
                lookup_mode = 3;
                core_cycles(4);
            end
            lookup_mode = 0;
            core_cycles(12);
            sweep_check = 1'b0;
            missing = 0;
            for (index = 0; index < teids.size(); index = index + 1) begin
                if (!sweep_seen.exists(teids[index])) missing = missing + 1;
            end
            if (missing != 0) fail($sformatf("%0d TEIDs of the sweep never looked up", missing));
        end
    endtask

    task automatic sweep_present_and_removed;
        int unsigned teids [$];
        begin
            teids.delete();
            foreach (present_sub[teid]) teids.push_back(teid);
            foreach (removed[index]) begin
                if (!present_sub.exists(removed[index])) teids.push_back(removed[index]);
            end
            sweep_table(teids);
            $display("settled sweep: %0d TEIDs, %0d present, %0d hits", teids.size(), present_sub.size(), sweep_hits);
        end
    endtask

    // ------------------------------------------------------------------------
    // Paced fill and turnover in R400
    // ------------------------------------------------------------------------
    task automatic scenario_paced(input integer creates, input integer pairs);
        reg [31:0]   teid;
        int unsigned present [$];
        longint      slot;
        integer      index;
        integer      position;
        integer      stash_high;
        begin
            $display("scenario: paced fill of %0d tunnels at %0d ns, then %0d delete and create pairs at %0d ns",
                     creates, FILL_PERIOD / 1000, pairs, PAIR_PERIOD / 1000);
            present_sub.delete();
            removed.delete();
            paced_late = 0;
            stash_high = 0;
            lookup_mode = 1;
            set_paced_origin();

            // Fill
            for (index = 0; index < creates; index = index + 1) begin
                teid = fresh_teid();
                present_sub[teid] = next_sub;
                present.push_back(teid);
                pool.push_back(teid);
                slot = paced_origin + index * FILL_PERIOD;
                send_paced(slot, 4'd1, teid, next_sub[9:0]);
                next_sub = next_sub % 1023 + 1;
                if (stash_count > stash_high) stash_high = stash_count;
            end
            $display("paced fill: rejected %0d, stash peak %0d", count_rejected, stash_peak);

            // Delete and create pairs
            slot = paced_origin + creates * FILL_PERIOD;
            for (index = 0; index < pairs; index = index + 1) begin
                position = $urandom % present.size();
                teid = present[position];
                present.delete(position);
                present_sub.delete(teid);
                removed.push_back(teid);
                send_paced(slot, 4'd3, teid, 10'd0);
                slot = slot + PAIR_PERIOD;

                teid = fresh_teid();
                present_sub[teid] = next_sub;
                present.push_back(teid);
                pool.push_back(teid);
                if (pool.size() > 4096) void'(pool.pop_front());
                send_paced(slot, 4'd1, teid, next_sub[9:0]);
                slot = slot + PAIR_PERIOD;
                next_sub = next_sub % 1023 + 1;
                if (stash_count > stash_high) stash_high = stash_count;
            end
            lookup_mode = 0;
            wait_settled();

            $display("paced: seed %0d, creates rejected %0d, stash peak %0d (sampled %0d), late events %0d",
                     seed, count_rejected, stash_peak, stash_high, paced_late);
            if (count_rejected != 0) fail($sformatf("%0d creates rejected under paced turnover", count_rejected));
            if (paced_late != 0) fail($sformatf("%0d events sent behind their slot", paced_late));
            sweep_present_and_removed();
        end
    endtask

    // ------------------------------------------------------------------------
    // Movable stash entry behind two blocked ones
    // ------------------------------------------------------------------------
    // Each bucket pair (17, 201) and (90, 150) is filled by six TEIDs of its
    // own pair. No resident can then leave, and the further TEIDs of a pair
    // stay in the stash until a slot of that pair is freed.
    localparam BLOCKED_EVENTS = 120;
    localparam BLOCKED_DELETE = 10;

    // Between two events 28 core cycles apart the mover keeps at least 9
    // cycles, since the event and its hand-over take up to 7, the restart
    // through the home read 6, and the interrupted step loses up to 6. A
    // blocked entry needs 50 (home read, six candidates, second home read)
    // and an empty one 2, so the freed entry is reached within 14 events.
    localparam BLOCKED_BOUND = 14;

    reg      movable_watch       = 1'b0;
    integer  movable_clear_cycle = -1;

    always @(posedge clk) begin
        if (!rst && movable_watch && movable_clear_cycle < 0 && !stash_all[43*2+42]) begin
            movable_clear_cycle = cycle;
        end
    end

    task automatic create_settled(input [31:0] teid, input [9:0] sub);
        begin
            present_sub[teid] = sub;
            pool.push_back(teid);
            send_event(4'd1, teid, sub);
            wait_settled();
        end
    endtask

    task automatic scenario_blocked_stash;
        reg [31:0] blocked [0:7];
        reg [31:0] movable [0:6];
        reg [31:0] teid;
        reg [42:0] entry;
        longint    slot;
        integer    index;
        integer    delete_index;
        integer    delete_pop;
        integer    later_events;
        integer    stream_end_count;
        begin
            $display("scenario: movable stash entry behind two blocked entries");
            present_sub.delete();
            removed.delete();
            lookup_mode = 0;
            for (index = 0; index < 8; index = index + 1) blocked[index] = teid_for(8'd17, 8'd201, 5000 + 4096 * index);
            for (index = 0; index < 7; index = index + 1) movable[index] = teid_for(8'd90, 8'd150, 9000 + 4096 * index);

            // Stash entries 0 and 1 blocked, entry 2 the movable one
            for (index = 0; index < 8; index = index + 1) create_settled(blocked[index], 10'd300 + index);
            for (index = 0; index < 7; index = index + 1) create_settled(movable[index], 10'd400 + index);
            for (index = 0; index < 3; index = index + 1) begin
                entry = stash_all[43*index +: 43];
                teid  = (index < 2) ? blocked[6 + index] : movable[6];
                if (!entry[42] || entry[31:0] != teid) fail($sformatf("stash entry %0d does not hold %08x", index, teid));
            end
            if (stash_count != 3) fail($sformatf("stash holds %0d entries after the setup, not 3", stash_count));
            if (u_update.mover_pointer != 4'd0) fail("mover does not start the stream at stash entry 0");
            sweep_present_and_removed();

            // Modifies of absent TEIDs, one delete
            movable_clear_cycle = -1;
            movable_watch       = 1'b1;
            delete_index  = log_sent + BLOCKED_DELETE;
            set_paced_origin();
            for (index = 0; index < BLOCKED_EVENTS; index = index + 1) begin
                slot = paced_origin + index * PAIR_PERIOD;
                if (index == BLOCKED_DELETE) begin
                    present_sub.delete(movable[0]);
                    removed.push_back(movable[0]);
                    send_paced(slot, 4'd3, movable[0], 10'd0);
                end else begin
                    send_paced(slot, 4'd2, fresh_teid(), 10'd500 + index);
                end
            end
            while (log_popped < log_sent) @(posedge clk);
            stream_end_count = stash_count;
            wait_settled();
            movable_watch = 1'b0;

            delete_pop = log_pop[delete_index];
            later_events = 0;
            for (index = delete_index + 1; index < log_sent; index = index + 1) begin
                if (movable_clear_cycle < 0 || log_pop[index] < movable_clear_cycle) later_events = later_events + 1;
            end
            $display("blocked stash: stash %0d at the last event, late events %0d", stream_end_count, paced_late);
            if (movable_clear_cycle < 0) begin
                fail("movable entry never left the stash");
            end else begin
                $display("blocked stash: entry 2 left the stash %0d cycles (%0.1f event periods) after the delete, after %0d more events (bound %0d)",
                         movable_clear_cycle - delete_pop, real'(movable_clear_cycle - delete_pop) * (2 * CORE_HALF) / PAIR_PERIOD,
                         later_events, BLOCKED_BOUND);
            end
            if (later_events > BLOCKED_BOUND) begin
                fail($sformatf("movable entry still in the stash %0d events after the delete that freed its slot", later_events));
            end
            if (paced_late != 0) fail($sformatf("%0d events sent behind their slot", paced_late));
            if (stash_count != 2) fail($sformatf("stash holds %0d entries after the stream, not 2", stash_count));
            sweep_present_and_removed();
        end
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    integer turnover_events;
    integer turnover_gap;
    string  case_name;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("turnover=%d", turnover_events)) turnover_events = 20000;
        if (!$value$plusargs("gap=%d", turnover_gap)) turnover_gap = 100;
        void'($urandom(seed));
        break_spacing = $test$plusargs("break_spacing");
        if (!$value$plusargs("case=%s", case_name)) case_name = "all";

        if (case_name == "all") begin
            reset_all();
            check_sweep();
            scenario_visibility();
            scenario_basic();

            reset_all();
            check_sweep();
            scenario_relocation();

            reset_all();
            check_sweep();
            count_rejected = 0;
            scenario_fill();
            scenario_turnover(turnover_events, turnover_gap);
            scenario_turnover(turnover_events / 10, 0);
            scenario_cp_reset();
            scenario_turnover(turnover_events / 10, turnover_gap);
        end else if (case_name == "paced") begin
            reset_all();
            check_sweep();
            count_rejected = 0;
            scenario_paced(1024, 1500);
        end else if (case_name == "blocked_stash") begin
            reset_all();
            check_sweep();
            count_rejected = 0;
            scenario_blocked_stash();
        end else begin
            fail({"unknown case ", case_name});
        end

        wait_idle();
        if (pulse_queue.size() != 0) fail("stat pulses missing");
        $display("lookups %0d, hits %0d, seen in the window new %0d old %0d, hazard forwards %0d",
                 lookups, lookup_hits, window_new, window_old, forwards);
        $display("moves: free slot %0d, resident %0d (way 1 %0d), mover aborts %0d",
                 moves_free, moves_resident, moves_way1, mover_aborts);
        $display("event write: pop + %0d to pop + %0d cycles", write_latency_min, write_latency_max);
        $display("stats: create ok %0d, rejected %0d, modify miss %0d, delete miss %0d, bad %0d",
                 count_ok, count_rejected, count_mmiss, count_dmiss, count_bad);
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
