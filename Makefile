# ============================================================================
# Makefile : synthesis, layout to global placement, checks and CI
# ============================================================================

BUILD ?= build

include tools/flow.mk

.PHONY: synth floorplan placed timing ci signoff check-floorplan check-constraints early images equivalence

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/flow/floorplan.done

placed: $(BUILD)/flow/placed.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

PLACED = FLOORPLAN_DEF=$(BUILD)/flow/placed.def

check-floorplan: $(BUILD)/flow/placed.def
	$(PLACED) FLOORPLAN_CONFIG=flow/config.mk \
		openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# Every mode's constraints on the stitched design
check-constraints: $(BUILD)/flow/placed.def
	for mode in func scan_shift scan_capture; do \
		$(PLACED) CHECK_SDC=constraints/$$mode.sdc \
			openroad -exit -no_splash -threads $(THREADS) scripts/check_constraints.tcl || exit 1; \
	done

timing: $(BUILD)/flow/placed.def
	$(PLACED) TIMING_SDC=constraints/func.sdc TIMING_REPORT=$(BUILD)/flow/timing.rpt \
		openroad -exit -no_splash -threads $(THREADS) scripts/report_timing.tcl

early: $(BUILD)/flow/placed.def
	signoff run signoff/rochefort.toml --early $<

images: $(BUILD)/flow/placed.def
	QT_QPA_PLATFORM=offscreen $(PLACED) IMAGE_DIR=$(BUILD)/flow \
		openroad -exit -no_splash scripts/layout_images.tcl

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

# The bench runs without mutants while the RTL is being finished
CI_STEPS = placed check-floorplan check-constraints equivalence early

ci:
	@start=$$(date +%s); \
	signoff run signoff/rochefort.toml --only lock,design,bench || exit 1; \
	echo "ci: signoff lock,design,bench took $$(( $$(date +%s) - start )) s"; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || exit 1; \
		echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done

# Clock tree, routing and the final views are not written yet, so a full
# sign-off cannot run
signoff:
	@echo "signoff: the flow stops after global placement; clock tree and routing are not in place yet" >&2
	@exit 1
