--- a/rtl/jtp.v
+++ b/rtl/jtp.v
@@ -410,6 +410,7 @@
     jtp_spreader u_spreader (
         .clk         (spreader_clock),
         .rst_n       (core_rst_n),
+        .scan_en     (scan_en),
         .start       (spreader_start),
         .stop        (spreader_stop),
         .chip_strobe (fe_chip_strobe),
--- a/rtl/jtp_spreader.v
+++ b/rtl/jtp_spreader.v
@@ -5,6 +5,7 @@
 ) (
     input              clk,
     input              rst_n,
+    input              scan_en,
     input              start,
     input              stop,
     input              chip_strobe,
@@ -196,13 +197,31 @@
     reg  [31:0] symbol_first;
     reg  [31:0] symbol_second;
 
-    always @(posedge clk) begin
-        if (sym_first_delay[3])
-            symbol_next <= sym_field_word;
-        if (sym_second_delay[3]) begin
-            symbol_first <= symbol_next;
-            symbol_second <= sym_field_word;
-        end
+    // Clock the symbol registers only on their loads
+    wire        symbol_next_clock;
+    wire        symbol_pair_clock;
+
+    jtp_clock_gate u_symbol_next_gate (
+        .clk         (clk),
+        .enable      (sym_first_delay[3]),
+        .test_enable (scan_en),
+        .gated_clock (symbol_next_clock)
+    );
+
+    jtp_clock_gate u_symbol_pair_gate (
+        .clk         (clk),
+        .enable      (sym_second_delay[3]),
+        .test_enable (scan_en),
+        .gated_clock (symbol_pair_clock)
+    );
+
+    always @(posedge symbol_next_clock) begin
+        symbol_next <= sym_field_word;
+    end
+
+    always @(posedge symbol_pair_clock) begin
+        symbol_first <= symbol_next;
+        symbol_second <= sym_field_word;
     end
 
     // Operands are forced to zero for skipped reads, so that stale words never
@@ -245,64 +264,95 @@
         term_q <= common_sum + {imag_first[32], imag_first} + {imag_second[32], imag_second};
     end
 
-    // The ring holds one accumulator per antenna and turns every cycle.
-    // Entry 0 meets the adder and entry 7 takes the sum. The round constant
-    // seeds the first combination.
+    // One accumulator per antenna, each loaded only in the cycle that it meets the adder
+    // Slot s meets the adder when count is s modulo 8, so antenna a sits in slot (READ_START + 6 + a) modulo 8, where
+    // its seed puts it. A turning ring of eight entries gave the same sums but clocked all 640 bits in every cycle.
+    // The final sum of each antenna is rounded to its chip as it is written, one cycle before the ring rounded it on
+    // its way from entry 7 to entry 6. Nothing read the unrounded sum in that cycle.
     wire [5:0]  round_position = 6'd17 - exponent;
     wire [39:0] round_constant = (exponent <= 6'd17) ? (40'd1 << round_position) : 40'd0;
     wire [4:0]  right_shift = (exponent >= 6'd30) ? 5'd0 : 5'd30 - exponent[4:0];
 
     wire        seed = (count >= READ_START + 6) & (count < READ_START + 14);
-    wire        finish = (count >= READ_START + 63) & (count < READ_START + 71);
+    wire        accumulate = (count >= READ_START + 6) & (count <= READ_START + 70);
+    wire        finish = (count >= READ_START + 62) & (count < READ_START + 70);
 
-    reg  [39:0] ring_i [0:7];
-    reg  [39:0] ring_q [0:7];
+    // Keep the slots as plain registers in flat buses, not as an array, so that every proof tool can model them
+    wire [319:0] slots_i;
+    wire [319:0] slots_q;
 
-    wire [39:0] base_i = seed ? round_constant : ring_i[0];
-    wire [39:0] base_q = seed ? round_constant : ring_q[0];
+    wire [39:0] base_i = seed ? round_constant : slots_i[40*count[2:0] +: 40];
+    wire [39:0] base_q = seed ? round_constant : slots_q[40*count[2:0] +: 40];
     wire [39:0] sum_i = base_i + {{6{term_i[33]}}, term_i};
     wire [39:0] sum_q = base_q + {{6{term_q[33]}}, term_q};
 
-    wire [11:0] chip_i = round_chip(ring_i[7], right_shift);
-    wire [11:0] chip_q = round_chip(ring_q[7], right_shift);
+    wire [11:0] chip_i = round_chip(sum_i, right_shift);
+    wire [11:0] chip_q = round_chip(sum_q, right_shift);
+    wire [39:0] write_i = finish ? {{28{chip_i[11]}}, chip_i} : sum_i;
+    wire [39:0] write_q = finish ? {{28{chip_q[11]}}, chip_q} : sum_q;
 
-    integer k;
+    wire [7:0]  slot_clock;
 
-    always @(posedge clk) begin
-        for (k = 0; k < 6; k = k + 1) begin
-            ring_i[k] <= ring_i[k + 1];
-            ring_q[k] <= ring_q[k + 1];
+    genvar s;
+    generate
+        for (s = 0; s < 8; s = s + 1) begin : g_slot
+            jtp_clock_gate u_slot_gate (
+                .clk         (clk),
+                .enable      (accumulate & (count[2:0] == s)),
+                .test_enable (scan_en),
+                .gated_clock (slot_clock[s])
+            );
+
+            reg  [39:0] value_i;
+            reg  [39:0] value_q;
+
+            always @(posedge slot_clock[s]) begin
+                value_i <= write_i;
+                value_q <= write_q;
+            end
+
+            assign slots_i[40*s +: 40] = value_i;
+            assign slots_q[40*s +: 40] = value_q;
         end
-        ring_i[6] <= finish ? {{28{chip_i[11]}}, chip_i} : ring_i[7];
-        ring_q[6] <= finish ? {{28{chip_q[11]}}, chip_q} : ring_q[7];
-        ring_i[7] <= sum_i;
-        ring_q[7] <= sum_q;
-    end
+    endgenerate
 
-    // Present all antennas at once. Antenna 0 has come round to entry 7 by
-    // then, and antenna a sits in entry a - 1.
+    // Present all antennas at once
     wire [191:0] ring_chips;
 
     genvar a;
     generate
         for (a = 0; a < 8; a = a + 1) begin : g_antenna
-            assign ring_chips[24*a +: 24] = {ring_q[(a + 7) % 8][11:0], ring_i[(a + 7) % 8][11:0]};
+            assign ring_chips[24*a +: 24] = {slots_q[40*((READ_START + 6 + a) % 8) +: 12],
+                                             slots_i[40*((READ_START + 6 + a) % 8) +: 12]};
         end
     endgenerate
 
     wire         present = ~(start | stop) & (count == CHIP_LATENCY - 1);
 
     always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+        if (!rst_n)
             chip_valid <= 1'b0;
-            chip_data <= 192'd0;
-        end else begin
+        else
             chip_valid <= present;
-            if (present)
-                chip_data <= ring_chips;
-            else if (chip_valid)
-                chip_data <= 192'd0;
-        end
+    end
+
+    // Clock the chip bus only to load a chip and to clear it after
+    wire        chip_clock;
+
+    jtp_clock_gate u_chip_gate (
+        .clk         (clk),
+        .enable      (present | chip_valid),
+        .test_enable (scan_en),
+        .gated_clock (chip_clock)
+    );
+
+    always @(posedge chip_clock or negedge rst_n) begin
+        if (!rst_n)
+            chip_data <= 192'd0;
+        else if (present)
+            chip_data <= ring_chips;
+        else
+            chip_data <= 192'd0;
     end
 
     // Form sat12(rnd(v, 18 - ec)) as (v * 2^12) >> (30 - ec). The rounding
