# ============================================================================
# scan_common.sdc : clocks and ports shared by both scan modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode selects clk_core at every clock mux and bypasses the reset
# synchronizers, so the whole chip is one scan clock domain
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

set scan_period 40.0

create_clock -name core_clk -period $scan_period [get_ports clk_core]

# ----------------------------------------------------------------------------
# Clock margins and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Tester drivers and loads
# ----------------------------------------------------------------------------

set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# The kit's cells drive at most eight pins, which repair keeps to
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Ports, against the scan clock
# ----------------------------------------------------------------------------

set tester_budget [expr {0.4 * $scan_period}]
set tester_inputs [all_inputs -no_clocks]

set_input_delay -clock core_clk -max $tester_budget $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs

set_output_delay -clock core_clk -max $tester_budget [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
