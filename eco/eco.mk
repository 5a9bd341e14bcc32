# ============================================================================
# eco.mk : ECO 1 patched sources, layout views and sign-off
# ============================================================================

ECO_BUILD = $(BUILD)/eco1
ECO_STAMPS = $(ECO_BUILD)/stamps

ECO_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_SOURCES))

ECO_SYNTH_DIR     = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/rochefort_chip.v
ECO_LAYOUT        = $(ECO_BUILD)/layout
ECO_EDITS         = $(ECO_LAYOUT)/edits.tcl
ECO_ORFS_RESULTS  = $(ORFS_WORK)/results/ihp-sg13g2/rochefort/eco1

.PHONY: eco-sources eco-synth eco-layout eco-signoff

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# Each folder is patched in a scratch copy and then synchronized by content,
# so files that the patch leaves alone keep their dates.
define eco_copy
	rm -rf $(ECO_BUILD)/scratch/$(1)
	mkdir -p $(ECO_BUILD)/scratch $(ECO_BUILD)/$(1)
	cp -r $(1) $(ECO_BUILD)/scratch/$(1)
	patch -p1 -s -d $(ECO_BUILD)/scratch --no-backup-if-mismatch < eco/$(1).patch
	rsync -rc --delete $(ECO_BUILD)/scratch/$(1)/ $(ECO_BUILD)/$(1)/
	rm -rf $(ECO_BUILD)/scratch/$(1)
endef

$(ECO_STAMPS)/rtl.hash: stamp-always
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(RTL_SOURCES) eco/rtl.patch,$(RTL_SOURCES))

$(ECO_BUILD)/rtl.done: $(ECO_STAMPS)/rtl.hash
	$(call eco_copy,rtl)
	touch $@

$(ECO_RTL): $(ECO_BUILD)/rtl.done

$(ECO_STAMPS)/tb.hash: stamp-always
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(wildcard tb/*.sv) eco/tb.patch,tb)

$(ECO_BUILD)/tb.done: $(ECO_STAMPS)/tb.hash
	$(call eco_copy,tb)
	touch $@

$(ECO_STAMPS)/model.hash: stamp-always
	@mkdir -p $(ECO_STAMPS)
	$(call write_stamp,$(wildcard model/*.py) eco/model.patch,model)

$(ECO_BUILD)/model.done: $(ECO_STAMPS)/model.hash
	$(call eco_copy,model)
	touch $@

eco-sources: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done $(ECO_BUILD)/model.done

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

eco-layout: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.done
	cp $(ECO_ORFS_RESULTS)/6_final.def $@

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.def scripts/write_odb.tcl
	LAYOUT_DEF=$< LAYOUT_ODB=$@ openroad -exit -no_splash -threads $(THREADS) scripts/write_odb.tcl \
		> $(ECO_LAYOUT)/write_odb.log 2>&1 || (tail -20 $(ECO_LAYOUT)/write_odb.log; exit 1)

# Seal ring and fill as in the release
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.done scripts/fill/fill.py
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(ECO_ORFS_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$(ECO_ORFS_RESULTS)/6_final.gds -rd output=$(ECO_LAYOUT)/sealed.gds > $(ECO_LAYOUT)/sealring.log 2>&1
	rm -f $(ECO_LAYOUT)/top_filled.gds $(ECO_LAYOUT)/filled.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(ECO_LAYOUT)/top_filled.gds \
		-rd no_activ -rd no_metal $(ECO_LAYOUT)/sealed.gds > $(ECO_LAYOUT)/filler.log 2>&1
	@if grep -q "ERROR" $(ECO_LAYOUT)/filler.log || [ ! -s $(ECO_LAYOUT)/top_filled.gds ]; then cat $(ECO_LAYOUT)/filler.log; exit 1; fi
	$(FILL_PYTHON) scripts/fill/fill.py --input $(ECO_LAYOUT)/top_filled.gds --output $(ECO_LAYOUT)/filled.gds \
		--threads $(THREADS) --report $(ECO_LAYOUT)/fill_windows.txt > $(ECO_LAYOUT)/fill.log 2>&1 \
		|| (tail -20 $(ECO_LAYOUT)/fill.log; exit 1)
	mv $(ECO_LAYOUT)/filled.gds $@

$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def scripts/final_image.tcl
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(ECO_LAYOUT)/final.def IMAGE=$@ \
		openroad -exit -no_splash scripts/final_image.tcl > $(ECO_LAYOUT)/final_image.log 2>&1

# ----------------------------------------------------------------------------
# Frozen table and sign-off
# ----------------------------------------------------------------------------

ECO_HOLD_LOGS = $(ECO_LAYOUT)/hold_func.log $(ECO_LAYOUT)/hold_scan_shift.log $(ECO_LAYOUT)/hold_scan_capture.log

# Sign-off compares the committed table with this one
$(ECO_LAYOUT)/frozen.toml: $(ECO_LAYOUT)/eco.done eco/frozen.py
	python3 eco/frozen.py --report $(ECO_LAYOUT)/eco.txt --hold $(ECO_HOLD_LOGS) --output $@

.PHONY: eco-frozen eco-frozen-update

eco-frozen: $(ECO_LAYOUT)/frozen.toml

eco-frozen-update: $(ECO_LAYOUT)/frozen.toml
	cp $< signoff/rochefort-eco1.frozen.toml

# ----------------------------------------------------------------------------
# Hand-off views and own checks of the ECO layout
# ----------------------------------------------------------------------------

# The release's rules, pointed at the ECO's RTL, netlist and layout
ECO_CHECK_VARIABLES = FINAL_NETLIST=$(ECO_ORFS_RESULTS)/6_final.v FOUR_STATE_DIR=$(ECO_BUILD)/four_state \
	SCAN_DIR=$(ECO_BUILD)/scan FOUR_STATE_RTL="$(ECO_RTL)" VIEWS=$(ECO_BUILD)/views VIEWS_LAYOUT=$(ECO_LAYOUT) \
	LAYOUT_REPORTS=$(ECO_LAYOUT)/reports FIGURES_DEF=$(ECO_LAYOUT)/final.def FIGURES_SYNTH=$(ECO_SYNTH_NETLIST)

.PHONY: eco-views eco-checks eco-floorplan eco-em

eco-views: eco-layout
	$(MAKE) --no-print-directory views $(ECO_CHECK_VARIABLES)

eco-floorplan: $(ECO_LAYOUT)/final.def
	FLOORPLAN_STAGE=routed FLOORPLAN_DEF=$(ECO_LAYOUT)/final.def FLOORPLAN_CONFIG=flow/config.mk \
		openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# Reads the segment currents of the ECO sign-off run's IR check
eco-em:
	mkdir -p $(ECO_BUILD)/em
	openroad -python -exit scripts/em/check_em.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--odb $(ECO_LAYOUT)/final.odb --ir $(BUILD)/signoff/rochefort-eco1/ir > $(ECO_BUILD)/em/em.log 2>&1 \
		|| (sed -n '/^limits/,$$p' $(ECO_BUILD)/em/em.log; exit 1)
	sed -n '/^net /,$$p' $(ECO_BUILD)/em/em.log

eco-checks: eco-views
	status=0; \
	$(MAKE) -k --no-print-directory four_state four_state_fault four_state_final four_state_final_fault \
		scan_shift_final scan_shift_final_fault check-views layout-figures $(ECO_CHECK_VARIABLES) || status=1; \
	$(MAKE) -k --no-print-directory eco-floorplan eco-floorplan-fault eco-em eco-clip-counts eco-clip-counts-fault \
		eco-equivalence eco-equivalence-fault || status=1; \
	exit $$status

# make views builds the ECO's views too, except in the sub-make above
ifeq ($(VIEWS),$(BUILD)/views)
views: eco-views
endif

# The routed check must fail on a copy with one chain link cut
.PHONY: eco-floorplan-fault

eco-floorplan-fault: $(ECO_LAYOUT)/final.def
	python3 scripts/floorplan_fault.py cut $< $(ECO_LAYOUT)/floorplan_fault.def
	! FLOORPLAN_STAGE=routed FLOORPLAN_DEF=$(ECO_LAYOUT)/floorplan_fault.def FLOORPLAN_CONFIG=flow/config.mk \
		openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(ECO_LAYOUT)/floorplan_fault.log 2>&1
	grep "does not reach scan_out" $(ECO_LAYOUT)/floorplan_fault.log
	rm -f $(ECO_LAYOUT)/floorplan_fault.def
