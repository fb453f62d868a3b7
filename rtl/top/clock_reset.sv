// ============================================================================
// clock_reset.sv : reset trees and domain resets for cclk, bclk, rclk
// ============================================================================
module clock_reset (
    input  logic cclk,
    input  logic bclk,
    input  logic rclk,
    input  logic rst_n,             // pad reset, asserts asynchronously
    input  logic test_mode,         // bypasses synchronizers, gates the reset bits off
    input  logic core_reset_bit,    // cclk, reset_control[0], held 16 cycles
    input  logic bclk_reset_bit,    // cclk, reset_control[1], held 16 cycles
    input  logic rclk_reset_bit,    // cclk, reset_control[2], held 16 cycles
    output logic cclk_cfg_rst_n,    // cclk pad tree: configuration, SPI handshake, published write pointer
    output logic cclk_core_rst_n,   // cclk core tree: slices and the rest of cclk
    output logic cclk_freeze,       // high from one cycle before the cclk core reset until its release
    output logic bclk_rst_n,        // bclk pad tree: crossing counter, exchange pad registers
    output logic bclk_core_rst_n,   // bclk core tree: trigger decoder state
    output logic rclk_pad_rst_n,    // rclk pad tree: published read pointer and its handshake
    output logic rclk_core_rst_n,   // rclk core tree: readout link, event buffer read side
    output logic rclk_freeze        // high from one rclk cycle before the rclk core reset until its release
);

    // ------------------------------------------------------------------------
    // Pad reset synchronizers
    // ------------------------------------------------------------------------
    reset_sync u_cclk_reset_sync (
        .clk        (cclk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (cclk_cfg_rst_n)
    );

    reset_sync u_bclk_reset_sync (
        .clk        (bclk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (bclk_rst_n)
    );

    reset_sync u_rclk_reset_sync (
        .clk        (rclk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rclk_pad_rst_n)
    );

    // ------------------------------------------------------------------------
    // cclk core tree
    // ------------------------------------------------------------------------
    logic cclk_request;
    logic cclk_freeze_early;
    logic cclk_core_q;
    logic bclk_request_cclk;
    logic rclk_request_cclk;

    // The reset bits are gated off by test_mode so that a scan shift through
    // the configuration registers resets no domain.
    assign cclk_request = core_reset_bit & ~test_mode;

    always_ff @(posedge cclk or negedge cclk_cfg_rst_n) begin
        if (!cclk_cfg_rst_n) begin
            cclk_freeze_early <= 1'b0;
            cclk_freeze       <= 1'b0;
            cclk_core_q       <= 1'b0;
            bclk_request_cclk <= 1'b0;
            rclk_request_cclk <= 1'b0;
        end else begin
            cclk_freeze_early <= cclk_request;
            cclk_freeze       <= cclk_request | cclk_freeze_early;
            cclk_core_q       <= ~cclk_freeze_early;
            bclk_request_cclk <= bclk_reset_bit & ~test_mode;
            rclk_request_cclk <= rclk_reset_bit & ~test_mode;
        end
    end

    test_mux u_cclk_core_bypass (
        .test_mode  (test_mode),
        .functional (cclk_core_q),
        .test       (rst_n),
        .out        (cclk_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // bclk core tree
    // ------------------------------------------------------------------------
    // BCLK needs no freeze: the accept output, which CCLK samples, is on the
    // pad tree, and the core tree asserts one cycle after the request from a
    // register, as in the other domains.
    logic bclk_request;
    logic bclk_freeze_early;
    logic bclk_core_q;

    sync_2ff u_bclk_request_sync (
        .clk   (bclk),
        .rst_n (bclk_rst_n),
        .d     (bclk_request_cclk),
        .q     (bclk_request)
    );

    always_ff @(posedge bclk or negedge bclk_rst_n) begin
        if (!bclk_rst_n) begin
            bclk_freeze_early <= 1'b0;
            bclk_core_q       <= 1'b0;
        end else begin
            bclk_freeze_early <= bclk_request;
            bclk_core_q       <= ~bclk_freeze_early;
        end
    end

    test_mux u_bclk_core_bypass (
        .test_mode  (test_mode),
        .functional (bclk_core_q),
        .test       (rst_n),
        .out        (bclk_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // rclk core tree
    // ------------------------------------------------------------------------
    logic rclk_request;
    logic rclk_freeze_early;
    logic rclk_core_q;

    sync_2ff u_rclk_request_sync (
        .clk   (rclk),
        .rst_n (rclk_pad_rst_n),
        .d     (rclk_request_cclk),
        .q     (rclk_request)
    );

    always_ff @(posedge rclk or negedge rclk_pad_rst_n) begin
        if (!rclk_pad_rst_n) begin
            rclk_freeze_early <= 1'b0;
            rclk_freeze       <= 1'b0;
            rclk_core_q       <= 1'b0;
        end else begin
            rclk_freeze_early <= rclk_request;
            rclk_freeze       <= rclk_request | rclk_freeze_early;
            rclk_core_q       <= ~rclk_freeze_early;
        end
    end

    test_mux u_rclk_core_bypass (
        .test_mode  (test_mode),
        .functional (rclk_core_q),
        .test       (rst_n),
        .out        (rclk_core_rst_n)
    );

endmodule
