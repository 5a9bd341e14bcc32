# ============================================================================
# config.mk : flow settings of the compact derivative
# ============================================================================

# The release's settings hold for every stage, and the lines below change
# only the outline, the placement density and the spare cells
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die may take at most 85% of release 1.0's 8,061,057 um2
export DIE_AREA_LIMIT     = 6851000
export START_UTILIZATION  = 0.666
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/compact/outline.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cells fill about 54% of the area left by macros, halos and the
# keep-out, against 37% in the release
export PLACE_DENSITY = 0.64

# Repair keeps 15% below each capacitance limit, because one driver of the
# first layout ended 1% over its limit once extracted (run compact-so-1)
export CAP_MARGIN = 15

# Spare cells join the placed logic before the chains are stitched, and are
# fixed once legalized
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/compact/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/compact/spares_fix.tcl
