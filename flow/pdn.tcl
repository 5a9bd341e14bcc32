# ============================================================================
# pdn.tcl : core ring, straps, rails and SRAM grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# The ring is fed only from the pad ring's core supply, whose pads sit on
# every side
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 runs parallel to the Metal1 rails. Each strap is centred midway
# between two rails (offset 1.5 rows, spacing 10 rows less its width), because
# a strap lying on a rail blocks that rail's via stacks to TopMetal1 and
# leaves the rail pieces between the macros unconnected.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 5.67 \
    -starts_with POWER -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The macros' supply pins run upright on Metal4, so Metal5 stripes cross them
# and carry them up to TopMetal1
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
