# ============================================================================
# hold.tcl : hold repair on the ECO's paths, one mode at the fast corner
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
source [file join [file dirname [info script]] fill_cells.tcl]
source $::env(ECO_EDITS)

# ----------------------------------------------------------------------------
# Paths of the new cells
# ----------------------------------------------------------------------------

# The release was repaired to a hold margin of 0.05 ns. Paths that start or
# end at a new cell are brought back to it with a delay cell before the
# endpoint. Released paths are left alone.
set margin 0.05
set new_names [dict create]
foreach entry $eco_registers {
    dict set new_names [string map {"\\" ""} [lindex $entry 0]] 1
}

proc is_new {pin} {
    global new_names
    set name [string map {"\\" ""} [get_full_name [get_cells -of_objects $pin]]]
    return [expr {[dict exists $new_names $name] || [string match eco1_* $name]}]
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    if {![is_new $endpoint] && ![is_new $startpoint]} continue
    if {[get_property $endpoint direction] ne "input"} continue
    lappend endpoints [list [get_full_name $endpoint] [get_property $path slack]]
}
puts "hold: [llength $endpoints] endpoints of new paths under $margin ns"
if {[llength $endpoints] == 0} {
    write_db $::env(ECO_RESULT)
    exit
}

set fills [fills_out]
global_route -start_incremental

set added {}
set count 0
foreach entry $endpoints {
    lassign $entry pin_name slack
    set pin [get_pins $pin_name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set delays [expr {int(ceil(($margin - $slack) / 0.2))}]
    for {set index 0} {$index < $delays} {incr index} {
        incr count
        set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco1_hold_$count -net_name eco1_hold_net_$count]
        lappend added [$block findInst [get_full_name $buffer]]
    }
    puts [format "hold: %s at %.3f ns, %d delay cells" $pin_name $slack $delays]
}

place_new $added
lassign [fills_back $fills $added] restored left_out
puts "hold: fill cells left out under delay cells: [llength $left_out]"
foreach name $left_out {
    puts "hold: removed $name"
}
foreach inst $added {
    puts "hold: added [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/hold_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(ECO_RESULT)
