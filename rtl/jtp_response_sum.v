// Code-weighted sum of eight taps

module jtp_response_sum (
    input  [255:0] line,
    input  [15:0]  code,
    output [19:0]  sum_i,
    output [19:0]  sum_q
);

    wire [19:0] term_i [0:7];
    wire [19:0] term_q [0:7];
    wire [7:0]  negate_i;
    wire [7:0]  negate_q;

    // Chips 0..3 stand for +1, +j, -1, -j, and the conjugate chip is applied.
    // A negation is the one's complement here, and the missing ones are added
    // once per sum.
    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_tap
            wire [1:0]  chip = code[2*j +: 2];
            wire [15:0] tap_i = chip[0] ? line[32*j+16 +: 16] : line[32*j +: 16];
            wire [15:0] tap_q = chip[0] ? line[32*j +: 16] : line[32*j+16 +: 16];
            wire [15:0] flip_i = tap_i ^ {16{negate_i[j]}};
            wire [15:0] flip_q = tap_q ^ {16{negate_q[j]}};
            assign negate_i[j] = chip[1];
            assign negate_q[j] = chip[1] ^ chip[0];
            assign term_i[j] = {{4{flip_i[15]}}, flip_i};
            assign term_q[j] = {{4{flip_q[15]}}, flip_q};
        end
    endgenerate

    wire [3:0] count_i = {3'd0, negate_i[0]} + {3'd0, negate_i[1]} + {3'd0, negate_i[2]} + {3'd0, negate_i[3]}
                       + {3'd0, negate_i[4]} + {3'd0, negate_i[5]} + {3'd0, negate_i[6]} + {3'd0, negate_i[7]};
    wire [3:0] count_q = {3'd0, negate_q[0]} + {3'd0, negate_q[1]} + {3'd0, negate_q[2]} + {3'd0, negate_q[3]}
                       + {3'd0, negate_q[4]} + {3'd0, negate_q[5]} + {3'd0, negate_q[6]} + {3'd0, negate_q[7]};

    assign sum_i = term_i[0] + term_i[1] + term_i[2] + term_i[3]
                 + term_i[4] + term_i[5] + term_i[6] + term_i[7] + {16'd0, count_i};
    assign sum_q = term_q[0] + term_q[1] + term_q[2] + term_q[3]
                 + term_q[4] + term_q[5] + term_q[6] + term_q[7] + {16'd0, count_q};

endmodule
