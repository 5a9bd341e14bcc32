# ============================================================================
# eco2.mk : ECO 2 patched sources (release 2.1)
# ============================================================================
# ECO 2 changes ECO 1's sources, so each copy is ECO 1's patched copy with
# this folder's patch on top

ECO2_BUILD  = $(BUILD)/eco2
ECO2_STAMPS = $(ECO2_BUILD)/stamps
ECO2_RTL    = $(patsubst rtl/%,$(ECO2_BUILD)/rtl/%,$(RTL_SOURCES))

ECO2_SYNTH_DIR     = $(ECO2_BUILD)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/rochefort_chip.v

# The layout stage has its own folders and thread count
ECO2_THREADS = 4
ECO2_LAYOUT  = $(ECO2_BUILD)/layout
ECO2_EDIT    = $(ECO2_BUILD)/edit
ECO2_WORK    = $(ECO2_BUILD)/orfs
ECO2_RESULTS = $(ECO2_WORK)/results/ihp-sg13g2/rochefort/eco2

.PHONY: eco2-sources

# $(1): folder
define eco2_copy
	rm -rf $(ECO2_BUILD)/scratch/$(1)
	mkdir -p $(ECO2_BUILD)/scratch $(ECO2_BUILD)/$(1)
	cp -r $(ECO_BUILD)/$(1) $(ECO2_BUILD)/scratch/$(1)
	patch -p1 -s -d $(ECO2_BUILD)/scratch --no-backup-if-mismatch < eco/eco2/$(1).patch
	rsync -rc --delete $(ECO2_BUILD)/scratch/$(1)/ $(ECO2_BUILD)/$(1)/
	rm -rf $(ECO2_BUILD)/scratch/$(1)
endef

$(ECO2_STAMPS)/rtl.hash: $(ECO_BUILD)/rtl.done stamp-always
	@mkdir -p $(ECO2_STAMPS)
	$(call write_stamp,$(ECO_RTL) eco/eco2/rtl.patch,rtl)

$(ECO2_BUILD)/rtl.done: $(ECO2_STAMPS)/rtl.hash
	$(call eco2_copy,rtl)
	touch $@

$(ECO2_RTL): $(ECO2_BUILD)/rtl.done

$(ECO2_STAMPS)/tb.hash: $(ECO_BUILD)/tb.done stamp-always
	@mkdir -p $(ECO2_STAMPS)
	$(call write_stamp,$(wildcard $(ECO_BUILD)/tb/*.sv) eco/eco2/tb.patch,tb)

$(ECO2_BUILD)/tb.done: $(ECO2_STAMPS)/tb.hash
	$(call eco2_copy,tb)
	touch $@

# The reference model computes the datapath and holds no register file, so
# ECO 2's model patch is empty and its model is ECO 1's
$(ECO2_STAMPS)/model.hash: $(ECO_BUILD)/model.done stamp-always
	@mkdir -p $(ECO2_STAMPS)
	$(call write_stamp,$(wildcard $(ECO_BUILD)/model/*.py) eco/eco2/model.patch,model)

$(ECO2_BUILD)/model.done: $(ECO2_STAMPS)/model.hash
	$(call eco2_copy,model)
	touch $@

eco2-sources: $(ECO2_BUILD)/rtl.done $(ECO2_BUILD)/tb.done $(ECO2_BUILD)/model.done

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

.PHONY: eco2-edit eco2-layout eco2-views eco2-checks eco2-signoff

# The edited, unrouted database as the sign-off command reads it
$(ECO2_EDIT)/final.odb: $(ECO2_EDIT)/edited.def scripts/write_odb.tcl
	LAYOUT_DEF=$< LAYOUT_ODB=$@ openroad -exit -no_splash -threads $(ECO2_THREADS) scripts/write_odb.tcl \
		> $(ECO2_EDIT)/write_odb.log 2>&1 || (tail -20 $(ECO2_EDIT)/write_odb.log; exit 1)

eco2-edit: $(ECO2_EDIT)/final.odb

# The sign-off equivalence check on the edited netlist, before any routing:
# the spare flops keep their names and must pair with the RTL's registers
.PHONY: eco2-edit-signoff-equivalence

eco2-edit-signoff-equivalence: $(ECO2_EDIT)/final.odb $(ECO2_SYNTH_NETLIST)
	signoff run signoff/rochefort-eco2.toml --only equiv -D layout=$(ECO2_EDIT)/final \
		--out $(BUILD)/signoff/eco2-edit-equiv

eco2-layout: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/final.png \
	$(ECO2_LAYOUT)/spares.png

$(ECO2_LAYOUT)/final.def: $(ECO2_LAYOUT)/final.done
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2_LAYOUT)/final.odb: $(ECO2_LAYOUT)/final.def scripts/write_odb.tcl
	LAYOUT_DEF=$< LAYOUT_ODB=$@ openroad -exit -no_splash -threads $(ECO2_THREADS) scripts/write_odb.tcl \
		> $(ECO2_LAYOUT)/write_odb.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/write_odb.log; exit 1)

# Seal ring and fill with the derivative's settings, generated after the change
$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.done scripts/fill/fill.py
	die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(ECO2_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
		-rd input=$(ECO2_RESULTS)/6_final.gds -rd output=$(ECO2_LAYOUT)/sealed.gds > $(ECO2_LAYOUT)/sealring.log 2>&1
	rm -f $(ECO2_LAYOUT)/top_filled.gds $(ECO2_LAYOUT)/filled.gds
	$(KIT_KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(ECO2_LAYOUT)/top_filled.gds \
		-rd no_activ -rd no_metal $(ECO2_LAYOUT)/sealed.gds > $(ECO2_LAYOUT)/filler.log 2>&1
	@if grep -q "ERROR" $(ECO2_LAYOUT)/filler.log || [ ! -s $(ECO2_LAYOUT)/top_filled.gds ]; then \
		cat $(ECO2_LAYOUT)/filler.log; exit 1; fi
	$(FILL_PYTHON) scripts/fill/fill.py --input $(ECO2_LAYOUT)/top_filled.gds --output $(ECO2_LAYOUT)/filled.gds \
		--dense-poly --threads $(ECO2_THREADS) --report $(ECO2_LAYOUT)/fill_windows.txt > $(ECO2_LAYOUT)/fill.log 2>&1 \
		|| (tail -20 $(ECO2_LAYOUT)/fill.log; exit 1)
	mv $(ECO2_LAYOUT)/filled.gds $@

$(ECO2_LAYOUT)/final.png: $(ECO2_LAYOUT)/final.def scripts/final_image.tcl
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(ECO2_LAYOUT)/final.def IMAGE=$@ \
		openroad -exit -no_splash scripts/final_image.tcl > $(ECO2_LAYOUT)/final_image.log 2>&1

# The change's spares and new nets, close up
$(ECO2_LAYOUT)/spares.png: $(ECO2_LAYOUT)/final.def scripts/eco2_image.tcl
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$(ECO2_LAYOUT)/final.def IMAGE=$@ \
		ECO2_SPARES="$$(awk 'NR > 1 {print $$2}' $(ECO2_LAYOUT)/spares_used.txt)" \
		openroad -gui -no_splash scripts/eco2_image.tcl > $(ECO2_LAYOUT)/spares_image.log 2>&1
	test -s $@

# The release's views, pointed at the ECO's RTL, netlist and layout, and the
# list of GDS layers that differ from release 2.0 for the mask order. The
# list is a hand-off view, not a check: the sign-off's frozen check holds the
# base layers in the database, and no check compares the GDS front-end layers.
ECO2_CHECK_VARIABLES = FINAL_NETLIST=$(ECO2_RESULTS)/6_final.v FOUR_STATE_DIR=$(ECO2_BUILD)/four_state \
	SCAN_DIR=$(ECO2_BUILD)/scan FOUR_STATE_RTL="$(ECO2_RTL)" VIEWS=$(ECO2_BUILD)/views \
	VIEWS_LAYOUT=$(ECO2_LAYOUT) LAYOUT_REPORTS=$(ECO2_LAYOUT)/reports FIGURES_DEF=$(ECO2_LAYOUT)/final.def \
	FIGURES_SYNTH=$(ECO2_SYNTH_NETLIST)

ECO2_MASKS = $(ECO2_BUILD)/views/changed_layers.txt

$(ECO2_MASKS): $(COMPACT_LAYOUT)/final.gds $(ECO2_LAYOUT)/final.gds scripts/views/gds_layers_diff.py
	mkdir -p $(@D)
	$(FILL_PYTHON) scripts/views/gds_layers_diff.py --before $(COMPACT_LAYOUT)/final.gds \
		--after $(ECO2_LAYOUT)/final.gds --output $@ > $(ECO2_BUILD)/views/changed_layers.log 2>&1 \
		|| (tail -20 $(ECO2_BUILD)/views/changed_layers.log; exit 1)
	cat $@

eco2-views: eco2-layout $(ECO2_MASKS)
	$(MAKE) --no-print-directory views $(ECO2_CHECK_VARIABLES)

# make views builds ECO 2's views too, except in the sub-make above and
# where make signoff lays out release 1.0 and ECO 1 beside the derivatives
ifeq ($(VIEWS)$(RELEASE_ONLY),$(BUILD)/views)
views: eco2-views
endif

# The derivative's floorplan check on the ECO layout, told which spares the
# change uses; it still fails on any other spare that drives a load or has an
# input off its tie
ECO2_SPARES_USED = $(ECO2_LAYOUT)/spares_used.txt
ECO2_FLOORPLAN = FLOORPLAN_CONFIG="flow/config.mk $(COMPACT_CONFIG)" FLOORPLAN_SPARES=1 FLOORPLAN_STAGE=routed \
	openroad -exit -no_splash -threads $(ECO2_THREADS) scripts/check_floorplan.tcl

.PHONY: eco2-floorplan eco2-floorplan-fault

eco2-floorplan: $(ECO2_LAYOUT)/final.def
	FLOORPLAN_DEF=$< FLOORPLAN_SPARES_USED="$$(awk 'NR > 1 {print $$2}' $(ECO2_SPARES_USED))" $(ECO2_FLOORPLAN)

# Told of every spare the change uses but its first gate, the check must fail
# on that gate's load and inputs
eco2-floorplan-fault: $(ECO2_LAYOUT)/final.def
	gate=$$(awk '$$4 != "flop" && NR > 1 {print $$2; exit}' $(ECO2_SPARES_USED)); \
	! FLOORPLAN_DEF=$< FLOORPLAN_SPARES_USED="$$(awk -v gate=$$gate 'NR > 1 && $$2 != gate {print $$2}' \
		$(ECO2_SPARES_USED))" $(ECO2_FLOORPLAN) > $(ECO2_LAYOUT)/floorplan_fault.log 2>&1 || exit 1; \
	grep "FAIL $$gate/[A-Z0-9]* drives" $(ECO2_LAYOUT)/floorplan_fault.log; \
	grep "FAIL $$gate/[A-Z0-9]* is not on a spare tie cell" $(ECO2_LAYOUT)/floorplan_fault.log

# ----------------------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------------------

.PHONY: eco2-em

# Reads the segment currents of the ECO 2 sign-off run's IR check
eco2-em:
	mkdir -p $(ECO2_BUILD)/em
	openroad -python -exit scripts/em/check_em.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--odb $(ECO2_LAYOUT)/final.odb --ir $(BUILD)/signoff/rochefort-eco2/ir > $(ECO2_BUILD)/em/em.log 2>&1 \
		|| (sed -n '/^limits/,$$p' $(ECO2_BUILD)/em/em.log; exit 1)
	sed -n '/^net /,$$p' $(ECO2_BUILD)/em/em.log

# Slacks from spi_cs_n into the SPI handshake registers through the frame
# registers' clear arcs, at both corners, on the view's parasitics
SPI_FRAME_END = $(ECO2_BUILD)/spi_frame_end
SPI_FRAME_END_RUN = VIEWS_DB=$(ECO2_LAYOUT)/final.odb openroad -exit -no_splash scripts/reports/spi_frame_end.tcl

.PHONY: spi-frame-end spi-frame-end-fault

spi-frame-end: eco2-views
	mkdir -p $(SPI_FRAME_END)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		VIEWS_CORNER=$$corner VIEWS_SPEF=$(BUILD)/eco2/views/rochefort_chip_$$corner.spef \
		FRAME_END_SDC="constraints/func.sdc constraints/spi_frame_end.sdc" \
		FRAME_END_REPORT=$(SPI_FRAME_END)/$$corner.txt $(SPI_FRAME_END_RUN) > $(SPI_FRAME_END)/$$corner.log 2>&1 \
			|| { tail -5 $(SPI_FRAME_END)/$$corner.log; exit 1; }; \
		tail -1 $(SPI_FRAME_END)/$$corner.log; \
	done

# With the sign-off fault's constraints (spi_cs_n 1.2 ns early) the fast
# corner's hold must fail
spi-frame-end-fault: eco2-views
	mkdir -p $(SPI_FRAME_END)/fault/constraints
	cp constraints/func.sdc $(SPI_FRAME_END)/fault/constraints/
	sed '/^--- a/,$$!d' tests/faults/spi_cs_n_early.patch | patch -s -p1 -d $(SPI_FRAME_END)/fault
	! VIEWS_CORNER=fast_1p32V_m40C VIEWS_SPEF=$(BUILD)/eco2/views/rochefort_chip_fast_1p32V_m40C.spef \
		FRAME_END_SDC="$(SPI_FRAME_END)/fault/constraints/func.sdc constraints/spi_frame_end.sdc" \
		FRAME_END_REPORT=$(SPI_FRAME_END)/fault/fast_1p32V_m40C.txt $(SPI_FRAME_END_RUN) \
		> $(SPI_FRAME_END)/fault/fast_1p32V_m40C.log 2>&1
	grep "spi_frame_end: FAIL" $(SPI_FRAME_END)/fault/fast_1p32V_m40C.log
	tail -1 $(SPI_FRAME_END)/fault/fast_1p32V_m40C.txt

eco2-checks: eco2-views
	status=0; \
	$(MAKE) -k --no-print-directory four_state_final four_state_final_fault scan_shift_final scan_shift_final_fault \
		check-views layout-figures $(ECO2_CHECK_VARIABLES) || status=1; \
	$(MAKE) -k --no-print-directory eco2-floorplan eco2-floorplan-fault eco2-em eco2-equivalence \
		eco2-equivalence-fault eco2-mutants spi-frame-end spi-frame-end-fault || status=1; \
	exit $$status

eco2-signoff: eco2-layout eco2-views eco2-sources
	status=0; \
	signoff run signoff/rochefort-eco2.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff-rochefort-eco2.log 2>&1 || status=1; \
	cat $(BUILD)/signoff-rochefort-eco2.log; \
	$(MAKE) -k --no-print-directory eco2-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Mutants of the ITERATIONS_LOW lines
# ----------------------------------------------------------------------------

ECO2_MUTANTS     = $(ECO2_BUILD)/bench/mutants
ECO2_CLEAN_RUNS  = iterations spi resets
comma           := ,

.PHONY: eco2-mutants

# $(1): mutant, or clean for the patched copy, $(2): runs, $(3): result that
# each run must give, pass or fail. A run that ends without a result stops
# the target.
define eco2_runs
	@for run in $(2); do \
		log=$(ECO2_MUTANTS)/$(1)/$$run.log; \
		$(call eco2_bench_sim,$(ECO2_MUTANTS)/$(1),$$run) > $$log 2>&1; \
		status=$$?; \
		result=$$(grep "^BENCH" $$log | tail -1); \
		case "$$status $$result" in \
		"0 BENCH PASS") \
			echo "$(1): $$run passes"; [ $(3) = pass ] || { echo "$(1): $$run must $(3)"; exit 1; } ;; \
		[1-9]*" BENCH FAIL"*) \
			echo "$(1): $$run fails, $$(grep -m 1 -o 'ERROR .*' $$log || echo $$result)"; [ $(3) = fail ] || { echo "$(1): $$run must $(3)"; exit 1; } ;; \
		*) \
			echo "$(1): $$run ended without a result, exit $$status"; tail -20 $$log; exit 1 ;; \
		esac; \
	done
endef

# $(1): mutant, $(2): file, $(3): sed edit, $(4): runs that must each fail.
# A copy that the edit leaves unchanged stops the target.
define eco2_mutant
	rm -rf $(ECO2_MUTANTS)/$(1)
	mkdir -p $(ECO2_MUTANTS)/$(1)
	cp $(ECO2_RTL) $(ECO2_MUTANTS)/$(1)
	sed -i '$(3)' $(ECO2_MUTANTS)/$(1)/$(2)
	! cmp -s $(ECO2_BUILD)/rtl/$(2) $(ECO2_MUTANTS)/$(1)/$(2)
	$(call eco2_runs,$(1),$(4),fail)
endef

# Set terms, clear terms, enable terms, the flag_irq term, read mux terms
# and reset values, then the hop index bit that marks a loaded block
eco2-mutants: $(ECO2_BUILD)/rtl.done $(ECO2_BUILD)/tb.done
	rm -rf $(ECO2_MUTANTS)/clean
	mkdir -p $(ECO2_MUTANTS)/clean
	cp $(ECO2_RTL) $(ECO2_MUTANTS)/clean
	$(call eco2_runs,clean,$(ECO2_CLEAN_RUNS),pass)
	$(call eco2_mutant,set_every_cycle,ctl_registers.v,s/= hop_event && hop_loaded/= hop_loaded/,iterations)
	$(call eco2_mutant,set_hop_zero,ctl_registers.v,s/ && hop_loaded &&/ \&\&/,iterations spi)
	$(call eco2_mutant,set_any_count,ctl_registers.v,s/ && iterations_done < 8.d8;/;/,iterations)
	$(call eco2_mutant,set_eight,ctl_registers.v,s/iterations_done < /iterations_done <= /,iterations)
	$(call eco2_mutant,set_seven,ctl_registers.v,s/\(iterations_done < 8.d\)8/\17/,iterations)
	$(call eco2_mutant,clear_no_pulse,ctl_registers.v,s/low_clear     = write_pulse && /low_clear     = /,iterations)
	$(call eco2_mutant,clear_any_address,ctl_registers.v,s/ && write_address == ADDRESS_STATUS//,iterations)
	$(call eco2_mutant,clear_any_data,ctl_registers.v,s/ADDRESS_STATUS && write_data\[4\]/ADDRESS_STATUS/,iterations)
	$(call eco2_mutant,clear_bit3,ctl_registers.v,s/\(ADDRESS_STATUS && write_data\[\)4/\13/,iterations)
	$(call eco2_mutant,clear_wins,ctl_registers.v,s/(status_low & ~low_clear) | low_set/(status_low | low_set) \& ~low_clear/,iterations)
	$(call eco2_mutant,enable_no_pulse,ctl_registers.v,s/low_enable_wr = write_pulse && /low_enable_wr = /,iterations)
	$(call eco2_mutant,enable_any_address,ctl_registers.v,s/low_enable_wr = write_pulse && write_address == ADDRESS_IRQ_ENABLE/low_enable_wr = write_pulse/,iterations)
	$(call eco2_mutant,enable_bit3,ctl_registers.v,s/low_enable_wr ? write_data\[4\]/low_enable_wr ? write_data[3]/,iterations)
	$(call eco2_mutant,irq_no_enable,ctl_registers.v,s/(status_low & irq_enable_low)/status_low/,iterations)
	$(call eco2_mutant,irq_no_status,ctl_registers.v,s/(status_low & irq_enable_low)/irq_enable_low/,iterations)
	$(call eco2_mutant,irq_no_term,ctl_registers.v,s/ | (status_low & irq_enable_low);/;/,iterations)
	$(call eco2_mutant,read_status_bit,ctl_registers.v,s/11\(.d0\)$(comma) status_low$(comma)/12\1$(comma)/,iterations)
	$(call eco2_mutant,read_enable_bit,ctl_registers.v,s/11\(.d0\)$(comma) irq_enable_low$(comma)/12\1$(comma)/,iterations)
	$(call eco2_mutant,read_status_swapped,ctl_registers.v,s/status_low$(comma) status}/irq_enable_low$(comma) status}/,iterations)
	$(call eco2_mutant,read_enable_swapped,ctl_registers.v,s/irq_enable_low$(comma) irq_enable}/status_low$(comma) irq_enable}/,iterations)
	$(call eco2_mutant,read_status_high,ctl_registers.v,s/{11\(.d\)0$(comma) status_low/{11\11$(comma) status_low/,iterations spi)
	$(call eco2_mutant,read_enable_high,ctl_registers.v,s/{11\(.d\)0$(comma) irq_enable_low/{11\11$(comma) irq_enable_low/,iterations spi)
	$(call eco2_mutant,reset_status_one,ctl_registers.v,s/\(status_low     <= 1.b\)0;/\11;/,iterations spi)
	$(call eco2_mutant,reset_enable_one,ctl_registers.v,s/\(irq_enable_low <= 1.b\)0;/\11;/,spi)
	$(call eco2_mutant,reset_status_lost,ctl_registers.v,s/status_low     <= 1.b0;/status_low     <= status_low;/,resets)
	$(call eco2_mutant,reset_enable_lost,ctl_registers.v,s/irq_enable_low <= 1.b0;/irq_enable_low <= irq_enable_low;/,resets)
	$(call eco2_mutant,loaded_index0,ctl_control.v,s/(hop_index\[1\])/(hop_index[0])/,iterations spi)
