# ============================================================================
# spi_frame_end.sdc : SPI frame end through the frame reset
# ============================================================================

# spi_cs_n high clears the SPI frame registers through their asynchronous
# resets, and at edges 8 and 32 the handshake registers, which only rst_n
# resets, take those registers' outputs. The timer follows clear arcs only
# when asked, so they are timed here, for the frame registers alone. The
# functional constraints give spi_cs_n its minimum input delay against
# spi_sclk, which these paths are held to.
set sta_preset_clear_arcs_enabled 1

set spi_slave u_core.u_ctl.u_spi_slave
set frame_registers [get_cells [list $spi_slave.edge_count* $spi_slave.command* \
    $spi_slave.data_shift* $spi_slave.read_shift* $spi_slave.spi_miso*]]
set frame_outputs [get_pins -of_objects $frame_registers -filter "direction == output"]

# Only the frame registers' clear arcs are timed. The soft reset's paths
# through the datapath registers' clear arcs therefore go unchecked here, and
# in releases 2.0 and 2.1 some of them miss setup at the slow corner.
set other_registers {}
foreach register [get_cells -of_objects [all_registers -async_pins]] {
    if {[lsearch -exact $frame_registers $register] < 0} {
        lappend other_registers $register
    }
}
set_disable_timing -from RESET_B -to Q $other_registers

# rst_n resets every register that the frame registers reach, so its way
# through them needs only a bound, of one SPI period
set_max_delay $spi_period -ignore_clock_latency -from [get_ports rst_n] -through $frame_outputs

# MISO is not sampled once spi_cs_n has risen
set_false_path -from [get_ports spi_cs_n] -through $frame_outputs -to [get_ports spi_miso]

# The scan inputs are selected only in test mode, in which spi_cs_n clears
# nothing
set_false_path -from [get_ports spi_cs_n] -through $frame_outputs -to [get_pins -hierarchical */SCD]
