// Reciprocal square root

module jtp_rsqrt (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        diagonal_start,
    input  wire [15:0] diagonal,
    input  wire [15:0] threshold,
    input  wire        dropped,

    input  wire        scale_start,
    input  wire [47:0] energy,
    input  wire [5:0]  shift,
    input  wire [14:0] amplitude,

    output reg         diagonal_done,
    output reg  [15:0] inverse,
    output reg         drop,

    output reg         scale_done,
    output reg  [15:0] gain,
    output reg  [6:0]  exponent
);

    // Count leading zeros of a 15-bit value
    function [3:0] leading_zeros15;
        input [14:0] value;
        integer b;
        reg found;
        begin
            leading_zeros15 = 4'd15;
            found = 1'b0;
            for (b = 14; b >= 0; b = b - 1) begin
                if (!found && value[b]) begin
                    leading_zeros15 = 14 - b;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Bit length of a 48-bit value
    function [5:0] bit_length48;
        input [47:0] value;
        integer b;
        reg found;
        begin
            bit_length48 = 6'd0;
            found = 1'b0;
            for (b = 47; b >= 0; b = b - 1) begin
                if (!found && value[b]) begin
                    bit_length48 = b + 1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Seed table, 131072 / sqrt(j + 16.5) rounded
    function [14:0] seed;
        input [5:0] index;
        begin
            case (index)
                6'd16: seed = 15'd32268;
                6'd17: seed = 15'd31332;
                6'd18: seed = 15'd30474;
                6'd19: seed = 15'd29682;
                6'd20: seed = 15'd28949;
                6'd21: seed = 15'd28268;
                6'd22: seed = 15'd27632;
                6'd23: seed = 15'd27038;
                6'd24: seed = 15'd26481;
                6'd25: seed = 15'd25956;
                6'd26: seed = 15'd25462;
                6'd27: seed = 15'd24994;
                6'd28: seed = 15'd24552;
                6'd29: seed = 15'd24132;
                6'd30: seed = 15'd23733;
                6'd31: seed = 15'd23354;
                6'd32: seed = 15'd22992;
                6'd33: seed = 15'd22646;
                6'd34: seed = 15'd22315;
                6'd35: seed = 15'd21999;
                6'd36: seed = 15'd21695;
                6'd37: seed = 15'd21404;
                6'd38: seed = 15'd21124;
                6'd39: seed = 15'd20855;
                6'd40: seed = 15'd20596;
                6'd41: seed = 15'd20346;
                6'd42: seed = 15'd20106;
                6'd43: seed = 15'd19873;
                6'd44: seed = 15'd19649;
                6'd45: seed = 15'd19431;
                6'd46: seed = 15'd19221;
                6'd47: seed = 15'd19018;
                6'd48: seed = 15'd18821;
                6'd49: seed = 15'd18630;
                6'd50: seed = 15'd18444;
                6'd51: seed = 15'd18264;
                6'd52: seed = 15'd18090;
                6'd53: seed = 15'd17920;
                6'd54: seed = 15'd17755;
                6'd55: seed = 15'd17594;
                6'd56: seed = 15'd17438;
                6'd57: seed = 15'd17285;
                6'd58: seed = 15'd17137;
                6'd59: seed = 15'd16992;
                6'd60: seed = 15'd16851;
                6'd61: seed = 15'd16714;
                6'd62: seed = 15'd16579;
                6'd63: seed = 15'd16448;
                default: seed = 15'd32767;
            endcase
        end
    endfunction

    // Normalize a diagonal
    // A kept diagonal is at most 15 bits, so k = -(zeros / 2) and X is an exact left shift.
    wire signed [16:0] diagonal_wide  = {diagonal[15], diagonal};
    wire signed [16:0] threshold_wide = {1'b0, threshold};
    wire               diagonal_drop  = dropped || (diagonal_wide <= 17'sd128) || (diagonal_wide <= threshold_wide);
    wire [3:0]         diagonal_zeros = leading_zeros15(diagonal[14:0]);
    wire [14:0]        diagonal_x     = diagonal[14:0] << {diagonal_zeros[3:1], 1'b0};
    wire signed [7:0]  diagonal_k     = 8'sd0 - {5'd0, diagonal_zeros[3:1]};

    // Normalize the energy over two cycles, from an input held by the solve unit
    reg        scale_busy_1;
    reg        scale_busy_2;
    reg [5:0]  energy_length;
    reg signed [7:0] energy_power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_busy_1  <= 1'b0;
            scale_busy_2  <= 1'b0;
            energy_length <= 6'd0;
            energy_power  <= 8'sd0;
        end else begin
            scale_busy_1 <= scale_start;
            scale_busy_2 <= scale_busy_1;
            if (scale_start) begin
                energy_length <= bit_length48(energy);
                energy_power  <= {{2{shift[5]}}, shift} - 8'sd25;
            end
        end
    end

    // k = ceil((n + p) / 2), and X takes n bits off, one more when n + p is odd
    wire signed [7:0] length_signed     = {2'b00, energy_length};
    wire signed [7:0] length_plus_power = length_signed + energy_power;
    wire signed [7:0] energy_k          = (length_plus_power + 8'sd1) >>> 1;
    wire [6:0]        energy_right      = {1'b0, energy_length} + {6'd0, length_plus_power[0]};
    wire [62:0]       energy_scaled     = {energy, 15'd0} >> energy_right;

    // Pipeline state
    reg              mode_scale;
    reg              zero_energy;
    reg [7:1]        valid;
    reg [14:0]       x;
    reg signed [7:0] k;
    reg              drop_pending;
    reg [14:0]       y0;
    reg [16:0]       q;
    reg [14:0]       operand_a;
    reg [16:0]       operand_b;
    reg [29:0]       gain_product;

    // Share one multiplier between the Newton step and the gain
    // Each step loads the operands of the next one, so no choice sits in front of the multiplier.
    // The steps take Y0 * Y0, then X * P, then Y0 * T, then A * Y1, and operand_b holds Y1 at the end.
    wire [31:0] product = operand_a * operand_b;
    wire [14:0] y1      = operand_b[14:0];

    // Denormalize the reciprocal diagonal
    wire signed [7:0] denormal_shift = k + 8'sd3;
    wire [19:0] y1_rounded = ({5'd0, y1} + (20'd1 << (denormal_shift[1:0] - 2'd1))) >> denormal_shift[1:0];
    wire [19:0] y1_raised  = {5'd0, y1} << (-denormal_shift);
    wire [19:0] denormal   = (denormal_shift > 8'sd0) ? y1_rounded : y1_raised;
    wire [15:0] clamped    = (denormal > 20'd32767) ? 16'd32767 : denormal[15:0];

    wire [30:0] gain_rounded = {1'b0, gain_product} + 31'd16384;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_scale    <= 1'b0;
            zero_energy   <= 1'b0;
            valid         <= 7'd0;
            x             <= 15'd0;
            k             <= 8'sd0;
            drop_pending  <= 1'b0;
            y0            <= 15'd0;
            q             <= 17'd0;
            operand_a     <= 15'd0;
            operand_b     <= 17'd0;
            gain_product  <= 30'd0;
            diagonal_done <= 1'b0;
            inverse       <= 16'd0;
            drop          <= 1'b0;
            scale_done    <= 1'b0;
            gain          <= 16'd0;
            exponent      <= 7'sd0;
        end else begin
            valid <= {valid[6:1], diagonal_start | scale_busy_2};

            if (diagonal_start) begin
                mode_scale   <= 1'b0;
                x            <= diagonal_x;
                k            <= diagonal_k;
                drop_pending <= diagonal_drop;
            end else if (scale_busy_2) begin
                mode_scale   <= 1'b1;
                zero_energy  <= (energy_length == 6'd0);
                x            <= energy_scaled[14:0];
                k            <= energy_k;
                drop_pending <= 1'b0;
            end

            // Seed, then P = Y0 * Y0 >> 15
            if (valid[1]) begin
                y0        <= seed(x[14:9]);
                operand_a <= seed(x[14:9]);
                operand_b <= {2'b00, seed(x[14:9])};
            end
            if (valid[2]) begin
                operand_a <= x;
                operand_b <= {2'b00, product[29:15]};
            end

            // Q = X * P >> 13, then T = 98304 - Q
            if (valid[3]) begin
                q         <= product[29:13];
                operand_a <= y0;
            end
            if (valid[4])
                operand_b <= 17'd98304 - q;

            // Y1 = Y0 * T >> 16, clamped
            if (valid[5]) begin
                operand_a <= amplitude;
                operand_b <= (product[31:16] > 16'd32767) ? 17'd32767 : {2'b00, product[30:16]};
            end
            if (valid[6])
                gain_product <= product[29:0];

            diagonal_done <= valid[6] & ~mode_scale;
            if (valid[6] && !mode_scale) begin
                inverse <= drop_pending ? 16'd0 : clamped;
                drop    <= drop_pending;
            end

            scale_done <= valid[7] & mode_scale;
            if (valid[7] && mode_scale) begin
                gain     <= zero_energy ? 16'd0 : gain_rounded[30:15];
                exponent <= zero_energy ? 7'sd0 : (7'sd16 - k[6:0]);
            end
        end
    end

endmodule
