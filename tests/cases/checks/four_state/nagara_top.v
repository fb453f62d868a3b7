// ============================================================================
// nagara_top.v : chip netlist whose MISO flop has no reset
// ============================================================================
// Bad input of the four-state check. The flop behind spi_miso toggles from an
// unknown start and never sees the pad reset; every other output is tied or
// follows rclk.
module nagara_top (cclk, bclk, rclk, rst_n, trig_l0a, trig_cmd, west_in, west_out, east_in, east_out,
                   ro_data, ro_clk, spi_sck, spi_csn, spi_mosi, spi_miso, test_mode, scan_en, scan_in, scan_out);
 input cclk;
 input bclk;
 input rclk;
 input rst_n;
 input trig_l0a;
 input trig_cmd;
 input [3:0] west_in;
 output [3:0] west_out;
 input [3:0] east_in;
 output [3:0] east_out;
 output [3:0] ro_data;
 output ro_clk;
 input spi_sck;
 input spi_csn;
 input spi_mosi;
 output spi_miso;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire low;
 wire high;
 wire miso_q;
 wire miso_n;
 wire rclk_n;
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dfrbpq_1 miso_flop (.CLK(cclk), .D(miso_n), .RESET_B(high), .Q(miso_q));
 sg13g2_inv_1 miso_invert (.A(miso_q), .Y(miso_n));
 sg13g2_inv_1 rclk_invert (.A(rclk), .Y(rclk_n));
 assign spi_miso = miso_q;
 assign ro_clk = rclk_n;
 assign ro_data = {low, low, low, low};
 assign west_out = {low, low, low, low};
 assign east_out = {low, low, low, low};
 assign scan_out = {low, low, low, low, low, low, low, low};
endmodule
