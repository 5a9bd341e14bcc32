# ============================================================================
# read_routed.tcl : routed layout at one corner, with extracted wires
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc say {text} {
    puts $text
    if {[info exists ::env(REPORT)]} {
        set report [open $::env(REPORT) a]
        puts $report $text
        close $report
    }
}

foreach name {LAYOUT_SDC LAYOUT_CORNER} {
    if {![info exists ::env($name)]} {
        utl::error FLW 941 "reports: $name is not set"
    }
}
if {![info exists ::env(LAYOUT_DB)] && ![info exists ::env(LAYOUT_DEF)]} {
    utl::error FLW 942 "reports: neither LAYOUT_DB nor LAYOUT_DEF is set"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One corner a session, so a generated clock's latency is never mixed
# across corners. The kit's SRAM views stop at -55 C, below the fast
# corner's -40 C.
set corner $::env(LAYOUT_CORNER)
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    utl::error FLW 943 "reports: no corner named $corner"
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_corner
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_def $::env(LAYOUT_DEF)
}

read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/$io_lib.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]

# The extractor keeps its wires in the database, and timing sees them only
# through a SPEF, so they pass through a scratch file
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
close [file tempfile spef /tmp/routed.spef]
write_spef $spef
read_spef $spef
file delete $spef
