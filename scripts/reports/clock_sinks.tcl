# ============================================================================
# clock_sinks.tcl : clock arrival at register and macro sinks
# ============================================================================

source [file join [file dirname [info script]] read_routed.tcl]

# Late rising arrivals from the clock's source, which carries no source
# latency, so the arrival at a sink is its insertion delay
proc spread {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
            utl::error FLW 944 "clocks: no arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

proc line {clock kind pins} {
    lassign [spread $pins] count low mean high width
    say [format "%-13s %-6s %-9s %-10s %6d %8.3f %8.3f %8.3f %9.3f" \
        $::mode $::corner $clock $kind $count $low $mean $high $width]
}

if {![info exists ::env(REPORT)] || ![file exists $::env(REPORT)]} {
    say [format "%-13s %-6s %-9s %-10s %6s %8s %8s %8s %9s" \
        mode corner clock sinks count "min ns" "mean ns" "max ns" "spread ns"]
}

# ----------------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------------

# A register behind a clock mux is listed under every clock that can reach
# it, so only the pins that the clock reaches in this mode are kept
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$name ni [lmap reached [get_property $pin clocks] {get_name $reached}]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }

    # The forwarded clock is defined on its output port and clocks nothing
    # inside, so its one sink is the pad pin that drives the port
    set port_pins {}
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend port_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }

    if {![llength $registers] && ![llength $macros] && ![llength $port_pins]} {
        utl::error FLW 945 "clocks: $name has no sinks in $mode"
    }
    if {[llength $registers]} { line $name registers $registers }
    if {[llength $macros]} { line $name macros $macros }
    if {[llength $port_pins]} { line $name port $port_pins }
    line $name insertion [concat $registers $macros $port_pins]
}
