# ============================================================================
# flow.mk : synthesis, layout and equivalence tool calls
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
THREADS ?= 4

RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rochefort_chip.v

ORFS_WORK    = $(BUILD)/flow/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/rochefort/base
ORFS_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/rochefort/base

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(RTL_SOURCES)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=rochefort_chip \
	SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$@.tmp \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow takes the synthesized netlist as its own synthesis result, so make
# never reruns its synthesis step. A new netlist removes the flow's first
# database, and every later stage follows from that.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_VARIANT=base \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/func.sdc
	mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb

layout-%: $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) $(ORFS_RESULTS)/$*.odb

# The placed database goes out as DEF, which the other tools read
$(BUILD)/flow/placed.def: layout-3_3_place_gp
	LAYOUT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$@ LAYOUT_VERILOG=$(BUILD)/flow/placed.v \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(BUILD)/flow/write_def.log 2>&1 \
		|| (tail -20 $(BUILD)/flow/write_def.log; exit 1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equivalence: $(BUILD)/flow/placed.def
	tools/equivalence.sh $(BUILD)/flow/placed.v $(BUILD)/flow/equivalence $(RTL_SOURCES)
