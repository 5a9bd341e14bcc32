# ============================================================================
# pads.tcl : pad ring in the package order
# ============================================================================

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# North and south run west to east, east and west run south to north. A port
# name stands for its signal pad. VDD and VSS are core supply pads, IOVDD and
# IOVSS are I/O supply pads. Each side takes the supply pads whose instance
# names carry its letter (u_pad_n_vdd_0 on the north), in name order.
set pad_order(IO_NORTH) {
    IOVDD IOVSS VDD VSS VDD VSS VSS clk_core VDD flag_overload flag_irq
    IOVDD IOVSS out_clk out_strobe out_sel
}
set pad_order(IO_EAST) {
    out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6]
    IOVDD IOVSS
    out_data[7] out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13]
}
set pad_order(IO_WEST) {
    IOVDD IOVSS VDD VSS rst_n
    i2s_am_bclk i2s_am_lrclk i2s_am_sdata i2s_drm_bclk i2s_drm_lrclk i2s_drm_sdata
    mute VDD VSS IOVDD IOVSS
}
set pad_order(IO_SOUTH) {
    spi_sclk spi_cs_n spi_mosi spi_miso test_mode scan_en VDD VSS
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}

# ----------------------------------------------------------------------------
# Pads by query
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set supply_masters {
    VDD   sg13g2_IOPadVdd
    VSS   sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}
set side_letter {IO_NORTH n IO_EAST e IO_SOUTH s IO_WEST w}
foreach {row letter} $side_letter {
    foreach {kind master} $supply_masters {
        set supply_pads($letter,$kind) {}
    }
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    foreach {kind supply_master} $supply_masters {
        if {$master ne $supply_master} continue
        if {![regexp {^u_pad_([nesw])_} [$inst getName] -> letter]} {
            utl::error FLW 905 "pads: supply pad [$inst getName] names no side"
        }
        lappend supply_pads($letter,$kind) $inst
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        foreach bterm [[$pad_pin getNet] getBTerms] {
            set signal_pad([$bterm getName]) $inst
        }
    }
}

set pads_by_row {}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    set letter [dict get $side_letter $row]
    set names {}
    foreach entry $pad_order($row) {
        if {[info exists supply_pads($letter,$entry)]} {
            set key $letter,$entry
            if {![llength $supply_pads($key)]} {
                utl::error FLW 901 "pads: the netlist has fewer $entry pads named for $row than the ring needs"
            }
            set supply_pads($key) [lassign $supply_pads($key) inst]
        } elseif {[info exists signal_pad($entry)]} {
            set inst $signal_pad($entry)
            unset signal_pad($entry)
        } else {
            utl::error FLW 902 "pads: no pad drives or reads port $entry"
        }
        lappend names [$inst getName]
    }
    dict set pads_by_row $row $names
}

foreach key [array names supply_pads] {
    if {[llength $supply_pads($key)]} {
        utl::error FLW 903 "pads: [llength $supply_pads($key)] pads ($key) have no place in the ring"
    }
}
if {[array size signal_pad]} {
    utl::error FLW 904 "pads: no place in the ring for [lsort [array names signal_pad]]"
}

# ----------------------------------------------------------------------------
# Ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The pad cells stand behind the seal ring offset and the bond pads
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_pads -row $row {*}[dict get $pads_by_row $row]
}

place_corners sg13g2_Corner

# A filler between every two pads, because some supply pads break the kit's
# rules where they abut another pad
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_cells \
    -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows

# ----------------------------------------------------------------------------
# Signal terminals
# ----------------------------------------------------------------------------

# The bond pads carry every metal from Metal2 up. The signal terminals sit on
# their Metal5, so that no signal net has a shape above the routing layers,
# while the supply terminals stay on TopMetal2 with the grid.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $pin $metal5 {*}$shape
        }
        $pin setPlacementStatus $status
    }
}
