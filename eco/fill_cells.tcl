# ============================================================================
# fill_cells.tcl : fill cells around ECO placement
# ============================================================================

# Every fill cell comes out for the legalizer and goes back in afterwards,
# unless a new cell now covers it, so that only fill under new cells changes
proc fills_out {} {
    set block [ord::get_db_block]
    set fills {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend fills [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fills
}

proc fills_back {fills new_insts} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set covered [dict create]
    foreach inst $new_insts {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set left_out {}
    foreach fill $fills {
        lassign $fill name master x y orient
        set cell [$db findMaster $master]
        set x_max [expr {$x + [$cell getWidth]}]
        set free 1
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend left_out $name
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    return [list $restored $left_out]
}

# Released cells are held FIRM, so the legalizer moves only the new ones
proc place_new {new_insts} {
    set block [ord::get_db_block]
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] >= 0} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
}
