# ============================================================================
# layout.tcl : ECO 2 on the routed release 2.0 database, spare cells only
# ============================================================================
# The new gates of cone.tcl take free spare cells of their kinds, nearest to
# their loads. Nothing is added, removed, moved or resized: the stage changes
# connections and wires alone, and fails if any cell differs afterwards.
#
# Inputs: ECO2_START (routed database), ECO2_SDC, ECO2_DIR, PROJECT_ROOT,
# ECO2_EDIT_ONLY (1: stop after the edits and write the edited database),
# ECO2_RESULT (routed database).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out      $::env(ECO2_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(ECO2_START)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/eco/eco2/cone.tcl

set report [open $out/eco2.txt w]
set failed 0

proc note {text} {
    puts $::report $text
    puts "eco2: $text"
}

proc fail {text} {
    note "FAIL $text"
    incr ::failed
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Cells as they stand
# ----------------------------------------------------------------------------

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $state]
}

set cells_before [cell_state]

# Registers by their RTL name, the part of the instance name before '$'
set register_of [dict create]
foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    set cut [string first "\$" $name]
    if {$cut > 0} {
        dict set register_of [string range $name 0 [expr {$cut - 1}]] $inst
    }
}

proc register {name} {
    if {![dict exists $::register_of $name]} {
        utl::error FLW 970 "eco2: no register $name in the release database"
    }
    return [dict get $::register_of $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 971 "eco2: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc q_net {name} {
    return [pin_net [register $name] Q]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
    if {$inst eq "NULL" || ![string match $pattern [master_of $inst]]} {
        set found [expr {$inst eq "NULL" ? "nothing" : [master_of $inst]}]
        utl::error FLW 972 "eco2: $what is driven by $found, not $pattern"
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Partner of an AND term's pin in an AOI or OAI gate
proc partner {pin} {
    return [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
}

# The pins of inst on which net stands
proc pins_on {inst net} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} { lappend pins [[$iterm getMTerm] getName] }
    }
    return $pins
}

# Combinational cells in the fan-in of a pin, up to the registers
proc fan_in {inst pin depth} {
    set found {}
    set front [list [pin_net $inst $pin]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            set cell [driver_inst $net]
            if {$cell eq "NULL" || [lsearch -exact $found $cell] >= 0} continue
            set master [master_of $cell]
            if {[string match sg13g2_*df* $master] || ![string match sg13g2_* $master]} continue
            lappend found $cell
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set front $next
    }
    return $found
}

# The nets that stand on the partner pin of a register output in the AND
# terms of the AND-OR gates of the given cone
proc aoi_partner {cone q} {
    set nets {}
    foreach cell $cone {
        if {![string match sg13g2_a2* [master_of $cell]]} continue
        foreach pin [pins_on $cell $q] {
            if {$pin in {A1 A2 B1 B2}} { lappend nets [pin_net $cell [partner $pin]] }
        }
    }
    return $nets
}

proc one_net {nets what} {
    set names [lsort -unique [lmap net $nets { $net getName }]]
    if {[llength $names] != 1} {
        utl::error FLW 973 "eco2: [llength $names] candidates for $what: $names"
    }
    return [$::block findNet [lindex $names 0]]
}

proc intersect {lists} {
    set common [lindex $lists 0]
    foreach list [lrange $lists 1 end] {
        set common [lmap item $common { expr {$item in $list ? $item : [continue]} }]
    }
    return $common
}

# ----------------------------------------------------------------------------
# Release nets by query
# ----------------------------------------------------------------------------

set net [dict create]
# A register that resets to 1 sits in a flop that resets to 0 and holds its
# complement, as the kit has no flop that sets
set hop_start [register u_core.u_ctl.u_hop_timer.hop_start]
if {![string match {*$_DFF_PN1_} [$hop_start getName]]} {
    utl::error FLW 981 "eco2: hop_start is [$hop_start getName], not a register that resets to 1"
}
dict set net HOP_START_N [pin_net $hop_start Q]
dict set net HOP_INDEX1 [q_net {u_core.u_ctl.u_hop_timer.hop_index[1]}]
foreach bit {3 4 5 6 7} {
    dict set net DONE$bit [q_net "u_core.u_ctl.u_counters.iterations_done\[$bit\]"]
}
dict set net WDATA4 [q_net {u_core.u_ctl.u_spi_slave.write_data[4]}]

# The write decode of STATUS: the net that the four bits' clear terms share
set candidates {}
foreach bit {0 1 2 3} {
    set q [q_net "u_core.u_ctl.u_registers.status\[$bit\]"]
    set nets {}
    foreach cell [fan_in [register "u_core.u_ctl.u_registers.status\[$bit\]"] D 3] {
        if {[string match sg13g2_o21ai_* [master_of $cell]] && [pins_on $cell $q] eq "B1"} {
            lappend nets [[pin_net $cell A1] getName] [[pin_net $cell A2] getName]
        }
    }
    lappend candidates $nets
}
dict set net WRITE_STATUS_N [one_net [lmap name [intersect $candidates] { $block findNet $name }] \
    "the STATUS write decode"]

# The hold select of IRQ_ENABLE: the partner of each bit's own output in the
# AND-OR gate of its D input
set candidates {}
foreach bit {0 1 2 3} {
    set flop [register "u_core.u_ctl.u_registers.irq_enable\[$bit\]"]
    lappend candidates [lmap found [aoi_partner [fan_in $flop D 2] [pin_net $flop Q]] { $found getName }]
}
dict set net WRITE_IRQ_ENABLE_N [one_net [lmap name [intersect $candidates] { $block findNet $name }] \
    "the IRQ_ENABLE hold select"]

# flag_irq takes the OR of the four enabled bits
set flag [register u_core.u_ctl.u_registers.flag_irq]
dict set net IRQ_OR [pin_net $flag D]
expect_master [driver_inst [dict get $net IRQ_OR]] sg13g2_nand2_* "flag_irq/D"

# read_hold[4] holds the read value through an AOI gate with its own output
set hold4 [register {u_core.u_ctl.u_registers.read_hold[4]}]
set inverter [driver_inst [pin_net $hold4 D]]
expect_master $inverter sg13g2_inv_* "read_hold\[4\]/D"
set select [driver_inst [pin_net $inverter A]]
expect_master $select sg13g2_a22oi_* "the inverter before read_hold\[4\]"
set own [pins_on $select [pin_net $hold4 Q]]
if {[llength $own] != 1} {
    utl::error FLW 974 "eco2: read_hold\[4\] stands on [llength $own] pins of its select gate"
}
set value_pin ""
foreach pin [expr {[string index $own 0] eq "A" ? {B1 B2} : {A1 A2}}] {
    if {[llength [[pin_net $select $pin] getITerms]] == 2} { lappend value_pin $pin }
}
if {[llength $value_pin] != 1} {
    utl::error FLW 975 "eco2: no single read value pin on [$select getName]"
}
dict set net READ_VALUE4 [pin_net $select $value_pin]
set sink_of(READ_SELECT4) [$select findITerm $value_pin]

# Read decodes of 0x02 and 0x03: the partners of STATUS and IRQ_ENABLE bit 3
# in bit 3's read mux
set cone [fan_in [register {u_core.u_ctl.u_registers.read_hold[3]}] D 8]
dict set net READ_STATUS [one_net [aoi_partner $cone [q_net {u_core.u_ctl.u_registers.status[3]}]] \
    "the STATUS read decode"]
dict set net READ_IRQ_ENABLE [one_net [aoi_partner $cone [q_net {u_core.u_ctl.u_registers.irq_enable[3]}]] \
    "the IRQ_ENABLE read decode"]
set sink_of(FLAG_IRQ/D) [$flag findITerm D]

foreach key [lsort [dict keys $net]] {
    note [format "net %-20s %s" $key [[dict get $net $key] getName]]
}

# ----------------------------------------------------------------------------
# Free spare cells
# ----------------------------------------------------------------------------

set kind_of {inv_0 inv inv_1 inv nand_0 nand nand_1 nand nor_0 nor nor_1 nor aoi aoi mux mux xor xor buf buf
    flop flop}
set output_pin {inv Y nand Y nor Y aoi Y mux X xor X buf X}

proc is_tie_net {net} {
    return [expr {$net ne "NULL" && [regexp {^spare_\d+_low_\d+$} [$net getName]]}]
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} continue
    if {![dict exists $kind_of $role]} continue
    set kind [dict get $kind_of $role]
    set usable 1
    if {$kind eq "flop"} {
        set usable [is_tie_net [[$inst findITerm D] getNet]]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { set usable 0 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && [llength [[$iterm getNet] getITerms]] > 1} { set usable 0 }
        }
    }
    if {$usable} { dict lappend free $kind [list $inst $cluster] }
}
foreach kind [lsort [dict keys $free]] {
    note "free spares: [llength [dict get $free $kind]] $kind"
}

proc take_spare {kind point} {
    set best ""
    foreach entry [dict get $::free $kind] {
        set d [distance [center [lindex $entry 0]] $point]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $entry] }
    }
    if {$best eq ""} {
        utl::error FLW 976 "eco2: no free spare $kind left"
    }
    set entry [lindex $best 1]
    set rest [lsearch -all -inline -not -exact [dict get $::free $kind] $entry]
    dict set ::free $kind $rest
    return $entry
}

# ----------------------------------------------------------------------------
# Registers on spare flops
# ----------------------------------------------------------------------------

# Each flop goes beside the register bit it extends, and takes the register
# file's reset from the nearest register file flop whose reset net has room
set beside {low_flop {u_core.u_ctl.u_registers.status[3]} enable_flop {u_core.u_ctl.u_registers.irq_enable[3]}}
set fanout_limit 8
set used [dict create]
foreach {name rtl reset} $eco2_flops {
    set anchor [register [dict get $beside $name]]
    lassign [take_spare flop [center $anchor]] inst cluster
    dict set used $name [list $inst $cluster flop]
    set best ""
    foreach key [dict keys $register_of u_core.u_ctl.u_registers.*] {
        set flop [dict get $register_of $key]
        set iterm [$flop findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set reset_net [$iterm getNet]
        if {[llength [$reset_net getITerms]] - 1 >= $fanout_limit} continue
        set d [distance [center $flop] [center $inst]]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $reset_net $key] }
    }
    if {$best eq ""} {
        utl::error FLW 977 "eco2: no register file reset net with room for $name"
    }
    dict set reset_for $name [lindex $best 1]
    dict set net [string map {low_flop LOW_Q enable_flop ENABLE_Q} $name] [pin_net $inst Q]
    note [format "flop %s (%s) on %s, cluster %s, reset %s -> %s (from %s)" $name $rtl [$inst getName] $cluster \
        [[pin_net $inst RESET_B] getName] [[lindex $best 1] getName] [lindex $best 2]]
}

# ----------------------------------------------------------------------------
# Gates on spare cells
# ----------------------------------------------------------------------------

# A gate's place is the centre of the cells it connects to: release cells and
# the spare flops, then the gates placed before it
set net_users [dict create]
set target [dict create]
foreach pass {1 2 3} {
    foreach {name kind pins output} $eco2_gates {
        set points {}
        foreach {pin signal} $pins {
            if {[dict exists $net $signal]} {
                set driver [driver_inst [dict get $net $signal]]
                if {$driver ne "NULL"} { lappend points [center $driver] }
            }
        }
        if {[regexp {^(\w+)/D$} $output -> flop] && [dict exists $used $flop]} {
            lappend points [center [lindex [dict get $used $flop] 0]]
        } elseif {[info exists sink_of($output)]} {
            lappend points [center [$sink_of($output) getInst]]
        }
        # Neighbour gates through the new nets
        foreach {other other_kind other_pins other_output} $eco2_gates {
            if {$other eq $name || ![dict exists $target $other]} continue
            set linked [expr {[lsearch -exact $other_pins $output] >= 0}]
            foreach {pin signal} $pins {
                if {$signal eq $other_output} { set linked 1 }
            }
            if {$linked} { lappend points [dict get $target $other] }
        }
        if {![llength $points]} continue
        set sx 0
        set sy 0
        foreach point $points {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        dict set target $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
}

foreach {name kind pins output} $eco2_gates {
    if {![dict exists $target $name]} {
        utl::error FLW 978 "eco2: gate $name has no place"
    }
    lassign [take_spare $kind [dict get $target $name]] inst cluster
    dict set used $name [list $inst $cluster $kind]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

global_route -start_incremental

proc signal_net {signal} {
    if {[dict exists $::net $signal]} { return [dict get $::net $signal] }
    set found [$::block findNet $signal]
    if {$found eq "NULL"} {
        set found [odb::dbNet_create $::block $signal]
        dict set ::net $signal $found
        dict set ::net_users $signal 1
    }
    return $found
}

# Spare gates are kept from repair; the mark comes off for the edit alone
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $kept
}

foreach {name kind pins output} $eco2_gates {
    set inst [lindex [dict get $used $name] 0]
    foreach {pin signal} $pins {
        rewire [$inst findITerm $pin] [signal_net $signal]
    }
    set out_iterm [$inst findITerm [dict get $output_pin $kind]]
    if {[regexp {^(\w+)/D$} $output -> flop] && [dict exists $used $flop]} {
        set out_net [signal_net eco2_${flop}_d]
        rewire [[lindex [dict get $used $flop] 0] findITerm D] $out_net
    } elseif {[info exists sink_of($output)]} {
        set out_net [signal_net eco2_[string tolower [string map {/ _} $output]]]
        rewire $sink_of($output) $out_net
    } else {
        set out_net [signal_net $output]
    }
    rewire $out_iterm $out_net
}

foreach {name rtl reset} $eco2_flops {
    set inst [lindex [dict get $used $name] 0]
    rewire [$inst findITerm RESET_B] [dict get $reset_for $name]
}

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------

set cells_after [cell_state]
if {$cells_after ne $cells_before} {
    set changed 0
    foreach before $cells_before after $cells_after {
        if {$before ne $after} {
            if {$changed < 10} { fail "cell changed: $before -> $after" }
            incr changed
        }
    }
    fail "$changed cells added, removed, moved or resized"
}

# Every used spare drives a load and reads no tie; every other spare keeps
# its ties and drives nothing
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} continue
    if {![dict exists $kind_of $role]} continue
    set is_used 0
    dict for {name entry} $used {
        if {[lindex $entry 0] eq $inst} { set is_used 1 }
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$role eq "flop" && $pin ne "D"} continue
        if {[$iterm isInputSignal] && [is_tie_net [$iterm getNet]] == $is_used} {
            fail "[$inst getName]/$pin: [expr {$is_used ? {used spare still tied} : {free spare untied}}]"
        }
        if {$role ne "flop" && [$iterm isOutputSignal]} {
            set loads [expr {[$iterm getNet] eq "NULL" ? 0 : [llength [[$iterm getNet] getITerms]] - 1}]
            if {($loads > 0) != $is_used} {
                fail "[$inst getName]/$pin drives $loads loads"
            }
        }
    }
}

# Used spares with their cluster, kind and distance from their loads
set list [open $out/spares_used.txt w]
puts $list [format "%-12s %-16s %-7s %-5s %10s %10s  %s" gate spare cluster kind "to far um" "to mid um" pins]
set farthest 0
dict for {name entry} $used {
    lassign $entry inst cluster kind
    set here [center $inst]
    set far 0
    set points {}
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin ni {D Q RESET_B}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$pin eq "RESET_B" || ($pin eq "Q" && [[$other getMTerm] getName] eq "SCD")} continue
            set point [center [$other getInst]]
            lappend points $point
            set far [expr {max($far, [distance $here $point])}]
        }
        lappend pins "$pin=[[$iterm getNet] getName]"
    }
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    set mid [distance $here [list [expr {$sx / max(1, [llength $points])}] [expr {$sy / max(1, [llength $points])}]]]
    set farthest [expr {max($farthest, $far)}]
    puts $list [format "%-12s %-16s %-7s %-5s %10s %10s  %s" $name [$inst getName] $cluster $kind [um $far] [um $mid] \
        [join $pins " "]]
}
close $list
note "spares used: [dict size $used], farthest connected pin [um $farthest] um"
note "nets touched: [dict size $touched]"

set touched_list [open $out/nets_touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $touched_list $name }
close $touched_list

if {$failed} {
    close $report
    utl::error FLW 979 "eco2: $failed failures in the edit"
}

if {[info exists ::env(ECO2_EDIT_ONLY)] && $::env(ECO2_EDIT_ONLY)} {
    write_db $out/edited.odb
    write_def $out/edited.def
    # As the flow's final netlist: cells without a timing view stay out
    set physical {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![llength [get_lib_cells -quiet $name]] || [string match sg13g2_antenna* $name]
                    || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
                lappend physical $name
            }
        }
    }
    write_verilog -remove_cells $physical $out/edited.v
    note "edit written, not routed"
    close $report
    exit
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PROJECT_ROOT)/flow/fastroute.tcl

dict for {name touched_net} $touched {
    if {![$touched_net isSpecial] && [$touched_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched_net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Diodes would be new cells: an antenna violation fails the stage
set antennas [check_antennas -report_file $out/antennas.rpt]
if {$antennas} {
    fail "$antennas antenna violations after routing"
}
if {[cell_state] ne $cells_before} {
    fail "cells changed during routing"
}

# ----------------------------------------------------------------------------
# Timing of the new paths
# ----------------------------------------------------------------------------

read_sdc $::env(ECO2_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set endpoints [list [[lindex [dict get $used low_flop] 0] getName]/D \
    [[lindex [dict get $used enable_flop] 0] getName]/D [$flag getName]/D [$hold4 getName]/D]
foreach endpoint $endpoints {
    foreach kind {max min} {
        set path [find_timing_paths -to [get_pins $endpoint] -path_delay $kind]
        note [format "timing %s %s slack %.3f ns" $kind $endpoint [get_property $path slack]]
    }
}
report_worst_slack -max
report_worst_slack -min

close $report
if {$failed} {
    utl::error FLW 980 "eco2: $failed failures"
}
write_db $::env(ECO2_RESULT)
puts "eco2: PASS"
