# ============================================================================
# eco2_flow.mk : ECO 2 synthesis, layout and equivalence tool calls
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the base's script and constraints
# ----------------------------------------------------------------------------


$(ECO2_STAMPS)/synth.hash: $(ECO2_BUILD)/rtl.done stamp-always
	$(call write_stamp,tools/synth.tcl constraints/func.sdc $(ECO2_RTL),$(ECO2_RTL) $(PDK_ROOT))

$(ECO2_SYNTH_NETLIST): $(ECO2_STAMPS)/synth.hash
	mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_TOP=rochefort_chip \
	SYNTH_SOURCES="$(ECO2_RTL)" \
	SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$@.tmp \
	SYNTH_STAGES=$(ECO2_SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(GATESYN) tools/synth.tcl > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1)
	@if cmp -s $@.tmp $@; then rm $@.tmp; touch $@; else mv $@.tmp $@; fi
	@grep -E "^(cells|registers|area|worst slack)" $(ECO2_SYNTH_DIR)/synth.log

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Layout: release 2.0's routed database, rewired onto its spare cells
# ----------------------------------------------------------------------------

ECO2_START    = $(COMPACT_RESULTS)/6_final.odb

ECO2_LAYOUT_INPUTS = $(ECO2_START) eco/eco2/layout.tcl eco/eco2/cone.tcl flow/fastroute.tcl constraints/flow.sdc

$(ECO2_STAMPS)/layout.hash: $(COMPACT_FINAL_DONE) stamp-always
	@mkdir -p $(ECO2_STAMPS)
	$(call write_stamp,$(ECO2_LAYOUT_INPUTS),$(LAYPNR) $(ECO2_THREADS))

ECO2_RUN = ECO2_START=$(ECO2_START) ECO2_SDC=$(COMPACT_RESULTS)/6_final.sdc PROJECT_ROOT=$(CURDIR) \
	$(LAYPNR) -exit -no_init -threads $(ECO2_THREADS) eco/eco2/layout.tcl

# The edit alone, unrouted, for the equivalence runs before any routing
$(ECO2_EDIT)/edited.def: $(ECO2_STAMPS)/layout.hash
	rm -rf $(ECO2_EDIT)
	mkdir -p $(ECO2_EDIT)
	ECO2_DIR=$(ECO2_EDIT) ECO2_EDIT_ONLY=1 $(ECO2_RUN) > $(ECO2_EDIT)/edit.log 2>&1 \
		|| (grep "^eco2: \|ERROR" $(ECO2_EDIT)/edit.log; exit 1)
	@grep "^eco2: flop\|^eco2: spares used\|^eco2: nets touched" $(ECO2_EDIT)/edit.log

$(ECO2_EDIT)/edited.v: $(ECO2_EDIT)/edited.def

# Edit, routing of the touched nets and the new paths' timing, then the
# flow's final report and GDS merge on the result
$(ECO2_LAYOUT)/eco2.done: $(ECO2_STAMPS)/layout.hash
	rm -rf $(ECO2_LAYOUT) $(ECO2_RESULTS)
	mkdir -p $(ECO2_LAYOUT) $(ECO2_RESULTS)
	ECO2_DIR=$(ECO2_LAYOUT) ECO2_RESULT=$(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RUN) > $(ECO2_LAYOUT)/layout.log 2>&1 \
		|| (grep "^eco2: \|ERROR" $(ECO2_LAYOUT)/layout.log; exit 1)
	@grep "^eco2: flop\|^eco2: spares used\|^eco2: nets touched\|^eco2: timing\|^eco2: PASS" $(ECO2_LAYOUT)/layout.log
	cp $(COMPACT_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(COMPACT_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	touch $@

ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) \
	WORK_HOME=$(ECO2_WORK) \
	FLOW_VARIANT=eco2 \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(ECO2_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO2_SYNTH_NETLIST) \
	-o $(ECO2_RESULTS)/1_2_yosys.v -o $(ECO2_RESULTS)/1_2_yosys.sdc

$(ECO2_LAYOUT)/final.done: $(ECO2_LAYOUT)/eco2.done
	rm -f $(ECO2_RESULTS)/6_final.* $(ECO2_RESULTS)/6_1_merged.gds
	$(ECO2_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO2_LAYOUT)/final.log 2>&1 \
		|| (tail -30 $(ECO2_LAYOUT)/final.log; exit 1)
	test -s $(ECO2_RESULTS)/6_final.def -a -s $(ECO2_RESULTS)/6_final.gds
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlists with the patched RTL
# ----------------------------------------------------------------------------

.PHONY: eco2-edit-equivalence eco2-equivalence eco2-equivalence-fault

# The routed netlist ran out of the 600 s budget beside another eqcheck run
# (10 minutes); alone the edited netlist took 7.6 minutes
ECO2_EQUIVALENCE_BUDGET = EQUIVALENCE_BUDGET_S=1800

eco2-edit-equivalence: $(ECO2_EDIT)/edited.v $(ECO2_SYNTH_NETLIST)
	$(ECO2_EQUIVALENCE_BUDGET) tools/equivalence.sh $(ECO2_EDIT)/edited.v $(ECO2_SYNTH_DIR)/stages $(ECO2_BUILD)/equivalence_edit $(ECO2_RTL)

eco2-equivalence: $(ECO2_LAYOUT)/final.done $(ECO2_SYNTH_NETLIST)
	$(ECO2_EQUIVALENCE_BUDGET) tools/equivalence.sh $(ECO2_RESULTS)/6_final.v $(ECO2_SYNTH_DIR)/stages $(ECO2_BUILD)/equivalence $(ECO2_RTL)

# The interrupt term's AND-OR gate of the other kind (OR-AND, same pins) in a
# copy must fail with a difference, exit 1: flag_irq reaches its pad directly
ECO2_EQUIVALENCE_FAULT = $(ECO2_BUILD)/equivalence_fault

eco2-equivalence-fault: $(ECO2_LAYOUT)/final.done $(ECO2_SYNTH_NETLIST) eco/eco2/netlist_fault.py
	mkdir -p $(ECO2_EQUIVALENCE_FAULT)
	python3 eco/eco2/netlist_fault.py --instance $$(awk '$$1 == "irq_n" {print $$2}' $(ECO2_LAYOUT)/spares_used.txt) \
		--cell sg13g2_o21ai_1 $(ECO2_RESULTS)/6_final.v $(ECO2_EQUIVALENCE_FAULT)/netlist.v
	status=0; $(ECO2_EQUIVALENCE_BUDGET) tools/equivalence.sh $(ECO2_EQUIVALENCE_FAULT)/netlist.v $(ECO2_SYNTH_DIR)/stages $(ECO2_EQUIVALENCE_FAULT)/job \
		$(ECO2_RTL) > $(ECO2_EQUIVALENCE_FAULT)/equivalence.log 2>&1 || status=$$?; \
	tail -1 $(ECO2_EQUIVALENCE_FAULT)/equivalence.log; \
	if [ $$status -ne 1 ]; then echo "eco2-equivalence-fault: exit $$status, a difference (1) expected"; exit 1; fi
