# ============================================================================
# grt_limits.tcl : limit repair on global-route parasitics
# ============================================================================

# The stage's own repair ran before timing repair and hold buffers, and the
# incremental routes after them lengthen some nets across the crowded middle
# band. Slew, capacitance and fanout are therefore repaired once more on the
# final global routes, with a margin for the detailed router's detours, so
# that detailed routing starts from routes that meet every limit.

set margin $::env(GRT_LIMIT_MARGIN)

# Pins over a limit, by kind; the pads' own pins, whose limits the board
# load sets and the sign-off reads from its macro pin table, are left out
proc ::grt_limit_pins {} {
    set file $::env(REPORTS_DIR)/grt_limits.rpt
    file delete $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set kind ""
    set pins [dict create slew {} capacitance {} fanout {}]
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            if {$kind eq ""} { utl::error FLW 984 "limits: a violation before any check heading: $line" }
            if {[string match */pad $pin]} continue
            dict lappend pins $kind [list $pin $limit $value]
            continue
        }
        if {[string match *VIOLATED* $line]} {
            utl::error FLW 985 "limits: unparsed line: $line"
        }
    }
    return $pins
}

proc ::grt_limit_summary {label pins} {
    set parts {}
    foreach kind {slew capacitance fanout} {
        lappend parts "$kind [llength [dict get $pins $kind]]"
    }
    puts "limits: $label: [join $parts {, }] pins over on global routes"
    foreach kind {slew capacitance fanout} {
        foreach entry [dict get $pins $kind] {
            puts "limits:   $kind [join $entry { }]"
        }
    }
}

estimate_parasitics -global_routing
::grt_limit_summary "before repair" [::grt_limit_pins]

repair_design -cap_margin $margin -slew_margin $margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limits.rpt

estimate_parasitics -global_routing
set after [::grt_limit_pins]
::grt_limit_summary "after repair" $after
