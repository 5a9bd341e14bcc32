# ============================================================================
# soft_reset_paths.tcl : soft reset paths into the registers that it keeps
# ============================================================================

# The soft reset's datapath reset is launched by dp_released at a core clock
# edge and clears or presets the datapath registers asynchronously. Registers
# that only rst_n resets, and registers with no reset, take some of their
# outputs. With every clear and preset arc timed, this reports the setup and
# hold slack from dp_released into each such register's data pin, and into
# the enable of each clock gate that clocks one, at one corner. It fails
# where a slack is below 0, where no path is found, or where the datapath
# reset can't be traced.

source [file join [file dirname [info script]] .. views read_corner.tcl]
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(SOFT_RESET_SDC)
set_propagated_clock [all_clocks]

set launch [get_cells u_core.u_ctl.dp_released*]
if {[llength $launch] != 1} {
    puts "soft_reset_paths: FAIL, [llength $launch] cells match dp_released"
    exit 1
}
set launch_name [get_full_name $launch]

proc pin_port {pin} {
    return [lindex [split [get_full_name $pin] /] end]
}

# Register pins that a driver reaches through combinational cells, as a list
# of register and pin name pairs
proc register_loads {driver} {
    global registers
    set loads {}
    set visited [dict create]
    set front [list $driver]
    while {[llength $front] > 0} {
        set next {}
        foreach pin $front {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_full_name [get_cells -of_objects $load]]
                    if {[dict exists $registers $cell]} {
                        lappend loads [list $cell [pin_port $load]]
                    } elseif {![dict exists $visited $cell]} {
                        dict set visited $cell 1
                        lappend next {*}[get_pins -of_objects [get_cells $cell] -filter "direction == output"]
                    }
                }
            }
        }
        set front $next
    }
    return $loads
}

set registers [dict create]
foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
}

# The datapath registers: those whose clear or preset pin the datapath reset
# reaches through the reset multiplexer and buffers
set datapath [dict create]
foreach load [register_loads [get_pins $launch_name/Q]] {
    lassign $load cell port
    if {$port in {RESET_B SET_B}} {
        dict set datapath $cell 1
    }
}
if {[dict size $datapath] < 1000} {
    puts "soft_reset_paths: FAIL, the datapath reset reaches [dict size $datapath] registers"
    exit 1
}

# The registers that the soft reset keeps, by their data pins
set kept_pins {}
set kept_count 0
set kept_gates 0
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[dict exists $datapath $name]} {
        continue
    }
    incr kept_count
    set data [get_pins -quiet $name/D]
    if {[llength $data] == 1} {
        lappend kept_pins $data
    }
}

# and the enables of the clock gates that clock any of them, which decide
# whether those registers capture at all. A gate that clocks only datapath
# registers can't change what the soft reset keeps, since they are cleared.
set gate_count 0
foreach gate [get_cells -quiet -hierarchical *] {
    if {![string match sg13g2_*lgcp* [get_property $gate ref_name]]} {
        continue
    }
    incr gate_count
    set gate_name [get_full_name $gate]
    foreach load [register_loads [get_pins $gate_name/GCLK]] {
        if {![dict exists $datapath [lindex $load 0]]} {
            lappend kept_pins [get_pins $gate_name/GATE]
            incr kept_gates
            break
        }
    }
}
if {$gate_count == 0} {
    puts "soft_reset_paths: FAIL, no clock gate found"
    exit 1
}

set sta_preset_clear_arcs_enabled 1

# Worst path into each kept register; a clear or preset pin on the path names
# the datapath register whose change reaches it
proc through_register {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set port [pin_port $pin]
        if {$port in {RESET_B SET_B}} {
            return "[get_full_name [get_cells -of_objects $pin]]/$port"
        }
    }
    return direct
}

set slacks [dict create]
foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -from $launch -to $kept_pins -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_full_name [get_property $path endpoint]]
        dict set slacks $endpoint $check [get_property $path slack]
        if {$check eq "setup"} {
            dict set slacks $endpoint through [through_register $path]
        }
    }
}

set report [open $::env(SOFT_RESET_REPORT) w]
puts $report "# $::env(VIEWS_CORNER): $launch_name into the data pins of\
    $kept_count registers outside the datapath reset ([dict size $datapath] registers)\
    and the enables of the $kept_gates of $gate_count clock gates that clock them, [llength $kept_pins] pins"
puts $report [format "%-64s %9s %9s  %s" pin setup_ns hold_ns through]

set failed 0
set missing 0
set worst {setup 1e30 hold 1e30}
set ordered [lsort -real -index 1 [lmap {endpoint values} $slacks {
    list $endpoint [expr {[dict exists $values setup] ? [dict get $values setup] : -1e30}]
}]]
foreach entry $ordered {
    set endpoint [lindex $entry 0]
    set values [dict get $slacks $endpoint]
    set line [format "%-64s" $endpoint]
    foreach check {setup hold} {
        if {![dict exists $values $check]} {
            append line [format " %9s" none]
            set missing 1
            continue
        }
        set slack [dict get $values $check]
        append line [format " %9.3f" $slack]
        if {$slack < 0} {
            set failed 1
        }
        if {$slack < [dict get $worst $check]} {
            dict set worst $check $slack
        }
    }
    if {[dict exists $values through]} {
        append line "  [dict get $values through]"
    }
    puts $report $line
}
set reached [dict size $slacks]
set through_arcs 0
dict for {endpoint values} $slacks {
    if {[dict exists $values through] && [dict get $values through] ne "direct"} {
        incr through_arcs
    }
}
puts $report [format "%-64s %9.3f %9.3f" "worst of $reached" [dict get $worst setup] [dict get $worst hold]]
close $report

if {$reached == 0 || $missing || $through_arcs == 0} {
    puts "soft_reset_paths: FAIL, $reached pins reached, $through_arcs of them through a clear arc,\
        or a setup or hold path missing"
    exit 1
}
set summary "$reached pins reached, worst setup [format %.3f [dict get $worst setup]] ns,\
    worst hold [format %.3f [dict get $worst hold]] ns"
if {$failed} {
    puts "soft_reset_paths: FAIL, $summary"
    exit 1
}
puts "soft_reset_paths: $summary"
