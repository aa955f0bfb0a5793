// Scan shift check of the stitched jtp netlist

`timescale 1ns/1ps

module jtp_scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;

  // Bits compared on each chain once its first pattern bit has come out
  localparam int  COMPARED = 256;

  logic         shift_clock = 1'b0;
  // Shift unknown bits ahead of the pattern, so that its first bit marks the chain length
  logic [7:0]   scan_in = 'x;
  wire  [7:0]   scan_out;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          est_ready;
  wire          sym_ready;
  wire          chip_valid;
  wire          chip_slot_ready;
  wire  [191:0] chip_data;

  // Both clock ports come from the one shift clock, as on the tester
  jtp dut (
    .clk             (shift_clock),
    .rst_n           (1'b1),
    .reg_clk         (shift_clock),
    .reg_rst_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (16'h0),
    .reg_wdata       (32'h0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .est_valid       (1'b0),
    .est_last        (1'b0),
    .est_data        (64'h0),
    .est_ready       (est_ready),
    .sym_valid       (1'b0),
    .sym_last        (1'b0),
    .sym_data        (32'h0),
    .sym_ready       (sym_ready),
    .fe_chip_strobe  (1'b0),
    .fe_slot_strobe  (1'b0),
    .chip_valid      (chip_valid),
    .chip_slot_ready (chip_slot_ready),
    .chip_data       (chip_data)
  );

  initial forever #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  int length [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  bit check_unknown_start = 1'b1;

  // Patterns from a 31-bit maximal-length sequence, seeded per chain
  logic [30:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    logic feedback = state[chain][30] ^ state[chain][27];
    state[chain] = {state[chain][29:0], feedback};
    return feedback;
  endfunction

  // Read the chain lengths
  task automatic read_lengths();
    string path;
    int    handle;
    int    chain;
    int    value;
    int    count = 0;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL");
      $fatal(1, "no +lengths=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL");
      $fatal(1, "cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++)
      length[i] = -1;
    while ($fscanf(handle, "%d %d", chain, value) == 2) begin
      if (chain < 0 || chain >= CHAINS || value < 1) begin
        $display("SCAN FAIL");
        $fatal(1, "bad line in %s: chain %0d length %0d", path, chain, value);
      end
      length[chain] = value;
      count++;
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++)
      if (length[i] < 1) begin
        $display("SCAN FAIL");
        $fatal(1, "no length for chain %0d in %s", i, path);
      end
    $display("scan: %0d chain lengths read from %s", count, path);
  endtask

  initial begin
    automatic int longest = 0;
    int total;
    logic expected [CHAINS][$];

    read_lengths();
    if ($test$plusargs("no_unknown_start"))
      check_unknown_start = 1'b0;
    foreach (length[i]) begin
      if (length[i] > longest)
        longest = length[i];
      state[i] = 31'h1234_5678 ^ (31'h0101_0101 * (i + 1));
      first_known[i] = -1;
      mismatches[i] = 0;
    end
    total = longest + COMPARED;
    $display("scan: shifting %0d cycles at %.1f ns, scan_en 1, test_mode 1", total, SHIFT_PERIOD);

    // Shift: drive at the falling edge, look at the outputs at the next falling edge
    for (int cycle = 1; cycle <= total; cycle++) begin
      @(negedge shift_clock);
      if (cycle > 1)
        foreach (length[i]) begin
          automatic int position = cycle - 1;
          if (first_known[i] < 0 && !$isunknown(scan_out[i]))
            first_known[i] = position;
          if (position >= length[i] && position < length[i] + COMPARED) begin
            automatic logic bit_in = expected[i].pop_front();
            if (scan_out[i] !== bit_in) begin
              mismatches[i]++;
              if (mismatches[i] <= 3)
                $display("[%10.1f ns] chain %0d: after %0d edges scan_out is %b, expected %b", $realtime, i,
                         position, scan_out[i], bit_in);
            end
          end
        end
      foreach (length[i]) begin
        automatic logic bit_in = next_bit(i);
        scan_in[i] = bit_in;
        expected[i].push_back(bit_in);
      end
      if (cycle % 500 == 0)
        $display("[%10.1f ns] scan: %0d of %0d cycles", $realtime, cycle, total);
    end
    @(negedge shift_clock);

    // Verdict per chain
    foreach (length[i]) begin
      automatic bit good = (mismatches[i] == 0);
      if (check_unknown_start && first_known[i] != length[i])
        good = 1'b0;
      $display("scan: chain %0d length %0d, first known bit after %0d edges, %0d of %0d bits wrong: %s", i, length[i],
               first_known[i], mismatches[i], COMPARED, good ? "ok" : "MISS");
      if (!good)
        errors++;
    end
    if (errors != 0) begin
      $display("SCAN FAIL");
      $error("%0d chains do not shift their pattern", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10_000_000;
    $display("SCAN FAIL");
    $error("watchdog: shift not finished after 10 ms");
    $finish;
  end

endmodule
