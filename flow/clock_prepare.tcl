# ============================================================================
# clock_prepare.tcl : output registers at their pads, chain ends
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free spots
# ----------------------------------------------------------------------------

# Placement blockages (macro halos and the keep-out) are the places that a
# register cannot take. A point inside one goes to its nearest edge.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::free_spot {x y blocked core margin} {
    set x [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin))}]
    set y [expr {max([$core yMin] + $margin, min($y, [$core yMax] - $margin))}]
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set choices {}
        foreach {cx cy} [list [expr {$x1 - $margin}] $y [expr {$x2 + $margin}] $y \
                             $x [expr {$y1 - $margin}] $x [expr {$y2 + $margin}]] {
            if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
            lappend choices [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
        }
        lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Output registers
# ----------------------------------------------------------------------------

# The forwarded clock and the bus it times are launched by registers of the
# polar output. Each one, with any buffers between it and the pad, is put
# beside the pad's core-side pin, so that clock and data take the same short
# way out and their pad delays track.
set ports {out_clk out_strobe out_sel}
for {set bit 0} {$bit < 14} {incr bit} {
    lappend ports "out_data\[$bit\]"
}

set margin [expr {round(6.0 * $dbu)}]
set moved 0
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 941 "outputs: no port $port"
    }
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        set pin [[$iterm getInst] findITerm c2p]
        if {$pin ne "NULL"} { set pad_pin $pin }
    }
    if {$pad_pin eq ""} {
        utl::error FLW 942 "outputs: no pad drives $port"
    }
    set box [$pad_pin getBBox]
    set target [::free_spot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $blocked $core $margin]

    # Walk back from the pad through buffers to the register
    set net [$pad_pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            utl::error FLW 943 "outputs: nothing drives the pad of $port"
        }
        lassign [$driver getLocation] x y
        set distance [expr {double(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / $dbu}]
        $driver setLocation {*}$target
        $driver setPlacementStatus PLACED
        puts [format "outputs: %-14s %-40s moved %7.1f um" $port [$driver getName] $distance]
        incr moved
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
}

detailed_placement
puts "outputs: $moved cells placed beside their pads"
