// ============================================================================
// fft_butterfly.v : radix-4 and radix-2 butterfly datapath
// ============================================================================
module fft_butterfly (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                active,

    input                inverse,
    input                radix2,
    input      [2:0]     forward_stage,
    input      [1:0]     input_shift,
    input      [4:0]     scale_left,
    input      [3:0]     scale_right,
    input                mask_enable,
    input      [11:0]    mask_low,
    input      [11:0]    mask_high,

    input      [8:0]     lookahead_point,
    input      [3:0]     in_valid,
    input      [43:0]    in_point,
    input      [127:0]   in_data,

    output reg [3:0]     out_valid,
    output reg [43:0]    out_point,
    output reg [127:0]   out_data
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    wire gated_clk;

    lib_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    integer component;

    // ------------------------------------------------------------------------
    // Stage 1: input shift
    // ------------------------------------------------------------------------
    function automatic [15:0] shift_round;
        input [15:0] value;
        input [1:0]  shift;
        reg   signed [16:0] wide;
        begin
            wide = $signed({value[15], value});
            case (shift)
                2'd1:    wide = (wide + 17'sd1) >>> 1;
                2'd2:    wide = (wide + 17'sd2) >>> 2;
                2'd3:    wide = (wide + 17'sd4) >>> 3;
                default: wide = $signed({value[15], value});
            endcase
            shift_round = wide[15:0];
        end
    endfunction

    reg [3:0]   valid_1;
    reg [43:0]  point_1;
    reg [127:0] data_1;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 4'd0;
            point_1 <= 44'd0;
            data_1  <= 128'd0;
        end else begin
            valid_1 <= in_valid;
            point_1 <= in_point;
            for (component = 0; component < 8; component = component + 1)
                data_1[16*component +: 16] <= shift_round(in_data[16*component +: 16], input_shift);
        end
    end

    // ------------------------------------------------------------------------
    // Twiddle factors
    // ------------------------------------------------------------------------
    // The group base is the point of lane 0, taken one cycle ahead of the
    // input register because the twiddle takes three stages. Its low bits
    // shifted by the stage give the exponent of lane 1.
    reg [8:0] exponent_base;

    always @(*) begin
        case (forward_stage)
            3'd0:    exponent_base = lookahead_point[8:0];
            3'd1:    exponent_base = {lookahead_point[6:0], 2'd0};
            3'd2:    exponent_base = {lookahead_point[4:0], 4'd0};
            3'd3:    exponent_base = {lookahead_point[2:0], 6'd0};
            default: exponent_base = {lookahead_point[0], 8'd0};
        endcase
    end

    wire [10:0] exponent_1 = {2'd0, exponent_base};
    wire [10:0] exponent_2 = {1'b0, exponent_base, 1'b0};
    wire [10:0] exponent_3 = exponent_1 + exponent_2;

    wire [15:0] twiddle_real_1;
    wire [16:0] twiddle_difference_1;
    wire [16:0] twiddle_total_1;
    wire [15:0] twiddle_real_2;
    wire [16:0] twiddle_difference_2;
    wire [16:0] twiddle_total_2;
    wire [15:0] twiddle_real_3;
    wire [16:0] twiddle_difference_3;
    wire [16:0] twiddle_total_3;

    fft_twiddle u_twiddle_1 (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .exponent  (exponent_1),
        .unity     (radix2),
        .inverse   (inverse),
        .real_part  (twiddle_real_1),
        .difference (twiddle_difference_1),
        .total      (twiddle_total_1)
    );

    fft_twiddle u_twiddle_2 (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .exponent  (exponent_2),
        .unity     (radix2),
        .inverse   (inverse),
        .real_part  (twiddle_real_2),
        .difference (twiddle_difference_2),
        .total      (twiddle_total_2)
    );

    fft_twiddle u_twiddle_3 (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .exponent  (exponent_3),
        .unity     (radix2),
        .inverse   (inverse),
        .real_part  (twiddle_real_3),
        .difference (twiddle_difference_3),
        .total      (twiddle_total_3)
    );

    // ------------------------------------------------------------------------
    // Stage 2: forward butterfly, radix-2 pairs or inverse pass-through
    // ------------------------------------------------------------------------
    wire signed [17:0] x0r = $signed(data_1[31:16]);
    wire signed [17:0] x0i = $signed(data_1[15:0]);
    wire signed [17:0] x1r = $signed(data_1[63:48]);
    wire signed [17:0] x1i = $signed(data_1[47:32]);
    wire signed [17:0] x2r = $signed(data_1[95:80]);
    wire signed [17:0] x2i = $signed(data_1[79:64]);
    wire signed [17:0] x3r = $signed(data_1[127:112]);
    wire signed [17:0] x3i = $signed(data_1[111:96]);

    reg        [3:0]  valid_2;
    reg        [43:0] point_2;
    reg signed [17:0] y0r;
    reg signed [17:0] y0i;
    reg signed [17:0] y1r;
    reg signed [17:0] y1i;
    reg signed [17:0] y2r;
    reg signed [17:0] y2i;
    reg signed [17:0] y3r;
    reg signed [17:0] y3i;
    reg signed [18:0] y1s;
    reg signed [18:0] y2s;
    reg signed [18:0] y3s;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 4'd0;
            point_2 <= 44'd0;
            y0r     <= 18'sd0;
            y0i     <= 18'sd0;
            y1r     <= 18'sd0;
            y1i     <= 18'sd0;
            y2r     <= 18'sd0;
            y2i     <= 18'sd0;
            y3r     <= 18'sd0;
            y3i     <= 18'sd0;
            y1s     <= 19'sd0;
            y2s     <= 19'sd0;
            y3s     <= 19'sd0;
        end else begin
            valid_2 <= valid_1;
            point_2 <= point_1;
            if (radix2) begin
                y0r <= x0r + x1r;
                y0i <= x0i + x1i;
                y1r <= x0r - x1r;
                y1i <= x0i - x1i;
                y2r <= x2r + x3r;
                y2i <= x2i + x3i;
                y3r <= x2r - x3r;
                y3i <= x2i - x3i;
                y1s <= x0r - x1r + x0i - x1i;
                y2s <= x2r + x3r + x2i + x3i;
                y3s <= x2r - x3r + x2i - x3i;
            end else if (inverse) begin
                y0r <= x0r;
                y0i <= x0i;
                y1r <= x1r;
                y1i <= x1i;
                y2r <= x2r;
                y2i <= x2i;
                y3r <= x3r;
                y3i <= x3i;
                y1s <= x1r + x1i;
                y2s <= x2r + x2i;
                y3s <= x3r + x3i;
            end else begin
                y0r <= x0r + x1r + x2r + x3r;
                y0i <= x0i + x1i + x2i + x3i;
                y1r <= x0r + x1i - x2r - x3i;
                y1i <= x0i - x1r - x2i + x3r;
                y2r <= x0r - x1r + x2r - x3r;
                y2i <= x0i - x1i + x2i - x3i;
                y3r <= x0r - x1i - x2r + x3i;
                y3i <= x0i + x1r - x2i - x3r;
                y1s <= x0r + x1i - x2r - x3i + x0i - x1r - x2i + x3r;
                y2s <= x0r - x1r + x2r - x3r + x0i - x1i + x2i - x3i;
                y3s <= x0r - x1i - x2r + x3i + x0i + x1r - x2i - x3r;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stages 3 and 4: multipliers, lane 0 delayed beside them
    // ------------------------------------------------------------------------
    // Radix-2 passes multiply by 16384 + 0j, which the rounding returns exactly.
    wire signed [20:0] product_1r;
    wire signed [20:0] product_1i;
    wire signed [20:0] product_2r;
    wire signed [20:0] product_2i;
    wire signed [20:0] product_3r;
    wire signed [20:0] product_3i;

    fft_complex_multiplier u_multiplier_1 (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .a_real       (y1r),
        .a_imag       (y1i),
        .a_sum        (y1s),
        .w_real       (twiddle_real_1),
        .w_difference (twiddle_difference_1),
        .w_total      (twiddle_total_1),
        .p_real       (product_1r),
        .p_imag       (product_1i)
    );

    fft_complex_multiplier u_multiplier_2 (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .a_real       (y2r),
        .a_imag       (y2i),
        .a_sum        (y2s),
        .w_real       (twiddle_real_2),
        .w_difference (twiddle_difference_2),
        .w_total      (twiddle_total_2),
        .p_real       (product_2r),
        .p_imag       (product_2i)
    );

    fft_complex_multiplier u_multiplier_3 (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .a_real       (y3r),
        .a_imag       (y3i),
        .a_sum        (y3s),
        .w_real       (twiddle_real_3),
        .w_difference (twiddle_difference_3),
        .w_total      (twiddle_total_3),
        .p_real       (product_3r),
        .p_imag       (product_3i)
    );

    reg        [3:0]  valid_3;
    reg        [43:0] point_3;
    reg signed [17:0] lane0_3r;
    reg signed [17:0] lane0_3i;
    reg        [3:0]  valid_4;
    reg        [43:0] point_4;
    reg signed [17:0] lane0_4r;
    reg signed [17:0] lane0_4i;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3  <= 4'd0;
            point_3  <= 44'd0;
            lane0_3r <= 18'sd0;
            lane0_3i <= 18'sd0;
            valid_4  <= 4'd0;
            point_4  <= 44'd0;
            lane0_4r <= 18'sd0;
            lane0_4i <= 18'sd0;
        end else begin
            valid_3  <= valid_2;
            point_3  <= point_2;
            lane0_3r <= y0r;
            lane0_3i <= y0i;
            valid_4  <= valid_3;
            point_4  <= point_3;
            lane0_4r <= lane0_3r;
            lane0_4i <= lane0_3i;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: inverse butterfly, mask decision
    // ------------------------------------------------------------------------
    wire signed [22:0] v0r = lane0_4r;
    wire signed [22:0] v0i = lane0_4i;
    wire signed [22:0] v1r = product_1r;
    wire signed [22:0] v1i = product_1i;
    wire signed [22:0] v2r = product_2r;
    wire signed [22:0] v2i = product_2i;
    wire signed [22:0] v3r = product_3r;
    wire signed [22:0] v3i = product_3i;

    // Bin of a point: radix-4 digits reversed, radix-2 digit on top
    function automatic masked_bin;
        input [10:0] point;
        input [11:0] low;
        input [11:0] high;
        reg   [11:0] bin;
        begin
            bin = {point[0], point[0], point[2:1], point[4:3], point[6:5], point[8:7], point[10:9]};
            masked_bin = ($signed(bin) < $signed(low)) || ($signed(bin) > $signed(high));
        end
    endfunction

    wire [3:0] masked = {masked_bin(point_4[43:33], mask_low, mask_high),
                         masked_bin(point_4[32:22], mask_low, mask_high),
                         masked_bin(point_4[21:11], mask_low, mask_high),
                         masked_bin(point_4[10:0],  mask_low, mask_high)};

    wire radix4_inverse = inverse & ~radix2;

    reg        [3:0]  valid_5;
    reg        [43:0] point_5;
    reg        [3:0]  zero_5;
    reg signed [20:0] z0r;
    reg signed [20:0] z0i;
    reg signed [20:0] z1r;
    reg signed [20:0] z1i;
    reg signed [20:0] z2r;
    reg signed [20:0] z2i;
    reg signed [20:0] z3r;
    reg signed [20:0] z3i;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_5 <= 4'd0;
            point_5 <= 44'd0;
            zero_5  <= 4'd0;
            z0r     <= 21'sd0;
            z0i     <= 21'sd0;
            z1r     <= 21'sd0;
            z1i     <= 21'sd0;
            z2r     <= 21'sd0;
            z2i     <= 21'sd0;
            z3r     <= 21'sd0;
            z3i     <= 21'sd0;
        end else begin
            valid_5 <= valid_4;
            point_5 <= point_4;
            zero_5  <= {4{mask_enable}} & masked;
            if (radix4_inverse) begin
                z0r <= v0r + v1r + v2r + v3r;
                z0i <= v0i + v1i + v2i + v3i;
                z1r <= v0r - v1i - v2r + v3i;
                z1i <= v0i + v1r - v2i - v3r;
                z2r <= v0r - v1r + v2r - v3r;
                z2i <= v0i - v1i + v2i - v3i;
                z3r <= v0r + v1i - v2r - v3i;
                z3i <= v0i - v1r - v2i + v3r;
            end else begin
                z0r <= v0r;
                z0i <= v0i;
                z1r <= v1r;
                z1i <= v1i;
                z2r <= v2r;
                z2i <= v2i;
                z3r <= v3r;
                z3i <= v3i;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: scaling, saturation and mask
    // ------------------------------------------------------------------------
    // Only the last inverse pass scales. One right shifter serves both ways:
    // scaling down it rounds the value, scaling up by n it finds the bits
    // above 15 - n that must all equal the sign.
    wire        scale_down    = scale_right != 4'd0;
    wire        saturate_any  = scale_left[4];
    wire [3:0]  left_amount   = scale_left[3:0];
    wire [3:0]  right_amount  = scale_down ? scale_right : 4'd15 - left_amount;
    wire signed [21:0] scale_bias = scale_down ? (22'sd1 <<< (scale_right - 4'd1)) : 22'sd0;

    function automatic [15:0] scale_saturate;
        input signed [20:0] value;
        input               down;
        input               any;
        input        [3:0]  left;
        input        [3:0]  right;
        input signed [21:0] bias;
        reg   signed [21:0] top;
        reg          [15:0] shifted;
        reg                 fits;
        reg                 negative;
        begin
            top     = ($signed({value[20], value}) + bias) >>> right;
            shifted = value[15:0] << left;
            if (down) begin
                fits     = (top[21:15] == 7'h00) || (top[21:15] == 7'h7F);
                negative = top[21];
            end else begin
                fits     = ((top == 22'sd0) || (top == -22'sd1)) && !(any && value != 21'sd0);
                negative = value[20];
            end
            if (!fits)
                scale_saturate = negative ? 16'h8000 : 16'h7FFF;
            else if (down)
                scale_saturate = top[15:0];
            else if (any)
                scale_saturate = 16'h0000;
            else
                scale_saturate = shifted;
        end
    endfunction

    wire [127:0] scaled = {scale_saturate(z3r, scale_down, saturate_any, left_amount, right_amount, scale_bias),
                           scale_saturate(z3i, scale_down, saturate_any, left_amount, right_amount, scale_bias),
                           scale_saturate(z2r, scale_down, saturate_any, left_amount, right_amount, scale_bias),
                           scale_saturate(z2i, scale_down, saturate_any, left_amount, right_amount, scale_bias),
                           scale_saturate(z1r, scale_down, saturate_any, left_amount, right_amount, scale_bias),
                           scale_saturate(z1i, scale_down, saturate_any, left_amount, right_amount, scale_bias),
                           scale_saturate(z0r, scale_down, saturate_any, left_amount, right_amount, scale_bias),
                           scale_saturate(z0i, scale_down, saturate_any, left_amount, right_amount, scale_bias)};

    wire [127:0] keep = {{32{~zero_5[3]}}, {32{~zero_5[2]}}, {32{~zero_5[1]}}, {32{~zero_5[0]}}};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 4'd0;
            out_point <= 44'd0;
            out_data  <= 128'd0;
        end else begin
            out_valid <= valid_5;
            out_point <= point_5;
            out_data  <= scaled & keep;
        end
    end

endmodule
