// ============================================================================
// frm_crossfade.v : unload cross-fade with 32-word store
// ============================================================================
module frm_crossfade (
    input              clk,
    input              dp_rst_n,
    input              scan_en,
    input              take,
    input              store_take,
    input      [8:0]   group,
    input      [127:0] lane_data,
    output reg         result_valid,
    output reg [8:0]   result_word,
    output     [31:0]  result_even,
    output     [31:0]  result_odd
);

    // ------------------------------------------------------------------------
    // Cross-fade store, one gated pair of words per group
    // ------------------------------------------------------------------------
    wire fade = group[8:4] == 5'd0;

    wire [63:0] stored [0:15];

    genvar pair;

    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_store
            wire       pair_clk;
            reg [63:0] words;

            lib_clock_gate u_pair_gate (
                .clk         (clk),
                .enable      (store_take & fade & (group[3:0] == pair)),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk or negedge dp_rst_n) begin
                if (!dp_rst_n)
                    words <= 64'd0;
                else
                    words <= lane_data[127:64];
            end

            assign stored[pair] = words;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------
    // Outside the fade the new word has weight 64 and the old word 0, so the same sum passes it
    wire [63:0] old_pair = stored[group[3:0]];

    wire operand_clk;

    lib_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    reg [63:0] new_pair;
    reg [63:0] faded_pair;
    reg [6:0]  new_weight_even;
    reg [6:0]  new_weight_odd;
    reg [5:0]  old_weight_even;
    reg [5:0]  old_weight_odd;

    always @(posedge operand_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            new_pair        <= 64'd0;
            faded_pair      <= 64'd0;
            new_weight_even <= 7'd0;
            new_weight_odd  <= 7'd0;
            old_weight_even <= 6'd0;
            old_weight_odd  <= 6'd0;
            result_word     <= 9'd0;
        end else begin
            new_pair        <= lane_data[63:0];
            faded_pair      <= old_pair;
            new_weight_even <= fade ? {1'b0, group[3:0], 2'b01} : 7'd64;
            new_weight_odd  <= fade ? {1'b0, group[3:0], 2'b11} : 7'd64;
            old_weight_even <= fade ? {~group[3:0], 2'b11} : 6'd0;
            old_weight_odd  <= fade ? {~group[3:0], 2'b01} : 6'd0;
            result_word     <= group;
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= take;
    end

    // ------------------------------------------------------------------------
    // Weighted sum
    // ------------------------------------------------------------------------
    wire signed [15:0] new_even_i = new_pair[31:16];
    wire signed [15:0] new_even_q = new_pair[15:0];
    wire signed [15:0] new_odd_i  = new_pair[63:48];
    wire signed [15:0] new_odd_q  = new_pair[47:32];
    wire signed [15:0] old_even_i = faded_pair[31:16];
    wire signed [15:0] old_even_q = faded_pair[15:0];
    wire signed [15:0] old_odd_i  = faded_pair[63:48];
    wire signed [15:0] old_odd_q  = faded_pair[47:32];

    wire signed [7:0] new_scale_even = {1'b0, new_weight_even};
    wire signed [7:0] new_scale_odd  = {1'b0, new_weight_odd};
    wire signed [6:0] old_scale_even = {1'b0, old_weight_even};
    wire signed [6:0] old_scale_odd  = {1'b0, old_weight_odd};

    wire signed [23:0] sum_even_i = new_even_i * new_scale_even + old_even_i * old_scale_even + 24'sd32;
    wire signed [23:0] sum_even_q = new_even_q * new_scale_even + old_even_q * old_scale_even + 24'sd32;
    wire signed [23:0] sum_odd_i  = new_odd_i * new_scale_odd + old_odd_i * old_scale_odd + 24'sd32;
    wire signed [23:0] sum_odd_q  = new_odd_q * new_scale_odd + old_odd_q * old_scale_odd + 24'sd32;

    assign result_even = {sum_even_i[21:6], sum_even_q[21:6]};
    assign result_odd  = {sum_odd_i[21:6], sum_odd_q[21:6]};

endmodule
