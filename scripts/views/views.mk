# ============================================================================
# views.mk : hand-off views of the routed chip
# ============================================================================

BUILD   ?= build
THREADS ?= 4

VIEWS        = $(BUILD)/views
VIEWS_WORK   = $(VIEWS)/work
VIEWS_LAYOUT = $(BUILD)/layout
VIEWS_DB     = $(VIEWS_LAYOUT)/final.odb

VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   = func scan_shift scan_capture

VIEW_GDS     = $(VIEWS)/rochefort_chip.gds
VIEW_LEF     = $(VIEWS)/rochefort_chip.lef
VIEW_NETLIST = $(VIEWS)/rochefort_chip.v
VIEW_PG      = $(VIEWS)/rochefort_chip_pg.v
VIEW_LIBERTY = $(VIEW_CORNERS:%=$(VIEWS)/rochefort_chip_%.lib)
VIEW_SPEF    = $(VIEW_CORNERS:%=$(VIEWS)/rochefort_chip_%.spef)
VIEW_SDC     = $(VIEW_MODES:%=$(VIEWS)/rochefort_chip_%.sdc)

VIEWS_OPENROAD = openroad -exit -no_splash -threads $(THREADS)

.PHONY: views check-views

views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PG) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

$(VIEW_GDS): $(VIEWS_LAYOUT)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_LEF): $(VIEWS_DB) scripts/views/write_lef.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$< VIEWS_LEF=$@ $(VIEWS_OPENROAD) scripts/views/write_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
		|| (rm -f $@; tail -20 $(VIEWS_WORK)/lef.log; exit 1)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

$(VIEW_NETLIST) $(VIEW_PG) &: $(VIEWS_DB) scripts/views/write_netlist.tcl scripts/views/read_corner.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$< VIEWS_CORNER=slow_1p08V_125C VIEWS_VERILOG=$(VIEW_NETLIST) VIEWS_VERILOG_PG=$(VIEW_PG) \
		$(VIEWS_OPENROAD) scripts/views/write_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
		|| (rm -f $(VIEW_NETLIST) $(VIEW_PG); tail -20 $(VIEWS_WORK)/netlist.log; exit 1)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(VIEWS)/rochefort_chip_%.sdc: constraints/%.sdc constraints/scan_common.sdc $(VIEWS_DB) \
		scripts/views/write_sdc.tcl scripts/views/read_corner.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE_SDC=$< VIEWS_SDC=$@ \
		$(VIEWS_OPENROAD) scripts/views/write_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| (rm -f $@; tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)

# A driving cell names one corner's library and would count into every arc
# of the other corners' models
$(VIEWS_WORK)/model.sdc: $(VIEWS)/rochefort_chip_func.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell/d' $< > $@

# ----------------------------------------------------------------------------
# Parasitics and timing models, one corner a session
# ----------------------------------------------------------------------------

$(VIEWS)/rochefort_chip_%.spef: $(VIEWS_DB) scripts/views/write_spef.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$< VIEWS_CORNER=$* VIEWS_SPEF=$@ \
		$(VIEWS_OPENROAD) scripts/views/write_spef.tcl > $(VIEWS_WORK)/spef_$*.log 2>&1 \
		|| (rm -f $@; tail -20 $(VIEWS_WORK)/spef_$*.log; exit 1)

$(VIEWS)/rochefort_chip_%.lib: $(VIEWS)/rochefort_chip_%.spef $(VIEWS_WORK)/model.sdc $(VIEWS_DB) \
		scripts/views/write_liberty.tcl scripts/views/read_corner.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIBERTY=$@ \
		$(VIEWS_OPENROAD) scripts/views/write_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
		|| (rm -f $@; tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Checks, each view read back
# ----------------------------------------------------------------------------

# Tool messages stay in the logs
VIEWS_QUIET = grep -v '^\['

check-views: views
	cmp $(VIEW_GDS) $(VIEWS_LAYOUT)/final.gds
	VIEWS_DEF=$(VIEWS_LAYOUT)/final.def VIEWS_LEF=$(VIEW_LEF) \
		$(VIEWS_OPENROAD) scripts/views/check_lef.tcl > $(VIEWS_WORK)/check_lef.log 2>&1; \
		status=$$?; $(VIEWS_QUIET) $(VIEWS_WORK)/check_lef.log; exit $$status
	python3 scripts/views/check_netlists.py $(VIEW_NETLIST) $(VIEW_PG)
	VIEWS=$(VIEWS) $(VIEWS_OPENROAD) scripts/views/check_liberty.tcl > $(VIEWS_WORK)/check_liberty.log 2>&1; \
		status=$$?; $(VIEWS_QUIET) $(VIEWS_WORK)/check_liberty.log; exit $$status
	for corner in $(VIEW_CORNERS); do \
		VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS)/rochefort_chip_$$corner.spef \
			$(VIEWS_OPENROAD) scripts/views/check_spef.tcl > $(VIEWS_WORK)/check_spef_$$corner.log 2>&1; \
		status=$$?; $(VIEWS_QUIET) $(VIEWS_WORK)/check_spef_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		view=$(VIEWS)/rochefort_chip_$$mode.sdc; \
		if grep -n '^ *source ' $$view; then echo "FAIL $$view sources another file"; exit 1; fi; \
		for sdc in constraints/$$mode.sdc $$view; do \
			VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=slow_1p08V_125C VIEWS_CHECK_SDC=$$sdc \
				VIEWS_SUMMARY=$(VIEWS_WORK)/check_$$(basename $$sdc .sdc).txt \
				$(VIEWS_OPENROAD) scripts/views/check_sdc.tcl > $(VIEWS_WORK)/check_$$(basename $$sdc .sdc).log 2>&1 \
				|| { tail -20 $(VIEWS_WORK)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
		done; \
		diff $(VIEWS_WORK)/check_$$mode.txt $(VIEWS_WORK)/check_rochefort_chip_$$mode.txt \
			|| { echo "FAIL $$view times unlike constraints/$$mode.sdc"; exit 1; }; \
		echo "$$mode: clocks, worst and total slack and check_setup alike for the view and its constraints"; \
	done
	@echo "check-views: pass"
