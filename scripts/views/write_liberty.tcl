# ============================================================================
# write_liberty.tcl : timing model of the chip at one corner
# ============================================================================

source [file join [file dirname [info script]] read_corner.tcl]

read_sdc $::env(VIEWS_SDC)

# The forwarded clock is defined on its own output pin, and the model would
# relate that pin to itself, which OpenSTA drops on reading (STA-1212).
# Without the generated clock, out_clk gets its clock-to-output arc from
# clk_core like the bus that it strobes.
delete_generated_clock [get_clocks out_clk]

set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name rochefort_chip_$corner -cell_name rochefort_chip $::env(VIEWS_LIBERTY)
