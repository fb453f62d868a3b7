// ============================================================================
// exchange_latency_afe.sv : front end model of the latency harness
// ============================================================================
module nagara_afe (
    input  logic        afe_clk,
    input  logic [7:0]  threshold_high,
    input  logic [7:0]  threshold_low,
    output logic [63:0] hit_high,
    output logic [63:0] hit_low
);

    import exchange_latency_pkg::*;

    int index = -1;

    // Slice number from the instance name u_afe_N
    initial begin
        string path;
        path = $sformatf("%m");
        for (int i = 0; i + 6 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "u_afe_") index = path.getc(i + 6) - "0";
        end
        if (index < 0 || index > 3) $fatal(1, "front end model cannot find its slice in %s", path);
        hit_high = '0;
        hit_low  = '0;
    end

    // Comparator latches load the current crossing's hits on the clock pulse
    always @(posedge afe_clk) begin
        hit_high <= #0.3 afe_high[64 * index +: 64];
        hit_low  <= #0.3 afe_low[64 * index +: 64];
    end

endmodule
