# ============================================================================
# routed_limits.tcl : limit repair on the routed database
# ============================================================================

# Detailed routing can lengthen a net past what the global route gave, so a
# driver may end over its slew or capacitance limit once the wires are
# extracted. This stage sizes each such driver up, within its cell family,
# until its net meets the limits with LIMIT_MARGIN percent in hand, since
# the sign-off extraction read the two worst nets of run compact-2 10 to 12%
# above this one. It moves only the resized cells, routes their nets again
# and checks the result on a new extraction. Every other cell, the spare
# cells among them, stays where it is. Each changed pin is printed with its
# load before and after.
#
# Inputs: LIMIT_START (routed database), LIMIT_SDC, LIMIT_RESULT, LIMIT_DIR,
# LIMIT_MARGIN (percent), PROJECT_ROOT.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rules    $platform/rcx_patterns.rules
set margin   [expr {double($::env(LIMIT_MARGIN)) / 100.0}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(LIMIT_START)
read_sdc $::env(LIMIT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_antenna* sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*}

set block [ord::get_db_block]

# The global router's layers and capacity are those of the layout
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
source $::env(PROJECT_ROOT)/eco/fill_cells.tcl

# ----------------------------------------------------------------------------
# Limits on extracted wires
# ----------------------------------------------------------------------------

# Each row of the limit report as kind, pin, limit and value, the pads' own
# pins left out (their limits come from the board load, which the sign-off
# reads from its macro pin table). Rows come worst first, met or not.
proc limit_rows {args} {
    set file $::env(LIMIT_DIR)/limits.rpt
    file delete $file
    report_check_types -max_slew -max_capacitance -max_fanout -digits 5 {*}$args > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach kind {slew capacitance fanout} {
        if {![regexp "(^|\n)max $kind" $text]} {
            utl::error FLW 990 "limits: the limit report has no max $kind section"
        }
    }
    set kind ""
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s+\((VIOLATED|MET)\))?\s*$} $line -> pin limit value slack]} {
            if {$kind eq ""} { utl::error FLW 986 "limits: a row before any check heading: $line" }
            if {[string match */pad $pin]} continue
            lappend rows [list $kind $pin $limit $value]
            continue
        }
        if {[string match *VIOLATED* $line]} {
            utl::error FLW 987 "limits: unparsed line: $line"
        }
    }
    return $rows
}

# A fanout must not pass its limit, a slew or load must keep the margin
proc is_tight {kind limit value} {
    if {$kind eq "fanout"} { return [expr {$value > $limit}] }
    return [expr {$value > $limit * (1.0 - $::margin)}]
}

# Rows of one net that stand within the margin of their limit
proc tight_rows {net_name} {
    set tight {}
    foreach row [limit_rows -net $net_name -max_count 1000] {
        lassign $row kind pin limit value
        if {[is_tight $kind $limit $value]} { lappend tight $row }
    }
    return $tight
}

proc net_of_pin {pin_name} {
    return [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
}

proc driver_of {net_name} {
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] {
        return [get_full_name [get_cells -of_objects $pin]]
    }
    return ""
}

proc net_load {net_name} {
    set file $::env(LIMIT_DIR)/net.rpt
    file delete $file
    report_net -digits 5 $net_name > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {Total capacitance: ([\d.]+)} $text -> total]} {
        utl::error FLW 988 "limits: no total capacitance for $net_name"
    }
    return $total
}

# Larger cells of the same family, smallest first
proc larger_cells {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} { return {} }
    set found {}
    foreach cell [get_lib_cells ${family}_*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> other] && $other > $size
                && ![get_property $cell dont_use]} {
            lappend found [list $other $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc spare_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getPlacementStatus] [$inst getOrient]]
        }
    }
    return [lsort -index 0 $state]
}

# ----------------------------------------------------------------------------
# Drivers to size
# ----------------------------------------------------------------------------

set spares_before [spare_state]
set fills [fills_out]
global_route -start_incremental

extract_parasitics -for_timing -ext_model_file $rules

set nets {}
set rows [limit_rows -max_count 2000]
foreach kind {slew capacitance fanout} {
    set of_kind [lsearch -all -inline -index 0 $rows $kind]
    if {[llength $of_kind] >= 2000} {
        lassign [lindex $of_kind end] - pin limit value
        if {[is_tight $kind $limit $value]} {
            utl::error FLW 991 "limits: more than 2000 pins near their $kind limit"
        }
    }
}
foreach row $rows {
    lassign $row kind pin limit value
    if {![is_tight $kind $limit $value]} continue
    set net [net_of_pin $pin]
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}
puts "limits: [llength $nets] nets within [format %.0f [expr {$margin * 100}]]% of a limit or over it"

set changed {}
set failed 0
for {set round 1} {$round <= 3 && [llength $nets]} {incr round} {
    set next {}
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq ""} {
            puts "limits: FAIL $net has no driving cell"
            incr failed
            continue
        }
        set inst [$block findInst $driver]
        if {[$inst isDoNotTouch] || [string match spare_* $driver]} {
            puts "limits: FAIL $net is driven by $driver, which is kept unchanged"
            incr failed
            continue
        }
        set before_master [[$inst getMaster] getName]
        set before_load [net_load $net]
        set before_rows [tight_rows $net]
        set fixed 0
        foreach candidate [larger_cells $before_master] {
            replace_cell $driver $candidate
            if {![llength [tight_rows $net]]} {
                set fixed 1
                break
            }
        }
        if {!$fixed} {
            puts "limits: FAIL $net: no larger cell of $before_master meets its limits"
            incr failed
            continue
        }
        set after_master [[$inst getMaster] getName]
        foreach row $before_rows {
            lassign $row kind pin limit value
            puts [format "limits: %s %s -> %s, %s at %s: %.1f of %.1f before" $driver $before_master \
                $after_master $kind $pin [expr {$value * ($kind eq "fanout" ? 1 : 1000)}] \
                [expr {$limit * ($kind eq "fanout" ? 1 : 1000)}]]
        }
        lappend changed [list $driver $net $before_master $after_master $before_load]
        # The larger input pins load the nets that feed the driver
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set in_net [get_full_name [get_nets -of_objects [get_pins "$driver/[[$iterm getMTerm] getName]"]]]
            if {[llength [tight_rows $in_net]] && [lsearch -exact $next $in_net] < 0} { lappend next $in_net }
        }
    }
    set nets $next
}
if {[llength $nets]} {
    puts "limits: FAIL [llength $nets] nets still tight after three rounds"
    incr failed
}

# ----------------------------------------------------------------------------
# Placement and routing of the resized cells
# ----------------------------------------------------------------------------

set resized [lmap entry $changed { $block findInst [lindex $entry 0] }]
if {[llength $resized]} {
    place_new $resized
}
lassign [fills_back $fills $resized] restored left_out
puts "limits: [llength $resized] cells resized, $restored fill cells back, [llength $left_out] left out"

foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental -congestion_report_file $::env(LIMIT_DIR)/congestion.rpt

if {[llength $resized]} {
    set route_arguments [list -output_drc $::env(LIMIT_DIR)/route_drc.rpt -verbose 1]
    detailed_route {*}$route_arguments
    set rounds 0
    while {[check_antennas] && $rounds < 5} {
        repair_antennas
        detailed_route {*}$route_arguments
        incr rounds
    }
    check_antennas -report_file $::env(LIMIT_DIR)/antennas.rpt
}

# Fill the rows that the moves opened
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Check on a new extraction
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
foreach entry $changed {
    lassign $entry driver net before_master after_master before_load
    puts [format "limits: pin %s/%s (%s -> %s) load %.1f fF before, %.1f fF after" $driver \
        [get_name [lindex [get_pins -of_objects [get_cells $driver] -filter "direction == output"] 0]] \
        $before_master $after_master [expr {$before_load * 1000}] [expr {[net_load $net] * 1000}]]
}
set over 0
foreach row [limit_rows -max_count 2000] {
    lassign $row kind pin limit value
    if {$value > $limit} {
        puts "limits: FAIL still over: [join $row { }]"
        incr failed
        incr over
    }
}
puts "limits: $over pins over a limit after the repair"
set spares_after [spare_state]
if {$spares_after ne $spares_before} {
    puts "limits: FAIL spare cells changed"
    incr failed
}
foreach entry $spares_after {
    if {[lindex $entry 3] ne "FIRM"} {
        puts "limits: FAIL spare cell [lindex $entry 0] is [lindex $entry 3], not FIRM"
        incr failed
    }
}
puts "limits: [llength $spares_after] spare cells unchanged and fixed"
report_worst_slack -max
report_worst_slack -min
if {$failed} {
    utl::error FLW 989 "limits: $failed failures"
}
write_db $::env(LIMIT_RESULT)
puts "limits: PASS, [llength $changed] drivers resized"
