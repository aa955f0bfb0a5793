// Chip spreader

module jtp_spreader #(
    parameter CHIP_LATENCY = 76
) (
    input              clk,
    input              rst_n,
    input              start,
    input              stop,
    input              chip_strobe,
    input      [3:0]   users,
    input      [5:0]   chip_shift,
    output reg         chip_valid,
    output reg [191:0] chip_data,
    output reg         done,
    output reg         resp_en,
    output             resp_write,
    output reg [9:0]   resp_addr,
    output     [63:0]  resp_wdata,
    input      [63:0]  resp_rdata,
    output reg         sym_en,
    output             sym_write,
    output reg [7:0]   sym_addr,
    output     [63:0]  sym_wdata,
    input      [63:0]  sym_rdata
);

    // The 64 response reads of a chip start READ_START cycles after its
    // strobe, and the chip is presented 72 cycles after that. The first two
    // symbol reads go out at READ_START - 2, so READ_START must be at least 3.
    localparam READ_START = CHIP_LATENCY - 72;
    localparam LAST_CHIP = 863;
    localparam FIELD_TWO_CHIP = 496;
    localparam SYMBOLS = 22;

    assign resp_write = 1'b0;
    assign resp_wdata = 64'd0;
    assign sym_write = 1'b0;
    assign sym_wdata = 64'd0;

    reg         on_air;
    reg  [9:0]  next_chip;
    reg  [6:0]  count;
    reg         final_chip;
    reg  [3:0]  user_count;
    reg  [5:0]  exponent;
    reg         chip_field;
    reg  [5:0]  chip_symbol;
    reg  [3:0]  chip_offset;

    // accept a strobe when air begins or no chip is in progress
    wire        chip_ok = on_air & ~stop & (count == 7'd0) & (next_chip <= LAST_CHIP);
    wire        accept = chip_strobe & (start | chip_ok);
    wire [9:0]  chip_index = start ? 10'd0 : next_chip;
    wire        field_two = (chip_index >= FIELD_TWO_CHIP);
    wire [9:0]  chip_time = field_two ? chip_index - FIELD_TWO_CHIP : chip_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            on_air <= 1'b0;
            next_chip <= 10'd0;
            count <= 7'd0;
            final_chip <= 1'b0;
            user_count <= 4'd1;
            exponent <= 6'd0;
            chip_field <= 1'b0;
            chip_symbol <= 6'd0;
            chip_offset <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                on_air <= 1'b1;
                next_chip <= 10'd0;
                user_count <= users;
                exponent <= chip_shift;
            end else if (stop) begin
                on_air <= 1'b0;
            end

            if (accept) begin
                next_chip <= chip_index + 10'd1;
                count <= 7'd1;
                final_chip <= (chip_index == LAST_CHIP);
                chip_field <= field_two;
                chip_symbol <= chip_time[9:4];
                chip_offset <= chip_time[3:0];
            end else if (start | stop) begin
                count <= 7'd0;
            end else if (count == CHIP_LATENCY) begin
                count <= 7'd0;
                if (final_chip) begin
                    on_air <= 1'b0;
                    done <= 1'b1;
                end
            end else if (count != 7'd0) begin
                count <= count + 7'd1;
            end
        end
    end

    // Reads go combination by combination (symbol half and pair) with the
    // antenna inner, so the two symbols of a combination are fetched once
    // per eight reads.
    wire [6:0]  resp_step = count - (READ_START - 1);
    wire [6:0]  sym_step = count - (READ_START - 3);
    wire        resp_window = ~(start | stop) & (count != 7'd0) & (resp_step < 7'd64);
    wire        sym_window = ~(start | stop) & (count != 7'd0) & (sym_step < 7'd64) & (sym_step[2:1] == 2'b00);

    wire [2:0]  resp_combo = resp_step[5:3];
    wire [2:0]  sym_combo = sym_step[5:3];

    wire        resp_combo_ok = combo_ok(resp_combo, chip_symbol, chip_offset, user_count);
    wire        sym_combo_ok = combo_ok(sym_combo, chip_symbol, chip_offset, user_count);
    wire        resp_second_ok = ({1'b0, resp_combo[1:0], 1'b1} < user_count);
    wire        sym_user_ok = ({1'b0, sym_combo[1:0], sym_step[0]} < user_count);

    wire [4:0]  sym_symbol = chip_symbol[4:0] + {4'd0, sym_combo[2]};
    wire [4:0]  resp_offset = resp_combo[2] ? {1'b0, chip_offset} - 5'd1 : {1'b0, chip_offset} + 5'd15;

    // Symbol half 1 is the later symbol and counts only when the chip is off
    // the symbol centre. A pair counts when its first user does.
    function combo_ok;
        input [2:0] combo;
        input [5:0] first_symbol;
        input [3:0] offset;
        input [3:0] count;
        reg   [5:0] symbol;
        begin
            symbol = first_symbol + {5'd0, combo[2]};
            combo_ok = (symbol < SYMBOLS)
                     & (~combo[2] | (offset != 4'd0))
                     & ({1'b0, combo[1:0], 1'b0} < count);
        end
    endfunction

    // response and symbol read requests
    reg         read_first_ok;
    reg         read_second_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_en <= 1'b0;
            resp_addr <= 10'd0;
            read_first_ok <= 1'b0;
            read_second_ok <= 1'b0;
        end else if (resp_window & resp_combo_ok) begin
            resp_en <= 1'b1;
            resp_addr <= {resp_combo[1:0], resp_step[2:0], resp_offset};
            read_first_ok <= 1'b1;
            read_second_ok <= resp_second_ok;
        end else begin
            resp_en <= 1'b0;
            resp_addr <= 10'd0;
            read_first_ok <= 1'b0;
            read_second_ok <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_en <= 1'b0;
            sym_addr <= 8'd0;
        end else if (sym_window & sym_combo_ok & sym_user_ok) begin
            sym_en <= 1'b1;
            sym_addr <= {sym_symbol, sym_combo[1:0], sym_step[0]};
        end else begin
            sym_en <= 1'b0;
            sym_addr <= 8'd0;
        end
    end

    // follow each read to its data
    reg  [2:0]  first_ok_delay;
    reg  [2:0]  second_ok_delay;
    reg  [3:0]  sym_first_delay;
    reg  [3:0]  sym_second_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_ok_delay <= 3'd0;
            second_ok_delay <= 3'd0;
            sym_first_delay <= 4'd0;
            sym_second_delay <= 4'd0;
        end else begin
            first_ok_delay <= {first_ok_delay[1:0], read_first_ok};
            second_ok_delay <= {second_ok_delay[1:0], read_second_ok};
            sym_first_delay <= {sym_first_delay[2:0], sym_window & ~sym_step[0]};
            sym_second_delay <= {sym_second_delay[2:0], sym_window & sym_step[0]};
        end
    end

    // hold the symbols of the current combination
    wire [31:0] sym_field_word = chip_field ? sym_rdata[63:32] : sym_rdata[31:0];
    reg  [31:0] symbol_next;
    reg  [31:0] symbol_first;
    reg  [31:0] symbol_second;

    always @(posedge clk) begin
        if (sym_first_delay[3])
            symbol_next <= sym_field_word;
        if (sym_second_delay[3]) begin
            symbol_first <= symbol_next;
            symbol_second <= sym_field_word;
        end
    end

    // Operands are forced to zero for skipped reads, so that stale words never
    // reach the accumulators and the ring turns unchanged between chips.
    wire signed [32:0] common_first;
    wire signed [32:0] real_first;
    wire signed [32:0] imag_first;
    wire signed [32:0] common_second;
    wire signed [32:0] real_second;
    wire signed [32:0] imag_second;

    jtp_spreader_mult u_mult_first (
        .clk            (clk),
        .enable         (first_ok_delay[2]),
        .b              (resp_rdata[31:0]),
        .x              (symbol_first),
        .common_product (common_first),
        .real_product   (real_first),
        .imag_product   (imag_first)
    );

    jtp_spreader_mult u_mult_second (
        .clk            (clk),
        .enable         (second_ok_delay[2]),
        .b              (resp_rdata[63:32]),
        .x              (symbol_second),
        .common_product (common_second),
        .real_product   (real_second),
        .imag_product   (imag_second)
    );

    // Combine the products of both users. The sums wrap at 34 bits, which
    // is exact because the true sums fit.
    wire signed [33:0] common_sum = {common_first[32], common_first} + {common_second[32], common_second};
    reg  signed [33:0] term_i;
    reg  signed [33:0] term_q;

    always @(posedge clk) begin
        term_i <= common_sum + {real_first[32], real_first} + {real_second[32], real_second};
        term_q <= common_sum + {imag_first[32], imag_first} + {imag_second[32], imag_second};
    end

    // The ring holds one accumulator per antenna and turns every cycle.
    // Entry 0 meets the adder and entry 7 takes the sum. The round constant
    // seeds the first combination.
    wire [5:0]  round_position = 6'd17 - exponent;
    wire [39:0] round_constant = (exponent <= 6'd17) ? (40'd1 << round_position) : 40'd0;
    wire [4:0]  right_shift = (exponent >= 6'd30) ? 5'd0 : 5'd30 - exponent[4:0];

    wire        seed = (count >= READ_START + 6) & (count < READ_START + 14);
    wire        finish = (count >= READ_START + 63) & (count < READ_START + 71);

    reg  [39:0] ring_i [0:7];
    reg  [39:0] ring_q [0:7];

    wire [39:0] base_i = seed ? round_constant : ring_i[0];
    wire [39:0] base_q = seed ? round_constant : ring_q[0];
    wire [39:0] sum_i = base_i + {{6{term_i[33]}}, term_i};
    wire [39:0] sum_q = base_q + {{6{term_q[33]}}, term_q};

    wire [11:0] chip_i = round_chip(ring_i[7], right_shift);
    wire [11:0] chip_q = round_chip(ring_q[7], right_shift);

    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 6; k = k + 1) begin
            ring_i[k] <= ring_i[k + 1];
            ring_q[k] <= ring_q[k + 1];
        end
        ring_i[6] <= finish ? {{28{chip_i[11]}}, chip_i} : ring_i[7];
        ring_q[6] <= finish ? {{28{chip_q[11]}}, chip_q} : ring_q[7];
        ring_i[7] <= sum_i;
        ring_q[7] <= sum_q;
    end

    // Present all antennas at once. Antenna 0 has come round to entry 7 by
    // then, and antenna a sits in entry a - 1.
    wire [191:0] ring_chips;

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_antenna
            assign ring_chips[24*a +: 24] = {ring_q[(a + 7) % 8][11:0], ring_i[(a + 7) % 8][11:0]};
        end
    endgenerate

    wire         present = ~(start | stop) & (count == CHIP_LATENCY - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_valid <= 1'b0;
            chip_data <= 192'd0;
        end else begin
            chip_valid <= present;
            if (present)
                chip_data <= ring_chips;
            else if (chip_valid)
                chip_data <= 192'd0;
        end
    end

    // Form sat12(rnd(v, 18 - ec)) as (v * 2^12) >> (30 - ec). The rounding
    // half was seeded into the accumulator.
    function [11:0] round_chip;
        input [39:0] value;
        input [4:0]  shift;
        reg   signed [51:0] wide;
        begin
            wide = $signed({value, 12'd0}) >>> shift;
            if (wide[51:11] == {41{1'b0}} || wide[51:11] == {41{1'b1}})
                round_chip = wide[11:0];
            else if (wide[51])
                round_chip = 12'h800;
            else
                round_chip = 12'h7ff;
        end
    endfunction

endmodule
