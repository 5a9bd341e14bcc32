# ============================================================================
# check_spef.tcl : one corner's parasitics against the routed nets
# ============================================================================

source [file join [file dirname [info script]] read_corner.tcl]

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Nets of the routed database
# ----------------------------------------------------------------------------

# A pad's pin joins its bond pad by their overlapping metal, so the port nets
# carry no wire, and nor does a net with a single pin
set routed {}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$net getName]]
    if {[$net getWire] ne "NULL"} {
        dict set routed $name 1
        continue
    }
    incr unrouted
    set pad_net [expr {[llength [$net getBTerms]] == 1}]
    foreach iterm [$net getITerms] {
        set type [[[$iterm getInst] getMaster] getType]
        if {![string match PAD* $type] && $type ne "COVER"} { set pad_net 0 }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && !$pad_net} { fail "net $name has $pins pins and no wire" }
}

# ----------------------------------------------------------------------------
# Nets of the SPEF
# ----------------------------------------------------------------------------

set handle [open $::env(VIEWS_SPEF)]
set names {}
set spef_nets {}
set capacitance 0.0
while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> net net_capacitance]} {
        set capacitance [expr {$capacitance + $net_capacitance}]
        set net [expr {[dict exists $names $net] ? [dict get $names $net] : [string map {\\ {}} $net]}]
        if {[dict exists $spef_nets $net]} { fail "net $net twice in the SPEF" }
        dict set spef_nets $net 1
    }
}
close $handle

foreach net [dict keys $routed] {
    if {![dict exists $spef_nets $net]} { fail "routed net $net missing from the SPEF" }
}
foreach net [dict keys $spef_nets] {
    if {![dict exists $routed $net]} { fail "SPEF net $net is no routed net" }
}

# The timer must take the file as it stands
read_spef $::env(VIEWS_SPEF)

puts [format "%-16s %6d routed nets  %6d in the SPEF  %4d without wire  %8.1f pF" $corner \
    [dict size $routed] [dict size $spef_nets] $unrouted $capacitance]
if {$failures} {
    puts "check_spef: $failures failures"
    exit 1
}
puts "check_spef: pass"
