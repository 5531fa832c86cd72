// ============================================================================
// gfr_update_unhash.v : inverse TEID hash, two pipeline stages
// ============================================================================

module gfr_update_unhash (
    input  wire        clk,
    input  wire        way,
    input  wire [31:0] hash,
    output reg  [31:0] teid
);

    // Each shift-XOR step is undone by a doubling series of the same shift,
    // which keeps the XOR depth logarithmic in the number of terms.

    // Way 0, last step
    wire [31:0] way0_undo5a  = (hash ^ 32'h9E3779B9) ^ ((hash ^ 32'h9E3779B9) << 5);
    wire [31:0] way0_undo5b  = way0_undo5a ^ (way0_undo5a << 10);
    wire [31:0] way0_undo5   = way0_undo5b ^ (way0_undo5b << 20);

    // Way 1, last step
    wire [31:0] way1_undo3a  = hash ^ (hash << 3);
    wire [31:0] way1_undo3b  = way1_undo3a ^ (way1_undo3a << 6);
    wire [31:0] way1_undo3c  = way1_undo3b ^ (way1_undo3b << 12);
    wire [31:0] way1_undo3   = way1_undo3c ^ (way1_undo3c << 24);

    // Stage register
    reg  [31:0] way0_mid;
    reg  [31:0] way1_mid;
    reg         way_mid;

    always @(posedge clk) begin
        way0_mid <= way0_undo5;
        way1_mid <= way1_undo3;
        way_mid  <= way;
    end

    // Way 0, first two steps
    wire [31:0] way0_undo17  = way0_mid ^ (way0_mid >> 17);
    wire [31:0] way0_undo13a = way0_undo17 ^ (way0_undo17 << 13);
    wire [31:0] way0_teid    = way0_undo13a ^ (way0_undo13a << 26);

    // Way 1, first three steps
    wire [31:0] way1_undo11a = way1_mid ^ (way1_mid >> 11);
    wire [31:0] way1_undo11  = way1_undo11a ^ (way1_undo11a >> 22);
    wire [31:0] way1_undo9a  = way1_undo11 ^ (way1_undo11 << 9);
    wire [31:0] way1_undo9   = way1_undo9a ^ (way1_undo9a << 18);
    wire [31:0] way1_teid    = (way1_undo9 ^ (way1_undo9 >> 16)) ^ 32'h7F4A7C15;

    always @(posedge clk) begin
        teid <= way_mid ? way1_teid : way0_teid;
    end

endmodule
