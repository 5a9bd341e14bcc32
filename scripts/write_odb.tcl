# ============================================================================
# write_odb.tcl : routed DEF into an OpenROAD database
# ============================================================================

# The sign-off command reads an OpenROAD database with every master it
# holds, the flow's bond pads included, which a DEF alone cannot carry.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_ODB)
