// ============================================================================
// gfr_clkctl.v : rate clock switch, scan muxes and resets
// ============================================================================

module gfr_clkctl #(
    parameter UNITS = 9
) (
    input  wire pll_a_clk,
    input  wire pll_b_clk,
    input  wire cp_clk,
    input  wire reg_clk,
    input  wire scan_clk,
    input  wire scan_mode,
    input  wire core_rst_n,
    input  wire cp_rst_n,
    input  wire reg_rst_n,
    input  wire rate_sel,
    output wire core_clk,
    output wire cp_clk_t,
    output wire reg_clk_t,
    output wire rate_leg_a_on,
    output wire rate_leg_b_on,
    output wire core_rst,
    output wire core_por,
    output wire cp_rst,
    output wire reg_rst,
    output wire cp_rst_core,
    output wire core_rst_cp,
    output wire reg_rst_core,
    output wire core_rst_reg,
    output wire reg_por,
    output wire core_rst_port,
    output wire [UNITS-1:0] core_rst_unit,
    output wire core_por_unit
);

    // Power-on is the core and register resets asserted together
    wire por_n = core_rst_n | reg_rst_n;

    // ------------------------------------------------------------------------
    // Rate switch
    // ------------------------------------------------------------------------
    // Each leg turns on only after it has seen the other leg's enable low,
    // so core_clk stays low between the last old pulse and the first new one.
    wire gclk_a;
    wire gclk_b;
    wire switch_clk;

    gfr_clkctl_leg #(
        .SELECT    (1'b0),
        .ON_AT_POR (1'b1)
    ) u_leg_a (
        .clk      (pll_a_clk),
        .por_n    (por_n),
        .rate_sel (rate_sel),
        .other_on (rate_leg_b_on),
        .enable   (rate_leg_a_on),
        .gclk     (gclk_a)
    );

    gfr_clkctl_leg #(
        .SELECT    (1'b1),
        .ON_AT_POR (1'b0)
    ) u_leg_b (
        .clk      (pll_b_clk),
        .por_n    (por_n),
        .rate_sel (rate_sel),
        .other_on (rate_leg_a_on),
        .enable   (rate_leg_b_on),
        .gclk     (gclk_b)
    );

    gfr_clk_or u_switch_or (
        .a (gclk_a),
        .b (gclk_b),
        .y (switch_clk)
    );

    // ------------------------------------------------------------------------
    // Scan muxes
    // ------------------------------------------------------------------------
    gfr_clk_mux u_core_mux (
        .a   (switch_clk),
        .b   (scan_clk),
        .sel (scan_mode),
        .y   (core_clk)
    );

    gfr_clk_mux u_cp_mux (
        .a   (cp_clk),
        .b   (scan_clk),
        .sel (scan_mode),
        .y   (cp_clk_t)
    );

    gfr_clk_mux u_reg_mux (
        .a   (reg_clk),
        .b   (scan_clk),
        .sel (scan_mode),
        .y   (reg_clk_t)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------
    gfr_rst_sync u_core_rst (
        .clk         (core_clk),
        .rst_n_async (core_rst_n),
        .rst         (core_rst)
    );

    gfr_rst_sync u_core_por (
        .clk         (core_clk),
        .rst_n_async (por_n),
        .rst         (core_por)
    );

    gfr_rst_sync u_cp_rst (
        .clk         (cp_clk_t),
        .rst_n_async (cp_rst_n),
        .rst         (cp_rst)
    );

    gfr_rst_sync u_reg_rst (
        .clk         (reg_clk_t),
        .rst_n_async (reg_rst_n),
        .rst         (reg_rst)
    );

    // ------------------------------------------------------------------------
    // Unit reset copies
    // ------------------------------------------------------------------------
    // Every unit takes its own copy of core_rst one cycle late, so each reset
    // tree starts at a flop placed for that unit. The keep attribute stops
    // synthesis from merging the copies back into one flop. core_por is
    // delayed by the same cycle to stay aligned with them.
    reg [UNITS-1:0] rst_copy;
    reg             por_copy;

    genvar unit;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_rst_copy
            (* keep *)
            always @(posedge core_clk)
                rst_copy[unit] <= core_rst;
        end
    endgenerate

    always @(posedge core_clk)
        por_copy <= core_por;

    assign core_rst_unit = rst_copy;
    assign core_por_unit = por_copy;

    // ------------------------------------------------------------------------
    // Crossing copies
    // ------------------------------------------------------------------------
    // A synchronizer output asserts between clock edges, so the copies that
    // reach logic beyond the flops they clear are registered once more. Every
    // load then sees the reset from one edge on.
    wire cp_rst_core_async;
    wire core_rst_reg_async;
    wire core_rst_port_async;
    reg  cp_rst_core_q;
    reg  core_rst_reg_q;
    reg  core_rst_port_q;

    gfr_rst_sync u_cp_rst_core (
        .clk         (core_clk),
        .rst_n_async (cp_rst_n),
        .rst         (cp_rst_core_async)
    );

    always @(posedge core_clk)
        cp_rst_core_q <= cp_rst_core_async;

    assign cp_rst_core = cp_rst_core_q;

    gfr_rst_sync u_core_rst_cp (
        .clk         (cp_clk_t),
        .rst_n_async (core_rst_n),
        .rst         (core_rst_cp)
    );

    gfr_rst_sync u_reg_rst_core (
        .clk         (core_clk),
        .rst_n_async (reg_rst_n),
        .rst         (reg_rst_core)
    );

    gfr_rst_sync u_core_rst_reg (
        .clk         (reg_clk_t),
        .rst_n_async (core_rst_n),
        .rst         (core_rst_reg_async)
    );

    always @(posedge reg_clk_t)
        core_rst_reg_q <= core_rst_reg_async;

    assign core_rst_reg = core_rst_reg_q;

    // Power-on as seen by the register port, from the overlap at the pins
    gfr_rst_sync u_reg_por (
        .clk         (reg_clk_t),
        .rst_n_async (por_n),
        .rst         (reg_por)
    );

    // ------------------------------------------------------------------------
    // Core port copy
    // ------------------------------------------------------------------------
    // A copy of its own with a small load for s_axis_tready and m_axis_tvalid
    gfr_rst_sync u_core_rst_port (
        .clk         (core_clk),
        .rst_n_async (core_rst_n),
        .rst         (core_rst_port_async)
    );

    always @(posedge core_clk)
        core_rst_port_q <= core_rst_port_async;

    assign core_rst_port = core_rst_port_q;

endmodule
