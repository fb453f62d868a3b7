// ============================================================================
// nagara_tb_pkg.sv : testbench constants and AFE stimulus variables
// ============================================================================
package nagara_tb_pkg;

    // ------------------------------------------------------------------------
    // AFE stimulus, written by the testbench and read by the AFE models
    // ------------------------------------------------------------------------
    logic [255:0] afe_high;
    logic [255:0] afe_low;
    logic [15:0]  afe_threshold [4];       // {high, low} at each AFE's inputs
    int           afe_rises     [4];       // afe_clk rising edges seen by each AFE
    realtime      afe_last_rise [4];

    // ------------------------------------------------------------------------
    // Clocks in ps
    // ------------------------------------------------------------------------
    localparam int CCLK_PS = 8316;
    localparam int BCLK_PS = 3 * CCLK_PS;
    localparam int RCLK_FS = 12475000;
    localparam int SCK_HALF_PS = 25000;

    // ------------------------------------------------------------------------
    // Link and event record
    // ------------------------------------------------------------------------
    localparam logic [31:0] IDLE_WORD = 32'h5555_5555;
    localparam logic [3:0]  SYNC      = 4'hA;
`ifdef NAGARA_LONG
    localparam int RING_ROWS   = 1024;
`else
    localparam int RING_ROWS   = 512;
`endif
    localparam int LATENCY_MIN = 8;
    localparam int LATENCY_MAX = RING_ROWS - 32;

    // ------------------------------------------------------------------------
    // Window queue
    // ------------------------------------------------------------------------
    localparam int WINDOW_ENTRIES = 8;
    localparam int WINDOW_CYCLES  = 16;    // start to start: reads over 4 cycles, then the 13-cycle gap
    localparam int EXPIRY_SLOT    = 1;

    // An entry accepted in crossing a expires in slot 1 of a + RING_ROWS - 2 - L
    function automatic int expiry_age(int latency);
        return RING_ROWS - 2 - latency;
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    localparam int MAX_PATTERNS = 4096;
    localparam int MAX_STIMULI  = 16384;
    localparam int MAX_ACTIONS  = 2048;
    localparam int MAX_ACCEPTS  = 4096;
    localparam int MAX_CLUSTERS = 65536;

    localparam logic [7:0] STIM_PATTERN    = 8'd1;
    localparam logic [7:0] STIM_ACCEPT     = 8'd2;
    localparam logic [7:0] STIM_COMMAND    = 8'd3;
    localparam logic [7:0] STIM_EDGE       = 8'd4;
    localparam logic [7:0] STIM_BACKGROUND = 8'd5;

    localparam logic [31:0] ACT_SPI           = 32'd1;
    localparam logic [31:0] ACT_SPI_PAD_RESET = 32'd2;
    localparam logic [31:0] ACT_PAD_RESET     = 32'd3;
    localparam logic [31:0] ACT_CLOCK_STOP    = 32'd4;
    localparam logic [31:0] ACT_WAIT_CLOCKS   = 32'd5;
    localparam logic [31:0] ACT_RCLK_STOP     = 32'd6;
    localparam logic [31:0] ACT_WAIT_RCLK     = 32'd7;
    localparam logic [31:0] ACT_DELAY         = 32'd8;
    localparam logic [31:0] ACT_RCLK_PERIOD   = 32'd9;
    localparam logic [31:0] ACT_EXPECT_IDLE   = 32'd10;
    localparam logic [31:0] ACT_DRAIN         = 32'd11;
    localparam logic [31:0] ACT_END           = 32'd12;
    localparam logic [31:0] ACT_AFE_CHECK     = 32'd13;
    localparam logic [31:0] ACT_MARK          = 32'd14;
    localparam logic [31:0] NO_CROSSING       = 32'hFFFF_FFFF;

    // Accept classes
    localparam int CLASS_DROP      = 0;
    localparam int CLASS_LOST      = 1;
    localparam int CLASS_L0ID_FREE = 2;
    localparam int CLASS_BCID_FREE = 3;
    localparam int CLASS_DUPLICATE = 4;
    localparam int CLASS_WINDOW_OK = 5;

    // Run requirements
    localparam int NEED_FIGURES     = 0;
    localparam int NEED_LOST        = 1;
    localparam int NEED_QUEUE_FULL  = 2;
    localparam int NEED_EXPIRED     = 3;
    localparam int NEED_NOT_WRITTEN = 4;
    localparam int NEED_DROP        = 5;
    localparam int NEED_RESEND      = 6;
    localparam int NEED_RESET_GROUP = 7;

    // Register map
    localparam logic [6:0]  REG_RESET_CONTROL = 7'h01;
    localparam logic [6:0]  REG_LATENCY       = 7'h02;
    localparam logic [23:0] MISO_IDLE_ZEROS   = 24'hFF_FFFF;   // MISO bits that are 0 with read-valid clear

endpackage
