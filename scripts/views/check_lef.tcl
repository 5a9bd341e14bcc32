# ============================================================================
# check_lef.tcl : chip abstract against the bond pads and pinout
# ============================================================================

source [file join [file dirname [info script]] pinout.tcl]

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Bond pads of the routed layout
# ----------------------------------------------------------------------------

set bond_pads {}
set def [open $::env(VIEWS_DEF)]
while {[gets $def line] >= 0} {
    regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_width die_height
    if {[regexp {^\s*- (IO_BOND_\S+) bondpad_70x70 \+ \S+ \( (\d+) (\d+) \)} $line -> name x y]} {
        dict set bond_pads [list $x $y [expr {$x + 70000}] [expr {$y + 70000}]] $name
    }
    if {$line eq "END COMPONENTS"} break
}
close $def
puts "routed layout: [dict size $bond_pads] bond pads, die $die_width x $die_height"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster rochefort_chip]
if {$master eq "NULL"} {
    puts "FAIL no macro rochefort_chip"
    exit 1
}
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    fail "macro is [$master getWidth] x [$master getHeight], die is $die_width x $die_height"
}

proc side_of {box} {
    lassign $box x0 y0 x1 y1
    set margin 200000
    if {$x1 <= $margin} { return west }
    if {$y1 <= $margin} { return south }
    if {$x0 >= $::die_width - $margin} { return east }
    if {$y0 >= $::die_height - $margin} { return north }
    return inside
}

set used {}
set signals {}
set ports {}
set pin_sides {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {!$supply} { lappend signals $pin }

    # Pad instance names carry the pin, with bus bits as _N and supplies in lower case
    regsub -all {\[(\d+)\]} $pin {_\1} flat
    set pad_pattern [expr {$supply ? "IO_BOND_u_pad_?_[string tolower $pin]_*" : "IO_BOND_u_pad_?_$flat"}]

    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set side [side_of $rect]
            dict lappend ports $side $pin
            dict lappend pin_sides $pin $side
            if {$layer ne "TopMetal2"} { fail "$pin has a shape on $layer" }
            if {![dict exists $bond_pads $rect]} {
                fail "$pin shape $rect is on no bond pad"
                continue
            }
            set pad [dict get $bond_pads $rect]
            if {[dict exists $used $pad]} { fail "$pad is the pin of both [dict get $used $pad] and $pin" }
            dict set used $pad $pin
            if {![string match $pad_pattern $pad]} { fail "$pin lies on $pad" }
        }
    }

    if {!$supply} {
        set direction [expr {$pin in $outputs ? "OUTPUT" : "INPUT"}]
        if {[$mterm getIoType] ne $direction} { fail "$pin is [$mterm getIoType], not $direction" }
        set expected {}
        dict for {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $pin]} { set expected $side }
            }
        }
        set found [lsort -unique [dict get $pin_sides $pin]]
        if {$found ne $expected} { fail "$pin is on side '$found', the pinout puts it on '$expected'" }
    }
}

# ----------------------------------------------------------------------------
# Pin set, supplies and sides
# ----------------------------------------------------------------------------

foreach pin [concat $inputs $outputs] {
    if {$pin ni $signals} { fail "signal pin $pin missing" }
}
foreach pin $signals {
    if {$pin ni [concat $inputs $outputs]} { fail "unexpected pin $pin" }
}
if {[dict size $used] != [dict size $bond_pads]} {
    fail "[dict size $used] of [dict size $bond_pads] bond pads carry a pin"
}

dict for {supply count} $supply_pads {
    set found 0
    dict for {side names} $ports { incr found [llength [lsearch -all -exact $names $supply]] }
    if {$found != $count} { fail "$supply has $found pads, not $count" }
}

foreach side {north east south west} {
    set names [expr {[dict exists $ports $side] ? [dict get $ports $side] : {}}]
    set counts {}
    foreach supply [dict keys $supply_pads] {
        dict set counts $supply [llength [lsearch -all -exact $names $supply]]
    }
    set signal_count [expr {[llength $names] - [tcl::mathop::+ {*}[dict values $counts]]}]
    puts [format "%-6s %2d pads  %2d signals  VDD %d  VSS %d  IOVDD %d  IOVSS %d" $side [llength $names] \
        $signal_count {*}[dict values $counts]]
    if {[llength $names] != $pads_per_side} { fail "$side has [llength $names] pads" }

    # One I/O pair on the east, and at least one core pair on each other side
    set core_pairs [expr {min([dict get $counts VDD], [dict get $counts VSS])}]
    if {$side eq "east"} {
        if {[dict get $counts IOVDD] != 1 || [dict get $counts IOVSS] != 1 || $core_pairs != 0} {
            fail "east supplies are $counts"
        }
    } elseif {$core_pairs < 1} {
        fail "$side has no core supply pair"
    }
}
if {[dict exists $ports inside]} { fail "pins away from the die edge: [lsort -unique [dict get $ports inside]]" }

puts "[llength $signals] signal pins, [expr {[llength [$master getMTerms]] - [llength $signals]}] supply pins, [dict size $used] bond pad ports"
if {$failures} {
    puts "check_lef: $failures failures"
    exit 1
}
puts "check_lef: pass"
