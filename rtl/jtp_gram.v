// Gram unit sequencer and scaler

module jtp_gram (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [3:0]   users,
    output wire         active,
    output reg          done,
    output reg  [5:0]   shift,

    output wire         resp_en,
    output wire [9:0]   resp_addr,
    input  wire [63:0]  resp_rdata,

    output wire         sym_en,
    output wire         sym_write,
    output wire [7:0]   sym_addr,
    output wire [63:0]  sym_wdata,
    input  wire [63:0]  sym_rdata,

    output wire [1:0]   lane_issue,
    output wire [63:0]  lane_a,
    output wire [63:0]  lane_b,
    output wire [2:0]   lane_acc_op,
    output wire         lane_acc_select,
    input  wire [159:0] lane_acc0,
    input  wire [159:0] lane_acc1
);

    localparam OP_NONE = 3'd0;
    localparam OP_ADD  = 3'd1;
    localparam OP_LOAD = 3'd3;

    localparam KIND_DIAGONAL = 2'd0;
    localparam KIND_FIRST    = 2'd1;
    localparam KIND_SECOND   = 2'd2;

    localparam PART_TAIL  = 2'd0;
    localparam PART_HEAD  = 2'd1;
    localparam PART_CROSS = 2'd2;

    localparam STATE_IDLE          = 3'd0;
    localparam STATE_DIAGONAL      = 3'd1;
    localparam STATE_DIAGONAL_WAIT = 3'd2;
    localparam STATE_SHIFT         = 3'd3;
    localparam STATE_BLOCK         = 3'd4;
    localparam STATE_BLOCK_GAP     = 3'd5;
    localparam STATE_FINISH        = 3'd6;

    // Offset 31 never holds a response, so it marks the closing step of a part
    localparam OFFSET_CLOSE = 5'd31;

    reg [2:0]  state;
    reg [1:0]  pair;
    reg [1:0]  column_pair;
    reg [1:0]  part;
    reg [2:0]  antenna;
    reg [4:0]  offset;
    reg        phase;
    reg [3:0]  wait_count;
    reg [38:0] largest;

    wire [3:0] pair_count   = (users + 4'd1) >> 1;
    wire [1:0] last_pair    = pair_count[1:0] - 2'd1;
    wire [4:0] first_offset = (part == PART_TAIL) ? 5'd15 : 5'd0;
    wire [4:0] last_offset  = (part == PART_TAIL) ? 5'd30 : 5'd14;
    wire       first_iteration  = (antenna == 3'd0) && (offset == first_offset);
    wire       second_iteration = (antenna == 3'd0) && (offset == first_offset + 5'd1);
    wire       fresh_part       = (part != PART_HEAD);

    // Form the step of this cycle
    // A block step reads the row word, then the column word, and the products of the
    // second column follow one cycle later, at the next row read.
    reg        micro_issue;
    reg [1:0]  micro_kind;
    reg        micro_capture;
    reg        micro_load;
    reg        read_enable;
    reg [9:0]  read_address;

    always @(*) begin
        micro_issue   = 1'b0;
        micro_kind    = KIND_DIAGONAL;
        micro_capture = 1'b0;
        micro_load    = 1'b0;
        read_enable   = 1'b0;
        read_address  = {pair, antenna, offset};
        if (state == STATE_DIAGONAL) begin
            micro_issue = 1'b1;
            micro_load  = (antenna == 3'd0) && (offset == 5'd0);
            read_enable = 1'b1;
        end else if (state == STATE_BLOCK && phase == 1'b0) begin
            micro_issue   = !first_iteration;
            micro_kind    = KIND_SECOND;
            micro_capture = (offset != OFFSET_CLOSE);
            micro_load    = fresh_part && second_iteration;
            read_enable   = (offset != OFFSET_CLOSE);
        end else if (state == STATE_BLOCK) begin
            micro_issue  = 1'b1;
            micro_kind   = KIND_FIRST;
            micro_load   = fresh_part && first_iteration;
            read_enable  = 1'b1;
            read_address = {column_pair, antenna, (part == PART_CROSS) ? offset + 5'd16 : offset};
        end
    end

    assign resp_en   = read_enable;
    assign resp_addr = read_enable ? read_address : 10'd0;

    // Delay the step to the read data
    reg [2:0] delay_issue;
    reg [2:0] delay_capture;
    reg [2:0] delay_load;
    reg [1:0] delay_kind_0;
    reg [1:0] delay_kind_1;
    reg [1:0] delay_kind_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_issue   <= 3'd0;
            delay_capture <= 3'd0;
            delay_load    <= 3'd0;
            delay_kind_0  <= KIND_DIAGONAL;
            delay_kind_1  <= KIND_DIAGONAL;
            delay_kind_2  <= KIND_DIAGONAL;
        end else begin
            delay_issue   <= {delay_issue[1:0], micro_issue};
            delay_capture <= {delay_capture[1:0], micro_capture};
            delay_load    <= {delay_load[1:0], micro_load};
            delay_kind_0  <= micro_kind;
            delay_kind_1  <= delay_kind_0;
            delay_kind_2  <= delay_kind_1;
        end
    end

    wire       issue      = delay_issue[2];
    wire       issue_load = delay_load[2];
    wire [1:0] issue_kind = delay_kind_2;

    // Hold the row word and the second column
    reg [63:0] hold_x;
    reg [31:0] hold_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_x <= 64'd0;
            hold_y <= 32'd0;
        end else begin
            if (delay_capture[2])
                hold_x <= resp_rdata;
            if (issue && issue_kind == KIND_FIRST)
                hold_y <= resp_rdata[63:32];
        end
    end

    // Drive the lanes
    assign lane_issue      = {2{issue}};
    assign lane_a          = !issue ? 64'd0 :
                             (issue_kind == KIND_DIAGONAL) ? resp_rdata : hold_x;
    assign lane_b          = !issue ? 64'd0 :
                             (issue_kind == KIND_DIAGONAL) ? resp_rdata :
                             (issue_kind == KIND_FIRST)    ? {2{resp_rdata[31:0]}} :
                             {2{hold_y}};
    assign lane_acc_op     = !issue ? OP_NONE : (issue_load ? OP_LOAD : OP_ADD);
    assign lane_acc_select = issue && (issue_kind == KIND_SECOND);

    // Read the four sums of a finished part
    // The next part starts two cycles after the closing step, and its first products reach
    // the accumulators only after all four sums have been read here.
    reg [10:0] finish;
    reg [1:0]  finish_pair;
    reg [1:0]  finish_column;
    reg [1:0]  finish_part;

    wire [1:0]  read_select = finish[5] ? 2'd0 : finish[6] ? 2'd1 : finish[7] ? 2'd2 : 2'd3;
    wire        read_valid  = |finish[8:5];
    wire [79:0] selected    = (read_select == 2'd0) ? lane_acc0[79:0] :
                              (read_select == 2'd1) ? lane_acc1[79:0] :
                              (read_select == 2'd2) ? lane_acc0[159:80] :
                              lane_acc1[159:80];

    // Scale by 2^-s with rounding
    // Every entry is at most the largest diagonal in magnitude (Cauchy-Schwarz), which is
    // below 2^(15+s), so v >> (s-1) fits 17 bits, and for s <= 0 the left shift fits 16 bits.
    // Only +32768 can come out of the rounding, and it saturates to 32767.
    wire       shift_positive = !shift[5] && (shift != 6'd0);
    wire [4:0] right_amount   = shift[4:0] - 5'd1;
    wire [3:0] left_amount    = 4'd0 - shift[3:0];

    function [16:0] scale_part;
        input signed [39:0] value;
        input               positive;
        input [4:0]         right;
        input [3:0]         left;
        reg signed [39:0]   shifted;
        begin
            shifted = value >>> right;
            scale_part = positive ? shifted[16:0] : {value[15:0] << left, 1'b0};
        end
    endfunction

    function [15:0] scale_round;
        input [16:0] value;
        reg [17:0] sum;
        begin
            sum = {value[16], value} + 18'd1;
            scale_round = (sum[17:16] == 2'b01) ? 16'h7fff : sum[16:1];
        end
    endfunction

    reg [16:0] part_re;
    reg [16:0] part_im;

    always @(posedge clk) begin
        if (read_valid) begin
            part_re <= scale_part(selected[39:0], shift_positive, right_amount, left_amount);
            part_im <= scale_part(selected[79:40], shift_positive, right_amount, left_amount);
        end
    end

    wire [31:0] scaled = {scale_round(part_im), scale_round(part_re)};

    // Keep the four scaled entries
    reg [127:0] entries;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entries <= 128'd0;
        else if (finish[6])
            entries[31:0] <= scaled;
        else if (finish[7])
            entries[63:32] <= scaled;
        else if (finish[8])
            entries[95:64] <= scaled;
        else if (finish[9])
            entries[127:96] <= scaled;
    end

    // Merge each entry into its word
    // Entry e is row 2p + e[1], column 2q + e[0]. R0s and R0Ts are packed lower triangles
    // whose pairs straddle rows, so every entry is written by a read, merge and write.
    reg        writer_busy;
    reg [1:0]  writer_entry;
    reg [1:0]  writer_step;

    wire [2:0] entry_row    = {finish_pair, writer_entry[1]};
    wire [2:0] entry_column = {finish_column, writer_entry[0]};
    wire       entry_upper  = (finish_part != PART_CROSS) && (entry_column > entry_row);
    wire [5:0] triangle     = triangle_base(entry_row) + {3'd0, entry_column};
    wire [7:0] entry_word   = (finish_part == PART_CROSS) ? 8'd212 + {3'd0, entry_row, entry_column[2:1]} :
                              (finish_part == PART_TAIL)  ? 8'd194 + {3'd0, triangle[5:1]} :
                              8'd176 + {3'd0, triangle[5:1]};
    wire       entry_half   = (finish_part == PART_CROSS) ? entry_column[0] : triangle[0];
    wire [31:0] entry_value = entries[32*writer_entry +: 32];

    wire writer_read  = writer_busy && (writer_step == 2'd0) && !entry_upper;
    wire writer_merge = writer_busy && (writer_step == 2'd3) && !entry_upper;

    assign sym_en    = writer_read | writer_merge;
    assign sym_write = writer_merge;
    assign sym_addr  = (writer_read | writer_merge) ? entry_word : 8'd0;
    assign sym_wdata = !writer_merge ? 64'd0 :
                       entry_half ? {entry_value, sym_rdata[31:0]} : {sym_rdata[63:32], entry_value};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_busy  <= 1'b0;
            writer_entry <= 2'd0;
            writer_step  <= 2'd0;
        end else if (finish[10]) begin
            writer_busy  <= 1'b1;
            writer_entry <= 2'd0;
            writer_step  <= 2'd0;
        end else if (writer_busy) begin
            writer_step <= writer_step + 2'd1;
            if (writer_step == 2'd3) begin
                writer_entry <= writer_entry + 2'd1;
                if (writer_entry == 2'd3)
                    writer_busy <= 1'b0;
            end
        end
    end

    function [5:0] triangle_base;
        input [2:0] row;
        begin
            case (row)
                3'd0: triangle_base = 6'd0;
                3'd1: triangle_base = 6'd1;
                3'd2: triangle_base = 6'd3;
                3'd3: triangle_base = 6'd6;
                3'd4: triangle_base = 6'd10;
                3'd5: triangle_base = 6'd15;
                3'd6: triangle_base = 6'd21;
                default: triangle_base = 6'd28;
            endcase
        end
    endfunction

    function [5:0] bit_length39;
        input [38:0] value;
        integer b;
        reg found;
        begin
            bit_length39 = 6'd0;
            found = 1'b0;
            for (b = 38; b >= 0; b = b - 1) begin
                if (!found && value[b]) begin
                    bit_length39 = b + 1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    assign active = (state != STATE_IDLE) | done;

    // Largest diagonal so far, user 2p+1 only when it exists
    wire [38:0] diagonal_low  = lane_acc0[38:0];
    wire [38:0] diagonal_high = (users > {1'b0, pair, 1'b1}) ? lane_acc0[118:80] : 39'd0;
    wire [38:0] larger_pair   = (diagonal_high > diagonal_low) ? diagonal_high : diagonal_low;
    wire [38:0] pair_largest  = (larger_pair > largest) ? larger_pair : largest;

    // Step the state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            pair          <= 2'd0;
            column_pair   <= 2'd0;
            part          <= PART_TAIL;
            antenna       <= 3'd0;
            offset        <= 5'd0;
            phase         <= 1'b0;
            wait_count    <= 4'd0;
            largest       <= 39'd0;
            shift         <= 6'd0;
            done          <= 1'b0;
            finish        <= 11'd0;
            finish_pair   <= 2'd0;
            finish_column <= 2'd0;
            finish_part   <= PART_TAIL;
        end else begin
            done   <= 1'b0;
            finish <= {finish[9:0], 1'b0};

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state   <= STATE_DIAGONAL;
                        pair    <= 2'd0;
                        antenna <= 3'd0;
                        offset  <= 5'd0;
                        largest <= 39'd0;
                    end
                end

                // Diagonals only, to find the shift
                STATE_DIAGONAL: begin
                    if (offset == 5'd30) begin
                        offset  <= 5'd0;
                        antenna <= antenna + 3'd1;
                        if (antenna == 3'd7) begin
                            state      <= STATE_DIAGONAL_WAIT;
                            wait_count <= 4'd0;
                        end
                    end else begin
                        offset <= offset + 5'd1;
                    end
                end

                STATE_DIAGONAL_WAIT: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'd5) begin
                        largest <= pair_largest;
                        if (pair == last_pair) begin
                            state <= STATE_SHIFT;
                        end else begin
                            state <= STATE_DIAGONAL;
                            pair  <= pair + 2'd1;
                        end
                    end
                end

                STATE_SHIFT: begin
                    shift       <= (largest == 39'd0) ? 6'd0 : bit_length39(largest) - 6'd15;
                    state       <= STATE_BLOCK;
                    pair        <= 2'd0;
                    column_pair <= 2'd0;
                    part        <= PART_TAIL;
                    antenna     <= 3'd0;
                    offset      <= 5'd15;
                    phase       <= 1'b0;
                end

                STATE_BLOCK: begin
                    if (phase == 1'b0) begin
                        if (offset == OFFSET_CLOSE) begin
                            finish        <= {finish[9:0], 1'b1};
                            finish_pair   <= pair;
                            finish_column <= column_pair;
                            finish_part   <= part;
                            state         <= STATE_BLOCK_GAP;
                        end else begin
                            phase <= 1'b1;
                        end
                    end else begin
                        phase <= 1'b0;
                        if (antenna == 3'd7 && offset == last_offset) begin
                            offset <= OFFSET_CLOSE;
                        end else if (offset == last_offset) begin
                            offset  <= first_offset;
                            antenna <= antenna + 3'd1;
                        end else begin
                            offset <= offset + 5'd1;
                        end
                    end
                end

                // Pick the next part: R0 blocks with q <= p, tail sums first, then all R1 blocks
                STATE_BLOCK_GAP: begin
                    antenna <= 3'd0;
                    offset  <= 5'd0;
                    phase   <= 1'b0;
                    state   <= STATE_BLOCK;
                    if (part == PART_TAIL) begin
                        part <= PART_HEAD;
                    end else if (column_pair != ((part == PART_CROSS) ? last_pair : pair)) begin
                        column_pair <= column_pair + 2'd1;
                        part        <= (part == PART_CROSS) ? PART_CROSS : PART_TAIL;
                        offset      <= (part == PART_CROSS) ? 5'd0 : 5'd15;
                    end else if (pair != last_pair) begin
                        column_pair <= 2'd0;
                        pair        <= pair + 2'd1;
                        part        <= (part == PART_CROSS) ? PART_CROSS : PART_TAIL;
                        offset      <= (part == PART_CROSS) ? 5'd0 : 5'd15;
                    end else if (part == PART_HEAD) begin
                        column_pair <= 2'd0;
                        pair        <= 2'd0;
                        part        <= PART_CROSS;
                    end else begin
                        state <= STATE_FINISH;
                    end
                end

                STATE_FINISH: begin
                    if (finish == 11'd0 && !writer_busy) begin
                        state <= STATE_IDLE;
                        done  <= 1'b1;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

endmodule
