# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode and scan_en are tied low on the board in normal operation. The
# layout flow reads these constraints with both pins free, so that its clock
# tree and repair also see the test clock through the clock muxes and the
# shift paths.
if {![info exists ::layout_test_pins_free]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set core_period 8.6806

create_clock -name core_clk -period $core_period [get_ports clk_core]

# Forwarded clock at a third of the core clock. The divider register is high
# in one core cycle of three, so its waveform follows core edges 1, 3 and 7.
create_generated_clock -name out_clk -source [get_ports clk_core] \
    -edges {1 3 7} [get_ports out_clk]

# ----------------------------------------------------------------------------
# Interface clocks
# ----------------------------------------------------------------------------

set spi_period 100.0
set bclk_period 325.52

create_clock -name spi_clk -period $spi_period [get_ports spi_sclk]
create_clock -name am_bclk -period $bclk_period [get_ports i2s_am_bclk]
create_clock -name drm_bclk -period $bclk_period [get_ports i2s_drm_bclk]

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
# Board drivers and loads
# ----------------------------------------------------------------------------

# The board's edges take 1 ns at every input pad
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# The kit's cells drive at most eight pins, which repair keeps to
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing between the core and an interface clock passes a toggle
# synchronizer with data held for several destination cycles. The bound of one
# core period keeps the held data ahead of the synchronized toggle, and hold
# between unrelated clocks has no meaning.
foreach interface_clock {spi_clk am_bclk drm_bclk} {
    set_max_delay $core_period -ignore_clock_latency \
        -from [get_clocks $interface_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $interface_clock] -to [get_clocks core_clk]
}

# The read holding register and the read acknowledge toggle are the only
# paths from the core into the SPI clock domain
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# ----------------------------------------------------------------------------
# Output bus, against the forwarded clock
# ----------------------------------------------------------------------------

set output_bus [get_ports {out_data[*] out_strobe out_sel}]

set_output_delay -clock out_clk -max 15.0 $output_bus
set_output_delay -clock out_clk -min -3.0 $output_bus

# The bus is launched two core cycles before the rising edge of out_clk and
# holds until one core cycle after it. Setup moves the launch back one core
# cycle from the default pairing, and hold takes the launch one cycle after
# the capturing edge.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks out_clk]
set_multicycle_path -hold -start 2 -from [get_clocks core_clk] -to [get_clocks out_clk]

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------

set_input_delay -clock spi_clk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {spi_mosi spi_cs_n}]

set_output_delay -clock spi_clk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# I2S
# ----------------------------------------------------------------------------

set bclk_budget [expr {0.4 * $bclk_period}]

set_input_delay -clock am_bclk -max $bclk_budget [get_ports {i2s_am_lrclk i2s_am_sdata}]
set_input_delay -clock am_bclk -min 0.0 [get_ports {i2s_am_lrclk i2s_am_sdata}]

set_input_delay -clock drm_bclk -max $bclk_budget [get_ports {i2s_drm_lrclk i2s_drm_sdata}]
set_input_delay -clock drm_bclk -min 0.0 [get_ports {i2s_drm_lrclk i2s_drm_sdata}]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through synchronizers, and mute
# enters through a two-flop synchronizer. Both are bounded to one core period
# so that a change reaches every synchronizer within one cycle.
# The zero input delay only names the clock that the bound counts against;
# without it the mute synchronizer's first stage reads as unconstrained.
set_input_delay 0.0 -clock core_clk [get_ports {rst_n mute}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n mute}]
if {![info exists ::layout_test_pins_free]} {
    set_false_path -hold -from [get_ports {rst_n mute}]
}

# The flags are static levels that the board reads without a clock. The bound
# keeps them within a few core cycles of the status register.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {flag_overload flag_irq}]
set_false_path -hold -to [get_ports {flag_overload flag_irq}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_en is held low, so no flop takes its scan input in this mode. The
# chains still join unrelated clocks, so the scan inputs keep the crossings'
# bound of one core period, and the scan modes time them in full.
set scan_data [get_pins -hierarchical */SCD]
if {![info exists ::layout_test_pins_free]} {
    set_max_delay $core_period -ignore_clock_latency -to $scan_data
    set_false_path -hold -to $scan_data
}

# The scan ports carry nothing while scan_en is low. They are timed at the pin
# against the core clock with no board budget, and at 40 ns in the scan modes.
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]

set_input_delay -clock core_clk -max 0.0 $scan_ports_in
set_input_delay -clock core_clk -min 0.0 $scan_ports_in

set_output_delay -clock core_clk -max 0.0 $scan_ports_out
set_output_delay -clock core_clk -min 0.0 $scan_ports_out

# No board reads the scan outputs in this mode, and the pad alone takes
# 4.6 ns into the 10 pF load, so the way from the last flop of each chain is
# bounded like the flags instead of to the core cycle
set_max_delay 20.0 -ignore_clock_latency -to $scan_ports_out
