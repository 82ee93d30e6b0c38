--- a/tb/gec_top_tb.sv
+++ b/tb/gec_top_tb.sv
@@ -23,6 +23,8 @@
   localparam int CAUSE_CONFLICT    = 2;
   localparam int CAUSE_FAILED_DROP = 3;
 
+  localparam logic [31:0] DROP_MULTIPLE = 32'h0004_0000;
+
   localparam logic [11:0] A_ID          = 12'h000;
   localparam logic [11:0] A_CONFIG      = 12'h004;
   localparam logic [11:0] A_STATUS      = 12'h008;
@@ -34,7 +36,7 @@
   localparam logic [11:0] A_LOCAL       = 12'h200;
   localparam logic [11:0] A_CROSS       = 12'h300;
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4745_4303;
 
   localparam int CORE_RESET_CYCLES  = 16;
   localparam int FABRIC_RESET_NS    = 32;
@@ -409,11 +411,13 @@
     return value;
   endfunction
 
-  // The first drop is held until firmware clears it
+  // The first drop is held until firmware clears it, and later ones set MULTIPLE
   task automatic model_drop(input logic [31:0] user, input int cause);
     m_sticky[cause - 1] = 1'b1;
     if (!m_drop_info[31])
       m_drop_info = drop_word(user, cause);
+    else
+      m_drop_info |= DROP_MULTIPLE;
   endtask
 
   // Apply one accepted beat in stream order
@@ -2010,7 +2014,8 @@
     send_repair(0, 2);
     wait_idle();
     check_status("after UPDATE into a repair slot");
-    check_drop_info(drop_word(make_user(7, 0, 3, 0, OP_UPDATE), CAUSE_CONFLICT), "after UPDATE into a repair slot");
+    check_drop_info(drop_word(make_user(7, 0, 3, 0, OP_UPDATE), CAUSE_CONFLICT) | DROP_MULTIPLE,
+                    "after UPDATE into a repair slot");
     send_close(7);
     send_close(0);
     send_repair(1, 12);
@@ -2084,9 +2089,9 @@
   endfunction
 
   // MALFORMED BEATS
-  // A drop of another cause and tag follows the malformed beat and must leave
-  // DROP_INFO as it is. With refill set, firmware then clears DROP_INFO and a
-  // beat into the failed slot loads it as FAILED_DROP.
+  // A drop of another cause and tag follows the malformed beat and must set
+  // MULTIPLE only. With refill set, firmware then clears DROP_INFO and a beat
+  // into the failed slot loads it as FAILED_DROP, a single drop.
   task automatic malformed_case(input string name, input logic [31:0] user, input bit refill = 1'b0);
     int slot;
     logic [31:0] later;
@@ -2096,7 +2101,7 @@
     send_random(slot, 4*rand_below(4), rand_below(4));
     wait_idle();
     check_status({"after ", name});
-    check_drop_info(drop_word(user, CAUSE_MALFORMED), {"after ", name});
+    check_drop_info(drop_word(user, CAUSE_MALFORMED) | DROP_MULTIPLE, {"after ", name});
     if (refill) begin
       clear_status();
       later = make_user(slot, slot % 4, 4 * (slot % 4) + 3 - slot / 2, 3 - slot % 4,
@@ -2117,18 +2122,32 @@
     logic [31:0] later;
     logic [31:0] value;
 
-    // Later drops of other causes leave it, also once STATUS is cleared
+    // Two malformed beats on consecutive edges: the first is held, with MULTIPLE
+    clear_status();
+    first = make_user(3, 2, 9, 0, 3'd6);
+    later = make_user(4, 1, 5, 3, OP_UPDATE);
+    later[22] = 1'b1;
+    send_random_user(first);
+    send_random_user(later);
+    wait_idle();
+    check_drop_info(drop_word(first, CAUSE_MALFORMED) | DROP_MULTIPLE, "after two drops on consecutive edges");
+    send_close(3);
+    send_close(4);
+    wait_idle();
+
+    // Later drops of other causes set MULTIPLE only, also once STATUS is cleared
     clear_status();
     random_updates(8, 8'b0000_0110);
     first = make_user(1, 3, 30, 3, 3'd4);
     send_random_user(first);
     wait_idle();
+    check_drop_info(drop_word(first, CAUSE_MALFORMED), "after a single drop");
     reg_write(A_STATUS, 32'h0000_001F);
     send_random(2, 9, 1, OP_REPAIR);
     send_random(1, 2, 0);
     wait_idle();
     check_status("after drops behind a held one");
-    check_drop_info(drop_word(first, CAUSE_MALFORMED), "held over a CONFLICT and a FAILED_DROP");
+    check_drop_info(drop_word(first, CAUSE_MALFORMED) | DROP_MULTIPLE, "held over a CONFLICT and a FAILED_DROP");
 
     // Clearing DROP_INFO leaves STATUS, and the next drop loads it
     reg_write(A_DROP_INFO, 32'h8000_0000);
@@ -2141,6 +2160,9 @@
     reg_write(A_STATUS, 32'h0000_0006);
     check_status("after clearing STATUS alone");
     check_drop_info(drop_word(later, CAUSE_FAILED_DROP), "after clearing STATUS alone");
+    send_random(2, 11, 3);
+    wait_idle();
+    check_drop_info(drop_word(later, CAUSE_FAILED_DROP) | DROP_MULTIPLE, "after one drop with STATUS clear");
     send_close(1);
     send_close(2);
     wait_idle();
@@ -2231,31 +2253,68 @@
   // the core edge at which the access lands, one edge a step. Trial kinds:
   // 0 clears DROP_INFO while an earlier drop is held, 1 clears
   // STATUS.MALFORMED while an earlier drop is held, 2 reads DROP_INFO while it
-  // is empty and 3 clears it while it is empty.
+  // is empty and 3 clears it while it is empty. Kinds 4 to 8 clear a held
+  // drop with a word, a halfword at 0x01A or a byte at 0x01B, with MULTIPLE
+  // at 0 or 1 before. Kinds 9 and 10 write without clearing (a byte at 0x018
+  // with every bus bit set, a word with bit 31 at 0), so the drop must set
+  // MULTIPLE at every step.
   localparam int RACE_DELAYS = 16;
+  localparam int RACE_KINDS  = 11;
   localparam logic [31:0] RACE_HELD = 32'h0000_6B05;    // slot 5, op 6
   localparam logic [31:0] RACE_NEW  = 32'h0002_14AD;    // slot 5, reserved bit 17
 
+  // Access of a trial kind, and the drops held before it
+  task automatic race_access(input int kind, output bit write, output logic [11:0] addr, output logic [2:0] size,
+                             output logic [31:0] data, output int held);
+    write = 1'b1;
+    addr = A_DROP_INFO;
+    size = 3'd2;
+    data = 32'h8000_0000;
+    held = 1;
+    case (kind)
+      1: begin addr = A_STATUS; data = 32'h0000_0001; end
+      2: begin write = 1'b0; data = 32'h0; held = 0; end
+      3: held = 0;
+      4: held = 2;
+      5, 6: begin addr = A_DROP_INFO + 12'd2; size = 3'd1; held = kind - 4; end
+      7, 8: begin addr = A_DROP_INFO + 12'd3; size = 3'd0; held = kind - 6; end
+      9: begin size = 3'd0; data = 32'hFFFF_FFFF; end
+      10: data = 32'h7FFF_FFFF;
+      default: ;
+    endcase
+  endtask
+
+  function automatic bit race_clears(input int kind);
+    return kind == 0 || (kind >= 3 && kind <= 8);
+  endfunction
+
   task automatic drop_race_trial(input int kind, input int delay, output bit loaded);
     logic [31:0] value;
     logic [31:0] result;
+    logic [31:0] held_word;
+    logic [31:0] new_word;
+    logic [11:0] addr;
+    logic [2:0]  size;
+    logic [31:0] data;
+    bit write;
+    int held;
     int resp;
+    race_access(kind, write, addr, size, data, held);
     clear_status();
-    if (kind < 2) begin
+    for (int n = 0; n < held; n++)
       send_random_user(RACE_HELD);
+    held_word = drop_word(RACE_HELD, CAUSE_MALFORMED);
+    new_word = drop_word(RACE_NEW, CAUSE_MALFORMED);
+    if (held > 0) begin
       wait_idle();
-      check_drop_info(drop_word(RACE_HELD, CAUSE_MALFORMED), "before a race");
+      check_drop_info(held_word | ((held > 1) ? DROP_MULTIPLE : 32'h0), "before a race");
     end
 
     @(negedge hclk);
     #(0.1 * period_ns);
     fork
       begin
-        case (kind)
-          1: ahb_xfer(1'b1, A_STATUS, 3'd2, 32'h0000_0001, value, resp);
-          2: ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
-          default: ahb_xfer(1'b1, A_DROP_INFO, 3'd2, 32'h8000_0000, value, resp);
-        endcase
+        ahb_xfer(write, addr, size, data, value, resp);
         if (resp != RESP_OKAY)
           fail($sformatf("racing access of kind %0d answered %0d", kind, resp));
       end
@@ -2266,7 +2325,7 @@
     join
     wait_idle();
 
-    // The model saw no access, so it takes the outcome once it is one of the two allowed
+    // The model saw no access, so it takes a clear's outcome once it is one of the two allowed
     case (kind)
       1: begin
         reg_read(A_STATUS, result);
@@ -2276,10 +2335,15 @@
       2: result = value;
       default: reg_read(A_DROP_INFO, result);
     endcase
-    if (kind != 1) begin
-      if (result !== 32'h0 && result !== drop_word(RACE_NEW, CAUSE_MALFORMED))
+    if (kind >= 9) begin
+      loaded = result[18];
+      if (result !== (held_word | DROP_MULTIPLE))
+        fail($sformatf("DROP_INFO %h after race kind %0d at delay %0d, expected %h", result, kind, delay,
+                       held_word | DROP_MULTIPLE));
+    end else if (kind != 1) begin
+      if (result !== 32'h0 && result !== new_word)
         fail($sformatf("DROP_INFO %h after race kind %0d at delay %0d, expected 0 or %h", result, kind, delay,
-                       drop_word(RACE_NEW, CAUSE_MALFORMED)));
+                       new_word));
       loaded = result[31];
       if (kind != 2)
         m_drop_info = result;
@@ -2288,19 +2352,20 @@
   endtask
 
   task automatic drop_races();
-    bit   loaded [4][RACE_DELAYS];
-    int   switch_at [4];
+    bit   loaded [RACE_KINDS][RACE_DELAYS];
+    int   switch_at [RACE_KINDS];
     int   same_edge;
     string pattern;
     for (int delay = 0; delay < RACE_DELAYS; delay++)
-      for (int kind = 0; kind < 4; kind++)
+      for (int kind = 0; kind < RACE_KINDS; kind++)
         drop_race_trial(kind, delay, loaded[kind][delay]);
 
     // A clear or a read that lands before the drop leaves the new drop
     // visible, so every pattern is a single step. STATUS marks the delay at
     // which the write and the drop meet on one edge, since there the new
-    // event wins, and the DROP_INFO clears must step at the same delay.
-    for (int kind = 0; kind < 4; kind++) begin
+    // event wins, and every DROP_INFO clear must step at the same delay.
+    // The writes that do not clear show MULTIPLE at every delay.
+    for (int kind = 0; kind < RACE_KINDS; kind++) begin
       pattern = "";
       switch_at[kind] = -1;
       for (int delay = 0; delay < RACE_DELAYS; delay++) begin
@@ -2311,6 +2376,10 @@
           switch_at[kind] = delay;
         end
       end
+      if (kind >= 9) begin
+        $display("%0.1f ns: race kind %0d, MULTIPLE by delay: %s", $realtime, kind, pattern);
+        continue;
+      end
       $display("%0.1f ns: race kind %0d, drop visible by delay: %s", $realtime, kind, pattern);
       if (switch_at[kind] < 0)
         fail($sformatf("race kind %0d did not straddle the drop: %s", kind, pattern));
@@ -2319,11 +2388,14 @@
     end
     same_edge = 0;
     if (switch_at[1] >= 0) begin
-      if (switch_at[0] != switch_at[1] || switch_at[3] != switch_at[1])
-        fail($sformatf("DROP_INFO clears step at delays %0d and %0d, STATUS at %0d", switch_at[0], switch_at[3],
-                       switch_at[1]));
-      else
-        same_edge = 2;
+      for (int kind = 0; kind < RACE_KINDS; kind++)
+        if (race_clears(kind)) begin
+          if (switch_at[kind] != switch_at[1])
+            fail($sformatf("DROP_INFO clear of kind %0d steps at delay %0d, STATUS at %0d", kind, switch_at[kind],
+                           switch_at[1]));
+          else
+            same_edge++;
+        end
     end
     $display("%0.1f ns: a DROP_INFO clear met a drop on the same core edge %0d times, and the drop won",
              $realtime, same_edge);
@@ -2395,8 +2467,8 @@
         stalled_trials++;
       check_status($sformatf("after beats held behind a REPAIR in trial %0d", trial));
       if (trial < 16)
-        check_drop_info(drop_word(behind, CAUSE_MALFORMED), $sformatf("after beats held behind a REPAIR in trial %0d",
-                                                                      trial));
+        check_drop_info(drop_word(behind, CAUSE_MALFORMED) | DROP_MULTIPLE,
+                        $sformatf("after beats held behind a REPAIR in trial %0d", trial));
       for (int s = 0; s < 8; s++)
         send_close(s);
       wait_idle();
@@ -2496,7 +2568,7 @@
     send_random(2, 4, 1, OP_REPAIR);
     wait_idle();
     check_status("after a malformed beat in the repair slot");
-    check_drop_info(drop_word(make_user(6, 1, 4, 0, 3'd7), CAUSE_MALFORMED),
+    check_drop_info(drop_word(make_user(6, 1, 4, 0, 3'd7), CAUSE_MALFORMED) | DROP_MULTIPLE,
                     "after a malformed beat in the repair slot");
     send_close(6);
     send_close(2);
@@ -2507,9 +2579,11 @@
     beats_behind_repair();
     drop_info_order();
     drop_races();
-    if (drop_bits_high[17:0] !== 18'h3FFFF || drop_bits_low[17:0] !== 18'h3FFFF)
-      fail($sformatf("DROP_INFO bits [17:0] not each read as 1 and as 0: high %h low %h",
-                     drop_bits_high[17:0], drop_bits_low[17:0]));
+    if (drop_bits_high[18:0] !== 19'h7FFFF || drop_bits_low[18:0] !== 19'h7FFFF)
+      fail($sformatf("DROP_INFO bits [18:0] not each read as 1 and as 0: high %h low %h",
+                     drop_bits_high[18:0], drop_bits_low[18:0]));
+    if (drop_bits_high[30:19] !== 12'h0)
+      fail($sformatf("DROP_INFO bits [30:19] read as 1: %h", drop_bits_high[30:19]));
   endtask
 
   // RESETS
@@ -2561,13 +2635,14 @@
     random_updates(40, 8'b0000_0011);
     user = make_user(2, 1, 13, 3, OP_DELTA);
     user[27] = 1'b1;
-    watch_beat(user);
     send_random_user(user);
+    watch_beat(make_user(2, 1, 6, 0, OP_UPDATE));
+    send_random(2, 6, 0);
     random_updates(200, 8'b0000_0011);
 
     // The updates ahead take 80 cycles at half rate (MAC_COLUMNS = 3)
     wait_beat_issued(200, "in traffic before a core reset");
-    check_drop_info(drop_word(user, CAUSE_MALFORMED), "in traffic before a core reset");
+    check_drop_info(drop_word(user, CAUSE_MALFORMED) | DROP_MULTIPLE, "in traffic before a core reset");
     #(0.25 * period_ns);
     fork
       core_reset_pulse();
@@ -2600,7 +2675,21 @@
     join
     wait_idle();
     check_status("after a drop in the first cycle after a core reset");
-    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a drop in the first cycle after a core reset");
+    check_drop_info(drop_word(user, CAUSE_MALFORMED) | DROP_MULTIPLE,
+                    "after a drop in the first cycle after a core reset");
+
+    // The same drop alone, over a held MULTIPLE: a first drop
+    fork
+      core_reset_pulse();
+      begin
+        wait (core_rst_n === 1'b0);
+        in_q.delete();
+        send_random_user(user);
+      end
+    join
+    wait_idle();
+    check_status("after a single drop in the first cycle after a core reset");
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a single drop in the first cycle after a core reset");
     send_close(3);
     wait_idle();
     clear_status();
@@ -2768,9 +2857,9 @@
 
     fabric_reset_pulse();
     ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
-    if (resp != RESP_OKAY || value !== drop_word(held, CAUSE_MALFORMED))
+    if (resp != RESP_OKAY || value !== held)
       fail($sformatf("DROP_INFO read %h (response %0d) in the first cycle after a fabric reset, expected %h",
-                     value, resp, drop_word(held, CAUSE_MALFORMED)));
+                     value, resp, held));
 
     // A drop while the fabric is in reset loads it, and a clear after the reset works
     reg_write(A_DROP_INFO, 32'h8000_0000);
@@ -2786,11 +2875,11 @@
       end
     join
     ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
-    if (resp != RESP_OKAY || value !== drop_word(user, CAUSE_MALFORMED))
+    if (resp != RESP_OKAY || value !== (drop_word(user, CAUSE_MALFORMED) | DROP_MULTIPLE))
       fail($sformatf("DROP_INFO read %h (response %0d) after a drop in fabric reset, expected %h",
-                     value, resp, drop_word(user, CAUSE_MALFORMED)));
+                     value, resp, drop_word(user, CAUSE_MALFORMED) | DROP_MULTIPLE));
     wait_idle();
-    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a drop in fabric reset");
+    check_drop_info(drop_word(user, CAUSE_MALFORMED) | DROP_MULTIPLE, "after a drop in fabric reset");
     fabric_reset_pulse();
     reg_write(A_DROP_INFO, 32'h8000_0000);
     check_drop_info(32'h0, "cleared in the first cycle after a fabric reset");
@@ -2907,9 +2996,10 @@
     held = make_user(0, 2, 11, 1, 3'd4);
     held[16] = 1'b1;
     send_random_user(held);
+    send_random(0, 7, 2);
     send_close(0);
     wait_idle();
-    check_drop_info(drop_word(held, CAUSE_MALFORMED), "before fabric resets");
+    check_drop_info(drop_word(held, CAUSE_MALFORMED) | DROP_MULTIPLE, "before fabric resets");
     background_stop = 1'b0;
     fork
       background_traffic();
@@ -2959,12 +3049,31 @@
           end
         join
         reg_check(PROBE, "word written during fabric reset");
+
+        // DROP_INFO with MULTIPLE read across a fabric reset, in each half cycle of hclk
+        for (int step = 0; step < 2 * access_cycles + 4; step++) begin
+          shift_hclk_phase(0.2);
+          fork
+            ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, result, result_resp);
+            begin
+              wait (ahb_state == AS_ADDR);
+              #((0.3 + step) * period_ns);
+              fabric_reset_pulse();
+              reg_check(A_DROP_INFO, $sformatf("DROP_INFO after a fabric reset in its read at step %0d", step));
+            end
+          join
+          if (result_resp == RESP_OKAY && result !== m_drop_info)
+            fail($sformatf("DROP_INFO read interrupted by fabric reset returned %h", result));
+          if (result_resp == RESP_ERROR)
+            fail("DROP_INFO read interrupted by fabric reset answered ERROR");
+          wait_hclk(3);
+        end
         background_stop = 1'b1;
       end
     join
     wait_idle();
     check_status("after fabric resets");
-    drop_info_fabric_reset(held);
+    drop_info_fabric_reset(drop_word(held, CAUSE_MALFORMED) | DROP_MULTIPLE);
     drop_info_clear_resets(access_cycles);
   endtask
 
@@ -2988,6 +3097,7 @@
       held = make_user(round + 4, round, 5 * round, 3 - round, 3'(7 - round));
       held[18 + 4 * round] = round[0];
       send_random_user(held);
+      send_random(round + 4, 4 * round, round);
       random_updates(150, 8'hFF);
       send_close(round);
       random_updates(50, 8'hFF);
@@ -2995,7 +3105,7 @@
         wait_core(60 + 23 * round);
         begin
           wait_core(10);
-          check_drop_info(drop_word(held, CAUSE_MALFORMED), "before both resets");
+          check_drop_info(drop_word(held, CAUSE_MALFORMED) | DROP_MULTIPLE, "before both resets");
         end
       join
       #(0.4 * period_ns);
@@ -3072,7 +3182,7 @@
     logic [2:0]  size;
     logic [31:0] data;
 
-    // Every field at its widest, so bits [30:18] would show
+    // Every field at its widest, so bits [30:18] would show, then MULTIPLE
     reg_write(A_DROP_INFO, 32'h8000_0000);
     send_random_user(32'hFFFF_FFFF);
     wait_idle();
@@ -3081,6 +3191,13 @@
     reg_read(A_DROP_INFO, value);
     if (value[30:18] !== 13'd0)
       fail($sformatf("DROP_INFO bits [30:18] read %h", value[30:18]));
+    send_random_user(32'hFFFF_FFFF);
+    wait_idle();
+    loaded |= DROP_MULTIPLE;
+    check_drop_info(loaded, "with every field set and MULTIPLE");
+    reg_read(A_DROP_INFO, value);
+    if (value[30:19] !== 12'd0)
+      fail($sformatf("DROP_INFO bits [30:19] read %h", value[30:19]));
     for (int n = 0; n < 6; n++) begin
       addr = A_DROP_INFO + 12'((n < 4) ? n : 2 * (n - 4));
       size = (n < 4) ? 3'd0 : 3'd1;
@@ -3111,8 +3228,9 @@
         user = make_user(7, 3 - n, 7 * n + 3, n + 1, 3'(4 + n));
         user[20 + n] = n[1];
         send_random_user(user);
+        send_random_user(user);
         wait_idle();
-        check_drop_info(drop_word(user, CAUSE_MALFORMED), "reloaded for a clear");
+        check_drop_info(drop_word(user, CAUSE_MALFORMED) | DROP_MULTIPLE, "reloaded for a clear");
       end
       addr = A_DROP_INFO + 12'((n == 0 || n == 3) ? 3 : (n == 1) ? 2 : 0);
       size = (n == 3) ? 3'd0 : 3'(n);
--- a/tb/netlist/gec_xcheck_tb.sv
+++ b/tb/netlist/gec_xcheck_tb.sv
@@ -9,7 +9,7 @@
   localparam int      CHECK_CYCLES    = 300;
   localparam int      WAIT_LIMIT      = 64;
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4745_4303;
 
   typedef enum {WAITING, IN_RESET, RUNNING} phase_t;
 
