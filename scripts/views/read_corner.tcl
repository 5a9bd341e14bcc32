# ============================================================================
# read_corner.tcl : routed chip with one corner's Liberty
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# One corner a session, because a generated clock's latency and a model's
# arcs mix the corners when several are loaded
set corner $::env(VIEWS_CORNER)
set corner_files {
    slow_1p08V_125C  {sg13g2_stdcell_slow_1p08V_125C  sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C}
    typ_1p20V_25C    {sg13g2_stdcell_typ_1p20V_25C    sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C}
    fast_1p32V_m40C  {sg13g2_stdcell_fast_1p32V_m40C  sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_corner

read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/$io_lib.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

read_db $::env(VIEWS_DB)
