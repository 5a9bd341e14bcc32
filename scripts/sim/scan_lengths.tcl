# ============================================================================
# scan_lengths.tcl  Expected scan chain lengths of a netlist
# ============================================================================

# Every flop is a scan flop, and the stitching deals them into four chains
# whose lengths differ by at most one. Prints the plusargs of the shift test.

set netlist [lindex $argv 0]
set chain_count 4

set handle [open $netlist r]
set text [read $handle]
close $handle

set total [regexp -all -line {^\s*sg13g2_sdf\w+\s} $text]
set other [regexp -all -line {^\s*sg13g2_(df|dlh|dll)\w*\s} $text]
if {$other > 0} {
    puts stderr "scan_lengths: $other flops or latches outside the scan flop cells"
    exit 1
}
if {$total < $chain_count} {
    puts stderr "scan_lengths: $total scan flops for $chain_count chains"
    exit 1
}

set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    lappend plusargs "+length$chain=$length"
}
puts stderr "scan_lengths: $total scan flops"
puts [join $plusargs " "]
