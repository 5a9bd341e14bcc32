// ============================================================================
// pol_delay.v : envelope and phase delay matching
// ============================================================================
module pol_delay (
    input             clk,
    input             dp_rst_n,
    input             scan_en,
    input             push,
    input             select,
    input             interpolate,
    input      [13:0] envelope_in,
    input      [13:0] phase_in,
    input      [10:0] delay,
    output reg [13:0] envelope_out,
    output reg [13:0] phase_out
);

    // ------------------------------------------------------------------------
    // Sample histories, newest first
    // ------------------------------------------------------------------------
    wire        history_clk;
    reg  [13:0] envelope_history [0:9];
    reg  [13:0] phase_history    [0:9];
    integer     k;

    lib_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always @(posedge history_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (k = 0; k < 10; k = k + 1) begin
                envelope_history[k] <= 14'd0;
                phase_history[k]    <= 14'd0;
            end
        end else begin
            envelope_history[0] <= envelope_in;
            phase_history[0]    <= phase_in;
            for (k = 1; k < 10; k = k + 1) begin
                envelope_history[k] <= envelope_history[k-1];
                phase_history[k]    <= phase_history[k-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tap select
    // ------------------------------------------------------------------------
    // A positive setting delays the envelope and a negative one the phase,
    // in steps of 1/64 sample. The other stream passes with no delay. A
    // setting beyond 512 is taken as 512 so that no read passes the history.
    wire        delay_negative = delay[10];
    wire [10:0] delay_envelope = delay_negative ? 11'd0 : delay;
    wire [10:0] delay_phase    = delay_negative ? 11'd0 - delay : 11'd0;
    wire [10:0] envelope_limited = (delay_envelope > 11'd512) ? 11'd512 : delay_envelope;
    wire [10:0] phase_limited    = (delay_phase > 11'd512) ? 11'd512 : delay_phase;
    wire [3:0]  envelope_tap     = envelope_limited[9:6];
    wire [3:0]  phase_tap        = phase_limited[9:6];

    reg  [13:0] envelope_near;
    reg  [13:0] envelope_far;
    reg  [13:0] phase_near;
    reg  [13:0] phase_far;

    always @(*) begin
        envelope_near = envelope_history[8];
        envelope_far  = envelope_history[9];
        phase_near    = phase_history[8];
        phase_far     = phase_history[9];
        for (k = 0; k < 8; k = k + 1) begin
            if (envelope_tap == k[3:0]) begin
                envelope_near = envelope_history[k];
                envelope_far  = envelope_history[k+1];
            end
            if (phase_tap == k[3:0]) begin
                phase_near = phase_history[k];
                phase_far  = phase_history[k+1];
            end
        end
    end

    reg  [13:0] envelope_base;
    reg  [14:0] envelope_step;
    reg  [5:0]  envelope_fraction;
    reg  [13:0] phase_base;
    reg  [13:0] phase_step;
    reg  [5:0]  phase_fraction;
    wire        tap_clk;

    lib_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (select),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    // The phase step wraps modulo 2^14, so it is the shorter way round
    always @(posedge tap_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            envelope_base     <= 14'd0;
            envelope_step     <= 15'd0;
            envelope_fraction <= 6'd0;
            phase_base        <= 14'd0;
            phase_step        <= 14'd0;
            phase_fraction    <= 6'd0;
        end else begin
            envelope_base     <= envelope_near;
            envelope_step     <= {1'b0, envelope_far} - {1'b0, envelope_near};
            envelope_fraction <= envelope_limited[5:0];
            phase_base        <= phase_near;
            phase_step        <= phase_far - phase_near;
            phase_fraction    <= phase_limited[5:0];
        end
    end

    // ------------------------------------------------------------------------
    // Fractional interpolation
    // ------------------------------------------------------------------------
    wire signed [21:0] envelope_product = $signed(envelope_step) * $signed({1'b0, envelope_fraction});
    wire signed [20:0] phase_product    = $signed(phase_step) * $signed({1'b0, phase_fraction});
    wire signed [21:0] envelope_offset  = (envelope_product + 22'sd32) >>> 6;
    wire signed [20:0] phase_offset     = (phase_product + 21'sd32) >>> 6;
    wire signed [16:0] envelope_sum     = $signed({3'b000, envelope_base}) + envelope_offset[16:0];
    wire [13:0]        phase_sum        = phase_base + phase_offset[13:0];
    wire               output_clk;

    lib_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (interpolate),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            envelope_out <= 14'd0;
            phase_out    <= 14'd0;
        end else begin
            if (envelope_sum[16])
                envelope_out <= 14'd0;
            else if (|envelope_sum[15:14])
                envelope_out <= 14'h3fff;
            else
                envelope_out <= envelope_sum[13:0];
            phase_out <= phase_sum;
        end
    end

endmodule
