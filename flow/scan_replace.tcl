# ============================================================================
# scan_replace.tcl : every flop swapped for its scan twin
# ============================================================================

# Runs before the power grid. Each scan flop takes scan_en on SCE and holds
# its own output on SCD until the chains are stitched after placement.

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_enable ""
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ne "scan_en"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set output [[$iterm getInst] findITerm p2c]
        if {$output ne "NULL"} {
            set scan_enable [$output getNet]
        }
    }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
    utl::error FLW 921 "scan: no net leaves the scan_en pad"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# A flop whose Q is unread gets a net there, so the chain can pass through it
proc ::output_net {block inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return [$output getNet]
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} [[$inst getMaster] getName] -> base]} continue

    # The scan twin has two more pins, so the flop is made anew under its
    # own name and takes over the old connections
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_s$base] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [::output_net $block $inst]
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 922 "scan: [llength $plain] sequential cells have no scan twin, such as [lindex $plain 0]"
}

puts "scan: $swapped flops swapped to scan flops, SCE on [$scan_enable getName]"
