// Register port, reg_clk side

module jtp_regport (
    input             reg_clk,
    input             reg_rst_n,

    // host side
    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    // towards the core, held while request is high
    output reg        request,
    output reg        request_write,
    output reg [15:0] request_addr,
    output reg [31:0] request_wdata,

    // from the core
    input             acknowledge,
    input      [31:0] response_rdata
);

    wire acknowledge_sync;

    jtp_sync2 u_sync_acknowledge (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // Start a core request once the previous one has fully returned
    wire start = reg_req & ~request & ~reg_ack & ~acknowledge_sync;

    // Finish when the core acknowledges
    wire finish = request & acknowledge_sync;

    // Request and held fields
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
            request_write <= 1'b0;
            request_addr <= 16'd0;
            request_wdata <= 32'd0;
        end else if (start) begin
            request <= 1'b1;
            request_write <= reg_write;
            request_addr <= reg_addr;
            request_wdata <= reg_wdata;
        end else if (finish) begin
            request <= 1'b0;
        end
    end

    // Host acknowledge and read data
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else if (finish) begin
            reg_ack <= 1'b1;
            reg_rdata <= response_rdata;
        end else if (reg_ack && !reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end
    end

endmodule
