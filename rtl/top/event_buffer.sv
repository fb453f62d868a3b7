// ============================================================================
// event_buffer.sv : 1,024-word event FIFO between cclk and rclk
// ============================================================================
module event_buffer (
    // cclk write side
    input  logic        cclk,
    input  logic        cclk_cfg_rst_n,
    input  logic        cclk_core_rst_n,
    input  logic        cclk_freeze,
    input  logic        write_start,
    input  logic        write_data,
    input  logic        write_end,
    input  logic [31:0] write_word,
    output logic        write_ready,
    output logic        event_written,

    // rclk read side
    input  logic        rclk,
    input  logic        rclk_pad_rst_n,
    input  logic        rclk_core_rst_n,
    input  logic        rclk_freeze,
    input  logic        link_load,
    output logic        link_word_valid,
    output logic [31:0] link_word,

    // Scan
    input  logic        scan_en
);

    // Pointers are 11 bits wide so that a full buffer (1,024 words) differs
    // from an empty one. Bit 0 selects the macro, bits 9:1 the row.

    // ------------------------------------------------------------------------
    // Write side (cclk)
    // ------------------------------------------------------------------------

    logic        write_started;
    logic [10:0] write_address;
    logic [9:0]  header_address;
    logic [10:0] commit_pointer;
    logic [10:0] read_pointer_cclk;
    logic [10:0] words_used;

    logic        take_start;
    logic        take_data;
    logic        take_end;

    logic        ram_write_even;
    logic        ram_write_odd;
    logic [8:0]  ram_write_row;
    logic [31:0] ram_write_word;

    // Commands stop while the core reset is pending, so the event being
    // written is dropped and its words are overwritten later.
    assign take_start = write_start & write_started & ~cclk_freeze;
    assign take_data  = write_data  & write_started & ~cclk_freeze;
    assign take_end   = write_end   & write_started & ~cclk_freeze;

    assign words_used = write_address - read_pointer_cclk;

    // Write address, reloaded from the commit pointer after a core reset
    always_ff @(posedge cclk or negedge cclk_core_rst_n) begin
        if (!cclk_core_rst_n) begin
            write_started <= 1'b0;
        end else if (!write_started) begin
            write_started <= 1'b1;
        end
    end

    // Write address gate
    logic write_address_clk;

    clock_gate u_write_address_gate (
        .clk         (cclk),
        .enable      (!write_started || take_start || take_data),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    always_ff @(posedge write_address_clk or negedge cclk_core_rst_n) begin
        if (!cclk_core_rst_n) begin
            write_address <= '0;
        end else if (!write_started) begin
            write_address <= commit_pointer;
        end else begin
            write_address <= write_address + 11'd1;
        end
    end

    // Header address gate
    logic header_address_clk;

    clock_gate u_header_address_gate (
        .clk         (cclk),
        .enable      (write_started && take_start),
        .test_enable (scan_en),
        .gated_clk   (header_address_clk)
    );

    always_ff @(posedge header_address_clk or negedge cclk_core_rst_n) begin
        if (!cclk_core_rst_n) begin
            header_address <= '0;
        end else begin
            header_address <= write_address[9:0];
        end
    end

    // The builder decides a command one cycle before it is taken and this flag
    // is one cycle old, so up to three commands can be in flight against it.
    // Four free words are kept in reserve for them.
    always_ff @(posedge cclk or negedge cclk_core_rst_n) begin
        if (!cclk_core_rst_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= write_started & ~cclk_freeze & (words_used <= 11'd1020);
        end
    end

    // SRAM write port registers. They sit on the configuration tree so that a
    // header written in the cycle before a core reset still reaches the macro.
    always_ff @(posedge cclk or negedge cclk_cfg_rst_n) begin
        if (!cclk_cfg_rst_n) begin
            ram_write_even <= 1'b0;
            ram_write_odd  <= 1'b0;
        end else begin
            ram_write_even <= 1'b0;
            ram_write_odd  <= 1'b0;
            if (take_data) begin
                ram_write_even <= ~write_address[0];
                ram_write_odd  <= write_address[0];
            end else if (take_end) begin
                ram_write_even <= ~header_address[0];
                ram_write_odd  <= header_address[0];
            end
        end
    end

    // Write port gate
    logic ram_write_clk;

    clock_gate u_ram_write_gate (
        .clk         (cclk),
        .enable      (take_data || take_end),
        .test_enable (scan_en),
        .gated_clk   (ram_write_clk)
    );

    always_ff @(posedge ram_write_clk or negedge cclk_cfg_rst_n) begin
        if (!cclk_cfg_rst_n) begin
            ram_write_row  <= '0;
            ram_write_word <= '0;
        end else if (take_data) begin
            ram_write_row  <= write_address[9:1];
            ram_write_word <= write_word;
        end else begin
            ram_write_row  <= header_address[9:1];
            ram_write_word <= write_word;
        end
    end

    // Commit pointer, on the configuration tree so that it survives a core reset
    always_ff @(posedge cclk or negedge cclk_cfg_rst_n) begin
        if (!cclk_cfg_rst_n) begin
            event_written <= 1'b0;
        end else begin
            event_written <= take_end;
        end
    end

    always_ff @(posedge cclk or negedge cclk_cfg_rst_n) begin
        if (!cclk_cfg_rst_n) begin
            commit_pointer <= '0;
        end else if (take_end) begin
            commit_pointer <= write_address;
        end
    end

    // ------------------------------------------------------------------------
    // Write pointer to rclk
    // ------------------------------------------------------------------------

    logic [10:0] write_pointer_held;
    logic        write_request;
    logic        write_acknowledge_cclk;
    logic        write_request_rclk;
    logic        write_acknowledge;
    logic [10:0] write_pointer_rclk;

    // Held word and request toggle (cclk configuration tree)

    always_ff @(posedge cclk or negedge cclk_cfg_rst_n) begin
        if (!cclk_cfg_rst_n) begin
            write_pointer_held <= '0;
            write_request      <= 1'b0;
        end else if (!cclk_freeze && (write_request == write_acknowledge_cclk)
                     && (commit_pointer != write_pointer_held)) begin
            write_pointer_held <= commit_pointer;
            write_request      <= ~write_request;
        end
    end

    sync_2ff u_write_request_sync (
        .clk   (rclk),
        .rst_n (rclk_pad_rst_n),
        .d     (write_request),
        .q     (write_request_rclk)
    );

    // Received copy (rclk pad tree)

    always_ff @(posedge rclk or negedge rclk_pad_rst_n) begin
        if (!rclk_pad_rst_n) begin
            write_pointer_rclk <= '0;
            write_acknowledge  <= 1'b0;
        end else if (!rclk_freeze && (write_request_rclk != write_acknowledge)) begin
            write_pointer_rclk <= write_pointer_held;
            write_acknowledge  <= write_request_rclk;
        end
    end

    sync_2ff u_write_acknowledge_sync (
        .clk   (cclk),
        .rst_n (cclk_cfg_rst_n),
        .d     (write_acknowledge),
        .q     (write_acknowledge_cclk)
    );

    // ------------------------------------------------------------------------
    // Read side (rclk)
    // ------------------------------------------------------------------------

    logic [10:0] read_pointer;
    logic        read_started;
    logic [10:0] fetch_address;
    logic [7:0]  words_left;
    logic        fetch;
    logic        fetch_header;
    logic        in_flight;

    logic        ram_read_even;
    logic        ram_read_odd;
    logic [8:0]  ram_read_row;

    logic [2:0]  tag_valid;
    logic [2:0]  tag_header;
    logic [2:0]  tag_last;
    logic [2:0]  tag_odd;
    logic [10:0] tag_end [3];

    logic [31:0] read_word_even;
    logic [31:0] read_word_odd;
    logic [31:0] read_word;
    logic [7:0]  header_count;
    logic [7:0]  header_words;

    logic        shift_last;
    logic [10:0] shift_end;
    logic [10:0] next_end;
    logic        next_last;

    // One fetch at a time, only into an empty output slot. A fetch takes four
    // cycles and the link takes a word every eight.
    assign in_flight    = |tag_valid;
    assign fetch        = read_started & ~in_flight & ~link_word_valid
                          & ((words_left != 8'd0) | (fetch_address != write_pointer_rclk));
    assign fetch_header = (words_left == 8'd0);

    // Fetch address, reloaded from the read pointer after a core reset so
    // that an event cut short is sent again from its header
    always_ff @(posedge rclk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            read_started <= 1'b0;
        end else if (!read_started) begin
            read_started <= 1'b1;
        end
    end

    // Fetch address gate
    logic fetch_address_clk;

    clock_gate u_fetch_address_gate (
        .clk         (rclk),
        .enable      (!read_started || fetch),
        .test_enable (scan_en),
        .gated_clk   (fetch_address_clk)
    );

    always_ff @(posedge fetch_address_clk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            fetch_address <= '0;
        end else if (!read_started) begin
            fetch_address <= read_pointer;
        end else begin
            fetch_address <= fetch_address + 11'd1;
        end
    end

    // The words left and the output slot below load under enables, not clock
    // gates. Their data come from the read capture, which has no reset, and
    // only an enable in the data path lets the mutant proofs show that harmless.
    always_ff @(posedge rclk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            words_left <= '0;
        end else if (read_started) begin
            if (fetch && !fetch_header) begin
                words_left <= words_left - 8'd1;
            end else if (tag_valid[2] && tag_header[2]) begin
                words_left <= header_words;
            end
        end
    end

    // SRAM read port registers
    always_ff @(posedge rclk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            ram_read_even <= 1'b0;
            ram_read_odd  <= 1'b0;
        end else begin
            ram_read_even <= fetch & ~fetch_address[0];
            ram_read_odd  <= fetch & fetch_address[0];
        end
    end

    // Read port row gate
    logic ram_read_clk;

    clock_gate u_ram_read_gate (
        .clk         (rclk),
        .enable      (fetch),
        .test_enable (scan_en),
        .gated_clk   (ram_read_clk)
    );

    always_ff @(posedge ram_read_clk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            ram_read_row <= '0;
        end else begin
            ram_read_row <= fetch_address[9:1];
        end
    end

    // Fetch tags, aligned with the SRAM pipeline
    always_ff @(posedge rclk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            tag_valid  <= '0;
            tag_header <= '0;
            tag_last   <= '0;
            tag_odd    <= '0;
            tag_end[0] <= '0;
            tag_end[1] <= '0;
            tag_end[2] <= '0;
        end else begin
            tag_valid  <= {tag_valid[1:0], fetch};
            tag_header <= {tag_header[1:0], fetch_header};
            tag_last   <= {tag_last[1:0], (words_left == 8'd1)};
            tag_odd    <= {tag_odd[1:0], fetch_address[0]};
            tag_end[0] <= fetch_address + 11'd1;
            tag_end[1] <= tag_end[0];
            tag_end[2] <= tag_end[1];
        end
    end

    // Memories
    event_ram u_ram_even (
        .write_clk     (cclk),
        .write_enable  (ram_write_even),
        .write_address (ram_write_row),
        .write_data    (ram_write_word),
        .read_clk      (rclk),
        .read_rst_n    (rclk_core_rst_n),
        .read_enable   (ram_read_even),
        .read_address  (ram_read_row),
        .read_data     (read_word_even)
    );

    event_ram u_ram_odd (
        .write_clk     (cclk),
        .write_enable  (ram_write_odd),
        .write_address (ram_write_row),
        .write_data    (ram_write_word),
        .read_clk      (rclk),
        .read_rst_n    (rclk_core_rst_n),
        .read_enable   (ram_read_odd),
        .read_address  (ram_read_row),
        .read_data     (read_word_odd)
    );

    assign read_word    = tag_odd[2] ? read_word_odd : read_word_even;
    assign header_count = read_word[13:6];
    assign header_words = {1'b0, header_count[7:1]} + {7'd0, header_count[0]};

    // Output slot for the link
    always_ff @(posedge rclk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            link_word_valid <= 1'b0;
            link_word       <= '0;
            next_last       <= 1'b0;
            next_end        <= '0;
        end else if (tag_valid[2]) begin
            link_word_valid <= 1'b1;
            link_word       <= read_word;
            next_last       <= tag_header[2] ? (header_count == 8'd0) : tag_last[2];
            next_end        <= tag_end[2];
        end else if (link_load) begin
            link_word_valid <= 1'b0;
        end
    end

    // Word in the link's shifter

    always_ff @(posedge rclk or negedge rclk_core_rst_n) begin
        if (!rclk_core_rst_n) begin
            shift_last <= 1'b0;
            shift_end  <= '0;
        end else if (link_load) begin
            shift_last <= link_word_valid & next_last;
            shift_end  <= next_end;
        end
    end

    // The read pointer moves past an event once its last nibble has left,
    // so a core reset in mid-event sends the whole event again.

    always_ff @(posedge rclk or negedge rclk_pad_rst_n) begin
        if (!rclk_pad_rst_n) begin
            read_pointer <= '0;
        end else if (link_load && shift_last) begin
            read_pointer <= shift_end;
        end
    end

    // ------------------------------------------------------------------------
    // Read pointer to cclk
    // ------------------------------------------------------------------------

    logic [10:0] read_pointer_held;
    logic        read_request;
    logic        read_acknowledge_rclk;
    logic        read_request_cclk;
    logic        read_acknowledge;

    // Held word and request toggle (rclk pad tree)

    always_ff @(posedge rclk or negedge rclk_pad_rst_n) begin
        if (!rclk_pad_rst_n) begin
            read_pointer_held <= '0;
            read_request      <= 1'b0;
        end else if (!rclk_freeze && (read_request == read_acknowledge_rclk)
                     && (read_pointer != read_pointer_held)) begin
            read_pointer_held <= read_pointer;
            read_request      <= ~read_request;
        end
    end

    sync_2ff u_read_request_sync (
        .clk   (cclk),
        .rst_n (cclk_cfg_rst_n),
        .d     (read_request),
        .q     (read_request_cclk)
    );

    // Received copy (cclk configuration tree)

    always_ff @(posedge cclk or negedge cclk_cfg_rst_n) begin
        if (!cclk_cfg_rst_n) begin
            read_pointer_cclk <= '0;
            read_acknowledge  <= 1'b0;
        end else if (!cclk_freeze && (read_request_cclk != read_acknowledge)) begin
            read_pointer_cclk <= read_pointer_held;
            read_acknowledge  <= read_request_cclk;
        end
    end

    sync_2ff u_read_acknowledge_sync (
        .clk   (rclk),
        .rst_n (rclk_pad_rst_n),
        .d     (read_acknowledge),
        .q     (read_acknowledge_rclk)
    );

endmodule
