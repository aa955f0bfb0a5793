--- a/tb/jtp_tb.sv
+++ b/tb/jtp_tb.sv
@@ -27,8 +27,12 @@
   localparam int PENDING  = 5;
   localparam int BUSY     = 6;
   localparam int SAT      = 7;
+  localparam int STATUS_LOST = 24;
   localparam logic [31:0] STICKY   = 32'h0000_009F;
 
+  // INFO.REVISION of this release
+  localparam logic [3:0] REVISION = 4'd1;
+
   // Air interface
   localparam int CHIPS        = 864;
   localparam int CHIP_PERIOD  = 80;
@@ -164,10 +168,10 @@
       $error("%0d errors in run %s", errors, test_name);
 
   // Test vectors
-  // The inputs and the model's expected results are read from the folder that make eco1-sources fills.
+  // The inputs and the model's expected results are read from the folder that make eco3-sources fills.
   localparam int    MAX_CASES = 6;
   localparam int    RESULTS = 6;
-  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
+  localparam string CASE_FOLDER = "build/eco3/src/tests/cases/";
 
   string        case_name [MAX_CASES];
   int           case_count = 0;
@@ -251,7 +255,7 @@
   endfunction
 
   // Slots as the bench schedules them
-  localparam int MAX_SLOTS = 40;
+  localparam int MAX_SLOTS = 80;
 
   int     slot_count = 0;
   int     slot_case [MAX_SLOTS];
@@ -697,6 +701,7 @@
   // Register port monitor
   bit req_at_edge = 1'b0;
   bit ack_previous = 1'b0;
+  int port_acks = 0;
 
   always @(posedge reg_clk)
     req_at_edge = reg_req;
@@ -714,6 +719,8 @@
       if (reg_ack && !ack_previous && core_low_cycles > 16)
         fail("reg_ack rose while the core is held in reset");
     end
+    if (reg_ack && !ack_previous)
+      port_acks++;
     ack_previous = reg_ack;
   end
 
@@ -763,6 +770,8 @@
     reg_req = 1'b0;
     if (!reg_ack)
       fail($sformatf("no reg_ack for the %s of %03h", kind, host_address));
+    else if (host_write && reg_rdata != '0)
+      fail($sformatf("the write of %03h is acknowledged with data %h", host_address, reg_rdata));
     else if (waited > 8 && clean && resets == core_resets && rst_n)
       fail($sformatf("reg_ack for the %s of %03h came %0d reg_clk cycles after reg_req", kind, host_address, waited));
 
@@ -931,6 +940,17 @@
       fail($sformatf("slot strobe %0d not issued", count));
   endtask
 
+  // STATUS.LOST scoreboard, with the rules of GainWatch in the model. A test calls lost_cycle once for each clk cycle
+  // that holds an event, in the order that the core sees them.
+  bit lost_model = 1'b0;
+  bit unread_model = 1'b0;
+
+  function automatic void lost_cycle(bit ready, bit read, bit clear);
+    bit set = ready && unread_model && !read;
+    unread_model = ready || (unread_model && !read);
+    lost_model = set || (lost_model && !clear);
+  endfunction
+
   // Resets
   longint release_cycle = 0;
 
@@ -952,6 +972,8 @@
     stream_open = '{1'b0, 1'b0};
     stream_closed = '{1'b0, 1'b0};
     ready_grace = 3;
+    lost_model = 1'b0;
+    unread_model = 1'b0;
     note($sformatf("rst_n asserted for %0d cycles", length));
     repeat (length) @(posedge clk);
     #1;
@@ -1001,9 +1023,10 @@
     logic [31:0] value;
     read_register(ADDR_INFO, value);
     lanes = int'(value[3:0]);
-    if (value[31:16] != 16'h4A54 || value[15:4] != 12'h0 || lanes < 2 || lanes > 3)
+    if (value[31:16] != 16'h4A54 || value[15:12] != 4'h0 || value[11:8] != REVISION || value[7:4] != 4'h0 ||
+        lanes < 2 || lanes > 3)
       fail($sformatf("INFO reads %h", value));
-    note($sformatf("INFO %h, %0d lanes", value, lanes));
+    note($sformatf("INFO %h, %0d lanes, revision %0d", value, lanes, value[11:8]));
   endtask
 
   // GAIN of a slot, read any time before the next slot becomes ready
@@ -2184,9 +2207,10 @@
     return x - $floor(x);
   endfunction
 
-  // Offer slot s so that it becomes ready a fixed number of cycles after the request of a read of address.
+  // Offer slot s so that it becomes ready a fixed number of cycles after the request of an access to address.
   // The slot's first word is placed on the cycle that makes its known processing time end at request - offset.
-  task automatic read_across_ready(int s, int cycles, int offset, logic [15:0] address, output logic [31:0] value);
+  task automatic access_across_ready(int s, int cycles, int offset, bit write, logic [15:0] address,
+                                     logic [31:0] wdata, output logic [31:0] value);
     realtime request_edge;
     realtime earliest = $realtime + real'(cycles + 200) * clk_period;
     longint  first;
@@ -2208,7 +2232,11 @@
 
     // Raise the request on that edge
     #(request_edge - REG_PERIOD / 2.0 - $realtime);
-    read_register(address, value);
+    register_access(write, address, wdata, value);
+  endtask
+
+  task automatic read_across_ready(int s, int cycles, int offset, logic [15:0] address, output logic [31:0] value);
+    access_across_ready(s, cycles, offset, 1'b0, address, 32'h0, value);
   endtask
 
   // A read moved cycle by cycle across the cycle in which a slot becomes ready. GAIN, STATUS and SLOT_CYCLES must each
@@ -2331,6 +2359,299 @@
     check_window(previous, 64);
   endtask
 
+  // Compare STATUS.LOST with the scoreboard
+  task automatic check_lost(string what);
+    logic [31:0] value;
+    read_register(ADDR_STATUS, value);
+    if (value[STATUS_LOST] !== lost_model)
+      fail($sformatf("%s: STATUS.LOST %0d, expected %0d (STATUS %h)", what, value[STATUS_LOST], lost_model, value));
+    else
+      note($sformatf("%s: STATUS.LOST %0d", what, value[STATUS_LOST]));
+  endtask
+
+  task automatic clear_lost();
+    write_register(ADDR_STATUS, 32'(1 << STATUS_LOST));
+    lost_cycle(1'b0, 1'b0, 1'b1);
+  endtask
+
+  task automatic read_gain(int s);
+    check_gain(s);
+    lost_cycle(1'b0, 1'b1, 1'b0);
+  endtask
+
+  // Commit a slot under the number of the next strobe and offer its words
+  task automatic start_slot(int c, output int s);
+    int number = strobe_count;
+    write_set(c, number);
+    commit();
+    s = new_slot(c, number);
+    offer(s);
+  endtask
+
+  // Book the ready cycle of slot s and put it on air, which frees a bank for the next slot
+  task automatic finish_slot(int s);
+    wait_ready(s, SLOT_PERIOD);
+    lost_cycle(1'b1, 1'b0, 1'b0);
+    strobe_now();
+  endtask
+
+  // Slot that is late at its strobe and is discarded when its processing ends
+  task automatic discard_slot(int c, output int s);
+    start_slot(c, s);
+    wait_state(s, PROCESSING, 4000);
+    strobe_now();
+    if (slot_state[s] != LATE)
+      fail($sformatf("bench fault: %s is not late at its strobe", slot_label(s)));
+    wait_status(32'(1 << DISCARD), 32'(1 << DISCARD), SLOT_PERIOD, "discard of the late slot");
+    slot_state[s] = DISCARDED;
+    lost_cycle(1'b1, 1'b0, 1'b0);
+    expect_status(32'h00FF_0000, 32'(slot_number[s]) << 16, "SLOT_NUMBER of the discarded slot");
+    note($sformatf("%s discarded", slot_label(s)));
+  endtask
+
+  // GAIN reads, STATUS writes and both resets against the slots that become ready
+  // The checks run after another test in the same run, from a core reset in mid-traffic
+  task automatic test_lost(bit first);
+    localparam int FIRST_OFFSET = -10;
+    localparam int OFFSETS = 6;
+
+    int          c [2];
+    int          cycles [2];
+    int          s;
+    int          previous;
+    int          ready_offset;
+    int          ready_reads = 0;
+    int          ready_clears = 0;
+    int          outcome [OFFSETS];
+    int          acks;
+    int          waited;
+    logic [31:0] value;
+
+    load_case("one_user", c[0]);
+    load_case("eg_high", c[1]);
+    if (first) begin
+      bring_up();
+      measure_clocks();
+    end else begin
+      core_reset(20);
+    end
+    read_lanes();
+    write_register(ADDR_CONTROL, 32'h1);
+    strobes_on = 1'b1;
+
+    // Run two slots with no GAIN read between, the first after the core reset
+    for (int n = 0; n < 2; n++) begin
+      start_slot(c[n], s);
+      finish_slot(s);
+      cycles[n] = int'(slot_ready_cycle[s] - slot_first_word[s]);
+      note($sformatf("%s: %0d cycles from the first word to ready", case_name[c[n]], cycles[n]));
+      check_lost(n == 0 ? "first slot after the core reset" : "second slot with no GAIN read between");
+    end
+    if (!lost_model)
+      fail("bench fault: the scoreboard expects no LOST after two unread slots");
+
+    // Check that writes and the next read return no LOST or REVISION bit
+    write_register(ADDR_THRESHOLD, 32'h0);
+    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "read after a STATUS read with LOST set");
+    read_lanes();
+    write_register(ADDR_THRESHOLD, 32'h0);
+    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1, "read after an INFO read");
+
+    // Clear LOST, which takes a written 1
+    write_register(ADDR_STATUS, ~32'(1 << STATUS_LOST));
+    check_lost("after writing 0 to LOST and 1 to every other bit");
+    clear_lost();
+    check_lost("after writing 1 to LOST");
+
+    // Read GAIN between two slots
+    read_gain(s);
+    start_slot(c[0], s);
+    finish_slot(s);
+    check_lost("GAIN read between two slots");
+
+    // Move a GAIN read cycle by cycle across the cycle in which a slot becomes ready. The last offset that returns
+    // the old GAIN is the ready cycle itself, and that read counts for the old slot and leaves the new one unread.
+    ready_offset = FIRST_OFFSET + OFFSETS / 2;
+    for (int i = 0; i < OFFSETS; i++) begin
+      int offset = FIRST_OFFSET + i;
+      int n = i % 2;
+      int taken = intakes;
+
+      previous = s;
+      write_set(c[n], strobe_count);
+      commit();
+      s = new_slot(c[n], strobe_count);
+      wait_intakes(taken + 1, 1000);
+      access_across_ready(s, cycles[n], offset, 1'b0, ADDR_GAIN, 32'h0, value);
+      wait_ready(s, SLOT_PERIOD);
+      if (slot_ready_cycle[s] != slot_first_word[s] + cycles[n])
+        fail($sformatf("bench fault: %s ready after %0d cycles, not %0d", slot_label(s),
+                       slot_ready_cycle[s] - slot_first_word[s], cycles[n]));
+
+      if (value === slot_gain(previous)) begin
+        outcome[i] = 0;
+        lost_cycle(1'b1, 1'b1, 1'b0);
+      end else if (value === slot_gain(s)) begin
+        outcome[i] = 1;
+        lost_cycle(1'b1, 1'b0, 1'b0);
+        lost_cycle(1'b0, 1'b1, 1'b0);
+      end else begin
+        outcome[i] = -1;
+        lost_cycle(1'b1, 1'b0, 1'b0);
+        fail($sformatf("GAIN read %0d cycles from ready returns %08h, neither %08h of %s nor %08h of %s", offset, value,
+                       slot_gain(previous), slot_label(previous), slot_gain(s), slot_label(s)));
+      end
+      note($sformatf("GAIN requested %0d cycles from ready (number %0d to %0d): %08h, the %s slot's", offset,
+                     slot_number[previous], slot_number[s], value, outcome[i] == 1 ? "new" : "old"));
+      if (i > 0 && outcome[i] == 1 && outcome[i - 1] == 0) begin
+        ready_offset = offset - 1;
+        ready_reads++;
+        note($sformatf("the read at offset %0d was performed in the ready cycle: it returned the old GAIN and left the new slot unread",
+                       ready_offset));
+      end
+      if (i > 0 && outcome[i] == 0 && outcome[i - 1] == 1)
+        fail($sformatf("GAIN returns the old slot at offset %0d after the new one at %0d", offset, offset - 1));
+      check_lost($sformatf("GAIN read at offset %0d", offset));
+      if (lost_model)
+        clear_lost();
+      strobe_now();
+    end
+    if (outcome[0] != 0 || outcome[OFFSETS - 1] != 1)
+      fail("the GAIN reads did not cross the ready cycle");
+
+    // Move a LOST clear across the ready cycle. Before it the set follows the clear, in it the set wins, and after it
+    // the clear acts. The slot before each one is left unread.
+    start_slot(c[0], s);
+    finish_slot(s);
+    for (int i = -1; i <= 1; i++) begin
+      int    offset = ready_offset + i;
+      int    n = (i + 1) % 2;
+      int    taken = intakes;
+      string side;
+
+      write_set(c[n], strobe_count);
+      commit();
+      s = new_slot(c[n], strobe_count);
+      wait_intakes(taken + 1, 1000);
+      access_across_ready(s, cycles[n], offset, 1'b1, ADDR_STATUS, 32'(1 << STATUS_LOST), value);
+      wait_ready(s, SLOT_PERIOD);
+      if (i < 0) begin
+        side = "before";
+        lost_cycle(1'b0, 1'b0, 1'b1);
+        lost_cycle(1'b1, 1'b0, 1'b0);
+      end else if (i == 0) begin
+        side = "in";
+        lost_cycle(1'b1, 1'b0, 1'b1);
+        ready_clears++;
+      end else begin
+        side = "after";
+        lost_cycle(1'b1, 1'b0, 1'b0);
+        lost_cycle(1'b0, 1'b0, 1'b1);
+      end
+      check_lost($sformatf("LOST cleared at offset %0d, %s the ready cycle", offset, side));
+      strobe_now();
+    end
+
+    // Discard two late slots, which are processed, replace GAIN and count like any other slot
+    read_gain(s);
+    discard_slot(c[0], s);
+    check_lost("discarded slot, the GAIN before it read");
+    read_gain(s);
+    clear_status();
+    discard_slot(c[1], s);
+    check_lost("second discarded slot, the GAIN before it read");
+    clear_status();
+    start_slot(c[0], s);
+    finish_slot(s);
+    check_lost("slot after a discarded slot whose GAIN was not read");
+
+    // Assert rst_n alone in mid-slot, with LOST set and GAIN unread, and raise a STATUS read inside the reset
+    start_slot(c[1], s);
+    wait_state(s, PROCESSING, 4000);
+    fork
+      core_reset(20);
+      begin
+        wait_cycles(5);
+        read_register(ADDR_STATUS, value);
+        if (rst_n == 1'b0)
+          fail("STATUS read completed inside the core reset");
+        if (value !== 32'h0)
+          fail($sformatf("STATUS read first after rst_n returns %08h, expected 0", value));
+        else
+          note("STATUS read first after rst_n: 00000000");
+      end
+    join
+    write_register(ADDR_CONTROL, 32'h1);
+    for (int n = 0; n < 2; n++) begin
+      start_slot(c[n], s);
+      finish_slot(s);
+      check_lost(n == 0 ? "first slot after rst_n" : "second slot after rst_n with no GAIN read between");
+    end
+
+    // Assert reg_rst_n alone in mid-slot, with LOST set and GAIN unread, and hold a STATUS read through it
+    start_slot(c[0], s);
+    wait_state(s, PROCESSING, 4000);
+    @(negedge reg_clk);
+    reg_write = 1'b0;
+    reg_addr = ADDR_STATUS;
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
+    if (waited >= 12 || value[STATUS_LOST] !== lost_model)
+      fail($sformatf("STATUS read first after reg_rst_n returns %08h after %0d cycles, LOST expected %0d", value, waited,
+                     lost_model));
+    else
+      note($sformatf("STATUS read first after reg_rst_n: %08h, LOST kept", value));
+    clear_lost();
+    if (slot_state[s] != PROCESSING)
+      fail($sformatf("bench fault: %s left processing before LOST was cleared", slot_label(s)));
+    finish_slot(s);
+    check_lost("slot after reg_rst_n, the GAIN before it unread");
+
+    // Cut off the acknowledge of a GAIN read by reg_rst_n. The core performs the read within one reg_clk period of the
+    // request and reg_ack cannot rise before the third, so a reset in the second cuts off a read that counts.
+    clear_lost();
+    previous = s;
+    start_slot(c[1], s);
+    wait_state(s, PROCESSING, 4000);
+    acks = port_acks;
+    @(negedge reg_clk);
+    reg_write = 1'b0;
+    reg_addr = ADDR_GAIN;
+    reg_req = 1'b1;
+    repeat (2) @(posedge reg_clk);
+    host_reset(3);
+    if (port_acks != acks)
+      fail("bench fault: the GAIN read was acknowledged before reg_rst_n");
+    else
+      note($sformatf("GAIN read of %s cut off by reg_rst_n before its acknowledge", slot_label(previous)));
+    lost_cycle(1'b0, 1'b1, 1'b0);
+    check_lost("first access after reg_rst_n");
+    finish_slot(s);
+    check_lost("slot after a GAIN read cut off by reg_rst_n");
+    read_gain(s);
+    note($sformatf("GAIN slot number %0d against %0d, the last slot recorded before reg_rst_n", slot_gain_read[s][31:24],
+                   slot_number[previous]));
+
+    // Report the ready-cycle coverage
+    note($sformatf("GAIN reads performed in a ready cycle: %0d, LOST clears in a set cycle: %0d", ready_reads,
+                   ready_clears));
+    if (ready_reads == 0)
+      fail("no GAIN read was performed in the cycle a slot became ready");
+    if (ready_clears == 0)
+      fail("no LOST clear met a set");
+    wait_chips(s, 64);
+    check_window(s, 64);
+  endtask
+
   // Watchdog of six slot periods for the workload, seven for the range run and five for the rest
   initial begin
     string name;
@@ -2367,7 +2688,10 @@
       "range":      test_range();
       "regs":       test_regs();
       "gain":       test_gain();
-      "gain_sweep": test_gain_sweep();
+      "gain_sweep": begin
+        test_gain_sweep();
+        test_lost(1'b0);
+      end
       default:      fail({"unknown test ", test_name});
     endcase
     wait_cycles(100);
