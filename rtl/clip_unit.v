// ============================================================================
// clip_unit.v : clip lanes with shared limit registers
// ============================================================================
module clip_unit #(
    parameter CLIP_LANES   = 2,
    // Fixed by the lane pipeline, the transform engine uses the same value
    parameter CLIP_LATENCY = 7
) (
    input                       clk,
    input                       dp_rst_n,
    input                       scan_en,
    input                       clip_active,
    input                       pass_first,
    input  [14:0]               clip_peak,
    input  [14:0]               clip_floor,
    input  [CLIP_LANES-1:0]     rd_valid,
    input  [11*CLIP_LANES-1:0]  rd_point,
    input  [32*CLIP_LANES-1:0]  rd_data,
    output [CLIP_LANES-1:0]     wr_valid,
    output [11*CLIP_LANES-1:0]  wr_point,
    output [32*CLIP_LANES-1:0]  wr_data
);

    // ------------------------------------------------------------------------
    // Limits, held through the pass
    // ------------------------------------------------------------------------
    // The limits stay frozen for two cycles after the pass, because a lane compares in the third
    // cycle after its input. The squares follow one cycle later, which is still before the first
    // compare of the next pass.
    reg active_1;
    reg active_2;
    reg square_load;

    wire limit_load = ~(clip_active | active_1 | active_2);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            active_1    <= 1'b0;
            active_2    <= 1'b0;
            square_load <= 1'b0;
        end else begin
            active_1    <= clip_active;
            active_2    <= active_1;
            square_load <= limit_load;
        end
    end

    wire limit_clk;
    wire square_clk;

    lib_clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (limit_load),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
    );

    lib_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (square_load),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    reg [14:0] peak_level;
    reg [14:0] floor_level;
    reg [29:0] peak_square;
    reg [29:0] floor_square;

    always @(posedge limit_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            peak_level  <= 15'd0;
            floor_level <= 15'd0;
        end else begin
            peak_level  <= clip_peak;
            floor_level <= clip_floor;
        end
    end

    always @(posedge square_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            peak_square  <= 30'd0;
            floor_square <= 30'd0;
        end else begin
            peak_square  <= peak_level * peak_level;
            floor_square <= floor_level * floor_level;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    genvar lane;

    generate
        for (lane = 0; lane < CLIP_LANES; lane = lane + 1) begin : g_lane
            clip_lane u_lane (
                .clk          (clk),
                .dp_rst_n     (dp_rst_n),
                .scan_en      (scan_en),
                .clip_active  (clip_active),
                .pass_first   (pass_first),
                .peak_level   (peak_level),
                .floor_level  (floor_level),
                .peak_square  (peak_square),
                .floor_square (floor_square),
                .rd_valid     (rd_valid[lane]),
                .rd_point     (rd_point[11*lane +: 11]),
                .rd_data      (rd_data[32*lane +: 32]),
                .wr_valid     (wr_valid[lane]),
                .wr_point     (wr_point[11*lane +: 11]),
                .wr_data      (wr_data[32*lane +: 32])
            );
        end
    endgenerate

endmodule
