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

# Each hop buffer pair turns its pins away from the other macro. Facing
# each other, both incoming buffers opened into one channel that was closed
# at the core's west edge, and its east mouth stayed above the global
# router's share with the channel at 200 um and at 240 um.
export HOP_FACING = outward

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The cells fill about 54% of the area left by macros, halos and the
# keep-out, against 37% in the release
export PLACE_DENSITY = 0.64

# Each bank's output registers are held in a region in front of its pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/compact/regions.tcl
export REGION_HALO  = $(lastword $(MACRO_PLACE_HALO))
export REGION_DEPTH = 60

# Spare cells join the placed logic before the chains are stitched, and are
# fixed once legalized
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/compact/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/compact/spares_fix.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Limits are repaired once more on the final global routes, keeping 15% of
# each limit in hand: the capacitance misses of runs compact-so-1 and
# compact-so-2 came from routed wires longer than those that the repair
# before routing had seen, and the margin sits where those lengths are known
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/compact/grt_limits.tcl
export GRT_LIMIT_MARGIN      = 15
