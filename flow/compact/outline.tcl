# ============================================================================
# outline.tcl : compact die and core from the die area limit
# ============================================================================

# The die is the largest square within DIE_AREA_LIMIT whose core keeps the
# release's ring margin and starts on the row and site grid. The starting
# utilization follows from it and is only reported here.

set keepout_side 300.0
set grid_step    30.24
set row_height   3.78
set site_width   0.48

set ring_margin [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + 40.0}]
set ring_margin [expr {ceil($ring_margin / $grid_step - 1e-9) * $grid_step}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_limit [expr {sqrt(double($::env(DIE_AREA_LIMIT)))}]
set core_side [expr {floor(($die_limit - 2 * $ring_margin) / $site_width + 1e-9) * $site_width}]
set die_side  [expr {$core_side + 2 * $ring_margin}]
if {$die_side * $die_side > $::env(DIE_AREA_LIMIT)} {
    utl::error FLW 915 [format "outline: a %.2f um die exceeds %s um2" $die_side $::env(DIE_AREA_LIMIT)]
}

# The core box ends on the last whole row
set core_rows   [expr {int(floor($core_side / $row_height + 1e-9))}]
set core_height [expr {$core_rows * $row_height}]

set core_low   $ring_margin
set core_right [expr {$ring_margin + $core_side}]
set core_top   [expr {$ring_margin + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_low $core_low $core_right $core_top]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Cells count with every flop at the area of its scan twin
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} continue
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> base]} {
        set master [$db findMaster sg13g2_s$base]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_side * $core_height - $keepout_side * $keepout_side)}]

puts [format "outline: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um (%d rows), die side %.2f um (%.0f um2), ring margin %.2f um" \
    $core_side $core_height $core_rows $die_side [expr {$die_side * $die_side}] $ring_margin]
puts [format "outline: starting utilization %.2f%%" [expr {100 * $utilization}]]
