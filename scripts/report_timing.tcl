# ============================================================================
# report_timing.tcl : setup paths of the placed design by unit
# ============================================================================

set ::env(LAYOUT_TIMING) 1
source [file join [file dirname [info script]] read_layout.tcl]

read_sdc $::env(TIMING_SDC)

# Clocks stay ideal, and wires are estimated from the placement
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

set units {u_core.u_fft u_core.u_clip u_core.u_src u_core.u_pol u_core.u_frm u_core.u_ctl}

proc unit_of {name} {
    if {[get_ports -quiet $name] ne ""} { return ports }
    foreach unit $::units {
        if {[string first "$unit." $name] == 0} { return $unit }
    }
    return other
}

# Bits of one register bus count as one endpoint
proc register_of {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    set name [get_full_name [$pin instance]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

say [format "worst setup slack %.3f ns, total negative slack %.1f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]

set ends [find_timing_paths -path_delay max -group_path_count 40000 -endpoint_path_count 1 -sort_by_slack]

set seen {}
foreach unit [concat $units ports other] {
    set count($unit) 0
    set total($unit) 0.0
    set worst($unit) {}
}

set rows {}
foreach end $ends {
    set slack [get_property $end slack]
    set end_pin [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    set register [register_of $end_pin]
    set unit [unit_of $register]

    if {$slack < 0} {
        incr count($unit)
        set total($unit) [expr {$total($unit) + $slack}]
    }

    if {[dict exists $seen $register]} continue
    dict set seen $register 1

    # Logic depth: cells whose output lies on the path, start flop excluded
    set depth -1
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { incr depth }
    }

    set start_name [register_of $start_pin]
    set row [list $slack $unit $register $start_name $depth [get_property $end_pin full_name]]
    lappend rows $row
    if {[llength $worst($unit)] < 5} { lappend worst($unit) $row }
}

say ""
say [format "%-14s %8s %10s %10s" unit failing "worst ns" "tns ns"]
foreach unit [concat $units ports other] {
    set first [expr {[llength $worst($unit)] ? [format %.3f [lindex $worst($unit) 0 0]] : "-"}]
    say [format "%-14s %8d %10s %10.1f" $unit $count($unit) $first $total($unit)]
}

say ""
say "ten worst distinct endpoint registers"
foreach row [lrange $rows 0 9] {
    lassign $row slack unit register start depth pin
    say [format "%8.3f  %-13s depth %3d  %s  <-  %s" $slack $unit $depth $register $start]
}

say ""
say "worst registers of each unit"
foreach unit [concat $units ports other] {
    foreach row $worst($unit) {
        lassign $row slack unit register start depth pin
        say [format "%8.3f  %-13s depth %3d  %s  <-  %s" $slack $unit $depth $register $start]
    }
}

# ----------------------------------------------------------------------------
# Worst path in full
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
puts $report [sta::redirect_string_end]

close $report
