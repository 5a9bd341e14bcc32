# ============================================================================
# macros.tcl : bank rows, hop buffer pairs and the keep-out
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_side [expr {double([$core dx]) / $dbu}]
set ::macro_origin $core_x
set core_height [expr {double([$core dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

proc ::find_macro {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "macros: [llength $found] macros match $name, one expected"
    }
    return [lindex $found 0]
}

foreach name {bank_a0 bank_a1 bank_a2 bank_a3 bank_b0 bank_b1 bank_b2 bank_b3 hop_in0 hop_in1 hop_out0 hop_out1} {
    set macro($name) [::find_macro $block $name]
}

set bank_width  [expr {double([[$macro(bank_a0) getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$macro(bank_a0) getMaster] getHeight]) / $dbu}]
set hop_width   [expr {double([[$macro(hop_in0) getMaster] getWidth]) / $dbu}]
set hop_height  [expr {double([[$macro(hop_in0) getMaster] getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------

# Both rows keep 40 um between banks, each side of it a 20 um halo
set bank_gap     40.0
set halo         20.0
set keepout_side 300.0

# The channel inside each hop buffer pair is 200 um unless HOP_CHANNEL sets
# another width, which the compact derivative does
set hop_channel 200.0
if {[info exists ::env(HOP_CHANNEL)] && $::env(HOP_CHANNEL) ne ""} {
    set hop_channel [expr {double($::env(HOP_CHANNEL))}]
}
set bank_pitch   [expr {$bank_width + $bank_gap}]
set row_length   [expr {4 * $bank_width + 3 * $bank_gap}]

if {$row_length > $core_side} {
    utl::error FLW 912 [format "macros: a bank row needs %.1f um, the core is %.1f um wide" $row_length $core_side]
}

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

# The clock pad's net and the north pads' signals pass between bank_a1 and
# bank_a2, so that gap is centred on the clock pad as far as the core allows
set clock_pad ""
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk_core"} {
        foreach iterm [[$bterm getNet] getITerms] {
            set clock_pad [$iterm getInst]
        }
    }
}
set clock_x [expr {double([lindex [$clock_pad getLocation] 0] + [[$clock_pad getMaster] getWidth] / 2) / $dbu}]
set row_x [expr {$clock_x - $core_x - 2 * $bank_width - 1.5 * $bank_gap}]
set row_x [expr {max(0.0, min($row_x, $core_side - $row_length))}]

# Positions stay on the site grid counted from the core corner
proc ::place_at {inst x y orientation} {
    set x [expr {$::macro_origin + floor(($x - $::macro_origin) / 0.48) * 0.48}]
    set x [expr {round($x * 100) / 100.0}]
    set y [expr {floor($y * 100) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus firm
}

# Set A along the north edge, pins facing south
foreach index {0 1 2 3} {
    set x [expr {$core_x + $row_x + $index * $bank_pitch}]
    ::place_at $macro(bank_a$index) $x [expr {$core_y + $core_height - $bank_height}] R0
}

# Set B along the south edge, pins facing north. bank_b0 stands on the
# keep-out at the west end, in the column of bank_a0.
foreach index {1 2 3} {
    set x [expr {$core_x + $row_x + $index * $bank_pitch}]
    if {$x < $core_x + $keepout_side + $halo} {
        utl::error FLW 913 "macros: bank_b$index would reach into the keep-out"
    }
    ::place_at $macro(bank_b$index) $x $core_y MX
}
::place_at $macro(bank_b0) [expr {$core_x + $row_x}] [expr {$core_y + $keepout_side}] MX

# ----------------------------------------------------------------------------
# Hop buffer pairs
# ----------------------------------------------------------------------------

# The incoming pair stands at the west edge and the outgoing pair at the
# east edge. By default each pair faces across its channel at the middle of
# the core. With HOP_FACING set to outward, each pair turns its pins away
# from the other macro and stands between the bank rows with equal gaps
# above and below, so that every hop buffer opens into a gap that is open
# to the east or west.
set hop_facing inward
if {[info exists ::env(HOP_FACING)] && $::env(HOP_FACING) ne ""} {
    set hop_facing $::env(HOP_FACING)
}

if {$hop_facing eq "inward"} {
    set pair_low  [expr {$core_y + ($core_height - 2 * $hop_height - $hop_channel) / 2}]
    set pair_high [expr {$pair_low + $hop_height + $hop_channel}]
    set lower_orientation MX
    set upper_orientation R0
} elseif {$hop_facing eq "outward"} {
    set south_row [expr {$core_y + $keepout_side + $bank_height}]
    set north_row [expr {$core_y + $core_height - $bank_height}]
    set gap [expr {($north_row - $south_row - 2 * $hop_height - 2 * $halo) / 2}]
    set pair_low  [expr {$south_row + $gap}]
    set pair_high [expr {$pair_low + $hop_height + 2 * $halo}]
    set lower_orientation R0
    set upper_orientation MX
} else {
    utl::error FLW 915 "macros: HOP_FACING is $hop_facing, inward or outward expected"
}
if {$pair_low < $core_y + $keepout_side + $bank_height + 2 * $halo} {
    utl::error FLW 914 "macros: the incoming hop pair would meet bank_b0"
}

::place_at $macro(hop_in0) $core_x $pair_high $upper_orientation
::place_at $macro(hop_in1) $core_x $pair_low $lower_orientation
::place_at $macro(hop_out0) [expr {$core_x + $core_side - $hop_width}] $pair_high $upper_orientation
::place_at $macro(hop_out1) [expr {$core_x + $core_side - $hop_width}] $pair_low $lower_orientation

# ----------------------------------------------------------------------------
# Halos and keep-out
# ----------------------------------------------------------------------------

proc ::blockage {block dbu x1 y1 x2 y2} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

foreach name [array names macro] {
    set box [$macro($name) getBBox]
    ::blockage $block $dbu \
        [expr {max($core_x, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($core_y, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_x + $core_side, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($core_y + $core_height, double([$box yMax]) / $dbu + $halo)}]
}

# The south-west corner is left free of cells and macros for the test group's
# process monitor
::blockage $block $dbu $core_x $core_y [expr {$core_x + $keepout_side}] [expr {$core_y + $keepout_side}]

foreach name [lsort [array names macro]] {
    set inst $macro($name)
    set box [$inst getBBox]
    puts [format "macro %-9s %-30s %-3s at %9.2f %9.2f" $name [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
