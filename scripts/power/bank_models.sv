// ============================================================================
// bank_models.sv : kit cells and pads for the bank census run
// ============================================================================

module sg13g2_IOPadIn (output wire p2c, input wire pad);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_IOPadAnalog ();
endmodule

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
    assign X = S ? A1 : A0;
endmodule

// Latch open while the clock is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    reg open;
    always @(CLK or GATE or SCE) if (!CLK) open = GATE | SCE;
    assign GCLK = CLK & open;
endmodule
