// ============================================================================
// cluster_fifo.sv : 32-entry cluster queue toward the event builder
// ============================================================================
module cluster_fifo #(
    parameter int CLUSTERS_PER_CYCLE = 4
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,

    // finder lanes, valid lanes always start at lane 0
    input  logic [CLUSTERS_PER_CYCLE-1:0]       lane_valid,
    input  logic [CLUSTERS_PER_CYCLE-1:0][16:0] lane_entry,

    // event builder
    input  logic                                clu_ready,
    output logic [15:0]                         clu_data,
    output logic                                clu_valid,
    output logic                                clu_last,

    output logic [5:0]                          level
);

    localparam int LANES = CLUSTERS_PER_CYCLE;

    logic [16:0] entry_store [32];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic        ready_q;
    logic        pop;
    logic [2:0]  push_count;
    logic [5:0]  remaining;
    logic [4:0]  head_pointer;

    assign pop          = ready_q & clu_valid;
    assign push_count   = 3'($countones(lane_valid));
    assign remaining    = level - 6'(pop);
    assign head_pointer = read_pointer + 5'(pop);

    // Storage
    // Entry writes: lane k writes the entry k places past the write pointer
    logic [31:0] entry_write;

    always_comb begin
        entry_write = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_valid[lane]) begin
                entry_write[write_pointer+5'(lane)] = 1'b1;
            end
        end
    end

    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic       entry_clk;
        logic [1:0] lane;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_write[entry] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        assign lane = 2'(5'(entry) - write_pointer);

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_store[entry] <= '0;
            end else begin
                entry_store[entry] <= lane_entry[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q       <= 1'b0;
            write_pointer <= '0;
            read_pointer  <= '0;
            level         <= '0;
        end else begin
            ready_q       <= clu_ready;
            write_pointer <= write_pointer + 5'(push_count);
            read_pointer  <= head_pointer;
            level         <= remaining + 6'(push_count);
        end
    end

    // Head register. An entry written in this cycle shows one cycle later,
    // so the head is read only from entries already stored.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clu_valid <= 1'b0;
            clu_last  <= 1'b0;
            clu_data  <= '0;
        end else if (remaining != '0) begin
            clu_valid <= 1'b1;
            clu_last  <= entry_store[head_pointer][16];
            clu_data  <= entry_store[head_pointer][15:0];
        end else begin
            clu_valid <= 1'b0;
            clu_last  <= 1'b0;
            clu_data  <= '0;
        end
    end

endmodule
