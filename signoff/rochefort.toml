# ============================================================================
# rochefort.toml : sign-off configuration of the chip
# ============================================================================
include = "signoff/rochefort.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/rochefort_chip.v"
odb   = "build/layout/final.odb"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Corners: the pad library beside the standard cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/scan_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Ports without a budget in the functional mode
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.0]

# ----------------------------------------------------------------------------
# Board-loaded pad pins
# ----------------------------------------------------------------------------
# The 10 pF board load lies beyond the output pad's Liberty capacitance limit
# (2.1 pF at the slow corner) but inside its delay tables, which reach 15 pF.
[[timing.macro_pin]]
name   = [
    "u_pad_e_out_data_0/pad",
    "u_pad_e_out_data_1/pad",
    "u_pad_e_out_data_2/pad",
    "u_pad_e_out_data_3/pad",
    "u_pad_e_out_data_4/pad",
    "u_pad_e_out_data_5/pad",
    "u_pad_e_out_data_6/pad",
    "u_pad_e_out_data_7/pad",
    "u_pad_e_out_data_8/pad",
    "u_pad_e_out_data_9/pad",
    "u_pad_e_out_data_10/pad",
    "u_pad_e_out_data_11/pad",
    "u_pad_e_out_data_12/pad",
    "u_pad_e_out_data_13/pad",
    "u_pad_n_out_clk/pad",
    "u_pad_n_out_strobe/pad",
    "u_pad_n_out_sel/pad",
    "u_pad_n_flag_overload/pad",
    "u_pad_n_flag_irq/pad",
    "u_pad_s_spi_miso/pad",
    "u_pad_s_scan_out_0/pad",
    "u_pad_s_scan_out_1/pad",
    "u_pad_s_scan_out_2/pad",
    "u_pad_s_scan_out_3/pad",
]
reason = "output pad driving the 10 pF board load, held to its delay tables"
