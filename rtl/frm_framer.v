// ============================================================================
// frm_framer.v : hop buffers, capture, playout, load and unload
// ============================================================================
module frm_framer #(
    // Fixed by the read pipeline below, the transform engine uses the same value
    parameter FRM_LOAD_LATENCY = 4
) (
    input              clk,
    input              dp_rst_n,
    input              scan_en,
    input      [9:0]   slot,
    input      [6:0]   phase,
    input      [1:0]   hop_index,
    input              cap_valid,
    input      [31:0]  cap_data,
    output reg         play_valid,
    output reg [31:0]  play_data,
    input              load_issue,
    input      [8:0]   load_group,
    input              load_prev_valid,
    input              load_unload_valid,
    output reg         load_hold,
    output     [3:0]   wr_valid,
    output     [43:0]  wr_point,
    output reg [127:0] wr_data,
    input      [3:0]   rd_valid,
    input      [127:0] rd_data
);

    // ------------------------------------------------------------------------
    // Slot schedule
    // ------------------------------------------------------------------------
    // A macro access named for phase n is captured by the macro at the edge that starts phase n.
    // Playout reads at 40 and capture writes at 70. A load issued in cycle t reads at t+2 and its
    // unload writes at t+8, so issues in phases 38 and 62 would collide. The engine registers its
    // issue from the hold of the cycle before, so the hold is high in phases 37 and 61.
    wire play_request  = (phase == 7'd38) & (hop_index >= 2'd2);
    wire play_capture  = phase == 7'd40;
    wire play_output   = phase == 7'd41;
    wire capture_write = phase == 7'd68;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            load_hold  <= 1'b0;
            play_valid <= 1'b0;
        end else begin
            load_hold  <= (phase == 7'd36) | (phase == 7'd60);
            play_valid <= play_output;
        end
    end

    // ------------------------------------------------------------------------
    // Load issue pipeline
    // ------------------------------------------------------------------------
    reg issue_1;
    reg issue_2;
    reg issue_3;
    reg issue_4;
    reg issue_5;
    reg prev_1;
    reg prev_2;
    reg prev_3;
    reg unload_1;
    reg unload_2;
    reg unload_3;
    reg unload_4;
    reg unload_5;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            issue_1  <= 1'b0;
            issue_2  <= 1'b0;
            issue_3  <= 1'b0;
            issue_4  <= 1'b0;
            issue_5  <= 1'b0;
            prev_1   <= 1'b0;
            prev_2   <= 1'b0;
            prev_3   <= 1'b0;
            unload_1 <= 1'b0;
            unload_2 <= 1'b0;
            unload_3 <= 1'b0;
            unload_4 <= 1'b0;
            unload_5 <= 1'b0;
        end else begin
            issue_1  <= load_issue;
            issue_2  <= issue_1;
            issue_3  <= issue_2;
            issue_4  <= issue_3;
            issue_5  <= issue_4;
            prev_1   <= load_issue & load_prev_valid;
            prev_2   <= prev_1;
            prev_3   <= prev_2;
            unload_1 <= load_issue & load_unload_valid;
            unload_2 <= unload_1;
            unload_3 <= unload_2;
            unload_4 <= unload_3;
            unload_5 <= unload_4;
        end
    end

    wire load_busy = load_issue | issue_1 | issue_2 | issue_3 | issue_4;
    wire group_clk;

    lib_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (load_busy),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    reg [8:0] group_1;
    reg [8:0] group_2;
    reg [8:0] group_3;
    reg [8:0] group_4;
    reg [8:0] group_5;

    always @(posedge group_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            group_1 <= 9'd0;
            group_2 <= 9'd0;
            group_3 <= 9'd0;
            group_4 <= 9'd0;
            group_5 <= 9'd0;
        end else begin
            group_1 <= load_group;
            group_2 <= group_1;
            group_3 <= group_2;
            group_4 <= group_3;
            group_5 <= group_4;
        end
    end

    // ------------------------------------------------------------------------
    // Read port registers
    // ------------------------------------------------------------------------
    // The hold keeps a load read and a playout read apart, so one address register serves both
    reg       in_read;
    reg [8:0] in_read_word;
    reg       out_read_even;
    reg       out_read_odd;
    reg [8:0] out_read_word;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            in_read       <= 1'b0;
            in_read_word  <= 9'd0;
            out_read_even <= 1'b0;
            out_read_odd  <= 1'b0;
            out_read_word <= 9'd0;
        end else begin
            in_read       <= load_issue & load_prev_valid;
            in_read_word  <= load_group;
            out_read_even <= load_issue | (play_request & ~slot[0]);
            out_read_odd  <= load_issue | (play_request & slot[0]);
            out_read_word <= load_issue ? load_group : slot[9:1];
        end
    end

    // ------------------------------------------------------------------------
    // Hop buffers
    // ------------------------------------------------------------------------
    wire [31:0] in_even_data;
    wire [31:0] in_odd_data;
    wire [31:0] out_even_data;
    wire [31:0] out_odd_data;

    reg        in_write;
    reg [8:0]  in_write_word;
    reg [31:0] in_write_even;
    reg [31:0] in_write_odd;
    reg        out_write_even;
    reg        out_write_odd;
    reg [8:0]  out_write_word;
    reg [31:0] out_write_even_data;
    reg [31:0] out_write_odd_data;

    lib_sram_dp hop_in0 (
        .clk          (clk),
        .a_enable     (in_read),
        .a_write      (1'b0),
        .a_address    (in_read_word),
        .a_write_data (32'd0),
        .a_read_data  (in_even_data),
        .b_enable     (in_write),
        .b_write      (1'b1),
        .b_address    (in_write_word),
        .b_write_data (in_write_even),
        .b_read_data  ()
    );

    lib_sram_dp hop_in1 (
        .clk          (clk),
        .a_enable     (in_read),
        .a_write      (1'b0),
        .a_address    (in_read_word),
        .a_write_data (32'd0),
        .a_read_data  (in_odd_data),
        .b_enable     (in_write),
        .b_write      (1'b1),
        .b_address    (in_write_word),
        .b_write_data (in_write_odd),
        .b_read_data  ()
    );

    lib_sram_dp hop_out0 (
        .clk          (clk),
        .a_enable     (out_read_even),
        .a_write      (1'b0),
        .a_address    (out_read_word),
        .a_write_data (32'd0),
        .a_read_data  (out_even_data),
        .b_enable     (out_write_even),
        .b_write      (1'b1),
        .b_address    (out_write_word),
        .b_write_data (out_write_even_data),
        .b_read_data  ()
    );

    lib_sram_dp hop_out1 (
        .clk          (clk),
        .a_enable     (out_read_odd),
        .a_write      (1'b0),
        .a_address    (out_read_word),
        .a_write_data (32'd0),
        .a_read_data  (out_odd_data),
        .b_enable     (out_write_odd),
        .b_write      (1'b1),
        .b_address    (out_write_word),
        .b_write_data (out_write_odd_data),
        .b_read_data  ()
    );

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------
    // Macro outputs go straight into flops, the macro's clock-to-output leaves no room for logic
    wire in_capture_clk;
    wire out_capture_clk;

    lib_clock_gate u_in_capture_gate (
        .clk         (clk),
        .enable      (issue_2),
        .test_enable (scan_en),
        .gated_clk   (in_capture_clk)
    );

    lib_clock_gate u_out_capture_gate (
        .clk         (clk),
        .enable      (issue_2 | play_capture),
        .test_enable (scan_en),
        .gated_clk   (out_capture_clk)
    );

    reg [31:0] in_even_held;
    reg [31:0] in_odd_held;
    reg [31:0] out_even_held;
    reg [31:0] out_odd_held;

    always @(posedge in_capture_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            in_even_held <= 32'd0;
            in_odd_held  <= 32'd0;
        end else begin
            in_even_held <= in_even_data;
            in_odd_held  <= in_odd_data;
        end
    end

    always @(posedge out_capture_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_even_held <= 32'd0;
            out_odd_held  <= 32'd0;
        end else begin
            out_even_held <= out_even_data;
            out_odd_held  <= out_odd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Playout
    // ------------------------------------------------------------------------
    wire play_clk;

    lib_clock_gate u_play_gate (
        .clk         (clk),
        .enable      (play_output),
        .test_enable (scan_en),
        .gated_clk   (play_clk)
    );

    // Before the first unloaded hop the buffer holds raw input, so zero is played instead
    always @(posedge play_clk or negedge dp_rst_n) begin
        if (!dp_rst_n)
            play_data <= 32'd0;
        else if (hop_index < 2'd2)
            play_data <= 32'd0;
        else
            play_data <= slot[0] ? out_odd_held : out_even_held;
    end

    // ------------------------------------------------------------------------
    // Load write lanes
    // ------------------------------------------------------------------------
    // Lanes carry points 2c, 2c+1, 2c+1024 and 2c+1025; the first block has no previous hop
    wire lane_clk;

    lib_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (issue_3),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always @(posedge lane_clk or negedge dp_rst_n) begin
        if (!dp_rst_n)
            wr_data <= 128'd0;
        else
            wr_data <= {out_odd_held, out_even_held,
                        prev_3 ? in_odd_held : 32'd0, prev_3 ? in_even_held : 32'd0};
    end

    assign wr_valid = {4{issue_4}};
    assign wr_point = {1'b1, group_4, 1'b1,
                       1'b1, group_4, 1'b0,
                       1'b0, group_4, 1'b1,
                       1'b0, group_4, 1'b0};

    // ------------------------------------------------------------------------
    // Raw hop copy
    // ------------------------------------------------------------------------
    wire copy_clk;

    lib_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (issue_4),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n)
            in_write <= 1'b0;
        else
            in_write <= issue_4;
    end

    always @(posedge copy_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            in_write_word <= 9'd0;
            in_write_even <= 32'd0;
            in_write_odd  <= 32'd0;
        end else begin
            in_write_word <= group_4;
            in_write_even <= wr_data[95:64];
            in_write_odd  <= wr_data[127:96];
        end
    end

    // ------------------------------------------------------------------------
    // Unload and cross-fade
    // ------------------------------------------------------------------------
    wire        unload_take = issue_5 & unload_5 & rd_valid[0] & rd_valid[1];
    wire        store_take  = unload_take & rd_valid[2] & rd_valid[3];
    wire        result_valid;
    wire [8:0]  result_word;
    wire [31:0] result_even;
    wire [31:0] result_odd;

    frm_crossfade u_crossfade (
        .clk          (clk),
        .dp_rst_n     (dp_rst_n),
        .scan_en      (scan_en),
        .take         (unload_take),
        .store_take   (store_take),
        .group        (group_5),
        .lane_data    (rd_data),
        .result_valid (result_valid),
        .result_word  (result_word),
        .result_even  (result_even),
        .result_odd   (result_odd)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    wire sample_clk;

    lib_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (cap_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    reg [31:0] sample;

    always @(posedge sample_clk or negedge dp_rst_n) begin
        if (!dp_rst_n)
            sample <= 32'd0;
        else
            sample <= cap_data;
    end

    // ------------------------------------------------------------------------
    // Write port registers
    // ------------------------------------------------------------------------
    // Every slot writes its word, so the whole hop is defined after the first hop
    wire write_clk;

    lib_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (result_valid | capture_write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_write_even <= 1'b0;
            out_write_odd  <= 1'b0;
        end else begin
            out_write_even <= result_valid | (capture_write & ~slot[0]);
            out_write_odd  <= result_valid | (capture_write & slot[0]);
        end
    end

    always @(posedge write_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_write_word      <= 9'd0;
            out_write_even_data <= 32'd0;
            out_write_odd_data  <= 32'd0;
        end else if (result_valid) begin
            out_write_word      <= result_word;
            out_write_even_data <= result_even;
            out_write_odd_data  <= result_odd;
        end else begin
            out_write_word      <= slot[9:1];
            out_write_even_data <= sample;
            out_write_odd_data  <= sample;
        end
    end

endmodule
