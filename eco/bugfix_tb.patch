--- a/tb/jtp_tb.sv
+++ b/tb/jtp_tb.sv
@@ -954,10 +954,8 @@
   // Resets
   longint release_cycle = 0;
 
-  task automatic core_reset(int length);
-    @(posedge clk);
-    #1;
-    rst_n = 1'b0;
+  // Forget every slot and the core's state, in the time step that rst_n asserts
+  function automatic void forget_core_state();
     core_resets++;
     for (int s = 0; s < slot_count; s++)
       if (slot_state[s] >= OFFERED && slot_state[s] <= AIR)
@@ -974,6 +972,13 @@
     ready_grace = 3;
     lost_model = 1'b0;
     unread_model = 1'b0;
+  endfunction
+
+  task automatic core_reset(int length);
+    @(posedge clk);
+    #1;
+    rst_n = 1'b0;
+    forget_core_state();
     note($sformatf("rst_n asserted for %0d cycles", length));
     repeat (length) @(posedge clk);
     #1;
@@ -2652,6 +2657,577 @@
     check_window(s, 64);
   endtask
 
+  // Passed slots, at diff 128 and 127 against STROBE_COUNT
+  task automatic test_passed();
+    int          one;
+    int          s;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    load_case("one_user", one);
+    bring_up();
+
+    // Ready at diff 128, the first diff that has passed
+    write_register(ADDR_STROBE_COUNT, 32'hAE);
+    clear_status();
+    write_register(ADDR_CONTROL, 32'h1);
+    write_set(one, 'h2E);
+    commit();
+    s = new_slot(one, 'h2E);
+    offer(s);
+    wait_status(32'h00FF_0040, 32'h002E_0000, SLOT_PERIOD, "processing of slot 46");
+    wait_cycles(200);
+    expected = {8'h00, 8'h2E, slot_drop_mask(s), 8'(1 << DISCARD | 1 << TAKEN)};
+    read_register(ADDR_STATUS, value);
+    if (value !== expected)
+      fail($sformatf("%s ready at diff 128 was kept: STATUS %08h, expected %08h with DISCARD", slot_label(s), value,
+                     expected));
+    else
+      note($sformatf("%s ready at diff 128 discarded at once: STATUS %08h", slot_label(s), value));
+    slot_state[s] = DISCARDED;
+
+    // Ready at diff 127, which waits and goes on air once STROBE_COUNT reaches it
+    core_reset(20);
+    write_register(ADDR_STROBE_COUNT, 32'hAE);
+    clear_status();
+    write_register(ADDR_CONTROL, 32'h1);
+    write_set(one, 'h2D);
+    commit();
+    s = new_slot(one, 'h2D);
+    offer(s);
+    wait_status(32'h00FF_0040, 32'h002D_0000, SLOT_PERIOD, "processing of slot 45");
+    wait_cycles(200);
+    expected = {8'h00, 8'h2D, slot_drop_mask(s), 8'(1 << TAKEN)};
+    read_register(ADDR_STATUS, value);
+    if (value !== expected)
+      fail($sformatf("%s ready at diff 127 was discarded: STATUS %08h, expected %08h", slot_label(s), value, expected));
+    else
+      note($sformatf("%s ready at diff 127 waits: STATUS %08h", slot_label(s), value));
+    write_register(ADDR_STROBE_COUNT, 32'h2D);
+    wait_ready(s, 200);
+    strobes_on = 1'b1;
+    strobe_now();
+    wait_chips(s, 64);
+    check_window(s, 64);
+
+    // A STROBE_COUNT write that leaves a waiting slot at diff 128, then a strobe that would bring it to 127
+    strobes_on = 1'b0;
+    core_reset(20);
+    write_register(ADDR_STROBE_COUNT, 32'h10);
+    clear_status();
+    write_register(ADDR_CONTROL, 32'h1);
+    write_set(one, 'h13);
+    commit();
+    s = new_slot(one, 'h13);
+    offer(s);
+    wait_status(32'h00FF_0040, 32'h0013_0000, SLOT_PERIOD, "processing of slot 19");
+    expect_status(32'(1 << DISCARD), 32'h0, "slot 19 waiting at diff 3");
+    clear_status();
+    write_register(ADDR_STROBE_COUNT, 32'h93);
+    strobe_now();
+    expected = {8'h00, 8'h13, slot_drop_mask(s), 8'(1 << DISCARD | 1 << UNDERRUN)};
+    read_register(ADDR_STATUS, value);
+    if (value !== expected)
+      fail($sformatf("%s at diff 128 after a STROBE_COUNT write was kept: STATUS %08h, expected %08h", slot_label(s),
+                     value, expected));
+    else
+      note($sformatf("%s at diff 128 after a STROBE_COUNT write discarded: STATUS %08h", slot_label(s), value));
+
+    // Check that the slot is gone by writing its own number back
+    write_register(ADDR_STROBE_COUNT, 32'h13);
+    wait_cycles(20);
+    if (chip_slot_ready || slot_state[s] == READY)
+      fail($sformatf("%s still held: chip_slot_ready rose with STROBE_COUNT back at its number", slot_label(s)));
+    slot_state[s] = DISCARDED;
+
+    // The same with diff 127, which must wait and go on air
+    core_reset(20);
+    write_register(ADDR_STROBE_COUNT, 32'h1D);
+    clear_status();
+    write_register(ADDR_CONTROL, 32'h1);
+    write_set(one, 'h20);
+    commit();
+    s = new_slot(one, 'h20);
+    offer(s);
+    wait_status(32'h00FF_0040, 32'h0020_0000, SLOT_PERIOD, "processing of slot 32");
+    clear_status();
+    write_register(ADDR_STROBE_COUNT, 32'hA1);
+    strobe_now();
+    expected = {8'h00, 8'h20, slot_drop_mask(s), 8'(1 << UNDERRUN)};
+    read_register(ADDR_STATUS, value);
+    if (value !== expected)
+      fail($sformatf("%s at diff 127 after a STROBE_COUNT write was discarded: STATUS %08h, expected %08h",
+                     slot_label(s), value, expected));
+    else
+      note($sformatf("%s at diff 127 after a STROBE_COUNT write waits: STATUS %08h", slot_label(s), value));
+    write_register(ADDR_STROBE_COUNT, 32'h20);
+    wait_ready(s, 200);
+    strobes_on = 1'b1;
+    strobe_now();
+    wait_chips(s, 64);
+    check_window(s, 64);
+  endtask
+
+  // Read latency and processing time, measured at the register port alone
+  localparam int READY_FIRST_OFFSET = -11;
+  localparam int READY_OFFSETS = 9;
+
+  int read_latency = 0;
+  int sweep_slot_cycles [READY_OFFSETS];
+
+  // Request edge at least lead cycles ahead, 0.2 to 0.3 of a clk period after a rising edge of clk
+  function automatic realtime placed_request_edge(int lead);
+    realtime earliest = $realtime + real'(lead) * clk_period;
+    realtime request_edge = reg_origin + REG_PERIOD * $ceil((earliest - reg_origin) / REG_PERIOD);
+
+    while (clk_phase(request_edge) < 0.2 || clk_phase(request_edge) >= 0.3)
+      request_edge += REG_PERIOD;
+    return request_edge;
+  endfunction
+
+  // Move a timed slot strobe across a STROBE_COUNT read. The read returns the new count only when the strobe comes
+  // at least one cycle before the cycle in which the read is performed, so the last such strobe gives the latency
+  // from the request edge to that cycle.
+  task automatic measure_read_latency();
+    int last_new = -1;
+    int outcome [2:10];
+
+    strobes_on = 1'b0;
+    for (int offset = 2; offset <= 10; offset++) begin
+      realtime     request_edge;
+      longint      request_cycle;
+      logic [31:0] value;
+      int          count = strobe_count;
+
+      wait_cycles(CHIP_PERIOD + 4);
+      request_edge = placed_request_edge(20);
+      request_cycle = cycle_at(request_edge);
+      strobe_at = request_cycle + offset;
+      #(request_edge - REG_PERIOD / 2.0 - $realtime);
+      read_register(ADDR_STROBE_COUNT, value);
+      while (strobe_at >= 0)
+        @(tick);
+
+      if (value[7:0] == 8'(count + 1)) begin
+        outcome[offset] = 1;
+        last_new = offset;
+      end else if (value[7:0] == 8'(count)) begin
+        outcome[offset] = 0;
+      end else begin
+        outcome[offset] = -1;
+        fail($sformatf("STROBE_COUNT reads %0d across the strobe of %0d", value[7:0], count));
+      end
+      note($sformatf("strobe %0d cycles after the request edge: STROBE_COUNT read returns the %s count", offset,
+                     outcome[offset] == 1 ? "new" : "old"));
+      if (offset > 2 && outcome[offset] == 1 && outcome[offset - 1] == 0)
+        fail($sformatf("STROBE_COUNT read returns the new count at strobe offset %0d after the old at %0d", offset,
+                       offset - 1));
+    end
+    if (outcome[2] != 1 || outcome[10] != 0)
+      fail("the STROBE_COUNT reads did not cross the strobe");
+    read_latency = last_new + 1;
+    note($sformatf("a placed read is performed %0d cycles after its request edge", read_latency));
+    clear_status();
+  endtask
+
+  // Move a STATUS read across the cycle in which a slot of case c becomes ready, with the slot's first estimate word
+  // placed by access_across_ready. The first offset that returns the new slot gives the cycles from the first word
+  // to the ready cycle, with no use of chip_slot_ready. Each slot's SLOT_CYCLES is kept for the caller.
+  task automatic measure_ready_time(int c, output int ready_time);
+    int          outcome [READY_OFFSETS];
+    int          change = READY_OFFSETS;
+    int          guess;
+    int          previous;
+    int          s;
+    logic [31:0] mask = 32'h00FF_0000 | 32'(1 << BUSY);
+
+    // Rough processing time from chip_slot_ready, which only centres the sweep
+    write_set(c, strobe_count);
+    commit();
+    s = new_slot(c, strobe_count);
+    offer(s);
+    wait_ready(s, SLOT_PERIOD);
+    guess = int'(slot_ready_cycle[s] - slot_first_word[s]);
+    strobe_now();
+    previous = s;
+
+    for (int i = 0; i < READY_OFFSETS; i++) begin
+      int          offset = READY_FIRST_OFFSET + i;
+      int          taken = intakes;
+      logic [31:0] value;
+      logic [31:0] old_value;
+      logic [31:0] new_value;
+
+      write_set(c, strobe_count);
+      commit();
+      s = new_slot(c, strobe_count);
+      wait_intakes(taken + 1, 1000);
+      read_across_ready(s, guess, offset, ADDR_STATUS, value);
+      old_value = {8'h0, 8'(slot_number[previous]), 8'h0, 8'(1 << BUSY)};
+      new_value = {8'h0, 8'(slot_number[s]), 8'h0, 8'h0};
+      if ((value & mask) === old_value) begin
+        outcome[i] = 0;
+      end else if ((value & mask) === new_value) begin
+        outcome[i] = 1;
+        if (change == READY_OFFSETS)
+          change = i;
+      end else begin
+        outcome[i] = -1;
+        fail($sformatf("STATUS read at offset %0d returns %08h, neither slot %0d processing nor slot %0d ready", offset,
+                       value, slot_number[previous], slot_number[s]));
+      end
+      note($sformatf("STATUS requested at offset %0d from the planned first word: %08h, the %s slot", offset, value,
+                     outcome[i] == 1 ? "new" : "old"));
+      if (i > 0 && outcome[i] == 0 && outcome[i - 1] == 1)
+        fail($sformatf("STATUS returns the old slot at offset %0d after the new one at %0d", offset, offset - 1));
+
+      wait_ready(s, SLOT_PERIOD);
+      read_register(ADDR_SLOT_CYCLES, value);
+      sweep_slot_cycles[i] = int'(value);
+      strobe_now();
+      previous = s;
+    end
+
+    if (outcome[0] != 0 || outcome[READY_OFFSETS - 1] != 1) begin
+      fail("the STATUS reads did not cross the ready cycle");
+      ready_time = guess;
+    end else begin
+      ready_time = READY_FIRST_OFFSET + change + guess + read_latency - 1;
+      note($sformatf("%s: ready %0d cycles after the cycle of its first estimate word (chip_slot_ready rose after %0d)",
+                     case_name[c], ready_time, guess));
+    end
+  endtask
+
+  // SLOT_CYCLES against the cycles from the first estimate transfer to the ready cycle, both counted
+  task automatic test_slot_cycles();
+    int one;
+    int ready_time;
+    int wrong = 0;
+
+    load_case("one_user", one);
+    bring_up();
+    measure_clocks();
+    write_register(ADDR_CONTROL, 32'h1);
+    measure_read_latency();
+    strobes_on = 1'b1;
+    measure_ready_time(one, ready_time);
+
+    for (int i = 0; i < READY_OFFSETS; i++)
+      if (sweep_slot_cycles[i] != ready_time + 1) begin
+        if (wrong == 0)
+          fail($sformatf("SLOT_CYCLES %0d, expected %0d for the first estimate word in cycle A and ready in A + %0d",
+                         sweep_slot_cycles[i], ready_time + 1, ready_time));
+        wrong++;
+      end
+    if (wrong != 0)
+      fail($sformatf("SLOT_CYCLES wrong for %0d of %0d slots", wrong, READY_OFFSETS));
+    else
+      note($sformatf("SLOT_CYCLES %0d for all %0d slots", ready_time + 1, READY_OFFSETS));
+    wait_chips(slot_count - 1, 64);
+    check_window(slot_count - 1, 64);
+  endtask
+
+  // Slot strobes in the first and second cycle after the ready cycle
+  task automatic test_strobe_ready();
+    int one;
+    int ready_time;
+
+    load_case("one_user", one);
+    bring_up();
+    measure_clocks();
+    write_register(ADDR_CONTROL, 32'h1);
+    measure_read_latency();
+    strobes_on = 1'b1;
+    measure_ready_time(one, ready_time);
+
+    for (int delay = 1; delay <= 2; delay++) begin
+      int     s;
+      int     taken = intakes;
+      longint first;
+      longint ready;
+
+      clear_status();
+      write_set(one, strobe_count);
+      commit();
+      s = new_slot(one, strobe_count);
+      wait_intakes(taken + 1, 1000);
+
+      // Place the first word and the strobe, with the chip strobes paused to keep the strobe's 80-cycle distance
+      strobes_on = 1'b0;
+      first = cycle + 40;
+      while (cycle < first - 1)
+        @(tick);
+      offer(s);
+      @(tick);
+      if (slot_first_word[s] != first)
+        fail($sformatf("bench fault: first word of %s on cycle %0d, planned %0d", slot_label(s), slot_first_word[s],
+                       first));
+      ready = first + ready_time;
+      strobe_at = ready + delay;
+      must_air = 1'b1;
+      note($sformatf("%s: strobe planned in cycle R + %0d, R being its ready cycle", slot_label(s), delay));
+
+      while (cycle < ready)
+        @(tick);
+      if (chip_slot_ready)
+        fail($sformatf("chip_slot_ready high in the cycle in which %s became ready", slot_label(s)));
+      @(tick);
+      if (!chip_slot_ready && delay == 1)
+        fail($sformatf("chip_slot_ready low in the cycle after %s became ready, so the strobe there finds no slot",
+                       slot_label(s)));
+      else if (!chip_slot_ready)
+        fail($sformatf("chip_slot_ready low in the cycle after %s became ready", slot_label(s)));
+      while (strobe_at >= 0)
+        @(tick);
+      must_air = 1'b0;
+      strobes_on = 1'b1;
+
+      wait_chips(s, 64);
+      check_window(s, 64);
+      expect_status(32'(1 << UNDERRUN) | 32'(1 << DISCARD), 32'h0,
+                    $sformatf("strobe in cycle R + %0d", delay));
+    end
+  endtask
+
+  // Register crossing under each reset alone
+  // The watcher of the crossing inside the block (tb/crossing_watch.sv) runs as a second top where a check asks for
+  // it, sets crossing_probes and reports into the flags below. The bench itself stays on the ports.
+  bit          crossing_probes = 1'b0;
+  bit          crossing_watch = 1'b0;
+  bit          trial_in_window = 1'b0;
+  bit          held_changed = 1'b0;
+  bit          response_changed = 1'b0;
+  bit          watch_write = 1'b0;
+  logic [15:0] watch_address = '0;
+  logic [31:0] watch_wdata = '0;
+  logic [31:0] watch_rdata = '0;
+  string       watch_reset = "";
+  int          held_trials = 0;
+  int          response_trials = 0;
+
+
+  function automatic string reset_name(bit port_reset);
+    string name = "rst_n";
+    if (port_reset)
+      name = "reg_rst_n";
+    return name;
+  endfunction
+
+  function automatic string window_text(bit in_window);
+    string text = "";
+    if (in_window)
+      text = ", inside the window";
+    return text;
+  endfunction
+
+  // One access with a reset asserted delay ns after the port raises request, half a reg_clk period after reg_req.
+  // rst_n is held for 6 clk cycles, reg_rst_n for 3 reg_clk cycles. A write's request is dropped at reg_rst_n, a
+  // read's is held through it and served again. in_window is set when the reset meets the window of the access.
+  task automatic crossing_trial(bit port_reset, bit write, logic [15:0] address, logic [31:0] wdata,
+                                logic [31:0] rdata, real delay, output bit acknowledged, output logic [31:0] data,
+                                output bit in_window);
+    watch_write = write;
+    watch_address = address;
+    watch_wdata = write ? wdata : 32'h0;
+    watch_rdata = write ? 32'h0 : rdata;
+    watch_reset = $sformatf("%s asserted %.1f ns after request", reset_name(port_reset), delay);
+    acknowledged = 1'b0;
+    data = '0;
+    in_window = 1'b0;
+    held_changed = 1'b0;
+    response_changed = 1'b0;
+    trial_in_window = 1'b0;
+
+    @(negedge reg_clk);
+    crossing_watch = 1'b1;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = watch_wdata;
+    reg_req = 1'b1;
+
+    fork
+      begin
+        #(REG_PERIOD / 2.0 + delay);
+        if (port_reset) begin
+          reg_rst_n = 1'b0;
+          if (write)
+            reg_req = 1'b0;
+          repeat (3) @(posedge reg_clk);
+          #1;
+          reg_rst_n = 1'b1;
+        end else begin
+          rst_n = 1'b0;
+          forget_core_state();
+          repeat (6) @(posedge clk);
+          #1;
+          rst_n = 1'b1;
+          release_cycle = cycle;
+        end
+      end
+      begin
+        int waited = 0;
+
+        while (reg_req && !reg_ack && waited < 60) begin
+          @(negedge reg_clk);
+          waited++;
+        end
+        if (reg_ack) begin
+          acknowledged = 1'b1;
+          data = reg_rdata;
+          reg_req = 1'b0;
+          while (reg_ack)
+            @(negedge reg_clk);
+        end
+        reg_req = 1'b0;
+      end
+    join
+
+    repeat (4) @(negedge reg_clk);
+    wait_cycles(4);
+    crossing_watch = 1'b0;
+    in_window = trial_in_window;
+    if (held_changed)
+      held_trials++;
+    if (response_changed)
+      response_trials++;
+  endtask
+
+  // INFO reads with each reset alone swept across the window from the core's acknowledge to reg_ack
+  task automatic test_reset_read();
+    logic [31:0] info;
+
+    bring_up();
+    read_lanes();
+    info = {16'h4A54, 4'h0, REVISION, 4'h0, 4'(lanes)};
+
+    for (int kind = 0; kind < 2; kind++) begin
+      bit    port_reset = kind == 1;
+      string name = reset_name(port_reset);
+      int    trials = 0;
+      int    hits = 0;
+      int    wrong = 0;
+
+      held_trials = 0;
+      response_trials = 0;
+      note($sformatf("%s swept across an INFO read", name));
+      for (real delay = 24.0; delay <= 126.0; delay += 2.0) begin
+        bit          acknowledged;
+        bit          in_window;
+        logic [31:0] data;
+
+        crossing_trial(port_reset, 1'b0, ADDR_INFO, 32'h0, info, delay, acknowledged, data, in_window);
+        trials++;
+        if (in_window)
+          hits++;
+        if (!acknowledged || data !== info) begin
+          wrong++;
+          if (wrong == 1 && !acknowledged)
+            fail($sformatf("INFO read with %s asserted %.1f ns after request gets no reg_ack", name, delay));
+          else if (wrong == 1)
+            fail($sformatf("INFO read with %s asserted %.1f ns after request returns %08h", name, delay, data));
+        end
+        note($sformatf("%s at %.1f ns%s: INFO read returns %08h", name, delay, window_text(in_window), data));
+      end
+
+      note($sformatf("%s: %0d trials, %0d inside the window, %0d wrong reads, %0d with changed read data", name, trials,
+                     hits, wrong, response_trials));
+      if (!crossing_probes)
+        note("no crossing watcher in this run, so the window and the held values went unchecked");
+      else if (hits < 3)
+        fail($sformatf("the %s sweep met the read window in %0d trials only", name, hits));
+      if (wrong != 0)
+        fail($sformatf("%s: %0d of %0d INFO reads wrong", name, wrong, trials));
+      if (response_trials != 0)
+        fail($sformatf("%s: read data changed before the port's finish in %0d trials", name, response_trials));
+      if (held_trials != 0)
+        fail($sformatf("%s: request fields changed before the core's capture in %0d trials", name, held_trials));
+    end
+  endtask
+
+  // CODE_5 writes with each reset alone swept across the window from the rise of request to the core's capture
+  task automatic test_reset_write();
+    localparam logic [15:0] ADDR_CODE5 = ADDR_CODE0 + 16'h14;
+    localparam logic [31:0] CODE5_BEFORE = 32'h0000_5A5A;
+
+    logic [15:0] addresses [12] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_STROBE_COUNT, ADDR_USERS, ADDR_SLOT_NUMBER,
+                                    ADDR_TX_AMPLITUDE, ADDR_THRESHOLD, 16'h040, 16'h044, 16'h048, 16'h04C, 16'h058};
+    logic [31:0] settings [12] = '{32'h0, 32'h0, 32'h5A, 32'h3, 32'h21, 32'h1234, 32'h0456, 32'h1111_1111,
+                                   32'h2222_2222, 32'h3333_3333, 32'h4444_4444, 32'h6666_6666};
+
+    bring_up();
+    read_lanes();
+
+    for (int kind = 0; kind < 2; kind++) begin
+      bit    port_reset = kind == 0;
+      string name = reset_name(port_reset);
+      int    trials = 0;
+      int    hits = 0;
+      int    written = 0;
+      int    wrong = 0;
+
+      held_trials = 0;
+      response_trials = 0;
+      note($sformatf("%s swept across a write of ffffffff to CODE_5", name));
+
+      // Registers to watch, left at their reset values under rst_n
+      if (port_reset)
+        foreach (addresses[i])
+          if (addresses[i] != ADDR_STATUS)
+            write_register(addresses[i], settings[i]);
+
+      for (real delay = -3.0; delay <= 33.0; delay += 1.0) begin
+        bit          acknowledged;
+        bit          in_window;
+        logic [31:0] data;
+        logic [31:0] value;
+        logic [31:0] previous = port_reset ? CODE5_BEFORE : 32'h0;
+        int          changed = -1;
+
+        if (port_reset)
+          write_register(ADDR_CODE5, CODE5_BEFORE);
+        crossing_trial(port_reset, 1'b1, ADDR_CODE5, 32'hFFFF_FFFF, 32'h0, delay, acknowledged, data, in_window);
+        trials++;
+        if (in_window)
+          hits++;
+
+        // Check that CODE_5 was written whole or not at all and that nothing else changed
+        read_register(ADDR_CODE5, value);
+        if (value === 32'hFFFF_FFFF)
+          written++;
+        else if (value !== previous)
+          changed = 12;
+        foreach (addresses[i]) begin
+          logic [31:0] other;
+          logic [31:0] expected = port_reset ? settings[i] : 32'h0;
+
+          read_register(addresses[i], other);
+          if (other !== expected && changed < 0)
+            changed = i;
+        end
+        if (changed >= 0) begin
+          wrong++;
+          if (wrong == 1)
+            fail($sformatf("write of CODE_5 with %s asserted %.1f ns after request changed register %03h", name,
+                           delay, changed == 12 ? ADDR_CODE5 : addresses[changed]));
+        end
+        note($sformatf("%s at %.1f ns%s: CODE_5 %08h", name, delay, window_text(in_window), value));
+      end
+
+      note($sformatf("%s: %0d trials, %0d inside the window, %0d writes performed, %0d with changed request fields",
+                     name, trials, hits, written, held_trials));
+      if (!crossing_probes)
+        note("no crossing watcher in this run, so the window and the held values went unchecked");
+      else if (hits < 3)
+        fail($sformatf("the %s sweep met the write window in %0d trials only", name, hits));
+      if (wrong != 0)
+        fail($sformatf("%s: %0d of %0d writes changed another register or part of CODE_5", name, wrong, trials));
+      if (held_trials != 0)
+        fail($sformatf("%s: request fields changed before the core's capture in %0d trials", name, held_trials));
+      if (response_trials != 0)
+        fail($sformatf("%s: read data changed before the port's finish in %0d trials", name, response_trials));
+    end
+  endtask
+
   // Watchdog of six slot periods for the workload, seven for the range run and five for the rest
   initial begin
     string name;
@@ -2668,6 +3244,23 @@
     finish_bench();
   end
 
+  // Run a further test in the same run, which starts again from both resets
+  task automatic run_next(string name);
+    strobes_on = 1'b0;
+    wait_cycles(2 * CHIP_PERIOD);
+    forget_core_state();
+    test_name = name;
+    note("next test in this run");
+    case (name)
+      "passed":       test_passed();
+      "strobe_ready": test_strobe_ready();
+      "slot_cycles":  test_slot_cycles();
+      "reset_read":   test_reset_read();
+      "reset_write":  test_reset_write();
+      default:        fail({"unknown test ", name});
+    endcase
+  endtask
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2677,22 +3270,38 @@
     end
     note($sformatf("clk period %.6f ns", period_ns));
     case (test_name)
-      "workload":   test_workload();
-      "idle":       test_idle();
-      "resets":     test_resets();
-      "underrun":   test_underrun();
-      "frame":      test_frame();
-      "users":      test_users();
-      "drop":       test_drop();
-      "power":      test_power();
-      "range":      test_range();
-      "regs":       test_regs();
-      "gain":       test_gain();
-      "gain_sweep": begin
+      "workload":     test_workload();
+      "idle":         test_idle();
+      "resets":       begin
+        test_resets();
+        run_next("reset_read");
+        run_next("reset_write");
+      end
+      "underrun":     begin
+        test_underrun();
+        run_next("passed");
+        run_next("strobe_ready");
+      end
+      "frame":        test_frame();
+      "users":        test_users();
+      "drop":         test_drop();
+      "power":        test_power();
+      "range":        test_range();
+      "regs":         begin
+        test_regs();
+        run_next("slot_cycles");
+      end
+      "gain":         test_gain();
+      "gain_sweep":   begin
         test_gain_sweep();
         test_lost(1'b0);
       end
-      default:      fail({"unknown test ", test_name});
+      "passed":       test_passed();
+      "strobe_ready": test_strobe_ready();
+      "slot_cycles":  test_slot_cycles();
+      "reset_read":   test_reset_read();
+      "reset_write":  test_reset_write();
+      default:        fail({"unknown test ", test_name});
     endcase
     wait_cycles(100);
     finish_bench();
--- /dev/null
+++ b/tb/crossing_watch.sv
@@ -0,0 +1,88 @@
+// Register crossing watcher
+
+module jtp_crossing_watch;
+  bit held_watch = 1'b0;
+  bit response_watch = 1'b0;
+  bit write_window = 1'b0;
+  bit read_window = 1'b0;
+
+  initial jtp_tb.crossing_probes = 1'b1;
+
+  // Sample each window just after the clock edges that move it, so that a reset reads the window from before
+  // its own clearing
+  always @(posedge jtp_tb.clk) begin
+    #0.1;
+    write_window = jtp_tb.dut.u_regs.u_sync_request.stage1 && !jtp_tb.dut.u_regs.access &&
+                   !jtp_tb.dut.u_regs.acknowledge;
+    read_window = jtp_tb.dut.u_regs.acknowledge && jtp_tb.dut.u_regport.request;
+  end
+
+  always @(posedge jtp_tb.reg_clk) begin
+    #0.1;
+    read_window = jtp_tb.dut.u_regs.acknowledge && jtp_tb.dut.u_regport.request;
+  end
+
+  // Mark a trial whose reset meets its window
+  always @(negedge jtp_tb.rst_n or negedge jtp_tb.reg_rst_n)
+    if (jtp_tb.crossing_watch)
+      jtp_tb.trial_in_window = jtp_tb.watch_write ? write_window : read_window;
+
+  always @(negedge jtp_tb.crossing_watch) begin
+    held_watch = 1'b0;
+    response_watch = 1'b0;
+  end
+
+  // Held request fields, from the rise of request until the core captures them
+  always @(posedge jtp_tb.dut.u_regport.request)
+    if (jtp_tb.crossing_watch)
+      held_watch = 1'b1;
+
+  always @(jtp_tb.dut.u_regport.request_write or jtp_tb.dut.u_regport.request_addr or
+           jtp_tb.dut.u_regport.request_wdata)
+    if (held_watch && !jtp_tb.held_changed &&
+        {jtp_tb.dut.u_regport.request_write, jtp_tb.dut.u_regport.request_addr, jtp_tb.dut.u_regport.request_wdata} !==
+        {jtp_tb.watch_write, jtp_tb.watch_address, jtp_tb.watch_wdata}) begin
+      jtp_tb.held_changed = 1'b1;
+      if (jtp_tb.held_trials == 0)
+        jtp_tb.fail($sformatf("request fields changed to write %0d address %04h data %08h before the core's capture (%s)",
+                              jtp_tb.dut.u_regport.request_write, jtp_tb.dut.u_regport.request_addr,
+                              jtp_tb.dut.u_regport.request_wdata, jtp_tb.watch_reset));
+    end
+
+  // End the watch at the capture, or once the request has gone without reaching the core
+  always @(posedge jtp_tb.clk)
+    if (held_watch) begin
+      if (jtp_tb.dut.u_regs.capture) begin
+        held_watch = 1'b0;
+        if (!jtp_tb.held_changed &&
+            {jtp_tb.dut.u_regport.request_write, jtp_tb.dut.u_regport.request_addr,
+             jtp_tb.dut.u_regport.request_wdata} !== {jtp_tb.watch_write, jtp_tb.watch_address, jtp_tb.watch_wdata}) begin
+          jtp_tb.held_changed = 1'b1;
+          if (jtp_tb.held_trials == 0)
+            jtp_tb.fail($sformatf("core captured write %0d address %04h data %08h (%s)",
+                                  jtp_tb.dut.u_regport.request_write, jtp_tb.dut.u_regport.request_addr,
+                                  jtp_tb.dut.u_regport.request_wdata, jtp_tb.watch_reset));
+        end
+      end else if (!jtp_tb.dut.u_regport.request && !jtp_tb.dut.u_regs.u_sync_request.stage1 &&
+                   !jtp_tb.dut.u_regs.request_sync) begin
+        held_watch = 1'b0;
+      end
+    end
+
+  // Read data, from the core's acknowledge until the port finishes with them
+  always @(posedge jtp_tb.dut.u_regs.acknowledge)
+    if (jtp_tb.crossing_watch && jtp_tb.dut.u_regport.request)
+      response_watch = 1'b1;
+
+  always @(negedge jtp_tb.dut.u_regport.request)
+    response_watch = 1'b0;
+
+  always @(jtp_tb.dut.u_regs.response_rdata)
+    if (response_watch && !jtp_tb.response_changed && jtp_tb.dut.u_regs.response_rdata !== jtp_tb.watch_rdata) begin
+      jtp_tb.response_changed = 1'b1;
+      if (jtp_tb.response_trials == 0)
+        jtp_tb.fail($sformatf("read data changed from %08h to %08h before the port's finish (%s)", jtp_tb.watch_rdata,
+                              jtp_tb.dut.u_regs.response_rdata, jtp_tb.watch_reset));
+    end
+
+endmodule
