// ============================================================================
// ring_write_probe.sv : reports every non-empty write into a ring SRAM
// ============================================================================
module ring_write_probe #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS    = 64
) (
    input logic                    A_CLK,
    input logic                    A_MEN,
    input logic                    A_WEN,
    input logic [ADDRESS_BITS-1:0] A_ADDR,
    input logic [DATA_BITS-1:0]    A_DIN
);

    // Every other crossing is empty, so a write with any bit set carries the
    // crossing under test.
    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN && A_DIN != '0) begin
            $display("WRITE %m %0.3f %0d %h", $realtime, A_ADDR, A_DIN);
        end
    end

endmodule
