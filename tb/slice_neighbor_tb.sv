// ============================================================================
// slice_neighbor_tb.sv : slice testbench of the neighbor window outputs
// ============================================================================
`ifdef NAGARA_LONG
`define NEIGHBOR_SLICE nagara_slice_long
`define NEIGHBOR_ROW_BITS 10
`else
`define NEIGHBOR_SLICE nagara_slice
`define NEIGHBOR_ROW_BITS 9
`endif

module slice_neighbor_tb;

    localparam int WINDOWS      = 24;
    localparam int MASK_WINDOW  = 12;
    localparam int CROSSINGS    = 256;
    localparam int CYCLE_LIMIT  = 4000;
    localparam int RESET_CYCLES = 8;

    // ========================================================================
    // Design
    // ========================================================================
    logic        cclk;
    logic        rst_n;
    logic        cfg_rst_n;
    logic [63:0] hit_high;
    logic [63:0] hit_low;
    logic        afe_clk;
    logic [7:0]  afe_threshold_high;
    logic [7:0]  afe_threshold_low;
    logic        ring_sample;
    logic        ring_write;
    logic        ring_read;
    logic [`NEIGHBOR_ROW_BITS-1:0] ring_row;
    logic [1:0]  ring_window_row;
    logic        ring_window_select;
    logic        win_free;
    logic [5:0]  cfg_address;
    logic [15:0] cfg_write_data;
    logic        cfg_write;
    logic        cfg_read;
    logic [15:0] cfg_read_data;
    logic        cfg_ack;
    logic [15:0] clu_data;
    logic        clu_valid;
    logic        clu_last;
    logic        clu_ready;
    logic [12:0] nbr_west_in;
    logic [12:0] nbr_east_in;
    logic [12:0] nbr_west_out;
    logic [12:0] nbr_east_out;
    logic [3:0]  edge_west_out;
    logic [3:0]  edge_east_out;
    logic        scan_out;

    `NEIGHBOR_SLICE dut (
        .cclk               (cclk),
        .rst_n              (rst_n),
        .cfg_rst_n          (cfg_rst_n),
        .slice_id           (2'd0),
        .hit_high           (hit_high),
        .hit_low            (hit_low),
        .afe_clk            (afe_clk),
        .afe_threshold_high (afe_threshold_high),
        .afe_threshold_low  (afe_threshold_low),
        .ring_sample        (ring_sample),
        .ring_write         (ring_write),
        .ring_read          (ring_read),
        .ring_row           (ring_row),
        .ring_window_row    (ring_window_row),
        .ring_window_select (ring_window_select),
        .win_free           (win_free),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_write          (cfg_write),
        .cfg_read           (cfg_read),
        .cfg_read_data      (cfg_read_data),
        .cfg_ack            (cfg_ack),
        .clu_data           (clu_data),
        .clu_valid          (clu_valid),
        .clu_last           (clu_last),
        .clu_ready          (clu_ready),
        .nbr_west_in        (nbr_west_in),
        .nbr_east_in        (nbr_east_in),
        .nbr_west_out       (nbr_west_out),
        .nbr_east_out       (nbr_east_out),
        .edge_west_out      (edge_west_out),
        .edge_east_out      (edge_east_out),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (1'b0),
        .scan_out           (scan_out)
    );

    // ========================================================================
    // Clock
    // ========================================================================
    real period_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.316;
        cclk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            cclk = ~cclk;
        end
    end

    // ========================================================================
    // Stimulus and expected values
    // ========================================================================

    // From MASK_WINDOW on, the high bit of strip 1 and the low bit of strip 2 are masked
    localparam logic [15:0] MASK_HIGH_WORD = 16'h0002;
    localparam logic [15:0] MASK_LOW_WORD  = 16'h0004;

    logic [63:0] raw_high    [CROSSINGS];
    logic [63:0] raw_low     [CROSSINGS];
    logic [63:0] masked_high [CROSSINGS];
    logic [63:0] masked_low  [CROSSINGS];

    int          window_base       [WINDOWS];
    int          window_last       [WINDOWS];
    logic [11:0] window_west       [WINDOWS];
    logic [11:0] window_east       [WINDOWS];
    logic        window_first_low  [WINDOWS];
    logic        window_seed       [WINDOWS];
    logic        window_full       [WINDOWS];
    int          windows_read;

    logic        east_carry [CYCLE_LIMIT];

    int          mask_crossing;
    int          cycle;
    int          errors;
    int          checked;
    int          carry_high_cycles;
    int          west_high_seen [2][6];

    function automatic logic [3:0] nibble(logic [63:0] high, logic [63:0] low, int edge_strip, int next_strip);
        return {high[next_strip], low[next_strip], high[edge_strip], low[edge_strip]};
    endfunction

    // Window rows are crossings 4w+4 to 4w+6
    function automatic int window_of(int crossing);
        if (crossing < 4 || crossing % 4 == 3) return -1;
        return crossing / 4 - 1;
    endfunction

    function automatic logic [63:0] sparse();
        return {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
    endfunction

    task automatic build_crossings();
        int run_lengths [11] = '{0, 0, 1, 2, 3, 5, 9, 24, 47, 63, 64};
        int window;
        int length;
        logic [3:0] west_bits;
        logic [3:0] east_bits;
        for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
            window = window_of(crossing);
            length = run_lengths[$urandom_range(10)];
            raw_low[crossing]  = (length == 64 ? '1 : (64'd1 << length) - 64'd1) | sparse();
            raw_high[crossing] = sparse() | sparse();
            west_bits = 4'($urandom);
            east_bits = 4'($urandom);

            // Edge bits all set or all clear in the first four windows
            if (window == 0 || window == 3) begin
                west_bits = 4'hf;
                east_bits = 4'hf;
            end else if (window == 1 || window == 2) begin
                west_bits = 4'h0;
                east_bits = 4'h0;
            end

            // Runs over the whole slice, seedless or with one seed at strip 40
            if (window >= 4 && window < 8) begin
                raw_low[crossing]  = (crossing % 4 == 0) ? '1 : sparse();
                raw_high[crossing] = (window >= 6 && crossing % 4 == 1) ? 64'd1 << 40 : '0;
                west_bits = (crossing % 4 == 0) ? 4'b0101 : west_bits & 4'b0101;
                east_bits = (crossing % 4 == 0) ? 4'b0101 : east_bits & 4'b0101;
            end
            {raw_high[crossing][1], raw_low[crossing][1], raw_high[crossing][0], raw_low[crossing][0]} = west_bits;
            {raw_high[crossing][62], raw_low[crossing][62], raw_high[crossing][63], raw_low[crossing][63]} = east_bits;
            if (crossing >= mask_crossing) begin
                masked_high[crossing] = raw_high[crossing] & ~{48'd0, MASK_HIGH_WORD};
                masked_low[crossing]  = raw_low[crossing] & ~{48'd0, MASK_LOW_WORD};
            end else begin
                masked_high[crossing] = raw_high[crossing];
                masked_low[crossing]  = raw_low[crossing];
            end
        end
    endtask

    // Window edge nibbles and the run at strip 0
    task automatic expect_window(int window);
        logic [63:0] low_any;
        logic [63:0] high_any;
        int base;
        base = window_base[window];
        low_any  = '0;
        high_any = '0;
        for (int row = 0; row < 3; row++) begin
            window_west[window][4*row+:4] = nibble(masked_high[base+row], masked_low[base+row], 0, 1);
            window_east[window][4*row+:4] = nibble(masked_high[base+row], masked_low[base+row], 63, 62);
            low_any  |= masked_low[base+row];
            high_any |= masked_high[base+row];
        end
        window_first_low[window] = low_any[0];
        window_full[window]      = &low_any;
        window_seed[window]      = 1'b0;
        for (int strip = 0; strip < 64 && low_any[strip]; strip++) begin
            if (high_any[strip]) window_seed[window] = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected outputs in a cycle
    // ------------------------------------------------------------------------
    // Window bits change at the end of L+5. Bit 12 is registered from the
    // terms of cycle c-1: the run at strip 0 loads at the end of L+4, the
    // window timer reads n in L+n from L+2 to L+14 (odd n for the seed
    // chain), and the east carry input passes one register first.
    function automatic logic [12:0] expected_west(int now);
        logic [11:0] bits;
        logic        first_low;
        logic        seed;
        logic        full;
        logic        seed_phase;
        int          previous;
        bits       = '0;
        first_low  = 1'b0;
        seed       = 1'b0;
        full       = 1'b0;
        seed_phase = 1'b0;
        previous   = now - 1;
        for (int window = 0; window < windows_read; window++) begin
            if (window_last[window] + 6 <= now) bits = window_west[window];
            if (window_last[window] + 5 <= previous) begin
                first_low = window_first_low[window];
                seed      = window_seed[window];
                full      = window_full[window];
            end
            if (previous >= window_last[window] + 2 && previous <= window_last[window] + 14) begin
                seed_phase = 1'((previous - window_last[window]) % 2);
            end
        end
        if (previous < 1) return {1'b0, bits};
        return {first_low & ((seed_phase & seed) | (full & east_carry[previous-1])), bits};
    endfunction

    function automatic logic [11:0] expected_east(int now);
        logic [11:0] bits;
        bits = '0;
        for (int window = 0; window < windows_read; window++) begin
            if (window_last[window] + 6 <= now) bits = window_east[window];
        end
        return bits;
    endfunction

    task automatic error(string reason);
        errors++;
        if (errors <= 10) $display("[%0t] cycle %0d ERROR %s", $realtime, cycle, reason);
    endtask

    task automatic check_outputs();
        logic [12:0] west;
        logic [11:0] east;
        west = expected_west(cycle);
        east = expected_east(cycle);
        checked++;
        if (nbr_west_out !== west) begin
            error($sformatf("nbr_west_out %04h, expected %04h", nbr_west_out, west));
        end
        if (nbr_east_out[11:0] !== east) begin
            error($sformatf("nbr_east_out[11:0] %03h, expected %03h", nbr_east_out[11:0], east));
        end
        if (west[12]) carry_high_cycles++;
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    // Every input changes at the falling edge, so the slice takes a value set
    // in cycle c at the end of cycle c.
    int next_window;
    int read_row;
    int last_read;
    int ready_wait;
    int start;
    int crossing;
    int slot;
    int seed;
    int seedless;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        errors = 0;
        checked = 0;
        carry_high_cycles = 0;
        windows_read = 0;
        for (int buffer = 0; buffer < 2; buffer++) begin
            for (int bit_index = 0; bit_index < 6; bit_index++) west_high_seen[buffer][bit_index] = 0;
        end
        for (int index = 0; index < WINDOWS; index++) window_base[index] = 4 * index + 4;
        mask_crossing = window_base[MASK_WINDOW];
        build_crossings();

        // Reset
        rst_n              = 1'b0;
        cfg_rst_n          = 1'b0;
        hit_high           = '0;
        hit_low            = '0;
        ring_sample        = 1'b0;
        ring_write         = 1'b0;
        ring_read          = 1'b0;
        ring_row           = '0;
        ring_window_row    = '0;
        ring_window_select = 1'b0;
        cfg_address        = '0;
        cfg_write_data     = '0;
        cfg_write          = 1'b0;
        cfg_read           = 1'b0;
        clu_ready          = 1'b0;
        nbr_west_in        = '0;
        nbr_east_in        = '0;
        cycle              = 0;
        for (int index = 0; index < CYCLE_LIMIT; index++) east_carry[index] = 1'b0;
        repeat (RESET_CYCLES) @(negedge cclk);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;

        next_window     = 0;
        read_row   = 0;
        last_read  = -100;
        ready_wait = 0;
        start      = 2;
        forever begin
            @(negedge cclk);
            cycle++;
            if (cycle >= CYCLE_LIMIT) begin
                error($sformatf("watchdog: %0d of %0d windows read", next_window, WINDOWS));
                break;
            end
            check_outputs();
            if (next_window == WINDOWS && cycle > last_read + 20) break;

            // Crossing slots
            crossing = (cycle - start) / 3;
            slot     = (cycle - start) % 3;
            ring_sample = 1'b0;
            ring_write  = 1'b0;
            ring_read   = 1'b0;
            cfg_write   = 1'b0;
            if (cycle >= start && slot == 0) begin
                ring_sample = 1'b1;
                hit_high    = crossing < CROSSINGS ? raw_high[crossing] : '0;
                hit_low     = crossing < CROSSINGS ? raw_low[crossing] : '0;
                if (crossing >= 2) begin
                    ring_write = 1'b1;
                    ring_row   = `NEIGHBOR_ROW_BITS'(crossing - 2);
                end
            end

            // Mask words between the loads of crossings P-1 and P
            if (cycle >= start && crossing == mask_crossing && slot != 0) begin
                cfg_write      = 1'b1;
                cfg_address    = (slot == 1) ? 6'd0 : 6'd4;
                cfg_write_data = (slot == 1) ? MASK_HIGH_WORD : MASK_LOW_WORD;
            end

            // Window reads in slots 1 and 2
            if (cycle >= start && slot != 0 && next_window < WINDOWS) begin
                if (read_row > 0 || (crossing >= window_base[next_window] + 4 && cycle >= last_read + 13 && win_free)) begin
                    ring_read          = 1'b1;
                    ring_row           = `NEIGHBOR_ROW_BITS'(window_base[next_window] + read_row);
                    ring_window_row    = 2'(read_row);
                    ring_window_select = 1'(next_window);
                    read_row++;
                end
                if (read_row == 3) begin
                    window_last[next_window] = cycle;
                    expect_window(next_window);
                    for (int bit_index = 0; bit_index < 6; bit_index++) begin
                        if (window_west[next_window][4*(bit_index/2)+2*(bit_index%2)+1]) begin
                            west_high_seen[next_window%2][bit_index]++;
                        end
                    end
                    windows_read = next_window + 1;
                    last_read    = cycle;
                    next_window++;
                    read_row = 0;
                end
            end

            // Carry from the east, any value in any cycle
            nbr_east_in[12]   = (cycle > RESET_CYCLES) ? 1'($urandom) : 1'b0;
            east_carry[cycle] = nbr_east_in[12];

            // Cluster FIFO
            clu_ready = 1'b0;
            if (ready_wait > 0) begin
                ready_wait--;
            end else if (clu_valid) begin
                clu_ready  = 1'b1;
                ready_wait = 2;
            end
        end

        // Every high bit of both buffers must have been set in some window
        for (int buffer = 0; buffer < 2; buffer++) begin
            for (int bit_index = 0; bit_index < 6; bit_index++) begin
                if (west_high_seen[buffer][bit_index] == 0) begin
                    error($sformatf("stimulus: high bit %0d of buffer %0d never set", bit_index, buffer));
                end
            end
        end
        if (carry_high_cycles == 0) error("stimulus: the west carry never rose");
        seedless = 0;
        for (int window = 0; window < windows_read; window++) begin
            if (window_full[window] && !window_seed[window]) seedless++;
        end
        if (seedless == 0) error("stimulus: no window held a seedless run over the slice");

        $display("summary: %0d windows (%0d seedless over the slice), %0d cycles checked, west carry high in %0d",
                 windows_read, seedless, checked, carry_high_cycles);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
