// Clock gate

module jtp_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clock
);

    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_enable),
        .GCLK (gated_clock)
    );

endmodule
