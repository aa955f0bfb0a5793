// Six of eight core flops behind clock gates

module jtp (clk, reg_clk, rst_n, enable, d, q, r);
 input clk;
 input reg_clk;
 input rst_n;
 input enable;
 input [7:0] d;
 output [7:0] q;
 output [1:0] r;
 wire clk_buffered;
 wire gated_a;
 wire gated_b;
 wire gated_b_buffered;
 wire reg_clk_alias;

 sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_buffered));
 sg13g2_slgcp_1 gate_a (.GATE(enable), .SCE(1'b0), .CLK(clk_buffered), .GCLK(gated_a));
 sg13g2_lgcp_1 gate_b (.GATE(enable), .CLK(clk), .GCLK(gated_b));
 sg13g2_buf_8 gated_buffer (.A(gated_b), .X(gated_b_buffered));
 assign reg_clk_alias = reg_clk;

 sg13g2_dfrbpq_1 \flop_a[0]  (.CLK(gated_a), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
 sg13g2_dfrbpq_1 \flop_a[1]  (.CLK(gated_a), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
 sg13g2_dfrbpq_1 \flop_a[2]  (.CLK(gated_a), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
 sg13g2_sdfrbpq_1 \flop_b[3]  (.CLK(gated_b_buffered), .D(d[3]), .RESET_B(rst_n), .SCD(q[2]), .SCE(1'b0), .Q(q[3]));
 sg13g2_sdfrbpq_1 \flop_b[4]  (.CLK(gated_b_buffered), .D(d[4]), .RESET_B(rst_n), .SCD(q[3]), .SCE(1'b0), .Q(q[4]));
 sg13g2_sdfrbpq_1 \flop_b[5]  (.CLK(gated_b), .D(d[5]), .RESET_B(rst_n), .SCD(q[4]), .SCE(1'b0), .Q(q[5]));
 sg13g2_dfrbpq_1 \free[6]  (.CLK(clk_buffered), .D(d[6]), .RESET_B(rst_n), .Q(q[6]));
 sg13g2_dfrbpq_1 \free[7]  (.CLK(clk), .D(d[7]), .RESET_B(rst_n), .Q(q[7]));
 sg13g2_dfrbpq_1 \port[0]  (.CLK(reg_clk_alias), .D(d[0]), .RESET_B(rst_n), .Q(r[0]));
 sg13g2_dfrbpq_1 \port[1]  (.CLK(reg_clk), .D(d[1]), .RESET_B(rst_n), .Q(r[1]));
endmodule
