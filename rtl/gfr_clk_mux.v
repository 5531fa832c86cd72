// ============================================================================
// gfr_clk_mux.v : static clock select, y = sel ? b : a
// ============================================================================

module gfr_clk_mux (
    input  wire a,
    input  wire b,
    input  wire sel,
    output wire y
);

    wire sel_n;

    INVx2_ASAP7_75t_SL u_inv (
        .A (sel),
        .Y (sel_n)
    );

    AO22x2_ASAP7_75t_SL u_ao (
        .A1 (a),
        .A2 (sel_n),
        .B1 (b),
        .B2 (sel),
        .Y  (y)
    );

endmodule
