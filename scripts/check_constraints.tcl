# ============================================================================
# check_constraints.tcl : every mode's SDC against the placed design
# ============================================================================

set ::env(LAYOUT_TIMING) 1
source [file join [file dirname [info script]] read_layout.tcl]

set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

# Run on the placed design, where the scan ports are stitched and driven
set sdc $::env(CHECK_SDC)

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log

if {$status} {
    fail "$sdc stops: $message"
}

# An object that a constraint names and the design lacks
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found} $line]} {
        fail "$sdc: [string trim $line]"
    }
}

# ----------------------------------------------------------------------------
# Endpoints and clocks
# ----------------------------------------------------------------------------

# A port that is the source of a clock (the forwarded clock) is timed as that
# clock and carries no output delay, so it is no unconstrained endpoint
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]

set finding ""
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
        set finding $what
        set listed($finding) {}
    } elseif {[string trim $line] ne "" && $finding ne ""} {
        set name [string trim $line]
        if {[regexp {unconstrained endpoint} $finding] && $name in $clock_ports} continue
        lappend listed($finding) $name
    }
}
foreach finding [array names listed] {
    if {![llength $listed($finding)]} continue
    fail "$sdc: [llength $listed($finding)] $finding, such as [lrange $listed($finding) 0 4]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "constraint check: $failures findings"
    exit 1
}
puts "constraint check: pass"
