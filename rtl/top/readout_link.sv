// ============================================================================
// readout_link.sv : four-bit readout serializer and forwarded clock
// ============================================================================
module readout_link (
    input  logic        rclk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic [31:0] word,
    output logic        word_load,
    output logic [3:0]  ro_data,
    output logic        ro_clk
);

    localparam logic [31:0] IDLE_WORD = 32'h5555_5555;

    logic [2:0]  nibble_count;
    logic [31:0] shift_word;

    assign word_load = (nibble_count == 3'd7);

    // Nibble shifter, most significant nibble first
    always_ff @(posedge rclk or negedge rst_n) begin
        if (!rst_n) begin
            nibble_count <= '0;
            shift_word   <= IDLE_WORD;
        end else begin
            nibble_count <= nibble_count + 3'd1;
            if (word_load) begin
                shift_word <= word_valid ? word : IDLE_WORD;
            end else begin
                shift_word <= {shift_word[27:0], 4'h0};
            end
        end
    end

    assign ro_data = shift_word[31:28];

    // Forwarded clock: one inverter from the rclk tree to the ro_clk pad. The
    // data change on the rising rclk edge and the receiver samples on the
    // rising ro_clk edge, half a period later. The constraints define the
    // generated clock on the ro_clk port, so nothing else may sit on this path.
    assign ro_clk = ~rclk;

endmodule
