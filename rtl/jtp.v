// Joint-transmission precoder

module jtp #(
    parameter LANES = 2
) (
    input          clk,
    input          rst_n,
    input          reg_clk,
    input          reg_rst_n,

    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    input          reg_req,
    input          reg_write,
    input  [15:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input          est_valid,
    input          est_last,
    input  [63:0]  est_data,
    output         est_ready,

    input          sym_valid,
    input          sym_last,
    input  [31:0]  sym_data,
    output         sym_ready,

    input          fe_chip_strobe,
    input          fe_slot_strobe,
    output         chip_valid,
    output         chip_slot_ready,
    output [191:0] chip_data
);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Resets
    wire core_rst_n;
    wire port_rst_n;

    jtp_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    jtp_reset_sync u_port_reset (
        .clk         (reg_clk),
        .async_rst_n (reg_rst_n),
        .test_mode   (test_mode),
        .rst_n       (port_rst_n)
    );

    // Register port and register file
    wire         request;
    wire         request_write;
    wire [15:0]  request_addr;
    wire [31:0]  request_wdata;
    wire         acknowledge;
    wire [31:0]  response_rdata;

    wire         enable;
    wire         pending;
    wire [2:0]   next_users;
    wire [7:0]   next_slot_number;
    wire [14:0]  next_amplitude;
    wire [15:0]  next_threshold;
    wire [255:0] next_codes;
    wire         strobe_count_write;
    wire [7:0]   strobe_count_wdata;
    wire         take;
    wire         event_underrun;
    wire         event_drop;
    wire         event_discard;
    wire         event_frame;
    wire         event_saturated;
    wire         busy;
    wire [7:0]   last_drop_mask;
    wire [7:0]   last_slot_number;
    wire [31:0]  slot_cycles;
    wire [7:0]   strobe_count;

    jtp_regport u_regport (
        .reg_clk        (reg_clk),
        .reg_rst_n      (port_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .response_rdata (response_rdata)
    );

    jtp_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .request            (request),
        .request_write      (request_write),
        .request_addr       (request_addr),
        .request_wdata      (request_wdata),
        .acknowledge        (acknowledge),
        .response_rdata     (response_rdata),
        .enable             (enable),
        .pending            (pending),
        .next_users         (next_users),
        .next_slot_number   (next_slot_number),
        .next_amplitude     (next_amplitude),
        .next_threshold     (next_threshold),
        .next_codes         (next_codes),
        .strobe_count_write (strobe_count_write),
        .strobe_count_wdata (strobe_count_wdata),
        .take               (take),
        .event_underrun     (event_underrun),
        .event_drop         (event_drop),
        .event_discard      (event_discard),
        .event_frame        (event_frame),
        .event_saturated    (event_saturated),
        .busy               (busy),
        .last_drop_mask     (last_drop_mask),
        .last_slot_number   (last_slot_number),
        .slot_cycles        (slot_cycles),
        .strobe_count       (strobe_count)
    );

    // Slot controller
    wire [3:0]   users;
    wire [255:0] codes;
    wire [14:0]  amplitude;
    wire [15:0]  threshold;

    wire         intake_start;
    wire         intake_est_first;
    wire         intake_frame_error;
    wire         intake_done;
    wire         response_gate_enable;
    wire         response_start;
    wire         response_done;
    wire         proc_gate_enable;
    wire         proc_start;
    wire         proc_done;
    wire [5:0]   proc_shift;
    wire [5:0]   proc_chip_shift;
    wire [7:0]   proc_drop_mask;
    wire         proc_drop;
    wire         proc_saturated;
    wire         spreader_gate_enable;
    wire         spreader_start;
    wire         spreader_stop;
    wire [3:0]   spreader_users;
    wire [5:0]   spreader_chip_shift;
    wire         spreader_done;

    wire         proc_bank;
    wire         air_bank;
    wire [1:0]   intake_owner;
    wire [1:0]   response_owner;
    wire [1:0]   proc_owner;
    wire [1:0]   spreader_owner;

    jtp_control u_control (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .enable               (enable),
        .pending              (pending),
        .next_users           (next_users),
        .next_slot_number     (next_slot_number),
        .next_amplitude       (next_amplitude),
        .next_threshold       (next_threshold),
        .next_codes           (next_codes),
        .strobe_count_write   (strobe_count_write),
        .strobe_count_wdata   (strobe_count_wdata),
        .take                 (take),
        .event_underrun       (event_underrun),
        .event_drop           (event_drop),
        .event_discard        (event_discard),
        .event_frame          (event_frame),
        .event_saturated      (event_saturated),
        .busy                 (busy),
        .last_drop_mask       (last_drop_mask),
        .last_slot_number     (last_slot_number),
        .slot_cycles          (slot_cycles),
        .strobe_count         (strobe_count),
        .fe_slot_strobe       (fe_slot_strobe),
        .chip_slot_ready      (chip_slot_ready),
        .users                (users),
        .codes                (codes),
        .amplitude            (amplitude),
        .threshold            (threshold),
        .intake_start         (intake_start),
        .intake_est_first     (intake_est_first),
        .intake_frame_error   (intake_frame_error),
        .intake_done          (intake_done),
        .response_gate_enable (response_gate_enable),
        .response_start       (response_start),
        .response_done        (response_done),
        .proc_gate_enable     (proc_gate_enable),
        .proc_start           (proc_start),
        .proc_done            (proc_done),
        .proc_chip_shift      (proc_chip_shift),
        .proc_drop_mask       (proc_drop_mask),
        .proc_drop            (proc_drop),
        .proc_saturated       (proc_saturated),
        .spreader_gate_enable (spreader_gate_enable),
        .spreader_start       (spreader_start),
        .spreader_stop        (spreader_stop),
        .spreader_users       (spreader_users),
        .spreader_chip_shift  (spreader_chip_shift),
        .spreader_done        (spreader_done),
        .proc_bank            (proc_bank),
        .air_bank             (air_bank),
        .intake_owner         (intake_owner),
        .response_owner       (response_owner),
        .proc_owner           (proc_owner),
        .spreader_owner       (spreader_owner)
    );

    // Root clock gates
    wire response_clock;
    wire proc_clock;
    wire spreader_clock;

    jtp_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_gate_enable),
        .test_enable (scan_en),
        .gated_clock (response_clock)
    );

    jtp_clock_gate u_proc_gate (
        .clk         (clk),
        .enable      (proc_gate_enable),
        .test_enable (scan_en),
        .gated_clock (proc_clock)
    );

    jtp_clock_gate u_spreader_gate (
        .clk         (clk),
        .enable      (spreader_gate_enable),
        .test_enable (scan_en),
        .gated_clock (spreader_clock)
    );

    // Unit memory ports
    wire         intake_est_en;
    wire         intake_est_write;
    wire [8:0]   intake_est_addr;
    wire [63:0]  intake_est_wdata;
    wire         intake_sym_en;
    wire         intake_sym_write;
    wire [7:0]   intake_sym_addr;
    wire [63:0]  intake_sym_wdata;

    wire         response_est_en;
    wire         response_est_write;
    wire [8:0]   response_est_addr;
    wire [63:0]  response_est_wdata;
    wire         response_resp_en;
    wire         response_resp_write;
    wire [9:0]   response_resp_addr;
    wire [63:0]  response_resp_wdata;

    wire         proc_resp_en;
    wire         proc_resp_write;
    wire [9:0]   proc_resp_addr;
    wire [63:0]  proc_resp_wdata;
    wire         proc_sym_en;
    wire         proc_sym_write;
    wire [7:0]   proc_sym_addr;
    wire [63:0]  proc_sym_wdata;
    wire         proc_factor_en;
    wire         proc_factor_write;
    wire [9:0]   proc_factor_addr;
    wire [63:0]  proc_factor_wdata;

    wire         spreader_resp_en;
    wire         spreader_resp_write;
    wire [9:0]   spreader_resp_addr;
    wire [63:0]  spreader_resp_wdata;
    wire         spreader_sym_en;
    wire         spreader_sym_write;
    wire [7:0]   spreader_sym_addr;
    wire [63:0]  spreader_sym_wdata;

    wire [63:0]  est_rdata [0:1];
    wire [63:0]  resp_rdata [0:1];
    wire [63:0]  sym_rdata [0:1];
    wire [63:0]  factor_rdata;

    // Read data by bank
    wire [63:0] proc_est_rdata = est_rdata[proc_bank];
    wire [63:0] proc_resp_rdata = resp_rdata[proc_bank];
    wire [63:0] proc_sym_rdata = sym_rdata[proc_bank];
    wire [63:0] air_resp_rdata = resp_rdata[air_bank];
    wire [63:0] air_sym_rdata = sym_rdata[air_bank];

    // Units
    jtp_intake u_intake (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start       (intake_start),
        .users       (users),
        .est_valid   (est_valid),
        .est_last    (est_last),
        .est_data    (est_data),
        .est_ready   (est_ready),
        .sym_valid   (sym_valid),
        .sym_last    (sym_last),
        .sym_data    (sym_data),
        .sym_ready   (sym_ready),
        .est_first   (intake_est_first),
        .frame_error (intake_frame_error),
        .done        (intake_done),
        .est_en      (intake_est_en),
        .est_write   (intake_est_write),
        .est_addr    (intake_est_addr),
        .est_wdata   (intake_est_wdata),
        .est_rdata   (proc_est_rdata),
        .sym_en      (intake_sym_en),
        .sym_write   (intake_sym_write),
        .sym_addr    (intake_sym_addr),
        .sym_wdata   (intake_sym_wdata),
        .sym_rdata   (proc_sym_rdata)
    );

    jtp_response u_response (
        .clk        (response_clock),
        .rst_n      (core_rst_n),
        .start      (response_start),
        .users      (users),
        .codes      (codes),
        .done       (response_done),
        .est_en     (response_est_en),
        .est_write  (response_est_write),
        .est_addr   (response_est_addr),
        .est_wdata  (response_est_wdata),
        .est_rdata  (proc_est_rdata),
        .resp_en    (response_resp_en),
        .resp_write (response_resp_write),
        .resp_addr  (response_resp_addr),
        .resp_wdata (response_resp_wdata),
        .resp_rdata (proc_resp_rdata)
    );

    jtp_proc #(
        .LANES (LANES)
    ) u_proc (
        .clk          (proc_clock),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (proc_start),
        .users        (users),
        .amplitude    (amplitude),
        .threshold    (threshold),
        .done         (proc_done),
        .shift        (proc_shift),
        .chip_shift   (proc_chip_shift),
        .drop_mask    (proc_drop_mask),
        .drop         (proc_drop),
        .saturated    (proc_saturated),
        .resp_en      (proc_resp_en),
        .resp_write   (proc_resp_write),
        .resp_addr    (proc_resp_addr),
        .resp_wdata   (proc_resp_wdata),
        .resp_rdata   (proc_resp_rdata),
        .sym_en       (proc_sym_en),
        .sym_write    (proc_sym_write),
        .sym_addr     (proc_sym_addr),
        .sym_wdata    (proc_sym_wdata),
        .sym_rdata    (proc_sym_rdata),
        .factor_en    (proc_factor_en),
        .factor_write (proc_factor_write),
        .factor_addr  (proc_factor_addr),
        .factor_wdata (proc_factor_wdata),
        .factor_rdata (factor_rdata)
    );

    jtp_spreader u_spreader (
        .clk         (spreader_clock),
        .rst_n       (core_rst_n),
        .start       (spreader_start),
        .stop        (spreader_stop),
        .chip_strobe (fe_chip_strobe),
        .users       (spreader_users),
        .chip_shift  (spreader_chip_shift),
        .chip_valid  (chip_valid),
        .chip_data   (chip_data),
        .done        (spreader_done),
        .resp_en     (spreader_resp_en),
        .resp_write  (spreader_resp_write),
        .resp_addr   (spreader_resp_addr),
        .resp_wdata  (spreader_resp_wdata),
        .resp_rdata  (air_resp_rdata),
        .sym_en      (spreader_sym_en),
        .sym_write   (spreader_sym_write),
        .sym_addr    (spreader_sym_addr),
        .sym_wdata   (spreader_sym_wdata),
        .sym_rdata   (air_sym_rdata)
    );

    // Estimate memories: intake writes, response builder reads
    wire         est0_en = (intake_owner[0] & intake_est_en) | (response_owner[0] & response_est_en);
    wire         est0_write = (intake_owner[0] & intake_est_write) | (response_owner[0] & response_est_write);
    wire [8:0]   est0_addr = ({9{intake_owner[0]}} & intake_est_addr) | ({9{response_owner[0]}} & response_est_addr);
    wire [63:0]  est0_wdata = ({64{intake_owner[0]}} & intake_est_wdata) | ({64{response_owner[0]}} & response_est_wdata);

    wire         est1_en = (intake_owner[1] & intake_est_en) | (response_owner[1] & response_est_en);
    wire         est1_write = (intake_owner[1] & intake_est_write) | (response_owner[1] & response_est_write);
    wire [8:0]   est1_addr = ({9{intake_owner[1]}} & intake_est_addr) | ({9{response_owner[1]}} & response_est_addr);
    wire [63:0]  est1_wdata = ({64{intake_owner[1]}} & intake_est_wdata) | ({64{response_owner[1]}} & response_est_wdata);

    jtp_sram #(
        .WORDS (512)
    ) u_est0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .req_en    (est0_en),
        .req_write (est0_write),
        .req_addr  (est0_addr),
        .req_wdata (est0_wdata),
        .rdata     (est_rdata[0])
    );

    jtp_sram #(
        .WORDS (512)
    ) u_est1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .req_en    (est1_en),
        .req_write (est1_write),
        .req_addr  (est1_addr),
        .req_wdata (est1_wdata),
        .rdata     (est_rdata[1])
    );

    // Response memories: response builder writes, processing and spreader read
    wire         resp0_en = (response_owner[0] & response_resp_en) | (proc_owner[0] & proc_resp_en) | (spreader_owner[0] & spreader_resp_en);
    wire         resp0_write = (response_owner[0] & response_resp_write) | (proc_owner[0] & proc_resp_write) | (spreader_owner[0] & spreader_resp_write);
    wire [9:0]   resp0_addr = ({10{response_owner[0]}} & response_resp_addr) | ({10{proc_owner[0]}} & proc_resp_addr) | ({10{spreader_owner[0]}} & spreader_resp_addr);
    wire [63:0]  resp0_wdata = ({64{response_owner[0]}} & response_resp_wdata) | ({64{proc_owner[0]}} & proc_resp_wdata) | ({64{spreader_owner[0]}} & spreader_resp_wdata);

    wire         resp1_en = (response_owner[1] & response_resp_en) | (proc_owner[1] & proc_resp_en) | (spreader_owner[1] & spreader_resp_en);
    wire         resp1_write = (response_owner[1] & response_resp_write) | (proc_owner[1] & proc_resp_write) | (spreader_owner[1] & spreader_resp_write);
    wire [9:0]   resp1_addr = ({10{response_owner[1]}} & response_resp_addr) | ({10{proc_owner[1]}} & proc_resp_addr) | ({10{spreader_owner[1]}} & spreader_resp_addr);
    wire [63:0]  resp1_wdata = ({64{response_owner[1]}} & response_resp_wdata) | ({64{proc_owner[1]}} & proc_resp_wdata) | ({64{spreader_owner[1]}} & spreader_resp_wdata);

    jtp_sram #(
        .WORDS (1024)
    ) u_resp0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .req_en    (resp0_en),
        .req_write (resp0_write),
        .req_addr  (resp0_addr),
        .req_wdata (resp0_wdata),
        .rdata     (resp_rdata[0])
    );

    jtp_sram #(
        .WORDS (1024)
    ) u_resp1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .req_en    (resp1_en),
        .req_write (resp1_write),
        .req_addr  (resp1_addr),
        .req_wdata (resp1_wdata),
        .rdata     (resp_rdata[1])
    );

    // Factor memory, processing only
    jtp_sram #(
        .WORDS (1024)
    ) u_factor (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .req_en    (proc_factor_en),
        .req_write (proc_factor_write),
        .req_addr  (proc_factor_addr),
        .req_wdata (proc_factor_wdata),
        .rdata     (factor_rdata)
    );

    // Symbol memories: intake writes, processing works in place, spreader reads
    wire         sym0_en = (intake_owner[0] & intake_sym_en) | (proc_owner[0] & proc_sym_en) | (spreader_owner[0] & spreader_sym_en);
    wire         sym0_write = (intake_owner[0] & intake_sym_write) | (proc_owner[0] & proc_sym_write) | (spreader_owner[0] & spreader_sym_write);
    wire [7:0]   sym0_addr = ({8{intake_owner[0]}} & intake_sym_addr) | ({8{proc_owner[0]}} & proc_sym_addr) | ({8{spreader_owner[0]}} & spreader_sym_addr);
    wire [63:0]  sym0_wdata = ({64{intake_owner[0]}} & intake_sym_wdata) | ({64{proc_owner[0]}} & proc_sym_wdata) | ({64{spreader_owner[0]}} & spreader_sym_wdata);

    wire         sym1_en = (intake_owner[1] & intake_sym_en) | (proc_owner[1] & proc_sym_en) | (spreader_owner[1] & spreader_sym_en);
    wire         sym1_write = (intake_owner[1] & intake_sym_write) | (proc_owner[1] & proc_sym_write) | (spreader_owner[1] & spreader_sym_write);
    wire [7:0]   sym1_addr = ({8{intake_owner[1]}} & intake_sym_addr) | ({8{proc_owner[1]}} & proc_sym_addr) | ({8{spreader_owner[1]}} & spreader_sym_addr);
    wire [63:0]  sym1_wdata = ({64{intake_owner[1]}} & intake_sym_wdata) | ({64{proc_owner[1]}} & proc_sym_wdata) | ({64{spreader_owner[1]}} & spreader_sym_wdata);

    jtp_sram #(
        .WORDS (256)
    ) u_sym0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .req_en    (sym0_en),
        .req_write (sym0_write),
        .req_addr  (sym0_addr),
        .req_wdata (sym0_wdata),
        .rdata     (sym_rdata[0])
    );

    jtp_sram #(
        .WORDS (256)
    ) u_sym1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .req_en    (sym1_en),
        .req_write (sym1_write),
        .req_addr  (sym1_addr),
        .req_wdata (sym1_wdata),
        .rdata     (sym_rdata[1])
    );

endmodule
