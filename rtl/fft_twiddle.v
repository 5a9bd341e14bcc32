// ============================================================================
// fft_twiddle.v : twiddle factor from exponent, three stages
// ============================================================================
module fft_twiddle (
    input                 clk,
    input                 rst_n,
    input      [10:0]     exponent,
    input                 unity,
    input                 inverse,
    output reg [15:0]     real_part,
    output reg [16:0]     difference,
    output reg [16:0]     total
);

    // ------------------------------------------------------------------------
    // Quadrant and table indices
    // ------------------------------------------------------------------------
    reg [1:0] quadrant;
    reg [9:0] index_direct;
    reg [9:0] index_mirror;
    reg       unity_1;
    reg       inverse_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrant     <= 2'd0;
            index_direct <= 10'd0;
            index_mirror <= 10'd0;
            unity_1      <= 1'b0;
            inverse_1    <= 1'b0;
        end else begin
            quadrant     <= exponent[10:9];
            index_direct <= {1'b0, exponent[8:0]};
            index_mirror <= 10'd512 - {1'b0, exponent[8:0]};
            unity_1      <= unity;
            inverse_1    <= inverse;
        end
    end

    // ------------------------------------------------------------------------
    // Table lookup and signs
    // ------------------------------------------------------------------------
    wire [15:0] value_direct;
    wire [15:0] value_mirror;

    fft_twiddle_rom u_rom_direct (
        .index (index_direct),
        .value (value_direct)
    );

    fft_twiddle_rom u_rom_mirror (
        .index (index_mirror),
        .value (value_mirror)
    );

    wire [15:0] cos_magnitude = quadrant[0] ? value_mirror : value_direct;
    wire [15:0] sin_magnitude = quadrant[0] ? value_direct : value_mirror;
    wire        cos_negative  = quadrant[0] ^ quadrant[1];
    wire        sin_negative  = quadrant[1];

    // The forward transform multiplies by the conjugate
    wire        imag_negative = sin_negative ^ ~inverse_1;

    reg signed [15:0] cosine;
    reg signed [15:0] sine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= 16'sd0;
            sine   <= 16'sd0;
        end else if (unity_1) begin
            cosine <= 16'sd16384;
            sine   <= 16'sd0;
        end else begin
            cosine <= cos_negative  ? 16'd0 - cos_magnitude : cos_magnitude;
            sine   <= imag_negative ? 16'd0 - sin_magnitude : sin_magnitude;
        end
    end

    // ------------------------------------------------------------------------
    // Sums for the three-product multiply
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_part  <= 16'd0;
            difference <= 17'd0;
            total      <= 17'd0;
        end else begin
            real_part  <= cosine;
            difference <= sine - cosine;
            total      <= sine + cosine;
        end
    end

endmodule
