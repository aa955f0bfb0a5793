// Register file, clk side

module jtp_regs #(
    parameter LANES = 2
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    // crossing from the register port
    input              request,
    input              request_write,
    input      [15:0]  request_addr,
    input      [31:0]  request_wdata,
    output reg         acknowledge,
    output reg [31:0]  response_rdata,

    // control and next set
    output reg         enable,
    output reg         pending,
    output reg [2:0]   next_users,
    output reg [7:0]   next_slot_number,
    output reg [14:0]  next_amplitude,
    output reg [15:0]  next_threshold,
    output reg [255:0] next_codes,
    output             strobe_count_write,
    output     [7:0]   strobe_count_wdata,

    // from the slot controller
    input              take,
    input              event_underrun,
    input              event_drop,
    input              event_discard,
    input              event_frame,
    input              event_saturated,
    input              busy,
    input      [7:0]   last_drop_mask,
    input      [7:0]   last_slot_number,
    input      [31:0]  slot_cycles,
    input      [7:0]   strobe_count
);

    localparam [13:0] WORD_INFO         = 14'h000;
    localparam [13:0] WORD_CONTROL      = 14'h001;
    localparam [13:0] WORD_STATUS       = 14'h002;
    localparam [13:0] WORD_SLOT_CYCLES  = 14'h003;
    localparam [13:0] WORD_STROBE_COUNT = 14'h004;
    localparam [13:0] WORD_COMMIT       = 14'h005;
    localparam [13:0] WORD_USERS        = 14'h008;
    localparam [13:0] WORD_SLOT_NUMBER  = 14'h009;
    localparam [13:0] WORD_AMPLITUDE    = 14'h00A;
    localparam [13:0] WORD_THRESHOLD    = 14'h00B;

    wire request_sync;

    reg         access;
    reg         captured_write;
    reg [13:0]  captured_word;
    reg [31:0]  captured_wdata;

    reg [2:0]   staging_users;
    reg [7:0]   staging_slot_number;
    reg [14:0]  staging_amplitude;
    reg [15:0]  staging_threshold;
    wire [255:0] staging_codes;

    reg         taken;
    reg         underrun;
    reg         dropped;
    reg         discarded;
    reg         framing;
    reg         saturation;

    reg [31:0]  read_value;

    jtp_sync2 u_sync_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Capture the held request fields once per handshake
    wire capture = request_sync & ~access & ~acknowledge;
    wire capture_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access <= 1'b0;
        end else begin
            access <= capture;
        end
    end

    jtp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    always @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            captured_write <= 1'b0;
            captured_word <= 14'd0;
            captured_wdata <= 32'd0;
        end else begin
            captured_write <= request_write;
            captured_word <= request_addr[15:2];
            captured_wdata <= request_wdata;
        end
    end

    // Decode the access
    wire write_access = access & captured_write;
    wire code_hit = (captured_word[13:3] == 11'd2);
    wire [2:0] code_index = captured_word[2:0];

    wire write_control = write_access & (captured_word == WORD_CONTROL);
    wire write_status = write_access & (captured_word == WORD_STATUS);
    wire write_commit = write_access & (captured_word == WORD_COMMIT);
    wire write_users = write_access & (captured_word == WORD_USERS);
    wire write_slot_number = write_access & (captured_word == WORD_SLOT_NUMBER);
    wire write_amplitude = write_access & (captured_word == WORD_AMPLITUDE);
    wire write_threshold = write_access & (captured_word == WORD_THRESHOLD);
    wire write_code = write_access & code_hit;

    assign strobe_count_write = write_access & (captured_word == WORD_STROBE_COUNT);
    assign strobe_count_wdata = captured_wdata[7:0];

    // Staging set, one clock gate per register
    wire users_clock;
    wire slot_number_clock;
    wire amplitude_clock;
    wire threshold_clock;

    jtp_clock_gate u_users_gate (
        .clk         (clk),
        .enable      (write_users),
        .test_enable (scan_en),
        .gated_clock (users_clock)
    );

    jtp_clock_gate u_slot_number_gate (
        .clk         (clk),
        .enable      (write_slot_number),
        .test_enable (scan_en),
        .gated_clock (slot_number_clock)
    );

    jtp_clock_gate u_amplitude_gate (
        .clk         (clk),
        .enable      (write_amplitude),
        .test_enable (scan_en),
        .gated_clock (amplitude_clock)
    );

    jtp_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (write_threshold),
        .test_enable (scan_en),
        .gated_clock (threshold_clock)
    );

    always @(posedge users_clock or negedge rst_n) begin
        if (!rst_n) begin
            staging_users <= 3'd0;
        end else begin
            staging_users <= captured_wdata[2:0];
        end
    end

    always @(posedge slot_number_clock or negedge rst_n) begin
        if (!rst_n) begin
            staging_slot_number <= 8'd0;
        end else begin
            staging_slot_number <= captured_wdata[7:0];
        end
    end

    always @(posedge amplitude_clock or negedge rst_n) begin
        if (!rst_n) begin
            staging_amplitude <= 15'd0;
        end else begin
            staging_amplitude <= captured_wdata[14:0];
        end
    end

    always @(posedge threshold_clock or negedge rst_n) begin
        if (!rst_n) begin
            staging_threshold <= 16'd0;
        end else begin
            staging_threshold <= captured_wdata[15:0];
        end
    end

    genvar code;
    generate
        for (code = 0; code < 8; code = code + 1) begin : staging_code
            wire       code_clock;
            reg [31:0] value;

            jtp_clock_gate u_code_gate (
                .clk         (clk),
                .enable      (write_code & (code_index == code)),
                .test_enable (scan_en),
                .gated_clock (code_clock)
            );

            always @(posedge code_clock or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= captured_wdata;
                end
            end

            assign staging_codes[32*code +: 32] = value;
        end
    endgenerate

    // Copy the staging set on commit
    wire commit_clock;

    jtp_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (write_commit),
        .test_enable (scan_en),
        .gated_clock (commit_clock)
    );

    always @(posedge commit_clock or negedge rst_n) begin
        if (!rst_n) begin
            next_users <= 3'd0;
            next_slot_number <= 8'd0;
            next_amplitude <= 15'd0;
            next_threshold <= 16'd0;
            next_codes <= 256'd0;
        end else begin
            next_users <= staging_users;
            next_slot_number <= staging_slot_number;
            next_amplitude <= staging_amplitude;
            next_threshold <= staging_threshold;
            next_codes <= staging_codes;
        end
    end

    // A commit in the cycle of a take leaves the new set pending
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= write_commit | (pending & ~take);
        end
    end

    // Enable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else if (write_control) begin
            enable <= captured_wdata[0];
        end
    end

    // Sticky status, an event wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
            underrun <= 1'b0;
            dropped <= 1'b0;
            discarded <= 1'b0;
            framing <= 1'b0;
            saturation <= 1'b0;
        end else begin
            taken <= take | (taken & ~(write_status & captured_wdata[0]));
            underrun <= event_underrun | (underrun & ~(write_status & captured_wdata[1]));
            dropped <= event_drop | (dropped & ~(write_status & captured_wdata[2]));
            discarded <= event_discard | (discarded & ~(write_status & captured_wdata[3]));
            framing <= event_frame | (framing & ~(write_status & captured_wdata[4]));
            saturation <= event_saturated | (saturation & ~(write_status & captured_wdata[7]));
        end
    end

    // Read multiplexer
    always @* begin
        read_value = 32'd0;
        case (captured_word)
            WORD_INFO: begin
                read_value[31:16] = 16'h4A54;
                read_value[3:0] = LANES[3:0];
            end
            WORD_CONTROL: begin
                read_value[0] = enable;
            end
            WORD_STATUS: begin
                read_value[0] = taken;
                read_value[1] = underrun;
                read_value[2] = dropped;
                read_value[3] = discarded;
                read_value[4] = framing;
                read_value[5] = pending;
                read_value[6] = busy;
                read_value[7] = saturation;
                read_value[15:8] = last_drop_mask;
                read_value[23:16] = last_slot_number;
            end
            WORD_SLOT_CYCLES: begin
                read_value = slot_cycles;
            end
            WORD_STROBE_COUNT: begin
                read_value[7:0] = strobe_count;
            end
            WORD_USERS: begin
                read_value[2:0] = staging_users;
            end
            WORD_SLOT_NUMBER: begin
                read_value[7:0] = staging_slot_number;
            end
            WORD_AMPLITUDE: begin
                read_value[14:0] = staging_amplitude;
            end
            WORD_THRESHOLD: begin
                read_value[15:0] = staging_threshold;
            end
            default: begin
                if (code_hit) begin
                    read_value = staging_codes[{code_index, 5'd0} +: 32];
                end
            end
        endcase
    end

    // Acknowledge with the read data, drop both after the request falls
    wire response_load = access | (acknowledge & ~request_sync);
    wire response_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (acknowledge && !request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    jtp_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_load),
        .test_enable (scan_en),
        .gated_clock (response_clock)
    );

    always @(posedge response_clock or negedge rst_n) begin
        if (!rst_n) begin
            response_rdata <= 32'd0;
        end else if (access && !captured_write) begin
            response_rdata <= read_value;
        end else begin
            response_rdata <= 32'd0;
        end
    end

endmodule
