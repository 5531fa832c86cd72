// ============================================================================
// fakeram_256x128.v : simulation model of the 256x128 SRAM macro
// ============================================================================

// The kit's model ORs a write into the old word, so unit tests use this one,
// which overwrites as the macro does. The read returns the old word.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
