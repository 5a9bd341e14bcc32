# ============================================================================
# Makefile : synthesis, layout, checks and CI
# ============================================================================

BUILD  ?= build
LAYOUT  = $(BUILD)/layout

include tools/flow.mk
include scripts/reports/reports.mk
include tools/sim.mk
include scripts/views/views.mk
include eco/eco.mk
include tools/eco.mk
include tools/compact.mk
include flow/compact/compact.mk
include eco/eco2/eco2.mk
include tools/eco2_flow.mk
include tools/eco2.mk
include scripts/reports/soft_reset.mk

.PHONY: synth floorplan placed cts routed layout layout-reports timing ci signoff check-floorplan check-constraints early images equivalence

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/flow/floorplan.done

placed: $(BUILD)/flow/placed.def

cts: $(BUILD)/flow/cts.done

routed: $(BUILD)/flow/route.done

layout: $(LAYOUT)/final.def $(LAYOUT)/final.odb $(LAYOUT)/final.gds $(LAYOUT)/final.png

layout-reports: $(LAYOUT_REPORTS)/timing.txt $(LAYOUT_REPORTS)/clocks.txt $(LAYOUT)/summary.txt

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

$(LAYOUT)/final.def: $(BUILD)/flow/final.done
	mkdir -p $(LAYOUT)
	cp $(ORFS_RESULTS)/6_final.def $@

$(LAYOUT)/final.odb: $(LAYOUT)/final.def scripts/write_odb.tcl
	LAYOUT_DEF=$< LAYOUT_ODB=$@ openroad -exit -no_splash -threads $(THREADS) scripts/write_odb.tcl \
		> $(LAYOUT)/write_odb.log 2>&1 || (tail -20 $(LAYOUT)/write_odb.log; exit 1)

# The kit's seal ring goes around the die and the kit's TopMetal fill inside
# it, both into the design's top cell. Activ, GatPoly and Metal1 to Metal5
# fill comes from our own tiled script, because the kit's runs for far over
# half an hour on this die and leaves core windows under their minimum.
FILL_PYTHON = $(or $(PYTHON_EXE),python3)

$(LAYOUT)/final.gds: $(BUILD)/flow/final.done scripts/fill/fill.py
	mkdir -p $(LAYOUT)
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(ORFS_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$(LAYOUT)/sealed.gds > $(LAYOUT)/sealring.log 2>&1
	rm -f $(LAYOUT)/top_filled.gds $(LAYOUT)/filled.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(LAYOUT)/top_filled.gds \
		-rd no_activ -rd no_metal $(LAYOUT)/sealed.gds > $(LAYOUT)/filler.log 2>&1
	@if grep -q "ERROR" $(LAYOUT)/filler.log || [ ! -s $(LAYOUT)/top_filled.gds ]; then cat $(LAYOUT)/filler.log; exit 1; fi
	$(FILL_PYTHON) scripts/fill/fill.py --input $(LAYOUT)/top_filled.gds --output $(LAYOUT)/filled.gds \
		--threads $(THREADS) --report $(LAYOUT)/fill_windows.txt > $(LAYOUT)/fill.log 2>&1 \
		|| (tail -20 $(LAYOUT)/fill.log; exit 1)
	mv $(LAYOUT)/filled.gds $@

$(LAYOUT)/final.png: $(LAYOUT)/final.def scripts/final_image.tcl
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(LAYOUT)/final.def IMAGE=$@ \
		openroad -exit -no_splash scripts/final_image.tcl > $(LAYOUT)/final_image.log 2>&1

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

CI_STEPS = placed check-floorplan check-constraints scan_shift scan_shift_fault conflict_count conflict_count_fault \
	equivalence early compact-placed compact-check-floorplan compact-check-constraints compact-equivalence \
	compact-early

ci:
	@start=$$(date +%s); \
	signoff run signoff/rochefort.toml --only lock,design,bench,mutants,coverage || exit 1; \
	echo "ci: signoff lock, design, bench, mutants and coverage took $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-sources || exit 1; \
	signoff run signoff/rochefort-eco1.toml --only lock,design --out $(BUILD)/signoff/ci-eco1 || exit 1; \
	echo "ci: ECO 1 signoff lock and design took $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory eco2-sources || exit 1; \
	signoff run signoff/rochefort-eco2.toml --only lock,design --out $(BUILD)/signoff/ci-eco2 || exit 1; \
	echo "ci: ECO 2 signoff lock and design took $$(( $$(date +%s) - start )) s"; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || exit 1; \
		echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# The four layouts come first, in two chains side by side: release 1.0 and
# ECO 1, then the derivative (release 2.0) and ECO 2 on it. A layout beside
# two sign-off runs ran out of the machine's 47 GB (run make-signoff-1). The
# sign-off runs then go in two lanes, each run started only when the other
# lane's run has left its high-memory phase (scripts/signoff_lanes.sh), and
# the own scripts of both pairs follow side by side. The report of the soft
# reset's paths on all four layouts comes last, and the whole fails while it
# fails.
SIGNOFF_LANES = "rochefort rochefort-eco1" "rochefort-compact rochefort-eco2"

signoff:
	$(MAKE) --no-print-directory eco-sources eco-synth eco2-sources eco2-synth
	status=0; \
	$(MAKE) --no-print-directory layout views eco-layout eco-frozen eco-views RELEASE_ONLY=1 \
		> $(BUILD)/make-layouts-release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory compact-layout compact-views eco2-layout eco2-views \
		> $(BUILD)/make-layouts-compact.log 2>&1 & compact=$$!; \
	wait $$release || status=1; \
	wait $$compact || status=1; \
	cat $(BUILD)/make-layouts-release.log $(BUILD)/make-layouts-compact.log; \
	if [ $$status = 0 ]; then \
		SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_lanes.sh $(BUILD) $(SIGNOFF_LANES) || status=1; \
	fi; \
	$(MAKE) -k --no-print-directory release-checks RELEASE_ONLY=1 > $(BUILD)/make-checks-release.log 2>&1 & release=$$!; \
	$(MAKE) -k --no-print-directory compact-checks eco2-checks > $(BUILD)/make-checks-compact.log 2>&1 & compact=$$!; \
	wait $$release || status=1; \
	wait $$compact || status=1; \
	cat $(BUILD)/make-checks-release.log $(BUILD)/make-checks-compact.log; \
	$(MAKE) --no-print-directory soft-reset-paths > $(BUILD)/make-soft-reset.log 2>&1 || status=1; \
	cat $(BUILD)/make-soft-reset.log; \
	exit $$status

.PHONY: release-signoff release-checks

# Release 1.0 and ECO 1 alone, one after the other
release-signoff: layout views eco-sources eco-layout eco-frozen eco-views
	status=0; \
	signoff run signoff/rochefort.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff-release.log 2>&1 || status=1; \
	cat $(BUILD)/signoff-release.log; \
	signoff run signoff/rochefort-eco1.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff-eco1.log 2>&1 || status=1; \
	cat $(BUILD)/signoff-eco1.log; \
	$(MAKE) -k --no-print-directory release-checks || status=1; \
	exit $$status

# Own scripts of release 1.0 and ECO 1, after their sign-off runs
release-checks:
	status=0; \
	$(MAKE) -k --no-print-directory four_state four_state_fault four_state_final four_state_final_fault \
		scan_shift_final scan_shift_final_fault check-floorplan em check-views layout-figures \
		conflict_count conflict_count_fault || status=1; \
	$(MAKE) -k --no-print-directory eco-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Current density of the supply nets
# ----------------------------------------------------------------------------

EM_DIR = $(BUILD)/em

.PHONY: em

# Reads the segment currents that the sign-off run's IR check writes
em:
	mkdir -p $(EM_DIR)
	openroad -python -exit scripts/em/check_em.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--odb $(LAYOUT)/final.odb --ir $(BUILD)/signoff/rochefort/ir > $(EM_DIR)/em.log 2>&1 \
		|| (sed -n '/^limits/,$$p' $(EM_DIR)/em.log; exit 1)
	sed -n '/^net /,$$p' $(EM_DIR)/em.log
