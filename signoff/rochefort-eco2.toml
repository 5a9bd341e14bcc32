# ============================================================================
# rochefort-eco2.toml : sign-off configuration of ECO 2 (release 2.1)
# ============================================================================
# STATUS and IRQ_ENABLE bit 4 (ITERATIONS_LOW), wired from release 2.0's spare
# cells in the metal layers alone
include  = "signoff/rochefort-compact.limits.toml"
design   = "eco/eco2/design.json"
patience = 3

# make eco2-edit-equivalence points layout at the edited, unrouted database
[vars]
layout = "build/eco2/layout/final"

[files]
synth = "build/eco2/synth/rochefort_chip.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# Metal-only change on the routed release 2.0 database
# ----------------------------------------------------------------------------
[frozen]
start  = "build/compact/layout/final.odb"
# The change may reroute Metal1 to Metal5 and their vias; the layers above
# them are held, with the base layers, cells and clock tree
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 wires release 2.0's spare cells into the new function and changes only wires and vias on Metal1 to Metal5"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# At most 85% of release 1.0's 8,061,057 um2 die, square die and core. The
# core is whole rows high and whole sites wide, so its sides differ by less
# than one row (3.78 um).
[[goal]]
figure = "die_area_um2"
max    = 6851000

[[goal]]
figure = "die_squareness_um"
value  = "die_width_um - die_height_um"
min    = 0
max    = 0

[[goal]]
figure = "core_squareness_um"
value  = "core_width_um - core_height_um"
min    = -3.78
max    = 3.78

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
sdc  = ["constraints/func.sdc", "constraints/spi_frame_end.sdc"]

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

# ----------------------------------------------------------------------------
# Crossings between clocks and from asynchronous pins
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan_capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset straight from the pin"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_ctl.u_spi_slave.*"]
reason = "the SPI clock runs only inside a frame, so rst_n resets the frame logic, the write toggle and its held data directly and releases them while the clock is idle (interface specification, SPI resets)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "pin reset, asserted asynchronously and released through a two-flop reset synchronizer in the core and in each I2S domain"

[[crossing]]
scheme = "synchroniser"
from   = ["mute"]
reason = "board pin, sampled through a two-flop synchronizer before each take"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ctl.u_spi_slave.write_toggle", "u_core.u_ctl.u_spi_slave.read_request", "u_core.u_ctl.u_registers.read_ack", "u_core.u_src.u_am_receiver.frame_toggle", "u_core.u_src.u_drm_receiver.frame_toggle"]
reason = "toggle handshakes of the SPI writes and reads and of the I2S frames, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ctl.u_spi_slave.write_address", "u_core.u_ctl.u_spi_slave.write_data", "u_core.u_ctl.u_spi_slave.read_address"]
reason = "held by the SPI side until the next frame's last edge and taken by the core only after the synchronized write or read toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ctl.u_registers.read_hold"]
reason = "held by the core from the read request until the next one, and loaded by the SPI side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_src.u_am_receiver.frame_data", "u_core.u_src.u_drm_receiver.frame_data"]
reason = "each frame is held for 32 bit periods and written into the FIFO only after the synchronized frame toggle"

# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------
[[fault]]
name  = "eco1_later_iterations"
patch = "tests/faults/eco1_later_iterations.patch"
build = "make eco2-sources"
fails = "bench:run/test=workload"

[[fault]]
name  = "eco2_eight_iterations"
patch = "tests/faults/eco2_eight_iterations.patch"
build = "make eco2-sources"
fails = "bench:run/test=iterations"

[[fault]]
name  = "spi_cs_n_early"
patch = "tests/faults/spi_cs_n_early.patch"
fails = "slack:hold/func/fast_1p32V_m40C"
