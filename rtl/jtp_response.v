// Combined response builder

module jtp_response (
    input              clk,
    input              rst_n,
    input              start,
    input      [3:0]   users,
    input      [255:0] codes,
    output reg         done,
    output             est_en,
    output             est_write,
    output     [8:0]   est_addr,
    output     [63:0]  est_wdata,
    input      [63:0]  est_rdata,
    output reg         resp_en,
    output reg         resp_write,
    output reg [9:0]   resp_addr,
    output reg [63:0]  resp_wdata,
    // verilator lint_off UNUSEDSIGNAL
    input      [63:0]  resp_rdata
    // verilator lint_on UNUSEDSIGNAL
);

    reg  [3:0]  user_count;
    reg         active;
    reg  [11:0] tick;

    // The stages run four cycles behind the reads
    wire [12:0] stage_count = {1'b0, tick} - 13'd4;

    wire [2:0]  pairs = user_count[3:1] + {2'd0, user_count[0]};
    wire [5:0]  blocks = {pairs, 3'd0};
    wire [12:0] last_step = {1'b0, blocks, 6'd0} - 13'd1;

    // Each block of 64 cycles reads the eight words of both users, the
    // first user's word in cycle 4i and the second user's in cycle 4i + 1,
    // from the top taps down.
    wire [5:0]  slot = tick[5:0];
    wire [1:0]  read_pair = tick[10:9];
    wire [2:0]  read_antenna = tick[8:6];
    wire        read_block_ok = (tick[11:6] < blocks);
    wire        read_slot = active & ~slot[5] & ~slot[1] & read_block_ok;
    wire        read_second = slot[0];
    wire        second_ok = ({1'b0, read_pair, 1'b1} < user_count);

    assign est_en = read_slot & (~read_second | second_ok);
    assign est_write = 1'b0;
    assign est_addr = est_en ? {read_pair, read_second, read_antenna, ~slot[4:2]} : 9'd0;
    assign est_wdata = 64'd0;

    // slot size and phase counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            user_count <= 4'd1;
            active <= 1'b0;
            tick <= 12'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                user_count <= users;
                active <= 1'b1;
                tick <= 12'd0;
            end else if (active) begin
                tick <= tick + 12'd1;
                if (stage_count == last_step + 13'd3) begin
                    active <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // track read slots to their data, three cycles later
    reg  [2:0]  data_first;
    reg  [2:0]  data_second;
    reg  [2:0]  data_second_ok;
    reg         low_first;
    reg         low_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_first <= 3'd0;
            data_second <= 3'd0;
            data_second_ok <= 3'd0;
            low_first <= 1'b0;
            low_second <= 1'b0;
        end else begin
            data_first <= {data_first[1:0], read_slot & ~read_second};
            data_second <= {data_second[1:0], read_slot & read_second};
            data_second_ok <= {data_second_ok[1:0], second_ok};
            low_first <= data_second[2];
            low_second <= low_first;
        end
    end

    // feed the taps of both users in turn, high tap of a word first
    reg  [31:0]  hold_first;
    reg  [31:0]  hold_second;
    reg  [31:0]  feed;
    wire [63:0]  second_word = data_second_ok[2] ? est_rdata : 64'd0;

    always @(posedge clk) begin
        if (data_first[2])
            hold_first <= est_rdata[31:0];
        if (data_second[2])
            hold_second <= second_word[31:0];
    end

    always @(*) begin
        if (data_first[2])
            feed = est_rdata[63:32];
        else if (data_second[2])
            feed = second_word[63:32];
        else if (low_first)
            feed = hold_first;
        else if (low_second)
            feed = hold_second;
        else
            feed = 32'd0;
    end

    // The two users' taps alternate along one delay line. In even cycles of
    // a block the even positions hold the first user's h(j - u), in odd
    // cycles the second user's. The line runs dry at the end of each block,
    // so it must start from zero after reset.
    reg  [991:0] line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            line <= 992'd0;
        else
            line <= {line[959:0], feed};
    end

    wire [511:0] taps;

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : g_tap
            assign taps[32*j +: 32] = line[64*j +: 32];
        end
    endgenerate

    // take the codes of the pair ahead of each block, then swap every cycle
    wire         stage_valid = active & ~stage_count[12] & (stage_count <= last_step);
    wire [1:0]   next_pair = stage_count[10:9] + {1'b0, &stage_count[8:6]};
    reg  [31:0]  code_now;
    reg  [31:0]  code_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_now <= 32'd0;
            code_next <= 32'd0;
        end else if (active & (stage_count[5:0] == 6'd63)) begin
            code_now <= codes[{next_pair, 1'b0, 5'd0} +: 32];
            code_next <= codes[{next_pair, 1'b1, 5'd0} +: 32];
        end else if (active) begin
            code_now <= code_next;
            code_next <= code_now;
        end
    end

    // stage 1: rotate by the conjugate code chips and add each half
    wire [19:0]  half_i [0:1];
    wire [19:0]  half_q [0:1];

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            jtp_response_sum u_sum (
                .line  (taps[256*half +: 256]),
                .code  (code_now[16*half +: 16]),
                .sum_i (half_i[half]),
                .sum_q (half_q[half])
            );
        end
    endgenerate

    reg  [19:0]  part_i [0:1];
    reg  [19:0]  part_q [0:1];
    reg          part_valid;
    reg          part_second;
    reg  [9:0]   part_addr;

    always @(posedge clk) begin
        part_i[0] <= half_i[0];
        part_i[1] <= half_i[1];
        part_q[0] <= half_q[0];
        part_q[1] <= half_q[1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
            part_second <= 1'b0;
            part_addr <= 10'd0;
        end else begin
            part_valid <= stage_valid;
            part_second <= stage_count[0];
            part_addr <= stage_count[10:1];
        end
    end

    // stage 2: round by two bits, saturate, and write the pair word once the
    // second user is done
    wire [15:0]  out_i = round_saturate(part_i[0], part_i[1]);
    wire [15:0]  out_q = round_saturate(part_q[0], part_q[1]);
    reg  [31:0]  first_value;

    always @(posedge clk) begin
        if (part_valid & ~part_second)
            first_value <= {out_q, out_i};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_en <= 1'b0;
            resp_write <= 1'b0;
            resp_addr <= 10'd0;
            resp_wdata <= 64'd0;
        end else if (part_valid & part_second) begin
            resp_en <= 1'b1;
            resp_write <= 1'b1;
            resp_addr <= part_addr;
            resp_wdata <= {out_q, out_i, first_value};
        end else if (resp_en) begin
            resp_en <= 1'b0;
            resp_write <= 1'b0;
            resp_addr <= 10'd0;
            resp_wdata <= 64'd0;
        end
    end

    function [15:0] round_saturate;
        input [19:0] low;
        input [19:0] high;
        // verilator lint_off UNUSEDSIGNAL
        reg   [20:0] total;
        // verilator lint_on UNUSEDSIGNAL
        reg   [18:0] scaled;
        begin
            total = {low[19], low} + {high[19], high} + 21'd2;
            scaled = total[20:2];
            if (scaled[18:15] == 4'b0000 || scaled[18:15] == 4'b1111)
                round_saturate = scaled[15:0];
            else if (scaled[18])
                round_saturate = 16'h8000;
            else
                round_saturate = 16'h7fff;
        end
    endfunction

endmodule
