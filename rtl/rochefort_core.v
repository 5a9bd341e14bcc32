// ============================================================================
// rochefort_core.v : core of the AM/DRM combiner and crest-factor reducer
// ============================================================================
module rochefort_core #(
    parameter CLIP_LANES = 1
) (
    input         clk_core,
    input         rst_n,
    input         i2s_am_bclk,
    input         i2s_am_lrclk,
    input         i2s_am_sdata,
    input         i2s_drm_bclk,
    input         i2s_drm_lrclk,
    input         i2s_drm_sdata,
    input         mute,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output [13:0] out_data,
    output        out_clk,
    output        out_strobe,
    output        out_sel,
    output        flag_overload,
    output        flag_irq,
    input         test_mode,
    input         scan_en,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    localparam CLIP_LATENCY     = 7;
    localparam FRM_LOAD_LATENCY = 4;

    // ------------------------------------------------------------------------
    // Control, timer and sequencer
    // ------------------------------------------------------------------------
    wire        core_rst_n;
    wire        dp_rst_n;
    wire        hop_start;
    wire [9:0]  slot;
    wire [6:0]  phase;
    wire        take_tick;
    wire [1:0]  hop_index;
    wire [15:0] carrier_level;
    wire [15:0] am_depth;
    wire [15:0] drm_level;
    wire [14:0] clip_peak;
    wire [14:0] clip_floor;
    wire [11:0] mask_low;
    wire [11:0] mask_high;
    wire [10:0] delay;
    wire        pass_start;
    wire [1:0]  pass_kind;
    wire [2:0]  pass_stage;
    wire        pass_first;
    wire        load_prev_valid;
    wire        load_unload_valid;
    wire        pass_done;
    wire [3:0]  read_cycles;
    wire [3:0]  read_spread;
    wire [3:0]  write_cycles;
    wire [3:0]  write_spread;
    wire [15:0] conflicts;
    wire        slip_am;
    wire        slip_drm;
    wire        overload_src;
    wire        overload_pol;

    ctl_control #(
        .CLIP_LANES (CLIP_LANES)
    ) u_ctl (
        .clk_core          (clk_core),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .core_rst_n        (core_rst_n),
        .dp_rst_n          (dp_rst_n),
        .spi_sclk          (spi_sclk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .hop_start         (hop_start),
        .slot              (slot),
        .phase             (phase),
        .take_tick         (take_tick),
        .hop_index         (hop_index),
        .carrier_level     (carrier_level),
        .am_depth          (am_depth),
        .drm_level         (drm_level),
        .clip_peak         (clip_peak),
        .clip_floor        (clip_floor),
        .mask_low          (mask_low),
        .mask_high         (mask_high),
        .delay             (delay),
        .pass_start        (pass_start),
        .pass_kind         (pass_kind),
        .pass_stage        (pass_stage),
        .pass_first        (pass_first),
        .load_prev_valid   (load_prev_valid),
        .load_unload_valid (load_unload_valid),
        .pass_done         (pass_done),
        .read_cycles       (read_cycles),
        .read_spread       (read_spread),
        .write_cycles      (write_cycles),
        .write_spread      (write_spread),
        .conflicts         (conflicts),
        .slip_am           (slip_am),
        .slip_drm          (slip_drm),
        .overload_src      (overload_src),
        .overload_pol      (overload_pol),
        .flag_overload     (flag_overload),
        .flag_irq          (flag_irq)
    );

    // ------------------------------------------------------------------------
    // Source path
    // ------------------------------------------------------------------------
    wire        cap_valid;
    wire [31:0] cap_data;

    src_path u_src (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .core_rst_n    (core_rst_n),
        .dp_rst_n      (dp_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .i2s_am_bclk   (i2s_am_bclk),
        .i2s_am_lrclk  (i2s_am_lrclk),
        .i2s_am_sdata  (i2s_am_sdata),
        .i2s_drm_bclk  (i2s_drm_bclk),
        .i2s_drm_lrclk (i2s_drm_lrclk),
        .i2s_drm_sdata (i2s_drm_sdata),
        .mute          (mute),
        .take_tick     (take_tick),
        .slot          (slot),
        .phase         (phase),
        .carrier_level (carrier_level),
        .am_depth      (am_depth),
        .drm_level     (drm_level),
        .cap_valid     (cap_valid),
        .cap_data      (cap_data),
        .slip_am       (slip_am),
        .slip_drm      (slip_drm),
        .overload      (overload_src)
    );

    // ------------------------------------------------------------------------
    // Transform engine and bank sets
    // ------------------------------------------------------------------------
    wire [3:0]                 rd_valid;
    wire [43:0]                rd_point;
    wire [127:0]               rd_data;
    wire                       rd_pass_first;
    wire [CLIP_LANES-1:0]      clip_wr_valid;
    wire [11*CLIP_LANES-1:0]   clip_wr_point;
    wire [32*CLIP_LANES-1:0]   clip_wr_data;
    wire                       load_issue;
    wire [8:0]                 load_group;
    wire                       load_hold;
    wire [3:0]                 frm_wr_valid;
    wire [43:0]                frm_wr_point;
    wire [127:0]               frm_wr_data;

    fft_engine #(
        .CLIP_LANES       (CLIP_LANES),
        .CLIP_LATENCY     (CLIP_LATENCY),
        .FRM_LOAD_LATENCY (FRM_LOAD_LATENCY)
    ) u_fft (
        .clk               (clk_core),
        .rst_n             (dp_rst_n),
        .scan_en           (scan_en),
        .pass_start        (pass_start),
        .pass_kind         (pass_kind),
        .pass_stage        (pass_stage),
        .pass_first        (pass_first),
        .load_prev_valid   (load_prev_valid),
        .load_unload_valid (load_unload_valid),
        .pass_done         (pass_done),
        .mask_low          (mask_low),
        .mask_high         (mask_high),
        .rd_valid          (rd_valid),
        .rd_point          (rd_point),
        .rd_data           (rd_data),
        .rd_pass_first     (rd_pass_first),
        .clip_wr_valid     (clip_wr_valid),
        .clip_wr_point     (clip_wr_point),
        .clip_wr_data      (clip_wr_data),
        .load_issue        (load_issue),
        .load_group        (load_group),
        .load_hold         (load_hold),
        .frm_wr_valid      (frm_wr_valid),
        .frm_wr_point      (frm_wr_point),
        .frm_wr_data       (frm_wr_data),
        .read_cycles       (read_cycles),
        .read_spread       (read_spread),
        .write_cycles      (write_cycles),
        .write_spread      (write_spread),
        .conflicts         (conflicts)
    );

    // ------------------------------------------------------------------------
    // Clip lanes
    // ------------------------------------------------------------------------
    // Lanes run from the clip pass's start until its last write has left
    reg clip_active;

    always @(posedge clk_core or negedge dp_rst_n) begin
        if (!dp_rst_n)
            clip_active <= 1'b0;
        else if (pass_start)
            clip_active <= (pass_kind == 2'd1);
        else if (pass_done)
            clip_active <= 1'b0;
    end

    clip_unit #(
        .CLIP_LANES   (CLIP_LANES),
        .CLIP_LATENCY (CLIP_LATENCY)
    ) u_clip (
        .clk         (clk_core),
        .dp_rst_n    (dp_rst_n),
        .scan_en     (scan_en),
        .clip_active (clip_active),
        .pass_first  (rd_pass_first),
        .clip_peak   (clip_peak),
        .clip_floor  (clip_floor),
        .rd_valid    (rd_valid[CLIP_LANES-1:0]),
        .rd_point    (rd_point[11*CLIP_LANES-1:0]),
        .rd_data     (rd_data[32*CLIP_LANES-1:0]),
        .wr_valid    (clip_wr_valid),
        .wr_point    (clip_wr_point),
        .wr_data     (clip_wr_data)
    );

    // ------------------------------------------------------------------------
    // Block framer and hop buffers
    // ------------------------------------------------------------------------
    wire        play_valid;
    wire [31:0] play_data;

    frm_framer #(
        .FRM_LOAD_LATENCY (FRM_LOAD_LATENCY)
    ) u_frm (
        .clk               (clk_core),
        .dp_rst_n          (dp_rst_n),
        .scan_en           (scan_en),
        .slot              (slot),
        .phase             (phase),
        .hop_index         (hop_index),
        .cap_valid         (cap_valid),
        .cap_data          (cap_data),
        .play_valid        (play_valid),
        .play_data         (play_data),
        .load_issue        (load_issue),
        .load_group        (load_group),
        .load_prev_valid   (load_prev_valid),
        .load_unload_valid (load_unload_valid),
        .load_hold         (load_hold),
        .wr_valid          (frm_wr_valid),
        .wr_point          (frm_wr_point),
        .wr_data           (frm_wr_data),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data)
    );

    // ------------------------------------------------------------------------
    // Polar output
    // ------------------------------------------------------------------------
    pol_output u_pol (
        .clk_core   (clk_core),
        .dp_rst_n   (dp_rst_n),
        .scan_en    (scan_en),
        .slot       (slot),
        .phase      (phase),
        .play_valid (play_valid),
        .play_data  (play_data),
        .delay      (delay),
        .out_data   (out_data),
        .out_clk    (out_clk),
        .out_strobe (out_strobe),
        .out_sel    (out_sel),
        .overload   (overload_pol)
    );

    // Scan chains are stitched in the layout; the ports stay low until then
    assign scan_out = 4'b0000;

endmodule
