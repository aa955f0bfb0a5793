// Reset and unknown-value check of jtp

`timescale 1ns/1ps

module jtp_xprop_tb;

  localparam real CLK_PERIOD = 9.765625;
  localparam real REG_PERIOD = 40.0;
  localparam int  IDLE_CYCLES = 400;
  localparam logic [15:0] READ_ADDRESSES [9] = '{16'h000, 16'h004, 16'h008, 16'h00C, 16'h010, 16'h020, 16'h024,
                                                 16'h028, 16'h02C};

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         est_valid = 1'b0;
  logic         est_last = 1'b0;
  logic [63:0]  est_data = '0;
  wire          est_ready;
  logic         sym_valid = 1'b0;
  logic         sym_last = 1'b0;
  logic [31:0]  sym_data = '0;
  wire          sym_ready;
  logic         fe_chip_strobe = 1'b0;
  logic         fe_slot_strobe = 1'b0;
  wire          chip_valid;
  wire          chip_slot_ready;
  wire  [191:0] chip_data;
  wire  [7:0]   scan_out;

  jtp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .est_valid       (est_valid),
    .est_last        (est_last),
    .est_data        (est_data),
    .est_ready       (est_ready),
    .sym_valid       (sym_valid),
    .sym_last        (sym_last),
    .sym_data        (sym_data),
    .sym_ready       (sym_ready),
    .fe_chip_strobe  (fe_chip_strobe),
    .fe_slot_strobe  (fe_slot_strobe),
    .chip_valid      (chip_valid),
    .chip_slot_ready (chip_slot_ready),
    .chip_data       (chip_data)
  );

  // Clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // Start reg_clk off phase so that the crossing sees drifting edges
  initial begin
    #3.1;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Output watch
  int  errors = 0;
  int  samples = 0;
  bit  watching = 1'b0;
  string phase = "start";

  function automatic string unknown_outputs();
    string list = "";
    if ($isunknown(est_ready))       list = {list, " est_ready"};
    if ($isunknown(sym_ready))       list = {list, " sym_ready"};
    if ($isunknown(chip_valid))      list = {list, " chip_valid"};
    if ($isunknown(chip_slot_ready)) list = {list, " chip_slot_ready"};
    if ($isunknown(chip_data))       list = {list, " chip_data"};
    if ($isunknown(reg_ack))         list = {list, " reg_ack"};
    if ($isunknown(reg_rdata))       list = {list, " reg_rdata"};
    return list;
  endfunction

  task automatic sample(string edge_name);
    string list;
    if (!watching)
      return;
    samples++;
    list = unknown_outputs();
    if (list != "") begin
      errors++;
      if (errors <= 20)
        $display("[%10.1f ns] %s: unknown at %s:%s", $realtime, phase, edge_name, list);
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge reg_clk) sample("reg_clk");

  // Register access at the falling edge of reg_clk
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? value : 32'h0;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("[%10.1f ns] %s: no reg_ack for address %03h", $realtime, phase, address);
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulse a front-end strobe for one clk cycle
  task automatic strobe(bit slot);
    @(negedge clk);
    fe_chip_strobe = 1'b1;
    fe_slot_strobe = slot;
    @(negedge clk);
    fe_chip_strobe = 1'b0;
    fe_slot_strobe = 1'b0;
  endtask

  initial begin
    logic [31:0] value;

    $display("xprop: inputs held at known values, scan_en 0, test_mode 0");

    // Assert both resets once the clocks run
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    phase = "reset";
    $display("[%10.1f ns] xprop: both resets asserted", $realtime);

    // Check the outputs inside reset once two edges of each clock have passed
    repeat (2) @(posedge reg_clk);
    watching = 1'b1;
    repeat (4) @(posedge reg_clk);

    // Release the core reset first and the port reset later
    @(negedge clk);
    rst_n = 1'b1;
    phase = "core released";
    $display("[%10.1f ns] xprop: core reset released", $realtime);
    clk_cycles(37);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    phase = "idle";
    $display("[%10.1f ns] xprop: port reset released", $realtime);
    clk_cycles(IDLE_CYCLES);

    // Read every readable register
    phase = "reads";
    foreach (READ_ADDRESSES[i]) begin
      register_access(1'b0, READ_ADDRESSES[i], 32'h0, value);
      $display("[%10.1f ns] xprop: read %03h = %h", $realtime, READ_ADDRESSES[i], value);
    end

    // Strobe with nothing on air
    phase = "strobes";
    strobe(1'b1);
    for (int chip = 1; chip < 8; chip++) begin
      clk_cycles(79);
      strobe(1'b0);
    end
    clk_cycles(100);
    read_status();

    // Give the same sequence once more after a second reset of each domain
    phase = "core reset again";
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(5);
    rst_n = 1'b1;
    clk_cycles(20);
    phase = "port reset again";
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    clk_cycles(40);
    read_status();
    clk_cycles(IDLE_CYCLES);

    watching = 1'b0;
    $display("xprop: %0d samples of 7 outputs, %0d with an unknown bit", samples, errors);
    if (samples == 0 || errors != 0) begin
      $display("XPROP FAIL");
      $error("unknown values at the outputs of jtp");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  task automatic read_status();
    logic [31:0] value;
    register_access(1'b0, 16'h008, 32'h0, value);
    $display("[%10.1f ns] xprop: %s: STATUS = %h", $realtime, phase, value);
  endtask

  // Watchdog
  initial begin
    #200_000;
    $display("XPROP FAIL");
    $error("watchdog: bench not finished after 200 us");
    $finish;
  end

endmodule
