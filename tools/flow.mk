# ============================================================================
# flow.mk : synthesis, layout and equivalence tool calls
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
THREADS ?= 4

RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rochefort_chip.v

ORFS_WORK    = $(BUILD)/flow/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/rochefort/base
ORFS_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/rochefort/base

STAMPS = $(BUILD)/flow/stamps

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# Each stamp holds a hash of the files and settings that one stage reads. It
# is rewritten only when that hash changes, so a stage reruns when its inputs'
# content changes and never for a new file date. A fresh clone has no stamps
# and builds everything.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: stamp-always
stamp-always:

SYNTH_INPUTS     = tools/synth.tcl constraints/func.sdc $(RTL_SOURCES)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) constraints/func.sdc flow/config.mk flow/outline.tcl \
	flow/pads.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.hash flow/scan_stitch.tcl flow/write_def.tcl tools/flow.mk

$(STAMPS)/synth.hash: stamp-always
	$(call write_stamp,$(SYNTH_INPUTS),$(RTL_SOURCES) $(PDK_ROOT))

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) stamp-always
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(PDK_ROOT) $(FLOW_HOME))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash stamp-always
	$(call write_stamp,$(PLACE_INPUTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=rochefort_chip \
	SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$@.tmp \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@if cmp -s $@.tmp $@; then rm $@.tmp; touch $@; else mv $@.tmp $@; fi
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow takes the synthesized netlist as its own synthesis result, so it
# never reruns its synthesis step. The stamps decide what reruns: the flow's
# own databases of a stale stage are removed, and the flow rebuilds them.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_VARIANT=base \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

FLOORPLAN_DONE = $(BUILD)/flow/floorplan.done
PLACE_DONE     = $(BUILD)/flow/place.done

$(FLOORPLAN_DONE): $(STAMPS)/floorplan.hash
	rm -f $(PLACE_DONE) $(ORFS_RESULTS)/*.odb $(ORFS_RESULTS)/*.sdc
	mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(ORFS_RESULTS)/2_floorplan.odb
	touch $@

$(PLACE_DONE): $(STAMPS)/place.hash $(FLOORPLAN_DONE)
	rm -f $(ORFS_RESULTS)/3_*.odb
	$(ORFS) $(ORFS_RESULTS)/3_5_place_dp.odb
	@grep -h "GPL-1019\|GPL-1018\|^scan:\|Instance count\|displacement" $(ORFS_LOGS)/3_*.log
	touch $@

layout-%: $(FLOORPLAN_DONE)
	$(ORFS) $(ORFS_RESULTS)/$*.odb

# The placed, stitched, repaired and legalized database goes out as DEF and
# netlist, which the checks and sign-off read. Legalizing moves the repair
# buffers out of the keep-out.
$(BUILD)/flow/placed.def: $(PLACE_DONE)
	LAYOUT_DB=$(ORFS_RESULTS)/3_5_place_dp.odb LAYOUT_DEF=$@ LAYOUT_VERILOG=$(BUILD)/flow/placed.v \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(BUILD)/flow/write_def.log 2>&1 \
		|| (tail -20 $(BUILD)/flow/write_def.log; exit 1)

$(BUILD)/flow/placed.v: $(BUILD)/flow/placed.def

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equivalence: $(BUILD)/flow/placed.def
	tools/equivalence.sh $(BUILD)/flow/placed.v $(SYNTH_DIR)/stages $(BUILD)/flow/equivalence $(RTL_SOURCES)
