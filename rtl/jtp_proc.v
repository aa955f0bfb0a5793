// Slot processing: Gram, factor, solve

module jtp_proc #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        start,
    input  wire [3:0]  users,
    input  wire [14:0] amplitude,
    input  wire [15:0] threshold,
    output reg         done,
    output wire [5:0]  shift,
    output wire [5:0]  chip_shift,
    output wire [7:0]  drop_mask,
    output wire        drop,
    output wire        saturated,

    output wire        resp_en,
    output wire        resp_write,
    output wire [9:0]  resp_addr,
    output wire [63:0] resp_wdata,
    input  wire [63:0] resp_rdata,

    output wire        sym_en,
    output wire        sym_write,
    output wire [7:0]  sym_addr,
    output wire [63:0] sym_wdata,
    input  wire [63:0] sym_rdata,

    output wire        factor_en,
    output wire        factor_write,
    output wire [9:0]  factor_addr,
    output wire [63:0] factor_wdata,
    input  wire [63:0] factor_rdata
);

    localparam PHASE_IDLE   = 2'd0;
    localparam PHASE_GRAM   = 2'd1;
    localparam PHASE_FACTOR = 2'd2;
    localparam PHASE_SOLVE  = 2'd3;

    generate
        if (LANES != 2) begin : lane_count
            $fatal(1, "jtp_proc: the Gram, factor and solve schedules need LANES = 2, one lane per data field");
        end
    endgenerate

    reg  [1:0] phase;
    wire       gram_done;
    wire       factor_done;
    wire       solve_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            done  <= 1'b0;
        end else begin
            done <= solve_done;
            case (phase)
                PHASE_IDLE:   if (start)       phase <= PHASE_GRAM;
                PHASE_GRAM:   if (gram_done)   phase <= PHASE_FACTOR;
                PHASE_FACTOR: if (factor_done) phase <= PHASE_SOLVE;
                default:      if (solve_done)  phase <= PHASE_IDLE;
            endcase
        end
    end

    wire in_gram   = (phase == PHASE_GRAM);
    wire in_factor = (phase == PHASE_FACTOR);
    wire in_solve  = (phase == PHASE_SOLVE);

    // Lane wiring, two lanes side by side in each bus
    wire [159:0] lane_acc0;
    wire [159:0] lane_acc1;
    wire [63:0]  lane_a_value;
    wire [63:0]  lane_rounded;
    wire [63:0]  lane_result;
    wire [1:0]   lane_energy_valid;
    wire [65:0]  lane_energy_value;
    wire [1:0]   lane_clipped;

    wire [1:0]  gram_issue;
    wire [63:0] gram_a;
    wire [63:0] gram_b;
    wire [2:0]  gram_acc_op;
    wire        gram_acc_select;

    wire [1:0]  factor_issue;
    wire [3:0]  factor_a_source;
    wire [5:0]  factor_a_index;
    wire [63:0] factor_a_external;
    wire [1:0]  factor_round_select;
    wire [1:0]  factor_b_copy;
    wire [63:0] factor_b_external;
    wire [1:0]  factor_conjugate;
    wire [3:0]  factor_round_mode;
    wire [5:0]  factor_acc_op;
    wire [1:0]  factor_acc_select;
    wire [1:0]  factor_result_write;
    wire [5:0]  factor_result_index;

    wire [1:0]  solve_issue;
    wire [3:0]  solve_a_source;
    wire [5:0]  solve_a_index;
    wire [63:0] solve_a_external;
    wire [1:0]  solve_round_select;
    wire [1:0]  solve_b_copy;
    wire [63:0] solve_b_external;
    wire [1:0]  solve_conjugate;
    wire [3:0]  solve_round_mode;
    wire [5:0]  solve_load_shift;
    wire [5:0]  solve_acc_op;
    wire [1:0]  solve_acc_select;
    wire [1:0]  solve_result_write;
    wire [5:0]  solve_result_index;
    wire [1:0]  solve_energy;

    // Gram unit on its own clock gate
    wire gram_active;
    wire gram_clock;

    jtp_clock_gate u_gram_gate (
        .clk          (clk),
        .enable       (start | gram_active),
        .test_enable  (scan_en),
        .gated_clock  (gram_clock)
    );

    wire        gram_resp_en;
    wire [9:0]  gram_resp_addr;
    wire        gram_sym_en;
    wire        gram_sym_write;
    wire [7:0]  gram_sym_addr;
    wire [63:0] gram_sym_wdata;

    jtp_gram u_gram (
        .clk             (gram_clock),
        .rst_n           (rst_n),
        .start           (start),
        .users           (users),
        .active          (gram_active),
        .done            (gram_done),
        .shift           (shift),
        .resp_en         (gram_resp_en),
        .resp_addr       (gram_resp_addr),
        .resp_rdata      (resp_rdata),
        .sym_en          (gram_sym_en),
        .sym_write       (gram_sym_write),
        .sym_addr        (gram_sym_addr),
        .sym_wdata       (gram_sym_wdata),
        .sym_rdata       (sym_rdata),
        .lane_issue      (gram_issue),
        .lane_a          (gram_a),
        .lane_b          (gram_b),
        .lane_acc_op     (gram_acc_op),
        .lane_acc_select (gram_acc_select),
        .lane_acc0       (lane_acc0),
        .lane_acc1       (lane_acc1)
    );

    // Factor
    wire        factor_sym_en;
    wire        factor_sym_write;
    wire [7:0]  factor_sym_addr;
    wire [63:0] factor_sym_wdata;
    wire        factor_mem_en;
    wire        factor_mem_write;
    wire [9:0]  factor_mem_addr;
    wire [63:0] factor_mem_wdata;
    wire        diagonal_start;
    wire [15:0] diagonal;
    wire        diagonal_dropped;
    wire        diagonal_done;
    wire [15:0] inverse;
    wire        inverse_drop;

    jtp_factor u_factor (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (gram_done),
        .users              (users),
        .done               (factor_done),
        .dropped            (drop_mask),
        .sym_en             (factor_sym_en),
        .sym_write          (factor_sym_write),
        .sym_addr           (factor_sym_addr),
        .sym_wdata          (factor_sym_wdata),
        .sym_rdata          (sym_rdata),
        .factor_en          (factor_mem_en),
        .factor_write       (factor_mem_write),
        .factor_addr        (factor_mem_addr),
        .factor_wdata       (factor_mem_wdata),
        .factor_rdata       (factor_rdata),
        .lane_issue         (factor_issue),
        .lane_a_source      (factor_a_source),
        .lane_a_index       (factor_a_index),
        .lane_a_external    (factor_a_external),
        .lane_round_select  (factor_round_select),
        .lane_b_copy        (factor_b_copy),
        .lane_b_external    (factor_b_external),
        .lane_conjugate     (factor_conjugate),
        .lane_round_mode    (factor_round_mode),
        .lane_acc_op        (factor_acc_op),
        .lane_acc_select    (factor_acc_select),
        .lane_result_write  (factor_result_write),
        .lane_result_index  (factor_result_index),
        .lane_a_value       (lane_a_value),
        .lane_rounded       (lane_rounded),
        .lane_result        (lane_result),
        .diagonal_start     (diagonal_start),
        .diagonal           (diagonal),
        .diagonal_dropped   (diagonal_dropped),
        .diagonal_done      (diagonal_done),
        .inverse            (inverse),
        .drop               (inverse_drop)
    );

    // Solve
    wire        solve_sym_en;
    wire        solve_sym_write;
    wire [7:0]  solve_sym_addr;
    wire [63:0] solve_sym_wdata;
    wire        solve_factor_en;
    wire [9:0]  solve_factor_addr;
    wire        scale_start;
    wire [47:0] energy;
    wire        scale_done;
    wire [15:0] gain;
    wire [6:0]  exponent;

    jtp_solve u_solve (
        .clk                (clk),
        .rst_n              (rst_n),
        .start              (factor_done),
        .users              (users),
        .dropped            (drop_mask),
        .done               (solve_done),
        .chip_shift         (chip_shift),
        .saturated          (saturated),
        .sym_en             (solve_sym_en),
        .sym_write          (solve_sym_write),
        .sym_addr           (solve_sym_addr),
        .sym_wdata          (solve_sym_wdata),
        .sym_rdata          (sym_rdata),
        .factor_en          (solve_factor_en),
        .factor_addr        (solve_factor_addr),
        .factor_rdata       (factor_rdata),
        .lane_issue         (solve_issue),
        .lane_a_source      (solve_a_source),
        .lane_a_index       (solve_a_index),
        .lane_a_external    (solve_a_external),
        .lane_round_select  (solve_round_select),
        .lane_b_copy        (solve_b_copy),
        .lane_b_external    (solve_b_external),
        .lane_conjugate     (solve_conjugate),
        .lane_round_mode    (solve_round_mode),
        .lane_load_shift    (solve_load_shift),
        .lane_acc_op        (solve_acc_op),
        .lane_acc_select    (solve_acc_select),
        .lane_result_write  (solve_result_write),
        .lane_result_index  (solve_result_index),
        .lane_energy        (solve_energy),
        .lane_result        (lane_result),
        .lane_energy_valid  (lane_energy_valid),
        .lane_energy_value  (lane_energy_value),
        .lane_clipped       (lane_clipped),
        .scale_start        (scale_start),
        .energy             (energy),
        .scale_done         (scale_done),
        .gain               (gain),
        .exponent           (exponent)
    );

    // Reciprocal square root, shared by the diagonals and the power scale
    jtp_rsqrt u_rsqrt (
        .clk            (clk),
        .rst_n          (rst_n),
        .diagonal_start (diagonal_start),
        .diagonal       (diagonal),
        .threshold      (threshold),
        .dropped        (diagonal_dropped),
        .scale_start    (scale_start),
        .energy         (energy),
        .shift          (shift),
        .amplitude      (amplitude),
        .diagonal_done  (diagonal_done),
        .inverse        (inverse),
        .drop           (inverse_drop),
        .scale_done     (scale_done),
        .gain           (gain),
        .exponent       (exponent)
    );

    // Lanes, driven by the sequencer of the running phase
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            wire        issue        = in_gram ? gram_issue[l] : in_factor ? factor_issue[l] : in_solve & solve_issue[l];
            wire [1:0]  a_source     = in_factor ? factor_a_source[2*l +: 2] : in_solve ? solve_a_source[2*l +: 2] : 2'd0;
            wire [2:0]  a_index      = in_factor ? factor_a_index[3*l +: 3] : solve_a_index[3*l +: 3];
            wire [31:0] a_external   = in_gram ? gram_a[32*l +: 32] : in_factor ? factor_a_external[32*l +: 32] : solve_a_external[32*l +: 32];
            wire        round_select = in_factor ? factor_round_select[l] : solve_round_select[l];
            wire        b_copy       = in_factor ? factor_b_copy[l] : in_solve & solve_b_copy[l];
            wire [31:0] b_external   = in_gram ? gram_b[32*l +: 32] : in_factor ? factor_b_external[32*l +: 32] : solve_b_external[32*l +: 32];
            wire        conjugate    = in_gram | (in_factor ? factor_conjugate[l] : solve_conjugate[l]);
            wire [1:0]  round_mode   = in_factor ? factor_round_mode[2*l +: 2] : in_solve ? solve_round_mode[2*l +: 2] : 2'd0;
            wire [2:0]  load_shift   = in_solve ? solve_load_shift[3*l +: 3] : 3'd0;
            wire [2:0]  acc_op       = in_gram ? gram_acc_op : in_factor ? factor_acc_op[3*l +: 3] : solve_acc_op[3*l +: 3];
            wire        acc_select   = in_gram ? gram_acc_select : in_factor ? factor_acc_select[l] : solve_acc_select[l];
            wire        result_write = in_factor ? factor_result_write[l] : in_solve & solve_result_write[l];
            wire [2:0]  result_index = in_factor ? factor_result_index[3*l +: 3] : solve_result_index[3*l +: 3];
            wire        energy_flag  = in_solve & solve_energy[l];

            jtp_lane u_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .issue         (issue),
                .a_source      (a_source),
                .a_index       (a_index),
                .a_external    (a_external),
                .round_select  (round_select),
                .b_copy        (b_copy),
                .b_external    (b_external),
                .conjugate     (conjugate),
                .round_mode    (round_mode),
                .load_shift    (load_shift),
                .acc_op        (acc_op),
                .acc_select    (acc_select),
                .result_write  (result_write),
                .result_index  (result_index),
                .energy        (energy_flag),
                .a_value       (lane_a_value[32*l +: 32]),
                .rounded       (lane_rounded[32*l +: 32]),
                .acc0          (lane_acc0[80*l +: 80]),
                .acc1          (lane_acc1[80*l +: 80]),
                .result        (lane_result[32*l +: 32]),
                .energy_valid  (lane_energy_valid[l]),
                .energy_value  (lane_energy_value[33*l +: 33]),
                .clipped       (lane_clipped[l])
            );
        end
    endgenerate

    // Memory ports of the running phase
    assign resp_en      = in_gram & gram_resp_en;
    assign resp_write   = 1'b0;
    assign resp_addr    = in_gram ? gram_resp_addr : 10'd0;
    assign resp_wdata   = 64'd0;

    assign sym_en       = in_gram ? gram_sym_en : in_factor ? factor_sym_en : in_solve & solve_sym_en;
    assign sym_write    = in_gram ? gram_sym_write : in_factor ? factor_sym_write : in_solve & solve_sym_write;
    assign sym_addr     = in_gram ? gram_sym_addr : in_factor ? factor_sym_addr : in_solve ? solve_sym_addr : 8'd0;
    assign sym_wdata    = in_gram ? gram_sym_wdata : in_factor ? factor_sym_wdata : in_solve ? solve_sym_wdata : 64'd0;

    assign factor_en    = in_factor ? factor_mem_en : in_solve & solve_factor_en;
    assign factor_write = in_factor & factor_mem_write;
    assign factor_addr  = in_factor ? factor_mem_addr : in_solve ? solve_factor_addr : 10'd0;
    assign factor_wdata = in_factor ? factor_mem_wdata : 64'd0;

    assign drop = |drop_mask;

endmodule
