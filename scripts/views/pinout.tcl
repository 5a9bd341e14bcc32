# ============================================================================
# pinout.tcl : chip pins, clocks and pad sides for the view checks
# ============================================================================

set inputs {
    clk_core spi_sclk i2s_am_bclk i2s_drm_bclk
    i2s_am_lrclk i2s_am_sdata i2s_drm_lrclk i2s_drm_sdata mute rst_n
    spi_cs_n spi_mosi test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
}
set outputs {
    out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6]
    out_data[7] out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13]
    out_clk out_strobe out_sel flag_overload flag_irq spi_miso
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
set clocks {clk_core spi_sclk i2s_am_bclk i2s_drm_bclk}

# Held by case analysis in the functional mode, so the models time nothing there
set static_inputs {test_mode scan_en}

set sides {
    east   {out_data*}
    north  {clk_core flag_overload flag_irq out_clk out_strobe out_sel}
    west   {i2s_* mute rst_n}
    south  {spi_* test_mode scan_en scan_in* scan_out*}
}
set supply_pads {VDD 6 VSS 6 IOVDD 5 IOVSS 5}
set pads_per_side 16
