// ============================================================================
// gfr_clk_or.v : OR of the two gated clock legs
// ============================================================================

module gfr_clk_or (
    input  wire a,
    input  wire b,
    output wire y
);

    OR2x2_ASAP7_75t_SL u_or (
        .A (a),
        .B (b),
        .Y (y)
    );

endmodule
