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
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
