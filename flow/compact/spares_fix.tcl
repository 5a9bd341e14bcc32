# ============================================================================
# spares_fix.tcl : spare cells fixed where legalization put them
# ============================================================================

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
if {!$fixed} {
    utl::error FLW 966 "spares: no spare cells to fix"
}
puts "spares: $fixed spare and tie cells fixed"
