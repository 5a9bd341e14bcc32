// ============================================================================
// ctl_counters.v : iteration length, iteration and hop counters
// ============================================================================
module ctl_counters (
    input             clk_core,
    input             dp_rst_n,
    input             scan_en,
    input             hop_end,
    input             iteration_start,
    input             iteration_end,
    output reg [15:0] iteration_cycles,
    output reg [7:0]  iterations_done,
    output reg [15:0] hop_count
);

    // ------------------------------------------------------------------------
    // Iteration timer
    // ------------------------------------------------------------------------
    reg        timing;
    reg [15:0] timer;
    wire       timer_clock;

    lib_clock_gate u_timer_gate (
        .clk         (clk_core),
        .enable      (timing || iteration_start),
        .test_enable (scan_en),
        .gated_clk   (timer_clock)
    );

    // The timer holds the cycles since the CLIP pass_start, so the iteration
    // length, start and pass_done cycles included, is one more.
    always @(posedge timer_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            timing <= 1'b0;
            timer  <= 16'd0;
        end else if (iteration_start) begin
            timing <= 1'b1;
            timer  <= 16'd1;
        end else begin
            if (iteration_end)
                timing <= 1'b0;
            if (timer != 16'hFFFF)
                timer <= timer + 16'd1;
        end
    end

    wire [15:0] iteration_length = (timer == 16'hFFFF) ? timer : timer + 16'd1;

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    reg  [7:0] hop_iterations;
    wire       event_clock;

    lib_clock_gate u_event_gate (
        .clk         (clk_core),
        .enable      (hop_end || iteration_end),
        .test_enable (scan_en),
        .gated_clk   (event_clock)
    );

    always @(posedge event_clock or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            iteration_cycles <= 16'd0;
            iterations_done  <= 8'd0;
            hop_iterations   <= 8'd0;
            hop_count        <= 16'd0;
        end else begin
            if (iteration_end && iteration_length > iteration_cycles)
                iteration_cycles <= iteration_length;

            if (hop_end) begin
                iterations_done <= hop_iterations + {7'd0, iteration_end};
                hop_iterations  <= 8'd0;
                hop_count       <= hop_count + 16'd1;
            end else if (iteration_end) begin
                hop_iterations <= hop_iterations + 8'd1;
            end
        end
    end

endmodule
