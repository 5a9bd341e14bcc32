# ============================================================================
# routed_repair.tcl : setup and hold repair on extracted wires
# ============================================================================

# Extracted wires read slower than the global routes on the framer's deep
# paths, so the routed design is repaired against its own extraction.
#
# repair_routed_timing is laypnr's own command (it extracts, repairs, and
# reroutes what it changed), so this hook lives here. Its limit repair
# (slew, capacitance, fanout) panics on this design and is skipped with
# -skip_design; see README.rst, section 3.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin 0.05 -hold_margin 0.05 -skip_design

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns
