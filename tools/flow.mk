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
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) constraints/func.sdc constraints/flow.sdc flow/config.mk flow/outline.tcl \
	flow/pads.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.hash flow/scan_stitch.tcl flow/write_def.tcl
CTS_INPUTS       = $(STAMPS)/place.hash flow/clock.mk flow/clock_prepare.tcl flow/clock_repair.tcl
ROUTE_INPUTS     = $(STAMPS)/cts.hash flow/route.mk flow/macro_antennas.tcl tools/routed_repair.tcl
FINAL_INPUTS     = $(STAMPS)/route.hash

$(STAMPS)/synth.hash: stamp-always
	$(call write_stamp,$(SYNTH_INPUTS),$(RTL_SOURCES) $(PDK_ROOT))

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) stamp-always
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(PDK_ROOT) $(FLOW_HOME))

# The later stages also hash the flow's command line, which holds the
# thread count and the router
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash stamp-always
	$(call write_stamp,$(PLACE_INPUTS),$(ORFS))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash stamp-always
	$(call write_stamp,$(CTS_INPUTS),$(ORFS))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash stamp-always
	$(call write_stamp,$(ROUTE_INPUTS),$(ORFS))

$(STAMPS)/final.hash: $(STAMPS)/route.hash stamp-always
	$(call write_stamp,$(FINAL_INPUTS),$(ORFS))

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
	echo "source $(CURDIR)/constraints/flow.sdc" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(ORFS_RESULTS)/2_floorplan.odb
	touch $@

$(PLACE_DONE): $(STAMPS)/place.hash $(FLOORPLAN_DONE)
	rm -f $(ORFS_RESULTS)/3_*.odb
	$(ORFS) $(ORFS_RESULTS)/3_5_place_dp.odb
	@grep -h "GPL-1019\|GPL-1018\|^scan:\|Instance count\|displacement" $(ORFS_LOGS)/3_*.log
	touch $@

CTS_DONE   = $(BUILD)/flow/cts.done
ROUTE_DONE = $(BUILD)/flow/route.done

# Clock tree, output register placement and repair after the tree
$(CTS_DONE): $(STAMPS)/cts.hash $(PLACE_DONE)
	rm -f $(ROUTE_DONE) $(ORFS_RESULTS)/4_*.odb $(ORFS_RESULTS)/4_*.sdc
	$(ORFS) $(ORFS_RESULTS)/4_cts.odb
	@grep -h "^outputs:\|^clock\|^worst slack\|^tns\|Elapsed time" $(ORFS_LOGS)/4_1_cts.log
	touch $@

# Global routing must end without overflow before the detailed router starts
$(ROUTE_DONE): $(STAMPS)/route.hash $(CTS_DONE)
	rm -f $(ORFS_RESULTS)/5_*.odb $(ORFS_RESULTS)/5_*.sdc $(ORFS_RESULTS)/6_*
	$(ORFS) $(ORFS_RESULTS)/5_1_grt.odb
	@grep -h "^antennas:\|overflow\|^worst slack\|^tns\|Elapsed time" $(ORFS_LOGS)/5_1_grt.log
	@if grep -qi "total overflow *[1-9]\|GRT-0116\|GRT-0118" $(ORFS_LOGS)/5_1_grt.log; then \
		echo "route: global routing overflows, detailed routing not started" >&2; exit 1; fi
	$(ORFS) $(ORFS_RESULTS)/5_route.odb
	@grep -h "violations\|antenna\|Elapsed time" $(ORFS_LOGS)/5_2_route.log | tail -8
	touch $@

# The flow's final stage writes the routed database as DEF before it
# extracts parasitics, and streams the GDS from that DEF
FINAL_DONE = $(BUILD)/flow/final.done

$(FINAL_DONE): $(STAMPS)/final.hash $(ROUTE_DONE)
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) $(ORFS_RESULTS)/6_final.gds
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

# ----------------------------------------------------------------------------
# Routed timing and clocks
# ----------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own on the final DEF,
# with parasitics extracted from its wires
LAYOUT_REPORTS = $(BUILD)/layout/reports

$(LAYOUT_REPORTS)/timing.txt: $(BUILD)/layout/final.def scripts/routed_timing.tcl scripts/read_stage.tcl \
		constraints/func.sdc constraints/scan_shift.sdc constraints/scan_capture.sdc constraints/scan_common.sdc
	mkdir -p $(LAYOUT_REPORTS)
	rm -f $@.tmp
	for mode in func scan_shift scan_capture; do \
		for corner in slow fast; do \
			LAYOUT_DEF=$< LAYOUT_SDC=constraints/$$mode.sdc LAYOUT_CORNER=$$corner LAYOUT_EXTRACT=1 \
			TIMING_SUMMARY=$@.tmp $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/routed_timing.tcl \
				> $(LAYOUT_REPORTS)/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	mv $@.tmp $@
	cat $@

$(LAYOUT_REPORTS)/clocks.txt: $(BUILD)/layout/final.def scripts/clock_report.tcl scripts/read_stage.tcl constraints/func.sdc
	mkdir -p $(LAYOUT_REPORTS)
	rm -f $@.tmp
	for corner in slow fast; do \
		LAYOUT_DEF=$< LAYOUT_SDC=constraints/func.sdc LAYOUT_CORNER=$$corner LAYOUT_EXTRACT=1 \
		CLOCK_REPORT=$@.tmp $(LAYPNR) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl \
			> $(LAYOUT_REPORTS)/clocks_$$corner.log 2>&1 || exit 1; \
	done
	mv $@.tmp $@
	cat $@

# ----------------------------------------------------------------------------
# Run summary
# ----------------------------------------------------------------------------

# Key lines of each stage's log, with the routed timing and clock reports
$(BUILD)/layout/summary.txt: $(LAYOUT_REPORTS)/timing.txt $(LAYOUT_REPORTS)/clocks.txt
	{ for log in $(ORFS_LOGS)/[2-6]_*.log; do \
		echo "== $$(basename $$log .log)"; \
		grep -h "^outputs: out_clk\|^clock:\|^antennas:\|CTS-0901\|CTS-0010\|RSZ-0032\|RSZ-0040\|^worst slack\|^tns\|GRT-9010\|GRT-0012\|GRT-0015\|DRT-0199\|ANT-000[12]\|^Design area\|^Elapsed time" $$log | tail -24; \
	done; \
	echo "== routed timing, extracted, one corner a session"; cat $(LAYOUT_REPORTS)/timing.txt; \
	echo "== clocks"; cat $(LAYOUT_REPORTS)/clocks.txt; } > $@
