# ============================================================================
# reports.mk : layout figures beyond the sign-off command's
# ============================================================================

BUILD          ?= build
THREADS        ?= 4
LAYOUT_REPORTS ?= $(BUILD)/layout/reports

FIGURES_DEF   = $(BUILD)/layout/final.def
FIGURES_SYNTH = $(BUILD)/synth/rochefort_chip.v
FIGURES_RUN   = openroad -exit -no_splash -threads $(THREADS)
FIGURES_READ  = scripts/reports/read_routed.tcl
FIGURES_SDC   = constraints/func.sdc constraints/scan_shift.sdc constraints/scan_capture.sdc \
	constraints/scan_common.sdc

.PHONY: layout-figures

layout-figures: $(LAYOUT_REPORTS)/utilization.txt $(LAYOUT_REPORTS)/clock_sinks.txt \
	$(LAYOUT_REPORTS)/bank_paths.txt

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

$(LAYOUT_REPORTS)/utilization.txt: $(FIGURES_DEF) $(FIGURES_SYNTH) scripts/reports/utilization.tcl
	mkdir -p $(LAYOUT_REPORTS)
	rm -f $@.tmp
	SYNTH_NETLIST=$(FIGURES_SYNTH) LAYOUT_DEF=$(FIGURES_DEF) REPORT=$@.tmp \
		$(FIGURES_RUN) scripts/reports/utilization.tcl > $(LAYOUT_REPORTS)/utilization.log 2>&1 \
		|| (tail -5 $(LAYOUT_REPORTS)/utilization.log; exit 1)
	mv $@.tmp $@
	cat $@

# ----------------------------------------------------------------------------
# Clock sinks, every mode at both corners
# ----------------------------------------------------------------------------

$(LAYOUT_REPORTS)/clock_sinks.txt: $(FIGURES_DEF) scripts/reports/clock_sinks.tcl $(FIGURES_READ) $(FIGURES_SDC)
	mkdir -p $(LAYOUT_REPORTS)
	rm -f $@.tmp
	for mode in func scan_shift scan_capture; do \
		for corner in slow fast; do \
			LAYOUT_DEF=$(FIGURES_DEF) LAYOUT_SDC=constraints/$$mode.sdc LAYOUT_CORNER=$$corner REPORT=$@.tmp \
				$(FIGURES_RUN) scripts/reports/clock_sinks.tcl > $(LAYOUT_REPORTS)/clock_sinks_$${mode}_$$corner.log 2>&1 \
				|| { tail -5 $(LAYOUT_REPORTS)/clock_sinks_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	mv $@.tmp $@
	cat $@

# ----------------------------------------------------------------------------
# Bank read and write paths
# ----------------------------------------------------------------------------

# Setup counts at the slow corner and hold at the fast one; each session
# reports both
$(LAYOUT_REPORTS)/bank_paths.txt: $(FIGURES_DEF) scripts/reports/bank_paths.tcl $(FIGURES_READ) constraints/func.sdc
	mkdir -p $(LAYOUT_REPORTS)
	rm -f $@.tmp
	for corner in slow fast; do \
		LAYOUT_DEF=$(FIGURES_DEF) LAYOUT_SDC=constraints/func.sdc LAYOUT_CORNER=$$corner REPORT=$@.tmp \
			$(FIGURES_RUN) scripts/reports/bank_paths.tcl > $(LAYOUT_REPORTS)/bank_paths_$$corner.log 2>&1 \
			|| { tail -5 $(LAYOUT_REPORTS)/bank_paths_$$corner.log; exit 1; }; \
	done
	mv $@.tmp $@
	cat $@
