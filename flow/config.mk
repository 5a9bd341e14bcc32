# ============================================================================
# config.mk : flow settings of the chip, by stage
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rochefort_chip
export DESIGN_NICKNAME = rochefort
export PLATFORM        = ihp-sg13g2

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/rochefort_chip.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

export CORNERS = slow fast

# Pads must never serve as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is derived from the netlist before the floorplan starts
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/pads.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export DONT_BUFFER_PORTS  = 1

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 20 20

export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Tracks and global routing capacity go into the database here, and the
# placer's routability estimate reads them
export MAKE_TRACKS   = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synthesis buffers are dropped at the floorplan, because they were chosen
# before the cells had places. Repair after placement builds the buffer
# trees of the resets, scan_en and the other wide nets.
export REMOVE_ABC_BUFFERS = 1

export PLACE_DENSITY          = 0.55

# Timing weights the nets but leaves the netlist alone. Its own buffering
# strung the reset and scan_en loads into chains of 50 buffers, which repair
# after placement does not undo.
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# Each later stage keeps its settings in a file of its own, so that a change
# there reruns the layout from that stage only
include $(PROJECT_ROOT)/flow/clock.mk
include $(PROJECT_ROOT)/flow/route.mk
