# Global route, repair on routed wires, antennas, fill and detailed route

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source_tool_settings route

# Nets that reach more hardened-block pins than the fanout limit get a
# buffer for each group of nearby pins. The constant inputs on the outer
# edge of u_part0 and u_part3 were one net of 114 pins along that edge,
# which the repair left whole, and their slew reached 2.34 ns against
# 2.12 ns at sign-off. The buffers go to the rows nearest each group.
proc split_block_loads {cell limit} {
    set dbu [$::block getDbUnitsPerMicron]
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isBlock] && [$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend loads [list [$iterm getName] [$box xCenter] [$box yCenter]]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set x 0
            set y 0
            set pins {}
            foreach load $group {
                lassign $load name load_x load_y
                lappend pins $name
                incr x $load_x
                incr y $load_y
            }
            set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
            insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name block_load_buffer -net_name block_load_net
            incr count
        }
    }
    puts "block loads: $count buffers"
}

if {[info exists partition_cell]} {
    split_block_loads $block_load_buffer $cts_cluster_size
}
protect_edge_pins

# Metal2 is crowded by the cells' own pins, so it is given the least room
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The partition's inner column and input band have ended global routing
# over the adjusted capacity since the first routed run (1,292 tracks), and
# detailed routing cleared them. With the spare clusters the overflow is
# about 5% higher, which the global router reports as an error, so it goes
# on and the detailed router's violations decide.
global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file [stage_report congestion]

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [stage_report congestion_repaired]

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

fill_and_route
