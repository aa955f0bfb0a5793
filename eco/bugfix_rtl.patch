--- a/rtl/jtp_control.v
+++ b/rtl/jtp_control.v
@@ -112,7 +112,6 @@
 
     // Bank states
     wire [1:0] bank_free = {bank_state[1] == BANK_FREE, bank_state[0] == BANK_FREE};
-    wire [1:0] bank_ready = {bank_state[1] == BANK_READY, bank_state[0] == BANK_READY};
     wire [1:0] bank_air = {bank_state[1] == BANK_AIR, bank_state[0] == BANK_AIR};
     wire       on_air = |bank_air;
 
@@ -136,10 +135,11 @@
     assign spreader_users = bank_users[spreader_bank];
     assign spreader_chip_shift = bank_chip_shift[spreader_bank];
 
-    // Find READY slots whose strobe has passed
+    // Find READY slots whose strobe has passed: an age of 1 to 128 strobes, which is a diff of 255 down to 128
     wire [7:0] age0 = strobe_count - bank_number[0];
     wire [7:0] age1 = strobe_count - bank_number[1];
-    wire [1:0] passed = {(age1 != 8'd0) & ~age1[7], (age0 != 8'd0) & ~age0[7]};
+    wire [1:0] passed = {(age1 != 8'd0) & (~age1[7] | (age1[6:0] == 7'd0)),
+                         (age0 != 8'd0) & (~age0[7] | (age0[6:0] == 7'd0))};
 
     assign event_discard = |discard;
     assign event_frame = intake_frame_error;
@@ -229,9 +229,9 @@
         end
     end
 
-    // A slot that has only just become READY is not offered for one cycle,
-    // so that the spreader clock runs a cycle ahead of its start.
-    wire [1:0] ready_offered = {(bank_next[1] == BANK_READY) & bank_ready[1], (bank_next[0] == BANK_READY) & bank_ready[0]};
+    // A slot is offered in every cycle in which it waits READY, from the first cycle after it became ready. The
+    // spreader's clock gate opens in that cycle too, since its enable is loaded from the next bank state.
+    wire [1:0] ready_offered = {bank_next[1] == BANK_READY, bank_next[0] == BANK_READY};
     wire [1:0] number_due = {bank_number[1] == strobe_count_next, bank_number[0] == strobe_count_next};
     wire [1:0] due = ready_offered & number_due;
 
@@ -395,9 +395,9 @@
         end
     end
 
-    // Count the processing cycles. The count starts at 4 so that it holds the
-    // cycles up to chip_slot_ready at done, because est_first comes a cycle
-    // after the first transfer and chip_slot_ready comes two cycles after done.
+    // Count the processing cycles. The count starts at 3 so that it holds the
+    // cycles from the first estimate transfer to the ready cycle, both counted,
+    // because est_first comes a cycle after the first transfer.
     wire count_clock;
 
     jtp_clock_gate u_count_gate (
@@ -411,7 +411,7 @@
         if (!rst_n) begin
             cycle_count <= 32'd0;
         end else if (intake_est_first && (sequence_state == SEQ_INTAKE)) begin
-            cycle_count <= 32'd4;
+            cycle_count <= 32'd3;
         end else begin
             cycle_count <= cycle_count + 32'd1;
         end
--- a/rtl/jtp_regport.v
+++ b/rtl/jtp_regport.v
@@ -38,20 +38,24 @@
     // Finish when the core acknowledges
     wire finish = request & acknowledge_sync;
 
-    // Request and held fields
+    // Request
     always @(posedge reg_clk or negedge reg_rst_n) begin
         if (!reg_rst_n) begin
             request <= 1'b0;
-            request_write <= 1'b0;
-            request_addr <= 16'd0;
-            request_wdata <= 32'd0;
         end else if (start) begin
             request <= 1'b1;
+        end else if (finish) begin
+            request <= 1'b0;
+        end
+    end
+
+    // Held fields, loaded only at a start. They have no reset, so that they stay unchanged through reg_rst_n while the
+    // core may still capture them on a request that it has already synchronized.
+    always @(posedge reg_clk) begin
+        if (start) begin
             request_write <= reg_write;
             request_addr <= reg_addr;
             request_wdata <= reg_wdata;
-        end else if (finish) begin
-            request <= 1'b0;
         end
     end
 
--- a/rtl/jtp_regs.v
+++ b/rtl/jtp_regs.v
@@ -383,10 +383,10 @@
         .gated_clock (response_clock)
     );
 
-    always @(posedge response_clock or negedge rst_n) begin
-        if (!rst_n) begin
-            response_rdata <= 32'd0;
-        end else if (access && !captured_write) begin
+    // The read data have no reset: the port samples them only while the acknowledge is high, which follows the access
+    // that loaded them, and an acknowledge that reaches the port while rst_n is asserted still finds them unchanged.
+    always @(posedge response_clock) begin
+        if (access && !captured_write) begin
             response_rdata <= read_value;
         end else begin
             response_rdata <= 32'd0;
