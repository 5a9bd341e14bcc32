# ============================================================================
# write_spef.tcl : extracted parasitics of the routed chip at one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)

read_db $::env(VIEWS_DB)

# The kit's extraction rules are nominal only. The slow corner gets maximum
# and the fast corner minimum wiring by scaling the nominal extraction with
# the mean spread of the kit's min and max rule sets against their nominal
# set (resistance, coupling and ground capacitance).
set scales {
    slow_1p08V_125C  {1.21 1.10 1.15}
    typ_1p20V_25C    {1.00 1.00 1.00}
    fast_1p32V_m40C  {0.79 0.90 0.86}
}
lassign [dict get $scales $corner] resistance coupling ground

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
write_spef $::env(VIEWS_SPEF)
