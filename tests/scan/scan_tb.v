// ============================================================================
// scan_tb.v : shift test of every scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_tb;

    localparam CHAINS     = 16;
    localparam WINDOW     = 256;
    localparam MAX_CYCLES = 8192;

    // ========================================================================
    // Block in shift
    // ========================================================================
    reg                 scan_clk;
    reg  [CHAINS-1:0]   scan_in;
    wire [CHAINS-1:0]   scan_out;

    wire                cp_ready;
    wire                reg_ack;
    wire [31:0]         reg_rdata;
    wire                s_axis_tready;
    wire [511:0]        m_axis_tdata;
    wire [63:0]         m_axis_tkeep;
    wire [63:0]         m_axis_tuser;
    wire                m_axis_tlast;
    wire                m_axis_tvalid;

    // Functional clocks stay low, because scan_mode selects scan_clk at the
    // root of every tree.
    gfr dut (
        .pll_a_clk      (1'b0),
        .pll_b_clk      (1'b0),
        .cp_clk         (1'b0),
        .reg_clk        (1'b0),
        .scan_clk       (scan_clk),
        .core_rst_n     (1'b1),
        .cp_rst_n       (1'b1),
        .reg_rst_n      (1'b1),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_axis_tdata   (512'd0),
        .s_axis_tkeep   (64'd0),
        .s_axis_tuser   (1'b0),
        .s_axis_tlast   (1'b0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .cp_data        (128'd0),
        .cp_valid       (1'b0),
        .cp_ready       (cp_ready),
        .reg_req        (1'b0),
        .reg_we         (1'b0),
        .reg_addr       (16'd0),
        .reg_wdata      (32'd0),
        .reg_rdata      (reg_rdata),
        .reg_ack        (reg_ack)
    );

    // ========================================================================
    // Chain table
    // ========================================================================
    // One word a chain from the netlist trace: parity in bits 19:16, length
    // in bits 15:0.
    reg  [19:0] chain_info [0:CHAINS-1];
    reg  [15:0] length [0:CHAINS-1];
    reg         parity [0:CHAINS-1];
    reg         stimulus [0:CHAINS*MAX_CYCLES-1];
    reg         observed [0:CHAINS*MAX_CYCLES-1];
    reg  [15:0] lfsr [0:CHAINS-1];

    integer chain;
    integer cycle;
    integer cycles;
    integer index;
    integer checked;
    integer errors;
    integer first_error;
    integer same;
    integer inverted;
    integer failed;
    reg     bit_value;
    reg     expected;

    // ========================================================================
    // Patterns
    // ========================================================================
    // Alternating bits, a walking one, a walking zero, then an LFSR
    // sequence.  Each chain gets its own phase, position and seed, so a
    // crossed pair of chains does not pass.
    task make_patterns;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = 16'hACE1 ^ (chain * 16'h1F35);
                for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                    if (cycle < 16)
                        bit_value = (cycle + chain) & 1;
                    else if (cycle < 48)
                        bit_value = (cycle - 16) == chain;
                    else if (cycle < 80)
                        bit_value = (cycle - 48) != (31 - chain);
                    else begin
                        bit_value = lfsr[chain][0];
                        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
                    end
                    stimulus[chain * MAX_CYCLES + cycle] = bit_value;
                end
            end
        end
    endtask

    // ========================================================================
    // Shift and check
    // ========================================================================
    initial begin
        $readmemh("chains.hex", chain_info);
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = chain_info[chain][15:0];
            parity[chain] = chain_info[chain][16];
            if (length[chain] + WINDOW > cycles)
                cycles = length[chain] + WINDOW;
        end
        if (cycles > MAX_CYCLES) begin
            $display("scan: FAIL, chains longer than %0d cycles", MAX_CYCLES - WINDOW);
            $fatal(1);
        end
        make_patterns;

        // scan_in changes with the falling edge, scan_out is read before it
        scan_clk = 1'b0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = stimulus[chain * MAX_CYCLES + cycle];
            #5;
            scan_clk = 1'b1;
            #5;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                observed[chain * MAX_CYCLES + cycle] = scan_out[chain];
            scan_clk = 1'b0;
        end

        // The bit shifted in before edge k leaves after edge k + length - 1
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked = 0;
            errors = 0;
            first_error = -1;
            same = 0;
            inverted = 0;
            for (cycle = length[chain] - 1; cycle < cycles; cycle = cycle + 1) begin
                index = chain * MAX_CYCLES + cycle;
                bit_value = stimulus[index - length[chain] + 1];
                expected = bit_value ^ parity[chain];
                checked = checked + 1;
                if (observed[index] !== expected) begin
                    errors = errors + 1;
                    if (first_error < 0)
                        first_error = cycle;
                end
                if (observed[index] === bit_value)
                    same = same + 1;
                if (observed[index] === !bit_value)
                    inverted = inverted + 1;
            end
            if (errors == 0) begin
                $display("scan chain %2d: PASS  length %4d  parity %0d  %0d bits checked",
                         chain, length[chain], parity[chain], checked);
            end else begin
                failed = failed + 1;
                $display("scan chain %2d: FAIL  length %4d  parity %0d  %0d of %0d bits wrong, first after edge %0d",
                         chain, length[chain], parity[chain], errors, checked, first_error);
                if (same == checked || inverted == checked)
                    $display("scan chain %2d: measured parity %0d differs from the netlist", chain, inverted == checked);
            end
        end

        if (failed == 0) begin
            $display("scan: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
            $finish;
        end
        $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
        $fatal(1);
    end

endmodule
