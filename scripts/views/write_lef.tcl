# ============================================================================
# write_lef.tcl : abstract of the chip with its bond pads as pins
# ============================================================================

read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]

# The routed signal terminals lie on the bond pads' Metal5, which sign-off's
# routing layer limit asks for, and the core supply terminals on the grid's
# stripes. The package bonds to the pads' TopMetal2, so every terminal is
# rebuilt there with one port a bond pad. The database is not written back.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set net [[$inst findITerm pad] getNet]
    set bterm [$block findBTerm [$net getName]]
    set box [$inst getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
