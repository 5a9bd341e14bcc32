# ============================================================================
# bank_paths.tcl : macro places and bank read and write stages
# ============================================================================

source [file join [file dirname [info script]] read_routed.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set first_session [expr {![info exists ::env(REPORT)] || ![file exists $::env(REPORT)]}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Macros by query of their masters
# ----------------------------------------------------------------------------

set expected {
    RM_IHPSG13_1P_512x32_c2_bm_bist {bank_a0 bank_a1 bank_a2 bank_a3 bank_b0 bank_b1 bank_b2 bank_b3}
    RM_IHPSG13_2P_512x32_c2_bm_bist {hop_in0 hop_in1 hop_out0 hop_out1}
}
set banks [dict get $expected RM_IHPSG13_1P_512x32_c2_bm_bist]

foreach master [dict keys $expected] { set of_master($master) {} }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists of_master($master)]} { lappend of_master($master) $inst }
}
dict for {master names} $expected {
    foreach name $names {
        set found {}
        foreach inst $of_master($master) {
            if {[regexp "(^|\[./\])$name\[./\]" [$inst getName]]} { lappend found $inst }
        }
        if {[llength $found] != 1} {
            utl::error FLW 946 "banks: [llength $found] instances of $master match $name, one expected"
        }
        set macro($name) [lindex $found 0]
    }
}

# The edge that holds a macro's signal pins
proc pin_edges {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [centre [$iterm getBBox]] x y
        set gaps [list south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        dict incr edges $edge
    }
    return [join [dict keys $edges] +]
}

# Pins of the bank's own port: clock, controls, address and data
proc bank_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_(CLK|MEN|WEN|REN|ADDR|DIN|DOUT)(\[|$)} [[$iterm getMTerm] getName]]} {
            lappend pins [centre [$iterm getBBox]]
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Stage registers
# ----------------------------------------------------------------------------

# A read runs from the address register (edge 0) to the butterfly input
# register (edge 5), and a write from the write lane register (edge 0) to
# the bank's capture (edge 4). PORT stands for the bank port.
set groups {
    address   {u_core.u_fft.u_address_generator.lane_*}
    input     {u_core.u_fft.g_port?PORT?.u_port.input_*}
    output    {u_core.u_fft.g_port?PORT?.u_port.output_*}
    transport {u_core.u_fft.g_port?PORT?.u_port.transport_*}
    butterfly {u_core.u_fft.input_data* u_core.u_fft.input_valid* u_core.u_fft.input_tag* u_core.u_fft.rd_valid*}
    lane      {u_core.u_fft.write_lane_*}
    crossbar  {u_core.u_fft.g_port?PORT?.u_port.crossbar_*}
    carry     {u_core.u_fft.g_port?PORT?.u_port.carry_*}
}
set group_edge {address R0 input R1/W3 output R3 transport R4 butterfly R5 lane W0 crossbar W1 carry W2}

# Stage, launch group, capture group and the macro pins it ends on
set stages {
    R1 "address to bank"       address   input     {}
    R2 "bank takes address"    input     macro     {A_ADDR A_MEN A_REN}
    R3 "data captured"         macro     output    {}
    R4 "read transport"        output    transport {}
    R5 "crossbar to butterfly" transport butterfly {}
    W1 "write crossbar"        lane      crossbar  {}
    W2 "write transport"       crossbar  carry     {}
    W3 "data at bank"          carry     input     {}
    W4 "bank takes data"       input     macro     {A_DIN A_WEN A_ADDR A_MEN}
}

proc group_cells {bank group} {
    set cells {}
    foreach pattern [dict get $::groups $group] {
        set pattern [string map [list PORT $::port($bank)] $pattern]
        set cells [concat $cells [get_cells -quiet $pattern]]
    }
    if {![llength $cells]} {
        utl::error FLW 947 "banks: no $group registers for $bank"
    }
    return $cells
}

# Each register's cell centre against the nearest pin of the bank's port
proc distances {bank cells} {
    set pins [bank_pins $::macro($bank)]
    set result {}
    foreach cell $cells {
        lassign [centre [[sta::sta_to_db_inst $cell] getBBox]] x y
        set nearest Inf
        foreach pin $pins {
            lassign $pin pin_x pin_y
            set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        lappend result [list [um $nearest] [get_full_name $cell]]
    }
    return [lsort -real -index 0 $result]
}

# Data pins that end a stage: D of each register, or the named macro pins
proc capture_pins {bank group macro_pins} {
    set pins {}
    if {$group eq "macro"} {
        set cells [get_cells [$::macro($bank) getName]]
        set pattern "^([join $macro_pins |])(\\\[|$)"
    } else {
        set cells [group_cells $bank $group]
        set pattern {^D$}
    }
    foreach pin [get_pins -of_objects $cells] {
        if {[regexp $pattern [get_property $pin lib_pin_name]]} { lappend pins $pin }
    }
    if {![llength $pins]} {
        utl::error FLW 948 "banks: no capture pins for $group of $bank"
    }
    return $pins
}

proc launch_cells {bank group} {
    if {$group eq "macro"} { return [get_cells [$::macro($bank) getName]] }
    return [group_cells $bank $group]
}

# Worst path of one kind, as slack, start and end
proc worst {delay args} {
    set best {}
    foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        if {![llength $best] || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Bank ports
# ----------------------------------------------------------------------------

# Each bank's port is the one whose input register drives its address
foreach bank $banks {
    set cell [get_cells [$macro($bank) getName]]
    set address_pin {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "A_ADDR\[0\]"} { set address_pin $pin }
    }
    set start ""
    if {$address_pin ne ""} {
        set path [lindex [find_timing_paths -to $address_pin -path_delay max] 0]
        if {$path ne ""} { set start [get_full_name [get_property $path startpoint]] }
    }
    if {![regexp {g_port\[(\d+)\]\.u_port\.input_} $start -> port($bank)]} {
        utl::error FLW 949 "banks: no bank port register drives the address of $bank"
    }
}

# ----------------------------------------------------------------------------
# Places and register distances
# ----------------------------------------------------------------------------

# A bank's reach is the median distance of the registers at both ends of
# its read, the address and butterfly input registers
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

foreach bank $banks {
    set ends {}
    foreach group [dict keys $groups] {
        set list [distances $bank [group_cells $bank $group]]
        set spread($bank,$group) [list [llength $list] [lindex $list 0 0] \
            [median [lmap entry $list {lindex $entry 0}]] {*}[lindex $list end]]
        if {$group in {address butterfly}} {
            lappend ends {*}[lmap entry $list {lindex $entry 0}]
        }
    }
    set reach($bank) [median $ends]
}

if {$first_session} {
    say "macros (lower-left corner; reach is the median distance of the address and butterfly input registers)"
    say [format "%-9s %-32s %9s %9s %-6s %-6s %4s %9s" macro master "x um" "y um" orient pins port "reach um"]
    dict for {master names} $expected {
        foreach name $names {
            set inst $macro($name)
            set box [$inst getBBox]
            set bank_port [expr {[info exists port($name)] ? $port($name) : "-"}]
            set bank_reach [expr {[info exists reach($name)] ? [format %.1f $reach($name)] : "-"}]
            say [format "%-9s %-32s %9.2f %9.2f %-6s %-6s %4s %9s" $name $master \
                [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [pin_edges $inst] $bank_port $bank_reach]
        }
    }

    say ""
    say "stage registers (distance from the nearest pin of the bank's port)"
    say [format "%-8s %-6s %-10s %6s %8s %8s %8s  %s" bank edge group count "min um" "median" "max um" farthest]
    foreach bank $banks {
        dict for {group edge} $group_edge {
            lassign $spread($bank,$group) count low middle high farthest
            say [format "%-8s %-6s %-10s %6d %8.1f %8.1f %8.1f  %s" $bank $edge $group $count $low $middle $high $farthest]
        }
    }
    say ""

    say "median distance from the bank's port pins by register group (um)"
    say [format "%-8s[string repeat " %9s" [dict size $group_edge]]" bank {*}[dict keys $group_edge]]
    foreach bank $banks {
        say [format "%-8s[string repeat " %9.1f" [dict size $group_edge]]" $bank \
            {*}[lmap group [dict keys $group_edge] {lindex $spread($bank,$group) 2}]]
    }
    say ""
}

# ----------------------------------------------------------------------------
# Stage slacks
# ----------------------------------------------------------------------------

set period [get_property [get_clocks core_clk] period]
set smallest(max) {}
set smallest(min) {}

say "stages at the $corner corner, $mode mode (slack in ns)"
say [format "%-8s %-5s %-22s %8s %8s  %s" bank stage name setup hold "worst setup path"]
foreach bank $banks {
    foreach {stage name from to macro_pins} $stages {
        set launch [launch_cells $bank $from]
        set capture [capture_pins $bank $to $macro_pins]
        foreach delay {max min} {
            set result($delay) [worst $delay -from $launch -to $capture]
            if {![llength $result($delay)]} {
                utl::error FLW 950 "banks: no $delay path for stage $stage of $bank"
            }
            set slack [lindex $result($delay) 0]
            set table($delay,$bank,$stage) $slack
            if {![llength $smallest($delay)] || $slack < [lindex $smallest($delay) 0]} {
                set smallest($delay) [list $slack $bank $stage $name]
            }
        }
        say [format "%-8s %-5s %-22s %+8.3f %+8.3f  %s -> %s" $bank $stage $name \
            [lindex $result(max) 0] [lindex $result(min) 0] [lindex $result(max) 1] [lindex $result(max) 2]]
    }
}

say ""
foreach delay {max min} kind {setup hold} {
    say "$kind slack at the $corner corner by stage and bank (ns)"
    say [format "%-6s[string repeat " %8s" [llength $banks]]" stage {*}$banks]
    foreach {stage - - - -} $stages {
        say [format "%-6s[string repeat " %+8.3f" [llength $banks]]" $stage \
            {*}[lmap bank $banks {set table($delay,$bank,$stage)}]]
    }
    say ""
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if {$first_session} {
    set farthest [lindex [lsort -real -decreasing -stride 2 -index 1 [array get reach]] 0]
    say [format "farthest bank: %s, reach %.1f um" $farthest $reach($farthest)]
    foreach group {input output} {
        set worst_median 0.0
        set worst_max 0.0
        foreach bank $banks {
            lassign $spread($bank,$group) - - middle high
            if {$middle > $worst_median} { set worst_median $middle; set median_bank $bank }
            if {$high > $worst_max} { set worst_max $high; set max_bank $bank }
        }
        say [format "%s registers: largest median %.1f um (%s), farthest %.1f um (%s)" \
            $group $worst_median $median_bank $worst_max $max_bank]
    }
}

lassign $smallest(max) slack bank stage name
say [format "smallest setup slack (%s): %+.3f ns, %s stage %s (%s); period %.4f ns, so the stage allows %.3f ns (%.1f MHz)" \
    $corner $slack $bank $stage $name $period [expr {$period - $slack}] [expr {1000.0 / ($period - $slack)}]]
lassign $smallest(min) slack bank stage name
say [format "smallest hold slack (%s): %+.3f ns, %s stage %s (%s)" $corner $slack $bank $stage $name]
lassign [worst max] slack start end
say [format "whole chip (%s): worst setup %+.3f ns (core period less slack %.3f ns), %s -> %s" \
    $corner $slack [expr {$period - $slack}] $start $end]
lassign [worst min] slack start end
say [format "whole chip (%s): worst hold %+.3f ns, %s -> %s" $corner $slack $start $end]
say ""
