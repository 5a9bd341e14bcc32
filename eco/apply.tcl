# ============================================================================
# apply.tcl : ECO 1 cells and connections on the routed release database
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

source $::env(ECO_EDITS)

set fanout_limit 8
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    global report
    puts $report $text
    puts "eco: $text"
}

# ----------------------------------------------------------------------------
# Bookkeeping
# ----------------------------------------------------------------------------

set new_insts   {}
set removed     {}
set touched     [dict create]
set net_of      [dict create]
set positions   [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# Clock pins are inputs of signal type CLOCK, so pins are told by direction
proc is_input {iterm} {
    return [expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}}]
}

proc is_output {iterm} {
    return [expr {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}}]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[is_input $iterm] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend result $iterm
        }
    }
    return $result
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
            return $iterm
        }
    }
    return "NULL"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Names keep the database's form, with bus brackets escaped
proc db_name {name} {
    return [string map {"\\" "" "\[" "\\\[" "\]" "\\\]"} $name]
}

proc plain_name {name} {
    return [string map {"\\" ""} $name]
}

proc unique_net {name} {
    global block
    set candidate $name
    set index 0
    while {[$block findNet $candidate] ne "NULL"} {
        set candidate "${name}_eco$index"
        incr index
    }
    return [odb::dbNet_create $block $candidate]
}

# ----------------------------------------------------------------------------
# Fill cells out
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] fill_cells.tcl]
set fills [fills_out]
note "fill cells taken out: [llength $fills]"

global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Registers keep their synthesized names, so that equivalence pairs them, and
# take the scan twin of their flop. Gates get an eco1_ prefix.
foreach entry $eco_registers {
    lassign $entry name cell pins
    regexp {^sg13g2_(dfrbpq?_[12])$} $cell -> flop
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] [db_name $name]]
    lappend new_insts $inst
}
foreach entry $eco_gates {
    lassign $entry name cell pins
    set inst [odb::dbInst_create $block [$db findMaster $cell] "eco1_$name"]
    lappend new_insts $inst
}
note "cells created: [llength $eco_registers] registers, [llength $eco_gates] gates"

# Output nets of the new cells
set reused [dict create]
foreach entry $eco_reused {
    lassign $entry net inst pin
    dict set reused $net [list $inst $pin]
}
foreach entry [concat $eco_registers $eco_gates] {
    lassign $entry name cell pins
    set inst_name [expr {[lsearch -exact -index 0 $eco_registers $name] >= 0 ? $name : "eco1_$name"}]
    set inst [$block findInst $inst_name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[is_output $iterm]} {
            set db_net [unique_net [db_name [expr {[string match eco1_* $inst_name] ? "eco1_$net" : $net}]]]
            $iterm connect $db_net
            dict set net_of $net $db_net
        }
    }
}

# ----------------------------------------------------------------------------
# First positions
# ----------------------------------------------------------------------------

# A new register starts at the center of the released registers of its
# module, and a gate moves to the mean of the cells it connects to.
proc module_of {name} {
    return [join [lrange [split $name .] 0 end-1] .]
}

foreach entry $eco_registers {
    set name [lindex $entry 0]
    set module [module_of $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first "$module." [plain_name [$inst getName]]] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]
                && [lsearch -exact $new_insts $inst] < 0} {
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        utl::error ECO 1 "no released register in module $module"
    }
    dict set positions $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Fixed anchors of every ECO net: released drivers and changed sinks
set anchors [dict create]
foreach entry $eco_reused {
    lassign $entry net inst pin
    dict lappend anchors $net [center [$block findInst $inst]]
}
foreach entry $eco_sinks {
    lassign $entry inst pin net
    dict lappend anchors $net [center [$block findInst $inst]]
}

set start_x 0
set start_y 0
foreach entry $eco_sinks {
    lassign [center [$block findInst [lindex $entry 0]]] x y
    incr start_x $x
    incr start_y $y
}
set start [list [expr {$start_x / max(1, [llength $eco_sinks])}] [expr {$start_y / max(1, [llength $eco_sinks])}]]
foreach entry $eco_gates {
    dict set positions [lindex $entry 0] $start
}

# Members of each net among the new cells
set members [dict create]
foreach entry [concat $eco_registers $eco_gates] {
    lassign $entry name cell pins
    foreach {pin net} $pins {
        if {$pin in {CLK RESET_B}} continue
        dict lappend members $net $name
    }
}

for {set round 0} {$round < 30} {incr round} {
    foreach entry $eco_gates {
        lassign $entry name cell pins
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach {pin net} $pins {
            if {[dict exists $anchors $net]} {
                foreach point [dict get $anchors $net] {
                    set sum_x [expr {$sum_x + [lindex $point 0]}]
                    set sum_y [expr {$sum_y + [lindex $point 1]}]
                    incr count
                }
            }
            foreach other [dict get $members $net] {
                if {$other eq $name} continue
                set point [dict get $positions $other]
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set positions $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}

foreach entry [concat $eco_registers $eco_gates] {
    set name [lindex $entry 0]
    set inst_name [expr {[lsearch -exact -index 0 $eco_registers $name] >= 0 ? $name : "eco1_$name"}]
    set inst [$block findInst $inst_name]
    lassign [dict get $positions $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Joining released nets
# ----------------------------------------------------------------------------

# A released net may be the root of a buffer tree whose nets are all full.
# A new input joins the nearest net of the tree that has room, and a clock
# pin joins only a leaf net of the clock tree. Where no net has room, the
# nearest load moves with the new pin onto a new buffer.
# Nets of the tree below a root, through buffers and inverters, of the
# root's own polarity. The clock trees are built of inverter pairs.
proc tree_nets {root} {
    set result [list $root]
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [$inst findITerm X]
                set next $parity
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set output [$inst findITerm Y]
                set next [expr {1 - $parity}]
            } else {
                continue
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {$next == 0} {
                lappend result [$output getNet]
            }
            lappend queue [list [$output getNet] $next]
        }
    }
    return $result
}

proc tree_all {root} {
    set result [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [$inst findITerm X]
                set next $parity
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set output [$inst findITerm Y]
                set next [expr {1 - $parity}]
            } else {
                continue
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend result [list [$output getNet] $next]
            lappend queue [list [$output getNet] $next]
        }
    }
    return $result
}

# A leaf that clocks only flops. A leaf of a macro or of a clock gate is
# balanced apart from them, ahead of the flops, and takes no new flop.
proc is_register_leaf {net} {
    if {[llength [loads $net]] == 0} {
        return 0
    }
    foreach iterm [loads $net] {
        if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc net_distance {net point} {
    set best 1e12
    foreach iterm [$net getITerms] {
        set d [distance [center [$iterm getInst]] $point]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

set split_count 0

proc join_tree {iterm root point clock} {
    if {$clock} {
        return [join_clock $iterm $root $point]
    }
    global fanout_limit block db new_insts split_count
    set best ""
    set best_distance 1e12
    set nearest ""
    set nearest_distance 1e12
    foreach net [tree_nets $root] {
        set d [net_distance $net $point]
        if {$d < $nearest_distance} {
            set nearest $net
            set nearest_distance $d
        }
        if {[llength [loads $net]] < $fanout_limit && $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }

    # A full net nearer by more than 100 um than the best net with room is
    # split, so the new pin is not wired across the block
    if {$best ne "" && $best_distance < $nearest_distance + 100000} {
        $iterm connect $best
        touch $best
        return $best
    }

    set master [[[driver $nearest] getInst] getMaster]
    if {![regexp {^sg13g2_buf} [$master getName]]} {
        set master [$db findMaster sg13g2_buf_2]
    }
    set moved ""
    set moved_distance 1e12
    foreach load [loads $nearest] {
        set d [distance [center [$load getInst]] $point]
        if {$d < $moved_distance} {
            set moved $load
            set moved_distance $d
        }
    }
    incr split_count
    set buffer [odb::dbInst_create $block $master "eco1_split_$split_count"]
    lappend new_insts $buffer
    set output [unique_net "eco1_split_net_$split_count"]
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm X] connect $output
    $moved disconnect
    $moved connect $output
    $iterm connect $output
    lassign [center [$moved getInst]] x y
    $buffer setLocation [expr {($x + [lindex $point 0]) / 2}] [expr {($y + [lindex $point 1]) / 2}]
    $buffer setPlacementStatus PLACED
    touch $nearest
    note "split [$nearest getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return $output
}

# A clock pin joins a register leaf net of its clock tree with room within
# 150 um.
# Otherwise a new leaf buffer, of the master of the nearest leaf, is placed
# at the new flop and hung at that leaf's depth: on its parent net, or below
# copies of the tree cells between it and the nearest net above with room.
set leaf_count 0

proc join_clock {iterm root point} {
    global fanout_limit block db new_insts leaf_count
    set best ""
    set best_distance 1e12
    set nearest ""
    set nearest_distance 1e12
    foreach net [tree_nets $root] {
        if {![is_register_leaf $net]} continue
        set d [net_distance $net $point]
        if {$d < $nearest_distance} {
            set nearest $net
            set nearest_distance $d
        }
        if {[llength [loads $net]] < $fanout_limit && $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best ne "" && $best_distance < 150000} {
        $iterm connect $best
        touch $best
        return $best
    }
    if {$nearest eq ""} {
        utl::error ECO 2 "no leaf in the clock tree of [$root getName]"
    }

    # The new leaf takes the master of the nearest leaf's driver and hangs at
    # that leaf's depth: on the leaf's parent net if it has room, or else on
    # the nearest net above it with room through a copy of each tree cell in
    # between, so that the new flops pass as many tree cells as their
    # neighbours and the polarity follows.
    set leaf_driver [[driver $nearest] getInst]
    set leaf_master [$leaf_driver getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$leaf_master getName]]} {
        utl::error ECO 8 "leaf [$nearest getName] is not driven by a tree cell"
    }
    set stages {}
    set parent [[$leaf_driver findITerm A] getNet]
    while {[llength [loads $parent]] >= $fanout_limit} {
        set above [driver $parent]
        if {$above eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$above getInst] getMaster] getName]]} {
            utl::error ECO 7 "no net with room above leaf [$nearest getName] in the clock tree of [$root getName]"
        }
        set stages [linsert $stages 0 [$above getInst]]
        set parent [[[$above getInst] findITerm A] getNet]
    }
    incr leaf_count
    set depth 0
    foreach stage $stages {
        incr depth
        set copy [odb::dbInst_create $block [$stage getMaster] "eco1_clock_stage_${leaf_count}_$depth"]
        lappend new_insts $copy
        set middle [unique_net "eco1_clock_stage_net_${leaf_count}_$depth"]
        [$copy findITerm A] connect $parent
        [$copy findITerm [expr {[string match sg13g2_inv_* [[$copy getMaster] getName]] ? "Y" : "X"}]] connect $middle
        # Beside the cell it copies, so that its input wire is alike
        $copy setLocation [[$stage getBBox] xMin] [[$stage getBBox] yMin]
        $copy setPlacementStatus PLACED
        touch $parent
        note "clock stage [$middle getName] of [[$copy getMaster] getName] on [$parent getName], copy of [$stage getName]"
        set parent $middle
    }
    set buffer [odb::dbInst_create $block $leaf_master "eco1_clock_leaf_$leaf_count"]
    lappend new_insts $buffer
    set output [unique_net "eco1_clock_leaf_net_$leaf_count"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm [expr {[string match sg13g2_inv_* [[$buffer getMaster] getName]] ? "Y" : "X"}]] connect $output
    $iterm connect $output
    $buffer setLocation [lindex $point 0] [lindex $point 1]
    $buffer setPlacementStatus PLACED
    touch $parent
    note "clock leaf [$output getName] of [$leaf_master getName] on [$parent getName] (stages [llength $stages]) for [[$iterm getInst] getName]"
    return $output
}

proc released_net {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error ECO 3 "released cell $inst_name is missing from the database"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        utl::error ECO 4 "released pin $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

# Inputs of the new cells
foreach entry [concat $eco_registers $eco_gates] {
    lassign $entry name cell pins
    set inst_name [expr {[lsearch -exact -index 0 $eco_registers $name] >= 0 ? $name : "eco1_$name"}]
    set inst [$block findInst $inst_name]
    set point [dict get $positions $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[is_output $iterm]} continue
        if {[dict exists $net_of $net]} {
            $iterm connect [dict get $net_of $net]
        } elseif {[dict exists $reused $net]} {
            lassign [dict get $reused $net] source source_pin
            join_tree $iterm [released_net $source $source_pin] $point [expr {$pin eq "CLK"}]
        } else {
            utl::error ECO 5 "net $net of $inst_name/$pin has no source"
        }
    }
}

# ----------------------------------------------------------------------------
# Changed register inputs and dead logic
# ----------------------------------------------------------------------------

proc sweep {net} {
    global removed block
    if {$net eq "NULL" || [llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} return
    set source [driver $net]
    set inputs {}
    if {$source ne "NULL"} {
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {sdf|dfr|dll|slgcp|IOPad|^RM_} $master]} return
        foreach iterm [$inst getITerms] {
            if {[is_input $iterm] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
    foreach name [lsort -unique $inputs] {
        set input [$block findNet $name]
        if {$input eq "NULL"} continue
        touch $input
        sweep $input
    }
}

foreach entry $eco_sinks {
    lassign $entry inst_name pin net
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {[dict exists $net_of $net]} {
        $iterm connect [dict get $net_of $net]
    } else {
        lassign [dict get $reused $net] source source_pin
        join_tree $iterm [released_net $source $source_pin] [center [$block findInst $inst_name]] 0
    }
    touch $old
    sweep $old
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains keep the lengths of the release's band rule, equal within one
# flop: the new flops are shared out to reach them. Each share, in
# nearest-neighbour order, joins its chain behind the chain's released flop
# nearest to the share: A.Q -> new flops -> B.SCD, where B followed A before.
# Their scan enable joins the scan_en tree.
proc pad_output {port pin} {
    global block
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm $pin]
        if {$output ne "NULL"} {
            return [$output getNet]
        }
    }
    utl::error ECO 6 "no pad on $port"
}

set scan_enable [pad_output scan_en p2c]

proc next_in_chain {flop} {
    foreach net [tree_nets [[$flop findITerm Q] getNet]] {
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
        }
    }
    return "NULL"
}

# Released chains, traced from their scan_in pads
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    set flops {}
    set net [pad_output "scan_in\[$chain\]" p2c]
    while {1} {
        set found ""
        foreach tree_net [tree_nets $net] {
            foreach iterm [loads $tree_net] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set found [$iterm getInst]
                }
            }
        }
        if {$found eq ""} break
        lappend flops $found
        set net [[$found findITerm Q] getNet]
    }
    lappend chains $flops
    note "scan: released chain $chain holds [llength $flops] flops"
}

# Nearest-neighbour order of all new flops, from the first module's centre
set left {}
foreach entry $eco_registers {
    lappend left [lindex $entry 0]
}
set here [dict get $positions [lindex $left 0]]
set order {}
while {[llength $left] > 0} {
    set best 0
    set best_distance 1e12
    for {set index 0} {$index < [llength $left]} {incr index} {
        set d [distance [dict get $positions [lindex $left $index]] $here]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
    }
    set name [lindex $left $best]
    lappend order $name
    set here [dict get $positions $name]
    set left [lreplace $left $best $best]
}

# Shares that give each chain the length of the release's band rule, the
# total flop count dealt into four equal bands
set lengths {}
foreach flops $chains {
    lappend lengths [llength $flops]
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $order]}]
set shares {}
for {set chain 0} {$chain < 4} {incr chain} {
    set target [expr {($chain + 1) * $total / 4 - $chain * $total / 4}]
    set share [expr {$target - [lindex $lengths $chain]}]
    if {$share < 0} {
        utl::error ECO 9 "chain $chain already holds [lindex $lengths $chain] flops, more than $target"
    }
    lappend shares $share
}

set start 0
for {set chain 0} {$chain < 4} {incr chain} {
    set count [lindex $shares $chain]
    if {$count == 0} continue
    set share [lrange $order $start [expr {$start + $count - 1}]]
    incr start $count

    set sum_x 0
    set sum_y 0
    foreach name $share {
        lassign [dict get $positions $name] x y
        incr sum_x $x
        incr sum_y $y
    }
    set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set anchor ""
    set anchor_distance 1e12
    foreach flop [lindex $chains $chain] {
        set d [distance [center $flop] $point]
        if {$d < $anchor_distance && [next_in_chain $flop] ne "NULL"} {
            set anchor $flop
            set anchor_distance $d
        }
    }
    set follower [next_in_chain $anchor]
    set source [$follower getNet]
    $follower disconnect
    touch $source

    foreach name $share {
        set flop [$block findInst $name]
        [$flop findITerm SCD] connect $source
        join_tree [$flop findITerm SCE] $scan_enable [dict get $positions $name] 0
        set source [[$flop findITerm Q] getNet]
    }
    $follower connect $source
    note "scan: chain $chain takes $count new flops after [$anchor getName] ([expr {$anchor_distance / 1000}] um away)"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Released cells are held FIRM, so the legalizer moves only the new ones
place_new $new_insts

lassign [fills_back $fills $new_insts] restored fill_removed
note "fill cells restored: $restored, left out under new cells: [llength $fill_removed]"
foreach name $fill_removed {
    lappend removed $name
}
check_placement

set moved 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets to route: $rerouted"
note "cells added: [llength $new_insts] (splits $split_count, clock leaves $leaf_count)"
foreach inst $new_insts {
    puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
note "cells removed: [llength $removed]"
foreach name $removed {
    puts $report "  removed $name"
}
close $report
