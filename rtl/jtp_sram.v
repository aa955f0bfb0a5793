// SRAM wrapper

module jtp_sram #(
    parameter WORDS = 256,
    parameter ADDRESS_BITS = (WORDS == 1024) ? 10 : (WORDS == 512) ? 9 : 8
) (
    input                       clk,
    input                       rst_n,
    input                       scan_en,
    input                       req_en,
    input                       req_write,
    input  [ADDRESS_BITS-1:0]   req_addr,
    input  [63:0]               req_wdata,
    output [63:0]               rdata
);

    reg                     launch_men;
    reg                     launch_wen;
    reg                     launch_ren;
    reg                     read_due;
    reg [ADDRESS_BITS-1:0]  launch_addr;
    reg [63:0]              launch_wdata;
    reg [63:0]              capture;

    wire [63:0] macro_dout;
    wire        request_clock;
    wire        capture_clock;

    // Launch the enables every cycle so that they fall back to 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_men <= 1'b0;
            launch_wen <= 1'b0;
            launch_ren <= 1'b0;
            read_due <= 1'b0;
        end else begin
            launch_men <= req_en;
            launch_wen <= req_en & req_write;
            launch_ren <= req_en & ~req_write;
            read_due <= launch_ren;
        end
    end

    // Launch address and data only on a request
    jtp_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (req_en),
        .test_enable (scan_en),
        .gated_clock (request_clock)
    );

    always @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            launch_addr <= {ADDRESS_BITS{1'b0}};
            launch_wdata <= 64'd0;
        end else begin
            launch_addr <= req_addr;
            launch_wdata <= req_wdata;
        end
    end

    // Capture the read bus with no logic in front, only when read data is due
    jtp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_due),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    always @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 64'd0;
        end else begin
            capture <= macro_dout;
        end
    end

    assign rdata = capture;

    // Pick the macro by depth
    generate
        case (WORDS)
            1024: begin : gen_macro
                RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
                    .A_CLK       (clk),
                    .A_MEN       (launch_men),
                    .A_WEN       (launch_wen),
                    .A_REN       (launch_ren),
                    .A_ADDR      (launch_addr),
                    .A_DIN       (launch_wdata),
                    .A_DLY       (1'b1),
                    .A_DOUT      (macro_dout),
                    .A_BM        ({64{1'b1}}),
                    .A_BIST_CLK  (1'b0),
                    .A_BIST_EN   (1'b0),
                    .A_BIST_MEN  (1'b0),
                    .A_BIST_WEN  (1'b0),
                    .A_BIST_REN  (1'b0),
                    .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                    .A_BIST_DIN  (64'd0),
                    .A_BIST_BM   (64'd0)
                );
            end
            512: begin : gen_macro
                RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                    .A_CLK       (clk),
                    .A_MEN       (launch_men),
                    .A_WEN       (launch_wen),
                    .A_REN       (launch_ren),
                    .A_ADDR      (launch_addr),
                    .A_DIN       (launch_wdata),
                    .A_DLY       (1'b1),
                    .A_DOUT      (macro_dout),
                    .A_BM        ({64{1'b1}}),
                    .A_BIST_CLK  (1'b0),
                    .A_BIST_EN   (1'b0),
                    .A_BIST_MEN  (1'b0),
                    .A_BIST_WEN  (1'b0),
                    .A_BIST_REN  (1'b0),
                    .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                    .A_BIST_DIN  (64'd0),
                    .A_BIST_BM   (64'd0)
                );
            end
            default: begin : gen_macro
                RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                    .A_CLK       (clk),
                    .A_MEN       (launch_men),
                    .A_WEN       (launch_wen),
                    .A_REN       (launch_ren),
                    .A_ADDR      (launch_addr),
                    .A_DIN       (launch_wdata),
                    .A_DLY       (1'b1),
                    .A_DOUT      (macro_dout),
                    .A_BM        ({64{1'b1}}),
                    .A_BIST_CLK  (1'b0),
                    .A_BIST_EN   (1'b0),
                    .A_BIST_MEN  (1'b0),
                    .A_BIST_WEN  (1'b0),
                    .A_BIST_REN  (1'b0),
                    .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
                    .A_BIST_DIN  (64'd0),
                    .A_BIST_BM   (64'd0)
                );
            end
        endcase
    endgenerate

endmodule
