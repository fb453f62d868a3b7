// ============================================================================
// scan_enable_tb.sv : gated banks load on every clock under scan_en
// ============================================================================
`ifdef NAGARA_LONG
`define NAGARA_CHIP nagara_top_long
`else
`define NAGARA_CHIP nagara_top
`endif

package scan_enable_pkg;

    // Gate census
    bit    checking;
    bit    reporting;
    int    gates;
    int    gates_open;
    int    gates_short;
    int    missed_edges;
    string first_fault;

    int    faults;

    function automatic void note_fault(input string text);
        if (first_fault == "") first_fault = text;
        faults++;
        if (faults <= 10) $display("gate fault: %s", text);
    endfunction

    // The front end's gate takes test_mode, not scan_en.
    function automatic bit front_end_gate(input string path);
        string name;
        name = "u_afe_clock_gate";
        for (int i = 0; i + name.len() <= path.len(); i++) begin
            if (path.substr(i, i + name.len() - 1) == name) return 1;
        end
        return 0;
    endfunction

endpackage

// ----------------------------------------------------------------------------
// Watcher bound into every clock gate
// ----------------------------------------------------------------------------
module gate_watch (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gated_clk
);

    import scan_enable_pkg::*;

    // Each clock gate must see at least this many edges with its enable low.
    localparam int QUIET_EDGES_MIN = 4;

    int edges;
    int quiet_edges;
    int missed;
    bit test_enable_low;

    // The enable is read before the edge's flops update, as the latch holds
    // it. The gated clock is read one step later.
    always @(posedge clk) begin
        if (scan_enable_pkg::checking) begin
            bit quiet;
            quiet = (enable === 1'b0);
            if (test_enable !== 1'b1) test_enable_low = 1;
            #0.001;
            edges++;
            if (quiet) quiet_edges++;
            if (gated_clk !== 1'b1) missed++;
        end
    end

    initial begin
        wait (scan_enable_pkg::reporting);
        gates++;
        if (test_enable_low && !front_end_gate($sformatf("%m"))) begin
            note_fault($sformatf("%m: not opened by scan_en"));
        end
        if (!test_enable_low) begin
            gates_open++;
            missed_edges += missed;
            if (missed != 0) begin
                note_fault($sformatf("%m: %0d of %0d edges not passed", missed, edges));
            end
            if (quiet_edges < QUIET_EDGES_MIN) begin
                gates_short++;
                note_fault($sformatf("%m: %0d edges with the enable low, %0d needed", quiet_edges,
                                     QUIET_EDGES_MIN));
            end
        end
    end

endmodule

// Bound to the kit's gate cell, which the RTL instantiates and a flattened
// netlist keeps
bind sg13g2_slgcp_1 gate_watch u_gate_watch (
    .clk         (CLK),
    .enable      (GATE),
    .test_enable (SCE),
    .gated_clk   (GCLK)
);

// ----------------------------------------------------------------------------
// Chip bench
// ----------------------------------------------------------------------------
module scan_enable_tb;

    import nagara_tb_pkg::*;

    // Clock gates on scan_en (Nagara-SRC Specification, section 15.2). The
    // front end's gate in each slice takes test_mode and stays shut here.
    localparam int SLICES      = 4;
    localparam int SLICE_GATES = 58;
    localparam int TOP_GATES   = 46;
    localparam int SCAN_GATES  = SLICES * SLICE_GATES + TOP_GATES;

    localparam real CCLK_NS      = 8.316;
    localparam real RCLK_NS      = 12.475;
    localparam real SCK_NS       = 50.0;
    localparam real RESET_NS     = 500.0;
    localparam real SETTLE_NS    = 3000.0;
    localparam real WINDOW_NS    = 1000.0;
    localparam real WATCHDOG_NS  = 20000.0;

    // ========================================================================
    // Pads and design
    // ========================================================================
    logic       cclk;
    logic       bclk;
    logic       rclk;
    logic       rst_n;
    logic       trig_l0a;
    logic       trig_cmd;
    logic [3:0] west_in;
    logic [3:0] west_out;
    logic [3:0] east_in;
    logic [3:0] east_out;
    logic [3:0] ro_data;
    logic       ro_clk;
    logic       spi_sck;
    logic       spi_csn;
    logic       spi_mosi;
    logic       spi_miso;
    logic       test_mode;
    logic       scan_en;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    `NAGARA_CHIP dut (
        .cclk      (cclk),
        .bclk      (bclk),
        .rclk      (rclk),
        .rst_n     (rst_n),
        .trig_l0a  (trig_l0a),
        .trig_cmd  (trig_cmd),
        .west_in   (west_in),
        .west_out  (west_out),
        .east_in   (east_in),
        .east_out  (east_out),
        .ro_data   (ro_data),
        .ro_clk    (ro_clk),
        .spi_sck   (spi_sck),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    // BCLK is a third of CCLK with aligned rising edges.
    initial begin
        cclk = 0;
        bclk = 0;
        forever begin
            for (int slot = 0; slot < 3; slot++) begin
                #(CCLK_NS / 2.0);
                if (slot == 0) bclk = 1;
                cclk = 1;
                #(CCLK_NS / 2.0);
                cclk = 0;
                if (slot == 1) bclk = 0;
            end
        end
    end

    initial begin
        rclk = 0;
        forever #(RCLK_NS / 2.0) rclk = !rclk;
    end

    // SCK runs with spi_csn high, so that no frame is taken.
    initial begin
        spi_sck = 0;
        #(CCLK_NS / 4.0);
        forever #(SCK_NS / 2.0) spi_sck = !spi_sck;
    end

    // ========================================================================
    // Run
    // ========================================================================
    bit scan_en_low;
    int scan_gates_min;
    bit finished;

    initial begin
        scan_en_low = $test$plusargs("scan_en_low");
        if (!$value$plusargs("scan_gates_min=%d", scan_gates_min)) scan_gates_min = SCAN_GATES;
        rst_n     = 0;
        trig_l0a  = 0;
        trig_cmd  = 0;
        west_in   = '0;
        east_in   = '0;
        spi_csn   = 1;
        spi_mosi  = 0;
        test_mode = 0;
        scan_en   = 0;
        scan_in   = '0;

        // Reset and an idle chip
        #(RESET_NS);
        rst_n = 1;
        #(SETTLE_NS);

        // Shift enable alone
        scan_en = !scan_en_low;
        #(CCLK_NS);
        scan_enable_pkg::checking = 1;
        #(WINDOW_NS);
        scan_enable_pkg::checking = 0;
        #(CCLK_NS);
        scan_en = 0;

        // Census
        scan_enable_pkg::reporting = 1;
        #1.0;
        $display("gates watched %0d, opened by scan_en %0d of %0d, edges not passed %0d, gates short of quiet edges %0d",
                 scan_enable_pkg::gates, scan_enable_pkg::gates_open, SCAN_GATES,
                 scan_enable_pkg::missed_edges, scan_enable_pkg::gates_short);
        if (scan_enable_pkg::gates_open < scan_gates_min || scan_enable_pkg::gates_open > SCAN_GATES) begin
            $display("BENCH FAIL: %0d clock gates opened by scan_en, %0d expected", scan_enable_pkg::gates_open,
                     SCAN_GATES);
        end else if (scan_enable_pkg::first_fault != "") begin
            $display("BENCH FAIL: %s", scan_enable_pkg::first_fault);
        end else begin
            $display("BENCH PASS");
        end
        finished = 1;
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        if (!finished) begin
            $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
            $finish;
        end
    end

endmodule
