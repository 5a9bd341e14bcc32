# ============================================================================
# synth.tcl : gatesyn synthesis of the chip at the slow corner
# ============================================================================
#
# Run as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/flow.mk exports.

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set netlist   $::env(SYNTH_NETLIST)
set stages    $::env(SYNTH_STAGES)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, so their units hold
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives wire estimates in place of the wire load model
read_lef -tech $::env(SYNTH_TECH_LEF)

# Pads are never used as buffers, the clock gate and the scan flops come only
# from the source or the scan step, and the two-stage flop is left out as in
# the layout platform
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their polarity and their source names, so that the
# equivalence proof and the RTL checks can pair them
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources
link_design $top

# The scan input pads have no reader until the chains are stitched
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

# The reset selections stay single cells, so that the pin reset never joins
# the synchronized reset in the functional mode
set_dont_touch [get_cells -hierarchical *u_select.u_cell]
set_dont_touch [get_cells -hierarchical *u_dp_reset_select.u_cell]

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $stages

report_results
report_design_area
report_cell_usage

write_verilog $netlist
