// ============================================================================
// ring_sram.sv : ring macro with its read capture register
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

module ring_sram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [`NAGARA_ROW_BITS-1:0] address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;

`ifdef NAGARA_LONG
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
`else
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
`endif
        .A_CLK       (clk),
        .A_MEN       (write_enable | read_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({`NAGARA_ROW_BITS{1'b0}}),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read data leaves the macro late in the cycle, so it goes straight into
    // a register every cycle, without an enable in front of it. The 1,024-row
    // macro is later still, and its clock is taken early in the layout.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_data;
        end
    end

endmodule
