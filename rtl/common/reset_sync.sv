// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan shift and test: the pad reset reaches the flops directly
    test_mux u_bypass (
        .test_mode  (test_mode),
        .functional (stage2),
        .test       (rst_n),
        .out        (rst_sync_n)
    );

endmodule
