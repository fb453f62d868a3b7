// ============================================================================
// nagara_slice.sv : 64-strip slice, capture to cluster FIFO
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

`ifdef NAGARA_LONG
module nagara_slice_long #(
`else
module nagara_slice #(
`endif
    parameter int CLUSTERS_PER_CYCLE = 4
) (
    input  logic        cclk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,
    input  logic [1:0]  slice_id,

    // front end
    input  logic [63:0] hit_high,
    input  logic [63:0] hit_low,
    output logic        afe_clk,
    output logic [7:0]  afe_threshold_high,
    output logic [7:0]  afe_threshold_low,

    // ring schedule
    input  logic        ring_sample,
    input  logic        ring_write,
    input  logic        ring_read,
    input  logic [`NAGARA_ROW_BITS-1:0] ring_row,
    input  logic [1:0]  ring_window_row,
    input  logic        ring_window_select,
    output logic        win_free,

    // configuration
    input  logic [5:0]  cfg_address,
    input  logic [15:0] cfg_write_data,
    input  logic        cfg_write,
    input  logic        cfg_read,
    output logic [15:0] cfg_read_data,
    output logic        cfg_ack,

    // clusters
    output logic [15:0] clu_data,
    output logic        clu_valid,
    output logic        clu_last,
    input  logic        clu_ready,

    // neighbor slices
    input  logic [12:0] nbr_west_in,
    input  logic [12:0] nbr_east_in,
    output logic [12:0] nbr_west_out,
    output logic [12:0] nbr_east_out,
    output logic [3:0]  edge_west_out,
    output logic [3:0]  edge_east_out,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        scan_in,
    output logic        scan_out
);

    // Chains are stitched in the layout
    assign scan_out = 1'b0;

    // ========================================================================
    // Ring command input registers
    // ========================================================================
    logic       sample_q;
    logic       write_q;
    logic       read_q;
    logic [`NAGARA_ROW_BITS-1:0] row_q;
    logic [1:0] window_row_q;
    logic       window_select_q;

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q        <= 1'b0;
            write_q         <= 1'b0;
            read_q          <= 1'b0;
            row_q           <= '0;
            window_row_q    <= '0;
            window_select_q <= 1'b0;
        end else begin
            sample_q        <= ring_sample;
            write_q         <= ring_write;
            read_q          <= ring_read;
            row_q           <= ring_row;
            window_row_q    <= ring_window_row;
            window_select_q <= ring_window_select;
        end
    end

    // ========================================================================
    // Configuration
    // ========================================================================
    logic [63:0] mask_high;
    logic [63:0] mask_low;
    logic [5:0]  fifo_level;

    slice_registers u_registers (
        .clk            (cclk),
        .cfg_rst_n      (cfg_rst_n),
        .scan_en        (scan_en),
        .slice_id       (slice_id),
        .cfg_address    (cfg_address),
        .cfg_write_data (cfg_write_data),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .cfg_read_data  (cfg_read_data),
        .cfg_ack        (cfg_ack),
        .mask_high      (mask_high),
        .mask_low       (mask_low),
        .threshold_high (afe_threshold_high),
        .threshold_low  (afe_threshold_low),
        .fifo_level     (fifo_level)
    );

    // ========================================================================
    // Hit capture and rings
    // ========================================================================
    logic [63:0] row_high;
    logic [63:0] row_low;
    logic [63:0] read_high;
    logic [63:0] read_low;

    hit_capture u_capture (
        .clk       (cclk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .sample    (sample_q),
        .afe_clk   (afe_clk),
        .hit_high  (hit_high),
        .hit_low   (hit_low),
        .mask_high (mask_high),
        .mask_low  (mask_low),
        .row_high  (row_high),
        .row_low   (row_low),
        .edge_west (edge_west_out),
        .edge_east (edge_east_out)
    );

    latency_ring u_rings (
        .clk        (cclk),
        .rst_n      (rst_n),
        .write      (write_q),
        .read       (read_q),
        .row        (row_q),
        .write_high (row_high),
        .write_low  (row_low),
        .read_high  (read_high),
        .read_low   (read_low)
    );

    // ========================================================================
    // Windows and seed carry
    // ========================================================================
    logic [3:0]       window_timer;
    logic [63:0]      newest_low;
    logic [63:0]      newest_high;
    logic [1:0]       newest_west_low;
    logic             newest_west_high;
    logic [1:0]       newest_east_low;
    logic [1:0]       newest_east_high;
    logic             carry_from_west;
    logic             carry_from_east;
    logic [1:0]       window_ready;
    logic             finder_select;
    logic             finder_release;
    logic [65:0]      finder_low;
    logic [2:0][65:0] finder_high;
    logic             finder_west_low;
    logic             finder_carry_from_west;
    logic             finder_carry_from_east;

    window_buffer u_windows (
        .clk                    (cclk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .read                   (read_q),
        .window_row             (window_row_q),
        .window_select          (window_select_q),
        .win_free               (win_free),
        .read_high              (read_high),
        .read_low               (read_low),
        .nbr_west_in            (nbr_west_in[11:0]),
        .nbr_east_in            (nbr_east_in[11:0]),
        .nbr_west_window        (nbr_west_out[11:0]),
        .nbr_east_window        (nbr_east_out[11:0]),
        .window_timer           (window_timer),
        .newest_low             (newest_low),
        .newest_high            (newest_high),
        .newest_west_low        (newest_west_low),
        .newest_west_high       (newest_west_high),
        .newest_east_low        (newest_east_low),
        .newest_east_high       (newest_east_high),
        .carry_from_west        (carry_from_west),
        .carry_from_east        (carry_from_east),
        .window_ready           (window_ready),
        .finder_select          (finder_select),
        .finder_release         (finder_release),
        .finder_low             (finder_low),
        .finder_high            (finder_high),
        .finder_west_low        (finder_west_low),
        .finder_carry_from_west (finder_carry_from_west),
        .finder_carry_from_east (finder_carry_from_east)
    );

    seed_carry u_seed_carry (
        .clk             (cclk),
        .rst_n           (rst_n),
        .slice_id        (slice_id),
        .window_timer    (window_timer),
        .strip_low       (newest_low),
        .strip_high      (newest_high),
        .west_low        (newest_west_low),
        .west_high       (newest_west_high),
        .east_low        (newest_east_low),
        .east_high       (newest_east_high),
        .carry_in_west   (nbr_west_in[12]),
        .carry_in_east   (nbr_east_in[12]),
        .carry_out_west  (nbr_west_out[12]),
        .carry_out_east  (nbr_east_out[12]),
        .carry_from_west (carry_from_west),
        .carry_from_east (carry_from_east)
    );

    // ========================================================================
    // Cluster finder and FIFO
    // ========================================================================
    logic [CLUSTERS_PER_CYCLE-1:0]       lane_valid;
    logic [CLUSTERS_PER_CYCLE-1:0][16:0] lane_entry;

    cluster_finder #(
        .CLUSTERS_PER_CYCLE (CLUSTERS_PER_CYCLE)
    ) u_finder (
        .clk             (cclk),
        .rst_n           (rst_n),
        .scan_en           (scan_en),
        .slice_id        (slice_id),
        .window_ready    (window_ready),
        .window_select   (finder_select),
        .window_release  (finder_release),
        .strip_low       (finder_low),
        .strip_high      (finder_high),
        .west_low        (finder_west_low),
        .carry_from_west (finder_carry_from_west),
        .carry_from_east (finder_carry_from_east),
        .fifo_level      (fifo_level),
        .lane_valid      (lane_valid),
        .lane_entry      (lane_entry)
    );

    cluster_fifo #(
        .CLUSTERS_PER_CYCLE (CLUSTERS_PER_CYCLE)
    ) u_fifo (
        .clk        (cclk),
        .rst_n      (rst_n),
        .scan_en      (scan_en),
        .lane_valid (lane_valid),
        .lane_entry (lane_entry),
        .clu_ready  (clu_ready),
        .clu_data   (clu_data),
        .clu_valid  (clu_valid),
        .clu_last   (clu_last),
        .level      (fifo_level)
    );

endmodule
