# ============================================================================
# macro_antennas.tcl : diodes on the SRAM pins' nets
# ============================================================================

# The SRAM abstracts carry no antenna values, so the router's check passes
# nets across their edges that break the rule in the GDS. A diode is put
# beside each SRAM input and beside each gate that an SRAM output drives.

set db     [ord::get_db]
set block  [ord::get_db_block]
set diode  [$db findMaster sg13g2_antennanp]

proc ::add_diode {block diode net x y} {
    set name "macro_diode_[incr ::macro_diode_count]"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
set ::macro_diode_count 0

# ----------------------------------------------------------------------------
# Diodes by pin
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            ::add_diode $block $diode $net [$box xMin] [$box yMin]
            continue
        }

        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
            lassign [[$sink getInst] getLocation] x y
            ::add_diode $block $diode $net $x $y
        }
    }
}

global_connect
detailed_placement
check_placement -verbose
puts "antennas: $::macro_diode_count diodes on SRAM nets"
