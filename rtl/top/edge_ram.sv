// ============================================================================
// edge_ram.sv : 512 x 16 edge ring SRAM with read capture
// ============================================================================
module edge_ram (
    input  logic        clk,
    input  logic        rst_n,               // clears the read capture register
    input  logic        write,               // one access per cycle, write or read
    input  logic        read,
    input  logic [8:0]  address,
    input  logic [15:0] write_data,
    output logic [15:0] read_data            // captured at the SRAM output, valid the cycle after the access
);

    logic [15:0] sram_dout;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (write | read),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        (16'hFFFF),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    // Capture every cycle, with no enable, so that nothing sits between DOUT
    // and the register. The slow-corner clock-to-output leaves about 1.2 ns.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else begin
            read_data <= sram_dout;
        end
    end

endmodule
