Release 1.1: the SPI frame guard on scan chain 7

In test mode the guard takes spi_sck through a test mux ahead of its clock
inverter, so that it shifts on the falling spi_sck edge with the other
falling-edge flops at the head of chain 7. In functional mode it is clocked
by spi_csn as before.

--- a/rtl/top/nagara_top.sv
+++ b/rtl/top/nagara_top.sv
@@ -585,6 +585,7 @@
     // so a synchronizer there could not release.
     spi_port u_spi_port (
         .rst_n           (rst_n_p2c),
+        .test_mode       (test_mode_p2c),
         .spi_sck         (spi_sck_p2c),
         .spi_csn         (spi_csn_p2c),
         .spi_mosi        (spi_mosi_p2c),
--- a/rtl/top/spi_port.sv
+++ b/rtl/top/spi_port.sv
@@ -3,6 +3,7 @@
 // ============================================================================
 module spi_port (
     input  logic        rst_n,
+    input  logic        test_mode,
     input  logic        spi_sck,
     input  logic        spi_csn,
     input  logic        spi_mosi,
@@ -31,9 +32,19 @@
     // Cleared by the pad reset and set by the next falling edge of spi_csn,
     // so the frame that was open when the pad reset ended is never taken and
     // the first frame after it is. This is the one flop clocked by spi_csn.
+    // In test mode it takes spi_sck instead and shifts on its falling edge,
+    // among the falling-edge flops at the head of scan chain 7.
+    logic frame_clock;
     logic frame_clean;
 
-    always_ff @(negedge spi_csn or negedge rst_n) begin
+    test_mux u_frame_clock_mux (
+        .test_mode  (test_mode),
+        .functional (spi_csn),
+        .test       (spi_sck),
+        .out        (frame_clock)
+    );
+
+    always_ff @(negedge frame_clock or negedge rst_n) begin
         if (!rst_n) begin
             frame_clean <= 1'b0;
         end else begin
