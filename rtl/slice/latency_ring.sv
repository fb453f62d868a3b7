// ============================================================================
// latency_ring.sv : west and east hit rings of the slice
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

module latency_ring (
    input  logic        clk,
    input  logic        rst_n,

    // ring commands from the slice input registers
    input  logic        write,
    input  logic        read,
    input  logic [`NAGARA_ROW_BITS-1:0] row,

    input  logic [63:0] write_high,
    input  logic [63:0] write_low,
    output logic [63:0] read_high,
    output logic [63:0] read_low
);

    // Strip j sits at bits 2j (low) and 2j+1 (high) of its ring word
    logic [63:0] west_write;
    logic [63:0] east_write;
    logic [63:0] west_read;
    logic [63:0] east_read;

    always_comb begin
        for (int strip = 0; strip < 32; strip++) begin
            west_write[2*strip]     = write_low[strip];
            west_write[2*strip+1]   = write_high[strip];
            east_write[2*strip]     = write_low[strip+32];
            east_write[2*strip+1]   = write_high[strip+32];
            read_low[strip]         = west_read[2*strip];
            read_high[strip]        = west_read[2*strip+1];
            read_low[strip+32]      = east_read[2*strip];
            read_high[strip+32]     = east_read[2*strip+1];
        end
    end

    // Strips 0 to 31
    ring_sram u_ring_west (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (write),
        .read_enable  (read),
        .address      (row),
        .write_data   (west_write),
        .read_data    (west_read)
    );

    // Strips 32 to 63
    ring_sram u_ring_east (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_enable (write),
        .read_enable  (read),
        .address      (row),
        .write_data   (east_write),
        .read_data    (east_read)
    );

endmodule
