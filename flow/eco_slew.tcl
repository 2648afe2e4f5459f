# Clock slews of the routed design on sign-off's wires: drivers of clock
# nets over the level's limit are sized up in place and their nets routed
# again

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source_tool_settings eco
read_signoff_wires [file rootname $::env(IN_DB)].spef

# Sizing, through the tree's inverters too
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set report [open [stage_report clock_slews] w]
set sized 0
if {[info exists clock_slew_tree_limit]} {
    foreach port [dict keys [flop_clock_pins]] {
        set count [repair_clock_slews $port $cts_buffers $clock_slew_tree_limit {} {buf|inv|lgcp}]
        puts $report [format "%-8s %d clock buffers sized for %.3f ns at slow" $port $count $clock_slew_tree_limit]
        incr sized $count
    }
} else {
    puts $report "no tree slew limit at this level"
}
set changed {}
foreach inst [$block getInsts] {
    set master [lindex [dict get $placed [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                puts $report [format "%-40s %-14s -> %-14s %.3f ns" [$inst getName] $master \
                    [[$inst getMaster] getName] [clock_net_slew [$iterm getNet]]]
            }
        }
    }
}
close $report
puts "eco_slew: $sized clock buffers sized"

if {![llength $changed]} {
    # Nothing to route: the database goes on as it came, with the ECO's
    # router report
    save_stage
    file copy -force "[file rootname $::env(IN_DB)]_drc.rpt" [stage_report drc]
    save_extracted_wires
    report_stage_timing
    exit
}

# Only the sized cells move, to the nearest legal place
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $placed [$inst getName]] 2]
    }
}

# Nets at the sized cells, and at any cell that moved, lose their wires
set touched 0
foreach inst [$block getInsts] {
    lassign [dict get $placed [$inst getName]] master location
    if {$inst ni $changed && [$inst getLocation] eq $location} {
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
puts "eco_slew: wires removed from $touched net connections"
global_route -end_incremental
check_placement -verbose

fill_and_route
