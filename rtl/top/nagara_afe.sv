// ============================================================================
// nagara_afe.sv : analog front end black box, ports only
// ============================================================================
module nagara_afe (
    input  logic        afe_clk,
    input  logic [7:0]  threshold_high,
    input  logic [7:0]  threshold_low,
    output logic [63:0] hit_high,
    output logic [63:0] hit_low
);

endmodule
