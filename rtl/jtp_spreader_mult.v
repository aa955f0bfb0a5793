// Conjugate product by three multiplies

module jtp_spreader_mult (
    input                    clk,
    input                    enable,
    input      [31:0]        b,
    input      [31:0]        x,
    output reg signed [32:0] common_product,
    output reg signed [32:0] real_product,
    output reg signed [32:0] imag_product
);

    // conj(b) * x = (bi*xi + bq*xq) + j(bi*xq - bq*xi), formed as
    // xi*(bi - bq) + bq*(xi + xq) and xi*(bi - bq) + bi*(xq - xi).
    wire signed [15:0] b_i = b[15:0];
    wire signed [15:0] b_q = b[31:16];
    wire signed [15:0] x_i = x[15:0];
    wire signed [15:0] x_q = x[31:16];

    reg  signed [15:0] op_b_i;
    reg  signed [15:0] op_b_q;
    reg  signed [15:0] op_x_i;
    reg  signed [16:0] op_b_diff;
    reg  signed [16:0] op_x_sum;
    reg  signed [16:0] op_x_diff;

    // register the operands, zero for a skipped read
    always @(posedge clk) begin
        if (enable) begin
            op_b_i <= b_i;
            op_b_q <= b_q;
            op_x_i <= x_i;
            op_b_diff <= {b_i[15], b_i} - {b_q[15], b_q};
            op_x_sum <= {x_i[15], x_i} + {x_q[15], x_q};
            op_x_diff <= {x_q[15], x_q} - {x_i[15], x_i};
        end else begin
            op_b_i <= 16'sd0;
            op_b_q <= 16'sd0;
            op_x_i <= 16'sd0;
            op_b_diff <= 17'sd0;
            op_x_sum <= 17'sd0;
            op_x_diff <= 17'sd0;
        end
    end

    // multiply
    always @(posedge clk) begin
        common_product <= op_x_i * op_b_diff;
        real_product <= op_b_q * op_x_sum;
        imag_product <= op_b_i * op_x_diff;
    end

endmodule
