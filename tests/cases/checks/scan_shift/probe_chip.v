// ============================================================================
// probe_chip.v : two-chain netlist with a scan flop that never shifts
// ============================================================================
// Bad input of the scan shift check. Chain 0 passes a pad, a block of three
// flops and one top flop, and shifts. Chain 1 has four flops, but the third
// has its scan enable tied low, and one more scan flop lies on no chain.
module probe_slice (clk, rst_n, scan_en, scan_in, scan_out, data);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input data;
 wire first_q;
 wire second_q;
 sg13g2_sdfrbpq_1 first (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(first_q));
 sg13g2_sdfrbpq_1 second (.CLK(clk), .D(first_q), .RESET_B(rst_n), .SCD(first_q), .SCE(scan_en), .Q(second_q));
 sg13g2_sdfrbpq_1 third (.CLK(clk), .D(second_q), .RESET_B(rst_n), .SCD(second_q), .SCE(scan_en), .Q(scan_out));
endmodule

module probe_chip (clk, rst_n, test_mode, scan_en, data, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire scan_in_0_core;
 wire block_out;
 wire top_q;
 wire tie_low;
 wire f0_q;
 wire f1_q;
 wire f1_n;
 wire f2_q;
 wire f2_n;
 wire f4_q;
 wire loose_q;
 wire guard_q;
 sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_0_core));
 probe_slice u_block (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in_0_core), .scan_out(block_out), .data(data));
 sg13g2_sdfrbpq_1 top_flop (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(block_out), .SCE(scan_en), .Q(top_q));
 sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(top_q));
 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(f0_q));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(f0_q), .SCE(scan_en), .Q(f1_q));
 sg13g2_inv_1 invert_1 (.A(f1_q), .Y(f1_n));
 sg13g2_sdfrbpq_1 f2 (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(f1_n), .SCE(tie_low), .Q(f2_q));
 sg13g2_inv_1 invert_2 (.A(f2_q), .Y(f2_n));
 sg13g2_sdfrbpq_1 f3 (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(f2_n), .SCE(scan_en), .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 f4 (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(tie_low), .SCE(scan_en), .Q(f4_q));
 sg13g2_dfrbpq_1 loose_flop (.CLK(clk), .D(data), .RESET_B(rst_n), .Q(loose_q));
 sg13g2_dfrbpq_1 guard_flop (.CLK(clk), .D(data), .RESET_B(rst_n), .Q(guard_q));
endmodule
