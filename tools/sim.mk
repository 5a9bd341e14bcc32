# ============================================================================
# sim.mk  Four-state and scan shift runs in Poppy
# ============================================================================

KIT_REF         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS      = $(KIT_REF)/sg13g2_sram/verilog
FOUR_STATE_DIR  ?= build/four_state
FOUR_STATE_TOP   = rochefort_xcheck_tb
FOUR_STATE_HOPS ?= 2.6

FOUR_STATE_KIT   = $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

FOUR_STATE_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)

POPPY_FOUR_STATE = poppy sim -DFUNCTIONAL --threads 4 --top $(FOUR_STATE_TOP) \
                   $(FOUR_STATE_KIT) $(FOUR_STATE_RTL) tb/four_state/$(FOUR_STATE_TOP).sv \
                   +hops=$(FOUR_STATE_HOPS)

FINAL_NETLIST   ?= $(ORFS_RESULTS)/6_final.v

POPPY_FOUR_STATE_FINAL = poppy sim -DFUNCTIONAL -nospecify --threads 4 --top $(FOUR_STATE_TOP) \
                         $(FOUR_STATE_KIT) $(FINAL_NETLIST) tb/four_state/$(FOUR_STATE_TOP).sv \
                         +hops=$(FOUR_STATE_HOPS)

.PHONY: four_state four_state_fault

# Reset and 2.6 hops, no unknown control output
four_state:
	mkdir -p $(FOUR_STATE_DIR)
	$(POPPY_FOUR_STATE) > $(FOUR_STATE_DIR)/four_state.log 2>&1 || (cat $(FOUR_STATE_DIR)/four_state.log; exit 1)
	grep -q "FOUR STATE PASS" $(FOUR_STATE_DIR)/four_state.log
	tail -3 $(FOUR_STATE_DIR)/four_state.log

# The same run with rst_n never asserted must fail
four_state_fault:
	mkdir -p $(FOUR_STATE_DIR)
	! $(POPPY_FOUR_STATE) +skip_reset > $(FOUR_STATE_DIR)/four_state_fault.log 2>&1
	grep -q "FOUR STATE FAIL" $(FOUR_STATE_DIR)/four_state_fault.log

.PHONY: four_state_final four_state_final_fault

# The same bench on the routed netlist, cells without timing
four_state_final: $(FINAL_NETLIST)
	mkdir -p $(FOUR_STATE_DIR)
	$(POPPY_FOUR_STATE_FINAL) > $(FOUR_STATE_DIR)/four_state_final.log 2>&1 || (tail -20 $(FOUR_STATE_DIR)/four_state_final.log; exit 1)
	grep -q "FOUR STATE PASS" $(FOUR_STATE_DIR)/four_state_final.log
	tail -3 $(FOUR_STATE_DIR)/four_state_final.log

four_state_final_fault: $(FINAL_NETLIST)
	mkdir -p $(FOUR_STATE_DIR)
	! $(POPPY_FOUR_STATE_FINAL) +skip_reset > $(FOUR_STATE_DIR)/four_state_final_fault.log 2>&1
	grep -q "FOUR STATE FAIL" $(FOUR_STATE_DIR)/four_state_final_fault.log

# ----------------------------------------------------------------------------
# Scan shift through every chain of the stitched netlist
# ----------------------------------------------------------------------------
SCAN_DIR     ?= $(or $(BUILD),build)/scan
SCAN_NETLIST ?= $(or $(BUILD),build)/flow/placed.v
SCAN_LENGTHS  = $$(tclsh scripts/sim/scan_lengths.tcl $(SCAN_NETLIST))

POPPY_SCAN = poppy sim -DFUNCTIONAL -nospecify --threads 4 --top scan_shift_tb $(FOUR_STATE_KIT) \
             tests/scan/scan_shift_tb.v

.PHONY: scan_shift scan_shift_fault

scan_shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	$(POPPY_SCAN) $(SCAN_NETLIST) $(SCAN_LENGTHS) > $(SCAN_DIR)/scan_shift.log 2>&1 || (tail -20 $(SCAN_DIR)/scan_shift.log; exit 1)
	grep -E "^(chain|[0-9]+ unknown|SCAN)" $(SCAN_DIR)/scan_shift.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/scan_shift.log

# A copy with one chain link broken must fail the same test
scan_shift_fault: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	tclsh scripts/sim/scan_break.tcl $(SCAN_NETLIST) $(SCAN_DIR)/placed_broken.v
	$(POPPY_SCAN) $(SCAN_DIR)/placed_broken.v $(SCAN_LENGTHS) > $(SCAN_DIR)/scan_shift_fault.log 2>&1 || true
	grep -E "^(chain|[0-9]+ unknown|SCAN)" $(SCAN_DIR)/scan_shift_fault.log
	grep -q "^SCAN FAIL" $(SCAN_DIR)/scan_shift_fault.log
	! grep -q "^SCAN PASS" $(SCAN_DIR)/scan_shift_fault.log

# ----------------------------------------------------------------------------
# Scan shift through every chain of the routed netlist
# ----------------------------------------------------------------------------
# Repair after the clock tree can change the order within a chain, but not
# the number of flops on it, so the lengths follow the same rule.
FINAL_SCAN_LENGTHS = $$(tclsh scripts/sim/scan_lengths.tcl $(FINAL_NETLIST))

.PHONY: scan_shift_final scan_shift_final_fault

scan_shift_final: $(FINAL_NETLIST)
	mkdir -p $(SCAN_DIR)
	$(POPPY_SCAN) $(FINAL_NETLIST) $(FINAL_SCAN_LENGTHS) > $(SCAN_DIR)/scan_shift_final.log 2>&1 || (tail -20 $(SCAN_DIR)/scan_shift_final.log; exit 1)
	grep -E "^(chain|[0-9]+ unknown|SCAN)" $(SCAN_DIR)/scan_shift_final.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/scan_shift_final.log

scan_shift_final_fault: $(FINAL_NETLIST)
	mkdir -p $(SCAN_DIR)
	tclsh scripts/sim/scan_break.tcl $(FINAL_NETLIST) $(SCAN_DIR)/final_broken.v
	$(POPPY_SCAN) $(SCAN_DIR)/final_broken.v $(FINAL_SCAN_LENGTHS) > $(SCAN_DIR)/scan_shift_final_fault.log 2>&1 || true
	grep -E "^(chain|[0-9]+ unknown|SCAN)" $(SCAN_DIR)/scan_shift_final_fault.log
	grep -q "^SCAN FAIL" $(SCAN_DIR)/scan_shift_final_fault.log
	! grep -q "^SCAN PASS" $(SCAN_DIR)/scan_shift_final_fault.log

# ----------------------------------------------------------------------------
# Conflict counter of the bank probe, unit testbench
# ----------------------------------------------------------------------------
PROBE_DIR ?= $(or $(BUILD),build)/probe

poppy_probe = poppy sim --threads 4 --top conflict_count_tb $(1) tb/probe/conflict_count_tb.sv

.PHONY: conflict_count conflict_count_fault

conflict_count:
	mkdir -p $(PROBE_DIR)
	$(call poppy_probe,rtl/fft_probe.v) > $(PROBE_DIR)/conflict_count.log 2>&1 || (tail -20 $(PROBE_DIR)/conflict_count.log; exit 1)
	grep "^CONFLICT COUNT PASS" $(PROBE_DIR)/conflict_count.log

# $(1): mutant, $(2): sed edit. An edit that changes nothing stops the run.
define conflict_count_mutant
	sed "$(2)" rtl/fft_probe.v > $(PROBE_DIR)/fft_probe_$(1).v
	! cmp -s rtl/fft_probe.v $(PROBE_DIR)/fft_probe_$(1).v
	! $(call poppy_probe,$(PROBE_DIR)/fft_probe_$(1).v) > $(PROBE_DIR)/conflict_count_$(1).log 2>&1
	grep "^CONFLICT COUNT FAIL" $(PROBE_DIR)/conflict_count_$(1).log
endef

# Bit 15 of the increment stuck at 1, the mutant that the sign-off draw leaves,
# and the count without saturation
conflict_count_fault:
	mkdir -p $(PROBE_DIR)
	$(call conflict_count_mutant,bit15,s/conflicts + 16'd1;/(conflicts + 16'd1) | 16'h8000;/)
	$(call conflict_count_mutant,wrap,s/conflict_seen \&\& conflicts != 16'hFFFF/conflict_seen/)
