# ============================================================================
# scan_stitch.tcl : four scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set chain_count 4

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

proc ::pad_net {block port pin} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ne $port} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set pad_pin [[$iterm getInst] findITerm $pin]
            if {$pad_pin ne "NULL"} {
                return $pad_pin
            }
        }
    }
    utl::error FLW 931 "scan: no pad for $port"
}

proc ::clocked_by_pad {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are dealt into four bands of equal count from west to east, so every
# chain stays short and of equal length. Each band runs towards its scan_out
# pad and ends on the flop nearest to it, because in the functional mode
# that last flop drives the pad within one core cycle.
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 932 "scan: $total scan flops for $chain_count chains"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set output_pad [::pad_net $block "scan_out\[$chain\]" c2p]
    set pad_box [$output_pad getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set band {}
    foreach entry [lrange $flops $first $last] {
        lassign $entry inst x y
        lappend band [list $inst $x $y [expr {abs($x - $pad_x) + abs($y - $pad_y)}]]
    }
    set band [lsort -integer -decreasing -index 3 $band]

    # The chain ends on the flop nearest the pad that the clock pad drives
    # directly, because that flop is later clocked ahead of the tree. Bank
    # port registers, which hold the critical read capture, and the output
    # bus registers are passed over.
    for {set index [expr {[llength $band] - 1}]} {$index > 0} {incr index -1} {
        set inst [lindex $band $index 0]
        if {![regexp {u_port\.|u_pol\.out_} [$inst getName]] && [::clocked_by_pad $inst]} break
    }
    set band [concat [lreplace $band $index $index] [list [lindex $band $index]]]

    # A chain never ends on the first stage of a synchronizer, because that
    # stage may go metastable in capture
    set tail [lindex $band end 0]
    if {[string match *stage1* [$tail getName]]} {
        set band [concat [lrange $band 0 end-2] [list [lindex $band end] [lindex $band end-1]]]
    }

    set source [[::pad_net $block "scan_in\[$chain\]" p2c] getNet]
    foreach entry $band {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$inst findITerm Q] getNet]
    }

    set old_net [$output_pad getNet]
    $output_pad disconnect
    $output_pad connect $source

    # The core's constant scan output is left without a reader
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set driver [lindex [$old_net getITerms] 0]
        set tie [$driver getInst]
        $driver disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }

    puts "scan: chain $chain has [llength $band] flops"
}
