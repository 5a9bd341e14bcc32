# ============================================================================
# write_netlist.tcl : final netlist, without and with supplies
# ============================================================================

source [file join [file dirname [info script]] read_corner.tcl]

# Fill, pad fillers, pad ring corners and bond pads carry no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_VERILOG_PG)
