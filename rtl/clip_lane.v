// ============================================================================
// clip_lane.v : envelope clip and block taper, one point a cycle
// ============================================================================
module clip_lane (
    input             clk,
    input             dp_rst_n,
    input             scan_en,
    input             clip_active,
    input             pass_first,
    input      [14:0] peak_level,
    input      [14:0] floor_level,
    input      [29:0] peak_square,
    input      [29:0] floor_square,
    input             rd_valid,
    input      [10:0] rd_point,
    input      [31:0] rd_data,
    output reg        wr_valid,
    output reg [10:0] wr_point,
    output reg [31:0] wr_data
);

    localparam MODE_PASS  = 2'd0;
    localparam MODE_TAPER = 2'd1;
    localparam MODE_SCALE = 2'd2;
    localparam MODE_FLOOR = 2'd3;

    // ------------------------------------------------------------------------
    // Valid chain and clock gate
    // ------------------------------------------------------------------------
    reg valid_0;
    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg valid_4;
    reg valid_5;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid_0  <= 1'b0;
            valid_1  <= 1'b0;
            valid_2  <= 1'b0;
            valid_3  <= 1'b0;
            valid_4  <= 1'b0;
            valid_5  <= 1'b0;
            wr_valid <= 1'b0;
        end else begin
            valid_0  <= rd_valid & clip_active;
            valid_1  <= valid_0;
            valid_2  <= valid_1;
            valid_3  <= valid_2;
            valid_4  <= valid_3;
            valid_5  <= valid_4;
            wr_valid <= valid_5;
        end
    end

    // The pipeline drains after clip_active falls, so the gate stays open while points are in flight
    wire pipe_busy = clip_active | valid_0 | valid_1 | valid_2 | valid_3 | valid_4 | valid_5;
    wire pipe_clk;

    lib_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_busy),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    // The read lanes arrive from across the core, so they are registered before any arithmetic
    reg [10:0] point_0;
    reg [31:0] data_0;
    reg        first_0;

    always @(posedge pipe_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            point_0 <= 11'd0;
            data_0  <= 32'd0;
            first_0 <= 1'b0;
        end else begin
            point_0 <= rd_point;
            data_0  <= rd_data;
            first_0 <= pass_first;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: squares and region
    // ------------------------------------------------------------------------
    wire signed [15:0] read_i = data_0[31:16];
    wire signed [15:0] read_q = data_0[15:0];
    wire signed [31:0] read_i_square = read_i * read_i;
    wire signed [31:0] read_q_square = read_q * read_q;

    reg        [10:0] point_1;
    reg signed [15:0] data_i_1;
    reg signed [15:0] data_q_1;
    reg        [30:0] square_i_1;
    reg        [30:0] square_q_1;
    reg               taper_1;
    reg               clip_1;

    always @(posedge pipe_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            point_1    <= 11'd0;
            data_i_1   <= 16'sd0;
            data_q_1   <= 16'sd0;
            square_i_1 <= 31'd0;
            square_q_1 <= 31'd0;
            taper_1    <= 1'b0;
            clip_1     <= 1'b0;
        end else begin
            point_1    <= point_0;
            data_i_1   <= read_i;
            data_q_1   <= read_q;
            square_i_1 <= read_i_square[30:0];
            square_q_1 <= read_q_square[30:0];
            taper_1    <= first_0 & ((point_0[10:8] == 3'd0) | (point_0[10:8] == 3'd7));
            clip_1     <= (point_0 >= 11'd512) & (point_0 <= 11'd1567);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: squared magnitude
    // ------------------------------------------------------------------------
    reg        [10:0] point_2;
    reg signed [15:0] data_i_2;
    reg signed [15:0] data_q_2;
    reg        [31:0] magnitude_2;
    reg               taper_2;
    reg               clip_2;

    always @(posedge pipe_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            point_2     <= 11'd0;
            data_i_2    <= 16'sd0;
            data_q_2    <= 16'sd0;
            magnitude_2 <= 32'd0;
            taper_2     <= 1'b0;
            clip_2      <= 1'b0;
        end else begin
            point_2     <= point_1;
            data_i_2    <= data_i_1;
            data_q_2    <= data_q_1;
            magnitude_2 <= {1'b0, square_i_1} + {1'b0, square_q_1};
            taper_2     <= taper_1;
            clip_2      <= clip_1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: limit compare and reciprocal square root
    // ------------------------------------------------------------------------
    reg [3:0]  zero_pairs;
    reg [31:0] normalized;
    integer    pair;

    always @(*) begin
        zero_pairs = 4'd15;
        for (pair = 0; pair < 16; pair = pair + 1)
            if (magnitude_2[2*pair +: 2] != 2'b00)
                zero_pairs = 4'd15 - pair[3:0];
        normalized = magnitude_2 << {zero_pairs, 1'b0};
    end

    wire above_peak  = magnitude_2 > {2'b00, peak_square};
    wire below_floor = magnitude_2 < {2'b00, floor_square};
    wire magnitude_zero = magnitude_2 == 32'd0;

    reg [1:0]  next_mode;
    reg [14:0] next_level;

    always @(*) begin
        next_mode  = MODE_PASS;
        next_level = peak_level;
        if (taper_2) begin
            next_mode = MODE_TAPER;
        end else if (clip_2 & above_peak) begin
            next_mode = MODE_SCALE;
        end else if (clip_2 & below_floor) begin
            next_mode  = magnitude_zero ? MODE_FLOOR : MODE_SCALE;
            next_level = floor_level;
        end
    end

    wire [15:0] rsqrt_value;

    clip_rsqrt_rom u_rsqrt_rom (
        .index (normalized[31:24]),
        .value (rsqrt_value)
    );

    reg        [10:0] point_3;
    reg signed [15:0] data_i_3;
    reg signed [15:0] data_q_3;
    reg        [1:0]  mode_3;
    reg        [14:0] level_3;
    reg        [3:0]  pairs_3;
    reg        [15:0] rsqrt_3;

    always @(posedge pipe_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            point_3  <= 11'd0;
            data_i_3 <= 16'sd0;
            data_q_3 <= 16'sd0;
            mode_3   <= MODE_PASS;
            level_3  <= 15'd0;
            pairs_3  <= 4'd0;
            rsqrt_3  <= 16'd0;
        end else begin
            point_3  <= point_2;
            data_i_3 <= data_i_2;
            data_q_3 <= data_q_2;
            mode_3   <= next_mode;
            level_3  <= next_level;
            pairs_3  <= zero_pairs;
            rsqrt_3  <= rsqrt_value;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: gain select
    // ------------------------------------------------------------------------
    wire [30:0] level_product = level_3 * rsqrt_3;
    wire [31:0] level_rounded = {1'b0, level_product} + 32'd16384;
    wire [15:0] scale_gain    = level_rounded[30:15];

    wire [7:0]  taper_index = point_3[10] ? ~point_3[7:0] : point_3[7:0];
    wire [14:0] taper_gain;

    clip_taper_rom u_taper_rom (
        .index (taper_index),
        .value (taper_gain)
    );

    // Pass and zero-magnitude points go through the multiplier with unity gain (2^15, shift 15)
    reg        [15:0] next_gain;
    reg        [4:0]  next_shift;
    reg signed [15:0] next_operand_i;

    always @(*) begin
        next_gain      = 16'd32768;
        next_shift     = 5'd15;
        next_operand_i = data_i_3;
        case (mode_3)
            MODE_TAPER: next_gain = {1'b0, taper_gain};
            MODE_SCALE: begin
                next_gain  = scale_gain;
                next_shift = 5'd16 - {1'b0, pairs_3};
            end
            MODE_FLOOR: next_operand_i = {1'b0, level_3};
            default:    next_gain = 16'd32768;
        endcase
    end

    reg        [10:0] point_4;
    reg signed [15:0] operand_i_4;
    reg signed [15:0] operand_q_4;
    reg        [15:0] gain_4;
    reg        [4:0]  shift_4;

    always @(posedge pipe_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            point_4     <= 11'd0;
            operand_i_4 <= 16'sd0;
            operand_q_4 <= 16'sd0;
            gain_4      <= 16'd0;
            shift_4     <= 5'd15;
        end else begin
            point_4     <= point_3;
            operand_i_4 <= next_operand_i;
            operand_q_4 <= data_q_3;
            gain_4      <= next_gain;
            shift_4     <= next_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: component products
    // ------------------------------------------------------------------------
    wire signed [16:0] gain_signed = {1'b0, gain_4};
    wire signed [32:0] product_i = operand_i_4 * gain_signed;
    wire signed [32:0] product_q = operand_q_4 * gain_signed;

    reg        [10:0] point_5;
    reg signed [32:0] product_i_5;
    reg signed [32:0] product_q_5;
    reg        [4:0]  shift_5;

    always @(posedge pipe_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            point_5     <= 11'd0;
            product_i_5 <= 33'sd0;
            product_q_5 <= 33'sd0;
            shift_5     <= 5'd15;
        end else begin
            point_5     <= point_4;
            product_i_5 <= product_i;
            product_q_5 <= product_q;
            shift_5     <= shift_4;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: round and saturate
    // ------------------------------------------------------------------------
    wire signed [33:0] rounding  = 34'sd1 <<< (shift_5 - 5'd1);
    wire signed [33:0] sum_i     = {product_i_5[32], product_i_5} + rounding;
    wire signed [33:0] sum_q     = {product_q_5[32], product_q_5} + rounding;
    wire signed [33:0] shifted_i = sum_i >>> shift_5;
    wire signed [33:0] shifted_q = sum_q >>> shift_5;

    wire [15:0] result_i = (shifted_i > 34'sd32767)  ? 16'h7fff :
                           (shifted_i < -34'sd32768) ? 16'h8000 : shifted_i[15:0];
    wire [15:0] result_q = (shifted_q > 34'sd32767)  ? 16'h7fff :
                           (shifted_q < -34'sd32768) ? 16'h8000 : shifted_q[15:0];

    always @(posedge pipe_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            wr_point <= 11'd0;
            wr_data  <= 32'd0;
        end else begin
            wr_point <= point_5;
            wr_data  <= {result_i, result_q};
        end
    end

endmodule
