// ============================================================================
// expiry_sweep_tb.sv : chip testbench that holds window starts on request
// ============================================================================
module expiry_sweep_tb;

    nagara_tb bench ();

    // Held and watched at the sequencer, since the pins cannot time a window start to the slot
    always @(bench.hold_queue) begin
        if (bench.hold_queue) force bench.dut.u_ring_sequencer.all_free = 1'b0;
        else release bench.dut.u_ring_sequencer.all_free;
    end

    always @(negedge bench.cclk) begin
        if (bench.dut.u_ring_sequencer.window_start || bench.dut.u_ring_sequencer.window_retire) begin
            bench.queue_pop(bench.dut.u_ring_sequencer.window_start);
        end
    end

endmodule
