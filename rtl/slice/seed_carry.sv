// ============================================================================
// seed_carry.sv : report decision for runs that cross a slice edge
// ============================================================================
module seed_carry (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  slice_id,
    input  logic [3:0]  window_timer,

    // newest window
    input  logic [63:0] strip_low,
    input  logic [63:0] strip_high,
    input  logic [1:0]  west_low,
    input  logic        west_high,
    input  logic [1:0]  east_low,
    input  logic [1:0]  east_high,

    // neighbor slices
    input  logic        carry_in_west,
    input  logic        carry_in_east,
    output logic        carry_out_west,
    output logic        carry_out_east,

    // settled terms for the runs at strips 0 and 63
    output logic        carry_from_west,
    output logic        carry_from_east
);

    // Each carry wire holds two chains, one in the odd and one in the even
    // cycles of the window timer. A hop between slices is exactly two
    // registers, so a chain keeps its parity through all four slices.
    //   odd cycles    a seed in the run on the side the carry comes from,
    //                 eastward also a run that covers chip strip -2
    //   even cycles   eastward a run that contains chip strip -1, westward
    //                 a run that covers chip strip 257
    // The second chain is needed because a run that covers 257 is reported
    // without a seed only when it starts inside the chip.

    // Window timer steps
    localparam logic [3:0] LOCAL_LOAD = 4'd4;
    localparam logic [3:0] SEED_LATCH = 4'd13;

    logic west_edge;
    logic east_edge;
    logic seed_phase;

    assign west_edge  = (slice_id == 2'd0);
    assign east_edge  = (slice_id == 2'd3);
    assign seed_phase = window_timer[0];

    // ========================================================================
    // Local terms of the runs at strips 0 and 63
    // ========================================================================
    logic [63:0] joined_west [7];
    logic [63:0] joined_east [7];

    always_comb begin
        joined_west[0] = strip_low;
        joined_east[0] = strip_low;
        for (int level = 0; level < 6; level++) begin
            joined_west[level+1] = joined_west[level] & ~(~joined_west[level] << (1 << level));
            joined_east[level+1] = joined_east[level] & ~(~joined_east[level] >> (1 << level));
        end
    end

    logic first_low;
    logic last_low;
    logic first_seed;
    logic last_seed;
    logic full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_low  <= 1'b0;
            last_low   <= 1'b0;
            first_seed <= 1'b0;
            last_seed  <= 1'b0;
            full       <= 1'b0;
        end else if (window_timer == LOCAL_LOAD) begin
            first_low  <= strip_low[0];
            last_low   <= strip_low[63];
            first_seed <= |(joined_west[6] & strip_high);
            last_seed  <= |(joined_east[6] & strip_high);
            full       <= &strip_low;
        end
    end

    // ========================================================================
    // Carry chains
    // ========================================================================
    logic carry_in_west_q;
    logic carry_in_east_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_in_west_q <= 1'b0;
            carry_in_east_q <= 1'b0;
        end else begin
            carry_in_west_q <= carry_in_west;
            carry_in_east_q <= carry_in_east;
        end
    end

    // At a chip edge the chains start from the neighbor chip's two visible
    // strips (index 0 is the strip next to the edge)
    logic west_chip_seed;
    logic west_chip_minus_one;
    logic east_chip_seed;
    logic east_chip_open;
    logic from_west;
    logic from_east;

    assign west_chip_seed      = west_low[0] & (west_high | west_low[1]);
    assign west_chip_minus_one = west_low[0];
    assign east_chip_seed      = east_low[0] & (east_high[0] | (east_low[1] & east_high[1]));
    assign east_chip_open      = east_low[0] & east_low[1];

    always_comb begin
        if (west_edge) begin
            from_west = seed_phase ? west_chip_seed : west_chip_minus_one;
        end else begin
            from_west = carry_in_west_q;
        end
        if (east_edge) begin
            from_east = seed_phase ? east_chip_seed : east_chip_open;
        end else begin
            from_east = carry_in_east_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_out_west <= 1'b0;
            carry_out_east <= 1'b0;
        end else if (seed_phase) begin
            carry_out_west <= first_low & (first_seed | (full & from_east));
            carry_out_east <= last_low & (last_seed | (full & from_west));
        end else begin
            carry_out_west <= first_low & full & from_east;
            carry_out_east <= last_low & full & from_west;
        end
    end

    // ========================================================================
    // Settled terms
    // ========================================================================

    // Seed chains settle at L+13, the even chains at L+14, when the window
    // buffer latches the terms below.
    logic seed_from_west;
    logic seed_from_east;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_from_west <= 1'b0;
            seed_from_east <= 1'b0;
        end else if (window_timer == SEED_LATCH) begin
            seed_from_west <= from_west;
            seed_from_east <= from_east;
        end
    end

    assign carry_from_west = seed_from_west;
    assign carry_from_east = seed_from_east | (from_east & ~(full & from_west));

endmodule
