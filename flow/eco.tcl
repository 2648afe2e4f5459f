# Timing repair on extracted wires of the routed design, then rerouting of
# what the repair changed

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source_tool_settings eco

# Extracted wires of the routed stage, as sign-off reads them. On the
# nominal wires a map update path of the block read +0.11 ns and repair
# left it, where sign-off found -0.17 ns.
read_signoff_wires [file rootname $::env(IN_DB)].spef
report_worst_slack -max
report_worst_slack -min

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Nets at new or moved cells lose their wires
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "eco: wires removed from $touched net connections"
global_route -end_incremental
check_placement -verbose

fill_and_route
