// ============================================================================
// gfr_clk_gate.v : integrated clock gate wrapper
// ============================================================================

module gfr_clk_gate (
    input  wire clk,
    input  wire enable,
    output wire gclk
);

    ICGx2_ASAP7_75t_SL u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gclk)
    );

endmodule
