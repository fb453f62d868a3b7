// ============================================================================
// sim_cells.sv : two-state kit cell models for the check harnesses
// ============================================================================
// The kit's own models use primitives and bidirectional pad assigns that the
// two-state simulator cannot take, so these stand in for them.

// ----------------------------------------------------------------------------
// Clock gate with test enable
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);
    logic enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;
endmodule

// ----------------------------------------------------------------------------
// Signal pads
// ----------------------------------------------------------------------------
module sg13g2_IOPadIn (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss,
                       input logic pad, output logic p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss,
                           output logic pad, input logic c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss,
                            output logic pad, input logic c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss,
                            output logic pad, input logic c2p);
    assign pad = c2p;
endmodule

// ----------------------------------------------------------------------------
// Supply, analog and filler pads
// ----------------------------------------------------------------------------
module sg13g2_IOPadAnalog (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss,
                           inout wire pad, inout wire padres);
endmodule

module sg13g2_IOPadVdd     (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_IOPadVss     (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_IOPadIOVdd   (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_IOPadIOVss   (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_Corner       (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_Filler200    (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_Filler400    (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_Filler1000   (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_Filler2000   (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_Filler4000   (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule
module sg13g2_Filler10000  (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss); endmodule

// ----------------------------------------------------------------------------
// Bond pad
// ----------------------------------------------------------------------------
// Metal on the pad's net, with no function. The port is an input, since the
// two-state simulator refuses an inout on a chip input.
module bondpad_70x70 (input wire pad); endmodule
