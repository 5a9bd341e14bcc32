# ============================================================================
# route.mk : routing, antenna and fill settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/macro_antennas.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Setup and hold are repaired once more on extracted wires
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Decap cells break the kit's Metal1 spacing rule, so rows are filled with
# plain fill cells only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
