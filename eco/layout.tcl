# ============================================================================
# layout.tcl : ECO 1 on the routed release database
# ============================================================================

read_db $::env(ECO_START)

# The global router's layers and capacity are those of the release
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PROJECT_ROOT)/flow/fastroute.tcl

source $::env(PROJECT_ROOT)/eco/apply.tcl
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt

set route_arguments [list -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Rerouted nets can break the antenna rule again, so the repair repeats until
# the check is clean
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Decap cells break the kit's Metal1 spacing rule, as in the release
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(ECO_RESULT)
