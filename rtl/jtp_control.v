// Slot controller

module jtp_control (
    input              clk,
    input              rst_n,
    input              scan_en,

    // register file
    input              enable,
    input              pending,
    input      [2:0]   next_users,
    input      [7:0]   next_slot_number,
    input      [14:0]  next_amplitude,
    input      [15:0]  next_threshold,
    input      [255:0] next_codes,
    input              strobe_count_write,
    input      [7:0]   strobe_count_wdata,
    output             take,
    output             event_underrun,
    output             event_drop,
    output             event_discard,
    output             event_frame,
    output             event_saturated,
    output             busy,
    output reg [7:0]   last_drop_mask,
    output reg [7:0]   last_slot_number,
    output reg [31:0]  slot_cycles,
    output reg [7:0]   strobe_count,

    // front end
    input              fe_slot_strobe,
    output reg         chip_slot_ready,

    // set of the slot in intake or processing
    output reg [3:0]   users,
    output reg [255:0] codes,
    output reg [14:0]  amplitude,
    output reg [15:0]  threshold,

    // intake
    output reg         intake_start,
    input              intake_est_first,
    input              intake_frame_error,
    input              intake_done,

    // response builder
    output reg         response_gate_enable,
    output reg         response_start,
    input              response_done,

    // processing core
    output reg         proc_gate_enable,
    output reg         proc_start,
    input              proc_done,
    input      [5:0]   proc_chip_shift,
    input      [7:0]   proc_drop_mask,
    input              proc_drop,
    input              proc_saturated,

    // spreader
    output reg         spreader_gate_enable,
    output             spreader_start,
    output             spreader_stop,
    output     [3:0]   spreader_users,
    output     [5:0]   spreader_chip_shift,
    input              spreader_done,

    // memory ownership
    output reg         proc_bank,
    output reg         air_bank,
    output reg [1:0]   intake_owner,
    output reg [1:0]   response_owner,
    output reg [1:0]   proc_owner,
    output reg [1:0]   spreader_owner
);

    localparam [1:0] BANK_FREE  = 2'd0;
    localparam [1:0] BANK_WORK  = 2'd1;
    localparam [1:0] BANK_READY = 2'd2;
    localparam [1:0] BANK_AIR   = 2'd3;

    localparam [2:0] SEQ_IDLE         = 3'd0;
    localparam [2:0] SEQ_INTAKE       = 3'd1;
    localparam [2:0] SEQ_RESPONSE_ARM = 3'd2;
    localparam [2:0] SEQ_RESPONSE     = 3'd3;
    localparam [2:0] SEQ_PROC_ARM     = 3'd4;
    localparam [2:0] SEQ_PROC         = 3'd5;

    reg [2:0]  sequence_state;
    reg [2:0]  sequence_next;

    reg [1:0]  bank_state [0:1];
    reg [1:0]  bank_next [0:1];
    wire [3:0] bank_users [0:1];
    wire [7:0] bank_number [0:1];
    reg [5:0]  bank_chip_shift [0:1];

    reg        candidate_bank;
    reg [1:0]  linger;
    reg [31:0] cycle_count;

    reg [1:0]  discard;
    reg [7:0]  strobe_count_next;
    reg [1:0]  linger_next;

    integer b;

    // Bank states
    wire [1:0] bank_free = {bank_state[1] == BANK_FREE, bank_state[0] == BANK_FREE};
    wire [1:0] bank_ready = {bank_state[1] == BANK_READY, bank_state[0] == BANK_READY};
    wire [1:0] bank_air = {bank_state[1] == BANK_AIR, bank_state[0] == BANK_AIR};
    wire       on_air = |bank_air;

    // Take the pending set into a wholly free bank, bank 0 first
    assign take = (sequence_state == SEQ_IDLE) & enable & pending & (|bank_free);
    wire take_bank = ~bank_free[0];

    // Phase ends, ignored outside their own phase
    wire intake_finished = intake_done & (sequence_state == SEQ_INTAKE);
    wire response_finished = response_done & (sequence_state == SEQ_RESPONSE);
    wire proc_finished = proc_done & (sequence_state == SEQ_PROC);

    // Slot strobe
    wire strobe_hit = fe_slot_strobe & chip_slot_ready;
    assign spreader_start = strobe_hit;
    assign spreader_stop = fe_slot_strobe & on_air;
    assign event_underrun = fe_slot_strobe & ~chip_slot_ready;

    // Present the set of the slot that is starting or on air
    wire spreader_bank = strobe_hit ? candidate_bank : air_bank;
    assign spreader_users = bank_users[spreader_bank];
    assign spreader_chip_shift = bank_chip_shift[spreader_bank];

    // Find READY slots whose strobe has passed
    wire [7:0] age0 = strobe_count - bank_number[0];
    wire [7:0] age1 = strobe_count - bank_number[1];
    wire [1:0] passed = {(age1 != 8'd0) & ~age1[7], (age0 != 8'd0) & ~age0[7]};

    assign event_discard = |discard;
    assign event_frame = intake_frame_error;
    assign event_drop = proc_finished & proc_drop;
    assign event_saturated = proc_finished & proc_saturated;
    assign busy = (sequence_state != SEQ_IDLE);

    // Sequence the phases of the slot in intake or processing
    always @* begin
        sequence_next = sequence_state;
        case (sequence_state)
            SEQ_IDLE: begin
                if (take) begin
                    sequence_next = SEQ_INTAKE;
                end
            end
            SEQ_INTAKE: begin
                if (intake_finished) begin
                    sequence_next = SEQ_RESPONSE_ARM;
                end
            end
            SEQ_RESPONSE_ARM: begin
                sequence_next = SEQ_RESPONSE;
            end
            SEQ_RESPONSE: begin
                if (response_finished) begin
                    sequence_next = SEQ_PROC_ARM;
                end
            end
            SEQ_PROC_ARM: begin
                sequence_next = SEQ_PROC;
            end
            SEQ_PROC: begin
                if (proc_finished) begin
                    sequence_next = SEQ_IDLE;
                end
            end
            default: begin
                sequence_next = SEQ_IDLE;
            end
        endcase
    end

    wire proc_bank_next = take ? take_bank : proc_bank;

    // Move each bank between owners
    always @* begin
        for (b = 0; b < 2; b = b + 1) begin
            bank_next[b] = bank_state[b];
            discard[b] = 1'b0;
            case (bank_state[b])
                BANK_FREE: begin
                    if (take && (take_bank == b[0])) begin
                        bank_next[b] = BANK_WORK;
                    end
                end
                BANK_WORK: begin
                    if (proc_finished && (proc_bank == b[0])) begin
                        bank_next[b] = BANK_READY;
                    end
                end
                BANK_READY: begin
                    if (strobe_hit && (candidate_bank == b[0])) begin
                        bank_next[b] = BANK_AIR;
                    end else if (passed[b]) begin
                        bank_next[b] = BANK_FREE;
                        discard[b] = 1'b1;
                    end
                end
                default: begin
                    if (fe_slot_strobe || spreader_done) begin
                        bank_next[b] = BANK_FREE;
                    end
                end
            endcase
        end
    end

    // Count the slot strobes, a register write wins
    always @* begin
        if (strobe_count_write) begin
            strobe_count_next = strobe_count_wdata;
        end else if (fe_slot_strobe) begin
            strobe_count_next = strobe_count + 8'd1;
        end else begin
            strobe_count_next = strobe_count;
        end
    end

    // A slot that has only just become READY is not offered for one cycle,
    // so that the spreader clock runs a cycle ahead of its start.
    wire [1:0] ready_offered = {(bank_next[1] == BANK_READY) & bank_ready[1], (bank_next[0] == BANK_READY) & bank_ready[0]};
    wire [1:0] number_due = {bank_number[1] == strobe_count_next, bank_number[0] == strobe_count_next};
    wire [1:0] due = ready_offered & number_due;

    // Keep the spreader clock for a few cycles after air ends to let it settle
    wire air_ending = on_air & (fe_slot_strobe | spreader_done);
    wire [1:0] ready_or_air_next = {bank_next[1][1], bank_next[0][1]};

    always @* begin
        if (air_ending) begin
            linger_next = 2'd3;
        end else if (linger != 2'd0) begin
            linger_next = linger - 2'd1;
        end else begin
            linger_next = 2'd0;
        end
    end

    // State registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_state <= SEQ_IDLE;
            bank_state[0] <= BANK_FREE;
            bank_state[1] <= BANK_FREE;
            proc_bank <= 1'b0;
            air_bank <= 1'b0;
            strobe_count <= 8'd0;
            chip_slot_ready <= 1'b0;
            candidate_bank <= 1'b0;
            linger <= 2'd0;
        end else begin
            sequence_state <= sequence_next;
            bank_state[0] <= bank_next[0];
            bank_state[1] <= bank_next[1];
            proc_bank <= proc_bank_next;
            air_bank <= (bank_next[1] == BANK_AIR);
            strobe_count <= strobe_count_next;
            chip_slot_ready <= |due;
            candidate_bank <= ~due[0];
            linger <= linger_next;
        end
    end

    // Phase starts and clock-gate enables, each gate opens a cycle before its start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_start <= 1'b0;
            response_start <= 1'b0;
            proc_start <= 1'b0;
            response_gate_enable <= 1'b0;
            proc_gate_enable <= 1'b0;
            spreader_gate_enable <= 1'b0;
        end else begin
            intake_start <= take;
            response_start <= (sequence_state == SEQ_RESPONSE_ARM);
            proc_start <= (sequence_state == SEQ_PROC_ARM);
            response_gate_enable <= (sequence_next == SEQ_RESPONSE_ARM) | (sequence_next == SEQ_RESPONSE);
            proc_gate_enable <= (sequence_next == SEQ_PROC_ARM) | (sequence_next == SEQ_PROC);
            spreader_gate_enable <= (|ready_or_air_next) | (linger_next != 2'd0);
        end
    end

    // Memory owners by bank
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_owner <= 2'b00;
            response_owner <= 2'b00;
            proc_owner <= 2'b00;
            spreader_owner <= 2'b00;
        end else begin
            intake_owner[0] <= (sequence_next == SEQ_INTAKE) & ~proc_bank_next;
            intake_owner[1] <= (sequence_next == SEQ_INTAKE) & proc_bank_next;
            response_owner[0] <= ((sequence_next == SEQ_RESPONSE_ARM) | (sequence_next == SEQ_RESPONSE)) & ~proc_bank_next;
            response_owner[1] <= ((sequence_next == SEQ_RESPONSE_ARM) | (sequence_next == SEQ_RESPONSE)) & proc_bank_next;
            proc_owner[0] <= ((sequence_next == SEQ_PROC_ARM) | (sequence_next == SEQ_PROC)) & ~proc_bank_next;
            proc_owner[1] <= ((sequence_next == SEQ_PROC_ARM) | (sequence_next == SEQ_PROC)) & proc_bank_next;
            spreader_owner[0] <= (bank_next[0] == BANK_AIR);
            spreader_owner[1] <= (bank_next[1] == BANK_AIR);
        end
    end

    // Take the pending set
    wire take_clock;

    jtp_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clock (take_clock)
    );

    always @(posedge take_clock or negedge rst_n) begin
        if (!rst_n) begin
            users <= 4'd1;
            codes <= 256'd0;
            amplitude <= 15'd0;
            threshold <= 16'd0;
        end else begin
            users <= {1'b0, next_users} + 4'd1;
            codes <= next_codes;
            amplitude <= next_amplitude;
            threshold <= next_threshold;
        end
    end

    // Keep the set of each bank
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : bank_set
            wire      bank_clock;
            reg [3:0] users_held;
            reg [7:0] number_held;

            jtp_clock_gate u_bank_gate (
                .clk         (clk),
                .enable      (take & (take_bank == bank)),
                .test_enable (scan_en),
                .gated_clock (bank_clock)
            );

            always @(posedge bank_clock or negedge rst_n) begin
                if (!rst_n) begin
                    users_held <= 4'd1;
                    number_held <= 8'd0;
                end else begin
                    users_held <= {1'b0, next_users} + 4'd1;
                    number_held <= next_slot_number;
                end
            end

            assign bank_users[bank] = users_held;
            assign bank_number[bank] = number_held;
        end
    endgenerate

    // Record the results of a processed slot
    wire result_clock;

    jtp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (proc_finished),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            bank_chip_shift[0] <= 6'd0;
            bank_chip_shift[1] <= 6'd0;
            last_drop_mask <= 8'd0;
            last_slot_number <= 8'd0;
            slot_cycles <= 32'd0;
        end else begin
            bank_chip_shift[proc_bank] <= proc_chip_shift;
            last_drop_mask <= proc_drop_mask;
            last_slot_number <= bank_number[proc_bank];
            slot_cycles <= cycle_count;
        end
    end

    // Count the processing cycles. The count starts at 4 so that it holds the
    // cycles up to chip_slot_ready at done, because est_first comes a cycle
    // after the first transfer and chip_slot_ready comes two cycles after done.
    wire count_clock;

    jtp_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clock (count_clock)
    );

    always @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 32'd0;
        end else if (intake_est_first && (sequence_state == SEQ_INTAKE)) begin
            cycle_count <= 32'd4;
        end else begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

endmodule
