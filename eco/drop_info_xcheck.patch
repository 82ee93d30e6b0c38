--- a/tb/netlist/gec_xcheck_tb.sv	2026-12-26 15:41:08.393093195 +0000
+++ b/tb/netlist/gec_xcheck_tb.sv	2026-12-26 15:41:08.686263588 +0000
@@ -9,7 +9,7 @@
   localparam int      CHECK_CYCLES    = 300;
   localparam int      WAIT_LIMIT      = 64;
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4745_4302;
 
   typedef enum {WAITING, IN_RESET, RUNNING} phase_t;
 
@@ -317,7 +317,8 @@
     ahb_read(12'h004, 32'h0000_0003, 1'b0);
     ahb_read(12'h008, 32'h0000_0000, 1'b0);
     ahb_read(12'h00C, 32'h0000_0000, 1'b0);
-    ahb_read(12'h018, 'x, 1'b1);
+    ahb_read(12'h018, 32'h0000_0000, 1'b0);
+    ahb_read(12'h01C, 'x, 1'b1);
 
     while (core_edges < CHECK_CYCLES)
       @(posedge core_clk);
