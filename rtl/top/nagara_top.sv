// ============================================================================
// nagara_top.sv : Nagara-SRC chip with pads, top units and slices
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

`ifdef NAGARA_LONG
`define NAGARA_SLICE nagara_slice_long
`else
`define NAGARA_SLICE nagara_slice
`endif

`ifdef NAGARA_LONG
module nagara_top_long (
`else
module nagara_top (
`endif
    // Clocks and reset
    input  logic       cclk,
    input  logic       bclk,
    input  logic       rclk,
    input  logic       rst_n,

    // Trigger
    input  logic       trig_l0a,
    input  logic       trig_cmd,

    // Neighbor chips
    input  logic [3:0] west_in,
    output logic [3:0] west_out,
    input  logic [3:0] east_in,
    output logic [3:0] east_out,

    // Readout
    output logic [3:0] ro_data,
    output logic       ro_clk,

    // Configuration
    input  logic       spi_sck,
    input  logic       spi_csn,
    input  logic       spi_mosi,
    output logic       spi_miso,

    // Test
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [7:0] scan_in,
    output logic [7:0] scan_out
);

    // ========================================================================
    // Pads
    // ========================================================================

    logic       cclk_p2c;
    logic       bclk_p2c;
    logic       rclk_p2c;
    logic       rst_n_p2c;
    logic       trig_l0a_p2c;
    logic       trig_cmd_p2c;
    logic [3:0] west_in_p2c;
    logic [3:0] east_in_p2c;
    logic       spi_sck_p2c;
    logic       spi_csn_p2c;
    logic       spi_mosi_p2c;
    logic       test_mode_p2c;
    logic       scan_en_p2c;
    logic [7:0] scan_in_p2c;

    logic [3:0] west_out_c2p;
    logic [3:0] east_out_c2p;
    logic [3:0] ro_data_c2p;
    logic       ro_clk_c2p;
    logic       spi_miso_c2p;
    logic [7:0] scan_out_c2p;

    // Clocks and reset
    sg13g2_IOPadIn      u_pad_cclk        (.pad (cclk),        .p2c (cclk_p2c));
    sg13g2_IOPadIn      u_pad_bclk        (.pad (bclk),        .p2c (bclk_p2c));
    sg13g2_IOPadIn      u_pad_rclk        (.pad (rclk),        .p2c (rclk_p2c));
    sg13g2_IOPadIn      u_pad_rst_n       (.pad (rst_n),       .p2c (rst_n_p2c));

    // Trigger
    sg13g2_IOPadIn      u_pad_trig_l0a    (.pad (trig_l0a),    .p2c (trig_l0a_p2c));
    sg13g2_IOPadIn      u_pad_trig_cmd    (.pad (trig_cmd),    .p2c (trig_cmd_p2c));

    // West neighbor
    sg13g2_IOPadIn      u_pad_west_in_0   (.pad (west_in[0]),  .p2c (west_in_p2c[0]));
    sg13g2_IOPadIn      u_pad_west_in_1   (.pad (west_in[1]),  .p2c (west_in_p2c[1]));
    sg13g2_IOPadIn      u_pad_west_in_2   (.pad (west_in[2]),  .p2c (west_in_p2c[2]));
    sg13g2_IOPadIn      u_pad_west_in_3   (.pad (west_in[3]),  .p2c (west_in_p2c[3]));
    sg13g2_IOPadOut30mA u_pad_west_out_0  (.pad (west_out[0]), .c2p (west_out_c2p[0]));
    sg13g2_IOPadOut30mA u_pad_west_out_1  (.pad (west_out[1]), .c2p (west_out_c2p[1]));
    sg13g2_IOPadOut30mA u_pad_west_out_2  (.pad (west_out[2]), .c2p (west_out_c2p[2]));
    sg13g2_IOPadOut30mA u_pad_west_out_3  (.pad (west_out[3]), .c2p (west_out_c2p[3]));

    // East neighbor
    sg13g2_IOPadIn      u_pad_east_in_0   (.pad (east_in[0]),  .p2c (east_in_p2c[0]));
    sg13g2_IOPadIn      u_pad_east_in_1   (.pad (east_in[1]),  .p2c (east_in_p2c[1]));
    sg13g2_IOPadIn      u_pad_east_in_2   (.pad (east_in[2]),  .p2c (east_in_p2c[2]));
    sg13g2_IOPadIn      u_pad_east_in_3   (.pad (east_in[3]),  .p2c (east_in_p2c[3]));
    sg13g2_IOPadOut30mA u_pad_east_out_0  (.pad (east_out[0]), .c2p (east_out_c2p[0]));
    sg13g2_IOPadOut30mA u_pad_east_out_1  (.pad (east_out[1]), .c2p (east_out_c2p[1]));
    sg13g2_IOPadOut30mA u_pad_east_out_2  (.pad (east_out[2]), .c2p (east_out_c2p[2]));
    sg13g2_IOPadOut30mA u_pad_east_out_3  (.pad (east_out[3]), .c2p (east_out_c2p[3]));

    // Readout
    sg13g2_IOPadOut30mA u_pad_ro_data_0   (.pad (ro_data[0]),  .c2p (ro_data_c2p[0]));
    sg13g2_IOPadOut30mA u_pad_ro_data_1   (.pad (ro_data[1]),  .c2p (ro_data_c2p[1]));
    sg13g2_IOPadOut30mA u_pad_ro_data_2   (.pad (ro_data[2]),  .c2p (ro_data_c2p[2]));
    sg13g2_IOPadOut30mA u_pad_ro_data_3   (.pad (ro_data[3]),  .c2p (ro_data_c2p[3]));
    sg13g2_IOPadOut30mA u_pad_ro_clk      (.pad (ro_clk),      .c2p (ro_clk_c2p));

    // SPI
    sg13g2_IOPadIn      u_pad_spi_sck     (.pad (spi_sck),     .p2c (spi_sck_p2c));
    sg13g2_IOPadIn      u_pad_spi_csn     (.pad (spi_csn),     .p2c (spi_csn_p2c));
    sg13g2_IOPadIn      u_pad_spi_mosi    (.pad (spi_mosi),    .p2c (spi_mosi_p2c));
    sg13g2_IOPadOut16mA u_pad_spi_miso    (.pad (spi_miso),    .c2p (spi_miso_c2p));

    // Test
    sg13g2_IOPadIn      u_pad_test_mode   (.pad (test_mode),   .p2c (test_mode_p2c));
    sg13g2_IOPadIn      u_pad_scan_en     (.pad (scan_en),     .p2c (scan_en_p2c));
    sg13g2_IOPadIn      u_pad_scan_in_0   (.pad (scan_in[0]),  .p2c (scan_in_p2c[0]));
    sg13g2_IOPadIn      u_pad_scan_in_1   (.pad (scan_in[1]),  .p2c (scan_in_p2c[1]));
    sg13g2_IOPadIn      u_pad_scan_in_2   (.pad (scan_in[2]),  .p2c (scan_in_p2c[2]));
    sg13g2_IOPadIn      u_pad_scan_in_3   (.pad (scan_in[3]),  .p2c (scan_in_p2c[3]));
    sg13g2_IOPadIn      u_pad_scan_in_4   (.pad (scan_in[4]),  .p2c (scan_in_p2c[4]));
    sg13g2_IOPadIn      u_pad_scan_in_5   (.pad (scan_in[5]),  .p2c (scan_in_p2c[5]));
    sg13g2_IOPadIn      u_pad_scan_in_6   (.pad (scan_in[6]),  .p2c (scan_in_p2c[6]));
    sg13g2_IOPadIn      u_pad_scan_in_7   (.pad (scan_in[7]),  .p2c (scan_in_p2c[7]));
    sg13g2_IOPadOut16mA u_pad_scan_out_0  (.pad (scan_out[0]), .c2p (scan_out_c2p[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out_1  (.pad (scan_out[1]), .c2p (scan_out_c2p[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out_2  (.pad (scan_out[2]), .c2p (scan_out_c2p[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out_3  (.pad (scan_out[3]), .c2p (scan_out_c2p[3]));
    sg13g2_IOPadOut16mA u_pad_scan_out_4  (.pad (scan_out[4]), .c2p (scan_out_c2p[4]));
    sg13g2_IOPadOut16mA u_pad_scan_out_5  (.pad (scan_out[5]), .c2p (scan_out_c2p[5]));
    sg13g2_IOPadOut16mA u_pad_scan_out_6  (.pad (scan_out[6]), .c2p (scan_out_c2p[6]));
    sg13g2_IOPadOut16mA u_pad_scan_out_7  (.pad (scan_out[7]), .c2p (scan_out_c2p[7]));

    // Chains are stitched in the layout
    assign scan_out_c2p = 8'h00;

    // Supplies: one core pair and one I/O pair on the west and east sides,
    // two of each on the south side, which holds 33 of the 49 signal pads.
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_west      ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_west      ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_west    ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_west    ();
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_east      ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_east      ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_east    ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_east    ();
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_south_0   ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_south_0   ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_south_1   ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_south_1   ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_south_1 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_south_1 ();

    // Front end analog supply, at the north ends of the west and east sides
    (* keep *) sg13g2_IOPadAnalog u_pad_avdd_west     ();
    (* keep *) sg13g2_IOPadAnalog u_pad_avss_west     ();
    (* keep *) sg13g2_IOPadAnalog u_pad_avdd_east     ();
    (* keep *) sg13g2_IOPadAnalog u_pad_avss_east     ();

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic cclk_cfg_rst_n;
    logic cclk_core_rst_n;
    logic cclk_freeze;
    logic bclk_rst_n;
    logic bclk_core_rst_n;
    logic rclk_pad_rst_n;
    logic rclk_core_rst_n;
    logic rclk_freeze;
    logic core_reset_bit;
    logic bclk_reset_bit;
    logic rclk_reset_bit;

    clock_reset u_clock_reset (
        .cclk            (cclk_p2c),
        .bclk            (bclk_p2c),
        .rclk            (rclk_p2c),
        .rst_n           (rst_n_p2c),
        .test_mode       (test_mode_p2c),
        .core_reset_bit  (core_reset_bit),
        .bclk_reset_bit  (bclk_reset_bit),
        .rclk_reset_bit  (rclk_reset_bit),
        .cclk_cfg_rst_n  (cclk_cfg_rst_n),
        .cclk_core_rst_n (cclk_core_rst_n),
        .cclk_freeze     (cclk_freeze),
        .bclk_rst_n      (bclk_rst_n),
        .bclk_core_rst_n (bclk_core_rst_n),
        .rclk_pad_rst_n  (rclk_pad_rst_n),
        .rclk_core_rst_n (rclk_core_rst_n),
        .rclk_freeze     (rclk_freeze)
    );

    // ========================================================================
    // Trigger and ring schedule
    // ========================================================================

    logic [`NAGARA_ROW_BITS-1:0] crossing;
    logic        accept;
    logic [`NAGARA_ROW_BITS-1:0] accept_crossing;
    logic [11:0] accept_l0id;
    logic [11:0] accept_bcid;

    logic [`NAGARA_ROW_BITS-1:0] latency;
    logic        ring_sample;
    logic        ring_write;
    logic        ring_read;
    logic [`NAGARA_ROW_BITS-1:0] ring_row;
    logic [1:0]  ring_window_row;
    logic        ring_window_select;
    logic [3:0]  win_free;
    logic        hdr_valid;
    logic        hdr_ready;
    logic [30:0] hdr_data;
    logic [4:0]  queue_level;
    logic [2:0]  lost_count;

    trigger_decoder u_trigger_decoder (
        .bclk            (bclk_p2c),
        .rst_n           (bclk_rst_n),
        .core_rst_n      (bclk_core_rst_n),
        .scan_en         (scan_en_p2c),
        .trig_l0a        (trig_l0a_p2c),
        .trig_cmd        (trig_cmd_p2c),
        .crossing        (crossing),
        .accept          (accept),
        .accept_crossing (accept_crossing),
        .accept_l0id     (accept_l0id),
        .accept_bcid     (accept_bcid)
    );

    ring_sequencer u_ring_sequencer (
        .cclk               (cclk_p2c),
        .rst_n              (cclk_core_rst_n),
        .scan_en            (scan_en_p2c),
        .latency            (latency),
        .bclk_crossing      (crossing),
        .accept             (accept),
        .accept_crossing    (accept_crossing),
        .accept_l0id        (accept_l0id),
        .accept_bcid        (accept_bcid),
        .ring_sample        (ring_sample),
        .ring_write         (ring_write),
        .ring_read          (ring_read),
        .ring_row           (ring_row),
        .ring_window_row    (ring_window_row),
        .ring_window_select (ring_window_select),
        .win_free           (win_free),
        .hdr_valid          (hdr_valid),
        .hdr_ready          (hdr_ready),
        .hdr_data           (hdr_data),
        .queue_level        (queue_level),
        .lost_count         (lost_count)
    );

    // ========================================================================
    // Edge exchange
    // ========================================================================

    logic [3:0]  edge_west_hits;
    logic [3:0]  edge_east_hits;
    logic [12:0] edge_nbr_west;
    logic [12:0] edge_nbr_east;

    // The exchange outputs leave bclk registers straight for the pads
    edge_exchange u_edge_exchange (
        .cclk            (cclk_p2c),
        .cclk_rst_n      (cclk_core_rst_n),
        .bclk            (bclk_p2c),
        .bclk_rst_n      (bclk_rst_n),
        .scan_en         (scan_en_p2c),
        .slice_west_out  (edge_west_hits),
        .slice_east_out  (edge_east_hits),
        .west_in         (west_in_p2c),
        .east_in         (east_in_p2c),
        .west_out        (west_out_c2p),
        .east_out        (east_out_c2p),
        .ring_sample     (ring_sample),
        .ring_write      (ring_write),
        .ring_read       (ring_read),
        .ring_row        (ring_row),
        .ring_window_row (ring_window_row),
        .nbr_west        (edge_nbr_west),
        .nbr_east        (edge_nbr_east)
    );

    // ========================================================================
    // Slices and front ends
    // ========================================================================

    logic [3:0][63:0] hit_high;
    logic [3:0][63:0] hit_low;
    logic [3:0]       afe_clk;
    logic [3:0][7:0]  afe_threshold_high;
    logic [3:0][7:0]  afe_threshold_low;

    logic [5:0]       cfg_address;
    logic [15:0]      cfg_write_data;
    logic             cfg_write;
    logic             cfg_read;
    logic [3:0][15:0] slice_cfg_read_data;
    logic [3:0]       slice_cfg_ack;
    logic [15:0]      cfg_read_data;
    logic             cfg_ack;

    logic [3:0][15:0] clu_data;
    logic [3:0]       clu_valid;
    logic [3:0]       clu_last;
    logic [3:0]       clu_ready;

    logic [3:0][12:0] nbr_west_out;
    logic [3:0][12:0] nbr_east_out;
    logic [3:0][3:0]  edge_west_out;
    logic [3:0][3:0]  edge_east_out;
    logic [3:0]       slice_scan_out;

    // Only the addressed slice answers, so the read data are ORed
    assign cfg_read_data = slice_cfg_read_data[0] | slice_cfg_read_data[1]
                           | slice_cfg_read_data[2] | slice_cfg_read_data[3];
    assign cfg_ack       = |slice_cfg_ack;

    // Live edge hits at the chip edges
    assign edge_west_hits = edge_west_out[0];
    assign edge_east_hits = edge_east_out[3];

    nagara_afe u_afe_0 (
        .afe_clk        (afe_clk[0]),
        .threshold_high (afe_threshold_high[0]),
        .threshold_low  (afe_threshold_low[0]),
        .hit_high       (hit_high[0]),
        .hit_low        (hit_low[0])
    );

    nagara_afe u_afe_1 (
        .afe_clk        (afe_clk[1]),
        .threshold_high (afe_threshold_high[1]),
        .threshold_low  (afe_threshold_low[1]),
        .hit_high       (hit_high[1]),
        .hit_low        (hit_low[1])
    );

    nagara_afe u_afe_2 (
        .afe_clk        (afe_clk[2]),
        .threshold_high (afe_threshold_high[2]),
        .threshold_low  (afe_threshold_low[2]),
        .hit_high       (hit_high[2]),
        .hit_low        (hit_low[2])
    );

    nagara_afe u_afe_3 (
        .afe_clk        (afe_clk[3]),
        .threshold_high (afe_threshold_high[3]),
        .threshold_low  (afe_threshold_low[3]),
        .hit_high       (hit_high[3]),
        .hit_low        (hit_low[3])
    );

    // Slice 0, west edge of the chip
    `NAGARA_SLICE u_slice_0 (
        .cclk               (cclk_p2c),
        .rst_n              (cclk_core_rst_n),
        .cfg_rst_n          (cclk_cfg_rst_n),
        .slice_id           (2'd0),
        .hit_high           (hit_high[0]),
        .hit_low            (hit_low[0]),
        .afe_clk            (afe_clk[0]),
        .afe_threshold_high (afe_threshold_high[0]),
        .afe_threshold_low  (afe_threshold_low[0]),
        .ring_sample        (ring_sample),
        .ring_write         (ring_write),
        .ring_read          (ring_read),
        .ring_row           (ring_row),
        .ring_window_row    (ring_window_row),
        .ring_window_select (ring_window_select),
        .win_free           (win_free[0]),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_write          (cfg_write),
        .cfg_read           (cfg_read),
        .cfg_read_data      (slice_cfg_read_data[0]),
        .cfg_ack            (slice_cfg_ack[0]),
        .clu_data           (clu_data[0]),
        .clu_valid          (clu_valid[0]),
        .clu_last           (clu_last[0]),
        .clu_ready          (clu_ready[0]),
        .nbr_west_in        (edge_nbr_west),
        .nbr_east_in        (nbr_west_out[1]),
        .nbr_west_out       (nbr_west_out[0]),
        .nbr_east_out       (nbr_east_out[0]),
        .edge_west_out      (edge_west_out[0]),
        .edge_east_out      (edge_east_out[0]),
        .test_mode          (test_mode_p2c),
        .scan_en            (scan_en_p2c),
        .scan_in            (scan_in_p2c[0]),
        .scan_out           (slice_scan_out[0])
    );

    `NAGARA_SLICE u_slice_1 (
        .cclk               (cclk_p2c),
        .rst_n              (cclk_core_rst_n),
        .cfg_rst_n          (cclk_cfg_rst_n),
        .slice_id           (2'd1),
        .hit_high           (hit_high[1]),
        .hit_low            (hit_low[1]),
        .afe_clk            (afe_clk[1]),
        .afe_threshold_high (afe_threshold_high[1]),
        .afe_threshold_low  (afe_threshold_low[1]),
        .ring_sample        (ring_sample),
        .ring_write         (ring_write),
        .ring_read          (ring_read),
        .ring_row           (ring_row),
        .ring_window_row    (ring_window_row),
        .ring_window_select (ring_window_select),
        .win_free           (win_free[1]),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_write          (cfg_write),
        .cfg_read           (cfg_read),
        .cfg_read_data      (slice_cfg_read_data[1]),
        .cfg_ack            (slice_cfg_ack[1]),
        .clu_data           (clu_data[1]),
        .clu_valid          (clu_valid[1]),
        .clu_last           (clu_last[1]),
        .clu_ready          (clu_ready[1]),
        .nbr_west_in        (nbr_east_out[0]),
        .nbr_east_in        (nbr_west_out[2]),
        .nbr_west_out       (nbr_west_out[1]),
        .nbr_east_out       (nbr_east_out[1]),
        .edge_west_out      (edge_west_out[1]),
        .edge_east_out      (edge_east_out[1]),
        .test_mode          (test_mode_p2c),
        .scan_en            (scan_en_p2c),
        .scan_in            (scan_in_p2c[1]),
        .scan_out           (slice_scan_out[1])
    );

    `NAGARA_SLICE u_slice_2 (
        .cclk               (cclk_p2c),
        .rst_n              (cclk_core_rst_n),
        .cfg_rst_n          (cclk_cfg_rst_n),
        .slice_id           (2'd2),
        .hit_high           (hit_high[2]),
        .hit_low            (hit_low[2]),
        .afe_clk            (afe_clk[2]),
        .afe_threshold_high (afe_threshold_high[2]),
        .afe_threshold_low  (afe_threshold_low[2]),
        .ring_sample        (ring_sample),
        .ring_write         (ring_write),
        .ring_read          (ring_read),
        .ring_row           (ring_row),
        .ring_window_row    (ring_window_row),
        .ring_window_select (ring_window_select),
        .win_free           (win_free[2]),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_write          (cfg_write),
        .cfg_read           (cfg_read),
        .cfg_read_data      (slice_cfg_read_data[2]),
        .cfg_ack            (slice_cfg_ack[2]),
        .clu_data           (clu_data[2]),
        .clu_valid          (clu_valid[2]),
        .clu_last           (clu_last[2]),
        .clu_ready          (clu_ready[2]),
        .nbr_west_in        (nbr_east_out[1]),
        .nbr_east_in        (nbr_west_out[3]),
        .nbr_west_out       (nbr_west_out[2]),
        .nbr_east_out       (nbr_east_out[2]),
        .edge_west_out      (edge_west_out[2]),
        .edge_east_out      (edge_east_out[2]),
        .test_mode          (test_mode_p2c),
        .scan_en            (scan_en_p2c),
        .scan_in            (scan_in_p2c[2]),
        .scan_out           (slice_scan_out[2])
    );

    // Slice 3, east edge of the chip
    `NAGARA_SLICE u_slice_3 (
        .cclk               (cclk_p2c),
        .rst_n              (cclk_core_rst_n),
        .cfg_rst_n          (cclk_cfg_rst_n),
        .slice_id           (2'd3),
        .hit_high           (hit_high[3]),
        .hit_low            (hit_low[3]),
        .afe_clk            (afe_clk[3]),
        .afe_threshold_high (afe_threshold_high[3]),
        .afe_threshold_low  (afe_threshold_low[3]),
        .ring_sample        (ring_sample),
        .ring_write         (ring_write),
        .ring_read          (ring_read),
        .ring_row           (ring_row),
        .ring_window_row    (ring_window_row),
        .ring_window_select (ring_window_select),
        .win_free           (win_free[3]),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_write          (cfg_write),
        .cfg_read           (cfg_read),
        .cfg_read_data      (slice_cfg_read_data[3]),
        .cfg_ack            (slice_cfg_ack[3]),
        .clu_data           (clu_data[3]),
        .clu_valid          (clu_valid[3]),
        .clu_last           (clu_last[3]),
        .clu_ready          (clu_ready[3]),
        .nbr_west_in        (nbr_east_out[2]),
        .nbr_east_in        (edge_nbr_east),
        .nbr_west_out       (nbr_west_out[3]),
        .nbr_east_out       (nbr_east_out[3]),
        .edge_west_out      (edge_west_out[3]),
        .edge_east_out      (edge_east_out[3]),
        .test_mode          (test_mode_p2c),
        .scan_en            (scan_en_p2c),
        .scan_in            (scan_in_p2c[3]),
        .scan_out           (slice_scan_out[3])
    );

    // ========================================================================
    // Event path
    // ========================================================================

    logic        write_ready;
    logic        write_start;
    logic        write_data;
    logic        write_end;
    logic [31:0] write_word;
    logic        event_written;
    logic        link_load;
    logic        link_word_valid;
    logic [31:0] link_word;

    event_builder u_event_builder (
        .cclk        (cclk_p2c),
        .rst_n       (cclk_core_rst_n),
        .scan_en     (scan_en_p2c),
        .hdr_valid   (hdr_valid),
        .hdr_ready   (hdr_ready),
        .hdr_data    (hdr_data),
        .clu_data    (clu_data),
        .clu_valid   (clu_valid),
        .clu_last    (clu_last),
        .clu_ready   (clu_ready),
        .write_ready (write_ready),
        .write_start (write_start),
        .write_data  (write_data),
        .write_end   (write_end),
        .write_word  (write_word)
    );

    event_buffer u_event_buffer (
        .cclk            (cclk_p2c),
        .cclk_cfg_rst_n  (cclk_cfg_rst_n),
        .cclk_core_rst_n (cclk_core_rst_n),
        .cclk_freeze     (cclk_freeze),
        .write_start     (write_start),
        .write_data      (write_data),
        .write_end       (write_end),
        .write_word      (write_word),
        .write_ready     (write_ready),
        .event_written   (event_written),
        .rclk            (rclk_p2c),
        .rclk_pad_rst_n  (rclk_pad_rst_n),
        .rclk_core_rst_n (rclk_core_rst_n),
        .rclk_freeze     (rclk_freeze),
        .link_load       (link_load),
        .link_word_valid (link_word_valid),
        .link_word       (link_word),
        .scan_en         (scan_en_p2c)
    );

    readout_link u_readout_link (
        .rclk       (rclk_p2c),
        .rst_n      (rclk_core_rst_n),
        .word_valid (link_word_valid),
        .word       (link_word),
        .word_load  (link_load),
        .ro_data    (ro_data_c2p),
        .ro_clk     (ro_clk_c2p)
    );

    // ========================================================================
    // Configuration
    // ========================================================================

    logic        spi_request;
    logic [23:0] spi_request_word;
    logic        spi_request_overrun;
    logic        spi_acknowledge;
    logic        spi_read_valid;
    logic [15:0] spi_read_data;

    // The sck domain takes the pad reset directly: sck runs only in frames,
    // so a synchronizer there could not release.
    spi_port u_spi_port (
        .rst_n           (rst_n_p2c),
        .test_mode       (test_mode_p2c),
        .scan_en         (scan_en_p2c),
        .spi_sck         (spi_sck_p2c),
        .spi_csn         (spi_csn_p2c),
        .spi_mosi        (spi_mosi_p2c),
        .spi_miso        (spi_miso_c2p),
        .request         (spi_request),
        .request_word    (spi_request_word),
        .request_overrun (spi_request_overrun),
        .acknowledge     (spi_acknowledge),
        .read_valid      (spi_read_valid),
        .read_data       (spi_read_data)
    );

    config_registers u_config_registers (
        .cclk            (cclk_p2c),
        .rst_n           (cclk_cfg_rst_n),
        .scan_en         (scan_en_p2c),
        .spi_csn         (spi_csn_p2c),
        .request         (spi_request),
        .request_word    (spi_request_word),
        .request_overrun (spi_request_overrun),
        .acknowledge     (spi_acknowledge),
        .read_valid      (spi_read_valid),
        .read_data       (spi_read_data),
        .latency         (latency),
        .core_reset_bit  (core_reset_bit),
        .bclk_reset_bit  (bclk_reset_bit),
        .rclk_reset_bit  (rclk_reset_bit),
        .queue_level     (queue_level),
        .lost_count      (lost_count),
        .event_written   (event_written),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_write       (cfg_write),
        .cfg_read        (cfg_read),
        .cfg_read_data   (cfg_read_data),
        .cfg_ack         (cfg_ack)
    );

endmodule
