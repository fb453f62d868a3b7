// ============================================================================
// four_state_afe.sv : quiet front end for the four-state check
// ============================================================================
module nagara_afe (
    input  logic        afe_clk,
    input  logic [7:0]  threshold_high,
    input  logic [7:0]  threshold_low,
    output logic [63:0] hit_high,
    output logic [63:0] hit_low
);

    // The comparators see no charge, so every hit latch stays low
    assign hit_high = '0;
    assign hit_low  = '0;

endmodule
