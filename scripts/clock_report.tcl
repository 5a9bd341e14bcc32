# ============================================================================
# clock_report.tcl : insertion delay and skew of every clock
# ============================================================================

if {![info exists ::stage_read]} {
    source [file join [file dirname [info script]] read_stage.tcl]
}

proc spread {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && abs($value) < 1e6} { lappend values $value }
    }
    if {![llength $values]} { return {} }
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc say {text} {
    puts $text
    if {[info exists ::report]} { puts $::report $text }
}

if {[info exists ::env(CLOCK_REPORT)]} {
    set report [open $::env(CLOCK_REPORT) a]
}

# ----------------------------------------------------------------------------
# Register clocks
# ----------------------------------------------------------------------------

# Insertion delay is the late rising arrival at each register clock pin, and
# skew is the spread of those arrivals; the early spread is listed beside it
say [format "clocks at the %s corner, %s" $corner [expr {[info exists ::env(LAYOUT_EXTRACT)] ? "extracted" : "estimated wires"}]]
say [format "%-22s %6s %9s %9s %9s %9s %9s" clock sinks "min ns" "mean ns" "max ns" "skew ns" "early ns"]

proc clock_line {label pins} {
    set late [spread $pins arrival_max_rise]
    set early [spread $pins arrival_min_rise]
    if {![llength $late]} {
        say [format "%-22s %6d  no arrival" $label [llength $pins]]
        return
    }
    lassign $late count low mean high
    lassign $early - early_low - early_high
    say [format "%-22s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $label $count $low $mean $high \
        [expr {$high - $low}] [expr {$early_high - $early_low}]]
}

# A register behind a clock mux is listed under each clock that can reach it,
# so only the pins that the clock reaches in this mode are kept
proc clock_pins {name} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq $name} { lappend pins $pin }
        }
    }
    return $pins
}

foreach name {core_clk spi_clk am_bclk drm_bclk} {
    if {[get_clocks -quiet $name] eq ""} continue
    clock_line $name [clock_pins $name]
}

# The last flop of each scan chain is clocked early on purpose, so the core
# clock is listed once more without them
set chain_ends {}
foreach port [get_ports {scan_out[*]}] {
    set start [get_property [lindex [find_timing_paths -to $port] 0] startpoint]
    lappend chain_ends "[get_full_name [get_property $start instance]]/CLK"
}
set balanced {}
foreach pin [clock_pins core_clk] {
    if {[get_full_name $pin] ni $chain_ends} { lappend balanced $pin }
}
clock_line "core_clk, tree only" $balanced

# The banks' clock pins and their own input and output registers, one group
# for each row (ports 0 to 3 serve set A, ports 4 to 7 set B)
set core_pins [clock_pins core_clk]
foreach row {a b} first {0 4} {
    set banks {}
    set registers {}
    foreach pin $core_pins {
        set name [get_full_name $pin]
        if {[regexp "bank_$row\\d\\.u_macro/" $name]} {
            lappend banks $pin
        } elseif {[regexp {u_fft\.g_port\\?\[(\d)\\?\]\.u_port\.(input|output)_} $name -> port]
                  && $port >= $first && $port < $first + 4} {
            lappend registers $pin
        }
    }
    clock_line "bank row $row macros" $banks
    clock_line "bank row $row registers" $registers
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The forwarded clock has no registers of its own. Its latency is the arrival
# at its pin, and its bus is judged by where the data arrive against it.
set out_port [get_ports -quiet out_clk]
if {$out_port ne ""} {
    set clock_late [get_property $out_port arrival_max_rise]
    set clock_early [get_property $out_port arrival_min_rise]
    set bus [get_ports {out_data[*] out_strobe out_sel}]
    lassign [spread $bus arrival_max] - - - bus_late
    lassign [spread $bus arrival_min] - bus_early - -
    say [format "%-22s %6s %9.3f %9s %9.3f %9s %9s" out_clk port $clock_early "" $clock_late "" ""]
    say [format "%-22s %6d %9.3f %9s %9.3f %9.3f %9s" "out bus against it" [llength $bus] \
        [expr {$bus_early - $clock_early}] "" [expr {$bus_late - $clock_late}] \
        [expr {$bus_late - $bus_early}] ""]
}

if {[info exists report]} { close $report }
