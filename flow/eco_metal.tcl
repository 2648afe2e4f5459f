# Metal-only ECO, first step: the patch's pin moves on the routed database.
# No cell is added, removed, moved or resized; a spare's pin leaves its tie
# net and joins the net that the patch names. The nets whose pins changed
# lose their wires, are listed for the router and written with the rest of
# the design to a DEF, from which the next step routes them alone.

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(ECO_PATCH)

proc patch_error {text} {
    puts "eco: ERROR $text"
    error $text
}

# Start state, to show afterwards that only connections changed
set start_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        patch_error "net $name exists already"
    }
    odb::dbNet_create $block $name
}

set changed {}
set moves 0
foreach {inst_name pin_name old_name new_name} $eco_pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        patch_error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        patch_error "no pin $inst_name/$pin_name"
    }
    # Spare gates and their tie nets were kept from repair as dont_touch
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
    }
    set found [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$found ne $old_name} {
        patch_error "$inst_name/$pin_name is on '$found', the patch expects '$old_name'"
    }
    set new [$block findNet $new_name]
    if {$new eq "NULL"} {
        patch_error "no net $new_name"
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed $found 1
    }
    $new setDoNotTouch 0
    $iterm connect $new
    dict set changed $new_name 1
    incr moves
}

# Every changed net is routed again from its pins: its old wires go
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        patch_error "changed net $name is a special net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}

# Only connections changed
set differ 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
        puts "eco: cell $name differs"
        incr differ
    }
}
if {$differ || [llength [$block getInsts]] != [dict size $start_cells]} {
    patch_error "cells differ from the start: $differ changed, [llength [$block getInsts]] against [dict size $start_cells]"
}

set channel [open [file join $build eco_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    puts $channel $name
}
close $channel
puts "eco: $moves pin moves, [dict size $changed] nets changed, [llength $eco_new_nets] of them new, cells unchanged ([dict size $start_cells])"
save_stage
