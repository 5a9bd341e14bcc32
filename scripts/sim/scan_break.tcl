# ============================================================================
# scan_break.tcl  Netlist copy with one broken scan chain link
# ============================================================================

# Chain 1 is followed from its scan input pad, and the scan inputs of its
# flops at positions 100 and 101 are exchanged. The first then takes its own
# output, so the chain loses one flop and the shift test must fail.

lassign $argv netlist broken
set chain 1
set position 100

set handle [open $netlist r]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Scan flops and their scan input nets
# ----------------------------------------------------------------------------
set scan_input [dict create]
set output [dict create]
set reader [dict create]
set pattern {\n\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s+\(([^;]*)\);}
foreach {match cell name pins} [regexp -all -inline $pattern $text] {
    if {![regexp {\.SCD\(\s*(\\\S+|\S+)\s*\)} $pins -> scd]} continue
    if {![regexp {\.Q\(\s*(\\\S+|\S+)\s*\)} $pins -> q]} continue
    dict set scan_input $name $scd
    dict set output $name $q
    dict set reader $scd $name
}
puts "scan_break: [dict size $scan_input] scan flops"

# Buffers and inverter pairs that repair added between the flops, input net
# to output nets
set buffered [dict create]
set pattern {\n\s*sg13g2_(?:buf|dlygate|inv)\w*\s+(?:\\\S+|\S+)\s+\(([^;]*)\);}
foreach {match pins} [regexp -all -inline $pattern $text] {
    if {![regexp {\.A\(\s*(\\\S+|\S+)\s*\)} $pins -> input]} continue
    if {![regexp {\.[XY]\(\s*(\\\S+|\S+)\s*\)} $pins -> buffer_output]} continue
    dict lappend buffered $input $buffer_output
}

# Scan flop that a net reaches directly or through buffers
proc ::next_flop {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $::reader $net]} {
            lappend found [dict get $::reader $net]
        }
        if {[dict exists $::buffered $net]} {
            lappend nets {*}[dict get $::buffered $net]
        }
    }
    if {[llength $found] > 1} {
        puts stderr "scan_break: $net reaches [llength $found] scan inputs"
        exit 1
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Chain walk from the scan input pad
# ----------------------------------------------------------------------------
if {![regexp "u_pad_s_scan_in_$chain \\(\\.p2c\\((\\S+)\\)" $text -> net]} {
    puts stderr "scan_break: no pad for scan_in\[$chain\]"
    exit 1
}
set flops {}
while {[llength $flops] <= $position + 1} {
    set flop [::next_flop $net]
    if {$flop eq ""} break
    lappend flops $flop
    set net [dict get $output $flop]
}
if {[llength $flops] < $position + 2} {
    puts stderr "scan_break: chain $chain ends after [llength $flops] flops"
    exit 1
}
set first [lindex $flops $position]
set second [lindex $flops [expr {$position + 1}]]

# ----------------------------------------------------------------------------
# Exchange the two scan inputs
# ----------------------------------------------------------------------------
set first_net [dict get $scan_input $first]
set second_net [dict get $scan_input $second]
set edits 0
foreach {flop old new} [list $first $first_net $second_net $second $second_net $first_net] {
    set start [string first "$flop " $text]
    set stop [string first ";" $text $start]
    set instance [string range $text $start $stop]
    # An escaped name must end in a space before the closing parenthesis
    set closed [expr {[string index $new 0] eq "\\" ? "$new )" : "$new)"}]
    set changed [string map [list ".SCD($old " ".SCD($new " ".SCD($old)" ".SCD($closed"] $instance]
    if {$changed eq $instance} {
        puts stderr "scan_break: no scan input found on $flop"
        exit 1
    }
    set text [string replace $text $start $stop $changed]
    incr edits
}

set handle [open $broken w]
puts -nonewline $handle $text
close $handle
puts "scan_break: chain $chain, scan inputs of $first and $second exchanged"
