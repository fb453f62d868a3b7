// ============================================================================
// cluster_fifo_lanes.sv : cluster FIFO with lane inputs cleared in reset
// ============================================================================
module cluster_fifo_lanes (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [3:0]       lane_valid,
    input  logic [3:0][16:0] lane_entry,
    input  logic             clu_ready,
    output logic [15:0]      clu_data,
    output logic             clu_valid,
    output logic             clu_last,
    output logic [5:0]       level
);

    // The finder's lane registers clear with the same reset.
    logic [3:0]       finder_valid;
    logic [3:0][16:0] finder_entry;

    assign finder_valid = rst_n ? lane_valid : '0;
    assign finder_entry = rst_n ? lane_entry : '0;

    cluster_fifo #(
        .CLUSTERS_PER_CYCLE (4)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .lane_valid (finder_valid),
        .lane_entry (finder_entry),
        .clu_ready  (clu_ready),
        .clu_data   (clu_data),
        .clu_valid  (clu_valid),
        .clu_last   (clu_last),
        .level      (level)
    );

endmodule
