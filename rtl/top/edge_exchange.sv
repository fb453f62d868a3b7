// ============================================================================
// edge_exchange.sv : neighbor chip edge hits and edge ring
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

module edge_exchange (
    input  logic        cclk,
    input  logic        cclk_rst_n,          // cclk core tree
    input  logic        bclk,
    input  logic        bclk_rst_n,          // bclk pad tree
    input  logic        scan_en,
    input  logic [3:0]  slice_west_out,      // slice 0 edge_west_out
    input  logic [3:0]  slice_east_out,      // slice 3 edge_east_out
    input  logic [3:0]  west_in,             // from the pad
    input  logic [3:0]  east_in,             // from the pad
    output logic [3:0]  west_out,            // to the pad, straight from a bclk register
    output logic [3:0]  east_out,            // to the pad, straight from a bclk register
    input  logic        ring_sample,         // ring commands from the sequencer
    input  logic        ring_write,
    input  logic        ring_read,
    input  logic [`NAGARA_ROW_BITS-1:0] ring_row,
    input  logic [1:0]  ring_window_row,
    output logic [12:0] nbr_west,            // to slice 0 nbr_west_in, bit 12 is 0
    output logic [12:0] nbr_east             // to slice 3 nbr_east_in, bit 12 is 0
);

    // ------------------------------------------------------------------------
    // bclk pad registers
    // ------------------------------------------------------------------------
    // These sit on the pad tree. They hold no state of their own, and a bclk
    // domain reset must not cut the stream to the neighbors or the edge ring.
    logic [3:0] west_in_pad;
    logic [3:0] east_in_pad;

    always_ff @(posedge bclk or negedge bclk_rst_n) begin
        if (!bclk_rst_n) begin
            west_out    <= 4'd0;
            east_out    <= 4'd0;
            west_in_pad <= 4'd0;
            east_in_pad <= 4'd0;
        end else begin
            west_out    <= slice_west_out;
            east_out    <= slice_east_out;
            west_in_pad <= west_in;
            east_in_pad <= east_in;
        end
    end

    // ------------------------------------------------------------------------
    // Ring command registers
    // ------------------------------------------------------------------------
    logic       sample_q;
    logic       sample_late;
    logic       write_q;
    logic       read_q;
    logic [`NAGARA_ROW_BITS-1:0] address_q;
    logic [1:0] window_row_q;

    // The edge ring lags the slice rings by two crossings, so the write that
    // comes with slice row t+2 stores edge row t.
    always_ff @(posedge cclk or negedge cclk_rst_n) begin
        if (!cclk_rst_n) begin
            sample_q     <= 1'b0;
            sample_late  <= 1'b0;
            write_q      <= 1'b0;
            read_q       <= 1'b0;
            address_q    <= '0;
            window_row_q <= 2'd0;
        end else begin
            sample_q     <= ring_sample;
            sample_late  <= sample_q;
            write_q      <= ring_write;
            read_q       <= ring_read;
            address_q    <= ring_write ? ring_row - `NAGARA_ROW_BITS'd2 : ring_row;
            window_row_q <= ring_window_row;
        end
    end

    // ------------------------------------------------------------------------
    // Edge row assembly
    // ------------------------------------------------------------------------
    // sample_late marks slot 2 of crossing t. At its end the input pads still
    // hold crossing t-3, and the row waits for its write in slot 1 of t+1.
    // The chip's own outgoing nibbles are already in the slice rings, and no
    // window reads them here, so their bits of the row are written as zero.
    logic [3:0]  west_in_row;
    logic [3:0]  east_in_row;
    logic [15:0] edge_row;

    // Edge row gate
    logic edge_row_clk;

    clock_gate u_edge_row_gate (
        .clk         (cclk),
        .enable      (sample_late),
        .test_enable (scan_en),
        .gated_clk   (edge_row_clk)
    );

    always_ff @(posedge edge_row_clk or negedge cclk_rst_n) begin
        if (!cclk_rst_n) begin
            west_in_row <= 4'd0;
            east_in_row <= 4'd0;
        end else begin
            west_in_row <= west_in_pad;
            east_in_row <= east_in_pad;
        end
    end

    assign edge_row = {4'd0, east_in_row, 4'd0, west_in_row};

    // ------------------------------------------------------------------------
    // Edge ring
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    edge_ram u_edge_ram (
        .clk        (cclk),
        .rst_n      (cclk_rst_n),
        .write      (write_q),
        .read       (read_q),
        .address    (address_q),
        .write_data (edge_row),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------------
    // Window rows
    // ------------------------------------------------------------------------
    // Same read pipeline as a slice: command register, SRAM, capture register,
    // then the window row at the end of read + 3.
    logic       read_stage_2;
    logic       read_stage_3;
    logic [1:0] window_row_stage_2;
    logic [1:0] window_row_stage_3;
    logic       publish_stage_4;
    logic       publish_stage_5;
    logic [3:0] west_rows [3];
    logic [3:0] east_rows [3];

    always_ff @(posedge cclk or negedge cclk_rst_n) begin
        if (!cclk_rst_n) begin
            read_stage_2       <= 1'b0;
            read_stage_3       <= 1'b0;
            window_row_stage_2 <= 2'd0;
            window_row_stage_3 <= 2'd0;
            publish_stage_4    <= 1'b0;
            publish_stage_5    <= 1'b0;
        end else begin
            read_stage_2       <= read_q;
            read_stage_3       <= read_stage_2;
            window_row_stage_2 <= window_row_q;
            window_row_stage_3 <= window_row_stage_2;
            publish_stage_4    <= read_stage_3 && (window_row_stage_3 == 2'd2);
            publish_stage_5    <= publish_stage_4;
        end
    end

    // The window rows load under an enable, not a clock gate, because their
    // data come from the read capture, which has no reset. Only an enable in
    // the data path lets the mutant proofs show that harmless.
    always_ff @(posedge cclk or negedge cclk_rst_n) begin
        if (!cclk_rst_n) begin
            for (int row = 0; row < 3; row++) begin
                west_rows[row] <= 4'd0;
                east_rows[row] <= 4'd0;
            end
        end else if (read_stage_3) begin
            for (int row = 0; row < 3; row++) begin
                if (window_row_stage_3 == 2'(row)) begin
                    west_rows[row] <= read_data[3:0];
                    east_rows[row] <= read_data[11:8];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Neighbor window bits
    // ------------------------------------------------------------------------
    // Published at the end of last read + 5, so they are stable from last
    // read + 6 and change no earlier than the next window's last read + 6.
    logic [11:0] west_window;
    logic [11:0] east_window;

    // Window bits gate
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (cclk),
        .enable      (publish_stage_5),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge cclk_rst_n) begin
        if (!cclk_rst_n) begin
            west_window <= 12'd0;
            east_window <= 12'd0;
        end else begin
            west_window <= {west_rows[2], west_rows[1], west_rows[0]};
            east_window <= {east_rows[2], east_rows[1], east_rows[0]};
        end
    end

    assign nbr_west = {1'b0, west_window};
    assign nbr_east = {1'b0, east_window};

endmodule
