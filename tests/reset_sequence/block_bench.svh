// ============================================================================
// block_bench.svh : clocks, gfr instance and port hosts
// ============================================================================

    // ========================================================================
    // Clocks
    // ========================================================================
    localparam real PLL_A_PERIOD = 0.853333;
    localparam real PLL_B_PERIOD = 1.706667;
    localparam real CP_PERIOD    = 2.0;
    localparam real REG_PERIOD   = 10.0;
    localparam real SCAN_PERIOD  = 10.0;

    localparam MAX_REPORTS = 40;

    reg pll_a_clk = 1'b0;
    reg pll_b_clk = 1'b0;
    reg cp_clk    = 1'b0;
    reg reg_clk   = 1'b0;
    reg scan_clk  = 1'b0;

    initial begin
        #0.05;
        forever #(PLL_A_PERIOD / 2.0) pll_a_clk = ~pll_a_clk;
    end

    initial begin
        #0.31;
        forever #(PLL_B_PERIOD / 2.0) pll_b_clk = ~pll_b_clk;
    end

    initial begin
        #0.17;
        forever #(CP_PERIOD / 2.0) cp_clk = ~cp_clk;
    end

    initial begin
        #1.3;
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    initial begin
        #2.1;
        forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end

    // ========================================================================
    // Design
    // ========================================================================
    reg          core_rst_n;
    reg          cp_rst_n;
    reg          reg_rst_n;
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
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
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
    // Idle inputs and power-on
    // ========================================================================
    // Every reset is held 20 ns over its minimum length of 100 ns
    localparam real RESET_NS = 120.0;

    // Every reset asserted, every other input low
    task automatic idle_inputs();
        core_rst_n = 0;
        cp_rst_n = 0;
        reg_rst_n = 0;
        s_axis_tdata = 0;
        s_axis_tkeep = 0;
        s_axis_tuser = 0;
        s_axis_tlast = 0;
        s_axis_tvalid = 0;
        cp_data = 0;
        cp_valid = 0;
        reg_req = 0;
        reg_we = 0;
        reg_addr = 0;
        reg_wdata = 0;
    endtask

    // Requests dropped and all three resets pulsed together
    task automatic pulse_power_on();
        cp_valid = 0;
        reg_req = 0;
        core_rst_n = 0;
        cp_rst_n = 0;
        reg_rst_n = 0;
        #(RESET_NS);
        core_rst_n = 1;
        cp_rst_n = 1;
        reg_rst_n = 1;
    endtask

    // ========================================================================
    // Reports
    // ========================================================================
    int reports;

    task automatic report(input string text);
        reports++;
        if (reports <= MAX_REPORTS)
            $display("  at %0.3f ns: %0s", $realtime, text);
    endtask

    // ========================================================================
    // Control-plane host
    // ========================================================================
    // Gives up after wait_cycles cp_clk cycles without cp_ready.
    task automatic push_event(input reg [127:0] data, input int wait_cycles, output bit ok);
        int waited;
        ok = 0;
        @(negedge cp_clk);
        cp_data = data;
        cp_valid = 1;
        waited = 0;
        while (!cp_ready) begin
            @(negedge cp_clk);
            waited++;
            if (waited > wait_cycles) begin
                cp_valid = 0;
                report("cp_ready stayed low");
                return;
            end
        end
        @(negedge cp_clk);
        cp_valid = 0;
        ok = 1;
    endtask

    // ========================================================================
    // Register host
    // ========================================================================
    int reg_wait_cycles = 2000;

    task automatic reg_access(input bit we, input reg [15:0] addr, input reg [31:0] wdata, output reg [31:0] rdata,
                              output bit ok);
        int waited;
        ok = 0;
        rdata = 0;
        @(negedge reg_clk);
        reg_req = 1;
        reg_we = we;
        reg_addr = addr;
        reg_wdata = wdata;
        waited = 0;
        while (!reg_ack) begin
            @(negedge reg_clk);
            waited++;
            if (waited > reg_wait_cycles) begin
                reg_req = 0;
                report($sformatf("register access to %h not acknowledged", addr));
                return;
            end
        end
        rdata = reg_rdata;
        reg_req = 0;
        waited = 0;
        while (reg_ack) begin
            @(negedge reg_clk);
            waited++;
            if (waited > reg_wait_cycles) begin
                report($sformatf("reg_ack of the access to %h stayed high", addr));
                return;
            end
        end
        @(negedge reg_clk);
        ok = 1;
    endtask
