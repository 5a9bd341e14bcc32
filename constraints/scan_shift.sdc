# ============================================================================
# scan_shift.sdc : scan shift mode constraints
# ============================================================================

# Every flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scan_common.sdc]
