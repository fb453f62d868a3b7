// ============================================================================
// trigger_decoder.sv : L0 accept and fast command decoder
// ============================================================================
`ifndef NAGARA_ROW_BITS
`ifdef NAGARA_LONG
`define NAGARA_ROW_BITS 10
`else
`define NAGARA_ROW_BITS 9
`endif
`endif

module trigger_decoder (
    input  logic        bclk,
    input  logic        rst_n,            // bclk pad tree
    input  logic        core_rst_n,       // bclk core tree
    input  logic        scan_en,
    input  logic        trig_l0a,         // from the pad, high for one crossing per accept
    input  logic        trig_cmd,         // from the pad, serial commands, idle 0
    output logic [`NAGARA_ROW_BITS-1:0] crossing,         // free-running crossing count, bit 0 is the phase toggle
    output logic        accept,           // high for one bclk cycle per accept
    output logic [`NAGARA_ROW_BITS-1:0] accept_crossing,  // crossing a of the accept, modulo the ring depth
    output logic [11:0] accept_l0id,
    output logic [11:0] accept_bcid
);

    // ------------------------------------------------------------------------
    // Crossing counter
    // ------------------------------------------------------------------------
    // Kept on the pad tree so that a bclk domain reset neither renumbers the
    // ring rows nor disturbs the slot detector in cclk.
    logic [`NAGARA_ROW_BITS-1:0] previous_crossing;

    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            crossing          <= '0;
            previous_crossing <= '0;
        end else begin
            crossing          <= crossing + 1'b1;
            previous_crossing <= crossing;
        end
    end

    // ------------------------------------------------------------------------
    // Pad input registers
    // ------------------------------------------------------------------------
    logic l0a_pad;
    logic command_pad;

    always_ff @(posedge bclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            l0a_pad     <= 1'b0;
            command_pad <= 1'b0;
        end else begin
            l0a_pad     <= trig_l0a;
            command_pad <= trig_cmd;
        end
    end

    // ------------------------------------------------------------------------
    // Command shift register
    // ------------------------------------------------------------------------
    logic [1:0] bits_left;
    logic [1:0] command_bits;
    logic       command_done;
    logic [2:0] command;
    logic       bunch_reset;
    logic       event_reset;

    assign command_done = (bits_left == 2'd1);
    assign command      = {command_bits, command_pad};
    // Command 001 is a BCR, 010 an ECR and 011 both in one
    assign bunch_reset  = command_done && !command[2] && command[0];
    assign event_reset  = command_done && !command[2] && command[1];

    always_ff @(posedge bclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bits_left    <= 2'd0;
            command_bits <= 2'd0;
        end else if (bits_left != 2'd0) begin
            bits_left    <= bits_left - 2'd1;
            command_bits <= {command_bits[0], command_pad};
        end else if (command_pad) begin
            bits_left    <= 2'd3;
            command_bits <= 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // BCID and L0ID
    // ------------------------------------------------------------------------
    // The pad registers hold crossing t-1 during bclk cycle t, so bcid holds
    // the BCID of crossing t-1 here and becomes 0 for the crossing after a
    // BCR's last bit.
    logic [11:0] bcid;
    logic [11:0] l0id;

    always_ff @(posedge bclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bcid <= 12'd0;
        end else begin
            bcid <= bunch_reset ? 12'd0 : bcid + 12'd1;
        end
    end

    // L0ID gate
    logic l0id_clk;

    clock_gate u_l0id_gate (
        .clk         (bclk),
        .enable      (event_reset || l0a_pad),
        .test_enable (scan_en),
        .gated_clk   (l0id_clk)
    );

    always_ff @(posedge l0id_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            l0id <= 12'd0;
        end else if (event_reset) begin
            l0id <= 12'd0;
        end else begin
            l0id <= l0id + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Accept output
    // ------------------------------------------------------------------------
    // On the pad tree, so that a BCLK core reset cuts no accept pulse that
    // CCLK could sample. The pad register, held clear through the core
    // reset, drops the accepts of the reset and of the crossing before it.
    always_ff @(posedge bclk or negedge rst_n) begin
        if (!rst_n) begin
            accept          <= 1'b0;
            accept_crossing <= '0;
            accept_l0id     <= 12'd0;
            accept_bcid     <= 12'd0;
        end else begin
            accept          <= l0a_pad;
            accept_crossing <= previous_crossing;
            accept_l0id     <= l0id;
            accept_bcid     <= bcid;
        end
    end

endmodule
