--- a/rtl/jtp.v
+++ b/rtl/jtp.v
@@ -84,6 +84,8 @@
     wire         busy;
     wire [7:0]   last_drop_mask;
     wire [7:0]   last_slot_number;
+    wire [14:0]  last_gain;
+    wire [6:0]   last_exponent;
     wire [31:0]  slot_cycles;
     wire [7:0]   strobe_count;
 
@@ -134,6 +136,8 @@
         .busy               (busy),
         .last_drop_mask     (last_drop_mask),
         .last_slot_number   (last_slot_number),
+        .last_gain          (last_gain),
+        .last_exponent      (last_exponent),
         .slot_cycles        (slot_cycles),
         .strobe_count       (strobe_count)
     );
@@ -159,6 +163,8 @@
     wire [7:0]   proc_drop_mask;
     wire         proc_drop;
     wire         proc_saturated;
+    wire [14:0]  proc_gain;
+    wire [6:0]   proc_exponent;
     wire         spreader_gate_enable;
     wire         spreader_start;
     wire         spreader_stop;
@@ -195,6 +201,8 @@
         .busy                 (busy),
         .last_drop_mask       (last_drop_mask),
         .last_slot_number     (last_slot_number),
+        .last_gain            (last_gain),
+        .last_exponent        (last_exponent),
         .slot_cycles          (slot_cycles),
         .strobe_count         (strobe_count),
         .fe_slot_strobe       (fe_slot_strobe),
@@ -217,6 +225,8 @@
         .proc_drop_mask       (proc_drop_mask),
         .proc_drop            (proc_drop),
         .proc_saturated       (proc_saturated),
+        .proc_gain            (proc_gain),
+        .proc_exponent        (proc_exponent),
         .spreader_gate_enable (spreader_gate_enable),
         .spreader_start       (spreader_start),
         .spreader_stop        (spreader_stop),
@@ -375,6 +385,8 @@
         .drop_mask    (proc_drop_mask),
         .drop         (proc_drop),
         .saturated    (proc_saturated),
+        .slot_gain    (proc_gain),
+        .slot_exponent (proc_exponent),
         .resp_en      (proc_resp_en),
         .resp_write   (proc_resp_write),
         .resp_addr    (proc_resp_addr),
--- a/rtl/jtp_control.v
+++ b/rtl/jtp_control.v
@@ -24,6 +24,8 @@
     output             busy,
     output reg [7:0]   last_drop_mask,
     output reg [7:0]   last_slot_number,
+    output reg [14:0]  last_gain,
+    output reg [6:0]   last_exponent,
     output reg [31:0]  slot_cycles,
     output reg [7:0]   strobe_count,
 
@@ -56,6 +58,8 @@
     input      [7:0]   proc_drop_mask,
     input              proc_drop,
     input              proc_saturated,
+    input      [14:0]  proc_gain,
+    input      [6:0]   proc_exponent,
 
     // spreader
     output reg         spreader_gate_enable,
@@ -377,11 +381,15 @@
             bank_chip_shift[1] <= 6'd0;
             last_drop_mask <= 8'd0;
             last_slot_number <= 8'd0;
+            last_gain <= 15'd0;
+            last_exponent <= 7'd0;
             slot_cycles <= 32'd0;
         end else begin
             bank_chip_shift[proc_bank] <= proc_chip_shift;
             last_drop_mask <= proc_drop_mask;
             last_slot_number <= bank_number[proc_bank];
+            last_gain <= proc_gain;
+            last_exponent <= proc_exponent;
             slot_cycles <= cycle_count;
         end
     end
--- a/rtl/jtp_proc.v
+++ b/rtl/jtp_proc.v
@@ -17,6 +17,8 @@
     output wire [7:0]  drop_mask,
     output wire        drop,
     output wire        saturated,
+    output wire [14:0] slot_gain,
+    output wire [6:0]  slot_exponent,
 
     output wire        resp_en,
     output wire        resp_write,
@@ -362,4 +364,7 @@
 
     assign drop = |drop_mask;
 
+    assign slot_gain     = gain[14:0];
+    assign slot_exponent = exponent;
+
 endmodule
--- a/rtl/jtp_regs.v
+++ b/rtl/jtp_regs.v
@@ -36,6 +36,8 @@
     input              busy,
     input      [7:0]   last_drop_mask,
     input      [7:0]   last_slot_number,
+    input      [14:0]  last_gain,
+    input      [6:0]   last_exponent,
     input      [31:0]  slot_cycles,
     input      [7:0]   strobe_count
 );
@@ -46,6 +48,7 @@
     localparam [13:0] WORD_SLOT_CYCLES  = 14'h003;
     localparam [13:0] WORD_STROBE_COUNT = 14'h004;
     localparam [13:0] WORD_COMMIT       = 14'h005;
+    localparam [13:0] WORD_GAIN         = 14'h006;
     localparam [13:0] WORD_USERS        = 14'h008;
     localparam [13:0] WORD_SLOT_NUMBER  = 14'h009;
     localparam [13:0] WORD_AMPLITUDE    = 14'h00A;
@@ -311,6 +314,11 @@
             WORD_STROBE_COUNT: begin
                 read_value[7:0] = strobe_count;
             end
+            WORD_GAIN: begin
+                read_value[14:0] = last_gain;
+                read_value[22:16] = last_exponent;
+                read_value[31:24] = last_slot_number;
+            end
             WORD_USERS: begin
                 read_value[2:0] = staging_users;
             end
