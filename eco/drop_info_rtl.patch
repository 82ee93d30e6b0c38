--- a/rtl/gec_ahb_slave.v
+++ b/rtl/gec_ahb_slave.v
@@ -56,7 +56,7 @@
 
   wire size_error = ahb_hsize[2] || ahb_hsize[1:0] == 2'd3;
   wire misaligned = (ahb_hsize[1:0] == 2'd1 && ahb_haddr[0]) || (ahb_hsize[1:0] == 2'd2 && ahb_haddr[1:0] != 2'd0);
-  wire register_hit = ahb_haddr[9:8] == 2'd0 && ahb_haddr[7:2] < 6'd6;
+  wire register_hit = ahb_haddr[9:8] == 2'd0 && ahb_haddr[7:2] < 6'd7;
   wire encode_hit = ahb_haddr[9:8] == 2'd1 && ahb_haddr[7:6] == 2'd0;
   wire decode_hit = ahb_haddr[9] && !ahb_haddr[7];
   wire mapped = ahb_haddr[11:10] == 2'd0 && (register_hit || encode_hit || decode_hit);
--- a/rtl/gec_in_skid.v
+++ b/rtl/gec_in_skid.v
@@ -12,6 +12,7 @@
   output reg  [1023:0] head_data,
   output reg  [15:0]   head_info,      // {shard, malformed, update, repair, close, row}
   output reg  [23:0]   head_row_select, // {slot, group and column}, both one-hot
+  output reg  [5:0]    head_user,      // {reserved, op, group} as received
   input  wire          pop,
   input  wire          close_release,
   output reg           close_hold
@@ -53,6 +54,7 @@
   wire [6:0]  row = {slot, op_repair ? 2'd0 : group, column};
   wire [15:0] input_info = {shard, malformed, op_update, op_repair, op_close, row};
   wire [23:0] input_row_select = {8'd1 << row[6:4], 16'd1 << row[3:0]};
+  wire [5:0]  input_user = {reserved, op, group};
 
   // OCCUPANCY
   // The head is always the main entry. The second entry only fills while the
@@ -61,6 +63,7 @@
   reg  [1023:0] second_data;
   reg  [15:0]  second_info;
   reg  [23:0]  second_row_select;
+  reg  [5:0]   second_user;
 
   wire push = s_axis_tvalid && s_axis_tready;
   wire pop_head = pop && head_valid;
@@ -106,6 +109,7 @@
       head_data <= second_valid ? second_data : s_axis_tdata;
       head_info <= second_valid ? second_info : input_info;
       head_row_select <= second_valid ? second_row_select : input_row_select;
+      head_user <= second_valid ? second_user : input_user;
     end
   end
 
@@ -114,6 +118,7 @@
       second_data <= s_axis_tdata;
       second_info <= input_info;
       second_row_select <= input_row_select;
+      second_user <= input_user;
     end
   end
 
--- a/rtl/gec_regs.v
+++ b/rtl/gec_regs.v
@@ -9,9 +9,10 @@
   input  wire [7:0]   access_address,
   input  wire [3:0]   access_mask,
   input  wire [31:0]  access_wdata,
-  output reg  [31:0]  access_rdata,
+  output wire [31:0]  access_rdata,
 
   input  wire [4:0]   status_events,
+  input  wire [15:0]  drop_user,      // {reserved, TUSER[14:0]} of the head beat
   input  wire         close_busy,
   input  wire         repair_open,
   input  wire [2:0]   repair_slot,
@@ -26,19 +27,19 @@
   output wire [1023:0] cross_table    // CROSS[k][s] likewise
 );
 
-  localparam ID_VALUE = 32'h4745_4301;
+  localparam ID_VALUE = 32'h4745_4302;
 
   // ADDRESS DECODE
   // One select per word, registered in the cycle before the access, which keeps
   // the read multiplexer and the write enables shallow.
-  reg  [5:0]   register_select;
+  reg  [6:0]   register_select;
   reg  [15:0]  encode_select;
   reg  [23:0]  local_select;        // row k, bytes 4j to 4j + 3 at 6k + j
   reg  [23:0]  cross_select;
   integer      word;
 
   always @(posedge core_clk) begin
-    for (word = 0; word < 6; word = word + 1)
+    for (word = 0; word < 7; word = word + 1)
       register_select[word] <= access_address == word[7:0];
     for (word = 0; word < 16; word = word + 1)
       encode_select[word] <= access_address == 8'h40 + word[7:0];
@@ -63,6 +64,7 @@
   wire status_write = write_access && register_select[2];
   wire lost_write = write_access && register_select[4];
   wire repair_write = write_access && register_select[5];
+  wire drop_write = write_access && register_select[6];
   wire all_idle = slot_state == 16'd0;
 
   assign mask_write = lost_write || repair_write;
@@ -104,6 +106,33 @@
     end
   end
 
+  // DROP INFO
+  // The fields load with the first drop while VALID is low and are read only
+  // while VALID is high, so they need no reset.
+  reg         drop_valid;
+  reg  [17:0] drop_fields;          // {reserved, cause, TUSER[14:0]}
+
+  wire       drop_event = status_events[2:0] != 3'd0;
+  wire [1:0] drop_cause = {status_events[2] || status_events[1], status_events[2] || status_events[0]};
+  wire       drop_clear = drop_write && access_mask[3] && access_wdata[31];
+  wire       drop_load = drop_event && (!drop_valid || drop_clear);
+
+  always @(posedge core_clk) begin
+    if (!core_reset_n)
+      drop_valid <= 1'b0;
+    else if (drop_load)
+      drop_valid <= 1'b1;
+    else if (drop_clear)
+      drop_valid <= 1'b0;
+  end
+
+  always @(posedge core_clk) begin
+    if (drop_load)
+      drop_fields <= {drop_user[15], drop_cause, drop_user[14:0]};
+  end
+
+  wire [31:0] drop_word = drop_valid ? {1'b1, 13'd0, drop_fields} : 32'd0;
+
   // COEFFICIENT TABLES
   // One clock gate per byte, so a table byte needs no load multiplexer.
   genvar entry;
@@ -170,16 +199,23 @@
   wire [31:0] status_word = {19'd0, repair_open ? repair_slot : 3'd0, repair_open, close_busy, 3'd0, status_flags};
   wire [191:0] register_words = {9'd0, repair_mask, 9'd0, lost_mask, 16'd0, slot_state, status_word, 30'd0, npar, ID_VALUE};
 
+  // The multiplexer of the earlier words is kept whole, and DROP_INFO is
+  // added behind it, so that the routed design takes the new word with few
+  // new cells.
+  (* keep *) reg [31:0] table_rdata;
+
   always @(*) begin
-    access_rdata = 32'd0;
+    table_rdata = 32'd0;
     for (word = 0; word < 6; word = word + 1)
-      access_rdata = access_rdata | ({32{register_select[word]}} & register_words[32 * word +: 32]);
+      table_rdata = table_rdata | ({32{register_select[word]}} & register_words[32 * word +: 32]);
     for (word = 0; word < 16; word = word + 1)
-      access_rdata = access_rdata | ({32{encode_select[word]}} & encode_table[32 * word +: 32]);
+      table_rdata = table_rdata | ({32{encode_select[word]}} & encode_table[32 * word +: 32]);
     for (word = 0; word < 24; word = word + 1) begin
-      access_rdata = access_rdata | ({32{local_select[word]}} & local_table[256 * (word / 6) + 32 * (word % 6) +: 32]);
-      access_rdata = access_rdata | ({32{cross_select[word]}} & cross_table[256 * (word / 6) + 32 * (word % 6) +: 32]);
+      table_rdata = table_rdata | ({32{local_select[word]}} & local_table[256 * (word / 6) + 32 * (word % 6) +: 32]);
+      table_rdata = table_rdata | ({32{cross_select[word]}} & cross_table[256 * (word / 6) + 32 * (word % 6) +: 32]);
     end
   end
 
+  assign access_rdata = table_rdata | ({32{register_select[6]}} & drop_word);
+
 endmodule
--- a/rtl/gec_top.v
+++ b/rtl/gec_top.v
@@ -120,6 +120,7 @@
   wire [22:0]   lost_mask;
   wire [22:0]   repair_mask;
   wire          mask_write;
+  wire [15:0]   drop_user;
   wire [511:0]  encode_table;
   wire [1023:0] local_table;
   wire [1023:0] cross_table;
@@ -135,6 +136,7 @@
     .access_wdata   (access_wdata),
     .access_rdata   (access_rdata),
     .status_events  (status_events),
+    .drop_user      (drop_user),
     .close_busy     (close_busy),
     .repair_open    (repair_open),
     .repair_slot    (repair_slot),
@@ -153,6 +155,7 @@
   wire [1023:0] head_data;
   wire [15:0]   head_info;
   wire [23:0]   head_row_select;
+  wire [5:0]    head_user;
   wire          pop;
   wire          close_release;
 
@@ -167,11 +170,15 @@
     .head_data     (head_data),
     .head_info     (head_info),
     .head_row_select (head_row_select),
+    .head_user     (head_user),
     .pop           (pop),
     .close_release (close_release),
     .close_hold    (close_busy)
   );
 
+  // TUSER of the head beat, {reserved, op, column, shard, group, slot}
+  assign drop_user = {head_user[5:2], head_info[1:0], head_info[15:11], head_user[1:0], head_info[6:4]};
+
   // COMMAND FRONT END
   wire        issue_valid;
   wire [47:0] issue_word;
