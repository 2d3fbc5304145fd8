diff -ru a/rtl/regen.sv b/rtl/regen.sv
--- a/rtl/regen.sv
+++ b/rtl/regen.sv
@@ -505,11 +505,18 @@
     .res_fetch      (res_fetch)
   );
 
+  // Clearing RUN holds both crossing FIFOs in reset, as a reset of either
+  // domain does, so that a start finds no sample or residual of the stream
+  // before it. In the test modes the reset ports keep control.
+  logic stream_rst_n;
+
+  assign stream_rst_n = rst_smp_n & (ctrl_run | scan_mode);
+
   regen_cdc_fifo #(.WIDTH(37), .DEPTH(32)) u_ref_fifo (
     .wr_clk    (clk_core_g),
     .rd_clk    (clk_smp_g),
     .rst_a_n   (rst_core_n),
-    .rst_b_n   (rst_smp_n),
+    .rst_b_n   (stream_rst_n),
     .scan_mode (scan_mode),
     .wr_rst_n  (ref_fifo_wr_rst_n),
     .wr_en     (ref_fifo_write),
@@ -542,7 +549,7 @@
   regen_cdc_fifo #(.WIDTH(41), .DEPTH(16)) u_res_fifo (
     .wr_clk    (clk_smp_g),
     .rd_clk    (clk_core_g),
-    .rst_a_n   (rst_smp_n),
+    .rst_a_n   (stream_rst_n),
     .rst_b_n   (rst_core_n),
     .scan_mode (scan_mode),
     .wr_rst_n  (),
diff -ru a/rtl/regen_regs.sv b/rtl/regen_regs.sv
--- a/rtl/regen_regs.sv
+++ b/rtl/regen_regs.sv
@@ -95,7 +95,7 @@
   localparam logic [9:0] ADDR_OCCUPANCY   = 10'h020;
   localparam logic [9:0] ADDR_RATE        = 10'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h5247_4E33;
+  localparam logic [31:0] ID_VALUE = 32'h5247_4E37;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
