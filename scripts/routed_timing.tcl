# ============================================================================
# routed_timing.tcl : setup and hold of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] read_stage.tcl]

set mode [file rootname [file tail $::env(LAYOUT_SDC)]]
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set line [format "%-13s %-5s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns  tns %9.3f ns" \
    $mode $corner $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
puts $line

if {[info exists ::env(TIMING_SUMMARY)]} {
    set summary [open $::env(TIMING_SUMMARY) a]
    puts $summary $line
    close $summary
}

# Worst paths of each kind, for the run record
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3
