// ============================================================================
// fft_complex_multiplier.v : three-product complex multiply with rounding
// ============================================================================
module fft_complex_multiplier (
    input                    clk,
    input                    rst_n,
    input  signed [17:0]     a_real,
    input  signed [17:0]     a_imag,
    input  signed [18:0]     a_sum,
    input  signed [15:0]     w_real,
    input  signed [16:0]     w_difference,
    input  signed [16:0]     w_total,
    output reg signed [20:0] p_real,
    output reg signed [20:0] p_imag
);

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    // a_sum = a_real + a_imag, w_difference = w_imag - w_real and
    // w_total = w_real + w_imag come from the stage before, so three
    // multipliers give the exact products of four.
    reg signed [34:0] common;
    reg signed [34:0] real_side;
    reg signed [34:0] imag_side;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            common    <= 35'sd0;
            real_side <= 35'sd0;
            imag_side <= 35'sd0;
        end else begin
            common    <= a_sum * w_real;
            real_side <= a_real * w_difference;
            imag_side <= a_imag * w_total;
        end
    end

    // ------------------------------------------------------------------------
    // Sums, rounded by 14 bits
    // ------------------------------------------------------------------------
    wire signed [35:0] sum_real = common - imag_side + 36'sd8192;
    wire signed [35:0] sum_imag = common + real_side + 36'sd8192;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_real <= 21'sd0;
            p_imag <= 21'sd0;
        end else begin
            p_real <= sum_real[34:14];
            p_imag <= sum_imag[34:14];
        end
    end

endmodule
