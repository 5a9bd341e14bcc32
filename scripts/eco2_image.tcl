# ============================================================================
# eco2_image.tcl : picture of ECO 2's spares and wires
# ============================================================================

# Runs in the GUI (openroad -gui, offscreen): the spares that the change uses
# and its new nets are highlighted over the cells, with the other wires left
# out. The picture spans the used spares with a margin of 40 um.
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares [split [string trim $::env(ECO2_SPARES)]]
if {![llength $spares]} {
    utl::error FLW 982 "eco2_image: no spares named"
}
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 983 "eco2_image: no instance $name"
    }
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    select -type Inst -name $name -highlight 0
}
select -type Net -name eco2_* -highlight 1
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
    expr {double($value) / $dbu}
}]
save_image -area $area -width 900 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
exit
