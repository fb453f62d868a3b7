// ============================================================================
// test_mux.sv : test-mode select for resets and clocks
// ============================================================================
module test_mux (
    input  logic test_mode,
    input  logic functional,
    input  logic test,
    output logic out
);

    // A kit mux cell, so that synthesis cannot merge the select into the
    // surrounding logic and open a path from the test input in functional mode.
    sg13g2_mux2_1 u_mux (
        .A0 (functional),
        .A1 (test),
        .S  (test_mode),
        .X  (out)
    );

endmodule
