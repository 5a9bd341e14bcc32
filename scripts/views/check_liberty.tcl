# ============================================================================
# check_liberty.tcl : timing models read back at every corner
# ============================================================================

source [file join [file dirname [info script]] pinout.tcl]

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

set corners {
    slow_1p08V_125C  {1.08  125}
    typ_1p20V_25C    {1.20   25}
    fast_1p32V_m40C  {1.32  -40}
}
set supplies {VDD VSS IOVDD IOVSS}
set buses {out_data scan_in scan_out}

# First row of each pin's delay table, for comparing the corners
proc first_delays {text} {
    set delays {}
    set starts [regexp -all -indices -inline {pin\("[^"]+"\)} $text]
    lappend starts [list [string length $text] 0]
    foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set chunk [string range $text [lindex $start 0] [lindex $end 0]]
        regexp {pin\("([^"]+)"\)} $chunk -> pin
        if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $chunk -> values]
            || [regexp {rising_edge;\s*cell_rise\(template_1\) \{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)} $chunk -> values]} {
            dict set delays $pin [split [string map {" " ""} $values] ,]
        }
    }
    return $delays
}

foreach {corner conditions} $corners {
    set library rochefort_chip_$corner
    set file $::env(VIEWS)/$library.lib
    read_liberty $file
    set cell [get_lib_cells -quiet $library/rochefort_chip]
    if {$cell eq ""} {
        fail "$corner: no cell rochefort_chip in $file"
        continue
    }

    # Operating point of the corner
    set handle [open $file]
    set text [read $handle]
    close $handle
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
    lassign $conditions want_voltage want_temperature
    if {abs($voltage - $want_voltage) > 1e-6 || abs($temperature - $want_temperature) > 1e-6} {
        fail "$corner: library is at $voltage V and $temperature C"
    }
    dict set delays $corner [first_delays $text]

    # Pins and clocks
    set pins {}
    set clock_pins {}
    foreach port [get_lib_pins $library/rochefort_chip/*] {
        set name [get_name $port]
        if {$name in $buses} continue
        lappend pins $name
        if {[get_property $port is_clock]} { lappend clock_pins $name }
    }
    set want_pins [lsort [concat $inputs $outputs $supplies]]
    if {[lsort $pins] ne $want_pins} {
        fail "$corner: pins differ from the pinout: [lsort $pins]"
    }
    if {[lsort $clock_pins] ne [lsort $clocks]} {
        fail "$corner: clock pins are $clock_pins"
    }

    # Arcs: every output from a clock, every timed input checked against one
    set arcs {}
    set arc_count 0
    foreach arc_set [$cell timing_arc_sets] {
        # An insertion delay has no from pin, only the clock pin it lies on
        set to [[$arc_set to] name]
        set from [expr {[$arc_set from] eq "NULL" ? $to : [[$arc_set from] name]}]
        set role [$arc_set role]
        incr arc_count
        if {$from ni $clocks} { fail "$corner: arc $from to $to ($role) starts at no clock pin" }
        dict lappend arcs $to $role
    }
    foreach pin $outputs {
        if {![dict exists $arcs $pin] || "Reg Clk to Q" ni [dict get $arcs $pin]} {
            fail "$corner: output $pin has no clock-to-output arc"
        }
    }
    foreach pin $inputs {
        if {$pin in $static_inputs} continue
        set roles [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
        if {$pin in $clocks} {
            if {"max clock tree path" ni $roles || "min clock tree path" ni $roles} {
                fail "$corner: clock $pin has no insertion delay"
            }
        } elseif {"setup" ni $roles} {
            fail "$corner: input $pin has no setup check"
        }
    }
    puts [format "%-16s %5.2f V %4.0f C  %2d pins  %d clocks  %2d arcs" $corner $voltage $temperature \
        [llength $pins] [llength $clock_pins] $arc_count]
}

# ----------------------------------------------------------------------------
# Corners in order
# ----------------------------------------------------------------------------

# A model written with several corners loaded gets the slow delays at the
# fast corner, so every delay must fall from slow to typical to fast
set compared 0
dict for {pin slow} [dict get $delays slow_1p08V_125C] {
    foreach {faster slower} {typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C} {
        if {![dict exists $delays $faster $pin]} {
            fail "$faster: no delay table for $pin"
            continue
        }
        foreach fast_value [dict get $delays $faster $pin] slow_value [dict get $delays $slower $pin] {
            if {$fast_value >= $slow_value} { fail "$pin: $faster $fast_value ns is not below $slower $slow_value ns" }
            incr compared
        }
    }
}
puts "$compared delays compared between corners"
if {$compared == 0} { fail "no delays to compare" }

if {$failures} {
    puts "check_liberty: $failures failures"
    exit 1
}
puts "check_liberty: pass"
