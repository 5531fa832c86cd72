// ============================================================================
// gfr_teid_hash.v : TEID hash of both table ways
// ============================================================================

module gfr_teid_hash (
    input  wire [31:0] teid,
    output wire [31:0] hash0,
    output wire [31:0] hash1
);

    // Way 0
    wire [31:0] way0_step1 = teid ^ (teid << 13);
    wire [31:0] way0_step2 = way0_step1 ^ (way0_step1 >> 17);
    wire [31:0] way0_step3 = way0_step2 ^ (way0_step2 << 5);

    assign hash0 = way0_step3 ^ 32'h9E3779B9;

    // Way 1
    wire [31:0] way1_step0 = teid ^ 32'h7F4A7C15;
    wire [31:0] way1_step1 = way1_step0 ^ (way1_step0 >> 16);
    wire [31:0] way1_step2 = way1_step1 ^ (way1_step1 << 9);
    wire [31:0] way1_step3 = way1_step2 ^ (way1_step2 >> 11);

    assign hash1 = way1_step3 ^ (way1_step3 << 3);

endmodule
