# Functional ECO on the routed block: the patch's cells go into free sites
# with every other cell locked, its flops into the nearest chain and clock
# leaf, and only the nets whose pins changed are routed again

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
source_tool_settings eco
read_spef [file rootname $::env(IN_DB)].spef
report_worst_slack -max
report_worst_slack -min

# Start state
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Edits of the patch
set new_cells {}
set new_flops {}
set clock_pins {}
set touched {}
set disconnected {}
set tie_count 0
array set twin_of $scan_twins

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
    if {[info exists ::twin_of($master_name)]} {
        set master_name $::twin_of($master_name)
        lappend ::new_flops $name
    }
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    odb::dbInst_create $::block $master $name
    lappend ::new_cells $name
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the routed design"
    }
    return $inst
}

proc find_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    return $bterm
}

# A tie cell of its own for each constant input, placed with its load
proc tie_net {value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set name "eco_tie_$::tie_count"
    incr ::tie_count
    eco_cell $name $master
    set net [eco_net ${name}_net]
    [[find_inst $name] findITerm $pin] connect $net
    return $net
}

proc resolve {kind args} {
    switch -- $kind {
        new {
            set net [$::block findNet [lindex $args 0]]
        }
        pin {
            lassign $args inst_name pin
            set net [[find_inst $inst_name] findITerm $pin]
            if {$net eq "NULL"} {
                error "eco: no pin $pin on $inst_name"
            }
            set net [$net getNet]
        }
        port {
            set net [[find_port [lindex $args 0]] getNet]
        }
        const {
            set net [tie_net [lindex $args 0]]
        }
        default {
            error "eco: unknown reference $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $kind $args"
    }
    return $net
}

proc eco_connect {inst_name pin kind args} {
    set net [resolve $kind {*}$args]
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm connect $net
    touch $net
}

proc eco_clock {inst_name pin kind args} {
    lappend ::clock_pins [list $inst_name $pin $kind {*}$args]
}

proc eco_reconnect {inst_name pin kind args} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    lappend ::disconnected $old
    set net [resolve $kind {*}$args]
    $iterm connect $net
    touch $net
}

source $::env(ECO_PATCH)
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# Dead logic behind the rewired end points
set removed {}
set queue $disconnected
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set outputs_free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set outputs_free 0
        }
    }
    if {!$outputs_free} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend inputs $input
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        touch $input
        lappend queue $input
    }
}
puts "eco: [llength $removed] dead cells removed: $removed"

# Start places at the mean of each new cell's neighbours, new ones included
# after the first pass. Clock, scan enable and supply nets are left out. A
# flop goes beside the logic at its data input, because its output is a
# single net that repair can buffer, while a long wire into D costs the
# cycle.
proc neighbour_points {inst places} {
    set points {}
    set flop [expr {[lsearch -exact $::new_flops [$inst getName]] >= 0}]
    foreach iterm [$inst getITerms] {
        if {$flop && [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            set name [$neighbour getName]
            if {[dict exists $places $name]} {
                lappend points [dict get $places $name]
            } elseif {[lsearch -exact $::new_cells $name] < 0} {
                lappend points [$neighbour getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}

set places {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach name $new_cells {
        set points [neighbour_points [find_inst $name] $places]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
}
foreach name $new_cells {
    if {![dict exists $places $name]} {
        error "eco: no neighbours to place $name by"
    }
    set inst [find_inst $name]
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
}

# Clock: the nearest leaf of the same source with room for one more sink.
# The tree's leaves drive at most 8 sinks, within the cells' fanout limit.
set eco_clock_leaf_sinks 8
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        return [clock_source [[$inst findITerm A] getNet]]
    }
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}
set flops_by_source {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 || [lsearch -exact $new_cells [$inst getName]] >= 0} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    dict lappend flops_by_source [clock_source $clock_net] $inst
}

foreach entry $clock_pins {
    lassign $entry inst_name pin kind
    set source [concat $kind [lrange $entry 3 end]]
    if {![dict exists $flops_by_source $source]} {
        error "eco: no flop of the routed design on clock source $source"
    }
    set inst [find_inst $inst_name]
    set best ""
    foreach other [dict get $flops_by_source $source] {
        set leaf [[$other findITerm CLK] getNet]
        if {[sink_count $leaf] >= $eco_clock_leaf_sinks} {
            continue
        }
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf with room on $source"
    }
    [$inst findITerm $pin] connect $best
    touch $best
    puts "eco: $inst_name on clock leaf [$best getName] ([sink_count $best] sinks)"
}

# Scan: each new flop goes into the chain just ahead of the nearest flop of
# its clock domain, and takes that flop's scan enable
set successors {}
foreach name $new_flops {
    set inst [find_inst $name]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set best ""
    foreach other [$block getInsts] {
        if {[lsearch -exact $scan_masters [[$other getMaster] getName]] < 0
                || [lsearch -exact $new_cells [$other getName]] >= 0
                || [lsearch -exact $successors [$other getName]] >= 0} {
            continue
        }
        set other_clock [[$other findITerm CLK] getNet]
        if {$other_clock eq "NULL" || [clock_root $other_clock] ne $root} {
            continue
        }
        set gap [distance $inst $other]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no chain on clock $root for $name"
    }
    lappend successors [$best getName]
    set scan_data [$best findITerm $scan_data_pin]
    set chain_net [$scan_data getNet]
    $scan_data disconnect
    [$inst findITerm $scan_data_pin] connect $chain_net
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "eco: new flop $name has no output net"
    }
    $scan_data connect $output
    set enable [[$best findITerm $scan_enable_pin] getNet]
    [$inst findITerm $scan_enable_pin] connect $enable
    foreach net [list $chain_net $output $enable] {
        touch $net
    }
    puts "eco: $name stitched ahead of [$best getName] on $root"
}

# Only the new cells move
proc place_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}
place_new_cells

# Repair on the patch alone: the cells of the routed design are held as
# they are, and repairs size the new cells or buffer the nets that they
# joined. Paths that met timing before keep their margin of the routed
# design, so repair aims only at what misses.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch [get_cells $held]
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && [lsearch -exact $new_cells [$inst getName]] < 0} {
        lappend new_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
place_new_cells
check_placement -verbose
connect_supplies
puts "eco: [llength $new_cells] cells added after repair"

# Wires of the nets whose pins changed go, and the router redoes them
set rerouted 0
foreach name [dict keys $touched] {
    # Repair can take out a net that the patch touched
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

fill_and_route
