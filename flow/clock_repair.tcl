# ============================================================================
# clock_repair.tcl : timing repair with the clock tree in place
# ============================================================================

# The constraints are read again now that the tree is built, and the clocks
# are then propagated through it
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# In the functional mode the last flop of each chain drives its scan_out pad
# within one core cycle, and the pad alone takes 4.6 ns into the board load
# at the slow corner. Each of these flops takes its clock from a net higher
# in the tree, at least 1.3 ns ahead of its leaf, of the same polarity and
# with room under the fanout limit of 8.
set clock_advance 1.3
foreach flop $::scan_chain_ends {
    set clock_pin [$flop findITerm CLK]
    set leaf_arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    set net [$clock_pin getNet]
    set inversions 0
    set chosen ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} break
        if {$kind eq "inv"} { incr inversions }
        set net [[$driver findITerm A] getNet]
        set arrival [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
        if {$inversions % 2 == 0 && [llength [$net getITerms]] < 9
            && $arrival <= $leaf_arrival - $clock_advance} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        utl::warn FLW 951 "clock: no earlier tap for [$flop getName]"
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $chosen
    puts [format "clock: %s moved to %s, %.3f ns ahead of its leaf" [$flop getName] [$chosen getName] \
        [expr {$leaf_arrival - $arrival}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
