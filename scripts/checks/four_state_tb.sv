// ============================================================================
// four_state_tb.sv : no unknown control output after the pad reset
// ============================================================================
`timescale 1ns/1ps
`ifdef NAGARA_LONG
`define NAGARA_CHIP nagara_top_long
`else
`define NAGARA_CHIP nagara_top
`endif

module four_state_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    localparam real CCLK_HALF_NS    = 4.158;
    localparam real BCLK_HALF_NS    = 12.474;
    localparam real RCLK_HALF_NS    = 6.2375;
    localparam real SHIFT_HALF_NS   = 25.0;
    localparam real RESET_NS        = 200.0;
    localparam real SETTLE_NS       = 2000.0;
    localparam real WATCH_NS        = 2000.0;
    localparam int  SHIFT_CYCLES    = 100;

    // Scan shift from +shift, functional mode otherwise
    bit shift_mode;
    initial shift_mode = $test$plusargs("shift");

    // ------------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------------
    logic       cclk = 1'b0;
    logic       bclk = 1'b0;
    logic       rclk = 1'b0;
    logic       shift_clock = 1'b0;
    logic       rst_n = 1'b0;
    logic [3:0] west_out;
    logic [3:0] east_out;
    logic [3:0] ro_data;
    logic       ro_clk;
    logic       spi_miso;
    logic [7:0] scan_out;

    wire cclk_pin = shift_mode ? shift_clock : cclk;
    wire bclk_pin = shift_mode ? shift_clock : bclk;
    wire rclk_pin = shift_mode ? shift_clock : rclk;
    wire sck_pin  = shift_mode ? shift_clock : 1'b0;

    `NAGARA_CHIP dut (
        .cclk      (cclk_pin),
        .bclk      (bclk_pin),
        .rclk      (rclk_pin),
        .rst_n     (rst_n),
        .trig_l0a  (1'b0),
        .trig_cmd  (1'b0),
        .west_in   (4'd0),
        .west_out  (west_out),
        .east_in   (4'd0),
        .east_out  (east_out),
        .ro_data   (ro_data),
        .ro_clk    (ro_clk),
        .spi_sck   (sck_pin),
        .spi_csn   (!shift_mode),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .test_mode (shift_mode),
        .scan_en   (shift_mode),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

    always #(CCLK_HALF_NS)  cclk = ~cclk;
    always #(BCLK_HALF_NS)  bclk = ~bclk;
    always #(RCLK_HALF_NS)  rclk = ~rclk;
    always #(SHIFT_HALF_NS) shift_clock = ~shift_clock;

    // ------------------------------------------------------------------------
    // Watched signals
    // ------------------------------------------------------------------------
    // The ports, then the strobes and valids between the top and the slices,
    // which decide what reaches the ports.
    int    unknown [string];
    int    samples;

    task automatic watch(string name, logic [15:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            string label;
            label = (width == 1) ? name : $sformatf("%s[%0d]", name, bit_index);
            if ($isunknown(value[bit_index])) begin
                if (!unknown.exists(label)) unknown[label] = 0;
                unknown[label]++;
            end
        end
    endtask

    task automatic sample_all();
        samples++;
        watch("ro_clk", ro_clk, 1);
        watch("ro_data", ro_data, 4);
        watch("spi_miso", spi_miso, 1);
        watch("west_out", west_out, 4);
        watch("east_out", east_out, 4);
        if (shift_mode) watch("scan_out", scan_out, 8);
`ifndef CHECK_PORTS_ONLY
        watch("u_slice_0.ring_sample", dut.u_slice_0.ring_sample, 1);
        watch("u_slice_0.ring_write", dut.u_slice_0.ring_write, 1);
        watch("u_slice_0.ring_read", dut.u_slice_0.ring_read, 1);
        watch("u_slice_0.cfg_write", dut.u_slice_0.cfg_write, 1);
        watch("u_slice_0.cfg_read", dut.u_slice_0.cfg_read, 1);
        watch("u_slice_0.clu_ready", dut.u_slice_0.clu_ready, 1);
        watch("u_slice_0.afe_clk", dut.u_slice_0.afe_clk, 1);
        watch("u_slice_0.win_free", dut.u_slice_0.win_free, 1);
        watch("u_slice_0.cfg_ack", dut.u_slice_0.cfg_ack, 1);
        watch("u_slice_0.clu_valid", dut.u_slice_0.clu_valid, 1);
        watch("u_slice_0.clu_last", dut.u_slice_0.clu_last, 1);
        watch("u_slice_1.clu_ready", dut.u_slice_1.clu_ready, 1);
        watch("u_slice_1.afe_clk", dut.u_slice_1.afe_clk, 1);
        watch("u_slice_1.win_free", dut.u_slice_1.win_free, 1);
        watch("u_slice_1.cfg_ack", dut.u_slice_1.cfg_ack, 1);
        watch("u_slice_1.clu_valid", dut.u_slice_1.clu_valid, 1);
        watch("u_slice_1.clu_last", dut.u_slice_1.clu_last, 1);
        watch("u_slice_2.clu_ready", dut.u_slice_2.clu_ready, 1);
        watch("u_slice_2.afe_clk", dut.u_slice_2.afe_clk, 1);
        watch("u_slice_2.win_free", dut.u_slice_2.win_free, 1);
        watch("u_slice_2.cfg_ack", dut.u_slice_2.cfg_ack, 1);
        watch("u_slice_2.clu_valid", dut.u_slice_2.clu_valid, 1);
        watch("u_slice_2.clu_last", dut.u_slice_2.clu_last, 1);
        watch("u_slice_3.clu_ready", dut.u_slice_3.clu_ready, 1);
        watch("u_slice_3.afe_clk", dut.u_slice_3.afe_clk, 1);
        watch("u_slice_3.win_free", dut.u_slice_3.win_free, 1);
        watch("u_slice_3.cfg_ack", dut.u_slice_3.cfg_ack, 1);
        watch("u_slice_3.clu_valid", dut.u_slice_3.clu_valid, 1);
        watch("u_slice_3.clu_last", dut.u_slice_3.clu_last, 1);
`endif
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    // Everything starts unknown. The pad reset is held long enough for every
    // clock, released, and the outputs are then sampled on both edges of the
    // fastest running clock.
    initial begin
        #(RESET_NS) rst_n = 1'b1;
        if (shift_mode) begin
            repeat (SHIFT_CYCLES) begin
                @(negedge shift_clock);
                sample_all();
            end
        end else begin
            #(SETTLE_NS);
            repeat (int'(WATCH_NS / CCLK_HALF_NS)) begin
                @(cclk);
                #1 sample_all();
            end
        end

        $display("MODE %s SAMPLES %0d", shift_mode ? "shift" : "func", samples);
        foreach (unknown[label]) $display("UNKNOWN %s in %0d of %0d samples", label, unknown[label], samples);
        if (unknown.num() == 0) $display("FOUR STATE PASS");
        else $error("FOUR STATE FAIL: %0d control outputs unknown after the pad reset", unknown.num());
        $finish;
    end

endmodule
