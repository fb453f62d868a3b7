// ============================================================================
// edge_ram.sv : edge ring that writes two crossings late
// ============================================================================
// Bad input of the exchange latency check. Each write waits six cclk cycles
// before it reaches the SRAM, so the neighbor nibbles arrive 6.67 crossings
// after their hits.
module edge_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic        read,
    input  logic [8:0]  address,
    input  logic [15:0] write_data,
    output logic [15:0] read_data
);

    localparam int DELAY = 6;

    logic [DELAY-1:0]       late_write;
    logic [DELAY-1:0][8:0]  late_address;
    logic [DELAY-1:0][15:0] late_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_write   <= '0;
            late_address <= '0;
            late_data    <= '0;
        end else begin
            late_write   <= {late_write[DELAY-2:0], write};
            late_address <= {late_address[DELAY-2:0], address};
            late_data    <= {late_data[DELAY-2:0], write_data};
        end
    end

    logic        sram_write;
    logic [8:0]  sram_address;
    logic [15:0] sram_dout;

    assign sram_write   = late_write[DELAY-1];
    assign sram_address = sram_write ? late_address[DELAY-1] : address;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (sram_write | read),
        .A_WEN       (sram_write),
        .A_REN       (read & ~sram_write),
        .A_ADDR      (sram_address),
        .A_DIN       (late_data[DELAY-1]),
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else begin
            read_data <= sram_dout;
        end
    end

endmodule
