// Forward solve, power scale and back substitution sequencer

module jtp_solve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [3:0]   users,
    input  wire [7:0]   dropped,
    output reg          done,
    output reg  [5:0]   chip_shift,
    output reg          saturated,

    output wire         sym_en,
    output wire         sym_write,
    output wire [7:0]   sym_addr,
    output wire [63:0]  sym_wdata,
    input  wire [63:0]  sym_rdata,

    output wire         factor_en,
    output wire [9:0]   factor_addr,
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
    output wire [5:0]   lane_load_shift,
    output wire [5:0]   lane_acc_op,
    output wire [1:0]   lane_acc_select,
    output wire [1:0]   lane_result_write,
    output wire [5:0]   lane_result_index,
    output wire [1:0]   lane_energy,
    input  wire [63:0]  lane_result,
    input  wire [1:0]   lane_energy_valid,
    input  wire [65:0]  lane_energy_value,
    input  wire [1:0]   lane_clipped,

    output reg          scale_start,
    output wire [47:0]  energy,
    input  wire         scale_done,
    input  wire [15:0]  gain,
    input  wire [6:0]   exponent
);

    localparam SOURCE_EXTERNAL = 2'd0;
    localparam SOURCE_VECTOR   = 2'd1;
    localparam SOURCE_ROUNDED  = 2'd2;

    localparam ROUND_NONE   = 2'd0;
    localparam ROUND_MULINV = 2'd1;
    localparam ROUND_SCALE  = 2'd2;

    localparam OP_NONE         = 3'd0;
    localparam OP_SUB          = 3'd2;
    localparam OP_LOAD         = 3'd3;
    localparam OP_LOAD_NEGATED = 3'd4;

    localparam B_CONSTANT = 3'd0;
    localparam B_MEMORY   = 3'd1;
    localparam B_COPY     = 3'd2;
    localparam B_GAIN     = 3'd3;
    localparam B_STORED   = 3'd4;

    localparam S_IDLE          = 4'd0;
    localparam S_FORWARD_INIT  = 4'd1;
    localparam S_FORWARD_WTERM = 4'd2;
    localparam S_FORWARD_LTERM = 4'd3;
    localparam S_FORWARD_DRAIN = 4'd4;
    localparam S_SCALE         = 4'd5;
    localparam S_SCALE_WAIT    = 4'd6;
    localparam S_BACK_INIT     = 4'd7;
    localparam S_BACK_WTERM    = 4'd8;
    localparam S_BACK_LTERM    = 4'd9;
    localparam S_BACK_DRAIN    = 4'd10;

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

    reg [3:0]  state;
    reg [4:0]  row;
    reg [47:0] energy_sum;
    reg [15:0] gain_held;
    reg [2:0]  element;
    reg [2:0]  term;
    reg [2:0]  back_shift;

    wire [2:0] last_user = users[2:0] - 3'd1;
    wire       backward  = (state == S_BACK_INIT) || (state == S_BACK_WTERM) || (state == S_BACK_LTERM) || (state == S_BACK_DRAIN);

    // Track the pending reciprocal multiply, one element at a time
    // A result reaches SYM five cycles after its reciprocal step. The previous row's values
    // are read back from there, so a step that needs the newest of them waits on memory_timer.
    reg       mulinv_pending;
    reg [2:0] mulinv_timer;
    reg       mulinv_acc;
    reg [2:0] mulinv_index;
    reg [9:0] mulinv_address;
    reg [7:0] mulinv_target;
    reg [2:0] dependent_timer;
    reg [2:0] memory_timer;
    reg [2:0] drain_timer;
    reg       energy_owed;
    reg [2:0] energy_index;

    // Write each result in place, and hold back a step that would read SYM in that cycle
    reg [4:0] write_valid;
    reg [7:0] write_address_0;
    reg [7:0] write_address_1;
    reg [7:0] write_address_2;
    reg [7:0] write_address_3;
    reg [7:0] write_address_4;

    wire fire_mulinv     = mulinv_pending && (mulinv_timer == 3'd0);
    wire dependent_ready = !mulinv_pending && (dependent_timer == 3'd0);
    wire write_now       = write_valid[4];

    // Form the main step of this cycle
    reg        step_valid;
    reg        step_last;
    reg        step_dependent;
    reg [1:0]  step_a_source;
    reg        step_a_zero;
    reg        step_stored;
    reg [2:0]  step_a_index;
    reg [2:0]  step_b_kind;
    reg        step_b_half;
    reg        step_conjugate;
    reg [1:0]  step_round_mode;
    reg [2:0]  step_acc_op;
    reg        step_sym_read;
    reg [7:0]  step_sym_address;
    reg        step_factor_read;
    reg [9:0]  step_factor_address;

    wire [4:0] forward_q   = row_base(element) + {2'd0, term};
    wire [4:0] back_q      = row_base(term) + {2'd0, element};
    wire [9:0] w_forward   = 10'd352 + {row - 5'd1, 5'd0};
    wire [9:0] w_backward  = 10'd352 + {row, 5'd0};
    wire [9:0] l_base      = {1'b0, row, 4'd0};

    always @(*) begin
        step_valid          = 1'b0;
        step_last           = 1'b0;
        step_dependent      = 1'b0;
        step_a_source       = SOURCE_VECTOR;
        step_a_zero         = 1'b0;
        step_stored         = 1'b0;
        step_a_index        = term;
        step_b_kind         = B_MEMORY;
        step_b_half         = 1'b0;
        step_conjugate      = backward;
        step_round_mode     = ROUND_NONE;
        step_acc_op         = OP_SUB;
        step_sym_read       = 1'b0;
        step_sym_address    = {row, element};
        step_factor_read    = 1'b0;
        step_factor_address = 10'd0;
        case (state)
            S_FORWARD_INIT: begin
                step_valid       = 1'b1;
                step_a_source    = SOURCE_EXTERNAL;
                step_a_zero      = dropped[element];
                step_b_kind      = B_CONSTANT;
                step_acc_op      = OP_LOAD_NEGATED;
                step_sym_read    = 1'b1;
                step_last        = (row == 5'd0) && (element == 3'd0);
            end
            S_FORWARD_WTERM: begin
                step_valid          = 1'b1;
                step_a_source       = SOURCE_EXTERNAL;
                step_sym_read       = 1'b1;
                step_sym_address    = {row - 5'd1, term};
                step_b_half         = term[0];
                step_factor_read    = 1'b1;
                step_factor_address = w_forward + {3'd0, element, 2'd0} + {7'd0, term[2:1]};
                step_last           = (element == 3'd0) && (term == last_user);
                step_dependent      = step_last;
                step_stored         = step_last;
            end
            S_FORWARD_LTERM: begin
                step_valid          = 1'b1;
                step_b_half         = forward_q[0];
                step_factor_read    = 1'b1;
                step_factor_address = l_base + {6'd0, forward_q[4:1]};
                step_last           = (term == element - 3'd1);
                step_dependent      = step_last;
            end
            S_BACK_INIT: begin
                step_valid       = 1'b1;
                step_a_source    = SOURCE_EXTERNAL;
                step_b_kind      = B_GAIN;
                step_conjugate   = 1'b0;
                step_round_mode  = ROUND_SCALE;
                step_acc_op      = OP_LOAD;
                step_sym_read    = 1'b1;
                step_last        = (row == 5'd21) && (element == last_user);
            end
            S_BACK_WTERM: begin
                step_valid          = 1'b1;
                step_a_source       = SOURCE_EXTERNAL;
                step_sym_read       = 1'b1;
                step_sym_address    = {row + 5'd1, term};
                step_b_half         = element[0];
                step_factor_read    = 1'b1;
                step_factor_address = w_backward + {3'd0, term, 2'd0} + {7'd0, element[2:1]};
                step_last           = (element == last_user) && (term == 3'd0);
                step_dependent      = step_last;
                step_stored         = step_last;
            end
            S_BACK_LTERM: begin
                step_valid          = 1'b1;
                step_b_half         = back_q[0];
                step_factor_read    = 1'b1;
                step_factor_address = l_base + {6'd0, back_q[4:1]};
                step_last           = (term == element + 3'd1);
                step_dependent      = step_last;
            end
            default: ;
        endcase
    end

    // Pay the energy of the previous result just ahead of the step that needs that result
    wire energy_step  = step_valid && step_dependent && energy_owed && !backward;
    wire final_energy = (state == S_FORWARD_DRAIN) && energy_owed;
    wire take_energy  = (energy_step || final_energy) && dependent_ready && !fire_mulinv;

    wire step_blocked = fire_mulinv
                      || energy_step
                      || (step_dependent && !dependent_ready)
                      || (step_stored && memory_timer != 3'd0)
                      || (step_last && mulinv_pending)
                      || (step_sym_read && write_now);
    wire step_go      = step_valid && !step_blocked;

    // Form the step word
    localparam MICRO_WIDTH = 25;

    wire [MICRO_WIDTH-1:0] micro = fire_mulinv ? {
            1'b1, SOURCE_ROUNDED, 1'b0, 3'd0, B_STORED, 1'b0, mulinv_index[1:0], 1'b0,
            ROUND_MULINV, OP_NONE, mulinv_acc, 1'b1, mulinv_index, 1'b0
        } : take_energy ? {
            1'b1, SOURCE_VECTOR, 1'b0, energy_index, B_COPY, 1'b0, 2'd0, 1'b1,
            ROUND_NONE, OP_NONE, 1'b0, 1'b0, 3'd0, 1'b1
        } : {
            step_go, step_a_source, step_a_zero, step_a_index, step_b_kind, step_b_half, 2'd0, step_conjugate,
            step_round_mode, step_acc_op, element[0], 1'b0, 3'd0, 1'b0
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
    wire       issue          = delay_2[24];
    wire [1:0] issue_a_source = delay_2[23:22];
    wire       issue_a_zero   = delay_2[21];
    wire [2:0] issue_a_index  = delay_2[20:18];
    wire [2:0] issue_b_kind   = delay_2[17:15];
    wire       issue_b_half   = delay_2[14];
    wire [1:0] issue_field    = delay_2[13:12];
    wire       issue_conj     = delay_2[11];
    wire [1:0] issue_round    = delay_2[10:9];
    wire [2:0] issue_acc_op   = delay_2[8:6];
    wire       issue_acc      = delay_2[5];
    wire       issue_result   = delay_2[4];
    wire [2:0] issue_index    = delay_2[3:1];
    wire       issue_energy   = delay_2[0];
    wire       next_acc       = delay_1[5];

    wire [31:0] factor_half  = issue_b_half ? factor_rdata[63:32] : factor_rdata[31:0];
    wire [15:0] stored_field = factor_rdata[16*issue_field +: 16];
    wire [63:0] a_symbols    = issue_a_zero ? 64'd0 : sym_rdata;

    reg [31:0] b_value;

    always @(*) begin
        case (issue_b_kind)
            B_CONSTANT: b_value = 32'h0000_8000;
            B_MEMORY:   b_value = factor_half;
            B_GAIN:     b_value = {16'd0, gain_held};
            B_STORED:   b_value = {16'd0, stored_field};
            default:    b_value = 32'd0;
        endcase
    end

    assign lane_issue         = {2{issue}};
    assign lane_a_source      = {2{issue_a_source}};
    assign lane_a_index       = {2{issue_a_index}};
    assign lane_a_external    = a_symbols;
    assign lane_round_select  = {2{next_acc}};
    assign lane_b_copy        = {2{issue_b_kind == B_COPY}};
    assign lane_b_external    = {2{b_value}};
    assign lane_conjugate     = {2{issue_conj}};
    assign lane_round_mode    = {2{issue_round}};
    assign lane_load_shift    = {2{back_shift}};
    assign lane_acc_op        = {2{issue_acc_op}};
    assign lane_acc_select    = {2{issue_acc}};
    assign lane_result_write  = {2{issue_result}};
    assign lane_result_index  = {2{issue_index}};
    assign lane_energy        = {2{issue_energy}};

    // Memory ports
    assign sym_en       = (step_go && step_sym_read) || write_now;
    assign sym_write    = write_now;
    assign sym_addr     = write_now ? write_address_4 : ((step_go && step_sym_read) ? step_sym_address : 8'd0);
    assign sym_wdata    = write_now ? lane_result : 64'd0;
    assign factor_en    = fire_mulinv || (step_go && step_factor_read);
    assign factor_addr  = fire_mulinv ? mulinv_address : ((step_go && step_factor_read) ? step_factor_address : 10'd0);

    // Sum the energy of both fields
    wire [47:0] energy_field1 = {{15{lane_energy_value[32]}}, lane_energy_value[32:0]};
    wire [47:0] energy_field2 = {{15{lane_energy_value[65]}}, lane_energy_value[65:33]};

    assign energy = energy_sum;

    // Advance
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= S_IDLE;
            row             <= 5'd0;
            element         <= 3'd0;
            term            <= 3'd0;
            back_shift      <= 3'd0;
            mulinv_pending  <= 1'b0;
            mulinv_timer    <= 3'd0;
            mulinv_acc      <= 1'b0;
            mulinv_index    <= 3'd0;
            mulinv_address  <= 10'd0;
            mulinv_target   <= 8'd0;
            dependent_timer <= 3'd0;
            memory_timer    <= 3'd0;
            drain_timer     <= 3'd0;
            energy_owed     <= 1'b0;
            energy_index    <= 3'd0;
            write_valid     <= 5'd0;
            write_address_0 <= 8'd0;
            write_address_1 <= 8'd0;
            write_address_2 <= 8'd0;
            write_address_3 <= 8'd0;
            write_address_4 <= 8'd0;
            energy_sum      <= 48'd0;
            gain_held       <= 16'd0;
            chip_shift      <= 6'd0;
            saturated       <= 1'b0;
            scale_start     <= 1'b0;
            done            <= 1'b0;
        end else begin
            done        <= 1'b0;
            scale_start <= 1'b0;

            if (mulinv_timer != 3'd0)
                mulinv_timer <= mulinv_timer - 3'd1;
            if (dependent_timer != 3'd0)
                dependent_timer <= dependent_timer - 3'd1;
            if (memory_timer != 3'd0)
                memory_timer <= memory_timer - 3'd1;
            if (drain_timer != 3'd0)
                drain_timer <= drain_timer - 3'd1;

            write_valid     <= {write_valid[3:0], fire_mulinv};
            write_address_0 <= mulinv_target;
            write_address_1 <= write_address_0;
            write_address_2 <= write_address_1;
            write_address_3 <= write_address_2;
            write_address_4 <= write_address_3;

            if (state != S_IDLE && |lane_clipped)
                saturated <= 1'b1;

            if (lane_energy_valid[0])
                energy_sum <= energy_sum + energy_field1 + energy_field2;

            if (fire_mulinv) begin
                mulinv_pending  <= 1'b0;
                dependent_timer <= 3'd2;
                memory_timer    <= 3'd5;
                energy_owed     <= !backward;
                energy_index    <= mulinv_index;
            end

            if (take_energy) begin
                energy_owed <= 1'b0;
                drain_timer <= 3'd5;
            end

            // Queue the reciprocal multiply of a finished element
            if (step_go && step_last) begin
                mulinv_pending <= 1'b1;
                mulinv_timer   <= 3'd3;
                mulinv_acc     <= element[0];
                mulinv_index   <= element;
                mulinv_address <= l_base + {8'd7, element[2]};
                mulinv_target  <= {row, element};
            end

            case (state)
                S_IDLE: begin
                    if (start) begin
                        state      <= S_FORWARD_INIT;
                        row        <= 5'd0;
                        element    <= 3'd0;
                        term       <= 3'd0;
                        energy_sum <= 48'd0;
                        saturated  <= 1'b0;
                    end
                end

                // Forward solve, row by row
                S_FORWARD_INIT: begin
                    term <= 3'd0;
                    if (step_go) begin
                        if (row != 5'd0)
                            state <= S_FORWARD_WTERM;
                        else if (element != 3'd0)
                            state <= S_FORWARD_LTERM;
                        else
                            forward_next();
                    end
                end

                S_FORWARD_WTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (term == last_user) begin
                            term <= 3'd0;
                            if (element != 3'd0) begin
                                state <= S_FORWARD_LTERM;
                            end else begin
                                forward_next();
                            end
                        end
                    end
                end

                S_FORWARD_LTERM: begin
                    if (step_go) begin
                        term <= term + 3'd1;
                        if (step_last) begin
                            term <= 3'd0;
                            forward_next();
                        end
                    end
                end

                S_FORWARD_DRAIN: begin
                    if (!mulinv_pending && !energy_owed && drain_timer == 3'd0 && write_valid == 5'd0) begin
                        state       <= S_SCALE;
                        scale_start <= 1'b1;
                    end
                end

                S_SCALE: begin
                    state <= S_SCALE_WAIT;
                end

                S_SCALE_WAIT: begin
                    if (scale_done) begin
                        gain_held  <= gain;
                        // Hold x one bit below y * G. eg is never below -4, so the shift of 1 - eb fits three bits.
                        back_shift <= 3'd1 - (exponent[6] ? exponent[2:0] : 3'd0);
                        chip_shift <= exponent[6] ? 6'd0 : exponent[5:0];
                        state      <= S_BACK_INIT;
                        row        <= 5'd21;
                        element    <= last_user;
                        term       <= 3'd0;
                    end
                end

                // Back substitution, last row first
                S_BACK_INIT: begin
                    term <= last_user;
                    if (step_go) begin
                        if (row != 5'd21)
                            state <= S_BACK_WTERM;
                        else if (element != last_user)
                            state <= S_BACK_LTERM;
                        else
                            back_next();
                    end
                end

                S_BACK_WTERM: begin
                    if (step_go) begin
                        term <= term - 3'd1;
                        if (term == 3'd0) begin
                            term <= last_user;
                            if (element != last_user)
                                state <= S_BACK_LTERM;
                            else
                                back_next();
                        end
                    end
                end

                S_BACK_LTERM: begin
                    if (step_go) begin
                        term <= term - 3'd1;
                        if (step_last)
                            back_next();
                    end
                end

                S_BACK_DRAIN: begin
                    if (!mulinv_pending && write_valid == 5'd0) begin
                        state <= S_IDLE;
                        done  <= 1'b1;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // Move to the next forward element
    task forward_next;
        begin
            if (element == last_user) begin
                element <= 3'd0;
                row     <= row + 5'd1;
                state   <= (row == 5'd21) ? S_FORWARD_DRAIN : S_FORWARD_INIT;
            end else begin
                element <= element + 3'd1;
                state   <= S_FORWARD_INIT;
            end
        end
    endtask

    // Move to the next backward element
    task back_next;
        begin
            term <= last_user;
            if (element == 3'd0) begin
                element <= last_user;
                row     <= row - 5'd1;
                state   <= (row == 5'd0) ? S_BACK_DRAIN : S_BACK_INIT;
            end else begin
                element <= element - 3'd1;
                state   <= S_BACK_INIT;
            end
        end
    endtask

endmodule
