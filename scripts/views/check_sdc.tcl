# ============================================================================
# check_sdc.tcl : timing summary of one mode's constraints
# ============================================================================

source [file join [file dirname [info script]] read_corner.tcl]

read_sdc $::env(VIEWS_CHECK_SDC)
set_propagated_clock [all_clocks]

# Wires are left out, since only the two constraint sets are compared
set summary {}
foreach clock [all_clocks] {
    lappend summary [format "clock %-9s %10.4f ns" [get_name $clock] [get_property $clock period]]
}
foreach check {max min} {
    lappend summary [format "%s  worst %10.4f ns  total %12.4f ns  failing %6d" $check \
        [sta::worst_slack -$check] [sta::total_negative_slack -$check] [sta::endpoint_violation_count $check]]
}

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
lappend summary {*}[split [string trim $report] \n]

set handle [open $::env(VIEWS_SUMMARY) w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
