// ============================================================================
// window_buffer.sv : ping-pong trigger windows and their schedule
// ============================================================================
module window_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // read commands from the slice input registers
    input  logic             read,
    input  logic [1:0]       window_row,
    input  logic             window_select,
    output logic             win_free,

    // ring rows from the capture registers
    input  logic [63:0]      read_high,
    input  logic [63:0]      read_low,

    // neighbor window bits
    input  logic [11:0]      nbr_west_in,
    input  logic [11:0]      nbr_east_in,
    output logic [11:0]      nbr_west_window,
    output logic [11:0]      nbr_east_window,

    // seed carry, newest window
    output logic [3:0]       window_timer,
    output logic [63:0]      newest_low,
    output logic [63:0]      newest_high,
    output logic [1:0]       newest_west_low,
    output logic             newest_west_high,
    output logic [1:0]       newest_east_low,
    output logic [1:0]       newest_east_high,
    input  logic             carry_from_west,
    input  logic             carry_from_east,

    // cluster finder
    output logic [1:0]       window_ready,
    input  logic             finder_select,
    input  logic             finder_release,
    output logic [65:0]      finder_low,
    output logic [2:0][65:0] finder_high,
    output logic             finder_west_low,
    output logic             finder_carry_from_west,
    output logic             finder_carry_from_east
);

    // ========================================================================
    // Window schedule
    // ========================================================================

    // The timer reads n during cycle L+n, where L is the cycle of the last
    // ring read of a window at the sequencer. The steps below, and those of
    // the seed carry, are fixed so that all four slices take them together.
    //   L+1   last read command in the input register
    //   L+3   row 2 written into the buffer
    //   L+4   seed carry loads the terms of the runs at strips 0 and 63
    //   L+5   neighbor window outputs load, they change at L+6
    //   L+6   neighbor window inputs sampled at the end of the cycle
    //   L+7   carry chains start from the chip edges
    //   L+13  seed chains settled in every slice
    //   L+14  chip edge chains settled, window ready for the finder
    // The last reads of two windows are at least 15 cycles apart, so one
    // timer serves both buffers.
    localparam logic [3:0] WINDOW_OUT_LOAD = 4'd5;
    localparam logic [3:0] NEIGHBOR_SAMPLE = 4'd6;
    localparam logic [3:0] CARRY_LATCH     = 4'd14;

    logic [3:0] timer;
    logic       newest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer  <= '0;
            newest <= 1'b0;
        end else if (read && window_row == 2'd2) begin
            timer  <= 4'd2;
            newest <= window_select;
        end else if (timer == CARRY_LATCH) begin
            timer <= '0;
        end else if (timer != '0) begin
            timer <= timer + 4'd1;
        end
    end

    assign window_timer = timer;

    // Ring read pipeline: the row is in the capture register two cycles
    // after its command is in the input register
    logic       fill_d1;
    logic       fill_d2;
    logic [1:0] row_d1;
    logic [1:0] row_d2;
    logic       select_d1;
    logic       select_d2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_d1   <= 1'b0;
            fill_d2   <= 1'b0;
            row_d1    <= '0;
            row_d2    <= '0;
            select_d1 <= 1'b0;
            select_d2 <= 1'b0;
        end else begin
            fill_d1   <= read & (window_row != 2'd3);
            fill_d2   <= fill_d1;
            row_d1    <= window_row;
            row_d2    <= row_d1;
            select_d1 <= window_select;
            select_d2 <= select_d1;
        end
    end

    // ========================================================================
    // Buffers
    // ========================================================================

    // Lows are kept as the OR over the rows, highs row by row. The lows of
    // strips 0, 1, 62 and 63 are also kept per row for the neighbor ports.
    logic [1:0][63:0]      low_any;
    logic [1:0][2:0][63:0] high_row;
    logic [1:0][2:0][3:0]  edge_low_row;
    logic [1:0][2:0][1:0]  west_low_row;
    logic [1:0][2:0]       west_high_row;
    logic [1:0][11:0]      east_bits;
    logic [1:0]            carry_west;
    logic [1:0]            carry_east;

    // Buffer write strobes, one per window and row
    logic [1:0]      window_fill;
    logic [1:0][2:0] row_fill;

    always_comb begin
        for (int window = 0; window < 2; window++) begin
            window_fill[window] = fill_d2 & (select_d2 == 1'(window));
            for (int row = 0; row < 3; row++) begin
                row_fill[window][row] = window_fill[window] & (row_d2 == 2'(row));
            end
        end
    end

    for (genvar window = 0; window < 2; window++) begin : g_window
        logic            low_clk;
        logic [2:0]      row_clk;

        // Lows of the window
        clock_gate u_low_gate (
            .clk         (clk),
            .enable      (window_fill[window] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (low_clk)
        );

        always_ff @(posedge low_clk or negedge rst_n) begin
            if (!rst_n) begin
                low_any[window] <= '0;
            end else if (row_d2 == 2'd0) begin
                low_any[window] <= read_low;
            end else begin
                low_any[window] <= low_any[window] | read_low;
            end
        end

        // Highs and edge lows of each row
        for (genvar row = 0; row < 3; row++) begin : g_row
            clock_gate u_row_gate (
                .clk         (clk),
                .enable      (row_fill[window][row] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (row_clk[row])
            );

            always_ff @(posedge row_clk[row] or negedge rst_n) begin
                if (!rst_n) begin
                    high_row[window][row]     <= '0;
                    edge_low_row[window][row] <= '0;
                end else begin
                    high_row[window][row]     <= read_high;
                    edge_low_row[window][row] <= {read_low[63], read_low[62], read_low[1], read_low[0]};
                end
            end
        end
    end

    // Neighbor strips, sampled once per window. The west high bit of
    // strip -2 is never needed: a run that covers strip -2 is reported anyway.
    logic [1:0] neighbor_sample;

    always_comb begin
        for (int window = 0; window < 2; window++) begin
            neighbor_sample[window] = (timer == NEIGHBOR_SAMPLE) & (newest == 1'(window));
        end
    end

    for (genvar window = 0; window < 2; window++) begin : g_neighbor
        logic sample_clk;

        clock_gate u_sample_gate (
            .clk         (clk),
            .enable      (neighbor_sample[window] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (sample_clk)
        );

        always_ff @(posedge sample_clk or negedge rst_n) begin
            if (!rst_n) begin
                west_low_row[window]  <= '0;
                west_high_row[window] <= '0;
                east_bits[window]     <= '0;
            end else begin
                for (int row = 0; row < 3; row++) begin
                    west_low_row[window][row]  <= {nbr_west_in[4*row+2], nbr_west_in[4*row]};
                    west_high_row[window][row] <= nbr_west_in[4*row+1];
                end
                east_bits[window] <= nbr_east_in;
            end
        end
    end

    // Settled seed carries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_west <= '0;
            carry_east <= '0;
        end else if (timer == CARRY_LATCH) begin
            carry_west[newest] <= carry_from_west;
            carry_east[newest] <= carry_from_east;
        end
    end

    // ========================================================================
    // Buffer state
    // ========================================================================
    logic [1:0] busy;
    logic       last_started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= '0;
            window_ready <= '0;
            last_started <= 1'b1;
            win_free     <= 1'b1;
        end else begin
            if (read && window_row == 2'd0) begin
                busy[window_select] <= 1'b1;
                last_started        <= window_select;
            end
            if (timer == CARRY_LATCH) begin
                window_ready[newest] <= 1'b1;
            end
            if (finder_release) begin
                busy[finder_select]         <= 1'b0;
                window_ready[finder_select] <= 1'b0;
            end
            win_free <= ~busy[~last_started];
        end
    end

    // ========================================================================
    // Neighbor window outputs
    // ========================================================================

    // Row nibble {high s1, low s1, high s0, low s0}, s0 at the edge
    logic window_out_clk;

    clock_gate u_window_out_gate (
        .clk         (clk),
        .enable      ((timer == WINDOW_OUT_LOAD) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_out_clk)
    );

    always_ff @(posedge window_out_clk or negedge rst_n) begin
        if (!rst_n) begin
            nbr_west_window <= '0;
            nbr_east_window <= '0;
        end else begin
            for (int row = 0; row < 3; row++) begin
                nbr_west_window[4*row+:4] <= {high_row[newest][row][1], edge_low_row[newest][row][1],
                                              high_row[newest][row][0], edge_low_row[newest][row][0]};
                nbr_east_window[4*row+:4] <= {high_row[newest][row][62], edge_low_row[newest][row][2],
                                              high_row[newest][row][63], edge_low_row[newest][row][3]};
            end
        end
    end

    // ========================================================================
    // Read ports
    // ========================================================================
    logic [2:0][1:0] newest_west;
    logic [2:0][1:0] finder_west;
    logic [11:0]     finder_east;

    assign newest_west = west_low_row[newest];
    assign finder_west = west_low_row[finder_select];
    assign finder_east = east_bits[finder_select];

    // Newest window for the seed carry
    assign newest_low       = low_any[newest];
    assign newest_high      = high_row[newest][0] | high_row[newest][1] | high_row[newest][2];
    assign newest_west_low  = newest_west[0] | newest_west[1] | newest_west[2];
    assign newest_west_high = |west_high_row[newest];
    assign newest_east_low  = {east_bits[newest][10] | east_bits[newest][6] | east_bits[newest][2],
                               east_bits[newest][8] | east_bits[newest][4] | east_bits[newest][0]};
    assign newest_east_high = {east_bits[newest][11] | east_bits[newest][7] | east_bits[newest][3],
                               east_bits[newest][9] | east_bits[newest][5] | east_bits[newest][1]};

    // Window taken by the finder, strips 64 and 65 from the east neighbor
    always_comb begin
        finder_low = {finder_east[10] | finder_east[6] | finder_east[2],
                      finder_east[8] | finder_east[4] | finder_east[0],
                      low_any[finder_select]};
        for (int row = 0; row < 3; row++) begin
            finder_high[row] = {finder_east[4*row+3], finder_east[4*row+1], high_row[finder_select][row]};
        end
    end

    assign finder_west_low        = finder_west[0][0] | finder_west[1][0] | finder_west[2][0];
    assign finder_carry_from_west = carry_west[finder_select];
    assign finder_carry_from_east = carry_east[finder_select];

endmodule
