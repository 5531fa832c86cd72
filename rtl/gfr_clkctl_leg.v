// ============================================================================
// gfr_clkctl_leg.v : one gated leg of the rate clock switch
// ============================================================================

module gfr_clkctl_leg #(
    parameter SELECT    = 1'b0,
    parameter ON_AT_POR = 1'b1
) (
    input  wire clk,
    input  wire por_n,
    input  wire rate_sel,
    input  wire other_on,
    output reg  enable,
    output wire gclk
);

    // ------------------------------------------------------------------------
    // Select and interlock
    // ------------------------------------------------------------------------
    // These flops keep their own asynchronous reset instead of gfr_sync, so
    // that power-on returns the switch to pll_a even with core_clk stopped.
    // At release every D input equals its reset value, so the release needs
    // no synchronizing.
    reg select_meta;
    reg select_sync;
    reg other_meta;
    reg other_sync;

    always @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            select_meta <= 1'b0;
            select_sync <= 1'b0;
            other_meta  <= ~ON_AT_POR;
            other_sync  <= ~ON_AT_POR;
            enable      <= ON_AT_POR;
        end else begin
            select_meta <= rate_sel;
            select_sync <= select_meta;
            other_meta  <= other_on;
            other_sync  <= other_meta;
            enable      <= (select_sync == SELECT) & ~other_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    gfr_clk_gate u_gate (
        .clk    (clk),
        .enable (enable),
        .gclk   (gclk)
    );

endmodule
