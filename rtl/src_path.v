// ============================================================================
// src_path.v : AM and DRM source paths and composite
// ============================================================================
module src_path (
    input             clk_core,
    input             rst_n,
    input             core_rst_n,
    input             dp_rst_n,
    input             test_mode,
    input             scan_en,
    input             i2s_am_bclk,
    input             i2s_am_lrclk,
    input             i2s_am_sdata,
    input             i2s_drm_bclk,
    input             i2s_drm_lrclk,
    input             i2s_drm_sdata,
    input             mute,
    input             take_tick,
    input      [9:0]  slot,
    input      [6:0]  phase,
    input      [15:0] carrier_level,
    input      [15:0] am_depth,
    input      [15:0] drm_level,
    output reg        cap_valid,
    output reg [31:0] cap_data,
    output            slip_am,
    output            slip_drm,
    output reg        overload
);

    // ------------------------------------------------------------------------
    // Receivers on their bit clocks
    // ------------------------------------------------------------------------
    wire        am_clk;
    wire        am_rst_n;
    wire        am_toggle;
    wire [31:0] am_frame;
    wire        drm_clk;
    wire        drm_rst_n;
    wire        drm_toggle;
    wire [31:0] drm_frame;

    lib_clock_mux u_am_clock_mux (
        .clk0   (i2s_am_bclk),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (am_clk)
    );

    lib_reset_sync u_am_reset_sync (
        .clk         (am_clk),
        .reset_n     (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (am_rst_n)
    );

    src_i2s_receiver u_am_receiver (
        .bclk         (am_clk),
        .reset_n      (am_rst_n),
        .lrclk        (i2s_am_lrclk),
        .sdata        (i2s_am_sdata),
        .frame_toggle (am_toggle),
        .frame_data   (am_frame)
    );

    lib_clock_mux u_drm_clock_mux (
        .clk0   (i2s_drm_bclk),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (drm_clk)
    );

    lib_reset_sync u_drm_reset_sync (
        .clk         (drm_clk),
        .reset_n     (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (drm_rst_n)
    );

    src_i2s_receiver u_drm_receiver (
        .bclk         (drm_clk),
        .reset_n      (drm_rst_n),
        .lrclk        (i2s_drm_lrclk),
        .sdata        (i2s_drm_sdata),
        .frame_toggle (drm_toggle),
        .frame_data   (drm_frame)
    );

    // ------------------------------------------------------------------------
    // Input FIFOs
    // ------------------------------------------------------------------------
    wire [15:0] am_sample;
    wire [31:0] drm_sample;

    src_input_fifo #(.WIDTH(16)) u_am_fifo (
        .clk          (clk_core),
        .core_rst_n   (core_rst_n),
        .dp_rst_n     (dp_rst_n),
        .scan_en      (scan_en),
        .frame_toggle (am_toggle),
        .frame_data   (am_frame[31:16]),
        .take         (take_tick),
        .sample       (am_sample),
        .slip         (slip_am)
    );

    src_input_fifo #(.WIDTH(32)) u_drm_fifo (
        .clk          (clk_core),
        .core_rst_n   (core_rst_n),
        .dp_rst_n     (dp_rst_n),
        .scan_en      (scan_en),
        .frame_toggle (drm_toggle),
        .frame_data   (drm_frame),
        .take         (take_tick),
        .sample       (drm_sample),
        .slip         (slip_drm)
    );

    // ------------------------------------------------------------------------
    // Take
    // ------------------------------------------------------------------------
    wire        mute_synced;
    reg         muted;
    reg         take_slot;
    reg  [15:0] carrier;
    reg  [15:0] depth;
    reg  [15:0] drm_gain;

    lib_sync u_mute_sync (
        .clk     (clk_core),
        .reset_n (dp_rst_n),
        .d       (mute),
        .q       (mute_synced)
    );

    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            muted     <= 1'b0;
            take_slot <= 1'b0;
            carrier   <= 16'd0;
            depth     <= 16'd0;
            drm_gain  <= 16'd0;
        end else if (phase == 7'd0) begin
            take_slot <= take_tick;
            if (take_tick) begin
                muted    <= mute_synced;
                carrier  <= carrier_level;
                depth    <= am_depth;
                drm_gain <= drm_level;
            end
        end
    end

    wire [15:0] am_taken = muted ? 16'd0 : am_sample;
    wire [15:0] i_taken  = muted ? 16'd0 : drm_sample[31:16];
    wire [15:0] q_taken  = muted ? 16'd0 : drm_sample[15:0];

    // ------------------------------------------------------------------------
    // Step decode
    // ------------------------------------------------------------------------
    // One product is issued per phase: scaling at 1 and 4..6, interpolation
    // at 10..33 (eight taps each of AM, I, Q), frequency shift at 37..40.
    wire       issue_gain   = phase == 7'd1;
    wire       issue_am     = phase == 7'd4;
    wire       issue_i      = phase == 7'd5;
    wire       issue_q      = phase == 7'd6;
    wire       issue_tap    = (phase >= 7'd10) && (phase <= 7'd33);
    wire       issue_shift  = (phase >= 7'd37) && (phase <= 7'd40);
    wire [6:0] tap_step     = phase - 7'd10;
    wire [2:0] tap          = tap_step[2:0];
    wire [1:0] tap_stream   = tap_step[4:3];
    wire [1:0] shift_step   = phase[1:0] - 2'd1;
    wire       issue        = issue_gain | issue_am | issue_i | issue_q | issue_tap | issue_shift;
    wire       issue_clear  = issue_gain | issue_am | issue_i | issue_q | (issue_tap & (tap == 3'd0)) | (issue_shift & ~shift_step[0]);

    // ------------------------------------------------------------------------
    // Histories, newest first
    // ------------------------------------------------------------------------
    wire        push_am = take_slot & (phase == 7'd7);
    wire        push_i  = take_slot & (phase == 7'd8);
    wire        push_q  = take_slot & (phase == 7'd9);
    reg  [37:0] accumulator;
    wire        am_clk_gated;
    wire        i_clk_gated;
    wire        q_clk_gated;
    reg  [17:0] am_history [0:7];
    reg  [15:0] i_history  [0:7];
    reg  [15:0] q_history  [0:7];
    integer     k;

    lib_clock_gate u_am_history_gate (
        .clk         (clk_core),
        .enable      (push_am),
        .test_enable (scan_en),
        .gated_clk   (am_clk_gated)
    );

    lib_clock_gate u_i_history_gate (
        .clk         (clk_core),
        .enable      (push_i),
        .test_enable (scan_en),
        .gated_clk   (i_clk_gated)
    );

    lib_clock_gate u_q_history_gate (
        .clk         (clk_core),
        .enable      (push_q),
        .test_enable (scan_en),
        .gated_clk   (q_clk_gated)
    );

    always @(posedge am_clk_gated or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (k = 0; k < 8; k = k + 1)
                am_history[k] <= 18'd0;
        end else begin
            am_history[0] <= accumulator[32:15];
            for (k = 1; k < 8; k = k + 1)
                am_history[k] <= am_history[k-1];
        end
    end

    always @(posedge i_clk_gated or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (k = 0; k < 8; k = k + 1)
                i_history[k] <= 16'd0;
        end else begin
            i_history[0] <= accumulator[31:16];
            for (k = 1; k < 8; k = k + 1)
                i_history[k] <= i_history[k-1];
        end
    end

    always @(posedge q_clk_gated or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            for (k = 0; k < 8; k = k + 1)
                q_history[k] <= 16'd0;
        end else begin
            q_history[0] <= accumulator[31:16];
            for (k = 1; k < 8; k = k + 1)
                q_history[k] <= q_history[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Oscillator phase, (5 n) mod 768 as quadrant and residue
    // ------------------------------------------------------------------------
    reg  [1:0] quadrant;
    reg  [7:0] residue;
    wire [8:0] residue_next = residue + 9'd5;
    wire [8:0] residue_wrap = residue_next - 9'd192;

    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            quadrant <= 2'd0;
            residue  <= 8'd0;
        end else if (phase == 7'd74) begin
            if (residue_next >= 9'd192) begin
                residue  <= residue_wrap[7:0];
                quadrant <= quadrant + 2'd1;
            end else begin
                residue <= residue_next[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient tables
    // ------------------------------------------------------------------------
    wire [15:0] tap_coefficient;
    wire [15:0] nco_value;
    wire        shift_cosine = shift_step == 2'd0 || shift_step == 2'd3;
    wire        cosine_index = shift_cosine ^ quadrant[0];
    wire [7:0]  nco_index    = cosine_index ? 8'd192 - residue : residue;
    reg         nco_negate;

    src_interp_rom u_interp_rom (
        .index ({tap, slot[4:0]}),
        .value (tap_coefficient)
    );

    src_nco_rom u_nco_rom (
        .index (nco_index),
        .value (nco_value)
    );

    // Product order per slot: yi*cos, yq*(-sin), yi*sin, yq*cos
    always @(*) begin
        case (shift_step)
            2'd0:    nco_negate = quadrant == 2'd1 || quadrant == 2'd2;
            2'd1:    nco_negate = ~quadrant[1];
            2'd2:    nco_negate = quadrant[1];
            default: nco_negate = quadrant == 2'd1 || quadrant == 2'd2;
        endcase
    end

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------
    reg  [15:0] y_am;
    reg  [15:0] y_i;
    reg  [15:0] y_q;
    reg  [17:0] operand_a;
    reg  [16:0] operand_b;

    always @(*) begin
        operand_a = 18'd0;
        operand_b = 17'd0;
        if (issue_gain) begin
            operand_a = {2'b00, carrier};
            operand_b = {1'b0, depth};
        end else if (issue_am) begin
            operand_a = {{2{am_taken[15]}}, am_taken};
            operand_b = {1'b0, accumulator[31:16]};
        end else if (issue_i) begin
            operand_a = {{2{i_taken[15]}}, i_taken};
            operand_b = {1'b0, drm_gain};
        end else if (issue_q) begin
            operand_a = {{2{q_taken[15]}}, q_taken};
            operand_b = {1'b0, drm_gain};
        end else if (issue_tap) begin
            case (tap_stream)
                2'd0:    operand_a = am_history[tap];
                2'd1:    operand_a = {{2{i_history[tap][15]}}, i_history[tap]};
                default: operand_a = {{2{q_history[tap][15]}}, q_history[tap]};
            endcase
            operand_b = {tap_coefficient[15], tap_coefficient};
        end else if (issue_shift) begin
            operand_a = shift_step[0] ? {{2{y_q[15]}}, y_q} : {{2{y_i[15]}}, y_i};
            operand_b = nco_negate ? 17'd0 - {1'b0, nco_value} : {1'b0, nco_value};
        end
    end

    // ------------------------------------------------------------------------
    // Shared multiplier-accumulator
    // ------------------------------------------------------------------------
    // Three stages: operands, product, sum. A product issued in phase p is in
    // the accumulator from phase p+3.
    reg  [17:0] multiplicand;
    reg  [16:0] multiplier;
    reg         clear_stage1;
    reg         valid_stage1;
    reg  [34:0] product;
    reg         clear_stage2;
    reg         valid_stage2;
    wire        mac_clk;
    wire        mac_active = issue | valid_stage1 | valid_stage2;

    lib_clock_gate u_mac_gate (
        .clk         (clk_core),
        .enable      (mac_active),
        .test_enable (scan_en),
        .gated_clk   (mac_clk)
    );

    always @(posedge mac_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            multiplicand <= 18'd0;
            multiplier   <= 17'd0;
            clear_stage1 <= 1'b0;
            valid_stage1 <= 1'b0;
            product      <= 35'd0;
            clear_stage2 <= 1'b0;
            valid_stage2 <= 1'b0;
            accumulator  <= 38'd0;
        end else begin
            multiplicand <= operand_a;
            multiplier   <= operand_b;
            clear_stage1 <= issue_clear;
            valid_stage1 <= issue;
            product      <= $signed(multiplicand) * $signed(multiplier);
            clear_stage2 <= clear_stage1;
            valid_stage2 <= valid_stage1;
            if (valid_stage2) begin
                if (clear_stage2)
                    accumulator <= {{3{product[34]}}, product};
                else
                    accumulator <= accumulator + {{3{product[34]}}, product};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------
    wire [37:0] rounded_full = accumulator + 38'd16384;
    wire [22:0] rounded      = rounded_full[37:15];
    wire        round_high   = ~rounded[22] & (|rounded[21:15]);
    wire        round_low    = rounded[22] & ~(&rounded[21:15]);
    wire        round_clip   = round_high | round_low;
    wire [15:0] round_value  = round_high ? 16'h7fff : round_low ? 16'h8000 : rounded[15:0];

    // ------------------------------------------------------------------------
    // Interpolated streams, shift and composite
    // ------------------------------------------------------------------------
    reg  [15:0] shifted_re;
    reg         re_clip;
    reg  [15:0] shifted_im;
    reg         im_clip;
    reg  [15:0] composite_i;
    reg         composite_clip;

    wire [17:0] composite_sum = {2'b00, carrier} + {{2{y_am[15]}}, y_am} + {{2{shifted_re[15]}}, shifted_re};
    wire        sum_high      = ~composite_sum[17] & composite_sum[16:15] != 2'b00;
    wire        sum_low       = composite_sum[17] & composite_sum[16:15] != 2'b11;

    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            y_am           <= 16'd0;
            y_i            <= 16'd0;
            y_q            <= 16'd0;
            shifted_re     <= 16'd0;
            re_clip        <= 1'b0;
            shifted_im     <= 16'd0;
            im_clip        <= 1'b0;
            composite_i    <= 16'd0;
            composite_clip <= 1'b0;
        end else begin
            if (phase == 7'd20)
                y_am <= round_value;
            if (phase == 7'd28)
                y_i <= round_value;
            if (phase == 7'd36)
                y_q <= round_value;
            if (phase == 7'd41) begin
                shifted_re <= round_value;
                re_clip    <= round_clip;
            end
            if (phase == 7'd42) begin
                composite_i    <= sum_high ? 16'h7fff : sum_low ? 16'h8000 : composite_sum[15:0];
                composite_clip <= sum_high | sum_low;
            end
            if (phase == 7'd43) begin
                shifted_im <= round_value;
                im_clip    <= round_clip;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            cap_valid <= 1'b0;
            cap_data  <= 32'd0;
            overload  <= 1'b0;
        end else begin
            cap_valid <= phase == 7'd44;
            overload  <= (phase == 7'd44) & (composite_clip | re_clip | im_clip);
            if (phase == 7'd44)
                cap_data <= {composite_i, shifted_im};
        end
    end

endmodule
