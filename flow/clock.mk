# ============================================================================
# clock.mk : clock tree and repair settings
# ============================================================================

# The output registers are moved beside their pads before the tree is built
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_prepare.tcl

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at eight sinks, and the trunk from the pad is buffered every 100 um
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Skew is bounded at 400 ps. The flow's own arguments are replaced, so the
# two settings above are passed again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.4

# Repair after the tree runs in the hook, against the constraints read again
# with the tree in place. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/clock_repair.tcl
export LAYOUT_SDC             = $(PROJECT_ROOT)/constraints/flow.sdc

# Hold into the SRAMs needs margin over the 50 ps uncertainty
export HOLD_SLACK_MARGIN = 0.1
