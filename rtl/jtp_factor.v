// Block Cholesky factor sequencer

module jtp_factor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [3:0]   users,
    output reg          done,
    output reg  [7:0]   dropped,

    output wire         sym_en,
    output wire         sym_write,
    output wire [7:0]   sym_addr,
    output wire [63:0]  sym_wdata,
    input  wire [63:0]  sym_rdata,

    output wire         factor_en,
    output wire         factor_write,
    output wire [9:0]   factor_addr,
    output wire [63:0]  factor_wdata,
    input  wire [63:0]  factor_rdata,

    output wire [1:0]   lane_issue,
    output wire [3:0]   lane_a_source,
    output wire [5:0]   lane_a_index,
    output wire [63:0]  lane_a_external,
    output wire [1:0]   lane_round_select,
    output wire [1:0]   lane_b_copy,
    output wire [63:0]  lane_b_external,
    output wire [1:0]   lane_conjugate,
    output wire [3:0]   lane_round_mode,
    output wire [5:0]   lane_acc_op,
    output wire [1:0]   lane_acc_select,
    output wire [1:0]   lane_result_write,
    output wire [5:0]   lane_result_index,
    input  wire [63:0]  lane_a_value,
    input  wire [63:0]  lane_rounded,
    input  wire [63:0]  lane_result,

    output wire         diagonal_start,
    output wire [15:0]  diagonal,
    output wire         diagonal_dropped,
    input  wire         diagonal_done,
    input  wire [15:0]  inverse,
    input  wire         drop
);

    localparam SOURCE_EXTERNAL = 2'd0;
    localparam SOURCE_VECTOR   = 2'd1;
    localparam SOURCE_ROUNDED  = 2'd2;

    localparam OP_NONE         = 3'd0;
    localparam OP_SUB          = 3'd2;
    localparam OP_LOAD_NEGATED = 3'd4;

    // Spare SYM words that hold the W rows of the two lanes' users, entry m of both in word m
    localparam ROW_STORE = 8'd244;

    localparam B_CONSTANT  = 3'd0;
    localparam B_MEMORY    = 3'd1;
    localparam B_COPY      = 3'd2;
    localparam B_CROSS     = 3'd3;
    localparam B_INVERSE   = 3'd4;
    localparam B_STORED    = 3'd5;

    localparam S_IDLE        = 5'd0;
    localparam S_ROW_START   = 5'd1;
    localparam S_W_INIT0     = 5'd2;
    localparam S_W_INIT1     = 5'd3;
    localparam S_W_TERM      = 5'd4;
    localparam S_W_DRAIN     = 5'd5;
    localparam S_L_START     = 5'd7;
    localparam S_L_INIT0     = 5'd8;
    localparam S_L_INIT1     = 5'd9;
    localparam S_L_WTERM     = 5'd10;
    localparam S_L_LTERM     = 5'd11;
    localparam S_CROSS_INIT0 = 5'd12;
    localparam S_CROSS_INIT1 = 5'd13;
    localparam S_CROSS_WTERM = 5'd14;
    localparam S_CROSS_LTERM = 5'd15;
    localparam S_DIAGB_INIT  = 5'd16;
    localparam S_DIAGB_WTERM = 5'd17;
    localparam S_DIAGB_LTERM = 5'd18;
    localparam S_L_DRAIN     = 5'd19;
    localparam S_ROW_END     = 5'd21;
    localparam S_FINISH      = 5'd23;
    localparam S_NEXT_GROUP  = 5'd24;

    // The write states alone have state[4:2] = 3'b111, so the lanes' operand select decodes three bits
    localparam S_W_WRITE     = 5'd28;
    localparam S_L_WRITE     = 5'd29;
    localparam S_INV_WRITE   = 5'd30;

    // Find where row j of a lower block starts in entry order
    function [4:0] row_base;
        input [2:0] row;
        begin
            case (row)
                3'd0: row_base = 5'd0;
                3'd1: row_base = 5'd0;
                3'd2: row_base = 5'd1;
                3'd3: row_base = 5'd3;
                3'd4: row_base = 5'd6;
                3'd5: row_base = 5'd10;
                3'd6: row_base = 5'd15;
                default: row_base = 5'd21;
            endcase
        end
    endfunction

    // Find where row r of a lower triangle with diagonal starts
    function [5:0] triangle_base;
        input [2:0] row;
        begin
            triangle_base = {1'b0, row_base(row)} + {3'd0, row};
        end
    endfunction

    reg [4:0] state;
    reg [4:0] row;
    reg [1:0] group;
    reg [2:0] element;
    reg [2:0] term;
    reg       write_phase;
    reg       write_lane;
    reg [1:0] write_pair;
    reg [4:0] write_q;
    reg [2:0] write_row;
    reg [2:0] write_column;
    reg [31:0] write_stage;
    reg [31:0] carry;

    wire [2:0] last_user   = users[2:0] - 3'd1;
    wire [2:0] row_a       = {group, 1'b0};
    wire [2:0] row_b       = {group, 1'b1};
    wire       pair_full   = users > {1'b0, row_b};
    wire       first_row   = (row == 5'd0);
    wire [9:0] l_base      = {row, 4'd0};
    wire [9:0] l_previous  = {row - 5'd1, 4'd0};
    wire [9:0] w_base      = 10'd352 + {row - 5'd1, 5'd0};
    wire [3:0] pair_count  = (users + 4'd1) >> 1;
    wire [1:0] last_pair   = pair_count[1:0] - 2'd1;
    wire [7:0] user_mask   = ~(8'hff << users);

    // Entries of the group's lower rows
    wire [2:0] group_last_row = pair_full ? row_b : row_a;
    wire [4:0] group_first_q  = row_base(row_a);
    wire [4:0] group_last_q   = row_base(group_last_row) + {2'd0, group_last_row} - 5'd1;
    wire       group_has_lower = (group_last_row != 3'd0);

    // Track the pending reciprocal multiply and diagonal
    reg       mulinv_pending;
    reg [1:0] mulinv_lanes;
    reg       mulinv_acc;
    reg       mulinv_stored;
    reg [2:0] mulinv_index;
    reg [2:0] mulinv_timer;
    reg       diag_pending;
    reg       diag_lane;
    reg [2:0] diag_user;
    reg [2:0] diag_timer;
    reg [2:0] dependent_timer;
    reg [2:0] drain_timer;

    // Each W entry goes to the row store as it leaves the lanes, five cycles after its step
    reg [4:0] row_write_valid;
    reg [2:0] row_write_index_0;
    reg [2:0] row_write_index_1;
    reg [2:0] row_write_index_2;
    reg [2:0] row_write_index_3;
    reg [2:0] row_write_index_4;

    wire row_write_now = row_write_valid[4];

    reg [15:0] inverse_table [0:7];
    reg [7:0]  inverse_valid;
    reg [7:0]  inverse_ready;
    reg [2:0]  inverse_countdown;
    reg        inverse_counting;
    reg [2:0]  inverse_user;
    reg [2:0]  running_user;

    wire mulinv_ready = mulinv_pending && (mulinv_timer == 3'd0) && (mulinv_stored || inverse_ready[mulinv_index]);
    wire diag_fire    = diag_pending && (diag_timer == 3'd0);

    // Form the main step of this cycle
    reg        step_valid;
    reg [1:0]  step_issue;
    reg        step_last;
    reg        step_dependent;
    reg [1:0]  step_a_source;
    reg        step_a_half;
    reg        step_a_lane;
    reg [2:0]  step_a_index;
    reg [2:0]  step_b_kind;
    reg        step_b_half;
    reg [2:0]  step_acc_op;
    reg        step_acc;
    reg        step_sym_read;
    reg [7:0]  step_sym_address;
    reg        step_factor_read;
    reg [9:0]  step_factor_address;

    wire [4:0] term_q = row_base(element) + {2'd0, term};

    // Initial values: R1s by column pairs, R0Ts (row 0) or R0s as packed lower triangles
    wire       w_init        = (state == S_W_INIT0) || (state == S_W_INIT1);
    wire       init_second   = (state == S_W_INIT1) || (state == S_L_INIT1) || (state == S_CROSS_INIT1) || (state == S_DIAGB_INIT);
    wire [2:0] init_row      = init_second ? row_b : row_a;
    wire [2:0] init_column   = (state == S_DIAGB_INIT) ? row_b : element;
    wire [5:0] init_triangle = triangle_base(init_row) + {3'd0, init_column};

    always @(*) begin
        step_valid          = 1'b0;
        step_issue          = 2'b00;
        step_last           = 1'b0;
        step_dependent      = 1'b0;
        step_a_source       = SOURCE_VECTOR;
        step_a_half         = element[0];
        step_a_lane         = 1'b0;
        step_a_index        = term;
        step_b_kind         = B_MEMORY;
        step_b_half         = 1'b0;
        step_acc_op         = OP_SUB;
        step_acc            = element[0];
        step_sym_read       = 1'b0;
        step_sym_address    = 8'd0;
        step_factor_read    = 1'b0;
        step_factor_address = 10'd0;
        case (state)
            S_W_INIT0, S_W_INIT1, S_L_INIT0, S_L_INIT1, S_CROSS_INIT0, S_CROSS_INIT1, S_DIAGB_INIT: begin
                step_valid       = 1'b1;
                step_a_source    = SOURCE_EXTERNAL;
                step_b_kind      = B_CONSTANT;
                step_acc_op      = OP_LOAD_NEGATED;
                step_sym_read    = 1'b1;
                step_sym_address = w_init ? 8'd212 + {3'd0, init_row, element[2:1]}
                                          : (first_row ? 8'd194 : 8'd176) + {3'd0, init_triangle[5:1]};
                step_a_half      = w_init ? element[0] : init_triangle[0];
                step_issue       = (state == S_W_INIT0 || state == S_L_INIT0 || state == S_CROSS_INIT0) ? 2'b01 : 2'b10;
                if (state == S_DIAGB_INIT)
                    step_acc = 1'b1;
                case (state)
                    S_W_INIT0:     step_last = !pair_full && element == 3'd0;
                    S_W_INIT1:     step_last = element == 3'd0;
                    S_L_INIT0:     step_last = !pair_full && first_row && element == 3'd0;
                    S_L_INIT1:     step_last = first_row && element == 3'd0;
                    S_CROSS_INIT0: step_last = !pair_full && first_row && element == 3'd0;
                    S_CROSS_INIT1: step_last = first_row && element == 3'd0;
                    default:       step_last = 1'b0;
                endcase
            end

            S_W_TERM: begin
                step_valid          = 1'b1;
                step_issue          = {pair_full, 1'b1};
                step_b_half         = term_q[0];
                step_factor_read    = 1'b1;
                step_factor_address = l_previous + {6'd0, term_q[4:1]};
                step_last           = (term == element - 3'd1);
                step_dependent      = step_last;
            end

            S_L_WTERM, S_CROSS_WTERM, S_DIAGB_WTERM: begin
                step_valid          = 1'b1;
                step_issue          = (state == S_DIAGB_WTERM) ? 2'b10 : {pair_full, 1'b1};
                step_a_source       = SOURCE_EXTERNAL;
                step_a_lane         = 1'b1;
                step_sym_read       = 1'b1;
                step_sym_address    = ROW_STORE + {5'd0, term};
                step_b_half         = term[0];
                step_b_kind         = (state == S_L_WTERM) ? B_MEMORY : (state == S_CROSS_WTERM) ? B_CROSS : B_COPY;
                step_acc            = (state == S_DIAGB_WTERM) | element[0];
                step_factor_read    = (state == S_L_WTERM);
                step_factor_address = w_base + {3'd0, element, 2'd0} + {7'd0, term[2:1]};
                step_last           = (term == last_user) && (element == 3'd0) && (state != S_DIAGB_WTERM);
            end

            S_L_LTERM, S_CROSS_LTERM, S_DIAGB_LTERM: begin
                step_valid          = 1'b1;
                step_issue          = (state == S_DIAGB_LTERM) ? 2'b10 : {pair_full, 1'b1};
                step_b_half         = term_q[0];
                step_b_kind         = (state == S_L_LTERM) ? B_MEMORY : (state == S_CROSS_LTERM) ? B_CROSS : B_COPY;
                step_acc            = (state == S_DIAGB_LTERM) | element[0];
                step_factor_read    = (state == S_L_LTERM);
                step_factor_address = l_base + {6'd0, term_q[4:1]};
                step_last           = (state == S_DIAGB_LTERM) ? (term == row_a) : (term == element - 3'd1);
                step_dependent      = step_last;
            end

            default: ;
        endcase
    end

    // Hold the step back for a pending multiply or an unfinished operand
    wire step_in_cross    = (state == S_CROSS_INIT0) || (state == S_CROSS_INIT1) || (state == S_CROSS_WTERM) || (state == S_CROSS_LTERM);
    wire step_in_diag_b   = (state == S_DIAGB_LTERM);
    wire step_sets_mulinv = step_last && ((!step_in_cross && !step_in_diag_b) || (step_in_cross && pair_full));
    wire step_sets_diag   = step_last && (step_in_cross || step_in_diag_b);
    wire step_blocked     = mulinv_ready
                          || (step_dependent && (mulinv_pending || dependent_timer != 3'd0))
                          || (step_sets_mulinv && mulinv_pending)
                          || (step_sets_diag && diag_pending)
                          || (step_sym_read && row_write_now);
    wire step_go          = step_valid && !step_blocked;

    // Write W rows, L entries and reciprocals from the lanes' row vectors
    wire       write_active     = &state[4:2];
    wire       write_read_lane  = state[0] ? (write_row != row_a) : write_lane;
    wire [2:0] write_read_index = state[0] ? write_column : {write_pair, write_phase};
    reg        write_enable;
    reg [9:0]  write_address;
    reg [63:0] write_data;

    wire [31:0] write_value     = write_read_lane ? lane_a_value[63:32] : lane_a_value[31:0];
    wire        write_q_before  = (write_q < group_first_q);
    wire        write_q_after   = (write_q > group_last_q);

    always @(*) begin
        write_enable      = 1'b0;
        write_address     = 10'd0;
        write_data        = 64'd0;
        case (state)
            S_W_WRITE: begin
                write_enable      = write_phase;
                write_address     = w_base + {3'd0, group, write_lane, write_pair};
                write_data        = {write_value, write_stage};
            end
            S_L_WRITE: begin
                write_enable      = write_q[0];
                write_address     = l_base + {6'd0, write_q[4:1]};
                write_data        = {write_q_after ? 32'd0 : write_value, write_stage};
            end
            S_INV_WRITE: begin
                write_enable  = 1'b1;
                write_address = l_base + {9'd7, write_phase};
                write_data    = write_phase ? {inverse_table[7], inverse_table[6], inverse_table[5], inverse_table[4]}
                                            : {inverse_table[3], inverse_table[2], inverse_table[1], inverse_table[0]};
            end
            default: ;
        endcase
    end

    // Form the step word
    wire        fire_mulinv = mulinv_ready;
    wire [1:0]  micro_issue = fire_mulinv ? mulinv_lanes : (step_go ? step_issue : 2'b00);

    localparam MICRO_WIDTH = 31;

    wire [MICRO_WIDTH-1:0] micro = {
        micro_issue,                                                         // 30:29
        fire_mulinv ? SOURCE_ROUNDED : step_a_source,                        // 28:27
        step_a_half,                                                         // 26
        !fire_mulinv && step_a_lane,                                         // 25
        step_a_index,                                                        // 24:22
        fire_mulinv ? (mulinv_stored ? B_STORED : B_INVERSE) : step_b_kind,  // 21:19
        step_b_half,                                                         // 18
        fire_mulinv ? mulinv_index : 3'd0,                                   // 17:15
        !fire_mulinv,                                                        // 14 conjugate
        fire_mulinv,                                                         // 13 reciprocal rounding
        fire_mulinv ? OP_NONE : step_acc_op,                                 // 12:10
        fire_mulinv ? mulinv_acc : step_acc,                                 // 9
        fire_mulinv,                                                         // 8 result write
        mulinv_index,                                                        // 7:5
        diag_fire,                                                           // 4
        diag_lane,                                                           // 3
        diag_user                                                            // 2:0
    };

    reg [MICRO_WIDTH-1:0] delay_0;
    reg [MICRO_WIDTH-1:0] delay_1;
    reg [MICRO_WIDTH-1:0] delay_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_0 <= {MICRO_WIDTH{1'b0}};
            delay_1 <= {MICRO_WIDTH{1'b0}};
            delay_2 <= {MICRO_WIDTH{1'b0}};
        end else begin
            delay_0 <= micro;
            delay_1 <= delay_0;
            delay_2 <= delay_1;
        end
    end

    // Decode the step at the read data
    wire [1:0] issue_lanes     = delay_2[30:29];
    wire [1:0] issue_a_source  = delay_2[28:27];
    wire       issue_a_half    = delay_2[26];
    wire       issue_a_lane    = delay_2[25];
    wire [2:0] issue_a_index   = delay_2[24:22];
    wire [2:0] issue_b_kind    = delay_2[21:19];
    wire       issue_b_half    = delay_2[18];
    wire [2:0] issue_inverse   = delay_2[17:15];
    wire       issue_conj      = delay_2[14];
    wire       issue_mulinv    = delay_2[13];
    wire [2:0] issue_acc_op    = delay_2[12:10];
    wire       issue_acc       = delay_2[9];
    wire       issue_result    = delay_2[8];
    wire [2:0] issue_index     = delay_2[7:5];
    wire       issue_diag      = delay_2[4];
    wire       issue_diag_lane = delay_2[3];
    wire [2:0] issue_diag_user = delay_2[2:0];
    wire       next_acc        = delay_1[9];

    wire [31:0] sym_half     = issue_a_half ? sym_rdata[63:32] : sym_rdata[31:0];
    wire [31:0] factor_half  = issue_b_half ? factor_rdata[63:32] : factor_rdata[31:0];
    wire [15:0] stored_field = factor_rdata[16*issue_inverse[1:0] +: 16];

    // A reciprocal taken in the cycle it leaves the square root comes straight from its output
    wire inverse_bypass = diagonal_done && (issue_inverse == running_user);

    reg [31:0] b_value;

    always @(*) begin
        case (issue_b_kind)
            B_CONSTANT: b_value = 32'h0000_8000;
            B_MEMORY:   b_value = factor_half;
            B_INVERSE:  b_value = {16'd0, inverse_bypass ? inverse : inverse_table[issue_inverse]};
            B_STORED:   b_value = {16'd0, stored_field};
            default:    b_value = lane_a_value[31:0];
        endcase
    end

    wire lane_source_write = write_active;

    assign lane_issue         = issue_lanes;
    assign lane_a_source      = lane_source_write ? {2{SOURCE_VECTOR}} : {2{issue_a_source}};
    assign lane_a_index       = lane_source_write ? {2{write_read_index}} : {2{issue_a_index}};
    assign lane_a_external    = issue_a_lane ? sym_rdata : {2{sym_half}};
    assign lane_round_select  = {(issue_diag && issue_diag_lane) ? 1'b1 : next_acc,
                                 (issue_diag && !issue_diag_lane) ? 1'b0 : next_acc};
    assign lane_b_copy        = {issue_b_kind == B_COPY, issue_b_kind == B_COPY || issue_b_kind == B_CROSS};
    assign lane_b_external    = {2{b_value}};
    assign lane_conjugate     = {2{issue_conj}};
    assign lane_round_mode    = {2{1'b0, issue_mulinv}};
    assign lane_acc_op        = {2{issue_acc_op}};
    assign lane_acc_select    = {2{issue_acc}};
    assign lane_result_write  = {2{issue_result}};
    assign lane_result_index  = {2{issue_index}};

    // Start the reciprocal square root
    assign diagonal_start   = issue_diag;
    assign diagonal         = issue_diag_lane ? lane_rounded[47:32] : lane_rounded[15:0];
    assign diagonal_dropped = dropped[issue_diag_user];

    // Memory ports
    assign sym_en       = (step_go && step_sym_read) || row_write_now;
    assign sym_write    = row_write_now;
    assign sym_addr     = row_write_now ? ROW_STORE + {5'd0, row_write_index_4} : ((step_go && step_sym_read) ? step_sym_address : 8'd0);
    assign sym_wdata    = row_write_now ? lane_result : 64'd0;
    assign factor_en    = (fire_mulinv && mulinv_stored) || (step_go && step_factor_read) || write_enable;
    assign factor_write = write_enable;
    assign factor_addr  = write_enable ? write_address :
                          (fire_mulinv && mulinv_stored) ? l_previous + {6'd0, 3'b111, mulinv_index[2]} :
                          (step_go && step_factor_read) ? step_factor_address : 10'd0;
    assign factor_wdata = write_enable ? write_data : 64'd0;

    // Next states after the initial values of an element
    wire [4:0] w_after_init     = (element != 3'd0) ? S_W_TERM : ((element == last_user) ? S_W_DRAIN : S_W_INIT0);
    wire [4:0] l_next_element   = (element + 3'd1 == row_a) ? S_CROSS_INIT0 : S_L_INIT0;
    wire [4:0] l_after_init     = !first_row ? S_L_WTERM : ((element == 3'd0) ? l_next_element : S_L_LTERM);
    wire [4:0] cross_next       = pair_full ? S_DIAGB_INIT : S_L_DRAIN;
    wire [4:0] cross_after_init = !first_row ? S_CROSS_WTERM : ((row_a == 3'd0) ? cross_next : S_CROSS_LTERM);

    // Advance
    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= S_IDLE;
            row               <= 5'd0;
            group             <= 2'd0;
            element           <= 3'd0;
            term              <= 3'd0;
            write_phase       <= 1'b0;
            write_lane        <= 1'b0;
            write_pair        <= 2'd0;
            write_q           <= 5'd0;
            write_row         <= 3'd0;
            write_column      <= 3'd0;
            write_stage       <= 32'd0;
            carry             <= 32'd0;
            mulinv_pending    <= 1'b0;
            mulinv_lanes      <= 2'b00;
            mulinv_acc        <= 1'b0;
            mulinv_stored     <= 1'b0;
            mulinv_index      <= 3'd0;
            mulinv_timer      <= 3'd0;
            diag_pending      <= 1'b0;
            diag_lane         <= 1'b0;
            diag_user         <= 3'd0;
            diag_timer        <= 3'd0;
            dependent_timer   <= 3'd0;
            drain_timer       <= 3'd0;
            row_write_valid   <= 5'd0;
            row_write_index_0 <= 3'd0;
            row_write_index_1 <= 3'd0;
            row_write_index_2 <= 3'd0;
            row_write_index_3 <= 3'd0;
            row_write_index_4 <= 3'd0;
            inverse_valid     <= 8'd0;
            inverse_ready     <= 8'd0;
            inverse_countdown <= 3'd0;
            inverse_counting  <= 1'b0;
            inverse_user      <= 3'd0;
            running_user      <= 3'd0;
            dropped           <= 8'd0;
            done              <= 1'b0;
            for (n = 0; n < 8; n = n + 1)
                inverse_table[n] <= 16'd0;
        end else begin
            done <= 1'b0;

            if (mulinv_timer != 3'd0)
                mulinv_timer <= mulinv_timer - 3'd1;
            if (diag_timer != 3'd0)
                diag_timer <= diag_timer - 3'd1;
            if (dependent_timer != 3'd0)
                dependent_timer <= dependent_timer - 3'd1;
            if (drain_timer != 3'd0)
                drain_timer <= drain_timer - 3'd1;

            row_write_valid   <= {row_write_valid[3:0], fire_mulinv && mulinv_stored};
            row_write_index_0 <= mulinv_index;
            row_write_index_1 <= row_write_index_0;
            row_write_index_2 <= row_write_index_1;
            row_write_index_3 <= row_write_index_2;
            row_write_index_4 <= row_write_index_3;

            if (fire_mulinv) begin
                mulinv_pending  <= 1'b0;
                dependent_timer <= 3'd2;
                drain_timer     <= 3'd5;
            end

            if (diag_fire)
                diag_pending <= 1'b0;

            // Mark the reciprocal usable by a step that issues when it leaves the square root
            if (diag_fire) begin
                inverse_counting  <= 1'b1;
                inverse_countdown <= 3'd5;
                inverse_user      <= diag_user;
            end else if (inverse_counting) begin
                inverse_countdown <= inverse_countdown - 3'd1;
                if (inverse_countdown == 3'd0) begin
                    inverse_counting            <= 1'b0;
                    inverse_ready[inverse_user] <= 1'b1;
                end
            end

            // Collect the reciprocal diagonal
            if (issue_diag)
                running_user <= issue_diag_user;
            if (diagonal_done) begin
                inverse_table[running_user] <= inverse;
                inverse_valid[running_user] <= 1'b1;
                if (drop)
                    dropped[running_user] <= 1'b1;
            end

            // Queue the work that follows the last step of an element
            if (step_go && step_last) begin
                case (state)
                    S_W_INIT0, S_W_INIT1, S_W_TERM: begin
                        mulinv_pending <= 1'b1;
                        mulinv_lanes   <= {pair_full, 1'b1};
                        mulinv_acc     <= element[0];
                        mulinv_stored  <= 1'b1;
                        mulinv_index   <= element;
                        mulinv_timer   <= 3'd3;
                    end
                    S_L_INIT0, S_L_INIT1, S_L_WTERM, S_L_LTERM: begin
                        mulinv_pending <= 1'b1;
                        mulinv_lanes   <= {pair_full, 1'b1};
                        mulinv_acc     <= element[0];
                        mulinv_stored  <= 1'b0;
                        mulinv_index   <= element;
                        mulinv_timer   <= 3'd3;
                    end
                    S_CROSS_INIT0, S_CROSS_INIT1, S_CROSS_WTERM, S_CROSS_LTERM: begin
                        diag_pending <= 1'b1;
                        diag_lane    <= 1'b0;
                        diag_user    <= row_a;
                        diag_timer   <= 3'd2;
                        if (pair_full) begin
                            mulinv_pending <= 1'b1;
                            mulinv_lanes   <= 2'b10;
                            mulinv_acc     <= 1'b0;
                            mulinv_stored  <= 1'b0;
                            mulinv_index   <= row_a;
                                mulinv_timer   <= 3'd3;
                        end
                    end
                    default: begin
                        diag_pending <= 1'b1;
                        diag_lane    <= 1'b1;
                        diag_user    <= row_b;
                        diag_timer   <= 3'd2;
                    end
                endcase
            end

            case (state)
                S_IDLE: begin
                    if (start) begin
                        state   <= S_ROW_START;
                        row     <= 5'd0;
                        dropped <= 8'd0;
                        carry   <= 32'd0;
                    end
                end

                S_ROW_START: begin
                    inverse_valid <= 8'd0;
                    inverse_ready <= 8'd0;
                    group         <= 2'd0;
                    element       <= 3'd0;
                    term          <= 3'd0;
                    state         <= first_row ? S_L_START : S_W_INIT0;
                end

                // Cross terms W(i) of the group's rows
                S_W_INIT0: begin
                    term <= 3'd0;
                    if (step_go)
                        state <= pair_full ? S_W_INIT1 : w_after_init;
                    if (step_go && !pair_full && element == 3'd0)
                        element <= element + 3'd1;
                end

                S_W_INIT1: begin
                    term <= 3'd0;
                    if (step_go)
                        state <= w_after_init;
                    if (step_go && element == 3'd0)
                        element <= element + 3'd1;
                end

                S_W_TERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (step_last) begin
                            term    <= 3'd0;
                            element <= element + 3'd1;
                            state   <= (element == last_user) ? S_W_DRAIN : S_W_INIT0;
                        end
                    end
                end

                S_W_DRAIN: begin
                    if (!mulinv_pending && drain_timer == 3'd0 && row_write_valid == 5'd0) begin
                        state       <= S_W_WRITE;
                        write_phase <= 1'b0;
                        write_lane  <= 1'b0;
                        write_pair  <= 2'd0;
                    end
                end

                S_W_WRITE: begin
                    write_phase <= !write_phase;
                    if (!write_phase)
                        write_stage <= write_value;
                    if (write_phase) begin
                        write_pair <= write_pair + 2'd1;
                        if (write_pair == last_pair) begin
                            write_pair <= 2'd0;
                            write_lane <= 1'b1;
                            if (write_lane || !pair_full)
                                state <= S_L_START;
                        end
                    end
                end

                // Lower entries of the group's rows left of the group
                S_L_START: begin
                    element <= 3'd0;
                    term    <= 3'd0;
                    state   <= (group == 2'd0) ? S_CROSS_INIT0 : S_L_INIT0;
                end

                S_L_INIT0: begin
                    term <= 3'd0;
                    if (step_go)
                        state <= pair_full ? S_L_INIT1 : l_after_init;
                    if (step_go && step_last)
                        element <= element + 3'd1;
                end

                S_L_INIT1: begin
                    term <= 3'd0;
                    if (step_go)
                        state <= l_after_init;
                    if (step_go && step_last)
                        element <= element + 3'd1;
                end

                S_L_WTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (term == last_user) begin
                            term  <= 3'd0;
                            state <= (element == 3'd0) ? l_next_element : S_L_LTERM;
                            if (element == 3'd0)
                                element <= element + 3'd1;
                        end
                    end
                end

                S_L_LTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (step_last) begin
                            term    <= 3'd0;
                            element <= element + 3'd1;
                            state   <= l_next_element;
                        end
                    end
                end

                // Diagonal of row A beside entry (B, A)
                S_CROSS_INIT0: begin
                    term <= 3'd0;
                    if (step_go)
                        state <= pair_full ? S_CROSS_INIT1 : cross_after_init;
                end

                S_CROSS_INIT1: begin
                    term <= 3'd0;
                    if (step_go)
                        state <= cross_after_init;
                end

                S_CROSS_WTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (term == last_user) begin
                            term  <= 3'd0;
                            state <= (row_a == 3'd0) ? cross_next : S_CROSS_LTERM;
                        end
                    end
                end

                S_CROSS_LTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (step_last) begin
                            term  <= 3'd0;
                            state <= cross_next;
                        end
                    end
                end

                // Diagonal of row B
                S_DIAGB_INIT: begin
                    term <= 3'd0;
                    if (step_go)
                        state <= first_row ? S_DIAGB_LTERM : S_DIAGB_WTERM;
                end

                S_DIAGB_WTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (term == last_user) begin
                            term  <= 3'd0;
                            state <= S_DIAGB_LTERM;
                        end
                    end
                end

                S_DIAGB_LTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (step_last) begin
                            term  <= 3'd0;
                            state <= S_L_DRAIN;
                        end
                    end
                end

                S_L_DRAIN: begin
                    if (!mulinv_pending && !diag_pending && drain_timer == 3'd0) begin
                        state        <= group_has_lower ? S_L_WRITE : S_NEXT_GROUP;
                        write_q      <= {group_first_q[4:1], 1'b0};
                        write_row    <= (row_a == 3'd0) ? 3'd1 : row_a;
                        write_column <= 3'd0;
                    end
                end

                S_L_WRITE: begin
                    if (!write_q[0]) begin
                        write_stage <= write_q_before ? carry : write_value;
                    end else if (write_q_after) begin
                        carry <= write_stage;
                    end
                    if (!write_q_before && !write_q_after) begin
                        if (write_column + 3'd1 == write_row) begin
                            write_row    <= write_row + 3'd1;
                            write_column <= 3'd0;
                        end else begin
                            write_column <= write_column + 3'd1;
                        end
                    end
                    write_q <= write_q + 5'd1;
                    if (write_q[0] && write_q + 5'd1 > group_last_q)
                        state <= S_NEXT_GROUP;
                end

                S_NEXT_GROUP: begin
                    element <= 3'd0;
                    term    <= 3'd0;
                    group   <= group + 2'd1;
                    if (group == last_pair)
                        state <= S_ROW_END;
                    else
                        state <= first_row ? S_L_START : S_W_INIT0;
                end

                S_ROW_END: begin
                    write_phase <= 1'b0;
                    if ((inverse_valid | ~user_mask) == 8'hff && !diag_pending)
                        state <= S_INV_WRITE;
                end

                S_INV_WRITE: begin
                    write_phase <= 1'b1;
                    if (write_phase) begin
                        row   <= row + 5'd1;
                        state <= (row == 5'd21) ? S_FINISH : S_ROW_START;
                    end
                end

                S_FINISH: begin
                    done  <= 1'b1;
                    state <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // Check the diagonal loop: the reciprocal is usable 13 cycles after the
    // last step of its diagonal, which would be that step's read request.
    wire diagonal_request = step_go && step_sets_diag;

    assert property (@(posedge clk) disable iff (!rst_n) diagonal_done |-> $past(diagonal_request, 13));

endmodule
