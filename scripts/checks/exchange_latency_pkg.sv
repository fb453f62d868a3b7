// ============================================================================
// exchange_latency_pkg.sv : hits shared by the latency harness and AFE
// ============================================================================
package exchange_latency_pkg;

    // Hits that the front ends present in the current crossing, chip-wide
    logic [255:0] afe_high = '0;
    logic [255:0] afe_low  = '0;

endpackage
