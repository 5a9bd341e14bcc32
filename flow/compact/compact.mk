# ============================================================================
# compact.mk : compact derivative views, checks and sign-off
# ============================================================================

COMPACT_LAYOUT = $(COMPACT_BUILD)/layout

.PHONY: compact-placed compact-layout compact-checks compact-ci compact-signoff

compact-placed: $(COMPACT_BUILD)/placed.def

# Global routing alone, to judge a layout before detailed routing
.PHONY: compact-grt

compact-grt: $(COMPACT_GRT_DONE)

compact-layout: $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.odb $(COMPACT_LAYOUT)/final.gds \
	$(COMPACT_LAYOUT)/final.png

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

$(COMPACT_LAYOUT)/final.def: $(COMPACT_FINAL_DONE)
	mkdir -p $(COMPACT_LAYOUT)
	cp $(COMPACT_RESULTS)/6_final.def $@

$(COMPACT_LAYOUT)/final.odb: $(COMPACT_LAYOUT)/final.def scripts/write_odb.tcl
	LAYOUT_DEF=$< LAYOUT_ODB=$@ openroad -exit -no_splash -threads $(COMPACT_THREADS) scripts/write_odb.tcl \
		> $(COMPACT_LAYOUT)/write_odb.log 2>&1 || (tail -20 $(COMPACT_LAYOUT)/write_odb.log; exit 1)

# Seal ring and fill as in the release, with the denser GatPoly fill, since
# the smaller die's cells alone leave the global GatPoly density under 15%
$(COMPACT_LAYOUT)/final.gds: $(COMPACT_FINAL_DONE) scripts/fill/fill.py
	mkdir -p $(COMPACT_LAYOUT)
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(COMPACT_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$(COMPACT_RESULTS)/6_final.gds -rd output=$(COMPACT_LAYOUT)/sealed.gds > $(COMPACT_LAYOUT)/sealring.log 2>&1
	rm -f $(COMPACT_LAYOUT)/top_filled.gds $(COMPACT_LAYOUT)/filled.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(COMPACT_LAYOUT)/top_filled.gds \
		-rd no_activ -rd no_metal $(COMPACT_LAYOUT)/sealed.gds > $(COMPACT_LAYOUT)/filler.log 2>&1
	@if grep -q "ERROR" $(COMPACT_LAYOUT)/filler.log || [ ! -s $(COMPACT_LAYOUT)/top_filled.gds ]; then \
		cat $(COMPACT_LAYOUT)/filler.log; exit 1; fi
	$(FILL_PYTHON) scripts/fill/fill.py --input $(COMPACT_LAYOUT)/top_filled.gds --output $(COMPACT_LAYOUT)/filled.gds \
		--dense-poly --threads $(COMPACT_THREADS) --report $(COMPACT_LAYOUT)/fill_windows.txt > $(COMPACT_LAYOUT)/fill.log 2>&1 \
		|| (tail -20 $(COMPACT_LAYOUT)/fill.log; exit 1)
	mv $(COMPACT_LAYOUT)/filled.gds $@

$(COMPACT_LAYOUT)/final.png: $(COMPACT_LAYOUT)/final.def scripts/final_image.tcl
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(COMPACT_LAYOUT)/final.def IMAGE=$@ \
		openroad -exit -no_splash scripts/final_image.tcl > $(COMPACT_LAYOUT)/final_image.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan and constraint checks
# ----------------------------------------------------------------------------

# The derivative's settings follow the release's, so both files are read
COMPACT_FLOORPLAN = FLOORPLAN_CONFIG="flow/config.mk $(COMPACT_CONFIG)" FLOORPLAN_SPARES=1 \
	openroad -exit -no_splash -threads $(COMPACT_THREADS) scripts/check_floorplan.tcl

.PHONY: compact-check-floorplan compact-check-floorplan-routed compact-check-constraints

compact-check-floorplan: $(COMPACT_BUILD)/placed.def
	FLOORPLAN_DEF=$< $(COMPACT_FLOORPLAN)

compact-check-floorplan-routed: $(COMPACT_LAYOUT)/final.def
	FLOORPLAN_STAGE=routed FLOORPLAN_DEF=$< $(COMPACT_FLOORPLAN)

compact-check-constraints: $(COMPACT_BUILD)/placed.def
	for mode in func scan_shift scan_capture; do \
		FLOORPLAN_DEF=$< CHECK_SDC=constraints/$$mode.sdc \
			openroad -exit -no_splash -threads $(COMPACT_THREADS) scripts/check_constraints.tcl || exit 1; \
	done

.PHONY: compact-early

compact-early: $(COMPACT_BUILD)/placed.def
	signoff run signoff/rochefort-compact.toml --early $< --out $(BUILD)/signoff/compact-early

# The routed check must fail on a copy in which one spare gate drives logic
.PHONY: compact-check-floorplan-fault

compact-check-floorplan-fault: $(COMPACT_LAYOUT)/final.def
	python3 scripts/floorplan_fault.py spare $< $(COMPACT_LAYOUT)/floorplan_fault.def
	! FLOORPLAN_STAGE=routed FLOORPLAN_DEF=$(COMPACT_LAYOUT)/floorplan_fault.def $(COMPACT_FLOORPLAN) \
		> $(COMPACT_LAYOUT)/floorplan_fault.log 2>&1
	grep "FAIL spare_.* drives " $(COMPACT_LAYOUT)/floorplan_fault.log
	rm -f $(COMPACT_LAYOUT)/floorplan_fault.def

# ----------------------------------------------------------------------------
# Hand-off views and own checks of the routed layout
# ----------------------------------------------------------------------------

# The release's rules, pointed at the derivative's netlist and layout. The
# RTL is ECO 1's, whose four-state run on the RTL ECO 1's checks make.
COMPACT_CHECK_VARIABLES = FINAL_NETLIST=$(COMPACT_RESULTS)/6_final.v FOUR_STATE_DIR=$(COMPACT_BUILD)/four_state \
	SCAN_DIR=$(COMPACT_BUILD)/scan FOUR_STATE_RTL="$(ECO_RTL)" VIEWS=$(COMPACT_BUILD)/views \
	VIEWS_LAYOUT=$(COMPACT_LAYOUT) LAYOUT_REPORTS=$(COMPACT_LAYOUT)/reports FIGURES_DEF=$(COMPACT_LAYOUT)/final.def \
	FIGURES_SYNTH=$(ECO_SYNTH_NETLIST)

.PHONY: compact-views compact-em

compact-views: compact-layout
	$(MAKE) --no-print-directory views $(COMPACT_CHECK_VARIABLES)

# Reads the segment currents of the derivative's sign-off run's IR check
compact-em:
	mkdir -p $(COMPACT_BUILD)/em
	openroad -python -exit scripts/em/check_em.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--odb $(COMPACT_LAYOUT)/final.odb --ir $(BUILD)/signoff/rochefort-compact/ir > $(COMPACT_BUILD)/em/em.log 2>&1 \
		|| (sed -n '/^limits/,$$p' $(COMPACT_BUILD)/em/em.log; exit 1)
	sed -n '/^net /,$$p' $(COMPACT_BUILD)/em/em.log

compact-checks: compact-views
	status=0; \
	$(MAKE) -k --no-print-directory four_state_final four_state_final_fault scan_shift_final scan_shift_final_fault \
		check-views layout-figures $(COMPACT_CHECK_VARIABLES) || status=1; \
	$(MAKE) -k --no-print-directory compact-check-floorplan-routed compact-check-floorplan-fault compact-em \
		compact-equivalence-final || status=1; \
	exit $$status

# make views builds the derivative's views too, except in the sub-make above
# and where make signoff builds them beside the release's
ifeq ($(VIEWS)$(RELEASE_ONLY),$(BUILD)/views)
views: compact-views
endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

compact-signoff: compact-layout compact-views eco-sources
	status=0; \
	signoff run signoff/rochefort-compact.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rochefort-compact \
		> $(BUILD)/signoff-compact.log 2>&1 || status=1; \
	cat $(BUILD)/signoff-compact.log; \
	$(MAKE) -k --no-print-directory compact-checks || status=1; \
	exit $$status
