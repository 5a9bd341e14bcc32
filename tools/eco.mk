# ============================================================================
# eco.mk : ECO 1 synthesis, layout, equivalence and simulation tool calls
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the base's script and constraints
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/synth.hash: $(ECO_BUILD)/rtl.done stamp-always
	$(call write_stamp,tools/synth.tcl constraints/func.sdc $(ECO_RTL),$(ECO_RTL) $(PDK_ROOT))

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth.hash
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=rochefort_chip \
	SYNTH_SOURCES="$(ECO_RTL)" \
	SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$@.tmp \
	SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@if cmp -s $@.tmp $@; then rm $@.tmp; touch $@; else mv $@.tmp $@; fi
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout: the release's routed database, changed by script
# ----------------------------------------------------------------------------

ECO_START = $(ORFS_RESULTS)/6_final.odb

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

$(ECO_EDITS): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) eco/cones.py
	mkdir -p $(ECO_LAYOUT)
	python3 eco/cones.py --base $(SYNTH_NETLIST) --eco $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
		--output $(ECO_LAYOUT)/cones.json --tcl $@.tmp > $(ECO_LAYOUT)/cones.log || (cat $(ECO_LAYOUT)/cones.log; exit 1)
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
	@grep -v "^cones:   " $(ECO_LAYOUT)/cones.log

$(ECO_STAMPS)/layout.hash: $(ECO_EDITS) $(FINAL_DONE) stamp-always
	$(call write_stamp,$(ECO_START) $(ECO_EDITS) eco/layout.tcl eco/apply.tcl eco/fill_cells.tcl eco/hold.tcl \
		flow/fastroute.tcl constraints/func.sdc constraints/scan_shift.sdc constraints/scan_capture.sdc,$(THREADS))

ECO_RUN = ECO_EDITS=$(ECO_EDITS) ECO_DIR=$(ECO_LAYOUT) PROJECT_ROOT=$(CURDIR) \
	$(LAYPNR) -exit -no_init -threads $(THREADS)

# Cells, connections, placement and routing, then hold repair of the new
# paths in each mode
$(ECO_LAYOUT)/eco.done: $(ECO_STAMPS)/layout.hash
	rm -f $(ECO_LAYOUT)/*.odb $(ECO_ORFS_RESULTS)/*
	ECO_START=$(ECO_START) ECO_REPORT=$(ECO_LAYOUT)/eco.txt ECO_RESULT=$(ECO_LAYOUT)/routed.odb \
		$(ECO_RUN) eco/layout.tcl > $(ECO_LAYOUT)/layout.log 2>&1 || (tail -30 $(ECO_LAYOUT)/layout.log; exit 1)
	@grep "^eco: " $(ECO_LAYOUT)/layout.log | grep -v "^eco: split\|^eco: clock leaf"
	input=$(ECO_LAYOUT)/routed.odb; \
	for mode in func scan_shift scan_capture; do \
		ECO_INPUT=$$input ECO_SDC=constraints/$$mode.sdc ECO_RESULT=$(ECO_LAYOUT)/hold_$$mode.odb \
			$(ECO_RUN) eco/hold.tcl > $(ECO_LAYOUT)/hold_$$mode.log 2>&1 || (tail -30 $(ECO_LAYOUT)/hold_$$mode.log; exit 1); \
		grep "^hold: [0-9]" $(ECO_LAYOUT)/hold_$$mode.log; \
		input=$(ECO_LAYOUT)/hold_$$mode.odb; \
	done
	mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO_LAYOUT)/hold_scan_capture.odb $(ECO_ORFS_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	touch $@

# The flow's final stage extracts, reports and streams the ECO database as
# it does the release's
ECO_ORFS = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco1,$(subst $(CURDIR)/$(SYNTH_NETLIST),$(CURDIR)/$(ECO_SYNTH_NETLIST),$(ORFS)))

$(ECO_LAYOUT)/final.done: $(ECO_LAYOUT)/eco.done
	rm -f $(ECO_ORFS_RESULTS)/6_final.* $(ECO_ORFS_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LAYOUT)/final.log 2>&1 || (tail -30 $(ECO_LAYOUT)/final.log; exit 1)
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the ECO's routed netlist with the patched RTL
# ----------------------------------------------------------------------------

.PHONY: eco-equivalence eco-equivalence-fault

eco-equivalence: $(ECO_LAYOUT)/final.done
	tools/equivalence.sh $(ECO_ORFS_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/stages $(ECO_BUILD)/equivalence $(ECO_RTL)

# A copy with the lowest bit of CLIP_PEAK_POINTS tied low must fail. eqcheck
# answers such faults with no answer (exit 2), not a difference (exit 1),
# because it finds no trace from the register through the SPI read to a pin
ECO_EQUIVALENCE_FAULT = $(ECO_BUILD)/equivalence_fault

eco-equivalence-fault: $(ECO_LAYOUT)/final.done eco/netlist_fault.py
	mkdir -p $(ECO_EQUIVALENCE_FAULT)
	python3 eco/netlist_fault.py --register 'u_core.u_ctl.u_counters.peak_points[0]' \
		$(ECO_ORFS_RESULTS)/6_final.v $(ECO_EQUIVALENCE_FAULT)/netlist.v
	if tools/equivalence.sh $(ECO_EQUIVALENCE_FAULT)/netlist.v $(ECO_SYNTH_DIR)/stages $(ECO_EQUIVALENCE_FAULT)/job \
		$(ECO_RTL) > $(ECO_EQUIVALENCE_FAULT)/equivalence.log 2>&1; then \
		tail -3 $(ECO_EQUIVALENCE_FAULT)/equivalence.log; exit 1; fi
	grep "^equivalence: FAILED" $(ECO_EQUIVALENCE_FAULT)/equivalence.log

# ----------------------------------------------------------------------------
# Clip counts: unit bench of the patched clip unit and counters
# ----------------------------------------------------------------------------

CLIP_COUNTS         = $(ECO_BUILD)/clip_counts
CLIP_COUNTS_SOURCES = clip_unit.v clip_lane.v clip_rsqrt_rom.v clip_taper_rom.v ctl_counters.v lib_clock_gate.v
CLIP_COUNTS_KIT     = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
CLIP_COUNTS_LANES   = 1 2
CLIP_COUNTS_VECTORS = $(foreach lanes,$(CLIP_COUNTS_LANES),$(CLIP_COUNTS)/lanes$(lanes)/vectors.txt)

# $(1): folder of the RTL, $(2): lane count
clip_counts_sim = poppy sim --threads 4 --top clip_counts_tb -G LANES=$(2) $(CLIP_COUNTS_KIT) \
                  $(addprefix $(1)/,$(CLIP_COUNTS_SOURCES)) eco/clip_counts_tb.sv \
                  +vectors=$(CLIP_COUNTS)/lanes$(2)/vectors.txt

.PHONY: eco-clip-counts eco-clip-counts-fault

$(CLIP_COUNTS_VECTORS): $(CLIP_COUNTS)/lanes%/vectors.txt: eco/clip_counts.py $(ECO_BUILD)/model.done
	mkdir -p $(@D)
	rm -f $@
	python3 eco/clip_counts.py --model $(ECO_BUILD)/model/cfr_model.py --lanes $* --out $(@D) \
		> $(@D)/vectors.log 2>&1 || (cat $(@D)/vectors.log; exit 1)
	@head -1 $(@D)/vectors.log

# $(1): lane count
define clip_counts_run
	$(call clip_counts_sim,$(ECO_BUILD)/rtl,$(1)) > $(CLIP_COUNTS)/lanes$(1)/sim.log 2>&1 \
		|| (tail -20 $(CLIP_COUNTS)/lanes$(1)/sim.log; exit 1)
	grep -q "^CLIP COUNTS PASS" $(CLIP_COUNTS)/lanes$(1)/sim.log
	@grep "^CLIP COUNTS" $(CLIP_COUNTS)/lanes$(1)/sim.log
endef

eco-clip-counts: $(ECO_BUILD)/rtl.done $(CLIP_COUNTS_VECTORS)
	$(call clip_counts_run,1)
	$(call clip_counts_run,2)

# $(1): mutant, $(2): file, $(3): sed edit, $(4): lane count whose run must
# fail, or none if either may catch it. Both lane counts run on each copy. A
# copy that the edit leaves unchanged, or a run that ends without a result,
# stops the target, so neither can pass as a caught fault.
define clip_counts_fault
	rm -rf $(CLIP_COUNTS)/fault/$(1)
	mkdir -p $(CLIP_COUNTS)/fault/$(1)
	cp $(addprefix $(ECO_BUILD)/rtl/,$(CLIP_COUNTS_SOURCES)) $(CLIP_COUNTS)/fault/$(1)
	sed -i '$(3)' $(CLIP_COUNTS)/fault/$(1)/$(2)
	! cmp -s $(ECO_BUILD)/rtl/$(2) $(CLIP_COUNTS)/fault/$(1)/$(2)
	@caught=no; \
	for lanes in $(CLIP_COUNTS_LANES); do \
		log=$(CLIP_COUNTS)/fault/$(1)/lanes$$lanes.log; \
		$(call clip_counts_sim,$(CLIP_COUNTS)/fault/$(1),$$lanes) > $$log 2>&1; \
		status=$$?; \
		result=$$(grep "^CLIP COUNTS" $$log); \
		echo "$(1): $${result:-no result, exit $$status}"; \
		case "$$status $$result" in \
		"0 CLIP COUNTS PASS"*) \
			if [ $$lanes = "$(4)" ]; then echo "$(1): the run with LANES $$lanes must fail"; exit 1; fi ;; \
		[1-9]*" CLIP COUNTS FAIL"*) \
			caught=yes ;; \
		*) \
			tail -20 $$log; exit 1 ;; \
		esac; \
	done; \
	if [ $$caught = no ]; then echo "$(1): no run fails"; exit 1; fi
endef

# Non-strict compares, a load without the last cycle's flags and later passes
# counted lie in the lane and counter logic that the one-lane chip contains,
# so the one-lane run must catch each. second_floor counts lane 0's floor flag
# in place of lane 1's. That adder input exists only with two or more lanes,
# and the one-lane copy is unchanged in effect.
eco-clip-counts-fault: $(ECO_BUILD)/rtl.done $(CLIP_COUNTS_VECTORS)
	$(call clip_counts_fault,peak_equal,clip_lane.v,s/\(above_peak *= magnitude_2\) >/\1 >=/,1)
	$(call clip_counts_fault,floor_equal,clip_lane.v,s/\(below_floor *= magnitude_2\) </\1 <=/,1)
	$(call clip_counts_fault,load_early,ctl_counters.v,s/\(_points *<= \)\(peak\|floor\)_next/\1\2_running/,1)
	$(call clip_counts_fault,any_pass,clip_lane.v,s/valid_2 & first_2 & /valid_2 \& /,1)
	$(call clip_counts_fault,second_floor,ctl_counters.v,s/floor_hits\[lane\]/floor_hits[0]/,none)
