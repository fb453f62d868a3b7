// ============================================================================
// slice_registers.sv : slice masks, thresholds and status
// ============================================================================
module slice_registers (
    input  logic        clk,
    input  logic        cfg_rst_n,
    input  logic        scan_en,
    input  logic [1:0]  slice_id,

    // configuration bus
    input  logic [5:0]  cfg_address,
    input  logic [15:0] cfg_write_data,
    input  logic        cfg_write,
    input  logic        cfg_read,
    output logic [15:0] cfg_read_data,
    output logic        cfg_ack,

    // slice side
    output logic [63:0] mask_high,
    output logic [63:0] mask_low,
    output logic [7:0]  threshold_high,
    output logic [7:0]  threshold_low,
    input  logic [5:0]  fifo_level
);

    // Register numbers
    localparam logic [3:0] MASK_HIGH_0 = 4'd0;
    localparam logic [3:0] MASK_LOW_0  = 4'd4;
    localparam logic [3:0] THRESHOLDS  = 4'd8;
    localparam logic [3:0] STATUS      = 4'd9;

    // Bus input registers
    logic [5:0]  address_q;
    logic [15:0] write_data_q;
    logic        write_q;
    logic        read_q;

    always_ff @(posedge clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            address_q    <= '0;
            write_data_q <= '0;
            write_q      <= 1'b0;
            read_q       <= 1'b0;
        end else begin
            address_q    <= cfg_address;
            write_data_q <= cfg_write_data;
            write_q      <= cfg_write;
            read_q       <= cfg_read;
        end
    end

    logic       selected;
    logic [3:0] register_number;

    assign selected        = (address_q[5:4] == slice_id);
    assign register_number = address_q[3:0];

    // Writable registers
    logic [3:0][15:0] mask_high_word;
    logic [3:0][15:0] mask_low_word;

    // Register write strobes
    logic [3:0] mask_high_write;
    logic [3:0] mask_low_write;
    logic       threshold_write;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            mask_high_write[word] = write_q & selected & (register_number == MASK_HIGH_0 + 4'(word));
            mask_low_write[word]  = write_q & selected & (register_number == MASK_LOW_0 + 4'(word));
        end
        threshold_write = write_q & selected & (register_number == THRESHOLDS);
    end

    // Mask words
    for (genvar word = 0; word < 4; word++) begin : g_mask
        logic high_clk;
        logic low_clk;

        clock_gate u_mask_high_gate (
            .clk         (clk),
            .enable      (mask_high_write[word] || !cfg_rst_n),
            .test_enable (scan_en),
            .gated_clk   (high_clk)
        );

        clock_gate u_mask_low_gate (
            .clk         (clk),
            .enable      (mask_low_write[word] || !cfg_rst_n),
            .test_enable (scan_en),
            .gated_clk   (low_clk)
        );

        always_ff @(posedge high_clk or negedge cfg_rst_n) begin
            if (!cfg_rst_n) begin
                mask_high_word[word] <= '0;
            end else begin
                mask_high_word[word] <= write_data_q;
            end
        end

        always_ff @(posedge low_clk or negedge cfg_rst_n) begin
            if (!cfg_rst_n) begin
                mask_low_word[word] <= '0;
            end else begin
                mask_low_word[word] <= write_data_q;
            end
        end
    end

    // Thresholds
    logic threshold_clk;

    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_write || !cfg_rst_n),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            threshold_high <= 8'h80;
            threshold_low  <= 8'h80;
        end else begin
            threshold_high <= write_data_q[15:8];
            threshold_low  <= write_data_q[7:0];
        end
    end

    assign mask_high = mask_high_word;
    assign mask_low  = mask_low_word;

    // Read data and acknowledge
    logic [15:0] read_value;

    always_comb begin
        case (register_number)
            4'd0, 4'd1, 4'd2, 4'd3: read_value = mask_high_word[register_number[1:0]];
            4'd4, 4'd5, 4'd6, 4'd7: read_value = mask_low_word[register_number[1:0]];
            THRESHOLDS:             read_value = {threshold_high, threshold_low};
            STATUS:                 read_value = {10'b0, fifo_level};
            default:                read_value = '0;
        endcase
    end

    always_ff @(posedge clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_ack       <= 1'b0;
            cfg_read_data <= '0;
        end else begin
            cfg_ack       <= (write_q | read_q) & selected;
            cfg_read_data <= (read_q & selected) ? read_value : '0;
        end
    end

endmodule
