# ============================================================================
# utilization.tcl : starting and final utilization of the routed layout
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
set keepout 300.0

proc say {text} {
    puts $text
    if {[info exists ::env(REPORT)]} {
        set report [open $::env(REPORT) a]
        puts $report $text
        close $report
    }
}

if {![info exists ::env(SYNTH_NETLIST)] || ![file exists $::env(SYNTH_NETLIST)]} {
    utl::error FLW 951 "utilization: no synthesized netlist (SYNTH_NETLIST)"
}
if {![info exists ::env(LAYOUT_DB)] && ![info exists ::env(LAYOUT_DEF)]} {
    utl::error FLW 952 "utilization: neither LAYOUT_DB nor LAYOUT_DEF is set"
}

# ----------------------------------------------------------------------------
# Netlist and layout
# ----------------------------------------------------------------------------

foreach lef $lefs { read_lef $lef }
read_verilog $::env(SYNTH_NETLIST)
link_design rochefort_chip
set db      [ord::get_db]
set netlist [ord::get_db_block]
set dbu     [$netlist getDbUnitsPerMicron]

# The layout goes into a database of its own beside the netlist
set layout_db [odb::dbDatabase_create]
if {[info exists ::env(LAYOUT_DB)]} {
    odb::read_db $layout_db $::env(LAYOUT_DB)
} else {
    foreach lef $lefs { odb::read_lef $layout_db $lef }
    odb::read_def [$layout_db getTech] $::env(LAYOUT_DEF)
}
if {[$layout_db getChip] eq "NULL"} {
    utl::error FLW 953 "utilization: the layout could not be read"
}
set layout [[$layout_db getChip] getBlock]

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Standard cells are the core classes but fill; pads, corners, pad fill
# and bond pads stay out
proc kind {master} {
    if {[$master isBlock]} { return macro }
    if {[$master isFiller]} { return fill }
    if {[string match CORE* [$master getType]]} { return cell }
    return other
}

set core [$layout getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set free_area   [expr {$core_width * $core_height - $keepout * $keepout}]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Every flop counts at its scan twin's area, which the floorplan swaps in
set start_cells 0
set start_flops 0
set start_area  0.0
set macro_area  0.0
set macros      0
set names {}
foreach inst [$netlist getInsts] {
    set master [$inst getMaster]
    dict set names [$inst getName] 1
    switch [kind $master] {
        macro {
            set macro_area [expr {$macro_area + [area $master]}]
            incr macros
        }
        cell {
            if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> base]} {
                set master [$db findMaster sg13g2_s$base]
                if {$master eq "NULL"} {
                    utl::error FLW 954 "utilization: [$inst getName] has no scan twin sg13g2_s$base"
                }
                incr start_flops
            }
            set start_area [expr {$start_area + [area $master]}]
            incr start_cells
        }
    }
}
if {$macros != 12} {
    utl::error FLW 955 "utilization: the synthesized netlist holds $macros macros, 12 expected"
}

# ----------------------------------------------------------------------------
# Final utilization
# ----------------------------------------------------------------------------

set final_cells 0
set final_area  0.0
set final_macro_area 0.0
set kept_cells  0
set kept_area   0.0
set left_out    {}
foreach inst [$layout getInsts] {
    set master [$inst getMaster]
    set kind [kind $master]
    if {$kind in {cell macro} && ![$inst isPlaced]} {
        utl::error FLW 956 "utilization: [$inst getName] is not placed"
    }
    switch $kind {
        macro {
            set final_macro_area [expr {$final_macro_area + [area $master]}]
        }
        cell {
            set final_area [expr {$final_area + [area $master]}]
            incr final_cells
            if {[dict exists $names [$inst getName]]} {
                set kept_area [expr {$kept_area + [area $master]}]
                incr kept_cells
            }
        }
        default {
            dict incr left_out "[$master getType] [$master getName]"
        }
    }
}
if {abs($final_macro_area - $macro_area) > 1.0} {
    utl::error FLW 957 [format "utilization: the layout holds %.0f um2 of macros, the netlist %.0f um2" \
        $final_macro_area $macro_area]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say [format "core %.2f x %.2f um less the %.0f x %.0f um keep-out: %.0f um2" \
    $core_width $core_height $keepout $keepout $free_area]
say [format "%-44s %7s %11s %11s %8s" "" cells "cells um2" "macros um2" util]
say [format "%-44s %7d %11.0f %11.0f %7.2f%%" "starting (synthesized netlist, scan twins)" \
    $start_cells $start_area $macro_area [expr {100 * ($start_area + $macro_area) / $free_area}]]
say [format "%-44s %7d %11.0f %11.0f %7.2f%%" "final (placed cells but fill)" \
    $final_cells $final_area $final_macro_area [expr {100 * ($final_area + $final_macro_area) / $free_area}]]
say [format "%-44s %7d %11.0f" "  cells named in the synthesized netlist" $kept_cells $kept_area]
say [format "%-44s %7d %11.0f" "  cells added by the layout" \
    [expr {$final_cells - $kept_cells}] [expr {$final_area - $kept_area}]]
say [format "%-44s %7d" "flops counted at their scan twin's area" $start_flops]
say "left out of the final count:"
foreach {what count} [lsort -stride 2 -index 0 $left_out] {
    say [format "  %-42s %7d" $what $count]
}
