// ============================================================================
// ring_sequencer.sv : ring schedule, window reads and header queue
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

module ring_sequencer (
    input  logic        cclk,
    input  logic        rst_n,               // cclk core tree
    input  logic        scan_en,
    input  logic [`NAGARA_ROW_BITS-1:0]  latency,             // L0 latency in crossings, 8..480 (8..992 long)
    input  logic [`NAGARA_ROW_BITS-1:0]  bclk_crossing,       // bclk, sampled every cclk cycle
    input  logic        accept,              // bclk, sampled every cclk cycle
    input  logic [`NAGARA_ROW_BITS-1:0]  accept_crossing,     // bclk
    input  logic [11:0] accept_l0id,         // bclk
    input  logic [11:0] accept_bcid,         // bclk
    output logic        ring_sample,         // slot 0 of every crossing
    output logic        ring_write,          // slot 0, row of crossing t-2
    output logic        ring_read,           // slots 1 and 2 during a window
    output logic [`NAGARA_ROW_BITS-1:0]  ring_row,
    output logic [1:0]  ring_window_row,
    output logic        ring_window_select,
    input  logic [3:0]  win_free,            // one per slice
    output logic        hdr_valid,
    input  logic        hdr_ready,
    output logic [30:0] hdr_data,            // {windowed, flags[2:0], lost[2:0], l0id[11:0], bcid[11:0]}
    output logic [4:0]  queue_level,         // header queue entries, 0..16
    output logic [2:0]  lost_count           // accepts lost since the last header left
);

    localparam int         HEADER_DEPTH  = 16;
    localparam int         WINDOW_DEPTH  = 8;
    localparam logic [3:0] WINDOW_GAP    = 4'd12;
    localparam logic [`NAGARA_ROW_BITS:0]   WRITTEN_LIMIT = 1 << `NAGARA_ROW_BITS;
    localparam logic [`NAGARA_ROW_BITS-1:0] ZONE_RETIRE   = (1 << `NAGARA_ROW_BITS) - 12;
    localparam logic [`NAGARA_ROW_BITS-1:0] EXPIRY_BASE   = (1 << `NAGARA_ROW_BITS) - 3;

    // ========================================================================
    // Crossing phase
    // ========================================================================

    // ------------------------------------------------------------------------
    // bclk sampling
    // ------------------------------------------------------------------------
    // No synchronizers here. bclk runs at a third of cclk with aligned edges,
    // so these paths are timed as synchronous. A bclk register changes only at
    // the cclk edge that starts slot 0 and is first seen here in slot 1.
    logic [`NAGARA_ROW_BITS-1:0]  sampled_crossing;
    logic        sampled_accept;
    logic [`NAGARA_ROW_BITS-1:0]  sampled_accept_crossing;
    logic [11:0] sampled_l0id;
    logic [11:0] sampled_bcid;
    logic        previous_toggle;
    logic [1:0]  sampling_primed;

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            sampled_crossing        <= `NAGARA_ROW_BITS'd0;
            sampled_accept          <= 1'b0;
            sampled_accept_crossing <= `NAGARA_ROW_BITS'd0;
            sampled_l0id            <= 12'd0;
            sampled_bcid            <= 12'd0;
            previous_toggle         <= 1'b0;
            sampling_primed         <= 2'b00;
        end else begin
            sampled_crossing        <= bclk_crossing;
            sampled_accept          <= accept;
            sampled_accept_crossing <= accept_crossing;
            sampled_l0id            <= accept_l0id;
            sampled_bcid            <= accept_bcid;
            previous_toggle         <= sampled_crossing[0];
            sampling_primed         <= {sampling_primed[0], 1'b1};
        end
    end

    // ------------------------------------------------------------------------
    // Slot and crossing
    // ------------------------------------------------------------------------
    // Each bclk edge flips the toggle once and shows up as exactly one change,
    // also across a clock stop, because the cclk edge that coincides with a
    // bclk edge still samples the old value. A change marks slot 1, and slot
    // and crossing are reloaded from it. A change that disagrees with the
    // prediction means that the clocks restarted in another slot.
    logic       crossing_change;
    logic       phase_match;
    logic       phase_error;
    logic [1:0] slot;
    logic [`NAGARA_ROW_BITS-1:0] crossing;
    logic [1:0] slot_next;
    logic [`NAGARA_ROW_BITS-1:0] crossing_next;
    logic       phase_known;

    assign crossing_change = sampling_primed[1] && (sampled_crossing[0] != previous_toggle);
    assign phase_match     = (slot == 2'd1) && (crossing == sampled_crossing);
    assign phase_error     = crossing_change && phase_known && !phase_match;

    always_comb begin
        if (crossing_change) begin
            slot_next     = 2'd2;
            crossing_next = sampled_crossing;
        end else if (slot == 2'd2) begin
            slot_next     = 2'd0;
            crossing_next = crossing + `NAGARA_ROW_BITS'd1;
        end else begin
            slot_next     = slot + 2'd1;
            crossing_next = crossing;
        end
    end

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            slot        <= 2'd0;
            crossing    <= `NAGARA_ROW_BITS'd0;
            phase_known <= 1'b0;
        end else begin
            slot        <= slot_next;
            crossing    <= crossing_next;
            phase_known <= phase_known | crossing_change;
        end
    end

    // ------------------------------------------------------------------------
    // Latency terms
    // ------------------------------------------------------------------------
    // A window that starts more than depth - 1 - L - 2 crossings after its
    // accept could read its oldest row after the write of the crossing one
    // ring depth later.
    logic [`NAGARA_ROW_BITS-1:0] latency_plus_one;
    logic [`NAGARA_ROW_BITS-1:0] expiry_limit;

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            latency_plus_one   <= `NAGARA_ROW_BITS'd0;
            expiry_limit       <= `NAGARA_ROW_BITS'd0;
        end else begin
            latency_plus_one   <= latency + `NAGARA_ROW_BITS'd1;
            expiry_limit       <= EXPIRY_BASE - latency;
        end
    end

    // ========================================================================
    // Written rows
    // ========================================================================

    // ------------------------------------------------------------------------
    // Written count
    // ------------------------------------------------------------------------
    // Counts the edge rows written since the core reset whose whole pipeline
    // ran with a known phase. The edge row of crossing t is written with the
    // sample of t+4, so four sample flags are in flight. edge_reference is the
    // last edge row written plus 1. An accept's age of its oldest row
    // a - L - 1 adds the latency in force when the accept arrives.
    logic       sample_next;
    logic [3:0] clean_history;
    logic [`NAGARA_ROW_BITS:0] written_count;
    logic [`NAGARA_ROW_BITS-1:0] edge_reference;
    logic       second_error;

    assign sample_next = (slot_next == 2'd0);

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            clean_history  <= 4'd0;
            written_count  <= '0;
            edge_reference <= `NAGARA_ROW_BITS'd0;
        end else if (second_error) begin
            written_count  <= '0;
        end else if (sample_next) begin
            clean_history  <= {clean_history[2:0], phase_known};
            edge_reference <= crossing - `NAGARA_ROW_BITS'd2;
            if (!clean_history[3]) begin
                written_count <= '0;
            end else if (written_count != WRITTEN_LIMIT) begin
                written_count <= written_count + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Restart zone
    // ------------------------------------------------------------------------
    // After a restart in another slot the rows t-6 to t around the restart
    // crossing t may hold hits latched in the wrong slot, or an edge row that
    // was skipped or filled from the next crossing. Every row up to t-7 was
    // complete before the stop, and the schedule is right again from
    // slot 2 of t. The zone is kept until no window can reach it. A second
    // restart within that time drops every older row instead. zone_reference
    // is t + 3, to which an accept's check adds the latency in force when the
    // accept arrives, as for edge_reference.
    logic [`NAGARA_ROW_BITS-1:0] zone_reference;
    logic [`NAGARA_ROW_BITS-1:0] zone_age;
    logic       zone_active;

    assign zone_active  = (zone_age != ZONE_RETIRE);
    assign second_error = phase_error && zone_active;

    // Zone reference gate
    logic zone_reference_clk;

    clock_gate u_zone_reference_gate (
        .clk         (cclk),
        .enable      (phase_error),
        .test_enable (scan_en),
        .gated_clk   (zone_reference_clk)
    );

    always_ff @(posedge zone_reference_clk or negedge rst_n) begin
        if (!rst_n) begin
            zone_reference <= `NAGARA_ROW_BITS'd0;
        end else begin
            zone_reference <= sampled_crossing + `NAGARA_ROW_BITS'd3;
        end
    end

    // The zone age stays on the free clock, because its reset value is not
    // zero and a gated register would take it only at a clock edge.
    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            zone_age <= ZONE_RETIRE;
        end else if (phase_error) begin
            zone_age <= `NAGARA_ROW_BITS'd0;
        end else if (sample_next && zone_active) begin
            zone_age <= zone_age + `NAGARA_ROW_BITS'd1;
        end
    end

    // ========================================================================
    // Header queue
    // ========================================================================

    // ------------------------------------------------------------------------
    // Accept capture
    // ------------------------------------------------------------------------
    // Both ages count from the oldest window row a - L - 1, one to the last
    // edge row written and one to the end of the restart zone, with the
    // latency in force when the accept arrives.
    logic [`NAGARA_ROW_BITS-1:0]  oldest_age;
    logic [`NAGARA_ROW_BITS-1:0]  zone_distance;
    logic        rows_unwritten;
    logic        incoming_valid;
    logic        incoming_stale;
    logic [`NAGARA_ROW_BITS-1:0]  incoming_crossing;
    logic [11:0] incoming_l0id;
    logic [11:0] incoming_bcid;

    assign oldest_age     = edge_reference + latency - sampled_accept_crossing;
    assign zone_distance  = zone_reference + latency - sampled_accept_crossing;
    assign rows_unwritten = (written_count <= {1'b0, oldest_age}) || (zone_active && (zone_distance <= 9'd8));

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            incoming_valid <= 1'b0;
        end else begin
            incoming_valid <= crossing_change && sampled_accept;
        end
    end

    // Accept capture gate
    logic incoming_clk;

    clock_gate u_incoming_gate (
        .clk         (cclk),
        .enable      (crossing_change),
        .test_enable (scan_en),
        .gated_clk   (incoming_clk)
    );

    always_ff @(posedge incoming_clk or negedge rst_n) begin
        if (!rst_n) begin
            incoming_stale    <= 1'b0;
            incoming_crossing <= `NAGARA_ROW_BITS'd0;
            incoming_l0id     <= 12'd0;
            incoming_bcid     <= 12'd0;
        end else begin
            incoming_stale    <= rows_unwritten;
            incoming_crossing <= sampled_accept_crossing;
            incoming_l0id     <= sampled_l0id;
            incoming_bcid     <= sampled_bcid;
        end
    end

    // ------------------------------------------------------------------------
    // Entry flags
    // ------------------------------------------------------------------------
    logic       flag_window_full;
    logic       header_full;
    logic       push;
    logic       push_window;
    logic       lose;

    logic [4:0] window_count;
    logic [4:0] header_total;

    assign flag_window_full = (window_count == 5'(WINDOW_DEPTH));
    assign header_full      = (header_total == 5'(HEADER_DEPTH));
    assign push             = incoming_valid && !header_full;
    assign push_window      = push && !incoming_stale && !flag_window_full;
    assign lose             = incoming_valid && header_full;

    // ------------------------------------------------------------------------
    // Header entries
    // ------------------------------------------------------------------------
    logic [11:0] entry_l0id     [HEADER_DEPTH];
    logic [11:0] entry_bcid     [HEADER_DEPTH];
    logic [2:0]  entry_lost     [HEADER_DEPTH];
    logic [2:0]  entry_flags    [HEADER_DEPTH];
    logic        entry_windowed [HEADER_DEPTH];
    logic        entry_ready    [HEADER_DEPTH];

    logic [3:0]  header_head;
    logic [3:0]  header_tail;
    logic [4:0]  header_stored;
    logic        pop_header;
    logic        handover;

    logic        window_start;
    logic        window_retire;
    logic [3:0]  head_index;

    // Header entry gates
    for (genvar entry = 0; entry < HEADER_DEPTH; entry++) begin : g_header_entry
        logic header_entry_clk;

        clock_gate u_header_entry_gate (
            .clk         (cclk),
            .enable      (push && (header_tail == 4'(entry))),
            .test_enable (scan_en),
            .gated_clk   (header_entry_clk)
        );

        always_ff @(posedge header_entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_l0id[entry] <= 12'd0;
                entry_bcid[entry] <= 12'd0;
                entry_lost[entry] <= 3'd0;
            end else begin
                entry_l0id[entry] <= incoming_l0id;
                entry_bcid[entry] <= incoming_bcid;
                entry_lost[entry] <= lost_count;
            end
        end
    end

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < HEADER_DEPTH; entry++) begin
                entry_flags[entry]    <= 3'd0;
                entry_windowed[entry] <= 1'b0;
                entry_ready[entry]    <= 1'b0;
            end
        end else begin
            for (int entry = 0; entry < HEADER_DEPTH; entry++) begin
                if (push && (header_tail == 4'(entry))) begin
                    entry_flags[entry]    <= {1'b0, flag_window_full, incoming_stale};
                    entry_windowed[entry] <= push_window;
                    entry_ready[entry]    <= !push_window;
                end
                if (window_start && (head_index == 4'(entry))) begin
                    entry_ready[entry] <= 1'b1;
                end
                if (window_retire && (head_index == 4'(entry))) begin
                    entry_flags[entry][2] <= 1'b1;
                    entry_windowed[entry] <= 1'b0;
                    entry_ready[entry]    <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue pointers and lost count
    // ------------------------------------------------------------------------
    assign pop_header = (header_stored != 5'd0) && entry_ready[header_head] && (!hdr_valid || hdr_ready);
    assign handover   = hdr_valid && hdr_ready;

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            header_tail   <= 4'd0;
            header_stored <= 5'd0;
            header_total  <= 5'd0;
            lost_count    <= 3'd0;
        end else begin
            if (push) begin
                header_tail <= header_tail + 4'd1;
            end
            header_stored <= header_stored + 5'(push) - 5'(pop_header);
            header_total  <= header_total + 5'(push) - 5'(handover);
            if (push) begin
                lost_count <= 3'd0;
            end else if (lose && (lost_count != 3'd7)) begin
                lost_count <= lost_count + 3'd1;
            end
        end
    end

    assign queue_level = header_total;

    // ------------------------------------------------------------------------
    // Handover register
    // ------------------------------------------------------------------------
    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_valid <= 1'b0;
        end else if (pop_header) begin
            hdr_valid <= 1'b1;
        end else if (handover) begin
            hdr_valid <= 1'b0;
        end
    end

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            hdr_data    <= 31'd0;
            header_head <= 4'd0;
        end else if (pop_header) begin
            hdr_data    <= {entry_windowed[header_head], entry_flags[header_head], entry_lost[header_head],
                            entry_l0id[header_head], entry_bcid[header_head]};
            header_head <= header_head + 4'd1;
        end
    end

    // ========================================================================
    // Window queue
    // ========================================================================

    // ------------------------------------------------------------------------
    // Window entries
    // ------------------------------------------------------------------------
    logic [`NAGARA_ROW_BITS-1:0] window_crossing [WINDOW_DEPTH];
    logic [3:0] window_index    [WINDOW_DEPTH];
    logic [2:0] window_head;
    logic [2:0] window_tail;
    logic       window_pop;

    assign window_pop = window_start || window_retire;

    // Window entry gates
    for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_window_entry
        logic window_entry_clk;

        clock_gate u_window_entry_gate (
            .clk         (cclk),
            .enable      (push_window && (window_tail == 3'(entry))),
            .test_enable (scan_en),
            .gated_clk   (window_entry_clk)
        );

        always_ff @(posedge window_entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                window_crossing[entry] <= `NAGARA_ROW_BITS'd0;
                window_index[entry]    <= 4'd0;
            end else begin
                window_crossing[entry] <= incoming_crossing;
                window_index[entry]    <= header_tail;
            end
        end
    end

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            window_head  <= 3'd0;
            window_tail  <= 3'd0;
            window_count <= 5'd0;
        end else begin
            if (push_window) begin
                window_tail <= window_tail + 3'd1;
            end
            if (window_pop) begin
                window_head <= window_head + 3'd1;
            end
            window_count <= window_count + 5'(push_window) - 5'(window_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Head terms
    // ------------------------------------------------------------------------
    // Registered one cycle ahead of their use, so the head is not valid in the
    // cycle after a pop or a push into an empty queue.
    logic       head_valid;
    logic       head_expired;
    logic [`NAGARA_ROW_BITS-1:0] head_base;
    logic [`NAGARA_ROW_BITS-1:0] head_age;

    assign head_age = crossing - window_crossing[window_head];

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            head_expired <= 1'b0;
            head_base    <= `NAGARA_ROW_BITS'd0;
            head_index   <= 4'd0;
        end else begin
            head_valid   <= (window_count != 5'd0) && !window_pop;
            head_expired <= head_age > expiry_limit;
            head_base    <= window_crossing[window_head] - latency_plus_one;
            head_index   <= window_index[window_head];
        end
    end

    // ========================================================================
    // Ring commands
    // ========================================================================

    // ------------------------------------------------------------------------
    // Window start
    // ------------------------------------------------------------------------
    // win_free is registered here, so the gap counts from its sample and the
    // first read comes 13 cycles after the last read of the previous window.
    logic       all_free;
    logic       reading;
    logic [1:0] read_index;
    logic [`NAGARA_ROW_BITS-1:0] read_row;
    logic [3:0] gap_count;
    logic       window_select;
    logic       read_next;
    logic       last_read;

    assign window_start  = head_valid && !head_expired && !reading && (gap_count == 4'd0) && all_free && !sample_next;
    assign window_retire = head_valid && head_expired;
    assign read_next     = window_start || (reading && !sample_next);
    assign last_read     = reading && !sample_next && (read_index == 2'd2);

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            all_free      <= 1'b0;
            reading       <= 1'b0;
            gap_count     <= 4'd0;
            window_select <= 1'b0;
        end else begin
            all_free <= &win_free;
            if (window_start) begin
                reading <= 1'b1;
            end else if (last_read) begin
                reading       <= 1'b0;
                window_select <= ~window_select;
            end
            if (last_read) begin
                gap_count <= WINDOW_GAP;
            end else if (gap_count != 4'd0) begin
                gap_count <= gap_count - 4'd1;
            end
        end
    end

    // Read row gate
    logic read_row_clk;

    clock_gate u_read_row_gate (
        .clk         (cclk),
        .enable      (window_start || (read_next && !last_read)),
        .test_enable (scan_en),
        .gated_clk   (read_row_clk)
    );

    always_ff @(posedge read_row_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 2'd0;
            read_row   <= `NAGARA_ROW_BITS'd0;
        end else if (window_start) begin
            read_index <= 2'd1;
            read_row   <= head_base + `NAGARA_ROW_BITS'd1;
        end else begin
            read_index <= read_index + 2'd1;
            read_row   <= read_row + `NAGARA_ROW_BITS'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Command outputs
    // ------------------------------------------------------------------------
    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            ring_sample        <= 1'b0;
            ring_write         <= 1'b0;
            ring_read          <= 1'b0;
            ring_window_select <= 1'b0;
        end else begin
            ring_sample        <= sample_next;
            ring_write         <= sample_next;
            ring_read          <= read_next;
            ring_window_select <= window_select;
        end
    end

    // Ring row gate
    logic ring_row_clk;

    clock_gate u_ring_row_gate (
        .clk         (cclk),
        .enable      (sample_next || window_start || read_next),
        .test_enable (scan_en),
        .gated_clk   (ring_row_clk)
    );

    always_ff @(posedge ring_row_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_row        <= `NAGARA_ROW_BITS'd0;
            ring_window_row <= 2'd0;
        end else if (sample_next) begin
            ring_row        <= crossing - `NAGARA_ROW_BITS'd1;
            ring_window_row <= 2'd0;
        end else if (window_start) begin
            ring_row        <= head_base;
            ring_window_row <= 2'd0;
        end else begin
            ring_row        <= read_row;
            ring_window_row <= read_index;
        end
    end

endmodule
