--- a/tb/gec_top_tb.sv	2026-12-26 16:35:55.762509311 +0000
+++ b/tb/gec_top_tb.sv	2026-12-26 16:52:40.021329432 +0000
@@ -19,17 +19,22 @@
   localparam int RESP_ERROR = 1;
   localparam int RESP_ABORT = 2;
 
+  localparam int CAUSE_MALFORMED   = 1;
+  localparam int CAUSE_CONFLICT    = 2;
+  localparam int CAUSE_FAILED_DROP = 3;
+
   localparam logic [11:0] A_ID          = 12'h000;
   localparam logic [11:0] A_CONFIG      = 12'h004;
   localparam logic [11:0] A_STATUS      = 12'h008;
   localparam logic [11:0] A_SLOT_STATE  = 12'h00C;
   localparam logic [11:0] A_LOST_MASK   = 12'h010;
   localparam logic [11:0] A_REPAIR_MASK = 12'h014;
+  localparam logic [11:0] A_DROP_INFO   = 12'h018;
   localparam logic [11:0] A_ENCODE      = 12'h100;
   localparam logic [11:0] A_LOCAL       = 12'h200;
   localparam logic [11:0] A_CROSS       = 12'h300;
 
-  localparam logic [31:0] ID_VALUE = 32'h4745_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4745_4302;
 
   localparam int CORE_RESET_CYCLES  = 16;
   localparam int FABRIC_RESET_NS    = 32;
@@ -200,6 +205,7 @@
   // REFERENCE MODEL STATE
   logic [1:0]    m_npar;
   logic [4:0]    m_sticky;
+  logic [31:0]   m_drop_info;
   logic [1:0]    m_slot_state [8];
   logic [22:0]   m_lost_mask;
   logic [22:0]   m_repair_mask;
@@ -227,6 +233,7 @@
   task automatic model_reset();
     m_npar = 2'd3;
     m_sticky = 5'd0;
+    m_drop_info = 32'd0;
     m_lost_mask = 23'd0;
     m_repair_mask = 23'd0;
     m_rep_open = 1'b0;
@@ -391,6 +398,24 @@
     return 1'b0;
   endfunction
 
+  // DROP_INFO word for a dropped beat
+  function automatic logic [31:0] drop_word(input logic [31:0] user, input int cause);
+    logic [31:0] value;
+    value = 32'h0;
+    value[14:0] = user[14:0];
+    value[16:15] = cause[1:0];
+    value[17] = (user[31:15] != 17'd0);
+    value[31] = 1'b1;
+    return value;
+  endfunction
+
+  // The first drop is held until firmware clears it
+  task automatic model_drop(input logic [31:0] user, input int cause);
+    m_sticky[cause - 1] = 1'b1;
+    if (!m_drop_info[31])
+      m_drop_info = drop_word(user, cause);
+  endtask
+
   // Apply one accepted beat in stream order
   task automatic model_beat(input logic [31:0] user, input logic [1023:0] data, input longint accept_at);
     int slot;
@@ -406,7 +431,7 @@
     op = user[14:12];
 
     if (beat_malformed(user)) begin
-      m_sticky[0] = 1'b1;
+      model_drop(user, CAUSE_MALFORMED);
       m_slot_state[slot] = ST_FAILED;
       return;
     end
@@ -421,9 +446,9 @@
           end
           ST_REPAIR: begin
             m_slot_state[slot] = ST_FAILED;
-            m_sticky[1] = 1'b1;
+            model_drop(user, CAUSE_CONFLICT);
           end
-          default: m_sticky[2] = 1'b1;
+          default: model_drop(user, CAUSE_FAILED_DROP);
         endcase
       end
       OP_REPAIR: begin
@@ -434,14 +459,14 @@
               open_repair(slot);
             end else begin
               m_slot_state[slot] = ST_FAILED;
-              m_sticky[1] = 1'b1;
+              model_drop(user, CAUSE_CONFLICT);
             end
           end
           ST_OPEN: begin
             m_slot_state[slot] = ST_FAILED;
-            m_sticky[1] = 1'b1;
+            model_drop(user, CAUSE_CONFLICT);
           end
-          ST_FAILED: m_sticky[2] = 1'b1;
+          ST_FAILED: model_drop(user, CAUSE_FAILED_DROP);
           default: ;
         endcase
         if (m_slot_state[slot] == ST_REPAIR) begin
@@ -505,6 +530,7 @@
           value[2*s +: 2] = m_slot_state[s];
       A_LOST_MASK: value[22:0] = m_lost_mask;
       A_REPAIR_MASK: value[22:0] = m_repair_mask;
+      A_DROP_INFO: value = m_drop_info;
       default:
         for (int b = 0; b < 4; b++)
           value[8*b +: 8] = table_byte(int'(word) + b);
@@ -539,6 +565,9 @@
       A_STATUS:
         if (lanes[0])
           m_sticky = m_sticky & ~wdata[4:0];
+      A_DROP_INFO:
+        if (lanes[3] && wdata[31])
+          m_drop_info = 32'd0;
       A_LOST_MASK, A_REPAIR_MASK: begin
         merged = (word == A_LOST_MASK) ? 32'(m_lost_mask) : 32'(m_repair_mask);
         for (int b = 0; b < 4; b++)
@@ -591,6 +620,8 @@
   int  fabric_low_edges;
   int  fabric_high_edges;
   int  fabric_last_low;
+  longint hcyc;                         // hclk rising edges so far
+  longint fabric_act_edge;              // hclk edge at which the last fabric reset acted
   bit  core_reset_seen;
   bit  core_reset_acted;                // the power-up reset has reached the core registers
 
@@ -608,10 +639,13 @@
   end
 
   always @(posedge hclk) begin
+    hcyc = hcyc + 1;
     if (hresetn === 1'b0) begin
       fabric_low_edges = fabric_low_edges + 1;
       fabric_high_edges = 0;
       fabric_last_low = fabric_low_edges;
+      if (fabric_low_edges == 3)
+        fabric_act_edge = hcyc;
     end else begin
       fabric_low_edges = 0;
       fabric_high_edges = fabric_high_edges + 1;
@@ -962,6 +996,10 @@
   bit          ahb_error_first;
   int          ahb_waits;
   bit          ahb_force;                // present a transfer while hresetn is low
+  bit          ahb_start_sync;           // start a transfer until the master's own reset acts
+  longint      ahb_addr_edge;            // hclk edge that took the last address phase
+  logic [31:0] drop_bits_high;           // DROP_INFO bits read as 1, and as 0
+  logic [31:0] drop_bits_low;
 
   always @(negedge hclk) begin
     bit readyout;
@@ -981,6 +1019,7 @@
     // Phase that ended at the last edge
     if (ahb_state == AS_ADDR && ahb_ready_drv) begin
       ahb_state = AS_DATA;
+      ahb_addr_edge = hcyc;
       ahb_waits = 0;
       ahb_error_first = 1'b0;
     end else if (ahb_state == AS_DATA && ahb_ready_drv) begin
@@ -1000,6 +1039,10 @@
         if (ahb_res_rdata !== expected)
           fail($sformatf("%s read %h, expected %h", ahb_req_name, ahb_res_rdata, expected));
       end
+      if (ahb_res_resp == RESP_OKAY && !ahb_req_write && ahb_req_addr == A_DROP_INFO && ahb_req_size == 3'd2) begin
+        drop_bits_high |= ahb_res_rdata;
+        drop_bits_low |= ~ahb_res_rdata;
+      end
       ahb_state = AS_IDLE;
       ahb_req_pending = 1'b0;
       ahb_req_done = 1'b1;
@@ -1031,7 +1074,8 @@
     resp = (ahb_hresp === 1'b1);
 
     // Drive the next phase
-    if (ahb_state == AS_IDLE && ahb_req_pending && !ahb_req_done && (hresetn === 1'b1 || ahb_force)) begin
+    if (ahb_state == AS_IDLE && ahb_req_pending && !ahb_req_done &&
+        (hresetn === 1'b1 || ahb_force || (ahb_start_sync && fabric_low_edges < 2))) begin
       ahb_hsel = 1'b1;
       ahb_htrans = ahb_req_trans;
       ahb_haddr = ahb_req_addr;
@@ -1407,10 +1451,14 @@
         STEP_STATUS: begin
           reg_check(A_STATUS, {"STATUS ", step_name});
           reg_check(A_SLOT_STATE, {"SLOT_STATE ", step_name});
+          reg_check(A_DROP_INFO, {"DROP_INFO ", step_name});
         end
         STEP_CLEAR_STATUS: begin
+          reg_check(A_DROP_INFO, "DROP_INFO before clear");
+          reg_write(A_DROP_INFO, 32'h8000_0000);
           reg_write(A_STATUS, 32'h0000_001F);
           reg_check(A_STATUS, "STATUS after clear");
+          reg_check(A_DROP_INFO, "DROP_INFO after clear");
         end
         STEP_SETUP_ENCODE: begin
           for (int offset = 0; offset < 64; offset += 4)
@@ -1509,6 +1557,7 @@
       fail($sformatf("close throughput %0d beats per 1000 cycles, target 1000", close_rate_worst));
     if (latency_count == 0 || latency_worst > LATENCY_BOUND)
       fail($sformatf("close latency %0d cycles, bound %0d", latency_worst, LATENCY_BOUND));
+    check_status("after the workload");
   endtask
 
   // DELTA
@@ -1786,12 +1835,18 @@
     m_ready_mode = 1;
     for (int round = 0; round < 10; round++) begin
       random_updates(48, 8'b0000_0111 << (round % 6));
+      if (round % 2 == 1)
+        send_random_user(random_malformed((round % 6) + rand_below(3)));
       for (int s = 0; s < 3; s++)
         send_close((round % 6) + s);
-      if (round % 3 == 2)
+      if (round % 3 == 2) begin
         wait_idle();
+        check_status($sformatf("after backpressure round %0d", round));
+        clear_status();
+      end
     end
     wait_idle();
+    check_status("after the backpressure rounds");
 
     // P = 2 closes, short and back to back
     set_parities(2);
@@ -1894,6 +1949,7 @@
     end
     wait_idle();
     check_status("after interleaved REPAIR");
+    check_drop_cause(CAUSE_CONFLICT, 5, OP_REPAIR, "after a REPAIR beat while another repair is open");
     send_close(5);
     send_repair(4, 4);
     wait_idle();
@@ -1909,6 +1965,14 @@
     random_updates(5, 8'b0100_0000);
     wait_idle();
     check_status("after REPAIR into an open slot");
+    check_drop_cause(CAUSE_CONFLICT, 6, OP_REPAIR, "after REPAIR into an open slot");
+
+    // REPAIR into the failed slot, with DROP_INFO cleared
+    clear_status();
+    send_repair(6, 1);
+    wait_idle();
+    check_status("after REPAIR into a failed slot");
+    check_drop_cause(CAUSE_FAILED_DROP, 6, OP_REPAIR, "after REPAIR into a failed slot");
     send_close(6);
     wait_idle();
     check_status("after closing it");
@@ -1921,6 +1985,7 @@
     send_repair(0, 2);
     wait_idle();
     check_status("after UPDATE into a repair slot");
+    check_drop_info(drop_word(make_user(7, 0, 3, 0, OP_UPDATE), CAUSE_CONFLICT), "after UPDATE into a repair slot");
     send_close(7);
     send_close(0);
     send_repair(1, 12);
@@ -1935,6 +2000,7 @@
     send_repair(2, 3);
     wait_idle();
     check_status("after REPAIR with an empty mask");
+    check_drop_cause(CAUSE_CONFLICT, 2, OP_REPAIR, "after REPAIR with an empty mask");
     send_close(2);
     wait_idle();
     clear_status();
@@ -1944,6 +2010,7 @@
     send_repair(3, 30);
     wait_idle();
     check_status("after REPAIR with five outputs");
+    check_drop_info(32'h0, "after OVERFLOW");
     send_close(3);
     wait_idle();
     check_status("after the overflow repair");
@@ -1963,47 +2030,386 @@
     clear_status();
   endtask
 
+  // DROPPED BEATS
+  // The model's DROP_INFO against a value worked out by the test, then the register against the model
+  task automatic check_drop_info(input logic [31:0] expected, input string where);
+    if (m_drop_info !== expected)
+      fail($sformatf("model DROP_INFO %h %s, expected %h", m_drop_info, where, expected));
+    reg_check(A_DROP_INFO, {"DROP_INFO ", where});
+  endtask
+
+  task automatic check_drop_cause(input int cause, input int slot, input logic [2:0] op, input string where);
+    if (!m_drop_info[31] || m_drop_info[16:15] != cause[1:0] || m_drop_info[2:0] != slot[2:0] ||
+        m_drop_info[14:12] != op)
+      fail($sformatf("model DROP_INFO %h %s, expected cause %0d slot %0d op %0d", m_drop_info, where,
+                     cause, slot, op));
+    reg_check(A_DROP_INFO, {"DROP_INFO ", where});
+  endtask
+
+  // A random malformed tag for the slot, of any kind
+  function automatic logic [31:0] random_malformed(input int slot);
+    logic [31:0] user;
+    do begin
+      user = rand32();
+      if (user[31:30] != 2'b11)
+        user[31:15] = 17'd0;
+      user[2:0] = slot[2:0];
+    end while (!beat_malformed(user));
+    return user;
+  endfunction
+
   // MALFORMED BEATS
-  task automatic malformed_case(input string name, input logic [31:0] user);
+  // A drop of another cause and tag follows the malformed beat and must leave
+  // DROP_INFO as it is. With refill set, firmware then clears DROP_INFO and a
+  // beat into the failed slot loads it as FAILED_DROP.
+  task automatic malformed_case(input string name, input logic [31:0] user, input bit refill = 1'b0);
     int slot;
+    logic [31:0] later;
     slot = int'(user[2:0]);
     random_updates(6, 8'h1 << slot);
     send_random_user(user);
     send_random(slot, 4*rand_below(4), rand_below(4));
     wait_idle();
     check_status({"after ", name});
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), {"after ", name});
+    if (refill) begin
+      clear_status();
+      later = make_user(slot, slot % 4, 4 * (slot % 4) + 3 - slot / 2, 3 - slot % 4,
+                        (slot > 3) ? OP_DELTA : OP_UPDATE);
+      send_random_user(later);
+      wait_idle();
+      check_drop_info(drop_word(later, CAUSE_FAILED_DROP), {"after a beat into the slot failed by ", name});
+    end
     send_close(slot);
     wait_idle();
     check_status({"after closing the slot of ", name});
     clear_status();
   endtask
 
+  // First drop held, and DROP_INFO apart from STATUS
+  task automatic drop_info_order();
+    logic [31:0] first;
+    logic [31:0] later;
+    logic [31:0] value;
+
+    // Later drops of other causes leave it, also once STATUS is cleared
+    clear_status();
+    random_updates(8, 8'b0000_0110);
+    first = make_user(1, 3, 30, 3, 3'd4);
+    send_random_user(first);
+    wait_idle();
+    reg_write(A_STATUS, 32'h0000_001F);
+    send_random(2, 9, 1, OP_REPAIR);
+    send_random(1, 2, 0);
+    wait_idle();
+    check_status("after drops behind a held one");
+    check_drop_info(drop_word(first, CAUSE_MALFORMED), "held over a CONFLICT and a FAILED_DROP");
+
+    // Clearing DROP_INFO leaves STATUS, and the next drop loads it
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    check_status("after clearing DROP_INFO alone");
+    check_drop_info(32'h0, "cleared alone");
+    later = make_user(2, 2, 8, 2, OP_UPDATE);
+    send_random_user(later);
+    wait_idle();
+    check_drop_info(drop_word(later, CAUSE_FAILED_DROP), "loaded after a clear");
+    reg_write(A_STATUS, 32'h0000_0006);
+    check_status("after clearing STATUS alone");
+    check_drop_info(drop_word(later, CAUSE_FAILED_DROP), "after clearing STATUS alone");
+    send_close(1);
+    send_close(2);
+    wait_idle();
+    clear_status();
+
+    // Cleared alone, MALFORMED still set
+    first = make_user(0, 1, 5, 1, 3'd6);
+    send_random_user(first);
+    wait_idle();
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    reg_read(A_STATUS, value);
+    if (value[2:0] !== 3'b001)
+      fail($sformatf("STATUS %h after clearing DROP_INFO alone, expected MALFORMED", value));
+    check_drop_info(32'h0, "cleared with MALFORMED set");
+    later = make_user(0, 2, 14, 3, OP_UPDATE);
+    send_random_user(later);
+    wait_idle();
+    check_drop_info(drop_word(later, CAUSE_MALFORMED), "loaded with MALFORMED already set");
+
+    // Drop between read and clear
+    check_drop_info(drop_word(later, CAUSE_MALFORMED), "read before a clear");
+    send_random(0, 6, 2);
+    wait_idle();
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    check_drop_info(32'h0, "cleared over a drop it did not hold");
+    reg_read(A_STATUS, value);
+    if (value[2:0] !== 3'b101)
+      fail($sformatf("STATUS %h after a drop between read and clear, expected MALFORMED and FAILED_DROP", value));
+    reg_write(A_STATUS, 32'h0000_0007);
+    check_status("after a drop between read and clear");
+    check_drop_info(32'h0, "after a drop between read and clear");
+
+    // Safe order, VALID 1 read
+    first = make_user(0, 3, 12, 0, 3'd7);
+    send_random_user(first);
+    wait_idle();
+    reg_write(A_STATUS, 32'h0000_0007);
+    check_drop_info(drop_word(first, CAUSE_MALFORMED), "read in the safe order");
+    later = make_user(0, 0, 1, 1, 3'd4);
+    send_random_user(later);
+    wait_idle();
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    reg_read(A_STATUS, value);
+    if (value[2:0] !== 3'b001)
+      fail($sformatf("STATUS %h in the safe order after a drop it held, expected MALFORMED", value));
+    reg_read(A_DROP_INFO, value);
+    if (value !== 32'h0)
+      fail($sformatf("DROP_INFO %h in the safe order after a drop it held, expected 0", value));
+    check_status("after the safe order with VALID 1");
+
+    // Safe order, VALID 0 read
+    reg_write(A_STATUS, 32'h0000_0007);
+    check_drop_info(32'h0, "read empty in the safe order");
+    later = make_user(0, 2, 8, 2, 3'd5);
+    send_random_user(later);
+    wait_idle();
+    check_drop_info(drop_word(later, CAUSE_MALFORMED), "loaded between read and clear");
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    reg_read(A_STATUS, value);
+    if (value[2:0] !== 3'b001)
+      fail($sformatf("STATUS %h in the safe order after a drop it loaded, expected MALFORMED", value));
+    reg_read(A_DROP_INFO, value);
+    if (value !== 32'h0)
+      fail($sformatf("DROP_INFO %h in the safe order after a drop it loaded, expected 0", value));
+    check_status("after the safe order with VALID 0");
+    send_close(0);
+    wait_idle();
+    clear_status();
+
+    // NULL_CLOSE and OVERFLOW leave it empty
+    send_close(0);
+    reg_write(A_LOST_MASK, 32'h0000_001F);
+    reg_write(A_REPAIR_MASK, 32'h0000_001F);
+    send_random(3, 6, 0, OP_REPAIR);
+    wait_idle();
+    check_status("after NULL_CLOSE and OVERFLOW");
+    check_drop_info(32'h0, "after NULL_CLOSE and OVERFLOW");
+    send_close(3);
+    wait_idle();
+    reg_write(A_LOST_MASK, 32'h0000_0011);
+    reg_write(A_REPAIR_MASK, 32'h0000_0011);
+    clear_status();
+  endtask
+
+  // CLEARS AND READS AGAINST A DROP
+  // Each trial starts an access on a fixed hclk phase and offers a malformed
+  // beat a set number of core cycles later, so the sweep moves the drop across
+  // the core edge at which the access lands, one edge a step. Trial kinds:
+  // 0 clears DROP_INFO while an earlier drop is held, 1 clears
+  // STATUS.MALFORMED while an earlier drop is held, 2 reads DROP_INFO while it
+  // is empty and 3 clears it while it is empty.
+  localparam int RACE_DELAYS = 16;
+  localparam logic [31:0] RACE_HELD = 32'h0000_6B05;    // slot 5, op 6
+  localparam logic [31:0] RACE_NEW  = 32'h0002_14AD;    // slot 5, reserved bit 17
+
+  task automatic drop_race_trial(input int kind, input int delay, output bit loaded);
+    logic [31:0] value;
+    logic [31:0] result;
+    int resp;
+    clear_status();
+    if (kind < 2) begin
+      send_random_user(RACE_HELD);
+      wait_idle();
+      check_drop_info(drop_word(RACE_HELD, CAUSE_MALFORMED), "before a race");
+    end
+
+    @(negedge hclk);
+    #(0.1 * period_ns);
+    fork
+      begin
+        case (kind)
+          1: ahb_xfer(1'b1, A_STATUS, 3'd2, 32'h0000_0001, value, resp);
+          2: ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
+          default: ahb_xfer(1'b1, A_DROP_INFO, 3'd2, 32'h8000_0000, value, resp);
+        endcase
+        if (resp != RESP_OKAY)
+          fail($sformatf("racing access of kind %0d answered %0d", kind, resp));
+      end
+      begin
+        wait_core(delay);
+        send_random_user(RACE_NEW);
+      end
+    join
+    wait_idle();
+
+    // The model saw no access, so it takes the outcome once it is one of the two allowed
+    case (kind)
+      1: begin
+        reg_read(A_STATUS, result);
+        loaded = result[0];
+        m_sticky[0] = result[0];
+      end
+      2: result = value;
+      default: reg_read(A_DROP_INFO, result);
+    endcase
+    if (kind != 1) begin
+      if (result !== 32'h0 && result !== drop_word(RACE_NEW, CAUSE_MALFORMED))
+        fail($sformatf("DROP_INFO %h after race kind %0d at delay %0d, expected 0 or %h", result, kind, delay,
+                       drop_word(RACE_NEW, CAUSE_MALFORMED)));
+      loaded = result[31];
+      if (kind != 2)
+        m_drop_info = result;
+    end
+    check_status($sformatf("after race kind %0d at delay %0d", kind, delay));
+  endtask
+
+  task automatic drop_races();
+    bit   loaded [4][RACE_DELAYS];
+    int   switch_at [4];
+    int   same_edge;
+    string pattern;
+    for (int delay = 0; delay < RACE_DELAYS; delay++)
+      for (int kind = 0; kind < 4; kind++)
+        drop_race_trial(kind, delay, loaded[kind][delay]);
+
+    // A clear or a read that lands before the drop leaves the new drop
+    // visible, so every pattern is a single step. STATUS marks the delay at
+    // which the write and the drop meet on one edge, since there the new
+    // event wins, and the DROP_INFO clears must step at the same delay.
+    for (int kind = 0; kind < 4; kind++) begin
+      pattern = "";
+      switch_at[kind] = -1;
+      for (int delay = 0; delay < RACE_DELAYS; delay++) begin
+        pattern = {pattern, loaded[kind][delay] ? "1" : "0"};
+        if (delay > 0 && loaded[kind][delay] != loaded[kind][delay - 1]) begin
+          if (switch_at[kind] >= 0)
+            fail($sformatf("race kind %0d steps more than once: %s", kind, pattern));
+          switch_at[kind] = delay;
+        end
+      end
+      $display("%0.1f ns: race kind %0d, drop visible by delay: %s", $realtime, kind, pattern);
+      if (switch_at[kind] < 0)
+        fail($sformatf("race kind %0d did not straddle the drop: %s", kind, pattern));
+      else if (loaded[kind][0] != (kind == 2))
+        fail($sformatf("race kind %0d steps the wrong way: %s", kind, pattern));
+    end
+    same_edge = 0;
+    if (switch_at[1] >= 0) begin
+      if (switch_at[0] != switch_at[1] || switch_at[3] != switch_at[1])
+        fail($sformatf("DROP_INFO clears step at delays %0d and %0d, STATUS at %0d", switch_at[0], switch_at[3],
+                       switch_at[1]));
+      else
+        same_edge = 2;
+    end
+    $display("%0.1f ns: a DROP_INFO clear met a drop on the same core edge %0d times, and the drop won",
+             $realtime, same_edge);
+    if (same_edge == 0)
+      fail("no DROP_INFO clear was seen to meet a drop on the same core edge");
+    send_close(5);
+    wait_idle();
+    clear_status();
+  endtask
+
+  // BEATS HELD IN THE INPUT BUFFER
+  // A REPAIR beat that opens a repair waits in the input buffer after a mask
+  // write, and the beats behind it fill the buffer. The mask is written with
+  // the value it holds, so the repair plan is the same whichever way the write
+  // falls, and the sweep moves the beats across the wait. The first pass puts
+  // a beat malformed by a reserved bit behind the REPAIR beat, the later ones
+  // random beats of every kind.
+  function automatic logic [31:0] random_held_beat();
+    int shard;
+    case (rand_below(4))
+      0: return random_malformed(1 + rand_below(2));
+      1: begin
+        shard = rand_below(23);
+        return make_user(0, shard_group(shard), shard, rand_below(4), OP_REPAIR);
+      end
+      default: begin
+        shard = rand_below(16);
+        return make_user(3 + rand_below(5), shard / 4, shard, rand_below(4), 3'(rand_below(2)));
+      end
+    endcase
+  endfunction
+
+  task automatic beats_behind_repair();
+    logic [31:0] value;
+    logic [31:0] behind;
+    logic [31:0] bad_op;
+    int resp;
+    int stalls;
+    int stalled_trials;
+    stalled_trials = 0;
+    for (int trial = 0; trial < 48; trial++) begin
+      if (trial < 16) begin
+        behind = make_user(1, 1, 6, trial % 4, OP_UPDATE);
+        behind[15 + trial] = 1'b1;
+      end else begin
+        behind = random_held_beat();
+      end
+      bad_op = make_user(2, 2, 9, 1, 3'(4 + trial % 4));
+      stalls = 0;
+      fork
+        ahb_xfer(1'b1, A_REPAIR_MASK, 3'd2, 32'(m_repair_mask), value, resp, 2'b10, 1'b1);
+        begin
+          wait_core(trial % 16);
+          send_random(0, 4, trial % 4, OP_REPAIR);
+          send_random_user(behind);
+          send_random_user((trial < 16) ? make_user(3, 3, 12, 2, OP_UPDATE) : random_held_beat());
+          send_random_user(bad_op);
+          send_random(0, 17, 3, OP_REPAIR);
+          send_random_user((trial < 16) ? make_user(3, 3, 13, 2, OP_UPDATE) : random_held_beat());
+        end
+        repeat (40) begin
+          @(negedge core_clk);
+          if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
+            stalls++;
+        end
+      join
+      wait_idle();
+      if (stalls > 0)
+        stalled_trials++;
+      check_status($sformatf("after beats held behind a REPAIR in trial %0d", trial));
+      if (trial < 16)
+        check_drop_info(drop_word(behind, CAUSE_MALFORMED), $sformatf("after beats held behind a REPAIR in trial %0d",
+                                                                      trial));
+      for (int s = 0; s < 8; s++)
+        send_close(s);
+      wait_idle();
+      clear_status();
+    end
+    $display("%0.1f ns: the input buffer filled behind a waiting REPAIR in %0d of 48 trials", $realtime,
+             stalled_trials);
+    if (stalled_trials == 0)
+      fail("no trial filled the input buffer behind a waiting REPAIR");
+  endtask
+
   task automatic test_malformed();
     logic [31:0] user;
+    logic [31:0] value;
     setup_encode(4);
     load_random_decode();
     reg_write(A_LOST_MASK, 32'h0000_0011);
     reg_write(A_REPAIR_MASK, 32'h0000_0011);
 
     for (int op = 4; op < 8; op++)
-      malformed_case($sformatf("op %0d", op), make_user(op % 8, 1, 5, 2, 3'(op)));
-    for (int b = 15; b < 32; b += 4) begin
+      malformed_case($sformatf("op %0d", op), make_user(op % 8, 1, 5, 2, 3'(op)), op[0]);
+    for (int b = 15; b < 32; b++) begin
       user = make_user(b % 8, 2, 9, 1, OP_UPDATE);
       user[b] = 1'b1;
-      malformed_case($sformatf("reserved bit %0d", b), user);
+      malformed_case($sformatf("reserved bit %0d", b), user, b[0]);
     end
     user = make_user(6, 0, 0, 0, OP_UPDATE);
     user[31] = 1'b1;
     malformed_case("reserved bit 31", user);
-    malformed_case("UPDATE shard 16", make_user(1, 0, 16, 0, OP_UPDATE));
+    malformed_case("UPDATE shard 16", make_user(1, 0, 16, 0, OP_UPDATE), 1'b1);
     malformed_case("UPDATE shard 31", make_user(2, 3, 31, 1, OP_UPDATE));
     malformed_case("UPDATE group mismatch", make_user(3, 1, 12, 2, OP_UPDATE));
-    malformed_case("DELTA shard 20", make_user(4, 0, 20, 3, OP_DELTA));
+    malformed_case("DELTA shard 20", make_user(4, 0, 20, 3, OP_DELTA), 1'b1);
     malformed_case("DELTA group mismatch", make_user(5, 0, 7, 0, OP_DELTA));
     malformed_case("REPAIR shard 23", make_user(6, 0, 23, 0, OP_REPAIR));
-    malformed_case("REPAIR shard 31", make_user(7, 3, 31, 0, OP_REPAIR));
+    malformed_case("REPAIR shard 31", make_user(7, 3, 31, 0, OP_REPAIR), 1'b1);
     malformed_case("REPAIR data group mismatch", make_user(0, 2, 3, 1, OP_REPAIR));
-    malformed_case("REPAIR local parity group mismatch", make_user(1, 0, 17, 1, OP_REPAIR));
+    malformed_case("REPAIR local parity group mismatch", make_user(1, 0, 17, 1, OP_REPAIR), 1'b1);
     malformed_case("REPAIR global parity group mismatch", make_user(2, 2, 21, 1, OP_REPAIR));
 
     // Legal REPAIR tags at the edges of the ranges
@@ -2024,12 +2430,40 @@
     random_updates(12, 8'b0010_0000);
     wait_idle();
     check_status("after a malformed CLOSE");
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a malformed CLOSE");
     send_close(4);
     send_close(5);
     wait_idle();
     check_status("after closing the failed slot");
     clear_status();
 
+    // Malformed CLOSE of an idle slot, its ignored fields set
+    user = make_user(3, 3, 31, 3, OP_CLOSE);
+    user[31] = 1'b1;
+    send_random_user(user);
+    wait_idle();
+    check_status("after a malformed CLOSE of an idle slot");
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a malformed CLOSE of an idle slot");
+    send_close(3);
+    wait_idle();
+    clear_status();
+
+    // Malformed CLOSE, every field nonzero
+    random_updates(12, 8'b0100_0000);
+    user = make_user(6, 2, 21, 1, OP_CLOSE);
+    user[15] = 1'b1;
+    send_random_user(user);
+    wait_idle();
+    reg_read(A_DROP_INFO, value);
+    if (value[14:0] !== user[14:0] || value[16:15] !== 2'd1 || value[17] !== 1'b1 || value[31] !== 1'b1)
+      fail($sformatf("DROP_INFO %h after a malformed CLOSE of %s, expected TAG %h CAUSE 1", value,
+                     user_text(user), user[14:0]));
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a malformed CLOSE with every field set");
+    send_close(6);
+    wait_idle();
+    check_status("after closing the slot of a malformed CLOSE");
+    clear_status();
+
     // Malformed beat into the open repair slot
     send_random(6, 4, 0, OP_REPAIR);
     send_random_user(make_user(6, 1, 4, 0, 3'd7));
@@ -2037,11 +2471,20 @@
     send_random(2, 4, 1, OP_REPAIR);
     wait_idle();
     check_status("after a malformed beat in the repair slot");
+    check_drop_info(drop_word(make_user(6, 1, 4, 0, 3'd7), CAUSE_MALFORMED),
+                    "after a malformed beat in the repair slot");
     send_close(6);
     send_close(2);
     wait_idle();
     check_status("after closing the repair slot");
     clear_status();
+
+    beats_behind_repair();
+    drop_info_order();
+    drop_races();
+    if (drop_bits_high[17:0] !== 18'h3FFFF || drop_bits_low[17:0] !== 18'h3FFFF)
+      fail($sformatf("DROP_INFO bits [17:0] not each read as 1 and as 0: high %h low %h",
+                     drop_bits_high[17:0], drop_bits_low[17:0]));
   endtask
 
   // RESETS
@@ -2068,18 +2511,71 @@
   endtask
 
   // Access in the first cycles after a core reset: ERROR is allowed, then a normal one
-  task automatic access_after_core_reset(input logic [31:0] expected_lost);
+  task automatic access_after_core_reset(input logic [31:0] expected, input logic [11:0] addr = A_LOST_MASK,
+                                         input string name = "LOST_MASK");
     logic [31:0] value;
     int resp;
-    ahb_xfer(1'b0, A_LOST_MASK, 3'd2, 32'h0, value, resp);
-    if (resp == RESP_OKAY && value !== expected_lost)
-      fail($sformatf("LOST_MASK read %h in the first cycle after core reset, expected %h", value, expected_lost));
+    ahb_xfer(1'b0, addr, 3'd2, 32'h0, value, resp);
+    if (resp == RESP_OKAY && value !== expected)
+      fail($sformatf("%s read %h in the first cycle after core reset, expected %h", name, value, expected));
     if (resp == RESP_ABORT)
       fail("access after core reset aborted");
     wait_hclk(4);
-    ahb_xfer(1'b0, A_LOST_MASK, 3'd2, 32'h0, value, resp);
-    if (resp != RESP_OKAY || value !== expected_lost)
-      fail($sformatf("LOST_MASK read %h (response %0d) after core reset, expected %h", value, resp, expected_lost));
+    ahb_xfer(1'b0, addr, 3'd2, 32'h0, value, resp);
+    if (resp != RESP_OKAY || value !== expected)
+      fail($sformatf("%s read %h (response %0d) after core reset, expected %h", name, value, resp, expected));
+  endtask
+
+  // DROP_INFO across a core reset in mid-traffic
+  task automatic drop_info_core_reset();
+    logic [31:0] user;
+    logic [31:0] value;
+    int resp;
+    setup_encode(4);
+    clear_status();
+    random_updates(40, 8'b0000_0011);
+    user = make_user(2, 1, 13, 3, OP_DELTA);
+    user[27] = 1'b1;
+    send_random_user(user);
+    random_updates(200, 8'b0000_0011);
+    wait_core(60);
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), "in traffic before a core reset");
+    #(0.25 * period_ns);
+    fork
+      core_reset_pulse();
+      begin
+        wait_hclk(5);
+        ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
+        if (resp != RESP_ERROR)
+          fail($sformatf("DROP_INFO read during core reset answered %0d, expected ERROR", resp));
+      end
+      begin
+        wait (core_rst_n === 1'b0);
+        in_q.delete();
+      end
+    join
+    access_after_core_reset(32'h0, A_DROP_INFO, "DROP_INFO");
+    wait_idle();
+    check_status("after a core reset with a drop held");
+
+    // A drop offered from the first cycle after the reset loads it
+    user = make_user(3, 0, 2, 1, OP_REPAIR);
+    user[15] = 1'b1;
+    fork
+      core_reset_pulse();
+      begin
+        wait (core_rst_n === 1'b0);
+        in_q.delete();
+        send_random_user(user);
+        send_random(3, 2, 1);
+      end
+    join
+    wait_idle();
+    check_status("after a drop in the first cycle after a core reset");
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a drop in the first cycle after a core reset");
+    send_close(3);
+    wait_idle();
+    clear_status();
   endtask
 
   task automatic test_reset_core();
@@ -2103,7 +2599,13 @@
     send_close(7);
     random_updates(80, 8'b0000_1111);
     random_updates(200, 8'b0000_1111);
-    wait_core(120);
+    fork
+      wait_core(120);
+      begin
+        wait_core(40);
+        check_drop_info(drop_word(make_user(6, 1, 5, 2, 3'd6), CAUSE_MALFORMED), "in traffic before a core reset");
+      end
+    join
     #(0.25 * period_ns);
     fork
       core_reset_pulse();
@@ -2201,6 +2703,8 @@
       end
     end
 
+    drop_info_core_reset();
+
     // Traffic after the resets
     setup_encode(4);
     random_updates(100, 8'hFF);
@@ -2228,7 +2732,140 @@
 
   localparam logic [11:0] PROBE = 12'h364;   // CROSS[3][4..7], no traffic uses it
 
+  // DROP_INFO across fabric resets, read in the first cycle after each
+  task automatic drop_info_fabric_reset(input logic [31:0] held);
+    logic [31:0] user;
+    logic [31:0] value;
+    int resp;
+
+    fabric_reset_pulse();
+    ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
+    if (resp != RESP_OKAY || value !== drop_word(held, CAUSE_MALFORMED))
+      fail($sformatf("DROP_INFO read %h (response %0d) in the first cycle after a fabric reset, expected %h",
+                     value, resp, drop_word(held, CAUSE_MALFORMED)));
+
+    // A drop while the fabric is in reset loads it, and a clear after the reset works
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    user = make_user(6, 0, 1, 2, OP_CLOSE);
+    user[29] = 1'b1;
+    fork
+      fabric_reset_pulse();
+      begin
+        wait_hclk(2);
+        random_updates(4, 8'b0100_0000);
+        send_random_user(user);
+        random_updates(4, 8'b0100_0000);
+      end
+    join
+    ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
+    if (resp != RESP_OKAY || value !== drop_word(user, CAUSE_MALFORMED))
+      fail($sformatf("DROP_INFO read %h (response %0d) after a drop in fabric reset, expected %h",
+                     value, resp, drop_word(user, CAUSE_MALFORMED)));
+    wait_idle();
+    check_drop_info(drop_word(user, CAUSE_MALFORMED), "after a drop in fabric reset");
+    fabric_reset_pulse();
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    check_drop_info(32'h0, "cleared in the first cycle after a fabric reset");
+    send_close(6);
+    wait_idle();
+    check_status("after the DROP_INFO fabric resets");
+  endtask
+
+  // DROP_INFO clears across fabric resets
+  task automatic drop_info_clear_resets(input int access_cycles);
+    logic [31:0] user;
+    logic [31:0] held;
+    logic [31:0] value;
+    logic [31:0] result;
+    int resp;
+    int result_resp;
+    longint taken_at;
+    longint acted_at;
+    int point;                                  // 0 not taken, 1 either, 2 taken
+    int seen [3][2];                            // point, cleared
+    int dropped;
+    string pattern;
+    user = make_user(4, 2, 4, 3, 3'd5);
+    held = drop_word(user, CAUSE_MALFORMED);
+    dropped = 0;
+    for (int p = 0; p < 3; p++) begin
+      seen[p][0] = 0;
+      seen[p][1] = 0;
+    end
+    for (int phase = 0; phase < 5; phase++) begin
+      shift_hclk_phase(0.2);
+      pattern = "";
+      for (int step = 0; step < access_cycles + 4; step++) begin
+        if (!m_drop_info[31]) begin
+          send_random_user(user);
+          wait_idle();
+        end
+        check_drop_info(held, "before a clear across a fabric reset");
+        @(negedge hclk);
+        #(0.1 * period_ns);
+        ahb_addr_edge = -1;
+        ahb_start_sync = 1'b1;
+        fork
+          begin
+            #(4.0 * period_ns);
+            ahb_xfer(1'b1, A_DROP_INFO, 3'd2, 32'h8000_0000, result, result_resp);
+          end
+          begin
+            #((2 * step + 1.0) * period_ns);
+            fabric_reset_pulse();
+          end
+        join
+        ahb_start_sync = 1'b0;
+        taken_at = ahb_addr_edge;
+        acted_at = fabric_act_edge;
+        ahb_xfer(1'b0, A_DROP_INFO, 3'd2, 32'h0, value, resp);
+        if (resp != RESP_OKAY)
+          fail($sformatf("DROP_INFO read after a fabric reset at step %0d answered %0d", step, resp));
+        if (result_resp == RESP_ERROR)
+          fail($sformatf("DROP_INFO clear across a fabric reset at step %0d answered ERROR", step));
+
+        // Slave reset against the data phase edge
+        if (taken_at < 0 || (taken_at <= acted_at && acted_at <= taken_at + 1))
+          point = 0;
+        else if (acted_at == taken_at + 2)
+          point = 1;
+        else
+          point = 2;
+        if (value !== held && value !== 32'h0)
+          fail($sformatf("DROP_INFO %h after a clear across a fabric reset at step %0d, expected %h or 0",
+                         value, step, held));
+        else if (point == 0 && value !== held)
+          fail($sformatf("DROP_INFO cleared by a write that the core cannot have taken, step %0d phase %0d",
+                         step, phase));
+        else if (point == 2 && value !== 32'h0)
+          fail($sformatf("DROP_INFO %h after a clear that the core had taken, step %0d phase %0d",
+                         value, step, phase));
+        else begin
+          seen[point][value[31] ? 0 : 1]++;
+          if (point == 2 && result_resp == RESP_ABORT)
+            dropped++;
+          m_drop_info = value;
+        end
+        pattern = {pattern, (value === 32'h0) ? "0" : "1", (point == 1) ? "?" : ""};
+      end
+      $display("%0.1f ns: DROP_INFO held by step across a fabric reset, phase %0d: %s", $realtime, phase, pattern);
+    end
+    $display("%0.1f ns: DROP_INFO clear across a fabric reset: %0d held before the core took it, %0d cleared after",
+             $realtime, seen[0][0], seen[2][1]);
+    $display("%0.1f ns: %0d with the response dropped, and %0d held and %0d cleared one edge between", $realtime,
+             dropped, seen[1][0], seen[1][1]);
+    if (seen[0][0] + seen[1][0] == 0 || seen[1][1] + seen[2][1] == 0)
+      fail("DROP_INFO clear across a fabric reset not seen both held and cleared");
+    if (seen[0][0] == 0 || dropped == 0)
+      fail("DROP_INFO clear sweep missed a reset before the core took the write or after it with the response dropped");
+    send_close(4);
+    wait_idle();
+    check_status("after DROP_INFO clears across fabric resets");
+    clear_status();
+  endtask
+
   task automatic test_reset_fabric();
+    logic [31:0] held;
     int access_cycles;
     logic [31:0] value;
     logic [31:0] old_value;
@@ -2239,6 +2876,12 @@
 
     setup_encode(4);
     measure_access(access_cycles);
+    held = make_user(0, 2, 11, 1, 3'd4);
+    held[16] = 1'b1;
+    send_random_user(held);
+    send_close(0);
+    wait_idle();
+    check_drop_info(drop_word(held, CAUSE_MALFORMED), "before fabric resets");
     background_stop = 1'b0;
     fork
       background_traffic();
@@ -2262,6 +2905,7 @@
                   fail($sformatf("word %h after fabric reset at step %0d, old %h new %h",
                                  value, step, old_value, new_value));
                 model_write(PROBE, 3'd2, value);
+                reg_check(A_DROP_INFO, $sformatf("DROP_INFO after fabric reset at step %0d", step));
               end
             join
             if (!write[0] && result_resp == RESP_OKAY && result !== old_value)
@@ -2292,9 +2936,13 @@
     join
     wait_idle();
     check_status("after fabric resets");
+    drop_info_fabric_reset(held);
+    drop_info_clear_resets(access_cycles);
   endtask
 
   task automatic test_reset_both();
+    logic [31:0] held;
+    logic [11:0] addr;
     logic [31:0] value;
     logic [31:0] result;
     int resp;
@@ -2309,10 +2957,19 @@
       shift_hclk_phase(phases[round]);
       setup_encode(4);
       reg_write(A_LOST_MASK, 32'h0000_0F0F);
+      held = make_user(round + 4, round, 5 * round, 3 - round, 3'(7 - round));
+      held[18 + 4 * round] = round[0];
+      send_random_user(held);
       random_updates(150, 8'hFF);
       send_close(round);
       random_updates(50, 8'hFF);
-      wait_core(60 + 23 * round);
+      fork
+        wait_core(60 + 23 * round);
+        begin
+          wait_core(10);
+          check_drop_info(drop_word(held, CAUSE_MALFORMED), "before both resets");
+        end
+      join
       #(0.4 * period_ns);
       fork
         ahb_xfer(1'b1, A_LOST_MASK, 3'd2, 32'h0000_1111, result, result_resp);
@@ -2333,9 +2990,13 @@
           join
         end
       join
-      ahb_xfer(1'b0, A_LOST_MASK, 3'd2, 32'h0, value, resp);
-      if (resp != RESP_OKAY || value !== 32'h0)
-        fail($sformatf("LOST_MASK %h (response %0d) in the first cycle after both resets", value, resp));
+      for (int n = 0; n < 2; n++) begin
+        addr = ((round + n) % 2 == 0) ? A_LOST_MASK : A_DROP_INFO;
+        ahb_xfer(1'b0, addr, 3'd2, 32'h0, value, resp);
+        if (resp != RESP_OKAY || value !== 32'h0)
+          fail($sformatf("%s %h (response %0d) %s both resets", (addr == A_LOST_MASK) ? "LOST_MASK" : "DROP_INFO",
+                         value, resp, (n == 0) ? "in the first cycle after" : "after"));
+      end
       wait_idle();
       check_status("after both resets");
       setup_encode(4);
@@ -2358,8 +3019,8 @@
   // Every mapped word, control registers first
   task automatic check_all_registers(input string where);
     int addr;
-    for (int n = 0; n < 6 + 'h280 / 4; n++) begin
-      addr = (n < 6) ? 4 * n : 'h100 + 4 * (n - 6);
+    for (int n = 0; n < 7 + 'h280 / 4; n++) begin
+      addr = (n < 7) ? 4 * n : 'h100 + 4 * (n - 7);
       if ((addr >= 'h140 && addr < 'h200) || (addr >= 'h280 && addr < 'h300))
         continue;
       reg_check(addr[11:0], $sformatf("register %h %s", addr, where));
@@ -2374,6 +3035,68 @@
     endcase
   endfunction
 
+  // DROP_INFO lanes: only a write of bit 31 in lane 3 clears it
+  task automatic drop_info_lanes();
+    logic [31:0] loaded;
+    logic [31:0] user;
+    logic [31:0] value;
+    logic [11:0] addr;
+    logic [2:0]  size;
+    logic [31:0] data;
+
+    // Every field at its widest, so bits [30:18] would show
+    reg_write(A_DROP_INFO, 32'h8000_0000);
+    send_random_user(32'hFFFF_FFFF);
+    wait_idle();
+    loaded = drop_word(32'hFFFF_FFFF, CAUSE_MALFORMED);
+    check_drop_info(loaded, "with every field set");
+    reg_read(A_DROP_INFO, value);
+    if (value[30:18] !== 13'd0)
+      fail($sformatf("DROP_INFO bits [30:18] read %h", value[30:18]));
+    for (int n = 0; n < 6; n++) begin
+      addr = A_DROP_INFO + 12'((n < 4) ? n : 2 * (n - 4));
+      size = (n < 4) ? 3'd0 : 3'd1;
+      reg_read(addr, value, size);
+      for (int b = 0; b < 4; b++)
+        if (byte_lanes(addr, size) & (4'b1 << b))
+          if (value[8*b +: 8] !== loaded[8*b +: 8])
+            fail($sformatf("narrow read of DROP_INFO at %h lane %0d gave %h, expected %h", addr, b,
+                           value[8*b +: 8], loaded[8*b +: 8]));
+    end
+
+    // Writes without bit 31 in lane 3
+    for (int n = 0; n < 7; n++) begin
+      case (n)
+        0, 1, 2: begin addr = A_DROP_INFO + 12'(n); size = 3'd0; data = 32'hFFFF_FFFF; end
+        3:       begin addr = A_DROP_INFO;          size = 3'd1; data = 32'hFFFF_FFFF; end
+        4:       begin addr = A_DROP_INFO + 12'd3;  size = 3'd0; data = 32'h7FFF_FFFF; end
+        5:       begin addr = A_DROP_INFO + 12'd2;  size = 3'd1; data = 32'h7FFF_FFFF; end
+        default: begin addr = A_DROP_INFO;          size = 3'd2; data = 32'h7FFF_FFFF; end
+      endcase
+      reg_write(addr, data, size);
+      check_drop_info(loaded, $sformatf("after a write of %h size %0d at %h", data, size, addr));
+    end
+
+    // Byte, halfword and word writes that carry bit 31 in lane 3
+    for (int n = 0; n < 4; n++) begin
+      if (n > 0) begin
+        user = make_user(7, 3 - n, 7 * n + 3, n + 1, 3'(4 + n));
+        user[20 + n] = n[1];
+        send_random_user(user);
+        wait_idle();
+        check_drop_info(drop_word(user, CAUSE_MALFORMED), "reloaded for a clear");
+      end
+      addr = A_DROP_INFO + 12'((n == 0 || n == 3) ? 3 : (n == 1) ? 2 : 0);
+      size = (n == 3) ? 3'd0 : 3'(n);
+      data = (n == 3) ? 32'h8000_0000 : rand32() | 32'h8000_0000;
+      reg_write(addr, data, size);
+      check_drop_info(32'h0, $sformatf("after a clear of size %0d at %h", size, addr));
+    end
+    send_close(7);
+    wait_idle();
+    check_status("after the DROP_INFO writes");
+  endtask
+
   task automatic test_ahb();
     logic [31:0] value;
     logic [31:0] expected;
@@ -2392,6 +3115,7 @@
     reg_write(A_ID, 32'h0);
     reg_write(A_SLOT_STATE, 32'hFFFF_FFFF);
     reg_write(A_STATUS, 32'hFFFF_FFFF);
+    reg_write(A_DROP_INFO, 32'hFFFF_FFFF);
     for (int a = 'h100; a < 'h140; a += 4)
       reg_write(a[11:0], rand32());
     for (int a = 'h200; a < 'h280; a += 4)
@@ -2410,6 +3134,17 @@
         reg_write(addr, rand32(), 3'd1);
       end
     end
+
+    // Every table word, each lane left out by one of two narrow writes
+    for (int a = 'h100; a < 'h380; a += 4) begin
+      if ((a >= 'h140 && a < 'h200) || (a >= 'h280 && a < 'h300))
+        continue;
+      addr = a[11:0] + 12'((a / 4) % 4);
+      reg_write(addr, rand32(), 3'd0);
+      addr[1] = ~addr[1];
+      addr[0] = 1'b0;
+      reg_write(addr, rand32(), 3'd1);
+    end
     reg_write(A_LOST_MASK + 12'd2, 32'h0012_0000, 3'd0);
     reg_write(A_REPAIR_MASK + 12'd1, 32'h0000_3400, 3'd0);
     reg_write(A_LOST_MASK, 32'h0000_BEEF, 3'd1);
@@ -2419,7 +3154,7 @@
 
     // Byte and halfword reads
     for (int n = 0; n < 30; n++) begin
-      addr = (n % 5 == 0) ? 12'(rand_below(24)) : random_table_address();
+      addr = (n % 5 == 0) ? 12'(rand_below(28)) : random_table_address();
       if (n % 2 == 1)
         addr[0] = 1'b0;
       reg_read(addr, value, (n % 2 == 1) ? 3'd1 : 3'd0);
@@ -2432,7 +3167,7 @@
     end
 
     // ERROR responses change nothing
-    unmapped[0] = 12'h018;
+    unmapped[0] = 12'h0A0;
     unmapped[1] = 12'h01C;
     unmapped[2] = 12'h0FC;
     unmapped[3] = 12'h140;
@@ -2462,7 +3197,7 @@
     // IDLE, BUSY and SEQ transfers
     ahb_xfer(1'b1, A_LOST_MASK, 3'd2, 32'h0000_1234, value, resp, 2'b00);
     ahb_xfer(1'b1, A_LOST_MASK, 3'd2, 32'h0000_1234, value, resp, 2'b01);
-    ahb_xfer(1'b0, 12'h018, 3'd2, 32'h0, value, resp, 2'b00);
+    ahb_xfer(1'b0, 12'h01C, 3'd2, 32'h0, value, resp, 2'b00);
     if (resp != RESP_OKAY)
       fail("IDLE transfer to an unmapped address not answered OKAY");
     ahb_xfer(1'b1, A_REPAIR_MASK, 3'd2, 32'h0000_0777, value, resp, 2'b11, 1'b1);
@@ -2483,6 +3218,8 @@
     check_status("after writing read-only bits");
     reg_write(A_STATUS, 32'h0000_0008, 3'd0);
     check_status("after clearing NULL_CLOSE");
+    check_drop_info(drop_word(make_user(0, 0, 0, 0, 3'd5), CAUSE_MALFORMED), "after STATUS was cleared");
+    drop_info_lanes();
 
     // CONFIG holds while a slot is not IDLE
     send_random(2, 3, 0);
@@ -2621,6 +3358,8 @@
     fabric_low_edges = 0;
     fabric_high_edges = 0;
     fabric_last_low = 0;
+    hcyc = 0;
+    fabric_act_edge = -1;
     core_reset_seen = 1'b0;
     core_reset_acted = 1'b0;
     s_valid_drv = 1'b0;
@@ -2680,6 +3419,10 @@
     ahb_error_first = 1'b0;
     ahb_waits = 0;
     ahb_force = 1'b0;
+    ahb_start_sync = 1'b0;
+    ahb_addr_edge = -1;
+    drop_bits_high = 32'h0;
+    drop_bits_low = 32'h0;
     background_stop = 1'b0;
     hclk_extra_ns = 0.0;
     model_reset();
