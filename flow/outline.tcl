# ============================================================================
# outline.tcl : die and core outline from the netlist area
# ============================================================================

# The core is square at 53% starting utilization, counted as standard cells
# (every flop at the area of its scan twin) plus macros over the core less
# the south-west keep-out:
#
#   side^2 = (cells + macros) / 0.53 + 300^2
#
# With the planned 0.75 mm2 of cells and 1.24 mm2 of macros the side is about
# 1,960 um. The kit's pad ring stands 140 um inside the die edge (seal ring
# offset and bond pad) and is 180 um deep, and 40 um more hold the core ring
# and its clearance, so the die is the core side plus 2 x 360 um, rounded up
# to 2 x 362.88 um so that the core starts on the row grid.

set target_utilization 0.53
set keepout_side       300.0
set ring_margin        [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + 40.0}]

# The core corner sits on the row and site grid of the die (30.24 um)
set grid_step   30.24
set ring_margin [expr {ceil($ring_margin / $grid_step - 1e-9) * $grid_step}]

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::scan_twin {master_name} {
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> base]} {
        return sg13g2_s$base
    }
    return ""
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} continue
    set twin [::scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set side [expr {sqrt(($cell_area + $macro_area) / $target_utilization + $keepout_side * $keepout_side)}]

# Whole rows and sites keep the outline square within one row height
set row_height 3.78
set site_width 0.48
set rows       [expr {int(ceil($side / $row_height))}]
set core_side  [expr {$rows * $row_height}]
set core_side  [expr {ceil($core_side / $site_width) * $site_width}]

# The outline was fixed at RTL freeze from the frozen netlist (559 rows).
# Later netlists keep it, so the macro rows and pads never move with them.
set derived_side $core_side
set core_side    2113.44
set die_side   [expr {$core_side + 2 * $ring_margin}]

# The core box ends on the last whole row
set core_rows   [expr {int(floor($core_side / $row_height + 1e-9))}]
set core_height [expr {$core_rows * $row_height}]

set core_low   $ring_margin
set core_right [expr {$ring_margin + $core_side}]
set core_top   [expr {$ring_margin + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_low $core_low $core_right $core_top]

puts [format "outline: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um (%d rows; derived side %.2f um), die side %.2f um, ring margin %.1f um" \
    $core_side $core_height $core_rows $derived_side $die_side $ring_margin]
