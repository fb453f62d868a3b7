// ============================================================================
// spi_port.sv : SPI mode 0 frame logic in the sck domain
// ============================================================================
module spi_port (
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        spi_sck,
    input  logic        spi_csn,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // Request to cclk, held while request and acknowledge differ
    output logic        request,
    output logic [23:0] request_word,
    output logic        request_overrun,
    input  logic        acknowledge,
    input  logic        read_valid,
    input  logic [15:0] read_data
);

    // Only sck edges inside a frame clock this logic. Persistent state is on
    // the pad reset alone, and frame state is also cleared while spi_csn is high.

    logic frame_rst_n;

    assign frame_rst_n = rst_n & ~spi_csn;

    // ------------------------------------------------------------------------
    // Frame guard
    // ------------------------------------------------------------------------

    // Cleared by the pad reset and set by the next falling edge of spi_csn,
    // so the frame that was open when the pad reset ended is never taken and
    // the first frame after it is. This is the one flop clocked by spi_csn.
    // In test mode it takes spi_sck instead and shifts on its falling edge,
    // among the falling-edge flops at the head of scan chain 7.
    logic frame_clock;
    logic frame_clean;

    test_mux u_frame_clock_mux (
        .test_mode  (test_mode),
        .functional (spi_csn),
        .test       (spi_sck),
        .out        (frame_clock)
    );

    always_ff @(negedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            frame_clean <= 1'b0;
        end else begin
            frame_clean <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge synchronizer
    // ------------------------------------------------------------------------

    // The first two rising edges of a frame bring the acknowledge across, and
    // MISO sends zeros meanwhile.
    logic acknowledge_sck;
    logic busy_now;

    sync_2ff u_acknowledge_sync (
        .clk   (spi_sck),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sck)
    );

    assign busy_now = request ^ acknowledge_sck;

    // ------------------------------------------------------------------------
    // MOSI shift and request
    // ------------------------------------------------------------------------

    logic [4:0]  bit_count;
    logic [22:0] shift_in;
    logic        frame_busy;
    logic        frame_taken;
    logic        take_frame;

    assign take_frame = (bit_count == 5'd23) & frame_clean & ~frame_busy;

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count   <= '0;
            shift_in    <= '0;
            frame_busy  <= 1'b0;
            frame_taken <= 1'b0;
        end else begin
            shift_in <= {shift_in[21:0], spi_mosi};
            if (bit_count != 5'd25) begin
                bit_count <= bit_count + 5'd1;
            end
            if (bit_count == 5'd2) begin
                frame_busy <= busy_now;
            end
            if (take_frame) begin
                frame_taken <= 1'b1;
            end
        end
    end

    // A 25th bit marks the taken frame as overrun. The cclk side waits for
    // spi_csn high before it acts, so it sees the final flag.
    always_ff @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            request_overrun <= 1'b0;
        end else if (take_frame) begin
            request_overrun <= 1'b0;
        end else if ((bit_count == 5'd24) && frame_taken) begin
            request_overrun <= 1'b1;
        end
    end

    // Request word gate
    logic request_clk;

    clock_gate u_request_gate (
        .clk         (spi_sck),
        .enable      (take_frame),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request      <= 1'b0;
            request_word <= '0;
        end else begin
            request      <= ~request;
            request_word <= {shift_in, spi_mosi};
        end
    end

    // ------------------------------------------------------------------------
    // MISO on the falling edge
    // ------------------------------------------------------------------------

    // Bit 23 is the reset value. Read data is sampled only in a frame that is
    // not busy, when the cclk side holds it still, and sent only while read
    // valid is set, so that a completed write leaves bits 15:0 at 0.
    logic [4:0] fall_count;
    logic [3:0] data_index;
    logic       miso_next;

    assign data_index = 4'(5'd22 - fall_count);

    always_comb begin
        miso_next = 1'b0;
        if (fall_count == 5'd1) begin
            miso_next = busy_now;
        end else if (fall_count == 5'd2) begin
            miso_next = ~frame_busy & read_valid;
        end else if ((fall_count >= 5'd7) && (fall_count <= 5'd22)) begin
            miso_next = ~frame_busy & read_valid & read_data[data_index];
        end
    end

    always_ff @(negedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            fall_count <= '0;
            spi_miso   <= 1'b0;
        end else begin
            if (fall_count != 5'd31) begin
                fall_count <= fall_count + 5'd1;
            end
            spi_miso <= miso_next;
        end
    end

endmodule
