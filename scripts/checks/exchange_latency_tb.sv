// ============================================================================
// exchange_latency_tb.sv : one crossing's hits traced into the rings
// ============================================================================
`timescale 1ns/1ps
`ifdef NAGARA_LONG
`define NAGARA_CHIP nagara_top_long
`else
`define NAGARA_CHIP nagara_top
`endif

module exchange_latency_tb;

    import exchange_latency_pkg::*;

    // ------------------------------------------------------------------------
    // Stimulus settings
    // ------------------------------------------------------------------------
    localparam real CCLK_HALF_NS  = 4.158;
    localparam real BCLK_HALF_NS  = 12.474;
    localparam real RCLK_HALF_NS  = 6.2375;
    localparam real RESET_NS      = 200.0;
    localparam int  HIT_CROSSING  = 40;
    localparam int  LAST_CROSSING = 60;

    // Chip strips 0 and 255 also leave through the exchange pads, 100 and 150
    // stay inside slices 1 and 2.
    localparam logic [255:0] HITS_HIGH = (256'd1 << 0) | (256'd1 << 150) | (256'd1 << 255);
    localparam logic [255:0] HITS_LOW  = (256'd1 << 0) | (256'd1 << 100) | (256'd1 << 150);
    localparam logic [3:0]   WEST_NIBBLE = 4'b1001;
    localparam logic [3:0]   EAST_NIBBLE = 4'b0100;

    // ------------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------------
    logic       cclk = 1'b0;
    logic       bclk = 1'b0;
    logic       rclk = 1'b0;
    logic       rst_n = 1'b0;
    logic [3:0] west_in = '0;
    logic [3:0] east_in = '0;
    logic [3:0] west_out;
    logic [3:0] east_out;
    logic [3:0] ro_data;
    logic       ro_clk;
    logic       spi_miso;
    logic [7:0] scan_out;

    `NAGARA_CHIP dut (
        .cclk      (cclk),
        .bclk      (bclk),
        .rclk      (rclk),
        .rst_n     (rst_n),
        .trig_l0a  (1'b0),
        .trig_cmd  (1'b0),
        .west_in   (west_in),
        .west_out  (west_out),
        .east_in   (east_in),
        .east_out  (east_out),
        .ro_data   (ro_data),
        .ro_clk    (ro_clk),
        .spi_sck   (1'b0),
        .spi_csn   (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

`ifdef NAGARA_LONG
    bind RM_IHPSG13_1P_1024x64_c2_bm_bist ring_write_probe #(.ADDRESS_BITS(10), .DATA_BITS(64)) write_probe (.*);
`else
    bind RM_IHPSG13_1P_512x64_c2_bm_bist ring_write_probe #(.ADDRESS_BITS(9), .DATA_BITS(64)) write_probe (.*);
`endif
    bind RM_IHPSG13_1P_512x16_c2_bm_bist ring_write_probe #(.ADDRESS_BITS(9), .DATA_BITS(16)) write_probe (.*);

    // ------------------------------------------------------------------------
    // Clocks and reset
    // ------------------------------------------------------------------------
    // bclk rises with every third cclk edge, the edge that starts slot 0.
    always #(CCLK_HALF_NS) cclk = ~cclk;
    always #(BCLK_HALF_NS) bclk = ~bclk;
    always #(RCLK_HALF_NS) rclk = ~rclk;

    initial begin
        #(RESET_NS) rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------
    // Crossing t starts at the t-th rising edge of bclk. The front ends hold
    // the hits of crossing t from that edge, and a neighbor drives its nibble
    // of crossing t during bclk cycle t+2.
    int crossing = -1;

    always @(posedge bclk) begin
        crossing++;
        if (crossing == HIT_CROSSING) begin
            $display("CROSSING %0d %0.3f", crossing, $realtime);
        end
        afe_high = (crossing == HIT_CROSSING) ? HITS_HIGH : '0;
        afe_low  = (crossing == HIT_CROSSING) ? HITS_LOW  : '0;
        west_in <= #1 (crossing == HIT_CROSSING + 2) ? WEST_NIBBLE : 4'd0;
        east_in <= #1 (crossing == HIT_CROSSING + 2) ? EAST_NIBBLE : 4'd0;
        if (crossing == LAST_CROSSING) begin
            $display("END %0.3f", $realtime);
            $finish;
        end
    end

    // The pads are read at the end of each bclk cycle
    always @(negedge bclk) begin
        if (west_out != 4'd0) $display("PAD west_out %0d %b", crossing, west_out);
        if (east_out != 4'd0) $display("PAD east_out %0d %b", crossing, east_out);
    end

    initial begin
        $display("EXPECT hits_high %h", HITS_HIGH);
        $display("EXPECT hits_low %h", HITS_LOW);
        $display("EXPECT west_in %b", WEST_NIBBLE);
        $display("EXPECT east_in %b", EAST_NIBBLE);
        $display("PERIOD bclk %0.3f", 2.0 * BCLK_HALF_NS);
    end

endmodule
