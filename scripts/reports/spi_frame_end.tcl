# ============================================================================
# spi_frame_end.tcl : frame end slacks of the SPI handshake registers
# ============================================================================

source [file join [file dirname [info script]] .. views read_corner.tcl]
read_spef $::env(VIEWS_SPEF)

foreach sdc $::env(FRAME_END_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Registers that take the frame registers' outputs
set spi_slave u_core.u_ctl.u_spi_slave
set handshake [get_cells [list $spi_slave.write_toggle* $spi_slave.write_address* \
    $spi_slave.write_data* $spi_slave.read_request* $spi_slave.read_address*]]

set report [open $::env(FRAME_END_REPORT) w]
puts $report [format "%-56s %9s %9s" register hold_ns setup_ns]
set failed 0
set worst {hold 1e30 setup 1e30}

foreach register $handshake {
    set name [get_full_name $register]
    set line [format "%-56s" $name]
    foreach {check delay} {hold min setup max} {
        set paths [find_timing_paths -from [get_ports spi_cs_n] -to [get_pins $name/D] -path_delay $delay]
        if {[llength $paths] == 0} {
            append line [format " %9s" none]
            set failed 1
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        append line [format " %9.3f" $slack]
        if {$slack < 0} {
            set failed 1
        }
        if {$slack < [dict get $worst $check]} {
            dict set worst $check $slack
        }
    }
    puts $report $line
}

puts $report [format "%-56s %9.3f %9.3f" "worst of [llength $handshake]" \
    [dict get $worst hold] [dict get $worst setup]]
close $report

if {[llength $handshake] != 32 || $failed} {
    puts "spi_frame_end: FAIL, [llength $handshake] registers, a path missing or a slack below 0"
    exit 1
}
puts "spi_frame_end: [llength $handshake] registers, worst hold [format %.3f [dict get $worst hold]] ns,\
    worst setup [format %.3f [dict get $worst setup]] ns"
