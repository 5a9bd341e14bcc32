# ============================================================================
# pad_timing.tcl : slack and pad arcs at every signal pin
# ============================================================================

source [file join [file dirname [info script]] .. read_stage.tcl]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# openroad's extract_parasitics does not annotate the timer itself, so the
# result goes through a SPEF, which replaces the estimates of read_stage.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(PAD_TIMING_OUT)].spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Each call of find_timing_paths frees the path ends of the one before, so
# the slack is read before the next call
proc worst_slack {direction port path_delay} {
    set worst ""
    foreach path_end [find_timing_paths $direction $port -path_delay $path_delay -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc pad_arcs {from_pin to_pin} {
    sta::redirect_string_begin
    report_dcalc -from $from_pin -to $to_pin -max -digits 4
    set text [sta::redirect_string_end]

    set arcs [dict create]
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ [\^v] -> \S+ ([\^v])$} $line -> symbol]} {
            set edge [expr {$symbol eq "^" ? "rise" : "fall"}]
            set fields [dict create]
        } elseif {$edge eq ""} {
            continue
        } elseif {[regexp {input_net_transition = (\S+)} $line -> value] && ![dict exists $fields slew]} {
            dict set fields slew $value
        } elseif {[regexp {total_output_net_capacitance = (\S+)} $line -> value] && ![dict exists $fields load]} {
            dict set fields load $value
        } elseif {[regexp {^Delay = (\S+)} $line -> value]} {
            dict set fields delay $value
            dict set arcs $edge $fields
            set edge ""
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $arcs $edge]} {
            utl::error FLW 920 "pad_timing: no $edge arc from [get_full_name $from_pin] to [get_full_name $to_pin]"
        }
    }
    return $arcs
}

proc slack_text {slack} {
    return [expr {$slack eq "" ? "-" : [format %.4f $slack]}]
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set block [ord::get_db_block]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]

    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            set pad [$inst getName]
        }
    }
    if {$pad eq ""} {
        utl::error FLW 921 "pad_timing: port $name reaches no pad cell"
    }
    set cell [[[$block findInst $pad] getMaster] getName]

    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set arcs [pad_arcs [get_pins $pad/pad] [get_pins $pad/p2c]]
        set setup [worst_slack -from $port max]
        set hold [worst_slack -from $port min]
    } else {
        set arcs [pad_arcs [get_pins $pad/c2p] [get_pins $pad/pad]]
        set setup [worst_slack -to $port max]
        set hold [worst_slack -to $port min]
    }

    if {$name in $clock_ports} {
        set kind clock
    } elseif {[sta::pin_sim_logic_value [get_pins $pad/pad]] in {0 1}} {
        set kind constant
    } elseif {$setup eq "" && $hold eq ""} {
        set kind untimed
    } else {
        set kind timed
    }

    set row [list $name $direction $pad $cell $kind [slack_text $setup] [slack_text $hold]]
    foreach edge {rise fall} {
        foreach field {slew load delay} {
            lappend row [dict get $arcs $edge $field]
        }
    }
    lappend rows $row
}

# ----------------------------------------------------------------------------
# Output pads at one picofarad more
# ----------------------------------------------------------------------------

# The package lead adds its own capacitance to the board's load, so every
# output arc is taken again at 1 pF more. This changes the loads, so it
# comes after all the slacks.
set out [open $::env(PAD_TIMING_OUT) w]
puts $out "# corner $corner"
puts $out "# io_liberty $kit/sg13g2_io/lib/$io_lib.lib"
puts $out [join {port direction pad cell kind setup hold rise_slew rise_load rise_delay
    fall_slew fall_load fall_delay rise_delay_more fall_delay_more} \t]

foreach row $rows {
    lassign $row name direction pad
    if {$direction eq "output"} {
        set_load [expr {[lindex $row 8] + 1.0}] [get_ports $name]
        set arcs [pad_arcs [get_pins $pad/c2p] [get_pins $pad/pad]]
        lappend row [dict get $arcs rise delay] [dict get $arcs fall delay]
    } else {
        lappend row - -
    }
    puts $out [join $row \t]
}
close $out
