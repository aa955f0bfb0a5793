--- a/tb/jtp_tb.sv
+++ b/tb/jtp_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [15:0] ADDR_SLOT_CYCLES  = 16'h000C;
   localparam logic [15:0] ADDR_STROBE_COUNT = 16'h0010;
   localparam logic [15:0] ADDR_COMMIT       = 16'h0014;
+  localparam logic [15:0] ADDR_GAIN         = 16'h0018;
   localparam logic [15:0] ADDR_USERS        = 16'h0020;
   localparam logic [15:0] ADDR_SLOT_NUMBER  = 16'h0024;
   localparam logic [15:0] ADDR_TX_AMPLITUDE = 16'h0028;
@@ -163,7 +164,10 @@
       $error("%0d errors in run %s", errors, test_name);
 
   // Test vectors
-  localparam int MAX_CASES = 6;
+  // The inputs and the model's expected results are read from the folder that make eco1-sources fills.
+  localparam int    MAX_CASES = 6;
+  localparam int    RESULTS = 6;
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
 
   string        case_name [MAX_CASES];
   int           case_count = 0;
@@ -171,7 +175,7 @@
   logic [63:0]  case_est  [MAX_CASES * 512];
   logic [31:0]  case_sym  [MAX_CASES * 352];
   logic [191:0] case_chip [MAX_CASES * CHIPS];
-  logic [63:0]  case_res  [MAX_CASES * 5];
+  logic [63:0]  case_res  [MAX_CASES * RESULTS];
 
   task automatic load_case(string name, output int index);
     string path;
@@ -188,7 +192,7 @@
     end
 
     // Check that every file is there, because a missing file reads as zeros
-    path = {"tests/cases/", name};
+    path = {CASE_FOLDER, name};
     begin
       string suffix [5];
       suffix = '{".par", ".est", ".sym", ".chip", ".res"};
@@ -206,10 +210,15 @@
     $readmemh({path, ".est"}, case_est, index * 512, index * 512 + 511);
     $readmemh({path, ".sym"}, case_sym, index * 352, index * 352 + 351);
     $readmemh({path, ".chip"}, case_chip, index * CHIPS, index * CHIPS + CHIPS - 1);
-    $readmemh({path, ".res"}, case_res, index * 5, index * 5 + 4);
+    for (int i = 0; i < RESULTS; i++)
+      case_res[index * RESULTS + i] = 'x;
+    $readmemh({path, ".res"}, case_res, index * RESULTS, index * RESULTS + RESULTS - 1);
+    if ($isunknown(case_res[index * RESULTS + RESULTS - 1]))
+      fail({"no GAIN word in ", path, ".res"});
     case_name[index] = name;
     case_count++;
-    note($sformatf("loaded case %s: K = %0d, drop mask %02h", name, case_users(index), case_drop_mask(index)));
+    note($sformatf("loaded case %s: K = %0d, drop mask %02h, GAIN %08h", name, case_users(index),
+                   case_drop_mask(index), case_gain(index)));
   endtask
 
   function automatic int case_users(int index);
@@ -217,15 +226,24 @@
   endfunction
 
   function automatic logic [7:0] case_drop_mask(int index);
-    return case_res[index * 5][7:0];
+    return case_res[index * RESULTS][7:0];
   endfunction
 
   function automatic longint case_energy(int index);
-    return longint'(case_res[index * 5 + 3]);
+    return longint'(case_res[index * RESULTS + 3]);
   endfunction
 
   function automatic bit case_saturates(int index);
-    return case_res[index * 5 + 4] != 0;
+    return case_res[index * RESULTS + 4] != 0;
+  endfunction
+
+  // GAIN word of the case, with the slot number of its .par
+  function automatic logic [31:0] case_gain(int index);
+    return case_res[index * RESULTS + 5][31:0];
+  endfunction
+
+  function automatic int case_slot_number(int index);
+    return int'(case_par[index * 12 + 1][7:0]);
   endfunction
 
   function automatic int case_amplitude(int index);
@@ -249,6 +267,7 @@
   longint slot_energy [MAX_SLOTS];
   bit     slot_silent [MAX_SLOTS];
   bit     slot_zero_estimates [MAX_SLOTS];
+  logic [31:0] slot_gain_read [MAX_SLOTS];
 
   function automatic int new_slot(int case_index, int number, int est_words = -1, int sym_words = -1);
     int s = slot_count;
@@ -271,6 +290,7 @@
     slot_energy[s] = 0;
     slot_silent[s] = 1'b0;
     slot_zero_estimates[s] = 1'b0;
+    slot_gain_read[s] = 'x;
     return s;
   endfunction
 
@@ -286,6 +306,23 @@
     return $sformatf("slot %0d (%s, number %0d%s)", s, case_name[slot_case[s]], slot_number[s], dropped);
   endfunction
 
+  // GAIN after a slot, with the slot's own number. A silent slot has no energy, so its G and eg are 0.
+  function automatic logic [31:0] slot_gain(int s);
+    logic [31:0] word = case_gain(slot_case[s]);
+    if (slot_silent[s])
+      word = '0;
+    return {8'(slot_number[s]), word[23:0]};
+  endfunction
+
+  function automatic real gain_value(logic [31:0] value);
+    return real'(value[14:0]) * 2.0 ** real'(int'($signed(value[22:16])) - 15);
+  endfunction
+
+  function automatic string gain_text(logic [31:0] value);
+    return $sformatf("G %0d, eg %0d, number %0d, g %.6g", value[14:0], int'($signed(value[22:16])), value[31:24],
+                     gain_value(value));
+  endfunction
+
   // Bench knowledge of the block's state
   longint cycle = 0;
   realtime tick_time = 0;
@@ -969,6 +1006,24 @@
     note($sformatf("INFO %h, %0d lanes", value, lanes));
   endtask
 
+  // GAIN of a slot, read any time before the next slot becomes ready
+  task automatic check_gain(int s);
+    logic [31:0] value;
+    logic [31:0] expected = slot_gain(s);
+    int          exponent;
+
+    read_register(ADDR_GAIN, value);
+    slot_gain_read[s] = value;
+    exponent = int'($signed(value[22:16]));
+    if (value[15] || value[23] || value[14:0] > 15'd32766 || exponent < -4 || exponent > 35)
+      fail($sformatf("%s: GAIN %08h is outside its fields' ranges", slot_label(s), value));
+    if (value !== expected)
+      fail($sformatf("%s: GAIN %08h (%s), expected %08h (%s)", slot_label(s), value, gain_text(value), expected,
+                     gain_text(expected)));
+    else
+      note($sformatf("%s: GAIN %08h, %s", slot_label(s), value, gain_text(value)));
+  endtask
+
   // Results of a slot that has just become ready
   task automatic check_slot_result(int s, bit check_cycles);
     logic [31:0] value;
@@ -986,6 +1041,7 @@
       fail($sformatf("%s: STATUS.SAT is %0d", slot_label(s), value[SAT]));
     if (value[FRAME] || value[UNDERRUN] || value[DISCARD])
       fail($sformatf("%s: unexpected STATUS %h", slot_label(s), value));
+    check_gain(s);
 
     if (check_cycles) begin
       read_register(ADDR_SLOT_CYCLES, value);
@@ -1237,6 +1293,7 @@
     expect_register(ADDR_STROBE_COUNT, 32'hFF, 32'h5, "idle");
     expect_register(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, "idle");
     $display("FIGURE idle_end_ns %0d", longint'($realtime));
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "idle");
   endtask
 
   // est_last and sym_last early and late
@@ -1272,6 +1329,7 @@
     b = new_slot(late, 1, case_users(late) * 64 + 10, case_users(late) * 44 + 5);
     offer(b);
     wait_ready(a, SLOT_PERIOD);
+    check_gain(a);
     strobes_on = 1'b1;
     strobe_now();
     wait_state(b, PROCESSING, SLOT_PERIOD);
@@ -1287,6 +1345,7 @@
 
     wait_chips(a, WINDOW);
     wait_ready(b, SLOT_PERIOD);
+    check_gain(b);
     strobe_now();
     wait_state(c, PROCESSING, SLOT_PERIOD);
     wait_cycles(10);
@@ -1294,6 +1353,7 @@
 
     wait_chips(b, WINDOW);
     wait_ready(c, SLOT_PERIOD);
+    check_gain(c);
     strobe_now();
     wait_chips(c, WINDOW);
     check_window(a, WINDOW);
@@ -1406,6 +1466,7 @@
     int  a;
     int  b;
     real difference;
+    real ratio;
 
     load_case("amp_strong", strong_case);
     load_case("amp_weak", weak_case);
@@ -1439,6 +1500,13 @@
     note($sformatf("energy of %s over %s: %.4f dB", case_name[strong_case], case_name[weak_case], difference));
     if (difference > 0.2 || difference < -0.2)
       fail($sformatf("chip energies differ by %.3f dB", difference));
+
+    // The weak channels are the strong ones at a quarter of the amplitude, so g must be four times as large
+    ratio = gain_value(slot_gain_read[b]) / gain_value(slot_gain_read[a]);
+    note($sformatf("g of %s over g of %s: %.4f", case_name[weak_case], case_name[strong_case], ratio));
+    if ($isunknown(slot_gain_read[a]) || $isunknown(slot_gain_read[b]) || ratio < 0.99 * 4.0 || ratio > 1.01 * 4.0)
+      fail($sformatf("g of %s is %.4f times that of %s, not 4", case_name[weak_case], ratio,
+                     case_name[strong_case]));
   endtask
 
   // Weak channels with small symbols, strong channels with large symbols, a saturating solve, clipped
@@ -1522,6 +1590,7 @@
     commit();
     b = new_slot(cb, 1);
     wait_ready(a, SLOT_PERIOD);
+    check_gain(a);
     strobes_on = 1'b1;
     strobe_now();
     offer(b);
@@ -1545,17 +1614,20 @@
     wait_status(32'(1 << DISCARD), 32'(1 << DISCARD), 2 * SLOT_PERIOD, "discard of the late slot");
     slot_state[b] = DISCARDED;
     note("late slot 1 discarded");
+    check_gain(b);
     wait_intakes(3, 2000);
     write_set(cd, 9);
     commit();
     d = new_slot(cd, 9);
     offer(d);
     wait_ready(c, SLOT_PERIOD);
+    check_gain(c);
     strobe_now();
 
     // Slot 9 is newer than the next strobe and waits
     wait_state(d, PROCESSING, SLOT_PERIOD);
     wait_status(32'(1 << BUSY) | 32'(1 << PENDING), 32'h0, SLOT_PERIOD, "slot 9 processed");
+    check_gain(d);
     wait_chips(c, 64);
     write_register(ADDR_STATUS, STICKY);
     strobe_now();
@@ -1605,6 +1677,7 @@
     expect_status(32'hFFFF_FFFF, 32'h0, "after the core reset");
     expect_register(ADDR_STROBE_COUNT, 32'hFFFF_FFFF, 32'h0, "after the core reset");
     expect_register(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, "after the core reset");
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "after the core reset");
     expect_register(ADDR_USERS, 32'hFFFF_FFFF, 32'h0, "staging after the core reset");
     expect_register(ADDR_CODE0, 32'hFFFF_FFFF, 32'h0, "staging after the core reset");
 
@@ -1623,6 +1696,7 @@
     expect_status(32'(1 << BUSY), 32'(1 << BUSY), "processing");
     core_reset(20);
     expect_status(32'hFFFF_FFFF, 32'h0, "first access after the core reset");
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "after the core reset during processing");
     s = new_slot(one, 0);
     offer(s);
     write_register(ADDR_CONTROL, 32'h1);
@@ -1632,6 +1706,7 @@
     write_set(one, 0);
     commit();
     wait_ready(s, SLOT_PERIOD);
+    check_gain(s);
     strobe_now();
 
     // rst_n during air time, with a register read raised inside the reset
@@ -1649,6 +1724,7 @@
     join
     expect_register(ADDR_STROBE_COUNT, 32'hFFFF_FFFF, 32'h0, "after the reset during air time");
     expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "after the reset during air time");
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "after the reset during air time");
 
     // A slot strobe at the second rising edge after rst_n rises is ignored, at the third it acts
     strobes_on = 1'b0;
@@ -1700,6 +1776,7 @@
     while (reg_ack)
       @(negedge reg_clk);
     wait_ready(s, SLOT_PERIOD);
+    check_gain(s);
     strobe_now();
 
     // reg_rst_n during air time
@@ -1707,6 +1784,7 @@
     host_reset(3);
     write_register(ADDR_THRESHOLD, 32'h0000_1234);
     expect_register(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_1234, "first access after reg_rst_n");
+    check_gain(s);
     wait_chips(s, WINDOW);
     check_window(s, WINDOW);
   endtask
@@ -1723,7 +1801,7 @@
 
     staging = '{ADDR_USERS, ADDR_SLOT_NUMBER, ADDR_TX_AMPLITUDE, ADDR_THRESHOLD, 16'h040, 16'h044, 16'h048, 16'h04C,
                  16'h050, 16'h054, 16'h058, 16'h05C};
-    unmapped = '{16'h018, 16'h01C, 16'h030, 16'h03C, 16'h060, 16'h100, 16'h1040, 16'h8004, 16'hFFFC, 16'h4000};
+    unmapped = '{16'h034, 16'h01C, 16'h030, 16'h03C, 16'h060, 16'h100, 16'h1040, 16'h8004, 16'hFFFC, 16'h4000};
     load_case("one_user", one);
     load_case("late_drop", two);
     load_case("amp_strong", four);
@@ -1735,6 +1813,7 @@
     expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "reset value");
     expect_register(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, "reset value");
     expect_register(ADDR_STROBE_COUNT, 32'hFFFF_FFFF, 32'h0, "reset value");
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "reset value");
     expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "read of COMMIT");
     foreach (staging[i])
       expect_register(staging[i], 32'hFFFF_FFFF, 32'h0, "staging reset value");
@@ -1771,6 +1850,8 @@
     expect_register(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, "SLOT_CYCLES after a write");
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
+    write_register(ADDR_GAIN, 32'hFFFF_FFFF);
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "GAIN after a write");
 
     // Unmapped addresses read 0 and change nothing
     foreach (unmapped[i]) begin
@@ -1780,6 +1861,7 @@
     expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after unmapped writes");
     expect_register(ADDR_CODE0, 32'hFFFF_FFFF, 32'h1357_9BDF ^ (32'h1111_1111 * 4), "CODE0 after unmapped writes");
     expect_register(ADDR_STROBE_COUNT, 32'hFFFF_FFFF, 32'h0, "STROBE_COUNT after unmapped writes");
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "GAIN after unmapped writes");
 
     // Byte address bits 1:0 are ignored
     write_register(ADDR_CODE0 | 16'h3, 32'h5A5A_1234);
@@ -1815,6 +1897,8 @@
     expect_status(32'(1 << TAKEN), 32'h0, "TAKEN after its clear");
     wait_ready(s, SLOT_PERIOD);
     check_slot_result(s, 1'b1);
+    write_register(ADDR_GAIN, 32'h0);
+    check_gain(s);
     strobes_on = 1'b1;
     strobe_now();
 
@@ -1829,6 +1913,7 @@
     write_set(one, 3);
     commit();
     wait_ready(s, SLOT_PERIOD);
+    check_gain(s);
     strobe_now();
     wait_cycles(300);
     expect_status(32'(1 << PENDING) | 32'(1 << BUSY), 32'(1 << PENDING), "ENABLE clear with a bank free");
@@ -1836,6 +1921,7 @@
     offer(s);
     write_register(ADDR_CONTROL, 32'h1);
     wait_ready(s, SLOT_PERIOD);
+    check_gain(s);
 
     sweep_commit_against_take(one, two);
   endtask
@@ -1922,6 +2008,7 @@
       wait_cycles(10);
       expect_status(32'(1 << FRAME), 32'h0, "set and stream of the trial agree");
       wait_ready(waiting, SLOT_PERIOD);
+      check_gain(waiting);
     end
 
     if (!seen_old || !seen_new)
@@ -1931,6 +2018,319 @@
     check_window(waiting, 100);
   endtask
 
+  // GAIN at both ends of the eg range and with symbols at twice the level, then across each reset alone
+  task automatic test_gain();
+    string       names [5] = '{"eg_high", "eg_max", "eg_min", "amp_strong", "amp_double"};
+    int          c [5];
+    int          s [5];
+    int          held_slot;
+    int          t;
+    int          waited;
+    logic [31:0] value;
+    logic [31:0] reference;
+    logic [31:0] doubled;
+    logic [15:0] aliases [4] = '{16'h01C, 16'h0118, 16'h4018, 16'h8018};
+
+    for (int n = 0; n < 5; n++)
+      load_case(names[n], c[n]);
+    bring_up();
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "GAIN before any slot");
+    write_register(ADDR_CONTROL, 32'h1);
+    strobes_on = 1'b1;
+
+    // Each case under the slot number of its .par, put on air when ready
+    for (int n = 0; n < 5; n++) begin
+      int number = case_slot_number(c[n]);
+
+      write_register(ADDR_STROBE_COUNT, 32'(number));
+      write_set(c[n], number);
+      commit();
+      s[n] = new_slot(c[n], number);
+      offer(s[n]);
+      wait_ready(s[n], SLOT_PERIOD);
+      check_slot_result(s[n], 1'b1);
+      clear_status();
+      if (n > 0)
+        check_window(s[n - 1], slot_chips[s[n - 1]]);
+      strobe_now();
+
+      // 0x01C and the aliases of 0x018 in the upper address bits stay unmapped while GAIN holds a value
+      if (n == 0)
+        foreach (aliases[i])
+          expect_register(aliases[i], 32'hFFFF_FFFF, 32'h0, "unmapped address with GAIN set");
+
+      // Keep eg_min on air for the whole slot, since its chips come from a saturated solve at eg = -4
+      if (names[n] == "eg_min") begin
+        wait_state(s[n], DONE, SLOT_PERIOD + 1000);
+        check_full_slot(s[n], 1'b0);
+      end
+    end
+    wait_chips(s[4], 64);
+    check_window(s[4], 64);
+
+    // Report the ends of the eg range
+    for (int n = 0; n < 3; n++)
+      note($sformatf("%s: eg %0d read back", names[n], int'($signed(slot_gain_read[s[n]][22:16]))));
+
+    // Symbols at twice the level give the same G and eg one lower
+    reference = slot_gain_read[s[3]];
+    doubled = slot_gain_read[s[4]];
+    note($sformatf("amp_double against amp_strong: G %0d and %0d, eg %0d and %0d", doubled[14:0], reference[14:0],
+                   int'($signed(doubled[22:16])), int'($signed(reference[22:16]))));
+    if ($isunknown({reference, doubled}) || doubled[14:0] != reference[14:0] ||
+        int'($signed(doubled[22:16])) != int'($signed(reference[22:16])) - 1)
+      fail("symbols at twice the level do not give the same G and eg one lower");
+
+    // reg_rst_n alone in mid-slot, with a GAIN read held through it, which is served first after the reset
+    held_slot = s[4];
+    t = new_slot(c[0], 15);
+    write_register(ADDR_STROBE_COUNT, 32'd15);
+    write_set(c[0], 15);
+    commit();
+    offer(t);
+    wait_state(t, PROCESSING, 4000);
+    wait_cycles(300);
+    if (slot_state[t] != PROCESSING)
+      fail($sformatf("%s is no longer in processing at reg_rst_n", slot_label(t)));
+    @(negedge reg_clk);
+    reg_write = 1'b0;
+    reg_addr = ADDR_GAIN;
+    reg_req = 1'b1;
+    host_reset(4, 1'b1);
+    waited = 0;
+    do begin
+      @(negedge reg_clk);
+      waited++;
+    end while (!reg_ack && waited < 12);
+    value = reg_rdata;
+    reg_req = 1'b0;
+    while (reg_ack)
+      @(negedge reg_clk);
+    if (slot_state[t] != PROCESSING)
+      fail($sformatf("%s left processing before the read after reg_rst_n", slot_label(t)));
+    if (waited >= 12 || value !== slot_gain_read[held_slot])
+      fail($sformatf("GAIN read first after reg_rst_n returns %08h after %0d cycles, expected %08h of %s", value,
+                     waited, slot_gain_read[held_slot], slot_label(held_slot)));
+    else
+      note($sformatf("GAIN read first after reg_rst_n: %08h, kept from %s", value, slot_label(held_slot)));
+    wait_ready(t, SLOT_PERIOD);
+    check_slot_result(t, 1'b1);
+    strobe_now();
+
+    // rst_n alone in mid-slot, with a GAIN read raised inside the reset, which is served first after it
+    t = new_slot(c[1], 16);
+    write_register(ADDR_STROBE_COUNT, 32'd16);
+    write_set(c[1], 16);
+    commit();
+    offer(t);
+    wait_state(t, PROCESSING, 4000);
+    wait_cycles(300);
+    if (slot_state[t] != PROCESSING)
+      fail($sformatf("%s is no longer in processing at rst_n", slot_label(t)));
+    fork
+      core_reset(20);
+      begin
+        wait_cycles(5);
+        read_register(ADDR_GAIN, value);
+        if (rst_n == 1'b0)
+          fail("GAIN read completed inside the core reset");
+        if (value !== 32'h0)
+          fail($sformatf("GAIN read first after rst_n returns %08h, expected 0", value));
+        else
+          note("GAIN read first after rst_n: 00000000");
+      end
+    join
+
+    // GAIN stays 0 until the first slot after the core reset is ready
+    write_register(ADDR_CONTROL, 32'h1);
+    write_set(c[0], 0);
+    commit();
+    t = new_slot(c[0], 0);
+    offer(t);
+    wait_state(t, PROCESSING, 4000);
+    expect_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h0, "GAIN while the first slot after rst_n is processed");
+    wait_ready(t, SLOT_PERIOD);
+    check_slot_result(t, 1'b1);
+    strobe_now();
+    wait_chips(t, 64);
+    check_window(t, 64);
+  endtask
+
+  // Clock timing, measured so that a read can be placed on a chosen clk cycle a slot ahead
+  realtime clk_origin = 0;
+  longint  clk_origin_cycle = 0;
+  real     clk_period = 0.0;
+  realtime reg_origin = 0;
+
+  task automatic measure_clocks();
+    @(tick);
+    clk_origin = tick_time;
+    clk_origin_cycle = cycle;
+    wait_cycles(1000);
+    clk_period = (tick_time - clk_origin) / real'(cycle - clk_origin_cycle);
+    @(negedge reg_clk);
+    reg_origin = $realtime;
+    note($sformatf("clk period %.6f ns as simulated", clk_period));
+  endtask
+
+  // Number of the last clk cycle (falling edge) at or before time t
+  function automatic longint cycle_at(realtime t);
+    return clk_origin_cycle + longint'($floor((t - clk_origin) / clk_period));
+  endfunction
+
+  // Fraction of a clk period from the last rising edge to time t
+  function automatic real clk_phase(realtime t);
+    real x = (t - clk_origin) / clk_period - 0.5;
+    return x - $floor(x);
+  endfunction
+
+  // Offer slot s so that it becomes ready a fixed number of cycles after the request of a read of address.
+  // The slot's first word is placed on the cycle that makes its known processing time end at request - offset.
+  task automatic read_across_ready(int s, int cycles, int offset, logic [15:0] address, output logic [31:0] value);
+    realtime request_edge;
+    realtime earliest = $realtime + real'(cycles + 200) * clk_period;
+    longint  first;
+
+    // Find a reg_clk falling edge a slot ahead, 0.2 to 0.3 of a clk period after a rising edge of clk
+    request_edge = reg_origin + REG_PERIOD * $ceil((earliest - reg_origin) / REG_PERIOD);
+    while (clk_phase(request_edge) < 0.2 || clk_phase(request_edge) >= 0.3)
+      request_edge += REG_PERIOD;
+    first = cycle_at(request_edge) - offset - cycles;
+
+    // Offer the first word on cycle first
+    while (cycle < first - 1)
+      @(tick);
+    offer(s);
+    @(tick);
+    if (slot_first_word[s] != first)
+      fail($sformatf("bench fault: first word of %s on cycle %0d, planned %0d", slot_label(s), slot_first_word[s],
+                     first));
+
+    // Raise the request on that edge
+    #(request_edge - REG_PERIOD / 2.0 - $realtime);
+    read_register(address, value);
+  endtask
+
+  // A read moved cycle by cycle across the cycle in which a slot becomes ready. GAIN, STATUS and SLOT_CYCLES must each
+  // return either the old slot's value or the new one, whole, and all three must change between the same two offsets.
+  task automatic test_gain_sweep();
+    localparam int FIRST_OFFSET = -11;
+    localparam int OFFSETS = 8;
+
+    string       registers [3] = '{"GAIN", "STATUS", "SLOT_CYCLES"};
+    logic [15:0] addresses [3] = '{ADDR_GAIN, ADDR_STATUS, ADDR_SLOT_CYCLES};
+    int          c [2];
+    int          cycles [2];
+    int          change [3];
+    int          previous;
+    int          s;
+
+    // change holds the index of the first offset that reads the new value, OFFSETS if none does
+
+    load_case("eg_high", c[0]);
+    load_case("late_drop", c[1]);
+    bring_up();
+    measure_clocks();
+    write_register(ADDR_CONTROL, 32'h1);
+    strobes_on = 1'b1;
+
+    // Measure the processing time of both cases, from the first word to chip_slot_ready
+    previous = -1;
+    for (int n = 0; n < 2; n++) begin
+      write_set(c[n], strobe_count);
+      commit();
+      s = new_slot(c[n], strobe_count);
+      offer(s);
+      wait_ready(s, SLOT_PERIOD);
+      check_slot_result(s, 1'b1);
+      cycles[n] = int'(slot_ready_cycle[s] - slot_first_word[s]);
+      note($sformatf("%s: %0d cycles from the first word to ready", case_name[c[n]], cycles[n]));
+      strobe_now();
+      previous = s;
+    end
+
+    foreach (registers[r]) begin
+      int outcome [OFFSETS];
+
+      change[r] = OFFSETS;
+      for (int i = 0; i < OFFSETS; i++) begin
+        int          offset = FIRST_OFFSET + i;
+        int          n = i % 2;
+        int          number = strobe_count;
+        logic [31:0] value;
+        logic [31:0] old_value;
+        logic [31:0] new_value;
+        logic [31:0] mask;
+        int          taken = intakes;
+
+        write_set(c[n], number);
+        commit();
+        s = new_slot(c[n], number);
+        wait_intakes(taken + 1, 1000);
+        read_across_ready(s, cycles[n], offset, addresses[r], value);
+
+        // Old and new value of the register under its mask
+        case (r)
+          0: begin
+            mask = 32'hFFFF_FFFF;
+            old_value = slot_gain(previous);
+            new_value = slot_gain(s);
+          end
+          1: begin
+            mask = 32'h00FF_FF00 | 32'(1 << BUSY);
+            old_value = {8'h0, 8'(slot_number[previous]), slot_drop_mask(previous), 8'(1 << BUSY)};
+            new_value = {8'h0, 8'(slot_number[s]), slot_drop_mask(s), 8'h0};
+          end
+          default: begin
+            mask = 32'hFFFF_FFFF;
+            old_value = 32'(slot_ready_cycle[previous] - slot_first_word[previous]);
+            new_value = 32'(cycles[n]);
+          end
+        endcase
+
+        wait_ready(s, SLOT_PERIOD);
+        if (slot_ready_cycle[s] != slot_first_word[s] + cycles[n])
+          fail($sformatf("bench fault: %s ready after %0d cycles, not %0d", slot_label(s),
+                         slot_ready_cycle[s] - slot_first_word[s], cycles[n]));
+        if ((value & mask) === (old_value & mask)) begin
+          outcome[i] = 0;
+        end else if ((value & mask) === (new_value & mask)) begin
+          outcome[i] = 1;
+        end else begin
+          outcome[i] = -1;
+          fail($sformatf("%s read %0d cycles from ready returns %08h, neither the old %08h nor the new %08h",
+                         registers[r], offset, value & mask, old_value & mask, new_value & mask));
+        end
+        note($sformatf("%s requested %0d cycles from ready (number %0d to %0d): %08h, the %s value", registers[r],
+                       offset, slot_number[previous], slot_number[s], value,
+                       outcome[i] == 1 ? "new" : outcome[i] == 0 ? "old" : "wrong"));
+        if (i > 0 && outcome[i] == 0 && outcome[i - 1] == 1)
+          fail($sformatf("%s returns the old value at offset %0d after the new one at %0d", registers[r], offset,
+                         offset - 1));
+        if (outcome[i] == 1 && change[r] == OFFSETS)
+          change[r] = i;
+
+        check_gain(s);
+        strobe_now();
+        previous = s;
+      end
+
+      if (outcome[0] != 0 || outcome[OFFSETS - 1] != 1)
+        fail($sformatf("the %s reads did not cross the cycle of the change", registers[r]));
+      else
+        note($sformatf("%s: old value up to offset %0d, new value from %0d", registers[r],
+                       FIRST_OFFSET + change[r] - 1, FIRST_OFFSET + change[r]));
+    end
+
+    if (change[0] != change[1] || change[0] != change[2])
+      fail($sformatf("GAIN changes at offset %0d, STATUS at %0d and SLOT_CYCLES at %0d", FIRST_OFFSET + change[0],
+                     FIRST_OFFSET + change[1], FIRST_OFFSET + change[2]));
+    else
+      note("GAIN, STATUS and SLOT_CYCLES change between the same two cycles");
+    wait_chips(previous, 64);
+    check_window(previous, 64);
+  endtask
+
   // Watchdog of six slot periods for the workload, seven for the range run and five for the rest
   initial begin
     string name;
@@ -1956,17 +2356,19 @@
     end
     note($sformatf("clk period %.6f ns", period_ns));
     case (test_name)
-      "workload": test_workload();
-      "idle":     test_idle();
-      "resets":   test_resets();
-      "underrun": test_underrun();
-      "frame":    test_frame();
-      "users":    test_users();
-      "drop":     test_drop();
-      "power":    test_power();
-      "range":    test_range();
-      "regs":     test_regs();
-      default:    fail({"unknown test ", test_name});
+      "workload":   test_workload();
+      "idle":       test_idle();
+      "resets":     test_resets();
+      "underrun":   test_underrun();
+      "frame":      test_frame();
+      "users":      test_users();
+      "drop":       test_drop();
+      "power":      test_power();
+      "range":      test_range();
+      "regs":       test_regs();
+      "gain":       test_gain();
+      "gain_sweep": test_gain_sweep();
+      default:      fail({"unknown test ", test_name});
     endcase
     wait_cycles(100);
     finish_bench();
