# ============================================================================
# eco2.mk : ECO 2 testbench runs in Poppy
# ============================================================================

ECO2_BENCH_FILES = $(ECO2_BUILD)/tb/rochefort_tb_pkg.sv $(ECO2_BUILD)/tb/rochefort_tb.sv
ECO2_PERIOD_NS   = $(shell python3 -c 'import json; print(json.load(open("eco/eco2/design.json"))["clocks"][0]["period_ns"])')

# $(1): folder of the RTL, $(2): run. Registers start at 0, as two-state
# flops would, so that a flop without its reset holds a value and not X. The
# first error ends the run.
eco2_bench_sim = poppy sim -DFUNCTIONAL --threads 4 --timescale 1ns/1ps --x-initial 0 --top rochefort_tb \
                 -G ERROR_LIMIT=1 $(FOUR_STATE_KIT) $(addprefix $(1)/,$(notdir $(ECO2_RTL))) $(ECO2_BENCH_FILES) \
                 +test=$(2) +period_ns=$(ECO2_PERIOD_NS)
