// ============================================================================
// hit_capture.sv : AFE clock, hit sampling and masking
// ============================================================================
module hit_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // sample strobe from the slice input register
    input  logic        sample,

    // front end
    output logic        afe_clk,
    input  logic [63:0] hit_high,
    input  logic [63:0] hit_low,

    input  logic [63:0] mask_high,
    input  logic [63:0] mask_low,

    // masked row of the last crossing
    output logic [63:0] row_high,
    output logic [63:0] row_low,
    output logic [3:0]  edge_west,
    output logic [3:0]  edge_east
);

    // AFE clock pulse in the cycle after the strobe
    clock_gate u_afe_clock_gate (
        .clk         (clk),
        .enable      (sample),
        .test_enable (test_mode),
        .gated_clk   (afe_clk)
    );

    // Crossing schedule
    logic capture;
    logic settle;
    logic load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 1'b0;
            settle  <= 1'b0;
            load    <= 1'b0;
        end else begin
            capture <= sample;
            settle  <= capture;
            load    <= settle;
        end
    end

    // Raw hits at the end of the AFE clock cycle
    logic        raw_clk;
    logic [63:0] raw_high;
    logic [63:0] raw_low;

    clock_gate u_raw_gate (
        .clk         (clk),
        .enable      (capture || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_high <= '0;
            raw_low  <= '0;
        end else begin
            raw_high <= hit_high;
            raw_low  <= hit_low;
        end
    end

    // The masked row loads at the end of slot 1 of the next crossing rather
    // than slot 0, so that it still holds this crossing when the rings write
    // it at the end of slot 1 of the crossing after.
    logic [63:0] masked_high;
    logic [63:0] masked_low;

    assign masked_high = raw_high & ~mask_high;
    assign masked_low  = raw_low & ~mask_low;

    logic row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_high <= '0;
            row_low  <= '0;
        end else begin
            row_high <= masked_high;
            row_low  <= masked_low;
        end
    end

    // Edge strips for the neighbor chips, nearest strip in the low bits
    assign edge_west = {row_high[1], row_low[1], row_high[0], row_low[0]};
    assign edge_east = {row_high[62], row_low[62], row_high[63], row_low[63]};

endmodule
