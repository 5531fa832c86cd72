// ============================================================================
// kit_cells.v : behavioural models of the clock kit cells
// ============================================================================

module ICGx2_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg latched;

    always @(*) begin
        if (!CLK)
            latched = ENA | SE;
    end

    assign GCLK = CLK & latched;

endmodule

module OR2x2_ASAP7_75t_SL (
    input  wire A,
    input  wire B,
    output wire Y
);

    assign Y = A | B;

endmodule

module INVx2_ASAP7_75t_SL (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_SL (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
