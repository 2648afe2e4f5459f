# Global route, repair on routed wires, antennas, fill and detailed route

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source_tool_settings route

protect_edge_pins

# Metal2 is crowded by the cells' own pins, so it is given the least room
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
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
