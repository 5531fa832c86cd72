// ============================================================================
// gfr_rst_sync.v : reset synchronizer, asynchronous assert
// ============================================================================

module gfr_rst_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst
);

    reg stage1;
    reg stage2;

    // Kept apart from equal synchronizers, so each copy has its own loads
    (* keep *)
    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    assign rst = stage2;

endmodule
