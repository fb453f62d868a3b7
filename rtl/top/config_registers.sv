// ============================================================================
// config_registers.sv : chip registers and slice configuration bus
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

module config_registers (
    input  logic        cclk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SPI requests
    input  logic        spi_csn,
    input  logic        request,
    input  logic [23:0] request_word,
    input  logic        request_overrun,
    output logic        acknowledge,
    output logic        read_valid,
    output logic [15:0] read_data,

    // Chip registers
    output logic [`NAGARA_ROW_BITS-1:0] latency,
    output logic        core_reset_bit,
    output logic        bclk_reset_bit,
    output logic        rclk_reset_bit,
    input  logic [4:0]  queue_level,
    input  logic [2:0]  lost_count,
    input  logic        event_written,

    // Slice configuration bus
    output logic [5:0]  cfg_address,
    output logic [15:0] cfg_write_data,
    output logic        cfg_write,
    output logic        cfg_read,
    input  logic [15:0] cfg_read_data,
    input  logic        cfg_ack
);

    localparam logic [15:0] CHIP_ID         = 16'h4E53;
    localparam logic [`NAGARA_ROW_BITS-1:0] LATENCY_RESET = 100;
    localparam logic [`NAGARA_ROW_BITS-1:0] LATENCY_MIN   = 8;
`ifdef NAGARA_LONG
    localparam logic [`NAGARA_ROW_BITS-1:0] LATENCY_MAX   = 992;
`else
    localparam logic [`NAGARA_ROW_BITS-1:0] LATENCY_MAX   = 480;
`endif

    localparam logic [6:0]  ADDR_CHIP_ID    = 7'h00;
    localparam logic [6:0]  ADDR_RESET      = 7'h01;
    localparam logic [6:0]  ADDR_LATENCY    = 7'h02;
    localparam logic [6:0]  ADDR_STATUS     = 7'h03;
    localparam logic [6:0]  ADDR_EVENTS     = 7'h04;

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        SLICE_WAIT
    } state_t;

    // ------------------------------------------------------------------------
    // Request synchronizers
    // ------------------------------------------------------------------------

    logic request_cclk;
    logic csn_cclk;
    logic pending;

    sync_2ff u_request_sync (
        .clk   (cclk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_cclk)
    );

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_csn_sync (
        .clk   (cclk),
        .rst_n (rst_n),
        .d     (spi_csn),
        .q     (csn_cclk)
    );

    assign pending = request_cclk ^ acknowledge;

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    state_t      state;
    logic        command_write;
    logic [6:0]  command_address;
    logic [15:0] command_data;
    logic        command_overrun;
    logic        slice_ack;
    logic [15:0] slice_read_data;
    logic [15:0] top_read_data;
    logic [15:0] events_low;
    logic [2:0]  reset_active;
    logic [3:0]  reset_count [3];

    always_comb begin
        case (command_address)
            ADDR_CHIP_ID: top_read_data = CHIP_ID;
            ADDR_RESET:   top_read_data = {13'd0, reset_active};
            ADDR_LATENCY: top_read_data = {{(16-`NAGARA_ROW_BITS){1'b0}}, latency};
            ADDR_STATUS:  top_read_data = {3'd0, queue_level, 5'd0, lost_count};
            ADDR_EVENTS:  top_read_data = events_low;
            default:      top_read_data = 16'h0000;
        endcase
    end

    // Slice answers are registered once here, after the OR over the slices
    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            slice_ack       <= 1'b0;
            slice_read_data <= '0;
        end else begin
            slice_ack       <= cfg_ack;
            slice_read_data <= cfg_read_data;
        end
    end

    // The request word is taken only once spi_csn is high again, because a
    // 25th bit may still mark the frame as overrun. A slice access cannot
    // meet a core reset: the reset bit is written by an earlier frame and
    // lasts 16 cycles, far less than the next frame.
    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            read_valid  <= 1'b0;
            cfg_write   <= 1'b0;
            cfg_read    <= 1'b0;
        end else begin
            cfg_write <= 1'b0;
            cfg_read  <= 1'b0;

            case (state)
                IDLE: begin
                    if (pending && csn_cclk) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    if (command_overrun) begin
                        acknowledge <= ~acknowledge;
                        state       <= IDLE;
                    end else if (command_address[6]) begin
                        cfg_write <= command_write;
                        cfg_read  <= ~command_write;
                        state     <= SLICE_WAIT;
                    end else begin
                        read_valid  <= ~command_write;
                        acknowledge <= ~acknowledge;
                        state       <= IDLE;
                    end
                end

                default: begin
                    if (slice_ack) begin
                        read_valid  <= ~command_write;
                        acknowledge <= ~acknowledge;
                        state       <= IDLE;
                    end
                end
            endcase
        end
    end

    // Register gate enables
    logic command_load;
    logic slice_access;
    logic top_access;
    logic slice_done;

    assign command_load = (state == IDLE) & pending & csn_cclk;
    assign slice_access = (state == DECODE) & ~command_overrun & command_address[6];
    assign top_access   = (state == DECODE) & ~command_overrun & ~command_address[6];
    assign slice_done   = (state != IDLE) & (state != DECODE) & slice_ack;

    // Command gate
    logic command_clk;

    clock_gate u_command_gate (
        .clk         (cclk),
        .enable      (command_load),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_write   <= 1'b0;
            command_address <= '0;
            command_data    <= '0;
            command_overrun <= 1'b0;
        end else begin
            command_write   <= request_word[23];
            command_address <= request_word[22:16];
            command_data    <= request_word[15:0];
            command_overrun <= request_overrun;
        end
    end

    // Slice bus gate
    logic cfg_bus_clk;

    clock_gate u_cfg_bus_gate (
        .clk         (cclk),
        .enable      (slice_access),
        .test_enable (scan_en),
        .gated_clk   (cfg_bus_clk)
    );

    always_ff @(posedge cfg_bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_address    <= '0;
            cfg_write_data <= '0;
        end else begin
            cfg_address    <= command_address[5:0];
            cfg_write_data <= command_data;
        end
    end

    // Latency stays on the free clock. Its reset value is not zero, and in a
    // simulation that starts with the reset tree already low a gated register
    // gets no edge to take it.
    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            latency <= LATENCY_RESET;
        end else if (top_access && command_write && (command_address == ADDR_LATENCY)) begin
            if (command_data < {{(16-`NAGARA_ROW_BITS){1'b0}}, LATENCY_MIN}) begin
                latency <= LATENCY_MIN;
            end else if (command_data > {{(16-`NAGARA_ROW_BITS){1'b0}}, LATENCY_MAX}) begin
                latency <= LATENCY_MAX;
            end else begin
                latency <= command_data[`NAGARA_ROW_BITS-1:0];
            end
        end
    end

    // Read data gate
    logic read_data_clk;

    clock_gate u_read_data_gate (
        .clk         (cclk),
        .enable      ((top_access || slice_done) && !command_write),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (state == DECODE) begin
            read_data <= top_read_data;
        end else begin
            read_data <= slice_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Domain reset bits
    // ------------------------------------------------------------------------

    // Each bit written as 1 stays high for exactly 16 cclk cycles
    logic reset_write;

    assign reset_write = (state == DECODE) & ~command_overrun & command_write
                         & (command_address == ADDR_RESET);

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            reset_active   <= '0;
            reset_count[0] <= '0;
            reset_count[1] <= '0;
            reset_count[2] <= '0;
        end else begin
            for (int i = 0; i < 3; i++) begin
                if (reset_write && command_data[i]) begin
                    reset_active[i] <= 1'b1;
                    reset_count[i]  <= '0;
                end else if (reset_active[i]) begin
                    reset_count[i] <= reset_count[i] + 4'd1;
                    if (reset_count[i] == 4'd15) begin
                        reset_active[i] <= 1'b0;
                    end
                end
            end
        end
    end

    assign core_reset_bit = reset_active[0];
    assign bclk_reset_bit = reset_active[1];
    assign rclk_reset_bit = reset_active[2];

    // ------------------------------------------------------------------------
    // Event counter
    // ------------------------------------------------------------------------

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            events_low <= '0;
        end else if (event_written) begin
            events_low <= events_low + 16'd1;
        end
    end

endmodule
