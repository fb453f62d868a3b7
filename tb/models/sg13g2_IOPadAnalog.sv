// ============================================================================
// sg13g2_IOPadAnalog.sv : analog supply pad, simulation model without function
// ============================================================================
// The chip's analog pads carry only the front ends' own supply, which no
// digital logic reads. The kit's model joins pad and padres by two continuous
// assignments, which the flattened layout netlist turns into a net assigned
// to itself, since pad sits on the supply net and padres has no other load.
module sg13g2_IOPadAnalog (
    inout wire iovdd,
    inout wire iovss,
    inout wire vdd,
    inout wire vss,
    inout wire pad,
    inout wire padres
);

endmodule
