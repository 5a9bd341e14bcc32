# ============================================================================
# read_stage.tcl : one layout stage at one corner, with constraints
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Only one corner is loaded, so that a generated clock's latency is never
# mixed across corners
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/$io_lib.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_def $::env(LAYOUT_DEF)
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_EXTRACT)]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set ::stage_read 1
