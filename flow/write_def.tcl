# ============================================================================
# write_def.tcl : a saved stage written out as DEF and netlist
# ============================================================================

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

# Physical cells without logic stay out of the netlist
if {[info exists ::env(LAYOUT_VERILOG)]} {
    write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $::env(LAYOUT_VERILOG)
}
