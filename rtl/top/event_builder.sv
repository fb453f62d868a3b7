// ============================================================================
// event_builder.sv : joins slice clusters into buffered event records
// ============================================================================
module event_builder (
    input  logic        cclk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Header queue
    input  logic        hdr_valid,
    output logic        hdr_ready,
    input  logic [30:0] hdr_data,

    // Slice cluster FIFOs, slice k in bits 16k+15:16k
    input  logic [63:0] clu_data,
    input  logic [3:0]  clu_valid,
    input  logic [3:0]  clu_last,
    output logic [3:0]  clu_ready,

    // Event buffer
    input  logic        write_ready,
    output logic        write_start,
    output logic        write_data,
    output logic        write_end,
    output logic [31:0] write_word
);

    typedef enum logic [1:0] {
        IDLE,
        READ,
        FLUSH,
        CLOSE
    } state_t;

    state_t      state;
    logic        hdr_take;

    logic [2:0]  event_flags;
    logic [2:0]  event_lost;
    logic [5:0]  event_l0id;
    logic [7:0]  event_bcid;
    logic [7:0]  cluster_count;

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------

    // A pop strobe leaves here in the cycle after the sample and the next word
    // shows two cycles later, so each sample is followed by two idle cycles.

    logic [1:0]  slice;
    logic        sampling_done;
    logic [1:0]  cooldown;
    logic        sample_enable;

    logic        sample_valid;
    logic [15:0] sample_word;
    logic        sample_last;
    logic [1:0]  sample_slice;

    assign sample_enable = (state == READ) & ~sampling_done & ~sample_valid & (cooldown == 2'd0)
                           & write_ready & clu_valid[slice];

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            slice         <= '0;
            sampling_done <= 1'b0;
            cooldown      <= '0;
            clu_ready     <= '0;
        end else begin
            clu_ready <= '0;
            if (cooldown != 2'd0) begin
                cooldown <= cooldown - 2'd1;
            end
            if (hdr_take) begin
                slice         <= '0;
                sampling_done <= 1'b0;
            end else if (sample_enable) begin
                clu_ready[slice] <= 1'b1;
                cooldown         <= 2'd2;
                if (clu_last[slice]) begin
                    if (slice == 2'd3) begin
                        sampling_done <= 1'b1;
                    end else begin
                        slice <= slice + 2'd1;
                    end
                end
            end
        end
    end

    // Sample word gate
    logic sample_clk;

    clock_gate u_sample_gate (
        .clk         (cclk),
        .enable      (!hdr_take && sample_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_word  <= '0;
            sample_last  <= 1'b0;
            sample_slice <= '0;
        end else begin
            sample_word  <= clu_data[16*slice +: 16];
            sample_last  <= clu_last[slice];
            sample_slice <= slice;
        end
    end

    // ------------------------------------------------------------------------
    // Join at slice edges
    // ------------------------------------------------------------------------

    // The pending word waits for the next word, because the first word of the
    // next slice may continue it.

    logic        advance;
    logic        pending_valid;
    logic [15:0] pending_word;
    logic        pending_edge;
    logic [1:0]  pending_slice;

    logic [5:0]  sample_end;
    logic        sample_edge;
    logic [4:0]  width_sum;
    logic        join_words;
    logic [15:0] joined_word;

    logic        emit_valid;

    assign advance     = (state == READ) & sample_valid & write_ready;
    assign sample_end  = sample_word[13:8] + {2'b00, sample_word[7:4]};
    assign sample_edge = sample_word[0] & (sample_end == 6'd63);
    assign width_sum   = {1'b0, pending_word[7:4]} + {1'b0, sample_word[7:4]};

    assign join_words = pending_valid
                  & pending_edge
                  & ({1'b0, pending_slice} + 3'd1 == {1'b0, sample_slice})
                  & (sample_word[13:8] == 6'd0)
                  & (width_sum <= 5'd14);

    assign joined_word = {pending_word[15:8],
                          width_sum[3:0] + 4'd1,
                          pending_word[3:1] | sample_word[3:1],
                          sample_word[0]};

    assign emit_valid = pending_valid
                        & (((state == READ) & advance & ~sample_last & ~join_words)
                           | ((state == FLUSH) & write_ready));

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid  <= 1'b0;
            pending_valid <= 1'b0;
        end else begin
            if (sample_enable) begin
                sample_valid <= 1'b1;
            end else if (advance) begin
                sample_valid <= 1'b0;
            end

            if (advance && !sample_last) begin
                pending_valid <= 1'b1;
            end else if (emit_valid) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // Pending word gate
    logic pending_clk;

    clock_gate u_pending_gate (
        .clk         (cclk),
        .enable      (advance && !sample_last),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_word  <= '0;
            pending_edge  <= 1'b0;
            pending_slice <= '0;
        end else begin
            pending_slice <= sample_slice;
            if (join_words) begin
                pending_word <= joined_word;
                pending_edge <= 1'b0;
            end else begin
                pending_word <= sample_word;
                pending_edge <= sample_edge;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packing and event control
    // ------------------------------------------------------------------------

    logic        half_valid;
    logic [15:0] half_word;

    logic        event_open;
    logic        flush_word;

    assign hdr_ready  = (state == IDLE) & write_ready;
    assign hdr_take   = hdr_valid & hdr_ready;
    assign event_open = (state == IDLE) & hdr_take;
    assign flush_word = (state == FLUSH) & write_ready & ~pending_valid & half_valid;

    always_ff @(posedge cclk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            half_valid  <= 1'b0;
            write_start <= 1'b0;
            write_data  <= 1'b0;
            write_end   <= 1'b0;
        end else begin
            write_start <= 1'b0;
            write_data  <= 1'b0;
            write_end   <= 1'b0;

            // Two clusters to a word, the first in the upper half
            if (emit_valid) begin
                if (half_valid) begin
                    write_data <= 1'b1;
                    half_valid <= 1'b0;
                end else begin
                    half_valid <= 1'b1;
                end
            end

            case (state)
                IDLE: begin
                    if (hdr_take) begin
                        write_start <= 1'b1;
                        state       <= hdr_data[30] ? READ : CLOSE;
                    end
                end

                READ: begin
                    if (advance && sample_last && (sample_slice == 2'd3)) begin
                        state <= FLUSH;
                    end
                end

                FLUSH: begin
                    if (write_ready && !pending_valid) begin
                        if (half_valid) begin
                            write_data <= 1'b1;
                            half_valid <= 1'b0;
                        end else begin
                            state <= CLOSE;
                        end
                    end
                end

                CLOSE: begin
                    write_end <= 1'b1;
                    state     <= IDLE;
                end
            endcase
        end
    end

    // Event header gate
    logic event_header_clk;

    clock_gate u_event_header_gate (
        .clk         (cclk),
        .enable      (event_open),
        .test_enable (scan_en),
        .gated_clk   (event_header_clk)
    );

    always_ff @(posedge event_header_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_flags <= '0;
            event_lost  <= '0;
            event_l0id  <= '0;
            event_bcid  <= '0;
        end else begin
            event_flags <= hdr_data[29:27];
            event_lost  <= hdr_data[26:24];
            event_l0id  <= hdr_data[17:12];
            event_bcid  <= hdr_data[7:0];
        end
    end

    // Cluster count gate
    logic cluster_count_clk;

    clock_gate u_cluster_count_gate (
        .clk         (cclk),
        .enable      (emit_valid || event_open),
        .test_enable (scan_en),
        .gated_clk   (cluster_count_clk)
    );

    always_ff @(posedge cluster_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            cluster_count <= '0;
        end else if (event_open) begin
            cluster_count <= '0;
        end else begin
            cluster_count <= cluster_count + 8'd1;
        end
    end

    // Half word gate
    logic half_word_clk;

    clock_gate u_half_word_gate (
        .clk         (cclk),
        .enable      (emit_valid && !half_valid),
        .test_enable (scan_en),
        .gated_clk   (half_word_clk)
    );

    always_ff @(posedge half_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_word <= '0;
        end else begin
            half_word <= pending_word;
        end
    end

    // Write word gate
    logic write_word_clk;

    clock_gate u_write_word_gate (
        .clk         (cclk),
        .enable      ((emit_valid && half_valid) || flush_word || (state == CLOSE)),
        .test_enable (scan_en),
        .gated_clk   (write_word_clk)
    );

    always_ff @(posedge write_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= '0;
        end else if (state == CLOSE) begin
            write_word <= {4'hA, event_l0id, event_bcid, cluster_count, event_flags, event_lost};
        end else if (flush_word) begin
            write_word <= {half_word, 16'h0000};
        end else begin
            write_word <= {half_word, pending_word};
        end
    end

endmodule
