# ============================================================================
# flow.sdc : layout constraints, functional with the test pins free
# ============================================================================

# The functional constraints with test_mode and scan_en left free. The
# clock tree then reaches the interface registers through the clock muxes
# in both positions, and repair holds the shift paths at the core period.
set ::layout_test_pins_free 1
source [file join [file dirname [info script]] func.sdc]

# With test_mode free, the interface registers behind the clock muxes are
# reached by the core clock too, and the interface clocks' port budgets would
# then be held to the core period. Those paths exist in no mode. The real
# crossings between the interface clocks and the core clock are bounded in
# the functional constraints, which sign-off reads, and the interface clocks
# meet one another only on scan links, which the core clock times.
set interface_clocks {spi_clk am_bclk drm_bclk}
foreach interface_clock $interface_clocks {
    set_false_path -from [get_clocks $interface_clock] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -to [get_clocks $interface_clock]
    foreach other_clock $interface_clocks {
        if {$other_clock ne $interface_clock} {
            set_false_path -from [get_clocks $interface_clock] -to [get_clocks $other_clock]
        }
    }
}

# Scan shift runs at 40 ns, over four core periods, so the flow times the
# core clock's paths into the scan inputs at four core periods and keeps
# their hold check at the launch edge
set scan_data [get_pins -hierarchical */SCD]
set_multicycle_path -setup 4 -from [get_clocks core_clk] -to $scan_data
set_multicycle_path -hold 3 -from [get_clocks core_clk] -to $scan_data

# The functional mode bounds the way from each scan_in pad to its chain to
# one core period, and the delay that hold needs at the fast corner counts
# against that bound at the slow one, so the flow keeps the bound
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to $scan_data

# In the scan modes the tester changes every input at the core clock's edge
# at its pin, while the registers take that edge through the whole tree. The
# inputs are held to that here too, so that repair delays them by the tree's
# latency.
set tester_inputs [get_ports {rst_n mute scan_en spi_cs_n spi_mosi i2s_am_lrclk i2s_am_sdata i2s_drm_lrclk i2s_drm_sdata}]
set_input_delay -clock core_clk -min 0.0 -add_delay $tester_inputs
