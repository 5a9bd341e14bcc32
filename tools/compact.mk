# ============================================================================
# compact.mk : compact derivative layout and equivalence tool calls
# ============================================================================

# The derivative lays out ECO 1's synthesized netlist with its own settings
# file, in a work folder of its own, at its own pinned thread count
COMPACT_THREADS = 4
COMPACT_BUILD   = $(BUILD)/compact
COMPACT_STAMPS  = $(COMPACT_BUILD)/stamps
COMPACT_WORK    = $(COMPACT_BUILD)/orfs
COMPACT_RESULTS = $(COMPACT_WORK)/results/ihp-sg13g2/rochefort/compact
COMPACT_LOGS    = $(COMPACT_WORK)/logs/ihp-sg13g2/rochefort/compact
COMPACT_NETLIST = $(ECO_SYNTH_NETLIST)
COMPACT_CONFIG  = flow/compact/config.mk

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

COMPACT_FLOORPLAN_INPUTS = $(COMPACT_NETLIST) constraints/func.sdc constraints/flow.sdc flow/config.mk \
	$(COMPACT_CONFIG) flow/compact/outline.tcl flow/pads.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl \
	flow/tracks.tcl flow/fastroute.tcl
COMPACT_PLACE_INPUTS = $(COMPACT_STAMPS)/floorplan.hash flow/compact/spares.tcl flow/compact/spares_fix.tcl \
	flow/scan_stitch.tcl flow/write_def.tcl
COMPACT_PLACE_INPUTS += flow/compact/regions.tcl
COMPACT_CTS_INPUTS   = $(COMPACT_STAMPS)/place.hash flow/clock.mk flow/clock_prepare.tcl flow/clock_repair.tcl
COMPACT_GRT_INPUTS   = $(COMPACT_STAMPS)/cts.hash flow/route.mk flow/macro_antennas.tcl flow/compact/grt_limits.tcl
COMPACT_ROUTE_INPUTS = $(COMPACT_STAMPS)/grt.hash tools/routed_repair.tcl
COMPACT_LIMITS_INPUTS = $(COMPACT_STAMPS)/route.hash flow/compact/routed_limits.tcl eco/fill_cells.tcl \
	flow/fastroute.tcl constraints/flow.sdc
COMPACT_FINAL_INPUTS = $(COMPACT_STAMPS)/limits.hash

COMPACT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) \
	WORK_HOME=$(COMPACT_WORK) \
	FLOW_VARIANT=compact \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(COMPACT_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(COMPACT_NETLIST) \
	-o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc

$(COMPACT_STAMPS)/floorplan.hash: $(COMPACT_NETLIST) stamp-always
	@mkdir -p $(COMPACT_STAMPS)
	$(call write_stamp,$(COMPACT_FLOORPLAN_INPUTS),$(PDK_ROOT) $(FLOW_HOME))

$(COMPACT_STAMPS)/place.hash: $(COMPACT_STAMPS)/floorplan.hash stamp-always
	@mkdir -p $(COMPACT_STAMPS)
	$(call write_stamp,$(COMPACT_PLACE_INPUTS),$(COMPACT_ORFS))

$(COMPACT_STAMPS)/cts.hash: $(COMPACT_STAMPS)/place.hash stamp-always
	@mkdir -p $(COMPACT_STAMPS)
	$(call write_stamp,$(COMPACT_CTS_INPUTS),$(COMPACT_ORFS))

$(COMPACT_STAMPS)/grt.hash: $(COMPACT_STAMPS)/cts.hash stamp-always
	@mkdir -p $(COMPACT_STAMPS)
	$(call write_stamp,$(COMPACT_GRT_INPUTS),$(COMPACT_ORFS))

$(COMPACT_STAMPS)/route.hash: $(COMPACT_STAMPS)/grt.hash stamp-always
	@mkdir -p $(COMPACT_STAMPS)
	$(call write_stamp,$(COMPACT_ROUTE_INPUTS),$(COMPACT_ORFS))

$(COMPACT_STAMPS)/limits.hash: $(COMPACT_STAMPS)/route.hash stamp-always
	@mkdir -p $(COMPACT_STAMPS)
	$(call write_stamp,$(COMPACT_LIMITS_INPUTS),$(LAYPNR) $(COMPACT_LIMIT_MARGIN))

$(COMPACT_STAMPS)/final.hash: $(COMPACT_STAMPS)/limits.hash stamp-always
	@mkdir -p $(COMPACT_STAMPS)
	$(call write_stamp,$(COMPACT_FINAL_INPUTS),$(COMPACT_ORFS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

COMPACT_FLOORPLAN_DONE = $(COMPACT_BUILD)/floorplan.done
COMPACT_PLACE_DONE     = $(COMPACT_BUILD)/place.done
COMPACT_CTS_DONE       = $(COMPACT_BUILD)/cts.done
COMPACT_GRT_DONE       = $(COMPACT_BUILD)/grt.done
COMPACT_ROUTE_DONE     = $(COMPACT_BUILD)/route.done
COMPACT_LIMITS_DONE    = $(COMPACT_BUILD)/limits.done
COMPACT_FINAL_DONE     = $(COMPACT_BUILD)/final.done

$(COMPACT_FLOORPLAN_DONE): $(COMPACT_STAMPS)/floorplan.hash
	rm -f $(COMPACT_PLACE_DONE) $(COMPACT_RESULTS)/*.odb $(COMPACT_RESULTS)/*.sdc
	mkdir -p $(COMPACT_RESULTS) $(COMPACT_LOGS)
	cp $(COMPACT_NETLIST) $(COMPACT_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/flow.sdc" > $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/2_floorplan.odb
	@grep -h "^outline:\|^macro " $(COMPACT_LOGS)/2_1_floorplan.log $(COMPACT_LOGS)/2_2_floorplan_macro.log
	touch $@

$(COMPACT_PLACE_DONE): $(COMPACT_STAMPS)/place.hash $(COMPACT_FLOORPLAN_DONE)
	rm -f $(COMPACT_CTS_DONE) $(COMPACT_RESULTS)/3_*.odb
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/3_5_place_dp.odb
	@grep -h "GPL-1019\|GPL-1018\|^scan:\|^spares:\|Instance count\|displacement" $(COMPACT_LOGS)/3_*.log
	touch $@

$(COMPACT_CTS_DONE): $(COMPACT_STAMPS)/cts.hash $(COMPACT_PLACE_DONE)
	rm -f $(COMPACT_GRT_DONE) $(COMPACT_RESULTS)/4_*.odb $(COMPACT_RESULTS)/4_*.sdc
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/4_cts.odb
	@grep -h "^outputs:\|^clock\|^worst slack\|^tns\|Elapsed time" $(COMPACT_LOGS)/4_1_cts.log
	touch $@

# Global routing, with limit repair on its parasitics at the end, must end
# without overflow before the detailed router starts
$(COMPACT_GRT_DONE): $(COMPACT_STAMPS)/grt.hash $(COMPACT_CTS_DONE)
	rm -f $(COMPACT_ROUTE_DONE) $(COMPACT_RESULTS)/5_*.odb $(COMPACT_RESULTS)/5_*.sdc $(COMPACT_RESULTS)/6_*
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/5_1_grt.odb
	@grep -h "^antennas:\|overflow\|^limits: \(before\|after\)\|^worst slack\|^tns\|Elapsed time" $(COMPACT_LOGS)/5_1_grt.log
	@if grep -qi "total overflow *[1-9]\|GRT-0116\|GRT-0118" $(COMPACT_LOGS)/5_1_grt.log; then \
		echo "route: global routing overflows, detailed routing not started" >&2; exit 1; fi
	touch $@

$(COMPACT_ROUTE_DONE): $(COMPACT_STAMPS)/route.hash $(COMPACT_GRT_DONE)
	rm -f $(COMPACT_LIMITS_DONE) $(COMPACT_RESULTS)/5_2_*.odb $(COMPACT_RESULTS)/5_3_*.odb $(COMPACT_RESULTS)/5_route.* \
		$(COMPACT_RESULTS)/6_*
	$(COMPACT_ORFS) $(COMPACT_RESULTS)/5_route.odb $(COMPACT_RESULTS)/5_route.sdc
	@grep -h "violations\|antenna\|Elapsed time" $(COMPACT_LOGS)/5_2_route.log | tail -8
	touch $@

# Limits left over after detailed routing are repaired on the routed
# database, which then stands for the flow's fill stage. laypnr's own limit
# repair after routing stops on this design (README.rst, section 3), so the
# stage sizes drivers with OpenROAD's commands in laypnr.
COMPACT_LIMIT_MARGIN = 15
COMPACT_LIMIT_DIR    = $(COMPACT_BUILD)/limits

$(COMPACT_LIMITS_DONE): $(COMPACT_STAMPS)/limits.hash $(COMPACT_ROUTE_DONE)
	rm -f $(COMPACT_FINAL_DONE) $(COMPACT_RESULTS)/6_*
	mkdir -p $(COMPACT_LIMIT_DIR)
	LIMIT_START=$(COMPACT_RESULTS)/5_route.odb LIMIT_SDC=$(COMPACT_RESULTS)/5_route.sdc \
		LIMIT_RESULT=$(COMPACT_RESULTS)/6_1_fill.odb LIMIT_DIR=$(COMPACT_LIMIT_DIR) \
		LIMIT_MARGIN=$(COMPACT_LIMIT_MARGIN) PROJECT_ROOT=$(CURDIR) \
		$(LAYPNR) -exit -no_init -threads $(COMPACT_THREADS) flow/compact/routed_limits.tcl \
		> $(COMPACT_LIMIT_DIR)/limits.log 2>&1 || (grep "^limits: \|ERROR" $(COMPACT_LIMIT_DIR)/limits.log; exit 1)
	cp $(COMPACT_RESULTS)/5_route.sdc $(COMPACT_RESULTS)/6_1_fill.sdc
	@grep "^limits: " $(COMPACT_LIMIT_DIR)/limits.log
	touch $@

# The flow's final report and GDS merge run on the repaired database
$(COMPACT_FINAL_DONE): $(COMPACT_STAMPS)/final.hash $(COMPACT_LIMITS_DONE)
	rm -f $(COMPACT_RESULTS)/6_final.* $(COMPACT_RESULTS)/6_1_merged.gds
	$(COMPACT_ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(COMPACT_RESULTS)/6_final.def -a -s $(COMPACT_RESULTS)/6_final.gds
	touch $@

# The placed database goes out as DEF and netlist, which the checks, the
# equivalence run and the early sign-off read
$(COMPACT_BUILD)/placed.def: $(COMPACT_PLACE_DONE)
	LAYOUT_DB=$(COMPACT_RESULTS)/3_5_place_dp.odb LAYOUT_DEF=$@ LAYOUT_VERILOG=$(COMPACT_BUILD)/placed.v \
		$(LAYPNR) -exit -no_init -threads $(COMPACT_THREADS) flow/write_def.tcl > $(COMPACT_BUILD)/write_def.log 2>&1 \
		|| (tail -20 $(COMPACT_BUILD)/write_def.log; exit 1)

$(COMPACT_BUILD)/placed.v: $(COMPACT_BUILD)/placed.def

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: compact-equivalence compact-equivalence-final

compact-equivalence: $(COMPACT_BUILD)/placed.def
	tools/equivalence.sh $(COMPACT_BUILD)/placed.v $(ECO_SYNTH_DIR)/stages $(COMPACT_BUILD)/equivalence $(ECO_RTL)

compact-equivalence-final: $(COMPACT_FINAL_DONE)
	tools/equivalence.sh $(COMPACT_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/stages $(COMPACT_BUILD)/equivalence_final $(ECO_RTL)
