// Complex MAC lane

module jtp_lane (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        issue,
    input  wire [1:0]  a_source,
    input  wire [2:0]  a_index,
    input  wire [31:0] a_external,
    input  wire        round_select,
    input  wire        b_copy,
    input  wire [31:0] b_external,
    input  wire        conjugate,
    input  wire [1:0]  round_mode,
    input  wire [2:0]  load_shift,
    input  wire [2:0]  acc_op,
    input  wire        acc_select,
    input  wire        result_write,
    input  wire [2:0]  result_index,
    input  wire        energy,

    output wire [31:0] a_value,
    output wire [31:0] rounded,
    output wire [79:0] acc0,
    output wire [79:0] acc1,
    output wire [31:0] result,
    output wire        energy_valid,
    output wire [32:0] energy_value,
    output wire        clipped
);

    localparam SOURCE_EXTERNAL = 2'd0;
    localparam SOURCE_VECTOR   = 2'd1;
    localparam SOURCE_ROUNDED  = 2'd2;

    localparam ROUND_NONE   = 2'd0;
    localparam ROUND_MULINV = 2'd1;
    localparam ROUND_SCALE  = 2'd2;

    localparam OP_NONE         = 3'd0;
    localparam OP_ADD          = 3'd1;
    localparam OP_SUB          = 3'd2;
    localparam OP_LOAD         = 3'd3;
    localparam OP_LOAD_NEGATED = 3'd4;

    // Saturate to 16 bits
    function [16:0] saturate16;
        input signed [25:0] value;
        begin
            if (value > 26'sd32767)
                saturate16 = {1'b1, 16'h7fff};
            else if (value < -26'sd32768)
                saturate16 = {1'b1, 16'h8000};
            else
                saturate16 = {1'b0, value[15:0]};
        end
    endfunction

    // Round off 15 bits of an accumulator, with the clip flag on top
    function [16:0] round15;
        input signed [39:0] value;
        reg signed [25:0] upper;
        begin
            upper = value[39:14] + 26'sd1;
            round15 = saturate16(upper >>> 1);
        end
    endfunction

    // Drop 11 bits of a product that already holds its rounding constant
    function [16:0] round11;
        input signed [32:0] value;
        reg signed [25:0] upper;
        begin
            upper = {{4{value[32]}}, value[32:11]};
            round11 = saturate16(upper);
        end
    endfunction

    reg signed [39:0] acc0_re;
    reg signed [39:0] acc0_im;
    reg signed [39:0] acc1_re;
    reg signed [39:0] acc1_im;

    assign acc0 = {acc0_im, acc0_re};
    assign acc1 = {acc1_im, acc1_re};

    // Round the selected accumulator
    wire [79:0] round_acc = round_select ? acc1 : acc0;
    wire [16:0] round_re  = round15(round_acc[39:0]);
    wire [16:0] round_im  = round15(round_acc[79:40]);

    assign rounded = {round_im[15:0], round_re[15:0]};

    // The reciprocal multiply takes its operand from this register, which keeps the
    // accumulator rounding out of the multiplier's cycle. round_select therefore names
    // the accumulator of a reciprocal multiply one cycle ahead of its issue.
    reg [31:0] held;
    reg        held_clip;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held      <= 32'd0;
            held_clip <= 1'b0;
        end else begin
            held      <= rounded;
            held_clip <= round_re[16] | round_im[16];
        end
    end

    // Keep one row vector of eight complex entries
    wire [255:0] vector_flat;
    wire         vector_write;
    wire [2:0]   write_address;
    wire [31:0]  mulinv_value;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            reg [31:0] value;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 32'd0;
                else if (vector_write && write_address == e)
                    value <= mulinv_value;
            end
            assign vector_flat[32*e +: 32] = value;
        end
    endgenerate

    // Select the operands
    wire [31:0] vector_entry = vector_flat[32*a_index +: 32];

    assign a_value = (a_source == SOURCE_VECTOR)  ? vector_entry :
                     (a_source == SOURCE_ROUNDED) ? held :
                     a_external;

    wire [31:0] b_value = b_copy ? a_value : b_external;

    wire signed [15:0] a_re = a_value[15:0];
    wire signed [15:0] a_im = a_value[31:16];
    wire signed [15:0] b_re = b_value[15:0];
    wire signed [15:0] b_im = b_value[31:16];

    // Form the pre-sums of the three-multiply product
    // A conjugate b swaps the two sums of its parts, so no operand is negated and every sum fits 17 bits.
    wire signed [16:0] a_sum      = a_re + a_im;
    wire signed [16:0] b_sum      = b_re + b_im;
    wire signed [16:0] b_diff     = b_re - b_im;
    wire signed [16:0] im_operand = conjugate ? b_diff : b_sum;
    wire signed [16:0] re_operand = conjugate ? b_sum : b_diff;

    // A rounding step multiplies by a real b, whose Q part its sequencer holds at 0,
    // so its rounding constant can join both sums.
    wire [10:0] round_constant = (round_mode == ROUND_MULINV) ? 11'd1024 :
                                 (round_mode == ROUND_SCALE && load_shift != 3'd0) ? (11'd1 << (load_shift - 3'd1)) :
                                 11'd0;

    assert property (@(posedge clk) disable iff (!rst_n) issue && round_mode != ROUND_NONE |-> b_value[31:16] == 16'd0);

    // Register the operands of the three multiplies
    // The multiplies run in the second stage, after the operand selects and pre-sums of the first.
    reg signed [15:0] common_factor;
    reg signed [16:0] common_sum;
    reg signed [15:0] imag_factor;
    reg signed [16:0] imag_sum;
    reg signed [15:0] real_factor;
    reg signed [16:0] real_sum;
    reg        [10:0] round_1;

    always @(posedge clk) begin
        if (issue) begin
            common_factor <= b_re;
            common_sum    <= a_sum;
            imag_factor   <= a_im;
            imag_sum      <= im_operand;
            real_factor   <= a_re;
            real_sum      <= re_operand;
            round_1       <= round_constant;
        end
    end

    reg       stage1_valid;
    reg [2:0] load_shift_1;
    reg [2:0] acc_op_1;
    reg       acc_select_1;
    reg       result_write_1;
    reg [2:0] result_address_1;
    reg       energy_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid     <= 1'b0;
            load_shift_1     <= 3'd0;
            acc_op_1         <= OP_NONE;
            acc_select_1     <= 1'b0;
            result_write_1   <= 1'b0;
            result_address_1 <= 3'd0;
            energy_1         <= 1'b0;
        end else begin
            stage1_valid     <= issue;
            load_shift_1     <= (round_mode == ROUND_SCALE) ? load_shift : 3'd0;
            acc_op_1         <= issue ? acc_op : OP_NONE;
            acc_select_1     <= acc_select;
            result_write_1   <= issue & result_write;
            result_address_1 <= result_index;
            energy_1         <= issue & energy;
        end
    end

    // Multiply and combine, re = common - imag and im = common - real
    wire signed [32:0] round_wide     = {22'd0, round_1};
    wire signed [32:0] product_common = common_factor * common_sum + round_wide;

    reg signed [32:0] product_re;
    reg signed [32:0] product_im;

    always @(posedge clk) begin
        if (stage1_valid) begin
            product_re <= product_common - imag_factor * imag_sum;
            product_im <= product_common - real_factor * real_sum;
        end
    end

    reg       stage2_valid;
    reg [2:0] load_shift_2;
    reg [2:0] acc_op_2;
    reg       acc_select_2;
    reg       result_write_2;
    reg [2:0] result_address_2;
    reg       energy_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid     <= 1'b0;
            load_shift_2     <= 3'd0;
            acc_op_2         <= OP_NONE;
            acc_select_2     <= 1'b0;
            result_write_2   <= 1'b0;
            result_address_2 <= 3'd0;
            energy_2         <= 1'b0;
        end else begin
            stage2_valid     <= stage1_valid;
            load_shift_2     <= load_shift_1;
            acc_op_2         <= acc_op_1;
            acc_select_2     <= acc_select_1;
            result_write_2   <= result_write_1;
            result_address_2 <= result_address_1;
            energy_2         <= energy_1;
        end
    end

    assign energy_valid = stage2_valid & energy_2;
    assign energy_value = product_re;

    // Round and saturate the reciprocal product
    wire [16:0] mulinv_re = round11(product_re);
    wire [16:0] mulinv_im = round11(product_im);

    assign mulinv_value  = {mulinv_im[15:0], mulinv_re[15:0]};
    assign vector_write  = stage2_valid & result_write_2;
    assign write_address = result_address_2;

    assign result = mulinv_value;

    // Flag a clip of the reciprocal step, operand rounding or product
    assign clipped = (issue && a_source == SOURCE_ROUNDED && held_clip)
                  || (vector_write && (mulinv_re[16] || mulinv_im[16]));

    // Accumulate
    wire signed [32:0] shifted_re = product_re >>> load_shift_2;
    wire signed [32:0] shifted_im = product_im >>> load_shift_2;
    wire signed [39:0] addend_re  = {{7{shifted_re[32]}}, shifted_re};
    wire signed [39:0] addend_im  = {{7{shifted_im[32]}}, shifted_im};

    wire clear_base = (acc_op_2 == OP_LOAD) || (acc_op_2 == OP_LOAD_NEGATED);
    wire subtract   = (acc_op_2 == OP_SUB)  || (acc_op_2 == OP_LOAD_NEGATED);
    wire accumulate = stage2_valid && (acc_op_2 != OP_NONE);

    wire signed [39:0] base_re = clear_base ? 40'sd0 : (acc_select_2 ? acc1_re : acc0_re);
    wire signed [39:0] base_im = clear_base ? 40'sd0 : (acc_select_2 ? acc1_im : acc0_im);
    wire signed [39:0] sum_re  = subtract ? base_re - addend_re : base_re + addend_re;
    wire signed [39:0] sum_im  = subtract ? base_im - addend_im : base_im + addend_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc0_re <= 40'sd0;
            acc0_im <= 40'sd0;
            acc1_re <= 40'sd0;
            acc1_im <= 40'sd0;
        end else if (accumulate) begin
            if (acc_select_2) begin
                acc1_re <= sum_re;
                acc1_im <= sum_im;
            end else begin
                acc0_re <= sum_re;
                acc0_im <= sum_im;
            end
        end
    end

endmodule
