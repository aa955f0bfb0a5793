// Estimate and symbol intake

module jtp_intake (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             start,
    input      [3:0]  users,
    input             est_valid,
    input             est_last,
    input      [63:0] est_data,
    input             sym_valid,
    input             sym_last,
    input      [31:0] sym_data,
    output reg        est_ready,
    output reg        sym_ready,
    output reg        est_first,
    output reg        frame_error,
    output reg        done,
    output reg        est_en,
    output reg        est_write,
    output reg [8:0]  est_addr,
    output reg [63:0] est_wdata,
    // verilator lint_off UNUSEDSIGNAL
    input      [63:0] est_rdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg        sym_en,
    output reg        sym_write,
    output reg [7:0]  sym_addr,
    output reg [63:0] sym_wdata,
    // verilator lint_off UNUSEDSIGNAL
    input      [63:0] sym_rdata
    // verilator lint_on UNUSEDSIGNAL
);

    localparam SYMBOLS = 22;

    reg  [3:0]  user_count;

    // estimate stream state
    reg  [9:0]  est_count;
    reg         est_fill;
    reg         est_complete;
    reg         est_seen;

    wire [9:0]  est_words = {user_count, 6'd0};
    wire        est_take = est_valid & est_ready;
    wire        est_in_range = (est_count < est_words);
    wire [9:0]  est_count_next = est_count + 10'd1;
    wire        est_early = est_take & est_last & (est_count_next < est_words);
    wire        est_late = est_take & est_last & ~est_in_range;
    wire        est_fill_end = est_fill & (est_count_next == est_words);

    // symbol stream state
    reg         sym_field;
    reg  [2:0]  sym_user;
    reg  [4:0]  sym_index;
    reg  [31:0] sym_hold;
    reg         sym_fill;
    reg         sym_complete;

    wire        sym_take = sym_valid & sym_ready;
    wire        sym_in_range = (sym_index < SYMBOLS);
    wire        sym_user_wrap = ({1'b0, sym_user} == user_count - 4'd1);
    wire        sym_pair_end = sym_user_wrap & (sym_index == SYMBOLS - 1);
    wire        sym_exact = sym_field & sym_pair_end;
    wire        sym_bad_end = sym_take & sym_last & ~(sym_in_range & sym_exact);
    wire        sym_write_pair = sym_take & sym_in_range & (sym_field | sym_last);
    wire        sym_fill_needed = ~sym_pair_end;
    wire        sym_fill_end = sym_fill & sym_pair_end;

    wire        both_complete = est_complete & sym_complete;

    // slot size
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            user_count <= 4'd1;
        else if (start)
            user_count <= users;
    end

    // estimate ready and word count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_ready <= 1'b0;
            est_count <= 10'd0;
            est_fill <= 1'b0;
            est_complete <= 1'b0;
            est_seen <= 1'b0;
        end else if (start) begin
            est_ready <= 1'b1;
            est_count <= 10'd0;
            est_fill <= 1'b0;
            est_complete <= 1'b0;
            est_seen <= 1'b0;
        end else if (est_take) begin
            est_seen <= 1'b1;
            if (est_in_range)
                est_count <= est_count_next;
            if (est_last) begin
                est_ready <= 1'b0;
                est_fill <= est_early;
                est_complete <= ~est_early;
            end
        end else if (est_fill) begin
            est_count <= est_count_next;
            if (est_fill_end) begin
                est_fill <= 1'b0;
                est_complete <= 1'b1;
            end
        end else if (both_complete) begin
            est_complete <= 1'b0;
        end
    end

    // estimate memory writes
    wire        est_store = est_take & est_in_range;
    wire        est_fill_write = est_fill & ~start;

    wire        est_port_clock;

    // Open the write port gate while the stream is open, from flops alone
    jtp_clock_gate u_est_port_gate (
        .clk         (clk),
        .enable      (est_ready | est_fill | est_en),
        .test_enable (scan_en),
        .gated_clock (est_port_clock)
    );

    always @(posedge est_port_clock or negedge rst_n) begin
        if (!rst_n) begin
            est_en <= 1'b0;
            est_write <= 1'b0;
            est_addr <= 9'd0;
            est_wdata <= 64'd0;
        end else if (est_store | est_fill_write | est_en) begin
            est_en <= est_store | est_fill_write;
            est_write <= est_store | est_fill_write;
            est_addr <= (est_store | est_fill_write) ? est_count[8:0] : 9'd0;
            est_wdata <= est_store ? est_data : 64'd0;
        end
    end

    // symbol ready and position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
            sym_field <= 1'b0;
            sym_user <= 3'd0;
            sym_index <= 5'd0;
            sym_fill <= 1'b0;
            sym_complete <= 1'b0;
        end else if (start) begin
            sym_ready <= 1'b1;
            sym_field <= 1'b0;
            sym_user <= 3'd0;
            sym_index <= 5'd0;
            sym_fill <= 1'b0;
            sym_complete <= 1'b0;
        end else if (sym_take) begin
            if (sym_in_range) begin
                sym_field <= ~sym_field;
                if (sym_field | sym_last) begin
                    sym_field <= 1'b0;
                    sym_user <= sym_user_wrap ? 3'd0 : sym_user + 3'd1;
                    if (sym_user_wrap)
                        sym_index <= sym_index + 5'd1;
                end
            end
            if (sym_last) begin
                sym_ready <= 1'b0;
                sym_fill <= sym_in_range & sym_fill_needed;
                sym_complete <= ~(sym_in_range & sym_fill_needed);
            end
        end else if (sym_fill) begin
            sym_user <= sym_user_wrap ? 3'd0 : sym_user + 3'd1;
            if (sym_user_wrap)
                sym_index <= sym_index + 5'd1;
            if (sym_fill_end) begin
                sym_fill <= 1'b0;
                sym_complete <= 1'b1;
            end
        end else if (both_complete) begin
            sym_complete <= 1'b0;
        end
    end

    // hold field 1 until its pair is complete
    wire        hold_clock;

    jtp_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (sym_ready),
        .test_enable (scan_en),
        .gated_clock (hold_clock)
    );

    always @(posedge hold_clock) begin
        if (sym_take & ~sym_field)
            sym_hold <= sym_data;
    end

    // symbol memory writes, one whole word per pair
    wire        sym_fill_write = sym_fill & ~start;
    wire        sym_store = sym_write_pair | sym_fill_write;
    wire        sym_port_clock;

    jtp_clock_gate u_sym_port_gate (
        .clk         (clk),
        .enable      (sym_ready | sym_fill | sym_en),
        .test_enable (scan_en),
        .gated_clock (sym_port_clock)
    );

    always @(posedge sym_port_clock or negedge rst_n) begin
        if (!rst_n) begin
            sym_en <= 1'b0;
            sym_write <= 1'b0;
            sym_addr <= 8'd0;
            sym_wdata <= 64'd0;
        end else if (sym_store | sym_en) begin
            sym_en <= sym_store;
            sym_write <= sym_store;
            sym_addr <= sym_store ? {sym_index, sym_user} : 8'd0;
            if (sym_write_pair)
                sym_wdata <= sym_field ? {sym_data, sym_hold} : {32'd0, sym_data};
            else
                sym_wdata <= 64'd0;
        end
    end

    // first word, framing and completion pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_first <= 1'b0;
            frame_error <= 1'b0;
            done <= 1'b0;
        end else begin
            est_first <= est_take & ~est_seen & ~start;
            frame_error <= ~start & (est_early | est_late | sym_bad_end);
            done <= ~start & both_complete;
        end
    end

endmodule
