# ============================================================================
# Makefile : synthesis, layout to global placement, checks and CI
# ============================================================================

BUILD ?= build

include tools/flow.mk

.PHONY: synth floorplan pdn place-global placed ci signoff check-floorplan early images equivalence

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

floorplan: layout-2_1_floorplan layout-2_2_floorplan_macro

pdn: layout-2_4_floorplan_pdn

place-global: layout-3_3_place_gp

placed: $(BUILD)/flow/placed.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/flow/placed.def
	FLOORPLAN_DEF=$< FLOORPLAN_CONFIG=flow/config.mk \
		openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl

early: $(BUILD)/flow/placed.def
	signoff run signoff/rochefort.toml --early $<

images: $(BUILD)/flow/placed.def
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$< IMAGE_DIR=$(BUILD)/flow \
		openroad -exit -no_splash scripts/layout_images.tcl

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

ci:
	signoff run signoff/rochefort.toml --only lock,design,bench,mutants
	$(MAKE) placed
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	$(MAKE) early

# Clock tree, routing and the final views are not written yet, so a full
# sign-off cannot run
signoff:
	@echo "signoff: the flow stops after global placement; clock tree and routing are not in place yet" >&2
	@exit 1
