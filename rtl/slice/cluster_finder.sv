// ============================================================================
// cluster_finder.sv : cluster words of one window, in strip order
// ============================================================================
module cluster_finder #(
    parameter int CLUSTERS_PER_CYCLE = 4
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,
    input  logic [1:0]                          slice_id,

    // window buffer
    input  logic [1:0]                          window_ready,
    output logic                                window_select,
    output logic                                window_release,
    input  logic [65:0]                         strip_low,
    input  logic [2:0][65:0]                    strip_high,
    input  logic                                west_low,
    input  logic                                carry_from_west,
    input  logic                                carry_from_east,

    // cluster FIFO
    input  logic [5:0]                          fifo_level,
    output logic [CLUSTERS_PER_CYCLE-1:0]       lane_valid,
    output logic [CLUSTERS_PER_CYCLE-1:0][16:0] lane_entry
);

    localparam int LANES       = CLUSTERS_PER_CYCLE;
    localparam int SPACE_LIMIT = 32 - 2 * LANES;

    typedef enum logic [1:0] {
        IDLE,
        PREPARE,
        EXTRACT
    } finder_state_t;

    finder_state_t state;

    logic west_edge;
    logic east_edge;

    assign west_edge = (slice_id == 2'd0);
    assign east_edge = (slice_id == 2'd3);

    // ========================================================================
    // Stage 1: word starts, word ends and reported runs
    // ========================================================================

    // Strips that may belong to a word of this slice. A run entering from
    // the west chip edge is the west chip's, so it opens no word on strips 0
    // and 1. Strips 64 and 65 only prolong a run at the east chip edge.
    logic [65:0] word_low;

    always_comb begin
        word_low     = strip_low;
        word_low[0]  = strip_low[0] & ~(west_edge & west_low);
        word_low[1]  = strip_low[1] & ~(west_edge & west_low & strip_low[0]);
        word_low[64] = east_edge & strip_low[64] & strip_low[63];
        word_low[65] = east_edge & strip_low[65] & strip_low[64] & strip_low[63];
    end

    // Split points every 16 strips from the start of each part
    logic [65:0] run_start;
    logic [65:0] span_2;
    logic [65:0] span_4;
    logic [65:0] span_8;
    logic [65:0] span_16;
    logic [65:0] span_32;
    logic [65:0] span_48;
    logic [65:0] span_64;
    logic [65:0] split_start;

    assign run_start = word_low & ~{word_low[64:0], 1'b0};
    assign span_2    = word_low & {word_low[64:0], 1'b0};
    assign span_4    = span_2 & {span_2[63:0], 2'b0};
    assign span_8    = span_4 & {span_4[61:0], 4'b0};
    assign span_16   = span_8 & {span_8[57:0], 8'b0};
    assign span_32   = span_16 & {span_16[49:0], 16'b0};
    assign span_48   = span_32 & {span_16[33:0], 32'b0};
    assign span_64   = span_48 & {span_16[17:0], 48'b0};

    assign split_start = run_start
                       | ({run_start[49:0], 16'b0} & span_16)
                       | ({run_start[33:0], 32'b0} & span_32)
                       | ({run_start[17:0], 48'b0} & span_48)
                       | ({run_start[1:0], 64'b0} & span_64);

    // A word never starts at chip strip 256 or 257: the last word starts at
    // 255 instead and the word before it ends at 254.
    logic [63:0] word_start;
    logic [65:0] word_end;

    always_comb begin
        word_start     = split_start[63:0];
        word_start[63] = split_start[63] | split_start[64] | split_start[65];
    end

    assign word_end = word_low & (~{1'b0, word_low[65:1]} | {3'b0, word_start[63:1]});

    // Seed of each run inside the slice, by parallel prefix both ways
    logic [63:0] high_any;
    logic [63:0] forward_seed [7];
    logic [63:0] forward_run [7];
    logic [63:0] backward_seed [7];
    logic [63:0] backward_run [7];

    assign high_any = strip_high[0][63:0] | strip_high[1][63:0] | strip_high[2][63:0];

    always_comb begin
        forward_seed[0]  = strip_low[63:0] & high_any;
        forward_run[0]   = strip_low[63:0];
        backward_seed[0] = strip_low[63:0] & high_any;
        backward_run[0]  = strip_low[63:0];
        for (int level = 0; level < 6; level++) begin
            forward_seed[level+1]  = forward_seed[level]
                                   | (forward_run[level] & (forward_seed[level] << (1 << level)));
            forward_run[level+1]   = forward_run[level]
                                   & ~(~forward_run[level] << (1 << level));
            backward_seed[level+1] = backward_seed[level]
                                   | (backward_run[level] & (backward_seed[level] >> (1 << level)));
            backward_run[level+1]  = backward_run[level]
                                   & ~(~backward_run[level] >> (1 << level));
        end
    end

    // Runs joined to strip 0 (forward_run) or strip 63 (backward_run) also
    // take the decision carried in from the neighbor slices.
    logic [63:0] reported;
    logic [63:0] valid_start;

    assign reported = forward_seed[6]
                    | backward_seed[6]
                    | (forward_run[6] & {64{carry_from_west}})
                    | (backward_run[6] & {64{carry_from_east}});

    assign valid_start = word_start & reported;

    // Stage 1 runs every cycle on the buffer that the finder selects, so it
    // holds the window in the cycle after the window is ready.
    logic [63:0] stage1_start;
    logic [65:0] stage1_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_start <= '0;
            stage1_end   <= '0;
        end else begin
            stage1_start <= valid_start;
            stage1_end   <= word_end;
        end
    end

    // ========================================================================
    // Stage 2: width, rows and continuation of each word, rank in its group
    // ========================================================================

    // Continuation is read one strip past the word end. Past strip 65 it is
    // always set, because the run may go on beyond the view.
    logic [65:0] end_continues;

    assign end_continues = stage1_end & {1'b1, strip_low[65:1]};

    // Segmented scan to the first word end, four levels cover 16 strips
    logic [65:0]      scan_found [5];
    logic [65:0]      scan_row0 [5];
    logic [65:0]      scan_row1 [5];
    logic [65:0]      scan_row2 [5];
    logic [65:0]      scan_cont [5];
    logic [65:0][3:0] scan_distance [5];
    logic [65:0][3:0] far_distance [4];

    always_comb begin
        scan_found[0]    = stage1_end;
        scan_row0[0]     = strip_high[0];
        scan_row1[0]     = strip_high[1];
        scan_row2[0]     = strip_high[2];
        scan_cont[0]     = end_continues;
        scan_distance[0] = '0;
        for (int level = 0; level < 4; level++) begin
            scan_found[level+1] = scan_found[level] | (scan_found[level] >> (1 << level));
            scan_row0[level+1]  = scan_row0[level] | (~scan_found[level] & (scan_row0[level] >> (1 << level)));
            scan_row1[level+1]  = scan_row1[level] | (~scan_found[level] & (scan_row1[level] >> (1 << level)));
            scan_row2[level+1]  = scan_row2[level] | (~scan_found[level] & (scan_row2[level] >> (1 << level)));
            scan_cont[level+1]  = scan_cont[level] | (~scan_found[level] & (scan_cont[level] >> (1 << level)));
            far_distance[level] = scan_distance[level] >> (4 << level);
            for (int s = 0; s < 66; s++) begin
                if (scan_found[level][s]) begin
                    scan_distance[level+1][s] = scan_distance[level][s];
                end else begin
                    scan_distance[level+1][s] = far_distance[level][s] | 4'(1 << level);
                end
            end
        end
    end

    // Starts are at least two strips apart, so each strip pair holds at most
    // one and a group of 16 strips at most eight.
    logic [3:0][7:0]      pair_start;
    logic [3:0][7:0][2:0] pair_rank;
    logic [3:0][3:0]      group_count;
    logic [2:0]           first_group;

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            for (int pair = 0; pair < 8; pair++) begin
                pair_start[group][pair] = stage1_start[16*group+2*pair] | stage1_start[16*group+2*pair+1];
            end
        end
        for (int group = 0; group < 4; group++) begin
            for (int pair = 0; pair < 8; pair++) begin
                pair_rank[group][pair] = 3'($countones(pair_start[group] & 8'((1 << pair) - 1)));
            end
            group_count[group] = 4'($countones(pair_start[group]));
        end
        first_group = 3'd4;
        for (int group = 3; group >= 0; group--) begin
            if (pair_start[group] != '0) begin
                first_group = 3'(group);
            end
        end
    end

    logic [63:0]          word_valid;
    logic [63:0][3:0]     word_width;
    logic [63:0][2:0]     word_rows;
    logic [63:0]          word_continues;
    logic [3:0][7:0][2:0] word_rank;
    logic [3:0][3:0]      word_count;

    // Word store, one gate per group of 16 strips
    for (genvar group = 0; group < 4; group++) begin : g_group
        logic word_clk;

        clock_gate u_word_gate (
            .clk         (clk),
            .enable      ((state == PREPARE) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word_valid[16*group+:16]     <= '0;
                word_width[16*group+:16]     <= '0;
                word_rows[16*group+:16]      <= '0;
                word_continues[16*group+:16] <= '0;
                word_rank[group]             <= '0;
                word_count[group]            <= '0;
            end else begin
                word_valid[16*group+:16] <= stage1_start[16*group+:16];
                for (int s = 16 * group; s < 16 * group + 16; s++) begin
                    word_width[s]     <= scan_distance[4][s];
                    word_rows[s]      <= {scan_row2[4][s], scan_row1[4][s], scan_row0[4][s]};
                    word_continues[s] <= scan_cont[4][s];
                end
                word_rank[group]  <= pair_rank[group];
                word_count[group] <= group_count[group];
            end
        end
    end

    // ========================================================================
    // Extraction: LANES words per cycle from one group, then the marker
    // ========================================================================
    logic [2:0] group_index;
    logic [2:0] group_base;
    logic       space_ok;
    logic       advance;
    logic       marker;
    logic [3:0] current_count;
    logic [3:0] next_base;
    logic [2:0] next_group;

    assign space_ok      = (fifo_level <= 6'(SPACE_LIMIT));
    assign advance       = (state == EXTRACT) & space_ok;
    assign marker        = group_index[2];
    assign current_count = word_count[group_index[1:0]];
    assign next_base     = {1'b0, group_base} + 4'(LANES);

    always_comb begin
        next_group = 3'd4;
        for (int group = 3; group >= 0; group--) begin
            if (group > 32'(group_index) && word_count[group] != '0) begin
                next_group = 3'(group);
            end
        end
    end

    logic [LANES-1:0][3:0]  slot;
    logic [LANES-1:0]       slot_valid;
    logic [LANES-1:0][15:0] slot_word;
    logic [LANES-1:0][63:0] word_match;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            slot[lane]       = {1'b0, group_base} + 4'(lane);
            slot_valid[lane] = marker ? (lane == 0) : (slot[lane] < current_count);
            slot_word[lane]  = '0;
            for (int s = 0; s < 64; s++) begin
                word_match[lane][s] = word_valid[s]
                                    & (s / 16 == 32'(group_index[1:0]))
                                    & (word_rank[s/16][(s%16)/2] == slot[lane][2:0]);
                if (word_match[lane][s]) begin
                    slot_word[lane] = slot_word[lane]
                                    | {slice_id, 6'(s), word_width[s], word_rows[s], word_continues[s]};
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= '0;
            lane_entry <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_valid[lane] <= advance & slot_valid[lane];
                if (marker) begin
                    lane_entry[lane] <= {1'b1, 16'h0000};
                end else begin
                    lane_entry[lane] <= {1'b0, slot_word[lane]};
                end
            end
        end
    end

    // ========================================================================
    // Control
    // ========================================================================
    assign window_release = (state == PREPARE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            window_select <= 1'b0;
            group_index   <= 3'd0;
            group_base    <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (window_ready[window_select]) begin
                        state <= PREPARE;
                    end
                end
                PREPARE: begin
                    state         <= EXTRACT;
                    window_select <= ~window_select;
                    group_index   <= first_group;
                    group_base    <= 3'd0;
                end
                EXTRACT: begin
                    if (advance) begin
                        if (marker) begin
                            state <= IDLE;
                        end else if (next_base >= current_count) begin
                            group_index <= next_group;
                            group_base  <= 3'd0;
                        end else begin
                            group_base <= next_base[2:0];
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
