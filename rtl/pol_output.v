// ============================================================================
// pol_output.v : polar conversion, delay matching and output port
// ============================================================================
module pol_output (
    input             clk_core,
    input             dp_rst_n,
    input             scan_en,
    input      [9:0]  slot,
    input      [6:0]  phase,
    input             play_valid,
    input      [31:0] play_data,
    input      [10:0] delay,
    output reg [13:0] out_data,
    output reg        out_clk,
    output reg        out_strobe,
    output reg        out_sel,
    output            overload
);

    // ------------------------------------------------------------------------
    // Polar conversion
    // ------------------------------------------------------------------------
    wire        cordic_done;
    wire [13:0] cordic_envelope;
    wire [13:0] cordic_phase;

    pol_cordic u_cordic (
        .clk      (clk_core),
        .dp_rst_n (dp_rst_n),
        .scan_en  (scan_en),
        .start    (play_valid),
        .in_i     (play_data[31:16]),
        .in_q     (play_data[15:0]),
        .done     (cordic_done),
        .envelope (cordic_envelope),
        .phase    (cordic_phase),
        .overload (overload)
    );

    // ------------------------------------------------------------------------
    // Delay matching
    // ------------------------------------------------------------------------
    // The result of slot n enters the delay lines at phase 8 of slot n+1 and
    // is interpolated by phase 10, ahead of its words in slot n+2.
    reg         have_result;
    reg         emitting;
    wire        push = have_result & (phase == 7'd8);
    wire [13:0] delayed_envelope;
    wire [13:0] delayed_phase;

    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            have_result <= 1'b0;
            emitting    <= 1'b0;
        end else begin
            if (cordic_done)
                have_result <= 1'b1;
            if (push)
                emitting <= 1'b1;
        end
    end

    pol_delay u_delay (
        .clk          (clk_core),
        .dp_rst_n     (dp_rst_n),
        .scan_en      (scan_en),
        .push         (push),
        .select       (phase == 7'd9),
        .interpolate  (phase == 7'd10),
        .envelope_in  (cordic_envelope),
        .phase_in     (cordic_phase),
        .delay        (delay),
        .envelope_out (delayed_envelope),
        .phase_out    (delayed_phase)
    );

    // ------------------------------------------------------------------------
    // Output port
    // ------------------------------------------------------------------------
    // Words change in phases 0 and 3 of the slot and the forwarded clock is
    // high in every third cycle, two cycles after a change.
    reg [1:0] phase_mod3;

    always @(*) begin
        case (phase)
            7'd1,  7'd4,  7'd7,  7'd10, 7'd13, 7'd16, 7'd19, 7'd22, 7'd25,
            7'd28, 7'd31, 7'd34, 7'd37, 7'd40, 7'd43, 7'd46, 7'd49, 7'd52,
            7'd55, 7'd58, 7'd61, 7'd64, 7'd67, 7'd70, 7'd73:
                phase_mod3 = 2'd1;
            7'd2,  7'd5,  7'd8,  7'd11, 7'd14, 7'd17, 7'd20, 7'd23, 7'd26,
            7'd29, 7'd32, 7'd35, 7'd38, 7'd41, 7'd44, 7'd47, 7'd50, 7'd53,
            7'd56, 7'd59, 7'd62, 7'd65, 7'd68, 7'd71, 7'd74:
                phase_mod3 = 2'd2;
            default:
                phase_mod3 = 2'd0;
        endcase
    end

    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_clk    <= 1'b0;
            out_data   <= 14'd0;
            out_strobe <= 1'b0;
            out_sel    <= 1'b0;
        end else begin
            out_clk <= phase_mod3 == 2'd1;
            if (emitting && phase == 7'd74) begin
                out_data   <= delayed_envelope;
                out_strobe <= 1'b1;
                out_sel    <= 1'b0;
            end else if (emitting && phase == 7'd2) begin
                out_data   <= delayed_phase;
                out_strobe <= 1'b1;
                out_sel    <= 1'b1;
            end else if (phase == 7'd5) begin
                out_strobe <= 1'b0;
                out_sel    <= 1'b0;
            end
        end
    end

endmodule
