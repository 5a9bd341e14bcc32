// ============================================================================
// pol_cordic.v : iterative vectoring CORDIC to envelope and phase
// ============================================================================
module pol_cordic (
    input             clk,
    input             dp_rst_n,
    input             scan_en,
    input             start,
    input      [15:0] in_i,
    input      [15:0] in_q,
    output reg        done,
    output reg [13:0] envelope,
    output reg [13:0] phase,
    output reg        overload
);

    // Gain correction 0.5 / K for 16 iterations, rounded to 16 fraction bits
    localparam [14:0] SCALE = 15'd19898;

    // ------------------------------------------------------------------------
    // Angle table, 2^16 per turn
    // ------------------------------------------------------------------------
    reg [15:0] angle;
    reg [3:0]  iteration;

    always @(*) begin
        case (iteration)
            4'd0:    angle = 16'd8192;
            4'd1:    angle = 16'd4836;
            4'd2:    angle = 16'd2555;
            4'd3:    angle = 16'd1297;
            4'd4:    angle = 16'd651;
            4'd5:    angle = 16'd326;
            4'd6:    angle = 16'd163;
            4'd7:    angle = 16'd81;
            4'd8:    angle = 16'd41;
            4'd9:    angle = 16'd20;
            4'd10:   angle = 16'd10;
            4'd11:   angle = 16'd5;
            4'd12:   angle = 16'd3;
            4'd13:   angle = 16'd1;
            4'd14:   angle = 16'd1;
            default: angle = 16'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Rotation
    // ------------------------------------------------------------------------
    reg         busy;
    reg         scaling;
    reg         rounding;
    reg         is_zero;
    reg  [17:0] x;
    reg  [17:0] y;
    reg  [15:0] angle_sum;
    wire        cordic_clk;

    wire [17:0] x_shifted = $signed(x) >>> iteration;
    wire [17:0] y_shifted = $signed(y) >>> iteration;
    wire        rotate_down = ~y[17];
    wire        negative_i  = in_i[15];
    wire [17:0] start_x     = negative_i ? 18'd0 - {{2{in_i[15]}}, in_i} : {{2{in_i[15]}}, in_i};
    wire [17:0] start_y     = negative_i ? 18'd0 - {{2{in_q[15]}}, in_q} : {{2{in_q[15]}}, in_q};

    lib_clock_gate u_cordic_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (cordic_clk)
    );

    always @(posedge cordic_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            x         <= 18'd0;
            y         <= 18'd0;
            angle_sum <= 16'd0;
            iteration <= 4'd0;
        end else if (start) begin
            x         <= start_x;
            y         <= start_y;
            angle_sum <= negative_i ? 16'h8000 : 16'h0000;
            iteration <= 4'd0;
        end else begin
            iteration <= iteration + 4'd1;
            if (rotate_down) begin
                x         <= x + y_shifted;
                y         <= y - x_shifted;
                angle_sum <= angle_sum + angle;
            end else begin
                x         <= x - y_shifted;
                y         <= y + x_shifted;
                angle_sum <= angle_sum - angle;
            end
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            busy     <= 1'b0;
            scaling  <= 1'b0;
            rounding <= 1'b0;
            is_zero  <= 1'b0;
        end else begin
            if (start) begin
                busy    <= 1'b1;
                is_zero <= in_i == 16'd0 && in_q == 16'd0;
            end else if (iteration == 4'd15) begin
                busy <= 1'b0;
            end
            scaling  <= busy & (iteration == 4'd15) & ~start;
            rounding <= scaling;
        end
    end

    // ------------------------------------------------------------------------
    // Gain correction and rounding
    // ------------------------------------------------------------------------
    reg  [31:0] scaled;
    reg  [15:0] angle_final;
    wire        result_clk;

    lib_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (scaling | rounding),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    wire [31:0] scaled_rounded = scaled + 32'd32768;
    wire        envelope_clip  = |scaled_rounded[31:30];
    wire [16:0] angle_rounded  = {1'b0, angle_final} + 17'd2;

    always @(posedge result_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            scaled      <= 32'd0;
            angle_final <= 16'd0;
            envelope    <= 14'd0;
            phase       <= 14'd0;
        end else if (scaling) begin
            scaled      <= x[16:0] * SCALE;
            angle_final <= angle_sum;
        end else if (is_zero) begin
            envelope <= 14'd0;
            phase    <= 14'd0;
        end else begin
            envelope <= envelope_clip ? 14'h3fff : scaled_rounded[29:16];
            phase    <= angle_rounded[15:2];
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            done     <= 1'b0;
            overload <= 1'b0;
        end else begin
            done     <= rounding;
            overload <= rounding & ~is_zero & envelope_clip;
        end
    end

endmodule
