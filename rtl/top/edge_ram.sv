// ============================================================================
// edge_ram.sv : edge ring SRAM with read capture
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

module edge_ram (
    input  logic        clk,
    input  logic        rst_n,               // clears the read capture register
    input  logic        write,               // one access per cycle, write or read
    input  logic        read,
    input  logic [`NAGARA_ROW_BITS-1:0] address,
    input  logic [15:0] write_data,
    output logic [15:0] read_data            // captured at the SRAM output, valid the cycle after the access
);

`ifdef NAGARA_LONG
    // Two 512-row banks side by side, row bit 9 picks the bank. Each bank's
    // read data is captured at its pins, and the bank is chosen after those
    // registers, because the macro leaves no time for a mux in front of them.
    logic [1:0]  bank_access;
    logic [15:0] bank_dout [2];
    logic [15:0] bank_data [2];
    logic        read_bank;

    assign bank_access[0] = !address[9];
    assign bank_access[1] = address[9];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
            .A_CLK       (clk),
            .A_MEN       ((write | read) & bank_access[bank]),
            .A_WEN       (write & bank_access[bank]),
            .A_REN       (read & bank_access[bank]),
            .A_ADDR      (address[8:0]),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (bank_dout[bank]),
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

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_data[bank] <= 16'd0;
            end else begin
                bank_data[bank] <= bank_dout[bank];
            end
        end
    end

    // The bank follows its access by one cycle to the macro and one more to
    // the capture registers.
    logic access_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_bank <= 1'b0;
            read_bank   <= 1'b0;
        end else begin
            access_bank <= address[9];
            read_bank   <= access_bank;
        end
    end

    assign read_data = bank_data[read_bank];

`else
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

`endif

endmodule
