// ============================================================================
// bond_pad.v : empty model of the kit's bond pad for netlist simulation
// ============================================================================
module bondpad_70x70 (pad);
    inout pad;
endmodule
