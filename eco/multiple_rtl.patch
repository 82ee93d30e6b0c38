--- a/rtl/gec_regs.v
+++ b/rtl/gec_regs.v
@@ -27,7 +27,7 @@
   output wire [1023:0] cross_table    // CROSS[k][s] likewise
 );
 
-  localparam ID_VALUE = 32'h4745_4302;
+  localparam ID_VALUE = 32'h4745_4303;
 
   // ADDRESS DECODE
   // One select per word, registered in the cycle before the access, which keeps
@@ -110,6 +110,7 @@
   // The fields load with the first drop while VALID is low and are read only
   // while VALID is high, so they need no reset.
   reg         drop_valid;
+  reg         drop_multiple;
   reg  [17:0] drop_fields;          // {reserved, cause, TUSER[14:0]}
 
   wire       drop_event = status_events[2:0] != 3'd0;
@@ -126,12 +127,23 @@
       drop_valid <= 1'b0;
   end
 
+  // A drop at the edge of a clearing write loads as a first drop, so the
+  // clear wins here.
+  always @(posedge core_clk) begin
+    if (!core_reset_n)
+      drop_multiple <= 1'b0;
+    else if (drop_clear)
+      drop_multiple <= 1'b0;
+    else if (drop_event && drop_valid)
+      drop_multiple <= 1'b1;
+  end
+
   always @(posedge core_clk) begin
     if (drop_load)
       drop_fields <= {drop_user[15], drop_cause, drop_user[14:0]};
   end
 
-  wire [31:0] drop_word = drop_valid ? {1'b1, 13'd0, drop_fields} : 32'd0;
+  wire [31:0] drop_word = drop_valid ? {1'b1, 12'd0, drop_multiple, drop_fields} : 32'd0;
 
   // COEFFICIENT TABLES
   // One clock gate per byte, so a table byte needs no load multiplexer.
