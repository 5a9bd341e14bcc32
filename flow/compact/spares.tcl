# ============================================================================
# spares.tcl : spare cell clusters spread by the placed logic
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# The gates that logic fixes take, and one scan flop. Every input is tied
# low through tie cells of eight loads each, the kit's fanout limit.
set cluster_cells {
    inv_0  sg13g2_inv_2
    inv_1  sg13g2_inv_2
    nand_0 sg13g2_nand2_1
    nand_1 sg13g2_nand2_1
    nor_0  sg13g2_nor2_1
    nor_1  sg13g2_nor2_1
    aoi    sg13g2_a21oi_1
    mux    sg13g2_mux2_1
    xor    sg13g2_xor2_1
    buf    sg13g2_buf_2
    flop   sg13g2_sdfrbpq_1
}
set tie_master  sg13g2_tielo
set tie_fanout  8
set spare_share 0.01
set bin_side    150.0

# ----------------------------------------------------------------------------
# Placed logic
# ----------------------------------------------------------------------------

proc ::is_logic {master} {
    return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

set bins_x [expr {int(ceil([$core dx] / ($bin_side * $dbu)))}]
set bins_y [expr {int(ceil([$core dy] / ($bin_side * $dbu)))}]
set logic_count 0
foreach inst [$block getInsts] {
    if {![::is_logic [$inst getMaster]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($bins_x - 1, max(0, ($x - [$core xMin]) / round($bin_side * $dbu)))}]
    set row    [expr {min($bins_y - 1, max(0, ($y - [$core yMin]) / round($bin_side * $dbu)))}]
    lappend bin_cells($column,$row) [list $x $y]
    incr logic_count
}

set cluster_size [expr {[llength $cluster_cells] / 2}]
set cluster_count [expr {max(1, round($spare_share * $logic_count / $cluster_size))}]

# ----------------------------------------------------------------------------
# Clusters by density
# ----------------------------------------------------------------------------

# Each bin gets its share of the clusters by largest remainder, and a bin
# with several splits its cells into strips of equal count from west to
# east, one cluster at the centre of each strip
set shares {}
set given 0
foreach key [array names bin_cells] {
    set exact [expr {double([llength $bin_cells($key)]) * $cluster_count / $logic_count}]
    set whole [expr {int(floor($exact))}]
    set quota($key) $whole
    incr given $whole
    lappend shares [list $key [expr {$exact - $whole}]]
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $cluster_count} break
    incr quota([lindex $entry 0])
    incr given
}

set targets {}
foreach key [lsort [array names quota]] {
    if {$quota($key) == 0} continue
    set cells [lsort -integer -index 0 $bin_cells($key)]
    set count [llength $cells]
    for {set part 0} {$part < $quota($key)} {incr part} {
        set strip [lrange $cells [expr {$part * $count / $quota($key)}] [expr {($part + 1) * $count / $quota($key) - 1}]]
        set sum_x 0
        set sum_y 0
        foreach cell $strip {
            incr sum_x [lindex $cell 0]
            incr sum_y [lindex $cell 1]
        }
        lappend targets [list [expr {$sum_x / [llength $strip]}] [expr {$sum_y / [llength $strip]}]]
    }
}

# ----------------------------------------------------------------------------
# Free spans
# ----------------------------------------------------------------------------

# A cluster takes one run of sites on one row, clear of blockages (macro
# halos and the keep-out), macros and the clusters placed before it
set cluster_width 0
foreach {role master_name} $cluster_cells {
    incr cluster_width [[$db findMaster $master_name] getWidth]
}
set tie_width [[$db findMaster $tie_master] getWidth]

# The flop ties only its data input
set input_count 1
foreach {role master_name} $cluster_cells {
    if {$role eq "flop"} continue
    foreach mterm [[$db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr input_count
        }
    }
}
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]

set ::taken {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc ::span_free {x1 y1 x2 y2} {
    foreach box $::taken {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}

set ::rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list $row [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
}

proc ::free_span {x y width} {
    set step [expr {10 * 480}]
    set by_distance [lsort -integer -index 0 [lmap entry $::rows {
        list [expr {abs([lindex $entry 1] - $y)}] {*}$entry
    }]]
    for {set shift 0} {$shift < 200} {incr shift} {
        foreach offset [list [expr {$shift * $step}] [expr {-$shift * $step}]] {
            foreach entry [lrange $by_distance 0 40] {
                lassign $entry distance row row_y row_x1 row_x2 row_y2
                set site [[$row getSite] getWidth]
                set left [expr {$x - $width / 2 + $offset}]
                set left [expr {$row_x1 + (($left - $row_x1) / $site) * $site}]
                if {$left < $row_x1 || $left + $width > $row_x2} continue
                if {[::span_free $left $row_y [expr {$left + $width}] $row_y2]} {
                    return [list $row $left]
                }
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------

proc ::pad_output {block port} {
    set bterm [$block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set output [[$iterm getInst] findITerm p2c]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    utl::error FLW 961 "spares: no net leaves the $port pad"
}

set core_clock  [::pad_output $block clk_core]
set scan_enable [::pad_output $block scan_en]

# Spare flops take clock and reset from the core flops that the clock pad
# drives directly and whose reset is a synchronized reset. A tie, or the raw
# reset that comes straight from its pad into the synchronizer, is skipped:
# a spare flop on the raw reset would stand as a synchronizer's first stage.
set ::clock_flops {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset eq "NULL"} continue
        set tied 0
        foreach driver [$reset getITerms] {
            if {![$driver isOutputSignal]} continue
            set master [[$driver getInst] getMaster]
            if {[string match sg13g2_tie* [$master getName]] || [$master isPad]} {
                set tied 1
            }
        }
        if {$tied} continue
        lassign [$inst getLocation] x y
        lappend ::clock_flops [list $x $y $reset]
    }
}
if {![llength $::clock_flops]} {
    utl::error FLW 962 "spares: no core flop on [$core_clock getName] with a reset"
}

proc ::nearest_reset {x y} {
    set best ""
    foreach entry $::clock_flops {
        lassign $entry fx fy reset
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $reset]
        }
    }
    return [lindex $best 1]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set cluster 0
set spare_cells 0
foreach target $targets {
    lassign $target x y
    set width [expr {$cluster_width + $tie_count * $tie_width}]
    set spot [::free_span $x $y $width]
    if {$spot eq ""} {
        utl::error FLW 963 [format "spares: no free row span near %.1f %.1f um" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $spot row left
    set row_y [lindex [[$row getBBox] yMin] 0]
    set prefix [format "spare_%02d" $cluster]

    set cursor $left
    set cells {}
    foreach {role master_name} $cluster_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${prefix}_$role"]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        lappend cells $inst
        incr spare_cells
    }

    set ties {}
    for {set index 0} {$index < $tie_count} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie_$index"]
        $tie setOrient [$row getOrient]
        $tie setLocation $cursor [[$row getBBox] yMin]
        $tie setPlacementStatus PLACED
        incr cursor $tie_width
        # A tie net named as its tie cell was read without parasitics by
        # the sign-off timing, so the nets take names of their own
        set net [odb::dbNet_create $block "${prefix}_low_$index"]
        [$tie findITerm L_LO] connect $net
        lappend ties [list $net 0]
    }
    lappend ::taken [list $left [[$row getBBox] yMin] $cursor [[$row getBBox] yMax]]

    # Inputs in turn on the tie nets, eight to a net
    set tied_inputs {}
    foreach inst $cells {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend tied_inputs [$inst findITerm D]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend tied_inputs $iterm
            }
        }
    }
    if {[llength $tied_inputs] > $tie_count * $tie_fanout} {
        utl::error FLW 964 "spares: [llength $tied_inputs] inputs for $tie_count tie cells"
    }
    set index 0
    foreach iterm $tied_inputs {
        $iterm connect [lindex $ties [expr {$index / $tie_fanout}] 0]
        incr index
    }

    foreach inst $cells {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue

        # The flop is clocked and reset as its neighbours, takes scan_en, and
        # holds its own output on SCD until the chains are stitched
        lassign [$inst getLocation] fx fy
        [$inst findITerm CLK] connect $core_clock
        [$inst findITerm RESET_B] connect [::nearest_reset $fx $fy]
        [$inst findITerm SCE] connect $scan_enable
        set q_net [odb::dbNet_create $block "[$inst getName]_q"]
        [$inst findITerm Q] connect $q_net
        [$inst findITerm SCD] connect $q_net
    }
    incr cluster
}

global_connect

# Gates and ties are kept from repair; the flops stay free, because the
# tree builder stops on a flop that may not be touched
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 965 "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

puts [format "spares: %d clusters of %d cells, %d spare cells for %d logic cells (%.2f%%), %d tie cells" \
    $cluster $cluster_size $spare_cells $logic_count [expr {100.0 * $spare_cells / $logic_count}] \
    [expr {$cluster * $tie_count}]]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The release's stitching takes the spare flops into the four chains
source [file join [file dirname [info script]] .. scan_stitch.tcl]
