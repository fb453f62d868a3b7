// ============================================================================
// gate_selftest.v : one gated and one free register for the gate check
// ============================================================================
module gate_selftest (clk, enable, data, gated_q, free_q);
  input clk;
  input enable;
  input data;
  output gated_q;
  output free_q;
  wire gated_clk;
  wire gated_leaf;
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_buf_4 u_leaf (.A(gated_clk), .X(gated_leaf));
  sg13g2_dfrbpq_1 u_gated (.CLK(gated_leaf), .D(data), .RESET_B(1'b1), .Q(gated_q));
  sg13g2_dfrbpq_1 u_free (.CLK(clk), .D(data), .RESET_B(1'b1), .Q(free_q));
endmodule
