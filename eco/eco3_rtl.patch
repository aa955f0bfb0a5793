--- a/rtl/jtp.v
+++ b/rtl/jtp.v
@@ -82,6 +82,7 @@
     wire         event_frame;
     wire         event_saturated;
     wire         busy;
+    wire         proc_finished;
     wire [7:0]   last_drop_mask;
     wire [7:0]   last_slot_number;
     wire [14:0]  last_gain;
@@ -134,6 +135,7 @@
         .event_frame        (event_frame),
         .event_saturated    (event_saturated),
         .busy               (busy),
+        .proc_finished      (proc_finished),
         .last_drop_mask     (last_drop_mask),
         .last_slot_number   (last_slot_number),
         .last_gain          (last_gain),
@@ -199,6 +201,7 @@
         .event_frame          (event_frame),
         .event_saturated      (event_saturated),
         .busy                 (busy),
+        .proc_finished        (proc_finished),
         .last_drop_mask       (last_drop_mask),
         .last_slot_number     (last_slot_number),
         .last_gain            (last_gain),
--- a/rtl/jtp_control.v
+++ b/rtl/jtp_control.v
@@ -22,6 +22,7 @@
     output             event_frame,
     output             event_saturated,
     output             busy,
+    output             proc_finished,
     output reg [7:0]   last_drop_mask,
     output reg [7:0]   last_slot_number,
     output reg [14:0]  last_gain,
@@ -122,7 +123,7 @@
     // Phase ends, ignored outside their own phase
     wire intake_finished = intake_done & (sequence_state == SEQ_INTAKE);
     wire response_finished = response_done & (sequence_state == SEQ_RESPONSE);
-    wire proc_finished = proc_done & (sequence_state == SEQ_PROC);
+    assign proc_finished = proc_done & (sequence_state == SEQ_PROC);
 
     // Slot strobe
     wire strobe_hit = fe_slot_strobe & chip_slot_ready;
--- a/rtl/jtp_regs.v
+++ b/rtl/jtp_regs.v
@@ -34,6 +34,7 @@
     input              event_frame,
     input              event_saturated,
     input              busy,
+    input              proc_finished,
     input      [7:0]   last_drop_mask,
     input      [7:0]   last_slot_number,
     input      [14:0]  last_gain,
@@ -54,6 +55,9 @@
     localparam [13:0] WORD_AMPLITUDE    = 14'h00A;
     localparam [13:0] WORD_THRESHOLD    = 14'h00B;
 
+    // Revision of the register set: 1 from release 1.3, which adds STATUS.LOST
+    localparam [3:0]  REVISION          = 4'd1;
+
     wire request_sync;
 
     reg         access;
@@ -73,6 +77,8 @@
     reg         discarded;
     reg         framing;
     reg         saturation;
+    reg         gain_unread;
+    reg         lost;
 
     reg [31:0]  read_value;
 
@@ -285,12 +291,28 @@
         end
     end
 
+    // Lost gain reading: a slot became ready while the GAIN of the slot before it was unread
+    // A read of GAIN counts for the slot whose GAIN it returns, so a read in the cycle a slot becomes ready counts for
+    // the slot before it. A set wins over a clear in the same cycle.
+    wire gain_read = access & ~captured_write & (captured_word == WORD_GAIN);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            gain_unread <= 1'b0;
+            lost <= 1'b0;
+        end else begin
+            gain_unread <= proc_finished | (gain_unread & ~gain_read);
+            lost <= (proc_finished & gain_unread & ~gain_read) | (lost & ~(write_status & captured_wdata[24]));
+        end
+    end
+
     // Read multiplexer
     always @* begin
         read_value = 32'd0;
         case (captured_word)
             WORD_INFO: begin
                 read_value[31:16] = 16'h4A54;
+                read_value[11:8] = REVISION;
                 read_value[3:0] = LANES[3:0];
             end
             WORD_CONTROL: begin
@@ -307,6 +329,7 @@
                 read_value[7] = saturation;
                 read_value[15:8] = last_drop_mask;
                 read_value[23:16] = last_slot_number;
+                read_value[24] = lost;
             end
             WORD_SLOT_CYCLES: begin
                 read_value = slot_cycles;
