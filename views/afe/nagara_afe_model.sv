// ============================================================================
// nagara_afe_model.sv : AFE behavioral model for the top testbench
// ============================================================================
module nagara_afe (
    input  logic        afe_clk,
    input  logic [7:0]  threshold_high,
    input  logic [7:0]  threshold_low,
    output logic [63:0] hit_high,
    output logic [63:0] hit_low
);

    import nagara_tb_pkg::*;

    int index;

    // Slice number from the instance name u_afe_N
    initial begin
        string path;
        path = $sformatf("%m");
        index = -1;
        for (int i = 0; i + 6 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "u_afe_") begin
                index = path.getc(i + 6) - "0";
            end
        end
        if (index < 0 || index > 3) begin
            $display("BENCH FAIL: AFE model cannot take its slice from %s", path);
            $finish;
        end
        hit_high = '0;
        hit_low = '0;
    end

    // Comparator latches: the hits of the current crossing, shortly after the clock
    always @(posedge afe_clk) begin
        hit_high <= #0.3 afe_high[64 * index +: 64];
        hit_low  <= #0.3 afe_low[64 * index +: 64];
        afe_rises[index]++;
        afe_last_rise[index] = $realtime;
    end

    always @(threshold_high or threshold_low or index) begin
        if (index >= 0) begin
            afe_threshold[index] = {threshold_high, threshold_low};
        end
    end

endmodule
