# ============================================================================
# regions.tcl : output registers of each bank beside its pins
# ============================================================================

# The capture stage R3 runs from a bank's clock through its clock-to-output
# into the bank port's output registers, and leaves about 2 ns for wire at
# the slow corner. Each bank's output registers therefore go into a region
# in front of the bank's pin edge, just outside its halo, and the transport
# stage R4 takes the distance to the middle of the core. Banks and registers
# are found by query: a bank's output registers are those of the bank port
# whose output registers its data outputs feed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The region starts at the halo and reaches REGION_DEPTH um further out
set halo  $::env(REGION_HALO)
set depth $::env(REGION_DEPTH)

set core [$block getCoreArea]

proc ::region_is_register {inst} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} { return 1 }
    }
    return 0
}

# Bank port of each bank, from the registers within two gates of its data
# outputs. The database writes the brackets of bus names escaped.
proc ::region_port {inst} {
    set ports {}
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_DOUT\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen [dict create]
    for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {$load eq $inst || [[$load getMaster] isBlock]} continue
                if {[::region_is_register $load]} {
                    if {[regexp {g_port\\?\[(\d+)\\?\]\.u_port\.output_} [$load getName] -> port]} {
                        dict incr ports $port
                    }
                    continue
                }
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set frontier $next
    }
    if {[dict size $ports] != 1} {
        utl::error FLW 981 "regions: [$inst getName] feeds the output registers of [dict size $ports] bank ports, one expected"
    }
    return [lindex [dict keys $ports] 0]
}

set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(^|[./])(bank_[ab][0-3])[./]} [$inst getName] -> - bank]} continue
    set port [::region_port $inst]

    # Pin edge from the data output pins' places
    set box [$inst getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_DOUT\[} [[$iterm getMTerm] getName]]} {
            set pin_box [$iterm getBBox]
            set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
    }
    set pin_y [expr {$pin_y / $pins}]
    set x1 [$box xMin]
    set x2 [$box xMax]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set edge south
        set y2 [expr {[$box yMin] - round($halo * $dbu)}]
        set y1 [expr {$y2 - round($depth * $dbu)}]
    } else {
        set edge north
        set y1 [expr {[$box yMax] + round($halo * $dbu)}]
        set y2 [expr {$y1 + round($depth * $dbu)}]
    }
    set y1 [expr {max($y1, [$core yMin])}]
    set y2 [expr {min($y2, [$core yMax])}]

    set members {}
    foreach cell [$block getInsts] {
        if {[regexp "^u_core\\.u_fft\\.g_port\\\\?\\\[$port\\\\?\\\]\\.u_port\\.output_" [$cell getName]] && [::region_is_register $cell]} {
            lappend members $cell
        }
    }
    if {![llength $members]} {
        utl::error FLW 982 "regions: no output registers of bank port $port"
    }

    set region [odb::dbRegion_create $block "${bank}_output"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region "${bank}_output"]
    foreach cell $members { $group addInst $cell }
    puts [format "regions: %s port %s, %d output registers in %.2f %.2f %.2f %.2f (%s edge)" $bank $port \
        [llength $members] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $edge]
    incr count
}
if {$count != 8} {
    utl::error FLW 983 "regions: $count banks found, 8 expected"
}
