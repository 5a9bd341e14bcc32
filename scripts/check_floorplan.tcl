# ============================================================================
# check_floorplan.tcl : a placed or routed layout against the floorplan
# ============================================================================
#
# Run as: FLOORPLAN_DEF=placed.def openroad -exit scripts/check_floorplan.tcl
# FLOORPLAN_STAGE=routed takes a final DEF. Exits 1 on any finding.

set stage placed
if {[info exists ::env(FLOORPLAN_STAGE)]} { set stage $::env(FLOORPLAN_STAGE) }
if {$stage ni {placed routed}} {
    puts "FLOORPLAN_STAGE is $stage, not placed or routed"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# FLOORPLAN_CONFIG names one settings file or several, and a later file's
# setting replaces an earlier one's
array set setting {}
foreach file $::env(FLOORPLAN_CONFIG) {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(\S+)} $line -> name value]} {
            set setting($name) $value
        }
    }
    close $config
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout 300.0

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isFiller] || [$master isCover]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout * $keepout)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um)" \
    [expr {100 * $utilization}] $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
# The target (53% unless the settings give START_UTILIZATION) holds for
# the design as first placed. A routed layout also carries the clock tree
# and repair cells, so its figure is only shown.
set target_utilization 0.53
if {[info exists setting(START_UTILIZATION)]} { set target_utilization $setting(START_UTILIZATION) }
if {$stage eq "placed" && abs($utilization - $target_utilization) > 0.02} {
    fail [format "utilization %.1f%% is not %.1f%% within 2 points" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}]]
}
if {abs([$core dx] - [$core dy]) > 4 * $dbu} {
    fail "the core is not square"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_x [expr {[$core xMin] + round($keepout * $dbu)}]
set keepout_y [expr {[$core yMin] + round($keepout * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $keepout_x && [$box xMax] > [$core xMin]
        && [$box yMin] < $keepout_y && [$box yMax] > [$core yMin]} {
        fail "[$inst getName] lies in the south-west keep-out"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set expected_orientation {
    bank_a0 R0 bank_a1 R0 bank_a2 R0 bank_a3 R0
    bank_b0 MX bank_b1 MX bank_b2 MX bank_b3 MX
    hop_in0 R0 hop_in1 MX hop_out0 R0 hop_out1 MX
}

# Hop buffer pairs whose pins face away from each other
if {[info exists setting(HOP_FACING)] && $setting(HOP_FACING) eq "outward"} {
    dict set expected_orientation hop_in0 MX
    dict set expected_orientation hop_in1 R0
    dict set expected_orientation hop_out0 MX
    dict set expected_orientation hop_out1 R0
}
foreach {name orientation} $expected_orientation {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match $name"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set macro($name) $box
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], the plan has $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        fail "$name lies off the 5 nm manufacturing grid"
    }
}
if {[array size macro] == 12} {
    foreach index {0 1 2 3} {
        if {[$macro(bank_a$index) yMax] != [$core yMax]} { fail "bank_a$index is off the north edge" }
    }
    foreach index {1 2 3} {
        if {[$macro(bank_b$index) yMin] != [$core yMin]} { fail "bank_b$index is off the south edge" }
    }
    if {[$macro(bank_b0) yMin] < $keepout_y || [$macro(bank_b0) xMin] > [$macro(bank_b1) xMin]} {
        fail "bank_b0 is not above the keep-out at the west end"
    }
    if {[$macro(hop_in0) xMax] > [$macro(hop_out0) xMin] || [$macro(hop_in0) yMin] < [$macro(hop_in1) yMax]
        || [$macro(hop_out0) yMin] < [$macro(hop_out1) yMax]} {
        fail "the hop pairs are not incoming west and outgoing east, upper over lower"
    }
    set gap_middle [expr {([$macro(bank_a1) xMax] + [$macro(bank_a2) xMin]) / 2}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$inst getName] [$inst getBBox]] }
}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first name_a box_a
        lassign $second name_b box_b
        if {$name_a >= $name_b} continue
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
            && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            fail "macros $name_a and $name_b overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {!$open_supply} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
            incr open_supply
        }
    }
}
if {$open_supply > 1} { fail "$open_supply supply pins in all are not on a supply net" }

# Every grid shape reaches the pads. Cells are not judged here, because at
# global placement they are not on their rows yet.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
        fail "the $net grid has shapes that reach no supply pad"
    }
}

# Each SRAM takes both supplies from Metal5 straps through vias on its
# Metal4 pins
set via_boxes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend via_boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} { set count($net) 0 }
    foreach entry $via_boxes {
        lassign $entry net x1 y1 x2 y2
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
            incr count($net)
        }
    }
    foreach net {VDD VSS} {
        if {$count($net) == 0} {
            fail "[$inst getName] has no Metal4 to Metal5 via on $net"
        }
    }
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set plan(north) {
    IOVDD IOVSS VDD VSS VDD VSS VSS clk_core VDD flag_overload flag_irq
    IOVDD IOVSS out_clk out_strobe out_sel
}
set plan(east) {
    out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6]
    IOVDD IOVSS
    out_data[7] out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13]
}
set plan(west) {
    IOVDD IOVSS VDD VSS rst_n
    i2s_am_bclk i2s_am_lrclk i2s_am_sdata i2s_drm_bclk i2s_drm_lrclk i2s_drm_sdata
    mute VDD VSS IOVDD IOVSS
}
set plan(south) {
    spi_sclk spi_cs_n spi_mosi spi_miso test_mode scan_en VDD VSS
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
set supply_kind {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

set die [$block getDieArea]
foreach side {north east south west} { set seen($side) {} }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    if {[dict exists $supply_kind $master]} {
        set label [dict get $supply_kind $master]
    } else {
        set label ""
        set pad_pin [$inst findITerm pad]
        if {[$pad_pin getNet] ne "NULL"} {
            foreach bterm [[$pad_pin getNet] getBTerms] { set label [$bterm getName] }
        }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > [$core yMax]} {
        set side north
        lappend seen(north) [list $x $label]
    } elseif {$y < [$core yMin]} {
        set side south
        lappend seen(south) [list $x $label]
    } elseif {$x > [$core xMax]} {
        set side east
        lappend seen(east) [list $y $label]
    } else {
        set side west
        lappend seen(west) [list $y $label]
    }

    # Instance names carry their side's letter
    if {![regexp {^u_pad_([nesw])_} [$inst getName] -> letter] || $letter ne [string index $side 0]} {
        fail "[$inst getName] stands on the $side side"
    }
}
foreach side {north east south west} {
    set order [lmap entry [lsort -integer -index 0 $seen($side)] {lindex $entry 1}]
    if {$order ne [list {*}$plan($side)]} {
        fail "$side pads are \{[join $order]\}, the plan has \{[join $plan($side)]\}"
    }
}

# The clock pad faces the gap between bank_a1 and bank_a2
if {[info exists gap_middle]} {
    foreach entry $seen(north) {
        if {[lindex $entry 1] eq "clk_core" && abs([lindex $entry 0] - $gap_middle) > 200 * $dbu} {
            fail [format "the clock pad stands %.0f um from the gap between bank_a1 and bank_a2" [um [expr {abs([lindex $entry 0] - $gap_middle)}]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[info exists setting($name)]} {
        set layer($name) $setting($name)
    } else {
        fail "the flow sets no $name"
        set layer($name) ""
    }
}
if {$layer(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signals may route up to $layer(MAX_ROUTING_LAYER), the plan stops at Metal5"
}
if {$layer(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
    fail "signals start on $layer(MIN_ROUTING_LAYER)"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc pad_pin {block port pin} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ne $port} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set found [[$iterm getInst] findITerm $pin]
            if {$found ne "NULL"} { return $found }
        }
    }
    return "NULL"
}

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        fail "[$inst getName] is a flop without scan"
    }
}
# Repair may put buffers and inverter pairs on scan_en and between the
# links of a chain, so nets are followed through them. Each reached pin
# comes with the number of inverters passed. Hold repair after the clock
# tree adds delay cells there too, which only a routed layout has.
if {$stage eq "routed"} {
    set passing {^sg13g2_(buf|dlygate4sd\d|inv)_\d+$}
} else {
    set passing {^sg13g2_(buf|inv)_\d+$}
}
proc reached_pins {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp $::passing [$master getName] -> kind]} {
            set output [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                set step [expr {$kind eq "inv" ? 1 : 0}]
                lappend found {*}[reached_pins [$output getNet] [expr {$inversions + $step}]]
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    return $found
}

set enable_pins {}
foreach entry [reached_pins [[pad_pin $block scan_en p2c] getNet]] {
    lassign $entry iterm inversions
    if {[[$iterm getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
        dict set enable_pins [[$iterm getInst] getName] 1
    }
}
set missing 0
foreach inst $scan_flops {
    if {![dict exists $enable_pins [$inst getName]]} {
        if {!$missing} { fail "[$inst getName] does not take scan_en" }
        incr missing
    }
}
if {$missing > 1} { fail "$missing scan flops in all do not take scan_en" }

set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[pad_pin $block "scan_in\[$chain\]" p2c] getNet]
    set end [pad_pin $block "scan_out\[$chain\]" c2p]
    set length 0
    set reached_end 0
    while {$net ne "NULL"} {
        set next ""
        foreach entry [reached_pins $net] {
            lassign $entry iterm inversions
            if {$inversions % 2} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
            if {$iterm eq $end} { set reached_end 1 }
        }
        if {$reached_end || $next eq ""} break
        incr length
        set net [[$next findITerm Q] getNet]
        if {$length > [llength $scan_flops]} break
    }
    if {!$reached_end} {
        fail "scan chain $chain does not reach scan_out\[$chain\] ($length flops followed)"
    }
    lappend lengths $length
    incr chained $length
}
puts "scan chains: $lengths flops, [llength $scan_flops] scan flops"
if {$chained != [llength $scan_flops]} {
    fail "the chains hold $chained of [llength $scan_flops] scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "the chains differ in length: $lengths"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# With FLOORPLAN_SPARES=1 every cluster holds its full set of kinds, fixed,
# outside every halo and the keep-out, with each gate input and each flop's
# data input on a spare tie cell and no gate output read. Without it the
# layout must hold no spare cell.
#
# FLOORPLAN_SPARES_USED names the spares that a metal-only change has wired
# in. Each of those must read no tie and drive a load (a flop through its data
# input alone), and every other spare is held to the rules above.
set spare_roles {inv_0 inv_1 nand_0 nand_1 nor_0 nor_1 aoi mux xor buf flop}
set expect_spares [expr {[info exists ::env(FLOORPLAN_SPARES)] && $::env(FLOORPLAN_SPARES)}]
set spares_used {}
if {[info exists ::env(FLOORPLAN_SPARES_USED)]} { set spares_used $::env(FLOORPLAN_SPARES_USED) }
set spares_seen {}
set halo 20.0
if {[info exists setting(MACRO_PLACE_HALO)]} { set halo [lindex $setting(MACRO_PLACE_HALO) 0] }

set logic_count 0
set spare_count 0
array set cluster_roles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} {
        if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr logic_count }
        continue
    }
    if {!$expect_spares} {
        fail "[$inst getName] is a spare cell, and this layout has none in its plan"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    foreach entry $macro_boxes {
        lassign $entry macro_name macro_box
        if {[$box xMin] < [$macro_box xMax] + $reach && [$box xMax] > [$macro_box xMin] - $reach
            && [$box yMin] < [$macro_box yMax] + $reach && [$box yMax] > [$macro_box yMin] - $reach} {
            fail "[$inst getName] lies in the halo of $macro_name"
        }
    }
    if {[string match tie_* $role]} continue
    incr spare_count
    lappend cluster_roles($cluster) $role

    set is_used [expr {[lsearch -exact $spares_used [$inst getName]] >= 0}]
    if {$is_used} { lappend spares_seen [$inst getName] }
    set drives 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$role eq "flop" || $net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                incr drives
                if {!$is_used} {
                    fail "[$inst getName]/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            continue
        }
        if {$role eq "flop" && $pin ne "D"} {
            if {$net eq "NULL"} { fail "[$inst getName]/$pin is open" }
            continue
        }
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match spare_*_tie_* [[$driver getInst] getName]]
                    && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied && !$is_used} { fail "[$inst getName]/$pin is not on a spare tie cell" }
        if {$tied && $is_used} { fail "[$inst getName]/$pin is used by the change and still on a tie cell" }
        if {$net eq "NULL"} { fail "[$inst getName]/$pin is open" }
    }
    if {$is_used && $role ne "flop" && !$drives} {
        fail "[$inst getName] is used by the change and drives nothing"
    }
}
foreach name $spares_used {
    if {[lsearch -exact $spares_seen $name] < 0} { fail "used spare $name is not in the layout" }
}
if {[llength $spares_used]} {
    puts "spare cells used by the change: [llength $spares_seen]"
}
if {$expect_spares} {
    foreach cluster [lsort [array names cluster_roles]] {
        if {[lsort $cluster_roles($cluster)] ne [lsort $spare_roles]} {
            fail "spare cluster $cluster holds \{[lsort $cluster_roles($cluster)]\}"
        }
    }
    set share [expr {$logic_count ? 100.0 * $spare_count / $logic_count : 0.0}]
    puts [format "spare cells: %d in %d clusters, %.2f%% of %d logic cells" \
        $spare_count [array size cluster_roles] $share $logic_count]
    # The count holds every logic cell of the layout, so the clock tree and
    # repair cells of a routed layout lower the share by about a fifth
    if {$share < 0.7 || $share > 1.3} {
        fail [format "spare cells are %.2f%% of the logic cells, the plan has about 1%%" $share]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set verdict [expr {$stage eq "routed" ? "floorplan check (routed)" : "floorplan check"}]
if {$failures} {
    puts "$verdict: $failures findings"
    exit 1
}
puts "$verdict: pass"
