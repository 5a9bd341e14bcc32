// ============================================================================
// rochefort_chip.v : chip top with pad ring and core
// ============================================================================
module rochefort_chip (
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

    // ------------------------------------------------------------------------
    // Core side nets
    // ------------------------------------------------------------------------
    wire        p2c_clk_core;
    wire        p2c_rst_n;
    wire        p2c_i2s_am_bclk;
    wire        p2c_i2s_am_lrclk;
    wire        p2c_i2s_am_sdata;
    wire        p2c_i2s_drm_bclk;
    wire        p2c_i2s_drm_lrclk;
    wire        p2c_i2s_drm_sdata;
    wire        p2c_mute;
    wire        p2c_spi_sclk;
    wire        p2c_spi_cs_n;
    wire        p2c_spi_mosi;
    wire        c2p_spi_miso;
    wire [13:0] c2p_out_data;
    wire        c2p_out_clk;
    wire        c2p_out_strobe;
    wire        c2p_out_sel;
    wire        c2p_flag_overload;
    wire        c2p_flag_irq;
    wire        p2c_test_mode;
    wire        p2c_scan_en;
    wire [3:0]  p2c_scan_in;
    wire [3:0]  c2p_scan_out;

    // Pads are listed in their order along each side. Their supply pins are
    // left open here because the pad ring abutment and the layout connect them.

    // ------------------------------------------------------------------------
    // North side, west to east
    // ------------------------------------------------------------------------
    sg13g2_IOPadIOVdd u_pad_n_iovdd_0 ();

    sg13g2_IOPadIOVss u_pad_n_iovss_0 ();

    sg13g2_IOPadVdd u_pad_n_vdd_0 ();

    sg13g2_IOPadVss u_pad_n_vss_0 ();

    sg13g2_IOPadVdd u_pad_n_vdd_1 ();

    sg13g2_IOPadVss u_pad_n_vss_1 ();

    sg13g2_IOPadVss u_pad_n_vss_2 ();

    sg13g2_IOPadIn u_pad_n_clk_core (
        .pad (clk_core),
        .p2c (p2c_clk_core)
    );

    sg13g2_IOPadVdd u_pad_n_vdd_2 ();

    sg13g2_IOPadOut16mA u_pad_n_flag_overload (
        .pad (flag_overload),
        .c2p (c2p_flag_overload)
    );

    sg13g2_IOPadOut16mA u_pad_n_flag_irq (
        .pad (flag_irq),
        .c2p (c2p_flag_irq)
    );

    sg13g2_IOPadIOVdd u_pad_n_iovdd_1 ();

    sg13g2_IOPadIOVss u_pad_n_iovss_1 ();

    sg13g2_IOPadOut16mA u_pad_n_out_clk (
        .pad (out_clk),
        .c2p (c2p_out_clk)
    );

    sg13g2_IOPadOut16mA u_pad_n_out_strobe (
        .pad (out_strobe),
        .c2p (c2p_out_strobe)
    );

    sg13g2_IOPadOut16mA u_pad_n_out_sel (
        .pad (out_sel),
        .c2p (c2p_out_sel)
    );

    // ------------------------------------------------------------------------
    // East side, south to north
    // ------------------------------------------------------------------------
    sg13g2_IOPadOut16mA u_pad_e_out_data_0 (
        .pad (out_data[0]),
        .c2p (c2p_out_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_1 (
        .pad (out_data[1]),
        .c2p (c2p_out_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_2 (
        .pad (out_data[2]),
        .c2p (c2p_out_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_3 (
        .pad (out_data[3]),
        .c2p (c2p_out_data[3])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_4 (
        .pad (out_data[4]),
        .c2p (c2p_out_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_5 (
        .pad (out_data[5]),
        .c2p (c2p_out_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_6 (
        .pad (out_data[6]),
        .c2p (c2p_out_data[6])
    );

    sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();

    sg13g2_IOPadIOVss u_pad_e_iovss_0 ();

    sg13g2_IOPadOut16mA u_pad_e_out_data_7 (
        .pad (out_data[7]),
        .c2p (c2p_out_data[7])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_8 (
        .pad (out_data[8]),
        .c2p (c2p_out_data[8])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_9 (
        .pad (out_data[9]),
        .c2p (c2p_out_data[9])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_10 (
        .pad (out_data[10]),
        .c2p (c2p_out_data[10])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_11 (
        .pad (out_data[11]),
        .c2p (c2p_out_data[11])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_12 (
        .pad (out_data[12]),
        .c2p (c2p_out_data[12])
    );

    sg13g2_IOPadOut16mA u_pad_e_out_data_13 (
        .pad (out_data[13]),
        .c2p (c2p_out_data[13])
    );

    // ------------------------------------------------------------------------
    // South side, west to east
    // ------------------------------------------------------------------------
    sg13g2_IOPadIn u_pad_s_spi_sclk (
        .pad (spi_sclk),
        .p2c (p2c_spi_sclk)
    );

    sg13g2_IOPadIn u_pad_s_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (p2c_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_s_spi_mosi (
        .pad (spi_mosi),
        .p2c (p2c_spi_mosi)
    );

    sg13g2_IOPadOut16mA u_pad_s_spi_miso (
        .pad (spi_miso),
        .c2p (c2p_spi_miso)
    );

    sg13g2_IOPadIn u_pad_s_test_mode (
        .pad (test_mode),
        .p2c (p2c_test_mode)
    );

    sg13g2_IOPadIn u_pad_s_scan_en (
        .pad (scan_en),
        .p2c (p2c_scan_en)
    );

    sg13g2_IOPadVdd u_pad_s_vdd_0 ();

    sg13g2_IOPadVss u_pad_s_vss_0 ();

    sg13g2_IOPadIn u_pad_s_scan_in_0 (
        .pad (scan_in[0]),
        .p2c (p2c_scan_in[0])
    );

    sg13g2_IOPadIn u_pad_s_scan_in_1 (
        .pad (scan_in[1]),
        .p2c (p2c_scan_in[1])
    );

    sg13g2_IOPadIn u_pad_s_scan_in_2 (
        .pad (scan_in[2]),
        .p2c (p2c_scan_in[2])
    );

    sg13g2_IOPadIn u_pad_s_scan_in_3 (
        .pad (scan_in[3]),
        .p2c (p2c_scan_in[3])
    );

    sg13g2_IOPadOut16mA u_pad_s_scan_out_0 (
        .pad (scan_out[0]),
        .c2p (c2p_scan_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_s_scan_out_1 (
        .pad (scan_out[1]),
        .c2p (c2p_scan_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_s_scan_out_2 (
        .pad (scan_out[2]),
        .c2p (c2p_scan_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_s_scan_out_3 (
        .pad (scan_out[3]),
        .c2p (c2p_scan_out[3])
    );

    // ------------------------------------------------------------------------
    // West side, south to north
    // ------------------------------------------------------------------------
    sg13g2_IOPadIOVdd u_pad_w_iovdd_0 ();

    sg13g2_IOPadIOVss u_pad_w_iovss_0 ();

    sg13g2_IOPadVdd u_pad_w_vdd_0 ();

    sg13g2_IOPadVss u_pad_w_vss_0 ();

    sg13g2_IOPadIn u_pad_w_rst_n (
        .pad (rst_n),
        .p2c (p2c_rst_n)
    );

    sg13g2_IOPadIn u_pad_w_i2s_am_bclk (
        .pad (i2s_am_bclk),
        .p2c (p2c_i2s_am_bclk)
    );

    sg13g2_IOPadIn u_pad_w_i2s_am_lrclk (
        .pad (i2s_am_lrclk),
        .p2c (p2c_i2s_am_lrclk)
    );

    sg13g2_IOPadIn u_pad_w_i2s_am_sdata (
        .pad (i2s_am_sdata),
        .p2c (p2c_i2s_am_sdata)
    );

    sg13g2_IOPadIn u_pad_w_i2s_drm_bclk (
        .pad (i2s_drm_bclk),
        .p2c (p2c_i2s_drm_bclk)
    );

    sg13g2_IOPadIn u_pad_w_i2s_drm_lrclk (
        .pad (i2s_drm_lrclk),
        .p2c (p2c_i2s_drm_lrclk)
    );

    sg13g2_IOPadIn u_pad_w_i2s_drm_sdata (
        .pad (i2s_drm_sdata),
        .p2c (p2c_i2s_drm_sdata)
    );

    sg13g2_IOPadIn u_pad_w_mute (
        .pad (mute),
        .p2c (p2c_mute)
    );

    sg13g2_IOPadVdd u_pad_w_vdd_1 ();

    sg13g2_IOPadVss u_pad_w_vss_1 ();

    sg13g2_IOPadIOVdd u_pad_w_iovdd_1 ();

    sg13g2_IOPadIOVss u_pad_w_iovss_1 ();

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------
    rochefort_core u_core (
        .clk_core      (p2c_clk_core),
        .rst_n         (p2c_rst_n),
        .i2s_am_bclk   (p2c_i2s_am_bclk),
        .i2s_am_lrclk  (p2c_i2s_am_lrclk),
        .i2s_am_sdata  (p2c_i2s_am_sdata),
        .i2s_drm_bclk  (p2c_i2s_drm_bclk),
        .i2s_drm_lrclk (p2c_i2s_drm_lrclk),
        .i2s_drm_sdata (p2c_i2s_drm_sdata),
        .mute          (p2c_mute),
        .spi_sclk      (p2c_spi_sclk),
        .spi_cs_n      (p2c_spi_cs_n),
        .spi_mosi      (p2c_spi_mosi),
        .spi_miso      (c2p_spi_miso),
        .out_data      (c2p_out_data),
        .out_clk       (c2p_out_clk),
        .out_strobe    (c2p_out_strobe),
        .out_sel       (c2p_out_sel),
        .flag_overload (c2p_flag_overload),
        .flag_irq      (c2p_flag_irq),
        .test_mode     (p2c_test_mode),
        .scan_en       (p2c_scan_en),
        .scan_in       (p2c_scan_in),
        .scan_out      (c2p_scan_out)
    );

endmodule
