// ============================================================================
// nagara_tb.sv : self-checking top-level testbench of Nagara-SRC
// ============================================================================
`ifdef NAGARA_LONG
`define NAGARA_TB_DUT nagara_top_long
`else
`define NAGARA_TB_DUT nagara_top
`endif

module nagara_tb;

    import nagara_tb_pkg::*;

    // ========================================================================
    // Pads and design
    // ========================================================================
    logic       cclk;
    logic       bclk;
    logic       rclk;
    logic       rst_n;
    logic       trig_l0a;
    logic       trig_cmd;
    logic [3:0] west_in;
    logic [3:0] west_out;
    logic [3:0] east_in;
    logic [3:0] east_out;
    logic [3:0] ro_data;
    logic       ro_clk;
    logic       spi_sck;
    logic       spi_csn;
    logic       spi_mosi;
    logic       spi_miso;
    logic       test_mode;
    logic       scan_en;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    `NAGARA_TB_DUT dut (
        .cclk      (cclk),
        .bclk      (bclk),
        .rclk      (rclk),
        .rst_n     (rst_n),
        .trig_l0a  (trig_l0a),
        .trig_cmd  (trig_cmd),
        .west_in   (west_in),
        .west_out  (west_out),
        .east_in   (east_in),
        .east_out  (east_out),
        .ro_data   (ro_data),
        .ro_clk    (ro_clk),
        .spi_sck   (spi_sck),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Case data
    // ========================================================================
    string        test_name;
    logic [31:0]  params   [8];
    logic [519:0] patterns [MAX_PATTERNS];
    logic [63:0]  stimulus [MAX_STIMULI];
    logic [159:0] actions  [MAX_ACTIONS];
    logic [127:0] accepts  [MAX_ACCEPTS];
    logic [15:0]  clusters [MAX_CLUSTERS];
    int           accept_total;
    int           stimulus_total;
    int           action_total;
    bit           loaded;

    function automatic int accept_crossing(int i);
        return int'(accepts[i][127:96]);
    endfunction

    function automatic bit accept_has(int i, int bit_index);
        return accepts[i][80 + bit_index];
    endfunction

    function automatic logic [2:0] flags_allowed(int i);
        return accepts[i][90:88];
    endfunction

    function automatic logic [2:0] flags_needed(int i);
        return accepts[i][94:92];
    endfunction

    function automatic int cluster_offset(int i);
        return int'(accepts[i][79:64]);
    endfunction

    function automatic int cluster_count(int i);
        return int'(accepts[i][63:56]);
    endfunction

    function automatic logic [11:0] expected_l0id(int i);
        return accepts[i][55:44];
    endfunction

    function automatic logic [11:0] expected_bcid(int i);
        return accepts[i][43:32];
    endfunction

    function automatic int accept_latency(int i);
        return int'(accepts[i][31:16]);
    endfunction

    function automatic int reset_group(int i);
        return int'(accepts[i][15:0]);
    endfunction

    // ========================================================================
    // Run state
    // ========================================================================
    int          crossing;
    longint      cclk_cycles;
    int          errors;
    string       first_error;
    bit          finished;
    int          verbose;
    bit          expiry_run;
    bit          sweep_run;

    bit          may_drop   [MAX_ACCEPTS];
    bit          may_repeat [MAX_ACCEPTS];
    int          backlog    [MAX_ACCEPTS];
    bit          seen       [MAX_ACCEPTS];
    logic [5:0]  seen_l0id  [MAX_ACCEPTS];
    int          issued_count;
    int          next_accept;
    int          last_match;
    logic [31:0] last_header;
    bit          repeat_used;
    realtime     drop_until;

    int          delivered;
    int          windowed;
    int          header_only;
    int          repeats;
    int          cut;
    int          dropped;
    int          lost_skipped;
    int          lost_reported;
    int          flag_seen  [3];

    // After a trigger-side reset the IDs restart once it ends
    int          l0id_restart;
    int          restart_crossing;
    bit          bcid_offset_valid;
    logic [7:0]  bcid_offset;

    initial begin
        crossing = -1;
        cclk_cycles = 0;
        errors = 0;
        first_error = "";
        finished = 0;
        if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
        issued_count = 0;
        next_accept = 0;
        last_match = -1;
        repeat_used = 0;
        drop_until = 0;
        delivered = 0;
        windowed = 0;
        header_only = 0;
        repeats = 0;
        cut = 0;
        dropped = 0;
        lost_skipped = 0;
        lost_reported = 0;
        flag_seen = '{0, 0, 0};
        l0id_restart = 0;
        restart_crossing = 0;
        bcid_offset_valid = 0;
        bcid_offset = '0;
        for (int i = 0; i < MAX_ACCEPTS; i++) begin
            may_drop[i] = 0;
            may_repeat[i] = 0;
            backlog[i] = 0;
            seen[i] = 0;
            seen_l0id[i] = '0;
        end
    end

    // ========================================================================
    // Errors and the end of a run
    // ========================================================================
    task automatic report_error(input string reason);
        if (finished) return;
        errors++;
        if (first_error == "") begin
            first_error = reason;
        end
        $display("[%0t] crossing %0d ERROR %s", $realtime, crossing, reason);
        if (errors >= 10) begin
            finish_run();
        end
    endtask

    task automatic finish_run();
        if (finished) return;
        finished = 1;
        $display("summary: accepts %0d delivered %0d windowed %0d header-only %0d cut %0d repeated %0d dropped %0d lost %0d",
                 issued_count, delivered, windowed, header_only, cut, repeats, dropped, lost_skipped);
        $display("FIGURE cycles %0d", cclk_cycles);
        if (params[4][NEED_FIGURES]) begin
            $display("FIGURE events_lost %0d", issued_count - windowed);
            $display("FIGURE events_delivered %0d", delivered);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
        end
        $finish;
    endtask

    // ========================================================================
    // Case loading
    // ========================================================================
    initial begin
        string folder;
        loaded = 0;
        for (int i = 0; i < 8; i++) params[i] = '0;
        for (int i = 0; i < MAX_PATTERNS; i++) patterns[i] = '0;
        for (int i = 0; i < MAX_STIMULI; i++) stimulus[i] = '1;
        for (int i = 0; i < MAX_ACTIONS; i++) actions[i] = '0;
        for (int i = 0; i < MAX_ACCEPTS; i++) accepts[i] = '0;
        for (int i = 0; i < MAX_CLUSTERS; i++) clusters[i] = '0;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test=NAME given");
            $finish;
        end
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases";
        end
        sweep_run = test_name == "expiry_sweep";
        expiry_run = test_name == "expiry" || sweep_run;
        if (sweep_run) begin
            build_sweep_case();
        end else if (expiry_run) begin
            build_expiry_case();
        end else begin
            folder = {folder, "/", test_name, "/"};
            $readmemh({folder, "params.hex"}, params);
            $readmemh({folder, "patterns.hex"}, patterns);
            $readmemh({folder, "stimulus.hex"}, stimulus);
            $readmemh({folder, "actions.hex"}, actions);
            $readmemh({folder, "accepts.hex"}, accepts);
            $readmemh({folder, "clusters.hex"}, clusters);
        end
        accept_total = int'(params[0]);
        stimulus_total = int'(params[1]);
        action_total = int'(params[2]);
        find_backgrounds();
        if (action_total == 0 || stimulus_total == 0) begin
            $display("BENCH FAIL: case %s is missing or empty", test_name);
            $finish;
        end else begin
            $display("run %s: %0d accepts, %0d actions", test_name, accept_total, action_total);
            loaded = 1;
        end
    end

    // Watchdog
    initial begin
        wait (loaded);
        #(real'(params[3]));
        report_error($sformatf("watchdog: run not finished after %0d us (next accept %0d of %0d)",
                               params[3] / 1000, next_accept, accept_total));
        finish_run();
    end

    // ========================================================================
    // Expiry run
    // ========================================================================
    // This run is built here rather than read from a case folder, because
    // each accept is placed against the cycle in which the window queue frees
    // its head. The slices are kept free, so the queue alone sets that cycle:
    // an entry is valid one cycle after its push in slot 2 of a+2 and two
    // cycles after the pop ahead of it, and a window may start 16 cycles
    // after the one before. The expiry rule (Nagara-SRC Specification,
    // section 4.4) then gives each accept either a window or a header-only
    // record with flag bit 2.
    //
    // The event builder spends about as long on an empty event as the queue
    // spends on a window, so only the last accept of each batch reads hits.
    // Its three rows and the three crossings one pass of the ring later hold
    // one seeded hit each, on a strip that differs between the two passes.
    // The latencies are the top of the range and ten below it.
    localparam int EXPIRY_FIRST    = RING_ROWS + 88;
    localparam int EXPIRY_PATTERNS = 83;
    localparam int EXPIRY_ECR      = 8;
    localparam int EXPIRY_BCR      = 14;
    localparam int EXPIRY_SPAN     = 16 * RING_ROWS;

    int     expiry_clusters;
    bit     expiry_hit   [EXPIRY_SPAN];
    longint head_free    [MAX_ACCEPTS];
    longint head_pop     [MAX_ACCEPTS];
    bit     head_expires [MAX_ACCEPTS];

    function automatic longint cycle_of(int crossing_number, int slot);
        return 3 * longint'(crossing_number) + longint'(slot);
    endfunction

    function automatic longint latest(longint first, longint second);
        return first > second ? first : second;
    endfunction

    function automatic int expiry_strip(int crossing_number);
        return 4 + 3 * (crossing_number % EXPIRY_PATTERNS);
    endfunction

    // Free crossing of position k of a chain of windows that starts from an
    // idle queue, in slot 1 for even k and slot 2 for odd k
    function automatic int chain_free(int first, int position);
        return first + 3 + 5 * position + position / 2;
    endfunction

    task automatic add_stimulus(input int crossing_number, input logic [7:0] kind, input int value);
        stimulus[stimulus_total] = {24'(crossing_number), kind, 32'(value)};
        stimulus_total++;
    endtask

    task automatic add_action(input logic [31:0] at, input logic [31:0] opcode, input logic [31:0] arg0,
                              input logic [31:0] arg1, input logic [31:0] arg2);
        actions[action_total] = {at, opcode, arg0, arg1, arg2};
        action_total++;
    endtask

    task automatic add_latency_write(input int at, input int latency);
        add_action(at, ACT_SPI, {8'd24, 1'b1, REG_LATENCY, 16'(latency)}, {8'd0, MISO_IDLE_ZEROS}, 0);
        add_action(NO_CROSSING, ACT_DELAY, 100000, 0, 0);
    endtask

    task automatic add_expiry_accept(input int crossing_number, input int latency);
        accepts[accept_total] = '0;
        accepts[accept_total][127:96] = crossing_number;
        accepts[accept_total][55:44] = 12'(accept_total);
        accepts[accept_total][43:32] = 12'(crossing_number - EXPIRY_BCR - 4);
        accepts[accept_total][31:16] = 16'(latency);
        accept_total++;
    endtask

    // One batch from an idle queue, whose last accept has its head freed at
    // the given age and slot. Slots 1 and 2 follow a window start. Slot 0
    // follows an entry that expires in the cycle in which the gap ends.
    // Earlier accepts keep their windows.
    task automatic add_expiry_batch(input int first, input int latency, input int age, input int slot,
                                    output int idle);
        int limit;
        int placed [16];
        limit = expiry_age(latency) - 1;
        idle = first;
        for (int position = slot == 2 ? 1 : 2; position < 14; position += 2) begin
            int free;
            int held;
            int last;
            placed[0] = first;
            for (int k = 1; k < position; k++) begin
                placed[k] = int'(latest(placed[k - 1] + 1, chain_free(first, k) - limit));
            end
            free = chain_free(first, position);
            held = free - limit - 1;
            last = slot == 0 ? free + 1 - age : free - age;
            if (last > placed[position - 1] && (slot != 0 || (held > placed[position - 1] && last > held))) begin
                for (int k = 0; k < position; k++) begin
                    add_expiry_accept(placed[k], latency);
                end
                if (slot == 0) begin
                    add_expiry_accept(held, latency);
                end
                add_expiry_accept(last, latency);
                for (int row = 0; row < 3; row++) begin
                    expiry_hit[last - latency - 1 + row] = 1'b1;
                    expiry_hit[last - latency - 1 + row + RING_ROWS] = 1'b1;
                end
                idle = free + 13;
                return;
            end
        end
        report_error($sformatf("expiry run: no batch frees a head %0d crossings after its accept in slot %0d", age,
                               slot));
    endtask

    // Heads of one latency's accepts
    task automatic plan_heads(input int first, input int last, input int latency);
        longint previous_pop;
        longint next_window;
        previous_pop = -1000;
        next_window = -1000;
        for (int i = first; i < last; i++) begin
            int          accept;
            int          waiting;
            longint      push;
            longint      valid;
            longint      start;
            longint      expiry;
            accept = accept_crossing(i);
            push = cycle_of(accept + 2, 2);
            waiting = 0;
            for (int k = first; k < i; k++) begin
                if (head_pop[k] >= push) waiting++;
            end
            if (waiting >= WINDOW_ENTRIES) begin
                report_error($sformatf("expiry run: accept %0d finds the window queue full", i));
            end
            valid = latest(push, previous_pop) + 2;
            head_free[i] = latest(valid, next_window);
            start = head_free[i] % 3 == 2 ? head_free[i] + 1 : head_free[i];
            expiry = cycle_of(accept + expiry_age(latency), EXPIRY_SLOT);
            head_expires[i] = start >= expiry;
            if (head_expires[i]) begin
                head_pop[i] = latest(valid, expiry);
                accepts[i][94:92] = 3'b100;
                accepts[i][90:88] = 3'b100;
            end else begin
                head_pop[i] = start;
                next_window = start + WINDOW_CYCLES;
                accepts[i][80 + CLASS_WINDOW_OK] = 1'b1;
            end
            previous_pop = head_pop[i];
            add_expiry_words(i, latency);
            if (verbose > 0) begin
                $display("expiry: accept %0d crossing %0d L %0d head freed %0d crossings later in slot %0d, %0s",
                         i, accept, latency, head_free[i] / 3 - accept, head_free[i] % 3,
                         head_expires[i] ? "expires" : "window");
            end
        end
    endtask

    // One word per row with a hit, in strip order
    task automatic add_expiry_words(input int i, input int latency);
        int          accept;
        int          count;
        logic [15:0] words [3];
        accept = accept_crossing(i);
        count = 0;
        for (int row = 0; row < 3; row++) begin
            int crossing_number;
            crossing_number = accept - latency - 1 + row;
            if (expiry_hit[crossing_number]) begin
                words[count] = {8'(expiry_strip(crossing_number)), 4'd0, 3'(1 << row), 1'b0};
                count++;
            end
        end
        for (int pass = 0; pass + 1 < count; pass++) begin
            for (int k = 0; k + 1 < count - pass; k++) begin
                if (words[k] > words[k + 1]) begin
                    {words[k], words[k + 1]} = {words[k + 1], words[k]};
                end
            end
        end
        accepts[i][79:64] = 16'(expiry_clusters);
        accepts[i][63:56] = 8'(count);
        for (int k = 0; k < count; k++) begin
            clusters[expiry_clusters] = words[k];
            expiry_clusters++;
        end
    endtask

    // Ages from three crossings before the last start up to 513 - L, in every
    // slot the queue frees a head in. A head freed in slot 0 follows an
    // expiry, so it is never past the last start.
    task automatic build_expiry_case();
        int first;
        int idle;
        int write_at;
        int heads;
        int late;
        int slots [3];
        slots = '{1, 2, 0};
        heads = 0;
        late = 0;
        start_expiry_case();

        // One segment per latency
        first = EXPIRY_FIRST;
        write_at = 20;
        for (int segment = 0; segment < 2; segment++) begin
            int latency;
            int segment_first;
            latency = segment == 0 ? LATENCY_MAX : LATENCY_MAX - 10;
            segment_first = accept_total;
            add_latency_write(write_at, latency);
            foreach (slots[pass]) begin
                int slot;
                int oldest;
                int newest;
                slot = slots[pass];
                oldest = slot == 0 ? expiry_age(latency) - 3 : expiry_age(latency) - 4;
                newest = slot == 0 ? expiry_age(latency) : RING_ROWS + 1 - latency;
                for (int age = newest; age >= oldest; age--) begin
                    add_expiry_batch(first, latency, age, slot, idle);
                    first = idle;
                end
            end
            plan_heads(segment_first, accept_total, latency);

            // Every age and slot asked for is met
            for (int slot = 0; slot < 3; slot++) begin
                for (int age = expiry_age(latency) - 4; age <= RING_ROWS + 1 - latency; age++) begin
                    bit met;
                    met = slot == 0 && (age < expiry_age(latency) - 3 || age > expiry_age(latency));
                    for (int i = segment_first; i < accept_total && !met; i++) begin
                        met = head_free[i] == cycle_of(accept_crossing(i) + age, slot);
                    end
                    if (!met) begin
                        report_error($sformatf("expiry run: no head freed %0d crossings after its accept in slot %0d at L %0d",
                                               age, slot, latency));
                    end
                end
            end
            for (int i = segment_first; i < accept_total; i++) begin
                heads++;
                if (head_expires[i]) late++;
            end
            write_at = first + 10;
            first = write_at + 90;
        end
        add_action(write_at, ACT_END, 0, 0, 0);
        finish_expiry_case(400000);
        $display("expiry: %0d accepts at L %0d and %0d, %0d of them expire", heads, LATENCY_MAX, LATENCY_MAX - 10,
                 late);
    endtask

    // Seeded patterns and the pad reset
    task automatic start_expiry_case();
        expiry_clusters = 0;
        stimulus_total = 0;
        action_total = 0;
        accept_total = 0;
        for (int t = 0; t < EXPIRY_SPAN; t++) expiry_hit[t] = 1'b0;
        for (int k = 0; k < EXPIRY_PATTERNS; k++) begin
            patterns[k + 1][256 + 4 + 3 * k] = 1'b1;
            patterns[k + 1][4 + 3 * k] = 1'b1;
        end
        add_action(NO_CROSSING, ACT_PAD_RESET, 100000, 0, 0);
    endtask

    // Stimulus in crossing order, and the run parameters
    task automatic finish_expiry_case(input int watchdog_ns);
        int next;
        add_stimulus(0, STIM_EDGE, 0);
        add_stimulus(EXPIRY_ECR, STIM_COMMAND, 3'b010);
        add_stimulus(9, STIM_EDGE, 1);
        add_stimulus(EXPIRY_BCR, STIM_COMMAND, 3'b001);
        next = 0;
        for (int t = EXPIRY_BCR + 1; t < EXPIRY_SPAN; t++) begin
            if (expiry_hit[t]) add_stimulus(t, STIM_PATTERN, 1 + t % EXPIRY_PATTERNS);
            while (next < accept_total && accept_crossing(next) == t) begin
                add_stimulus(t, STIM_ACCEPT, next);
                next++;
            end
        end

        params[0] = accept_total;
        params[1] = stimulus_total;
        params[2] = action_total;
        params[3] = watchdog_ns;
        params[4] = 1 << NEED_EXPIRED;
        params[5] = EXPIRY_PATTERNS + 1;
        params[6] = expiry_clusters;
    endtask

    // ========================================================================
    // Expiry sweep
    // ========================================================================
    // This run needs a wrapper bench that holds every window start while
    // hold_queue is set and reports each head leaving the window queue through
    // queue_pop. Lifting the hold in one chosen cycle frees the head there, in
    // any slot and at any latency. Each age from four crossings before the
    // last start up to 513 - L is swept in every slot. An accept that must
    // expire ends a chain of windows, because lifting the hold after its
    // expiry would free the next head instead. Every accept has seeded hits
    // in its rows and in the rows one pass of the ring later, as in the expiry
    // run.
    localparam int SWEEP_FIRST   = 100;
    localparam int SWEEP_SPACING = 40;
    localparam int SWEEP_TARGETS = 24;

    logic hold_queue = 1'b0;
    int   sweep_pops;

    function automatic bit expires_at(int latency, int age, int slot);
        longint start;
        start = slot == 2 ? cycle_of(age + 1, 0) : cycle_of(age, slot);
        return start >= cycle_of(expiry_age(latency), EXPIRY_SLOT);
    endfunction

    // Accept whose head is freed at the given age and slot, at least
    // SWEEP_SPACING cycles after the head before it
    task automatic add_sweep_accept(inout int at, inout longint previous, input int latency, input int age,
                                    input int slot);
        int i;
        while (cycle_of(at + age, slot) < previous + SWEEP_SPACING) at++;
        if (at + RING_ROWS + 2 >= EXPIRY_SPAN) begin
            report_error($sformatf("expiry sweep: accept in crossing %0d lies past the run", at));
            return;
        end
        i = accept_total;
        add_expiry_accept(at, latency);
        head_free[i] = cycle_of(at + age, slot);
        head_expires[i] = expires_at(latency, age, slot);
        if (head_expires[i]) begin
            head_pop[i] = cycle_of(at + expiry_age(latency), EXPIRY_SLOT);
            accepts[i][94:92] = 3'b100;
            accepts[i][90:88] = 3'b100;
        end else begin
            head_pop[i] = slot == 2 ? cycle_of(at + age + 1, 0) : head_free[i];
            accepts[i][80 + CLASS_WINDOW_OK] = 1'b1;
        end
        for (int row = 0; row < 3; row++) begin
            expiry_hit[at - latency - 1 + row] = 1'b1;
            expiry_hit[at - latency - 1 + row + RING_ROWS] = 1'b1;
        end
        if (verbose > 0) begin
            $display("expiry sweep: accept %0d crossing %0d L %0d head freed %0d crossings later in slot %0d, %0s",
                     i, at, latency, age, slot, head_expires[i] ? "expires" : "window");
        end
        previous = head_free[i];
        at++;
    endtask

    task automatic build_sweep_case();
        int     latency;
        int     at;
        int     windows;
        int     lates;
        int     window_age  [SWEEP_TARGETS];
        int     window_slot [SWEEP_TARGETS];
        int     late_age    [SWEEP_TARGETS];
        int     late_slot   [SWEEP_TARGETS];
        longint previous;
        if (!$value$plusargs("latency=%d", latency)) latency = 0;
        if (latency < LATENCY_MIN || latency > LATENCY_MAX) begin
            $display("BENCH FAIL: the expiry sweep needs +latency=N with N from %0d to %0d", LATENCY_MIN, LATENCY_MAX);
            $finish;
        end
        start_expiry_case();
        add_latency_write(20, latency);

        // Free points that start a window and free points past the expiry
        windows = 0;
        lates = 0;
        for (int age = expiry_age(latency) - 4; age <= RING_ROWS + 1 - latency; age++) begin
            for (int slot = 0; slot < 3; slot++) begin
                if (expires_at(latency, age, slot)) begin
                    late_age[lates] = age;
                    late_slot[lates] = slot;
                    lates++;
                end else begin
                    window_age[windows] = age;
                    window_slot[windows] = slot;
                    windows++;
                end
            end
        end

        // Chains of windows, each ended by an accept that expires
        at = SWEEP_FIRST + latency;
        previous = -SWEEP_SPACING;
        for (int chain = 0; chain < lates; chain++) begin
            for (int k = chain; k < windows; k += lates) begin
                add_sweep_accept(at, previous, latency, window_age[k], window_slot[k]);
            end
            add_sweep_accept(at, previous, latency, late_age[chain], late_slot[chain]);
            at = int'(previous / 3) + 4;
        end
        for (int i = 0; i < accept_total; i++) begin
            add_expiry_words(i, latency);
        end
        add_action(int'(previous / 3) + 20, ACT_END, 0, 0, 0);
        finish_expiry_case((int'(previous / 3) + 400) * BCLK_PS / 1000);
        $display("expiry sweep: %0d accepts at L %0d, %0d of them expire", accept_total, latency, lates);
    endtask

    // The hold is lifted in the cycle before the free cycle, so that the
    // registered all-free term rises at its start. It is set again two cycles
    // after it, once a window started there is under way.
    initial begin
        sweep_pops = 0;
        wait (loaded);
        if (sweep_run) begin
            hold_queue = 1'b1;
            for (int i = 0; i < accept_total && !finished; i++) begin
                if (cclk_cycles > head_free[i]) begin
                    report_error($sformatf("expiry sweep: hold of accept %0d lifted late", i));
                end
                wait (cclk_cycles >= head_free[i]);
                @(negedge cclk);
                hold_queue = 1'b0;
                wait (cclk_cycles >= head_free[i] + 3);
                @(negedge cclk);
                hold_queue = 1'b1;
            end
        end
    end

    // Each head that leaves the window queue, in the cycle it leaves
    task automatic queue_pop(input bit started);
        longint cycle;
        int     i;
        cycle = cclk_cycles - 1;
        i = sweep_pops;
        sweep_pops++;
        if (!sweep_run) begin
            return;
        end
        if (i >= accept_total) begin
            report_error("expiry sweep: a head leaves the window queue with no accept waiting");
        end else if (started == head_expires[i] || cycle != head_pop[i]) begin
            report_error($sformatf("accept %0d (crossing %0d, L %0d): %0s in crossing %0d slot %0d, expected %0s in crossing %0d slot %0d",
                                   i, accept_crossing(i), accept_latency(i), started ? "window" : "expiry", cycle / 3,
                                   cycle % 3, head_expires[i] ? "expiry" : "window", head_pop[i] / 3, head_pop[i] % 3));
        end
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================
    // cclk and bclk run together with aligned rising edges. A stop holds both
    // after the falling cclk edge of the chosen slot, so bclk stays high when
    // the stop falls in slot 0. A short stop restarts in another slot: the
    // first edge after it begins a new crossing, so the stopped crossing
    // keeps only one or two cclk edges.
    int          stop_crossing;
    int          stop_slot;
    bit          stop_short;
    longint      stop_ps;
    bit          stop_armed;
    bit          clocks_stopped;

    initial begin
        int clock_crossing;
        cclk = 0;
        bclk = 0;
        stop_armed = 0;
        stop_short = 0;
        clocks_stopped = 0;
        clock_crossing = 0;
        forever begin
            for (int slot = 0; slot < 3; slot++) begin
                #(CCLK_PS / 2000.0);
                if (slot == 0) begin
                    crossing = clock_crossing;
                    bclk = 1;
                end
                cclk = 1;
                cclk_cycles++;
                #(CCLK_PS / 2000.0);
                cclk = 0;
                if (slot == 1) begin
                    bclk = 0;
                end
                if (stop_armed && stop_crossing == clock_crossing && stop_slot == slot) begin
                    stop_armed = 0;
                    clocks_stopped = 1;
                    #(stop_ps / 2000.0);
                    if (stop_short) begin
                        bclk = 0;
                    end
                    #(stop_ps / 2000.0);
                    clocks_stopped = 0;
                    if (stop_short) begin
                        break;
                    end
                end
            end
            clock_crossing++;
        end
    end

    // rclk keeps its own phase. Edges are placed on a running sum so that a
    // period off the ps grid (100 ppm slow) is right on average.
    longint      rclk_period_fs;
    bit          rclk_stop_armed;
    bit          rclk_stop_level;
    int          rclk_stop_edges;
    longint      rclk_stop_ps;
    bit          rclk_stopped;

    initial begin
        real next_edge;
        rclk = 0;
        rclk_period_fs = RCLK_FS;
        rclk_stop_armed = 0;
        rclk_stop_level = 0;
        rclk_stop_edges = 0;
        rclk_stopped = 0;
        next_edge = 3.1;
        forever begin
            #(next_edge - $realtime);
            rclk = !rclk;
            if (rclk && rclk_stop_edges > 0) begin
                rclk_stop_edges--;
            end
            next_edge = next_edge + rclk_period_fs / 2.0e6;
            if (rclk_stop_armed && rclk == rclk_stop_level && rclk_stop_edges == 0) begin
                rclk_stop_armed = 0;
                rclk_stopped = 1;
                #(rclk_stop_ps / 1000.0);
                rclk_stopped = 0;
                next_edge = $realtime + rclk_period_fs / 2.0e6;
            end
        end
    end

    // ========================================================================
    // Stimulus per crossing
    // ========================================================================
    int          stimulus_next;
    int          background_base;
    int          background_count;
    int          pattern_history [4];
    logic [11:0] edge_history    [4];
    logic [11:0] edge_state;
    logic [3:0]  command_bits;
    int          command_left;

    initial begin
        stimulus_next = 0;
        background_base = 0;
        background_count = 0;
        edge_state = '0;
        command_bits = '0;
        command_left = 0;
        for (int i = 0; i < 4; i++) begin
            pattern_history[i] = 0;
            edge_history[i] = '0;
        end
        afe_high = '0;
        afe_low = '0;
        for (int i = 0; i < 4; i++) afe_threshold[i] = '0;
        trig_l0a = 0;
        trig_cmd = 0;
        west_in = '0;
        east_in = '0;
    end

    always @(posedge bclk) begin
        int pattern;
        int older;
        bit accept_now;
        pattern = -1;
        accept_now = 0;

        // Items of this crossing
        while (loaded && stimulus_next < stimulus_total && int'(stimulus[stimulus_next][63:40]) <= crossing) begin
            logic [7:0]  kind;
            logic [31:0] value;
            kind = stimulus[stimulus_next][39:32];
            value = stimulus[stimulus_next][31:0];
            if (int'(stimulus[stimulus_next][63:40]) < crossing) begin
                report_error($sformatf("stimulus item %0d for crossing %0d came late",
                                       stimulus_next, stimulus[stimulus_next][63:40]));
            end
            case (kind)
                STIM_PATTERN: pattern = int'(value);
                STIM_ACCEPT: begin
                    accept_now = 1;
                    if (int'(value) != issued_count) begin
                        report_error($sformatf("accept %0d out of order", value));
                    end
                end
                STIM_COMMAND: begin
                    command_bits = {1'b1, value[2:0]};
                    command_left = 4;
                end
                STIM_EDGE: edge_state = value[11:0];
                STIM_BACKGROUND: begin
                    background_base = int'(value[15:0]);
                    background_count = int'(value[31:16]);
                end
                default: report_error($sformatf("stimulus item %0d has kind %0d", stimulus_next, kind));
            endcase
            stimulus_next++;
        end
        if (pattern < 0) begin
            pattern = background_count > 0 ? background_base + crossing % background_count : 0;
        end
        pattern_history[crossing % 4] = pattern;
        edge_history[crossing % 4] = edge_state;

        if (accept_now) begin
            backlog[issued_count] = issued_count - next_accept;
            if ($realtime < drop_until || !rst_n) begin
                may_drop[issued_count] = 1;
            end
            issued_count++;
        end

        // Drive after the edge, inside the trigger input window
        #2;
        afe_high = patterns[pattern][511:256];
        afe_low = patterns[pattern][255:0];
        trig_l0a = accept_now;
        trig_cmd = command_left > 0 ? command_bits[3] : 1'b0;
        if (command_left > 0) begin
            command_bits = {command_bits[2:0], 1'b0};
            command_left--;
        end
        older = crossing >= 2 ? pattern_history[(crossing - 2) % 4] : 0;
        west_in = patterns[older][515:512];
        east_in = patterns[older][519:516];
    end

    // One afe_clk pulse per crossing, rising with the cclk edge that starts
    // slot 2, while the captures run
    realtime crossing_start;
    int      rises_before [4];

    initial begin
        crossing_start = 0;
        for (int i = 0; i < 4; i++) begin
            rises_before[i] = 0;
            afe_rises[i] = 0;
            afe_last_rise[i] = 0;
        end
    end

    always @(posedge bclk) begin
        if (crossing >= 1 && edge_history[(crossing - 1) % 4][0] && edge_history[crossing % 4][0]) begin
            for (int i = 0; i < 4; i++) begin
                realtime offset;
                offset = afe_last_rise[i] - crossing_start;
                if (afe_rises[i] - rises_before[i] != 1 || offset < 2 * CCLK_PS / 1000.0 - 0.5
                    || offset > 2 * CCLK_PS / 1000.0 + 0.5) begin
                    report_error($sformatf("AFE %0d clock in crossing %0d: %0d rising edges, last %.3f ns in", i,
                                           crossing - 1, afe_rises[i] - rises_before[i], offset));
                end
            end
        end
        for (int i = 0; i < 4; i++) rises_before[i] = afe_rises[i];
        crossing_start = $realtime;
    end

    // Edge exchange outputs carry crossing t during bclk cycle t+2
    always @(negedge bclk) begin
        if (crossing >= 2 && edge_history[(crossing - 2) % 4][0]) begin
            logic [519:0] row;
            logic [3:0]   west_expected;
            logic [3:0]   east_expected;
            logic [11:0]  state;
            state = edge_history[(crossing - 2) % 4];
            row = patterns[pattern_history[(crossing - 2) % 4]];
            west_expected = {row[256 + 1], row[1], row[256 + 0], row[0]} & ~state[7:4];
            east_expected = {row[256 + 254], row[254], row[256 + 255], row[255]} & ~state[11:8];
            if (west_out !== west_expected || east_out !== east_expected) begin
                report_error($sformatf("edge outputs of crossing %0d: west %h east %h, expected %h %h",
                                       crossing - 2, west_out, east_out, west_expected, east_expected));
            end
        end
    end

    // ========================================================================
    // Event checking
    // ========================================================================
    // Every delivered event is matched to its accept and must carry the
    // model's header fields and clusters. Where a reset makes the outcome
    // depend on timing, the rule of the specification is checked instead:
    // an accept not yet delivered when a write-side or pad reset starts may
    // be missing (no lost count), the event being read at a read-side reset
    // may come once more, and after a trigger-side reset L0ID and BCID may
    // restart from 0 at one fixed offset. Header flags caused by back-pressure
    // are checked against what the queue could hold at the accept.
    function automatic bit skippable(int i);
        return accept_has(i, CLASS_DROP) || may_drop[i] || accept_has(i, CLASS_LOST);
    endfunction

    // IDs either continue the old count or, after a trigger-side reset, restart
    // at L0ID 0 with a new BCID offset.
    function automatic bit ids_match(int i, logic [31:0] header);
        logic [5:0] l0id;
        logic [7:0] bcid;
        bit l0id_old;
        bit bcid_old;
        bit l0id_new;
        bit bcid_new;
        l0id = header[27:22];
        bcid = header[21:14];
        l0id_old = l0id == expected_l0id(i)[5:0];
        bcid_old = bcid == expected_bcid(i)[7:0];
        l0id_new = accept_has(i, CLASS_L0ID_FREE) && l0id == l0id_restart[5:0];
        bcid_new = accept_has(i, CLASS_BCID_FREE)
                   && (bcid_offset_valid ? bcid == 8'(accept_crossing(i)) + bcid_offset
                                         : 8'(8'(accept_crossing(i)) - bcid - 8'(restart_crossing)) <= 8'd24);
        return (l0id_old || l0id_new) && (bcid_old || bcid_new);
    endfunction

    // Header fields and, when given, the cluster words fit accept i
    function automatic bit fits(int i, logic [31:0] header, int count, logic [15:0] words [256], bit with_words);
        logic [2:0] flags;
        flags = header[5:3];
        if (!ids_match(i, header)) return 0;
        if (flags == 0) begin
            if (!accept_has(i, CLASS_WINDOW_OK) || int'(header[13:6]) != cluster_count(i)) return 0;
            if (with_words) begin
                for (int k = 0; k < count; k++) begin
                    if (words[k] != clusters[cluster_offset(i) + k]) return 0;
                end
                if (count % 2 == 1 && words[count] != 0) return 0;
            end
            return 1;
        end
        return (flags & ~flags_allowed(i)) == 0 && header[13:6] == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Window rows read after their next write
    // ------------------------------------------------------------------------
    // A seed in window row r of accept a lies in the pattern of crossing
    // a-L-1+r, since masks only remove hits. A seed found only in the
    // pattern of the crossing a pass of the ring later shows a row read after the
    // next pass of the ring had written it. Words that reach past strip 255
    // may hold a neighbor's seed and are left out.
    int background_at    [16];
    int background_value [16];
    int background_total;

    function automatic void find_backgrounds();
        background_total = 0;
        for (int i = 0; i < stimulus_total && background_total < 16; i++) begin
            if (stimulus[i][39:32] == STIM_BACKGROUND) begin
                background_at[background_total] = int'(stimulus[i][63:40]);
                background_value[background_total] = int'(stimulus[i][31:0]);
                background_total++;
            end
        end
    endfunction

    function automatic int pattern_of(int crossing_number);
        int low;
        int high;
        int pattern;
        low = 0;
        high = stimulus_total;
        while (low < high) begin
            int middle;
            middle = (low + high) / 2;
            if (int'(stimulus[middle][63:40]) < crossing_number) low = middle + 1;
            else high = middle;
        end
        for (int i = low; i < stimulus_total && int'(stimulus[i][63:40]) == crossing_number; i++) begin
            if (stimulus[i][39:32] == STIM_PATTERN) return int'(stimulus[i][31:0]);
        end
        pattern = 0;
        for (int k = 0; k < background_total && background_at[k] <= crossing_number; k++) begin
            int count;
            count = background_value[k] >> 16;
            pattern = count > 0 ? (background_value[k] & 16'hFFFF) + crossing_number % count : 0;
        end
        return pattern;
    endfunction

    // Window row whose seeds come only from the crossing a pass later, or -1
    function automatic int overwritten_row(int i, int count, logic [15:0] words [256]);
        int oldest;
        oldest = accept_crossing(i) - accept_latency(i) - 1;
        if (oldest < 0) return -1;
        for (int k = 0; k < count; k++) begin
            int first;
            int last;
            first = int'(words[k][15:8]);
            last = first + int'(words[k][7:4]);
            if (last > 255) continue;
            for (int row = 0; row < 3; row++) begin
                logic [255:0] span;
                logic [255:0] own;
                logic [255:0] next;
                if (!words[k][1 + row]) continue;
                span = ((256'd1 << (last - first + 1)) - 256'd1) << first;
                own = patterns[pattern_of(oldest + row)][511:256] & span;
                next = patterns[pattern_of(oldest + row + RING_ROWS)][511:256] & span;
                if (own == '0 && next != '0) return row;
            end
        end
        return -1;
    endfunction

    function automatic bit weak_ids(int i);
        return accept_has(i, CLASS_L0ID_FREE) && accept_has(i, CLASS_BCID_FREE);
    endfunction

    // Accept that a header (and its words) belongs to: -2 for a repeat of
    // the last event, -1 for none. Weak IDs need the words to agree too. A
    // header alone (while the stream is realigned) must also carry a lost
    // count that the skipped accepts allow.
    function automatic int find_accept(logic [31:0] header, int count, logic [15:0] words [256], bit with_words);
        int lost_allowed;
        if (last_match >= 0 && !repeat_used && (accept_has(last_match, CLASS_DUPLICATE) || may_repeat[last_match])
            && header[27:22] == last_header[27:22] && header[21:14] == last_header[21:14]
            && fits(last_match, header, count, words, with_words) && header[2:0] == last_header[2:0]) begin
            return -2;
        end
        lost_allowed = 0;
        for (int j = next_accept; j < issued_count && j < next_accept + 300; j++) begin
            if (weak_ids(j) || !with_words) begin
                if (fits(j, header, count, words, with_words) && (with_words || int'(header[2:0]) <= lost_allowed)) begin
                    return j;
                end
            end else if (ids_match(j, header)) begin
                return j;
            end
            if (!skippable(j)) begin
                return -1;
            end
            if (accept_has(j, CLASS_LOST) && lost_allowed < 7) begin
                lost_allowed++;
            end
        end
        return -1;
    endfunction

    task automatic check_event(input logic [31:0] header, input int count, input logic [15:0] words [256]);
        int         j;
        logic [2:0] flags;
        logic [2:0] lost;
        int         lost_here;
        bit         drop_here;
        string      text;

        flags = header[5:3];
        lost = header[2:0];
        j = find_accept(header, count, words, 1);

        // An event cut by a read-side reset is sent again from its header
        if (j >= 0 && $realtime < resync_until && !fits(j, header, count, words, 1)) begin
            if (verbose > 0) begin
                $display("[%0t] crossing %0d: event %h cut by the reset", $realtime, crossing, header);
            end
            cut++;
            return;
        end
        if (count % 2 == 1 && words[count] != 0) begin
            report_error($sformatf("event %h: padding %h is not zero", header, words[count]));
        end
        if (idle_watch) begin
            report_error($sformatf("event %h sent after a read-side reset with the buffer empty", header));
        end
        if (j == -2) begin
            if (verbose > 0) begin
                $display("[%0t] crossing %0d: event %h repeated", $realtime, crossing, header);
            end
            repeats++;
            repeat_used = 1;
            return;
        end
        if (j < 0) begin
            text = $sformatf("event %h with %0d clusters matches no accept", header, count);
            if (next_accept < issued_count) begin
                text = {text, $sformatf("; next accept %0d (crossing %0d) expects l0id %0d bcid %0d, %0d clusters",
                                        next_accept, accept_crossing(next_accept), expected_l0id(next_accept) % 64,
                                        expected_bcid(next_accept) % 256, cluster_count(next_accept))};
            end
            for (int k = 0; k < issued_count; k++) begin
                bit same;
                same = cluster_count(k) == count && count > 0;
                for (int c = 0; c < count && same; c++) begin
                    same = words[c] == clusters[cluster_offset(k) + c];
                end
                if (same) begin
                    text = {text, $sformatf("; its clusters are those of accept %0d (crossing %0d)", k,
                                            accept_crossing(k))};
                end
            end
            report_error(text);
            return;
        end
        if (verbose > 0) begin
            $display("[%0t] crossing %0d: event %h for accept %0d (crossing %0d), %0d clusters",
                     $realtime, crossing, header, j, accept_crossing(j), count);
        end

        // Accepts skipped before this one
        lost_here = 0;
        drop_here = 0;
        for (int k = next_accept; k < j; k++) begin
            if (accept_has(k, CLASS_DROP) || may_drop[k]) begin
                dropped++;
                drop_here = 1;
            end else begin
                lost_skipped++;
                lost_here++;
                if (backlog[k] < 16) begin
                    report_error($sformatf("accept %0d lost with only %0d accepts waiting", k, backlog[k]));
                end
            end
        end
        if (lost_here > 7) lost_here = 7;
        if (drop_here ? lost > lost_here : lost != lost_here) begin
            report_error($sformatf("accept %0d: lost count %0d, expected %0d", j, lost, lost_here));
        end
        lost_reported += lost;

        // Header fields and clusters
        if (accept_has(j, CLASS_L0ID_FREE) && header[27:22] == l0id_restart[5:0]) begin
            l0id_restart = int'(header[27:22]) + 1;
        end
        if (accept_has(j, CLASS_BCID_FREE) && header[21:14] != expected_bcid(j)[7:0] && !bcid_offset_valid) begin
            bcid_offset = header[21:14] - 8'(accept_crossing(j));
            bcid_offset_valid = 1;
        end
        if (expiry_run) begin
            if (flags != (head_expires[j] ? 3'b100 : 3'b000)) begin
                string expected;
                expected = head_expires[j] ? "flag bit 2 alone" : "a window";
                report_error($sformatf("accept %0d (crossing %0d, L %0d): head freed %0d crossings later in slot %0d, expected %s, got flags %b",
                                       j, accept_crossing(j), accept_latency(j), head_free[j] / 3 - accept_crossing(j),
                                       head_free[j] % 3, expected, flags));
            end
        end else begin
            if (flags & ~flags_allowed(j)) begin
                report_error($sformatf("accept %0d (crossing %0d): flags %b, allowed %b", j, accept_crossing(j),
                                       flags, flags_allowed(j)));
            end
            if (flags_needed(j) != 0 && (flags & flags_needed(j)) == 0) begin
                report_error($sformatf("accept %0d (crossing %0d): flags %b, one of %b expected", j,
                                       accept_crossing(j), flags, flags_needed(j)));
            end
        end
        if (flags[1] && backlog[j] < 8) begin
            report_error($sformatf("accept %0d: window queue full with %0d accepts waiting", j, backlog[j]));
        end
        if (flags[2] && crossing - accept_crossing(j) < expiry_age(accept_latency(j))) begin
            report_error($sformatf("accept %0d: expired after %0d crossings", j, crossing - accept_crossing(j)));
        end
        if (flags != 0 && count != 0) begin
            report_error($sformatf("accept %0d: header-only event (flags %b) with %0d clusters", j, flags, count));
        end
        if (flags == 0) begin
            int row;
            row = overwritten_row(j, count, words);
            assert (row < 0)
            else report_error($sformatf("accept %0d (crossing %0d): window row of crossing %0d read after crossing %0d overwrote it",
                                        j, accept_crossing(j), accept_crossing(j) - accept_latency(j) - 1 + row,
                                        accept_crossing(j) - accept_latency(j) - 1 + row + RING_ROWS));
            if (count != cluster_count(j)) begin
                report_error($sformatf("accept %0d (crossing %0d): %0d clusters, expected %0d", j, accept_crossing(j),
                                       count, cluster_count(j)));
            end
            for (int k = 0; k < count && k < cluster_count(j); k++) begin
                if (words[k] != clusters[cluster_offset(j) + k]) begin
                    report_error($sformatf("accept %0d (crossing %0d) cluster %0d: %h, expected %h", j,
                                           accept_crossing(j), k, words[k], clusters[cluster_offset(j) + k]));
                end
            end
            windowed++;
        end else begin
            header_only++;
        end
        for (int f = 0; f < 3; f++) begin
            if (flags[f]) flag_seen[f]++;
        end
        seen[j] = 1;
        seen_l0id[j] = header[27:22];
        delivered++;
        next_accept = j + 1;
        last_match = j;
        last_header = header;
        repeat_used = 0;
    endtask

    // ========================================================================
    // Link decoder
    // ========================================================================
    // Words are framed from the first header after reset. Around a read-side
    // reset the stream may be cut at any nibble, so a plausible header at any
    // position then starts a new event.
    localparam int LINK_HUNT = 0;
    localparam int LINK_IDLE = 1;
    localparam int LINK_BODY = 2;

    int          link_state;
    logic [31:0] link_window;
    int          link_fill;
    logic [31:0] link_word;
    int          link_nibbles;
    int          link_garbage;
    logic [31:0] event_header;
    int          event_count;
    int          event_words_left;
    int          event_cluster;
    logic [15:0] event_clusters [256];
    realtime     resync_until;
    bit          idle_watch;
    int          idle_run;
    int          records_ended;

    initial begin
        records_ended = 0;
        link_state = LINK_HUNT;
        link_window = '0;
        link_fill = 0;
        link_word = '0;
        link_nibbles = 0;
        link_garbage = 0;
        event_header = '0;
        event_count = 0;
        event_words_left = 0;
        event_cluster = 0;
        resync_until = 1.0e9;
        idle_watch = 0;
        idle_run = 0;
        last_header = '0;
        for (int i = 0; i < 256; i++) event_clusters[i] = '0;
    end

    function automatic bit plausible_header(logic [31:0] word);
        logic [15:0] none [256];
        if (word[31:28] != SYNC) return 0;
        return find_accept(word, int'(word[13:6]), none, 0) != -1;
    endfunction

    task automatic start_event(input logic [31:0] header);
        event_header = header;
        event_count = int'(header[13:6]);
        event_words_left = (event_count + 1) / 2;
        event_cluster = 0;
        link_nibbles = 0;
        link_garbage = 0;
        if (event_words_left == 0) begin
            check_event(event_header, 0, event_clusters);
            records_ended++;
            link_state = LINK_IDLE;
        end else begin
            link_state = LINK_BODY;
        end
    endtask

    task automatic link_nibble(input logic [3:0] nibble);
        bit resyncing;
        if (verbose > 2) begin
            $display("[%0t] link nibble %h state %0d", $realtime, nibble, link_state);
        end
        link_window = {link_window[27:0], nibble};
        if (link_fill < 8) link_fill++;
        resyncing = $realtime < resync_until;
        idle_run = nibble == 4'h5 ? idle_run + 1 : 0;

        if (link_state == LINK_HUNT) begin
            if (link_fill == 8 && link_window[31:28] == SYNC && plausible_header(link_window)) begin
                start_event(link_window);
            end else if (nibble != 4'h5) begin
                link_garbage++;
                if (link_garbage > 8 && !resyncing) begin
                    report_error($sformatf("link sends neither idle words nor a header (%h)", link_window));
                    link_garbage = -1000;
                end
            end else begin
                link_garbage = 0;
            end
            return;
        end

        link_word = {link_word[27:0], nibble};
        link_nibbles++;
        if (resyncing && link_fill == 8 && link_window[31:28] == SYNC
            && !(link_nibbles == 8 && link_state == LINK_IDLE) && plausible_header(link_window)) begin
            start_event(link_window);
            return;
        end
        if (link_nibbles < 8) begin
            return;
        end
        link_nibbles = 0;
        if (verbose > 1 && link_word != IDLE_WORD) begin
            $display("[%0t] link word %h", $realtime, link_word);
        end
        if (link_state == LINK_IDLE) begin
            if (link_word == IDLE_WORD) begin
                return;
            end
            if (link_word[31:28] == SYNC && (!resyncing || plausible_header(link_word))) begin
                start_event(link_word);
            end else if (resyncing) begin
                link_state = LINK_HUNT;
            end else begin
                report_error($sformatf("link word %h is neither idle nor a header", link_word));
                link_state = LINK_HUNT;
            end
            return;
        end
        event_clusters[event_cluster] = link_word[31:16];
        event_clusters[event_cluster + 1] = link_word[15:0];
        event_cluster += 2;
        event_words_left--;
        if (event_words_left == 0) begin
            check_event(event_header, event_count, event_clusters);
            records_ended++;
            link_state = LINK_IDLE;
        end
    endtask

    always @(posedge ro_clk) begin
        if (loaded) begin
            link_nibble(ro_data);
        end
    end

    // Stream alignment may move during a read-side reset while the link idles
    always @(posedge rclk) begin
        if (link_state == LINK_IDLE && resync_until > 0 && $realtime >= resync_until) begin
            link_state = LINK_HUNT;
            link_garbage = 0;
            resync_until = 0;
        end
    end

    // ========================================================================
    // Resets seen by the checker
    // ========================================================================
    task automatic mark_pending_drop();
        for (int i = next_accept; i < issued_count; i++) begin
            may_drop[i] = 1;
        end
    endtask

    task automatic restart_ids();
        l0id_restart = 0;
        restart_crossing = crossing;
        bcid_offset_valid = 0;
    endtask

    task automatic pad_reset_assert();
        rst_n = 0;
        mark_pending_drop();
        restart_ids();
        drop_until = 1.0e12;
        link_state = LINK_HUNT;
        link_garbage = 0;
        resync_until = 1.0e12;
    endtask

    task automatic pad_reset_release();
        rst_n = 1;
        restart_crossing = crossing;
        drop_until = $realtime + 3 * BCLK_PS / 1000.0;
        resync_until = $realtime + 600.0;
    endtask

    task automatic reset_bits(input logic [2:0] bits);
        if (bits[0]) begin
            mark_pending_drop();
            drop_until = $realtime + 30 * CCLK_PS / 1000.0;
        end
        if (bits[1]) begin
            restart_ids();
        end
        if (bits[2]) begin
            if (last_match >= 0) may_repeat[last_match] = 1;
            resync_until = $realtime + 600.0;
        end
    endtask

    // ========================================================================
    // SPI master, mode 0
    // ========================================================================
    task automatic spi_frame(input int bits, input logic [23:0] frame, input logic [23:0] mask,
                             input logic [23:0] expected, input int reset_at, input int release_at);
        logic [23:0] miso;
        miso = '0;
        spi_csn = 0;
        spi_mosi = frame[23];
        for (int i = 0; i < bits; i++) begin
            if (i == reset_at) pad_reset_assert();
            if (i == release_at) pad_reset_release();
            #(SCK_HALF_PS / 1000.0);
            spi_sck = 1;
            if (i < 24) miso[23 - i] = spi_miso;
            #(SCK_HALF_PS / 1000.0);
            spi_sck = 0;
            spi_mosi = i + 1 < 24 ? frame[22 - i] : 1'b0;
        end
        #(SCK_HALF_PS / 1000.0);
        spi_csn = 1;
        spi_mosi = 0;
        if (verbose > 0) begin
            $display("[%0t] crossing %0d: SPI frame %h (%0d bits), MISO %h", $realtime, crossing, frame, bits, miso);
        end
        if ((miso & mask) !== (expected & mask)) begin
            report_error($sformatf("SPI frame %h: MISO %h, expected %h under mask %h", frame, miso, expected, mask));
        end
        if (bits == 24 && reset_at < 0 && frame[23] && frame[22:16] == REG_RESET_CONTROL && !miso[21]) begin
            reset_bits(frame[2:0]);
        end
    endtask

    initial begin
        spi_sck = 0;
        spi_mosi = 0;
    end

    // ========================================================================
    // Actions
    // ========================================================================
    // The pad reset starts with a falling edge, and spi_csn rises with it, so
    // that asynchronous resets act from a random start state also in flops
    // whose clock is idle (sck) or whose reset includes spi_csn. test_mode is
    // high at that edge, so that the core trees follow the pad and fall with
    // it. A core tree comes from a register, and one that starts low gives no
    // edge, so a register behind a clock gate that stays shut in reset would
    // keep its start value (the L0ID, until the first ECR).
    initial begin
        rst_n = 1;
        spi_csn = 0;
        test_mode = 1;
        scan_en = 0;
        scan_in = '0;
        wait (loaded);
        #1.0;
        spi_csn = 1;
        for (int a = 0; a < action_total && !finished; a++) begin
            logic [31:0] at;
            logic [31:0] opcode;
            logic [31:0] arg0;
            logic [31:0] arg1;
            logic [31:0] arg2;
            {at, opcode, arg0, arg1, arg2} = actions[a];
            if (at != NO_CROSSING) begin
                if (crossing > int'(at)) begin
                    report_error($sformatf("action %0d meant for crossing %0d starts late", a, at));
                end
                wait (crossing >= int'(at));
            end
            case (opcode)
                ACT_SPI: spi_frame(int'(arg0[31:24]), arg0[23:0], arg1[23:0], arg2[23:0], -1, -1);
                ACT_SPI_PAD_RESET: spi_frame(int'(arg0[31:24]), arg0[23:0], '0, '0, int'(arg1[7:0]), int'(arg1[15:8]));
                ACT_PAD_RESET: begin
                    pad_reset_assert();
                    #(arg0 / 1000.0);
                    pad_reset_release();
                end
                ACT_CLOCK_STOP: begin
                    if (crossing > int'(arg0)) begin
                        report_error($sformatf("clock stop at crossing %0d comes late", arg0));
                    end
                    stop_crossing = int'(arg0);
                    stop_slot = int'(arg1[1:0]);
                    stop_short = arg1[8];
                    stop_ps = arg2;
                    stop_armed = 1;
                    wait (clocks_stopped);
                end
                ACT_WAIT_CLOCKS: wait (!clocks_stopped);
                ACT_RCLK_STOP: begin
                    if (arg0[0]) begin
                        int limit;
                        limit = crossing + 200;
                        wait ((link_state == LINK_BODY && event_cluster > 0) || crossing > limit);
                        if (crossing > limit) begin
                            report_error("rclk stop: no event on the link");
                        end
                    end
                    // Stop a given number of rising edges after the last
                    // nibble of the next record
                    if (arg0[1]) begin
                        int limit;
                        int ended;
                        limit = crossing + 400;
                        ended = records_ended;
                        wait (records_ended > ended || crossing > limit);
                        if (crossing > limit) begin
                            report_error("rclk stop: no record ends on the link");
                        end
                        rclk_stop_edges = int'(arg0[15:8]);
                    end
                    rclk_stop_ps = arg1;
                    rclk_stop_level = arg2[0];
                    rclk_stop_armed = 1;
                    wait (rclk_stopped);
                end
                ACT_WAIT_RCLK: wait (!rclk_stopped);
                ACT_DELAY: #(arg0 / 1000.0);
                ACT_RCLK_PERIOD: rclk_period_fs = arg0;
                ACT_EXPECT_IDLE: begin
                    // Fixed length, so that later actions keep the case's timing
                    bit seen;
                    idle_watch = 1;
                    #500.0;
                    idle_run = 0;
                    seen = 0;
                    fork
                        begin
                            wait (idle_run >= 16);
                            seen = 1;
                        end
                    join_none
                    #(real'(arg0));
                    disable fork;
                    if (!seen) begin
                        report_error("link shows no idle words after a read-side reset");
                    end
                    idle_watch = 0;
                end
                ACT_DRAIN: wait (next_accept >= int'(arg0));
                ACT_AFE_CHECK: begin
                    if (afe_threshold[arg0[17:16]] !== arg0[15:0]) begin
                        report_error($sformatf("AFE %0d thresholds %h, expected %h", arg0[17:16],
                                               afe_threshold[arg0[17:16]], arg0[15:0]));
                    end
                end
                ACT_MARK: $display("[%0t] crossing %0d: phase %0d", $realtime, crossing, arg0);
                ACT_END: begin
                    // Polled: a function call inside wait() breaks some simulator builds
                    while (next_accept < issued_count && !all_skippable()) begin
                        #100.0;
                    end
                    #2000.0;
                    for (int k = next_accept; k < issued_count; k++) begin
                        if (!skippable(k)) report_error($sformatf("accept %0d never delivered", k));
                        else if (accept_has(k, CLASS_DROP) || may_drop[k]) dropped++;
                        else lost_skipped++;
                    end
                    final_checks();
                    finish_run();
                end
                default: report_error($sformatf("action %0d has opcode %0d", a, opcode));
            endcase
        end
        if (!finished) begin
            report_error("case has no end action");
            finish_run();
        end
    end

    // Test mode off within the first reset
    initial begin
        @(negedge rst_n);
        #1.0;
        test_mode = 0;
    end

    // A group holds an accept in every crossing of the window in which one
    // BCLK reset may fall. The accepts of the crossing before the reset and
    // of the reset itself are not seen, so exactly one run of as many
    // consecutive accepts as params[7] allows is missing, inside the group,
    // and the accept after it has L0ID 0.
    task automatic check_reset_groups();
        int fewest;
        int most;
        int groups;
        fewest = int'(params[7][7:0]);
        most = int'(params[7][15:8]);
        groups = 0;
        for (int i = 0; i < issued_count;) begin
            int group;
            int first;
            int last;
            int runs;
            int unseen;
            int run_first;
            int run_last;
            group = reset_group(i);
            if (group == 0) begin
                i++;
                continue;
            end
            first = i;
            while (i < issued_count && reset_group(i) == group) i++;
            last = i - 1;
            groups++;
            runs = 0;
            unseen = 0;
            run_first = -1;
            run_last = -1;
            for (int k = first; k <= last; k++) begin
                if (!seen[k]) begin
                    if (k == first || seen[k - 1]) runs++;
                    if (run_first < 0) run_first = k;
                    run_last = k;
                    unseen++;
                end
            end
            if (runs == 1) begin
                $display("BCLK reset %0d: accepts %0d to %0d (crossings %0d to %0d) not seen, %0d of them", group,
                         run_first, run_last, accept_crossing(run_first), accept_crossing(run_last), unseen);
            end
            if (runs != 1 || unseen < fewest || unseen > most || !seen[first] || !seen[last]) begin
                report_error($sformatf("BCLK reset %0d (accepts %0d to %0d, crossings %0d to %0d): %0d accepts not seen in %0d runs, expected one run of %0d to %0d inside",
                                       group, first, last, accept_crossing(first), accept_crossing(last), unseen, runs,
                                       fewest, most));
            end else if (seen_l0id[run_last + 1] != 6'd0) begin
                report_error($sformatf("BCLK reset %0d: accept %0d after the reset has L0ID %0d, expected 0", group,
                                       run_last + 1, seen_l0id[run_last + 1]));
            end
        end
        if (params[4][NEED_RESET_GROUP] && groups == 0) report_error("no BCLK reset had an accept in every crossing");
    endtask

    function automatic bit all_skippable();
        for (int k = next_accept; k < issued_count; k++) begin
            if (!skippable(k)) return 0;
        end
        return 1;
    endfunction

    task automatic final_checks();
        if (issued_count != accept_total) begin
            report_error($sformatf("%0d accepts given, %0d in the case", issued_count, accept_total));
        end
        if (params[4][NEED_LOST] && lost_reported == 0) report_error("no lost accept was reported");
        if (params[4][NEED_QUEUE_FULL] && flag_seen[1] == 0) report_error("no event had the window queue full");
        if (params[4][NEED_EXPIRED] && flag_seen[2] == 0) report_error("no event had an expired window");
        if (params[4][NEED_NOT_WRITTEN] && flag_seen[0] == 0) report_error("no event had rows not written");
        if (params[4][NEED_DROP] && dropped == 0) report_error("no event was dropped by a reset");
        if (params[4][NEED_RESEND] && cut + repeats == 0) report_error("no read-side reset cut or repeated an event");
        check_reset_groups();
        if (sweep_run && sweep_pops != accept_total) begin
            report_error($sformatf("expiry sweep: %0d of %0d heads seen leaving the window queue", sweep_pops,
                                   accept_total));
        end
    endtask

endmodule
